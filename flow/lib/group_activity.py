#!/usr/bin/env python3
# ============================================================================
# group_activity.py    Load share of every register group in the workload
# ============================================================================

import collections
import json
import os
import re
import shutil
import subprocess
import sys
import threading


# The flops are collected in a thread of its own, so a failure ends the
# process from wherever it is found.
def fail(message):
    print(f"FAIL group_activity: {message}", flush=True)
    os._exit(2)


# A given counts file replaces the workload run, which is how a bad input is
# checked without a simulation.
if len(sys.argv) not in (5, 6):
    print("usage: group_activity.py ROOT CANDIDATES WORK_FOLDER SHARES_JSON [COUNTS]")
    sys.exit(2)
root = os.path.realpath(sys.argv[1])
candidates_path = os.path.realpath(sys.argv[2])
work = os.path.realpath(sys.argv[3])
shares_path = os.path.realpath(sys.argv[4])
given_counts = os.path.realpath(sys.argv[5]) if len(sys.argv) == 6 else None
threads = os.environ.get("THREADS", "4")
run_limit = int(os.environ.get("RUN_LIMIT", "1800"))
os.makedirs(work, exist_ok=True)

for tool in ("yosys", "verilator"):
    if shutil.which(tool) is None:
        fail(f"no {tool} on the PATH")
if "PDK_ROOT" not in os.environ:
    fail("PDK_ROOT is not set")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")


def existing(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


design_path = existing(os.path.join(root, "design.json"))
with open(design_path) as handle:
    design = json.load(handle)
top = design["top"]
sources = [existing(os.path.join(root, name)) for name in design["files"]]
bench = design["bench"]
bench_files = [existing(os.path.join(root, name)) for name in bench["files"]]
workload = [entry for entry in bench["plusargs"] if entry.split()[0] == "+test=workload"]
if len(workload) != 1:
    fail(f"{design_path}: {len(workload)} workload runs in the bench plusargs, one expected")
workload = workload[0]
core_period = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core"][0]

# ----------------------------------------------------------------------------
# Word-level design
# ----------------------------------------------------------------------------

cell_lib = existing(f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
macro_libs = [existing(f"{kit}/sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib") for macro in design["macros"]]
netlist_json = os.path.join(work, "design.json")
netlist_verilog = os.path.join(work, "design.v")

# Memories are mapped to flops before flattening, as synthesis does, so that
# every array element keeps its own name. Flops are kept apart while the
# logic is simplified, since opt_merge would join flops of equal inputs that
# the netlist holds twice. Sync resets stay in the data path, so that each
# enable is the whole load condition. The Verilog writer has no expression
# for a bit-wise multiplexer, so those are mapped to gates.
#
# Flops that only ever hold their reset value become undefined constants in
# opt, which the simulation would start at random values, so undefined bits
# are set to 0. That is the reset value of the only such flops in this RTL
# (the unused bits of sweep_result), and any other undefined value is free.
slang_options = [f"-I {os.path.join(root, folder)}" for folder in design.get("inc") or []]
slang_options += [f"-D {name}={value}" for name, value in (design.get("defines") or {}).items()]
script = [f"read_liberty -lib {library}" for library in [cell_lib] + macro_libs]
script += [
    f"read_slang --top {top} --ignore-assertions " + " ".join(slang_options + sources),
    f"hierarchy -check -top {top}",
    "proc",
    "memory_collect",
    "memory_map",
    "flatten",
    "setattr -set keep 1 t:$*dff*",
    "opt -nodffe -nosdff -keepdc -mux_bool",
    "setattr -unset keep t:$*dff*",
    "opt_dff -nosdff -keepdc",
    "setattr -set keep 1 t:$*dff*",
    "opt -nodffe -nosdff -keepdc -mux_bool",
    "setattr -unset keep t:$*dff*",
    "bwmuxmap",
    "setundef -zero",
    f"write_json {netlist_json}",
    f"write_verilog -noattr -norename {netlist_verilog}",
]
with open(os.path.join(work, "front.ys"), "w") as handle:
    handle.write("\n".join(script) + "\n")
result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "front.log"), os.path.join(work, "front.ys")],
                        cwd=work, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
if result.returncode != 0:
    fail(f"Yosys stopped with status {result.returncode}, see {work}/front.log")

