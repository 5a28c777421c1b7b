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
    -max_sink_slew $CTS_MAX_SINK_SLEW

set_propagated_clock [all_clocks]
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
#  SRAM clock pins back on the tree
# ------------------------------------------------------------------------------
# Each macro's clock pin joins the tree net near the macro whose latency puts
# the macro clock SRAM_CLOCK_ADVANCE ahead of the flops that capture its
# data, as far as the nets in reach allow. This gives the point-buffer read path its margin and
# eases the macros' input hold.
proc pin_latency {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 6 $pin }
    if {![regexp {\(clk \^\) r ([0-9.eE+-]+):([0-9.eE+-]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

proc plain_name {name} { string map {\\ {}} $name }

# latency of every clock pin of clk, by instance
proc register_latencies {} {
    set found {}
    foreach pin [all_registers -clock_pins -rise_clock clk] {
        set latency [pin_latency $pin]
        if {$latency ne ""} { dict set found [plain_name [get_full_name [get_cells -of_objects $pin]]] $latency }
    }
    return $found
}

# flops whose D the macro's outputs reach through buffers and inverters
proc capture_flops {inst} {
    set found {}
    set queue {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D"} { lappend found [plain_name [$cell getName]]; continue }
            if {![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} continue
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return $found
}

# Taps are the buffered nets of the macro's own clock net, never behind a
# clock gate, so a macro keeps the ungated clock it was given.
proc tree_taps {root} {
    set taps {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} continue
            set next [[$cell findITerm X] getNet]
            if {$next eq "NULL"} continue
            set latency [pin_latency [get_pins -of_objects [get_cells [$cell getName]] -filter "direction == output"]]
            if {$latency ne ""} {
                lassign [$cell getLocation] x y
                lappend taps [list $next $latency $x $y [[$cell getMaster] getName]]
            }
            lappend queue $next
        }
    }
    return $taps
}

# The tap that comes nearest to the wanted latency, with 1 ns charged for each
# millimetre of wire to the pin, among the taps within SRAM_TAP_REACH (or
# driven by a buffer of SRAM_TAP_STRONG within four times that). A tap whose
# net already has CTS_CLUSTER_SIZE loads is full. With no tap allowed, the
# nearest tap that has room; the caller then puts a buffer at the pin.
proc tap_distance {tap x0 y0} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $tap net latency x y
    expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}
}
proc tap_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return $loads
}
# A tap behind the macro, over its pin edge and within its width, is out:
# its wire would go round the macro however near it stands.
proc behind_macro {tap macro y0} {
    lassign $tap net latency x y
    if {$x <= [$macro xMin] || $x >= [$macro xMax]} { return 0 }
    if {$y0 - [$macro yMin] < [$macro yMax] - $y0} {
        return [expr {$y > $y0}]
    }
    return [expr {$y < $y0}]
}
proc best_tap {taps want x0 y0 macro} {
    global SRAM_TAP_REACH SRAM_TAP_STRONG CTS_CLUSTER_SIZE
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best {}
    set best_cost 1e9
    set nearest {}
    set nearest_distance 1e18
    foreach tap $taps {
        lassign $tap net latency x y master
        set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
        # the library's fanout limit binds the tree's nets too
        if {[tap_loads $net] >= $CTS_CLUSTER_SIZE} continue
        if {[behind_macro $tap $macro $y0]} continue
        if {$distance < $nearest_distance} { set nearest_distance $distance; set nearest $tap }
        if {$distance > $SRAM_TAP_REACH && ($master ni $SRAM_TAP_STRONG || $distance > 4 * $SRAM_TAP_REACH)} continue
        set cost [expr {abs($latency - $want) + $distance / 1000.0}]
        if {$cost < $best_cost} { set best_cost $cost; set best $tap }
    }
    expr {$best eq "" ? $nearest : $best}
}

set latency_of [register_latencies]
set mean_latency [expr {[tcl::mathop::+ {*}[dict values $latency_of]] / [dict size $latency_of]}]

set dbu [$block getDbUnitsPerMicron]
set taps_of {}
set plan {}
set macro_boxes {}
dict for {macro clock_net} $sram_clocks {
    if {![dict exists $taps_of $clock_net]} {
        dict set taps_of $clock_net [tree_taps [$block findNet $clock_net]]
    }
    set inst [$block findInst $macro]
    set captures {}
    foreach flop [capture_flops $inst] {
        if {[dict exists $latency_of $flop]} { lappend captures [dict get $latency_of $flop] }
    }
    set reference [expr {[llength $captures] ? [tcl::mathop::+ {*}$captures] / [llength $captures] : $mean_latency}]
    set target [expr {$reference - $SRAM_CLOCK_ADVANCE}]

    set box [[$inst findITerm A_CLK] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set macro_boxes [plain_name $macro] [$inst getBBox]
    set tap [best_tap [dict get $taps_of $clock_net] $target $px $py [$inst getBBox]]
    if {$tap eq ""} { error "cts: no tree net found for $macro" }

    # The clock pin takes 4 fF, so it hangs on a tap net in reach itself: a
    # buffer of its own put 0.2 to 0.4 ns on the macro clock, which then
    # came later than its capture flops' in the first routed layouts. A
    # macro with no tap in reach gets a buffer beside its pin, so that the
    # long wire ends on the buffer and the pin sees a sharp edge.
    set clock_pin [$inst findITerm A_CLK]
    set feed $clock_pin
    if {[tap_distance $tap $px $py] > $SRAM_TAP_REACH} {
        # plain names: brackets in a new name read back differently in SPEF
        set base [string map {[ _ ] _ . _} [plain_name $macro]]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $SRAM_CLOCK_BUFFER] "${base}_clock_buffer"]
        set net [odb::dbNet_create $block "${base}_clock"]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        $clock_pin connect $net
        set macro_box [$inst getBBox]
        if {$py - [$macro_box yMin] < [$macro_box yMax] - $py} {
            set by [expr {[$macro_box yMin] - 8 * $dbu}]
        } else {
            set by [expr {[$macro_box yMax] + 4 * $dbu}]
        }
        $buffer setLocation $px $by
        $buffer setPlacementStatus PLACED
        set feed [$buffer findITerm A]
        puts "cts: [plain_name $macro] has no tap in reach and gets a buffer"
    }
    $feed connect [lindex $tap 0]
    dict set plan [plain_name $macro] [list $feed $tap $target $px $py $clock_net]
}
global_connect
adopt_region_cells
detailed_placement
estimate_parasitics -placement

