#!/usr/bin/env python3
# ==============================================================================
#  path_classes.py                   Worst setup endpoints by class and region
# ==============================================================================

import argparse
import re
import sys

COLUMNS = ["rank", "slack", "arrival", "required", "start_clock", "startpoint", "start_master",
           "start_unit", "start_region", "endpoint", "end_master", "end_unit", "end_region",
           "depth", "launch_delay", "cell_delay", "cell_master", "wire_delay", "wire_load"]
NUMBERS = ["slack", "arrival", "required", "cell_delay", "wire_delay"]
REGIONS = ["lane_0", "lane_1", "spine", "edge", "top"]

POINT_MACRO = "RM_IHPSG13_1P_512x32"
BANK_MACRO = "RM_IHPSG13_1P_256x64"
CLOCK_GATE = "sg13g2_slgcp_1"
RESET_PINS = {"RESET_B", "SET_B"}
RESET_PORTS = {"rst_n", "ring_rst_n"}
RESET_SYNCHRONIZERS = ("u_core_reset.", "u_ring_reset.")
SCAN_PINS = {"SCD", "SCE"}

# Classes in the order of the table
CLASSES = [
    "SRAM read to capture, point buffer",
    "SRAM read to capture, grid bank",
    "SRAM input setup",
    "bank address and write data",
    "bank mux to residual multiply",
    "transform products and sums",
    "residual products",
    "outer products",
    "48-bit accumulators",
    "residual to histogram",
    "histogram and trim",
    "solver steps",
    "clock-gate enables",
    "reset recovery and removal",
    "port paths",
    "scan and ring paths",
    "other",
]

# ------------------------------------------------------------------------------
#  Lane registers by pipeline stage
# ------------------------------------------------------------------------------
LANE = r"gen_lane\[\d+\]\.u_lane\."
GRID_CAPTURE = re.compile(LANE + r"u_grid\.(capture_\d|bank_captured|half_captured|cell_\w+)")
GRID_ISSUE = re.compile(LANE + r"u_grid\.(address_\d|enable_\d|write_\d|load_\w+|store_data|bank_issued|half_issued|bank_read|half_read)")
TRANSFORM = re.compile(LANE + r"u_transform\.")
LOOKUP = re.compile(LANE + r"u_residual\.(nx|ny|offset)(_11)?\[")
RESIDUAL_PRODUCT = re.compile(LANE + r"u_residual\.(nx_dx|ny_dy|nx_px|nx_py|ny_px|ny_py|r|r_12|j\d|j\d_12)\[")
RESIDUAL_TEST = re.compile(LANE + r"u_residual\.(histogram_bin|histogram_valid|abs_residual|eligible\w*|inlier)")
OUTER_PRODUCT = re.compile(LANE + r"u_sums\.u_\w+\.(lower_product|upper_product|product)\[")
ACCUMULATOR = re.compile(LANE + r"u_sums\.(u_\w+\.total|residual_sum|inliers)\[")
LANE_ANY = re.compile(LANE)


def pin_name(point):
    return point.rsplit("/", 1)[-1] if "/" in point else ""


def classify(row):
    start, end = row["startpoint"], row["endpoint"]
    start_port = row["start_master"] == "port"
    end_port = row["end_master"] == "port"

    if row["start_clock"] == "ring_clk" or start.startswith("scan_") or pin_name(end) in SCAN_PINS:
        return "scan and ring paths"
    if (pin_name(end) in RESET_PINS or start in RESET_PORTS
            or start.startswith(RESET_SYNCHRONIZERS)):
        return "reset recovery and removal"
    if row["end_master"] == CLOCK_GATE:
        return "clock-gate enables"
    if row["end_master"].startswith((POINT_MACRO, BANK_MACRO)):
        return "SRAM input setup"
    if row["start_master"].startswith(POINT_MACRO):
        return "SRAM read to capture, point buffer"
    if row["start_master"].startswith(BANK_MACRO):
        return "SRAM read to capture, grid bank"
    if start_port or end_port:
        return "port paths"

    if GRID_ISSUE.match(end):
        return "bank address and write data"
    if GRID_CAPTURE.match(end) or LOOKUP.match(end):
        return "bank mux to residual multiply"
    if RESIDUAL_PRODUCT.match(end) and GRID_CAPTURE.match(start):
        return "bank mux to residual multiply"
    if TRANSFORM.match(end):
        return "transform products and sums"
    if RESIDUAL_PRODUCT.match(end):
        return "residual products"
    if OUTER_PRODUCT.match(end):
        return "outer products"
    if ACCUMULATOR.match(end):
        return "48-bit accumulators"
    if RESIDUAL_TEST.match(end) or (LANE_ANY.match(start) and end.startswith("u_histogram.")):
        return "residual to histogram"
    if start.startswith("u_histogram.") or end.startswith("u_histogram."):
        return "histogram and trim"
    if start.startswith("u_solver.") or end.startswith("u_solver."):
        return "solver steps"
    return "other"


def region(row):
    value = row["end_region"] if row["end_region"] != "port" else row["start_region"]
    return value if value in REGIONS else "top"


