#!/usr/bin/env python3
"""Collect the flat timing sessions into flat_slack.csv and a text table."""

import argparse
import csv
import fnmatch
import math
import sys
from pathlib import Path

SECTIONS = ["run", "worst", "groups", "clock", "split", "unconstrained", "annotation", "times", "end"]
RUN_KEYS = ["corner", "mode", "top_netlist", "top_spef", "slice_netlist", "slice_spef",
            "estimate", "typical_only_libraries", "time_unit"]
ANNOTATION_KEYS = [f"{kind}_{level}" for kind in ("unannotated", "partial")
                   for level in ("top", "slice", "floating")] + ["spef_warnings"]
INSTANCES = [f"g_slice[{index}].u_slice" for index in range(8)]
GROUPS = ["rst_n", "clk_en", "bcast", "wgt", "cfg_shift", "scan_in", "scan_en", "test_mode",
          "ant", "scan_out"]
INPUT_GROUPS = GROUPS[:8]
GROUP_PORTS = {"rst_n": ["rst_n"], "clk_en": ["clk_en"], "bcast": ["bcast_*"], "wgt": ["wgt_*"],
               "cfg_shift": ["cfg_shift*"], "scan_in": ["scan_in*"], "scan_en": ["scan_en"],
               "test_mode": ["test_mode"], "ant": ["ant_*"], "scan_out": ["scan_out*"]}

# The constraints document's rules for the slice budgets: a minimum lies at
# least 10 ps under the earliest figure, and an output's latest figure holds
# the setup uncertainty, which its maximum leaves out.
MINIMUM_MARGIN = 10.0
SETUP_UNCERTAINTY = 27.0

# Loaded drivers without parasitics that a run may have before it fails.
HANDFUL = 5


class Unparsed(Exception):
    pass


def slack(text, where):
    if text == "none":
        return None
    try:
        value = float(text)
    except ValueError:
        raise Unparsed(f"{where}: slack '{text}' is not a number")
    if not math.isfinite(value):
        raise Unparsed(f"{where}: slack '{text}' is not finite")
    return value


def count(text, where):
    if not text.isdigit():
        raise Unparsed(f"{where}: count '{text}' is not a whole number")
    return int(text)


