# Scan link broken in a netlist

# Usage: python3 break_scan_link.py NETLIST CHAINS CHAIN
# Ties the scan input of the middle flop of chain CHAIN (its scan input port, as scan_in[0]) to 0 in NETLIST,
# which is rewritten in place, so run it only on a copy of the build. CHAINS is the flow's scan_chains.txt.
import re
import sys

if len(sys.argv) != 4:
    print("break_scan_link: ERROR, usage: python3 break_scan_link.py NETLIST CHAINS CHAIN")
    sys.exit(2)
netlist_path, chains_path, chain = sys.argv[1:]

# Read the chain's flops in order
members = []
current = None
with open(chains_path) as chains:
    for line in chains:
        match = re.match(r"^chain (\S+) ", line)
        if match:
            current = match.group(1)
        elif current == chain and line.startswith("  "):
            members.append(line.strip().replace("\\", ""))
if not members:
    print(f"break_scan_link: ERROR, {chains_path} lists no flops on {chain}")
    sys.exit(2)
flop = members[len(members) // 2]
print(f"break_scan_link: {chain} has {len(members)} flops, breaking the link into flop {len(members) // 2 + 1}, {flop}")

# Tie its scan input low
with open(netlist_path) as source:
    text = source.read()
instance = re.compile(r"(\\" + re.escape(flop) + r" \s*\([^;]*?\.SI\()([^()]*)(\))", re.S)
text, count = instance.subn(lambda found: found.group(1) + "1'b0" + found.group(3), text, count=1)
if count != 1:
    print(f"break_scan_link: ERROR, no instance {flop} with an SI pin in {netlist_path}")
    sys.exit(2)
with open(netlist_path, "w") as target:
    target.write(text)
print(f"break_scan_link: SI of {flop} tied to 1'b0 in {netlist_path}")
