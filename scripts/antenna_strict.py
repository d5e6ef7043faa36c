#!/usr/bin/env python3
"""Antenna check of a stream by two decks: the kit's antenna deck made stricter at run time, and the
project's cumulative deck.

The kit's deck counts a net as protected where a diode, or the diffusion of the driver, joins it, even where
only a higher metal than the one being counted makes that joint. The stricter copy gives a diode or driver
credit only from the metal that joins it. The copy is written into the work folder, never into the
repository. The kit's deck also sums ratios that it measures one metal at a time, each on the net as it
stands once that metal is made, so a long wire that a higher metal joins to a gate is never counted whole.
The project's deck (scripts/antenna_cumulative.drc) sums the area of every metal up to each one on the net
as it then stands, and holds it to the technology LEF's limit for the diffusion that the net then reaches,
which this script reads from the LEF. Both decks run side by side. The check fails on any marker of
either, on a missing or unparsed report or limit, and when the kit's deck cannot be made stricter because
its text has changed.
"""
import argparse
import os
import pathlib
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"", "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]


MAX_LISTED = 40
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUMULATIVE_DECK = pathlib.Path(__file__).resolve().parent / "antenna_cumulative.drc"
# the cumulative ratio that each metal rule judges, as the deck names it
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def describe(name, item):
    """One marker: its rule, the gate's place (microns, in the cell named) and the ratio judged."""
    values = {}
    place = "?"
    for value in item.iter("value"):
        text = (value.text or "").strip()
        match = re.match(r"\[#(\w+)\] float: (\S+)", text)
        if match:
            values[match.group(1)] = float(match.group(2))
        elif text.startswith(("polygon:", "box:")):
            points = [tuple(map(float, pair.split(","))) for pair in re.findall(r"-?[\d.]+,-?[\d.]+", text)]
            if points:
                place = "({:.2f}, {:.2f})".format(sum(x for x, _ in points) / len(points),
                                                  sum(y for _, y in points) / len(points))
    layer = name.rsplit("_", 1)[1] if "_" in name else ""
    ratio = values.get(f"ratio_{layer}", values.get(CUMULATIVE.get(layer, "")))
    figure = f"ratio {ratio:.1f}" if ratio is not None else "ratio not in the report"
    if f"diffusion_{layer}" in values:
        figure += f", diffusion {values[f'diffusion_{layer}']:.3f} um2"
    return f"{name} gate at {place} in {item.findtext('cell')}: {figure}"


