#!/usr/bin/env python3
"""Where an ECO changed the routing: a diagnostic, not a check.

Compares the routing of every net of two DEF files (the start and the final layout of
an ECO, as sign-off's frozen check writes them) and sorts the nets whose wires differ:
new nets, nets on a new cell, and the others by their distance from the nearest new
cell. The frozen check of sign-off gives the figure that is judged; this script only
says where the changes lie.

usage: net_changes.py START.def FINAL.def [--list FILE]
"""
import argparse
import math
import re
import sys

POINT = re.compile(r"(?<!RECT )\(\s*(-?\d+|\*)\s+(-?\d+|\*)")


def section(text, name):
    start = text.find("\n%s " % name)
    end = text.find("\nEND %s" % name, start)
    if start < 0 or end < 0:
        sys.exit("net_changes: no %s section" % name)
    return text[text.index("\n", start + 1):end]


def read(path):
    text = open(path).read()
    cells = {}
    for stmt in section(text, "COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", stmt, re.S)
        if found:
            cells[found.group(1)] = (int(found.group(3)), int(found.group(4)))
    nets = {}
    for stmt in section(text, "NETS").split(";"):
        stmt = stmt.strip()
        if not stmt.startswith("-"):
            continue
        name = stmt.split()[1]
        routed = re.search(r"\+ (ROUTED|FIXED)", stmt)
        header = stmt[:routed.start()] if routed else stmt
        routing = " ".join(stmt[routed.start():].split()) if routed else ""
        segments = frozenset(s.strip() for s in re.split(r"\+ ROUTED|\+ FIXED|NEW", routing) if s.strip())
        nets[name] = (header, segments, routing)
    return cells, nets


def points(routing):
    result = []
    last_x = last_y = 0
    for x, y in POINT.findall(routing):
        last_x = last_x if x == "*" else int(x)
        last_y = last_y if y == "*" else int(y)
        result.append((last_x, last_y))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--list", help="write each changed net with its class")
    args = parser.parse_args()
    start_cells, start_nets = read(args.start)
    final_cells, final_nets = read(args.final)
    new_cells = {name: place for name, place in final_cells.items()
                 if name not in start_cells and not name.startswith("FILLER")}
    classes = {}
    for name, (header, segments, routing) in final_nets.items():
        if name not in start_nets:
            if segments:
                classes[name] = "new net"
            continue
        if segments == start_nets[name][1]:
            continue
        if any("( %s " % cell in header for cell in new_cells):
            classes[name] = "on a new cell"
            continue
        old = points(start_nets[name][2])
        distance = min((math.hypot(x - cx, y - cy) for x, y in old for cx, cy in new_cells.values()),
                       default=math.inf) / 1000.0
        classes[name] = "within 2 um of a new cell" if distance < 2 else (
            "within 5 um of a new cell" if distance < 5 else "further")
    print("new cells %d, nets with new wires %d" % (len(new_cells), len(classes)))
    for kind in ("new net", "on a new cell", "within 2 um of a new cell", "within 5 um of a new cell", "further"):
        print("%-28s %d" % (kind, sum(1 for c in classes.values() if c == kind)))
    if args.list:
        with open(args.list, "w") as stream:
            for name in sorted(classes):
                stream.write("%s\t%s\n" % (name, classes[name]))


if __name__ == "__main__":
    main()
