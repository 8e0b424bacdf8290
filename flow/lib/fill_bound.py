#!/usr/bin/env python3
# ============================================================================
# fill_bound.py    Worst-case metal fill capacitance added to a SPEF
# ============================================================================
#
# Usage: fill_bound.py RULES MACROS LENGTHS SCALE SPEF_IN SPEF_OUT NETS

import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
MACRO_FILES = ["sg13g2_filler_Metal.lym", "sg13g2_filler_TopMetal.lym"]


def fail(message):
    print(f"FAIL fill_bound.py: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# ----------------------------------------------------------------------------
# Keep-out of the fill from drawn metal
# ----------------------------------------------------------------------------

# The kit's macros grow each drawn metal layer by its keep-out and fill
# outside it (M1Fil_c = Metal1.dup, M1Fil_c.size(0.42, ...)).
def keep_outs(macro_dir):
    found = {}
    pattern = re.compile(r"^\s*(\w+)\s*=\s*((?:Top)?Metal\d)\.dup\s*\n\s*\1\.size\(\s*([0-9.]+)", re.M)
    for name in MACRO_FILES:
        for _, layer, distance in pattern.findall(read_text(f"{macro_dir}/{name}")):
            found[layer] = float(distance)
    missing = [layer for layer in LAYERS if layer not in found]
    if missing:
        fail(f"no fill keep-out for {' '.join(missing)} in {macro_dir}")
    return found


# ----------------------------------------------------------------------------
# Extraction rules
# ----------------------------------------------------------------------------

# Tables of the first density model, as {level: [(context, width, rows)]}
# with rows of (spacing, coupling, fringe) in pF/um.
def rule_tables(path):
    tables = {}
    header = re.compile(r"^Metal (\d+) (OVER \d+ UNDER \d+|OVER \d+|UNDER \d+)$")
    models = 0
    lines = iter(read_text(path).splitlines())
    for line in lines:
        line = line.strip()
        if line.startswith("DensityModel"):
            models += 1
            if models > 1:
                break
            continue
        match = header.match(line)
        if not match:
            continue
        dist = next(lines, "").split()
        if len(dist) < 5 or dist[:2] != ["DIST", "count"] or dist[3] != "width":
            fail(f"{path}: no DIST line after '{line}'")
        rows = []
        for row in lines:
            words = row.split()
            if words[:2] == ["END", "DIST"]:
                break
            try:
                spacing, coupling, fringe, _ = (float(word) for word in words)
            except ValueError:
                fail(f"{path}: unread row '{row.strip()}' under '{line}'")
            rows.append((spacing, coupling, fringe))
        if len(rows) != int(dist[2]):
            fail(f"{path}: '{line}' holds {len(rows)} rows, not {dist[2]}")
        tables.setdefault(int(match.group(1)), []).append((match.group(2), float(dist[4]), rows))
    if not models:
        fail(f"{path}: no DensityModel line")
    return tables


# Capacitance added per side and um of a wire by a grounded neighbour at
# the largest tabled spacing not over the keep-out, against the same wire
# at the table's widest spacing, over every context of the layer. The kit's
# rules give no coupling beyond the minimum spacing and count the neighbour
# in the fringe column, so coupling and fringe are taken together. The
# wire is taken as having no drawn neighbour, so the increase is a bound.
def layer_figure(layer, level, keep_out, tables):
    best = None
    for context, width, rows in tables.get(level, []):
        below = [row for row in rows if 0 < row[0] <= keep_out + 1e-9]
        if not below:
            continue
        spacing, coupling, fringe = max(below)
        far_spacing, far_coupling, far_fringe = max(rows)
        if far_spacing <= spacing:
            continue
        increase = coupling + fringe - far_coupling - far_fringe
        candidate = (increase, spacing, coupling, fringe, far_spacing, far_coupling + far_fringe, context, width)
        if best is None or candidate > best:
            best = candidate
    if best is None or best[0] <= 0:
        fail(f"no coupling table of Metal {level} ({layer}) at or below {keep_out} um with a wider spacing")
    return best


# ----------------------------------------------------------------------------
# Added capacitance per net
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) != 8:
        fail("usage: fill_bound.py RULES MACROS LENGTHS SCALE SPEF_IN SPEF_OUT NETS")
    rules, macro_dir, lengths, scale, spef_in, spef_out, nets_path = sys.argv[1:]
    try:
        scale = float(scale)
    except ValueError:
        fail(f"unread corner scale '{scale}'")

    distances = keep_outs(macro_dir)
    tables = rule_tables(rules)

    figures = {}
    report = ["# layer       level  keep_out_um  spacing_um  coupling_pf_um  fringe_pf_um  far_um  far_pf_um  per_side_ff_um  table_width_um  context"]
    for level, layer in enumerate(LAYERS, 1):
        total, spacing, coupling, fringe, far_spacing, far_total, context, width = layer_figure(layer, level, distances[layer], tables)
        figures[layer] = (level, total * 1e3, width)
        report.append(f"# {layer:<12} {level:>5} {distances[layer]:>12.3f} {spacing:>11.3f} {coupling:>15.4e} "
                      f"{fringe:>13.4e} {far_spacing:>7.2f} {far_total:>10.4e} {total * 1e3:>15.5f} {width:>15.3f}  {context}")

    # Both sides along the full length, and wider wires in proportion to
    # their width, so that no part of the wire's area term is left out.
    added = {}
    routed = {}
    raw_names = {}
    for number, line in enumerate(read_text(lengths).splitlines(), 1):
        words = line.split("\t")
        if len(words) != 5:
            fail(f"{lengths} line {number}: unread '{line}'")
        net, layer, level, width, length = words
        if layer not in figures or int(level) != figures[layer][0]:
            fail(f"{lengths} line {number}: no figure for layer {layer} (level {level})")
        _, per_side, table_width = figures[layer]
        cap = 2.0 * per_side * max(1.0, float(width) / table_width) * float(length)
        key = net.replace("\\", "")
        raw_names[key] = net
        added[key] = added.get(key, 0.0) + cap
        routed[key] = routed.get(key, 0.0) + float(length)
    if not added:
        fail(f"{lengths}: no routed wire")

    # ------------------------------------------------------------------------
    # SPEF with the added capacitance
    # ------------------------------------------------------------------------

    # The added capacitance is spread over the ground capacitors of each net
    # in proportion to their values, as the wire's own capacitance lies.
    names = {}
    matched = set()
    unit_pf = None
    try:
        source = open(spef_in)
        target = open(spef_out, "w")
    except OSError as error:
        fail(f"cannot open the SPEF: {error}")
    with source, target:
        section = None
        net = None
        block = []
        for line in source:
            words = line.split()
            head = words[0] if words else ""
            if net is None:
                if head == "*C_UNIT":
                    if len(words) != 3 or words[2] not in ("PF", "FF"):
                        fail(f"{spef_in}: unread unit line '{line.strip()}'")
                    unit_pf = float(words[1]) * (1.0 if words[2] == "PF" else 1e-3)
                elif head == "*NAME_MAP":
                    section = "map"
                elif section == "map" and re.fullmatch(r"\*\d+", head) and len(words) == 2:
                    names[head] = words[1]
                if head != "*D_NET":
                    target.write(line)
                    continue
                if unit_pf is None:
                    fail(f"{spef_in}: *D_NET before a *C_UNIT line")
                section = "net"
                net = names.get(words[1], words[1]).replace("\\", "")
                block = [line]
                continue
            block.append(line)
            if head != "*END":
                continue
            if net in added:
                matched.add(net)
                extra = added[net] * 1e-3 * scale / unit_pf
                grounded = []
                in_cap = False
                for index, entry in enumerate(block):
                    fields = entry.split()
                    if fields and fields[0].startswith("*"):
                        in_cap = fields[0] == "*CAP"
                    elif in_cap and len(fields) == 3:
                        grounded.append((index, fields))
                ground = sum(float(fields[2]) for _, fields in grounded)
                if ground <= 0.0:
                    fail(f"{spef_in}: net {net} has no ground capacitance to add to")
                factor = (ground + extra) / ground
                for index, fields in grounded:
                    block[index] = f"{fields[0]} {fields[1]} {float(fields[2]) * factor:.6g}\n"
                first = block[0].split()
                block[0] = f"{first[0]} {first[1]} {float(first[2]) + extra:.6g}\n"
            target.writelines(block)
            net = None
            section = "nets"
    unmatched = sorted(set(added) - matched)
    if unmatched:
        fail(f"{len(unmatched)} routed nets not in {spef_in}, first {' '.join(raw_names[key] for key in unmatched[:5])}")

    ordered = sorted(added.items(), key=lambda item: -item[1])
    total = sum(added.values())
    with open(nets_path, "w") as handle:
        handle.write("\n".join(report) + "\n")
        handle.write(f"# total_ff {total:.3f} nets {len(added)} scale {scale}\n")
        handle.write("# net  added_ff  routed_um\n")
        for net, cap in ordered:
            handle.write(f"{raw_names[net]} {cap:.4f} {routed[net]:.2f}\n")
    print("\n".join(line[2:] for line in report))
    print(f"fill_bound.py: {total:.1f} fF over {len(added)} nets, largest {ordered[0][1]:.2f} fF on {raw_names[ordered[0][0]]}")


if __name__ == "__main__":
    main()
