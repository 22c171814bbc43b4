# Reset cut at one flop of a netlist

# Usage: python3 cut_reset.py NETLIST FLOP RESET_NET
# The synchronous reset of FLOP is a gate in front of its D pin with one input on RESET_NET (active low).
# That input is tied to 1'b1, so the flop loads its next state through the reset. NETLIST is rewritten in
# place, so run it only on a copy of the build.
import re
import sys

if len(sys.argv) != 4:
    print("cut_reset: ERROR, usage: python3 cut_reset.py NETLIST FLOP RESET_NET")
    sys.exit(2)
netlist_path, flop, reset_net = sys.argv[1:]
with open(netlist_path) as source:
    text = source.read()

# Find the net on the flop's D pin
flop_match = re.search(r"\\" + re.escape(flop) + r" \s*\([^;]*?\.D\(([^()]*)\)", text, re.S)
if not flop_match:
    print(f"cut_reset: ERROR, no flop {flop} with a D pin in {netlist_path}")
    sys.exit(2)
data_net = flop_match.group(1).strip()
print(f"cut_reset: D of {flop} is {data_net}")

# Find the gate that drives it, and its input on the reset net
output = re.escape(data_net) + (r" " if data_net.startswith("\\") else "")
gate = re.compile(r"^ (\w+) (\S+) \s*\(([^;]*?\.Y\(" + output + r"\)[^;]*?)\);", re.M | re.S)
gate_match = gate.search(text)
if not gate_match:
    print(f"cut_reset: ERROR, no gate drives {data_net}")
    sys.exit(2)
body = gate_match.group(3)
pins = re.findall(r"\.(\w+)\(\s*" + re.escape(reset_net) + r"\s*\)", body)
if len(pins) != 1:
    print(f"cut_reset: ERROR, {gate_match.group(2)} ({gate_match.group(1)}) has {len(pins)} inputs on {reset_net}")
    sys.exit(2)
new_body = re.sub(r"\.(" + pins[0] + r")\(\s*" + re.escape(reset_net) + r"\s*\)", r".\1(1'b1)", body)
text = text[:gate_match.start(3)] + new_body + text[gate_match.end(3):]
print(f"cut_reset: {gate_match.group(2)} ({gate_match.group(1)}) pin {pins[0]} moved from {reset_net} to 1'b1")

with open(netlist_path, "w") as target:
    target.write(text)
print(f"cut_reset: wrote {netlist_path}")
