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
# Hold from the inputs is left out while the tree is built and balanced.
# The port budgets follow the built tree, so until the constraints are read
# again below every input's hold path reads short by the whole insertion
# delay, and the builder spent buf_8 and buf_16 on ring_clk against it
# (0.2 mW on full12).
set_false_path -hold -from [all_inputs]

clock_tree_synthesis \
    -buf_list $CTS_BUFFERS \
    -root_buf $CTS_ROOT_BUFFER \
    -sink_clustering_size $CTS_CLUSTER_SIZE \
    -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
    -max_skew $CTS_MAX_SKEW \
    -max_slew $CTS_SLEW_AIM \
    -max_sink_slew $CTS_MAX_SINK_SLEW

set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
#  Trunk
# ------------------------------------------------------------------------------
# The buffers between the clk pin and the tree's first branching carry every
# register's clock, and the builder gives some of them a buf_4 and leaves
# the root 330 um from the pin, where the chip's driver sees the wire. Each
# trunk buffer becomes a CTS_ROOT_BUFFER, the root moves beside the pin and
# the others spread evenly towards the last, which stays. On full9's tree
# this took 0.12 ns off every register's insertion at the slow corner. The
# builder may also put more buffers on the trunk than its length needs (four
# at 490 um apart on trial t50), so buffers between the root and the last
# are taken out until they stand up to TRUNK_SPACING apart.
proc clock_trunk {} {
    global CTS_BUFFERS
    set trunk {}
    set net [[[ord::get_db_block] findBTerm clk] getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {[[$inst getMaster] getName] ni $CTS_BUFFERS} break
        lappend trunk $inst
        set net [[$inst findITerm X] getNet]
    }
    return $trunk
}

set trunk [clock_trunk]
if {[llength $trunk] == 0} { error "cts: no buffer between the clk pin and the tree" }
set dbu  [$block getDbUnitsPerMicron]
set pin  [[$block findBTerm clk] getBBox]
set core [$block getCoreArea]
set pin_x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax])}]
set pin_y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax])}]
lassign [[lindex $trunk end] getLocation] last_x last_y
set length [expr {double(abs($last_x - $pin_x) + abs($last_y - $pin_y)) / $dbu}]
set needed [expr {max(2, int(ceil($length / $TRUNK_SPACING)) + 1)}]
if {[llength $trunk] > $needed} {
    set extra [lmap inst [lrange $trunk 1 [expr {[llength $trunk] - $needed}]] { $inst getName }]
    puts "cts: trunk of [llength $trunk] buffers over [format %.0f $length] um, $extra taken out"
    remove_buffers {*}$extra
    set trunk [clock_trunk]
}
foreach inst $trunk {
    if {[[$inst getMaster] getName] ne $CTS_ROOT_BUFFER} {
        replace_cell [$inst getName] $CTS_ROOT_BUFFER
    }
}
set steps [expr {max(1, [llength $trunk] - 1)}]
for {set index 0} {$index < [llength $trunk] - 1} {incr index} {
    set share [expr {double($index) / $steps}]
    [lindex $trunk $index] setLocation [expr {round($pin_x + $share * ($last_x - $pin_x))}] \
        [expr {round($pin_y + $share * ($last_y - $pin_y))}]
}
# The balance below sized a trunk buffer back to a buf_4 on trial t48
# (0.25 ns later at every register), so the trunk is kept as it is.
foreach inst $trunk {
    $inst setDoNotTouch 1
}
puts "cts: trunk of [llength $trunk] buffers: [lmap inst $trunk { $inst getName }]"

# ------------------------------------------------------------------------------
#  Leaf buffers of single clock gates
# ------------------------------------------------------------------------------
# The builder may give a clock gate a leaf buffer of its own (38 gates on
# full12). Such a buffer is taken out, and the balance below evens out the
# gate's earlier clock.
set single {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]] || [$inst isDoNotTouch]} continue
    set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} continue
    if {[[[[lindex $loads 0] getInst] getMaster] getName] ne $CLOCK_GATE_CELL} continue
    lappend single [$inst getName]
}
if {[llength $single]} { remove_buffers {*}$single }
puts "cts: [llength $single] single-gate leaf buffers taken out"

