#!/usr/bin/env python3
"""Netlists for the equivalence proofs"""

import json
import sys

GATE_CELL = "ICGx1_ASAP7_75t_L"
ENABLED = {"$dff": "$dffe", "$adff": "$adffe"}


def is_set(attributes, name):
    return int(attributes.get(name, "0"), 2) != 0


def free_bit(module):
    return 1 + max((bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)),
                   default=1)


def gate_cell(cell_type, connections):
    directions = {port: "output" if port == "Y" else "input" for port in connections}
    parameters = {f"{port}_WIDTH": "1" for port in connections}
    parameters.update({f"{port}_SIGNED": "0" for port in connections if port in ("A", "B")})
    return {"hide_name": 1, "type": cell_type, "parameters": parameters, "attributes": {},
            "port_directions": directions, "connections": connections}


def hold_inputs(design, held):
    for name, module in design["modules"].items():
        if not is_set(module.get("attributes", {}), "top"):
            continue
        for port in held:
            if port not in module["ports"] or module["ports"][port]["direction"] != "input":
                sys.exit(f"prepare: {name} has no input {port} to hold")
            bits = set(module["ports"].pop(port)["bits"])
            for cell in module.get("cells", {}).values():
                for pin, pin_bits in cell["connections"].items():
                    cell["connections"][pin] = ["0" if bit in bits else bit for bit in pin_bits]
            for net in module["netnames"].values():
                net["bits"] = ["0" if bit in bits else bit for bit in net["bits"]]
            print(f"prepare: {name}: {port} held at 0")


def enable_gated_flops(design):
    for name, module in design["modules"].items():
        cells = module.get("cells", {})
        gates = {gate_name: cell for gate_name, cell in cells.items() if cell["type"] == GATE_CELL}
        if not gates:
            continue
        next_bit = free_bit(module)

        # Give each gate an enable of ENA or SE, which its latch holds through the high phase
        enables = {}
        for gate_name, gate in gates.items():
            enables[gate["connections"]["GCLK"][0]] = (gate, next_bit)
            cells[f"{gate_name}.enable"] = gate_cell(
                "$or", {"A": gate["connections"]["ENA"], "B": gate["connections"]["SE"], "Y": [next_bit]})
            next_bit += 1

        # Move every flop on a gated clock to the ungated clock with the gate's enable
        converted = 0
        for cell in cells.values():
            if cell["type"] not in ENABLED or cell["connections"]["CLK"][0] not in enables:
                continue
            gate, enable = enables[cell["connections"]["CLK"][0]]
            cell["type"] = ENABLED[cell["type"]]
            cell["parameters"]["EN_POLARITY"] = "1"
            cell["port_directions"]["EN"] = "input"
            cell["connections"]["CLK"] = gate["connections"]["CLK"]
            cell["connections"]["EN"] = [enable]
            converted += 1

        # Stop on any other load of a gated clock, such as a flop type that this script does not convert
        for cell_name, cell in cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "input" and any(bit in enables for bit in bits):
                    sys.exit(f"prepare: {cell_name} ({cell['type']}) still reads a gated clock")

        for gate_name in gates:
            del cells[gate_name]
        print(f"prepare: {name}: {len(gates)} clock gates, {converted} flops now enabled")


def cut_black_boxes(design):
    # A black box's outputs become inputs that both designs share, and its inputs outputs that must agree
    boxes = {name for name, module in design["modules"].items() if is_set(module.get("attributes", {}), "blackbox")}
    for name, module in design["modules"].items():
        if name in boxes:
            continue
        cells = module.get("cells", {})
        cut = [cell_name for cell_name, cell in cells.items() if cell["type"] in boxes]
        for cell_name in cut:
            cell = cells.pop(cell_name)
            directions = design["modules"][cell["type"]]["ports"]
            for port, bits in cell["connections"].items():
                if directions[port]["direction"] == "output":
                    module["ports"][f"{cell_name}.{port}"] = {"direction": "input", "bits": bits}
                elif any(isinstance(bit, int) for bit in bits):
                    module["ports"][f"{cell_name}.{port}.in"] = {"direction": "output", "bits": bits}
        if cut:
            print(f"prepare: {name}: {len(cut)} black boxes cut")


def pairs_to_asserts(design):
    # Pairs that merging left on one net need no check, and every pair's output keeps the gold side
    count = 0
    for module in design["modules"].values():
        cells = module.get("cells", {})
        next_bit = free_bit(module)
        for name in [name for name, cell in cells.items() if cell["type"] == "$equiv"]:
            pair = cells.pop(name)["connections"]
            cells[f"{name}.gold"] = gate_cell("$pos", {"A": pair["A"], "Y": pair["Y"]})
            if pair["A"] == pair["B"]:
                continue
            cells[f"{name}.equal"] = gate_cell("$eq", {"A": pair["A"], "B": pair["B"], "Y": [next_bit]})
            cells[f"{name}.assert"] = {"hide_name": 1, "type": "$assert", "parameters": {}, "attributes": {},
                                       "port_directions": {"A": "input", "EN": "input"},
                                       "connections": {"A": [next_bit], "EN": ["1"]}}
            next_bit += 1
            count += 1
    print(f"prepare: {count} pairs that differ in structure as assertions")


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: prepare.py SOURCE.json TARGET.json [HELD_INPUT ...] | --asserts SOURCE.json TARGET.json")
    if sys.argv[1] == "--asserts":
        source, target = sys.argv[2], sys.argv[3]
    else:
        source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        design = json.load(handle)

    if sys.argv[1] == "--asserts":
        pairs_to_asserts(design)
    else:
        hold_inputs(design, sys.argv[3:])
        enable_gated_flops(design)
        cut_black_boxes(design)

    with open(target, "w") as handle:
        json.dump(design, handle)


if __name__ == "__main__":
    main()