def read_session(folder, name):
    path = folder / name / "flat.txt"
    if not path.is_file():
        raise Unparsed(f"{name}: no {path}")
    sections = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        where = f"{path}:{number}"
        if fields[0] == "section":
            if len(fields) != 2 or fields[1] not in SECTIONS or fields[1] in sections:
                raise Unparsed(f"{where}: unexpected section line '{line}'")
            current = fields[1]
            sections[current] = []
        elif current is None or current == "end":
            raise Unparsed(f"{where}: line outside a section: '{line}'")
        else:
            sections[current].append((where, fields))
    missing = [section for section in SECTIONS if section not in sections]
    if missing:
        raise Unparsed(f"{name}: sections missing from {path}: {', '.join(missing)}")
    if list(sections) != SECTIONS:
        raise Unparsed(f"{name}: sections out of order in {path}")

    session = {"name": name}
    run = {}
    for where, fields in sections["run"]:
        if fields[0] not in RUN_KEYS or len(fields) < 2:
            raise Unparsed(f"{where}: unexpected run line")
        run[fields[0]] = fields[1:]
    for key in RUN_KEYS:
        if key not in run:
            raise Unparsed(f"{name}: run section has no {key}")
    mode, corner = name.split("_")
    if run["mode"] != [mode] or run["corner"] != [corner]:
        raise Unparsed(f"{name}: session reports mode {run['mode']} and corner {run['corner']}")
    if run["time_unit"] != ["ps"]:
        raise Unparsed(f"{name}: time unit is {run['time_unit']}, not ps")
    if run["estimate"] not in (["yes"], ["no"]):
        raise Unparsed(f"{name}: estimate is {run['estimate']}")
    session["estimate"] = run["estimate"] == ["yes"]
    session["typical_only"] = run["typical_only_libraries"]
    session["top_spef"] = run["top_spef"][0]

    worst = {}
    for where, fields in sections["worst"]:
        if fields[0] in ("setup", "hold") and len(fields) == 4:
            worst[fields[0]] = (slack(fields[1], where), fields[2], fields[3])
        elif fields[0] in ("setup_violations", "hold_violations") and len(fields) == 2:
            worst[fields[0]] = count(fields[1], where)
        else:
            raise Unparsed(f"{where}: unexpected worst line")
    for key in ("setup", "hold", "setup_violations", "hold_violations"):
        if key not in worst:
            raise Unparsed(f"{name}: worst section has no {key}")
    for check in ("setup", "hold"):
        if worst[check][0] is None:
            raise Unparsed(f"{name}: no {check} path at all")
    session["worst"] = worst

    groups = {}
    for where, fields in sections["groups"]:
        if len(fields) != 9 or fields[0] not in INSTANCES or fields[1] not in GROUPS:
            raise Unparsed(f"{where}: unexpected group line")
        key = (fields[0], fields[1])
        if key in groups:
            raise Unparsed(f"{where}: {fields[0]} {fields[1]} given twice")
        groups[key] = {
            "pins": count(fields[2], where),
            "setup": (slack(fields[3], where), fields[4], fields[5]),
            "hold": (slack(fields[6], where), fields[7], fields[8]),
        }
    missing = [f"{instance} {group}" for instance in INSTANCES for group in GROUPS
               if (instance, group) not in groups]
    if missing:
        raise Unparsed(f"{name}: groups missing: {', '.join(missing[:5])}")
    session["groups"] = groups

    clock = {}
    for where, fields in sections["clock"]:
        if len(fields) != 5 or fields[0] not in ["top"] + INSTANCES or fields[0] in clock:
            raise Unparsed(f"{where}: unexpected clock line")
        clock[fields[0]] = (count(fields[1], where), *(slack(value, where) for value in fields[2:]))
    missing = [level for level in ["top"] + INSTANCES if level not in clock]
    if missing:
        raise Unparsed(f"{name}: clock arrival missing for {', '.join(missing)}")
    session["clock"] = clock

    split = {}
    for where, fields in sections["split"]:
        if len(fields) != 5 or fields[0] not in INSTANCES or fields[1] not in GROUPS:
            raise Unparsed(f"{where}: unexpected split line")
        key = (fields[0], fields[1])
        if key in split:
            raise Unparsed(f"{where}: split of {fields[0]} {fields[1]} given twice")
        split[key] = tuple(None if value == "-" else slack(value, where) for value in fields[2:])
    missing = [f"{instance} {group}" for instance in INSTANCES for group in GROUPS
               if (instance, group) not in split]
    if missing:
        raise Unparsed(f"{name}: split missing: {', '.join(missing[:5])}")
    session["split"] = split

    lines = sections["unconstrained"]
    if len(lines) != 1 or lines[0][1][0] != "count" or len(lines[0][1]) != 2:
        raise Unparsed(f"{name}: unconstrained section is not one count line")
    session["unconstrained"] = count(lines[0][1][1], lines[0][0])

    annotation = {}
    for where, fields in sections["annotation"]:
        if fields[0] not in ANNOTATION_KEYS or len(fields) != 2:
            raise Unparsed(f"{where}: unexpected annotation line")
        annotation[fields[0]] = count(fields[1], where)
    for key in ANNOTATION_KEYS:
        if key not in annotation:
            raise Unparsed(f"{name}: annotation section has no {key}")
    session["annotation"] = annotation

    times = {}
    for where, fields in sections["times"]:
        if len(fields) != 2:
            raise Unparsed(f"{where}: unexpected times line")
        times[fields[0]] = slack(fields[1], where)
    if "annotation" not in times:
        raise Unparsed(f"{name}: times section has no total")
    session["seconds"] = times["annotation"]

    # wall time and peak memory from /usr/bin/time, when the session ran under it
    timing = folder / name / "time.txt"
    session["wall"] = session["memory"] = None
    if timing.is_file():
        words = timing.read_text().split()
        if len(words) >= 2:
            try:
                session["wall"] = float(words[-2])
                session["memory"] = int(words[-1]) / 1024 / 1024
            except ValueError:
                raise Unparsed(f"{timing}: not understood: {timing.read_text().strip()}")
    return session


