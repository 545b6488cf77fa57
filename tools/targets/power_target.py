#!/usr/bin/env python3
"""Idle standard-cell power against full load, from gate-level activity of the idle and workload runs."""

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

from results import write_result

HERE = os.path.dirname(os.path.abspath(__file__))
FLOAT = r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
GROUP_ROW = re.compile(rf"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+({FLOAT})\s+({FLOAT})\s+({FLOAT})\s+({FLOAT})(?:\s+{FLOAT}%)?\s*$")
INSTANCE_ROW = re.compile(rf"^\s*({FLOAT})\s+({FLOAT})\s+({FLOAT})\s+({FLOAT})\s+(\S+)\s*$")
ORIGIN_ROW = re.compile(r"^(\w+)\s+(\d+)\s*$")
PORT_ROW = re.compile(rf"^PORT (\S+) (\S+) ({FLOAT}) ({FLOAT}) (\S+)\s*$")
ADDR_SLOT_CYCLES = 0x010
RUNS = ("idle_busy", "idle_quiet", "workload")


def fail(message):
    sys.exit(f"power_target: {message}")


def run(command, log_path, timeout, env=None):
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            fail(f"time-out after {timeout} s: {' '.join(command[:2])}, see {log_path}")
    if result.returncode != 0:
        fail(f"exit code {result.returncode}: {' '.join(command[:2])}, see {log_path}")


def read_stimulus(path):
    beams, slot_cycles, end = [], None, None
    with open(path) as stimulus:
        for line in stimulus:
            words = line.split()
            if words and words[0] == "B":
                beams.append(int(words[1]))
            elif words and words[0] == "W" and int(words[2], 16) == ADDR_SLOT_CYCLES:
                slot_cycles = int(words[3], 16) & 0xFFFFF
            elif words and words[0] == "E":
                end = int(words[1])
    if end is None:
        fail(f"no E line in {path}")
    return beams, slot_cycles, end


def idle_windows(args):
    """Windows of the idle run: one slot tick with its prediction and whole pass, then the quiet rest."""
    beams, slot_cycles, end = read_stimulus(os.path.join(args.cases, "idle.stim"))
    if slot_cycles is None:
        fail("the idle case does not set SLOT_CYCLES, so its timer ticks are not known")
    busy = (args.idle_tick - args.idle_margin, args.idle_tick + args.pass_cycles + args.idle_margin)
    quiet = (busy[1], args.idle_tick + slot_cycles - args.idle_margin)
    if quiet[1] - quiet[0] < 100:
        fail(f"the quiet window, edges {quiet[0]} to {quiet[1]}, is shorter than 100 cycles")
    last = max(busy[1], quiet[1])
    if last > end or (beams and min(beams) <= last):
        fail(f"the idle windows end at edge {last}, past the first subcarrier or the end edge of the case")
    if busy[1] - busy[0] >= args.slot_cycles:
        fail(f"the busy window of {busy[1] - busy[0]} cycles does not fit a slot of {args.slot_cycles}")
    return {"idle_busy": busy, "idle_quiet": quiet}, slot_cycles


def workload_window(args):
    """Sustained full load, from the first antenna word of the longest subcarrier run to its last word."""
    beams, _, end = read_stimulus(os.path.join(args.cases, "workload.stim"))
    best, start = (0, 0), 0
    for index in range(1, len(beams) + 1):
        if index == len(beams) or beams[index] - beams[index - 1] != args.spacing:
            if index - start > best[0]:
                best = (index - start, start)
            start = index
    count, first = best
    if count < 100:
        fail("the workload has no sustained run of 100 subcarriers or more")
    window = (beams[first] + args.latency, beams[first + count - 1] + args.latency + 1)
    if window[1] > end:
        fail(f"the workload ends at edge {end}, before its last antenna word at {window[1] - 1}")
    return window


