#!/usr/bin/env python3
# ============================================================================
# gating_estimate.py    Workload power saved by the leaf clock gates
# ============================================================================

import collections
import json
import os
import re
import sys
import textwrap

# Target and margin of the specification, typical supply, cells of one enable
TARGET_MW    = 54.0
MARGIN_MW    = 2.0
VOLTS        = 1.2
ENABLE_CELLS = 3


def fail(message):
    print(f"FAIL gating_estimate: {message}")
    sys.exit(2)


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        return handle.read().splitlines()


if len(sys.argv) != 6:
    print("usage: gating_estimate.py CLOCK_POWER_TSV SHARES_JSON CANDIDATES REPORT_JSON REPORT")
    sys.exit(2)
clock_power_path, shares_path, candidates_path, signoff_json_path, report_path = sys.argv[1:]

# ----------------------------------------------------------------------------
# Net-by-net power of the routed database
# ----------------------------------------------------------------------------

cells = {}
sinks = {}
energy = {}
capacitance = {}
total = None
for number, line in enumerate(read_lines(clock_power_path), 1):
    fields = line.split("\t")
    try:
        if fields[0] == "total" and len(fields) == 4:
            total = sum(float(value) for value in fields[1:])
        elif fields[0] == "cell" and len(fields) == 10:
            name, master, in_pin, in_net, out_net = fields[1:6]
            density, internal, switching, leakage = (float(value) for value in fields[6:])
            cells[name] = {"master": master, "in": in_net, "out": out_net, "density": density,
                           "internal": internal, "power": internal + switching + leakage}
        elif fields[0] == "sink" and len(fields) == 9:
            name, master, pin, net = fields[1:5]
            clock_internal, internal, switching, leakage = (float(value) for value in fields[5:])
            sinks[name, pin] = {"name": name, "master": master, "net": net, "clock": clock_internal,
                                "power": internal + switching + leakage}
        elif fields[0] == "energy" and len(fields) == 3:
            energy[fields[1]] = float(fields[2])
        elif fields[0] == "capacitance" and len(fields) == 3:
            capacitance[fields[1]] = float(fields[2])
        else:
            raise ValueError
    except ValueError:
        fail(f"{clock_power_path}:{number}: unparsed line")
for key in ("gate_net", "gate_clock", "gate_output", "gate_enable", "logic"):
    if key not in energy:
        fail(f"{clock_power_path}: no {key} energy")
if total is None or not cells or not sinks or "gate_clock" not in capacitance:
    fail(f"{clock_power_path}: no total, clock cells, sinks or gate pin capacitance")

with open(signoff_json_path) as handle:
    figures = json.load(handle)["figures"]
signoff_mw = figures["power_mw"]
if abs(total * 1e3 - signoff_mw) > 0.005:
    fail(f"the database gives {total * 1e3:.3f} mW, sign-off {signoff_mw:.3f} mW")

# ----------------------------------------------------------------------------
# Trees of the clock regions
# ----------------------------------------------------------------------------

GATE_REGIONS = {
    "u_gate_capture": "capture read",
    "u_gate_timing": "timing",
    "u_gate_equalizer": "equalizer",
    "u_gate_classifier": "classifier",
    "u_gate_sync": "sync",
}
driver_of = {cell["out"]: name for name, cell in cells.items() if cell["out"] != "-"}
cells_on = collections.defaultdict(list)
for name, cell in cells.items():
    cells_on[cell["in"]].append(name)
sinks_on = collections.defaultdict(list)
for key, sink in sinks.items():
    sinks_on[sink["net"]].append(key)


def children(name):
    net = cells[name]["out"]
    return [] if net == "-" else cells_on[net]


gates = {name: GATE_REGIONS[name.split(".")[0]] for name, cell in cells.items()
         if cell["master"] == "sg13g2_slgcp_1" and name.split(".")[0] in GATE_REGIONS}
if len(gates) != len(GATE_REGIONS):
    fail(f"{len(gates)} of the five regional gates found on the clock network")

below_gate = {}


def reaches_gate(name):
    if name not in below_gate:
        below_gate[name] = name in gates or any(reaches_gate(child) for child in children(name))
    return below_gate[name]


sys.setrecursionlimit(100000)
region_of = {}
root_of_region = {}
pending = [(name, None) for name in cells_on["clk_core"] + cells_on["clk_smp"]]
smp_cells = set()
stack = list(cells_on["clk_smp"])
while stack:
    name = stack.pop()
    smp_cells.add(name)
    stack.extend(children(name))
