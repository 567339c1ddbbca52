#!/usr/bin/env python3
"""Timing model calibration"""

import argparse
import csv
import gzip
import os
import re
import sys

GROUP_OPEN = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
GROUP_CLOSE = re.compile(r"^\s*\}\s*$")
SIMPLE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")
COMPLEX = re.compile(r"^\s*\w+\s*\(.*\)\s*;\s*$")
VALUES = re.compile(r'^(\s*values\s*\(\s*)"([^"]*)"(\s*\)\s*;\s*)$')
INDEX = re.compile(r'^\s*index_1\s*\(\s*"([^"]*)"\s*\)\s*;\s*$')

# Tables shifted per timing type, with the check whose slack difference they take
INPUT_TYPES = {"setup_rising": "setup", "hold_rising": "hold"}
CONSTRAINT_TABLES = {"rise_constraint": "rise", "fall_constraint": "fall"}
DELAY_TABLES = {"cell_rise": "rise", "cell_fall": "fall"}
CLOCK_TREE_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}
CHECK_BOUNDS = {"setup": "max", "hold": "min"}
CONSTRAINT_TEMPLATE = "constraint_template"
PG_TYPES = {"power": "primary_power", "ground": "primary_ground"}

# Top slews closer than this (ps) count as one index point
SLEW_RESOLUTION = 0.05


class Failure(Exception):
    pass


def say(message):
    print(f"calibrate_model: {message}", flush=True)


def read_liberty(path):
    """Lines, library line numbers, and per pin its lines, clock flag and timing groups"""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise Failure(f"can't read {path}: {error}")
    pins = {}
    library = {"line": None, "cell": None, "attributes": {}}
    stack = []
    timing = None
    for number, line in enumerate(lines):
        where = f"{path}:{number + 1}"
        opened = GROUP_OPEN.match(line)
        if opened:
            kind, name = opened.groups()
            stack.append((kind, name))
            if kind == "library":
                if library["line"] is not None:
                    raise Failure(f"{where}: second library group")
                library["line"] = number
            elif kind == "cell" and len(stack) == 2:
                if library["cell"] is not None:
                    raise Failure(f"{where}: second cell")
                library["cell"] = number
            elif kind == "pin":
                if name in pins:
                    raise Failure(f"{where}: pin {name} twice")
                pins[name] = {"clock": False, "direction": None, "capacitance": None, "timings": [],
                              "lines": [number, None]}
            elif kind == "timing":
                if len(stack) < 2 or stack[-2][0] != "pin":
                    raise Failure(f"{where}: timing group outside a pin")
                timing = {"related": None, "type": None, "tables": {}}
                pins[stack[-2][1]]["timings"].append(timing)
            elif timing is not None and len(stack) >= 2 and stack[-2][0] == "timing":
                if kind in timing["tables"]:
                    raise Failure(f"{where}: second {kind} table")
                timing["tables"][kind] = {"open": number, "template": name, "index": None, "values": None}
            continue
        if GROUP_CLOSE.match(line):
            if not stack:
                raise Failure(f"{where}: unbalanced brace")
            kind, name = stack.pop()
            if kind == "timing":
                timing = None
            elif kind == "pin":
                pins[name]["lines"][1] = number
            continue
        simple = SIMPLE.match(line)
        if simple:
            attribute, value = simple.groups()
            if len(stack) == 1:
                library["attributes"][attribute] = (number, value.strip('"'))
            if stack and stack[-1][0] == "pin":
                if attribute == "clock" and value == "true":
                    pins[stack[-1][1]]["clock"] = True
                elif attribute == "direction":
                    pins[stack[-1][1]]["direction"] = value
                elif attribute == "capacitance":
                    try:
                        pins[stack[-1][1]]["capacitance"] = float(value)
                    except ValueError:
                        raise Failure(f"{where}: unparsed capacitance: {line.strip()}")
            if timing is not None and stack[-1][0] == "timing":
                if attribute == "related_pin":
                    timing["related"] = value.strip('"')
                elif attribute == "timing_type":
                    timing["type"] = value
            continue
        if line.strip() == "":
            continue
        in_table = timing is not None and len(stack) >= 2 and stack[-2][0] == "timing"
        values = VALUES.match(line)
        index = INDEX.match(line)
        if in_table and (values or index):
            table = timing["tables"][stack[-1][0]]
            field = "values" if values else "index"
            if table[field] is not None:
                raise Failure(f"{where}: second {field} line in {stack[-1][0]}")
            table[field] = number
            continue
        if COMPLEX.match(line):
            continue
        raise Failure(f"{where}: unparsed line: {line.strip()}")
    if stack:
        raise Failure(f"{path}: {len(stack)} groups left open")
    if library["line"] is None or library["cell"] is None:
        raise Failure(f"{path}: no library group or no cell")
    for name, pin in pins.items():
        for timing in pin["timings"]:
            if timing["type"] is None:
                raise Failure(f"{path}: timing group of pin {name} without timing_type")
            for kind, table in timing["tables"].items():
                if table["values"] is None:
                    raise Failure(f"{path}: {kind} table of pin {name} without values")
    return lines, library, pins


