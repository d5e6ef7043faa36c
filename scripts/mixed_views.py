#!/usr/bin/env python3
"""Copies of one grade's views under another cell name, for timing two grades side by side in one row.

The two grades share the cell name arborg_qpe, so a pair with one engine of each cannot read both views as
they are. This writes the second grade's Liberty and LEF with the cell renamed, and a copy of the pair's
netlist in which one instance takes the new name. Each rename must hit exactly the places expected.
"""
import argparse
import re
import sys


def replace(text, pattern, new, count, what):
    result, hits = re.subn(pattern, new, text, flags=re.M)
    if hits != count:
        sys.exit(f"mixed_views: {what}: {hits} matches of {pattern!r}, expected {count}")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", default="arborg_qpe")
    parser.add_argument("--name", required=True, help="the new cell name")
    parser.add_argument("--lib", nargs=2, action="append", default=[], metavar=("IN", "OUT"))
    parser.add_argument("--lef", nargs=2, metavar=("IN", "OUT"))
    parser.add_argument("--netlist", nargs=2, metavar=("IN", "OUT"))
    parser.add_argument("--instance", help="the pair's instance that takes the new cell")
    args = parser.parse_args()
    cell = re.escape(args.cell)
    for source, target in args.lib:
        text = open(source).read()
        text = replace(text, rf"^(\s*library\s*\(\s*){cell}(\w*)(\s*\))", rf"\g<1>{args.name}\g<2>\g<3>", 1, source)
        text = replace(text, rf"^(\s*cell\s*\(\s*\"?){cell}(\"?\s*\))", rf"\g<1>{args.name}\g<2>", 1, source)
        open(target, "w").write(text)
    if args.lef:
        source, target = args.lef
        text = open(source).read()
        text = replace(text, rf"^(MACRO\s+){cell}\s*$", rf"\g<1>{args.name}", 1, source)
        text = replace(text, rf"^(END\s+){cell}\s*$", rf"\g<1>{args.name}", 1, source)
        open(target, "w").write(text)
    if args.netlist:
        if not args.instance:
            sys.exit("mixed_views: --netlist needs --instance")
        source, target = args.netlist
        text = open(source).read()
        text = replace(text, rf"^(\s*){cell}(\s+{re.escape(args.instance)}\s*\()", rf"\g<1>{args.name}\g<2>", 1, source)
        open(target, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
