#!/usr/bin/env python3
"""Compare estimated clock arrivals with extracted ones, by clock domain.

Usage: clock_fit.py REFERENCE ESTIMATE [ESTIMATE ...]

Each file is written by scripts/reports/clock_arrivals.tcl: the reference from an extraction, each
estimate from the placement estimate with one clock wire setting. For each estimate the report gives
the mean offset over the pins both files share, the rms error a pin after that offset, and each
domain's mean error after the offset (tiles and SRAMs apart). The spread of the core_clk domains is
what balancing on that estimate leaves between the branches once routed. The run fails on an
unparsed line, a missing file or no shared pin.
"""

import statistics
import sys
from collections import defaultdict


def load(path):
    arrivals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                raise SystemExit(f"clock_fit: FAIL, {path} line {number} not understood: {line.rstrip()}")
            try:
                arrivals[fields[0]] = (fields[1], fields[2], float(fields[3]))
            except ValueError:
                raise SystemExit(f"clock_fit: FAIL, {path} line {number} has no arrival: {line.rstrip()}")
    if not arrivals:
        raise SystemExit(f"clock_fit: FAIL, {path} is empty")
    return arrivals


def group(master, domain):
    if master == "bc7e_tile" or master.startswith("fakeram"):
        return master
    return domain


def main(argv):
    if len(argv) < 3:
        raise SystemExit(__doc__)
    reference = load(argv[1])
    for path in argv[2:]:
        estimate = load(path)
        shared = [name for name in reference if name in estimate]
        if not shared:
            raise SystemExit(f"clock_fit: FAIL, {path} shares no clock pin with {argv[1]}")
        errors = [estimate[name][2] - reference[name][2] for name in shared]
        offset = statistics.mean(errors)
        rms = statistics.mean([(error - offset) ** 2 for error in errors]) ** 0.5
        print(f"clock_fit: {path}: {len(shared)} pins, mean offset {offset:.1f} ps, rms {rms:.1f} ps a pin after it")
        domains = defaultdict(list)
        for name in shared:
            master, domain, _ = estimate[name]
            domains[group(master, domain)].append(estimate[name][2] - reference[name][2] - offset)
        spread = []
        for domain, values in sorted(domains.items()):
            mean = statistics.mean(values)
            print(f"  {domain:48s} {len(values):5d} pins, mean error {mean:+7.1f} ps")
            if domain != "bc7e_tile" and not domain.startswith("fakeram") and domain != "port:cfg_clk":
                spread.append(mean)
        print(f"  core_clk domains spread over {max(spread) - min(spread):.1f} ps")


if __name__ == "__main__":
    main(sys.argv)