with open(netlist_json) as handle:
    module = json.load(handle)["modules"].get(top)
if module is None:
    fail(f"{netlist_json}: no module {top}")
cells = module["cells"]


def number(value):
    return int(value, 2) if isinstance(value, str) else int(value)


# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------

public_names = collections.defaultdict(list)
public_words = collections.defaultdict(list)
any_name = {}
wire_width = {}
for name, wire in module["netnames"].items():
    width = len(wire["bits"])
    offset = wire.get("offset", 0)
    scalar = width == 1 and "offset" not in wire
    wire_width[name] = width
    for position, bit in enumerate(wire["bits"]):
        if not isinstance(bit, int):
            continue
        index = offset + width - 1 - position if wire.get("upto") else offset + position
        if not wire.get("hide_name"):
            public_names[bit].append(name if scalar else f"{name}[{index}]")
            public_words[bit].append((name, None if scalar else index))
        if bit not in any_name or (any_name[bit][2] and not wire.get("hide_name")):
            any_name[bit] = (name, None if scalar else index, bool(wire.get("hide_name")))


def verilog_name(bit):
    if bit in ("0", "1"):
        return f"1'b{bit}"
    if bit not in any_name:
        fail(f"net bit {bit} has no name in {netlist_verilog}")
    name, index, hidden = any_name[bit]
    text = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "
    return text if index is None else f"{text}[{index}]"


def register_word(bit):
    # The shallowest name is the register itself or the port wire that the
    # flattening kept for it.
    return min(public_words[bit], key=lambda word: (word[0].count("."), len(word[0]), word))


def register_name(bit):
    wire, index = register_word(bit)
    return wire if index is None else f"{wire}[{index}]"


def ranges(indexes):
    indexes = sorted(indexes, reverse=True)
    spans, high = [], indexes[0]
    for position, index in enumerate(indexes):
        if position + 1 == len(indexes) or indexes[position + 1] != index - 1:
            spans.append(f"{high}" if high == index else f"{high}:{index}")
            if position + 1 < len(indexes):
                high = indexes[position + 1]
    return ",".join(spans)


def label(bits):
    words = collections.defaultdict(set)
    for bit in bits:
        wire, index = register_word(bit)
        words[wire].add(index)
    arrays = collections.defaultdict(list)
    items = []
    for wire, indexes in sorted(words.items()):
        whole = None in indexes or len(indexes) == wire_width[wire]
        match = re.fullmatch(r"(.*)\[(\d+)\]", wire)
        if whole and match:
            arrays[match.group(1)].append(wire)
        else:
            items.append(wire if whole else f"{wire}[{ranges(indexes)}]")
    for base, wires in arrays.items():
        elements = [name for name in wire_width if re.fullmatch(re.escape(base) + r"\[\d+\]", name)]
        if len(wires) == len(elements) and len(wires) > 2:
            items.append(f"{base}[*]")
        else:
            items.extend(wires)
    items.sort()
    shown = []
    for position, item in enumerate(items[:3]):
        if position:
            item = item[os.path.commonprefix([items[position - 1], item]).rfind(".") + 1:]
        shown.append(item)
    text = ", ".join(shown)
    return text if len(items) <= 3 else f"{text} and {len(items) - 3} more"


# ----------------------------------------------------------------------------
# Enable functions
# ----------------------------------------------------------------------------

# Enables are compared as functions of flop outputs, ports and arithmetic
# results, because the memory mapping and opt_dff give every bit of a word
# its own copy of the same condition.
driver = {}
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        if cell.get("port_directions", {}).get(port) == "output":
            for position, bit in enumerate(bits):
                if isinstance(bit, int):
                    driver[bit] = (name, port, position)

node_of = []
node_id = {}


def intern(node):
    if node not in node_id:
        node_id[node] = len(node_of)
        node_of.append(node)
    return node_id[node]


ZERO = intern(("const", "0"))
ONE = intern(("const", "1"))


def op_not(a):
    if a == ZERO:
        return ONE
    if a == ONE:
        return ZERO
    if node_of[a][0] == "not":
        return node_of[a][1]
    return intern(("not", a))


