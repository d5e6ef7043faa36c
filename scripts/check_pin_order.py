#!/usr/bin/env python3
import argparse
import re
import sys

# west pin prefix to the east pin prefix that meets it in the next copy
PARTNERS = {"load_in_": "load_out_", "result_out_": "result_in_"}
LINE = re.compile(r"^(west|east|south|north) (\d+\.\d+) (\S+) (\S+) (input|output|inout)$")


def main():
    parser = argparse.ArgumentParser(description="chain pins of abutted copies meet, by the pin-order file")
    parser.add_argument("pins")
    parser.add_argument("--links", type=int, required=True, help="chain nets between two neighbours")
    arguments = parser.parse_args()

    edges = {"west": {}, "east": {}}
    try:
        with open(arguments.pins) as handle:
            for number, line in enumerate(handle, 1):
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                match = LINE.match(line)
                if not match:
                    print(f"pin order: FAIL: {arguments.pins}:{number}: unparsed line '{line}'")
                    return 1
                edge, offset, name, layer, direction = match.groups()
                if edge in edges:
                    edges[edge][name] = (offset, layer, direction)
    except OSError as error:
        print(f"pin order: FAIL: {error}")
        return 1

    faults = []
    links = 0
    for west_name, west in sorted(edges["west"].items()):
        prefix = next((prefix for prefix in PARTNERS if west_name.startswith(prefix)), None)
        if prefix is None:
            continue
        east_name = PARTNERS[prefix] + west_name[len(prefix):]
        east = edges["east"].get(east_name)
        if east is None:
            faults.append(f"{west_name} has no {east_name} on the east edge")
        elif east[:2] != west[:2] or {east[2], west[2]} != {"input", "output"}:
            faults.append(f"{west_name} {' '.join(west)} does not meet {east_name} {' '.join(east)}")
        else:
            links += 1
    east_chain = [name for name in edges["east"] if any(name.startswith(prefix) for prefix in PARTNERS.values())]
    if len(east_chain) != links:
        faults.append(f"{len(east_chain)} chain pins on the east edge, {links} met from the west")
    unmatched = sorted(set(edges["east"]) - set(east_chain))
    if unmatched:
        faults.append(f"east pins outside the chains: {' '.join(unmatched[:5])}")
    for fault in faults[:10]:
        print(f"  {fault}")
    if faults or links != arguments.links:
        print(f"pin order: FAIL: {links} chain pins meet their neighbour's, {arguments.links} expected, "
              f"{len(faults)} faults")
        return 1
    print(f"pin order: PASS: {links} chain pins of {arguments.pins} meet their neighbour's at the same offset and layer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
