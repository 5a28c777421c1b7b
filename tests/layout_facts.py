#!/usr/bin/env python3
# ==============================================================================
#  layout_facts.py                   Withdrawn macro and TopMetal2 in the layout
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db

WITHDRAWN = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAMS = {"RM_IHPSG13_1P_256x64_c2_bm_bist": 8, "RM_IHPSG13_1P_512x32_c2_bm_bist": 4}

# IHP layer numbers, every datatype counted
TOP_VIA2 = 133
TOP_METAL2 = 134
DRAWING = 0

# TM2.bR
WIDE_LINE = 5.0
WIDE_SPACE = 5.0
PARALLEL_RUN = 50.0

failures = 0


def result(ok, name, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'}  {name}  {detail}")
    if not ok:
        failures += 1


def instance_counts(top):
    counts = {}
    for instance in top.begin_instances_rec():
        name = instance.inst_cell().name
        counts[name] = counts.get(name, 0) + 1
    return counts


def shapes_on(layout, top, layer):
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != layer:
            continue
        count = sum(1 for _ in top.begin_shapes_rec(index))
        if count:
            counts[info.datatype] = counts.get(info.datatype, 0) + count
    return counts


def wide_spacing(layout, top):
    """TM2.bR edge pairs on the drawing layer, and the shapes checked."""
    index = layout.find_layer(TOP_METAL2, DRAWING)
    if index is None:
        return [], 0
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    dbu = layout.dbu
    half = round(WIDE_LINE / 2 / dbu)
    wide_edges = metal.sized(-half).sized(half).edges()
    run = round(PARALLEL_RUN / dbu)

    # Pairs closer than the space and longer than the run, kept where one
    # side runs along a wide part of a line for longer than the run.
    pairs = metal.space_check(round(WIDE_SPACE / dbu), whole_edges=False,
                              metrics=db.Metrics.Projection, min_projection=run + 1)
    violations = []
    for pair in pairs.each():
        for edge in (pair.first, pair.second):
            along = (db.Edges([edge]) & wide_edges).length()
            if along > run:
                violations.append(pair)
                break
    return violations, metal.count()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds")
    parser.add_argument("--netlist-only", action="store_true",
                        help="judge the netlists alone, for a run that builds no GDS")
    parser.add_argument("--top", default="galangal_icp")
    parser.add_argument("--netlist", action="append", default=[])
    args = parser.parse_args()

    # netlists
    for path in args.netlist:
        try:
            text = open(path).read()
        except OSError as error:
            result(False, "netlist_withdrawn", str(error))
            continue
        count = len(re.findall(rf"\b{WITHDRAWN}\b", text))
        result(count == 0, "netlist_withdrawn", f"{count} mentions of {WITHDRAWN} in {path}")

    if args.netlist_only:
        if not args.netlist:
            result(False, "netlist_withdrawn", "no netlist given")
        print("SKIP  gds  no GDS in this run, so the GDS facts are not judged")
        return 1 if failures else 0
    if not args.gds:
        result(False, "gds", "no GDS given")
        return 1

    # layout
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        result(False, "gds", f"cannot read {args.gds}: {error}")
        return 1
    top = layout.cell(args.top)
    if top is None:
        result(False, "gds", f"no top cell {args.top} in {args.gds}")
        return 1

    # withdrawn and kept macros
    instances = instance_counts(top)
    withdrawn_cells = [cell.name for cell in layout.each_cell() if WITHDRAWN in cell.name]
    withdrawn = sum(count for name, count in instances.items() if WITHDRAWN in name)
    result(withdrawn == 0 and not withdrawn_cells, "gds_withdrawn",
           f"{withdrawn} instances, {len(withdrawn_cells)} cells of {WITHDRAWN}")
    for name, expected in SRAMS.items():
        count = instances.get(name, 0)
        result(count == expected, "gds_sram", f"{count} instances of {name}, {expected} expected")

    # nothing on TopMetal2 or the vias to it
    for layer, name in ((TOP_METAL2, "TopMetal2"), (TOP_VIA2, "TopVia2")):
        counts = shapes_on(layout, top, layer)
        listed = ", ".join(f"{count} on {layer}/{datatype}" for datatype, count in sorted(counts.items()))
        result(not counts, f"gds_{name.lower()}", f"{sum(counts.values())} shapes" + (f" ({listed})" if listed else ""))

    # TM2.bR, measured on the block's own shapes
    violations, checked = wide_spacing(layout, top)
    note = "" if checked else ", passes trivially since the block draws no TopMetal2"
    result(not violations, "tm2_br",
           f"{len(violations)} spacings under {WIDE_SPACE:g} um beside lines over {WIDE_LINE:g} um "
           f"for over {PARALLEL_RUN:g} um, {checked} TopMetal2 shapes checked{note}")
    for pair in violations[:10]:
        box = pair.bbox()
        print(f"      at ({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f}) "
              f"to ({box.right * layout.dbu:.2f}, {box.top * layout.dbu:.2f})")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
