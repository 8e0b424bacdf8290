#!/usr/bin/env python3
# ============================================================================
# spef_opens.py    Nets whose pins the extracted resistor network does not join
# ============================================================================
#
# Usage: spef_opens.py SPEF REPORT
#
# For every net of the SPEF with a driver (an output pin of a cell, or an
# input port), the pins of its *CONN section are walked from the driver over
# the resistors of its *RES section. A pin that the walk does not reach lies
# on an open wire, or on a wire that the extraction could not read. The
# report lists each such net with its pin count and the pins left out.
#
# Exit status: 0 when every net is whole, 1 when a net is open, 2 when the
# file cannot be read (no net, a section out of order, an unknown name).

import collections
import re
import sys


def fail(message):
    print(f"spef_opens: {message}", file=sys.stderr)
    sys.exit(2)


def walk(driver, edges):
    graph = collections.defaultdict(set)
    for a, b in edges:
        graph[a].add(b)
        graph[b].add(a)
    seen = {driver}
    stack = [driver]
    while stack:
        node = stack.pop()
        for other in graph[node]:
            if other not in seen:
                seen.add(other)
                stack.append(other)
    return seen


def main():
    if len(sys.argv) != 3:
        fail("usage: spef_opens.py SPEF REPORT")
    path, report = sys.argv[1:]
    names = {}
    nets = 0
    opens = []
    section = None
    net = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and re.fullmatch(r"\*\d+", head):
                if len(words) != 2:
                    fail(f"line {number}: unread name map entry")
                names[head] = words[1]
                continue
            if head == "*D_NET":
                if net is not None:
                    fail(f"line {number}: *D_NET inside net {net}")
                if len(words) < 2:
                    fail(f"line {number}: *D_NET without a name")
                net = names.get(words[1], words[1])
                pins = []
                edges = []
                section = "net"
                continue
            if net is None:
                continue
            if head in ("*CONN", "*CAP", "*RES"):
                section = head
                continue
            if head == "*END":
                drivers = [pin for pin, kind in pins if kind == "driver"]
                if drivers:
                    reached = walk(drivers[0], edges)
                    left = [pin for pin, kind in pins if pin not in reached]
                    if left:
                        opens.append((net, len(pins), left))
                nets += 1
                net = None
                section = None
                continue
            if section == "*CONN":
                if head not in ("*I", "*P") or len(words) < 3:
                    fail(f"line {number}: unread connection in net {net}")
                port = head == "*P"
                direction = words[2]
                driver = (direction == "O") if not port else (direction == "I")
                pins.append((words[1], "driver" if driver else "load"))
            elif section == "*RES":
                if len(words) < 4:
                    fail(f"line {number}: unread resistor in net {net}")
                edges.append((words[1], words[2]))
    if net is not None:
        fail(f"net {net} has no *END")
    if nets == 0:
        fail(f"no net in {path}")

    def readable(pin):
        node, _, term = pin.partition(":")
        return f"{names.get(node, node)}:{term}" if term else names.get(node, node)

    with open(report, "w") as out:
        out.write(f"# spef_opens.py {path}: {nets} nets, {len(opens)} with pins that the resistors do not join\n")
        for name, count, left in opens:
            out.write(f"{name} {count} {' '.join(readable(pin) for pin in left)}\n")
    print(f"{'FAIL' if opens else 'PASS'}   spef_opens: {nets} nets, {len(opens)} open")
    sys.exit(1 if opens else 0)


if __name__ == "__main__":
    main()
