#!/usr/bin/env python3
"""Slice utilization and the channels between the slices, from the figures of floorplan_figures.tcl."""

import argparse
import sys

from results import write_result

SLICE_COUNT = 8
ROW_TOLERANCE_UM = 1.0


def read_figures(path):
    figures = {"slice_instance": [], "macro_instance": []}
    ended = False
    with open(path) as source:
        for number, line in enumerate(source, start=1):
            words = line.split()
            if not words:
                continue
            if words[0] == "end":
                ended = True
            elif words[0] in ("slice_instance", "macro_instance"):
                if len(words) != 9:
                    sys.exit(f"floorplan_targets: {path} line {number}: cannot read '{line.strip()}'")
                name, master, orient, status = words[1:5]
                box = [float(value) for value in words[5:9]]
                figures[words[0]].append({"name": name, "master": master, "orient": orient,
                                          "status": status, "box": box})
            elif len(words) >= 2:
                figures[words[0]] = words[1:]
            else:
                sys.exit(f"floorplan_targets: {path} line {number}: cannot read '{line.strip()}'")
    if not ended:
        sys.exit(f"floorplan_targets: {path} is incomplete, the OpenROAD run did not finish")
    return figures


def need(figures, key, count):
    if key not in figures or len(figures[key]) < count:
        sys.exit(f"floorplan_targets: figure {key} missing")
    return figures[key]


def utilization(args, figures, lines):
    value = float(need(figures, "slice_utilization_pct", 1)[0])
    width, height = need(figures, "slice_core_um", 2)[:2]
    lines.append("Slice utilization")
    lines.append(f"  core {float(width):.3f} x {float(height):.3f} um, "
                 f"{float(need(figures, 'slice_core_area_um2', 1)[0]):.1f} um2")
    for group in ("cells", "taps", "macros", "spacers", "other"):
        count, area = need(figures, f"slice_{group}", 2)[:2]
        counted = "counted" if group in ("cells", "taps", "macros") else "not counted"
        lines.append(f"  {group:<8}{int(count):>8} {float(area):>10.1f} um2  {counted}")
    unplaced = int(need(figures, "slice_unplaced", 1)[0])
    lines.append(f"  utilization {value:.2f}% (cells, taps and macros over the core; "
                 f"target {args.utilization:.0f}%, accepted within {args.utilization_tolerance:g} points)")
    lines.append("")
    others = int(need(figures, "slice_other", 2)[0])
    passed = abs(value - args.utilization) <= args.utilization_tolerance and unplaced == 0 and others == 0
    if unplaced or others:
        lines.append(f"  FAIL {unplaced} unplaced instances, {others} instances of an unknown type")
    limit = f"{args.utilization:.0f}% within {args.utilization_tolerance:g} points"
    write_result(args.result_utilization, "slice_utilization", f"{value:.2f}%", limit, passed, [args.slice_odb])
    return passed


def rows_of(slices):
    rows = []
    for instance in sorted(slices, key=lambda item: item["box"][1]):
        if rows and abs(instance["box"][1] - rows[-1][0]["box"][1]) <= ROW_TOLERANCE_UM:
            rows[-1].append(instance)
        else:
            rows.append([instance])
    return [sorted(row, key=lambda item: item["box"][0]) for row in rows]


def cells_in(cells, box):
    inside = {}
    for kind, x, y in cells:
        if box[0] < x < box[2] and box[1] < y < box[3]:
            inside[kind] = inside.get(kind, 0) + 1
    return inside


