# ============================================================================
# no_metal2_fill.py    Filled stream with its Metal2 fill removed
# ============================================================================

import sys

import klayout.db as db

source, damaged = sys.argv[1:3]

layout = db.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit("no_metal2_fill: %d top cells in %s" % (len(tops), source))

# Metal2 is layer 10, and the fill purpose datatype 22
index = layout.find_layer(10, 22)
if index is None or tops[0].shapes(index).size() == 0:
    sys.exit("no_metal2_fill: no Metal2 fill in " + source)
removed = tops[0].shapes(index).size()
tops[0].shapes(index).clear()
layout.write(damaged)
print("no_metal2_fill: %d Metal2 fill shapes removed" % removed)
