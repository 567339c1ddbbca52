"""Stand-in for the DRC windows that no sign-off drc run read

Each sign-off drc run reads 40 of the die's windows of about 10 um, and `--seed N` draws others.
Windows that no run drew are cut here from the final GDS, with a border, and run through the
flow's own KLayout deck for the kit. A marker whose box touches the window's square is a miss
unless its rule has markers in the sign-off runs' violations.txt and the runs' reports did not
judge it (the rules that stock blocks break). The check also fails where a deck run, a report or
a folder can't be read.

Usage: $PYTHON_EXE drc_unread.py --gds FINAL.gds --deck DECK.lydrc --out FOLDER FOLDER... [--windows 83,131]
"""

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_windows as dw  # noqa: E402

# Shapes this far beyond the window's square are kept, so that its rules see their neighbours;
# markers that don't touch the square are the cut's own and are not counted
BORDER_UM = 2.0

misses = []


def say(message):
    print(f"drc_unread: {message}", flush=True)


def miss(message):
    misses.append(message)
    print(f"drc_unread: FAIL {message}", flush=True)


def read_folders(kdb, folders):
    """(grid, windows read, rules with markers, rules judged) over the sign-off folders"""
    grid = None
    read = set()
    seen = set()
    judged = set()
    for folder in folders:
        drc = os.path.join(folder, "drc")
        if not os.path.isdir(drc):
            miss(f"{folder}: no drc folder")
            continue
        files = sorted(os.path.join(drc, name) for name in os.listdir(drc) if re.fullmatch(r"window\d+\.gds", name))
        violations = os.path.join(drc, "violations.txt")
        if not files or not os.path.isfile(violations):
            miss(f"{folder}: no window*.gds or violations.txt")
            continue
        rules = dw.judged_rules(folder)
        if rules is None:
            miss(f"{folder}: no report.json with a drc check, so judged rules are unknown")
            continue
        judged |= rules
        for path in files:
            try:
                die, _, _, covered = dw.read_window(kdb, path)
            except (OSError, RuntimeError, ValueError) as error:
                miss(f"{path}: {error}")
                continue
            here = dw.Grid(die)
            if grid is None:
                grid = here
            try:
                column, row = dw.place(covered)
            except ValueError as error:
                miss(f"{path}: {error}")
                continue
            read.add(grid.index(column, row))
        try:
            seen |= {rule for rule, _ in dw.read_markers(violations)}
        except (OSError, ValueError) as error:
            miss(f"{violations}: {error}")
    return grid, read, seen, judged


