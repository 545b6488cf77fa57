"""Result lines of the target scripts, and the summary that collects them."""

import argparse
import os
import sys

FIELDS = ("name", "figure", "limit", "verdict", "sources")


def write_result(path, name, figure, limit, passed, sources, label=""):
    verdict = "PASS" if passed else "FAIL"
    if label:
        figure = f"{figure} ({label})"
    with open(path, "w") as result:
        result.write("\t".join([name, figure, limit, verdict, " ".join(sources)]) + "\n")


def summary():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--negative", action="store_true",
                        help="every named result must be a FAIL, from broken inputs")
    parser.add_argument("names", nargs="+")
    args = parser.parse_args()

    rows = []
    failed = False
    for name in args.names:
        path = os.path.join(args.results, name + ".txt")
        try:
            with open(path) as result:
                fields = result.read().rstrip("\n").split("\t")
        except OSError:
            fields = [name, "-", "-", "FAIL", "no result: the script did not finish, see targets.log"]
        if len(fields) != len(FIELDS) or fields[0] != name or fields[3] not in ("PASS", "FAIL"):
            fields = [name, "-", "-", "FAIL", f"unreadable result in {path}"]
        if args.negative:
            caught = fields[3] == "FAIL" and fields[1] != "-"
            fields.append("failed as it must" if caught else "NOT CAUGHT")
            failed = failed or not caught
        else:
            failed = failed or fields[3] != "PASS"
        rows.append(fields)

    with open(args.out, "w") as out:
        for fields in rows:
            out.write(" | ".join(fields) + "\n")
    for fields in rows:
        print(" | ".join(fields))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    summary()
