# ==============================================================================
#  cts.tcl                           Clock tree and timing repair
# ==============================================================================

source flow/common.tcl
load_libraries {slow fast}
read_db [file join $BUILD_DIR place.odb]
load_constraints
estimate_parasitics -placement

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
#  SRAM clock pins off the tree
# ------------------------------------------------------------------------------
# The tree builder would put the SRAMs on a tree of their own. They are taken
# off and hung on the register tree afterwards, ahead of their capture flops.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm A_CLK]
    dict set sram_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}

# ------------------------------------------------------------------------------
#  Tree
# ------------------------------------------------------------------------------
clock_tree_synthesis \
    -buf_list $CTS_BUFFERS \
    -root_buf $CTS_ROOT_BUFFER \
    -sink_clustering_size $CTS_CLUSTER_SIZE \
    -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
    -max_skew $CTS_MAX_SKEW \
    -max_slew $CTS_SLEW_AIM \
    -max_sink_slew $CTS_MAX_SINK_SLEW

set_propagated_clock [all_clocks]
split_channel_clock_nets clkbuf_*
pull_clock_buffers_into_regions clkbuf_*
adopt_region_cells
detailed_placement
estimate_parasitics -placement

# The move left some buffers above the leaves it took away with weak drive
# on long nets (a 0.67 ns edge before one port register in the first routed
# layouts), so the tree is balanced again where it now stands.
hook_balance_clock_tree -max_skew $CTS_MAX_SKEW -max_slew $CTS_MAX_SINK_SLEW
adopt_region_cells
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
#  SRAM clock branches
# ------------------------------------------------------------------------------
# Each group of macros that face each other across a channel gets a branch
# of its own from the tree net whose latency, with the branch's delay, puts
# the macros' clock SRAM_CLOCK_ADVANCE ahead of the mean clock of the flops
# that capture their data (flow/macro_clock.tcl; the reasons are in the
# specification's closure section). The branches are built after the
# balance above, which therefore never sees them.
source flow/macro_clock.tcl

set arrivals [register_arrivals clk]
set branches {}
foreach group [macro_branch_groups] {
    lassign $group name insts
    set clock_nets [lsort -unique [lmap inst $insts { dict get $sram_clocks [$inst getName] }]]
    if {[llength $clock_nets] != 1} { error "cts: the macros of $name had different clock nets" }
    dict set branches $name [place_branch $name $insts [lindex $clock_nets 0] 1.0 $arrivals]
}
proc placed_refresh {} {
    adopt_region_cells
    detailed_placement
    estimate_parasitics -placement
}
placed_refresh
set branches [tune_branches $branches placed_refresh {estimate_parasitics -placement}]

# The stage fails when a macro stands outside its window at the slow corner.
if {[report_branches cts] > 0} { error "cts: macros outside the clock advance window" }

# The repairs below and in the later stages leave the branches alone.
puts "cts: [protect_branches 1] SRAM clock branch buffers kept as they are"

# ------------------------------------------------------------------------------
#  Constraints behind the tree
# ------------------------------------------------------------------------------
# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
#  SRAM input hold
# ------------------------------------------------------------------------------
source flow/sram_hold.tcl
place_sram_hold_cells
adopt_region_cells
detailed_placement
puts "cts: [protect_sram_hold_cells] SRAM hold cells kept as they are"
estimate_parasitics -placement

# ------------------------------------------------------------------------------
#  Timing repair
# ------------------------------------------------------------------------------
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
pull_cells_to_macro_pins hold*
adopt_region_cells
detailed_placement
check_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------
set timing [file join $BUILD_DIR cts_timing.rpt]
report_clock_skew > $timing
report_checks -path_delay max -group_path_count $REPORT_PATHS -digits 3 >> $timing
report_checks -path_delay min -group_path_count $REPORT_PATHS -digits 3 >> $timing
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area

write_db  [file join $BUILD_DIR cts.odb]
write_def [file join $BUILD_DIR cts.def]
write_sdc [file join $BUILD_DIR cts.sdc]
