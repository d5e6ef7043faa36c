#!/usr/bin/env python3
"""Holds the wires of a routed DEF while an ECO routes its changed nets.

hold: every routed net but the named ones becomes a special net with the same shapes, which the detailed
router keeps as it is. splice: the named nets' wiring from the routed copy goes into the DEF they were
taken from, whose other nets keep their own wiring text.
"""
import argparse
import re
import sys

ENTRY = re.compile(r"^    - (\S+)", re.M)
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


class Unread(Exception):
    pass


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        raise Unread(f"no {name} section")
    return match


def split_entries(body, count, name):
    starts = [match.start() for match in ENTRY.finditer(body)]
    entries = [body[start:end] for start, end in zip(starts, starts[1:] + [len(body)])]
    if len(entries) != count:
        raise Unread(f"{name} declares {count} entries and holds {len(entries)}")
    return entries


def entry_name(entry):
    return ENTRY.match(entry).group(1)


def layer_widths(lef_path):
    widths = {}
    extensions = {}
    layer = None
    routing = False
    for line in open(lef_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer, routing = words[1], False
        elif layer and words[0] == "END" and words[1:] == [layer]:
            layer = None
        elif layer and words[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif layer and routing and words[0] == "WIDTH" and len(words) == 3 and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif layer and routing and words[0] == "WIREEXTENSION":
            extensions[layer] = round(float(words[1]) * 1000)
    if not widths:
        raise Unread(f"{lef_path}: no routing layer widths")
    return widths, extensions


def rule_widths(text):
    rules = {}
    match = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if match:
        for rule in re.split(r"^\s*- ", match.group(1), flags=re.M)[1:]:
            name = rule.split()[0]
            rules[name] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", rule)}
    return rules


# The wiring of one net, path by path: its layer, width and end extension (from the net's rule or the
# layer's default), its points and vias in order, and its patches as rectangles.
def decode(entry, widths, extensions, rules):
    body = entry.strip().rstrip(";").strip()
    head, routed, routing = body.partition("+ ROUTED")
    if not routed:
        return head, None
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    rule = rules[rule.group(1)] if rule else {}
    paths = []
    for part in re.split(r"\bNEW\b", routing):
        tokens = re.findall(r"\([^)]*\)|\S+", part)
        if not tokens:
            raise Unread(f"empty path in net {entry_name(entry)}")
        layer = tokens.pop(0)
        if layer not in widths:
            raise Unread(f"net {entry_name(entry)}: unknown layer {layer}")
        taper = False
        while tokens and tokens[0] in ("TAPER", "TAPERRULE"):
            if tokens.pop(0) == "TAPERRULE":
                tokens.pop(0)
            taper = True
        width = widths[layer] if taper else rule.get(layer, widths[layer])
        extension = extensions.get(layer, width // 2) if width == widths[layer] else width // 2
        items = []
        patches = []
        x = y = None
        while tokens:
            token = tokens.pop(0)
            if token.startswith("("):
                point = POINT.fullmatch(token)
                if not point:
                    raise Unread(f"net {entry_name(entry)}: point {token}")
                x = x if point.group(1) == "*" else int(point.group(1))
                y = y if point.group(2) == "*" else int(point.group(2))
                items.append((x, y, int(point.group(3)) if point.group(3) else extension))
            elif token == "RECT":
                box = tokens.pop(0).strip("()").split()
                if len(box) != 4 or x is None:
                    raise Unread(f"net {entry_name(entry)}: patch {box}")
                dx1, dy1, dx2, dy2 = map(int, box)
                patches.append((x + dx1, y + dy1, x + dx2, y + dy2))
            elif re.fullmatch(r"[A-Za-z_][\w.]*", token) and x is not None:
                items.append(token)
            else:
                raise Unread(f"net {entry_name(entry)}: token {token}")
        paths.append((layer, width, items, patches))
    return head, paths


# One routed net as special wiring: each path keeps its points, with its width and end extension, each via
# stays at its point, and each patch becomes a rectangle of its own.
def special_entry(entry, widths, extensions, rules):
    head, paths = decode(entry, widths, extensions, rules)
    if paths is None:
        return None
    head = re.sub(r"\+ NONDEFAULTRULE \S+", "", head)
    wires = []
    rectangles = []
    for layer, width, items, patches in paths:
        if any(isinstance(item, tuple) for item in items):
            wires.append(f"{layer} {width} " + " ".join(
                f"( {item[0]} {item[1]} {item[2]} )" if isinstance(item, tuple) else item for item in items))
        for x1, y1, x2, y2 in patches:
            # The reader takes no special rectangle whose sides are both odd, so such a patch grows by one
            # step of the manufacturing grid.
            if (x2 - x1) % 2 and (y2 - y1) % 2:
                x2 += 5
            rectangles.append(f"+ RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    text = "    " + head.strip()
    if wires:
        text += "\n      + ROUTED " + "\n      NEW ".join(wires)
    for rectangle in rectangles:
        text += "\n      " + rectangle
    return text + " ;\n"


def hold(options):
    text = open(options.input).read()
    widths, extensions = layer_widths(options.tech_lef)
    rules = rule_widths(text)
    free = set(options.net)
    nets = section(text, "NETS")
    special = section(text, "SPECIALNETS")
    kept = []
    held = []
    for entry in split_entries(nets.group(2), int(nets.group(1)), "NETS"):
        name = entry_name(entry)
        converted = None if name in free else special_entry(entry, widths, extensions, rules)
        if converted:
            held.append(converted)
        else:
            kept.append(entry)
    missing = free - {entry_name(entry) for entry in kept}
    if missing:
        raise Unread(f"no such nets: {' '.join(sorted(missing))}")
    count = int(special.group(1)) + len(held)
    text = (text[: special.start()] + f"SPECIALNETS {count} ;\n" + special.group(2) + "".join(held)
            + "END SPECIALNETS\n" + text[special.end():])
    nets = section(text, "NETS")
    text = text[: nets.start()] + f"NETS {len(kept)} ;\n" + "".join(kept) + "END NETS\n" + text[nets.end():]
    open(options.output, "w").write(text)
    print(f"held nets: {len(held)} made special, {len(kept)} left to route or unrouted")


def splice(options):
    text = open(options.input).read()
    routed_text = open(options.routed).read()
    routed_nets = section(routed_text, "NETS")
    routed = {entry_name(entry): entry for entry in
              split_entries(routed_nets.group(2), int(routed_nets.group(1)), "routed NETS")}
    nets = section(text, "NETS")
    entries = split_entries(nets.group(2), int(nets.group(1)), "NETS")
    wanted = set(options.net)
    done = set()
    for index, entry in enumerate(entries):
        name = entry_name(entry)
        if name not in wanted:
            continue
        if name not in routed:
            raise Unread(f"net {name} is not in the routed copy")
        before = sorted(re.findall(r"\( (\S+) (\S+) \)", entry.split("+ ROUTED")[0]))
        after = sorted(re.findall(r"\( (\S+) (\S+) \)", routed[name].split("+ ROUTED")[0]))
        if before != after:
            raise Unread(f"net {name} has other pins in the routed copy")
        if "+ ROUTED" not in routed[name]:
            raise Unread(f"net {name} is not routed in the routed copy")
        entries[index] = routed[name]
        done.add(name)
    if done != wanted:
        raise Unread(f"no such nets: {' '.join(sorted(wanted - done))}")
    # Pins of held nets are marked special in the routed copy, and nothing else may differ.
    for name in ("COMPONENTS", "PINS"):
        if section(text, name).group(0).replace(" + SPECIAL", "") != \
                section(routed_text, name).group(0).replace(" + SPECIAL", ""):
            raise Unread(f"the routed copy has other {name}")
    text = text[: nets.start()] + nets.group(0).split("\n", 1)[0] + "\n" + "".join(entries) + "END NETS\n" \
        + text[nets.end():]
    open(options.output, "w").write(text)
    print(f"spliced nets: {len(done)}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    held = commands.add_parser("hold")
    held.add_argument("--input", required=True)
    held.add_argument("--output", required=True)
    held.add_argument("--tech-lef", required=True)
    held.add_argument("--net", action="append", default=[], help="a net left to route")
    spliced = commands.add_parser("splice")
    spliced.add_argument("--input", required=True)
    spliced.add_argument("--routed", required=True)
    spliced.add_argument("--output", required=True)
    spliced.add_argument("--net", action="append", default=[], help="a net whose wiring is taken")
    options = parser.parse_args()
    try:
        hold(options) if options.command == "hold" else splice(options)
    except (Unread, OSError) as error:
        print(f"held nets: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
