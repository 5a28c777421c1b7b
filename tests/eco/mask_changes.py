# ==============================================================================
#  mask_changes.py                   Shapes changed by an ECO, by layer
# ==============================================================================
# klayout -zz -r tests/eco/mask_changes.py -rd base=GDS -rd eco=GDS -rd out=FILE
#
# Compares the top cell's own shapes and its fill cell's, layer by layer,
# and the placed cell instances. Cells of the library and the SRAMs are
# taken as drawn, so a layer whose shapes lie only inside them (Activ,
# GatPoly and the other base layers) changes only where an instance does.

import re
import sys

import klayout.db as kdb

base_path = globals().get("base")
eco_path = globals().get("eco")
out_path = globals().get("out")
if not base_path or not eco_path or not out_path:
    sys.exit("mask_changes: give base, eco and out")

NAMES = {
    (8, 0): "Metal1", (8, 22): "Metal1 fill", (19, 0): "Via1",
    (10, 0): "Metal2", (10, 22): "Metal2 fill", (29, 0): "Via2",
    (30, 0): "Metal3", (30, 22): "Metal3 fill", (49, 0): "Via3",
    (50, 0): "Metal4", (50, 22): "Metal4 fill", (66, 0): "Via4",
    (67, 0): "Metal5", (67, 22): "Metal5 fill", (125, 0): "TopVia1",
    (126, 0): "TopMetal1", (126, 22): "TopMetal1 fill", (133, 0): "TopVia2",
    (134, 0): "TopMetal2", (134, 22): "TopMetal2 fill",
}


# Vias stand as instances of via cells, named by their lower metal
VIA_NAMES = {1: "Via1", 2: "Via2", 3: "Via3", 4: "Via4", 5: "TopVia1"}


def own_shapes(path):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    cells = [top] + [layout.cell(index) for index in top.each_child_cell()
                     if layout.cell(index).name.endswith("_FILL")]
    shapes = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        found = set()
        for cell in cells:
            for shape in cell.shapes(layer_index).each():
                found.add(str(shape.polygon if not shape.is_text() else shape.text))
        if found:
            shapes[(info.layer, info.datatype)] = found
    instances = set()
    vias = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.endswith("_FILL"):
            continue
        via = re.match(r"VIA_[Vv]ia(\d)", name)
        if via:
            cut = VIA_NAMES.get(int(via.group(1)), name)
            vias.setdefault(cut, set()).add((name, str(instance.trans)))
        else:
            instances.add((name, str(instance.trans)))
    return shapes, instances, vias


base_shapes, base_instances, base_vias = own_shapes(base_path)
eco_shapes, eco_instances, eco_vias = own_shapes(eco_path)

lines = []
changed_layers = []
for key in sorted(set(base_shapes) | set(eco_shapes)):
    before = base_shapes.get(key, set())
    after = eco_shapes.get(key, set())
    removed = len(before - after)
    added = len(after - before)
    name = NAMES.get(key, "%d/%d" % key)
    lines.append("%-16s %5d/%-3d %10d %10d %9d %9d" % (name, key[0], key[1], len(before), len(after), removed, added))
    if removed or added:
        changed_layers.append(name)

for cut in sorted(set(base_vias) | set(eco_vias)):
    before = base_vias.get(cut, set())
    after = eco_vias.get(cut, set())
    removed = len(before - after)
    added = len(after - before)
    lines.append("%-16s %9s %10d %10d %9d %9d" % (cut + " vias", "cells", len(before), len(after), removed, added))
    if removed or added:
        changed_layers.append(cut)

moved = len(base_instances ^ eco_instances)
with open(out_path, "w") as report:
    report.write("%-16s %9s %10s %10s %9s %9s\n" % ("layer", "gds", "base", "eco", "removed", "added"))
    report.write("\n".join(lines) + "\n")
    report.write("cell instances %d in the base, %d in the ECO, %d differ\n" % (len(base_instances), len(eco_instances), moved))
    report.write("changed layers: %s\n" % (", ".join(changed_layers) if changed_layers else "none"))
print(open(out_path).read())
