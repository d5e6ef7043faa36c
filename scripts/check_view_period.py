#!/usr/bin/env python3
"""Minimum clock periods of the engine's Liberty views against the product's clock periods.

A chip top that times the engine from its delivered views reads each clock pin's minimum_period arc as
the shortest period the engine allows. Every clock that the functional constraints create must have such
an arc in every view, in ns, no longer than the clock's period there. A clock without an arc, a view
without a time unit of 1ns, or a value that does not parse fails the check.
"""
import argparse
import re
import sys

CLOCK = re.compile(r"^\s*create_clock\b(.*)$", re.M)


def clock_periods(sdc_text):
    periods = {}
    for match in CLOCK.finditer(sdc_text):
        args = match.group(1)
        name = re.search(r"-name\s+(\S+)", args)
        period = re.search(r"-period\s+(\S+)", args)
        if not name or not period:
            raise ValueError(f"create_clock without -name or -period: {match.group(0).strip()}")
        periods[name.group(1)] = float(period.group(1))
    if not periods:
        raise ValueError("no create_clock in the constraints")
    return periods


def minimum_periods(lib_text):
    """Largest minimum_period value per related clock pin."""
    unit = re.search(r'time_unit\s*:\s*"?([^";]+)"?\s*;', lib_text)
    if not unit or unit.group(1).strip() != "1ns":
        raise ValueError(f"time unit {unit.group(1) if unit else 'missing'}, not 1ns")
    found = {}
    for match in re.finditer(r"timing_type\s*:\s*minimum_period\s*;", lib_text):
        start = lib_text.rfind("timing", 0, match.start())
        group_start = lib_text.rfind("{", 0, match.start())
        if start < 0 or group_start < 0:
            raise ValueError("a minimum_period arc outside a timing group")
        # the timing group ends where its braces close
        depth = 0
        end = None
        for pos in range(group_start, len(lib_text)):
            if lib_text[pos] == "{":
                depth += 1
            elif lib_text[pos] == "}":
                depth -= 1
                if depth == 0:
                    end = pos
                    break
        if end is None:
            raise ValueError("a minimum_period timing group that does not close")
        group = lib_text[group_start:end]
        pin = re.search(r'related_pin\s*:\s*"?([^";\s]+)"?\s*;', group)
        values = re.findall(r'values\s*\(\s*"([^"]*)"', group)
        if not pin or not values:
            raise ValueError(f"a minimum_period arc without related_pin or values: {group[:120]!r}")
        numbers = [float(v) for text in values for v in text.split(",")]
        found[pin.group(1)] = max(numbers + [found.get(pin.group(1), float("-inf"))])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdc", required=True, help="the product's functional constraints")
    parser.add_argument("libs", nargs="+", help="Liberty views of the engine")
    args = parser.parse_args()

    with open(args.sdc) as handle:
        periods = clock_periods(handle.read())
    failed = 0
    for lib in args.libs:
        with open(lib) as handle:
            arcs = minimum_periods(handle.read())
        for clock, period in sorted(periods.items()):
            if clock not in arcs:
                print(f"{lib}: clock {clock}: no minimum_period arc: FAIL")
                failed += 1
                continue
            verdict = "PASS" if arcs[clock] <= period else "FAIL"
            failed += verdict == "FAIL"
            print(f"{lib}: clock {clock}: minimum period {arcs[clock]:.5f} ns against the period {period:g} ns "
                  f"({period - arcs[clock]:+.5f} ns): {verdict}")
    print(f"view periods: {'FAIL' if failed else 'PASS'} ({failed} misses)")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"view periods: FAIL: {error}")
        sys.exit(1)
