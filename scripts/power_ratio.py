#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ["tb/arborg_tb_pkg.sv", "tb/arborg_qpe_tb.sv"]
BENCH_TOP = "arborg_qpe_tb"
SCOPE = ["arborg_qpe_tb", "dut"]
CLOCK_PORTS = ["clk", "aclk"]


class CheckError(Exception):
    pass


def parse_arguments():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = os.environ.get("PLATFORM_DIR", f"{flow_home}/platforms/ihp-sg13g2")
    sram = os.environ.get("SRAM_NAME", "RM_IHPSG13_1P_256x64_c2_bm_bist")
    parser = argparse.ArgumentParser(description="idle over full-load standard-cell power of a laid-out netlist")
    parser.add_argument("--netlist", default="build/arborg_qpe/placed.v")
    parser.add_argument("--def", dest="def_file", help="layout of the netlist (default: the netlist's name with .def)")
    parser.add_argument("--spef", help="parasitics of the layout; without it wires are estimated from placement")
    parser.add_argument("--sdc", default="constraints/arborg_qpe.func.sdc")
    parser.add_argument("--out", default="build/checks/power")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--period-ns", type=float, default=7.142,
                        help="clk period of the simulations, the constraints' (aclk runs at twice it)")
    parser.add_argument("--timer", default=os.environ.get("PNR_EXE"), help="timer executable (default $PNR_EXE)")
    parser.add_argument("--lef", action="append", default=None)
    parser.add_argument("--lib", action="append", default=None, help="typical-corner Liberty files")
    parser.add_argument("--rc", default=f"{platform}/setRC.tcl", help="layer resistance and capacitance for estimates")
    parser.add_argument("--idle-activity", help="SAIF of the idle window, in place of simulating it")
    parser.add_argument("--workload-activity", help="SAIF of the workload window, in place of simulating it")
    # The workload run with activity took 443 s alone at 4 threads and 663 s at 1 thread (run record
    # Engine-ID ECO); two such checks side by side went past 900 s. The limit only stops a run that hangs.
    parser.add_argument("--timeout-s", type=int, default=1800, help="limit of each simulation")
    arguments = parser.parse_args()
    if arguments.lef is None:
        arguments.lef = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef",
                         f"{platform}/lef/{sram}.lef"]
    if arguments.lib is None:
        arguments.lib = [f"{platform}/lib/sg13g2_stdcell_typ_1p20V_25C.lib", f"{platform}/lib/{sram}_typ_1p20V_25C.lib"]
    if arguments.def_file is None:
        arguments.def_file = re.sub(r"\.v$", ".def", arguments.netlist)
    for name in ("netlist", "def_file", "spef", "sdc", "out", "rc", "idle_activity", "workload_activity"):
        if getattr(arguments, name):
            setattr(arguments, name, Path(os.path.abspath(getattr(arguments, name))))
    arguments.lef = [Path(os.path.abspath(lef)) for lef in arguments.lef]
    arguments.lib = [Path(os.path.abspath(lib)) for lib in arguments.lib]
    return arguments


def shown(path):
    return os.path.relpath(path, ROOT) if Path(path).is_relative_to(ROOT) else str(path)


def require_file(path, what):
    if not path or not Path(path).is_file() or Path(path).stat().st_size == 0:
        raise CheckError(f"missing {what}: {path}")


def cell_models():
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise CheckError("PDK_ROOT is not set")
    models = [f"{kit}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v",
              f"{kit}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
              f"{kit}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              f"{kit}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]
    for model in models:
        require_file(model, "cell model")
    return models


def simulate(name, netlist, out, timeout_s, extra, period_ns):
    log = out / f"{name}.log"
    command = ["tools/simulate.sh", BENCH_TOP, "1", "define:FUNCTIONAL", "zero-delay", "threads:4"]
    command += [f"library:{model}" for model in cell_models()]
    command += BENCH + [str(netlist)] + extra + [f"+period_ns={period_ns:g}"]
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout_s).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation {name} timed out after {timeout_s} s, log {shown(log)}")
    text = log.read_text()
    print(f"simulation {name}: exit {status} after {time.time() - start:.0f} s, log {shown(log)}")
    if status != 0:
        print("\n".join(text.splitlines()[-15:]))
        raise CheckError(f"simulation {name} exit {status}")
    return text