def numbers(line, where):
    """Numbers of a values or index_1 line"""
    matched = VALUES.match(line) or INDEX.match(line)
    try:
        return [float(word) for word in matched.group(2 if matched.re is VALUES else 1).split(",")]
    except (AttributeError, ValueError):
        raise Failure(f"{where}: unparsed numbers: {line.strip()}")


def read_slacks(path):
    """Supplies, directions, {(port, check, condition): (rise, fall)} and the top's input slews
    {(port, bound, condition): (rise, fall)} from a calibrate_model.tcl results file"""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"can't read {path}: {error}")
    if not lines or lines[-1] != "end":
        raise Failure(f"{path} is incomplete")
    supplies = {}
    directions = {}
    slacks = {}
    slews = {}
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        if not words or words[0] in ("#", "reference"):
            continue
        try:
            if words[0] == "supply" and len(words) == 3 and words[2] in PG_TYPES:
                supplies[words[1]] = words[2]
            elif words[0] == "port" and len(words) == 7:
                port, direction, check, condition = words[1:5]
                directions[port] = direction
                slacks[(port, check, condition)] = tuple(None if word == "none" else float(word)
                                                        for word in words[5:7])
            elif words[0] == "slew" and len(words) == 6:
                slews[(words[1], words[2], words[3])] = (float(words[4]), float(words[5]))
            else:
                raise ValueError
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed line: {line}")
    return supplies, directions, slacks, slews


def plan(pins, block_path, top_path, keep, drivers, loads):
    """The checks and conditions of every calibrated pin: {port: (checks, conditions)}"""
    supplies, block_directions, block, _ = read_slacks(block_path)
    _, top_directions, top, slews = read_slacks(top_path)
    if not supplies:
        raise Failure(f"{block_path} lists no supply port")

    # Same ports on both sides and in the model
    for port in sorted((set(block_directions) | set(top_directions) | set(pins)) - set(supplies)):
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
        conditions = drivers if direction == "input" else [f"{load}fF" for load in loads]
        for check in needed:
            for condition in conditions:
                for side, slacks in (("block", block), ("top", top)):
                    pair = slacks.get((port, check, condition), (None, None))
                    for edge, slack in zip(("rise", "fall"), pair):
                        if slack is None:
                            raise Failure(f"{direction} {port} is unconstrained for {check} ({edge}) "
                                          f"with {condition} in the {side}")
                if direction == "input" and (port, CHECK_BOUNDS[check], condition) not in slews:
                    raise Failure(f"input {port} has no {CHECK_BOUNDS[check]} slew with {condition} in the top")
        checks[port] = (needed, conditions)
    if not checks:
        raise Failure("no pin to calibrate")
    return supplies, block, top, slews, checks


def differences(block, top, checks):
    """Rows (port, check, condition, edge, block, top, top - block)"""
    rows = []
    for port, (needed, conditions) in checks.items():
        for check in needed:
            for condition in conditions:
                for index, edge in enumerate(("rise", "fall")):
                    low, high = block[(port, check, condition)][index], top[(port, check, condition)][index]
                    rows.append((port, check, condition, edge, low, high, high - low))
    return rows


def summarize(rows, label):
    for check in ("setup", "hold", "max", "min"):
        picked = [row for row in rows if row[1] == check]
        if not picked:
            continue
        low = min(picked, key=lambda row: row[6])
        high = max(picked, key=lambda row: row[6])
        say(f"{label} {check}: {len(picked)} values from {low[6]:+.2f} ps ({low[0]} {low[3]}, {low[2]}) "
            f"to {high[6]:+.2f} ps ({high[0]} {high[3]}, {high[2]})")