def simulate(args, name, test, window):
    raw = os.path.join(args.work, f"{name}.raw.saif")
    log = os.path.join(args.work, f"{name}.sim.log")
    command = [args.sim, f"+stim={os.path.join(args.cases, test + '.stim')}", f"+period_ns={args.period_ns}",
               f"+saif={raw}", f"+window_from={window[0]}", f"+window_to={window[1]}"]
    run(command, log, args.sim_timeout)

    with open(log) as source:
        text = source.read()
    failures = [line for line in text.splitlines() if line.startswith(("REPLAY FAIL", "%Error"))]
    if failures:
        fail(f"{name} simulation: {failures[0]} (see {log})")
    if f"REPLAY DONE edge {window[1]}" not in text.splitlines():
        fail(f"{name} simulation did not reach edge {window[1]}, see {log}")

    saif = os.path.join(args.work, f"{name}.saif")
    summary = os.path.join(args.work, f"{name}.window.json")
    run([sys.executable, os.path.join(HERE, "saif_window.py"), "--raw", raw, "--sim-log", log,
         "--out", saif, "--summary", summary], os.path.join(args.work, f"{name}.saif_window.log"), 1800)
    os.remove(raw)
    with open(summary) as source:
        window_figures = json.load(source)
    window_figures["run"] = f"{test} case replayed to edge {window[1]}"
    return saif, window_figures


def analyse(args, name, saif):
    env = dict(os.environ,
               TARGETS_LIB_DIR=args.lib_dir, TARGETS_POWER_CORNER=args.corner,
               TARGETS_MACRO_LIBS=" ".join(args.macro_lib), TARGETS_SLICE_NETLIST=args.slice_netlist,
               TARGETS_TOP_NETLIST=args.top_netlist, TARGETS_TOP_SDC=args.top_sdc,
               TARGETS_TOP_SPEF=args.top_spef, TARGETS_SLICE_SPEF=args.slice_spef,
               TARGETS_SAIF_SCOPE=args.saif_scope, TARGETS_SAIF=saif)
    log = os.path.join(args.work, f"{name}.sta.log")
    run(["sta", "-no_init", "-exit", os.path.join(HERE, "power_report.tcl")], log, args.sta_timeout, env)
    return parse_sta(log)


