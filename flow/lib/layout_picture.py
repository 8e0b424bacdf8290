#!/usr/bin/env python3
# ============================================================================
# layout_picture.py    Floorplan, cell density and clock trunk picture
# ============================================================================

import argparse
import glob
import os
import re
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="PNG picture of the block from its DEF")
parser.add_argument("definition", help="placed or routed DEF")
parser.add_argument("picture", help="PNG to write")
parser.add_argument("--label", default="", help="run named in the title line")
parser.add_argument("--no-spares", action="store_true", help="a DEF without spare cells is expected")
parser.add_argument("--width", type=int, default=1280, help="picture width in pixels")
arguments = parser.parse_args()


def fail(message):
    sys.exit("layout_picture: " + message)


# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

kit = os.environ.get("PDK_ROOT", "") + "/ihp-sg13g2/libs.ref"
lef_files = [kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
lef_files += sorted(glob.glob(kit + "/sg13g2_sram/lef/RM_IHPSG13_*.lef"))

sizes = {}
outputs = {}
for path in lef_files:
    if not os.path.isfile(path):
        fail("missing kit LEF " + path)
    with open(path) as handle:
        master = pin = None
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                outputs[master] = set()
            elif words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[master].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
WIRING = re.compile(r"\b(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\s")

design = ""
scale = 1000.0
die = None
components = {}
pins = {}
nets = {}
ruled = set()
routes = {}

if not os.path.isfile(arguments.definition):
    fail("missing DEF " + arguments.definition)

with open(arguments.definition) as handle:
    section = None
    statement = []
    for line in handle:
        text = line.strip()

        # Header and section bounds
        if section is None:
            words = text.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                corners = [(int(x), int(y)) for x, y in POINT.findall(text)]
                die = (min(c[0] for c in corners) / scale, min(c[1] for c in corners) / scale,
                       max(c[0] for c in corners) / scale, max(c[1] for c in corners) / scale)
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                statement = []
            continue
        if text.startswith("END " + section):
            section = None
            continue

        # Statements of the section
        if text.startswith("- "):
            statement = []
        statement.append(text)
        if not text.endswith(";"):
            continue
        words = " ".join(statement).split()

        if section == "COMPONENTS":
            name, master = words[1], words[2]
            for status in ("PLACED", "FIXED"):
                if status in words:
                    at = words.index(status)
                    components[name] = (master, int(words[at + 2]) / scale,
                                        int(words[at + 3]) / scale, words[at + 5])

        elif section == "PINS":
            if "SPECIAL" in words or ("USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND")):
                continue
            for status in ("PLACED", "FIXED"):
                if status in words:
                    at = words.index(status)
                    pins[words[1]] = (int(words[at + 2]) / scale, int(words[at + 3]) / scale)
                    break

        elif section == "NETS":
            name = words[1]
            carries_rule = "NONDEFAULTRULE" in words
            if carries_rule:
                ruled.add(name)
            if carries_rule or "PIN" in words:
                terminals = []
                at = 2
                while at + 3 < len(words) and words[at] == "(":
                    terminals.append((words[at + 1], words[at + 2]))
                    at += 4
                nets[name] = terminals
            if carries_rule:
                segments = []
                for part in WIRING.split(" ".join(statement))[1:]:
                    part = re.split(r"\s(?:RECT|VIRTUAL|\+|;)", part)[0]
                    points = []
                    for x, y in POINT.findall(part):
                        last = points[-1] if points else db.DPoint()
                        points.append(db.DPoint(last.x if x == "*" else int(x) / scale,
                                                last.y if y == "*" else int(y) / scale))
                    segments += zip(points, points[1:])
                routes[name] = segments

if die is None:
    fail(arguments.definition + " has no DIEAREA")
if not components:
    fail(arguments.definition + " has no placed components")

# ----------------------------------------------------------------------------
# Objects by query
# ----------------------------------------------------------------------------

macros = sorted(name for name, entry in components.items() if entry[0].startswith("RM_IHPSG13_"))
if not macros:
    fail("no SRAM macros found")

gates = {}
for name, entry in components.items():
    match = re.match(r"u_gate_(\w+)\.", name)
    if entry[0].startswith("sg13g2_slgcp") and match:
        gates[match.group(1)] = name
