#!/usr/bin/env python3
"""Sign-off excerpt of a release run"""
import argparse
import re


def main():
    parser = argparse.ArgumentParser(description="Filter the check lines of every sign-off from a make signoff log")
    parser.add_argument("log", nargs="+", help="make logs, in the order of their sign-offs")
    parser.add_argument("--title", required=True, help="first comment line")
    parser.add_argument("--build", required=True, action="append", help="absolute build folder, written as build (repeat for each clone)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Keep each sign-off's check, note, failed item, figure and verdict lines
    kept = ["# " + args.title,
            "# The check lines and their notes of each sign-off, filtered from the run's log by",
            "# scripts/signoff_excerpt.py; paths are relative to the clone.", ""]
    inside = False
    verdicts = 0
    lines = []
    for log in args.log:
        lines += open(log).read().split("\n")
    for line in lines:
        if line.startswith("signoff ") and " logs in " in line:
            inside = True
        keep = re.match(r"^(PASS|N/A|FAIL|OPEN|ERROR)\s", line) or line.startswith("        note:") or line.startswith("        fail ") \
            or line.startswith("figures:") or line.startswith("SIGNOFF") or (line.startswith("signoff ") and " logs in " in line)
        if inside and keep:
            for build in args.build:
                line = line.replace("../../" + build.lstrip("/"), "build").replace(build, "build")
            kept.append(line)
        if line.startswith("SIGNOFF"):
            inside = False
            verdicts += 1
            kept.append("")

    # Write the excerpt
    with open(args.out, "w") as handle:
        handle.write("\n".join(kept))
    print("excerpt: %d lines, %d verdicts, written to %s" % (len(kept), verdicts, args.out))
    if verdicts == 0:
        raise SystemExit("excerpt: no verdict line in %s" % ", ".join(args.log))


if __name__ == "__main__":
    main()
