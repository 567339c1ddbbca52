"""Final GDS with two M2 wires 10 nm apart planted in one window (bad input of drc_unread)

Usage: $PYTHON_EXE planted_m2_gds.py FINAL.gds OUT.gds X Y
X and Y (um) are the lower-left corner of the pair; the deck's M2 spacing rules want 18 nm or more.
"""

import sys

import klayout.db as kdb

source, target, x, y = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
layout = kdb.Layout()
layout.read(source)
top = layout.top_cell()
m2 = layout.layer(20, 0)
top.shapes(m2).insert(kdb.DBox(x, y, x + 1.0, y + 0.036))
top.shapes(m2).insert(kdb.DBox(x, y + 0.046, x + 1.0, y + 0.082))
layout.write(target)
print(f"planted_m2_gds: wrote {target} with M2 wires 10 nm apart at {x} {y} um")
