# ==============================================================================
#  layer_density.py                  Global layer density of the block's GDS
# ==============================================================================
# klayout -zz -r tests/density/layer_density.py -rd gds=GDS -rd out=TABLE
# or, with the klayout module: python3 tests/density/layer_density.py GDS TABLE

import sys

try:
    import pya as db
except ImportError:
    import klayout.db as db

# ------------------------------------------------------------------------------
#  Layers and the kit's global density rules
# ------------------------------------------------------------------------------
# IHP SG13G2 Open Source Layout Rules, sections 5.6, 5.9, 5.16, 5.17, 5.22,
# 5.25 and 9.1, limits in percent. As in the kit's density deck, a layer is
# its drawing datatype (Activ also its mask datatype) joined with its filler
# datatype, less its slits.
DRAWING = 0
MASK = 20
FILLER = 22
SLIT = 24

LAYERS = [
    # name        layer  drawn on           minimum           maximum            block draws it
    ("Activ",        1, (DRAWING, MASK),  ("AFil.g", 35.0), ("AFil.g1", 55.0), True),
    ("GatPoly",      5, (DRAWING,),       ("GFil.g", 15.0), None,              True),
    ("Metal1",       8, (DRAWING,),       ("M1.j",   35.0), ("M1.k",    60.0), True),
    ("Metal2",      10, (DRAWING,),       ("M2.j",   35.0), ("M2.k",    60.0), True),
    ("Metal3",      30, (DRAWING,),       ("M3.j",   35.0), ("M3.k",    60.0), True),
    ("Metal4",      50, (DRAWING,),       ("M4.j",   35.0), ("M4.k",    60.0), True),
    ("Metal5",      67, (DRAWING,),       ("M5.j",   35.0), ("M5.k",    60.0), True),
    ("TopMetal1",  126, (DRAWING,),       ("TM1.c",  25.0), ("TM1.d",   70.0), True),
    ("TopMetal2",  134, (DRAWING,),       ("TM2.c",  25.0), ("TM2.d",   70.0), False),
    ("LBE",        157, (DRAWING,),       None,             ("LBE.i",   20.0), False),
]

# The die outline is prBoundary 189/4 in the top cell. Every cell carries its
# own outline on the same layer, so only the top cell's shapes are read.
DIE_LAYER = (189, 4)

SRAM_PREFIX = "RM_IHPSG13_"
THREADS = 4
TILE_UM = 200.0


def fail(message):
    print("FAIL  layer density: %s" % message)
    sys.exit(1)


class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0.0

    def put(self, ix, iy, tile, area, dbu, clip):
        self.total += area


def measure(layer, drawn_types):
    """Drawn and drawn-plus-fill area in um2, merged, inside the die."""
    processor = db.TilingProcessor()
    processor.threads = THREADS
    processor.dbu = layout.dbu
    processor.frame = die_box
    processor.tile_size(TILE_UM, TILE_UM)

    inputs = {"drawing": drawn_types[0], "mask": drawn_types[1] if len(drawn_types) > 1 else None,
              "filler": FILLER, "slit": SLIT}
    for name, datatype in inputs.items():
        index = layout.find_layer(layer, datatype) if datatype is not None else None
        processor.input(name, top.begin_shapes_rec(empty_layer if index is None else index))

    drawn = AreaSum()
    total = AreaSum()
    processor.output("drawn", drawn)
    processor.output("total", total)
    processor.queue("_output(drawn, (drawing + mask - slit).area(_tile.bbox));"
                    "_output(total, (drawing + mask + filler - slit).area(_tile.bbox))")
    processor.execute("layer %d" % layer)
    return drawn.total * layout.dbu ** 2, total.total * layout.dbu ** 2


def has_shapes(layer, datatypes):
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is not None and not top.begin_shapes_rec(index).at_end():
            return True
    return False


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


# ------------------------------------------------------------------------------
#  Inputs
# ------------------------------------------------------------------------------
if "gds" in globals():
    gds_path = gds
    out_path = globals().get("out", "")
elif len(sys.argv) >= 2:
    gds_path = sys.argv[1]
    out_path = sys.argv[2] if len(sys.argv) > 2 else ""
