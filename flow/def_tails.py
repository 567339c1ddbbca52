"""Wire tails of the final DEF"""

import re
import sys

# A routed wire that ends in a point with extension 0 a few nm past the point before it reads
# differently in OpenROAD and in the GDS writer. The database extends the segment before the
# tail by half a wire width past their shared point, while KLayout takes that point as the
# middle of a path and extends it not at all, so the GDS lacked up to 6 nm of M2 that the
# database holds (4 places in the first layout with the routed hold repair). A tail shorter
# than the narrowest half width (9 nm, M1 to M3) lies inside that extension, so it is dropped
# from the DEF that the GDS is streamed from, and both then hold the same metal.
HALF_WIDTH = 9

POINT = r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)"
TAIL = re.compile(POINT + r"(\s+)\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s+0\s*\)(?=\s*(?:\n\s*NEW\b|\n\s*;|;|\n\s*\+|\s+NEW\b))")


def say(message):
    print(f"def_tails: {message}", flush=True)


def main():
    if len(sys.argv) != 2:
        say("FAIL usage: def_tails.py DEF")
        sys.exit(1)
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        say(f"FAIL {path} has no NETS section")
        sys.exit(1)

    dropped = 0
    kept = 0

    def tail(match):
        nonlocal dropped, kept
        x0, y0, _, x1, y1 = match.groups()
        steps = []
        for before, after in ((x0, x1), (y0, y1)):
            if after == "*":
                steps.append(0)
            elif before == "*":
                steps.append(None)
            else:
                steps.append(abs(int(after) - int(before)))
        if None in steps or sum(steps) >= HALF_WIDTH:
            kept += 1
            return match.group(0)
        dropped += 1
        return f"( {x0} {y0} )"

    nets = TAIL.sub(tail, text[start:end])
    with open(path, "w") as handle:
        handle.write(text[:start] + nets + text[end:])
    say(f"{dropped} tails shorter than {HALF_WIDTH} dbu dropped, {kept} kept, in {path}")


if __name__ == "__main__":
    main()
