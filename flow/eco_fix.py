"""Last fixes on the routed database"""

import collections
import os
import sys

import odb


def say(message):
    print(f"eco_fix: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        fail(f"{name} is not set")
    return value


database = odb.dbDatabase.create()
odb.read_db(database, setting("ECO_FIX_IN"))
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()

# Find the V1 shapes in the cells' pins
# Some cells (the scan flip-flops among them) carry V1 cuts in their pin shapes. pdngen places
# the rails' V1 arrays without looking at them, so a rail cut could stand 27 nm from a pin's cut
# where the deck wants 30 nm (V1.S.3).
spacing = round(0.030 * dbu)
bucket = 200
pin_cuts = collections.defaultdict(list)
master_cuts = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if master.getName() not in master_cuts:
        shapes = []
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == "V1":
                        shapes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        master_cuts[master.getName()] = shapes
    if not master_cuts[master.getName()]:
        continue
    transform = inst.getTransform()
    for x0, y0, x1, y1 in master_cuts[master.getName()]:
        corners = []
        for px, py in ((x0, y0), (x1, y1)):
            point = odb.Point(px, py)
            transform.apply(point)
            corners.append((point.x(), point.y()))
        cut = (min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]),
               max(corners[0][0], corners[1][0]), max(corners[0][1], corners[1][1]))
        pin_cuts[(cut[0] // bucket, cut[1] // bucket)].append(cut)
say(f"{sum(len(cuts) for cuts in pin_cuts.values())} V1 cuts in cell pins")


def too_close(cut, side):
    """A pin cut beyond the array's end on this side, diagonally nearer than the spacing"""
    key = (cut[0] // bucket, cut[1] // bucket)
    for dx in (-1, 0, 1):
        for dy in (-1, 0, 1):
            for other in pin_cuts.get((key[0] + dx, key[1] + dy), ()):
                gap_x = other[0] - cut[2] if side > 0 else cut[0] - other[2]
                gap_y = max(0, max(cut[1], other[1]) - min(cut[3], other[3]))
                if gap_x > 0 and gap_y > 0 and gap_x * gap_x + gap_y * gap_y < spacing * spacing:
                    return True
    return False


# Shorten each rail V1 array whose end cut is too near a pin's cut
# Inside an array each cut's M2 runs on past it, which the deck counts as an end-cap. The outer
# edge of an end cut has none, and neither has the edge of a pin's cut, so only end cuts meet
# the 30 nm corner rule. The array loses its end cuts until the new ends are clear.
made = {}


def array_via(template, columns):
    name = f"{template.getName()}_eco_{columns}"
    if name in made:
        return made[name]
    via = block.findVia(name)
    if via is None:
        params = template.getViaParams()
        params.setNumCutCols(columns)
        via = odb.dbVia_create(block, name)
        via.setViaGenerateRule(template.getViaGenerateRule())
        via.setViaParams(params)
    made[name] = via
    return via


removed_cuts = 0
split_arrays = 0
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    for wire in net.getSWires():
        for box in list(wire.getWires()):
            if not box.isVia():
                continue
            via = box.getBlockVia()
            if via is None or via.getBottomLayer().getName() != "M1" or not via.hasParams():
                continue
            params = via.getViaParams()
            if params.getNumCutRows() != 1:
                continue
            x, y = box.getViaXY()
            cuts = sorted((x + shape.xMin(), y + shape.yMin(), x + shape.xMax(), y + shape.yMax())
                          for shape in via.getBoxes() if shape.getTechLayer().getName() == "V1")
            first = 0
            last = len(cuts) - 1
            while first <= last and too_close(cuts[first], -1):
                first += 1
            while last >= first and too_close(cuts[last], 1):
                last -= 1
            if first == 0 and last == len(cuts) - 1:
                continue
            if first > last:
                fail(f"{net_name} V1 array at ({x / dbu:.3f}, {y / dbu:.3f}) has no cut clear of the pins")
            bad = list(range(first)) + list(range(last + 1, len(cuts)))
            odb.dbSBox_destroy(box)
            centre = (cuts[first][0] + cuts[last][2]) // 2
            odb.dbSBox_create(wire, array_via(via, last - first + 1), centre, y, "STRIPE")
            removed_cuts += len(bad)
            split_arrays += 1
            say(f"{net_name} V1 array at ({x / dbu:.3f}, {y / dbu:.3f}): end cuts {bad} of {len(cuts)} removed")
say(f"{removed_cuts} rail V1 cuts removed from {split_arrays} arrays, {len(made)} new via definitions")

# Swap flavours where no wire moves
# The SRAM clock buffers take RVT: with SLVT, the two buffers in a pin channel drew enough to
# lift the drop at the channel's top rows over 3% (run 05), and the SRAMs have timing to spare.
# The route stage gives them RVT before its hold repair, and keeps SLVT where an SRAM would set
# the block's insertion delay (flow/route_post_detail.tcl), so here they keep the flavour that it
# chose, and any other fails.
# The drivers of nets with 100 or more pins take SLVT: one such net in the batch buffer read
# 334 ps of slew at FF against 320 ps (run 05).
swapped = collections.Counter()


def swap(inst, flavour):
    name = inst.getMaster().getName()
    twin = name.rsplit("_", 1)[0] + "_" + flavour
    master = database.findMaster(twin)
    if master is None:
        fail(f"no {twin} for {inst.getName()}")
    if master.getName() != name:
        inst.swapMaster(master)
        swapped[f"{name} to {twin}"] += 1


sram_flavours = collections.Counter()
for inst in block.getInsts():
    if inst.getName().startswith("sram_clock_buffer_"):
        flavour = inst.getMaster().getName().rsplit("_", 1)[1]
        if flavour not in ("R", "SL"):
            fail(f"{inst.getName()} is {inst.getMaster().getName()}, where the route stage gives RVT or SLVT")
        sram_flavours[flavour] += 1
if not sram_flavours:
    fail("no SRAM clock buffer found")
say("SRAM clock buffers as the route stage left them: "
    + ", ".join(f"{count} on {flavour}" for flavour, count in sorted(sram_flavours.items())))
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK") or len(net.getITerms()) < 100:
        continue
    for iterm in net.getITerms():
        if iterm.isOutputSignal() and not iterm.getInst().getMaster().isBlock():
            swap(iterm.getInst(), "SL")
for change, count in sorted(swapped.items()):
    say(f"{count} x {change}")

odb.write_db(database, setting("ECO_FIX_OUT"))
say(f"wrote {setting('ECO_FIX_OUT')}")
