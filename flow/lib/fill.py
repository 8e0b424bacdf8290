# ============================================================================
# fill.py    Kit metal and Activ fill in the final GDS
# ============================================================================

# KLayout runs it, since the kit's fill macros need its application:
#   klayout -n sg13g2 -zz -r flow/lib/fill.py -rd output=OUT.gds IN.gds
# The fill shapes (datatype 22) go into the top cell, and nothing else of
# the layout changes.

import os
import sys
import time

import pya

kit_macros = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.tech/klayout/tech/macros"
work_dir = os.path.join(os.path.dirname(os.path.abspath(output)), "fill_macros")
os.makedirs(work_dir, exist_ok=True)
if os.path.exists(output):
    os.remove(output)

# ----------------------------------------------------------------------------
# Run-time copies of the kit's macros
# ----------------------------------------------------------------------------

# The kit's macros fill the inside of a seal ring, which a block does not
# have, so the outline less 1.5 um is filled instead. The margin is half of
# TopMetal1's fill spacing, towards the chip's shapes beside the block.
# TopMetal2 belongs to the chip and gets no fill.
outline = "extent.sized(-1.5)"
edits = {
    "ActGatP": [("cellframe1 = EdgeSeal.holes", "cellframe1 = " + outline, 1)],
    "Metal": [("EdgeSeal.holes - (", outline + " - (", 5)],
    "TopMetal": [("(EdgeSeal.holes - exclLayTM1)", "(" + outline + " - exclLayTM1)", 1),
                 ("\t(EdgeSeal.holes - exclLayTM2).fill(pattern_tm2, hstep(width + distance), vstep(height + distance))\n", "", 1)],
}
macros = []
for area, changes in edits.items():
    text = open("%s/sg13g2_filler_%s.lym" % (kit_macros, area)).read()
    for old, new, count in changes:
        if text.count(old) != count:
            sys.exit("fill: sg13g2_filler_%s.lym holds '%s' %d times, not %d" % (area, old, text.count(old), count))
        text = text.replace(old, new)
    if "EdgeSeal.holes" in text:
        sys.exit("fill: sg13g2_filler_%s.lym still fills a seal ring" % area)
    path = os.path.join(work_dir, area + ".lym")
    open(path, "w").write(text)
    macros.append((area, path))

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

layout = pya.CellView.active().layout()
top = layout.top_cell()
for area, path in macros:
    start = time.time()
    pya.Macro(path).run()
    print("fill: %s, %.0f s" % (area, time.time() - start), flush=True)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

layers = [("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30),
          ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)]
counts = {}
for name, number in layers:
    index = layout.find_layer(number, 22)
    counts[name] = 0 if index is None else pya.Region(top.begin_shapes_rec(index)).count()
    print("fill: %-10s %9d shapes" % (name, counts[name]))
if counts.pop("TopMetal2"):
    sys.exit("fill: TopMetal2 fill was drawn")
empty = [name for name, count in counts.items() if count == 0]
if empty:
    sys.exit("fill: no fill on " + ", ".join(empty))

layout.write(output)
print("fill: wrote " + output)