# ------------------------------------------------------------------------------
#  Reading
# ------------------------------------------------------------------------------
def fail(message):
    print(f"path_classes: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    facts = {}
    rows = []
    header = None
    for number, line in enumerate(lines, 1):
        if line.startswith("# "):
            fields = line[2:].split("\t")
            if len(fields) != 2:
                fail(f"{path}:{number}: comment line is not 'key<TAB>value'")
            facts[fields[0]] = fields[1]
            continue
        fields = line.split("\t")
        if header is None:
            if fields != COLUMNS:
                fail(f"{path}:{number}: columns are not {' '.join(COLUMNS)}")
            header = fields
            continue
        if len(fields) != len(COLUMNS):
            fail(f"{path}:{number}: {len(fields)} fields, {len(COLUMNS)} expected")
        row = dict(zip(COLUMNS, fields))
        try:
            for name in NUMBERS:
                row[name] = float(row[name])
            row["rank"] = int(row["rank"])
            row["depth"] = int(row["depth"])
        except ValueError:
            fail(f"{path}:{number}: a number cannot be read")
        if row["rank"] != len(rows) + 1:
            fail(f"{path}:{number}: rank {row['rank']} out of order")
        if rows and row["slack"] < rows[-1]["slack"]:
            fail(f"{path}:{number}: slack not in rising order")
        rows.append(row)
    if header is None or not rows:
        fail(f"{path}: no endpoints")
    for key in ("database", "constraints", "parasitics", "requested"):
        if key not in facts:
            fail(f"{path}: no '# {key}' line")
    return facts, rows


# ------------------------------------------------------------------------------
#  Tables
# ------------------------------------------------------------------------------
def short(point):
    return re.sub(r"\$_\w+", "", point)


def write_report(facts, rows, out):
    by_class = {name: [row for row in rows if row["class"] == name] for name in CLASSES}
    lines = []
    negative = sum(1 for row in rows if row["slack"] < 0)
    lines.append(f"database     {facts['database']}")
    lines.append(f"constraints  {facts['constraints']}")
    lines.append(f"parasitics   {facts['parasitics']}, {facts.get('corner', 'slow')} corner")
    lines.append(f"endpoints    {len(rows)} of clk, {negative} below zero, "
                 f"worst {rows[0]['slack']:.3f} ns, last {rows[-1]['slack']:.3f} ns")
    lines.append("")

    width = max(len(name) for name in CLASSES)
    lines.append(f"{'class':<{width}}  {'count':>5}  {'worst':>7}  {'best':>7}  "
                 f"{'depth':>5}  {'cell':>6}  {'wire':>6}  typical paths (the two worst)")
    for name in CLASSES:
        members = by_class[name]
        if not members:
            lines.append(f"{name:<{width}}  {0:>5}")
            continue
        depth = max(row["depth"] for row in members)
        cell = max(row["cell_delay"] for row in members)
        wire = max(row["wire_delay"] for row in members)
        typical = [f"{short(row['startpoint'])} -> {short(row['endpoint'])}" for row in members[:2]]
        lines.append(f"{name:<{width}}  {len(members):>5}  {members[0]['slack']:>7.3f}  "
                     f"{members[-1]['slack']:>7.3f}  {depth:>5}  {cell:>6.3f}  {wire:>6.3f}  {typical[0]}")
        for path in typical[1:]:
            lines.append(f"{'':<{width}}  {'':>5}  {'':>7}  {'':>7}  {'':>5}  {'':>6}  {'':>6}  {path}")
    lines.append("")

    lines.append(f"{'class':<{width}}  " + "  ".join(f"{name:>7}" for name in REGIONS)
                 + "  worst by region")
    for name in CLASSES:
        members = by_class[name]
        if not members:
            continue
        counts = [sum(1 for row in members if region(row) == place) for place in REGIONS]
        worst = []
        for place in REGIONS:
            slacks = [row["slack"] for row in members if region(row) == place]
            if slacks:
                worst.append(f"{place} {min(slacks):.3f}")
        lines.append(f"{name:<{width}}  " + "  ".join(f"{count:>7}" for count in counts)
                     + "  " + ", ".join(worst))
    lines.append("")

    if by_class["other"]:
        lines.append("unclassified endpoints")
        for row in by_class["other"]:
            lines.append(f"  {row['slack']:8.3f}  {short(row['startpoint'])} -> {short(row['endpoint'])}"
                         f"  ({row['start_unit']} -> {row['end_unit']})")
        lines.append("")

    text = "\n".join(lines)
    print(text)
    if out:
        with open(f"{out}/classes.txt", "w") as handle:
            handle.write(text + "\n")
        with open(f"{out}/classes.tsv", "w") as handle:
            handle.write("\t".join(COLUMNS + ["region", "class"]) + "\n")
            for row in rows:
                values = [row[name] for name in COLUMNS]
                values = [f"{value:.4f}" if isinstance(value, float) else str(value) for value in values]
                handle.write("\t".join(values + [region(row), row["class"]]) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Worst setup endpoints of clk by class")
    parser.add_argument("table", help="paths.tsv written by path_classes.tcl")
    parser.add_argument("--output", help="folder for classes.txt and classes.tsv")
    options = parser.parse_args()

    facts, rows = read_table(options.table)
    requested = int(facts["requested"])
    if len(rows) > requested:
        fail(f"{len(rows)} endpoints listed, {requested} requested")
    for row in rows:
        row["class"] = classify(row)
    write_report(facts, rows, options.output)


if __name__ == "__main__":
    main()
