#!/usr/bin/env python3
# Block GDS with one strap on TopMetal2

import sys

import klayout.db as db

# GDS layers of the kit's map: TopMetal1 126/0, TopMetal2 134/0
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("pembina_tde")
top.shapes(layout.layer(126, 0)).insert(db.Box(0, 0, 200000, 2000))
top.shapes(layout.layer(134, 0)).insert(db.Box(0, 10000, 200000, 16000))
layout.write(sys.argv[1])
