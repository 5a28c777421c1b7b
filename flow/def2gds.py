# ==============================================================================
#  def2gds.py                        Streams the final DEF to GDS
# ==============================================================================
# Run by KLayout: klayout -zz -r flow/def2gds.py -rd build_dir=DIR -rd design=NAME

import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
tech_lef = os.path.join(platform, "lef", "sg13g2_tech.lef")
cell_lef = os.path.join(platform, "lef", "sg13g2_stdcell.lef")
cell_gds = os.path.join(platform, "gds", "sg13g2_stdcell.gds")
layer_map = os.path.join(platform, "sg13g2.map")
tech_file = os.path.join(platform, "sg13g2.lyt")


def macro_views(path):
    """LEF and GDS lists from the flow's macro list."""
    text = open(path).read()
    lists = {}
    for name in ("MACRO_LEF", "MACRO_GDS"):
        found = re.search(r"^set %s \{?([^}\n]*)\}?$" % name, text, re.MULTILINE)
        if not found:
            raise SystemExit("def2gds: %s missing from %s" % (name, path))
        lists[name] = found.group(1).split()
    return lists["MACRO_LEF"], lists["MACRO_GDS"]


macro_lef, macro_gds = macro_views(os.path.join(build_dir, "macros.tcl"))

# ------------------------------------------------------------------------------
#  Read the DEF, then put the cells' layouts in place of their abstracts
# ------------------------------------------------------------------------------
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = [tech_lef, cell_lef] + macro_lef
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(build_dir, "final.def"), options)

replaced = set()
for path in [cell_gds] + macro_gds:
    library = pya.Layout()
    library.read(path)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or source.name in replaced:
            continue
        target.clear()
        target.copy_tree(source)
        replaced.add(source.name)

top = layout.cell(design)
if top is None:
    raise SystemExit("def2gds: top cell %s missing" % design)
placed = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in placed
                 if name.startswith(("sg13g2_", "RM_IHPSG13_")) and name not in replaced)
if missing:
    raise SystemExit("def2gds: cells without layout: %s" % ", ".join(missing[:20]))

# ------------------------------------------------------------------------------
#  Top cell
# ------------------------------------------------------------------------------
# Only the top cell's tree is written, which leaves out the abstracts that the
# cells' layouts replaced.
save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(os.path.join(build_dir, "final.gds"), save)
print("def2gds: wrote %s" % os.path.join(build_dir, "final.gds"))
