#!/usr/bin/env python3
"""Whole-die DRC markers of two layouts by rule and by the cells under them

Reads, for each layout, its final DEF and the marker tables of its sign-off drc runs (the tables
that drc_windows.py --table writes), counts each marker once however many runs found it, and
places each marker's centre on the cells of the DEF: one cell's master, the two or more masters
whose outlines meet there (an abutment), or no cell. Prints one line per rule with both layouts'
counts, and for each rule whose count rose, the places whose count rose with the number of cells
of each master in both layouts, so that a rise can be traced to the cells that carry it. Fails on a table it can't read, a DEF without components, or
a master that no LEF gives a size.
"""

import argparse
import collections
import json
import re
import sys


def fail(message):
    print(f"drc_markers_by_cell: FAIL {message}", flush=True)
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path, sizes):
    cells = []
    units = None
    inside = False
    text = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                text += line
                if line.rstrip().endswith(";"):
                    match = COMPONENT.match(text.replace("\n", " "))
                    text = ""
                    if not match:
                        continue
                    name, master, x, y, orient = match.groups()
                    if master not in sizes:
                        fail(f"{path}: no LEF size of {master}")
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x0 = int(x) / units
                    y0 = int(y) / units
                    cells.append((x0, y0, x0 + width, y0 + height, master))
    if not cells or units is None:
        fail(f"{path} has no placed components")
    return cells


def read_markers(paths):
    markers = set()
    for path in paths:
        try:
            with open(path) as handle:
                table = json.load(handle)
            for rule, box in table["markers"]:
                markers.add((rule, tuple(round(value, 3) for value in box)))
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"can't read the markers of {path}: {error}")
    return markers


def places(cells, markers, bin_size=5.0):
    grid = collections.defaultdict(list)
    for cell in cells:
        x0, y0, x1, y1, master = cell
        for bx in range(int(x0 // bin_size), int(x1 // bin_size) + 1):
            for by in range(int(y0 // bin_size), int(y1 // bin_size) + 1):
                grid[(bx, by)].append(cell)
    counts = collections.defaultdict(collections.Counter)
    for rule, (x0, y0, x1, y1) in markers:
        x = (x0 + x1) / 2
        y = (y0 + y1) / 2
        # A point on a shared edge belongs to both cells: widen by 1 nm
        masters = sorted({cell[4] for cell in grid[(int(x // bin_size), int(y // bin_size))]
                          if cell[0] - 0.001 <= x <= cell[2] + 0.001 and cell[1] - 0.001 <= y <= cell[3] + 0.001})
        counts[rule][" | ".join(masters) if masters else "no cell"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--before-def", required=True)
    parser.add_argument("--before", nargs="+", required=True, help="marker tables of the earlier layout")
    parser.add_argument("--after-def", required=True)
    parser.add_argument("--after", nargs="+", required=True, help="marker tables of the later layout")
    parser.add_argument("--top", type=int, default=6)
    args = parser.parse_args()
    sizes = read_sizes(args.lef)
    if not sizes:
        fail("no MACRO SIZE in the LEF files")
    cells_before = read_def(args.before_def, sizes)
    cells_after = read_def(args.after_def, sizes)
    used_before = collections.Counter(cell[4] for cell in cells_before)
    used_after = collections.Counter(cell[4] for cell in cells_after)
    before = places(cells_before, read_markers(args.before))
    after = places(cells_after, read_markers(args.after))
    print(f"drc_markers_by_cell: {len(args.before)} tables before, {len(args.after)} after")
    for rule in sorted(set(before) | set(after)):
        count_before = sum(before[rule].values())
        count_after = sum(after[rule].values())
        print(f"drc_markers_by_cell: {rule:22s} {count_before:7d} {count_after:7d} {count_after - count_before:+7d}")
        if count_after <= count_before:
            continue
        rises = []
        for place in set(before[rule]) | set(after[rule]):
            change = after[rule][place] - before[rule][place]
            if change > 0:
                rises.append((change, place))
        for change, place in sorted(rises, reverse=True)[:args.top]:
            masters = place.split(" | ")
            used = ", ".join(f"{used_before[master]} to {used_after[master]} cells" for master in masters
                             if master != "no cell")
            print(f"drc_markers_by_cell:   {rule:22s} {place}: {before[rule][place]} to {after[rule][place]} "
                  f"({change:+d}){'; ' + used if used else ''}")


if __name__ == "__main__":
    main()
