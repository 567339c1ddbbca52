"""Block and model slacks side by side"""

import argparse
import csv
import os
import sys


def say(message):
    print(f"model_compare: {message}", flush=True)


def read_results(path):
    """Group slacks {(group, check, condition): (slack or None, start, end)} in file order"""
    if not os.path.isfile(path):
        raise ValueError(f"can't read {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path} is incomplete")
    slacks = {}
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        if not words or words[0] != "group":
            continue
        if len(words) == 5 and words[4] == "none":
            slacks[(words[1], words[2], words[3])] = (None, "", "")
        elif len(words) == 7:
            try:
                slacks[(words[1], words[2], words[3])] = (float(words[4]), words[5], words[6])
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
    if not slacks:
        raise ValueError(f"{path} has no group")
    return slacks


def label(condition):
    """BUFx2 from BUFx2_ASAP7_75t_R, 15 fF from 15fF, clock BUFx2 from clock_BUFx2_ASAP7_75t_R"""
    if condition.endswith("fF"):
        return f"{condition[:-2]} fF"
    if condition.startswith("clock_"):
        return f"clock {condition.split('_')[1]}"
    return condition.split("_")[0]


def number(value, sign=""):
    return "" if value is None else f"{value:{sign}.1f}"


def write_rst(handle, table, corners, conditions, kind):
    """List table of model - block with a column for each corner and condition"""
    columns = [(corner, condition) for corner in corners for condition in conditions]
    differences = {(group, check, corner, condition): difference
                   for group, corner, condition, check, _, _, difference in table}
    lines = list(dict.fromkeys((group, check) for group, _, condition, check, _, _, _ in table
                               if condition in conditions))
    handle.write(f".. {kind}\n\n.. list-table::\n   :header-rows: 1\n\n   * - Port group\n     - Check\n")
    for corner, condition in columns:
        handle.write(f"     - {corner}, {label(condition)}\n")
    for group, check in lines:
        handle.write(f"   * - {group}\n     - {check}\n")
        for corner, condition in columns:
            cell = number(differences.get((group, check, corner, condition)), "+")
            handle.write(f"     - {cell}\n" if cell else "     -\n")
    handle.write("\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--drivers", nargs="+", required=True, help="drivers of the input groups")
    parser.add_argument("--loads", nargs="+", required=True, help="loads of the output groups (fF)")
    parser.add_argument("--clock-drivers", nargs="*", default=[], help="drivers of the clock pins")
    args = parser.parse_args()
    loads = [f"{load}fF" for load in args.loads]
    clocks = [f"clock_{driver}" for driver in args.clock_drivers]
    conditions = args.drivers + loads + clocks

    # Read both sides of each corner
    rows = []
    failures = []
    for corner in args.corners:
        try:
            block = read_results(os.path.join(args.out, f"block.{corner}.txt"))
            model = read_results(os.path.join(args.out, f"model.{corner}.txt"))
        except ValueError as error:
            failures.append(f"{corner}: {error}")
            continue
        if set(block) != set(model):
            failures.append(f"{corner}: the block and the model have different groups")
            continue
        found = {key[2] for key in block}
        if found != set(conditions):
            failures.append(f"{corner}: the sessions timed {' '.join(sorted(found))}, "
                            f"not the drivers and loads {' '.join(conditions)}")
            continue
        for key in block:
            rows.append((key[0], corner, key[2], key[1], block[key][0], model[key][0]))

    # Compare group by group
    order = {name: index for index, name in enumerate(dict.fromkeys(row[0] for row in rows))}
    rows.sort(key=lambda row: (order[row[0]], args.corners.index(row[1]), conditions.index(row[2])))
    table = []
    for group, corner, condition, check, block, model in rows:
        difference = None if block is None or model is None else model - block
        table.append((group, corner, condition, check, block, model, difference))
        where = f"{group} {corner} {check} with {label(condition)}"
        if block is None:
            failures.append(f"{where} has no path in the block")
        if model is None:
            failures.append(f"{where} has no path in the model")
        if difference is not None and difference > args.limit:
            failures.append(f"{where}: the model is {difference:.1f} ps optimistic "
                            f"(block {block:.1f} ps, model {model:.1f} ps, limit {args.limit:g} ps)")

    # Print and write the table
    header = ("group", "corner", "condition", "check", "block (ps)", "model (ps)", "model - block (ps)")
    cells = [header] + [(group, corner, label(condition), check, number(block), number(model),
                         number(difference, "+"))
                        for group, corner, condition, check, block, model, difference in table]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    for row in cells:
        say("  ".join(cell.ljust(width) if column < 4 else cell.rjust(width)
                      for column, (cell, width) in enumerate(zip(row, widths))))

    csv_path = os.path.join(args.out, "models.csv")
    with open(csv_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "corner", "condition", "check", "block_ps", "model_ps", "difference_ps"])
        for row in cells[1:]:
            writer.writerow(row)

    rst_path = os.path.join(args.out, "models.rst")
    with open(rst_path, "w") as handle:
        write_rst(handle, table, args.corners, args.drivers, "Input groups, model - block (ps) by driver")
        write_rst(handle, table, args.corners, loads, "Output groups, model - block (ps) by load")
        if clocks:
            write_rst(handle, table, args.corners, clocks, "All groups, model - block (ps) by clock pin driver")
    say(f"table in {csv_path} and {rst_path}")

    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        say(f"FAIL, {len(failures)} finding{'' if len(failures) == 1 else 's'}")
        return 1
    say(f"pass, the model is nowhere more than {args.limit:g} ps optimistic")
    return 0


if __name__ == "__main__":
    sys.exit(main())