def read_budgets(folder, mode):
    path = folder / f"{mode}.txt"
    if not path.is_file() or path.stat().st_size == 0:
        raise Unparsed(f"budgets: no {path}")
    ports = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        where = f"{path}:{number}"
        if len(fields) != 4 or fields[1] not in ("input", "output") or fields[0] in ports:
            raise Unparsed(f"{where}: unexpected budget line '{line}'")
        ports[fields[0]] = (fields[1], slack(fields[2], where), slack(fields[3], where))
    budgets = {}
    for group, patterns in GROUP_PORTS.items():
        members = [entry for name, entry in ports.items()
                   if any(fnmatch.fnmatchcase(name.split("[")[0], pattern) for pattern in patterns)]
        if not members:
            continue
        directions = {entry[0] for entry in members}
        if len(directions) != 1:
            raise Unparsed(f"{path}: group {group} mixes inputs and outputs")
        budgets[group] = (directions.pop(), min(entry[1] for entry in members),
                          max(entry[2] for entry in members))
    if not budgets:
        raise Unparsed(f"{path}: no slice port budget")
    return budgets


def budget_problems(session, budgets):
    found = []
    rows = {}
    mode = session["name"].split("_")[0]
    for group in GROUPS:
        if group not in budgets[mode]:
            continue
        direction, maximum, minimum = budgets[mode][group]
        row = []
        for instance in INSTANCES:
            _, late, early = session["split"][(instance, group)]
            entry = session["groups"][(instance, group)]
            if late is None or early is None:
                if entry["setup"][0] is not None or entry["hold"][0] is not None:
                    found.append(f"{session['name']}: {instance} {group} is timed but has no top figure")
                row.append(None)
                continue
            need = late - SETUP_UNCERTAINTY if direction == "output" else late
            late_margin = maximum - need
            early_margin = early - (minimum + MINIMUM_MARGIN)
            row.append((late_margin, early_margin))
            if late_margin < 0:
                found.append(f"{session['name']}: {instance} {group} latest {late:.1f} ps is over the "
                             f"maximum of {maximum:g} ps" + (" with the setup uncertainty" if direction == "output" else ""))
            if early_margin < 0:
                found.append(f"{session['name']}: {instance} {group} earliest {early:.1f} ps is under the "
                             f"minimum of {minimum:g} ps plus {MINIMUM_MARGIN:g} ps")
        rows[group] = (maximum, minimum, row)
    return found, rows


def unreached(session):
    entries = session["groups"].values()
    return sum(1 for entry in entries if entry["setup"][0] is None and entry["hold"][0] is None)


def show(value):
    return "-" if value is None else f"{value:.1f}"


