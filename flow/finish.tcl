# ==============================================================================
#  finish.tcl                        Metal fill and final database
# ==============================================================================

source flow/common.tcl
load_libraries {slow}
read_db [file join $BUILD_DIR eco.odb]

# ------------------------------------------------------------------------------
#  Metal fill
# ------------------------------------------------------------------------------
density_fill -rules [file join $PLATFORM_DIR fill.json]

# TopMetal2 belongs to the chip, and the block draws nothing there: the
# platform's rules also fill it, so that fill is taken out again.
set removed 0
foreach fill [[ord::get_db_block] getFills] {
    if {[[$fill getTechLayer] getName] eq "TopMetal2"} {
        odb::dbFill_destroy $fill
        incr removed
    }
}
puts "finish: $removed TopMetal2 fill shapes taken out"
global_connect

# ------------------------------------------------------------------------------
#  Checks and results
# ------------------------------------------------------------------------------
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
detailed_route -check_only -output_drc [file join $BUILD_DIR final_drc.rpt]

write_db  [file join $BUILD_DIR finish.odb]
write_def [file join $BUILD_DIR final.def]
write_verilog [file join $BUILD_DIR final.v]
