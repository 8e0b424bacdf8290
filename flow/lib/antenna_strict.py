#!/usr/bin/env python3
# ============================================================================
# antenna_strict.py    Gates over the antenna limit in a KLayout report of
#                      the stricter antenna deck
# ============================================================================
#
# Usage: antenna_strict.py REPORT SUMMARY
#
# The stricter deck is the kit's antenna deck with the protection of a
# driver's diffusion left out, since the kit's deck counts a driver that
# only a higher metal joins, which does not protect the gate while the lower
# metals are etched. It marks each gate polygon over a limit under
# categories Ant.a (a layer's own ratio) and Ant.b (the cumulative ratio),
# with the ratios as values. This script groups the markers by gate, gives
# each gate its highest cumulative ratio, and writes one line per gate.
#
# Exit status: 0 when no gate is over a limit, 1 when one is, 2 when the
# report cannot be read or holds no antenna category (the deck did not run).

import re
import sys
import xml.etree.ElementTree as ElementTree


def fail(message):
    print(f"antenna_strict: {message}", file=sys.stderr)
    sys.exit(2)


def main():
    if len(sys.argv) != 3:
        fail("usage: antenna_strict.py REPORT SUMMARY")
    path, summary = sys.argv[1:]
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"{path}: {error}")

    categories = [c.findtext("name", "").strip("'") for c in root.iter("category")]
    antenna = [c for c in categories if c.startswith("Ant.")]
    if not antenna:
        fail(f"{path}: no antenna category, the deck did not run")

    gates = {}
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        if not category.startswith("Ant."):
            fail(f"{path}: marker of category '{category}'")
        polygon = None
        cumulative = 0.0
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon:") or text.startswith("box:"):
                polygon = text
                continue
            match = re.match(r"\[#(\w+)\] float: ([0-9.eE+-]+)$", text)
            if not match:
                fail(f"{path}: unparsed value '{text}'")
            name, number = match.groups()
            if name.startswith("sum_"):
                cumulative = max(cumulative, float(number))
        if polygon is None:
            fail(f"{path}: marker of {category} without a shape")
        numbers = [float(n) for n in re.findall(r"-?[0-9.]+", polygon)]
        if len(numbers) < 4:
            fail(f"{path}: unparsed shape '{polygon}'")
        xs, ys = numbers[0::2], numbers[1::2]
        gate = (min(xs), min(ys), max(xs), max(ys))
        entry = gates.setdefault(gate, {"categories": set(), "ratio": 0.0})
        entry["categories"].add(category)
        entry["ratio"] = max(entry["ratio"], cumulative)

    with open(summary, "w") as handle:
        handle.write(f"Stricter antenna deck: {len(gates)} gates over a limit "
                     f"({len(antenna)} antenna categories in the deck)\n")
        for gate, entry in sorted(gates.items(), key=lambda g: -g[1]["ratio"]):
            x_low, y_low, x_high, y_high = gate
            handle.write(f"gate ({x_low:.2f} {y_low:.2f} {x_high:.2f} {y_high:.2f}) "
                         f"cumulative ratio {entry['ratio']:.1f} in "
                         f"{', '.join(sorted(entry['categories']))}\n")
    with open(summary) as handle:
        print(handle.read(), end="")
    sys.exit(1 if gates else 0)


if __name__ == "__main__":
    main()
