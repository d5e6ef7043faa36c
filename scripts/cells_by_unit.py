#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

UNITS = [
    "u_core/u_lane*", "u_core/u_divsqrt", "u_core/u_clip", "u_core/u_sequencer",
    "u_core/u_address_gen", "u_core/u_operand_net", "u_core/u_sram_*", "u_axi", "u_regs",
    "u_load_chain", "u_result_chain",
]

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--macro", action="append", default=[], help="cell names counted as macros")
args = parser.parse_args()

text = re.sub(r"/\*.*?\*/", "", open(args.netlist).read(), flags=re.S)
text = re.sub(r"//[^\n]*", "", text)
modules = {}
for name, body in re.findall(r"\bmodule\s+(\S+?)\s*\(.*?\);(.*?)\bendmodule", text, re.S):
    instances = []
    for statement in body.split(";"):
        match = re.match(r"\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$.\[\]]+)\s*\(", statement)
        if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "reg"):
            instances.append((match.group(1), match.group(2).lstrip("\\")))
    modules[name.lstrip("\\")] = instances
if args.top not in modules:
    sys.exit(f"cells_by_unit: no module {args.top} in {args.netlist}")

leaves = []


def walk(module, path):
    for kind, name in modules[module]:
        kind = kind.lstrip("\\")
        # flattened names use dots, kept levels use the instance path
        child = (path + "/" if path else "") + name.replace(".", "/")
        if kind in modules:
            walk(kind, child)
        else:
            leaves.append((child, kind))


walk(args.top, "")
total = sum(1 for _, kind in leaves if kind not in args.macro)
print(f"{'unit':28s} {'cells':>7s} {'share':>7s}")
counted = 0
for unit in UNITS:
    count = sum(1 for path, kind in leaves
                if kind not in args.macro and any(
                    fnmatch.fnmatchcase(path, pattern)
                    for pattern in (unit + "/*", unit + "*/*")))
    counted += count
    print(f"{unit:28s} {count:7d} {100.0 * count / total:6.1f}%")
print(f"{'other (glue, resets, gates)':28s} {total - counted:7d} {100.0 * (total - counted) / total:6.1f}%")
print(f"{'total':28s} {total:7d}")
print(f"{'macros':28s} {sum(1 for _, kind in leaves if kind in args.macro):7d}")
