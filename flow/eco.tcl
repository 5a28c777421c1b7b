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
# Clock pins whose slew the routed wires raised are mended first, which
# also brings back the port registers that the routed wires put late. The
# balance counts the SRAM clock pins among the sinks and slows shared
# buffers above a branch's tap to close their advance (on trial t1 it moved
# one branch 0.2 ns later), so the branches are tuned to their own targets
# again once the port registers' clocks below are trimmed, as after routing
# (flow/macro_clock.tcl).
source flow/macro_clock.tcl
hook_balance_clock_tree -rules $rules_slow -route_args $route_args -max_slew $CTS_SLEW_AIM

# ------------------------------------------------------------------------------
#  Port register clocks
# ------------------------------------------------------------------------------
# With the SRAM branches in the tree, the routed balance above keeps its
# rounds for clk only where setup does not lose, and on the first such
# layouts it kept none: the port registers of lane 0's bank block then came
# up to 0.37 ns after the mean of the port registers at the slow corner,
# against 0.21 ns on release 1.0. Each port register of clk later than the
# mean by over PORT_CLOCK_AIM has the slowest buffer stage of its clock path
# made one size larger, and the change is routed, up to PORT_CLOCK_ROUNDS
# times.
# Port registers are those that the inputs reach and those that reach the
# outputs, in either mode: the clocks, scan_en and test_mode aside, which
# the modes hold by case analysis.
proc port_registers {} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk ring_clk scan_en test_mode}} { lappend inputs $port }
    }
    set outputs [all_outputs]
    set found {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        if {![get_property $pin is_port]} { dict set found [get_full_name [get_cells -of_objects $pin]] 1 }
    }
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
        if {![get_property $pin is_port]} { dict set found [get_full_name [get_cells -of_objects $pin]] 1 }
    }
    return [dict keys $found]
}

proc trim_port_clocks {route_args} {
    global PORT_CLOCK_AIM PORT_CLOCK_ROUNDS PORT_CLOCK_DELAY_BUFFER CLOCK_GATE_CELL
    set block [ord::get_db_block]
    set next_size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    set registers [port_registers]
    for {set round 1} {$round <= $PORT_CLOCK_ROUNDS} {incr round} {
        set arrivals {}
        foreach name $registers {
            set cell [get_cells $name]
            set pin [get_pins -of_objects $cell -filter "is_clock == 1"]
            if {[llength $pin] != 1} continue
            set clocks [get_property $pin clocks]
            if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne "clk"} continue
            set arrival [get_property $pin arrival_max_rise]
            if {[string is double -strict $arrival]} { lappend arrivals [list $pin $arrival] }
        }
        if {[llength $arrivals] == 0} { error "eco: no port register clocks found" }
        # The port budgets count from the mean over every register of clk,
        # not over the port registers alone (0.05 ns apart on release 1.2).
        set every [dict values [register_arrivals clk]]
        set mean [expr {[tcl::mathop::+ {*}$every] / [llength $every]}]
        set drivers {}
        set early {}
        set worst 0.0
        foreach entry $arrivals {
            lassign $entry pin arrival
            # Clock gates run ahead of their registers by design and are
            # left as they are.
            set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
            if {$master ne $CLOCK_GATE_CELL} {
                set worst [expr {max($worst, abs($arrival - $mean))}]
                if {$mean - $arrival > 2 * $PORT_CLOCK_AIM} { lappend early $pin }
            }
            if {$arrival - $mean <= $PORT_CLOCK_AIM} continue
            # the slowest buffer stage on the register's clock path that can grow
            set net [[sta::sta_to_db_pin $pin] getNet]
            set slowest ""
            set slowest_delay 0.0
            while {1} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || $driver eq ""} break
                set inst [$driver getInst]
                set master [[$inst getMaster] getName]
                if {![string match sg13g2_buf_* $master]} break
                set input [$inst findITerm A]
                set delay [expr {[get_property [get_pins [$inst getName]/X] arrival_max_rise] \
                                 - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
                if {[dict exists $next_size $master] && ![string match sram_clock_branch_* [$inst getName]]
                    && $delay > $slowest_delay} {
                    set slowest $inst
                    set slowest_delay $delay
                }
                set net [$input getNet]
            }
            if {$slowest eq ""} continue
            dict set drivers [$slowest getName] [dict get $next_size [[$slowest getMaster] getName]]
        }
        puts [format "eco: port clocks round %d: %d registers, mean %.3f ns, farthest %.3f ns, %d drivers to enlarge, %d registers to delay" \
            $round [llength $arrivals] $mean $worst [dict size $drivers] [llength $early]]
        if {[dict size $drivers] == 0 && [llength $early] == 0} break
        global_route -start_incremental
        # A kept leaf (dont_touch, such as a channel leaf) is let go for its
        # swap and kept again: it was the slowest stage of a late bank
        # capture register on the spare layout (trial t60).
        dict for {name size} $drivers {
            set inst [$block findInst $name]
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster [[ord::get_db] findMaster $size]
            $inst setDoNotTouch $kept
        }
        # A port register well before the mean (the reset synchronizer's
        # first stage at 0.153 ns on trial t46) gets a buffer of its own
        # before its clock pin.
        foreach pin $early {
            insert_buffer -buffer_cell $PORT_CLOCK_DELAY_BUFFER -load_pins $pin \
                -buffer_name clkbuf_port -net_name clknet_port
        }
        adopt_region_cells
        detailed_placement
        global_route -end_incremental
        detailed_route {*}$route_args
        extract_corners {slow fast}
    }
}
# ------------------------------------------------------------------------------
#  Clock tree sizing
# ------------------------------------------------------------------------------
# Tree buffers come down one size a round where clock-pin slew, the port
# registers' window, the SRAM clock advance and setup allow
# (flow/clock_sizing.tcl). The smaller tree is later, so the port budgets,
# which follow the tree, are read again.
source flow/clock_sizing.tcl
size_clock_tree $route_args [file join $BUILD_DIR clock_sizing.rpt]
load_constraints
set_propagated_clock [all_clocks]
extract_corners {slow fast}

