"""Setup and hold tables that ignore the input slew"""

import argparse
import re
import sys

VALUES = re.compile(r'^(\s*values\s*\(\s*)"([^"]*)"(\s*\)\s*;\s*)$')
INDEX = re.compile(r'^\s*index_1\s*\(\s*"([^"]*)"\s*\)\s*;\s*$')
PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
TABLE = re.compile(r"^\s*(rise|fall)_constraint\s*\(")
BOUNDS = {"setup_rising": "max", "hold_rising": "min"}


def fail(message):
    print(f"flat_slew: FAIL {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def read_slews(path, driver):
    """Slews {(port, bound): (rise, fall)} of the top with the driver, from the calibration"""
    slews = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 6 and words[0] == "slew" and words[3] == driver:
                slews[(words[1], words[2])] = (float(words[4]), float(words[5]))
    if not slews:
        fail(f"{path} has no slew with {driver}")
    return slews


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--slews", required=True, help="top results of the calibration")
    parser.add_argument("--driver", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    slews = read_slews(args.slews, args.driver)
    with open(args.model) as handle:
        lines = handle.read().split("\n")

    # Set every value of a setup or hold table to the one at the driver's slew
    pin = None
    timing_type = None
    edge = None
    index = None
    flattened = 0
    for number, line in enumerate(lines):
        if PIN.match(line):
            pin = PIN.match(line).group(1)
        elif TYPE.match(line):
            timing_type = TYPE.match(line).group(1)
        elif TABLE.match(line):
            edge = 0 if TABLE.match(line).group(1) == "rise" else 1
        elif INDEX.match(line) and edge is not None:
            index = [float(word) for word in INDEX.match(line).group(1).split(",")]
        elif VALUES.match(line) and edge is not None and timing_type in BOUNDS and index:
            matched = VALUES.match(line)
            values = [float(word) for word in matched.group(2).split(",")]
            if (pin, BOUNDS[timing_type]) not in slews:
                fail(f"no {args.driver} slew of {pin}")
            slew = slews[(pin, BOUNDS[timing_type])][edge]
            position = min(range(len(index)), key=lambda place: abs(index[place] - slew))
            if abs(index[position] - slew) > 0.06:
                fail(f"{pin} {timing_type} has no index point at the {args.driver} slew {slew:.4f} ps")
            text = ",".join(f"{values[position]:.5f}" for _ in values)
            lines[number] = f'{matched.group(1)}"{text}"{matched.group(3)}'
            flattened += 1
            edge = None
            index = None
        elif VALUES.match(line):
            edge = None
            index = None
    if flattened == 0:
        fail(f"{args.model} has no setup or hold table over the input slew")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    # Report on stderr, as the model may go to stdout
    print(f"flat_slew: {flattened} setup and hold tables set to their {args.driver} value", file=sys.stderr)


if __name__ == "__main__":
    main()
