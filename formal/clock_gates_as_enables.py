#!/usr/bin/env python3
"""Moves every flip-flop behind a kit clock gate onto the ungated clock with the gate's enable.

Reads and writes Yosys JSON. The gate's latch holds the enable through the high phase, so at the
cycle level the flop loads exactly when the enable (or the test pin) was high before the edge.
A gate on an inverted clock does not fit that picture and stops the script.
"""
import json
import sys

GATE_PREFIX = "ICGx1"


def new_bit(module):
    bits = [b for net in module["netnames"].values() for b in net["bits"] if isinstance(b, int)]
    module["_next_bit"] = max(module.get("_next_bit", 1), max(bits, default=1)) + 1
    return module["_next_bit"]


def convert(module):
    cells = module.get("cells", {})
    inputs = {b for port in module.get("ports", {}).values() if port["direction"] == "input" for b in port["bits"]}
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"].startswith(GATE_PREFIX):
            pins = cell["connections"]
            gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["ENA"][0], pins["SE"][0])
            del cells[name]

    moved = 0
    for name, cell in list(cells.items()):
        clock = cell["connections"].get("CLK")
        if not clock or clock[0] not in gates:
            continue
        if cell["type"] != "$dff" or not cell["parameters"].get("CLK_POLARITY", 1):
            sys.exit(f"{name}: {cell['type']} behind a clock gate is not handled")
        source, enable, test = gates[clock[0]]
        if source not in inputs:
            sys.exit(f"{name}: its clock gate is not fed by a clock input")
        either = new_bit(module)
        cells[f"gate_enable_{moved}"] = {
            "hide_name": 1, "type": "$or", "attributes": {},
            "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [enable], "B": [test], "Y": [either]},
        }
        module["netnames"][f"gate_enable_bit_{moved}"] = {"hide_name": 1, "bits": [either], "attributes": {}}
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = 1
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["EN"] = [either]
        cell["connections"]["CLK"] = [source]
        moved += 1

    # anything else on a gated clock (a latch, a memory port) would lose its gate
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input" and any(b in gates for b in bits):
                sys.exit(f"{name}: pin {pin} still reads a gated clock")
    module.pop("_next_bit", None)
    return len(gates), moved


def main():
    design = json.load(open(sys.argv[1]))
    for name, module in design["modules"].items():
        gates, moved = convert(module)
        if gates:
            print(f"{name}: {gates} clock gates, {moved} registers on their enables")
    json.dump(design, open(sys.argv[2], "w"))


if __name__ == "__main__":
    main()
