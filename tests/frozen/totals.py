#!/usr/bin/env python3
# ==============================================================================
#  totals.py                         Comparison counts over all runs
# ==============================================================================

import argparse
import pathlib
import re
import sys

FIGURE = re.compile(r"^FIGURE frozen_(\w+) (\d+)$")
NEEDED = ("word_checks", "threshold_checks", "step_checks", "quotient_checks", "quotient_reads")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="name on the verdict line")
    parser.add_argument("folders", nargs="+", help="folders of run logs")
    args = parser.parse_args()

    totals = {}
    runs = 0
    for folder in args.folders:
        for log in sorted(pathlib.Path(folder).glob("*.log")):
            runs += 1
            for line in log.read_text(errors="replace").splitlines():
                match = FIGURE.match(line.strip())
                if match:
                    totals[match.group(1)] = totals.get(match.group(1), 0) + int(match.group(2))

    for name, value in totals.items():
        print(f"{name:34s} {value:>12,d}")
    missing = [name for name in NEEDED if totals.get(name, 0) == 0]
    if runs == 0 or missing:
        print(f"FAIL  {args.name}  nothing compared for {', '.join(missing) or 'any stage'} "
              f"in {runs} runs")
        return 1
    print(f"PASS  {args.name}  {runs} runs, {totals.get('cycles', 0):,d} cycles compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
