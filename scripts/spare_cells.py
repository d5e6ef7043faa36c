#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import os
import re
import sys

COMPONENT_OPTIONS = {"EEQMASTER", "SOURCE", "HALO", "ROUTEHALO", "WEIGHT", "REGION", "PROPERTY", "MASKSHIFT"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Unread(Exception):
    pass


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def section(text, name):
    """(declared count, body, offset of the body) of a DEF section."""
    match = re.search(rf"^[ \t]*{name}[ \t]+(\d+)[ \t]*;[ \t]*\n(.*?)^[ \t]*END[ \t]+{name}\b", text, re.M | re.S)
    if not match:
        raise Unread(f"no {name} section")
    return int(match.group(1)), match.group(2), match.start(2)


def statements(text, body, start, name):
    """[(offset, text of a statement without its ';')], each starting with '-'."""
    found = []
    at = 0
    while True:
        end = body.find(";", at)
        if end < 0:
            if body[at:].strip():
                raise Unread(f"line {line_of(text, start + at + len(body[at:]) - len(body[at:].lstrip()))}: "
                             f"{name} text after the last statement: {body[at:].strip().splitlines()[0][:80]!r}")
            return found
        chunk = body[at:end]
        stripped = chunk.lstrip()
        offset = start + at + len(chunk) - len(stripped)
        if not stripped.startswith("-"):
            first = stripped.splitlines()[0][:80] if stripped else ";"
            raise Unread(f"line {line_of(text, offset)}: unparsed line in {name}: {first!r}")
        found.append((offset, stripped))
        at = end + 1


def read_components(text):
    count, body, start = section(text, "COMPONENTS")
    components = {}
    for offset, statement in statements(text, body, start, "COMPONENTS"):
        tokens = statement.split()

        def fail(why):
            raise Unread(f"line {line_of(text, offset)}: unparsed component ({why}): {statement.splitlines()[0][:80]!r}")

        if len(tokens) < 3 or tokens[0] != "-" or tokens[1].startswith("+") or tokens[2].startswith("+"):
            fail("no name and master")
        name, master = tokens[1], tokens[2]
        place = None
        i = 3
        while i < len(tokens):
            if tokens[i] != "+" or i + 1 >= len(tokens):
                fail(f"'{tokens[i]}' where an option was due")
            keyword = tokens[i + 1]
            i += 2
            if keyword in PLACEMENTS:
                if i + 4 >= len(tokens) or tokens[i] != "(" or tokens[i + 3] != ")" or tokens[i + 4] not in ORIENTS:
                    fail(f"bad {keyword} point")
                try:
                    place = (keyword, int(tokens[i + 1]), int(tokens[i + 2]), tokens[i + 4])
                except ValueError:
                    fail(f"bad {keyword} point")
                i += 5
            elif keyword == "UNPLACED":
                pass
            elif keyword in COMPONENT_OPTIONS:
                while i < len(tokens) and tokens[i] != "+":
                    i += 1
            else:
                fail(f"unknown option {keyword}")
        if name in components:
            fail("a second component of that name")
        components[name] = (master, place)
    if len(components) != count:
        raise Unread(f"COMPONENTS declares {count} components and holds {len(components)}")
    return components


def read_nets(text, wanted):
    """{net: [(instance or 'PIN', pin)]} for the nets that touch an instance for which wanted() is true;
    every net is parsed."""
    count, body, start = section(text, "NETS")
    nets = {}
    parsed = 0
    for offset, statement in statements(text, body, start, "NETS"):
        parts = re.split(r"\s\+\s", statement, maxsplit=1)
        head = parts[0].split()

        def fail(why):
            raise Unread(f"line {line_of(text, offset)}: unparsed net ({why}): {statement.splitlines()[0][:80]!r}")

        if len(head) < 2 or head[0] != "-":
            fail("no name")
        name = head[1]
        pins = []
        i = 2
        while i < len(head):
            if head[i] == "MUSTJOIN":
                i += 1
            if i + 3 >= len(head) or head[i] != "(" or head[i + 3] != ")":
                fail(f"'{' '.join(head[i:i + 4])}' where '( instance pin )' was due")
            pins.append((head[i + 1], head[i + 2]))
            i += 4
        if len(parts) > 1:
            tail_offset = len(parts[0])
            for line in statement[tail_offset:].splitlines():
                word = line.strip()
                if word and not (word.startswith("+") or word.startswith("NEW ") or word.startswith("(")):
                    raise Unread(f"line {line_of(text, offset + statement.find(line, tail_offset))}: "
                                 f"unparsed line in net {name}: {word[:80]!r}")
        parsed += 1
        if any(wanted(instance) for instance, _ in pins):
            nets[name] = pins
    if parsed != count:
        raise Unread(f"NETS declares {count} nets and holds {parsed}")
    return nets


def read_lef(paths):
    """{macro: {pin: direction}} of the signal pins (supplies left out)."""
    macros = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Unread(f"can't read LEF {path}: {error.strerror}")
        macro = pin = None
        direction = use = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                macros[macro] = {}
            elif macro and words[0] == "PIN" and len(words) > 1:
                pin, direction, use = words[1], None, "SIGNAL"
            elif macro and pin and words[0] == "DIRECTION" and len(words) > 1:
                direction = words[1].rstrip(";")
            elif macro and pin and words[0] == "USE" and len(words) > 1:
                use = words[1].rstrip(";")
            elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                if use not in ("POWER", "GROUND"):
                    macros[macro][pin] = direction or "INPUT"
                pin = None
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    if not macros:
        raise Unread(f"no MACRO in {', '.join(paths)}")
    return macros


def plan(words, what):
    words = words.split()
    if len(words) % 2 or not words:
        raise SystemExit(f"spare_cells.py: {what} is \"master count ...\", not {' '.join(words)!r}")
    return [master for master, _ in zip(words[::2], words[1::2])]


def main():
    parser = argparse.ArgumentParser(description="list the spare cells of a DEF by kind, name and location, and "
                                     "check that each input is tied and each output open")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--prefix", default="spare_", help="name prefix of the spares (default spare_)")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' pins")
    parser.add_argument("--planned", help="the planned mix, \"master count ...\" (default SPARE_CELLS)")
    parser.add_argument("--tie", help="the tie cell, \"master port\" (default SPARE_TIE)")
    parser.add_argument("--exclude", action="append", default=[], help="spares taken into use, left out of the checks")
    parser.add_argument("--max-shown", type=int, default=10, help="faults shown of each kind")
    options = parser.parse_args()

    planned = plan(options.planned or os.environ.get("SPARE_CELLS", ""), "the plan")
    tie = (options.tie or os.environ.get("SPARE_TIE", "")).split()
    if len(tie) != 2:
        raise SystemExit(f"spare_cells.py: the tie is \"master port\", not {' '.join(tie)!r}")
    planned.append(tie[0])

    try:
        try:
            text = open(options.def_file).read()
        except (OSError, UnicodeDecodeError) as error:
            raise Unread(f"can't read it: {error}")
        units = re.search(r"^[ \t]*UNITS[ \t]+DISTANCE[ \t]+MICRONS[ \t]+(\d+)[ \t]*;", text, re.M)
        if not units:
            raise Unread("no UNITS DISTANCE MICRONS line")
        dbu = int(units.group(1))
        components = read_components(text)
        spares = {name: value for name, value in components.items() if name.startswith(options.prefix)}
        nets = read_nets(text, lambda instance: instance.startswith(options.prefix))
        macros = read_lef(options.lef)
    except Unread as error:
        print(f"spare_cells.py: {options.def_file}: {error}", file=sys.stderr)
        return 2

    # the listing
    for name in sorted(spares):
        master, place = spares[name]
        where = f"{place[1] / dbu:10.3f} {place[2] / dbu:10.3f}  {place[3]}" if place else "  unplaced"
        print(f"{master:20} {name:36} {where}")
    counts = collections.Counter(master for master, _ in spares.values())
    print("spares by kind:")
    for master in sorted(counts):
        print(f"  {master:20} {counts[master]:6}")
    clusters = {match.group(1) for name in spares if (match := re.match(rf"({re.escape(options.prefix)}c\d+_r\d+)_", name))}
    print(f"spares: {len(spares)} cells in {len(clusters)} clusters")

    # the checks
    faults = collections.defaultdict(list)
    if not spares:
        faults["no spare"].append(f"no component is named {options.prefix}*")
    for master in dict.fromkeys(planned):
        if spares and not counts[master]:
            faults["planned kind missing"].append(master)
    pin_net = {(instance, pin): net for net, pins in nets.items() for instance, pin in pins}

    def is_tie(master):
        return master in macros and macros[master] and "INPUT" not in macros[master].values()

    used = [name for name in spares if any(fnmatch.fnmatchcase(name, pattern) for pattern in options.exclude)]
    if used:
        print(f"left out of the checks: {len(used)} spares taken into use")
    for name in sorted(set(spares) - set(used)):
        master, place = spares[name]
        if not place:
            faults["unplaced"].append(name)
        if master not in macros:
            faults["master in no LEF"].append(f"{name} ({master})")
            continue
        for pin, direction in sorted(macros[master].items()):
            net = pin_net.get((name, pin))
            if direction == "INPUT":
                if net is None:
                    faults["input not tied"].append(f"{name}/{pin} is on no net")
                    continue
                drivers = []
                for instance, other in nets[net]:
                    if instance == "PIN":
                        continue
                    other_master = components.get(instance, (None,))[0]
                    if other_master not in macros:
                        faults["master in no LEF"].append(f"{instance} ({other_master}) on {net}")
                    elif macros[other_master].get(other) != "INPUT":
                        drivers.append((instance, other, other_master))
                ties = [driver for driver in drivers if is_tie(driver[2])]
                if len(drivers) != 1 or len(ties) != 1:
                    shown = ", ".join(f"{instance}/{other}" for instance, other, _ in drivers) or "nothing"
                    faults["input not tied"].append(f"{name}/{pin} on {net}, driven by {shown}")
            elif net is not None and not is_tie(master):
                faults["output on a net"].append(f"{name}/{pin} on {net}")
    for net, pins in sorted(nets.items()):
        if any(instance == "PIN" for instance, _ in pins):
            ports = [pin for instance, pin in pins if instance == "PIN"]
            faults["spare net reaches a port"].append(f"{net} reaches {', '.join(ports)}")
        design = [f"{instance}/{pin}" for instance, pin in pins
                  if instance != "PIN" and not instance.startswith(options.prefix)]
        spare_inputs = [1 for instance, pin in pins if instance in spares and instance not in used
                        and macros.get(spares[instance][0], {}).get(pin) == "INPUT"]
        if design and spare_inputs:
            faults["tie net shared with the design"].append(f"{net} also holds {', '.join(design[:3])}")

    if faults:
        for kind, items in faults.items():
            print(f"spare_cells.py: FAIL: {kind}: {len(items)}", file=sys.stderr)
            for item in items[:options.max_shown]:
                print(f"    {item}", file=sys.stderr)
            if len(items) > options.max_shown:
                print(f"    ... and {len(items) - options.max_shown} more", file=sys.stderr)
        return 1
    print(f"spare cells: PASS ({len(spares)} spares, every input tied, no output or port on a spare net)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
