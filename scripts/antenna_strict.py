#!/usr/bin/env python3
"""Antenna check of a stream with the kit's antenna deck made stricter at run time.

The kit's deck counts a net as protected where a diode, or the diffusion of the driver, joins it, even where
only a higher metal than the one being counted makes that joint. The stricter copy gives no net that credit,
so that every net is judged by its gate area alone. The copy is written into the work folder, never into
the repository. The check fails on any marker, on a missing or unparsed report, and when the deck cannot be
made stricter because its text has changed.
"""
import argparse
import os
import pathlib
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"", "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]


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
    parser.add_argument("--work", required=True, help="folder for the deck copy, log and report")
    parser.add_argument("--threads", type=int, default=1)
    arguments = parser.parse_args()

    deck = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    if not deck.is_file():
        sys.exit(f"FAIL no antenna deck at {deck}")
    gds = pathlib.Path(arguments.gds).resolve()
    if not gds.is_file():
        sys.exit(f"FAIL no stream at {gds}")
    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    strict = work / "antenna_strict.drc"
    strict_deck(deck, strict)
    report = work / "antenna.lyrdb"
    report.unlink(missing_ok=True)
    with open(work / "antenna.log", "w") as log:
        status = subprocess.call(["klayout", "-b", "-r", str(strict), "-rd", f"input={gds}",
                                  "-rd", f"topcell={arguments.top}", "-rd", f"report={report}",
                                  "-rd", f"threads={arguments.threads}"], stdout=log, stderr=subprocess.STDOUT)
    if status != 0:
        sys.exit(f"FAIL the deck ended with exit {status} (log {work / 'antenna.log'})")
    if not report.is_file():
        sys.exit(f"FAIL no report at {report}")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        sys.exit(f"FAIL unparsed report {report}: {error}")
    categories = {category.findtext("name") for category in root.iter("category")} - {None}
    if not any(name.startswith("Ant.b_") for name in categories):
        sys.exit(f"FAIL the report {report} lists no metal ratio rule, so the deck did not run its checks")
    markers = {}
    for item in root.iter("item"):
        name = (item.findtext("category") or "").strip("'")
        markers[name] = markers.get(name, 0) + 1
    print(f"strict antenna deck on {gds.name} ({arguments.top}): {len(categories)} rules, "
          f"{sum(markers.values())} markers")
    for name, count in sorted(markers.items()):
        print(f"  {name}: {count}")
    if markers:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
