# ==============================================================================
#  clock_spread.tcl                  Port register clock arrivals
# ==============================================================================
# One corner and mode a session: SPREAD_CORNER, SPREAD_MODE, SPREAD_DB,
# SPREAD_PARASITICS (placement or extraction) and SPREAD_REPORT. Lists the
# clock arrival of every register on a port path and of every macro clock
# pin against the mean over the port registers of its clock, and ends with
# one summary line a clock. Then each SRAM's clock against the mean clock of
# its own capture flops (flow/macro_clock.tcl), with one summary line. This
# is the flow's view before sign-off. The session fails where a clock's port
# registers leave their window, and where an SRAM's advance leaves its
# window at the slow corner in func, the case that the window is set for.

source flow/common.tcl
set corner $env(SPREAD_CORNER)
set mode   $env(SPREAD_MODE)
load_libraries [list $corner]
read_db $env(SPREAD_DB)
set ::clock_tree_built 1
read_sdc constraints/galangal_icp_$mode.sdc
set_propagated_clock [all_clocks]
# wire values for the estimate, as in the stages
source $SET_RC
if {$env(SPREAD_PARASITICS) eq "extraction"} {
    extract_corners [list $corner] spread_${mode}_
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
#  Registers on port paths
# ------------------------------------------------------------------------------
set clock_ports [get_ports {clk ring_clk}]
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk ring_clk}} { lappend inputs $port }
}
set registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    dict set registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    dict set registers [get_full_name [get_cells -of_objects $pin]] 1
}

proc clock_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double -strict $arrival]} {
        error "clock_spread: no arrival at [get_full_name $pin]"
    }
    return $arrival
}

set arrivals {}
set macro_pins {}
foreach clock {clk ring_clk} {
    dict set arrivals $clock {}
    dict set macro_pins $clock {}
}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set clock [get_full_name [lindex $clocks 0]]
    if {![dict exists $arrivals $clock]} continue
    if {[get_property [get_lib_cells -of_objects $cell] is_memory] == 1 || [string match *u_macro* $name]} {
        dict lappend macro_pins $clock [list $name [clock_arrival $pin]]
    } elseif {[dict exists $registers $name]} {
        dict lappend arrivals $clock [list $name [clock_arrival $pin]]
    }
}

# ------------------------------------------------------------------------------
#  Spread against the mean
# ------------------------------------------------------------------------------
# The window is sign-off's for a block with macros: 3% of the period or
# 0.5 ns about the mean, whichever is larger.
set report [open $env(SPREAD_REPORT) w]
set failed 0
foreach clock {clk ring_clk} {
    set entries [dict get $arrivals $clock]
    if {[llength $entries] == 0} {
        error "clock_spread: no port registers found on $clock"
        continue
    }
    set values [lmap entry $entries {lindex $entry 1}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set period [get_property [get_clocks $clock] period]
    set window [expr {max(0.03 * $period, 0.5)}]
    set sorted [lsort -real -decreasing -index 1 [lmap entry $entries {
        list [lindex $entry 0] [expr {[lindex $entry 1] - $mean}] [lindex $entry 1]
    }]]
    set worst 0.0
    foreach entry $sorted {
        set worst [expr {max($worst, abs([lindex $entry 1]))}]
    }
    puts $report [format "clock %s  corner %s  mode %s  port registers %d  mean %.3f ns  window %.3f ns  worst %.3f ns" \
        $clock $corner $mode [llength $entries] $mean $window $worst]
    foreach entry [concat [lrange $sorted 0 9] [lrange $sorted end-9 end]] {
        puts $report [format "  register  %-70s %8.3f %+8.3f" [lindex $entry 0] [lindex $entry 2] [lindex $entry 1]]
    }
    foreach entry [dict get $macro_pins $clock] {
        puts $report [format "  macro     %-70s %8.3f %+8.3f" [lindex $entry 0] [lindex $entry 1] [expr {[lindex $entry 1] - $mean}]]
    }
    set verdict [expr {$worst > $window ? "OUTSIDE" : "within"}]
    if {$worst > $window} { incr failed }
    puts $report [format "spread  %-8s %-5s %-6s %.3f ns from the mean, %s the window of %.3f ns" $clock $corner $mode $worst $verdict $window]
}

# ------------------------------------------------------------------------------
#  SRAM clock advance
# ------------------------------------------------------------------------------
source flow/macro_clock.tcl
lassign [macro_advance_lines [macro_advances clk] $SRAM_CLOCK_ADVANCE $SRAM_ADVANCE_WINDOW] lines outside advances
puts $report [format "sram clk  corner %s  mode %s  aim %.3f ns  window %.3f ns" $corner $mode $SRAM_CLOCK_ADVANCE $SRAM_ADVANCE_WINDOW]
puts $report [join $lines \n]
set judged [expr {$corner eq "slow" && $mode eq "func"}]
puts $report [format "advance clk      %-5s %-6s %.3f to %.3f ns, %d macros outside %.3f +- %.3f ns%s" \
    $corner $mode [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances] $outside \
    $SRAM_CLOCK_ADVANCE $SRAM_ADVANCE_WINDOW [expr {$judged ? "" : " (not judged here)"}]]
close $report
puts "clock_spread: $failed clocks out of their window"
if {$judged && $outside} {
    puts "clock_spread: $outside SRAM clocks outside their advance window"
    incr failed
}
if {$failed} { exit 1 }