def write_table(path, rows, last):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["port", "check", "condition", "edge", "block_ps", "top_ps", last])
        for port, check, condition, edge, block, top, difference in rows:
            writer.writerow([port, check, condition, edge, f"{block:.4f}", f"{top:.4f}", f"{difference:.4f}"])
    say(f"table in {path}")


def cell_voltages(path):
    """Supply voltages {name: volts} and nom_voltage from a standard-cell Liberty header"""
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            header = handle.read(200000)
    except OSError as error:
        raise Failure(f"can't read {path}: {error}")
    header = header[:header.find("cell (")] if "cell (" in header else header
    maps = {name: float(value) for name, value in
            re.findall(r"voltage_map\s*\(\s*\"?(\w+)\"?\s*,\s*([-0-9.eE+]+)\s*\)", header)}
    nominal = re.search(r"nom_voltage\s*:\s*([-0-9.eE+]+)", header)
    if not maps or not nominal:
        raise Failure(f"{path} has no voltage_map or nom_voltage in its header")
    return maps, float(nominal.group(1))


def supply_edits(lines, library, pins, supplies, cell_lib):
    """Replacements that give the supplies as pg_pin with the corner's voltages"""
    maps, nominal = cell_voltages(cell_lib)
    model_nominal = library["attributes"].get("nom_voltage")
    if model_nominal is None or abs(float(model_nominal[1]) - nominal) > 1e-6:
        raise Failure(f"the model's nom_voltage {model_nominal and model_nominal[1]} is not the "
                      f"standard cells' {nominal:g} V of {cell_lib}")
    if "voltage_unit" not in library["attributes"]:
        raise Failure("the model has no voltage_unit")
    edits = {}
    voltage_lines = []
    for name, direction in sorted(supplies.items(), key=lambda item: item[1] != "power"):
        if name not in pins:
            raise Failure(f"supply {name} of the block is no pin of the model")
        pin = pins[name]
        if pin["direction"] != "input" or pin["timings"]:
            raise Failure(f"supply pin {name} of the model is {pin['direction']} with {len(pin['timings'])} arcs")
        voltage = maps.get(name, nominal if direction == "power" else 0.0)
        if direction == "power" and abs(voltage - nominal) > 1e-6:
            raise Failure(f"{cell_lib} gives {name} {voltage:g} V against a nom_voltage of {nominal:g} V")
        voltage_lines.append(f"  voltage_map ({name}, {voltage:g});")
        first, last = pin["lines"]
        indent = re.match(r"^\s*", lines[first]).group(0)
        edits[first] = [f'{indent}pg_pin("{name}") {{', f"{indent}  voltage_name : {name};",
                        f"{indent}  pg_type : {PG_TYPES[direction]};", f"{indent}}}"]
        for number in range(first + 1, last + 1):
            edits[number] = []
        say(f"supply {name} as pg_pin {PG_TYPES[direction]} at {voltage:g} V")
    unit_line = library["attributes"]["voltage_unit"][0]
    edits[unit_line] = [lines[unit_line]] + voltage_lines
    return edits


def constraint_table(lines, table, points, where):
    """Replacement lines of a scalar constraint table as a table over the data pin's slew, and the
    points merged into another, as (condition, excess over its own shift)"""
    if table["template"] != "scalar" or table["index"] is not None:
        raise Failure(f"{where} is a {table['template']} table, not a scalar one")
    base = numbers(lines[table["values"]], where)
    if len(base) != 1:
        raise Failure(f"{where} has {len(base)} values in a scalar table")

    # Sort by slew and keep the larger constraint of points at one slew, the pessimistic one
    groups = []
    for slew, shift, condition in sorted(points):
        if groups and slew - groups[-1][0][0] < SLEW_RESOLUTION:
            groups[-1].append((slew, shift, condition))
        else:
            groups.append([(slew, shift, condition)])
    merged = [(group[0][0], max(shift for _, shift, _ in group)) for group in groups]
    excess = [(condition, kept - shift) for group, (_, kept) in zip(groups, merged) if len(group) > 1
              for _, shift, condition in group]
    if len(merged) < 2:
        raise Failure(f"{where}: the calibration drivers give fewer than two slews")
    indent = re.match(r"^\s*", lines[table["values"]]).group(0)
    open_line = lines[table["open"]].replace("(scalar)", f"({CONSTRAINT_TEMPLATE})")
    index = ", ".join(f"{slew:.4f}" for slew, _ in merged)
    values = ", ".join(f"{base[0] + shift:.5f}" for _, shift in merged)
    return {table["open"]: [open_line],
            table["values"]: [f'{indent}index_1("{index}");', f'{indent}values("{values}");']}, excess


