"""DRC windows read by sign-off runs, and their markers by rule"""

import argparse
import collections
import json
import math
import os
import re
import statistics
import sys
import xml.etree.ElementTree as ElementTree

WINDOW_UM = 10.0
# Via layers of the kit: small shapes, many in every window
VIA_LAYERS = {18, 21, 25, 35, 45, 55, 65}
# A window is placed on the grid square that most of its vias cover, counted in bins of
# BIN_UM: the cut keeps whole every shape that reaches into the window, so vias of neighbouring
# squares come in strips along the window's edges and in the cells that cross them. A count of
# vias misleads over an SRAM, where the window's own square holds few vias and the strip of a
# crowded neighbour more; the bins that hold a via don't. The first square must cover at least
# LEAD times the bins of the second.
BIN_UM = 0.5
LEAD = 1.5
# The reach of a window's shapes beyond its square may differ from side to side by this much
SYMMETRY_UM = 0.3

misses = []


def say(message):
    print(f"drc_windows: {message}", flush=True)


def miss(message):
    misses.append(message)
    print(f"drc_windows: FAIL {message}", flush=True)


def ranges(numbers):
    """'0-3 7 9-10' from a list of integers"""
    numbers = sorted(numbers)
    parts = []
    start = previous = None
    for number in numbers + [None]:
        if start is not None and number == previous + 1:
            previous = number
            continue
        if start is not None:
            parts.append(str(start) if start == previous else f"{start}-{previous}")
        start = previous = number
    return " ".join(parts) if parts else "none"