def channels(args, figures, lines):
    slices = figures["slice_instance"]
    die = [float(value) for value in need(figures, "top_die_um", 4)]
    cell_path, cell_count = need(figures, "top_cells_file", 2)[:2]
    cells = []
    with open(cell_path) as source:
        for line in source:
            words = line.split()
            if len(words) != 3:
                sys.exit(f"floorplan_targets: {cell_path}: cannot read '{line.strip()}'")
            cells.append((words[0], float(words[1]), float(words[2])))
    if len(cells) != int(cell_count):
        sys.exit(f"floorplan_targets: {cell_path} holds {len(cells)} cells, expected {cell_count}")

    problems = []
    lines.append("Slice instances in the top")
    for instance in sorted(slices, key=lambda item: item["name"]):
        box = instance["box"]
        lines.append(f"  {instance['name']:<22}{instance['orient']:<4}{instance['status']:<8}"
                     f"({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f})")
        if instance["status"] not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            problems.append(f"{instance['name']} is {instance['status']}")
    for instance in figures["macro_instance"]:
        box = instance["box"]
        lines.append(f"  {instance['name']:<22}{instance['orient']:<4}{instance['status']:<8}"
                     f"({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f})  {instance['master']}")
    if len(slices) != SLICE_COUNT:
        problems.append(f"{len(slices)} slice instances, expected {SLICE_COUNT}")

    rows = rows_of(slices)
    if len(rows) != 2 or any(len(row) != SLICE_COUNT // 2 for row in rows):
        problems.append("the slices do not form two rows of four: rows of "
                        + ", ".join(str(len(row)) for row in rows))

    # plain channels between neighbours in a row
    widths = []
    lines.append("")
    lines.append(f"Channels between neighbouring slices in a row (limit {args.channel_limit:g} um)")
    for index, row in enumerate(rows):
        for left, right in zip(row, row[1:]):
            width = right["box"][0] - left["box"][2]
            widths.append(width)
            box = (left["box"][2], max(left["box"][1], right["box"][1]),
                   right["box"][0], min(left["box"][3], right["box"][3]))
            inside = cells_in(cells, box)
            held = ", ".join(f"{kind} {number}" for kind, number in sorted(inside.items())) or "no cells"
            verdict = "ok" if 0.0 <= width <= args.channel_limit else "FAIL"
            lines.append(f"  row {index}: {left['name']} to {right['name']}: {width:.3f} um, {held}  {verdict}")
            if width < 0.0:
                problems.append(f"{left['name']} and {right['name']} overlap by {-width:.3f} um")
            elif width > args.channel_limit:
                problems.append(f"channel of {width:.3f} um between {left['name']} and {right['name']}")
            if abs(left["box"][1] - right["box"][1]) > 1e-3:
                lines.append(f"    note: the two are offset by {right['box'][1] - left['box'][1]:.3f} um in y")

    # the spine and everything else between instances
    lines.append("")
    lines.append("Other gaps (reported, not judged)")
    if len(rows) == 2:
        lower, upper = rows
        spine = [top["box"][1] - bottom["box"][3] for bottom, top in zip(lower, upper)]
        lines.append(f"  spine between the rows: {min(spine):.3f} to {max(spine):.3f} um")
        for bottom, top in zip(lower, upper):
            lines.append(f"  column {bottom['name']} / {top['name']}: spine {top['box'][1] - bottom['box'][3]:.3f} um, "
                         f"x offset {top['box'][0] - bottom['box'][0]:.3f} um")
        for name, row in (("lower", lower), ("upper", upper)):
            lines.append(f"  {name} row to the die: west {row[0]['box'][0] - die[0]:.3f} um, "
                         f"east {die[2] - row[-1]['box'][2]:.3f} um, "
                         f"{'south' if name == 'lower' else 'north'} "
                         f"{(row[0]['box'][1] - die[1]) if name == 'lower' else (die[3] - row[0]['box'][3]):.3f} um")
    for instance in figures["macro_instance"]:
        box = instance["box"]
        near = min(slices, key=lambda item: max(item["box"][0] - box[2], box[0] - item["box"][2],
                                                 item["box"][1] - box[3], box[1] - item["box"][3]))
        gap = max(near["box"][0] - box[2], box[0] - near["box"][2], near["box"][1] - box[3], box[1] - near["box"][3])
        lines.append(f"  {instance['name']} to the nearest slice ({near['name']}): {gap:.3f} um")
        if gap < 0.0:
            problems.append(f"{instance['name']} overlaps {near['name']}")
    lines.append("")
    for problem in problems:
        lines.append(f"  FAIL {problem}")

    passed = not problems and len(widths) == SLICE_COUNT - 2
    figure = f"widest {max(widths):.3f} um of {len(widths)}" if widths else "no channels"
    write_result(args.result_channels, "channels", figure, f"at most {args.channel_limit:g} um", passed,
                 [args.top_odb], args.label)
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True)
    parser.add_argument("--slice-odb", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--utilization", type=float, default=54.0)
    parser.add_argument("--utilization-tolerance", type=float, default=3.0)
    parser.add_argument("--channel-limit", type=float, default=12.0)
    parser.add_argument("--label", default="")
    parser.add_argument("--report", required=True)
    parser.add_argument("--result-utilization", required=True)
    parser.add_argument("--result-channels", required=True)
    args = parser.parse_args()

    figures = read_figures(args.figures)
    lines = []
    if args.label:
        lines += [f"The top's figures are {args.label}s, from a database that is not final.", ""]
    util_passed = utilization(args, figures, lines)
    channels_passed = channels(args, figures, lines)
    lines += [f"slice database: {args.slice_odb}", f"top database: {args.top_odb}"]
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if util_passed and channels_passed else 1)


if __name__ == "__main__":
    main()
