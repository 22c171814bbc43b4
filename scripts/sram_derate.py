#!/usr/bin/env python3
"""SRAM corner derates from the kit's own cell libraries.

Prints, for three LVT cells of the kit, the spread of the first cell_rise row at SS and at FF against TT,
and the derates that cover them. The top's SDC derates the typical-only SRAM by at least these ratios.
"""
import glob
import gzip
import math
import os
import re
import sys

LIBRARY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
CELLS = [("SEQ", "DFFHQNx1_ASAP7_75t_L"), ("INVBUF", "BUFx4_ASAP7_75t_L"), ("INVBUF", "INVx2_ASAP7_75t_L")]


def library(kind, corner):
    paths = [path for path in glob.glob(os.path.join(LIBRARY_DIR, f"asap7sc7p5t_{kind}_LVT_{corner}_nldm_*.lib*"))
             if "FAKE" not in path]
    if len(paths) != 1:
        sys.exit(f"sram_derate: expected one {kind} LVT {corner} library in {LIBRARY_DIR}, found {len(paths)}")
    return paths[0]


def first_rise_row(path, cell):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        sys.exit(f"sram_derate: no cell {cell} in {path}")
    end = text.find("\n  cell (", start + 1)
    match = re.search(r'cell_rise\s*\([^)]*\)\s*\{.*?values\s*\(\s*\\?\s*"([^"]*)"', text[start:end], re.S)
    if not match:
        sys.exit(f"sram_derate: no cell_rise table for {cell} in {path}")
    return [float(value) for value in match.group(1).split(",")]


def main():
    slowest = 0.0
    fastest = math.inf
    for kind, cell in CELLS:
        typical = first_rise_row(library(kind, "TT"), cell)
        slow = [s / t for s, t in zip(first_rise_row(library(kind, "SS"), cell), typical)]
        fast = [f / t for f, t in zip(first_rise_row(library(kind, "FF"), cell), typical)]
        print(f"{cell:24s} SS/TT {min(slow):.2f} to {max(slow):.2f}   FF/TT {min(fast):.2f} to {max(fast):.2f}")
        slowest = max(slowest, max(slow))
        fastest = min(fastest, min(fast))

    # Round outwards to the next hundredth
    print(f"late derate at slow  {math.ceil(slowest * 100 - 1e-9) / 100:.2f}")
    print(f"early derate at fast {math.floor(fastest * 100 + 1e-9) / 100:.2f}")


if __name__ == "__main__":
    main()