else:
    fail("no GDS given (-rd gds=FILE)")

layout = db.Layout()
try:
    layout.read(gds_path)
except Exception as error:
    fail("cannot read %s: %s" % (gds_path, str(error).splitlines()[0]))

tops = layout.top_cells()
if len(tops) != 1:
    fail("%s has %d top cells, one expected" % (gds_path, len(tops)))
top = tops[0]
empty_layer = layout.layer()

# ------------------------------------------------------------------------------
#  Die area
# ------------------------------------------------------------------------------
die_index = layout.find_layer(*DIE_LAYER)
die = db.Region(top.shapes(die_index)) if die_index is not None else db.Region()
if die.is_empty():
    fail("no die outline on %d/%d in top cell %s" % (DIE_LAYER + (top.name,)))
if not die.is_box():
    fail("die outline on %d/%d is not a rectangle" % DIE_LAYER)
die_box = die.bbox().to_dtype(layout.dbu)
die_area = die_box.area()

# ------------------------------------------------------------------------------
#  SRAMs
# ------------------------------------------------------------------------------
# An abstract holds pins and obstructions only, so a macro with no Activ in
# its tree is reported as one.
activ_index = layout.find_layer(1, DRAWING)
macros = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(SRAM_PREFIX):
        macros[name] = macros.get(name, 0) + instance.size()
abstracts = [name for name in macros
             if activ_index is None or layout.cell(name).begin_shapes_rec(activ_index).at_end()]
if not macros:
    sram_text = "none in the GDS"
elif abstracts:
    sram_text = "%d instances, abstracts only for %s" % (sum(macros.values()), ", ".join(sorted(abstracts)))
else:
    sram_text = "%d instances of %d macros, full layout in the GDS" % (sum(macros.values()), len(macros))

# ------------------------------------------------------------------------------
#  Density per layer
# ------------------------------------------------------------------------------
rows = []
missing = []
outside = []
for name, layer, drawn_types, minimum, maximum, drawn_by_block in LAYERS:
    drawn_on = ", ".join("%d/%d" % (layer, datatype) for datatype in drawn_types)
    filled_on = "%d/%d" % (layer, FILLER)

    if not has_shapes(layer, drawn_types + (FILLER,)):
        if drawn_by_block:
            missing.append(name)
            rows.append([name, drawn_on, filled_on, "", "", "", "", "", "missing"])
            continue

    drawn_area, total_area = measure(layer, drawn_types)
    density = 100.0 * total_area / die_area

    verdict = "within"
    if minimum and density < minimum[1]:
        verdict = "below %s" % minimum[0]
    if maximum and density > maximum[1]:
        verdict = "above %s" % maximum[0]
    if verdict != "within":
        outside.append(name)
    if not drawn_by_block and total_area == 0.0:
        verdict += ", not drawn by the block"

    rows.append([
        name, drawn_on, filled_on,
        "%.2f" % (100.0 * drawn_area / die_area),
        "%.2f" % (100.0 * (total_area - drawn_area) / die_area),
        "%.2f" % density,
        "%.0f (%s)" % (minimum[1], minimum[0]) if minimum else "none",
        "%.0f (%s)" % (maximum[1], maximum[0]) if maximum else "none",
        verdict,
    ])

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------
header = ["Layer", "Drawn on", "Fill on", "Drawn %", "Fill %", "Density %", "Min %", "Max %", "Global rules"]
report = "\n".join(table(header, rows)) + "\n"
print("GDS       %s" % gds_path)
print("Top cell  %s" % top.name)
print("Die       %.2f x %.2f um, %.0f um2" % (die_box.width(), die_box.height(), die_area))
print("SRAMs     %s" % sram_text)
print(report, end="")

# table alone, for the documents
if out_path:
    with open(out_path, "w") as handle:
        handle.write(report)

if missing:
    fail("no shapes on %s" % ", ".join(missing))
print("PASS  layer density: %d layers measured, %d outside the global rules%s" % (
    len(rows), len(outside), " (%s)" % ", ".join(outside) if outside else ""))