def bench_passed(name, text):
    lines = [line for line in text.splitlines() if line.strip()]
    if not lines or lines[-1].strip() != "BENCH PASS" or "BENCH FAIL" in text:
        raise CheckError(f"simulation {name} did not end with BENCH PASS")


def figure(text, name):
    values = re.findall(rf"^FIGURE {name} (\S+)$", text, re.M)
    if len(values) != 1:
        raise CheckError(f"the idle run printed FIGURE {name} {len(values)} times")
    return float(values[0])


# SAIF
ENTRY = re.compile(r"^\((\S+)((?: \((?:T0|T1|TX|TZ|TB|TC|TG|IG|IK) \d+\))+)\)$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# duration in ps, and the nets of the design scope with their activity text
def read_saif(path):
    require_file(path, "activity file")
    duration = None
    path_names = []
    nets = {}
    in_nets = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            if in_nets:
                if line == ")":
                    in_nets = False
                    continue
                match = ENTRY.match(line)
                if not match:
                    raise CheckError(f"{path}:{number}: unparsed activity line: {line[:80]}")
                if path_names == SCOPE:
                    nets[match.group(1)] = match.group(2).strip()
                continue
            header = re.match(r"^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER"
                              r"|TIMESCALE|DURATION)\b(.*)$", line)
            if header:
                if header.group(1) == "DURATION":
                    duration = int(re.match(r"^\s*(\d+)\)$", header.group(2)).group(1))
                if header.group(1) == "TIMESCALE" and header.group(2).split()[:2] != ["1", "ps)"]:
                    raise CheckError(f"{path}: timescale {header.group(2)} is not 1 ps")
                continue
            instance = re.match(r"^\(INSTANCE (\S+)$", line)
            if instance:
                path_names.append(unescape(instance.group(1)))
                continue
            if line == "(NET":
                in_nets = True
                continue
            if re.fullmatch(r"\)+", line):
                del path_names[max(0, len(path_names) - len(line)):]
                continue
            raise CheckError(f"{path}:{number}: unparsed activity line: {line[:80]}")
    if duration is None or duration <= 0:
        raise CheckError(f"{path}: no duration")
    if not nets:
        raise CheckError(f"{path}: no nets under {'/'.join(SCOPE)}")
    return duration, nets


# unescaped net name to the name as written and the net's cell pins
def read_def_nets(path):
    text = Path(path).read_text()
    start = re.search(r"^NETS \d+ ;$", text, re.M)
    end = re.search(r"^END NETS$", text, re.M)
    if not start or not end:
        raise CheckError(f"{path}: no NETS section")
    nets = {}
    for entry in text[start.end():end.start()].split(";"):
        tokens = entry.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise CheckError(f"{path}: unparsed net entry: {entry.strip()[:80]}")
        pins = []
        ports = 0
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                raise CheckError(f"{path}: unparsed connection of net {tokens[1]}")
            if tokens[index + 1] == "PIN":
                ports += 1
            else:
                pins.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        nets[unescape(tokens[1])] = (tokens[1], pins, ports)
    return nets


# The timer takes activity by pin, so each net's record is repeated on every cell pin of the net.
def write_pin_saif(path, duration, nets, layout_nets):
    by_instance = {}
    missing = []
    for name, activity in nets.items():
        layout = layout_nets.get(unescape(name))
        if layout is None:
            missing.append(unescape(name))
            continue
        for instance, pin in layout[1]:
            by_instance.setdefault(instance, []).append((pin, activity))
    if missing:
        raise CheckError(f"{len(missing)} simulated nets are not in the layout, such as {missing[0]}")
    unsimulated = len(set(layout_nets) - {unescape(name) for name in nets})
    with open(path, "w") as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n'
                     f"(TIMESCALE 1 ps)\n(DURATION {duration})\n")
        handle.write("".join(f"(INSTANCE {name}\n" for name in SCOPE))
        handle.write("(NET\n")
        handle.write("".join(f"({name} {activity})\n" for name, activity in nets.items()))
        handle.write(")\n")
        for instance, pins in by_instance.items():
            handle.write(f"(INSTANCE {instance}\n(NET\n")
            handle.write("".join(f"({pin} {activity})\n" for pin, activity in pins))
            handle.write(")\n)\n")
        handle.write(")\n" * len(SCOPE) + ")\n")
    return unsimulated