def op_join(kind, items):
    absorbing, neutral = (ZERO, ONE) if kind == "and" else (ONE, ZERO)
    terms = set()
    for item in items:
        if item == absorbing:
            return absorbing
        if item == neutral:
            continue
        if node_of[item][0] == kind:
            terms.update(node_of[item][1])
        else:
            terms.add(item)
    for term in terms:
        if node_of[term][0] == "not" and node_of[term][1] in terms:
            return absorbing
    if not terms:
        return neutral
    if len(terms) == 1:
        return next(iter(terms))
    return intern((kind, frozenset(terms)))


def op_and(*items):
    return op_join("and", items)


def op_or(*items):
    return op_join("or", items)


def op_xor(a, b):
    if a == ZERO:
        return b
    if b == ZERO:
        return a
    if a == ONE:
        return op_not(b)
    if b == ONE:
        return op_not(a)
    if a == b:
        return ZERO
    return intern(("xor",) + tuple(sorted((a, b))))


def op_mux(select, low, high):
    if select == ZERO or low == high:
        return low
    if select == ONE:
        return high
    return op_or(op_and(op_not(select), low), op_and(select, high))


BITWISE = {"$and": op_and, "$or": op_or, "$xor": op_xor, "$xnor": lambda a, b: op_not(op_xor(a, b))}
memo = {}


def operand(cell, port, position):
    bits = cell["connections"][port]
    if position < len(bits):
        return function(bits[position])
    signed = number(cell["parameters"].get(port + "_SIGNED", 0))
    return function(bits[-1]) if signed and bits else ZERO


def word(cell, port):
    return [function(bit) for bit in cell["connections"][port]]


def function(bit):
    if bit in ("0", "1"):
        return ZERO if bit == "0" else ONE
    if not isinstance(bit, int):
        return intern(("const", bit))
    if bit in memo:
        return memo[bit]
    value = intern(("net", bit))
    if bit in driver:
        name, port, position = driver[bit]
        cell = cells[name]
        kind = cell["type"]
        if kind in BITWISE:
            value = BITWISE[kind](operand(cell, "A", position), operand(cell, "B", position))
        elif kind == "$not":
            value = op_not(operand(cell, "A", position))
        elif kind in ("$pos", "$buf"):
            value = operand(cell, "A", position)
        elif kind == "$mux":
            value = op_mux(function(cell["connections"]["S"][0]), function(cell["connections"]["A"][position]),
                           function(cell["connections"]["B"][position]))
        elif kind == "$bwmux":
            value = op_mux(function(cell["connections"]["S"][position]), function(cell["connections"]["A"][position]),
                           function(cell["connections"]["B"][position]))
        elif kind in ("$reduce_or", "$reduce_bool", "$reduce_and", "$logic_not", "$logic_and", "$logic_or",
                      "$eq", "$ne") and position > 0:
            value = ZERO
        elif kind in ("$reduce_or", "$reduce_bool"):
            value = op_or(*word(cell, "A"))
        elif kind == "$reduce_and":
            value = op_and(*word(cell, "A"))
        elif kind == "$logic_not":
            value = op_not(op_or(*word(cell, "A")))
        elif kind == "$logic_and":
            value = op_and(op_or(*word(cell, "A")), op_or(*word(cell, "B")))
        elif kind == "$logic_or":
            value = op_or(*word(cell, "A"), *word(cell, "B"))
        elif kind in ("$eq", "$ne"):
            size = max(len(cell["connections"]["A"]), len(cell["connections"]["B"]))
            differ = op_or(*(op_xor(operand(cell, "A", k), operand(cell, "B", k)) for k in range(size)))
            value = differ if kind == "$ne" else op_not(differ)
    memo[bit] = value
    return value


# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------

CLOCK_SOURCES = {
    "u_root_mux_smp.u_cell": "capture write",
    "u_gate_capture.u_cell": "capture read",
    "u_gate_timing.u_cell": "timing",
    "u_gate_equalizer.u_cell": "equalizer",
    "u_gate_classifier.u_cell": "classifier",
    "u_gate_sync.u_cell": "sync",
    "u_root_mux_core.u_cell": "ungated",
}
FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$dffsr", "$dffsre", "$aldff", "$aldffe"}
GATE_CELL = "sg13g2_slgcp_1"


def gate_name(cell_name):
    return cell_name[:-len(".u_cell")] if cell_name.endswith(".u_cell") else cell_name


