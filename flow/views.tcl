# ==============================================================================
#  views.tcl                         Hand-off views for one corner
# ==============================================================================
# Usage: VIEW_CORNER=slow|typ|fast. One corner a session: with several loaded
# the fast view takes the slow clock-to-output.

source flow/common.tcl
set corner $env(VIEW_CORNER)
load_libraries [list $corner]
read_db [file join $BUILD_DIR finish.odb]
set ::clock_tree_built 1

# The port driving cells would be counted into every arc of the timing model,
# so the inputs are given zero drive resistance instead.
read_sdc $SDC_FUNC
set_drive 0 [all_inputs]
set_propagated_clock [all_clocks]
set_extraction_rules_file $RCX_RULES
extract_parasitics -for_timing

set views [file join $BUILD_DIR views]
file mkdir $views
write_timing_model [file join $views ${DESIGN}_$corner.lib]
if {$corner eq "slow"} {
    write_abstract_lef [file join $views $DESIGN.lef]
    write_verilog [file join $views $DESIGN.v]
    write_sdc [file join $views $DESIGN.sdc]
    extract_parasitics
    write_spef [file join $views $DESIGN.spef]
}
