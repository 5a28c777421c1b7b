# ==============================================================================
#  picture.tcl                       Picture of the final layout
# ==============================================================================
# Writes doc/layout.png from the final DEF with every layer shown: cells,
# macros, pins, the supply straps and the wiring. Runs in openroad without
# its window (QT_QPA_PLATFORM=offscreen, make picture), where the display
# controls can't be set.

source flow/settings.tcl
source $MACRO_LIST

read_lef $TECH_LEF
read_lef $STDCELL_LEF
foreach lef $MACRO_LEF {
    read_lef $lef
}
read_def [file join $BUILD_DIR final.def]

save_image -resolution 2.0 doc/layout.png
