#!/usr/bin/env python3
"""Write a stream in which chip wires end on the macro's input pins, as a chip top's router may draw them:
the macro's final stream placed at the origin of a top cell, and for each pin named (or, with
--all-inputs, every input pin) a wire of the given length and width on the pin's layer, running straight
out of the macro from the pin's edge and ending over the pin's shape. The pins' shapes come from the
macro's final DEF. Run with a Python that has the klayout module; both antenna decks of
scripts/antenna_strict.py then judge the nets that the wires join."""
import argparse
import re

import klayout.db as db

# GDS layers of the routing metals in the ihp-sg13g2 stream
LAYERS = {"Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0)}

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--gds", required=True, help="the macro's final stream")
parser.add_argument("--def", dest="def_file", required=True, help="the macro's final DEF")
parser.add_argument("--macro", required=True, help="the macro's cell name")
parser.add_argument("--top", required=True, help="name of the top cell to write")
parser.add_argument("--pins", nargs="+", default=[])
parser.add_argument("--all-inputs", action="store_true", help="a wire on every input pin")
parser.add_argument("--length", type=float, default=1000.0, help="wire length in um")
parser.add_argument("--width", type=float, default=0.2, help="wire width in um")
parser.add_argument("--output", required=True, help="the stream to write")
arguments = parser.parse_args()

with open(arguments.def_file) as handle:
    text = handle.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(v) for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)

layout = db.Layout()
layout.read(arguments.gds)
if abs(layout.dbu - 0.001) > 1e-12:
    raise SystemExit(f"chip wires: the stream's unit is {layout.dbu} um, not 0.001")
macro = layout.cell(arguments.macro)
if macro is None:
    raise SystemExit(f"chip wires: no cell {arguments.macro} in {arguments.gds}")
top = layout.create_cell(arguments.top)
top.insert(db.CellInstArray(macro.cell_index(), db.Trans(0, 0)))
# the layout's database unit is 1 nm, as the DEF's
scale = 1000 / units
length = int(round(arguments.length * 1000))
half_width = int(round(arguments.width * 1000 / 2))

pins = list(arguments.pins)
if arguments.all_inputs:
    pins += [name for name in re.findall(r"^\s*- (\S+) \+ NET \S+ \+ DIRECTION INPUT\b", pins_section, re.M)
             if name not in pins]
if not pins:
    raise SystemExit("chip wires: no pin named")
for pin in pins:
    block = re.search(r"^\s*- " + re.escape(pin) + r" \+ NET .*?;\s*$", pins_section, re.M | re.S)
    if not block:
        raise SystemExit(f"chip wires: no pin {pin} in {arguments.def_file}")
    shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:FIXED|PLACED) "
                      r"\( (-?\d+) (-?\d+) \) (\S+) ;", block.group(0))
    if not shape:
        raise SystemExit(f"chip wires: pin {pin} has no placed shape")
    layer, xl, yl, xh, yh, x, y, orientation = shape.groups()
    if orientation != "N" or layer not in LAYERS:
        raise SystemExit(f"chip wires: pin {pin} on {layer}, orientation {orientation}, is not handled")
    box = [int(round((int(x) + int(xl)) * scale)), int(round((int(y) + int(yl)) * scale)),
           int(round((int(x) + int(xh)) * scale)), int(round((int(y) + int(yh)) * scale))]
    centre_x, centre_y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
    left, bottom, right, upper = [int(round(v * scale)) for v in die]
    if box[1] <= bottom:
        wire = db.Box(centre_x - half_width, bottom - length, centre_x + half_width, box[3])
    elif box[3] >= upper:
        wire = db.Box(centre_x - half_width, box[1], centre_x + half_width, upper + length)
    elif box[0] <= left:
        wire = db.Box(left - length, centre_y - half_width, box[2], centre_y + half_width)
    elif box[2] >= right:
        wire = db.Box(box[0], centre_y - half_width, right + length, centre_y + half_width)
    else:
        raise SystemExit(f"chip wires: pin {pin} is on no edge")
    top.shapes(layout.layer(*LAYERS[layer])).insert(wire)
    print(f"chip wires: {arguments.length:g} um of {layer} on pin {pin}, {wire}")
layout.write(arguments.output)
print(f"chip wires: {len(pins)} wires in {arguments.output}")