# Leaf gates
# A gate cell not named u_gate_* is a leaf gate, and it takes the region of
# the regional gate or root that clocks it. Below clk_smp, below another
# leaf gate or off any clock it has no region to count its cycles against.
leaf_gates = {}
for name, cell in cells.items():
    if cell["type"] != GATE_CELL or name.startswith("u_gate_"):
        continue
    clock_bit = cell["connections"]["CLK"][0]
    source = driver.get(clock_bit, (None,))[0]
    if source not in CLOCK_SOURCES or CLOCK_SOURCES[source] == "capture write":
        fail(f"leaf gate {gate_name(name)} is clocked from {source or 'an undriven net'}, "
             "which is neither a regional gate nor the clk_core root")
    leaf_gates[name] = {"region": CLOCK_SOURCES[source], "parent": (clock_bit, 1),
                        "output": cell["connections"]["GCLK"][0]}

sys.setrecursionlimit(1000000)
threading.stack_size(1 << 29)
clocks = {}
leaf_clock = {}
enables = {}
members = collections.defaultdict(list)
unnamed = []


def collect():
    for name, cell in cells.items():
        kind = cell["type"]
        if not kind.startswith("$"):
            continue
        if kind.startswith("$mem") or "dlatch" in kind or kind.startswith("$sr") or kind.startswith("$_"):
            fail(f"{name} is a {kind}, which this script does not count")
        if kind not in FLOPS:
            continue
        connections, parameters = cell["connections"], cell["parameters"]
        clock_bit = connections["CLK"][0]
        clock_edge = number(parameters.get("CLK_POLARITY", 1))
        source = driver.get(clock_bit, (None,))[0]
        clock = (clock_bit, clock_edge)
        if source in leaf_gates:
            leaf_clock[clock] = source
            clocks.setdefault(clock, leaf_gates[source]["region"])
        elif source in CLOCK_SOURCES:
            clocks.setdefault(clock, CLOCK_SOURCES[source])
        else:
            fail(f"flop {name} is clocked from {source or 'an undriven net'}, which starts no clock region")
        if "EN" in connections:
            enable_bit = connections["EN"][0]
            enable_level = number(parameters.get("EN_POLARITY", 1))
            condition = function(enable_bit)
            if not enable_level:
                condition = op_not(condition)
        else:
            enable_bit, enable_level, condition = "1", 1, ONE
        enables.setdefault((clock, enable_bit, enable_level), len(enables))
        for bit in connections["Q"]:
            if not public_names.get(bit):
                unnamed.append(name)
            members[(clock, condition)].append((bit, (clock, enable_bit, enable_level)))


worker = threading.Thread(target=collect)
worker.start()
worker.join()
if unnamed:
    fail(f"{len(unnamed)} flop bits carry no register name, first in {unnamed[0]}")
if not members:
    fail(f"{netlist_json}: no flops")
group_keys = sorted(members, key=lambda key: (clocks[key[0]], -len(members[key]), register_name(members[key][0][0])))

# The open cycles of a leaf gate's region are counted on the clock above
# the gate, even where no flop takes that clock directly.
for name, leaf in leaf_gates.items():
    clocks.setdefault(leaf["parent"], leaf["region"])


def region_clock(clock):
    return leaf_gates[leaf_clock[clock]]["parent"] if clock in leaf_clock else clock

# ----------------------------------------------------------------------------
# Leaf gates over several groups
# ----------------------------------------------------------------------------

unions = []
for number_of_line, line in enumerate(open(existing(candidates_path)).read().splitlines(), 1):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split()
    if len(fields) < 3 or fields[0] not in ("one", "each"):
        fail(f"{candidates_path}:{number_of_line}: unparsed line {line!r}")
    try:
        pattern = re.compile(fields[-1])
    except re.error:
        fail(f"{candidates_path}:{number_of_line}: bad expression {fields[-1]!r}")
    matched = []
    for index, key in enumerate(group_keys):
        hits = [any(pattern.search(name) for name in public_names[bit]) for bit, counter in members[key]]
        if all(hits):
            matched.append(index)
        elif any(hits):
            fail(f"{candidates_path}:{number_of_line}: the group of {register_name(members[key][0][0])} "
                 "is only partly matched")
    if not matched:
        fail(f"{candidates_path}:{number_of_line}: no register group matches")
    if fields[0] == "one":
        if len({region_clock(group_keys[index][0]) for index in matched}) != 1:
            fail(f"{candidates_path}:{number_of_line}: the groups of one gate take different clocks")
        unions.append((" ".join(fields[1:-1]), matched))