while pending:
    name, region = pending.pop()
    if name in region_of:
        continue
    if name in gates:
        region_of[name] = "gate"
        root_of_region[gates[name]] = name
        pending.extend((child, gates[name]) for child in children(name))
        continue
    if region is None:
        if name in smp_cells:
            region = "capture write"
        elif reaches_gate(name) or name.startswith("clock_trunk_") or cells[name]["master"].startswith("sg13g2_mux2"):
            region_of[name] = "trunk"
            pending.extend((child, None) for child in children(name))
            continue
        else:
            region = "ungated"
    region_of[name] = region
    pending.extend((child, region) for child in children(name))
for name, cell in cells.items():
    if name not in region_of:
        fail(f"clock cell {name} is reached from no clock port")

# A cell whose input comes from a gate, the trunk or a root multiplexer is
# the root buffer of its region and stays above every leaf gate.
movable = set()
for name, region in region_of.items():
    source = driver_of.get(cells[name]["in"])
    if region not in ("gate", "trunk") and region_of.get(source) == region \
            and not cells[source]["master"].startswith("sg13g2_mux2"):
        movable.add(name)
sinks_below = {}


def count_sinks(name):
    if name not in sinks_below:
        net = cells[name]["out"]
        own = len(sinks_on[net]) if net != "-" else 0
        sinks_below[name] = own + sum(count_sinks(child) for child in children(name))
    return sinks_below[name]


def own_power(name):
    # Dummy loads on a net go with the cell that drives the net.
    return cells[name]["power"] + sum(own_power(child) for child in children(name) if count_sinks(child) == 0)


def cycle_rate(name):
    return cells[name]["density"] / 2.0


clock_rate = {region: cycle_rate(name) for region, name in root_of_region.items()}
mux_core = cells_on["clk_core"]
mux_smp = cells_on["clk_smp"]
if len(mux_core) != 1 or len(mux_smp) != 1:
    fail("the clock ports do not each drive one root multiplexer")
clock_rate["ungated"] = cycle_rate(mux_core[0])
clock_rate["capture write"] = cycle_rate(mux_smp[0])

# Each flop's clock path, up to two levels, and the share of each tree cell
path_up = {}
for key, sink in sinks.items():
    levels = []
    net = sink["net"]
    while len(levels) < 2 and net in driver_of and driver_of[net] in movable:
        levels.append(driver_of[net])
        net = cells[driver_of[net]]["in"]
    path_up[key] = levels

leaf_masters = collections.defaultdict(collections.Counter)
for key, sink in sinks.items():
    if sink["net"] in driver_of:
        leaf = driver_of[sink["net"]]
        leaf_masters[region_of[leaf]][cells[leaf]["master"]] += 1

# ----------------------------------------------------------------------------
# Register groups and their flops in the netlist
# ----------------------------------------------------------------------------

if not os.path.isfile(shares_path):
    fail(f"missing file {shares_path}")
with open(shares_path) as handle:
    shares = json.load(handle)
groups = shares["groups"]
for region, opened in shares["open"].items():
    if region in GATE_REGIONS.values():
        measured = clock_rate[region] / clock_rate["ungated"]
        if abs(opened / shares["cycles"]["clk_core"] - measured) > 0.001:
            fail(f"region {region} is open in {measured:.4f} of the cycles here and "
                 f"{opened / shares['cycles']['clk_core']:.4f} in {shares_path}")
group_of = {}
for index, group in enumerate(groups):
    for names in group["names"]:
        for alias in names:
            group_of[alias] = index
flops_of = collections.defaultdict(list)
for key, sink in sinks.items():
    if sink["master"].startswith("sg13g2_") and not sink["name"].startswith("spare_"):
        index = group_of.get(re.sub(r"\$_[A-Z0-9_]+_$", "", sink["name"]))
        if index is not None:
            flops_of[index].append(key)


def estimate(name, members, duty):
    keys = [key for index in members for key in flops_of[index]]
    if not keys:
        fail(f"the gate {name} has no flop in the netlist")
    region = groups[members[0]]["region"]
    rate = clock_rate[region]
    clock_pins = sum(sinks[key]["clock"] for key in keys)
    chosen = collections.Counter()
    for key in keys:
        for cell in path_up[key]:
            chosen[cell] += 1
    moved = sum(own_power(cell) * count / count_sinks(cell) for cell, count in chosen.items())
    buffer = leaf_masters[region].most_common(1)[0][0]
    buffers = [cell for cell in cells.values() if cell["master"] == buffer and cell["density"] > 0]
    buffer_energy = sum(cell["internal"] for cell in buffers) / sum(cell["density"] for cell in buffers)
    enable_toggles = 2.0 * duty * rate
    gate = energy["gate_clock"] * 2.0 * rate + energy["gate_output"] * 2.0 * rate * duty \
        + energy["gate_enable"] * enable_toggles
    after = (buffer_energy + energy["gate_net"]) * 2.0 * rate * duty
    above = 0.5 * capacitance["gate_clock"] * VOLTS ** 2 * 2.0 * rate
    enable = ENABLE_CELLS * energy["logic"] * enable_toggles
    cost = gate + after + above + enable
    return {"name": name, "region": region, "flops": len(keys), "duty": duty, "clock": clock_pins, "moved": moved,
            "gate": gate, "buffer": after, "above": above, "enable": enable, "cost": cost,
            "saving": (clock_pins + moved) * (1.0 - duty) - cost, "members": members}


# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

unions = {union["name"]: union for union in shares.get("unions", [])}
named = []
taken = set()
for number, line in enumerate(read_lines(candidates_path), 1):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split()
    if len(fields) < 3 or fields[0] not in ("one", "each"):
        fail(f"{candidates_path}:{number}: unparsed line")
    title = " ".join(fields[1:-1])
    pattern = re.compile(fields[-1])
    matched = [index for index, group in enumerate(groups)
               if all(any(pattern.search(alias) for alias in names) for names in group["names"])]
    if not matched:
        fail(f"{candidates_path}:{number}: no register group matches")
    if fields[0] == "one":
        if title not in unions or sorted(unions[title]["groups"]) != sorted(matched):
            fail(f"{shares_path}: no shared load count of the gate {title}")
        named.append((title, estimate(title, matched, unions[title]["share"])))
    else:
        matched.sort(key=lambda index: [int(part) if part.isdigit() else part
                                        for part in re.split(r"(\d+)", groups[index]["label"])])
        named.extend((title, estimate(groups[index]["label"], [index], groups[index]["share"])) for index in matched)
    taken.update(matched)

others = [estimate(group["label"], [index], group["share"]) for index, group in enumerate(groups)
          if index not in taken and group["flops"] >= 16 and group["share"] < 0.25]
taken.update(index for row in others for index in row["members"])
chosen = [row for title, row in named] + others
after_mw = signoff_mw - 1e3 * sum(row["saving"] for row in chosen)
added = []
spare = sorted((estimate(group["label"], [index], group["share"]) for index, group in enumerate(groups)
                if index not in taken and group["flops"] >= 16), key=lambda row: -row["saving"])
for row in spare:
    if after_mw <= TARGET_MW - MARGIN_MW or row["saving"] <= 0:
        break
    added.append(row)
    after_mw -= 1e3 * row["saving"]
chosen += added
saving_mw = 1e3 * sum(row["saving"] for row in chosen)
named_mw = 1e3 * sum(row["saving"] for title, row in named)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------


def mw(watts):
    return f"{round(watts * 1e3, 3) + 0.0:.3f}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule_line = "  ".join("=" * width for width in widths)
    lines = [rule_line, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule_line]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule_line, ""]


def gate_rows(rows):
    lines = [(row["name"], row["region"], f"{row['flops']:,}", f"{100.0 * row['duty']:.2f}%", mw(row["clock"]),
              mw(row["moved"]), mw(row["cost"]), mw(row["saving"])) for row in rows]
    lines.append(("Total", ".", f"{sum(row['flops'] for row in rows):,}", ".", mw(sum(row["clock"] for row in rows)),
                  mw(sum(row["moved"] for row in rows)), mw(sum(row["cost"] for row in rows)),
                  mw(sum(row["saving"] for row in rows))))
    return table(["Gate", "Region", "Flops", "Duty", "Clock pins", "Moved tree", "Cost", "Saving"], lines)


def wrap(text):
    return textwrap.wrap(text, 78) + [""]


