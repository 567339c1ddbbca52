"""Test block layout"""

import argparse

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("--m8", action="store_true", help="add a wire on M8")
args = parser.parse_args()

layout = kdb.Layout()
layout.dbu = 0.00025
top = layout.create_cell("block")


def put(layer, datatype, left, bottom, right, top_edge, cell=top):
    cell.shapes(layout.layer(layer, datatype)).insert(kdb.DBox(left, bottom, right, top_edge))


def label(layer, name, x, y):
    top.shapes(layout.layer(layer, 2)).insert(kdb.DText(name, x, y))


# Outline
put(235, 0, 0, 0, 10, 6)

# Rails in a cell of their own, placed twice
rails = layout.create_cell("rails")
put(19, 0, 0, 0, 9, 0.018, rails)
put(19, 0, 0, 1.08, 9, 1.098, rails)
for row in (0, 2.16):
    top.insert(kdb.DCellInstArray(rails.cell_index(), kdb.DTrans(0.5, row)))

# Signal wires on M2, M3 and M6
put(20, 0, 1, 3, 8, 3.018)
put(30, 0, 7, 1, 7.024, 5)
put(60, 0, 1, 4.5, 9, 4.532)

# Input on M4 at the left edge
put(40, 0, 0, 2, 3, 2.024)
put(40, 251, 0, 2, 0.084, 2.024)
label(40, "data_in", 0.042, 2.012)

# Output on M5 at the bottom edge
put(50, 0, 6, 0, 6.024, 3)
put(50, 251, 6, 0, 6.024, 0.084)
label(50, "data_out[0]", 6.012, 0.042)

# Ground strap on M7, its pin at the bottom end
put(70, 0, 4, 0, 4.544, 6)
put(70, 251, 4, 0, 4.544, 1.08)
label(70, "VSS", 4.272, 0.54)

# Wire on M8 over the strap
if args.m8:
    put(80, 0, 2, 5, 8, 5.032)

layout.write(args.out)
print(f"block_gds: wrote {args.out}{' with an M8 wire' if args.m8 else ''}")