# ----------------------------------------------------------------------------
# Counters in the design
# ----------------------------------------------------------------------------

counts_path = os.path.join(work, "counts.txt")
clock_index = {clock: index for index, clock in enumerate(sorted(set(clocks) - set(leaf_clock)))}
leaf_index = {name: index for index, name in enumerate(sorted(leaf_gates))}
counter_sizes = f"{len(clock_index)} {len(enables)} {len(unions)}" + (f" {len(leaf_index)}" if leaf_index else "")


def edge(clock):
    return f"{'posedge' if clock[1] else 'negedge'} {verilog_name(clock[0])}"


def condition_text(counter):
    clock, enable_bit, enable_level = counter
    return f"{verilog_name(enable_bit)} == 1'b{enable_level}"


lines = ["", "  // Activity counters"]
for clock, index in clock_index.items():
    lines += [f"  reg [63:0] activity_open_{index} = 64'd0;",
              f"  always @({edge(clock)}) activity_open_{index} <= activity_open_{index} + 64'd1;"]
for name, index in leaf_index.items():
    lines += [f"  reg [63:0] activity_leaf_{index} = 64'd0;",
              f"  always @({edge((leaf_gates[name]['output'], 1))}) activity_leaf_{index} <= activity_leaf_{index} + 64'd1;"]
for port in ("clk_core", "clk_smp"):
    lines += [f"  reg [63:0] activity_{port} = 64'd0;",
              f"  always @(posedge {port}) activity_{port} <= activity_{port} + 64'd1;"]
for counter, index in enables.items():
    lines += [f"  reg [63:0] activity_load_{index} = 64'd0;",
              f"  always @({edge(counter[0])}) if ({condition_text(counter)}) "
              f"activity_load_{index} <= activity_load_{index} + 64'd1;"]
union_value = {}
for index, (name, matched) in enumerate(unions):
    counters = sorted({counter for group in matched for bit, counter in members[group_keys[group]]})
    lines.append(f"  reg [63:0] activity_union_{index} = 64'd0;")
    union_value[index] = f"activity_union_{index}"
    if len({counter[0] for counter in counters}) == 1:
        either = " || ".join(f"({condition_text(counter)})" for counter in counters)
        lines.append(f"  always @({edge(counters[0][0])}) if ({either}) "
                     f"activity_union_{index} <= activity_union_{index} + 64'd1;")
        continue

    # Groups behind several leaf gates load on clocks of their own. Each
    # load flips a bit, and the region's next edge, or the end of the run,
    # counts a cycle in which any bit flipped.
    flips = []
    for position, counter in enumerate(counters):
        flip = f"activity_union_{index}_flip_{position}"
        lines += [f"  reg {flip} = 1'b0;",
                  f"  always @({edge(counter[0])}) if ({condition_text(counter)}) {flip} <= !{flip};"]
        flips.append(flip)
    width = len(flips)
    now, seen = f"activity_union_{index}_now", f"activity_union_{index}_seen"
    lines += [f"  wire [{width - 1}:0] {now} = {{{', '.join(reversed(flips))}}};",
              f"  reg [{width - 1}:0] {seen} = {width}'d0;",
              f"  always @({edge(region_clock(counters[0][0]))}) begin",
              f"    if ({now} != {seen}) activity_union_{index} <= activity_union_{index} + 64'd1;",
              f"    {seen} <= {now};",
              "  end"]
    union_value[index] = f"activity_union_{index} + {{63'd0, {now} != {seen}}}"
lines += ["", "  final begin : activity_dump", "    integer file;", f'    file = $fopen("{counts_path}", "w");',
          f'    $fwrite(file, "counters {counter_sizes}\\n");']
for port in ("clk_core", "clk_smp"):
    lines.append(f'    $fwrite(file, "cycles {port} %0d\\n", activity_{port});')
for index in clock_index.values():
    lines.append(f'    $fwrite(file, "open {index} %0d\\n", activity_open_{index});')