trim_port_clocks $route_args

# The SRAM branches are tuned to their targets on the tree as it now stands.
tune_routed_branches eco $route_args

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
#  Hold ends that the repair leaves
# ------------------------------------------------------------------------------
# The hold repair can leave a few ends under its margin (RSZ-0064): on the
# first layouts with SRAM clock branches it left point-buffer data inputs at
# 0.031 ns at the fast corner, three rounds running. Each end still under
# the margin on its corner's RC, and whose setup has room for it, gets
# a delay cell beside its pin, and the cells are routed incrementally, for
# up to HOLD_MEND_ROUNDS rounds. Placed where the tool chose, one such cell
# drove a long wire to an SRAM data pin at 0.78 ns of slew (trial t6).
# The slow corner's ends are taken as well: the SRAMs' hold time is 0.83 ns
# there, and with the advance of 0.65 ns a point-buffer data input closed
# at -0.015 ns on the slow corner alone (trial t91).
proc mend_hold {route_args} {
    global HOLD_MARGIN HOLD_MEND_CELL HOLD_MEND_ROUNDS HOLD_MEND_LIMIT HOLD_MEND_SETUP_ROOM
    set block [ord::get_db_block]
    set total 0
    for {set round 1} {$round <= $HOLD_MEND_ROUNDS} {incr round} {
        extract_corners {slow fast}
        set pins {}
        foreach path [find_timing_paths -path_delay min -group_path_count $HOLD_MEND_LIMIT \
                          -endpoint_path_count 1 -slack_max [expr {$HOLD_MARGIN - 0.005}] -sort_by_slack] {
            set pin [get_property $path endpoint]
            if {[get_property $pin is_port]} continue
            # only where setup has room for the cell at the slow corner
            if {[get_property $pin slack_max] < $HOLD_MEND_SETUP_ROOM} continue
            lappend pins [get_full_name $pin]
        }
        puts "eco: hold round $round: [llength $pins] ends under [expr {$HOLD_MARGIN - 0.005}] ns at either corner"
        if {[llength $pins] == 0} break
        global_route -start_incremental
        set dbu [$block getDbUnitsPerMicron]
        foreach pin [lsort -unique $pins] {
            # beside the pin, so that the weak delay cell drives no long wire
            set box [[sta::sta_to_db_pin [get_pins $pin]] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            insert_buffer -buffer_cell $HOLD_MEND_CELL -load_pins [get_pins $pin] -location [list $x $y] \
                -buffer_name hold_mend -net_name hold_mend_net
            incr total
        }
        adopt_region_cells
        detailed_placement
        global_route -end_incremental
        detailed_route {*}$route_args
    }
    puts "eco: $total delay cells put before hold ends"
}

# ------------------------------------------------------------------------------
#  Slew under its aim
# ------------------------------------------------------------------------------
# The repairs keep slew under the limits, and a routed wire can still come
# out far longer than its placement estimate where it goes round a bank: on
# trial t33 a buf_1 drove 2,511 um of wire to a pin 345 um away (83% of the
# slew limit at the slow corner), and a tie cell that a repair had put
# beside a bank's far edge reached its SRAM pin over 1,923 um (92% at the
# fast corner). Each pin above SLEW_LIMIT_AIM of its limit gets its driver
# one size larger, or, where the driver feeds a macro pin alone or is a tie
# cell, the driver is moved beside the pin; a driver that comes in one size
# only gets a buffer beside it. A driver above CAP_LIMIT_AIM of its load
# limit is treated the same way: on trial t38 a flop drove 1,375 um of wire
# round a bank, 304 fF against 300 at sign-off. The changes are routed, for up to
# SLEW_TRIM_ROUNDS.
proc trim_slew {route_args} {
    global SLEW_LIMIT_AIM CAP_LIMIT_AIM SLEW_TRIM_ROUNDS SLEW_TRIM_BUFFER
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set sizes {1 2 4 8 16}
    for {set round 1} {$round <= $SLEW_TRIM_ROUNDS} {incr round} {
        extract_corners {slow fast}
        # the timer lists pins by slack, so the list is long
        with_output_to_variable text {
            report_check_types -max_slew -max_count 20000 -digits 5 -no_line_splits
        }
        set pins {}
        set listed 0
        foreach line [split $text \n] {
            if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit slew]} continue
            incr listed
            if {$limit > 0 && $slew > $SLEW_LIMIT_AIM * $limit} { lappend pins $pin }
        }
        if {$listed == 0} { error "eco: no slew checks listed" }

        # loads over CAP_LIMIT_AIM of the limit, by their driver's output pin
        with_output_to_variable text {
            report_check_types -max_capacitance -max_count 2000 -digits 5 -no_line_splits
        }
        set heavy 0
        foreach line [split $text \n] {
            if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit load]} continue
            if {$limit > 0 && $load > $CAP_LIMIT_AIM * $limit} {
                lappend pins $pin
                incr heavy
            }
        }
        puts "eco: slew round $round: [expr {[llength $pins] - $heavy}] pins over [expr {round(100 * $SLEW_LIMIT_AIM)}]% of their slew limit, $heavy drivers over [expr {round(100 * $CAP_LIMIT_AIM)}]% of their load limit"
        if {[llength $pins] == 0} break

        # what each driver becomes
        set changes {}
        foreach name $pins {
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} continue
            set iterm [sta::sta_to_db_pin $pin]
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || $driver eq ""} continue
            set inst [$driver getInst]
            # a driver's own pin stands for its loads
            if {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} { set iterm $load }
                }
            }
            if {[dict exists $changes [$inst getName]]} continue
            set master [[$inst getMaster] getName]
            # a cell that feeds a macro pin alone goes beside the pin
            set load [$iterm getInst]
            if {[[$load getMaster] isBlock] && [macro_pin_of $inst [$inst getName]] ne ""} {
                dict set changes [$inst getName] [list move {*}[macro_pin_spot $iterm]]
                continue
            }
            if {[$inst isDoNotTouch]} continue
            if {[regexp {^sg13g2_tie(hi|lo)$} $master]} {
                set box [$iterm getBBox]
                dict set changes [$inst getName] \
                    [list move [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                continue
            }
            if {![regexp {^(sg13g2_\w+)_(\d+)$} $master -> family size]} continue
            foreach larger [lrange $sizes [expr {[lsearch $sizes $size] + 1}] end] {
                if {[[ord::get_db] findMaster ${family}_$larger] ne "NULL"} {
                    dict set changes [$inst getName] [list size ${family}_$larger]
                    break
                }
            }
            # a cell of one size drives its wire through a buffer beside it
            if {![dict exists $changes [$inst getName]]} {
                dict set changes [$inst getName] [list buffer [$net getName]]
            }
        }
        puts "eco: slew round $round: [dict size $changes] drivers to change"
        if {[dict size $changes] == 0} break

        global_route -start_incremental
        dict for {name change} $changes {
            set inst [$block findInst $name]
            switch [lindex $change 0] {
                move {
                    $inst setLocation [lindex $change 1] [lindex $change 2]
                }
                size {
                    $inst swapMaster [[ord::get_db] findMaster [lindex $change 1]]
                }
                buffer {
                    lassign [$inst getLocation] x y
                    insert_buffer -net [get_nets [lindex $change 1]] -buffer_cell $SLEW_TRIM_BUFFER \
                        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                        -buffer_name slew_trim -net_name slew_trim_net
                }
            }
        }
        adopt_region_cells
        detailed_placement
        global_route -end_incremental
        detailed_route {*}$route_args
    }
}
trim_slew $route_args

# The trim speeds some paths up (on trial t40 a buffer before an SRAM
# address pin left its hold at +0.044 ns at the fast corner), so the hold
# ends are mended after it.
mend_hold $route_args

# The branches are tuned once more on the final tree: on trial t42 and the
# first whole run of release 1.3 the repairs behind the first tuning left
# lane 0's banks 1 and 3 at 0.21 ns of advance, outside their window.
tune_routed_branches eco $route_args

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
