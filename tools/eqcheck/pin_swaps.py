#!/usr/bin/env python3
"""Undo the input pin swaps that timing repair made after placement, in a copy of a routed netlist.

eqcheck's hints stop serving where a cell's inputs were exchanged, so the copy puts them back. A pair is
exchanged only where the cell's Liberty function is the same with the two pins exchanged, for every input
value, and eqcheck proves the copy equal to the routed netlist register by register before it is used.
"""
import argparse
import itertools
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
PASSING = ("sg13g2_buf", "sg13g2_dlygate")
INVERTING = ("sg13g2_inv",)


class Refused(Exception):
    pass


def group(text, start):
    depth, index = 1, start
    while depth:
        depth += (text[index] == "{") - (text[index] == "}")
        index += 1
    return text[start:index]


def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        body = group(text, match.end())
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            # the pin's own attributes, without its timing and power groups
            attributes = re.sub(r"\{[^{}]*\}", "", group(body, pin.end()))
            while "{" in attributes:
                attributes = re.sub(r"\{[^{}]*\}", "", attributes)
            direction = re.search(r'direction\s*:\s*"?(\w+)', attributes)
            function = re.search(r'function\s*:\s*"([^"]*)"', attributes)
            pins[pin.group(1)] = (direction.group(1) if direction else None, function.group(1) if function else None)
        cells[match.group(1)] = pins
    if not cells:
        raise Refused(f"{path}: no cells")
    return cells


def read_netlist(path):
    text = open(path).read()
    start = text.index(");", text.index("module")) + 2
    instances = {}
    for match in INSTANCE.finditer(text, start):
        kind, name, body = match.groups()
        if kind in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body.replace("\n", " ") + ",")}
        instances[name] = (kind, pins, match.span(3))
    return text, instances


def roots(instances, cells):
    driver = {}
    for name, (kind, pins, _) in instances.items():
        for pin, net in pins.items():
            if cells.get(kind, {}).get(pin, (None,))[0] == "output":
                driver[net] = (name, kind)

    def root(net):
        inverted = False
        for _ in range(500):
            if net not in driver:
                return net, inverted
            name, kind = driver[net]
            if kind.startswith(PASSING + INVERTING):
                inverted ^= kind.startswith(INVERTING)
                net = instances[name][1]["A"]
            else:
                return f"{name}/{kind}", inverted
        raise Refused(f"a loop of buffers at {net}")
    return root


def symmetric(function, first, second):
    names = sorted(set(re.findall(r"\b[A-Z]\w*\b", function)))
    if first not in names or second not in names:
        return False
    expression = re.sub(r"\b([A-Z]\w*)\b", r"value['\1']", function)
    expression = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    for values in itertools.product((False, True), repeat=len(names)):
        value = dict(zip(names, values))
        plain = eval(expression, {}, {"value": value})
        value[first], value[second] = value[second], value[first]
        if plain != eval(expression, {}, {"value": value}):
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="standard-cell Liberty")
    parser.add_argument("--before", required=True, help="netlist before timing repair (placed)")
    parser.add_argument("--after", required=True, help="routed netlist")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    _, before = read_netlist(arguments.before)
    text, after = read_netlist(arguments.after)
    root_before, root_after = roots(before, cells), roots(after, cells)

    swaps = []
    for name, (kind, pins, span) in after.items():
        if name not in before or kind.startswith(PASSING + INVERTING) or kind not in cells:
            continue
        inputs = sorted(pin for pin in pins if cells[kind].get(pin, (None,))[0] == "input")
        old = before[name][1]
        for first, second in itertools.combinations(inputs, 2):
            if first not in old or second not in old:
                continue
            was = (root_before(old[first]), root_before(old[second]))
            now = (root_after(pins[first]), root_after(pins[second]))
            if was[0] != was[1] and was == (now[1], now[0]):
                swaps.append((name, kind, first, second, span))

    edits = []
    for name, kind, first, second, span in swaps:
        functions = [function for direction, function in cells[kind].values() if direction == "output" and function]
        if not functions or not all(symmetric(function, first, second) for function in functions):
            print(f"pin swaps: {name} ({kind}) has {first} and {second} exchanged, and its function is not "
                  f"symmetric in them")
            return 1
        body = text[span[0]:span[1]]
        body = re.sub(rf"\.{first}\(", ".@swap@(", body)
        body = re.sub(rf"\.{second}\(", f".{first}(", body)
        body = body.replace(".@swap@(", f".{second}(")
        edits.append((span, body))
        print(f"{name} ({kind}): {first} and {second} put back")
    for (start, end), body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"pin swaps: {len(swaps)} undone in {arguments.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Refused as error:
        print(f"pin swaps: {error}")
        sys.exit(1)
