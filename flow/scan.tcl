# ==============================================================================
#  scan.tcl                          Scan flop swap and chain stitching
# ==============================================================================
# scan_swap runs in the floorplan stage, scan_stitch after global placement.

# ------------------------------------------------------------------------------
#  Swap
# ------------------------------------------------------------------------------
proc scan_swap {} {
    global SCAN_TWINS SCAN_EXEMPT
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set scan_en [[$block findBTerm scan_en] getNet]

    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![dict exists $SCAN_TWINS $name]} continue
        # The twin has two more pins, so the flop is made anew under its
        # old name and takes over the old connections.
        set twin [$db findMaster [dict get $SCAN_TWINS $name]]
        set inst_name [$inst getName]
        set group [$inst getGroup]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $inst_name]
        dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
        if {$group ne "NULL"} { $group addInst $scan_flop }
        [$scan_flop findITerm SCE] connect $scan_en
        incr swapped
    }

    set left {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_sdf* [$master getName]] || [$master getName] in $SCAN_EXEMPT} continue
        if {[$master isSequential]} { lappend left [$inst getName] }
    }
    if {[llength $left]} {
        error "scan_swap: [llength $left] sequential cells have no scan twin, such as [lindex $left 0]"
    }
    puts "scan_swap: $swapped flops now scan flops"
    return $swapped
}

# ------------------------------------------------------------------------------
#  Clock domain of a flop
# ------------------------------------------------------------------------------
# Follows the clock pin back through buffers, inverters and clock gates to a
# port. Returns {port inversions}.
proc scan_clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL" || $net eq ""} { return {} }
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [list [[lindex $bterms 0] getName] $inversions] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} { return {} }
        set cell [$driver getInst]
        set inputs {}
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
        }
        set clock_input [$cell findITerm CLK]
        if {$clock_input ne "NULL" && $clock_input ne ""} {
            set net [$clock_input getNet]
        } elseif {[llength $inputs] == 1} {
            if {[string match sg13g2_inv* [[$cell getMaster] getName]]} { incr inversions }
            set net [[lindex $inputs 0] getNet]
        } else {
            return {}
        }
    }
    return {}
}

# ------------------------------------------------------------------------------
#  Stitch
# ------------------------------------------------------------------------------
proc scan_stitch {} {
    global SCAN_CHAINS RING_CHAIN SCAN_OUT_GATE SCAN_BIN_HEIGHT
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # flops by clock root and edge
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set root [scan_clock_root $inst]
        if {$root eq ""} { error "scan_stitch: no clock port found for [$inst getName]" }
        lassign $root port inversions
        dict lappend flops $port [list $inst [expr {$inversions % 2}]]
    }
    set ports [dict keys $flops]
    if {[lsort $ports] ne [lsort {clk ring_clk}] && [lsort $ports] ne {clk}} {
        error "scan_stitch: flops on unexpected clock roots $ports"
    }

    # Synchronizer stages travel as one unit, first stage first, so that a
    # first stage feeds only its second stage and no chain ends on it. A first
    # stage is a flop whose D comes from an asynchronous input or from a flop
    # of the other clock.
    set domain {}
    dict for {port entries} $flops {
        foreach entry $entries { dict set domain [[lindex $entry 0] getName] $port }
    }
    set units {}
    set taken {}
    dict for {port entries} $flops {
        set port_units {}
        foreach entry $entries {
            lassign $entry inst falling
            if {[dict exists $taken [$inst getName]]} continue
            if {![scan_first_stage $inst $port $domain]} continue
            set stages [list $inst]
            dict set taken [$inst getName] 1
            set next [scan_next_stage $inst $port $domain]
            while {$next ne "" && [llength $stages] < 4 && ![dict exists $taken [$next getName]]} {
                lappend stages $next
                dict set taken [$next getName] 1
                set next [scan_next_stage $next $port $domain]
            }
            lappend port_units [list $falling 1 $stages]
        }
        foreach entry $entries {
            lassign $entry inst falling
            if {[dict exists $taken [$inst getName]]} continue
            dict set taken [$inst getName] 1
            lappend port_units [list $falling 0 [list $inst]]
        }
        dict set units $port $port_units
    }

    # chains per clock
    if {[dict exists $units ring_clk]} {
        set chain_of_port [dict create ring_clk [list $RING_CHAIN] clk {}]
        for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
            if {$chain != $RING_CHAIN} { dict lappend chain_of_port clk $chain }
        }
    } else {
        set chain_of_port [dict create clk {}]
        for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} { dict lappend chain_of_port clk $chain }
    }

    set scan_en [[$block findBTerm scan_en] getNet]
    set report {}
    foreach port [dict keys $units] {
        set chains [dict get $chain_of_port $port]
        set groups [scan_partition [dict get $units $port] [llength $chains] $dbu $SCAN_BIN_HEIGHT]
        foreach chain $chains group $groups {
            set ordered [scan_order $group $dbu $SCAN_BIN_HEIGHT]
            set count [scan_connect $chain $ordered $scan_en $SCAN_OUT_GATE]
            lappend report [format "chain %2d  %-8s %6d flops" $chain $port $count]
        }
    }
    puts [join $report \n]
    return $report
}

