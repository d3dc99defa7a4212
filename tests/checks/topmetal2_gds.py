#!/usr/bin/env python3
import sys

import klayout.db as db


def line(cell, layer, left, bottom, right, top):
    cell.shapes(layer).insert(db.DBox(left, bottom, right, top))


layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("topmetal2_bad")
topmetal1 = layout.layer(126, 0)
topmetal2 = layout.layer(134, 0)

# two 6 um lines 3 um apart over 60 um break TM2.bR
line(cell, topmetal2, 0, 0, 60, 6)
line(cell, topmetal2, 0, 9, 60, 15)

# the same gap over 40 um, and a narrow line 6 um from a wide one, do not
line(cell, topmetal2, 0, 40, 40, 46)
line(cell, topmetal2, 0, 49, 40, 55)
line(cell, topmetal2, 100, 0, 160, 6)
line(cell, topmetal2, 100, 12, 160, 13)

# supply straps as the block draws them, and two wide straps 4 um apart over 55 um
line(cell, topmetal1, 12.5, -20, 14.7, 80)
line(cell, topmetal1, 37.5, -20, 39.7, 80)
line(cell, topmetal1, 200, 0, 206, 55)
line(cell, topmetal1, 210, 0, 216, 55)

layout.write(sys.argv[1])
