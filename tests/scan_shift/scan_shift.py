#!/usr/bin/env python3
"""Scan shift simulation of the slice or top gate netlist in Verilator."""

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
sys.dont_write_bytecode = True
import trace_chains  # noqa: E402

LIBERTY = [
    "asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib",
]
CLOCK_GATE_MODEL = os.path.join(ROOT, "tb", "models", "ICGx2_ASAP7_75t_R.v")
LEVELS = {
    "slice": {"top": "prc_slice", "chains": 2, "macros": ["fakeram_256x128.sv"], "phases": ["awake", "asleep"]},
    "top": {"top": "prc_top", "chains": 19, "macros": ["fakeram_256x128.sv", "fakeram7_64x256.sv"],
            "phases": ["cold", "asleep"]},
}
RESULT = re.compile(r"^SCAN chain=(\d+) phase=(\w+) length=(\d+) cycles=(\d+) out_checked=(\d+) "
                    r"out_errors=(\d+) flop_checked=(\d+) flop_errors=(\d+)$")
IDLE = re.compile(r"^SCAN gate=(\d+) phase=(\w+) enable=([01]) idle_pulses=(\d+)$")
PULSES = re.compile(r"^SCAN gate=(\d+) phase=(\w+) shift_pulses=(\d+) cycles=(\d+)$")


class RunError(Exception):
    pass