def lyrdb_markers(path):
    """[(rule, box in um)] of a KLayout report database; boxes, edges and polygons by their extent"""
    root = ElementTree.parse(path).getroot()
    items = root.find("items")
    if items is None:
        raise ValueError("no items element")
    markers = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        # The deck names one rule as its name and its description run together
        # ("LIG.LISD.S.7" "LIG.LISD.S.7 : ..."): keep the name
        category = category.split(" : ")[0].strip()
        half = len(category) // 2
        if len(category) % 2 == 0 and category[:half] == category[half:]:
            category = category[:half]
        numbers = []
        for value in item.iter("value"):
            numbers += [float(text) for text in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", value.text or "")]
        cell = (item.findtext("cell") or "").strip()
        if cell and "_clip" not in cell:
            raise ValueError(f"a marker in cell {cell}, not in the flat window")
        if not category or len(numbers) < 4:
            raise ValueError(f"unparsed item: {ElementTree.tostring(item, encoding='unicode')[:200]}")
        xs, ys = numbers[0::2], numbers[1::2]
        markers.append((category, (min(xs), min(ys), max(xs), max(ys))))
    return markers


def cut(kdb, layout, top, index, box, path):
    """Write the final layout's top cell clipped to box (um), flattened, as its own layout"""
    dbu = layout.dbu
    clip = layout.clip(top.cell_index(), kdb.Box(*(round(value / dbu) for value in box)))
    # Flat, so that every marker comes in the die's coordinates
    layout.flatten(clip, -1, True)
    options = kdb.SaveLayoutOptions()
    options.select_cell(clip)
    layout.cell(clip).name = f"{top.name}_clip{index}"
    layout.write(path, options)


def run_deck(deck, window_gds, report, log):
    with open(log, "w") as handle:
        result = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={window_gds}",
                                 "-rd", f"report_file={report}"], stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the final GDS that the sign-off runs read")
    parser.add_argument("--deck", required=True, help="the flow's KLayout deck for the kit")
    parser.add_argument("--out", required=True, help="folder for the cut windows and their reports")
    parser.add_argument("--windows", help="windows to read, comma-separated; default: those no folder read")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("folders", nargs="+", help="sign-off output folders of drc runs on the same GDS")
    args = parser.parse_args()

    try:
        import klayout.db as kdb
    except ImportError:
        miss("klayout.db is not importable; run with the EDA Python ($PYTHON_EXE)")
        sys.exit(1)
    for path in (args.gds, args.deck):
        if not os.path.isfile(path):
            miss(f"{path} is missing")
            sys.exit(1)

    grid, read, seen, judged = read_folders(kdb, args.folders)
    if grid is None:
        miss("no sign-off folder could be read")
        sys.exit(1)
    allowed = seen - judged
    total = grid.columns * grid.rows
    say(f"{len(args.folders)} folders read {len(read)} of {total} windows; rules with markers there that the "
        f"reports did not judge: {' '.join(sorted(allowed)) or 'none'}")
    if args.windows:
        windows = sorted({int(value) for value in args.windows.split(",")})
    else:
        windows = sorted(set(range(total)) - read)
    if any(index < 0 or index >= total for index in windows):
        miss(f"a window lies off the grid of {total}: {args.windows}")
        sys.exit(1)
    say(f"windows to read here: {len(windows)}: {dw.ranges(windows)}")
    if not windows:
        say("every window was read by sign-off; nothing to stand in for")

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    layout = kdb.Layout()
    if windows:
        layout.read(args.gds)
        if len(layout.top_cells()) != 1:
            miss(f"{args.gds}: {len(layout.top_cells())} top cells")
            sys.exit(1)
        top = layout.top_cell()
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for index in windows:
            column, row = index % grid.columns, index // grid.columns
            square = grid.box(column, row)
            box = (square[0] - BORDER_UM, square[1] - BORDER_UM, square[2] + BORDER_UM, square[3] + BORDER_UM)
            window_gds = os.path.join(out, f"window{index}.gds")
            try:
                cut(kdb, layout, top, index, box, window_gds)
            except (OSError, RuntimeError) as error:
                miss(f"window {index}: the cut failed: {error}")
                continue
            report = os.path.join(out, f"window{index}.lyrdb")
            if os.path.exists(report):
                os.remove(report)
            log = os.path.join(out, f"window{index}.log")
            jobs[index] = (square, report, log, pool.submit(run_deck, os.path.abspath(args.deck), window_gds, report, log))
        for index, (square, report, log, job) in sorted(jobs.items()):
            code = job.result()
            if code != 0 or not os.path.isfile(report):
                miss(f"window {index}: the deck exited with {code}, report {'written' if os.path.isfile(report) else 'missing'}; see {log}")
                continue
            try:
                markers = lyrdb_markers(report)
            except (OSError, ValueError, ElementTree.ParseError) as error:
                miss(f"window {index}: {report}: {error}")
                continue
            x0, y0, x1, y1 = square
            inside = [(rule, box) for rule, box in markers
                      if box[0] <= x1 and box[2] >= x0 and box[1] <= y1 and box[3] >= y0]
            counts = collections.Counter(rule for rule, _ in inside)
            say(f"window {index} (column {index % grid.columns}, row {index // grid.columns}, "
                f"{x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f} um): {len(markers)} markers in the cut, {len(inside)} on the square: "
                + (", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "none"))
            for rule, count in sorted(counts.items()):
                if rule not in allowed:
                    where = next(box for name, box in inside if name == rule)
                    miss(f"window {index}: {count} markers of {rule}, a rule with no unjudged marker in the "
                         f"sign-off runs (first at {where[0]:.3f} {where[1]:.3f} {where[2]:.3f} {where[3]:.3f} um)")

    if misses:
        say(f"FAIL, {len(misses)} misses")
        sys.exit(1)
    say(f"pass: {len(windows)} windows read by the flow's deck, no marker outside the rules that sign-off did not judge")


if __name__ == "__main__":
    main()
