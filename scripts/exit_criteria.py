#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import json
import re
import sys
from pathlib import Path

NUMBER = r"-?\d+(?:\.\d+)?"


class Miss(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_report(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Miss(f"no report {path}")
    return path.read_text()


# A report older than a file that it was made from is stale.
def require_fresh(report, inputs):
    made = Path(report).stat().st_mtime
    for name in inputs:
        path = Path(name)
        if not path.exists():
            raise Miss(f"{report} was made from {name}, which is missing")
        if path.stat().st_mtime > made:
            raise Miss(f"{report} is older than {name}")


# sign-off

def read_pending(path):
    rows = []
    for number, line in enumerate(read_report(path).splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = re.match(r"^(\S+)\s+(\S.*)$", line)
        if not match or not 2 <= len(match.group(1).split(":")) <= 3:
            raise Miss(f"{path}:{number}: unparsed row")
        rows.append((match.group(1).split(":"), match.group(2)))
    return rows


def covering(rows, name, check, item):
    found = []
    for key, reason in rows:
        if not fnmatch.fnmatchcase(name, key[0]) or key[1] != check:
            continue
        if len(key) == 3 and not fnmatch.fnmatchcase(item, key[2]):
            continue
        found.append(reason)
    return found


def signoff(name, path, allow_open, pending):
    report = json.loads(read_report(path))
    if report.get("name") != name:
        raise Miss(f"{path} is the report of {report.get('name')}")
    verdict = report.get("verdict")
    if report.get("not_run"):
        raise Miss(f"SIGNOFF {verdict}, not run: {' '.join(report['not_run'])}")
    inputs = report.get("inputs") or {}
    if not inputs:
        raise Miss(f"{path} records no inputs")
    changed = [input for input, digest in inputs.items() if not Path(input).is_file() or sha256(input) != digest]
    stale = f"; {len(changed)} of {len(inputs)} inputs changed since the run, such as {changed[0]}" if changed else ""
    checks = report.get("checks") or {}
    passed = sum(1 for check in checks.values() if check.get("status") == "pass")
    if verdict == "PASS":
        return not changed, f"SIGNOFF PASS, {passed} checks pass{stale or f', {len(inputs)} inputs unchanged'}"
    if verdict != "OPEN" or not allow_open:
        return False, f"SIGNOFF {verdict}{stale}"

    # Every failed item of an open check must stand in signoff/pending with a reason that starts with
    # 'tool:', both as the run recorded it and in the file now.
    rows = read_pending(pending)
    tool_rows = set()
    other_rows = set()
    for check, result in checks.items():
        status = result.get("status")
        if status in ("pass", "n/a"):
            continue
        if status != "open":
            other_rows.add(f"{check} ({status})")
            continue
        failed = [item for item in result.get("items", []) if item.get("status") == "fail"]
        if not failed:
            other_rows.add(f"{check} (open with no failed item)")
        for item in failed:
            recorded = item.get("pending", "")
            now = covering(rows, name, check, item.get("name", ""))
            if recorded.startswith("tool:") and now and all(reason.startswith("tool:") for reason in now):
                tool_rows.add(check)
            else:
                other_rows.add(check)
    tool_rows -= other_rows
    figure = (f"SIGNOFF OPEN, {passed} checks pass, open with 'tool:' rows: {', '.join(sorted(tool_rows)) or 'none'}, "
              f"open otherwise: {', '.join(sorted(other_rows)) or 'none'}{stale}")
    return not other_rows and not changed, figure


# Liberty against the engine's own timing

def liberty(files, limit, inputs):
    worst = None
    verdicts = []
    parts = []
    for path in files:
        text = read_report(path)
        require_fresh(path, inputs)
        lines = text.strip().splitlines()
        read = re.match(rf"^(\w+): read (\S+) \(\d+ rows\) and (\S+) \(\d+ rows\)$", lines[0])
        if not read:
            raise Miss(f"{path}:1: unparsed line")
        require_fresh(path, [read.group(2), read.group(3)])
        corner = read.group(1)
        match = re.match(rf"^{corner}: (PASS|FAIL), worst difference ({NUMBER}) ns against ({NUMBER}) ns", lines[-1])
        if not match:
            raise Miss(f"{path}:{len(lines)}: unparsed verdict")
        difference = float(match.group(2))
        verdicts.append(match.group(1) == "PASS" and difference <= limit)
        parts.append(f"{corner} {1000 * difference:.1f}")
        if worst is None or difference > worst[0]:
            worst = (difference, corner)
    if not files:
        raise Miss("no comparison given")
    return all(verdicts), (f"worst {1000 * worst[0]:.1f} ps at {worst[1]} ({', '.join(parts)} ps), "
                           f"limit {1000 * limit:.0f} ps")


# chain timing by the Liberty models

CHAIN_LINES = [
    ("read", re.compile(r"^(\w+) (\w+): read (\S+)$")),
    ("nets", re.compile(r"^(\w+) (\w+): (\d+) chain nets, (\d+) cells on them$")),
    ("slack", re.compile(rf"^(\w+) (\w+): (load|result) chain (\S+) to (\S+), (\d+) of (\d+) ends, (setup|hold) "
                         rf"slack ({NUMBER}) ns at (\S+)$")),
    ("verdict", re.compile(r"^(\w+) (\w+): (PASS|FAIL)$")),
    ("fault", re.compile(r"^(\w+) (\w+): (\S+ is joined to .*|\d+ chain nets expected|"
                         r"(load|result) chain (setup|hold): .* ends timed, .*)$")),
]


def classify(path, number, line, patterns):
    for kind, pattern in patterns:
        match = pattern.match(line)
        if match:
            return kind, match
    raise Miss(f"{path}:{number}: unparsed line '{line[:60]}'")


def chains(path, modes, corners, links, inputs):
    text = read_report(path)
    require_fresh(path, inputs)
    seen = {(mode, corner): {"nets": [], "slack": [], "verdict": [], "fault": []} for mode in modes for corner in corners}
    reads = set()
    for number, line in enumerate(text.splitlines(), 1):
        kind, match = classify(path, number, line, CHAIN_LINES)
        key = (match.group(1), match.group(2))
        if key not in seen:
            raise Miss(f"{path}:{number}: {key[0]} {key[1]} is no mode and corner of the check")
        if kind == "read":
            reads.add(match.group(3))
        else:
            seen[key][kind].append(match)
    require_fresh(path, sorted(reads))
    setup = hold = None
    cells = 0
    good = True
    for key, found in seen.items():
        if len(found["nets"]) != 1 or len(found["verdict"]) != 1 or len(found["slack"]) != 4:
            raise Miss(f"{path}: {key[0]} {key[1]} is incomplete")
        nets, cell_count = int(found["nets"][0].group(3)), int(found["nets"][0].group(4))
        cells += cell_count
        good &= nets == links and cell_count == 0 and not found["fault"] and found["verdict"][0].group(3) == "PASS"
        for match in found["slack"]:
            slack = float(match.group(9))
            good &= match.group(6) == match.group(7) and slack >= 0
            if match.group(8) == "setup":
                setup = slack if setup is None else min(setup, slack)
            else:
                hold = slack if hold is None else min(hold, slack)
    return good, (f"setup {setup:+.3f} ns, hold {hold:+.3f} ns over {', '.join(modes)} at {', '.join(corners)}; "
                  f"{links} chain nets each, {cells} cells on them")


# flat timing of the pair

FLAT_LINES = [
    ("read", re.compile(r"^(\w+) (\w+): read (\S+)(?: for \S+)?$")),
    ("wns", re.compile(rf"^(\w+) (\w+): setup wns ({NUMBER}) ns tns ({NUMBER}) ns, hold wns ({NUMBER}) ns "
                       rf"tns ({NUMBER}) ns$")),
    ("chain", re.compile(rf"^(\w+) (\w+): (load|result) chain \S+ to \S+, \d+ ends, (setup|hold) slack ({NUMBER}) ns "
                         rf"at \S+$")),
    ("verdict", re.compile(r"^(\w+) (\w+): (PASS|FAIL)$")),
    ("fault", re.compile(r"^(\w+) (\w+): no (load|result) chain path from \S+ to \S+$")),
]


def flat(files, inputs):
    setup = hold = None
    good = True
    runs = []
    for path in files:
        text = read_report(path)
        require_fresh(path, inputs)
        kinds = {}
        for number, line in enumerate(text.splitlines(), 1):
            kind, match = classify(path, number, line, FLAT_LINES)
            kinds.setdefault(kind, []).append(match)
        require_fresh(path, [match.group(3) for match in kinds.get("read", [])])
        if len(kinds.get("wns", [])) != 1 or len(kinds.get("verdict", [])) != 1:
            raise Miss(f"{path}: incomplete")
        wns = kinds["wns"][0]
        setup = float(wns.group(3)) if setup is None else min(setup, float(wns.group(3)))
        hold = float(wns.group(5)) if hold is None else min(hold, float(wns.group(5)))
        good &= kinds["verdict"][0].group(3) == "PASS" and "fault" not in kinds
        good &= float(wns.group(3)) >= 0 and float(wns.group(5)) >= 0
        runs.append(f"{wns.group(1)} {wns.group(2)}")
    if not files:
        raise Miss("no flat timing report given")
    return good, f"setup {setup:+.3f} ns, hold {hold:+.3f} ns, whole pair, over {', '.join(runs)}"


# idle power

def power(path, limit, expected, inputs, period_ns):
    text = read_report(path)
    require_fresh(path, inputs)

    def one(pattern, what):
        found = re.findall(pattern, text, re.M)
        if len(found) != 1:
            raise Miss(f"{path}: {what} found {len(found)} times")
        return found[0]

    netlist, layout = one(r"^netlist (\S+), layout (\S+)$", "the netlist line")
    if netlist != expected:
        raise Miss(f"{path} is of {netlist}, not of {expected}")
    parasitics = re.findall(r"^parasitics extracted, (\S+),", text, re.M)
    require_fresh(path, [netlist, layout] + parasitics)
    period = float(one(rf"^clk period ({NUMBER}) ns in both simulations", "the clk period"))
    if abs(period - period_ns) > 1e-6:
        raise Miss(f"{path} was simulated with clk at {period:g} ns, not at {period_ns:g} ns")
    idle = one(rf"^idle standard-cell power ({NUMBER}) mW", "the idle power")
    full = one(rf"^full load standard-cell power ({NUMBER}) mW", "the full-load power")
    ratio = float(one(rf"^idle over full-load standard-cell power: ({NUMBER})% against {NUMBER}%$", "the ratio"))
    verdict = one(r"^power ratio: (PASS|FAIL)$", "the verdict")
    good = verdict == "PASS" and ratio <= limit
    return good, f"{ratio:.2f}% ({idle} against {full} mW, {netlist}, clk {period:g} ns), limit {limit:g}%"


def named(values):
    found = {}
    for value in values:
        name, _, path = value.partition("=")
        if not path:
            raise SystemExit(f"'{value}' is not NAME=PATH")
        found.setdefault(name, []).append(path)
    return found


def main():
    parser = argparse.ArgumentParser(description="one line for each exit criterion, from the reports")
    parser.add_argument("--signoff", action="append", default=[], help="NAME=REPORT")
    parser.add_argument("--allow-open", action="append", default=[], help="a NAME whose run may be OPEN")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--liberty", action="append", default=[], help="comparison of one corner")
    parser.add_argument("--liberty-limit-ns", type=float, required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain-modes", required=True)
    parser.add_argument("--chain-corners", required=True)
    parser.add_argument("--chain-links", type=int, required=True)
    parser.add_argument("--flat", action="append", default=[], help="flat timing of one mode and corner")
    parser.add_argument("--power", required=True)
    parser.add_argument("--power-limit-pct", type=float, required=True)
    parser.add_argument("--power-netlist", required=True, help="the netlist that the ratio must be of")
    parser.add_argument("--power-period-ns", type=float, required=True, help="the clk period that it must be simulated at")
    parser.add_argument("--inputs", action="append", default=[],
                        help="CRITERION=FILE: the criterion's reports must be newer (liberty, chains, flat, power)")
    arguments = parser.parse_args()
    inputs = named(arguments.inputs)
    unknown = set(inputs) - {"liberty", "chains", "flat", "power"}
    if unknown:
        raise SystemExit(f"inputs for no criterion: {' '.join(sorted(unknown))}")

    criteria = []
    for name, paths in named(arguments.signoff).items():
        criteria.append((f"sign-off {name}", lambda name=name, path=paths[-1]: signoff(
            name, path, name in arguments.allow_open, arguments.pending)))
    criteria += [
        ("Liberty against STA", lambda: liberty(arguments.liberty, arguments.liberty_limit_ns, inputs.get("liberty", []))),
        ("pair chains by models", lambda: chains(arguments.chains, arguments.chain_modes.split(),
                                                 arguments.chain_corners.split(), arguments.chain_links,
                                                 inputs.get("chains", []))),
        ("pair flat timing", lambda: flat(arguments.flat, inputs.get("flat", []))),
        ("idle power ratio", lambda: power(arguments.power, arguments.power_limit_pct, arguments.power_netlist,
                                                  inputs.get("power", []), arguments.power_period_ns)),
    ]

    failed = 0
    for name, judge in criteria:
        try:
            good, figure = judge()
        except Miss as miss:
            good, figure = False, str(miss)
        except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
            good, figure = False, f"unreadable report: {error}"
        failed += not good
        print(f"{'PASS' if good else 'FAIL'}  {name:<22} {figure}")
    print(f"exit criteria: {len(criteria) - failed} of {len(criteria)} met")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
