# ==============================================================================
#  clock_sizing.tcl                  Clock buffers made smaller after routing
# ==============================================================================
# Buffers of clk come down one size a round where the tree's limits still
# hold at the slow corner. A smaller cell's pins stand a little elsewhere,
# so a change that the timer passed on the old wires can break a limit once
# it is routed, and is then taken back.

proc size_clock_tree {route_args report} {
    global CTS_MAX_SINK_SLEW PORT_CLOCK_AIM SRAM_CLOCK_ADVANCE SRAM_ADVANCE_WINDOW
    global ECO_SETUP_MARGIN HOLD_MARGIN
    global CLOCK_SIZE_ROUNDS CLOCK_SIZE_SLEW_MARGIN CLOCK_SIZE_SETUP_LOSS
    set block [ord::get_db_block]
    set db [ord::get_db]
    set started [clock seconds]

    # Trials by the timer keep this much more from each limit than the
    # routed result must. The rerouted nets of the changed cells moved an
    # SRAM advance by 0.025 ns against the trial on trial t19.
    set guard 0.01

    # --------------------------------------------------------------------------
    #  Size ladders
    # --------------------------------------------------------------------------
    set smaller {}
    foreach ladder {
        {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
        {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
    } {
        foreach small [lrange $ladder 0 end-1] large [lrange $ladder 1 end] {
            if {[$db findMaster $small] ne "NULL" && [$db findMaster $large] ne "NULL"} {
                dict set smaller $large $small
            }
        }
    }

    # --------------------------------------------------------------------------
    #  Tree of clk
    # --------------------------------------------------------------------------
    # The walk goes through buffers, inverters and clock gates, whose clock
    # input is a clock pin but no register clock, and stops at register and
    # macro clock pins. Each cell and sink keeps the cell that drives it.
    set cells {}
    set buffers {}
    set up {}
    set feeder {}
    set inputs {}
    set queue [list [list [[$block findBTerm clk] getNet] "" 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net parent depth
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [plain_name [$inst getName]]
            set pin [sta::db_to_sta_pin $iterm]
            if {[[$inst getMaster] isBlock] || [get_property $pin is_register_clock]} {
                dict set feeder $name $parent
                continue
            }
            set buffer [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
            if {!$buffer && ![get_property $pin is_clock]} continue
            lappend inputs $iterm
            dict set cells $name [list $inst $iterm]
            dict set up $name $parent
            if {$buffer} { dict set buffers $name $depth }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $name [expr {$depth + 1}]]
                    dict set cells $name [list $inst $iterm $output]
                }
            }
        }
    }

    # A candidate drives clock pins and tree cells alone. The SRAM branches
    # and dont_touch cells stay, and a buffer that drives a branch keeps a
    # size among SRAM_TAP_DRIVERS, as the branch tuning that follows picks
    # its taps from those.
    set candidate {apply {{inst cells smaller} {
        global SRAM_TAP_DRIVERS
        if {[string match sram_clock_branch_* [$inst getName]] || [$inst isDoNotTouch]} { return 0 }
        set master [[$inst getMaster] getName]
        if {![dict exists $smaller $master]} { return 0 }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set net [$output getNet]
            if {[llength [$net getBTerms]]} { return 0 }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                if {[dict exists $cells [plain_name [[$load getInst] getName]]]} continue
                if {[[[$load getInst] getMaster] isBlock]} continue
                if {![get_property [sta::db_to_sta_pin $load] is_clock]} { return 0 }
            }
            if {[feeds_branch $net] && [dict get $smaller $master] ni $SRAM_TAP_DRIVERS} { return 0 }
        }
        return 1
    }}}

    # --------------------------------------------------------------------------
    #  Port registers and SRAM capture flops
    # --------------------------------------------------------------------------
    set registers {}
    foreach name [port_registers] {
        set pin [get_pins -of_objects [get_cells $name] -filter "is_clock == 1"]
        if {[llength $pin] != 1} continue
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne "clk"} continue
        lappend registers [list $pin [get_full_name [get_cells -of_objects $pin]]]
    }
    if {[llength $registers] == 0} { error "clock_sizing: no port register clocks found" }

    set capture {}
    foreach inst [sram_macros] {
        dict set capture [plain_name [$inst getName]] [capture_flops $inst]
    }

    # Port registers below each tree cell
    set chain {apply {{up name} {
        set found {}
        while {$name ne "" && [dict exists $up $name]} {
            lappend found $name
            set name [dict get $up $name]
        }
        return $found
    }}}
    set below {}
    foreach entry $registers {
        if {![dict exists $feeder [lindex $entry 1]]} continue
        foreach name [{*}$chain $up [dict get $feeder [lindex $entry 1]]] { dict incr below $name }
    }

    # --------------------------------------------------------------------------
    #  Measures
    # --------------------------------------------------------------------------
    # Slew at each clock pin and tree cell input, each port register's clock
    # against their mean, each SRAM's advance and the worst setup slack.
    set measure {apply {{context} {
        set sinks {}
        foreach pin [all_registers -clock_pins -rise_clock clk] {
            dict set sinks [get_full_name $pin] [get_property $pin slew_max]
        }
        set tree_inputs {}
        foreach iterm [dict get $context inputs] {
            set pin [sta::db_to_sta_pin $iterm]
            dict set tree_inputs [get_full_name $pin] [get_property $pin slew_max]
        }
        set arrivals {}
        foreach entry [dict get $context registers] {
            dict set arrivals [lindex $entry 1] [get_property [lindex $entry 0] arrival_max_rise]
        }
        set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
        set offsets [dict map {name arrival} $arrivals { expr {$arrival - $mean} }]
        set advances [dict map {name entry} [macro_advances clk] { lindex $entry 2 }]
        dict create slews [dict merge $sinks $tree_inputs] sinks [dict keys $sinks] \
            offsets $offsets advances $advances setup [worst_slack -max -scene slow]
    }}}

    # Limits against the state before the step, less the guard given. A
    # pin, register or SRAM already outside its limit must not move further
    # out, within 1 ps. Each break is {limit text item side}.
    set judge {apply {{context state guard} {
        global CTS_MAX_SINK_SLEW PORT_CLOCK_AIM SRAM_CLOCK_ADVANCE SRAM_ADVANCE_WINDOW CLOCK_SIZE_SLEW_MARGIN
        set base [dict get $context base]
        set breaks {}
        set slew_limit [expr {$CTS_MAX_SINK_SLEW - $CLOCK_SIZE_SLEW_MARGIN - $guard}]
        dict for {pin slew} [dict get $state slews] {
            if {$slew > max($slew_limit, [dict get $base slews $pin]) + 0.001} {
                lappend breaks [list slew [format "%.3f ns at %s" $slew $pin] $pin ""]
            }
        }
        dict for {name offset} [dict get $state offsets] {
            set before [dict get $base offsets $name]
            if {abs($offset) > max($PORT_CLOCK_AIM - $guard, abs($before)) + 0.001} {
                lappend breaks [list port [format "%+.3f ns from the mean at %s" $offset $name] \
                    $name [expr {$offset > 0 ? "late" : "early"}]]
            }
        }
        dict for {macro advance} [dict get $state advances] {
            set miss [expr {abs($advance - $SRAM_CLOCK_ADVANCE)}]
            set before [expr {abs([dict get $base advances $macro] - $SRAM_CLOCK_ADVANCE)}]
            if {$miss > max($SRAM_ADVANCE_WINDOW - $guard, $before) + 0.001} {
                lappend breaks [list advance [format "%.3f ns at %s" $advance $macro] \
                    $macro [expr {$advance < $SRAM_CLOCK_ADVANCE ? "small" : "large"}]]
            }
        }
        set floor [dict get $base floor]
        set setup [dict get $state setup]
        if {$setup < $floor + $guard - 0.001} {
            set path [lindex [find_timing_paths -scenes slow -path_delay max -group_path_count 1 -sort_by_slack] 0]
            set ends {}
            foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
                lappend ends [expr {[get_property $end is_port] ? "" : [get_full_name [get_cells -of_objects $end]]}]
            }
            lappend breaks [list setup [format "%.3f ns under %.3f ns" $setup [expr {$floor + $guard}]] $ends ""]
        }
        return $breaks
    }}}

    # Items that break a limit in the state that stands, less the guard,
    # must not move further out from where they are. Returns the new base.
    set rebase {apply {{context guard} {
        set base [dict get $context base]
        set state [{*}[dict get $context measure] $context]
        set count 0
        foreach broken [{*}[dict get $context judge] $context $state $guard] {
            lassign $broken limit text item side
            switch $limit {
                slew    { dict set base slews $item [dict get $state slews $item] }
                port    { dict set base offsets $item [dict get $state offsets $item] }
                advance { dict set base advances $item [dict get $state advances $item] }
                setup   { dict set base floor [expr {min([dict get $base floor], [dict get $state setup] - $guard)}] }
            }
            incr count
        }
        if {$count} { puts "clock_sizing: $count items held where they stand" }
        return $base
    }}}

    # Own delay of a tree cell, from input to output
    set delay {apply {{context name} {
        lassign [dict get $context cells $name] inst input output
        set leaving [get_property [sta::db_to_sta_pin $output] arrival_max]
        expr {$leaving - [get_property [sta::db_to_sta_pin $input] arrival_max]}
    }}}

    # --------------------------------------------------------------------------
    #  Offenders
    # --------------------------------------------------------------------------
    # The changed cells that can have broken a limit, most likely first. A
    # pin's slew goes to its driver and the drivers above it. A clock that
    # came late goes to the changed cells above it that are not above its
    # reference as well, by the delay that they gained. A clock left early
    # goes to the changed cells above its reference and not above it, by
    # the delay gained times the clocks that they reach.
    set suspects {apply {{context broken applied} {
        lassign $broken limit text item side
        set up [dict get $context up]
        set feeder [dict get $context feeder]
        set chain [dict get $context chain]
        set above {apply {{up feeder chain name} {
            if {[dict exists $up $name]} { return [{*}$chain $up [dict get $up $name]] }
            if {[dict exists $feeder $name]} { return [{*}$chain $up [dict get $feeder $name]] }
            return {}
        }}}
        set late {}
        set early {}
        switch $limit {
            slew {
                set nearest {}
                foreach name [{*}$above $up $feeder $chain [join [lrange [split $item /] 0 end-1] /]] {
                    if {[dict exists $applied $name]} { lappend nearest $name }
                }
                return $nearest
            }
            port {
                set own [{*}$above $up $feeder $chain $item]
                if {$side eq "late"} {
                    set late $own
                } else {
                    foreach name [dict keys $applied] {
                        if {[dict exists $context below $name] && $name ni $own} {
                            lappend early [list $name [dict get $context below $name]]
                        }
                    }
                }
            }
            advance {
                set own [{*}$above $up $feeder $chain $item]
                set flops {}
                foreach flop [dict get $context capture $item] {
                    if {[dict exists $feeder $flop]} { lappend flops [{*}$above $up $feeder $chain $flop] }
                }
                if {$side eq "small"} {
                    foreach name $own {
                        set shared 1
                        foreach path $flops { if {$name ni $path} { set shared 0; break } }
                        if {!$shared} { lappend late $name }
                    }
                } else {
                    set count {}
                    foreach path $flops {
                        foreach name $path { if {$name ni $own} { dict incr count $name } }
                    }
                    dict for {name reach} $count { lappend early [list $name $reach] }
                }
            }
            setup {
                lassign $item start end
                if {$start eq ""} { return {} }
                set capture_path [expr {$end eq "" ? {} : [{*}$above $up $feeder $chain $end]}]
                foreach name [{*}$above $up $feeder $chain $start] {
                    if {$name ni $capture_path} { lappend late $name }
                }
            }
        }
        set delay [dict get $context delay]
        set ranked {}
        foreach name $late {
            if {![dict exists $applied $name]} continue
            set gain [expr {[{*}$delay $context $name] - [dict get $context delays $name]}]
            lappend ranked [list $name $gain]
        }
        foreach entry $early {
            lassign $entry name reach
            if {![dict exists $applied $name]} continue
            set gain [expr {[{*}$delay $context $name] - [dict get $context delays $name]}]
            lappend ranked [list $name [expr {$gain * $reach}]]
        }
        lmap entry [lsort -real -decreasing -index 1 $ranked] { lindex $entry 0 }
    }}}

    # --------------------------------------------------------------------------
    #  Trials by the timer
    # --------------------------------------------------------------------------
    # Changes are {name from to}; cells take the master of field 1 or 2.
    # A cell already at that master is left alone, so that no route is
    # redone for it.
    set assign {apply {{context changes field} {
        set db [ord::get_db]
        foreach change $changes {
            set inst [lindex [dict get $context cells [lindex $change 0]] 0]
            set master [lindex $change $field]
            if {[[$inst getMaster] getName] ne $master} { $inst swapMaster [$db findMaster $master] }
        }
    }}}

    # Applied changes are taken back, one offender at a time, until every
    # limit holds. Where no changed cell can be named, the changes are
    # tried again in halves until those that break a limit stand alone.
    # Returns the kept changes and the refused ones, these as
    # {name from to limit text}.
    set resolve {apply {{context applied guard} {
        set measure [dict get $context measure]
        set judge [dict get $context judge]
        set assign [dict get $context assign]
        set active {}
        foreach change $applied { dict set active [lindex $change 0] $change }
        set refused {}
        set breaks [{*}$judge $context [{*}$measure $context] $guard]
        while {[llength $breaks]} {
            set broken [lindex $breaks 0]
            set key [lrange $broken 2 3]
            set names [{*}[dict get $context suspects] $context $broken $active]
            if {[llength $names] == 0} break
            foreach name $names {
                set change [dict get $active $name]
                {*}$assign $context [list $change] 1
                dict unset active $name
                lappend refused [concat $change [lrange $broken 0 1]]
                set breaks [{*}$judge $context [{*}$measure $context] $guard]
                if {[lsearch -exact [lmap entry $breaks { lrange $entry 2 3 }] $key] < 0} break
            }
        }
        set base [dict get $context base]
        if {[llength $breaks] == 0} { return [list [dict values $active] $refused $base] }

        # A limit that still breaks with every change taken back is broken
        # by the wires that the route moved, not by the sizes.
        {*}$assign $context [dict values $active] 1
        set base [{*}[dict get $context rebase] $context $guard]
        dict set context base $base

        # halves
        set kept {}
        set stack [list [dict values $active]]
        while {[llength $stack]} {
            set batch [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            {*}$assign $context $batch 2
            set breaks [{*}$judge $context [{*}$measure $context] $guard]
            if {[llength $breaks] == 0} {
                lappend kept {*}$batch
                continue
            }
            {*}$assign $context $batch 1
            if {[llength $batch] == 1} {
                lappend refused [concat [lindex $batch 0] [lrange [lindex $breaks 0] 0 1]]
                continue
            }
            set half [expr {[llength $batch] / 2}]
            lappend stack [lrange $batch $half end] [lrange $batch 0 $half-1]
        }
        list $kept $refused $base
    }}}

    # A batch is applied whole. A cell whose own loads go over the slew
    # limit is refused at once, and the rest is resolved.
    set settle {apply {{context changes guard} {
        global CTS_MAX_SINK_SLEW CLOCK_SIZE_SLEW_MARGIN
        set base [dict get $context base]
        set slew_limit [expr {$CTS_MAX_SINK_SLEW - $CLOCK_SIZE_SLEW_MARGIN - $guard}]
        {*}[dict get $context assign] $context $changes 2
        set refused {}
        set applied $changes
        while {[llength $applied]} {
            set next {}
            foreach change $applied {
                set output [lindex [dict get $context cells [lindex $change 0]] 2]
                set reason ""
                foreach load [[$output getNet] getITerms] {
                    if {![$load isInputSignal]} continue
                    set pin [sta::db_to_sta_pin $load]
                    set name [get_full_name $pin]
                    set slew [get_property $pin slew_max]
                    set before [expr {[dict exists $base slews $name] ? [dict get $base slews $name] : 0.0}]
                    if {$slew > max($slew_limit, $before) + 0.001} {
                        set reason [list slew [format "%.3f ns at %s" $slew $name]]
                    }
                }
                if {$reason eq ""} {
                    lappend next $change
                } else {
                    {*}[dict get $context assign] $context [list $change] 1
                    lappend refused [concat $change $reason]
                }
            }
            if {[llength $next] == [llength $applied]} break
            set applied $next
        }
        lassign [{*}[dict get $context resolve] $context $applied $guard] kept more base
        list $kept [concat $refused $more] $base
    }}}

    # Changes are legalized, routed and extracted, the cells left at the
    # masters of the field given.
    set route {apply {{context changes field route_args} {
        global_route -start_incremental
        {*}[dict get $context assign] $context $changes $field
        adopt_region_cells
        detailed_placement
        global_route -end_incremental
        detailed_route {*}$route_args
        extract_corners {slow fast}
    }}}

    # --------------------------------------------------------------------------
    #  State before the step
    # --------------------------------------------------------------------------
    set context [dict create cells $cells up $up feeder $feeder inputs $inputs registers $registers \
        capture $capture below $below chain $chain measure $measure judge $judge delay $delay \
        suspects $suspects assign $assign resolve $resolve rebase $rebase]
    set base [{*}$measure $context]
    set floor [expr {[dict get $base setup] - $CLOCK_SIZE_SETUP_LOSS}]
    if {[dict get $base setup] >= $ECO_SETUP_MARGIN} { set floor [expr {max($floor, $ECO_SETUP_MARGIN)}] }
    dict set base floor $floor
    dict set context base $base
    set initial $base
    set delays {}
    dict for {name depth} $buffers { dict set delays $name [{*}$delay $context $name] }
    dict set context delays $delays

    # The clock group of report_power holds the tree cells of both clocks,
    # with their nets.
    set clock_power {apply {{file} {
        set power {}
        foreach corner {slow fast} {
            report_power -scene $corner -digits 6 > $file
            set channel [open $file]
            set text [read $channel]
            close $channel
            if {![regexp {\nClock\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total]} {
                error "clock_sizing: no clock group in the power report"
            }
            dict set power $corner [expr {$total * 1e3}]
        }
        file delete $file
        return $power
    }}}

    set hold {apply {{} {
        global HOLD_MARGIN
        set under [find_timing_paths -scenes fast -path_delay min -group_path_count 100000 \
                       -endpoint_path_count 1 -slack_max $HOLD_MARGIN]
        set negative 0
        foreach path $under {
            if {[get_property $path slack] < 0} { incr negative }
        }
        set slow_negative [llength [find_timing_paths -scenes slow -path_delay min -group_path_count 100000 \
                                        -endpoint_path_count 1 -slack_max 0.0]]
        dict create fast [worst_slack -min -scene fast] slow [worst_slack -min -scene slow] \
            under [llength $under] negative $negative slow_negative $slow_negative
    }}}

    set census {apply {{cells buffers} {
        set count {}
        foreach name [dict keys $buffers] {
            dict incr count [[[lindex [dict get $cells $name] 0] getMaster] getName]
        }
        return $count
    }}}

    set power_file [file rootname $report].power
    set masters_before [dict map {name depth} $buffers { [[lindex [dict get $cells $name] 0] getMaster] getName }]
    set census_before [{*}$census $cells $buffers]
    set power_before [{*}$clock_power $power_file]
    set hold_before [{*}$hold]
    puts [format "clock_sizing: %d buffers in the tree of clk, %d port registers, clock power %.3f mW (slow)" \
        [dict size $buffers] [llength $registers] [dict get $power_before slow]]

    # --------------------------------------------------------------------------
    #  Rounds
    # --------------------------------------------------------------------------
    # A round takes each candidate one size down, the largest cells first,
    # since a large buffer gives the most power back, and routes the kept
    # changes. Limits that break once routed have their offenders taken
    # back and routed again, twice at most; a round that still breaks a
    # limit then is undone whole.
    set refusals {}
    set routes 0
    set rounds {}
    for {set round 1} {$round <= $CLOCK_SIZE_ROUNDS} {incr round} {
        set changes {}
        dict for {name depth} $buffers {
            set inst [lindex [dict get $cells $name] 0]
            if {[dict exists $refusals $name]} continue
            if {![{*}$candidate $inst $cells $smaller]} continue
            set master [[$inst getMaster] getName]
            lappend changes [list $name $master [dict get $smaller $master] \
                [lindex [regexp -inline {_(\d+)$} $master] 1] $depth]
        }
        set changes [lsort -integer -index 4 $changes]
        set changes [lsort -integer -decreasing -index 3 $changes]
        set batches {}
        foreach change $changes {
            dict lappend batches [lindex $change 1] [lrange $change 0 2]
        }

        dict set context base [{*}$rebase $context $guard]
        set kept {}
        set refused {}
        dict for {master batch} $batches {
            lassign [{*}$settle $context $batch $guard] batch_kept batch_refused base
            dict set context base $base
            puts [format "clock_sizing: round %d: %d of %d %s made %s, %d refused, at %d s" $round \
                [llength $batch_kept] [llength $batch] $master [dict get $smaller $master] \
                [llength $batch_refused] [expr {[clock seconds] - $started}]]
            lappend kept {*}$batch_kept
            lappend refused {*}$batch_refused
        }
        foreach change $refused { dict set refusals [lindex $change 0] [linsert $change 3 trial] }

        # kept changes routed from the masters they had
        set taken 0
        set first ""
        set breaks {}
        if {[llength $kept]} {
            {*}$assign $context $kept 1
            {*}$route $context $kept 2 $route_args
            incr routes
            set breaks [{*}$judge $context [{*}$measure $context] 0.0]
        }
        if {[llength $breaks]} { set first [join [lrange [lindex $breaks 0] 0 1]] }
        for {set pass 1} {[llength $breaks] && $pass <= 2} {incr pass} {
            set text [join [lrange [lindex $breaks 0] 0 1]]
            puts "clock_sizing: round $round breaks [llength $breaks] limits once routed, first $text"
            lassign [{*}$resolve $context $kept 0.0] settled back base
            dict set context base $base
            if {[llength $back] == 0} {
                set breaks [{*}$judge $context [{*}$measure $context] 0.0]
                break
            }
            foreach change $back { dict set refusals [lindex $change 0] [linsert $change 3 routed] }
            incr taken [llength $back]
            {*}$assign $context $back 2
            {*}$route $context $back 1 $route_args
            incr routes
            set kept $settled
            set breaks [{*}$judge $context [{*}$measure $context] 0.0]
        }
        if {[llength $breaks]} {
            set text [join [lrange [lindex $breaks 0] 0 1]]
            puts "clock_sizing: round $round still breaks [llength $breaks] limits, first $text; undone"
            foreach change $kept {
                dict set refusals [lindex $change 0] [list {*}$change undone {*}[lrange [lindex $breaks 0] 0 1]]
            }
            {*}$route $context $kept 1 $route_args
            incr routes
            incr taken [llength $kept]
            set kept {}
        }
        dict set rounds $round [list [llength $changes] [llength $kept] [llength $refused] $taken $first]
        puts [format "clock_sizing: round %d: %d kept, %d refused in trial, %d taken back after routing, at %d s" \
            $round [llength $kept] [llength $refused] $taken [expr {[clock seconds] - $started}]]
        if {[llength $kept] == 0} break
    }

    # --------------------------------------------------------------------------
    #  Report
    # --------------------------------------------------------------------------
    set state [{*}$measure $context]
    set breaks [{*}$judge $context $state 0.0]
    set census_after [{*}$census $cells $buffers]
    set power_after [{*}$clock_power $power_file]
    set hold_after [{*}$hold]
    set resized {}
    dict for {name from} $masters_before {
        set to [[[lindex [dict get $cells $name] 0] getMaster] getName]
        if {$from ne $to} { dict incr resized "$from to $to" }
    }
    set total_resized [tcl::mathop::+ 0 {*}[dict values $resized]]

    # Figures of a state
    set summary {apply {{state} {
        global CTS_MAX_SINK_SLEW CLOCK_SIZE_SLEW_MARGIN SRAM_CLOCK_ADVANCE SRAM_ADVANCE_WINDOW
        set limit [expr {$CTS_MAX_SINK_SLEW - $CLOCK_SIZE_SLEW_MARGIN + 1e-4}]
        set sinks {}
        foreach pin [dict get $state sinks] { dict set sinks $pin 1 }
        set figures [dict create sink_slew 0.0 input_slew 0.0 sinks_over 0 inputs_over 0]
        dict for {pin slew} [dict get $state slews] {
            set kind [expr {[dict exists $sinks $pin] ? "sink" : "input"}]
            if {$slew > [dict get $figures ${kind}_slew]} { dict set figures ${kind}_slew $slew }
            if {$slew > $limit} { dict incr figures ${kind}s_over }
        }
        set offsets [dict values [dict get $state offsets]]
        set advances [dict values [dict get $state advances]]
        set outside 0
        foreach advance $advances {
            if {abs($advance - $SRAM_CLOCK_ADVANCE) > $SRAM_ADVANCE_WINDOW + 1e-4} { incr outside }
        }
        dict set figures late [tcl::mathfunc::max {*}$offsets]
        dict set figures early [tcl::mathfunc::min {*}$offsets]
        dict set figures advance_low [tcl::mathfunc::min {*}$advances]
        dict set figures advance_high [tcl::mathfunc::max {*}$advances]
        dict set figures advance_outside $outside
        return $figures
    }}}
    set before [{*}$summary $initial]
    set after [{*}$summary $state]
    set slew_limit [expr {$CTS_MAX_SINK_SLEW - $CLOCK_SIZE_SLEW_MARGIN}]
    set floor [dict get $initial floor]

    set out [open $report w]
    puts $out "Clock tree sizing of clk, judged at the slow corner on extracted routed wires."
    puts $out "A clock pin, port register or SRAM that stood outside its limit before the"
    puts $out "step must not move further out."
    puts $out ""
    puts $out [format "%-40s %12s %12s" "Buffers of the tree" "before" "after"]
    foreach master [lsort -unique [concat [dict keys $census_before] [dict keys $census_after]]] {
        set count_before [expr {[dict exists $census_before $master] ? [dict get $census_before $master] : 0}]
        set count_after [expr {[dict exists $census_after $master] ? [dict get $census_after $master] : 0}]
        puts $out [format "%-40s %12d %12d" $master $count_before $count_after]
    }
    puts $out ""
    puts $out [format "%-40s %12d" "Buffers resized" $total_resized]
    dict for {step count} $resized {
        puts $out [format "  %-38s %12d" $step $count]
    }
    puts $out ""
    puts $out [format "%-40s %12s %12s %12s" "Figure" "before" "after" "limit"]
    puts $out [format "%-40s %12.3f %12.3f %12.3f" "Register clock pin slew, worst (ns)" \
        [dict get $before sink_slew] [dict get $after sink_slew] $slew_limit]
    puts $out [format "%-40s %12d %12d %12s" "Register clock pins over the limit" \
        [dict get $before sinks_over] [dict get $after sinks_over] "-"]
    puts $out [format "%-40s %12.3f %12.3f %12.3f" "Tree cell input slew, worst (ns)" \
        [dict get $before input_slew] [dict get $after input_slew] $slew_limit]
    puts $out [format "%-40s %12d %12d %12s" "Tree cell inputs over the limit" \
        [dict get $before inputs_over] [dict get $after inputs_over] "-"]
    puts $out [format "%-40s %+12.3f %+12.3f %12.3f" "Port registers, latest from mean (ns)" \
        [dict get $before late] [dict get $after late] $PORT_CLOCK_AIM]
    puts $out [format "%-40s %+12.3f %+12.3f %12.3f" "Port registers, earliest from mean (ns)" \
        [dict get $before early] [dict get $after early] [expr {-$PORT_CLOCK_AIM}]]
    puts $out [format "%-40s %12.3f %12.3f %12.3f" "SRAM clock advance, least (ns)" \
        [dict get $before advance_low] [dict get $after advance_low] \
        [expr {$SRAM_CLOCK_ADVANCE - $SRAM_ADVANCE_WINDOW}]]
    puts $out [format "%-40s %12.3f %12.3f %12.3f" "SRAM clock advance, most (ns)" \
        [dict get $before advance_high] [dict get $after advance_high] \
        [expr {$SRAM_CLOCK_ADVANCE + $SRAM_ADVANCE_WINDOW}]]
    puts $out [format "%-40s %12d %12d %12s" "SRAMs outside the advance window" \
        [dict get $before advance_outside] [dict get $after advance_outside] "-"]
    puts $out [format "%-40s %12.3f %12.3f %12.3f" "Setup slack, worst, slow (ns)" \
        [dict get $initial setup] [dict get $state setup] $floor]
    puts $out [format "%-40s %12.3f %12.3f %12s" "Hold slack, worst, fast (ns)" \
        [dict get $hold_before fast] [dict get $hold_after fast] "-"]
    puts $out [format "%-40s %12.3f %12.3f %12s" "Hold slack, worst, slow (ns)" \
        [dict get $hold_before slow] [dict get $hold_after slow] "-"]
    puts $out [format "%-40s %12d %12d %12s" "Hold ends under $HOLD_MARGIN ns, fast" \
        [dict get $hold_before under] [dict get $hold_after under] "-"]
    puts $out [format "%-40s %12d %12d %12s" "Hold ends under 0 ns, fast" \
        [dict get $hold_before negative] [dict get $hold_after negative] "-"]
    puts $out [format "%-40s %12d %12d %12s" "Hold ends under 0 ns, slow" \
        [dict get $hold_before slow_negative] [dict get $hold_after slow_negative] "-"]
    puts $out [format "%-40s %12.3f %12.3f %12s" "Clock group power, slow (mW)" \
        [dict get $power_before slow] [dict get $power_after slow] "-"]
    puts $out [format "%-40s %12.3f %12.3f %12s" "Clock group power, fast (mW)" \
        [dict get $power_before fast] [dict get $power_after fast] "-"]
    puts $out ""
    puts $out "The power is report_power's clock group, the tree cells of clk and ring_clk"
    puts $out "with their nets, at the clocks' own activity. It stands in for sign-off's"
    puts $out "figure on its workload at the typical corner, where the clock gates'"
    puts $out "enables also count."
    puts $out ""
    puts $out "Rounds, with the first limit that a round's changes broke once routed:"
    puts $out ""
    puts $out [format "%-8s %12s %12s %12s %12s  %s" \
        "Round" "tried" "kept" "refused" "taken back" "limit broken once routed"]
    dict for {round entry} $rounds {
        lassign $entry tried kept_count refused_count taken first
        puts $out [format "%-8d %12d %12d %12d %12d  %s" $round $tried $kept_count $refused_count $taken $first]
    }
    puts $out ""
    puts $out [format "Routing rounds %d, run time %d s." $routes [expr {[clock seconds] - $started}]]
    if {[llength $breaks]} {
        puts $out "Limits broken at the end: [llength $breaks], first [join [lrange [lindex $breaks 0] 0 1]]."
    } else {
        puts $out "Every limit holds at the end."
    }
    puts $out ""

    # refusals by stage and limit, the first few of each
    set groups {}
    dict for {name change} $refusals {
        dict lappend groups "[lindex $change 3] [lindex $change 4]" $change
    }
    puts $out "Refused changes, by where they were refused (trial by the timer, routed,"
    puts $out "round undone) and the limit that they broke first:"
    puts $out ""
    puts $out [format "%-24s %12s" "Stage and limit" "buffers"]
    dict for {group changes} $groups {
        puts $out [format "%-24s %12d" $group [llength $changes]]
    }
    dict for {group changes} $groups {
        puts $out ""
        puts $out "$group, first [expr {min(10, [llength $changes])}]:"
        foreach change [lrange $changes 0 9] {
            lassign $change name from to stage limit text
            puts $out [format "  %-40s %-14s to %-14s %s" $name $from $to $text]
        }
    }
    close $out
    puts [format "clock_sizing: %d buffers resized, clock power %.3f to %.3f mW (slow), %d routing rounds" \
        $total_resized [dict get $power_before slow] [dict get $power_after slow] $routes]
    return $total_resized
}