if len(gates) != 5:
    fail("expected five regional gates (sg13g2_slgcp_1 named u_gate_*), found %d" % len(gates))
leaf_gates = sorted(name for name, entry in components.items()
                    if entry[0].startswith("sg13g2_slgcp") and name not in gates.values())

roots = [inst for terminals in nets.values() if ("PIN", "clk_core") in terminals
         for inst, pin in terminals if inst in components and "mux" in components[inst][0]]
if len(roots) != 1:
    fail("expected one root multiplexer on the clk_core pin, found %d" % len(roots))
root = roots[0]

trunk = sorted(ruled)
if not any(name.startswith("clock_trunk_") for name in trunk):
    fail("no trunk nets (clock_trunk_* with a non-default rule) found")

drivers = {}
loads = {}
for name in trunk:
    cells = [(inst, pin) for inst, pin in nets[name] if inst in components]
    drivers[name] = [inst for inst, pin in cells if pin in outputs.get(components[inst][0], ())]
    loads[name] = [inst for inst, pin in cells if inst not in drivers[name]]

# The ungated tap is the end of a branch that feeds neither a gate nor
# another trunk stage.
stages = {inst for cells in drivers.values() for inst in cells}
taps = [inst for name in trunk for inst in drivers[name]
        if not any(load in stages or load in gates.values() for load in loads[name])]

spares = sorted(name for name in components if name.startswith("spare"))
if not spares and not arguments.no_spares:
    fail("no spare cells (instances named spare*) found; pass --no-spares if none are expected")

print("layout_picture: %d components, %d macros, %d gates, %d leaf gates, %d trunk nets, %d spare cells, %d pins"
      % (len(components), len(macros), len(gates), len(leaf_gates), len(trunk), len(spares), len(pins)))


def outline(name):
    master, x, y, orient = components[name]
    if master not in sizes:
        fail("no LEF size for " + master)
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def centre(name):
    return outline(name).center()


# ----------------------------------------------------------------------------
# Placement density
# ----------------------------------------------------------------------------

BIN = 12.0
columns = int((die[2] - die[0]) / BIN) + 1
rows = int((die[3] - die[1]) / BIN) + 1
area = numpy.zeros((rows, columns))
for name, (master, x, y, orient) in components.items():
    if master.startswith(("RM_IHPSG13_", "sg13g2_fill", "sg13g2_decap")):
        continue
    box = outline(name)
    column = min(int((box.center().x - die[0]) / BIN), columns - 1)
    row = min(int((box.center().y - die[1]) / BIN), rows - 1)
    area[row, column] += box.width() * box.height()

# Two passes of a 3 x 3 mean, since single bins of 12 um only show the
# large cells.
density = area / (BIN * BIN)
for _ in range(2):
    padded = numpy.pad(density, 1, mode="edge")
    density = sum(padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns] for dy in (-1, 0, 1) for dx in (-1, 0, 1)) / 9.0
density = numpy.clip(density, 0.0, 1.0)
SHADES = [0xe8e8e8, 0xcfcfcf, 0xb4b4b4, 0x999999, 0x7d7d7d]
level = numpy.minimum((density * len(SHADES) / 0.9).astype(int), len(SHADES) - 1)
level[density < 0.03] = -1

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

