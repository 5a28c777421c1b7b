#!/usr/bin/env python3
# ==============================================================================
#  units.py                          Unit list against both RTL copies
# ==============================================================================

import argparse
import pathlib
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
CHECKS = ("prove", "same", "compare")


def modules(folder):
    """Module name and its file, for every .v file of a folder."""
    found = {}
    for path in sorted(pathlib.Path(folder).glob("*.v")):
        for name in MODULE.findall(path.read_text()):
            found[name] = path
    return found


def read_list(path):
    """Unit name and check of every row."""
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split(None, 6)
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) < 7 or fields[1] not in CHECKS:
                raise ValueError(f"{path}:{number}: expected unit, check, clocks, "
                                 f"parameters, boxes and a reason")
            rows.append((fields[0], fields[1]))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True)
    parser.add_argument("--frozen", required=True, help="frozen RTL folder")
    parser.add_argument("--gated", required=True, help="gated RTL folder")
    args = parser.parse_args()

    try:
        rows = read_list(args.list)
    except (OSError, ValueError) as error:
        print(f"FAIL  unit_list  {error}")
        return 1
    frozen = modules(args.frozen)
    gated = modules(args.gated)
    if not frozen or not gated:
        print(f"FAIL  unit_list  no modules in {args.frozen if not frozen else args.gated}")
        return 1

    failures = 0
    checks = {}
    for unit, check in rows:
        checks.setdefault(unit, set()).add(check)

    # every unit listed once
    for unit in sorted(set(frozen) | set(gated)):
        if unit not in checks:
            print(f"FAIL  {unit}  not in {args.list}")
            failures += 1
        elif len(checks[unit]) > 1:
            print(f"FAIL  {unit}  listed as {' and '.join(sorted(checks[unit]))}")
            failures += 1
    for unit in sorted(set(checks) - set(frozen) - set(gated)):
        print(f"FAIL  {unit}  listed but in neither RTL")
        failures += 1

    # unchanged text
    for unit in sorted(unit for unit, check in set(rows) if check == "same"):
        if unit not in frozen or unit not in gated:
            print(f"FAIL  {unit}  listed as unchanged but missing from one RTL")
            failures += 1
        elif frozen[unit].read_bytes() != gated[unit].read_bytes():
            print(f"FAIL  {unit}  listed as unchanged but {gated[unit].name} differs")
            failures += 1
        else:
            print(f"PASS  {unit}  unchanged since the frozen commit")

    for unit in sorted(unit for unit, check in set(rows) if check != "same"):
        if unit not in frozen or unit not in gated:
            print(f"FAIL  {unit}  missing from one RTL")
            failures += 1

    counts = {check: len({unit for unit, kind in rows if kind == check}) for check in CHECKS}
    if failures:
        print(f"FAIL  unit_list  {failures} faults in {args.list}")
        return 1
    print(f"PASS  unit_list  {len(checks)} units: {counts['prove']} to prove, "
          f"{counts['same']} unchanged, {counts['compare']} compared by simulation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
