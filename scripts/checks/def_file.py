"""DEF and LEF reading for the layout checks"""

import re

ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
PATH_OPTIONS = {"SHAPE", "STYLE", "MASK", "TAPER", "TAPERRULE"}
SECTIONS = {"VIAS", "COMPONENTS", "PINS", "PINPROPERTIES", "SPECIALNETS", "NETS", "BLOCKAGES",
            "REGIONS", "GROUPS", "FILLS", "NONDEFAULTRULES", "STYLES", "SCANCHAINS",
            "PROPERTYDEFINITIONS", "COMPONENTMASKSHIFT", "SLOTS", "BEGINEXT"}


class DefError(Exception):
    pass


def tokens(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if '"' in line:
                parts = re.findall(r'"[^"]*"|[^\s"]+', line)
            else:
                if "#" in line:
                    line = line.split("#", 1)[0]
                parts = line.split()
            for part in parts:
                yield number, part


def statements(path):
    """Yield (section, first line, tokens) for every statement of a DEF file"""
    section = None
    current = []
    first = None
    ended = False
    for number, token in tokens(path):
        if first is None:
            first = number
        current.append(token)
        if section is None and current[0] == "END" and len(current) == 2:
            if current[1] != "DESIGN":
                raise DefError(f"line {first}: END {current[1]} outside a section")
            ended = True
            current, first = [], None
            continue
        if section is not None and current[0] == "END" and len(current) == 2:
            if current[1] != section:
                raise DefError(f"line {first}: END {current[1]} inside {section}")
            section = None
            current, first = [], None
            continue
        if token != ";":
            continue
        if section is None and current[0] in SECTIONS:
            section = current[0]
        else:
            yield section, first, current[:-1]
        current, first = [], None
    if current:
        raise DefError(f"line {first}: statement without an end: {' '.join(current[:8])}")
    if section is not None:
        raise DefError(f"section {section} has no END")
    if not ended:
        raise DefError("no END DESIGN")


def point(items, index, previous):
    """Read '( x y [ext] )' at index; '*' repeats the previous coordinate"""
    if items[index] != "(":
        raise DefError(f"expected '(' at '{' '.join(items[index:index + 4])}'")
    close = items.index(")", index)
    values = items[index + 1:close]
    if len(values) not in (2, 3):
        raise DefError(f"bad point '{' '.join(items[index:close + 1])}'")
    coords = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise DefError("'*' in the first point of a path")
            coords.append(previous[axis])
        else:
            coords.append(int(float(value)))
    return tuple(coords), close + 1


def wiring(items, start, special):
    """Parse routing from items[start:]; return (wires, vias, rects, next index)

    wires: (layer, width or None, shape, [points]); vias: (name, point); rects: (layer, x0, y0, x1, y1)
    """
    wires, vias, rects = [], [], []
    index = start
    while index < len(items):
        word = items[index]
        if word == "NEW" or (word == "+" and index + 1 < len(items) and items[index + 1] in ROUTE_STARTS):
            if word == "+":
                index += 1
                if items[index] == "SHIELD":
                    index += 1
            index += 1
            layer = items[index]
            index += 1
            width = None
            if special:
                width = int(float(items[index]))
                index += 1
            shape = None
            points = []
            previous = None
            while index < len(items):
                word = items[index]
                if word == "+" and items[index + 1] in PATH_OPTIONS:
                    if items[index + 1] == "SHAPE":
                        shape = items[index + 2]
                    index += 2 if items[index + 1] == "TAPER" else 3
                elif word == "MASK":
                    index += 2
                elif word == "TAPER" and not points:
                    # a regular net's wire that leaves its non-default rule: NEW M2 TAPER ( ... )
                    index += 1
                elif word in ("TAPERRULE", "STYLE") and not points:
                    index += 2
                elif word == "(":
                    previous, index = point(items, index, previous)
                    points.append(previous)
                elif word == "RECT":
                    index = items.index(")", index) + 1
                elif word == "VIRTUAL":
                    previous, index = point(items, index + 1, previous)
                elif word == "DO":
                    index += 7
                elif word == "NEW" or word == "+" or word == ";":
                    break
                elif re.match(r"^[A-Za-z_]", word):
                    if previous is None:
                        raise DefError(f"via {word} before any point")
                    vias.append((word, previous))
                    index += 1
                    if index < len(items) and items[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        index += 1
                else:
                    raise DefError(f"unparsed routing token '{word}' near '{' '.join(items[max(start, index - 6):index + 4])}'")
            wires.append((layer, width, shape, points))
            continue
        if word == "+" and items[index + 1] in ("RECT", "POLYGON"):
            kind = items[index + 1]
            layer = items[index + 2]
            index += 3
            if items[index] == "+" and items[index + 1] == "MASK":
                index += 3
            coords = []
            previous = None
            while index < len(items) and items[index] == "(":
                previous, index = point(items, index, previous)
                coords.append(previous)
            if kind == "RECT" and len(coords) != 2:
                raise DefError(f"RECT on {layer} without two corners")
            xs = [c[0] for c in coords]
            ys = [c[1] for c in coords]
            rects.append((layer, min(xs), min(ys), max(xs), max(ys)))
            continue
        if word == "+" and items[index + 1] == "VIA":
            name = items[index + 2]
            index += 3
            if items[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1
            while index < len(items) and items[index] == "(":
                previous, index = point(items, index, None)
                vias.append((name, previous))
            continue
        break
    return wires, vias, rects, index


def net_routing(items, special):
    """All routing of one NETS or SPECIALNETS statement"""
    wires, vias, rects = [], [], []
    index = 0
    while index < len(items):
        if items[index] == "NEW" or (items[index] == "+" and index + 1 < len(items)
                                     and (items[index + 1] in ROUTE_STARTS or items[index + 1] in ("RECT", "POLYGON", "VIA"))):
            more_wires, more_vias, more_rects, index = wiring(items, index, special)
            wires += more_wires
            vias += more_vias
            rects += more_rects
            continue
        index += 1
    return wires, vias, rects


def pin_layers(items):
    """Layers and vias of one PINS statement"""
    layers, vias = [], []
    for index, word in enumerate(items[:-2]):
        if word != "+":
            continue
        if items[index + 1] in ("LAYER", "POLYGON"):
            layers.append(items[index + 2])
        elif items[index + 1] == "VIA":
            vias.append(items[index + 2])
    return layers, vias


def def_via_layers(items):
    """Layers of one VIAS statement"""
    layers = set()
    for index, word in enumerate(items):
        if word == "+" and index + 1 < len(items):
            if items[index + 1] == "LAYERS":
                layers.update(items[index + 2:index + 5])
            elif items[index + 1] in ("RECT", "POLYGON"):
                layers.add(items[index + 2])
    if not layers:
        raise DefError(f"via {items[1]} names no layer")
    return layers


def lef_vias(path):
    """Via name to its layers, from a LEF file"""
    vias = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2 and not line.rstrip().endswith(";"):
                name = words[1]
                vias[name] = set()
            elif name and words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
            elif name and words[0] == "LAYER":
                vias[name].add(words[1].rstrip(";"))
    return vias


def lef_layers(path):
    """Routing layer rules from a technology LEF: direction, width, pitch and spacing table"""
    layers = {}
    with open(path) as handle:
        text = handle.read()
    for block in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.S | re.M):
        name, body = block.group(1), block.group(2)
        body = re.sub(r'PROPERTY\s+\S+\s+".*?"\s*;', "", body, flags=re.S)
        kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", body, re.M)
        if not kind or kind.group(1) != "ROUTING":
            continue
        current = {"direction": None, "width": None, "spacing": None, "table": []}
        direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", body, re.M)
        width = re.search(r"^\s*WIDTH\s+([0-9.]+)\s*;", body, re.M)
        spacing = re.search(r"^\s*SPACING\s+([0-9.]+)\s*;", body, re.M)
        current["direction"] = direction.group(1) if direction else None
        current["width"] = float(width.group(1)) if width else None
        current["spacing"] = float(spacing.group(1)) if spacing else None
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([^;]*);", body, re.S)
        if table:
            words = table.group(1).split()
            lengths = []
            index = 0
            while index < len(words) and words[index] != "WIDTH":
                lengths.append(float(words[index]))
                index += 1
            rows = []
            while index < len(words):
                if words[index] != "WIDTH":
                    raise DefError(f"LEF layer {name}: unparsed spacing table near '{words[index]}'")
                row = [float(value) for value in words[index + 1:index + 2 + len(lengths)]]
                rows.append((row[0], row[1:]))
                index += 2 + len(lengths)
            current["table"] = rows
        layers[name] = current
    return layers


def spacing_to(layer, width):
    """Spacing a minimum wire needs beside a wire of this width, at the longest parallel run"""
    spacing = layer["spacing"] or 0.0
    for row_width, values in layer["table"]:
        if width >= row_width - 1e-9:
            spacing = max(spacing, values[-1])
    return spacing
