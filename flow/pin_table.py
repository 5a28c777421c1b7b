#!/usr/bin/env python3
# ==============================================================================
#  pin_table.py                      Pin table of the final DEF
# ==============================================================================

import argparse
import re
import sys

EDGES = ("north", "east", "south", "west")


def read_pins(path):
    dbu = None
    die = None
    pins = []
    statement = []
    inside = False
    with open(path) as channel:
        for raw in channel:
            line = raw.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif re.match(r"^PINS \d+", line):
                inside = True
            elif line == "END PINS":
                break
            elif inside:
                statement.append(line)
                if line.endswith(";"):
                    pins.append(" ".join(statement))
                    statement = []
    if dbu is None or die is None or not pins:
        sys.exit(f"pin_table: no units, die or pins in {path}")
    return dbu, die, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    arguments = parser.parse_args()
    dbu, die, statements = read_pins(arguments.def_file)
    width, height = die[2], die[3]

    groups = {}
    for text in statements:
        if "+ USE POWER" in text or "+ USE GROUND" in text:
            continue
        name = text.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", text)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        if not layer or not place:
            sys.exit(f"pin_table: cannot read pin {name}")
        x, y = int(place.group(1)), int(place.group(2))
        # A pin's placement point lies within a micron of its edge.
        edge = "west" if x <= dbu else "east" if x >= width - dbu else "south" if y <= dbu else "north"
        along = x if edge in ("north", "south") else y
        base = re.sub(r"\[\d+\]$", "", name)
        entry = groups.setdefault((edge, base), {"layers": set(), "count": 0, "low": along, "high": along})
        entry["layers"].add(layer.group(1))
        entry["count"] += 1
        entry["low"] = min(entry["low"], along)
        entry["high"] = max(entry["high"], along)

    rows = []
    for edge in EDGES:
        for (group_edge, base), entry in sorted(groups.items(), key=lambda item: item[1]["low"]):
            if group_edge != edge:
                continue
            span = f"{entry['low'] / dbu:.2f}" if entry["count"] == 1 else f"{entry['low'] / dbu:.2f} to {entry['high'] / dbu:.2f}"
            rows.append((edge, f"``{base}``", str(entry["count"]), ", ".join(sorted(entry["layers"])), span))

    header = ("Edge", "Port", "Pins", "Layers", "Position along the edge (um)")
    widths = [max(len(row[n]) for row in rows + [header]) for n in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