for index in enables.values():
    lines.append(f'    $fwrite(file, "load {index} %0d\\n", activity_load_{index});')
for index in range(len(unions)):
    lines.append(f'    $fwrite(file, "union {index} %0d\\n", {union_value[index]});')
for index in leaf_index.values():
    lines.append(f'    $fwrite(file, "leaf {index} %0d\\n", activity_leaf_{index});')
lines += ["    $fclose(file);", "  end", ""]

with open(netlist_verilog) as handle:
    text = handle.read()
start = re.search(rf"^module {re.escape(top)}\(", text, re.M)
if start is None:
    fail(f"{netlist_verilog}: no module {top}")
end = text.find("\nendmodule", start.start())
if end < 0:
    fail(f"{netlist_verilog}: module {top} has no end")
counted_verilog = os.path.join(work, "design_counted.v")
with open(counted_verilog, "w") as handle:
    handle.write(text[:end] + "\n".join(lines) + text[end:])

# ----------------------------------------------------------------------------
# Workload run
# ----------------------------------------------------------------------------

if given_counts is None:
    cells_verilog = os.path.join(work, "cells.v")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "cells.log"), "-p",
                             f"read_liberty -ignore_miss_func {cell_lib}; write_verilog -noattr {cells_verilog}"],
                            cwd=work, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"Yosys could not read {cell_lib}")
    models = [existing(os.path.join(root, "tests/scan/sg13g2_slgcp_1.v")), cells_verilog,
              existing(f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
              existing(f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    models += [existing(f"{kit}/sg13g2_sram/verilog/{macro}.v") for macro in design["macros"]]

    # The build and run settings are those of sign-off's bench.
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", threads, "--build-jobs", threads,
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
             "-Wno-ZERODLY", "+define+FUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
             "--top-module", bench["top"], "--Mdir", os.path.join(work, "obj"), "-o", "bench"]
    build += bench_files + [counted_verilog] + models
    with open(os.path.join(work, "build.log"), "w") as log:
        result = subprocess.run(build, cwd=root, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"the bench does not build, see {work}/build.log")

    if os.path.exists(counts_path):
        os.remove(counts_path)
    run = [os.path.join(work, "obj", "bench"), "+verilator+seed+1"] + workload.split() + [f"+period_ns={core_period}"]
    try:
        with open(os.path.join(work, "run.log"), "w") as log:
            result = subprocess.run(run, cwd=root, stdout=log, stderr=subprocess.STDOUT, timeout=run_limit)
    except subprocess.TimeoutExpired:
        fail(f"the workload run took more than {run_limit} s")
    with open(os.path.join(work, "run.log")) as handle:
        run_lines = handle.read().splitlines()
    for line in run_lines:
        if line.startswith(("case ", "FIGURE ")):
            print(line)
    if result.returncode != 0 or "BENCH PASS" not in run_lines:
        fail(f"the workload run did not pass (status {result.returncode}), see {work}/run.log")
    given_counts = counts_path

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

if not os.path.isfile(given_counts):
    fail(f"missing file {given_counts}")
with open(given_counts) as handle:
    count_lines = handle.read().splitlines()
expected = f"counters {counter_sizes}"
if not count_lines or count_lines[0] != expected:
    fail(f"{given_counts}:1: {count_lines[0] if count_lines else 'empty'!r}, {expected!r} expected")
tables = {"cycles": {}, "open": {}, "load": {}, "union": {}, "leaf": {}}
for number_of_line, line in enumerate(count_lines[1:], 2):
    match = re.fullmatch(r"(cycles|open|load|union|leaf) (\w+) (\d+)", line)
    if not match:
        fail(f"{given_counts}:{number_of_line}: unparsed line {line!r}")
    table = tables[match.group(1)]
    key = match.group(2) if match.group(1) == "cycles" else int(match.group(2)) if match.group(2).isdigit() else None
    if key is None or key in table:
        fail(f"{given_counts}:{number_of_line}: counter {match.group(2)} repeated or not a number")
    table[key] = int(match.group(3))
cycles, opens, loads, union_loads = tables["cycles"], tables["open"], tables["load"], tables["union"]
leaf_opens = tables["leaf"]
if set(cycles) != {"clk_core", "clk_smp"} or set(opens) != set(clock_index.values()) \
        or set(loads) != set(enables.values()) or set(union_loads) != set(range(len(unions))) \
        or set(leaf_opens) != set(leaf_index.values()):
    fail(f"{given_counts}: the counters do not match the design's")

region_open = {}
for clock, index in clock_index.items():
    region = clocks[clock]
    if region in region_open and region_open[region] != opens[index]:
        fail(f"region {region} has two clocks of different cycle counts")
    region_open[region] = opens[index]
if region_open.get("ungated") != cycles["clk_core"] or region_open.get("capture write") != cycles["clk_smp"]:
    fail("the ungated and clk_smp regions do not see every cycle of their clock ports")
for region, count in region_open.items():
    if not 0 < count <= max(cycles.values()):
        fail(f"region {region} is open in {count} cycles of {cycles['clk_core']}")
for name, index in leaf_index.items():
    region = leaf_gates[name]["region"]
    if leaf_opens[index] > region_open[region]:
        fail(f"leaf gate {gate_name(name)} passes {leaf_opens[index]} edges, "
             f"its region {region} is open in {region_open[region]} cycles")

groups = []
for key in group_keys:
    clock, condition = key
    bits = members[key]
    counters = sorted({counter for bit, counter in bits})
    values = {loads[enables[counter]] for counter in counters}
    if len(values) != 1:
        fail(f"the group of {register_name(bits[0][0])} loads on {len(values)} different counts from one enable")
    load = values.pop()
    runs = leaf_opens[leaf_index[leaf_clock[clock]]] if clock in leaf_clock else opens[clock_index[clock]]
    if load > runs:
        fail(f"the group of {register_name(bits[0][0])} loads in {load} cycles, its clock runs {runs}")
    opened = region_open[clocks[clock]]
    group = {"region": clocks[clock], "label": label([bit for bit, counter in bits]),
             "enable": verilog_name(counters[0][1]).strip(), "flops": len(bits), "loads": load,
             "open": opened, "share": load / opened}
    if clock in leaf_clock:
        group["gate"] = gate_name(leaf_clock[clock])
    group["names"] = [sorted(public_names[bit]) for bit, counter in bits]
    groups.append(group)
flop_bits = sum(len(bits) for bits in members.values())
if sum(group["flops"] for group in groups) != flop_bits:
    fail("the groups do not hold every flop")

merged = []
for index, (name, matched) in enumerate(unions):
    load = union_loads[index]
    opened = groups[matched[0]]["open"]
    largest = max(groups[group]["loads"] for group in matched)
    if not largest <= load <= min(opened, sum(groups[group]["loads"] for group in matched)):
        fail(f"the gate {name} loads in {load} cycles, outside its groups' {largest} to their sum")
    merged.append({"name": name, "groups": matched, "loads": load, "open": opened, "share": load / opened})

# Leaf gate shares
# A leaf gate's open share is the share of its region's open cycles in
# which it passes an edge, whatever its flops' own enables do then.
leaf_rows = []
for name, index in leaf_index.items():
    region = leaf_gates[name]["region"]
    below = [position for position, key in enumerate(group_keys) if leaf_clock.get(key[0]) == name]
    leaf_rows.append({"name": gate_name(name), "cell": name, "region": region,
                      "flops": sum(groups[position]["flops"] for position in below), "groups": below,
                      "opens": leaf_opens[index], "open": region_open[region],
                      "share": leaf_opens[index] / region_open[region]})

summary = {"generator": "flow/lib/group_activity.py", "design": design_path, "workload": workload,
           "cycles": cycles, "open": region_open, "groups": groups, "unions": merged}
if leaf_rows:
    summary["leaf_gates"] = leaf_rows
with open(shares_path, "w") as handle:
    json.dump(summary, handle, indent=1)
large = [group for group in groups if group["flops"] >= 16]
print(f"PASS group_activity: {flop_bits} flops in {len(groups)} groups, {len(large)} of at least 16 flops "
      f"holding {sum(group['flops'] for group in large)}, {len(merged)} shared gates, "
      + (f"{len(leaf_rows)} leaf gates over {sum(row['flops'] for row in leaf_rows)} flops, " if leaf_rows else "")
      + f"{cycles['clk_core']} clk_core cycles")
