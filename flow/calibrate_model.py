#!/usr/bin/env python3
"""Timing model calibration"""

import argparse
import csv
import os
import re
import sys

GROUP_OPEN = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
GROUP_CLOSE = re.compile(r"^\s*\}\s*$")
SIMPLE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")
COMPLEX = re.compile(r"^\s*\w+\s*\(.*\)\s*;\s*$")
VALUES = re.compile(r'^(\s*values\s*\(\s*)"([^"]*)"(\s*\)\s*;\s*)$')

# Tables shifted per timing type, with the check whose slack difference they take
INPUT_TYPES = {"setup_rising": "setup", "hold_rising": "hold"}
CONSTRAINT_TABLES = {"rise_constraint": "rise", "fall_constraint": "fall"}
DELAY_TABLES = {"cell_rise": "rise", "cell_fall": "fall"}
CLOCK_TREE_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}


class Failure(Exception):
    pass


def say(message):
    print(f"calibrate_model: {message}", flush=True)


def read_liberty(path):
    """Lines, the library line's index, and per pin its clock flag and timing groups"""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise Failure(f"can't read {path}: {error}")
    pins = {}
    library_line = None
    stack = []
    timing = None
    for number, line in enumerate(lines):
        where = f"{path}:{number + 1}"
        opened = GROUP_OPEN.match(line)
        if opened:
            kind, name = opened.groups()
            stack.append((kind, name))
            if kind == "library":
                if library_line is not None:
                    raise Failure(f"{where}: second library group")
                library_line = number
            elif kind == "pin":
                if name in pins:
                    raise Failure(f"{where}: pin {name} twice")
                pins[name] = {"clock": False, "timings": []}
            elif kind == "timing":
                if len(stack) < 2 or stack[-2][0] != "pin":
                    raise Failure(f"{where}: timing group outside a pin")
                timing = {"related": None, "type": None, "tables": {}}
                pins[stack[-2][1]]["timings"].append(timing)
            continue
        if GROUP_CLOSE.match(line):
            if not stack:
                raise Failure(f"{where}: unbalanced brace")
            if stack.pop()[0] == "timing":
                timing = None
            continue
        simple = SIMPLE.match(line)
        if simple:
            attribute, value = simple.groups()
            if stack and stack[-1][0] == "pin" and attribute == "clock" and value == "true":
                pins[stack[-1][1]]["clock"] = True
            if timing is not None and stack[-1][0] == "timing":
                if attribute == "related_pin":
                    timing["related"] = value.strip('"')
                elif attribute == "timing_type":
                    timing["type"] = value
            continue
        if line.strip() == "":
            continue
        values = VALUES.match(line)
        if values and timing is not None and len(stack) >= 2 and stack[-2][0] == "timing":
            table = stack[-1][0]
            if table in timing["tables"]:
                raise Failure(f"{where}: second values line in {table}")
            timing["tables"][table] = number
            continue
        if COMPLEX.match(line):
            continue
        raise Failure(f"{where}: unparsed line: {line.strip()}")
    if stack:
        raise Failure(f"{path}: {len(stack)} groups left open")
    if library_line is None:
        raise Failure(f"{path}: no library group")
    for name, pin in pins.items():
        for timing in pin["timings"]:
            if timing["type"] is None:
                raise Failure(f"{path}: timing group of pin {name} without timing_type")
    return lines, library_line, pins


def read_slacks(path):
    """Directions, supplies and {(port, check): (rise, fall)} from a calibrate_model.tcl results file"""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"can't read {path}: {error}")
    if not lines or lines[-1] != "end":
        raise Failure(f"{path} is incomplete")
    directions = {}
    supplies = set()
    slacks = {}
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        if not words or words[0] in ("#", "reference"):
            continue
        if words[0] == "supply" and len(words) == 2:
            supplies.add(words[1])
            continue
        if words[0] != "port" or len(words) != 6:
            raise Failure(f"{path}:{number}: unparsed line: {line}")
        port, direction, check = words[1:4]
        try:
            pair = tuple(None if word == "none" else float(word) for word in words[4:6])
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed line: {line}")
        directions[port] = direction
        slacks[(port, check)] = pair
    return directions, supplies, slacks


