# ==============================================================================
#  eco.tcl                           Timing closure on the routed database
# ==============================================================================
# The last setup, hold, slew and load misses are mended on the routed
# database, on extracted wires at both corners. Each round routes and
# extracts again, and a round that loses is undone.
#
# The flow's extraction reads long wires lighter than sign-off's, which takes
# the same rules file with the process's cut resistances: the cut resistances
# are set here too, and the repair aims ECO_SETUP_MARGIN past zero, the gap
# that remained on the worst paths of the first routed layout (0.07 ns at the
# median of the 370 worst ends, 0.45 ns at most).

source flow/common.tcl
load_libraries {slow fast}
read_db [file join $BUILD_DIR route.odb]
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
foreach {layer ohms} $CUT_RESISTANCE {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Fill cells come out, so that new and larger cells find room.
remove_fillers
extract_parasitics -for_timing -ext_model_file $RCX_RULES
puts "eco: before"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

set route_args [list \
    -bottom_routing_layer $ROUTE_LAYER_BOTTOM \
    -top_routing_layer $ROUTE_LAYER_TOP]

# Clock pins whose slew the routed wires raised are mended first.
repair_clock_tree \
    -max_slew $CTS_MAX_SINK_SLEW \
    -extract_args [list -ext_model_file $RCX_RULES] \
    -route_args $route_args

# Every round that gains is kept, since sign-off reads the late paths and the
# loads a little worse than the flow does; the same gap is kept in hand on
# slew and load limits.
repair_routed_timing \
    -extract_args [list -ext_model_file $RCX_RULES] \
    -route_args $route_args \
    -design_args [list -slew_margin $ECO_LIMIT_MARGIN -cap_margin $ECO_LIMIT_MARGIN] \
    -setup_margin $ECO_SETUP_MARGIN \
    -hold_margin $HOLD_MARGIN \
    -all_gains \
    -more_rounds

# ------------------------------------------------------------------------------
#  Fill cells and checks
# ------------------------------------------------------------------------------
filler_placement $FILL_CELLS
global_connect
check_placement
detailed_route -check_only -output_drc [file join $BUILD_DIR eco_drc.rpt]
check_antennas -report_file [file join $BUILD_DIR eco_antenna.rpt]

extract_parasitics -for_timing -ext_model_file $RCX_RULES
puts "eco: after"
set timing [file join $BUILD_DIR eco_timing.rpt]
report_checks -path_delay max -group_path_count $REPORT_PATHS -digits 3 > $timing
report_checks -path_delay min -group_path_count $REPORT_PATHS -digits 3 >> $timing
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

write_db  [file join $BUILD_DIR eco.odb]
write_def [file join $BUILD_DIR eco.def]