# The driver behind buffers and delay cells: {port NAME}, {inst INST} or {}.
proc scan_driver {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [list port [[lindex [$net getBTerms] 0] getName]] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; break }
        }
        if {$driver eq ""} { return {} }
        if {![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} { return [list inst $driver] }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

proc scan_first_stage {inst port domain} {
    global SCAN_ASYNC_INPUTS
    lassign [scan_driver [[$inst findITerm D] getNet]] kind source
    if {$kind eq "port"} { return [expr {$source in $SCAN_ASYNC_INPUTS}] }
    if {$kind eq "inst" && [dict exists $domain [$source getName]]} {
        return [expr {[dict get $domain [$source getName]] ne $port}]
    }
    return 0
}

# The flop of the same clock whose D is the only load of this flop's Q, or "".
proc scan_next_stage {inst port domain} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} { return "" }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} { return "" }
    set next [[lindex $loads 0] getInst]
    if {![dict exists $domain [$next getName]] || [dict get $domain [$next getName]] ne $port} { return "" }
    return $next
}

proc scan_unit_xy {unit dbu} {
    set inst [lindex $unit 2 0]
    lassign [$inst getLocation] x y
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# Cuts the units into count groups of near equal flop count, by vertical
# stripes from west to east.
proc scan_partition {units count dbu bin} {
    set keyed {}
    set total 0
    foreach unit $units {
        lassign [scan_unit_xy $unit $dbu] x y
        lappend keyed [list $x $y $unit]
        incr total [llength [lindex $unit 2]]
    }
    set keyed [lsort -real -index 0 $keyed]
    set groups {}
    set group {}
    set filled 0
    set target [expr {double($total) / $count}]
    foreach entry $keyed {
        set unit [lindex $entry 2]
        lappend group $unit
        incr filled [llength [lindex $unit 2]]
        if {$filled >= $target * ([llength $groups] + 1) && [llength $groups] < $count - 1} {
            lappend groups $group
            set group {}
        }
    }
    lappend groups $group
    while {[llength $groups] < $count} { lappend groups {} }
    return $groups
}

# Orders one group as a loop that leaves and returns at the south edge: up the
# west half, down the east half, snaking across bins of equal height. Falling
# edge flops go first, so that no rising edge flop feeds one in shift.
proc scan_order {group dbu bin} {
    if {![llength $group]} { return {} }
    set xs {}
    foreach unit $group { lappend xs [lindex [scan_unit_xy $unit $dbu] 0] }
    set xs [lsort -real $xs]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    # Within a bin the flops behind one clock gate stay together, in the
    # order of their mean position: neighbours behind different gates see
    # the gates' skew, and on trial t49 all but 23 of the 522 hold buffers
    # on scan inputs stood between such neighbours.
    set gate_x {}
    foreach unit $group {
        lassign [scan_unit_xy $unit $dbu] x y
        set side [expr {$x < $middle ? "west" : "east"}]
        dict lappend gate_x [list $side [expr {int($y / $bin)}] [scan_gate [lindex $unit 2 0]]] $x
    }
    set west {}
    set east {}
    foreach unit $group {
        lassign [scan_unit_xy $unit $dbu] x y
        set row [expr {int($y / $bin)}]
        set side [expr {$x < $middle ? "west" : "east"}]
        set xs [dict get $gate_x [list $side $row [scan_gate [lindex $unit 2 0]]]]
        set centre [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set key [expr {$row % 2 ? -$x : $x}]
        set group_key [expr {$row % 2 ? -$centre : $centre}]
        if {$side eq "west"} {
            lappend west [list $row $group_key $key $unit]
        } else {
            lappend east [list $row [expr {-$group_key}] [expr {-$key}] $unit]
        }
    }
    set west [lsort -integer -increasing -index 0 [lsort -real -index 1 [lsort -real -index 2 $west]]]
    set east [lsort -integer -decreasing -index 0 [lsort -real -index 1 [lsort -real -index 2 $east]]]
    set ordered {}
    foreach entry [concat $west $east] { lappend ordered [lindex $entry 3] }

    set falling {}
    set rising {}
    foreach unit $ordered {
        if {[lindex $unit 0]} { lappend falling $unit } else { lappend rising $unit }
    }
    set ordered [concat $falling $rising]

    # a chain never ends on a synchronizer
    set last [expr {[llength $ordered] - 1}]
    if {[lindex $ordered $last 1]} {
        for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
            if {![lindex $ordered $index 1]} {
                set unit [lindex $ordered $index]
                set ordered [lreplace $ordered $index $index]
                lappend ordered $unit
                break
            }
        }
    }
    return $ordered
}

# The clock gate in front of a flop, or "" for a flop on the clock itself.
proc scan_gate {inst} {
    global CLOCK_GATE_CELL
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} { return "" }
    set net [$pin getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} { return "" }
        set cell [$driver getInst]
        if {[[$cell getMaster] getName] eq $CLOCK_GATE_CELL} { return [$cell getName] }
        set input [$cell findITerm A]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Wires one chain: scan_in -> SCD ... Q -> AND(scan_en) -> scan_out.
proc scan_connect {chain units scan_en gate_master} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan_connect: ports of chain $chain missing" }

    set source [$scan_in getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $source
    }
    if {![llength $units]} { error "scan_connect: chain $chain has no flops" }
    set count 0
    set last ""
    foreach unit $units {
        foreach inst [lindex $unit 2] {
            set scd [$inst findITerm SCD]
            if {[$scd getNet] ne "NULL"} { $scd disconnect }
            $scd connect $source
            set source [[$inst findITerm Q] getNet]
            if {$source eq "NULL"} {
                set source [odb::dbNet_create $block "[$inst getName]_scan_q"]
                [$inst findITerm Q] connect $source
            }
            set last $inst
            incr count
        }
    }

    # free the port from its tie, then drive it through the gate
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        set loads 0
        foreach iterm [$old getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        if {$loads == 0 && [llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] {
                set driver [$iterm getInst]
                if {[string match sg13g2_tie* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
            }
            odb::dbNet_destroy $old
        }
    }
    set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $scan_out connect $out_net
    set gate [odb::dbInst_create $block [$db findMaster $gate_master] "scan_out_gate_$chain"]
    [$gate findITerm A] connect $source
    [$gate findITerm B] connect $scan_en
    [$gate findITerm X] connect $out_net
    $gate setLocation {*}[$last getLocation]
    $gate setPlacementStatus PLACED
    return $count
}
