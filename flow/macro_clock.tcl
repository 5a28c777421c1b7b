# ==============================================================================
#  macro_clock.tcl                   SRAM clock branches ahead of the tree
# ==============================================================================
# Procedures of the clock-tree stage, the clock spread report and the clock
# check. Each SRAM's clock comes SRAM_CLOCK_ADVANCE ahead of the mean clock
# of the flops that capture its read data, within SRAM_ADVANCE_WINDOW, at
# the slow corner in the functional mode. The reasons and the window are in
# the specification's closure section.
#
# The leaves of a balanced tree all stand within the skew aim of each other,
# so no leaf can give the advance. Each group of macros that face each other
# across one channel gets a branch of its own instead: a string of buffers
# that starts at a tree net early enough, so that the net's latency and the
# branch's own delay add up to the target.

proc plain_name {name} { string map {\\ {}} $name }

# ------------------------------------------------------------------------------
#  Queries
# ------------------------------------------------------------------------------
# SRAM macros: the block instances that have a clock pin A_CLK.
proc sram_macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [$inst findITerm A_CLK] ne "NULL"} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Flops whose D the macro's outputs reach through buffers and inverters, by
# name, or as database instances with form "inst".
proc capture_flops {inst {form name}} {
    set found {}
    set seen {}
    set queue {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend found [expr {$form eq "inst" ? $cell : [plain_name [$cell getName]]}]
                continue
            }
            if {![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} continue
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return [lsort -unique $found]
}

# Late clock arrival at every register clock pin of the clock, by instance.
# With a slow and a fast corner loaded, the late arrival is the slow one's.
proc register_arrivals {clock} {
    set found {}
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        dict set found [plain_name [get_full_name [get_cells -of_objects $pin]]] $arrival
    }
    return $found
}

# Each macro's arrival, the mean of its capture flops' arrivals and the
# advance between them: a dict by macro name of {arrival reference advance
# flops}. A macro without capture flops or without an arrival is an error.
proc macro_advances {{clock clk}} {
    set arrivals [register_arrivals $clock]
    set result {}
    foreach inst [sram_macros] {
        set name [plain_name [$inst getName]]
        if {![dict exists $arrivals $name]} { error "macro_clock: no clock arrival at $name" }
        set values {}
        foreach flop [capture_flops $inst] {
            if {[dict exists $arrivals $flop]} { lappend values [dict get $arrivals $flop] }
        }
        if {[llength $values] == 0} { error "macro_clock: no capture flops found for $name" }
        set reference [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set arrival [dict get $arrivals $name]
        dict set result $name [list $arrival $reference [expr {$reference - $arrival}] [llength $values]]
    }
    return $result
}

# Lines for a report, the count of macros outside the window, and the
# advances measured.
proc macro_advance_lines {advances advance window} {
    set lines {}
    set outside 0
    set values {}
    dict for {name entry} $advances {
        lassign $entry arrival reference measured flops
        set ok [expr {abs($measured - $advance) <= $window + 1e-9}]
        if {!$ok} { incr outside }
        lappend values $measured
        lappend lines [format "  advance  %-62s clock %7.3f  captures %7.3f (%4d flops)  advance %+7.3f  %s" \
            $name $arrival $reference $flops $measured [expr {$ok ? "within" : "OUTSIDE"}]]
    }
    return [list $lines $outside $values]
}

# ------------------------------------------------------------------------------
#  Branch groups
# ------------------------------------------------------------------------------
# Macros of one unit (the instance path above the macro's own module) whose
# clock pins stand within SRAM_PAIR_SPAN of each other share a branch: the
# two banks that face each other across a channel, and the two point
# buffers of a lane.
proc pin_centre {inst} {
    set box [[$inst findITerm A_CLK] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc macro_branch_groups {} {
    global SRAM_PAIR_SPAN
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set units {}
    foreach inst [sram_macros] {
        set path [split [plain_name [$inst getName]] .]
        dict lappend units [join [lrange $path 0 end-2] .] $inst
    }
    set groups {}
    dict for {unit insts} $units {
        # single linkage on the clock pins' distance
        set clusters {}
        foreach inst $insts {
            lassign [pin_centre $inst] x y
            set joined {}
            set rest {}
            foreach cluster $clusters {
                set near 0
                foreach other $cluster {
                    lassign [pin_centre $other] ox oy
                    if {(abs($x - $ox) + abs($y - $oy)) / double($dbu) <= $SRAM_PAIR_SPAN} { set near 1 }
                }
                if {$near} { lappend joined {*}$cluster } else { lappend rest $cluster }
            }
            set clusters [concat $rest [list [concat $joined [list $inst]]]]
        }
        set index 0
        foreach cluster [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} $clusters] {
            set name [string map {[ _ ] _ . _} "${unit}_$index"]
            lappend groups [list $name $cluster]
            incr index
        }
    }
    return $groups
}

# Where a group's last buffer stands: midway between the clock pins of two
# macros that face each other, or just off the pin edge of a macro alone.
proc branch_point {insts} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set sx 0
    set sy 0
    foreach inst $insts {
        lassign [pin_centre $inst] x y
        incr sx $x
        incr sy $y
    }
    set x [expr {$sx / [llength $insts]}]
    set y [expr {$sy / [llength $insts]}]
    if {[llength $insts] == 1} {
        set box [[lindex $insts 0] getBBox]
        if {$y - [$box yMin] < [$box yMax] - $y} {
            set y [expr {[$box yMin] - 8 * $dbu}]
        } else {
            set y [expr {[$box yMax] + 4 * $dbu}]
        }
    }
    list $x $y
}

# ------------------------------------------------------------------------------
#  Taps
# ------------------------------------------------------------------------------
# Taps are the outputs of the tree's buffers on the macros' own clock net,
# never behind a clock gate, so that a macro keeps the ungated clock it was
# given, and never a branch's own buffers. Each is {net latency x y master}.
proc branch_taps {root} {
    global CTS_CLUSTER_SIZE
    set taps {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            if {[string match sram_clock_branch_* [$cell getName]]} continue
            if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} continue
            set next [[$cell findITerm X] getNet]
            if {$next eq "NULL"} continue
            set latency [get_property [get_pins -of_objects [get_cells [$cell getName]] -filter "direction == output"] arrival_max_rise]
            lappend queue $next
            if {![string is double -strict $latency]} continue
            lassign [$cell getLocation] x y
            lappend taps [list $next $latency $x $y [[$cell getMaster] getName]]
        }
    }
    return $taps
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return $loads
}

