#!/usr/bin/env python3
"""Feed points at the crossings of the layout's supply straps with the chip's, for sign-off's IR check."""
import argparse
import re
import sys

BEGIN = "# feed points, written by scripts/ir_sources.py"
END = "# end of feed points"


def strap_columns(path, layer):
    columns = {}
    net = None
    inside = False
    scale = None
    die = None
    for line in open(path):
        units = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if units:
            scale = float(units.group(1))
        area = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if area:
            die = [int(value) for value in area.groups()]
        if line.startswith("SPECIALNETS"):
            inside = True
            continue
        if line.startswith("END SPECIALNETS"):
            break
        if not inside:
            continue
        name = re.match(r"\s*- (\S+)", line)
        if name:
            net = name.group(1)
        stripe = re.search(rf"(?:NEW|ROUTED) {layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                           line)
        if stripe:
            width, x1, y1, x2, y2 = map(int, stripe.groups())
            if x1 == x2:
                columns.setdefault(net, set()).add((x1, min(y1, y2), max(y1, y2)))
    if scale is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    return scale, die, columns


def block(args):
    scale, die, columns = strap_columns(args.def_file, args.layer)
    lines = [BEGIN + f" from the layout's {args.layer} straps and the chip's TopMetal2 straps"]
    lines.append(f"# (pitch {args.pitch} um, VDD at {args.vdd_offset} um and VSS at {args.vss_offset} um from the south edge)")
    for net, offset in (("VDD", args.vdd_offset), ("VSS", args.vss_offset)):
        if net not in columns:
            raise ValueError(f"{args.def_file}: no {args.layer} strap on {net}")
        points = []
        rows = []
        y = offset
        while y < die[3] / scale:
            if y > die[1] / scale:
                rows.append(y)
            y += args.pitch
        for x, bottom, top in sorted(columns[net]):
            for y in rows:
                if bottom / scale <= y <= top / scale:
                    points.append(f'["{args.layer}", {x / scale:.2f}, {y:.2f}]')
        if not points:
            raise ValueError(f"no crossing on {net}")
        lines.append(f"sources.{net} = [")
        for start in range(0, len(points), 4):
            lines.append("  " + ", ".join(points[start:start + 4]) + ",")
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="TopMetal1")
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--vdd-offset", type=float, required=True)
    parser.add_argument("--vss-offset", type=float, required=True)
    parser.add_argument("--check", help="sign-off configuration whose block must match")
    args = parser.parse_args()
    text = block(args)
    if not args.check:
        sys.stdout.write(text)
        return 0
    configuration = open(args.check).read()
    start = configuration.find(BEGIN)
    end = configuration.find(END)
    if start < 0 or end < 0:
        print(f"FAIL {args.check}: no block of feed points")
        return 1
    standing = configuration[start:end + len(END)] + "\n"
    if standing != text:
        print(f"FAIL {args.check}: the feed points differ from the layout's crossings; run scripts/ir_sources.py again")
        return 1
    count = text.count('["')
    print(f"ok   {args.check}: {count} feed points at the strap crossings")
    return 0


if __name__ == "__main__":
    sys.exit(main())
