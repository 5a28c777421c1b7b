# ==============================================================================
#  eco.tcl                           Timing closure on the routed database
# ==============================================================================

source flow/common.tcl
load_libraries {slow fast}
read_db [file join $BUILD_DIR route.odb]
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_cut_resistance

# Fill cells come out, so that new and larger cells find room.
remove_fillers
extract_corners {slow fast}
puts "eco: before"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

set route_args [list \
    -bottom_routing_layer $ROUTE_LAYER_BOTTOM \
    -top_routing_layer $ROUTE_LAYER_TOP]
set rules_slow [corner_rules slow]
set rules_fast [corner_rules fast]

# ------------------------------------------------------------------------------
#  Clock pins
# ------------------------------------------------------------------------------
# Clock pins whose slew the routed wires raised are mended first.
hook_balance_clock_tree -rules $rules_slow -route_args $route_args -max_slew $CTS_MAX_SINK_SLEW

# ------------------------------------------------------------------------------
#  Setup, limits and hold
# ------------------------------------------------------------------------------
# Each corner is repaired on its own RC corner. ECO_SETUP_MARGIN and
# ECO_LIMIT_MARGIN cover what remains between the flow's extraction and
# sign-off's at the same corner.
hook_repair_routed -rules $rules_slow -route_args $route_args -closing -skip_hold \
    -setup_margin $ECO_SETUP_MARGIN -limit_margin $ECO_LIMIT_MARGIN
hook_repair_routed -rules $rules_fast -route_args $route_args -closing -hold_only \
    -hold_margin $HOLD_MARGIN
hook_repair_routed -rules $rules_slow -route_args $route_args -closing -skip_hold \
    -setup_margin $ECO_SETUP_MARGIN -limit_margin $ECO_LIMIT_MARGIN

# ------------------------------------------------------------------------------
#  Fill cells and checks
# ------------------------------------------------------------------------------
filler_placement $FILL_CELLS
global_connect
check_placement
detailed_route -check_only -output_drc [file join $BUILD_DIR eco_drc.rpt]
check_antennas -report_file [file join $BUILD_DIR eco_antenna.rpt]

extract_corners {slow fast}
puts "eco: after"
set timing [file join $BUILD_DIR eco_timing.rpt]
report_checks -path_delay max -group_path_count $REPORT_PATHS -digits 3 > $timing
report_checks -path_delay min -group_path_count $REPORT_PATHS -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
write_route_summary [file join $BUILD_DIR eco_summary.rpt] [file join $BUILD_DIR eco_drc.rpt] {slow fast}

write_db  [file join $BUILD_DIR eco.odb]
write_def [file join $BUILD_DIR eco.def]
