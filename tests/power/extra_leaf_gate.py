#!/usr/bin/env python3
# ============================================================================
# extra_leaf_gate.py    Power run with one leaf clock gate added
# ============================================================================

import json
import os
import re
import shutil
import sys

# The added gate takes its enable, scan pin, activity and power from the
# equalizer's regional gate. It passes this share of the region's open
# cycles, and its cell and buffer draw this share of their models' power.
OPEN_SHARE = 0.05
MODEL_GATE = "u_gate_equalizer.u_cell"
GATE       = "u_extra_leaf_gate.u_cell"
BUFFER     = "clock_extra_leaf_buffer"
GATED_NET  = "extra_leaf_gclk"
LEAF_NET   = "extra_leaf_clock"


def fail(message):
    print(f"FAIL extra_leaf_gate: {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


if len(sys.argv) != 6 or sys.argv[4] not in ("region", "trunk"):
    print("usage: extra_leaf_gate.py POWER_RUN NETLIST OUT_FOLDER region|trunk FLOP_PATTERN")
    sys.exit(2)
power_run, netlist_path, out, source, flop_pattern = sys.argv[1:]
flop_pattern = re.compile(flop_pattern)
os.makedirs(os.path.join(out, "power"), exist_ok=True)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

text = read(netlist_path)
statements = re.split(r"(;\s*\n)", text)
if any(f" \\{name} " in text or f" {name} " in text for name in (GATE, BUFFER)):
    fail(f"{netlist_path} already holds {GATE} or {BUFFER}")


def pin_net(statement, pin):
    match = re.search(rf"\.{pin}\((\\\S+\s|[^()\s]+)\)", statement)
    return match.group(1).strip() if match else None


def instance_name(statement):
    match = re.match(r"\s*\w+\s+(\\\S+|\w+)\s*\(", statement)
    return match.group(1).lstrip("\\") if match else None


# Target flops, and the nets of the model gate
targets = []
model_pins = {}
for position, statement in enumerate(statements):
    name = instance_name(statement)
    if name is None:
        continue
    if name == MODEL_GATE:
        model_pins = {pin: pin_net(statement, pin) for pin in ("CLK", "GATE", "SCE", "GCLK")}
    elif flop_pattern.search(name) and pin_net(statement, "CLK"):
        targets.append((position, name))
if not model_pins:
    fail(f"no {MODEL_GATE} in {netlist_path}")
if not targets:
    fail(f"no flop of {netlist_path} matches {flop_pattern.pattern}")

# The region variant hangs the gate from the model gate's output, and the
# trunk variant from the trunk net at the model gate's clock pin.
first_clock = pin_net(statements[targets[0][0]], "CLK")
clock_net = model_pins["GCLK" if source == "region" else "CLK"]
for position, name in targets:
    statements[position] = re.sub(r"\.CLK\((\\\S+\s|[^()\s]+)\)", f".CLK({LEAF_NET})", statements[position], count=1)

buffer_master = None
for statement in statements:
    if pin_net(statement, "X") == first_clock:
        buffer_master = statement.split()[0]
if buffer_master is None:
    fail(f"no buffer drives {first_clock}")

first_wire = min(position for position, statement in enumerate(statements) if statement.strip().startswith("wire "))
statements[first_wire] = re.sub(r"^(\s*)", rf"\1wire {GATED_NET};\n wire {LEAF_NET};\n ", statements[first_wire], count=1)
end = max(position for position, statement in enumerate(statements) if statement.strip().startswith("endmodule"))
added = (f" sg13g2_slgcp_1 \\{GATE}  (.GATE({model_pins['GATE']}),\n    .SCE({model_pins['SCE']}),\n"
         f"    .CLK({clock_net}),\n    .GCLK({GATED_NET}));\n"
         f" {buffer_master} {BUFFER} (.A({GATED_NET}),\n    .X({LEAF_NET}));\n")
statements[end] = added + statements[end]
with open(os.path.join(out, "9_final.v"), "w") as handle:
    handle.write("".join(statements))

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

power_tcl = read(os.path.join(power_run, "power", "power.tcl"))
match = re.search(r'^set ::so::annotate "([^"]+)"$', power_tcl, re.M)
if not match:
    fail(f"{power_run}/power/power.tcl: no activity file")
activity_lines = read(match.group(1)).splitlines()


def key(name):
    return re.sub(r"([\[\]$\\])", r"\\\1", name)


def entry(name, density, duty):
    return f'set "::so::activity({key(name)})" {{{density:g} {duty:g}}}'


activity = {}
for line in activity_lines:
    found = re.fullmatch(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
    if found:
        activity[re.sub(r"\\(.)", r"\1", found.group(1))] = (float(found.group(2)), float(found.group(3)))
for pin in ("CLK", "GATE", "GCLK"):
    if f"{MODEL_GATE}.{pin}" not in activity:
        fail(f"no activity of {MODEL_GATE}.{pin}")
clock_activity = activity[f"{MODEL_GATE}.{'GCLK' if source == 'region' else 'CLK'}"]
gated = (OPEN_SHARE * clock_activity[0], OPEN_SHARE * clock_activity[1])
new_lines = [entry(f"{GATE}.CLK", *clock_activity), entry(f"{GATE}.GATE", *activity[f"{MODEL_GATE}.GATE"]),
             entry(f"{GATE}.SCE", 0, 0), entry(f"{GATE}.GCLK", *gated),
             entry(f"{BUFFER}.A", *gated), entry(f"{BUFFER}.X", *gated)]
moved = {f"{name}.CLK" for position, name in targets}
kept = []
for line in activity_lines:
    found = re.fullmatch(r'set "::so::activity\((.*)\)" .*', line)
    if found and re.sub(r"\\(.)", r"\1", found.group(1)) in moved:
        line = entry(re.sub(r"\\(.)", r"\1", found.group(1)), *gated)
    if line.startswith("foreach {objects setter}"):
        kept += new_lines
        new_lines = []
    kept.append(line)
if new_lines:
    fail(f"{match.group(1)}: no annotation loop")
activity_path = os.path.abspath(os.path.join(out, "activity.tcl"))
with open(activity_path, "w") as handle:
    handle.write("\n".join(kept) + "\n")

# ----------------------------------------------------------------------------
# Power table and figures
# ----------------------------------------------------------------------------

rows = read(os.path.join(power_run, "power", "instances.tsv")).splitlines()
by_name = {row.split("\t")[0]: row.split("\t") for row in rows[1:]}
buffers = [name for name, fields in by_name.items() if fields[1] == buffer_master]
if MODEL_GATE not in by_name or not buffers:
    fail(f"no power row of {MODEL_GATE} or of a {buffer_master}")
added_watts = [0.0, 0.0, 0.0]
for name, model in ((GATE, MODEL_GATE), (BUFFER, sorted(buffers)[0])):
    parts = [OPEN_SHARE * float(value) for value in by_name[model][2:5]]
    added_watts = [total + part for total, part in zip(added_watts, parts)]
    rows.append("\t".join([name, by_name[model][1]] + [repr(part) for part in parts] + [repr(sum(parts))]))
with open(os.path.join(out, "power", "instances.tsv"), "w") as handle:
    handle.write("\n".join(rows) + "\n")

power_tcl = power_tcl.replace(match.group(0), f'set ::so::annotate "{activity_path}"')
with open(os.path.join(out, "power", "power.tcl"), "w") as handle:
    handle.write(power_tcl)
shutil.copyfile(os.path.join(power_run, "power", "unannotated.txt"), os.path.join(out, "power", "unannotated.txt"))

report = json.loads(read(os.path.join(power_run, "report.json")))
figures = report["figures"]
for figure, watts in (("internal_power_mw", added_watts[0]), ("switching_power_mw", added_watts[1]),
                      ("leakage_power_mw", added_watts[2]), ("clock_power_mw", sum(added_watts)),
                      ("power_mw", sum(added_watts))):
    figures[figure] += 1e3 * watts
with open(os.path.join(out, "report.json"), "w") as handle:
    json.dump(report, handle, indent=1)
print(f"extra_leaf_gate: {GATE} on {clock_net} ({source}) clocks {len(targets)} flops through {BUFFER}, "
      f"{1e6 * sum(added_watts):.3f} uW added")