def interpolate(index, values, point):
    """Value of a one-dimensional table at a point, straight on from the end segments beyond it"""
    place = 1
    while place < len(index) - 1 and point > index[place]:
        place += 1
    low, high = index[place - 1], index[place]
    return values[place - 1] + (values[place] - values[place - 1]) * (point - low) / (high - low)


def delay_table(lines, table, totals, shifts, where):
    """Replacement of a clock-to-output table as a table over the loads the top gave it, each
    point shifted by its own amount"""
    if table["index"] is None:
        raise Failure(f"{where} has no load index")
    index = numbers(lines[table["index"]], where)
    values = numbers(lines[table["values"]], where)
    if len(values) != len(index) or len(index) < 2:
        raise Failure(f"{where} has {len(values)} values for {len(index)} loads")
    indent = re.match(r"^\s*", lines[table["index"]]).group(0)
    matched = VALUES.match(lines[table["values"]])
    points = ", ".join(f"{total:.5f}" for total in totals)
    text = ",".join(f"{interpolate(index, values, total) + shift:.5f}" for total, shift in zip(totals, shifts))
    return {table["index"]: [f'{indent}index_1("{points}");'],
            table["values"]: [f'{matched.group(1)}"{text}"{matched.group(3)}']}


def write_model(path, lines, library, name, edits):
    edited = []
    for number, line in enumerate(lines):
        if number == library["line"]:
            edited.append(re.sub(r"\(\s*[^)]*\)", f"({name})", line, count=1))
        elif number in edits:
            edited.extend(edits[number])
        else:
            edited.append(line)
    with open(path + ".partial", "w") as handle:
        handle.write("\n".join(edited))
    os.replace(path + ".partial", path)
    say(f"model {path}, library {name}")