def run_logged(command, log, timeout):
    start = time.monotonic()
    with open(log, "w") as out:
        try:
            process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            raise RunError(f"cannot run {command[0]}: {error.strerror}")
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # verilator hands the work to verilator_bin and make, so the
            # whole process group has to go.
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise RunError(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")
    if process.returncode != 0:
        with open(log) as text:
            tail = text.read().splitlines()[-15:]
        raise RunError(f"{os.path.basename(command[0])} exited with {process.returncode}, see {log}\n"
                       + "\n".join(tail))
    return time.monotonic() - start


def cell_models(work):
    """Models of the kit's cells from its Liberty. The clock gate has no
    function there, so its model comes from the testbench folder."""
    library = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
    files = [os.path.join(library, name.format(vt=vt)) for vt in ("LVT", "RVT", "SLVT") for name in LIBERTY]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise RunError(f"no Liberty file {missing[0]} (is FLOW_HOME set?)")
    models = os.path.join(work, "asap7_cells.v")
    script = f"read_liberty -ignore_miss_func {' '.join(files)}; write_verilog -noattr {models}"
    run_logged(["yosys", "-q", "-p", script], os.path.join(work, "yosys.log"), 300)
    return models


def summarize(trace, log, phases):
    """One line per chain from the simulation log, then the verdict."""
    results = {}
    idle = {}
    pulses = {}
    done = False
    unknown = []
    for line in open(log):
        line = line.strip()
        if match := RESULT.match(line):
            chain, phase = int(match.group(1)), match.group(2)
            results[(chain, phase)] = [int(value) for value in match.groups()[2:]]
        elif match := IDLE.match(line):
            idle[(int(match.group(1)), match.group(2))] = (int(match.group(3)), int(match.group(4)))
        elif match := PULSES.match(line):
            pulses[(int(match.group(1)), match.group(2))] = (int(match.group(3)), int(match.group(4)))
        elif line == "SCAN done":
            done = True
        elif line.startswith("SCAN mismatch"):
            print(line[5:])
        elif line.startswith("SCAN"):
            unknown.append(line)

    passed = done and not unknown
    if not done:
        print("simulation ended without its final line")
    for line in unknown:
        print(f"unparsed: {line}")
    for chain in trace["chains"]:
        index = chain["index"]
        problems = []
        for phase in phases:
            result = results.get((index, phase))
            if result is None:
                problems.append(f"{phase}: no result")
                continue
            length, cycles, out_checked, out_errors, flop_checked, flop_errors = result
            expected_flops = sum(cycles - position for position in range(length))
            if length != chain["length"]:
                problems.append(f"{phase}: simulated length {length}")
            if out_errors or out_checked != cycles - length + 1:
                problems.append(f"{phase}: {out_errors} of {out_checked} output bits wrong")
            if flop_errors or flop_checked != expected_flops:
                problems.append(f"{phase}: {flop_errors} of {flop_checked} flop loads wrong")
        parity = "inverting" if chain["inversions"] % 2 else "non-inverting"
        verdict = "PASS" if not problems else "FAIL (" + "; ".join(problems) + ")"
        passed &= not problems
        ports = f"scan_in[{index}] -> scan_out[{index}]"
        print(f"chain {index:2d}  {ports:<28s} {chain['block']:<18s} "
              f"{chain['length']:5d} flops  {parity:13s} {verdict}")

    for gate, name in enumerate(trace["gates"]):
        problems = []
        if (gate, "asleep") not in idle:
            problems.append("no state before shift")
        else:
            enable, count = idle[(gate, "asleep")]
            if enable or count:
                problems.append(f"open before shift (clk_en {enable}, {count} clock pulses in 16 cycles)")
        for phase in phases:
            count, cycles = pulses.get((gate, phase), (None, None))
            if count is None or count != cycles:
                problems.append(f"{phase}: {count} of {cycles} shift pulses")
        verdict = "PASS" if not problems else "FAIL (" + "; ".join(problems) + ")"
        passed &= not problems
        print(f"root gate {name}: closed before the asleep shift, pulses every shift cycle: {verdict}")
    return passed


def balanced(chains, limit_pct):
    """The longest chain sets the shift time: it may exceed the mean chain
    length by limit_pct at most."""
    lengths = [chain["length"] for chain in chains]
    if not lengths:
        print("chain balance: no chains")
        return False
    mean = sum(lengths) / len(lengths)
    longest = max(lengths)
    over = 100.0 * (longest / mean - 1.0)
    passed = over <= limit_pct
    print(f"chain balance: longest {longest} flops, mean {mean:.1f} over {len(lengths)} chains, "
          f"{over:.1f}% over the mean (at most {limit_pct:g}%): {'PASS' if passed else 'FAIL'}")
    return passed


def run(args):
    config = LEVELS[args.level]
    netlists = [args.slice_netlist] + ([args.top_netlist] if args.level == "top" else [])
    for path in netlists:
        if not os.path.isfile(path):
            raise RunError(f"no netlist {path}")
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            raise RunError(f"no {tool} on PATH")
    work = os.path.abspath(os.path.join(args.work, args.level))
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)

    models = cell_models(work)
    macros = [os.path.join(ROOT, "rtl", "macros", name) for name in config["macros"]]
    print(f"scan-shift {args.level}: {' '.join(netlists)}")

    # chains
    try:
        _, traced, held, gates = trace_chains.trace_design(
            netlists, config["top"], config["chains"], [models, CLOCK_GATE_MODEL] + macros)
    except trace_chains.TraceError as error:
        raise RunError(f"trace: {error}")
    include = os.path.join(work, "scan_chains.svh")
    trace_chains.write_include(include, traced, gates)
    trace = {
        "chains": [],
        "held": held,
        "gates": [trace_chains.display(block) or config["top"] for block, _, _ in gates],
    }
    for chain in traced:
        blocks = {trace_chains.display(block) or "spine" for block, *_ in chain["flops"]}
        trace["chains"].append({
            "index": chain["index"],
            "length": len(chain["flops"]),
            "inversions": chain["inversions"],
            "block": "+".join(sorted(blocks)) if args.level == "top" else config["top"],
            "flops": [trace_chains.display(block, name) for block, name, _, _ in chain["flops"]],
        })
    with open(os.path.join(work, "chains.json"), "w") as out:
        json.dump(trace, out, indent=1)
    print(f"traced {len(traced)} chains, {sum(len(c['flops']) for c in traced)} flops, "
          f"{len(held)} held out of the chains, {len(gates)} root clock gates")

    # build and run
    defines = ["-DSCAN_TOP"] if args.level == "top" else []
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "scan_shift_tb", "-I" + work, "-Mdir", os.path.join(work, "obj"),
               *defines, os.path.join(HERE, "scan_shift_tb.sv"), models, CLOCK_GATE_MODEL, *macros, *netlists]
    seconds = run_logged(command, os.path.join(work, "verilate.log"), args.build_timeout)
    print(f"verilated and built in {seconds:.0f} s")

    # Flops start from random values, so the cold shift does not depend on
    # a reset.
    log = os.path.join(work, "sim.log")
    seconds = run_logged([os.path.join(work, "obj", "Vscan_shift_tb"), "+verilator+rand+reset+2",
                          f"+verilator+seed+{args.seed}"], log, args.sim_timeout)
    print(f"simulated in {seconds:.1f} s (zero delay, shift clock 10 ns on core_clk"
          f"{' and apb_clk' if args.level == 'top' else ''})")
    passed = summarize(trace, log, config["phases"])
    if args.level == "top":
        passed &= balanced(trace["chains"], args.balance_pct)
    return passed


