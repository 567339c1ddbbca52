"""Base-layer digest"""

import argparse
import hashlib
import re
import sys

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    text = open(path).read()
    start = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    if not start or not end:
        raise ValueError(f"{path} has no COMPONENTS section")
    rows = []
    for entry in text[start.end():end.start()].split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = COMPONENT.match(entry + ";")
        if not match:
            raise ValueError(f"unparsed component in {path}: {entry[:80]}")
        name, master, rest = match.groups()
        place = PLACE.search(rest)
        if not place:
            raise ValueError(f"component {name} in {path} is not placed")
        rows.append((name, master, place.group(1), place.group(2), place.group(3), place.group(4)))
    if len(rows) != int(start.group(1)):
        raise ValueError(f"{path} declares {start.group(1)} components and holds {len(rows)}")
    return sorted(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--expect", help="digest file of the release to compare with")
    parser.add_argument("--out", help="write the digests here")
    args = parser.parse_args()

    # Digest the placed instances and the netlist
    try:
        rows = components(args.def_file)
        netlist = open(args.netlist, "rb").read()
    except (OSError, ValueError) as error:
        print(f"base_digest: FAIL {error}")
        return 1
    component_digest = hashlib.sha256("\n".join(" ".join(row) for row in rows).encode()).hexdigest()
    netlist_digest = hashlib.sha256(netlist).hexdigest()
    lines = [f"components {len(rows)} {component_digest}", f"netlist {netlist_digest}"]
    for line in lines:
        print(f"base_digest: {line}")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("# Base-layer digest, written by scripts/checks/base_digest.py\n" + "\n".join(lines) + "\n")

    # Compare with the release
    if args.expect:
        try:
            expected = [line.strip() for line in open(args.expect) if line.strip() and not line.startswith("#")]
        except OSError as error:
            print(f"base_digest: FAIL {error}")
            return 1
        if len(expected) != 2:
            print(f"base_digest: FAIL {args.expect} holds {len(expected)} digests, not 2")
            return 1
        misses = [f"{line} is not the release's {want}" for line, want in zip(lines, expected) if line != want]
        for miss in misses:
            print(f"base_digest: FAIL {miss}")
        if misses:
            return 1
        print(f"base_digest: PASS equal to {args.expect}")
    return 0


sys.exit(main())
