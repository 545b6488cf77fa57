#!/usr/bin/env python3
"""Latency of every slice instance, from the workload run of the top testbench."""

import argparse
import re
import sys

from results import write_result

SLICE_COUNT = 8
SLICE_LINE = re.compile(r"^\s*slice (\d+): (\d+) words checked, (\d+) optional seen, latency (\d+)(?: to (\d+))? cycles\s*$")
NO_WORDS = re.compile(r"^\s*slice (\d+): no words\s*$")
FIGURE = re.compile(r"^FIGURE latency_cycles (\d+)\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="the workload run's log of the bench")
    parser.add_argument("--limit", type=int, default=29)
    parser.add_argument("--report", required=True)
    parser.add_argument("--result", required=True)
    args = parser.parse_args()

    try:
        with open(args.log) as log:
            text = log.read().splitlines()
    except OSError as error:
        sys.exit(f"latency_target: cannot read the bench log: {error}")

    latencies = {}
    problems = []
    figure = None
    bench_pass = False
    for line in text:
        match = SLICE_LINE.match(line)
        if match:
            index, words = int(match.group(1)), int(match.group(2))
            low = int(match.group(4))
            high = int(match.group(5)) if match.group(5) else low
            if index in latencies:
                problems.append(f"slice {index} is reported twice")
            latencies[index] = (low, high, words)
            continue
        match = NO_WORDS.match(line)
        if match:
            problems.append(f"slice {match.group(1)} has no words")
            latencies[int(match.group(1))] = None
            continue
        match = FIGURE.match(line)
        if match:
            figure = int(match.group(1))
        elif line.strip() == "BENCH PASS":
            bench_pass = True
        elif line.startswith("BENCH FAIL"):
            problems.append(line.strip())

    lines = [f"Latency from beam input to antenna output, limit {args.limit} cycles, the same in all {SLICE_COUNT}", ""]
    for index in range(SLICE_COUNT):
        if index not in latencies:
            problems.append(f"no latency line for slice {index}")
            lines.append(f"  slice {index}: missing")
        elif latencies[index] is not None:
            low, high, words = latencies[index]
            span = f"{low}" if low == high else f"{low} to {high}"
            lines.append(f"  slice {index}: {span} cycles over {words} words")
            if low != high:
                problems.append(f"slice {index} varies from {low} to {high} cycles")
            if words == 0:
                problems.append(f"slice {index} has no checked words")
    extra = sorted(index for index in latencies if not 0 <= index < SLICE_COUNT)
    if extra:
        problems.append("unknown slices " + ", ".join(str(index) for index in extra))

    measured = {latency[1] for index, latency in latencies.items() if latency is not None}
    if len(measured) > 1:
        problems.append("the latency differs between instances: " + ", ".join(str(value) for value in sorted(measured)))
    if figure is None:
        problems.append("no FIGURE latency_cycles line")
    elif measured and figure != max(measured):
        problems.append(f"FIGURE latency_cycles {figure} disagrees with the instances")
    if not bench_pass:
        problems.append("no BENCH PASS line")
    worst = max(measured) if measured else None
    if worst is not None and worst > args.limit:
        problems.append(f"latency {worst} cycles over the limit")

    lines.append("")
    lines += [f"  FAIL {problem}" for problem in problems]
    lines.append(f"bench log: {args.log}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    passed = not problems
    shown = f"{worst} cycles in all {SLICE_COUNT}" if passed else \
        ("per-instance figures missing" if worst is None else f"{', '.join(str(value) for value in sorted(measured))} cycles")
    write_result(args.result, "latency", shown, f"at most {args.limit} cycles, identical in all {SLICE_COUNT}",
                 passed, [args.log])
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
