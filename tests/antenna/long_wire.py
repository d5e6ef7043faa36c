#!/usr/bin/env python3
"""Write a stream that the strict antenna check must fail: one inverter whose input carries 1 mm of Metal2
and nothing that protects it. With --jumper the 1 mm of Metal2 reaches the input only through a Metal3
bridge, so that the wire joins the gate once Metal3 is made: the kit's deck, which measures each metal on
the net as it stands when that metal is made, passes it, and the cumulative deck must fail it. Run with a
Python that has the klayout module."""
import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("output")
parser.add_argument("--jumper", action="store_true", help="join the wire to the gate through Metal3")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
top = layout.create_cell("antenna_long_wire")
inverter = layout.cell("sg13g2_inv_1")
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
um = lambda value: int(round(value * 1000))
metal2, via1, metal3, via2 = layout.layer(10, 0), layout.layer(19, 0), layout.layer(30, 0), layout.layer(29, 0)
# input pin A of sg13g2_inv_1 lies on Metal1 at (0.31, 1.52) to (0.625, 1.85)
top.shapes(via1).insert(db.Box(um(0.37), um(1.59), um(0.56), um(1.78)))
if arguments.jumper:
    top.shapes(metal2).insert(db.Box(um(0.31), um(1.585), um(0.61), um(1.785)))       # stub over the pin
    top.shapes(via2).insert(db.Box(um(0.37), um(1.59), um(0.56), um(1.78)))
    top.shapes(metal3).insert(db.Box(um(-3.2), um(1.585), um(0.61), um(1.785)))       # bridge
    top.shapes(via2).insert(db.Box(um(-3.1), um(1.59), um(-2.91), um(1.78)))
    top.shapes(metal2).insert(db.Box(um(-1000), um(1.585), um(-2.85), um(1.785)))     # the wire
else:
    top.shapes(metal2).insert(db.Box(um(-1000), um(1.585), um(0.61), um(1.785)))
layout.write(arguments.output)
