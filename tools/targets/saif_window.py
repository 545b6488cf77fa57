#!/usr/bin/env python3
"""Makes Verilator's activity file readable by OpenSTA, and reports the window it covers."""

import argparse
import json
import re
import sys

ID = re.compile(r"^[A-Za-z_][A-Za-z0-9_$\[\]\\.]*$")
NET = re.compile(r"^(\s*)\((\S+) (\(T0 \d+\).*)$")
DURATIONS = re.compile(r"\((T0|T1|TZ|TX|TB|TC) (\d+)\)")
UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True)
    parser.add_argument("--sim-log", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    # window
    start = end = None
    with open(args.sim_log) as log:
        for line in log:
            match = re.match(r"WINDOW start edge (\d+) time_ns ([0-9.]+)", line)
            if match:
                start = float(match.group(2))
            match = re.match(r"WINDOW (?:end edge \d+|final) time_ns ([0-9.]+)", line)
            if match and end is None:
                end = float(match.group(1))
    if start is None or end is None or end <= start:
        sys.exit(f"saif_window: no complete window in {args.sim_log}")

    stack = []
    unit = None
    dropped = 0
    quoted = 0
    with open(args.raw) as raw, open(args.out, "w") as out:
        for number, line in enumerate(raw, start=1):
            stripped = line.strip()
            if stripped.startswith("(TIMESCALE"):
                match = re.match(r"\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)", stripped)
                if not match:
                    sys.exit(f"saif_window: {args.raw} line {number}: cannot read '{stripped}'")
                unit = int(match.group(1)) * UNITS[match.group(2)]
            elif stripped.startswith("(DURATION"):
                # Verilator counts the duration from time 0 even when the dump
                # starts later, so it is replaced by the window's length.
                if unit is None:
                    sys.exit(f"saif_window: {args.raw} has DURATION before TIMESCALE")
                line = f"(DURATION {round((end - start) / unit)})\n"
            elif stripped.startswith("(INSTANCE "):
                name = stripped[len("(INSTANCE "):]
                stack.append(name)
                if not ID.match(name):
                    # OpenSTA reads an instance name with a slash only as a
                    # quoted string, with the slash escaped as in its netlist.
                    if "/" not in name or '"' in name:
                        sys.exit(f"saif_window: {args.raw} line {number}: instance name '{name}' not readable")
                    indent = line[:len(line) - len(line.lstrip())]
                    line = indent + '(INSTANCE "' + name.replace("/", "\\\\/") + '" cell\n'
                    quoted += 1
            elif stripped == "(NET":
                stack.append("(NET")
            elif stripped == ")":
                if stack:
                    stack.pop()
            else:
                match = NET.match(line)
                if match:
                    name = match.group(2)
                    if "/" in name:
                        # a net of a flattened module, never a pin, so it is dropped
                        dropped += 1
                        continue
                    if not ID.match(name) or not DURATIONS.search(match.group(3)):
                        sys.exit(f"saif_window: {args.raw} line {number}: net '{name}' not readable")
                elif stripped and not stripped.startswith(("//", "(SAIF", "(DIRECTION", "(PROGRAM_NAME",
                                                           "(DIVIDER", "(VERSION", "(DATE", "(VENDOR", "(DESIGN")):
                    sys.exit(f"saif_window: {args.raw} line {number}: cannot read '{stripped[:80]}'")
            out.write(line)
    if stack:
        sys.exit(f"saif_window: {args.raw} ends inside {'/'.join(stack)}")
    summary = {"window_ns": end - start, "start_ns": start, "end_ns": end, "dropped_nets": dropped,
               "quoted_instances": quoted}
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    print(json.dumps(summary))


if __name__ == "__main__":
    main()
