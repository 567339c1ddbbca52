"""Layout picture by unit"""

import argparse
import struct
import zlib

import odb

COLOURS = {
    "u_lane0": (70, 110, 200),
    "u_lane1": (60, 160, 90),
    "u_buffer": (220, 140, 40),
    "u_export": (200, 80, 60),
    "u_regs": (150, 90, 170),
    "u_reg_port": (150, 90, 170),
}
OTHER = (120, 120, 120)
MACRO = (170, 170, 170)
MACRO_EDGE = (60, 60, 60)
PIN_SIDE = (200, 60, 60)
SPARE = (230, 0, 200)
CHANGE_WIRE = (210, 0, 0)
CHANGE_CELL = (0, 0, 0)
STRAP = (225, 230, 245)
BACKGROUND = (255, 255, 255)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--spares", action="store_true", help="mark the spare cells and frame their clusters")
    parser.add_argument("--change-nets", help="table of a metal-only change's routed nets, drawn over pale cells")
    parser.add_argument("--change-cells", help="table of the spare cells that the change took, marked and framed")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = args.width / die.dx()
    width = args.width
    height = max(1, int(die.dy() * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour, frame=None):
        x0 = max(0, int((box.xMin() - die.xMin()) * scale))
        x1 = min(width, max(x0 + 1, int((box.xMax() - die.xMin()) * scale)))
        y0 = max(0, int((die.yMax() - box.yMax()) * scale))
        y1 = min(height, max(y0 + 1, int((die.yMax() - box.yMin()) * scale)))
        for y in range(y0, y1):
            for x in range(x0, x1):
                edge = frame and (x in (x0, x1 - 1) or y in (y0, y1 - 1))
                offset = (y * width + x) * 3
                pixels[offset:offset + 3] = bytes(frame if edge else colour)

    # draw the M7 straps faintly
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer().getName() == "M7":
                    fill(wire, STRAP)

    # colour the standard cells by unit
    print("picture: drawing cells")
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"):
            continue
        name = inst.getName()
        colour = OTHER
        for prefix, unit_colour in COLOURS.items():
            if name.startswith(prefix):
                colour = unit_colour
                break
        if args.change_nets:
            colour = tuple(255 - (255 - part) // 4 for part in colour)
        fill(inst.getBBox(), colour)

    # mark the spare cells and frame each cluster
    if args.spares:
        clusters = {}
        for inst in block.getInsts():
            name = inst.getName()
            if not name.startswith("spare_"):
                continue
            fill(inst.getBBox(), SPARE)
            if "_flop_" in name:
                continue
            box = inst.getBBox()
            cluster = name.split("_")[1]
            low_x, low_y, high_x, high_y = clusters.get(cluster, (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            clusters[cluster] = (min(low_x, box.xMin()), min(low_y, box.yMin()), max(high_x, box.xMax()), max(high_y, box.yMax()))
        margin = int(1.0 / scale)
        for low_x, low_y, high_x, high_y in clusters.values():
            box = odb.Rect(low_x - margin, low_y - margin, high_x + margin, high_y + margin)
            for side in (odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMin() + margin),
                         odb.Rect(box.xMin(), box.yMax() - margin, box.xMax(), box.yMax()),
                         odb.Rect(box.xMin(), box.yMin(), box.xMin() + margin, box.yMax()),
                         odb.Rect(box.xMax() - margin, box.yMin(), box.xMax(), box.yMax())):
                fill(side, SPARE)
        print(f"picture: {len(clusters)} spare clusters framed")

    # draw the wires of a metal-only change's nets and mark the spares it took
    if args.change_nets:
        names = [line.split("\t")[0] for line in open(args.change_nets) if line.strip() and not line.startswith("#")]
        shapes = 0
        for name in names:
            net = block.findNet(name) or block.findNet(name.replace("\\", ""))
            if net is None:
                raise SystemExit(f"picture: FAIL no net {name} in {args.odb}")
            wire = net.getWire()
            if wire is None:
                continue
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            piece = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(piece):
                    fill(piece.shape.getBox(), CHANGE_WIRE)
                    shapes += 1
        print(f"picture: {len(names)} nets of the change drawn, {shapes} wire and via shapes")
    if args.change_cells:
        names = [line.split("\t")[0] for line in open(args.change_cells) if line.strip() and not line.startswith("#")]
        margin = int(1.5 / scale)
        for name in names:
            inst = block.findInst(name)
            if inst is None:
                raise SystemExit(f"picture: FAIL no cell {name} in {args.odb}")
            box = inst.getBBox()
            fill(odb.Rect(box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin),
                 CHANGE_CELL)
        print(f"picture: {len(names)} cells of the change marked")

    # draw the SRAMs with their pin side marked
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        fill(box, MACRO, MACRO_EDGE)
        side = odb.Rect(box.xMin(), box.yMin(), box.xMin() + int(0.6 / scale), box.yMax())
        if inst.getOrient() == "MY":
            side = odb.Rect(box.xMax() - int(0.6 / scale), box.yMin(), box.xMax(), box.yMax())
        fill(side, PIN_SIDE)

    write_png(args.png, width, height, pixels)
    print(f"picture: wrote {args.png} ({width} x {height})")


main()
