#!/usr/bin/env python3
# ============================================================================
# gate_enables.py    Gated flops rewritten as enable flops
# ============================================================================

import json
import sys

GATE_CELL = "sg13g2_slgcp_1"
ENABLE_TYPES = {
    "$dff": "$dffe",
    "$adff": "$adffe",
    "$aldff": "$aldffe",
    "$dffe": "$dffe",
    "$adffe": "$adffe",
    "$aldffe": "$aldffe",
}


def fail(message):
    print(f"gate_enables.py: {message}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: gate_enables.py NETLIST.json TOP OUTPUT.json")
netlist_file, top, output_file = sys.argv[1:]
netlist = json.load(open(netlist_file))
if top not in netlist["modules"]:
    fail(f"no module {top} in {netlist_file}")
module = netlist["modules"][top]
cells = module["cells"]
next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

# ----------------------------------------------------------------------------
# Gates and their clocks
# ----------------------------------------------------------------------------

gates = {}
for name, cell in cells.items():
    if cell["type"] != GATE_CELL:
        continue
    pins = cell["connections"]
    gated_clock = pins["GCLK"][0]
    if not isinstance(gated_clock, int):
        fail(f"gate {name} drives a constant")
    gates[gated_clock] = (name, pins["CLK"][0], pins["GATE"][0], pins["SCE"][0])
if not gates:
    fail(f"no {GATE_CELL} in {top}")

for gated_clock, (name, clock, _, _) in gates.items():
    if clock in gates:
        fail(f"gate {name} is clocked by another gate")

# ----------------------------------------------------------------------------
# Loads of each gated clock
# ----------------------------------------------------------------------------

loads = {gated_clock: [] for gated_clock in gates}
for name, cell in list(cells.items()):
    if cell["type"] == GATE_CELL:
        continue
    for pin, bits in cell["connections"].items():
        for bit in bits:
            if bit not in gates:
                continue
            if pin != "CLK" or cell["type"] not in ENABLE_TYPES:
                fail(f"gated clock of {gates[bit][0]} reaches {cell['type']} {name} pin {pin}")
            if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
                fail(f"{name} takes the falling edge of {gates[bit][0]}")
            loads[bit].append(name)

for net_name, net in module["netnames"].items():
    if any(bit in gates for bit in net["bits"]) and net_name in module["ports"]:
        fail(f"gated clock reaches port {net_name}")

# ----------------------------------------------------------------------------
# Rewrite
# ----------------------------------------------------------------------------

# At a rising edge of CLK the gate passes the edge exactly when GATE | SCE
# was high at the end of the low phase, which is the enable that a flop on
# CLK samples with its data.
rewritten = 0
for gated_clock, (gate_name, clock, gate, scan) in gates.items():
    enable = next_bit
    next_bit += 1
    cells[f"{gate_name}.enable_or"] = {
        "hide_name": 1,
        "type": "$or",
        "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": [gate], "B": [scan], "Y": [enable]},
    }
    for name in loads[gated_clock]:
        cell = cells[name]
        pins = cell["connections"]
        parameters = cell["parameters"]
        if "EN" in pins:
            own_enable = pins["EN"][0]
            combined = next_bit
            next_bit += 1
            if int(parameters["EN_POLARITY"], 2) != 1:
                fail(f"{name} has an active-low enable")
            cells[f"{name}.enable_and"] = {
                "hide_name": 1,
                "type": "$and",
                "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": [own_enable], "B": [enable], "Y": [combined]},
            }
            pins["EN"] = [combined]
        else:
            pins["EN"] = [enable]
            cell["port_directions"]["EN"] = "input"
        cell["type"] = ENABLE_TYPES[cell["type"]]
        parameters["EN_POLARITY"] = "1"
        pins["CLK"] = [clock]
        rewritten += 1
    del cells[gate_name]

json.dump(netlist, open(output_file, "w"), indent=1)
print(f"gate_enables.py: {len(gates)} gates, {rewritten} flop cells on their enables")
