"""GDS of an ECO route against the release's"""

# Every polygon of the XOR of the two streams must lie within the margin of the change's centre
# lines, vias and patches (eco_route_def.py centre-lines); the margin covers the wires' half
# width and the vias' enclosures.

import sys

import pya


def say(message):
    print(f"eco_route_xor: {message}", flush=True)


def main():
    first = pya.Layout()
    first.read(before)  # noqa: F821 - set by klayout -rd
    second = pya.Layout()
    second.read(after)  # noqa: F821
    if first.dbu != second.dbu:
        say(f"FAIL database units {first.dbu} and {second.dbu} differ")
        return 1
    dbu = first.dbu

    # Read the boxes of the change, each grown by the margin
    # The margin goes on before a box enters the region, which drops boxes of no area: a centre
    # line is one.
    allowed = pya.Region()
    scale = 0.001 / dbu
    grow = round(float(margin) / dbu)  # noqa: F821 - set by klayout -rd
    count = 0
    with open(boxes) as handle:  # noqa: F821
        for line in handle:
            x0, y0, x1, y1 = (round(int(value) * scale) for value in line.split())
            allowed.insert(pya.Box(x0 - grow, y0 - grow, x1 + grow, y1 + grow))
            count += 1
    if count == 0:
        say(f"FAIL no boxes in {boxes}")  # noqa: F821
        return 1
    say(f"{count} boxes of the change, grown by {margin} um")  # noqa: F821

    # XOR each layer and keep what lies outside the change
    layers = {}
    for layout, side in ((first, 0), (second, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index
    total = 0
    outside = 0
    for key in sorted(layers):
        shapes = []
        for layout, index in zip((first, second), layers[key]):
            region = pya.Region()
            if index is not None:
                region = pya.Region(layout.top_cell().begin_shapes_rec(index))
            shapes.append(region)
        difference = shapes[0] ^ shapes[1]
        if difference.is_empty():
            continue
        stray = difference - allowed
        total += difference.count()
        outside += stray.count()
        say(f"layer {key[0]}/{key[1]}: {difference.count()} XOR polygons, {stray.count()} outside the change")
        if not stray.is_empty():
            box = stray.bbox()
            say(f"  outside the change within ({box.left * dbu:.3f} {box.bottom * dbu:.3f}) "
                f"({box.right * dbu:.3f} {box.top * dbu:.3f}) um")

    # Judge
    if outside:
        say(f"FAIL {outside} of {total} XOR polygons lie outside the change's wires")
        return 1
    say(f"PASS {total} XOR polygons on {len(layers)} layers, all within {margin} um of the change's wires")  # noqa: F821
    return 0


sys.exit(main())
