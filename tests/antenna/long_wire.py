#!/usr/bin/env python3
"""Write a stream that the strict antenna check must fail: one inverter whose input carries 1 mm of Metal2
and nothing that protects it. Run with a Python that has the klayout module."""
import os
import sys

import klayout.db as db

layout = db.Layout()
layout.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
top = layout.create_cell("antenna_long_wire")
inverter = layout.cell("sg13g2_inv_1")
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
um = lambda value: int(round(value * 1000))
# input pin A of sg13g2_inv_1 lies on Metal1 at (0.31, 1.52) to (0.625, 1.85)
top.shapes(layout.layer(19, 0)).insert(db.Box(um(0.37), um(1.59), um(0.56), um(1.78)))      # Via1
top.shapes(layout.layer(10, 0)).insert(db.Box(um(-1000), um(1.585), um(0.61), um(1.785)))   # Metal2
layout.write(sys.argv[1])
