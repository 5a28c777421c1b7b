#!/usr/bin/env python3
# ==============================================================================
#  route_check.py                    Routed stage's own summary against zero
# ==============================================================================

import argparse
import os
import re
import sys

EXPECTED = ("drc_violations", "unrouted_nets",
            "setup_slow", "hold_slow", "setup_fast", "hold_fast")
MAKEFILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "Makefile")


def makefile_grade(path=MAKEFILE):
    assignments = {}
    try:
        for line in open(path):
            match = re.match(r"^(\w+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                assignments[match.group(1)] = match.group(2)
    except FileNotFoundError:
        return None
    grade = assignments.get("FLOW_GRADE")
    if grade is None:
        return None
    return re.sub(r"\$\((\w+)\)", lambda name: assignments.get(name.group(1), ""), grade)


def pending_keys(path):
    keys = set()
    try:
        for line in open(path):
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--stage", default="route")
    parser.add_argument("--grade", default=None)
    args = parser.parse_args()

    # A miss is listed under the grade that the flow closes to, the Makefile's
    # FLOW_GRADE, in a key without a colon. Sign-off refuses a pending row
    # that names its configuration with a check that it does not have.
    grade = args.grade or makefile_grade()
    if not grade:
        print(f"FAIL  {args.stage}  no --grade, and no FLOW_GRADE in the Makefile")
        return 1

    figures = {}
    try:
        lines = open(args.summary).read().splitlines()
    except OSError as error:
        print(f"FAIL  {args.stage}  cannot read {args.summary}: {error}")
        return 1
    for line in lines:
        match = re.match(r"^(\w+) (-?[0-9.]+(?:e[-+]?\d+)?)$", line.strip())
        if not match:
            print(f"FAIL  {args.stage}  unparsed line: {line}")
            return 1
        figures[match.group(1)] = float(match.group(2))

    listed = pending_keys(args.pending)
    failures = 0
    for name in EXPECTED:
        if name not in figures:
            print(f"FAIL  {args.stage}  {name} missing from {args.summary}")
            failures += 1
            continue
        value = figures[name]
        good = value == 0 if name in ("drc_violations", "unrouted_nets") else value >= 0
        key = f"{grade}_{args.stage}_{name}"
        if good:
            print(f"PASS  {args.stage}  {name} {value:g}")
        elif key in listed:
            print(f"OPEN  {args.stage}  {name} {value:g}, listed in {args.pending}")
        else:
            print(f"FAIL  {args.stage}  {name} {value:g}")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
