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
#  Read the DEF with the cells' layouts in place of their abstracts
# ------------------------------------------------------------------------------
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = [tech_lef, cell_lef] + macro_lef
config.macro_layout_files = [cell_gds] + macro_gds
config.read_lef_with_def = False
config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(os.path.join(build_dir, "final.def"), options)

# ------------------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------------------
# The SRAMs hold empty placeholder cells on purpose; any other cell without
# shapes means a layout was not found.
allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not allowed.fullmatch(cell.name)]
if empty:
    raise SystemExit("def2gds: cells without layout: %s" % ", ".join(sorted(empty)[:20]))

top = layout.cell(design)
if top is None:
    raise SystemExit("def2gds: top cell %s missing" % design)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.delete()

layout.write(os.path.join(build_dir, "final.gds"))
print("def2gds: wrote %s" % os.path.join(build_dir, "final.gds"))
