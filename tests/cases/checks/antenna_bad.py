#!/usr/bin/env python3
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "checks"))
from gds_finish import layer_numbers  # noqa: E402

# Two NMOS gates of 0.2 um2, each on a 40 um plate. The first has no diode. The second has a
# diode that only Metal3 joins to its Metal2 plate, which the kit's deck credits to the plate.
numbers = layer_numbers(sys.argv[1])
chip = db.Layout()
chip.dbu = 0.001
top = chip.create_cell("antenna_bad")


def draw(name, left, bottom, right, top_edge):
    box = db.DBox(left, bottom, right, top_edge)
    top.shapes(chip.layer(*numbers[f"{name}.drawing"])).insert(box)


def cut(name, x, y, size):
    draw(name, x - size / 2, y - size / 2, x + size / 2, y + size / 2)


# A gate at x with its contact, Metal1 and Via1 up to a Metal2 pad, centred at (x + 0.5, 2.0).
def transistor(x):
    draw("Activ", x, 0.0, x + 1.0, 1.0)
    draw("GatPoly", x + 0.4, -0.3, x + 0.6, 1.3)
    draw("GatPoly", x + 0.25, 1.3, x + 0.75, 1.8)
    cut("Cont", x + 0.5, 1.55, 0.16)
    draw("Metal1", x + 0.25, 1.3, x + 0.75, 2.3)
    cut("Via1", x + 0.5, 2.05, 0.19)
    draw("Metal2", x + 0.25, 1.8, x + 0.75, 2.3)


# PLATE ON METAL3, NO DIODE
transistor(0.0)
cut("Via2", 0.5, 2.05, 0.19)
draw("Metal3", 0.0, 1.8, 40.0, 41.8)

# PLATE ON METAL2, DIODE THROUGH METAL3
transistor(100.0)
draw("Metal2", 100.0, 1.8, 140.0, 41.8)
draw("Activ", 160.0, 0.0, 161.0, 1.0)
cut("Cont", 160.5, 0.5, 0.16)
draw("Metal1", 160.2, 0.2, 160.8, 2.3)
cut("Via1", 160.5, 2.05, 0.19)
draw("Metal2", 160.2, 1.8, 160.8, 2.3)
cut("Via2", 160.5, 2.05, 0.19)
draw("Metal3", 139.0, 1.8, 160.8, 2.3)
cut("Via2", 139.5, 2.05, 0.19)

chip.write(sys.argv[2])
