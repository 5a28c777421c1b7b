# ==============================================================================
#  eco_patch.tcl                     Patch ECO on the finished database
# ==============================================================================
# A change asked for after sign-off, as a script on the signed-off database:
# ECO_SCRIPT=eco/NAME.tcl, sourced between the incremental route marks.
# The frozen database is read and never written. The result goes to patch.odb.

source flow/common.tcl
load_libraries {slow fast}
read_db [file join $BUILD_DIR finish.odb]
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
#  Edits
# ------------------------------------------------------------------------------
# Cells that stand are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

remove_fillers
global_route -start_incremental
source $env(ECO_SCRIPT)
adopt_region_cells
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Nets whose pins changed lose their wires and are routed again.
if {[info exists eco_nets]} {
    foreach net $eco_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $ROUTE_LAYER_BOTTOM -top_routing_layer $ROUTE_LAYER_TOP \
    -output_drc [file join $BUILD_DIR patch_drc.rpt]
filler_placement $FILL_CELLS
global_connect

write_db  [file join $BUILD_DIR patch.odb]
write_def [file join $BUILD_DIR patch.def]
