#!/usr/bin/env python3
"""Distance from each die edge to the nearest drawn shape of the layers that matter to a neighbour.

A negative distance is a shape that reaches past the edge.
"""
import argparse
import sys

import klayout.db as db

LAYERS = {
    "NWell": (31, 0),
    "nBuLay": (32, 0),
    "Activ": (1, 0),
    "GatPoly": (5, 0),
    "Metal1": (8, 0),
    "Metal2": (10, 0),
    "Metal3": (30, 0),
    "Metal4": (50, 0),
    "Metal5": (67, 0),
    "TopMetal1": (126, 0),
    "TopMetal2": (134, 0),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--band", type=float, default=10.0, help="depth of the strip looked at, in um")
    parser.add_argument("--macro", action="append", default=[], help="cell whose outline is reported too")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL no cell {args.top} in {args.gds}")
        return 1
    dbu = layout.dbu
    width = int(round(args.width / dbu))
    height = int(round(args.height / dbu))
    band = int(round(args.band / dbu))
    # Each strip reaches as far outside the edge as inside it, so that shapes past the edge count too.
    strips = {
        "west": db.Box(-band, 0, band, height),
        "east": db.Box(width - band, 0, width + band, height),
        "south": db.Box(0, -band, width, band),
        "north": db.Box(0, height - band, width, height + band),
    }

    def distance(edge, box):
        return {"west": box.left, "east": width - box.right, "south": box.bottom, "north": height - box.top}[edge]

    print(f"{'layer':<12}" + "".join(f"{edge:>10}" for edge in strips) + "   (um from the die edge, '-' none within "
          f"{args.band} um of it)")
    for name, (number, datatype) in LAYERS.items():
        index = layout.find_layer(number, datatype)
        row = f"{name:<12}"
        for edge, strip in strips.items():
            if index is None:
                row += f"{'absent':>10}"
                continue
            region = db.Region(top.begin_shapes_rec_touching(index, strip))
            if region.is_empty():
                row += f"{'-':>10}"
            else:
                row += f"{min(distance(edge, polygon.bbox()) for polygon in region.each()) * dbu:>10.2f}"
        print(row)
    for macro in args.macro:
        cell = layout.cell(macro)
        if cell is None:
            print(f"FAIL no cell {macro}")
            return 1
        boxes = [instance.bbox() for instance in top.each_inst() if instance.cell_index == cell.cell_index()]
        if not boxes:
            print(f"FAIL no instance of {macro}")
            return 1
        row = f"{'memories':<12}"
        for edge in strips:
            row += f"{min(distance(edge, box) for box in boxes) * dbu:>10.2f}"
        print(row)
    return 0


if __name__ == "__main__":
    sys.exit(main())
