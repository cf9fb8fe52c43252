#!/usr/bin/env python3
import sys

import klayout.db as db

# The layout covers half of the 20 um die that the DEF gives.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("handoff_bad")
top.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 10000, 10000))
layout.write(sys.argv[1])