# Stages of a branch over a Manhattan distance in microns: one buffer at the
# branch point, and one more for each SRAM_BRANCH_SEGMENT of wire, the first
# of them beside the tap, so that the tap net carries no long wire.
proc branch_stages {distance} {
    global SRAM_BRANCH_SEGMENT
    if {$distance <= $SRAM_BRANCH_SEGMENT / 4.0} { return 1 }
    expr {1 + int(ceil($distance / $SRAM_BRANCH_SEGMENT))}
}

# Delay of a branch at the slow corner: SRAM_BRANCH_STAGE a buffer and
# SRAM_BRANCH_WIRE a micron of way, times the scale that the branch showed
# when it was built before (1 the first time).
proc branch_delay {stages distance scale} {
    global SRAM_BRANCH_STAGE SRAM_BRANCH_WIRE
    expr {$scale * ($stages * $SRAM_BRANCH_STAGE + $distance * $SRAM_BRANCH_WIRE)}
}

# A tap net that already feeds a branch.
proc feeds_branch {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sram_clock_branch_* [[$iterm getInst] getName]]} { return 1 }
    }
    return 0
}

# The tap and stage count whose latency and branch delay come nearest the
# target. A branch may have up to two buffers more than its way needs, or one
# fewer where its segments stay within a quarter over SRAM_BRANCH_SEGMENT,
# which makes the steps between the choices finer. A tap net full under the fanout
# limit, one that feeds a branch already, and one whose driver is not
# among SRAM_TAP_DRIVERS are passed over: the branch's load would slow the
# registers under a weak or shared tap (three branches on one tap driven
# by a buf_2 put a port register of lane 0 0.54 ns after the mean in the
# first trials). Returns {net latency x y stages predicted}.
proc pick_tap {taps target x0 y0 scale} {
    global CTS_CLUSTER_SIZE SRAM_TAP_DRIVERS SRAM_BRANCH_SEGMENT
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set ranked {}
    foreach tap $taps {
        lassign $tap net latency x y master
        if {[net_loads $net] >= $CTS_CLUSTER_SIZE} continue
        if {$master ni $SRAM_TAP_DRIVERS || [feeds_branch $net]} continue
        set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
        set least [branch_stages $distance]
        foreach stages [list [expr {$least - 1}] $least [expr {$least + 1}] [expr {$least + 2}]] {
            # one buffer fewer only while the segments stay within a quarter
            # over SRAM_BRANCH_SEGMENT. A single buffer at the branch point
            # leaves the way on the tap net, so it stands only within one
            # segment: at the advance of 0.65 ns the nearest taps of lane 1's
            # point buffers were a stage too late for two (trial t83).
            if {$stages < 1} continue
            if {$stages == 1 && $least > 1 && $distance > $SRAM_BRANCH_SEGMENT} continue
            if {$stages > 1 && $stages < $least && $distance / ($stages - 1) > 1.25 * $SRAM_BRANCH_SEGMENT} continue
            set predicted [expr {$latency + [branch_delay $stages $distance $scale]}]
            # 5 ps for each 100 um and 5 ps a buffer, so that of two equal
            # choices the shorter wins, whose delay the model knows better
            set cost [expr {abs($predicted - $target) + $distance * 5e-5 + $stages * 0.005}]
            lappend ranked [list $cost $net $latency $x $y $stages $predicted $distance]
        }
    }
    if {[llength $ranked] == 0} { error "macro_clock: no tap with room under the fanout limit" }
    set ranked [lsort -real -index 0 $ranked]
    foreach entry [lrange $ranked 0 2] {
        lassign $entry cost net latency x y stages predicted distance
        puts [format "macro_clock: candidate %s at %.3f ns, %.0f um, %d stages, %.3f ns expected, cost %.3f" \
            [$net getName] $latency $distance $stages $predicted $cost]
    }
    lrange [lindex $ranked 0] 1 6
}

