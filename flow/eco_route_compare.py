"""Net-by-net comparison of two DEFs around an ECO route"""

import argparse
import re
import sys

from eco_route_def import DefError, ROUTING, connections, read_nets, section, statements

COMPARED = ("VIAS", "SPECIALNETS", "NETS")


def say(message):
    print(f"eco_route_compare: {message}", flush=True)


def remainder(text):
    """The DEF without the compared sections, section by section"""
    for name in COMPARED:
        header, end = section(text, name)
        text = text[:header.start()] + f"{name} ;\n" + text[end:]
    parts = {}
    covered = 0
    for match in re.finditer(r"^(?:([A-Z]+) \d+ ;\n.*?^END \1\n|[^\n]*\n)", text, re.M | re.S):
        key = match.group(1) or match.group(0).split(" ")[0].strip()
        parts[key] = parts.get(key, "") + match.group(0)
        covered += len(match.group(0))
    if covered != len(text):
        raise DefError("the DEF does not end with a full line")
    return parts


def routing(entry):
    match = ROUTING.search(entry)
    return entry[match.start():] if match else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="the DEF before the change")
    parser.add_argument("--after", required=True, help="the DEF after the ECO route")
    parser.add_argument("--allow", required=True, help="the nets of the change, one a line with its reason")
    parser.add_argument("--report", help="write the changed nets here, a line each with the change and reason")
    args = parser.parse_args()

    # Read both DEFs
    try:
        allowed = read_nets(args.allow)
        before_text = open(args.before).read()
        after_text = open(args.after).read()
        before = {name: statements(before_text, name) for name in COMPARED}
        after = {name: statements(after_text, name) for name in COMPARED}
        before_rest = remainder(before_text)
        after_rest = remainder(after_text)
    except (OSError, DefError) as error:
        say(f"FAIL {error}")
        return 1
    faults = []

    # Compare every other section whole
    for key in sorted(set(before_rest) | set(after_rest)):
        if before_rest.get(key) != after_rest.get(key):
            faults.append(f"{key} differs")
    say(f"{len(before_rest)} other statements and sections compared whole")

    # Compare the vias: the route may add some
    added_vias = sorted(set(after["VIAS"]) - set(before["VIAS"]))
    for name, entry in before["VIAS"].items():
        if after["VIAS"].get(name) != entry:
            faults.append(f"via {name} changed or removed")
    say(f"{len(before['VIAS'])} vias kept, {len(added_vias)} added{': ' + ' '.join(added_vias) if added_vias else ''}")

    # Compare the nets one by one
    rows = []
    wired = 0
    for kind in ("SPECIALNETS", "NETS"):
        old, new = before[kind], after[kind]
        same = 0
        for name in sorted(set(old) | set(new)):
            if old.get(name) == new.get(name):
                same += 1
                continue
            if name not in old:
                change = "added"
            elif name not in new:
                change = "removed"
            else:
                parts = []
                if connections(old[name]) != connections(new[name]):
                    parts.append("connections")
                if routing(old[name]) != routing(new[name]):
                    parts.append("wiring")
                change = " and ".join(parts) or "text"
            listed = name in allowed and kind == "NETS"
            rows.append((name, change, allowed[name] if listed else "NOT IN THE CHANGE"))
            if routing(old.get(name, "")) != routing(new.get(name, "")):
                wired += 1
            if not listed:
                faults.append(f"{kind} {name}: {change}")
        say(f"{kind}: {same} of {len(set(old) | set(new))} identical")
    for name, change, reason in rows:
        say(f"  {name}: {change} ({reason})")
    untouched = sorted(set(allowed) - {row[0] for row in rows})
    if untouched:
        say(f"{len(untouched)} nets of the change are as they were: {' '.join(untouched)}")
    if args.report:
        with open(args.report, "w") as handle:
            for row in rows:
                handle.write("\t".join(row) + "\n")

    # Judge
    if faults:
        for fault in faults[:20]:
            say(f"FAIL {fault}")
        say(f"FAIL {len(faults)} differences outside the change, {len(rows)} nets differ")
        return 1
    say(f"PASS {len(rows)} nets differ, all in the change ({wired} with new wiring); every other net, "
        f"the special nets and the other sections are identical")
    return 0


if __name__ == "__main__":
    sys.exit(main())
