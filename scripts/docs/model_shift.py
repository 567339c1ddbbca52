"""Timing model shift between releases"""

import argparse
import re
import sys


def say(message):
    print(f"model_shift: {message}", flush=True)


def fail(message):
    print(f"model_shift: FAIL {message}", flush=True)
    sys.exit(1)


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def groups(path):
    """Every table of the model by pin, related pin, timing type and table name"""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/|\\\n", " ", handle.read(), flags=re.S)
    tables = {}
    stack = []
    tokens = TOKEN.findall(text)
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if not stack:
                fail(f"{path}: unbalanced braces")
            stack.pop()
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            args = [item.strip('"') for item in tokens[index + 2:close] if item != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ";"
            if after == "{":
                stack.append({"kind": token, "args": args, "attributes": {}})
                index = close + 2
                continue
            if token in ("index_1", "index_2", "values") and stack:
                numbers = []
                for row in args:
                    numbers += [float(value) for value in row.replace(",", " ").split()]
                stack[-1]["attributes"][token] = numbers
                if token == "values":
                    key = table_key(stack, path)
                    if key in tables:
                        fail(f"{path}: two tables for {' '.join(key)}")
                    if "index_2" in stack[-1]["attributes"]:
                        fail(f"{path}: {' '.join(key)} is a table of two indices")
                    tables[key] = (stack[-1]["attributes"].get("index_1", [0.0]), numbers)
            index = close + 1
            continue
        if index + 2 < len(tokens) and tokens[index + 1] == ":" and stack:
            stack[-1]["attributes"][token] = tokens[index + 2].strip('"')
            index += 3
            continue
        index += 1
    if stack:
        fail(f"{path}: {len(stack)} groups left open")
    if not tables:
        fail(f"{path}: no timing table")
    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    if not unit:
        fail(f"{path}: no time_unit of 1ps or 1ns")
    return tables, 1000.0 if unit.group(1) == "ns" else 1.0


def table_key(stack, path):
    pin = next((group["args"][0] for group in reversed(stack) if group["kind"] in ("pin", "bus")), None)
    timing = next((group for group in reversed(stack) if group["kind"] == "timing"), None)
    if pin is None or timing is None:
        fail(f"{path}: a table outside a pin's timing group")
    related = timing["attributes"].get("related_pin", "")
    kind = timing["attributes"].get("timing_type", "combinational")
    sense = timing["attributes"].get("timing_sense", "")
    return (pin, related, kind, sense, stack[-1]["kind"])


def interpolate(index, values, point):
    """Value at point, linear between index points and held beyond the ends"""
    if len(index) == 1 or point <= index[0]:
        return values[0]
    for number in range(1, len(index)):
        if point <= index[number]:
            low, high = index[number - 1], index[number]
            return values[number - 1] + (values[number] - values[number - 1]) * (point - low) / (high - low)
    return values[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--report", type=float, default=5.0, help="ps; count the values that moved more")
    options = parser.parse_args()

    before, before_scale = groups(options.before)
    after, after_scale = groups(options.after)
    say(f"{options.before}: {len(before)} tables; {options.after}: {len(after)} tables")

    # tables of one model alone
    only_before = sorted(set(before) - set(after))
    only_after = sorted(set(after) - set(before))
    for key in only_before[:5]:
        say(f"only in {options.before}: {' '.join(key)}")
    for key in only_after[:5]:
        say(f"only in {options.after}: {' '.join(key)}")
    if only_before or only_after:
        fail(f"{len(only_before)} tables only in the first model, {len(only_after)} only in the second")

    # largest change of each table kind, at the index points of both tables
    worst = {}
    compared = 0
    moved = 0
    for key, (index, values) in before.items():
        other_index, other = after[key]
        if len(values) != len(index) or len(other) != len(other_index):
            fail(f"{' '.join(key)}: the values do not match the index")
        for point in sorted(set(index) | set(other_index)):
            old = interpolate(index, values, point)
            new = interpolate(other_index, other, point)
            shift = new * after_scale - old * before_scale
            compared += 1
            moved += abs(shift) > options.report
            kind = (key[2], key[4])
            low, high = worst.get(kind, ((0.0, None), (0.0, None)))
            if shift < low[0]:
                low = (shift, key)
            if shift > high[0]:
                high = (shift, key)
            worst[kind] = (low, high)
    for kind in sorted(worst):
        low, high = worst[kind]
        where = lambda entry: f" ({entry[1][0]} from {entry[1][1]})" if entry[1] else ""
        say(f"{kind[0]} {kind[1]}: from {low[0]:+.2f} ps{where(low)} to {high[0]:+.2f} ps{where(high)}")
    say(f"{moved} of {compared} values moved more than {options.report:g} ps")


if __name__ == "__main__":
    main()