# ------------------------------------------------------------------------------
#  Building
# ------------------------------------------------------------------------------
# Buffers stand at equal steps along an L-shaped way from the tap's driver
# to the branch point, bending where the corner is clear of macros.
proc inside_macro {x y} {
    foreach inst [sram_macros] {
        set box [$inst getBBox]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { return 1 }
    }
    return 0
}

proc branch_positions {x0 y0 x1 y1 stages} {
    if {$stages == 1} { return [list [list $x1 $y1]] }
    # corner of the L: along x first, or along y first
    set corner [list $x1 $y0]
    if {[inside_macro $x1 $y0] && ![inside_macro $x0 $y1]} { set corner [list $x0 $y1] }
    lassign $corner cx cy
    set first [expr {abs($cx - $x0) + abs($cy - $y0)}]
    set total [expr {$first + abs($x1 - $cx) + abs($y1 - $cy)}]
    set positions {}
    for {set i 0} {$i < $stages} {incr i} {
        set along [expr {$total * $i / double($stages - 1)}]
        if {$along <= $first} {
            set f [expr {$first > 0 ? $along / double($first) : 0}]
            lappend positions [list [expr {round($x0 + ($cx - $x0) * $f)}] [expr {round($y0 + ($cy - $y0) * $f)}]]
        } else {
            set rest [expr {$total - $first}]
            set f [expr {$rest > 0 ? ($along - $first) / double($rest) : 1}]
            lappend positions [list [expr {round($cx + ($x1 - $cx) * $f)}] [expr {round($cy + ($y1 - $cy) * $f)}]]
        }
    }
    return $positions
}

# Builds the group's branch from the tap net to its macros' clock pins and
# returns the names of its buffers.
proc build_branch {name insts tap_net stages x0 y0 x1 y1} {
    global SRAM_CLOCK_BUFFER
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $SRAM_CLOCK_BUFFER]
    set feed $tap_net
    set cells {}
    set i 0
    foreach position [branch_positions $x0 $y0 $x1 $y1 $stages] {
        set cell [odb::dbInst_create $block $master "sram_clock_branch_${name}_$i"]
        set net [odb::dbNet_create $block "sram_clock_branch_${name}_${i}_clk"]
        $net setSigType CLOCK
        [$cell findITerm A] connect $feed
        [$cell findITerm X] connect $net
        $cell setLocation {*}$position
        $cell setPlacementStatus PLACED
        lappend cells [$cell getName]
        set feed $net
        incr i
    }
    foreach inst $insts {
        set pin [$inst findITerm A_CLK]
        if {[$pin getNet] ne "NULL"} { $pin disconnect }
        $pin connect $feed
    }
    return $cells
}

