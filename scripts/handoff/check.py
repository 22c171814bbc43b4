#!/usr/bin/env python3
"""Read a level's hand-off views back in the tools that integration uses.

Usage: check.py --name NAME --dir HANDOFF_DIR --sample "PORT:CLOCK ..." [--lef LEF] [--gds GDS] [--cpus LIST]

Each Liberty model (slow, typical, fast) is read with the LEF in an OpenROAD session of its own
(scripts/handoff/check_views.tcl), and the GDS is read in KLayout (scripts/handoff/check_gds.py). The check
fails when a session fails, ends without its PASS line, or prints any error or warning.
"""
import argparse
import os
import re
import subprocess
import sys
import tempfile
import time

HERE = os.path.dirname(os.path.abspath(__file__))
CORNERS = ("slow", "typical", "fast")


def run(label, command, env, passed):
    """Run one session, print its own lines and return a list of its faults."""
    print(f"handoff_check: {label}: {' '.join(command)}", flush=True)
    start = time.time()
    result = subprocess.run(command, env=env, capture_output=True, text=True)
    faults = []
    for line in (result.stdout + result.stderr).splitlines():
        if line.startswith(("check_views:", "check_gds:")):
            print(f"  {line}")
        elif re.search(r"\b(ERROR|Error|WARNING|Warning)\b", line):
            print(f"  {line}")
            faults.append(f"{label}: {line}")
    if result.returncode != 0:
        faults.append(f"{label}: exit status {result.returncode}")
    if not re.search(passed, result.stdout):
        faults.append(f"{label}: no PASS line")
    print(f"handoff_check: {label}: {'PASS' if not faults else 'FAIL'} in {time.time() - start:.0f} s", flush=True)
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--name", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--sample", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--gds")
    parser.add_argument("--cpus", default="0-14")
    args = parser.parse_args()
    lef = args.lef or os.path.join(args.dir, f"{args.name}.lef")
    gds = args.gds or os.path.join(args.dir, f"{args.name}.gds")
    libs = [os.path.join(args.dir, f"{args.name}_{corner}.lib") for corner in CORNERS]
    missing = [path for path in [lef, gds] + libs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"handoff_check: FAIL, missing {', '.join(missing)}")
    if "FLOW_HOME" not in os.environ:
        sys.exit("handoff_check: FAIL, FLOW_HOME is not set")
    taskset = ["taskset", "-c", args.cpus]
    faults = []

    # LEF and Liberty, one session a corner
    with tempfile.TemporaryDirectory(prefix="handoff_check_") as work:
        for corner, lib in zip(CORNERS, libs):
            env = dict(os.environ, CHECK_NAME=args.name, CHECK_LEF=lef, CHECK_LIB=lib, CHECK_SAMPLE=args.sample,
                       CHECK_WORK=work)
            command = taskset + ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 os.path.join(HERE, "check_views.tcl")]
            faults += run(f"{args.name} LEF and {corner} Liberty", command, env, r"check_views: .*: PASS")

    # GDS against the LEF
    tech = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyt")
    command = taskset + ["klayout", "-b", "-r", os.path.join(HERE, "check_gds.py"), "-rd", f"name={args.name}",
                         "-rd", f"gds={gds}", "-rd", f"lef={lef}", "-rd", f"tech={tech}"]
    faults += run(f"{args.name} GDS and LEF", command, dict(os.environ), r"check_gds: .*: PASS")

    if faults:
        print(f"handoff_check: FAIL, {args.name}: {len(faults)} faults", flush=True)
        for fault in faults:
            print(f"  {fault}")
        sys.exit(1)
    print(f"handoff_check: PASS, {args.name}: LEF and Liberty at {', '.join(CORNERS)}, GDS and LEF", flush=True)


if __name__ == "__main__":
    main()