# ------------------------------------------------------------------------------
#  Upper tree
# ------------------------------------------------------------------------------
# Below the trunk each level took 0.18 to 0.22 ns on trial t51, most of them
# on buf_4 and buf_8 driving the long nets near the top of the tree. A tree
# buffer with at least CTS_STRONG_SINKS register clock pins below it becomes
# a buf_16 and is kept dont_touch, so that the large subtrees, which hold
# the latest registers, arrive earlier together.
proc clock_sinks_below {inst counts_name} {
    upvar $counts_name counts
    if {[info exists counts([$inst getName])]} { return $counts([$inst getName]) }
    set total 0
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set next [$load getInst]
            if {[[$next getMaster] isBlock]} continue
            if {[[$load getMTerm] getName] eq "CLK" && [[$next getMaster] getName] ne $::CLOCK_GATE_CELL} {
                incr total
            } elseif {[[$next getMaster] getName] in [concat $::CTS_BUFFERS [list $::CLOCK_GATE_CELL]]} {
                incr total [clock_sinks_below $next counts]
            }
        }
    }
    set counts([$inst getName]) $total
    return $total
}
array set sink_counts {}
clock_sinks_below [lindex $trunk 0] sink_counts
set strong 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists sink_counts($name)] || $sink_counts($name) < $CTS_STRONG_SINKS} continue
    if {[[$inst getMaster] getName] ni $CTS_BUFFERS || [$inst isDoNotTouch]} continue
    if {[[$inst getMaster] getName] ne $CTS_ROOT_BUFFER} {
        replace_cell $name $CTS_ROOT_BUFFER
        incr strong
    }
    $inst setDoNotTouch 1
}
puts "cts: $strong upper tree buffers made $CTS_ROOT_BUFFER"

# ------------------------------------------------------------------------------
#  Large clock gates on the trunk
# ------------------------------------------------------------------------------
# The lanes' clock gates hold most of the registers. The builder hung them
# one buffer below the trunk on trial t83, where full13 had them on the
# trunk's last net, and every lane register came 0.14 to 0.18 ns later. A
# gate with at least CLOCK_GATE_TRUNK_SINKS registers below it therefore
# moves to the trunk's last net while that net has room under the fanout
# limit. With the solver's gate moved as well, the trunk's last net reached
# 738 ps of slew at the typical corner (trial t87).
set trunk_net [[[lindex $trunk end] findITerm X] getNet]
set hoisted {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $CLOCK_GATE_CELL} continue
    if {![info exists sink_counts($name)] || $sink_counts($name) < $CLOCK_GATE_TRUNK_SINKS} continue
    set clock_pin [$inst findITerm CLK]
    if {[[$clock_pin getNet] getName] eq [$trunk_net getName]} continue
    set room [expr {$CTS_CLUSTER_SIZE - [llength [lmap iterm [$trunk_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]}]
    if {$room <= 0} break
    $clock_pin disconnect
    $clock_pin connect $trunk_net
    lappend hoisted $name
}
puts "cts: [llength $hoisted] large clock gates moved to the trunk: $hoisted"

split_channel_clock_nets clkbuf_*
pull_clock_buffers_into_regions clkbuf_*
adopt_region_cells
detailed_placement
estimate_parasitics -placement

# The move left some buffers above the leaves it took away with weak drive
# on long nets (a 0.67 ns edge before one port register in the first routed
# layouts), so the tree is balanced again where it now stands.
hook_balance_clock_tree -max_skew $CTS_MAX_SKEW -max_slew $CTS_SLEW_AIM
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
unset_path_exceptions -hold -from [all_inputs]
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