def problems_of(session):
    found = []
    for check in ("setup", "hold"):
        value, start, end = session["worst"][check]
        if value < 0:
            found.append(f"{session['name']}: {check} {value:.1f} ps, "
                         f"{session['worst'][check + '_violations']} endpoints, worst {start} to {end}")
    annotation = session["annotation"]
    if annotation["spef_warnings"]:
        found.append(f"{session['name']}: {annotation['spef_warnings']} SPEF names not found in the netlist")
    loaded = annotation["unannotated_slice"]
    if not session["estimate"]:
        loaded += annotation["unannotated_top"] + annotation["partial_top"] + annotation["partial_slice"]
    if loaded > HANDFUL:
        found.append(f"{session['name']}: {loaded} loaded drivers without full parasitics "
                     f"(more than {HANDFUL})")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("sessions", nargs="+")
    parser.add_argument("--estimate", action="store_true",
                        help="accept sessions run without top parasitics, as an estimate")
    parser.add_argument("--no-write", action="store_true", help="print only")
    parser.add_argument("--budgets", type=Path,
                        help="folder of the slice budgets per mode (slice_budgets.tcl), to hold the top to them")
    args = parser.parse_args()

    sessions = []
    errors = []
    for name in args.sessions:
        if name.count("_") != 1:
            errors.append(f"{name}: not a MODE_CORNER session")
            continue
        try:
            sessions.append(read_session(args.folder, name))
        except Unparsed as error:
            errors.append(str(error))
    budgets = {}
    if args.budgets:
        for mode in sorted({name.split("_")[0] for name in args.sessions if name.count("_") == 1}):
            try:
                budgets[mode] = read_budgets(args.budgets, mode)
            except Unparsed as error:
                errors.append(str(error))
    for session in sessions:
        if session["estimate"] and not args.estimate:
            errors.append(f"{session['name']}: run without top parasitics, but --estimate was not given")
        if not session["estimate"] and args.estimate:
            errors.append(f"{session['name']}: --estimate given for a run with top parasitics")
    if errors:
        for error in errors:
            print(f"ERROR {error}")
        print("FLAT TIMING ERROR")
        return 2

    estimate = args.estimate
    out = []
    if estimate:
        out += ["ESTIMATE, NOT A RESULT: the top is a placed netlist without parasitics and without",
                "a clock tree. Its nets carry pin loads only and its clock nets are unbuffered, so",
                "setup, hold and the slice boundary figures below are not flat timing results.", ""]
    out.append("Libraries with a typical view only (derated by the SDC): "
               + ", ".join(sessions[0]["typical_only"]))
    out.append("")

    header = (f"{'session':9} {'setup ps':>9} {'viol':>6} {'hold ps':>9} {'viol':>6} "
              f"{'no path':>7} {'unconstr':>8} {'unannot top':>11} {'unannot slice':>13} {'partial':>8} "
              f"{'floating':>8} {'sta s':>7} {'wall s':>7} {'GB':>5}")
    out += [header, "-" * len(header)]
    for session in sessions:
        worst = session["worst"]
        annotation = session["annotation"]
        out.append(
            f"{session['name']:9} {show(worst['setup'][0]):>9} {worst['setup_violations']:>6} "
            f"{show(worst['hold'][0]):>9} {worst['hold_violations']:>6} {unreached(session):>7} "
            f"{session['unconstrained']:>8} {annotation['unannotated_top']:>11} "
            f"{annotation['unannotated_slice']:>13} "
            f"{annotation['partial_top'] + annotation['partial_slice']:>8} "
            f"{annotation['unannotated_floating'] + annotation['partial_floating']:>8} "
            f"{show(session['seconds']):>7} {show(session['wall']):>7} "
            f"{'-' if session['memory'] is None else format(session['memory'], '.1f'):>5}")
    out.append(f"'no path' counts the {len(INSTANCES) * len(GROUPS)} instance port groups of a session "
               "that no timed path passes through.")
    out.append("")

    # per-instance slack, setup/hold, one table per session
    for session in sessions:
        out.append(f"{session['name']}: slice port groups, setup / hold slack (ps), by instance")
        header = f"{'group':10}" + "".join(f"{'g' + str(index):>14}" for index in range(8))
        out += [header, "-" * len(header)]
        for group in GROUPS:
            cells = []
            for instance in INSTANCES:
                entry = session["groups"][(instance, group)]
                cells.append(f"{show(entry['setup'][0])}/{show(entry['hold'][0])}")
            out.append(f"{group:10}" + "".join(f"{cell:>14}" for cell in cells))
        out.append("")

    # clock arrival at the registers, top against slices
    for session in sessions:
        out.append(f"{session['name']}: core_clk arrival at the registers (ps), min / mean / max")
        for level in ["top"] + INSTANCES:
            registers, low, mean, high = session["clock"][level]
            out.append(f"  {level:22} {registers:6} registers  {show(low):>8} {show(mean):>8} {show(high):>8}")
        out.append("")

    # the top's part of each port group's path, as the slice budgets count it
    for session in sessions:
        out.append(f"{session['name']}: top's part of the path (ps) from the slice's mean register arrival, "
                   "latest / earliest pin (inputs: arrival at the pin; outputs: time before the next edge)")
        header = f"{'group':10}" + "".join(f"{'g' + str(index):>14}" for index in range(8))
        out += [header, "-" * len(header)]
        for group in GROUPS:
            cells = []
            for instance in INSTANCES:
                _, late, early = session["split"][(instance, group)]
                cells.append(f"{show(late)}/{show(early)}")
            out.append(f"{group:10}" + "".join(f"{cell:>14}" for cell in cells))
        out.append("")

    # hold into the slices at FF, the top-to-slice boundary
    fast = [session for session in sessions if session["name"].endswith("_FF")]
    for session in fast:
        worst = None
        for instance in INSTANCES:
            for group in INPUT_GROUPS:
                value = session["groups"][(instance, group)]["hold"]
                if value[0] is not None and (worst is None or value[0] < worst[0][0]):
                    worst = (value, instance, group)
        if worst:
            (value, start, end), instance, group = worst
            out.append(f"{session['name']}: worst hold into a slice {value:.1f} ps at {instance} {group}, "
                       f"{start} to {end}")
    if fast:
        out.append("")

    problems = [problem for session in sessions for problem in problems_of(session)]

    # the top's part against the slice budgets
    if budgets:
        for session in sessions:
            found, rows = budget_problems(session, budgets)
            problems += found
            out.append(f"{session['name']}: margin of the top's part to the slice budgets (ps), "
                       "latest / earliest (maximum less latest; earliest less minimum less "
                       f"{MINIMUM_MARGIN:g})")
            header = f"{'group':10} {'max':>6} {'min':>5}" + "".join(f"{'g' + str(index):>14}" for index in range(8))
            out += [header, "-" * len(header)]
            for group, (maximum, minimum, row) in rows.items():
                cells = ["-/-" if cell is None else f"{cell[0]:.1f}/{cell[1]:.1f}" for cell in row]
                out.append(f"{group:10} {maximum:>6g} {minimum:>5g}" + "".join(f"{cell:>14}" for cell in cells))
            out.append("")
    if problems:
        out.append("Violations:")
        out += [f"  {problem}" for problem in problems]
    else:
        out.append("No violations.")
    if estimate:
        verdict = "FLAT TIMING ESTIMATE (not a result)"
    else:
        verdict = "FLAT TIMING FAIL" if problems else "FLAT TIMING PASS"
    out.append(verdict)

    text = "\n".join(out) + "\n"
    print(text, end="")
    if not args.no_write:
        (args.folder / "flat_summary.txt").write_text(text)
        with open(args.folder / "flat_slack.csv", "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["mode", "corner", "estimate", "instance", "group", "pins",
                             "setup_ps", "setup_start", "setup_end", "hold_ps", "hold_start", "hold_end",
                             "register_mean_ps", "top_part_late_ps", "top_part_early_ps"])
            for session in sessions:
                mode, corner = session["name"].split("_")
                flag = "yes" if session["estimate"] else "no"
                worst = session["worst"]
                writer.writerow([mode, corner, flag, "design", "all", "",
                                 show(worst["setup"][0]), *worst["setup"][1:],
                                 show(worst["hold"][0]), *worst["hold"][1:], "", "", ""])
                for instance in INSTANCES:
                    for group in GROUPS:
                        entry = session["groups"][(instance, group)]
                        writer.writerow([mode, corner, flag, instance, group, entry["pins"],
                                         show(entry["setup"][0]), *entry["setup"][1:],
                                         show(entry["hold"][0]), *entry["hold"][1:],
                                         *(show(value) for value in session["split"][(instance, group)])])
    if estimate:
        return 0
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
