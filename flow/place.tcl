# ==============================================================================
#  place.tcl                         Placement, scan stitching and repair
# ==============================================================================

source flow/common.tcl
source flow/scan.tcl
load_libraries {slow}
read_db [file join $BUILD_DIR floorplan.odb]
load_constraints

# ------------------------------------------------------------------------------
#  Global placement
# ------------------------------------------------------------------------------
global_placement -timing_driven -density $PLACE_DENSITY -random_seed $PLACE_SEED

# ------------------------------------------------------------------------------
#  Scan chains
# ------------------------------------------------------------------------------
set chains [scan_stitch]
set report [open [file join $BUILD_DIR scan_chains.rpt] w]
puts $report [join $chains \n]
close $report

# ------------------------------------------------------------------------------
#  Repair and legalization
# ------------------------------------------------------------------------------
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
set timing [file join $BUILD_DIR place_timing.rpt]
report_checks -path_delay max -group_path_count $REPORT_PATHS -fields {fanout capacitance slew} -digits 3 > $timing
report_checks -path_delay min -group_path_count 5 -digits 3 >> $timing
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area
report_failing_paths -format tsv -bits -max_count 200 -file [file join $BUILD_DIR place_failing.tsv]

write_db  [file join $BUILD_DIR place.odb]
write_def [file join $BUILD_DIR place.def]
