"""Floorplan rules on the placed correlator"""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

import odb

SRAM = "fakeregfile_128x64"
TOP_LAYER = "M7"
UTILIZATION_TOLERANCE = 2.0
ASPECT_TOLERANCE = 0.01

misses = []


def say(message):
    print(f"floorplan_check: {message}", flush=True)


def miss(rule, message):
    misses.append(rule)
    print(f"floorplan_check: FAIL {rule}: {message}", flush=True)


def passed(rule, message):
    print(f"floorplan_check: ok   {rule}: {message}", flush=True)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name):
    if name not in settings or settings[name] == "":
        miss("settings", f"{name} is not set in the flow settings")
        return None
    return settings[name]


def load(path, lefs):
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        if not lefs:
            raise SystemExit("floorplan_check: a DEF needs --lef files")
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        raise SystemExit(f"floorplan_check: no design in {path}")
    return db, block


def outline_setting(settings, name, dbu):
    """A DIE_AREA or CORE_AREA setting as four corners in database units"""
    value = setting(settings, name)
    if value is None:
        return None
    try:
        numbers = [Decimal(word) for word in value.split()]
    except InvalidOperation:
        numbers = []
    if len(numbers) != 4 or not all(number.is_finite() for number in numbers):
        miss("fixed_outline", f"{name} is '{value}', not four numbers")
        return None
    units = [number * dbu for number in numbers]
    if any(unit != unit.to_integral_value() for unit in units):
        miss("fixed_outline", f"{name} {value} is off the database unit of 1/{dbu} um")
        return None
    return tuple(int(unit) for unit in units)


def microns(corners, dbu):
    return " ".join(str(Decimal(corner) / Decimal(dbu)) for corner in corners)


def area(box, dbu):
    return box.dx() * box.dy() / dbu / dbu


def utilization(block, dbu):
    cells = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL"):
            continue
        if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        cells += master.getWidth() * master.getHeight() / dbu / dbu
    return 100.0 * cells / area(block.getCoreArea(), dbu)


