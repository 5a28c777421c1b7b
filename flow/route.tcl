# ==============================================================================
#  route.tcl                         Global and detailed routing
# ==============================================================================

source flow/common.tcl
load_libraries {slow fast}
read_db [file join $BUILD_DIR cts.odb]
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
#  Global route
# ------------------------------------------------------------------------------
# Signals route on Metal1 to Metal5. Metal1 takes a share of the short
# horizontal wires along the macro pin edges, which are the most crowded
# gcells. Capacity is cut most on Metal2 and Metal3, where pin access and the
# via stacks of the grid crowd.
set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS
foreach {layer adjustment} $GRT_ADJUSTMENT {
    set_global_routing_layer_adjustment $layer $adjustment
}
# A few crowded gcells at the channel mouths are left to detailed routing,
# whose own result is checked below; the congestion report keeps them.
global_route -congestion_report_file [file join $BUILD_DIR congestion.rpt] -allow_congestion

# Limits and hold are repaired on the global routes. Setup is left to the
# repair on extracted wires after detailed routing: on global routes the
# detours round the bank channels read worse than the wires come out, and
# setup repair there strung chains of buffers on the reset tree.
# The port budgets count from the register whose clock arrives nearest the
# mean, which is chosen when the constraints are read. Read before any
# parasitics, they chose a bank-channel register that the global routes put
# 0.15 ns after the mean at the slow corner (trial t46), and the hold repair
# then buffered 122 pose outputs. They are read again on the global routes,
# and again on the routed extraction below.
estimate_parasitics -global_routing
load_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design
repair_timing -hold -hold_margin $HOLD_MARGIN
pull_cells_to_macro_pins hold*
adopt_region_cells
detailed_placement
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
set timing [file join $BUILD_DIR groute_timing.rpt]
report_checks -path_delay max -group_path_count $REPORT_PATHS -digits 3 > $timing
report_checks -path_delay min -group_path_count $REPORT_PATHS -digits 3 >> $timing
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# ------------------------------------------------------------------------------
#  Antennas
# ------------------------------------------------------------------------------
repair_antennas sg13g2_antennanp -ratio_margin $ANTENNA_MARGIN
check_placement

# ------------------------------------------------------------------------------
#  Detailed route and repair on extracted wires
# ------------------------------------------------------------------------------
set route_args [list \
    -bottom_routing_layer $ROUTE_LAYER_BOTTOM \
    -top_routing_layer $ROUTE_LAYER_TOP]
detailed_route {*}$route_args -output_drc [file join $BUILD_DIR route_drc_first.rpt]

set_cut_resistance
set rules_slow [corner_rules slow]
set rules_fast [corner_rules fast]
extract_corners {slow fast}
load_constraints
set_propagated_clock [all_clocks]
extract_corners {slow fast}

# ------------------------------------------------------------------------------
#  SRAM clock branches on extracted wires
# ------------------------------------------------------------------------------
# The branches were tuned on placement estimates, and the routed wires move
# a branch and its capture flops by up to 0.1 ns against each other. They
# are tuned again on the slow corner's extraction, in the same rounds
# (flow/macro_clock.tcl), and each change is routed before it is judged.
source flow/macro_clock.tcl
tune_routed_branches route $route_args

# Setup, slew and load are repaired on the slow corner's RC and hold on the
# fast corner's, in rounds that route and extract again and are undone where
# they lose. A last setup pass takes back what the hold cells cost.
hook_repair_routed -rules $rules_slow -route_args $route_args -setup_margin $SETUP_MARGIN -skip_hold
hook_repair_routed -rules $rules_fast -route_args $route_args -hold_margin $HOLD_MARGIN -hold_only
hook_repair_routed -rules $rules_slow -route_args $route_args -setup_margin $SETUP_MARGIN -skip_hold

# ------------------------------------------------------------------------------
#  Fill cells and checks
# ------------------------------------------------------------------------------
filler_placement $FILL_CELLS
global_connect
check_placement
detailed_route -check_only -output_drc [file join $BUILD_DIR route_drc.rpt]
check_antennas -report_file [file join $BUILD_DIR antenna.rpt]

extract_corners {slow fast}
set timing [file join $BUILD_DIR route_timing.rpt]
report_checks -path_delay max -group_path_count $REPORT_PATHS -digits 3 > $timing
report_checks -path_delay min -group_path_count $REPORT_PATHS -digits 3 >> $timing
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
write_route_summary [file join $BUILD_DIR route_summary.rpt] [file join $BUILD_DIR route_drc.rpt] {slow fast}

write_db  [file join $BUILD_DIR route.odb]
write_def [file join $BUILD_DIR route.def]
