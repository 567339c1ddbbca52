"""DEF nets of an ECO route"""

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*-\s+(\S+)", re.M)
ROUTING = re.compile(r"\s\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s")
PATCH = re.compile(r"(?:NEW|ROUTED)\s+(\S+)\s+(?:TAPER\s+|TAPERRULE\s+\S+\s+)?"
                   r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


class DefError(Exception):
    pass


def say(message):
    print(f"eco_route_def: {message}", flush=True)


def read_nets(path):
    """Net names of a change list, one a line with its reason after it"""
    nets = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            name, *reason = line.split(None, 1)
            nets[name] = reason[0].strip() if reason else ""
    if not nets:
        raise DefError(f"{path} lists no nets")
    return nets


def section(text, name):
    """Start and end of a section's body: from its header line to its END line"""
    header = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    if not header:
        raise DefError(f"no {name} section")
    end = re.compile(rf"^END {name}\n", re.M).search(text, header.end())
    if not end:
        raise DefError(f"{name} section has no END")
    return header, end.start()


def statements(text, name):
    """Statements of a section by name, each as its exact text"""
    header, end = section(text, name)
    body = text[header.end():end]
    starts = [match.start() for match in STATEMENT.finditer(body)]
    if body[:starts[0] if starts else len(body)].strip():
        raise DefError(f"unparsed text at the start of {name}")
    found = {}
    for index, start in enumerate(starts):
        stop = starts[index + 1] if index + 1 < len(starts) else len(body)
        entry = body[start:stop]
        if not entry.rstrip().endswith(";"):
            raise DefError(f"{name} statement without an end: {entry[:80]}")
        found[STATEMENT.match(entry).group(1)] = entry
    if len(found) != int(header.group(1)):
        raise DefError(f"{name} declares {header.group(1)} statements and holds {len(found)}")
    return found


def connections(entry):
    """A net statement without its routing"""
    match = ROUTING.search(entry)
    head = entry[:match.start()] if match else entry.rstrip().rstrip(";")
    return " ".join(head.split())


def routing_words(entry):
    """Words of a net's routing, among them the names of the vias that it places"""
    match = ROUTING.search(entry)
    return set(entry[match.start():].split()) if match else set()


def patches(args):
    """Write the patch rectangles of every net outside the change, in absolute coordinates"""
    listed = read_nets(args.nets)
    text = open(args.start).read()
    count = 0
    with open(args.out, "w") as handle:
        for name, entry in statements(text, "NETS").items():
            if name in listed or "RECT" not in entry:
                continue
            found = PATCH.findall(entry)
            if len(found) != entry.count(" RECT "):
                raise DefError(f"net {name} holds a RECT that is not read")
            for layer, x, y, left, bottom, right, top in found:
                x, y = int(x), int(y)
                handle.write(f"{name} {layer} {x + int(left)} {y + int(bottom)} {x + int(right)} {y + int(top)}\n")
                count += 1
    say(f"{count} patches of the held nets in {args.out}")


def splice(args):
    """Put the routed nets of the change into the changed DEF, every other line as it was"""
    listed = read_nets(args.nets)
    text = open(args.start).read()
    routed_text = open(args.routed).read()
    nets = statements(text, "NETS")
    routed = statements(routed_text, "NETS")

    # Check that the nets of the change kept their connections
    for name in listed:
        if name not in nets or name not in routed:
            raise DefError(f"net {name} of the change is not in both DEFs")
        if connections(nets[name]) != connections(routed[name]):
            raise DefError(f"net {name} has other connections in the routed DEF")
        if not ROUTING.search(routed[name]):
            say(f"net {name} has no wires after routing")

    # Add the vias that the new wires use and the changed DEF lacks
    vias = statements(text, "VIAS")
    routed_vias = statements(routed_text, "VIAS")
    added = []
    for name in sorted(set().union(*(routing_words(routed[net]) for net in listed))):
        if name in routed_vias and name not in vias:
            added.append(routed_vias[name])

    # Replace the statements of the changed nets
    header, end = section(text, "NETS")
    body = "".join(routed[name] if name in listed else entry for name, entry in nets.items())
    out = text[:header.end()] + body + text[end:]
    if added:
        via_header, via_end = section(out, "VIAS")
        count = int(via_header.group(1)) + len(added)
        out = (out[:via_header.start()] + f"VIAS {count} ;\n" + out[via_header.end():via_end]
               + "".join(added) + out[via_end:])
    with open(args.out, "w") as handle:
        handle.write(out)
    say(f"{len(listed)} nets spliced into {args.out}, {len(added)} vias added")


def centre_lines(args):
    """Write the centre lines, vias and patches of the change's nets in both DEFs, as boxes in DEF units"""
    listed = read_nets(args.nets)
    point = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)")
    count = 0
    with open(args.out, "w") as handle:
        for path in args.defs:
            nets = statements(open(path).read(), "NETS")
            for name in listed:
                match = ROUTING.search(nets.get(name, ""))
                if not match:
                    continue
                for piece in re.split(r"\bNEW\b", nets[name][match.end():]):
                    previous = None
                    for x, y in point.findall(piece.split("RECT")[0]):
                        x = previous[0] if x == "*" else int(x)
                        y = previous[1] if y == "*" else int(y)
                        if previous:
                            handle.write(f"{min(x, previous[0])} {min(y, previous[1])} "
                                         f"{max(x, previous[0])} {max(y, previous[1])}\n")
                        else:
                            handle.write(f"{x} {y} {x} {y}\n")
                        previous = (x, y)
                        count += 1
                    for found in PATCH.findall("NEW " + piece):
                        x, y, left, bottom, right, top = (int(value) for value in found[1:])
                        handle.write(f"{x + left} {y + bottom} {x + right} {y + top}\n")
                        count += 1
    say(f"{count} boxes of the change's nets in {args.out}")


def tamper(args):
    """Move the first wire point of the first routed net outside the change by one M2 track"""
    listed = read_nets(args.nets)
    text = open(args.start).read()
    header, end = section(text, "NETS")
    for name, entry in statements(text, "NETS").items():
        match = ROUTING.search(entry)
        if name in listed or not match:
            continue
        point = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)").search(entry, match.end())
        moved = entry[:point.start()] + f"( {int(point.group(1))} {int(point.group(2)) + 36}" + entry[point.end():]
        start = text.index(entry, header.end())
        with open(args.out, "w") as handle:
            handle.write(text[:start] + moved + text[start + len(entry):])
        say(f"net {name} has its first point moved by 36 in {args.out}")
        return
    raise DefError("no routed net outside the change")


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)
    mode = modes.add_parser("patches")
    mode.add_argument("--start", required=True)
    mode.add_argument("--nets", required=True)
    mode.add_argument("--out", required=True)
    mode.set_defaults(run=patches)
    mode = modes.add_parser("splice")
    mode.add_argument("--start", required=True)
    mode.add_argument("--routed", required=True)
    mode.add_argument("--nets", required=True)
    mode.add_argument("--out", required=True)
    mode.set_defaults(run=splice)
    mode = modes.add_parser("centre-lines")
    mode.add_argument("--defs", nargs="+", required=True)
    mode.add_argument("--nets", required=True)
    mode.add_argument("--out", required=True)
    mode.set_defaults(run=centre_lines)
    mode = modes.add_parser("tamper")
    mode.add_argument("--start", required=True)
    mode.add_argument("--nets", required=True)
    mode.add_argument("--out", required=True)
    mode.set_defaults(run=tamper)
    args = parser.parse_args()
    try:
        args.run(args)
    except (OSError, DefError) as error:
        say(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
