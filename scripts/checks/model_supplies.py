"""Supply pins of the timing models"""

import argparse
import gzip
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|\\\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<open>(?P<kind>\w+)\s*\(\s*(?P<name>[^)]*?)\s*\)\s*\{)
  | (?P<close>\})
  | (?P<complex>(?P<complex_name>\w+)\s*\((?P<complex_value>[^)]*)\)\s*;?)
  | (?P<simple>(?P<simple_name>\w+)\s*:\s*(?P<simple_value>"[^"]*"|[^;\n]*?)\s*(?:;|(?=\n)))
""", re.S | re.X)

PG_TYPES = {"power": "primary_power", "ground": "primary_ground"}


class Failure(Exception):
    pass


def say(message):
    print(f"model_compare: {message}", flush=True)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f"can't read {path}: {error}")


def parse(path):
    """Library group as nested dicts of kind, name, attributes, complex attributes and groups"""
    text = read_text(path)
    root = {"kind": None, "name": None, "simple": {}, "complex": [], "groups": []}
    stack = [root]
    index = 0
    while index < len(text):
        token = TOKEN.match(text, index)
        if not token:
            line = text.count("\n", 0, index) + 1
            raise Failure(f"{path}:{line}: unparsed text: {text[index:index + 40].splitlines()[0]}")
        if token.group("open"):
            group = {"kind": token.group("kind"), "name": token.group("name").strip('"'),
                     "simple": {}, "complex": [], "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif token.group("close"):
            if len(stack) == 1:
                raise Failure(f"{path}: unbalanced brace")
            stack.pop()
        elif token.group("complex"):
            values = [word.strip().strip('"') for word in token.group("complex_value").split(",")]
            stack[-1]["complex"].append((token.group("complex_name"), values))
        elif token.group("simple"):
            stack[-1]["simple"][token.group("simple_name")] = token.group("simple_value").strip().strip('"')
        index = token.end()
    if len(stack) != 1:
        raise Failure(f"{path}: {len(stack) - 1} groups left open")
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise Failure(f"{path} holds {len(libraries)} library groups, not one")
    return libraries[0]


def voltage_maps(library, path):
    maps = {}
    for name, values in library["complex"]:
        if name != "voltage_map":
            continue
        if len(values) != 2:
            raise Failure(f"{path}: unparsed voltage_map({', '.join(values)})")
        try:
            maps[values[0]] = float(values[1])
        except ValueError:
            raise Failure(f"{path}: unparsed voltage_map({', '.join(values)})")
    return maps


def cell_voltages(path):
    """Supply voltages of a standard-cell Liberty file, from its header"""
    text = read_text(path)
    header = text[:text.find("cell (")] if "cell (" in text else text
    maps = {name: float(value) for name, value in
            re.findall(r"voltage_map\s*\(\s*\"?(\w+)\"?\s*,\s*([-0-9.eE+]+)\s*\)", header)}
    nominal = re.search(r"nom_voltage\s*:\s*([-0-9.eE+]+)", header)
    if not maps or not nominal:
        raise Failure(f"{path} has no voltage_map or nom_voltage in its header")
    return maps, float(nominal.group(1))


def read_supplies(path):
    """Supply ports of the block as {name: power or ground}"""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"can't read {path}: {error}")
    if not lines or lines[-1] != "end":
        raise Failure(f"{path} is incomplete")
    supplies = {}
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "port" and words[1] in PG_TYPES:
            supplies[words[2]] = words[1]
    if not supplies:
        raise Failure(f"{path} lists no supply port")
    return supplies


def check_model(path, supplies, cell_maps, nominal):
    """Findings of one model, and a summary of its supplies"""
    library = parse(path)
    findings = []

    # Check the voltage map and the single cell
    maps = voltage_maps(library, path)
    if not maps:
        findings.append(f"{path} has no voltage_map")
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        raise Failure(f"{path} holds {len(cells)} cells, not one")
    cell = cells[0]
    pg_pins = {group["name"]: group for group in cell["groups"] if group["kind"] == "pg_pin"}
    pins = {group["name"] for group in cell["groups"] if group["kind"] == "pin"}

    # Check each supply port of the block as a pg_pin at the corner's voltage
    summary = []
    for name, direction in sorted(supplies.items()):
        if name in pins:
            findings.append(f"{name} is a plain pin in {path}, not a pg_pin")
            continue
        if name not in pg_pins:
            findings.append(f"{name} is missing in {path}")
            continue
        pin = pg_pins[name]
        pg_type = pin["simple"].get("pg_type")
        voltage_name = pin["simple"].get("voltage_name")
        if pg_type != PG_TYPES[direction]:
            findings.append(f"pg_pin {name} in {path} has pg_type {pg_type}, not {PG_TYPES[direction]}")
        if voltage_name is None:
            findings.append(f"pg_pin {name} in {path} has no voltage_name")
            continue
        if voltage_name not in maps:
            findings.append(f"pg_pin {name} in {path} names voltage {voltage_name}, which no voltage_map gives")
            continue
        wanted = cell_maps.get(voltage_name, nominal if direction == "power" else 0.0)
        if abs(maps[voltage_name] - wanted) > 1e-6:
            findings.append(f"pg_pin {name} in {path} is at {maps[voltage_name]:g} V, the standard cells at {wanted:g} V")
        summary.append(f"{name} {maps[voltage_name]:g} V {pg_type}")

    # Check for pg_pins the block lacks and the library's nominal voltage
    for name in sorted(set(pg_pins) - set(supplies)):
        findings.append(f"pg_pin {name} in {path} is no supply port of the block")
    model_nominal = library["simple"].get("nom_voltage")
    if model_nominal is None or abs(float(model_nominal) - nominal) > 1e-6:
        findings.append(f"{path} has nom_voltage {model_nominal}, the standard cells {nominal:g}")
    return findings, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--block", required=True, help="results of the block session")
    parser.add_argument("--cell-lib", required=True, help="standard-cell Liberty file of the corner")
    parser.add_argument("--model", action="append", required=True)
    args = parser.parse_args()
    try:
        # Read the block's supply ports and the standard cells' voltages
        supplies = read_supplies(args.block)
        cell_maps, nominal = cell_voltages(args.cell_lib)

        # Check each model
        findings = []
        for path in args.model:
            found, summary = check_model(path, supplies, cell_maps, nominal)
            findings.extend(found)
            if not found:
                say(f"{args.corner} supplies of {path}: {', '.join(summary)}")
    except Failure as failure:
        say(f"FAIL {args.corner} supplies: {failure}")
        return 1
    for finding in findings:
        say(f"FAIL {args.corner} supplies: {finding}")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
