#!/usr/bin/env python3
"""Write the README of a hand-off folder.

Usage: write_readme.py HANDOFF_DIR SIGNOFF_DIR

The folder's name is the level's. The README lists every file with its size and SHA-256, gives each corner's
operating point as its Liberty states it, and says which views rest on estimates. It fails when a view that
the hand-off must hold is missing.
"""
import hashlib
import json
import os
import re
import sys

CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
MODES = ("func", "shift")

CONTENTS = {
    ".gds": "layout",
    ".lef": "abstract: pins, supply pins and obstructions",
    ".v": "routed netlist",
    ".lib": "timing model at the {corner} corner",
    ".spef": "sign-off extraction, for the {corner} corner",
    ".sdc": "constraints of mode {mode} as sign-off read them at the {corner} corner",
    "_fanout.rpt": "feeder bus and steering fanout of the routed database",
    "_stage_balance.rpt": "refit stage balance of the routed database",
}

LEVEL_NOTES = {
    "bc7e_tile": [
        "Each of the tile's Liberty models takes the clock slew that the top delivers at core_clk at that",
        "corner. The netlist and GDS contain no SRAM, so none of the tile's views rests on the SRAM model.",
    ],
    "bc7e_top": [
        "The top's netlist and GDS contain the tiles as bc7e_tile and the SRAMs as fakeram_256x128 instances.",
        "The GDS holds the tile's layout and an empty cell for each SRAM, because the kit has no SRAM layout.",
        "The Liberty models were written with the tile views that the top's sign-off read.",
        "",
        "Estimates: the SRAM has only a typical (0.7 V, 25 C) model, which the session of every corner reads.",
        "Timing through the SRAM pins is therefore an estimate in all three Liberty models (bc7e_top_slow.lib,",
        "bc7e_top_typical.lib, bc7e_top_fast.lib) and in any timing run on the SPEF files (bc7e_top_slow.spef,",
        "bc7e_top_typical.spef, bc7e_top_fast.spef) with the netlist.",
    ],
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def operating_point(path):
    """Process corner name, voltage and temperature as the Liberty file states them."""
    found = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*nom_(voltage|temperature)\s*:\s*([-0-9.]+)\s*;", line)
            if match:
                found[match.group(1)] = float(match.group(2))
            if len(found) == 2:
                return found
    sys.exit(f"write_readme: FAIL, {path} states no nom_voltage and nom_temperature")


def describe(file):
    stem, extension = os.path.splitext(file)
    corner = next((label for label, _ in CORNERS if stem.endswith("_" + label)), "")
    mode = next((label for label in MODES if f"_{label}_" in stem), "")
    ending = next((ending for ending in CONTENTS if file.endswith(ending)), None)
    if ending is None:
        sys.exit(f"write_readme: FAIL, no description for {file}")
    return CONTENTS[ending].format(corner=corner, mode=mode)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    folder, signoff = sys.argv[1], sys.argv[2]
    name = os.path.basename(os.path.normpath(folder))
    if name not in LEVEL_NOTES:
        sys.exit(f"write_readme: FAIL, {name} is not a level of the design")

    # Check that every view is there
    needed = [f"{name}.gds", f"{name}.lef", f"{name}.v", f"{name}_fanout.rpt"]
    for corner, _ in CORNERS:
        needed += [f"{name}_{corner}.lib", f"{name}_{corner}.spef"]
        needed += [f"{name}_{mode}_{corner}.sdc" for mode in MODES]
    if name == "bc7e_tile":
        needed.append(f"{name}_stage_balance.rpt")
    missing = [file for file in needed if not os.path.isfile(os.path.join(folder, file))]
    if missing:
        sys.exit(f"write_readme: FAIL, {folder} lacks {', '.join(missing)}")
    with open(os.path.join(signoff, "report.json")) as stream:
        verdict = json.load(stream).get("verdict")

    lines = [
        f"{name} hand-off views",
        "",
        f"Written by make handoff from the routed database of {name} and from its sign-off run in",
        f"{os.path.relpath(signoff)} (verdict {verdict}), whose extraction and constraints are copied here.",
        "",
        "Corners",
        "",
    ]
    for corner, kit in CORNERS:
        point = operating_point(os.path.join(folder, f"{name}_{corner}.lib"))
        lines.append(f"  {corner:8s} {kit}, {point['voltage']:.2f} V, {point['temperature']:.0f} C")
    lines += [
        "",
        "Each Liberty model was written in an OpenROAD session of its own corner, from the routed database,",
        "the sign-off extraction and the flow's constraints without set_driving_cell, with the clock source",
        "latency set to zero. Its supply pins are pg_pin. The kit has one set of RC rules for every corner, as",
        "sign-off states, so the three SPEF files hold the same parasitics. The SDC files are the project's",
        "constraints of each mode as the sign-off run read them, one file for each corner because the port",
        "budgets refer to the register clock pin nearest the mean clock arrival at that corner.",
        "",
        "The clock-to-output arcs of the fast model are the early arrivals and not the late ones, because that",
        "corner binds hold. Use the fast model for hold and the slow model for setup.",
        "",
    ]
    lines += LEVEL_NOTES[name]
    lines += ["", "Files", ""]
    for file in sorted(os.listdir(folder)):
        if file == "README":
            continue
        path = os.path.join(folder, file)
        lines.append(f"  {file}")
        lines.append(f"      {describe(file)}; {os.path.getsize(path):,} bytes")
        lines.append(f"      sha256 {sha256(path)}")
    with open(os.path.join(folder, "README"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"write_readme: {folder}/README lists {len(lines)} lines")


if __name__ == "__main__":
    main()
