#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# what a resolved file must not hold
HELPER = re.compile(r"at_mean_arrival|mean_clock_arrival|clock_arrival")
UNRESOLVED = [
    (re.compile(r"^\s*source\b"), "a source line"),
    (re.compile(r"^\s*set\s"), "a Tcl variable"),
    (re.compile(r"\{\*\}|\[\s*expr\b"), "an unexpanded argument or expression"),
]


class CheckError(Exception):
    pass


def pairs(values, what):
    found = {}
    for value in values:
        if "=" not in value:
            raise CheckError(f"{what} '{value}' is not NAME=VALUE")
        name, text = value.split("=", 1)
        found.setdefault(name, []).append(text)
    return found


def check_text(path):
    faults = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if HELPER.search(line):
            faults.append(f"{path}:{number}: names the sign-off helper: {line.strip()[:80]}")
        if line.lstrip().startswith("#"):
            continue
        for pattern, what in UNRESOLVED:
            if pattern.search(line):
                faults.append(f"{path}:{number}: {what}: {line.strip()[:80]}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="a resolved SDC reads alone and times as sign-off did")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--corner", action="append", default=[], help="CORNER=SIGNOFF_CORNER")
    parser.add_argument("--lib", action="append", default=[], help="CORNER=LIBERTY")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=SPEF")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--tolerance-ns", type=float, required=True)
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--log", required=True)
    arguments = parser.parse_args()

    corners = {name: values[-1] for name, values in pairs(arguments.corner, "corner").items()}
    libs = pairs(arguments.lib, "library")
    spefs = {name: values[-1] for name, values in pairs(arguments.spef, "parasitics").items()}
    if not corners:
        raise CheckError("no corner given")
    for name in corners:
        if name not in libs or name not in spefs:
            raise CheckError(f"corner {name} lacks libraries or parasitics")
    for path in [arguments.sdc, arguments.netlist, arguments.report] + list(spefs.values()) + sum(libs.values(), []):
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            raise CheckError(f"missing input {path}")

    faults = check_text(arguments.sdc)
    for fault in faults[:10]:
        print(fault)
    if faults:
        raise CheckError(f"{len(faults)} unresolved lines in {arguments.sdc}")
    print(f"{arguments.sdc}: no source line, helper call, variable or expression")

    # read back in a fresh session of the other timer
    environment = dict(os.environ, READBACK_CORNERS=" ".join(corners), READBACK_NETLIST=arguments.netlist,
                       READBACK_TOP=arguments.top, READBACK_SDC=arguments.sdc)
    for name in corners:
        environment[f"READBACK_LIBS_{name}"] = " ".join(libs[name])
        environment[f"READBACK_SPEF_{name}"] = spefs[name]
    command = [arguments.timer, "-no_splash", "-exit", str(ROOT / "scripts/sdc_readback.tcl")]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=900)
    except FileNotFoundError:
        raise CheckError(f"no timer {arguments.timer}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{arguments.timer} timed out reading {arguments.sdc}")
    text = result.stdout + result.stderr
    Path(arguments.log).write_text(text)
    if result.returncode != 0:
        print("\n".join(text.splitlines()[-10:]))
        raise CheckError(f"{arguments.timer} exit {result.returncode}, log {arguments.log}")
    complaints = [line for line in text.splitlines() if re.match(r"^\s*(Warning|Error)\b", line)]
    for line in complaints[:10]:
        print(line)
    if complaints:
        raise CheckError(f"{len(complaints)} warnings or errors reading {arguments.sdc}, log {arguments.log}")
    helpers = re.findall(r"^readback: helpers (\d+)$", text, re.M)
    if helpers != ["0"]:
        raise CheckError(f"the sign-off helper was loaded in the read-back session, log {arguments.log}")

    # the same worst slack as sign-off's own session at each corner
    figures = json.loads(Path(arguments.report).read_text()).get("figures", {})
    worst = 0.0
    for name, signoff_corner in corners.items():
        found = re.findall(rf"^readback: {re.escape(name)} setup (\S+) hold (\S+)$", text, re.M)
        if len(found) != 1:
            raise CheckError(f"no slack of corner {name} in {arguments.log}")
        for side, value in zip(("setup", "hold"), found[0]):
            key = f"{side}_slack_{arguments.mode}_{signoff_corner}_ns"
            if key not in figures:
                raise CheckError(f"{arguments.report} has no figure {key}")
            difference = abs(float(value) - figures[key])
            worst = max(worst, difference)
            print(f"{arguments.mode} {name}: {side} {float(value):.4f} ns, sign-off {figures[key]:.4f} ns, "
                  f"difference {difference:.4f} ns")
    if worst > arguments.tolerance_ns:
        raise CheckError(f"worst difference {worst:.4f} ns against {arguments.tolerance_ns:g} ns")
    print(f"{arguments.sdc}: PASS, read cleanly, worst difference {worst:.4f} ns against {arguments.tolerance_ns:g} ns")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"resolved constraints: FAIL: {error}")
        sys.exit(1)
