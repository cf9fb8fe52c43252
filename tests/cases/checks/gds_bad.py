#!/usr/bin/env python3
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "checks"))
from gds_finish import layer_numbers  # noqa: E402

# The seal ring misses its east side, and Metal1 has the only fill.
numbers = layer_numbers(sys.argv[1])
chip = db.Layout()
chip.dbu = 0.001
top = chip.create_cell("gds_bad")
side = 1000000
ring = 20000

# RING ON THREE SIDES
for name in ("EdgeSeal.drawing", "Metal1.drawing", "Metal2.drawing"):
    shapes = top.shapes(chip.layer(*numbers[name]))
    shapes.insert(db.Box(0, 0, side, ring))
    shapes.insert(db.Box(0, side - ring, side, side))
    shapes.insert(db.Box(0, 0, ring, side))

# FILL ON METAL1
fill = top.shapes(chip.layer(*numbers["Metal1.filler"]))
for x in range(200000, 800000, 10000):
    for y in range(200000, 800000, 10000):
        fill.insert(db.Box(x, y, x + 5000, y + 5000))

chip.write(sys.argv[2])
