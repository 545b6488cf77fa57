#!/usr/bin/env python3
"""Simulation models of the standard cells that the given netlists use, from the kit's Liberty."""

import argparse
import os
import re
import subprocess
import sys

CELL_PATTERN = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:SL|L|R))\s+\S")
MODULE_PATTERN = re.compile(r"^module\s+([A-Za-z0-9_]+)\s*\(")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FAMILIES = ["AO", "OA", "SIMPLE", "INVBUF", "SEQ"]


def used_cells(netlists):
    cells = set()
    for path in netlists:
        with open(path) as netlist:
            for line in netlist:
                match = CELL_PATTERN.match(line)
                if match:
                    cells.add(match.group(1))
    return cells


def liberty_files(lib_dir, corner, vts):
    files = []
    for vt in sorted(vts):
        for family in FAMILIES:
            found = [name for name in os.listdir(lib_dir)
                     if name.startswith(f"asap7sc7p5t_{family}_{VT_NAMES[vt]}_{corner}_nldm")]
            if len(found) != 1:
                sys.exit(f"gate_models: expected one {family} {VT_NAMES[vt]} {corner} Liberty in {lib_dir}, found {found}")
            files.append(os.path.join(lib_dir, found[0]))
    return files


def split_modules(text):
    modules = {}
    name, body = None, []
    for line in text.splitlines(keepends=True):
        if name is None:
            match = MODULE_PATTERN.match(line)
            if match:
                name, body = match.group(1), [line]
        else:
            body.append(line)
            if line.startswith("endmodule"):
                modules[name] = "".join(body)
                name = None
    return modules


def ports_only_trace(module):
    """Stops tracing at the first internal net, so that the activity file holds only cell pins."""
    header = module[:module.index(")")]
    ports = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", header.split("(", 1)[1]))
    lines = module.splitlines(keepends=True)
    # The pragma holds to the end of the file, not of the module.
    lines.insert(1, "  /* verilator tracing_on */\n")
    for index, line in enumerate(lines[1:], start=1):
        match = re.match(r"\s*(?:wire|reg)\s+(?:\[[^]]*\]\s*)?([A-Za-z_][A-Za-z0-9_]*)", line)
        if match and match.group(1) not in ports:
            lines.insert(index, "  /* verilator tracing_off */\n")
            break
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--clock-gate-model", required=True,
                        help="Verilog of the kit's integrated clock gate")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    cells = used_cells(args.netlists)
    if not cells:
        sys.exit("gate_models: no kit cells found in " + " ".join(args.netlists))

    # clock gates
    # Yosys cannot model the Liberty statetable of the ICG cells, so they come
    # from the hand-written model. Every other ICG flavour is an error.
    with open(args.clock_gate_model) as model:
        gate_text = model.read()
    gate_modules = split_modules(gate_text)
    gates = {cell for cell in cells if cell.startswith("ICG")}
    missing_gates = gates - set(gate_modules)
    if missing_gates:
        sys.exit("gate_models: no model for clock gate(s) " + " ".join(sorted(missing_gates)))

    # physical-only cells
    # Tap, fill and decap cells have no Liberty function, and write_verilog
    # keeps the taps of a placed database. They get empty modules.
    physical = {cell for cell in cells if cell.startswith(("TAPCELL", "FILLER", "DECAP"))}

    # everything else from Liberty
    vts = {cell.rsplit("_", 1)[1] for cell in cells - gates - physical}
    os.makedirs(args.work, exist_ok=True)
    script = os.path.join(args.work, "gate_models.ys")
    raw = os.path.join(args.work, "liberty_cells.v")
    with open(script, "w") as ys:
        for path in liberty_files(args.lib_dir, args.corner, vts):
            ys.write(f"read_liberty -ignore_miss_func {path}\n")
        ys.write(f"write_verilog -noattr {raw}\n")
    log = os.path.join(args.work, "gate_models.yosys.log")
    with open(log, "w") as log_file:
        result = subprocess.run(["yosys", "-q", "-s", script], stdout=log_file, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"gate_models: yosys failed, see {log}")

    with open(raw) as raw_file:
        liberty_modules = split_modules(raw_file.read())
    missing = (cells - gates - physical) - set(liberty_modules)
    if missing:
        sys.exit("gate_models: no Liberty function for " + " ".join(sorted(missing)))

    with open(args.out, "w") as out:
        out.write(f"// Models of {len(cells)} cells from the {args.corner} Liberty and the clock gate model\n")
        out.write("// verilator lint_off\n")
        for cell in sorted(cells):
            if cell in physical:
                out.write(f"module {cell};\n  /* verilator tracing_on */\nendmodule\n")
            elif cell in gates:
                out.write(ports_only_trace(gate_modules[cell]))
            else:
                out.write(ports_only_trace(liberty_modules[cell]))
            out.write("\n")
        out.write("/* verilator tracing_on */\n")
    print(f"gate_models: {len(cells)} cell types ({len(gates)} clock gates, "
          f"{len(physical)} physical-only) written to {args.out}")


if __name__ == "__main__":
    main()
