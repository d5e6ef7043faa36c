#!/usr/bin/env python3
"""Copy of a DEF with only the named nets, so that a picture draws the ECO's wiring over the placement."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--nets", required=True, help="file with one net name a line")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

text = open(arguments.def_file).read()
names = set(open(arguments.nets).read().split())
start = text.index("\nNETS ")
end = text.index("END NETS", start)
section = text[start:end]
entries = re.findall(r"^\s*- \S+ .*?;\s*$", section[section.index(";") + 1:], re.S | re.M)
kept = [entry.rstrip() + "\n" for entry in entries if entry.split()[1] in names]
if len(kept) != len(names):
    sys.exit(f"eco image: {len(names) - len(kept)} of {len(names)} nets not found in {arguments.def_file}")
with open(arguments.output, "w") as output:
    output.write(text[:start] + f"\nNETS {len(kept)} ;\n" + "".join(kept) + text[end:])
print(f"eco image: {len(kept)} nets kept of {len(entries)}")
