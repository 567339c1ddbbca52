"""Held neighbours of the router's violations"""

import argparse
import re
import sys


def say(message):
    print(f"eco_route_neighbours: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the router's DRC report of the change")
    parser.add_argument("--nets", required=True, help="the change's nets, one a line with its reason")
    parser.add_argument("--out", required=True, help="the nets with the released neighbours added")
    args = parser.parse_args()

    # Read the nets of the change
    try:
        with open(args.nets) as handle:
            lines = [line for line in handle.read().splitlines() if line.strip()]
    except OSError as error:
        fail(f"cannot read {args.nets}: {error.strerror}")
    listed = {line.split("\t")[0] for line in lines}

    # Read each violation: its type, its sources and its box
    try:
        with open(args.report) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {args.report}: {error.strerror}")
    violations = re.findall(r"violation type: (.+)\n\s*srcs: (.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - "
                            r"\(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", text)
    stated = len(re.findall(r"^violation type:", text, re.M))
    if stated == 0:
        fail(f"{args.report} lists no violation")
    if len(violations) != stated:
        fail(f"{args.report}: {stated} violations, {len(violations)} of them read")

    # Release the held signal nets that share a violation with a net of the change
    added = {}
    for kind, sources, x0, y0, x1, y1, layer in violations:
        nets = re.findall(r"net:(\S+)", sources)
        ours = [net for net in nets if net in listed]
        held = [net for net in nets if net not in listed]
        if not ours:
            fail(f"{kind} at ({x0}, {y0}) on {layer} touches no net of the change: {sources}")
        supplies = [net for net in held if net in ("VDD", "VSS")]
        if supplies or not held:
            fail(f"{kind} at ({x0}, {y0}) on {layer} between {', '.join(nets)} leaves no held signal net to release")
        for net in held:
            reason = f"held neighbour of {ours[0]} in a {kind.lower()} violation at ({x0}, {y0}) on {layer}"
            added.setdefault(net, reason)

    with open(args.out, "w") as handle:
        for line in lines:
            handle.write(line + "\n")
        for net, reason in added.items():
            handle.write(f"{net}\t{reason}\n")
            say(f"{net}: {reason}")
    say(f"{len(violations)} violations, {len(added)} held nets released, {len(lines) + len(added)} nets in {args.out}")


if __name__ == "__main__":
    main()