def parse_sta(log):
    figures = {"groups": {}, "memories": {}, "origins": {}, "ports": [], "parasitics": []}
    section = None
    done = False
    with open(log) as source:
        for number, line in enumerate(source, start=1):
            line = line.rstrip("\n")
            if line.startswith("PARASITICS "):
                figures["parasitics"].append(line.split(" ", 1)[1])
                continue
            if line in ("ACTIVITY BEGIN", "POWER BEGIN", "PORTS BEGIN", "PARASITIC BEGIN") \
                    or line.startswith("MEMORIES BEGIN"):
                section = line.split()[0]
                if section == "MEMORIES":
                    figures["memory_count"] = int(line.split()[2])
                continue
            if line.endswith(" END"):
                section = None
                continue
            if line == "DONE":
                done = True
                continue
            if section is None or not line.strip() or set(line.strip()) <= set("-"):
                continue
            if section == "PARASITIC":
                match = re.match(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$", line.strip())
                if not match:
                    fail(f"{log} line {number}: cannot read '{line}'")
                figures["parasitic_" + match.group(2).replace(" ", "_")] = int(match.group(1))
            elif section == "ACTIVITY":
                match = ORIGIN_ROW.match(line.strip())
                if match:
                    figures["origins"][match.group(1)] = int(match.group(2))
                elif not re.match(r"^Annotated \d+ pin activities\.$", line.strip()):
                    fail(f"{log} line {number}: cannot read '{line}'")
            elif section == "POWER":
                match = GROUP_ROW.match(line.strip())
                if match:
                    figures["groups"][match.group(1)] = [float(match.group(index)) for index in range(2, 6)]
                elif not re.match(r"^(Group\s+Internal|Power\s+Power|\s*[-\d.]+%)", line.strip()):
                    fail(f"{log} line {number}: cannot read '{line}'")
            elif section == "MEMORIES":
                match = INSTANCE_ROW.match(line)
                if match:
                    figures["memories"][match.group(5)] = [float(match.group(index)) for index in range(1, 5)]
                elif not re.match(r"^\s*(Internal\s+Switching|Power\s+Power)", line):
                    fail(f"{log} line {number}: cannot read '{line}'")
            elif section == "PORTS":
                match = PORT_ROW.match(line)
                if not match:
                    fail(f"{log} line {number}: cannot read '{line}'")
                figures["ports"].append((match.group(1), match.group(2), float(match.group(3)),
                                         float(match.group(4)), match.group(5)))
    if not done:
        fail(f"{log} is incomplete, the STA run did not finish")
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        if group not in figures["groups"]:
            fail(f"{log} has no {group} row in its power report")
    if len(figures["memories"]) != figures.get("memory_count", -1):
        fail(f"{log} lists {len(figures['memories'])} memories, expected {figures.get('memory_count')}")
    if not figures["origins"]:
        fail(f"{log} has no activity annotation report")
    return figures


def judge_run(args, name, figures, window, problems, lines):
    origins = figures["origins"]
    total_pins = sum(origins.values())
    annotated = origins.get("saif", 0)
    coverage = 100.0 * annotated / total_pins if total_pins else 0.0
    memory = sum(values[3] for values in figures["memories"].values())
    total = figures["groups"]["Total"][3]
    standard = total - memory - figures["groups"]["Pad"][3]
    figures["standard_w"] = standard
    figures["coverage_pct"] = coverage

    edges = window["edges"]
    lines.append(f"{name}: edges {edges[0]} to {edges[1]} ({edges[1] - edges[0]} cycles), {window['run']}")
    if "window_ns" in window:
        lines.append(f"  activity window {window['start_ns']:.4f} to {window['end_ns']:.4f} ns "
                     f"({window['window_ns']:.1f} ns)")
    lines.append("  activity origins: " + ", ".join(f"{origin} {count}" for origin, count in sorted(origins.items()))
                 + f"; {coverage:.2f}% of {total_pins} pins from the activity file")
    lines.append("  parasitics: " + "; ".join(figures["parasitics"][:2])
                 + (f" and {len(figures['parasitics']) - 2} more" if len(figures["parasitics"]) > 2 else ""))
    lines.append(f"  drivers without parasitics: {figures.get('parasitic_unannotated', 0)}, "
                 f"partly without: {figures.get('parasitic_partially_unannotated', 0)}")
    lines.append(f"  {'group':<15}{'internal':>12}{'switching':>12}{'leakage':>12}{'total':>12}  (mW)")
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        values = figures["groups"][group]
        lines.append(f"  {group:<15}" + "".join(f"{value * 1e3:>12.4f}" for value in values))
    by_macro = {}
    for instance, values in figures["memories"].items():
        macro = "tracker memory" if "u_tracker" in instance else "weight banks"
        count, power = by_macro.get(macro, (0, 0.0))
        by_macro[macro] = (count + 1, power + values[3])
    for macro, (count, power) in sorted(by_macro.items()):
        lines.append(f"  {macro}: {count} instances, {power * 1e3:.4f} mW (not counted)")
    lines.append(f"  standard cells: {standard * 1e3:.4f} mW (total less memories and pads)")
    if abs(figures["groups"]["Macro"][3] - memory) > 0.01 * max(memory, 1e-9):
        lines.append(f"  note: the Macro group ({figures['groups']['Macro'][3] * 1e3:.4f} mW) is not the memories' sum")

    if coverage < args.coverage_min:
        problems.append(f"{name}: only {coverage:.2f}% of pins annotated, at least {args.coverage_min:g}% needed")

    # the window's clock and traffic, as the activity file has them
    def annotated_rows(port):
        return [row for row in figures["ports"] if row[0] == port and row[4] == "saif"]

    clock = [row for row in figures["ports"] if row[0] == "core_clk"]
    expected = 2.0 / (args.period_ns * 1e-9)
    if not clock or any(abs(row[2] - expected) > 0.01 * expected for row in clock):
        problems.append(f"{name}: core_clk pins do not toggle at {expected:.4g}/s")
    beam = annotated_rows("beam_valid")
    meas = annotated_rows("meas_valid")
    writes = annotated_rows("we_in")
    if not beam or not meas:
        problems.append(f"{name}: beam_valid or meas_valid has no annotated pin")
    if len(writes) != len(figures["memories"]):
        problems.append(f"{name}: {len(writes)} memory write enables annotated, {len(figures['memories'])} expected")
    starts = [row for row in annotated_rows("bcast_start") if row[1].startswith("g_slice")]
    started = {row[1].split("/")[0] for row in starts}
    if len(started) != 8:
        problems.append(f"{name}: bcast_start annotated in {len(started)} of 8 slices")
    beam_rate = max((row[2] for row in beam), default=0.0)
    meas_rate = max((row[2] for row in meas), default=0.0)
    start_rate = max((row[2] for row in starts), default=0.0)
    bank_rate = max((row[2] for row in writes if "u_weight_bank" in row[1]), default=0.0)
    lines.append(f"  toggle rates: beam_valid {beam_rate:.4g}/s, slice bcast_start {start_rate:.4g}/s, "
                 f"meas_valid {meas_rate:.4g}/s, weight bank we_in {bank_rate:.4g}/s, "
                 f"core_clk {max((row[2] for row in clock), default=0.0):.4g}/s")
    if name.startswith("idle"):
        if beam_rate > 0.0 or any(row[3] > 0.0 for row in beam):
            problems.append(f"{name}: beam_valid is active in the idle activity file")
        if start_rate > 0.0:
            problems.append(f"{name}: the slices see subcarriers (bcast_start) in the idle activity file")
    if name == "idle_busy":
        if meas_rate == 0.0:
            problems.append("idle_busy: no measurements in the window, so the tracker is not exercised")
        if bank_rate == 0.0:
            problems.append("idle_busy: no weight writes, so the window misses the pass")
    elif name == "idle_quiet" and bank_rate > 0.0:
        problems.append("idle_quiet: weight writes in the window, so a pass runs in it")
    elif name == "workload" and (beam_rate == 0.0 or start_rate == 0.0):
        problems.append("workload: no subcarriers in the full-load activity file")
    lines.append("")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", default="", help="gate-level simulation built with power_replay.sv")
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--period-ns", type=float, default=0.9042)
    parser.add_argument("--spacing", type=int, default=8)
    parser.add_argument("--latency", type=int, default=20)
    parser.add_argument("--idle-tick", type=int, default=20041, help="edge of the slot tick in the busy window")
    parser.add_argument("--idle-margin", type=int, default=50)
    parser.add_argument("--pass-cycles", type=int, default=9000)
    parser.add_argument("--slot-cycles", type=int, default=552960, help="cycles of a real slot")
    parser.add_argument("--idle-activity", help="an activity file for both idle windows instead of simulations")
    parser.add_argument("--workload-activity", help="an activity file to use for full load instead of a simulation")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--macro-lib", nargs="+", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--top-spef", default="")
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--saif-scope", default="power_replay/dut")
    parser.add_argument("--limit", type=float, default=15.0)
    parser.add_argument("--coverage-min", type=float, default=95.0)
    parser.add_argument("--sim-timeout", type=int, default=3600)
    parser.add_argument("--sta-timeout", type=int, default=3600)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--label", default="")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--result", required=True)
    args = parser.parse_args()

    for path in [args.slice_netlist, args.top_netlist, args.top_sdc, args.slice_spef] + args.macro_lib \
            + ([args.top_spef] if args.top_spef else []) \
            + [path for path in (args.idle_activity, args.workload_activity) if path]:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    if not (args.idle_activity and args.workload_activity) and not os.path.isfile(args.sim):
        fail(f"missing simulation {args.sim}")
    os.makedirs(args.work, exist_ok=True)

    # windows
    windows, case_slot = idle_windows(args)
    windows["workload"] = workload_window(args)
    given = {"idle_busy": args.idle_activity, "idle_quiet": args.idle_activity, "workload": args.workload_activity}
    for name in RUNS:
        print(f"power_target: {name} window, edges {windows[name][0]} to {windows[name][1]}"
              + (f", activity from {given[name]}" if given[name] else ""))

    # simulations, then the analyses
    jobs = max(1, min(args.jobs, len(RUNS)))
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        simulated = {name: pool.submit(simulate, args, name, name.split("_")[0], windows[name])
                     for name in RUNS if not given[name]}
        activity = {name: future.result() for name, future in simulated.items()}
    for name in RUNS:
        if given[name]:
            activity[name] = (given[name], {"run": f"activity file {given[name]}, no simulation"})
        activity[name][1]["edges"] = list(windows[name])
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        analysed = {name: pool.submit(analyse, args, name, activity[name][0]) for name in RUNS}
        figures = {name: future.result() for name, future in analysed.items()}

    lines = [f"Idle standard-cell power against full load, limit {args.limit:g}%, corner {args.corner}"]
    if args.label:
        lines.append(f"Figures are {args.label}s: the top netlist is not the final one, "
                     f"and its nets have {'the given' if args.top_spef else 'no'} parasitics.")
    lines.append("")
    problems = []
    for name in RUNS:
        judge_run(args, name, figures[name], activity[name][1], problems, lines)

    # A real slot holds one tick, its prediction and its pass, as in the busy
    # window, and quiet cycles for the rest.
    busy_cycles = windows["idle_busy"][1] - windows["idle_busy"][0]
    quiet_cycles = windows["idle_quiet"][1] - windows["idle_quiet"][0]
    busy = figures["idle_busy"]["standard_w"]
    quiet = figures["idle_quiet"]["standard_w"]
    idle = (busy * busy_cycles + quiet * (args.slot_cycles - busy_cycles)) / args.slot_cycles
    full = figures["workload"]["standard_w"]
    if full <= 0.0 or busy <= 0.0 or quiet <= 0.0:
        fail("a standard-cell power figure is not positive")
    lines.append(f"slot average over {args.slot_cycles} cycles: busy {busy * 1e3:.4f} mW for {busy_cycles} cycles, "
                 f"quiet {quiet * 1e3:.4f} mW for {args.slot_cycles - busy_cycles} cycles")
    if quiet_cycles < 1000:
        lines.append(f"  note: the quiet window has only {quiet_cycles} cycles, because the idle case runs "
                     f"slots of {case_slot} cycles, and it stands for the rest of the slot")
    ratio = 100.0 * idle / full
    if ratio > args.limit:
        problems.append(f"idle is {ratio:.2f}% of full load")
    lines.append(f"idle {idle * 1e3:.4f} mW against full load {full * 1e3:.4f} mW: {ratio:.2f}%, "
                 f"limit {args.limit:g}%, {'PASS' if not problems else 'FAIL'}")
    lines += [f"  FAIL {problem}" for problem in problems]
    lines += [f"slice netlist: {args.slice_netlist}", f"top netlist: {args.top_netlist}",
              f"slice parasitics: {args.slice_spef}", f"top parasitics: {args.top_spef or 'none'}"]
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    coverage = min(figures[name]["coverage_pct"] for name in RUNS)
    sources = [args.top_netlist, args.slice_netlist, args.slice_spef] + ([args.top_spef] if args.top_spef else [])
    write_result(args.result, "idle_power",
                 f"{ratio:.2f}% ({idle * 1e3:.3f} of {full * 1e3:.3f} mW, coverage {coverage:.2f}%)",
                 f"at most {args.limit:g}% of full load", not problems, sources, args.label)
    sys.exit(0 if not problems else 1)


if __name__ == "__main__":
    main()