# Takes a branch out again; its macros' clock pins are left unconnected.
proc remove_branch {insts cells} {
    set block [ord::get_db_block]
    foreach inst $insts { [$inst findITerm A_CLK] disconnect }
    foreach name $cells {
        set cell [$block findInst $name]
        set net [[$cell findITerm X] getNet]
        odb::dbInst_destroy $cell
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}

# ------------------------------------------------------------------------------
#  Tuning
# ------------------------------------------------------------------------------
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Target of a group: the mean of its macros' capture-flop clocks, less the
# advance.
proc group_target {insts arrivals} {
    global SRAM_CLOCK_ADVANCE
    set references {}
    foreach inst $insts {
        set values {}
        foreach flop [capture_flops $inst] {
            if {[dict exists $arrivals $flop]} { lappend values [dict get $arrivals $flop] }
        }
        if {[llength $values] == 0} { error "macro_clock: no capture flops found for [$inst getName]" }
        lappend references [mean $values]
    }
    expr {[mean $references] - $SRAM_CLOCK_ADVANCE}
}

proc tap_latency {net} {
    set driver [[$net getFirstOutput] getInst]
    get_property [get_pins -of_objects [get_cells [$driver getName]] -filter "direction == output"] arrival_max_rise
}

proc branch_clock {insts} {
    mean [lmap inst $insts { get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise }]
}

# Builds a group's branch from the tap that pick_tap finds with the delay
# scale given. Returns {insts cells tap_net stages clock_net distance}.
# Taps may be given as branch_taps found them before an edit: on a routed
# database a net that an edit touched has no extracted parasitics until the
# next extraction, and its driver then reads up to 0.17 ns early.
proc place_branch {name insts clock_net scale arrivals {taps ""}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set target [group_target $insts $arrivals]
    lassign [branch_point $insts] bx by
    if {$taps eq ""} { set taps [branch_taps [$block findNet $clock_net]] }
    lassign [pick_tap $taps $target $bx $by $scale] net latency tx ty stages predicted
    set cells [build_branch $name $insts $net $stages $tx $ty $bx $by]
    set distance [expr {(abs($tx - $bx) + abs($ty - $by)) / double($dbu)}]
    puts [format "macro_clock: branch %s: %d macros, target %.3f ns, tap %s at %.3f ns, %.0f um, %d stages, %.3f ns expected" \
        $name [llength $insts] $target [$net getName] $latency $distance $stages $predicted]
    list $insts $cells [$net getName] $stages $clock_net $distance
}

# The branches as they stand in the database, in the form place_branch
# gives: the clock net is the one that a port drives above the tap.
proc clock_root {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} { error "macro_clock: [$net getName] has no driver" }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

proc branch_state {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set branches {}
    foreach group [macro_branch_groups] {
        lassign $group name insts
        set cells {}
        while {[set cell [$block findInst "sram_clock_branch_${name}_[llength $cells]"]] ne "NULL"} {
            lappend cells [$cell getName]
        }
        if {[llength $cells] == 0} { error "macro_clock: no branch found for $name" }
        set tap [[[$block findInst [lindex $cells 0]] findITerm A] getNet]
        lassign [[[$tap getFirstOutput] getInst] getLocation] tx ty
        lassign [branch_point $insts] bx by
        set distance [expr {(abs($tx - $bx) + abs($ty - $by)) / double($dbu)}]
        dict set branches $name [list $insts $cells [$tap getName] [llength $cells] [[clock_root $tap] getName] $distance]
    }
    return $branches
}

# Corrections: a branch whose macros miss the target by more than
# SRAM_BRANCH_AIM is built again, with the model's delays scaled by what
# it showed, up to SRAM_BRANCH_ROUNDS times. Then a branch that still
# misses by over 0.02 ns takes the size, among SRAM_BRANCH_SIZES, that
# comes nearest, for all its buffers but the first, whose input load on the
# tap stays as built, if that gains 0.02 ns; a size that
# comes out worse once legalized and refreshed is taken back. refresh
# legalizes the changes and brings the timer up to date; update does the
# latter after a resize alone.
proc branch_errors {branches} {
    set arrivals [register_arrivals clk]
    set errors {}
    dict for {name entry} $branches {
        set insts [lindex $entry 0]
        dict set errors $name [expr {[branch_clock $insts] - [group_target $insts $arrivals]}]
    }
    return $errors
}

proc try_branch_sizes {insts cells sizes target update} {
    set block [ord::get_db_block]
    foreach cell $cells size $sizes { [$block findInst $cell] swapMaster [[ord::get_db] findMaster $size] }
    uplevel #0 $update
    expr {[branch_clock $insts] - $target}
}

proc tune_branches {branches refresh update} {
    global SRAM_BRANCH_AIM SRAM_BRANCH_ROUNDS SRAM_BRANCH_SIZES
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set best {}
    set settled {}
    for {set round 1} {$round <= $SRAM_BRANCH_ROUNDS} {incr round} {
        set arrivals [register_arrivals clk]
        set rebuilt 0
        dict for {name entry} $branches {
            lassign $entry insts cells tap_net stages clock_net distance
            set error [expr {[branch_clock $insts] - [group_target $insts $arrivals]}]
            puts [format "macro_clock: round %d branch %s: %+.3f ns from the target" $round $name $error]
            if {![dict exists $best $name] || abs($error) < [lindex [dict get $best $name] 0]} {
                dict set best $name [list [expr {abs($error)}] $tap_net $stages]
            }
            if {abs($error) <= $SRAM_BRANCH_AIM || [dict exists $settled $name]} continue
            set taps [branch_taps [$block findNet $clock_net]]
            set shown [expr {[branch_clock $insts] - [tap_latency [$block findNet $tap_net]]}]
            remove_branch $insts $cells
            lassign [dict get $best $name] best_error best_tap best_stages
            if {$best_error < abs($error) - 0.005 && ![feeds_branch [$block findNet $best_tap]]} {
                # a build that came out worse than an earlier one: the
                # earlier one is built again, and the branch stays so,
                # unless another branch has taken its tap since
                set tap [$block findNet $best_tap]
                lassign [[[$tap getFirstOutput] getInst] getLocation] tx ty
                lassign [branch_point $insts] bx by
                set cells [build_branch $name $insts $tap $best_stages $tx $ty $bx $by]
                set distance [expr {(abs($tx - $bx) + abs($ty - $by)) / double($dbu)}]
                dict set branches $name [list $insts $cells $best_tap $best_stages $clock_net $distance]
                dict set settled $name 1
                puts [format "macro_clock: branch %s built again from %s with %d stages" $name $best_tap $best_stages]
            } else {
                # the model's delays scaled by what the branch showed, within
                # 0.75 to 1.33 so that one odd build cannot throw it far
                set scale [expr {$shown / [branch_delay $stages $distance 1.0]}]
                set scale [expr {min(1.33, max(0.75, $scale))}]
                dict set branches $name [place_branch $name $insts $clock_net $scale $arrivals $taps]
            }
            incr rebuilt
        }
        if {$rebuilt == 0} break
        uplevel #0 $refresh
    }

    # sizes
    set before [branch_errors $branches]
    set arrivals [register_arrivals clk]
    set resized {}
    dict for {name entry} $branches {
        lassign $entry insts cells
        set error [dict get $before $name]
        puts [format "macro_clock: branch %s: %+.3f ns from the target" $name $error]
        if {abs($error) <= 0.02} continue
        set target [group_target $insts $arrivals]
        set cells [lrange $cells 1 end]
        if {[llength $cells] == 0} continue
        # The sizes as built may differ along the branch (an earlier tuning
        # can leave two), so each buffer's own is kept to fall back on: put
        # back as one size, lane 1's point-buffer branch came 0.17 ns late
        # after the closing stage of the first build at 7.14 ns.
        set built [lmap cell $cells {[[$block findInst $cell] getMaster] getName}]
        set best_sizes $built
        set best_error [expr {abs($error)}]
        set uniform {}
        foreach size $SRAM_BRANCH_SIZES {
            set trial [try_branch_sizes $insts $cells [lrepeat [llength $cells] $size] $target $update]
            puts [format "macro_clock: branch %s with %s: %+.3f ns from the target" $name $size $trial]
            lappend uniform $trial
            if {abs($trial) < $best_error - 0.02} {
                set best_error [expr {abs($trial)}]
                set best_sizes [lrepeat [llength $cells] $size]
            }
        }
        # Where two neighbouring sizes fall on either side of the target, the
        # buffers nearest the tap take the smaller one and the rest the
        # larger, one more at a time: one size for all moves a long branch
        # by up to 0.46 ns (lane 1's east banks on the first placement by
        # regions).
        for {set index 0} {$index < [llength $SRAM_BRANCH_SIZES] - 1} {incr index} {
            if {[lindex $uniform $index] * [lindex $uniform $index+1] >= 0} continue
            set small [lindex $SRAM_BRANCH_SIZES $index]
            set large [lindex $SRAM_BRANCH_SIZES $index+1]
            for {set count 1} {$count < [llength $cells]} {incr count} {
                set sizes [concat [lrepeat $count $small] [lrepeat [expr {[llength $cells] - $count}] $large]]
                set trial [try_branch_sizes $insts $cells $sizes $target $update]
                puts [format "macro_clock: branch %s with %d of %s and %d of %s: %+.3f ns from the target" \
                    $name $count $small [expr {[llength $cells] - $count}] $large $trial]
                if {abs($trial) < $best_error - 0.02} {
                    set best_error [expr {abs($trial)}]
                    set best_sizes $sizes
                }
            }
        }
        foreach cell $cells size $best_sizes { [$block findInst $cell] swapMaster [[ord::get_db] findMaster $size] }
        uplevel #0 $update
        if {$best_sizes ne $built} { dict set resized $name $built }
    }
    if {[dict size $resized]} {
        uplevel #0 $refresh
        set after [branch_errors $branches]
        set undone 0
        dict for {name built} $resized {
            set cells [lrange [lindex [dict get $branches $name] 1] 1 end]
            if {abs([dict get $after $name]) < abs([dict get $before $name])} {
                puts [format "macro_clock: branch %s takes %s: %+.3f ns from the target" $name \
                    [lsort -unique [lmap cell $cells {[[$block findInst $cell] getMaster] getName}]] [dict get $after $name]]
                continue
            }
            foreach cell $cells size $built { [$block findInst $cell] swapMaster [[ord::get_db] findMaster $size] }
            puts [format "macro_clock: branch %s keeps %s" $name [lsort -unique $built]]
            incr undone
        }
        if {$undone} { uplevel #0 $refresh }
    }
    return $branches
}

# Tuning on a routed database, on the slow corner's extraction: each change
# is legalized, routed incrementally and extracted again before it is
# judged. The branches are dont_touch again afterwards.
proc routed_branch_refresh {} {
    global routed_branch_args
    adopt_region_cells
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$routed_branch_args
    extract_corners {slow fast}
    global_route -start_incremental
}

proc tune_routed_branches {stage route_args} {
    global routed_branch_args
    set routed_branch_args $route_args
    extract_corners {slow fast}
    protect_branches 0
    global_route -start_incremental
    tune_branches [branch_state] routed_branch_refresh {}
    # A size tried or taken back after the last refresh leaves its nets
    # without wires when the session ends (three branch nets open, and the
    # extraction stopped, on trial t92), so they are routed here.
    global_route -end_incremental
    detailed_route {*}$routed_branch_args
    extract_corners {slow fast}
    puts "$stage: [protect_branches 1] SRAM clock branch buffers kept as they are"
    report_branches $stage
}

# Writes the advance of every macro to the log and returns the count of
# those outside the window at the corner loaded last.
proc report_branches {stage} {
    global SRAM_CLOCK_ADVANCE SRAM_ADVANCE_WINDOW
    lassign [macro_advance_lines [macro_advances clk] $SRAM_CLOCK_ADVANCE $SRAM_ADVANCE_WINDOW] lines outside values
    puts "$stage: SRAM clock advance at the slow corner, aim $SRAM_CLOCK_ADVANCE ns within $SRAM_ADVANCE_WINDOW ns"
    puts [join $lines \n]
    return $outside
}

# ------------------------------------------------------------------------------
#  Protection
# ------------------------------------------------------------------------------
# The branches' buffers and nets are marked dont_touch while the tree is
# balanced and timing is repaired after they are built, so that neither
# evens them out with the rest of the tree. Returns the count of buffers.
proc branch_buffers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sram_clock_branch_* [$inst getName]]} { lappend found $inst }
    }
    return $found
}

proc protect_branches {on} {
    set count 0
    foreach inst [branch_buffers] {
        set net [[$inst findITerm X] getNet]
        if {$on} {
            set_dont_touch [get_cells [$inst getName]]
            set_dont_touch [get_nets [$net getName]]
        } else {
            unset_dont_touch [get_cells [$inst getName]]
            unset_dont_touch [get_nets [$net getName]]
        }
        incr count
    }
    return $count
}
