"""Abstract against GDS"""

import argparse
import bisect
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_file  # noqa: E402

METALS = [f"M{index}" for index in range(1, 8)]
ABOVE = ["V7", "M8", "V8", "M9", "V9", "Pad"]
SHOWN = 10

misses = {}


def say(message):
    print(f"abstract_gds: {message}", flush=True)


def miss(rule, message):
    found = misses.setdefault(rule, [])
    found.append(message)
    if len(found) <= SHOWN:
        print(f"abstract_gds: FAIL {message}", flush=True)
    elif len(found) == SHOWN + 1:
        print(f"abstract_gds: further {rule} misses are counted, not shown", flush=True)


def stop(message):
    print(f"abstract_gds: FAIL {message}", flush=True)
    sys.exit(1)


def summary(rule, counts):
    found = misses.get(rule, [])
    verdict = f"FAIL with {len(found)} found" if found else "PASS"
    say(f"{rule}: {verdict}, {counts}")


def kit_layers(lyt):
    """(layer, datatype) by name from the kit's layer map, names as 'M1', 'M1.PIN', 'M1.LABEL'"""
    numbers = {}
    with open(lyt) as handle:
        for entries in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", handle.read(), re.S):
            for entry in re.findall(r"'([^']+)'", entries):
                match = re.match(r"^\s*([A-Za-z0-9_.]+)\s*:\s*(\d+)/(\d+)\s*$", entry)
                if not match:
                    stop(f"unparsed layer map entry '{entry}' in {lyt}")
                numbers[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    needed = [f"M{index}{purpose}" for index in range(1, 10) for purpose in ("", ".PIN", ".LABEL")]
    needed += ["V7", "V8", "V9", "DIEAREA"]
    missing = [name for name in needed if name not in numbers]
    if missing:
        stop(f"layers {', '.join(missing)} are not in the layer map of {lyt}")
    return numbers


def lef_tokens(path):
    for line, token in def_file.tokens(path):
        if token.endswith(";") and token != ";":
            yield line, token[:-1]
            yield line, ";"
        else:
            yield line, token


def read_lef(path):
    """The one macro of an abstract: outline, pins and obstructions in microns"""
    items = list(lef_tokens(path))
    position = 0
    macro = None

    def take():
        nonlocal position
        if position >= len(items):
            stop(f"{path} ends inside a statement")
        position += 1
        return items[position - 1]

    def statement(line, first):
        words = [first]
        while True:
            _, word = take()
            if word == ";":
                return words
            words.append(word)

    def number(word, line):
        try:
            return float(word)
        except ValueError:
            stop(f"{path} line {line}: '{word}' is not a number")

    def shapes(owner, line):
        layer = None
        while True:
            line, word = take()
            if word == "END":
                return
            words = statement(line, word)
            if words[0] == "LAYER":
                layer = words[1]
                owner.setdefault(layer, [])
                macro["layers"].setdefault(layer, line)
            elif words[0] == "RECT":
                values = words[3:] if words[1] == "MASK" else words[1:]
                if layer is None or len(values) != 4:
                    stop(f"{path} line {line}: unparsed '{' '.join(words)}'")
                left, bottom, right, top = (number(value, line) for value in values)
                owner[layer].append((min(left, right), min(bottom, top), max(left, right), max(bottom, top)))
            else:
                stop(f"{path} line {line}: unparsed '{' '.join(words)}', only LAYER and RECT are read")

    while position < len(items):
        line, word = take()
        if word == "MACRO":
            if macro is not None:
                stop(f"{path} line {line}: a second MACRO, the abstract must hold one")
            _, name = take()
            macro = {"name": name, "origin": (0.0, 0.0), "size": None, "foreign": None,
                     "pins": {}, "obs": {}, "layers": {}}
            while True:
                line, word = take()
                if word == "END":
                    _, end = take()
                    if end != name:
                        stop(f"{path} line {line}: END {end} inside MACRO {name}")
                    break
                if word == "PIN":
                    _, pin = take()
                    ports = macro["pins"].setdefault(pin, {})
                    while True:
                        line, word = take()
                        if word == "PORT":
                            shapes(ports, line)
                        elif word == "END":
                            _, end = take()
                            if end != pin:
                                stop(f"{path} line {line}: END {end} inside PIN {pin}")
                            break
                        elif word in ("DIRECTION", "USE", "SHAPE") or word.startswith("ANTENNA"):
                            statement(line, word)
                        else:
                            stop(f"{path} line {line}: unparsed '{word}' in PIN {pin}")
                elif word == "OBS":
                    shapes(macro["obs"], line)
                else:
                    words = statement(line, word)
                    if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                        macro["size"] = (number(words[1], line), number(words[3], line))
                    elif words[0] == "ORIGIN" and len(words) == 3:
                        macro["origin"] = (number(words[1], line), number(words[2], line))
                    elif words[0] == "FOREIGN" and len(words) in (2, 4, 5):
                        offset = (number(words[2], line), number(words[3], line)) if len(words) > 2 else (0.0, 0.0)
                        macro["foreign"] = (words[1], offset)
                    elif words[0] not in ("CLASS", "SYMMETRY", "SITE"):
                        stop(f"{path} line {line}: unparsed '{' '.join(words)}' in MACRO {name}")
        elif word == "UNITS":
            while True:
                line, word = take()
                if word == "END":
                    take()
                    break
                statement(line, word)
        elif word == "END":
            _, end = take()
            if end != "LIBRARY":
                stop(f"{path} line {line}: END {end} outside a macro")
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            statement(line, word)
        else:
            stop(f"{path} line {line}: unparsed '{word}'")
    if macro is None:
        stop(f"{path} holds no MACRO")
    if macro["size"] is None:
        stop(f"{path}: MACRO {macro['name']} has no SIZE")
    return macro


def def_die(path):
    """DIEAREA of a DEF in microns"""
    units = None
    try:
        for section, line, items in def_file.statements(path):
            if section is None and items[0] == "UNITS":
                units = int(items[3])
            elif section is None and items[0] == "DIEAREA":
                if units is None:
                    stop(f"{path} line {line}: DIEAREA before UNITS")
                corners = []
                index = 1
                while index < len(items):
                    corner, index = def_file.point(items, index, None)
                    corners.append(corner)
                if len(corners) != 2:
                    stop(f"{path} line {line}: DIEAREA with {len(corners)} points, not a rectangle")
                (left, bottom), (right, top) = corners
                return tuple(value / units for value in (left, bottom, right, top))
            elif section is not None:
                break
    except def_file.DefError as error:
        stop(f"DEF not read: {error}")
    stop(f"{path} has no DIEAREA ahead of its sections")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology, for the layer map")
    parser.add_argument("--def", dest="def_path", help="DEF of the same layout, for its DIEAREA")
    args = parser.parse_args()

    for path in (args.lef, args.gds, args.lyt, args.def_path):
        if path and not os.path.isfile(path):
            stop(f"missing file {path}")

    import klayout.db as kdb

    numbers = kit_layers(args.lyt)
    say(f"layer map {args.lyt}: " + ", ".join(f"{name} {numbers[name][0]}/{numbers[name][1]}" for name in METALS))

    # Read the abstract
    say(f"reading LEF {args.lef}")
    macro = read_lef(args.lef)
    rectangles = sum(len(boxes) for ports in macro["pins"].values() for boxes in ports.values())
    say(f"macro {macro['name']}: {len(macro['pins'])} pins with {rectangles} rectangles, "
        f"obstructions on {', '.join(macro['obs']) or 'no layer'}")

    # Read the layout
    say(f"reading GDS {args.gds}")
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"GDS has {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu
    say(f"top cell {top.name}, {layout.cells()} cells, database unit {dbu} um")

    def index(name):
        layer, datatype = numbers[name]
        return layout.find_layer(layer, datatype)

    def region(name, flat=True):
        found = index(name)
        if found is None:
            return kdb.Region()
        return kdb.Region(top.begin_shapes_rec(found)) if flat else kdb.Region(top.shapes(found))

    def box(rect):
        return kdb.Box(*(round(value / dbu) for value in rect))

    def microns(item):
        bounds = item.bbox()
        return f"({bounds.left * dbu:g}, {bounds.bottom * dbu:g}, {bounds.right * dbu:g}, {bounds.top * dbu:g})"

    # Outline
    say("rule outline: LEF SIZE and ORIGIN against the GDS die")
    die = region("DIEAREA", flat=False)
    if die.is_empty() and "BOUNDARY" in numbers:
        die = region("BOUNDARY", flat=False)
    if die.is_empty():
        miss("outline", f"GDS top cell {top.name} has no DIEAREA or BOUNDARY shape")
    else:
        gds_die = die.bbox()
        foreign_name, foreign = macro["foreign"] or (macro["name"], (0.0, 0.0))
        if foreign_name != top.name:
            miss("outline", f"LEF FOREIGN {foreign_name} is not the GDS top cell {top.name}")
        # Every LEF shape is compared in GDS coordinates, so an offset of the foreign cell fails here.
        if foreign != (0.0, 0.0):
            miss("outline", f"LEF FOREIGN offset ({foreign[0]:g}, {foreign[1]:g}) is not (0, 0)")
        width, height = macro["size"]
        left, bottom = -macro["origin"][0], -macro["origin"][1]
        lef_die = box((left, bottom, left + width, bottom + height))
        say(f"LEF outline {microns(lef_die)}, GDS die {microns(gds_die)}")
        if lef_die != gds_die:
            miss("outline", f"LEF outline {microns(lef_die)} is not the GDS die {microns(gds_die)}")
        if args.def_path:
            def_area = box(def_die(args.def_path))
            say(f"DEF DIEAREA {microns(def_area)}")
            if def_area != gds_die:
                miss("outline", f"DEF DIEAREA {microns(def_area)} is not the GDS die {microns(gds_die)}")
    summary("outline", f"{macro['size'][0]:g} x {macro['size'][1]:g} um")

    # Pins against labelled GDS metal
    say("rule pins: every LEF pin on GDS metal with its label, every GDS label on a LEF pin")
    labels_total = covered = pin_shapes_total = 0
    pin_layers = sorted({layer for ports in macro["pins"].values() for layer in ports})
    for layer in pin_layers:
        if layer not in METALS and layer not in ABOVE:
            miss("pins", f"LEF pin layer {layer} is no metal of M1 to M7")
    for layer in METALS + ["M8", "M9"]:
        labels = []
        for purpose in (".LABEL", ".PIN", ""):
            found = index(layer + purpose)
            if found is None:
                continue
            for shape in top.shapes(found).each(kdb.Shapes.STexts):
                text = shape.text
                labels.append((text.x, text.y, text.string))
        labels.sort()
        pin_shapes = region(f"{layer}.PIN", flat=False)
        lef_rects = {name: [box(rect) for rect in ports.get(layer, [])] for name, ports in macro["pins"].items()}
        lef_rects = {name: rects for name, rects in lef_rects.items() if rects}
        if not labels and not lef_rects and pin_shapes.is_empty():
            continue
        say(f"{layer}: {len(labels)} labels, {pin_shapes.count()} GDS pin shapes, "
            f"{sum(len(rects) for rects in lef_rects.values())} LEF pin rectangles")

        # Label the merged metal
        metal = (region(layer) + region(f"{layer}.PIN")).merged()
        marks = kdb.Region([kdb.Box(x - 1, y - 1, x + 1, y + 1) for x, y, _ in labels])
        carried = {}
        xs = [label[0] for label in labels]
        for polygon in metal.interacting(marks).each():
            bounds = polygon.bbox()
            names = set()
            for position in range(bisect.bisect_left(xs, bounds.left), bisect.bisect_right(xs, bounds.right)):
                x, y, name = labels[position]
                if bounds.bottom <= y <= bounds.top and polygon.inside(kdb.Point(x, y)):
                    names.add(name)
            if len(names) > 1:
                miss("pins", f"GDS {layer} metal at {microns(polygon)} carries the labels {', '.join(sorted(names))}")
            for name in names:
                carried.setdefault(name, kdb.Region()).insert(polygon)

        for name, rects in sorted(lef_rects.items()):
            if name not in carried:
                miss("pins", f"pin {name} on {layer}: no GDS {layer} metal labelled {name}")
                continue
            for rect in rects:
                if (kdb.Region(rect) - carried[name]).is_empty():
                    covered += 1
                else:
                    miss("pins", f"pin {name} on {layer} at {microns(rect)} is not covered by GDS metal labelled {name}")

        for x, y, name in labels:
            labels_total += 1
            if not any(rect.contains(kdb.Point(x, y)) for rect in lef_rects.get(name, [])):
                miss("pins", f"GDS label {name} on {layer} at ({x * dbu:g}, {y * dbu:g}) is on no LEF pin {name} of {layer}")

        lef_union = kdb.Region()
        for rects in lef_rects.values():
            for rect in rects:
                lef_union.insert(rect)
        for shape in (pin_shapes - lef_union).each():
            miss("pins", f"GDS {layer} pin shape at {microns(shape)} is outside every LEF pin")
        pin_shapes_total += pin_shapes.count()
    summary("pins", f"{len(macro['pins'])} LEF pins, {covered} of {rectangles} rectangles on labelled metal, "
            f"{labels_total} GDS labels, {pin_shapes_total} GDS pin shapes")

    # Obstructions over the other metal
    say("rule obstructions: every GDS shape on M1 to M7 other than a pin shape under the LEF OBS")
    shapes_total = 0
    for layer in METALS:
        metal = region(layer) + region(f"{layer}.PIN")
        obstruction = kdb.Region([box(rect) for rect in macro["obs"].get(layer, [])])
        outside = (metal - region(f"{layer}.PIN", flat=False) - obstruction).merged()
        shapes_total += metal.count()
        say(f"{layer}: {metal.count()} shapes, {len(macro['obs'].get(layer, []))} obstruction rectangles, "
            f"{outside.count()} pieces outside")
        if not outside.is_empty():
            first = next(iter(outside.each()))
            miss("obstructions", f"{layer}: GDS metal outside the LEF obstructions, the first of "
                 f"{outside.count()} pieces at {microns(first)}")
    summary("obstructions", f"{shapes_total} GDS shapes on M1 to M7")

    # Nothing above M7
    say("rule top layer: no shape above M7 in the LEF or the GDS")
    for layer, line in macro["layers"].items():
        if layer in ABOVE:
            miss("top layer", f"LEF has shapes on {layer}, first at line {line}")
    forbidden = {}
    for name, (layer, datatype) in numbers.items():
        if name.split(".")[0] in ABOVE:
            forbidden[layer] = name.split(".")[0]
    gds_above = 0
    for found in layout.layer_indexes():
        info = layout.get_info(found)
        if info.layer not in forbidden:
            continue
        count = 0
        shapes = top.begin_shapes_rec(found)
        while not shapes.at_end():
            count += 1
            shapes.next()
        gds_above += count
        if count:
            miss("top layer", f"GDS has shapes on {forbidden[info.layer]} ({info.layer}/{info.datatype}), {count} in all")
    summary("top layer", f"{len(macro['layers'])} LEF layers, {gds_above} GDS shapes above M7")

    total = sum(len(found) for found in misses.values())
    if total:
        say("FAIL, misses by rule: " + ", ".join(f"{rule} {len(found)}" for rule, found in misses.items()))
        sys.exit(1)
    say("PASS: the abstract matches the GDS")


if __name__ == "__main__":
    main()
