#!/usr/bin/env python3
"""Lists the runs of sites in a routed DEF that hold only fill cells and lie under no wire of the layers
through which cell pins are reached, so that a cell placed there has its pins clear of every held wire."""
import argparse
import re
import sys

from def_held_nets import Unread, decode, entry_name, layer_widths, rule_widths, section, split_entries

FILL = re.compile(r"^sg13g2_fill_(\d+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--layers", default="Metal1 Metal2", help="metal layers whose wires shut a site")
    parser.add_argument("--vias", default="Via1 Via2", help="via names, by start, whose pads shut a site")
    parser.add_argument("--via-half", type=int, default=250, help="half size of a via pad, in database units")
    parser.add_argument("--clearance", type=int, default=200, help="kept beside each wire, in database units")
    options = parser.parse_args()

    try:
        text = open(options.def_file).read()
        widths, extensions = layer_widths(options.tech_lef)
        rules = rule_widths(text)
        rows = {}
        for name, site, x, y, orient, count, step in re.findall(
                r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
            rows[int(y)] = (int(x), orient, int(count), int(step))
        if not rows:
            raise Unread("no rows")
        heights = sorted(rows)
        height = min(b - a for a, b in zip(heights, heights[1:]))
        free = {y: bytearray(count) for y, (x, orient, count, step) in rows.items()}

        components = section(text, "COMPONENTS")
        for entry in split_entries(components.group(2), int(components.group(1)), "COMPONENTS"):
            match = re.match(r"^\s*- (\S+) (\S+) .*?\+ PLACED \( (-?\d+) (-?\d+) \)", entry, re.S)
            if not match or not FILL.match(match.group(2)):
                continue
            x, y = int(match.group(3)), int(match.group(4))
            if y not in rows:
                raise Unread(f"fill cell {match.group(1)} lies in no row")
            origin, _, count, step = rows[y]
            first = (x - origin) // step
            for site in range(first, first + int(FILL.match(match.group(2)).group(1))):
                free[y][site] = 1

        def shut(x1, y1, x2, y2):
            x1 -= options.clearance
            x2 += options.clearance
            for y in heights:
                if y >= y2 or y + height <= y1:
                    continue
                origin, _, count, step = rows[y]
                first = max(0, (x1 - origin) // step)
                last = min(count - 1, (x2 - origin - 1) // step)
                for site in range(first, last + 1):
                    free[y][site] = 0

        layers = set(options.layers.split())
        vias = tuple(options.vias.split())
        nets = section(text, "NETS")
        for entry in split_entries(nets.group(2), int(nets.group(1)), "NETS"):
            _, paths = decode(entry, widths, extensions, rules)
            for layer, width, items, patches in paths or []:
                points = [item for item in items if isinstance(item, tuple)]
                if layer in layers:
                    for (xa, ya, ea), (xb, yb, eb) in zip(points, points[1:]):
                        half = width // 2
                        if ya == yb:
                            shut(min(xa, xb) - ea, ya - half, max(xa, xb) + eb, ya + half)
                        else:
                            shut(xa - half, min(ya, yb) - ea, xa + half, max(ya, yb) + eb)
                    for x1, y1, x2, y2 in patches:
                        shut(x1, y1, x2, y2)
                x = y = None
                for item in items:
                    if isinstance(item, tuple):
                        x, y = item[0], item[1]
                    elif item.startswith(vias):
                        shut(x - options.via_half, y - options.via_half, x + options.via_half, y + options.via_half)
    except (Unread, OSError) as error:
        print(f"free sites: {error}")
        return 1

    runs = 0
    with open(options.output, "w") as out:
        for y in heights:
            origin, orient, count, step = rows[y]
            site = 0
            while site < count:
                if not free[y][site]:
                    site += 1
                    continue
                end = site
                while end < count and free[y][end]:
                    end += 1
                out.write(f"{origin + site * step} {origin + end * step} {y} {orient}\n")
                runs += 1
                site = end
    print(f"free sites: {runs} runs, {sum(sum(row) for row in free.values())} sites")
    return 0


if __name__ == "__main__":
    sys.exit(main())
