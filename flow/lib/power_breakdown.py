#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py    Workload power by region, kind and register group
# ============================================================================

import collections
import os
import re
import sys
import textwrap
import json


def fail(message):
    print(f"FAIL power_breakdown: {message}")
    sys.exit(2)


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        return handle.read().splitlines()


# The load shares of flow/lib/group_activity.py add the table of register
# groups in every region.
if len(sys.argv) not in (5, 6):
    print("usage: power_breakdown.py INSTANCES_TSV POWER_TCL NETLIST REPORT [SHARES_JSON]")
    sys.exit(2)
instances_path, power_tcl_path, netlist_path, report_path = sys.argv[1:5]
shares_path = sys.argv[5] if len(sys.argv) == 6 else None

# Sign-off power table
power = {}
lines = read_lines(instances_path)
if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
    fail(f"{instances_path}:1: not the sign-off power table header")
for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    if len(fields) != 6:
        fail(f"{instances_path}:{number}: {len(fields)} fields, 6 expected")
    try:
        internal, switching, leakage, total = (float(value) for value in fields[2:])
    except ValueError:
        fail(f"{instances_path}:{number}: unparsed power figure")
    if abs(internal + switching + leakage - total) > 1e-6 * max(total, 1e-12) + 1e-15:
        fail(f"{instances_path}:{number}: the parts do not add up to total_w")
    if fields[0] in power:
        fail(f"{instances_path}:{number}: {fields[0]} listed twice")
    power[fields[0]] = (fields[1], internal, switching, leakage, total)

# Liberty and activity of the power run
libraries = []
activity_path = None
for line in read_lines(power_tcl_path):
    if line.startswith("set ::so::libs "):
        libraries = re.findall(r'"([^"]+)"', line)
    match = re.match(r'set ::so::annotate "([^"]+)"', line)
    if match:
        activity_path = match.group(1)
if not libraries or activity_path is None:
    fail(f"{power_tcl_path}: no library list or activity file")

cells = {}
for library in libraries:
    cell = pin = None
    for line in read_lines(library):
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell = cells.setdefault(match.group(1), {"pins": {}, "clocks": set(), "sequential": False, "gate": False})
            pin = None
            continue
        if cell is None:
            continue
        match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w]+)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
        if match and pin is not None:
            cell["pins"][pin] = match.group(1)
        elif re.match(r'\s*clock\s*:\s*"?true', line) and pin is not None:
            cell["clocks"].add(pin)
        elif re.match(r'\s*(ff|latch)\s*\(', line):
            cell["sequential"] = True
        elif re.match(r'\s*clock_gating_integrated_cell\s*:', line):
            cell["gate"] = True

# Netlist
if not os.path.isfile(netlist_path):
    fail(f"missing file {netlist_path}")
with open(netlist_path) as handle:
    text = handle.read()


def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    names = []
    for item in re.findall(r"\\\S+|[^,\s]+", expression):
        if re.match(r"\d+'[bhd]", item):
            continue
        names.append(item[1:] if item.startswith("\\") else item)
    return names


