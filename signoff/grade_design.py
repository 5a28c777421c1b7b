#!/usr/bin/env python3
# ==============================================================================
#  grade_design.py                   Design file at another core clock period
# ==============================================================================
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("period_ns", type=float)
parser.add_argument("--clock", default="clk")
parser.add_argument("--sdc", action="append", default=[])
args = parser.parse_args()

design = json.load(open(args.design))

# The bench and the power workload run at the first clock's period, so the
# clock that sets the grade must stand first.
if not design["clocks"] or design["clocks"][0]["port"] != args.clock:
    sys.exit(f"grade_design.py: {args.clock} is not the first clock of {args.design}")

design["clocks"][0]["period_ns"] = args.period_ns
design["clocks"][0]["target_ns"] = args.period_ns

if args.sdc:
    design["flow"]["sdc"] = args.sdc

json.dump(design, sys.stdout, indent=2)
print()