# timer
GROUPS = ["total", "sequential", "combinational", "clock", "macro", "pad"]


def run_timer(arguments, window, saif, out):
    script = out / f"{window}.tcl"
    log = out / f"{window}.timer.log"
    lines = [f"read_lef {lef}" for lef in arguments.lef]
    lines += [f"read_liberty {lib}" for lib in arguments.lib]
    lines += [f"read_def {arguments.def_file}", f"read_sdc {arguments.sdc}"]
    if arguments.spef:
        lines += [f"read_spef {arguments.spef}"]
    else:
        lines += [f"source {arguments.rc}", "estimate_parasitics -placement"]
    lines += [f"read_saif -scope {'/'.join(SCOPE)} {saif}",
              "report_activity_annotation",
              "report_power",
              'puts "power_groups [sta::design_power [sta::cmd_corner]]"']
    script.write_text("\n".join(lines) + "\n")
    with open(log, "w") as handle:
        try:
            status = subprocess.run([arguments.timer, "-no_splash", "-threads", "4", "-exit", str(script)], cwd=out,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=900).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"timer timed out on the {window} window, log {shown(log)}")
    text = log.read_text()
    if status != 0:
        print("\n".join(text.splitlines()[-15:]))
        raise CheckError(f"timer exit {status} on the {window} window, log {shown(log)}")

    # every pin must carry simulated activity
    annotated = re.search(r"^saif\s+(\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not annotated or not unannotated:
        raise CheckError(f"no activity annotation report in {shown(log)}")
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    share = int(annotated.group(1)) / pins if pins else 0.0
    if share < 0.95:
        raise CheckError(f"{window} activity reaches {100 * share:.1f}% of {pins} pins, below 95%")

    groups = re.findall(r"^power_groups (.*)$", text, re.M)
    if len(groups) != 1:
        raise CheckError(f"no power groups in {shown(log)}")
    values = [float(value) for value in groups[0].split()]
    if len(values) != 4 * len(GROUPS):
        raise CheckError(f"{len(values)} power values in {shown(log)}, expected {4 * len(GROUPS)}")
    power = {group: values[4 * index + 3] for index, group in enumerate(GROUPS)}
    parts = sum(power[group] for group in GROUPS[1:])
    if power["total"] <= 0 or abs(parts - power["total"]) > 1e-3 * power["total"]:
        raise CheckError(f"{window} power groups sum to {parts:.6g} W against a total of {power['total']:.6g} W")
    power["cells"] = power["total"] - power["macro"] - power["pad"]
    power["annotated"] = f"{annotated.group(1)} of {pins} pins"
    return power


def main():
    arguments = parse_arguments()
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    report = []

    def say(line):
        print(line)
        report.append(line)

    require_file(arguments.netlist, "netlist")
    require_file(arguments.def_file, "layout")
    require_file(arguments.sdc, "constraints")
    if arguments.spef:
        require_file(arguments.spef, "parasitics")
    else:
        require_file(arguments.rc, "wire resistance and capacitance")
    for file in arguments.lef + arguments.lib + [ROOT / bench for bench in BENCH]:
        require_file(file, "input")
    if not arguments.timer:
        raise CheckError("no timer: give --timer or set PNR_EXE (make power-ratio does)")

    # idle window
    if arguments.idle_activity:
        idle_saif = Path(arguments.idle_activity)
        idle_window = f"given activity {shown(idle_saif)}"
        expected_idle = None
    else:
        text = simulate("idle", arguments.netlist, out, arguments.timeout_s, ["+test=idle"], arguments.period_ns)
        bench_passed("idle", text)
        idle_start = figure(text, "idle_start_ns")
        idle_end = figure(text, "idle_end_ns")
        if idle_end <= idle_start:
            raise CheckError(f"idle window {idle_start} to {idle_end} ns is empty")
        idle_saif = out / "idle.saif"
        simulate("idle_window", arguments.netlist, out, arguments.timeout_s,
                 ["+test=idle", f"activity:{idle_saif}", f"activity-scope:{'.'.join(SCOPE)}",
                  f"activity-from:{round(idle_start * 1000)}", f"stop:{round(idle_end * 1000)}"],
                 arguments.period_ns)
        idle_window = (f"+test=idle from {idle_start:.3f} to {idle_end:.3f} ns "
                       f"({(idle_end - idle_start) / arguments.period_ns:.0f} cycles)")
        expected_idle = round((idle_end - idle_start) * 1000)

    # workload window
    if arguments.workload_activity:
        workload_saif = Path(arguments.workload_activity)
        workload_window = f"given activity {shown(workload_saif)}"
    else:
        workload_saif = out / "workload.saif"
        text = simulate("workload", arguments.netlist, out, arguments.timeout_s,
                        ["+test=workload", f"activity:{workload_saif}", f"activity-scope:{'.'.join(SCOPE)}"],
                        arguments.period_ns)
        bench_passed("workload", text)
        workload_window = "the whole +test=workload run"

    # activity by pin
    layout_nets = read_def_nets(arguments.def_file)
    windows = {}
    for window, saif in (("idle", idle_saif), ("workload", workload_saif)):
        duration, nets = read_saif(saif)
        if window == "idle" and expected_idle is not None and abs(duration - expected_idle) > arguments.period_ns * 1000:
            raise CheckError(f"idle activity covers {duration} ps, the window {expected_idle} ps")
        pin_saif = out / f"{window}.pins.saif"
        unsimulated = write_pin_saif(pin_saif, duration, nets, layout_nets)
        windows[window] = (duration, pin_saif, unsimulated)
    duration_ns = windows["workload"][0] / 1000
    workload_window += f", {duration_ns:.3f} ns ({duration_ns / arguments.period_ns:.0f} cycles)"

    idle = run_timer(arguments, "idle", windows["idle"][1], out)
    workload = run_timer(arguments, "workload", windows["workload"][1], out)
    ratio = 100.0 * idle["cells"] / workload["cells"]

    # report
    parasitics = f"extracted, {shown(arguments.spef)}" if arguments.spef else "estimated from placement"
    say(f"netlist {shown(arguments.netlist)}, layout {shown(arguments.def_file)}")
    say(f"parasitics {parasitics}, typical corner ({', '.join(Path(lib).name for lib in arguments.lib)})")
    say(f"idle window: {idle_window}")
    say(f"workload window: {workload_window}")
    say(f"clk period {arguments.period_ns:g} ns in both simulations (+period_ns), aclk at twice it")
    say(f"layout nets without simulated activity: {windows['idle'][2]} (idle), {windows['workload'][2]} (workload)")
    # Without a clock tree the ports drive the clock pins, and the switching of those nets is no cell's power.
    say("cell pins driven straight from the clock ports: "
        + ", ".join(f"{port} {len(layout_nets[port][1]) if port in layout_nets else 0}" for port in CLOCK_PORTS)
        + " (the switching power of these nets is not counted)")
    for name, power in (("idle", idle), ("full load", workload)):
        say(f"{name} standard-cell power {1000 * power['cells']:.3f} mW (sequential {1000 * power['sequential']:.3f}, "
            f"combinational {1000 * power['combinational']:.3f}, clock {1000 * power['clock']:.3f}), "
            f"memories {1000 * power['macro']:.3f} mW not counted, activity on {power['annotated']}")
    verdict = "PASS" if ratio <= arguments.limit_pct else "FAIL"
    say(f"idle over full-load standard-cell power: {ratio:.2f}% against {arguments.limit_pct:g}%")
    say(f"power ratio: {verdict}")
    (out / "power_ratio.txt").write_text("\n".join(report) + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"power ratio: FAIL: {error}")
        sys.exit(1)