instance_cell = {}
pins_of = collections.defaultdict(list)
driver = {}
loads = collections.defaultdict(list)
output_ports = set()
input_ports = set()
statement_pattern = re.compile(r"\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.S)
for statement in re.split(r";\s*\n", text):
    head = statement.strip()
    if not head or head.startswith(("module ", "wire ", "input ", "output ", "endmodule")):
        match = re.match(r"(output|input)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", head)
        if match:
            ports = output_ports if match.group(1) == "output" else input_ports
            name = match.group(4)
            if match.group(2):
                for bit in range(int(match.group(3)), int(match.group(2)) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
        continue
    match = statement_pattern.fullmatch(statement + ";")
    if not match:
        fail(f"{netlist_path}: unparsed statement {head[:80]!r}")
    cell_name, name = match.group(1), match.group(2).lstrip("\\")
    if cell_name not in cells:
        fail(f"{netlist_path}: {name} is a {cell_name}, which no Liberty of the power run holds")
    instance_cell[name] = cell_name
    for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", match.group(3)):
        direction = cells[cell_name]["pins"].get(pin)
        if direction is None:
            fail(f"{netlist_path}: {name} has pin {pin}, which {cell_name} lacks")
        for net in net_names(expression):
            pins_of[name].append((pin, net, direction))
            if direction == "output":
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

missing = sorted(set(power) ^ set(instance_cell))
if missing:
    fail(f"{len(missing)} instances differ between the power table and the netlist, first {missing[0]}")
for name, cell_name in instance_cell.items():
    if power[name][0] != cell_name:
        fail(f"{name} is a {power[name][0]} in the power table and a {cell_name} in the netlist")

# Instance classes
kind_of = {}
for name, cell_name in instance_cell.items():
    cell = cells[cell_name]
    directions = set(cell["pins"].values()) - {"internal"}
    if cell["gate"]:
        kind_of[name] = "gate"
    elif cell["sequential"]:
        kind_of[name] = "flop"
    elif cell["clocks"]:
        kind_of[name] = "macro"
    elif not directions:
        kind_of[name] = "fill"
    elif "output" not in directions:
        kind_of[name] = "antenna"
    elif "input" not in directions:
        kind_of[name] = "tie"
    else:
        kind_of[name] = "logic"

# Clock networks
GATE_REGIONS = {
    "u_gate_capture": "capture read",
    "u_gate_timing": "timing",
    "u_gate_equalizer": "equalizer",
    "u_gate_classifier": "classifier",
    "u_gate_sync": "sync",
}
clock_label = {}
sink_regions = collections.defaultdict(set)
gate_region = {}
leaf_input = {}
leaf_of = {}
leaf_sinks = collections.defaultdict(list)
clock_as_data = []


def output_nets(name):
    return [net for pin, net, direction in pins_of[name] if direction == "output"]


# A clock gate not named u_gate_* is a leaf gate. The cell that drives its
# clock and the leaf gate above it, if any, are kept until the trunk is
# known, which decides whether the gate has a region.
def trace_clock(port, label):
    queue = collections.deque([(port, label, None)])
    while queue:
        net, label, leaf = queue.popleft()
        for name, pin in loads[net]:
            kind = kind_of[name]
            clock_pin = pin in cells[instance_cell[name]]["clocks"]
            if kind == "gate" and clock_pin and not name.startswith("u_gate_"):
                if name in leaf_input:
                    continue
                leaf_input[name] = (label, driver.get(net, (None,))[0], leaf)
                queue.extend((out, label, name) for out in output_nets(name))
            elif kind == "gate" and clock_pin:
                prefix = name.split(".")[0]
                if prefix not in GATE_REGIONS or label != "core" or leaf:
                    fail(f"clock gate {name} is not one of the five regional gates on the clk_core trunk")
                if name in gate_region:
                    continue
                gate_region[name] = GATE_REGIONS[prefix]
                queue.extend((out, GATE_REGIONS[prefix], None) for out in output_nets(name))
            elif kind in ("flop", "macro") and clock_pin:
                if label != "scan":
                    sink_regions[name].add("ungated" if label == "core" else label)
                    if leaf and kind == "flop":
                        leaf_sinks[leaf].append(name)
            elif kind == "logic":
                if name in clock_label:
                    continue
                clock_label[name] = label
                if leaf:
                    leaf_of[name] = leaf
                queue.extend((out, label, leaf) for out in output_nets(name))
            elif kind in ("flop", "macro", "gate"):
                clock_as_data.append(f"{name}/{pin}")


trace_clock("clk_core", "core")
trace_clock("clk_smp", "capture write")
trace_clock("clk_scan", "scan")
if len(gate_region) != len(GATE_REGIONS):
    fail(f"{len(gate_region)} of the five regional gates reached from clk_core")

# Trunk: every clock cell ahead of a regional gate, and the trunk builder's repeaters to the ungated tap
trunk = set()
for gate in gate_region:
    pending = [net for pin, net, direction in pins_of[gate] if pin in cells[instance_cell[gate]]["clocks"]]
    while pending:
        net = pending.pop()
        source = driver.get(net)
        if source and clock_label.get(source[0]) == "core" and source[0] not in trunk:
            trunk.add(source[0])
            pending.extend(n for p, n, d in pins_of[source[0]] if d == "input")
trunk.update(name for name, label in clock_label.items() if label == "core" and name.startswith("clock_trunk_"))

# Leaf gates
leaf_region = {}
for gate, (label, source, above) in sorted(leaf_input.items()):
    if above:
        origin = f"the tree of leaf gate {above}"
    elif label == "scan":
        origin = "clk_scan alone"
    elif label == "capture write":
        origin = "the clk_smp tree"
    elif source in trunk:
        origin = f"the clock trunk ({source})"
    else:
        leaf_region[gate] = "ungated" if label == "core" else label
        continue
    fail(f"leaf gate {gate} takes its clock from {origin}, not from a regional tree or the ungated tree")

# Regions
REGIONS = ["capture write", "capture read", "timing", "equalizer", "classifier", "sync", "ungated",
           "clock trunk", "spare cells", "fill cells", "ports and mode control"]
DATA_REGIONS = REGIONS[:7] + ["spare cells"]
BIT = {region: 1 << index for index, region in enumerate(DATA_REGIONS)}
share = {}
rule = collections.Counter()
rule_power = collections.Counter()
kind_row = {}

for name, label in clock_label.items():
    if name in leaf_of:
        share[name] = {leaf_region[leaf_of[name]]: 1.0}
        kind_row[name] = "leaf trees"
    elif label == "scan":
        share[name] = {"clock trunk": 1.0}
        kind_row[name] = "clk_scan branch"
    elif label == "core":
        share[name] = {"clock trunk": 1.0} if name in trunk else {"ungated": 1.0}
        kind_row[name] = "clock trunk" if name in trunk else "ungated tree"
    elif label == "capture write":
        share[name] = {"capture write": 1.0}
        kind_row[name] = "clk_smp tree"
    else:
        share[name] = {label: 1.0}
        kind_row[name] = "regional trees"
    rule["clock network"] += 1
    rule_power["clock network"] += power[name][4]
for gate in gate_region:
    share[gate] = {"clock trunk": 1.0}
    kind_row[gate] = "regional gates"
    rule["clock network"] += 1
    rule_power["clock network"] += power[gate][4]
for gate, region in leaf_region.items():
    share[gate] = {region: 1.0}
    kind_row[gate] = "leaf gates"
    rule["clock network"] += 1
    rule_power["clock network"] += power[gate][4]

fixed_mask = {}
for name, kind in kind_of.items():
    if name in share:
        continue
    if name.startswith("spare_"):
        share[name] = {"spare cells": 1.0}
        fixed_mask[name] = BIT["spare cells"]
        rule["spare name"] += 1
        rule_power["spare name"] += power[name][4]
    elif kind in ("flop", "macro"):
        regions = sorted(sink_regions.get(name, ()))
        if not regions:
            fail(f"{kind} {name} takes no clock from clk_core or clk_smp")
        share[name] = {region: 1.0 / len(regions) for region in regions}
        fixed_mask[name] = sum(BIT[region] for region in regions)
        rule["clock fan-out"] += 1
        rule_power["clock fan-out"] += power[name][4]
    elif kind == "fill":
        share[name] = {"fill cells": 1.0}
        rule["no pins"] += 1
for gate in gate_region:
    fixed_mask[gate] = BIT["ungated"]
for gate, region in leaf_region.items():
    fixed_mask[gate] = BIT[region]

# Register cones of the remaining logic, through its fan-out and its fan-in
logic = [name for name, kind in kind_of.items() if name not in share and kind in ("logic", "tie")]
fanout = dict.fromkeys(logic, 0)
fanin = dict.fromkeys(logic, 0)


def load_cells(name):
    for net in output_nets(name):
        for load, pin in loads[net]:
            yield load, pin


def driver_cells(name):
    for pin, net, direction in pins_of[name]:
        if direction != "output" and net in driver:
            yield driver[net][0]


def load_mask(load, pin):
    if load in fanout:
        return fanout[load]
    if load in fixed_mask and pin not in cells[instance_cell[load]]["clocks"]:
        return fixed_mask[load]
    return 0


def settle(masks, neighbours, value_of, back):
    pending = collections.deque(masks)
    while pending:
        name = pending.popleft()
        mask = masks[name]
        for item in neighbours(name):
            mask |= value_of(*item) if isinstance(item, tuple) else value_of(item)
        if mask != masks[name]:
            masks[name] = mask
            pending.extend(other for other in back(name) if other in masks)


settle(fanout, load_cells, load_mask, driver_cells)
settle(fanin, driver_cells, lambda source: fanin.get(source, fixed_mask.get(source, 0)),
       lambda name: (load for load, pin in load_cells(name)))


def regions_of(mask):
    return [region for region in DATA_REGIONS if mask & BIT[region]]


for name in logic:
    outward, inward = regions_of(fanout[name]), regions_of(fanin[name])
    if len(outward) == 1:
        chosen, how = outward, "fan-out, one region"
    elif outward and len(inward) == 1:
        chosen, how = inward, "fan-in, one region"
    elif outward:
        chosen, how = outward, "fan-out, split"
    elif inward:
        chosen, how = inward, "fan-in only"
    else:
        chosen, how = ["ports and mode control"], "no register"
    share[name] = {region: 1.0 / len(chosen) for region in chosen}
    kind_row[name] = "tie cells" if kind_of[name] == "tie" else "combinational logic"
    rule[how] += 1
    rule_power[how] += power[name][4]

# Antenna diodes follow the driver of their net
for name, kind in kind_of.items():
    if kind != "antenna":
        continue
    nets = [net for pin, net, direction in pins_of[name]]
    source = driver.get(nets[0]) if nets else None
    if source is None and nets and nets[0] in input_ports:
        share[name] = {"ports and mode control": 1.0}
        rule["antenna on an input port"] += 1
        rule_power["antenna on an input port"] += power[name][4]
        continue
    if source is None or source[0] not in share:
        fail(f"antenna diode {name} sits on a net without a placed driver")
    share[name] = dict(share[source[0]])
    rule["antenna net driver"] += 1
    rule_power["antenna net driver"] += power[name][4]

unplaced = [name for name in instance_cell if name not in share]
if unplaced:
    fail(f"{len(unplaced)} instances in no region, first {unplaced[0]}")

for name, kind in kind_of.items():
    if name.startswith("spare_"):
        kind_row[name] = "spare cells"
    elif name not in kind_row:
        kind_row[name] = {"flop": "flops", "macro": "SRAM macros", "antenna": "antenna diodes",
                          "fill": "fill cells"}[kind]

# Activity of the power run
activity = {}
trailer = False
for number, line in enumerate(read_lines(activity_path), 1):
    if trailer:
        continue
    match = re.fullmatch(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
    if match:
        key = re.sub(r"\\(.)", r"\1", match.group(1))
        activity[key] = (float(match.group(2)), float(match.group(3)))
    elif line.startswith("foreach {objects setter}"):
        trailer = True
    else:
        fail(f"{activity_path}:{number}: unparsed line")
if not trailer or "clk_core" not in activity:
    fail(f"{activity_path}: no clk_core activity or no annotation loop")
cycles_per_second = activity["clk_core"][0] / 2.0
smp_per_second = activity["clk_smp"][0] / 2.0


def pin_density(instance, pin):
    key = f"{instance}.{pin}"
    if key not in activity:
        fail(f"{key}: no activity in {activity_path}")
    return activity[key][0]


open_fraction = {"ungated": 1.0}
for gate, region in gate_region.items():
    gclk = [pin for pin, net, direction in pins_of[gate] if direction == "output"][0]
    open_fraction[region] = pin_density(gate, gclk) / 2.0 / cycles_per_second

# A leaf gate's open share counts against its region's open cycles.
leaf_open = {}
for gate, region in leaf_region.items():
    gclk = [pin for pin, net, direction in pins_of[gate] if direction == "output"][0]
    leaf_open[gate] = pin_density(gate, gclk) / 2.0 / cycles_per_second / open_fraction[region]

# Sums
total = sum(entry[4] for entry in power.values())
by_region = collections.defaultdict(lambda: collections.Counter())
flops_in = collections.Counter()
CLOCK_ROWS = ("clock trunk", "clk_scan branch", "regional gates", "regional trees", "leaf gates", "leaf trees",
              "ungated tree", "clk_smp tree")
REGION_PART = {"flops": "flops", "SRAM macros": "macros", "combinational logic": "logic", "tie cells": "logic"}
REGION_PART.update(dict.fromkeys(CLOCK_ROWS, "clock"))
for name, parts in share.items():
    part = REGION_PART.get(kind_row[name], "other")
    for region, weight in parts.items():
        by_region[region][part] += weight * power[name][4]
        by_region[region]["total"] += weight * power[name][4]
        if kind_of[name] == "flop":
            flops_in[region] += weight

by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
for name, row in kind_row.items():
    entry = by_kind[row]
    entry[0] += 1
    for index in range(1, 5):
        entry[index] += power[name][index]

region_sum = sum(counts["total"] for counts in by_region.values())
kind_sum = sum(entry[4] for entry in by_kind.values())
if abs(region_sum - total) > 1e-9 or abs(kind_sum - total) > 1e-9:
    fail("the rows do not add up to the total")

# Sign-off's own groups
report_json = os.path.join(os.path.dirname(os.path.abspath(power_tcl_path)), os.pardir, "report.json")
if not os.path.isfile(report_json):
    fail(f"missing file {report_json}")
with open(report_json) as handle:
    figures = json.load(handle)["figures"]
grouped = {
    "clock_power_mw": CLOCK_ROWS,
    "sequential_power_mw": ("flops",),
    "macro_power_mw": ("SRAM macros",),
    "combinational_power_mw": ("combinational logic", "tie cells", "antenna diodes", "fill cells"),
}
spare_flops = sum(power[name][4] for name in kind_row if name.startswith("spare_") and kind_of[name] == "flop")
spare_logic = by_kind["spare cells"][4] - spare_flops
for key, rows_in in grouped.items():
    if key not in figures:
        fail(f"{report_json}: no figure {key}")
    ours = sum(by_kind[row][4] for row in rows_in) * 1e3
    ours += {"sequential_power_mw": spare_flops, "combinational_power_mw": spare_logic}.get(key, 0.0) * 1e3
    if abs(ours - figures[key]) > 0.005:
        fail(f"{key} is {figures[key]:.3f} in {report_json} and {ours:.3f} here")

# Equalizer register groups
GROUPS = [
    ("Tap registers, lane 0", r"u_equalizer\.g_lane\[0\]\.u_lane\.(tap_[iq]|g_tap\[\d+\]\.value_[iq])\["),
    ("Tap registers, lane 1", r"u_equalizer\.g_lane\[1\]\.u_lane\.(tap_[iq]|g_tap\[\d+\]\.value_[iq])\["),
    ("Delay line, taps 0 to 11", r"u_equalizer\.g_lane\[0\]\.lane_sample_[iq]\["),
    ("Delay line, taps 12 to 23", r"u_equalizer\.g_lane\[1\]\.lane_sample_[iq]\["),
    ("Pair buffer", r"u_equalizer\.pair_(early|late)\["),
    ("Accumulators, lane 0", r"u_equalizer\.g_lane\[0\]\.lane_sum_[iq]\["),
    ("Accumulators, lane 1", r"u_equalizer\.g_lane\[1\]\.lane_sum_[iq]\["),
    ("Gradient registers, both lanes", r"u_equalizer\.g_lane\[\d\]\.u_lane\.gradient_[iq]\["),
    ("Carrier start sums", r"u_equalizer\.u_carrier_start\.sum_(high|low)_[iq]\["),
]
members = collections.defaultdict(list)
for name, kind in kind_of.items():
    if kind != "flop":
        continue
    for label, pattern in GROUPS:
        if re.match(pattern, name):
            members[label].append(name)
            break
    else:
        if share[name].get("equalizer"):
            members["Other equalizer-region flops"].append(name)
group_rows = []
for label in [label for label, pattern in GROUPS] + ["Other equalizer-region flops"]:
    names = members[label]
    if not names:
        fail(f"no flop matches the register group {label}")
    rates = []
    for name in names:
        outputs = [pin for pin, net, direction in pins_of[name] if direction == "output"]
        rates.append(sum(pin_density(name, pin) for pin in outputs) / cycles_per_second)
    group_power = sum(power[name][4] for name in names)
    clock_internal = sum(power[name][1] for name in names)
    group_rows.append((label, len(names), sum(rates) / len(rates), max(rates), clock_internal, group_power))

# Register groups of every region
TREE_ROWS = ("regional trees", "leaf gates", "leaf trees", "ungated tree", "clk_smp tree")
group_tables = {}
if shares_path:
    if not os.path.isfile(shares_path):
        fail(f"missing file {shares_path}")
    with open(shares_path) as handle:
        shares = json.load(handle)
    for key in ("cycles", "open", "groups"):
        if key not in shares:
            fail(f"{shares_path}: no {key}")
    for region, opened in shares["open"].items():
        if region in open_fraction and abs(opened / shares["cycles"]["clk_core"] - open_fraction[region]) > 0.001:
            fail(f"region {region} is open in {opened / shares['cycles']['clk_core']:.4f} of the cycles in "
                 f"{shares_path} and {open_fraction[region]:.4f} in {activity_path}")

    # The RTL's leaf gates are the netlist's, in the same regions and open
    # in the same share of their regions' cycles.
    listed = {row["cell"]: row for row in shares.get("leaf_gates", [])}
    disagree = [f"{gate} is not in {shares_path}" for gate in sorted(set(leaf_region) - set(listed))]
    disagree += [f"{gate} is not in the netlist" for gate in sorted(set(listed) - set(leaf_region))]
    for gate in sorted(set(leaf_region) & set(listed)):
        row = listed[gate]
        if row["region"] != leaf_region[gate] or abs(row["share"] - leaf_open[gate]) > 0.001:
            disagree.append(f"{gate} is open in {100.0 * row['share']:.2f}% of the {row['region']} cycles in "
                            f"{shares_path} and {100.0 * leaf_open[gate]:.2f}% of the {leaf_region[gate]} "
                            f"cycles in {activity_path}")
    if disagree:
        fail(f"{len(disagree)} leaf gates differ between the netlist and the load shares: {disagree[0]}")

    # Tree power is shared over the sinks below each tree cell, so that every
    # flop carries its part of every level above it.
    sinks_below = {}
    tree_children = collections.defaultdict(list)
    tree_sinks = collections.defaultdict(list)
    tree_cells = [name for name, row in kind_row.items() if row in TREE_ROWS]
    for name in tree_cells:
        for load, pin in load_cells(name):
            if load in kind_row and kind_row[load] in TREE_ROWS:
                tree_children[name].append(load)
            elif kind_of[load] in ("flop", "macro") and pin in cells[instance_cell[load]]["clocks"]:
                tree_sinks[name].append(load)

    def count_sinks(name):
        if name not in sinks_below:
            sinks_below[name] = len(tree_sinks[name]) + sum(count_sinks(child) for child in tree_children[name])
        return sinks_below[name]

    # The dummy loads that clock tree synthesis hangs on a net reach no sink,
    # so their power goes with the cell that drives that net.
    def own_power(name):
        return power[name][4] + sum(own_power(child) for child in tree_children[name] if count_sinks(child) == 0)

    sys.setrecursionlimit(100000)
    child_cells = {child for children in tree_children.values() for child in children}
    tree_power = collections.Counter()
    sinkless = collections.Counter()
    pending = [(name, 0.0) for name in tree_cells if name not in child_cells]
    while pending:
        name, above = pending.pop()
        region = next(iter(share[name]))
        if count_sinks(name) == 0:
            sinkless[region] += own_power(name)
            continue
        each = above + own_power(name) / count_sinks(name)
        for sink in tree_sinks[name]:
            tree_power[sink, region] += each
        pending.extend((child, each) for child in tree_children[name] if count_sinks(child))

    group_of = {}
    for index, group in enumerate(shares["groups"]):
        for names in group["names"]:
            for alias in names:
                if group_of.setdefault(alias, index) != index:
                    fail(f"{shares_path}: {alias} names flops of two groups")
    netlist_members = collections.defaultdict(list)
    unmatched = collections.defaultdict(list)
    for name, kind in kind_of.items():
        if kind != "flop" or name.startswith("spare_"):
            continue
        region = next(iter(share[name]))
        index = group_of.get(re.sub(r"\$_[A-Z0-9_]+_$", "", name))
        if index is None:
            unmatched[region].append(name)
            continue
        if shares["groups"][index]["region"] != region:
            fail(f"flop {name} is clocked in region {region} and its RTL register in {shares['groups'][index]['region']}")
        netlist_members[index].append(name)
    flop_count = sum(1 for name, kind in kind_of.items() if kind == "flop" and not name.startswith("spare_"))
    if sum(len(names) for names in unmatched.values()) > 0.005 * flop_count:
        fail(f"{sum(len(names) for names in unmatched.values())} of {flop_count} flops match no RTL register")

    for region in DATA_REGIONS[:7]:
        rows = []
        small = [0, 0, 0.0, 0.0]
        for index, group in enumerate(shares["groups"]):
            if group["region"] != region:
                continue
            names = netlist_members[index]
            flop_watts = sum(power[name][4] for name in names)
            tree_watts = sum(tree_power[name, region] for name in names)
            if group["flops"] >= 16:
                if not names:
                    fail(f"the group {group['label']} of {group['flops']} flops has no flop in the netlist")
                rows.append((group["label"], len(names), group["share"], flop_watts, tree_watts))
            else:
                small = [small[0] + 1, small[1] + len(names), small[2] + flop_watts, small[3] + tree_watts]
        rows.sort(key=lambda row: -(row[3] + row[4]))
        extra = []
        if small[0]:
            extra.append((f"{small[0]} groups under 16 flops", small[1], None, small[2], small[3]))
        if unmatched[region]:
            names = unmatched[region]
            extra.append(("flops of no RTL register", len(names), None,
                          sum(power[name][4] for name in names), sum(tree_power[name, region] for name in names)))
        macro_tree = sum(watts for (name, part), watts in tree_power.items() if part == region and kind_of[name] == "macro")
        if macro_tree:
            extra.append(("SRAM clock pins", 0, None, 0.0, macro_tree))
        if sinkless[region]:
            extra.append(("tree cells that reach no sink", 0, None, 0.0, sinkless[region]))
        flop_sum = sum(row[3] for row in rows + extra)
        tree_sum = sum(row[4] for row in rows + extra)
        if abs(flop_sum - by_region[region]["flops"]) > 1e-9 or abs(tree_sum - by_region[region]["clock"]) > 1e-9:
            fail(f"the register groups of region {region} do not add up to its flop and clock power")
        group_tables[region] = (rows, extra, flop_sum, tree_sum)

# Report
def mw(watts):
    return f"{round(watts * 1e3, 3) + 0.0:.3f}"


def percent(watts):
    return f"{100.0 * watts / total:.1f}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule_line = "  ".join("=" * width for width in widths)
    lines = [rule_line, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule_line]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule_line, ""]


clock_total = sum(entry[4] for row, entry in by_kind.items() if row in CLOCK_ROWS)
unannotated = read_lines(os.path.join(os.path.dirname(power_tcl_path), "unannotated.txt"))
out = [
    ".. Generated by flow/lib/power_breakdown.py from the sign-off power table, its",
    "   activity file and the routed netlist. Do not edit by hand.",
    "",
] if not shares_path else [
    ".. Generated by flow/lib/power_breakdown.py from the sign-off power table, its",
    "   activity file, the routed netlist and the register groups' load shares of",
    "   flow/lib/group_activity.py. Do not edit by hand.",
    "",
]
out += [
    *textwrap.wrap(
        f"The sign-off power check gives {total * 1e3:.2f} mW for the testbench's workload at the "
        "typical corner (1.20 V, 25 C). It computed the power of every instance with the pin "
        "activity of a gate-level simulation of that workload on the routed netlist, which it "
        f"sourced from ``{os.path.basename(activity_path)}`` (set_power_activity on each pin, as "
        "transitions per second and duty), and "
        f"{'no pin was' if not unannotated else f'{len(unannotated)} pins were'} left unannotated. "
        f"The same file gives {cycles_per_second / 1e6:.2f} million clk_core cycles and "
        f"{smp_per_second / 1e6:.2f} million clk_smp cycles per second. The clock network, from the "
        "clock ports to the last tree buffer, draws "
        f"{clock_total * 1e3:.2f} mW ({percent(clock_total)}% of the total), not counting the clock pins "
        "of the flops and macros. The clock, flop, logic and macro rows below agree with the "
        "check's own groups within 5 uW.", 78),
    "",
    "Each instance is placed as follows, in this order.",
    "",
    "- Clock cells are found by tracing clk_core, clk_smp and clk_scan from their",
    "  ports through buffers, inverters and multiplexers. A regional gate",
    "  (``u_gate_capture``, ``u_gate_timing``, ``u_gate_equalizer``,",
    "  ``u_gate_classifier``, ``u_gate_sync``) starts its region. Every clock cell",
    "  ahead of a gate, and the repeaters named ``clock_trunk_*`` towards the",
    "  ungated tap, form the trunk. The other clk_core cells form the ungated",
    "  tree, and cells reached only from clk_scan form the clk_scan branch.",
]
if leaf_region:
    out += [
        "- Any other clock gate is a leaf gate. It must take its clock from a",
        "  regional tree or the ungated tree, and it joins that region. The clock",
        "  cells below it form its subtree, which belongs to the same region, and",
        "  the leaf gates and their subtrees have rows of their own among the kinds.",
    ]
out += [
    "- A flop or macro takes the region of the tree that drives its clock pin:",
    "  a gate's region, ungated for the clk_core tree without a gate, and capture",
    "  write for clk_smp. A capture bank is clocked from both sides and is split",
    "  evenly between capture write and capture read.",
    "- Cells named ``spare_*`` form the spare cells, and fill cells their own row.",
    "- Any other cell takes the region of the registers and macros that its",
    "  output reaches through logic, counting every pin but the clock pin, and",
    "  the enable pins of the regional gates as ungated (the sequencer drives",
    "  them). Where that is more than one region, the region of the registers",
    "  that feed it decides if it is one. Otherwise it is split evenly over the",
    "  regions that it reaches.",
] + ([
    "  The enable pin of a leaf gate counts in the gate's own region.",
] if leaf_region else []) + [
    "- An antenna diode follows the cell that drives its net.",
    "",
    "The count of instances under each rule is given below.",
    "",
]
out += table(["Rule", "Instances", "mW"], [(how, f"{count:,}", mw(rule_power[how])) for how, count in rule.most_common()])

out += ["Power by region", "~~~~~~~~~~~~~~~", "",
        "The power of each clock region is listed below in mW. Open is the share of",
        "clk_core cycles in which the region's gate passes a clock edge during the",
        "workload, read from the activity of the gate's output.", ""]
rows = []
for region in REGIONS:
    counts = by_region.get(region)
    if not counts:
        continue
    opened = f"{100.0 * open_fraction[region]:.1f}%" if region in open_fraction else "."
    rows.append((region, f"{flops_in[region]:,.0f}", opened, mw(counts["clock"]), mw(counts["flops"]),
                 mw(counts["logic"]), mw(counts["macros"]), mw(counts["other"]), mw(counts["total"]),
                 percent(counts["total"])))
rows.append(("Total", f"{sum(flops_in.values()):,.0f}", ".", mw(sum(c["clock"] for c in by_region.values())),
             mw(sum(c["flops"] for c in by_region.values())), mw(sum(c["logic"] for c in by_region.values())),
             mw(sum(c["macros"] for c in by_region.values())), mw(sum(c["other"] for c in by_region.values())),
             mw(total), "100.0"))
out += table(["Region", "Flops", "Open", "Clock", "Flops", "Logic", "Macros", "Other", "Total", "Share %"], rows)
if clock_as_data:
    out += [f"A clock net reaches {len(clock_as_data)} non-clock pins of registers or gates, "
            f"first {clock_as_data[0]}.", ""]

out += ["Power by kind", "~~~~~~~~~~~~~", "",
        "The same total is listed below by kind of cell, in mW. The internal power of a",
        "flop contains that of its clock pin, and the switching power of a net is",
        "booked to the cell that drives it, so the clock pins' load is in the clock",
        "rows.", ""]
KINDS = ["clock trunk", "clk_scan branch", "regional gates", "regional trees"]
KINDS += ["leaf gates", "leaf trees"] if leaf_region else []
KINDS += ["ungated tree", "clk_smp tree", "flops", "combinational logic", "SRAM macros", "tie cells", "antenna diodes",
          "spare cells", "fill cells"]
rows = []
for row in KINDS:
    count, internal, switching, leakage, watts = by_kind.get(row, [0, 0.0, 0.0, 0.0, 0.0])
    rows.append((row, f"{count:,}", mw(internal), mw(switching), mw(leakage), mw(watts), percent(watts)))
rows.append(("Total", f"{len(instance_cell):,}", mw(sum(e[1] for e in by_kind.values())),
             mw(sum(e[2] for e in by_kind.values())), mw(sum(e[3] for e in by_kind.values())), mw(total), "100.0"))
out += table(["Kind", "Cells", "Internal", "Switching", "Leakage", "Total", "Share %"], rows)

if leaf_region:
    def natural(name):
        return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]

    subtree = collections.Counter()
    for name, gate in leaf_of.items():
        subtree[gate] += power[name][4]
    rows = []
    for gate in sorted(leaf_region, key=lambda gate: (REGIONS.index(leaf_region[gate]), natural(gate))):
        flops = leaf_sinks[gate]
        rows.append((re.sub(r"\.u_cell$", "", gate), leaf_region[gate], f"{len(flops):,}",
                     f"{100.0 * leaf_open[gate]:.2f}%", mw(power[gate][4]), mw(subtree[gate]),
                     mw(sum(power[name][4] for name in flops))))
    rows.append(("Total", ".", f"{sum(len(leaf_sinks[gate]) for gate in leaf_region):,}", ".",
                 mw(sum(power[gate][4] for gate in leaf_region)), mw(sum(subtree.values())),
                 mw(sum(power[name][4] for gate in leaf_region for name in leaf_sinks[gate]))))
    out += ["Leaf clock gates", "~~~~~~~~~~~~~~~~", "",
            *textwrap.wrap(
                "Each leaf clock gate is listed below with its region and the flops that it clocks. Open is the "
                "share of the region's open cycles in which the gate passes a clock edge, read from the activity "
                "of its GCLK pin. Gate cell is the power of the gate with its output net, Subtree that of the "
                "clock cells below it with their nets, and Flop power that of its flops, all in mW.", 78), ""]
    out += table(["Gate", "Region", "Flops", "Open", "Gate cell", "Subtree", "Flop power"], rows)

eq_open = open_fraction["equalizer"]
out += ["Equalizer register activity", "~~~~~~~~~~~~~~~~~~~~~~~~~~~", "",
        "The Q toggle rates of the equalizer's register groups are listed below, as",
        "transitions per clk_core cycle, averaged over the flops of the group, with the",
        "busiest flop of the group. The equalizer gate is open in",
        f"{100.0 * eq_open:.1f}% of the cycles, so a rate divided by {eq_open:.3f} gives the",
        "transitions per cycle that the group's own clock delivers. Groups are found by",
        "the flop names that synthesis derives from the RTL (the delay line's flops",
        "carry the lanes' ``lane_sample`` names and the accumulators ``lane_sum``).",
        "Power is that of the group's flops in mW, internal and in all.", ""]
rows = [(label, count, f"{mean:.4f}", f"{peak:.4f}", f"{mean / eq_open:.4f}", mw(internal), mw(watts))
        for label, count, mean, peak, internal, watts in group_rows]
out += table(["Group", "Flops", "Mean", "Busiest", "Per open cycle", "Internal", "Total"], rows)

if shares_path:
    out += ["Register groups by region", "~~~~~~~~~~~~~~~~~~~~~~~~~", "",
            *textwrap.wrap(
                "A register group is a set of flops that share one clock and one load condition. The groups "
                "were found in the RTL by flow/lib/group_activity.py, which took every flop's enable from "
                "Yosys (opt_dff, with sync resets left in the data path so that the enable is the whole load "
                "condition) and counted each enable in a Verilator run of the same workload "
                f"({shares['workload']}). Load share is the share of the region's open cycles in which "
                "the group loads. The netlist's flops are matched to the groups by their RTL names, and "
                "Flops counts those of the netlist, which synthesis trimmed of constant and unused bits. "
                "Flop power is the flops' own power, internal, switching and leakage. Tree power is the "
                "group's part of its regional tree: the power of each tree cell, with its output net, is "
                "shared evenly over the flop and SRAM clock pins below it, and a dummy load that clock tree "
                "synthesis hung on a net (the clkload cells) counts with the cell that drives that net. "
                + ("A leaf gate and its subtree are shared over the flops behind the gate in the same way, so "
                   "a group behind a leaf gate carries its part of the regional tree above the gate and of the "
                   "gate and subtree. " if leaf_region else "")
                + "Both are in mW, and each "
                "region's rows add up to its flop and clock columns above.", 78),
            ""]
    for region in DATA_REGIONS[:7]:
        rows, extra, flop_sum, tree_sum = group_tables[region]
        if region in open_fraction and region != "ungated":
            opened = f"The {region} region's gate is open in {100.0 * open_fraction[region]:.1f}% of the clk_core cycles"
        else:
            opened = f"The {region} region takes every {'clk_smp' if region == 'capture write' else 'clk_core'} cycle"
        out += [region.capitalize(), "^" * len(region), "",
                *textwrap.wrap(f"{opened}, and it holds {len(rows)} groups of 16 flops or more.", 78), ""]
        lines = [(label, f"{count:,}", f"{100.0 * fraction:.2f}%", mw(flop_watts), mw(tree_watts))
                 for label, count, fraction, flop_watts, tree_watts in rows]
        lines += [(label, f"{count:,}" if count else ".", ".", mw(flop_watts), mw(tree_watts))
                  for label, count, fraction, flop_watts, tree_watts in extra]
        lines.append(("Total", f"{sum(row[1] for row in rows + extra):,}", ".", mw(flop_sum), mw(tree_sum)))
        out += table(["Group", "Flops", "Load share", "Flop power", "Tree power"], lines)
        if unmatched[region]:
            out += textwrap.wrap(f"The netlist names {len(unmatched[region])} flops of this region after no RTL "
                                 "register (" + ", ".join(sorted(unmatched[region])) + "), because synthesis "
                                 "named them after a wire that its optimization left on their outputs.", 78) + [""]

with open(report_path, "w") as handle:
    handle.write("\n".join(out))
print(f"PASS power_breakdown: {len(instance_cell)} instances placed, {total * 1e3:.2f} mW")
