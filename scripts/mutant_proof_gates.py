#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutant_proof_gates.py : clock gates to flip-flop enables
# ----------------------------------------------------------------------------
"""Rewrite a flat Yosys JSON module so that every flip-flop behind a kit
clock gate is clocked by the gate's clock input and enabled by ENA | SE.

The gate's latch is open while CLK is low, so at a rising edge it passes the
enable that stood before the edge, which is exactly the enable of a flip-flop
on CLK. A gated clock that reaches anything but a flip-flop's clock pin stops
the script, because that use has no such equivalent.
"""

import json
import sys

GATE = "ICGx1_ASAP7_75t_R"
FLOPS = {"$dff": "$dffe", "$adff": "$adffe", "$dffe": "$dffe", "$adffe": "$adffe"}

source, target, top = sys.argv[1:4]
design = json.load(open(source))
if top not in design["modules"]:
    sys.exit(f"mutant_proof_gates.py: {source} holds no module {top}")
module = design["modules"][top]
cells = module["cells"]
fresh = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))


def new_bit():
    global fresh
    fresh += 1
    return fresh - 1


def gate_cell(kind, inputs, output):
    return {"hide_name": 1, "type": kind, "attributes": {},
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [inputs[0]], "B": [inputs[1]], "Y": [output]}}


# ---- gated clocks
gates = {}
for cell_name, cell in list(cells.items()):
    if cell["type"] == GATE:
        wires = cell["connections"]
        enable = new_bit()
        cells[f"$proof_enable_{len(gates)}"] = gate_cell("$or", (wires["ENA"][0], wires["SE"][0]), enable)
        gates[wires["GCLK"][0]] = (wires["CLK"][0], enable)
        del cells[cell_name]

# ---- flip-flops on them
moved = 0
for cell_name, cell in list(cells.items()):
    wires = cell["connections"]
    if cell["type"] in FLOPS and wires["CLK"][0] in gates:
        clock, enable = gates[wires["CLK"][0]]
        if "EN" in wires:
            both = new_bit()
            polarity = cell["parameters"]["EN_POLARITY"]
            own = wires["EN"][0]
            if polarity.strip("0") == "":
                inverted = new_bit()
                cells[f"$proof_enable_not_{moved}"] = {
                    "hide_name": 1, "type": "$not", "attributes": {},
                    "parameters": {"A_SIGNED": "0", "A_WIDTH": "1", "Y_WIDTH": "1"},
                    "port_directions": {"A": "input", "Y": "output"},
                    "connections": {"A": [own], "Y": [inverted]}}
                own = inverted
            cells[f"$proof_enable_and_{moved}"] = gate_cell("$and", (own, enable), both)
            enable = both
        cell["type"] = FLOPS[cell["type"]]
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        wires["CLK"] = [clock]
        wires["EN"] = [enable]
        moved += 1

# ---- nothing else may read a gated clock
for cell_name, cell in cells.items():
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) == "input" and port != "CLK" and set(bits) & gates.keys():
            sys.exit(f"mutant_proof_gates.py: a gated clock reaches pin {port} of {cell_name}")
        if port == "CLK" and set(bits) & gates.keys():
            sys.exit(f"mutant_proof_gates.py: {cell_name} ({cell['type']}) is clocked by a gate and cannot take an enable")
for port_name, port in module["ports"].items():
    if set(port["bits"]) & gates.keys():
        sys.exit(f"mutant_proof_gates.py: a gated clock reaches port {port_name}")

json.dump(design, open(target, "w"))
print(f"mutant_proof_gates.py: {len(gates)} clock gates, {moved} flip-flops moved to enables")