def check_balance(args):
    """The balance check alone on a run's chains.json. With --move, that many
    flops are first moved from the shortest chain to the longest, which gives
    the check a bad input."""
    try:
        with open(args.chains) as stream:
            chains = json.load(stream)["chains"]
    except (OSError, ValueError, KeyError) as error:
        raise RunError(f"cannot read chains from {args.chains}: {error}")
    if args.move:
        chains = sorted(chains, key=lambda chain: chain["length"])
        chains[0] = dict(chains[0], length=chains[0]["length"] - args.move)
        chains[-1] = dict(chains[-1], length=chains[-1]["length"] + args.move)
        print(f"moved {args.move} flops from chain {chains[0]['index']} to chain {chains[-1]['index']}")
    return balanced(chains, args.balance_pct)


def break_chain(args):
    """Copy a slice netlist with one flop of chain 0 taken off its chain:
    its SI moved to its own D net (the trace must fail), or its SE moved to
    a tie-low net (the simulation must fail)."""
    models = cell_models(os.path.dirname(os.path.abspath(args.out)))
    macros = [os.path.join(ROOT, "rtl", "macros", "fakeram_256x128.sv")]
    _, traced, _, _ = trace_chains.trace_design([args.netlist], "prc_slice", 2,
                                                [models, CLOCK_GATE_MODEL] + macros)
    flops = traced[0]["flops"]
    name = flops[len(flops) // 2][1]
    modules = trace_chains.parse_netlist(args.netlist)
    kind, pins = modules["prc_slice"].cells[name]
    if args.pin == "SI":
        target = pins["D"][0]
    else:
        ties = [cell_pins["L"][0] for cell_kind, cell_pins in modules["prc_slice"].cells.values()
                if cell_kind.startswith("TIELO")]
        if not ties:
            raise RunError("no tie-low cell in the netlist")
        target = ties[0]

    text = open(args.netlist).read()
    start = text.index(f" {kind} {trace_chains.reference(name)} (")
    end = text.index(";", start)
    block = text[start:end]
    old = f".{args.pin}({trace_chains.reference(pins[args.pin][0])})"
    if block.count(old) != 1:
        raise RunError(f"cannot find {old} on {name}")
    block = block.replace(old, f".{args.pin}({trace_chains.reference(target)})")
    with open(args.out, "w") as out:
        out.write(text[:start] + block + text[end:])
    print(f"broken copy {args.out}: {name} (flop {len(flops) // 2} of chain 0, counted from 0) "
          f"has {args.pin} on {target}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    runner = commands.add_parser("run")
    runner.add_argument("--level", choices=sorted(LEVELS), required=True)
    runner.add_argument("--slice-netlist", required=True)
    runner.add_argument("--top-netlist")
    runner.add_argument("--work", required=True)
    runner.add_argument("--jobs", type=int, default=3)
    runner.add_argument("--seed", type=int, default=1)
    runner.add_argument("--build-timeout", type=int, default=3600)
    runner.add_argument("--sim-timeout", type=int, default=1200)
    runner.add_argument("--balance-pct", type=float, default=10.0)
    balance = commands.add_parser("balance")
    balance.add_argument("--chains", required=True)
    balance.add_argument("--move", type=int, default=0)
    balance.add_argument("--balance-pct", type=float, default=10.0)
    breaker = commands.add_parser("break")
    breaker.add_argument("--netlist", required=True)
    breaker.add_argument("--pin", choices=["SI", "SE"], required=True)
    breaker.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.command == "break":
        try:
            break_chain(args)
        except (RunError, trace_chains.TraceError) as error:
            print(f"break: {error}")
            return 1
        return 0

    if args.command == "balance":
        try:
            passed = check_balance(args)
        except RunError as error:
            print(error)
            passed = False
        print("SCAN-SHIFT PASS" if passed else "SCAN-SHIFT FAIL")
        return 0 if passed else 1

    if args.level == "top" and not args.top_netlist:
        parser.error("--top-netlist is needed for the top")
    try:
        passed = run(args)
    except RunError as error:
        print(error)
        passed = False
    print("SCAN-SHIFT PASS" if passed else "SCAN-SHIFT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
