#!/usr/bin/env python3
# ============================================================================
# trunk_widths.py    Trunk wire widths read back from the final DEF
# ============================================================================

import collections
import re
import sys

TRUNK_LAYERS = ("Metal4", "Metal5")

if len(sys.argv) != 4:
    sys.exit("usage: trunk_widths.py DEF EXPECTED_TRUNK_NETS REPORT")
def_path, expected, report_path = sys.argv[1], int(sys.argv[2]), sys.argv[3]

# Net statements
lengths = {}
routed = set()
with open(def_path) as handle:
    inside = False
    name = None
    statement = []
    for line in handle:
        if line.startswith("NETS "):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("END NETS"):
            break
        text = line.strip()
        if text.startswith("- "):
            name = text.split()[1]
            statement = []
        if name is None:
            continue
        statement.append(text)
        if not text.endswith(";"):
            continue
        if any("NONDEFAULTRULE" in part for part in statement):
            totals = collections.Counter()
            for part in statement:
                match = re.search(r"(?:ROUTED|NEW)\s+(\w+)\s+(?:TAPER\s+)?\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\S+)\s+(\S+?)\s*[\s)]", part)
                if not match:
                    continue
                layer = match.group(1)
                x0, y0 = int(match.group(2)), int(match.group(3))
                x1 = x0 if match.group(4) == "*" else int(match.group(4))
                y1 = y0 if match.group(5) == "*" else int(match.group(5))
                kind = "default" if "TAPER" in part else "rule"
                totals[(layer, kind)] += (abs(x1 - x0) + abs(y1 - y0)) / 1000.0
                routed.add(name)
            lengths[name] = totals
        name = None

# Verdict
failures = []
if len(lengths) != expected:
    failures.append("%d nets carry the trunk rule in the DEF, %d before the closing ECO" % (len(lengths), expected))
unrouted = sorted(set(lengths) - routed)
if unrouted:
    failures.append("%d trunk nets without wires: %s" % (len(unrouted), " ".join(unrouted[:5])))
narrow = []
for name, totals in sorted(lengths.items()):
    for layer in TRUNK_LAYERS:
        if totals[(layer, "default")] > 0:
            narrow.append("%s %s %.1f um" % (name, layer, totals[(layer, "default")]))
if narrow:
    failures.append("%d trunk segments at default width on %s: %s" % (len(narrow), "/".join(TRUNK_LAYERS), "; ".join(narrow[:5])))

layers = sorted({key[0] for totals in lengths.values() for key in totals})
lines = ["trunk wires of %s, length in um at the rule's width and at default width" % def_path,
         "%-8s %12s %12s" % ("layer", "rule", "default")]
for layer in layers:
    rule = sum(totals[(layer, "rule")] for totals in lengths.values())
    default = sum(totals[(layer, "default")] for totals in lengths.values())
    lines.append("%-8s %12.1f %12.1f" % (layer, rule, default))
lines.append("%d trunk nets, %d expected" % (len(lengths), expected))
for failure in failures:
    lines.append("FAIL   " + failure)
lines.append("trunk widths: " + ("FAIL" if failures else "PASS"))
with open(report_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