def lef_limits(path):
    """The technology LEF's cumulative area ratio limit of the metals, as diffusion:ratio points."""
    text = pathlib.Path(path).read_text()
    limits = {}
    for match in re.finditer(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        body = match.group(2)
        pwl = re.search(r"ANTENNACUMDIFFAREARATIO\s+PWL\s*\((.*?)\)\s*;", body, re.S)
        if match.group(1) in METALS and pwl:
            points = re.findall(r"\(\s*([\d.]+)\s+([\d.]+)\s*\)", pwl.group(1))
            limits[match.group(1)] = ",".join(f"{float(d):g}:{float(r):g}" for d, r in points)
    missing = [metal for metal in METALS if metal not in limits]
    if missing:
        sys.exit(f"FAIL the technology LEF {path} gives no cumulative diffusion ratio for {', '.join(missing)}")
    if len(set(limits.values())) != 1 or len(next(iter(limits.values())).split(",")) < 2:
        sys.exit(f"FAIL the technology LEF {path} gives the metals different or unparsed limits: {limits}")
    return next(iter(limits.values()))


def read_report(report, prefix, what, judge):
    """The count of rules named judge*, markers by rule and a line for each, from a report that must list
    the rules named prefix*."""
    if not report.is_file():
        sys.exit(f"FAIL no report at {report}")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        sys.exit(f"FAIL unparsed report {report}: {error}")
    categories = {category.findtext("name") for category in root.iter("category")} - {None}
    if not any(name.startswith(prefix) for name in categories):
        sys.exit(f"FAIL the report {report} lists no {what}, so the deck did not run its checks")
    markers = {}
    details = []
    for item in root.iter("item"):
        name = (item.findtext("category") or "").strip("'")
        markers[name] = markers.get(name, 0) + 1
        details.append(describe(name, item))
    return len([name for name in categories if name.startswith(judge)]), markers, details


def strict_deck(source, target):
    text = source.read_text()
    for old, new in EDITS:
        if text.count(old) != 1:
            sys.exit(f"FAIL the deck {source} holds '{old}' {text.count(old)} times, not once")
        text = text.replace(old, new)
    lines = text.splitlines(keepends=True)
    anchors = [index for index, line in enumerate(lines) if line.strip().startswith("script_dir =")]
    if len(anchors) != 1:
        sys.exit(f"FAIL the deck {source} sets script_dir {len(anchors)} times, not once")
    lines[anchors[0]] = f"script_dir = '{source.parent}'\n"
    target.write_text("".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the antenna limits")
    parser.add_argument("--work", required=True, help="folder for the deck copy, logs and reports")
    parser.add_argument("--threads", type=int, default=1)
    arguments = parser.parse_args()

    deck = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    if not deck.is_file():
        sys.exit(f"FAIL no antenna deck at {deck}")
    if not CUMULATIVE_DECK.is_file():
        sys.exit(f"FAIL no cumulative deck at {CUMULATIVE_DECK}")
    gds = pathlib.Path(arguments.gds).resolve()
    if not gds.is_file():
        sys.exit(f"FAIL no stream at {gds}")
    limits = lef_limits(arguments.tech_lef)
    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    strict = work / "antenna_strict.drc"
    strict_deck(deck, strict)
    runs = {"strict": (strict, work / "antenna.lyrdb", []),
            "cumulative": (CUMULATIVE_DECK, work / "cumulative.lyrdb", ["-rd", f"limits={limits}"])}
    processes = {}
    for name, (script, report, extra) in runs.items():
        report.unlink(missing_ok=True)
        log = open(work / f"{name}.log", "w")
        processes[name] = (subprocess.Popen(["klayout", "-b", "-r", str(script), "-rd", f"input={gds}",
                                             "-rd", f"topcell={arguments.top}", "-rd", f"report={report}",
                                             "-rd", f"threads={arguments.threads}", *extra],
                                            stdout=log, stderr=subprocess.STDOUT), log)
    for name, (process, log) in processes.items():
        status = process.wait()
        log.close()
        if status != 0:
            sys.exit(f"FAIL the {name} deck ended with exit {status} (log {work / (name + '.log')})")

    failed = False
    # every rule of the strict deck is judged; of the cumulative deck, the rules of the nets that reach no
    # diffusion in the stream
    for name, prefix, what, judge in (("strict", "Ant.b_", "metal ratio rule", ""),
                                      ("cumulative", "cumulative_", "cumulative metal rule", "cumulative_")):
        report = runs[name][1]
        count, markers, details = read_report(report, prefix, what, judge)
        judged = {rule: number for rule, number in markers.items() if rule.startswith(judge)}
        listed = [line for line in details if line.startswith(judge)]
        title = "strict antenna deck" if name == "strict" else f"cumulative antenna deck (limit {limits})"
        print(f"{title} on {gds.name} ({arguments.top}): {count} rules, {sum(judged.values())} markers")
        for rule, number in sorted(judged.items()):
            print(f"  {rule}: {number}")
        for line in sorted(listed)[:MAX_LISTED]:
            print(f"  {line}")
        if len(listed) > MAX_LISTED:
            print(f"  ... {len(listed) - MAX_LISTED} more in {report}")
        apart = {rule: number for rule, number in markers.items() if not rule.startswith(judge)}
        if apart:
            worst = {}
            for line in details:
                match = re.match(r"(\S+) gate at .*: ratio ([\d.]+)", line)
                if match and not match.group(1).startswith(judge):
                    worst[match.group(1)] = max(worst.get(match.group(1), 0.0), float(match.group(2)))
            print("  listed apart, not judged here: " + ", ".join(
                f"{rule} {number} (up to {worst.get(rule, float('nan')):.1f})" for rule, number in sorted(apart.items())))
        failed = failed or bool(judged)
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
