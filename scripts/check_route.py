#!/usr/bin/env python3
# Routed layout check

import sys

report_path = sys.argv[1] if len(sys.argv) > 1 else "build/alp/final/final.rpt"
pending_path = sys.argv[2] if len(sys.argv) > 2 else "signoff/pending"

# Read the finishing stage's figures
figures = {}
with open(report_path) as report:
    for line in report:
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"check_route: unparsed line in {report_path}: {line.rstrip()}")
        figures[fields[0]] = float(fields[1])

# Read the listed misses
listed = []
with open(pending_path) as pending:
    for line in pending:
        if line.strip() and not line.startswith("#"):
            listed.append(line.split()[0])


def is_listed(name):
    return f"route_{name}" in listed


failures = 0
expected = ["router_markers", "setup_slack_slow", "hold_slack_slow", "setup_slack_fast", "hold_slack_fast"]
for name in expected:
    if name not in figures:
        print(f"FAIL {name}: missing from {report_path}")
        failures += 1
        continue
    value = figures[name]
    if name == "router_markers":
        ok = value == 0
        verdict = "PASS" if ok else "FAIL"
    else:
        ok = value >= 0
        verdict = "PASS" if ok else ("LISTED" if is_listed(name) else "FAIL")
    print(f"{verdict} {name} {value:g}")
    if verdict == "FAIL":
        failures += 1

print(f"check_route: {failures} failed")
sys.exit(1 if failures else 0)
