#!/usr/bin/env python3
"""B1 design description"""

import argparse
import json
import os
import sys


def fail(text):
    raise SystemExit("b1_design: " + text)


def main():
    parser = argparse.ArgumentParser(description="Describe the patched B1 sources for sign-off")
    parser.add_argument("--design", default="design.json", help="A0's design description")
    parser.add_argument("--src", required=True, help="patched copy of rtl/ and tb/")
    parser.add_argument("--out", required=True)
    parser.add_argument("--period", action="append", default=[], metavar="PORT=NS",
                        help="clock period of a revision at another speed")
    parser.add_argument("--sdc", action="append", default=[], help="constraints of that revision")
    parser.add_argument("--flow-config", help="layout settings of that revision")
    args = parser.parse_args()

    # Sign-off reads every path from the project's root
    src = os.path.relpath(args.src)
    if src.startswith(".."):
        fail("%s lies outside the project" % args.src)

    with open(args.design) as handle:
        design = json.load(handle)

    # Name the patched copy of each RTL, bench and model file
    def moved(name):
        path = os.path.join(src, name)
        if not os.path.isfile(path):
            fail("%s is missing from the copy" % path)
        return path

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["model"] = moved(design["model"])

    # Set the clocks and constraints of a revision at another speed
    for item in args.period:
        port, _, value = item.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or not value:
            fail("--period %s names no clock of the design" % item)
        clocks[0]["period_ns"] = float(value)
        clocks[0]["target_ns"] = float(value)
    for sdc in args.sdc:
        if not os.path.isfile(sdc):
            fail("%s is missing" % sdc)
    if args.sdc:
        design["flow"]["sdc"] = args.sdc
    if args.flow_config:
        if not os.path.isfile(args.flow_config):
            fail("%s is missing" % args.flow_config)
        design["flow"]["config"] = args.flow_config

    # Check that nothing else still names the A0 sources
    for key, value in design.items():
        if key in ("files", "bench", "model"):
            continue
        text = json.dumps(value)
        if '"rtl/' in text or '"tb/' in text:
            fail("key %s still names A0's sources" % key)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("b1_design: %d RTL and %d bench files from %s in %s"
          % (len(design["files"]), len(design["bench"]["files"]), src, args.out), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
