#!/usr/bin/env python3
"""A merged layout that is not whole: a stray second top cell beside hpm_top, which places a drawn
inverter and an empty memory. Written to the path given, for the GDS check's failing case.

usage: two_tops.py GDS
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
metal = layout.layer(19, 0)
top = layout.create_cell("hpm_top")
inverter = layout.create_cell("INVx1_ASAP7_75t_R")
inverter.shapes(metal).insert(db.Box(0, 0, 216, 270))
memory = layout.create_cell("fakeram_256x64")
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(1000, 1000)))
top.insert(db.CellInstArray(memory.cell_index(), db.Trans(5000, 2000)))
stray = layout.create_cell("stray")
stray.shapes(metal).insert(db.Box(0, 0, 100, 100))
layout.write(sys.argv[1])
