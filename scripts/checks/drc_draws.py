"""Windows that sign-off drc draws for a seed, and a cover of the die by seeds

place: reads the window files that a sign-off drc run has cut (drc/window*.gds of its output
folder, the run stopped once they were cut) and writes the grid square of each to a table. The
run judged nothing; the table only tells which windows the seed draws on this GDS.

cover: reads the tables of the windows already read (drc_windows.py --table) and the draw tables
of candidate seeds, and picks seeds by a greedy cover of the windows not yet read, the seed that
adds most first, the lower seed on a tie. It fails if the candidates leave a window unread.
"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_windows  # noqa: E402


def say(message):
    print(f"drc_draws: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def place(args):
    try:
        import klayout.db as kdb
    except ImportError:
        fail("klayout.db is not importable; run with the EDA Python ($PYTHON_EXE)")
    drc = os.path.join(args.folder, "drc")
    files = {}
    if os.path.isdir(drc):
        for name in os.listdir(drc):
            match = re.fullmatch(r"window(\d+)\.gds", name)
            if match:
                files[int(match.group(1))] = os.path.join(drc, name)
    if sorted(files) != list(range(args.windows)):
        fail(f"{drc}: window files {drc_windows.ranges(files)}, not 0-{args.windows - 1}")
    die = None
    squares = {}
    for number in sorted(files):
        try:
            here, _, _, covered = drc_windows.read_window(kdb, files[number])
            column, row = drc_windows.place(covered)
        except (OSError, RuntimeError, ValueError) as error:
            fail(f"{files[number]}: {error}")
        if die is None:
            die = here
        elif here != die:
            fail(f"{files[number]}: die {here} differs from window0's {die}")
        grid = drc_windows.Grid(die)
        index = grid.index(column, row)
        if index in squares.values():
            fail(f"{files[number]}: square {index} drawn twice")
        squares[number] = index
    with open(args.out, "w") as handle:
        json.dump({"seed": args.seed, "gds": args.gds, "die": die, "squares": {str(k): v for k, v in squares.items()}}, handle)
    say(f"seed {args.seed}: {len(squares)} windows: {drc_windows.ranges(squares.values())}")


def read_squares(path, gds=None):
    try:
        with open(path) as handle:
            table = json.load(handle)
        if gds is not None and table["gds"] != gds:
            fail(f"{path}: drawn on GDS {table['gds']}, not on the GDS at hand ({gds})")
        return tuple(table["die"]), {int(index) for index in table["squares"].values()}
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        fail(f"{path}: unreadable table: {error}")


def cover(args):
    die = None
    read = set()
    for path in args.read:
        here, squares = read_squares(path)
        if die is None:
            die = here
        elif here != die:
            fail(f"{path}: die {here} differs")
        read |= squares
    candidates = {}
    for path in args.draws:
        here, squares = read_squares(path, args.gds)
        if die is None:
            die = here
        elif here != die:
            fail(f"{path}: die {here} differs")
        match = re.search(r"(\d+)\.json$", path)
        if not match:
            fail(f"{path}: no seed in the name")
        candidates[int(match.group(1))] = squares
    if die is None:
        fail("no table")
    grid = drc_windows.Grid(die)
    total = set(range(grid.columns * grid.rows))
    say(f"{len(read)} of {len(total)} windows already read, {len(candidates)} candidate seeds")
    chosen = []
    missing = total - read
    while missing:
        best = max(sorted(candidates), key=lambda seed: len(candidates[seed] & missing))
        gain = candidates[best] & missing
        if not gain:
            break
        chosen.append(best)
        missing -= gain
        say(f"seed {best}: {len(gain)} new windows: {drc_windows.ranges(gain)}")
    say(f"seeds: {' '.join(str(seed) for seed in chosen)}")
    if missing:
        fail(f"{len(missing)} windows drawn by no candidate: {drc_windows.ranges(missing)}")
    say(f"{len(chosen)} seeds read the other {len(total - read)} windows")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("place")
    one.add_argument("folder")
    one.add_argument("--seed", type=int, required=True)
    one.add_argument("--windows", type=int, required=True)
    one.add_argument("--out", required=True)
    one.add_argument("--gds", required=True, help="hash of the GDS drawn on")
    many = commands.add_parser("cover")
    many.add_argument("--gds", required=True, help="hash of the GDS at hand; every draw table must name it")
    many.add_argument("--read", nargs="*", default=[], help="tables of folders already read")
    many.add_argument("--draws", nargs="+", required=True, help="draw tables of candidate seeds, named ...N.json")
    args = parser.parse_args()
    place(args) if args.command == "place" else cover(args)


if __name__ == "__main__":
    main()
