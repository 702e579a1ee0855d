#!/usr/bin/env python3
"""Placed slack per path group against the pending list."""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--reports", required=True)
parser.add_argument("--pending", required=True)
parser.add_argument("--stage", default="place")
args = parser.parse_args()

# Read the pending keys of the project's own checks
pending = set()
pending_file = Path(args.pending)
if pending_file.exists():
    for line in pending_file.read_text().splitlines():
        fields = line.split()
        if fields and not fields[0].startswith("#"):
            pending.add(fields[0])

failed = 0
for check, report in (("setup", f"{args.stage}_setup.rpt"), ("hold", f"{args.stage}_hold.rpt")):
    path = Path(args.reports) / report
    if not path.exists():
        print(f"check_slack: {path} is missing")
        sys.exit(1)

    # Take the worst slack of every path group
    worst = {}
    group = None
    for line in path.read_text().splitlines():
        match = re.match(r"Path Group:\s+(.+?)\s*$", line)
        if match:
            group = match.group(1).replace(" ", "_")
            continue
        match = re.match(r"\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            if group is None:
                print(f"check_slack: slack without a path group in {path}")
                sys.exit(1)
            worst[group] = min(worst.get(group, float("inf")), float(match.group(1)))
            group = None
    if not worst:
        print(f"check_slack: no path in {path}")
        sys.exit(1)

    # Judge each group
    for name, slack in sorted(worst.items()):
        key = f"{args.stage}_{check}_{name}"
        if slack >= 0:
            verdict = "PASS"
        elif key in pending:
            verdict = "OPEN"
        else:
            verdict = "FAIL"
            failed += 1
        print(f"check_slack: {verdict} {key} {slack:+.3f} ns")

print(f"check_slack: {'FAIL' if failed else 'PASS'}, {failed} group(s) with unlisted negative slack")
sys.exit(1 if failed else 0)
