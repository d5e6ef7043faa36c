#!/usr/bin/env python3
"""Counts what a layout ECO changed, from the DEF before it and the DEF after it."""
import argparse
import re
import sys

FILL = re.compile(r"^sg13g2_fill_\d+$")


class Unparsed(Exception):
    pass


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.M | re.S)
        if not match:
            raise Unparsed(f"{path}: no {name} section")
        found[name] = (int(match.group(1)), match.group(2))
    die = re.search(r"^DIEAREA (.*) ;$", text, re.M)
    if not die:
        raise Unparsed(f"{path}: no DIEAREA")
    found["DIEAREA"] = die.group(1)
    return found


def entries(count, body, path, name):
    items = [item.strip() for item in re.split(r"^\s*- ", body, flags=re.M) if item.strip()]
    if len(items) != count:
        raise Unparsed(f"{path}: {name} declares {count} entries and holds {len(items)}")
    return items


def components(count, body, path):
    found = {}
    for item in entries(count, body, path, "COMPONENTS"):
        match = re.match(r"^(\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item, re.S)
        if not match:
            raise Unparsed(f"{path}: component not read: {item[:80]}")
        found[match.group(1)] = (match.group(2), int(match.group(4)), int(match.group(5)), match.group(6))
    return found


def nets(count, body, path):
    found = {}
    for item in entries(count, body, path, "NETS"):
        item = item.rstrip(";").strip()
        name, _, rest = item.partition(" ")
        head, plus, routing = rest.partition("+ ROUTED")
        pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head.split("+ USE")[0])))
        found[name] = (pins, " ".join(routing.split()) if plus else "")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--list", type=int, default=40, help="names listed for each kind of change")
    options = parser.parse_args()

    try:
        before = sections(options.before)
        after = sections(options.after)
        cells_before = components(*before["COMPONENTS"], options.before)
        cells_after = components(*after["COMPONENTS"], options.after)
        nets_before = nets(*before["NETS"], options.before)
        nets_after = nets(*after["NETS"], options.after)
    except (Unparsed, OSError) as error:
        print(f"eco changes: {error}")
        return 1

    def is_fill(cells, name):
        return bool(FILL.match(cells[name][0]))

    added = sorted(name for name in cells_after if name not in cells_before)
    removed = sorted(name for name in cells_before if name not in cells_after)
    kept = [name for name in cells_before if name in cells_after]
    resized = sorted(name for name in kept if cells_before[name][0] != cells_after[name][0])
    moved = sorted(name for name in kept if cells_before[name][1:] != cells_after[name][1:])
    rewired = sorted(name for name in nets_after if name in nets_before and nets_before[name][0] != nets_after[name][0])
    rerouted = sorted(name for name in nets_after if name in nets_before and nets_before[name][1] != nets_after[name][1])
    new_nets = sorted(name for name in nets_after if name not in nets_before)
    lost_nets = sorted(name for name in nets_before if name not in nets_after)

    rows = [
        ("cells added", [name for name in added if not is_fill(cells_after, name)]),
        ("fill cells added", [name for name in added if is_fill(cells_after, name)]),
        ("cells removed", [name for name in removed if not is_fill(cells_before, name)]),
        ("fill cells removed", [name for name in removed if is_fill(cells_before, name)]),
        ("cells resized", [name for name in resized if not is_fill(cells_before, name)]),
        ("fill cells resized", [name for name in resized if is_fill(cells_before, name)]),
        ("cells moved", [name for name in moved if not is_fill(cells_before, name)]),
        ("fill cells moved", [name for name in moved if is_fill(cells_before, name)]),
        ("nets added", new_nets),
        ("nets removed", lost_nets),
        ("nets with other pins", rewired),
        ("nets rerouted, pins unchanged", [name for name in rerouted if name not in rewired]),
        ("nets rerouted, all", rerouted),
    ]
    print(f"die: {'unchanged' if before['DIEAREA'] == after['DIEAREA'] else 'changed'}")
    print(f"pins: {'unchanged' if before['PINS'] == after['PINS'] else 'changed'}")
    for label, names in rows:
        shown = " ".join(names[: options.list]) + (" ..." if len(names) > options.list else "")
        print(f"{label}: {len(names)}{': ' + shown if names else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
