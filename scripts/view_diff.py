#!/usr/bin/env python3
"""Differences between two releases' abstracts and Liberty views, for the integration notes."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


class Unread(Exception):
    pass


# abstract

def read_lef(path):
    pins = {}
    obstructions = set()
    pin = None
    layer = None
    inside = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
            pins[pin] = set()
            inside = "pin"
        elif words[0] == "OBS":
            inside = "obs"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if inside is None or layer is None or len(words) < 5:
                raise Unread(f"{path}:{number}: a rectangle outside a pin or OBS")
            shape = (layer, *(float(value) for value in words[1:5]))
            (pins[pin] if inside == "pin" else obstructions).add(shape)
        elif words[0] == "END" and inside == "pin" and words[1:2] == [pin]:
            inside = None
    if not pins or not obstructions:
        raise Unread(f"{path}: no pins or no obstructions")
    return pins, obstructions


def compare_lef(before, after):
    pins_before, obstructions_before = read_lef(before)
    pins_after, obstructions_after = read_lef(after)
    lines = []
    added = sorted(set(pins_after) - set(pins_before))
    removed = sorted(set(pins_before) - set(pins_after))
    moved = sorted(pin for pin in set(pins_before) & set(pins_after) if pins_before[pin] != pins_after[pin])
    lines.append(f"pins: {len(pins_after)}, added {len(added)}, removed {len(removed)}, with other shapes {len(moved)}"
                 + (f" ({' '.join((added + removed + moved)[:8])})" if added or removed or moved else ""))
    changed = obstructions_before ^ obstructions_after
    lines.append(f"obstruction rectangles: {len(obstructions_before)} and {len(obstructions_after)}, "
                 f"{len(changed)} in one only")
    boxes = defaultdict(lambda: [float("inf"), float("inf"), float("-inf"), float("-inf")])
    for layer, left, bottom, right, top in changed:
        box = boxes[layer]
        box[:] = [min(box[0], left), min(box[1], bottom), max(box[2], right), max(box[3], top)]
    for layer in sorted(boxes):
        area = {name: sum((shape[3] - shape[1]) * (shape[4] - shape[2]) for shape in shapes if shape[0] == layer)
                for name, shapes in (("before", obstructions_before), ("after", obstructions_after))}
        left, bottom, right, top = boxes[layer]
        lines.append(f"  {layer}: changes within x {left:.2f} to {right:.2f}, y {bottom:.2f} to {top:.2f} um; "
                     f"area {area['before']:.1f} to {area['after']:.1f} um2")
    return lines


# Liberty

def read_liberty(path):
    text = Path(path).read_text()
    tables = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\("([^"]+)"\)', text)]
    if not starts:
        raise Unread(f"{path}: no pins")
    starts.append((len(text), None))
    for (start, pin), (end, _) in zip(starts, starts[1:]):
        block = text[start:end]
        for arc in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", block, re.S):
            body = arc.group(1)
            related = re.search(r'related_pin : "([^"]+)"', body)
            kind = re.search(r"timing_type : (\w+)", body)
            if not kind:
                raise Unread(f"{path}: an arc of {pin} without timing_type")
            # clock tree arcs have no related pin
            source = related.group(1) if related else "-"
            for table in re.finditer(r"(\w+)\(\w+\)\s*\{[^{}]*?values\((.*?)\);", body, re.S):
                values = [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:e-?\d+)?", table.group(2))]
                tables[(pin, source, kind.group(1), table.group(1))] = values
    if not tables:
        raise Unread(f"{path}: no timing tables")
    return tables


def compare_liberty(before, after, show):
    tables_before = read_liberty(before)
    tables_after = read_liberty(after)
    lines = []
    for name, keys in (("only in the first", set(tables_before) - set(tables_after)),
                       ("only in the second", set(tables_after) - set(tables_before))):
        arcs = sorted({key[:3] for key in keys})
        lines.append(f"arcs {name}: {len(arcs)}" + "".join(f"\n  {pin} {kind} {related}" for pin, related, kind in arcs))
    changes = []
    reshaped = 0
    for key in set(tables_before) & set(tables_after):
        old, new = tables_before[key], tables_after[key]
        if len(old) != len(new):
            reshaped += 1
            continue
        changes.append((max(abs(a - b) for a, b in zip(old, new)), key))
    changes.sort(reverse=True)
    lines.append(f"tables in both: {len(changes) + reshaped}, other axes {reshaped}, "
                 f"changed by more than 5 ps {sum(1 for change, _ in changes if change > 0.005)}, "
                 f"by more than 1 ps {sum(1 for change, _ in changes if change > 0.001)}")
    for change, key in changes[:show]:
        old, new = tables_before[key], tables_after[key]
        middle = len(old) // 2
        lines.append(f"  {change * 1000:7.1f} ps  {key[0]} {key[2]} {key[1]} {key[3]}: "
                     f"middle entry {old[middle]:.3f} to {new[middle]:.3f} ns")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="views folder of the earlier release")
    parser.add_argument("--after", required=True, help="views folder of the later release")
    parser.add_argument("--corners", default="slow typ fast")
    parser.add_argument("--show", type=int, default=8, help="largest table changes to list for each corner")
    arguments = parser.parse_args()
    before, after = Path(arguments.before), Path(arguments.after)
    try:
        lines = [f"abstract: {before}/arborg_qpe.lef against {after}/arborg_qpe.lef"]
        lines += compare_lef(before / "arborg_qpe.lef", after / "arborg_qpe.lef")
        for name in ("arborg_qpe.pins", "arborg_qpe.views.sdc"):
            same = (before / name).read_bytes() == (after / name).read_bytes()
            lines.append(f"{name}: {'identical' if same else 'different'}")
        for corner in arguments.corners.split():
            lines.append(f"Liberty, {corner}:")
            lines += ["  " + line for line in compare_liberty(before / f"arborg_qpe_{corner}.lib",
                                                              after / f"arborg_qpe_{corner}.lib", arguments.show)]
    except (OSError, Unread) as error:
        print(f"view diff: {error}")
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