def routing_level(tech, name):
    layer = tech.findLayer(name)
    return layer.getRoutingLevel() if layer else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, help="placed .odb, or a .def with --lef")
    parser.add_argument("--floorplan", help=".odb of the floorplan before taps and placement")
    parser.add_argument("--settings", required=True, help="flow settings (config.mk)")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    settings = read_settings(args.settings)
    db, block = load(args.placed, args.lef)
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    say(f"reading {args.placed}")

    # Read the floorplan before taps and placement
    floorplan_block = None
    if args.floorplan:
        _, floorplan_block = load(args.floorplan, args.lef)
        say(f"reading {args.floorplan}")

    # Utilization at the floorplan
    target = setting(settings, "FLOORPLAN_UTILIZATION")
    if floorplan_block is not None:
        value = utilization(floorplan_block, dbu)
        source = "floorplan"
    else:
        value = utilization(block, dbu)
        source = "placed cells"
    if target is not None:
        if abs(value - float(target)) <= UTILIZATION_TOLERANCE:
            passed("utilization", f"{value:.1f}% of the core from the {source}, target {target}%")
        else:
            miss("utilization", f"{value:.1f}% of the core from the {source}, target {target}% +- {UTILIZATION_TOLERANCE}")

    # Outline
    aspect = setting(settings, "FLOORPLAN_ASPECT")
    width = die.dx() / dbu
    height = die.dy() / dbu
    if aspect is not None:
        ratio = width / height
        if abs(ratio - float(aspect)) <= ASPECT_TOLERANCE * float(aspect):
            passed("outline", f"{width:.3f} x {height:.3f} um, {ratio:.3f}:1 with the long edges east-west")
        else:
            miss("outline", f"{width:.3f} x {height:.3f} um is {ratio:.3f}:1, not {aspect}:1 east-west")

    # Compare die and core with the fixed outline, to the database unit
    fixed = {"die": outline_setting(settings, "DIE_AREA", dbu), "core": outline_setting(settings, "CORE_AREA", dbu)}
    designs = [("placed design", block)] + ([("floorplan", floorplan_block)] if floorplan_block is not None else [])
    outline_misses = 0
    for source, design in designs:
        for part, box in (("die", design.getDieArea()), ("core", design.getCoreArea())):
            corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if fixed[part] is not None and corners != fixed[part]:
                miss("fixed_outline", f"the {part} of the {source} is {microns(corners, dbu)} um, fixed at {microns(fixed[part], dbu)} um")
                outline_misses += 1
    if outline_misses == 0 and None not in fixed.values():
        passed("fixed_outline", f"die {microns(fixed['die'], dbu)} um and core {microns(fixed['core'], dbu)} um "
               f"in the {' and the '.join(source for source, _ in designs)}, to 1/{dbu} um")

    # SRAM row
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM]
    srams.sort(key=lambda inst: inst.getBBox().xMin())
    if len(srams) != 20:
        miss("sram_count", f"{len(srams)} instances of {SRAM}, expected 20")
    row_misses = 0
    for inst in srams:
        box = inst.getBBox()
        name = inst.getName()
        if not (box.xMin() >= die.xMin() and box.xMax() <= die.xMax() and box.yMin() >= die.yMin() and box.yMax() <= die.yMax()):
            miss("sram_inside", f"{name} is outside the die")
            row_misses += 1
        if core.yMax() - box.yMax() > 0.2 * dbu or box.yMax() > core.yMax():
            miss("sram_north", f"{name} top at {box.yMax() / dbu:.3f} um, core top at {core.yMax() / dbu:.3f} um")
            row_misses += 1
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            miss("sram_fixed", f"{name} is {inst.getPlacementStatus()}, not fixed")
            row_misses += 1
        if box.xMin() % int(0.001 * dbu) or box.yMin() % int(0.001 * dbu):
            miss("sram_grid", f"{name} is off the manufacturing grid")
            row_misses += 1

    # Order west to east: lane 0, the buffer, lane 1, in facing pairs
    def unit(inst):
        name = inst.getName()
        for pattern, label in ((r"u_lane0/", "lane0"), (r"u_lane1/", "lane1"), (r"u_buffer/", "buffer")):
            if re.search(pattern, name):
                return label
        return "other"

    def index(inst):
        found = re.findall(r"\[(\d+)\\?\]", inst.getName().replace("\\", ""))
        return int(found[0]) if found else -1

    order = [unit(inst) for inst in srams]
    expected = ["lane0"] * 8 + ["buffer"] * 4 + ["lane1"] * 8
    if order != expected:
        miss("sram_order", f"west to east the row holds {order}, expected lane 0, buffer, lane 1")
        row_misses += 1
    lane0 = [index(inst) for inst in srams if unit(inst) == "lane0"]
    lane1 = [index(inst) for inst in srams if unit(inst) == "lane1"]
    buffer = [index(inst) for inst in srams if unit(inst) == "buffer"]
    if lane0 != sorted(lane0) or lane1 != sorted(lane1, reverse=True) or buffer != sorted(buffer):
        miss("sram_order", f"ways west to east: lane 0 {lane0}, buffer {buffer}, lane 1 {lane1}")
        row_misses += 1
    for position, inst in enumerate(srams):
        wanted = "MY" if position % 2 == 0 else "R0"
        if inst.getOrient() != wanted:
            miss("sram_orientation", f"{inst.getName()} is {inst.getOrient()}, expected {wanted} in its facing pair")
            row_misses += 1
    channel = float(setting(settings, "SRAM_CHANNEL") or "nan")
    gap = float(setting(settings, "SRAM_GAP") or "nan")
    strip = float(setting(settings, "WEST_STRIP") or "nan")
    for position in range(len(srams) - 1):
        space = (srams[position + 1].getBBox().xMin() - srams[position].getBBox().xMax()) / dbu
        wanted = channel if position % 2 == 0 else gap
        if abs(space - wanted) > 0.5:
            miss("sram_spacing", f"{space:.3f} um between {srams[position].getName()} and {srams[position + 1].getName()}, expected {wanted}")
            row_misses += 1
    # Leave the west strip free of SRAMs
    if srams and not (srams[0].getBBox().xMin() - core.xMin()) / dbu >= strip - 0.5:
        miss("west_strip", f"the row starts {(srams[0].getBBox().xMin() - core.xMin()) / dbu:.3f} um from the core edge, the strip is {strip} um")
        row_misses += 1

    # Mirror lane 1 about the centre of the shared column
    if len(srams) == 20:
        centre = (srams[0].getBBox().xMin() + srams[19].getBBox().xMax()) / 2.0
        for position in range(10):
            west = srams[position].getBBox()
            east = srams[19 - position].getBBox()
            skew = abs((centre - west.xMax()) - (east.xMin() - centre)) / dbu
            if skew > 0.1 or index(srams[position]) != index(srams[19 - position]) and position < 8:
                miss("sram_mirror", f"{srams[position].getName()} and {srams[19 - position].getName()} are not mirror images ({skew:.3f} um)")
                row_misses += 1
    if row_misses == 0 and srams:
        passed("sram_row", f"{len(srams)} SRAMs in one north row, facing pairs MY/R0, lane 1 mirrors lane 0")

    # Keep-outs: no row within the halo of an SRAM, a soft blockage in each pin channel
    halo_x = setting(settings, "MACRO_ROWS_HALO_X")
    halo_y = setting(settings, "MACRO_ROWS_HALO_Y")
    if halo_x is not None and halo_y is not None:
        halo_x = int(float(halo_x) * dbu * 0.99)
        halo_y = int(float(halo_y) * dbu * 0.99)
        keepout_misses = 0
        for inst in srams:
            box = inst.getBBox()
            for row in block.getRows():
                rbox = row.getBBox()
                if (rbox.xMin() < box.xMax() + halo_x and rbox.xMax() > box.xMin() - halo_x and
                        rbox.yMin() < box.yMax() + halo_y and rbox.yMax() > box.yMin() - halo_y):
                    miss("keepout_rows", f"row {row.getName()} enters the halo of {inst.getName()}")
                    keepout_misses += 1
                    break
        soft = [b.getBBox() for b in block.getBlockages() if b.isSoft()]
        channels = 0
        for position in range(0, len(srams) - 1, 2):
            west = srams[position].getBBox()
            east = srams[position + 1].getBBox()
            if any(b.xMin() <= west.xMax() and b.xMax() >= east.xMin() for b in soft):
                channels += 1
            else:
                miss("keepout_channels", f"no soft blockage between {srams[position].getName()} and {srams[position + 1].getName()}")
                keepout_misses += 1
        if keepout_misses == 0 and srams:
            passed("keepouts", f"rows clear of every SRAM halo, {channels} pin channels kept soft")

    # Pins by edge and layer
    spans = {}
    for label in ("lane0", "lane1"):
        boxes = [inst.getBBox() for inst in srams if unit(inst) == label]
        if boxes:
            spans[label] = (min(b.xMin() for b in boxes), max(b.xMax() for b in boxes))
    top_level = routing_level(tech, TOP_LAYER)
    pin_misses = 0
    pins = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        kind = bterm.getSigType()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                level = layer.getRoutingLevel()
                edges = []
                if box.yMax() == die.yMax():
                    edges.append("north")
                if box.yMin() == die.yMin():
                    edges.append("south")
                if box.xMin() == die.xMin():
                    edges.append("west")
                if box.xMax() == die.xMax():
                    edges.append("east")
                middle = (box.xMin() + box.xMax()) / 2
                if level == 0 or level > top_level:
                    problem = f"on {layer.getName()}, above {TOP_LAYER}"
                elif kind in ("POWER", "GROUND"):
                    problem = None if layer.getName() == "M7" and set(edges) & {"north", "south"} else \
                        f"on {layer.getName()} at {edges or 'no edge'}, expected the M7 strap ends at the north and south edges"
                elif name.startswith("postcard"):
                    lane = "lane" + name[len("postcard")]
                    span = spans.get(lane)
                    if edges != ["north"] or layer.getName() not in ("M5", "M7"):
                        problem = f"on {layer.getName()} at {edges or 'no edge'}, expected M5 or M7 on the north edge"
                    elif span is None or not span[0] <= middle <= span[1]:
                        problem = f"at x {middle / dbu:.3f} um, outside {lane}'s SRAMs"
                    else:
                        problem = None
                elif name.startswith("export_"):
                    low = die.xMin() + 0.2 * die.dx()
                    high = die.xMin() + 0.8 * die.dx()
                    if edges != ["south"] or layer.getName() not in ("M5", "M7"):
                        problem = f"on {layer.getName()} at {edges or 'no edge'}, expected M5 or M7 on the south edge"
                    elif not low <= middle <= high:
                        problem = f"at x {middle / dbu:.3f} um, outside the middle 60% of the south edge"
                    else:
                        problem = None
                elif re.match(r"(clk|rst_n|reg_|scan_)", name):
                    if edges != ["west"] or layer.getName() not in ("M4", "M6"):
                        problem = f"on {layer.getName()} at {edges or 'no edge'}, expected M4 or M6 on the west edge"
                    else:
                        problem = None
                else:
                    problem = "has no stated edge"
                pins += 1
                if problem:
                    miss("pins", f"{name} {problem}")
                    pin_misses += 1
        if not list(bterm.getBPins()):
            miss("pins", f"{name} has no pin shape")
            pin_misses += 1
    if pin_misses == 0:
        passed("pins", f"{pins} pin shapes on their edges and layers, none above {TOP_LAYER}")

    # Routing layers
    low = setting(settings, "MIN_ROUTING_LAYER")
    high = setting(settings, "MAX_ROUTING_LAYER")
    if low is not None and high is not None:
        if (low, high) == ("M2", TOP_LAYER):
            passed("routing_layers", f"signals route on {low} to {high}")
        else:
            miss("routing_layers", f"signals route on {low} to {high}, expected M2 to {TOP_LAYER}")

    # Nothing above M7
    above = [layer.getName() for layer in tech.getLayers()
             if layer.getType() in ("ROUTING", "CUT") and layer_order(tech, layer) > layer_order(tech, tech.findLayer(TOP_LAYER))]
    if above:
        miss("stack", f"the technology has layers above {TOP_LAYER}: {', '.join(above)}")
    shapes = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    layers = [layer for layer in via_layers(box)]
                else:
                    layers = [box.getTechLayer()]
                for layer in layers:
                    if layer_order(tech, layer) > layer_order(tech, tech.findLayer(TOP_LAYER)):
                        shapes += 1
        wire = net.getWire()
        if wire is not None:
            for layer_name in wire_layers(wire):
                if layer_order(tech, tech.findLayer(layer_name)) > layer_order(tech, tech.findLayer(TOP_LAYER)):
                    shapes += 1
    if shapes:
        miss("stack", f"{shapes} wire or via shapes above {TOP_LAYER}")
    if not above and not shapes:
        passed("stack", f"no layer, wire or via above {TOP_LAYER}")

    if misses:
        say(f"{len(misses)} misses ({', '.join(sorted(set(misses)))})")
        sys.exit(1)
    say("every floorplan rule holds")


def layer_order(tech, layer):
    return [item.getName() for item in tech.getLayers()].index(layer.getName())


def via_layers(box):
    via = box.getTechVia() or box.getBlockVia()
    if via is None:
        return []
    return [via.getTopLayer(), via.getBottomLayer()]


def wire_layers(wire):
    """Routing and via layers of a net's wire, by its decoder"""
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT):
            layers.add(decoder.getLayer().getName())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            layers.update((via.getTopLayer().getName(), via.getBottomLayer().getName()))
        elif opcode == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
            layers.update((via.getTopLayer().getName(), via.getBottomLayer().getName()))
    return layers


if __name__ == "__main__":
    main()
