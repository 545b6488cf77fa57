#!/usr/bin/env python3
"""SLVT share of the cells in the slice and top netlists, and of the whole block."""

import argparse
import re
import sys

from results import write_result

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
KIT_CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SLICE_COUNT = 8


def module_statements(path, module):
    """Statements of one module, split at semicolons."""
    with open(path) as netlist:
        text = netlist.read()
    match = re.search(r"^module\s+" + re.escape(module) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if match is None:
        sys.exit(f"slvt_share: no module {module} in {path}")
    body = re.sub(r"//[^\n]*", "", match.group(1))
    # the port list ends at the first semicolon
    return [statement.strip() for statement in body.split(";")[1:] if statement.strip()]


def count_cells(path, module):
    """Counts the instances of one module by threshold voltage, and lists what is not a kit cell."""
    counts = {"SL": 0, "L": 0, "R": 0}
    physical = {"SL": 0, "L": 0, "R": 0}
    others = {}
    for statement in module_statements(path, module):
        if statement.split()[0] in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"slvt_share: {path}: cannot read '{statement[:80]}'")
        cell = match.group(1)
        vt = KIT_CELL.search(cell)
        if vt is None:
            others[cell] = others.get(cell, 0) + 1
        elif cell.startswith(PHYSICAL):
            physical[vt.group(1)] += 1
        else:
            counts[vt.group(1)] += 1
    return counts, physical, others


def share(slvt, total):
    return 100.0 * slvt / total if total else float("nan")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--limit", type=float, default=28.0)
    parser.add_argument("--label", default="")
    parser.add_argument("--report", required=True)
    parser.add_argument("--result", required=True)
    args = parser.parse_args()

    levels = {}
    levels["slice"] = count_cells(args.slice_netlist, "prc_slice")
    levels["top"] = count_cells(args.top_netlist, "prc_top")

    # the top may hold only slices and its own macros
    slice_instances = levels["top"][2].pop("prc_slice", 0)
    if slice_instances != SLICE_COUNT:
        sys.exit(f"slvt_share: the top netlist has {slice_instances} prc_slice instances, expected {SLICE_COUNT}")

    lines = [f"SLVT share of cells, limit {args.limit:.0f}% at each level and in total", ""]
    if args.label:
        lines = [lines[0], f"The top's figures are {args.label}s, from a netlist that is not final.", ""]
    lines.append(f"{'level':<14}{'SLVT':>8}{'LVT':>8}{'RVT':>8}{'cells':>8}{'SLVT %':>8}"
                 f"{'physical':>10}{'% with':>8}  macros")
    rows = {}
    for name, weight in (("slice", 1), ("top", 1), ("8 slices+top", 0)):
        if weight:
            counts, physical, others = levels[name]
        else:
            counts = {vt: SLICE_COUNT * levels["slice"][0][vt] + levels["top"][0][vt] for vt in counts}
            physical = {vt: SLICE_COUNT * levels["slice"][1][vt] + levels["top"][1][vt] for vt in physical}
            others = {}
            for level, times in (("slice", SLICE_COUNT), ("top", 1)):
                for cell, number in levels[level][2].items():
                    others[cell] = others.get(cell, 0) + times * number
        cells = sum(counts.values())
        with_physical = cells + sum(physical.values())
        logic_share = share(counts["SL"], cells)
        all_share = share(counts["SL"] + physical["SL"], with_physical)
        rows[name] = max(logic_share, all_share)
        macros = ", ".join(f"{cell} {number}" for cell, number in sorted(others.items())) or "none"
        lines.append(f"{name:<14}{counts['SL']:>8}{counts['L']:>8}{counts['R']:>8}{cells:>8}{logic_share:>8.2f}"
                     f"{sum(physical.values()):>10}{all_share:>8.2f}  {macros}")

    lines += ["",
              "Every instance of the netlists is counted. Tap, fill and decap cells (physical) are listed apart,",
              "and the share is given without them (SLVT %) and with them (% with). The larger of the two is judged.",
              "Physical-only cells that the netlist does not contain are not counted. Macros and slices are not cells.",
              f"slice netlist: {args.slice_netlist}",
              f"top netlist: {args.top_netlist}"]
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    worst = max(rows.values())
    if worst != worst:
        sys.exit("slvt_share: a level has no cells")
    # The label marks what rests on the top netlist.
    marks = {"slice": "", "top": f" ({args.label})" if args.label else "",
             "8 slices+top": f" ({args.label})" if args.label else ""}
    figure = ", ".join(f"{name} {value:.2f}%{marks[name]}" for name, value in rows.items())
    verdict = worst <= args.limit
    write_result(args.result, "slvt_share", figure, f"at most {args.limit:.0f}% of cells", verdict,
                 [args.slice_netlist, args.top_netlist])
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()
