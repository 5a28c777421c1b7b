#!/usr/bin/env python3
# ==============================================================================
#  compare.py                        Flow against sign-off on the same ends
# ==============================================================================

import argparse
import glob
import json
import os
import re
import statistics
import sys


def fail(message):
    print(f"FAIL  correlation  {message}")
    sys.exit(1)


def signoff_slacks(folder, corner, side):
    paths = glob.glob(os.path.join(folder, "timing", "func", f"{corner}_*", "sta.tsv"))
    if len(paths) != 1:
        fail(f"no sign-off timing table for {corner} under {folder}")
    slacks = {}
    for line in open(paths[0]):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        if len(fields) < 6:
            fail(f"unparsed sign-off line: {line.strip()}")
        end, slack = fields[5], float(fields[4])
        slacks[end] = min(slack, slacks.get(end, slack))
    if not slacks:
        fail(f"no {side} slacks in {paths[0]}")
    return slacks


def signoff_period(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        fail(f"no sign-off report {path}")
    figures = json.load(open(path))["figures"]
    if "period_clk_ns" not in figures:
        fail(f"no period_clk_ns in {path}")
    return figures["period_clk_ns"]


def flow_table(path, period):
    slacks, loads = {}, {}
    if not os.path.exists(path):
        fail(f"missing {path}")
    seen = None
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "period" and len(fields) == 3:
            seen = float(fields[2])
        elif fields[0] == "slack" and len(fields) == 4:
            slacks[fields[2]] = float(fields[3])
        elif fields[0] == "load" and len(fields) == 4:
            loads.setdefault(fields[2], {})[fields[1]] = float(fields[3])
        else:
            fail(f"unparsed line in {path}: {line.strip()}")
    # The flow's table and the sign-off run must be of one speed grade.
    if seen is None or abs(seen - period) > 1e-3:
        fail(f"{path} was timed at a clk period of {seen} ns, the sign-off run at {period} ns")
    return slacks, loads


def heaviest_nets(folder, count):
    paths = glob.glob(os.path.join(folder, "parasitics", "slow_*.spef"))
    if len(paths) != 1:
        fail("no slow-corner SPEF in the sign-off folder")
    names, totals, in_map = {}, [], False
    for line in open(paths[0]):
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            match = re.match(r"^(\*\d+)\s+(\S+)$", line)
            if match:
                names[match.group(1)] = match.group(2)
                continue
            if line.strip():
                in_map = False
        if line.startswith("*D_NET"):
            _, key, total = line.split()[:3]
            totals.append((float(total), names.get(key, key)))
    if not totals:
        fail("no nets in the sign-off SPEF")
    totals.sort(reverse=True)
    return [name.replace("\\", "") for _, name in totals[:count]]


def summary(gaps):
    ordered = sorted(gaps)
    return (statistics.median(ordered), ordered[int(0.9 * (len(ordered) - 1))], ordered[-1], ordered[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--nets", help="write the heaviest nets here and stop")
    parser.add_argument("--flow", nargs="*", default=[], help="LABEL:slow.tsv:fast.tsv")
    parser.add_argument("--ends", type=int, default=200)
    parser.add_argument("--loads", type=int, default=20)
    args = parser.parse_args()

    if args.nets:
        with open(args.nets, "w") as out:
            out.write("\n".join(heaviest_nets(args.signoff, args.loads)) + "\n")
        return 0

    period = signoff_period(args.signoff)
    setup = signoff_slacks(args.signoff, "slow", "max")
    hold = signoff_slacks(args.signoff, "fast", "min")
    worst_setup = sorted(setup, key=setup.get)[:args.ends]
    worst_hold = sorted(hold, key=hold.get)[:args.ends]

    print("Gap is the flow's figure less sign-off's, in ns for slack and fF for load;")
    print("a positive slack gap means the flow reads the end better than sign-off.")
    print()
    print(f"{'extraction':<12} {'check':<20} {'ends':>5} {'median':>8} {'90%':>8} {'max':>8} {'min':>8}")
    for spec in args.flow:
        label, slow_path, fast_path = spec.split(":")
        slow_slacks, loads = flow_table(slow_path, period)
        fast_slacks, _ = flow_table(fast_path, period)
        for check, ends, reference, flow in (("setup slow", worst_setup, setup, slow_slacks),
                                              ("hold fast", worst_hold, hold, fast_slacks)):
            missing = [end for end in ends if end not in flow]
            if len(missing) > len(ends) // 10:
                fail(f"{label}: {len(missing)} of {len(ends)} {check} ends not found in the flow's table, e.g. {missing[0]}")
            gaps = [flow[end] - reference[end] for end in ends if end in flow]
            median, ninety, high, low = summary(gaps)
            print(f"{label:<12} {check:<20} {len(gaps):>5} {median:>8.3f} {ninety:>8.3f} {high:>8.3f} {low:>8.3f}")
        if len(loads) < args.loads:
            fail(f"{label}: {len(loads)} loads in the flow's table, {args.loads} wanted")
        gaps = [1000 * (entry["flow"] - entry["signoff"]) for entry in loads.values()]
        median, ninety, high, low = summary(gaps)
        print(f"{label:<12} {'load slow (fF)':<20} {len(gaps):>5} {median:>8.2f} {ninety:>8.2f} {high:>8.2f} {low:>8.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
