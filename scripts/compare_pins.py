#!/usr/bin/env python3
"""Compare the outline and the pins of two layouts, which must be equal for two grades to share a site.

Reads DIEAREA and the PINS section of each DEF and fails on any difference: a pin missing or added, or a
pin whose direction, use, layer, shape, placement or orientation differ. Net names and the order of the
section do not count.
"""
import argparse
import re
import sys


def read(path):
    die = None
    pins = {}
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^DIEAREA\s+(.*?)\s*;", text, re.M)
    if match:
        die = " ".join(match.group(1).split())
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"compare_pins: no PINS section in {path}")
    count = int(section.group(1))
    for entry in section.group(2).split(";\n"):
        words = " ".join(entry.split())
        if not words:
            continue
        match = re.match(r"^- (\S+) \+ NET \S+ (.*)$", words)
        if not match:
            raise SystemExit(f"compare_pins: unparsed pin in {path}: {words[:80]}")
        pins[match.group(1)] = match.group(2).rstrip(" ;")
    if len(pins) != count:
        raise SystemExit(f"compare_pins: {path} declares {count} pins and holds {len(pins)}")
    if die is None:
        raise SystemExit(f"compare_pins: no DIEAREA in {path}")
    return die, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--layout", required=True)
    args = parser.parse_args()
    die_a, pins_a = read(args.reference)
    die_b, pins_b = read(args.layout)
    faults = []
    if die_a != die_b:
        faults.append(f"outline {die_b}, the reference's {die_a}")
    for name in sorted(set(pins_a) | set(pins_b)):
        if name not in pins_b:
            faults.append(f"pin {name} missing")
        elif name not in pins_a:
            faults.append(f"pin {name} added")
        elif pins_a[name] != pins_b[name]:
            faults.append(f"pin {name}: {pins_b[name]}, the reference's {pins_a[name]}")
    print(f"compare_pins: {args.layout} against {args.reference}: outline {die_b}, {len(pins_b)} pins")
    for fault in faults[:20]:
        print(f"  {fault if len(fault) <= 240 else fault[:240] + ' ...'}")
    if faults:
        print(f"compare_pins: FAIL, {len(faults)} differences")
        return 1
    print("compare_pins: PASS, outline and every pin equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