# One correction: a macro whose clock missed its target by more than 0.1 ns
# moves to the tap that makes up the difference.
set macro_latency {}
foreach pin [all_registers -clock_pins -rise_clock clk] {
    set cell [get_cells -of_objects $pin]
    set name [plain_name [get_full_name $cell]]
    if {[dict exists $plan $name]} { dict set macro_latency $name [pin_latency $pin] }
}
dict for {macro entry} $plan {
    lassign $entry clock_pin tap target px py clock_net
    set first_tap $tap
    set actual [dict get $macro_latency $macro]
    if {abs($actual - $target) > 0.1} {
        set want [expr {[lindex $tap 1] - ($actual - $target)}]
        set other [best_tap [dict get $taps_of $clock_net] $want $px $py [dict get $macro_boxes $macro]]
        # a pin without a buffer moves only to a tap in reach
        set direct [expr {[[$clock_pin getMTerm] getName] eq "A_CLK"}]
        if {$other ne "" && !($direct && [tap_distance $other $px $py] > $SRAM_TAP_REACH)} {
            set tap $other
            $clock_pin disconnect
            $clock_pin connect [lindex $tap 0]
        }
    }
    dict set plan $macro [list $clock_pin $tap $target $px $py $clock_net $first_tap]
}
# A correction that took the macro further from its target is undone, if
# the first net still has room under the fanout limit.
estimate_parasitics -placement
set undone 0
foreach pin [all_registers -clock_pins -rise_clock clk] {
    set cell [get_cells -of_objects $pin]
    set name [plain_name [get_full_name $cell]]
    if {![dict exists $plan $name]} continue
    lassign [dict get $plan $name] clock_pin tap target px py clock_net first_tap
    set first [dict get $macro_latency $name]
    if {[lindex $tap 0] ne [lindex $first_tap 0] && abs([pin_latency $pin] - $target) > abs($first - $target)
        && [tap_loads [lindex $first_tap 0]] < $CTS_CLUSTER_SIZE} {
        $clock_pin disconnect
        $clock_pin connect [lindex $first_tap 0]
        dict set plan $name [list $clock_pin $first_tap $target $px $py $clock_net $first_tap]
        incr undone
    }
}
if {$undone} { estimate_parasitics -placement }
foreach pin [all_registers -clock_pins -rise_clock clk] {
    set cell [get_cells -of_objects $pin]
    set name [plain_name [get_full_name $cell]]
    if {![dict exists $plan $name]} continue
    lassign [dict get $plan $name] clock_pin tap target
    puts [format "cts: %s target %.3f ns, first %.3f ns, final %.3f ns from %s" $name $target [dict get $macro_latency $name] [pin_latency $pin] [[lindex $tap 0] getName]]
}

# ------------------------------------------------------------------------------
#  Constraints behind the tree
# ------------------------------------------------------------------------------
# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
#  Timing repair
# ------------------------------------------------------------------------------
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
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