def plan(pins, block_path, top_path, keep):
    """The checks of every calibrated pin: {port: {check: (timing type, related clock)}}"""
    block_directions, supplies, block = read_slacks(block_path)
    top_directions, _, top = read_slacks(top_path)
    top_directions = {port: direction for port, direction in top_directions.items() if port not in supplies}

    # Same ports on both sides and in the model
    for port in sorted((set(block_directions) | set(top_directions) | set(pins)) - supplies):
        for side, directions in (("block", block_directions), ("top", top_directions), ("model", pins)):
            if port not in directions:
                raise Failure(f"port {port} is missing in the {side}")
        if block_directions[port] != top_directions[port]:
            raise Failure(f"port {port} is {block_directions[port]} in the block, {top_directions[port]} in the top")
    for port in keep:
        if port not in block_directions:
            raise Failure(f"kept port {port} is no port of the block")

    checks = {}
    for port, direction in block_directions.items():
        pin = pins[port]
        if pin["clock"] or port in keep:
            continue
        timed = [timing for timing in pin["timings"] if timing["type"] not in CLOCK_TREE_TYPES]
        # A pin without arcs has nothing to shift. Its slacks are not compared, because OpenSTA
        # gives an unloaded port a required time of 0 rather than none.
        if not timed:
            continue
        wanted = INPUT_TYPES if direction == "input" else {"rising_edge": "max"}
        found = {}
        for timing in timed:
            if timing["type"] not in wanted:
                raise Failure(f"{direction} {port} has a {timing['type']} arc, which is not calibrated")
            if timing["type"] in found:
                raise Failure(f"{port} has {timing['type']} arcs to {found[timing['type']]} and {timing['related']}")
            found[timing["type"]] = timing["related"]
        if set(found) != set(wanted):
            raise Failure(f"{port} has {' and '.join(sorted(found))} arcs but no {' and '.join(sorted(set(wanted) - set(found)))}")
        needed = ("setup", "hold") if direction == "input" else ("max", "min")
        for check in needed:
            for side, slacks in (("block", block), ("top", top)):
                pair = slacks.get((port, check), (None, None))
                for edge, slack in zip(("rise", "fall"), pair):
                    if slack is None:
                        raise Failure(f"{direction} {port} is unconstrained for {check} ({edge}) in the {side}")
        checks[port] = needed
    if not checks:
        raise Failure("no pin to calibrate")
    return block, top, checks


def differences(block, top, checks):
    """Rows (port, check, edge, block, top, top - block)"""
    rows = []
    for port, needed in checks.items():
        for check in needed:
            for index, edge in enumerate(("rise", "fall")):
                low, high = block[(port, check)][index], top[(port, check)][index]
                rows.append((port, check, edge, low, high, high - low))
    return rows


def summarize(rows, label):
    for check in ("setup", "hold", "max", "min"):
        picked = [row for row in rows if row[1] == check]
        if not picked:
            continue
        low = min(picked, key=lambda row: row[5])
        high = max(picked, key=lambda row: row[5])
        say(f"{label} {check}: {len(picked)} values from {low[5]:+.2f} ps ({low[0]} {low[2]}) "
            f"to {high[5]:+.2f} ps ({high[0]} {high[2]})")


def write_table(path, rows, last):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["port", "check", "edge", "block_ps", "top_ps", last])
        for port, check, edge, block, top, difference in rows:
            writer.writerow([port, check, edge, f"{block:.4f}", f"{top:.4f}", f"{difference:.4f}"])
    say(f"table in {path}")


def shift_values(line, amount, where):
    matched = VALUES.match(line)
    try:
        numbers = [float(word) for word in matched.group(2).split(",")]
    except ValueError:
        raise Failure(f"{where}: unparsed values: {line.strip()}")
    text = ",".join(f"{number + amount:.5f}" for number in numbers)
    return f'{matched.group(1)}"{text}"{matched.group(3)}'