def shift(args):
    lines, library, pins = read_liberty(args.model)
    loads = [float(load) for load in args.loads]
    supplies, block, top, slews, checks = plan(pins, args.block, args.top, args.keep, args.drivers, args.loads)
    rows = differences(block, top, checks)
    write_table(args.table, rows, "shift_ps")
    summarize(rows, "shift")
    too_large = [row for row in rows if abs(row[6]) > args.limit]
    for port, check, condition, edge, low, high, difference in too_large[:10]:
        say(f"FAIL {port} {check} {edge} with {condition}: shift {difference:+.1f} ps "
            f"(block {low:.1f} ps, top {high:.1f} ps)")
    if too_large:
        raise Failure(f"{len(too_large)} shifts beyond {args.limit:g} ps")

    # Setup and hold tables over the data pin's slew in the top, one point per driver
    # Clock-to-output tables over the output's load in the top, one point per load, the late model
    # shifted by the max differences and the early model by the min ones
    amounts = {(port, check, condition, edge): difference
               for port, check, condition, edge, _, _, difference in rows}
    shared = supply_edits(lines, library, pins, supplies, args.supply_lib)
    late = dict(shared)
    early = dict(shared)
    merged = []
    for port, (_, conditions) in checks.items():
        for timing in pins[port]["timings"]:
            if timing["type"] in INPUT_TYPES:
                check = INPUT_TYPES[timing["type"]]
                for kind, edge in CONSTRAINT_TABLES.items():
                    if kind not in timing["tables"]:
                        raise Failure(f"{port} {timing['type']} has no {kind} table")
                    side = 0 if edge == "rise" else 1
                    points = [(slews[(port, CHECK_BOUNDS[check], driver)][side], amounts[(port, check, driver, edge)],
                               driver) for driver in conditions]
                    replaced, excess = constraint_table(lines, timing["tables"][kind], points,
                                                        f"{port} {timing['type']} {kind}")
                    late.update(replaced)
                    early.update(replaced)
                    merged.extend((port, check, driver, edge, amount) for driver, amount in excess)
            elif timing["type"] == "rising_edge":
                # OpenSTA adds the output pin's own capacitance to the load of its table, so the
                # points lie at the set loads plus that capacitance.
                if pins[port]["capacitance"] is None:
                    raise Failure(f"output {port} has no capacitance")
                totals = [load + pins[port]["capacitance"] for load in loads]
                for kind, edge in DELAY_TABLES.items():
                    if kind not in timing["tables"]:
                        raise Failure(f"{port} rising_edge has no {kind} table")
                    where = f"{port} rising_edge {kind}"
                    late.update(delay_table(lines, timing["tables"][kind], totals,
                                            [amounts[(port, "max", condition, edge)] for condition in conditions],
                                            where))
                    early.update(delay_table(lines, timing["tables"][kind], totals,
                                             [-amounts[(port, "min", condition, edge)] for condition in conditions],
                                             where))
    # The merged points are pessimistic by the excess of the constraint kept over their own, and
    # the residual check allows them that much
    with open(args.merged, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["port", "check", "condition", "edge", "excess_ps"])
        for port, check, condition, edge, amount in merged:
            writer.writerow([port, check, condition, edge, f"{amount:.4f}"])
    say(f"{len(merged)} driver points fell on the slew of another driver and were merged, listed in {args.merged}")

    # Template of the setup and hold tables at each driver's median slew, each table giving its own
    cell_line = library["cell"]
    medians = []
    for driver in args.drivers:
        found = sorted(slews[(port, bound, driver)][side] for port, (_, conditions) in checks.items()
                       if driver in conditions for bound in ("max", "min") for side in (0, 1))
        medians.append(round(found[len(found) // 2], 2))
    index = ", ".join(f"{slew:.2f}" for slew in sorted(set(medians)))
    template = [f"  lu_table_template({CONSTRAINT_TEMPLATE}) {{", "    variable_1 : constrained_pin_transition;",
                f'    index_1("{index}");', "  }", ""]
    for edits in (late, early):
        edits[cell_line] = template + [lines[cell_line]]
    say(f"{len(checks)} pins calibrated, {len(args.keep)} kept as written: {' '.join(args.keep)}")
    write_model(args.late, lines, library, args.late_name, late)
    write_model(args.early, lines, library, args.early_name, early)


def read_merged(path):
    """Excess of each merged point: {(port, check, condition, edge): ps}"""
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        raise Failure(f"cannot read the merged points: {error}")
    if not rows or rows[0] != ["port", "check", "condition", "edge", "excess_ps"]:
        raise Failure(f"{path} has no header of merged points")
    excess = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 5:
            raise Failure(f"{path} line {number}: {len(row)} fields, not 5")
        try:
            amount = float(row[4])
        except ValueError:
            raise Failure(f"{path} line {number}: excess {row[4]!r} is no number")
        if amount < 0:
            raise Failure(f"{path} line {number}: negative excess {amount}")
        excess[tuple(row[:4])] = amount
    return excess


def residual(args):
    _, _, pins = read_liberty(args.model)
    _, block, top, _, checks = plan(pins, args.block, args.top, args.keep, args.drivers, args.loads)
    excess = read_merged(args.merged)
    rows = differences(block, top, checks)
    write_table(args.table, rows, "residual_ps")
    summarize(rows, "residual")
    # A point merged into another at the same slew keeps the larger constraint, so its slack may
    # read low by the excess, never high
    off = []
    allowed = 0
    for row in rows:
        port, check, condition, edge, _, _, difference = row
        if abs(difference) <= args.tolerance:
            continue
        extra = excess.get((port, check, condition, edge))
        if extra is not None and difference < 0 and -difference <= extra + args.tolerance:
            allowed += 1
            continue
        off.append(row)
    calibrated = {row[:4] for row in rows}
    unknown = [key for key in excess if key not in calibrated]
    if unknown:
        raise Failure(f"{len(unknown)} merged points are not calibrated, first {' '.join(unknown[0])}")
    say(f"{allowed} pessimistic residuals of merged points within their excess, of {len(excess)} merged points")
    for port, check, condition, edge, low, high, difference in off[:10]:
        say(f"FAIL {port} {check} {edge} with {condition}: residual {difference:+.2f} ps "
            f"(block {low:.1f} ps, top {high:.1f} ps, merge excess "
            f"{excess.get((port, check, condition, edge), 0):.2f} ps)")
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
        sub.add_argument("--drivers", nargs="+", required=True)
        sub.add_argument("--loads", nargs="+", required=True)
        sub.add_argument("--merged", required=True)
    shift_command = commands.choices["shift"]
    shift_command.add_argument("--late", required=True)
    shift_command.add_argument("--early", required=True)
    shift_command.add_argument("--late-name", required=True)
    shift_command.add_argument("--early-name", required=True)
    shift_command.add_argument("--limit", type=float, required=True)
    shift_command.add_argument("--supply-lib", required=True)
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