buffer_cells = {region: counter.most_common(1)[0][0] for region, counter in leaf_masters.items()}
out = [
    ".. Generated by flow/lib/gating_estimate.py from the clock power that",
    "   flow/lib/gating_estimate.tcl reads from the routed database with sign-off's",
    "   typical Liberty, parasitics and workload activity, the register groups' load",
    "   shares of flow/lib/group_activity.py and flow/lib/gating_estimate.candidates.",
    "   Do not edit by hand.",
    "",
    *wrap("Release 2.0 puts register groups that load rarely behind leaf clock gates of their own, each an "
          "sg13g2_slgcp_1 below its regional gate with one clock buffer after it. The saving of every gate is "
          "estimated here net by net on a routed database that has no leaf gates yet."),
    *wrap(f"The database gives {total * 1e3:.3f} mW at the workload, as sign-off's power check does "
          f"({signoff_mw:.3f} mW). The leaf clock gates below save an estimated {saving_mw:.2f} mW of it, which "
          f"leaves {after_mw:.2f} mW, {TARGET_MW - after_mw:.2f} mW under the target of {TARGET_MW:.1f} mW. "
          f"The specification asks for at least {MARGIN_MW:.1f} mW, so the estimate "
          f"{'meets' if TARGET_MW - after_mw >= MARGIN_MW else 'misses'} it. The gates that the specification names "
          f"save {named_mw:.2f} mW on their own, which would leave {signoff_mw - named_mw:.2f} mW, "
          f"{TARGET_MW - signoff_mw + named_mw:.2f} mW under the target."),
    *wrap("Each gate's saving is the power of its flops' clock pins and of the tree levels that move below it, "
          "times one less the duty, less the cost of the gate. Duty is the share of the region's open cycles "
          "in which the group loads, so it is also the share in which the gate passes an edge. The clock pin "
          "power of each flop is its internal power with every other pin held still. The two lowest tree "
          "levels above each flop move below the gate, since the gate and its buffer take their place. Each "
          "level's cell and output net count with the share of the sinks below the cell that belong to the "
          "group, and the root buffer under a regional gate never moves. The levels above stay at the full "
          "rate and are not saved."),
    *wrap("The cost holds the gate cell (sg13g2_slgcp_1), whose clock pin toggles in every open cycle of its "
          "region, its output net and the one clock buffer after it at the duty, the load of the gate's clock "
          f"pin on the tree above it at the full rate, and {ENABLE_CELLS} cells of enable logic. Per-toggle "
          "energies of the gate come from the equalizer's regional gate with one pin toggling at a time, and "
          "those of the buffer and of the enable cells from the database's own cells. The enable is taken to "
          "toggle twice in every load cycle, which is its most. The saving of the hold multiplexers that the "
          "gated flops lose is not counted."),
    *wrap("The buffer after each gate is taken as the cell that drives most leaf nets in its region, which is "
          + (f"{next(iter(buffer_cells.values()))} in every region." if len(set(buffer_cells.values())) == 1 else
             ", ".join(f"{cell} in the {region} region" for region, cell in sorted(buffer_cells.items())) + ".")),
    "Named gates",
    "~~~~~~~~~~~",
    "",
    *wrap("The specification names one gate per tap register of each lane, one for the delay line and the pair buffer "
          "(its duty is that of shift or sample_accept, counted in the workload run), one for the carrier start "
          "sums and one for each configuration register group. Power is in mW."),
]
out += gate_rows([row for title, row in named])
out += ["Groups under a quarter", "~~~~~~~~~~~~~~~~~~~~~~", "",
        *wrap("Every other group of at least 16 flops that loads in under a quarter of its region's open cycles "
              "gets a gate of its own as well.")]
out += gate_rows(others)
if added:
    out += ["Groups added for the margin", "~~~~~~~~~~~~~~~~~~~~~~~~~~~", "",
            *wrap("The gates above fall short of the margin, so these groups of the activity table join them in "
                  "order of saving.")]
    out += gate_rows(added)
losing = [row for row in chosen if row["saving"] <= 0]
summary = [("Named gates", f"{len(named)}", f"{1e3 * sum(row['saving'] for title, row in named):.3f}"),
           ("Groups under a quarter", f"{len(others)}", f"{1e3 * sum(row['saving'] for row in others):.3f}")]
if added:
    summary.append(("Groups added for the margin", f"{len(added)}", f"{1e3 * sum(row['saving'] for row in added):.3f}"))
summary += [("All leaf gates", f"{len(chosen)}", f"{saving_mw:.3f}"),
            ("Workload power before gating", ".", f"{signoff_mw:.3f}"),
            ("Estimated workload power after gating", ".", f"{after_mw:.3f}"),
            (f"Below the target of {TARGET_MW:.1f} mW", ".", f"{TARGET_MW - after_mw:.3f}")]
out += ["Summary", "~~~~~~~", "", "The estimate is summed up below in mW.", ""]
out += table(["Item", "Gates", "mW"], summary)
if losing:
    out += wrap(f"{len(losing)} gates cost more than they save: " + ", ".join(row["name"] for row in losing) + ".")
with open(report_path, "w") as handle:
    handle.write("\n".join(out).rstrip() + "\n")
verdict = "PASS" if TARGET_MW - after_mw >= MARGIN_MW else "FAIL"
print(f"{verdict} gating_estimate: {len(chosen)} gates save {saving_mw:.2f} mW, {after_mw:.2f} mW after gating, "
      f"{TARGET_MW - after_mw:.2f} mW under {TARGET_MW:.1f} mW")
sys.exit(0 if verdict == "PASS" else 1)
