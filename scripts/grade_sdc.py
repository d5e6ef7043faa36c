#!/usr/bin/env python3
"""Write a speed grade's functional constraints from the 140 MHz ones.

The grade's SDC is the 140 MHz SDC with the two clock periods and the reset wires' bound (one clk
period) replaced, and nothing else. Each replacement must match exactly the expected number of lines,
and no 140 MHz period may remain, so that a change to the source that this script does not know fails
here rather than giving a grade that has drifted from the source.
"""
import argparse
import re
import sys

# (pattern of the whole line, what the number in group 1 must be, name of the figure that replaces it)
RULES = [
    (re.compile(r"^create_clock -name clk -period ([0-9.]+) \[get_ports clk\]$"), "clk"),
    (re.compile(r"^create_clock -name aclk -period ([0-9.]+) \[get_ports aclk\]$"), "aclk"),
    (re.compile(r"^set_max_delay -ignore_clock_latency ([0-9.]+) -from \[get_ports \{rst_n aresetn\}\]$"), "clk"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="the 140 MHz functional SDC")
    parser.add_argument("--output", required=True)
    parser.add_argument("--clk", type=float, required=True, help="the grade's clk period in ns")
    parser.add_argument("--aclk", type=float, required=True, help="the grade's aclk period in ns")
    parser.add_argument("--source-clk", type=float, required=True, help="the source's clk period in ns")
    parser.add_argument("--source-aclk", type=float, required=True, help="the source's aclk period in ns")
    parser.add_argument("--grade", required=True, help="name of the grade, for the header")
    args = parser.parse_args()

    periods = {"clk": args.clk, "aclk": args.aclk}
    source_periods = {"clk": args.source_clk, "aclk": args.source_aclk}
    lines = open(args.source).read().split("\n")
    hits = [0] * len(RULES)
    out = []
    for number, line in enumerate(lines, 1):
        for index, (pattern, clock) in enumerate(RULES):
            match = pattern.match(line)
            if match:
                if float(match.group(1)) != source_periods[clock]:
                    sys.exit(f"grade_sdc: {args.source}:{number}: {match.group(1)} is not the {clock} period "
                             f"{source_periods[clock]}")
                line = line[:match.start(1)] + f"{periods[clock]:g}" + line[match.end(1):]
                hits[index] += 1
                break
        out.append(line)
    for (pattern, _), count in zip(RULES, hits):
        if count != 1:
            sys.exit(f"grade_sdc: {count} lines of {args.source} match {pattern.pattern}, expected 1")
    text = "\n".join(out)
    for value in source_periods.values():
        left = re.findall(r"(?<![0-9.])" + re.escape(f"{value:g}") + r"(?![0-9])", text)
        if left:
            sys.exit(f"grade_sdc: {args.source} names {value:g} outside the lines this script replaces")
    header = (f"# {args.grade}: written by scripts/grade_sdc.py from {args.source}, with clk at {args.clk:g} ns,\n"
              f"# aclk at {args.aclk:g} ns and the reset wires' bound at one clk period; every other line is the"
              f" source's.\n")
    with open(args.output, "w") as handle:
        handle.write(header + text)


if __name__ == "__main__":
    main()
