"""A sign-off drc folder whose one window can't be placed (bad input of drc_windows)

Usage: $PYTHON_EXE split_window.py FOLDER
Writes FOLDER/drc/window0.gds, window0.lyrdb and violations.txt. The window's vias cover as
many bins of square 0 as of square 1 of the die's grid, so no square leads.
"""

import os
import sys

import klayout.db as kdb

folder = os.path.join(sys.argv[1], "drc")
os.makedirs(folder, exist_ok=True)
layout = kdb.Layout()
layout.dbu = 0.00025
top = layout.create_cell("correlator")
# The die's outline, as the cut keeps it
top.shapes(layout.layer(235, 5)).insert(kdb.DBox(0.0, 0.0, 278.64, 69.66))
# V1 cuts on a 0.5 um pitch over squares 0 and 1 (x 0 to 19.9 um), rows 0 to 9.9 um
v1 = layout.layer(21, 0)
for column in range(40):
    for row in range(20):
        x, y = 0.1 + 0.5 * column, 0.1 + 0.5 * row
        top.shapes(v1).insert(kdb.DBox(x, y, x + 0.018, y + 0.018))
layout.write(os.path.join(folder, "window0.gds"))
with open(os.path.join(folder, "window0.lyrdb"), "w") as handle:
    handle.write("<?xml version=\"1.0\" encoding=\"utf-8\"?>\n<report-database>\n <items>\n </items>\n</report-database>\n")
open(os.path.join(folder, "violations.txt"), "w").close()
print(f"split_window: wrote {folder}")