def write_model(path, lines, library_line, name, edits):
    edited = list(lines)
    edited[library_line] = re.sub(r"\(\s*[^)]*\)", f"({name})", lines[library_line], count=1)
    for number, amount in edits.items():
        edited[number] = shift_values(lines[number], amount, f"line {number + 1}")
    with open(path + ".partial", "w") as handle:
        handle.write("\n".join(edited))
    os.replace(path + ".partial", path)
    say(f"model {path}, library {name}, {len(edits)} tables shifted")


def shift(args):
    lines, library_line, pins = read_liberty(args.model)
    block, top, checks = plan(pins, args.block, args.top, args.keep)
    rows = differences(block, top, checks)
    write_table(args.table, rows, "shift_ps")
    summarize(rows, "shift")
    too_large = [row for row in rows if abs(row[5]) > args.limit]
    for port, check, edge, low, high, difference in too_large[:10]:
        say(f"FAIL {port} {check} {edge}: shift {difference:+.1f} ps (block {low:.1f} ps, top {high:.1f} ps)")
    if too_large:
        raise Failure(f"{len(too_large)} shifts beyond {args.limit:g} ps")

    # Late model takes the max differences, early model the min ones, both the constraints
    amounts = {(port, check, edge): difference for port, check, edge, _, _, difference in rows}
    late = {}
    early = {}
    for port in checks:
        for timing in pins[port]["timings"]:
            if timing["type"] in INPUT_TYPES:
                check = INPUT_TYPES[timing["type"]]
                for table, edge in CONSTRAINT_TABLES.items():
                    if table not in timing["tables"]:
                        raise Failure(f"{port} {timing['type']} has no {table} table")
                    late[timing["tables"][table]] = amounts[(port, check, edge)]
                    early[timing["tables"][table]] = amounts[(port, check, edge)]
            elif timing["type"] == "rising_edge":
                for table, edge in DELAY_TABLES.items():
                    if table not in timing["tables"]:
                        raise Failure(f"{port} rising_edge has no {table} table")
                    late[timing["tables"][table]] = amounts[(port, "max", edge)]
                    early[timing["tables"][table]] = -amounts[(port, "min", edge)]
    say(f"{len(checks)} pins calibrated, {len(args.keep)} kept as written: {' '.join(args.keep)}")
    write_model(args.late, lines, library_line, args.late_name, late)
    write_model(args.early, lines, library_line, args.early_name, early)


def residual(args):
    _, _, pins = read_liberty(args.model)
    block, top, checks = plan(pins, args.block, args.top, args.keep)
    rows = differences(block, top, checks)
    write_table(args.table, rows, "residual_ps")
    summarize(rows, "residual")
    off = [row for row in rows if abs(row[5]) > args.tolerance]
    for port, check, edge, low, high, difference in off[:10]:
        say(f"FAIL {port} {check} {edge}: residual {difference:+.2f} ps (block {low:.1f} ps, top {high:.1f} ps)")
    if off:
        raise Failure(f"{len(off)} residuals beyond {args.tolerance:g} ps")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("shift", "residual"):
        sub = commands.add_parser(command)
        sub.add_argument("--model", required=True)
        sub.add_argument("--block", required=True)
        sub.add_argument("--top", required=True)
        sub.add_argument("--table", required=True)
        sub.add_argument("--keep", nargs="*", default=[])
    commands.choices["shift"].add_argument("--late", required=True)
    commands.choices["shift"].add_argument("--early", required=True)
    commands.choices["shift"].add_argument("--late-name", required=True)
    commands.choices["shift"].add_argument("--early-name", required=True)
    commands.choices["shift"].add_argument("--limit", type=float, required=True)
    commands.choices["residual"].add_argument("--tolerance", type=float, required=True)
    args = parser.parse_args()
    try:
        if args.command == "shift":
            if args.late_name == args.early_name:
                raise Failure(f"the late and the early model are both named {args.late_name}")
            shift(args)
        else:
            residual(args)
    except Failure as failure:
        say(f"FAIL {failure}")
        return 1
    say(f"{args.command} done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