class Grid:
    """The die cut into equal squares of about 10 um"""

    def __init__(self, die):
        self.left, self.bottom, self.right, self.top = die
        self.columns = math.ceil(round((self.right - self.left) / WINDOW_UM, 6))
        self.rows = math.ceil(round((self.top - self.bottom) / WINDOW_UM, 6))
        self.width = (self.right - self.left) / self.columns
        self.height = (self.top - self.bottom) / self.rows

    def square(self, x, y):
        column = min(self.columns - 1, max(0, int((x - self.left) // self.width)))
        row = min(self.rows - 1, max(0, int((y - self.bottom) // self.height)))
        return column, row

    def index(self, column, row):
        return row * self.columns + column

    def box(self, column, row):
        return (self.left + column * self.width, self.bottom + row * self.height,
                self.left + (column + 1) * self.width, self.bottom + (row + 1) * self.height)

    def touching(self, box):
        """Indices of the squares that a marker box touches"""
        x0, y0, x1, y1 = box
        found = []
        for column in range(self.columns):
            for row in range(self.rows):
                left, bottom, right, top = self.box(column, row)
                if x0 <= right and x1 >= left and y0 <= top and y1 >= bottom:
                    found.append(self.index(column, row))
        return found


def read_window(kdb, path):
    """(die box, via count per grid square, via extent, bins with a via per grid square) of one clipped
    window, the grid made from the die

    The cut keeps every shape near the window whole, the die's boundary among them, so the GDS box is the
    die's, and the report database holds no window. place() finds the window's square.
    """
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top cells")
    top = tops[0]
    die = top.dbbox()
    if die.empty():
        raise ValueError("no shapes")
    grid = Grid((die.left, die.bottom, die.right, die.top))
    counts = collections.Counter()
    bins = set()
    extent = None
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in VIA_LAYERS:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            shapes.next()
            if box.width() > 1.0 or box.height() > 1.0:
                continue
            center = box.center()
            counts[grid.square(center.x, center.y)] += 1
            bins.add((math.floor((center.x - die.left) / BIN_UM), math.floor((center.y - die.bottom) / BIN_UM)))
            extent = box if extent is None else extent + box
    if not counts:
        raise ValueError("no vias to place the window by")
    covered = collections.Counter(grid.square(die.left + (column + 0.5) * BIN_UM, die.bottom + (row + 0.5) * BIN_UM)
                                  for column, row in bins)
    return ((die.left, die.bottom, die.right, die.top), counts, (extent.left, extent.bottom, extent.right, extent.top),
            covered)


def place(covered):
    """(column, row) of the grid square that covers most bins with a via of a window"""
    ranked = covered.most_common(2)
    first, bins = ranked[0]
    second = ranked[1][1] if len(ranked) > 1 else 0
    if bins < LEAD * second:
        raise ValueError(f"its vias cover {bins} bins of one square and {second} of another; no square leads")
    return first


def read_markers(path):
    """[(rule, box)] from violations.txt"""
    markers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if len(fields) != 5:
                    raise ValueError
                markers.append((fields[0], tuple(float(value) for value in fields[1:])))
            except ValueError:
                raise ValueError(f"unparsed line {number}: {line.strip()}")
    return markers


def judged_rules(folder):
    """Rules that the run's report judged, or None without a report"""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("drc")
    if not isinstance(check, dict):
        return None
    return {item["name"][len("rule/"):] for item in check.get("items", []) if item.get("name", "").startswith("rule/")}


def lyrdb_items(path):
    """Marker count of a KLayout report database"""
    root = ElementTree.parse(path).getroot()
    items = root.find("items")
    if items is None:
        raise ValueError("no items element")
    return len(items.findall("item"))


def read_folder(kdb, folder):
    """Windows, markers and judged rules of one sign-off output folder, or None after a miss"""
    drc = os.path.join(folder, "drc")
    files = {}
    if os.path.isdir(drc):
        for name in os.listdir(drc):
            match = re.fullmatch(r"window(\d+)\.gds", name)
            if match:
                files[int(match.group(1))] = os.path.join(drc, name)
    violations = os.path.join(drc, "violations.txt")
    if not files or not os.path.isfile(violations):
        miss(f"{folder}: no drc results (window*.gds and violations.txt in {drc})")
        return None
    if sorted(files) != list(range(len(files))):
        miss(f"{folder}: window files are not numbered 0 to {len(files) - 1}: {ranges(files)}")
        return None

    # Place each window on the grid
    grid = None
    squares = {}
    reach = collections.defaultdict(list)
    raw = 0
    broken = False
    for number in sorted(files):
        path = files[number]
        report = path[:-len(".gds")] + ".lyrdb"
        try:
            die, counts, extent, covered = read_window(kdb, path)
            raw += lyrdb_items(report)
        except (OSError, RuntimeError, ValueError, ElementTree.ParseError) as error:
            miss(f"{folder}: window{number}: {error}")
            broken = True
            continue
        here = Grid(die)
        if grid is None:
            grid = here
        elif (here.left, here.bottom, here.right, here.top) != (grid.left, grid.bottom, grid.right, grid.top):
            miss(f"{folder}: window{number}: die {die} differs from the first window's")
            broken = True
            continue
        try:
            column, row = place(covered)
        except ValueError as error:
            miss(f"{folder}: window{number}: {error}")
            broken = True
            continue
        index = grid.index(column, row)
        if index in squares.values():
            miss(f"{folder}: window{number} and window"
                 f"{next(k for k, v in squares.items() if v == index)} both lie on square {index}")
            broken = True
            continue
        squares[number] = index
        left, bottom, right, top = grid.box(column, row)
        if column > 0:
            reach["west"].append(left - extent[0])
        if column < grid.columns - 1:
            reach["east"].append(extent[2] - right)
        if row > 0:
            reach["south"].append(bottom - extent[1])
        if row < grid.rows - 1:
            reach["north"].append(extent[3] - top)
    if broken:
        return None
    try:
        markers = read_markers(violations)
    except (OSError, ValueError) as error:
        miss(f"{folder}: {violations}: {error}")
        return None
    return {"folder": folder, "die": (grid.left, grid.bottom, grid.right, grid.top), "squares": squares,
            "markers": markers, "raw": raw, "judged": judged_rules(folder), "reach": dict(reach)}


def save_table(run, path):
    """Write one folder's windows and markers, so that the folder can be removed"""
    table = dict(run)
    table["squares"] = {str(number): index for number, index in run["squares"].items()}
    table["markers"] = [[rule, list(box)] for rule, box in run["markers"]]
    table["judged"] = None if run["judged"] is None else sorted(run["judged"])
    with open(path, "w") as handle:
        json.dump(table, handle)


def load_table(path):
    """One folder's windows and markers from its table, or None after a miss"""
    try:
        with open(path) as handle:
            table = json.load(handle)
        run = {"folder": table["folder"], "die": tuple(table["die"]), "raw": int(table["raw"]),
               "squares": {int(number): int(index) for number, index in table["squares"].items()},
               "markers": [(rule, tuple(float(value) for value in box)) for rule, box in table["markers"]],
               "judged": None if table["judged"] is None else set(table["judged"]),
               "reach": {side: [float(value) for value in values] for side, values in table["reach"].items()}}
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        miss(f"{path}: unreadable table: {error}")
        return None
    if len(run["die"]) != 4 or not run["squares"]:
        miss(f"{path}: table without a die or windows")
        return None
    return run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+",
                        help="sign-off output folders, each with a drc/ subfolder, or tables written by --table")
    parser.add_argument("--table", help="write the one folder's windows and markers to this file and stop")
    args = parser.parse_args()

    try:
        import klayout.db as kdb
    except ImportError:
        miss("klayout.db is not importable; run with the EDA Python ($PYTHON_EXE)")
        sys.exit(1)

    grid = None
    runs = []
    reach = collections.defaultdict(list)
    folders = []
    for folder in args.folders:
        if os.path.realpath(folder) in (os.path.realpath(other) for other in folders):
            say(f"{folder} is named twice; read once")
            continue
        folders.append(folder)
    for folder in folders:
        if folder.endswith(".json"):
            run = load_table(folder)
        else:
            run = read_folder(kdb, folder)
        if run is None:
            continue
        here = Grid(run["die"])
        if grid is None:
            grid = here
            say(f"die {grid.right - grid.left:.2f} x {grid.top - grid.bottom:.2f} um, from the window GDS; grid of "
                f"{grid.columns} x {grid.rows} = {grid.columns * grid.rows} windows of "
                f"{grid.width:.3f} x {grid.height:.3f} um, index = row * {grid.columns} + column from the south-west")
        elif tuple(run["die"]) != (grid.left, grid.bottom, grid.right, grid.top):
            miss(f"{folder}: die {tuple(run['die'])} differs from the first folder's")
            continue
        for side, values in run["reach"].items():
            reach[side].extend(values)
        runs.append(run)
    if args.table:
        if len(runs) != 1 or len(folders) != 1 or misses:
            miss(f"--table needs one readable folder, not {len(folders)} with {len(runs)} read")
            sys.exit(1)
        save_table(runs[0], args.table)
        say(f"{runs[0]['folder']}: {len(runs[0]['squares'])} windows and {len(runs[0]['markers'])} markers "
            f"written to {args.table}")
        say("done")
        return

    if grid is None or not runs:
        miss("no folder with drc results")
        sys.exit(1)

    # The shapes of a window reach equally far past each side of its square, so the grid is the windows' grid
    medians = {side: statistics.median(values) for side, values in reach.items() if values}
    say("median reach of the vias past the square: " +
        ", ".join(f"{side} {value:.2f} um" for side, value in sorted(medians.items())))
    for first, second in (("west", "east"), ("south", "north")):
        if first in medians and second in medians and abs(medians[first] - medians[second]) > SYMMETRY_UM:
            miss(f"the windows sit off the grid: their vias reach {medians[first]:.2f} um past the {first} side "
                 f"and {medians[second]:.2f} um past the {second} side")

    # Windows read
    total = grid.columns * grid.rows
    union = set()
    for run in runs:
        indices = sorted(run["squares"].values())
        union |= set(indices)
        say(f"{run['folder']}: {len(indices)} windows read: {ranges(indices)}")
        say(f"{run['folder']}: by file: " +
            " ".join(f"window{number}={index}" for number, index in sorted(run["squares"].items())))
    say(f"union of {len(runs)} folders: {len(union)} of {total} windows: {ranges(union)}")
    never = sorted(set(range(total)) - union)
    say(f"never read: {len(never)} of {total} windows: {ranges(never)}")
    say("map, north row first: a digit is the number of folders that read the window, '.' none")
    for row in reversed(range(grid.rows)):
        line = ""
        for column in range(grid.columns):
            index = grid.index(column, row)
            readers = sum(index in run["squares"].values() for run in runs)
            line += "." if readers == 0 else str(min(readers, 9))
        say(f"  row {row}  {line}")

    # Markers by rule
    everything = {}
    for run in runs:
        judged = run["judged"]
        by_rule = collections.defaultdict(list)
        for rule, box in run["markers"]:
            by_rule[rule].append(box)
            everything.setdefault((rule, box), set()).add(run["folder"])
        note = "" if judged is not None else " (no report.json, so rules are not sorted into judged and not judged)"
        say(f"{run['folder']}: {len(run['markers'])} markers in {len(by_rule)} rules in violations.txt, "
            f"{run['raw']} in the window reports before the cut to the window{note}")
        say(f"{run['folder']}:   rule, markers, whether the run's report judged it, then window:markers touching it")
        for rule in sorted(by_rule, key=lambda name: (judged is not None and name not in judged, name)):
            kind = "" if judged is None else ("judged" if rule in judged else "not judged")
            where = collections.Counter(index for box in by_rule[rule] for index in grid.touching(box)
                                        if index in run["squares"].values())
            windows = ", ".join(f"{index}:{count}" for index, count in sorted(where.items()))
            say(f"{run['folder']}:   {rule:<18} {len(by_rule[rule]):6d} {kind:<10} by window {windows}")
        if judged is not None:
            for rule in sorted(judged - set(by_rule)):
                miss(f"{run['folder']}: the report judges {rule}, which has no marker in violations.txt")
    rules = collections.Counter(rule for rule, _ in everything)
    judged = set().union(*(run["judged"] for run in runs if run["judged"] is not None))
    sorted_by_report = any(run["judged"] is not None for run in runs)
    say(f"total: {len(everything)} distinct markers in {len(rules)} rules over {len(runs)} folders "
        f"(a marker found by two runs counts once)")
    for rule in sorted(rules, key=lambda name: (sorted_by_report and name not in judged, name)):
        kind = "" if not sorted_by_report else ("judged" if rule in judged else "not judged")
        say(f"total:   {rule:<18} {rules[rule]:6d} {kind}")

    if misses:
        say(f"FAIL, {len(misses)} misses")
        sys.exit(1)
    say("done")


if __name__ == "__main__":
    main()
