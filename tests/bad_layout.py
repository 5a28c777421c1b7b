#!/usr/bin/env python3
# ==============================================================================
#  bad_layout.py                     Layout that every layout fact must reject
# ==============================================================================

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("galangal_icp")
metal = layout.layer(134, 0)
text = layout.layer(134, 25)
via = layout.layer(133, 0)
outline = layout.layer(189, 4)


def box(layer, left, bottom, right, top_edge):
    top.shapes(layer).insert(db.DBox(left, bottom, right, top_edge))


# withdrawn macro
withdrawn = layout.create_cell("RM_IHPSG13_1P_512x64_c2_bm_bist")
withdrawn.shapes(outline).insert(db.DBox(0, 0, 1608.96, 118.78))
top.insert(db.DCellInstArray(withdrawn.cell_index(), db.DTrans(0, -400)))

# TM2.bR broken: wide lines 3 um apart for 100 um
box(metal, 0, 0, 10, 100)
box(metal, 13, 0, 23, 100)

# TM2.bR broken: a wide and a narrow line 4 um apart for 80 um
box(metal, 300, 0, 310, 80)
box(metal, 314, 0, 317, 80)

# TM2.bR kept: narrow lines, and wide lines side by side for only 40 um
box(metal, 100, 0, 103, 100)
box(metal, 106, 0, 109, 100)
box(metal, 200, 0, 210, 40)
box(metal, 214, 0, 224, 40)

top.shapes(text).insert(db.DText("VDD", 5, 50))
box(via, 2, 2, 7, 7)
layout.write(sys.argv[1])
