#!/usr/bin/env python3
# ==============================================================================
#  route_check.py                    Routed stage's own summary against zero
# ==============================================================================

import argparse
import re
import sys

EXPECTED = ("drc_violations", "unrouted_nets",
            "setup_slow", "hold_slow", "setup_fast", "hold_fast")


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
    args = parser.parse_args()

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
        key = f"galangal_icp:{args.stage}:{name}"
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