TRUNK = 0xd62728
GATE = 0xff7f0e
LEAF = 0x9467bd
ROOT = 0x000000
SPARE = 0x2ca02c
MACRO_LINE = 0x1f5fa8
MACRO_FILL = 0xdbe7f5
PIN_GROUPS = [
    ("sample port, west", 0x17becf, r"^(smp_|clk_smp|rst_smp_n)"),
    ("configuration, south", 0x9467bd, r"^(cfg_|rst_core_n)"),
    ("scan, south", 0x8c564b, r"^(scan_|clk_scan)"),
    ("seed, east", 0xe377c2, r"^seed_"),
    ("clk_core, north", TRUNK, r"^clk_core$"),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(design or "block")
styles = []


def layer(fill, frame=None, width=1, hollow=False):
    index = len(styles) + 1
    styles.append((index, fill, fill if frame is None else frame, width, hollow))
    return top.shapes(layout.layer(index, 0))


shade_shapes = [layer(color) for color in SHADES]
macro_shapes = layer(MACRO_FILL, MACRO_LINE, 2)
die_shapes = layer(0x606060, width=1, hollow=True)
trunk_shapes = layer(TRUNK)
spare_shapes = layer(SPARE, 0x145214)
pin_shapes = [layer(color) for _, color, _ in PIN_GROUPS]
root_shapes = layer(ROOT)
gate_shapes = layer(GATE, 0x000000, 1)
leaf_shapes = layer(LEAF, 0x000000, 1)
backing_shapes = layer(0xffffff, 0xffffff)
text_shapes = layer(0x202020)
macro_text_shapes = layer(MACRO_LINE)

font = db.TextGenerator.default_generator()


def write(shapes, text, x, y, height, anchor="left"):
    region = font.text(text.upper(), layout.dbu, height)
    box = region.bbox().to_dtype(layout.dbu)
    dx = {"left": 0.0, "centre": -box.width() / 2, "right": -box.width()}[anchor]
    region.move(db.DVector(x + dx - box.left, y - box.bottom).to_itype(layout.dbu))
    shapes.insert(region)
    return region.bbox().to_dtype(layout.dbu)


def diamond(shapes, point, radius):
    shapes.insert(db.DPolygon([db.DPoint(point.x - radius, point.y), db.DPoint(point.x, point.y + radius),
                               db.DPoint(point.x + radius, point.y), db.DPoint(point.x, point.y - radius)]))


def triangle(shapes, point, radius):
    shapes.insert(db.DPolygon([db.DPoint(point.x - radius, point.y - radius), db.DPoint(point.x + radius, point.y - radius),
                               db.DPoint(point.x, point.y + radius)]))


TEXT = 22.0
MARK = 14.0
LEAF_MARK = 8.0

# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

# Density runs
for row in range(rows):
    start = 0
    while start < columns:
        shade = level[row, start]
        end = start
        while end < columns and level[row, end] == shade:
            end += 1
        if shade >= 0:
            shade_shapes[shade].insert(db.DBox(die[0] + start * BIN, die[1] + row * BIN,
                                               die[0] + end * BIN, die[1] + (row + 1) * BIN))
        start = end

die_shapes.insert(db.DBox(*die))

# Macros
for name in macros:
    box = outline(name)
    macro_shapes.insert(box)
    title = re.sub(r"\.u_macro$", "", name).split(".")[-1]
    title = re.sub(r"^u_", "", title).replace("_", " ")
    write(macro_text_shapes, title, box.center().x, box.center().y - TEXT / 2, TEXT, "centre")

# Clock trunk, routed wires where the DEF has them, else driver to load
WIRE = 5.0
routed = [name for name in trunk if routes.get(name)]
for name in trunk:
    if routes.get(name):
        for start, end in routes[name]:
            trunk_shapes.insert(db.DPath([start, end], WIRE, WIRE / 2, WIRE / 2))
        continue
    for driver in drivers[name]:
        for load in loads[name]:
            trunk_shapes.insert(db.DPath([centre(driver), centre(load)], WIRE, WIRE / 2, WIRE / 2))
print("layout_picture: %d of %d trunk nets drawn from their routes" % (len(routed), len(trunk)))

# Spare cells
for name in spares:
    point = centre(name)
    spare_shapes.insert(db.DBox(point.x - 5.0, point.y - 5.0, point.x + 5.0, point.y + 5.0))

# Pins, drawn outward from their edge
STUB = 24.0
unmatched = []
for name, (x, y) in pins.items():
    group = next((index for index, (_, _, pattern) in enumerate(PIN_GROUPS) if re.match(pattern, name)), None)
    if group is None:
        unmatched.append(name)
        continue
    side = min((x - die[0], "west"), (die[2] - x, "east"), (y - die[1], "south"), (die[3] - y, "north"))[1]
    box = {"west": db.DBox(x - STUB, y - 2.0, x, y + 2.0), "east": db.DBox(x, y - 2.0, x + STUB, y + 2.0),
           "south": db.DBox(x - 2.0, y - STUB, x + 2.0, y), "north": db.DBox(x - 2.0, y, x + 2.0, y + STUB)}[side]
    if name == "clk_core":
        box = box.enlarged(3.0, 3.0)
    pin_shapes[group].insert(box)
if unmatched:
    print("layout_picture: %d pins outside the legend's groups, not drawn: %s" % (len(unmatched), " ".join(sorted(unmatched)[:8])))

# Root multiplexer and gates
triangle(root_shapes, centre(root), MARK)
box = write(text_shapes, "root mux", centre(root).x + MARK + 8.0, die[3] + 6.0, TEXT)
backing_shapes.insert(box.enlarged(3.0, 3.0))

for tap in taps:
    point = centre(tap)
    root_shapes.insert(db.DBox(point.x - 6.0, point.y - 6.0, point.x + 6.0, point.y + 6.0))
    box = write(text_shapes, "ungated tap", point.x + 10.0, point.y + 12.0, TEXT)
    backing_shapes.insert(box.enlarged(3.0, 3.0))

for name in leaf_gates:
    diamond(leaf_shapes, centre(name), LEAF_MARK)

REGIONS = {"capture": "capture read"}
for region, name in sorted(gates.items()):
    point = centre(name)
    diamond(gate_shapes, point, MARK)
    box = write(text_shapes, REGIONS.get(region, region), point.x + MARK + 6.0, point.y - TEXT / 2, TEXT)
    backing_shapes.insert(box.enlarged(3.0, 3.0))

# ----------------------------------------------------------------------------
# Title and legend
# ----------------------------------------------------------------------------

left = die[0]
if arguments.label or design:
    write(text_shapes, ", ".join(part for part in (design, arguments.label) if part), left, die[3] + 50.0, 1.2 * TEXT)

ROW = 42.0
x, y = left, die[1] - 70.0
for index, color in enumerate(SHADES):
    shade_shapes[index].insert(db.DBox(x + index * 24.0, y, x + (index + 1) * 24.0, y + TEXT))
x = write(text_shapes, "cell density, low to high", x + len(SHADES) * 24.0 + 10.0, y, TEXT).right + 50.0

macro_shapes.insert(db.DBox(x, y, x + 50.0, y + TEXT))
x = write(text_shapes, "SRAM macro", x + 60.0, y, TEXT).right + 50.0

trunk_shapes.insert(db.DPath([db.DPoint(x, y + TEXT / 2), db.DPoint(x + 50.0, y + TEXT / 2)], WIRE))
x = write(text_shapes, "clock trunk", x + 60.0, y, TEXT).right + 50.0

diamond(gate_shapes, db.DPoint(x + MARK, y + TEXT / 2), MARK)
x = write(text_shapes, "regional gate", x + 2 * MARK + 10.0, y, TEXT).right + 50.0

if leaf_gates:
    diamond(leaf_shapes, db.DPoint(x + LEAF_MARK, y + TEXT / 2), LEAF_MARK)
    x = write(text_shapes, "leaf gate (%d)" % len(leaf_gates), x + 2 * LEAF_MARK + 10.0, y, TEXT).right + 50.0

triangle(root_shapes, db.DPoint(x + MARK, y + TEXT / 2), MARK)
x = write(text_shapes, "root mux", x + 2 * MARK + 10.0, y, TEXT).right + 50.0

spare_shapes.insert(db.DBox(x, y + TEXT / 2 - 5.0, x + 10.0, y + TEXT / 2 + 5.0))
write(text_shapes, "spare cell (%d)" % len(spares), x + 18.0, y, TEXT)

x, y = left, y - ROW
x = write(text_shapes, "pins:", x, y, TEXT).right + 20.0
for index, (title, _, _) in enumerate(PIN_GROUPS):
    pin_shapes[index].insert(db.DBox(x, y + TEXT / 2 - 3.0, x + 30.0, y + TEXT / 2 + 3.0))
    x = write(text_shapes, title, x + 40.0, y, TEXT).right + 50.0

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for index, fill, frame, width, hollow in styles:
    node = lay.LayerPropertiesNode()
    node.source = "%d/0" % index
    node.fill_color = fill
    node.frame_color = frame
    node.width = width
    node.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()

frame = top.dbbox().enlarged(30.0, 30.0)
height = int(round(arguments.width * frame.height() / frame.width()))
view.save_image_with_options(arguments.picture, arguments.width, height, 0, 2, 0, frame, False)
if not os.path.isfile(arguments.picture):
    fail("no picture written to " + arguments.picture)
print("layout_picture: wrote %s, %d x %d px" % (arguments.picture, arguments.width, height))
