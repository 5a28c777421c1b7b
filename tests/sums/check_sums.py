#!/usr/bin/env python3
# ==============================================================================
#  check_sums.py                     Lane sums wire against its target
# ==============================================================================

import argparse
import sys

CLASSES = ("into", "inside", "out")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--routed", nargs=2, type=float, required=True, metavar="MM")
    parser.add_argument("--steiner", nargs=2, type=float, required=True, metavar="MM")
    args = parser.parse_args()

    rows = {}
    try:
        lines = open(args.table).read().splitlines()
    except OSError as error:
        print(f"FAIL  cannot read {args.table}: {error}")
        return 1
    header = lines[0].split("\t") if lines else []
    if header != ["lane", "class", "nets", "hpwl_um", "steiner_um", "routed_um"]:
        print(f"FAIL  unexpected header in {args.table}: {header}")
        return 1
    for line in lines[1:]:
        fields = line.split("\t")
        try:
            lane, kind = int(fields[0]), fields[1]
            steiner = float(fields[4])
            routed = None if fields[5] in ("", "-") else float(fields[5])
        except (IndexError, ValueError):
            print(f"FAIL  unparsed line: {line}")
            return 1
        rows[(lane, kind)] = (steiner, routed)

    failures = 0
    for lane in (0, 1):
        missing = [kind for kind in CLASSES if (lane, kind) not in rows]
        if missing:
            print(f"FAIL  lane {lane}: no row for {', '.join(missing)}")
            failures += 1
            continue
        steiner = sum(rows[(lane, kind)][0] for kind in CLASSES) / 1000.0
        routed_values = [rows[(lane, kind)][1] for kind in CLASSES]
        if all(value is not None for value in routed_values):
            figure, limit, name = sum(routed_values) / 1000.0, args.routed[lane], "routed"
        elif any(value is not None for value in routed_values):
            print(f"FAIL  lane {lane}: routed wire given for some classes only")
            failures += 1
            continue
        else:
            figure, limit, name = steiner, args.steiner[lane], "Steiner estimate"
        verdict = "PASS" if figure <= limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict}  lane {lane} sums, {name} over three classes {figure:.1f} mm, limit {limit:.0f} mm")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
