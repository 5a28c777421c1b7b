# ==============================================================================
#  check_spares.tcl                  Spare groups on a finished layout
# ==============================================================================
# Run by the layout tool from the repository root on the final database, or
# on the one that CHECK_DB names. SPARES_USED names the list of spare cells
# that an ECO has taken, one instance a line, SPARE_MAX_DISTANCE the
# farthest that a cell may stand from a group, in um, and
# SPARE_MAX_CHANNEL_DISTANCE the same for a cell in a channel region.

source flow/settings.tcl
source $MACRO_LIST
source flow/units.tcl
set db_file      [expr {[info exists env(CHECK_DB)] ? $env(CHECK_DB) : [file join $BUILD_DIR finish.odb]}]
set used_file    [expr {[info exists env(SPARES_USED)] ? $env(SPARES_USED) : ""}]
set max_distance [expr {[info exists env(SPARE_MAX_DISTANCE)] && $env(SPARE_MAX_DISTANCE) ne "" ? $env(SPARE_MAX_DISTANCE) : 160.0}]
set max_channel_distance [expr {[info exists env(SPARE_MAX_CHANNEL_DISTANCE)] && $env(SPARE_MAX_CHANNEL_DISTANCE) ne "" ? $env(SPARE_MAX_CHANNEL_DISTANCE) : 300.0}]

# Group members: kind, cell and count. Tie cells are counted apart.
set MEMBERS {
    flop  sg13g2_sdfrbp_1      2
    mux   sg13g2_mux2_1        2
    nand  sg13g2_nand2_1       3
    nor   sg13g2_nor2_1        3
    aoi   sg13g2_a21oi_1       1
    oai   sg13g2_o21ai_1       1
    xor   sg13g2_xor2_1        1
    inv   sg13g2_inv_2         2
    buf   sg13g2_buf_4         2
    delay sg13g2_dlygate4sd3_1 1
    diode sg13g2_antennanp     2
}
set TIES          {tielo sg13g2_tielo tiehi sg13g2_tiehi}
set TIE_LOADS     8
set RING_REACH    100.0
set RING_GROUPS   2
set RING_UNIT     u_ring_node
set CROSSINGS     {u_configuration_crossing u_status_crossing}

set failures 0
proc result {ok name detail} {
    global failures
    puts [format "%-5s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}
proc first {items {count 3}} {
    set text [join [lrange $items 0 [expr {$count - 1}]] {, }]
    if {[llength $items] > $count} { append text " and [expr {[llength $items] - $count}] more" }
    return $text
}

foreach file [concat [list $db_file] [expr {$used_file eq "" ? {} : [list $used_file]}]] {
    if {![file exists $file]} {
        result 0 inputs "missing $file"
        exit 1
    }
}
read_lef $TECH_LEF
read_lef $STDCELL_LEF
foreach lef $MACRO_LEF { read_lef $lef }
read_db $db_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
puts "layout $db_file"

# ------------------------------------------------------------------------------
#  Spare cells and groups
# ------------------------------------------------------------------------------
set kinds {}
foreach {kind cell count} $MEMBERS { dict set kinds $kind $cell }
foreach {kind cell} $TIES { dict set kinds $kind $cell }

set spares {}
set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z]+)_(\d+)$} [$inst getName] -> group kind index]} continue
    dict set spares [$inst getName] [list $group $kind $inst]
    dict lappend groups $group [$inst getName]
}

set used {}
if {$used_file ne ""} {
    set channel [open $used_file]
    foreach line [split [read $channel] \n] {
        set name [string trim $line]
        if {$name ne ""} { dict set used $name 1 }
    }
    close $channel
    set unknown [lmap name [dict keys $used] { if {[dict exists $spares $name]} continue; set name }]
    result [expr {![llength $unknown]}] used_list \
        [expr {[llength $unknown] ? "not spare cells: [first $unknown]" : "[dict size $used] spare cells used, from $used_file"}]
}
set used_groups {}
foreach name [dict keys $used] {
    if {[dict exists $spares $name]} { dict set used_groups [lindex [dict get $spares $name] 0] 1 }
}

# composition and centre of each group
set faults  {}
set centres {}
foreach group [lsort [dict keys $groups]] {
    set found {}
    set x 0.0
    set y 0.0
    set placed 0
    foreach name [dict get $groups $group] {
        lassign [dict get $spares $name] - kind inst
        set master [[$inst getMaster] getName]
        if {![dict exists $kinds $kind]} {
            lappend faults "$name is no member"
            continue
        }
        if {$master ne [dict get $kinds $kind]} { lappend faults "$name is $master" }
        dict incr found $kind
        if {![$inst isPlaced]} {
            lappend faults "$name not placed"
            continue
        }
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        incr placed
    }
    foreach {kind cell count} $MEMBERS {
        set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
        for {set index 0} {$index < $count} {incr index} {
            if {![dict exists $spares spare_${group}_${kind}_$index]} { lappend faults "spare_${group}_${kind}_$index missing" }
        }
        if {$have > $count} { lappend faults "group $group has $have $kind" }
    }
    foreach kind {tielo tiehi} {
        if {![dict exists $found $kind]} { lappend faults "group $group has no $kind" }
    }
    if {$placed} { dict set centres $group [list [expr {$x / $placed}] [expr {$y / $placed}]] }
}
result [expr {[dict size $groups] > 0 && ![llength $faults]}] groups \
    [expr {[dict size $groups] == 0 ? "no spare group in the layout" :
           [llength $faults] ? "[llength $faults] faults: [first $faults]" :
           "[dict size $groups] groups of [dict size $spares] cells, each complete"}]

# ------------------------------------------------------------------------------
#  Groups by region
# ------------------------------------------------------------------------------
# The spine units' region is the spine less the pose output's end.
set plan [plan_regions]
foreach {label region} {lane_0 lane_0 lane_1 lane_1 spine core pose pose edge edge} {
    set count 0
    dict for {group centre} $centres {
        if {[inside_boxes {*}$centre [dict get $plan $region]]} { incr count }
    }
    result [expr {$count > 0}] region_$label "$count groups"
}

# Ring node area: the box of the node's registers and of the registers of
# both crossings that run on ring_clk, each clock traced to its port. The
# node's gates are left out, because its read mux spreads along the spine
# and its input buffers stand at the north pins.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set cell [$iterm getInst]
            set clock_pin [$cell findITerm CLK]
            if {$clock_pin ne "NULL" && $clock_pin ne ""} {
                set next [$clock_pin getNet]
            } else {
                foreach input [$cell getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set next [$input getNet]; break }
                }
            }
        }
        set net $next
    }
    return ""
}

set ring_cells {}
set ring_side  0
foreach inst [$block getInsts] {
    set unit [unit_of_name [$inst getName]]
    if {$unit eq "" || ![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL"} continue
    set top [lindex [split $unit .] 0]
    if {$top eq $RING_UNIT} {
        lappend ring_cells $inst
    } elseif {$top in $CROSSINGS && [clock_port $inst] eq "ring_clk"} {
        lappend ring_cells $inst
        incr ring_side
    }
}
set ring_box {}
foreach inst $ring_cells {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
    if {![llength $ring_box]} {
        set ring_box $corners
    } else {
        lassign $ring_box x0 y0 x1 y1
        lassign $corners a0 b0 a1 b1
        set ring_box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
    }
}
if {![llength $ring_box]} {
    result 0 ring_node "no placed register of $RING_UNIT"
} else {
    lassign $ring_box x0 y0 x1 y1
    set near {}
    dict for {group centre} $centres {
        lassign $centre x y
        set dx [expr {max(0.0, $x0 - $x, $x - $x1)}]
        set dy [expr {max(0.0, $y0 - $y, $y - $y1)}]
        if {hypot($dx, $dy) <= $RING_REACH} { lappend near $group }
    }
    result [expr {[llength $near] >= $RING_GROUPS}] ring_node \
        [format "%d groups within %.0f um of %.2f %.2f %.2f %.2f (%d registers, %d of them the crossings')%s" \
            [llength $near] $RING_REACH $x0 $y0 $x1 $y1 [llength $ring_cells] $ring_side \
            [expr {[llength $near] ? ": [join $near { }]" : ""}]]
}

# ------------------------------------------------------------------------------
#  Distance to the nearest group
# ------------------------------------------------------------------------------
# Cells in the channel regions are judged on their own: the groups stay
# out of the channels, whose cells are served from the nearest mouth.
set channels {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set points [dict values $centres]
if {[llength $points]} {
    foreach class {open channel} {
        set farthest($class) -1.0
        set far_cell($class) ""
        set counted($class) 0
        set beyond($class) 0
    }
    set limits(open)    $max_distance
    set limits(channel) $max_channel_distance
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        if {[dict exists $spares [$inst getName]]} continue
        set box [$inst getBBox]
        set class open
        foreach channel $channels {
            lassign $channel cx0 cy0 cx1 cy1
            if {[$box xMin] >= $cx0 && [$box xMax] <= $cx1 && [$box yMin] >= $cy0 && [$box yMax] <= $cy1} { set class channel }
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set nearest 1e18
        foreach point $points {
            lassign $point gx gy
            set square [expr {($x - $gx) * ($x - $gx) + ($y - $gy) * ($y - $gy)}]
            if {$square < $nearest} { set nearest $square }
        }
        set nearest [expr {sqrt($nearest)}]
        incr counted($class)
        if {$nearest > $limits($class)} { incr beyond($class) }
        if {$nearest > $farthest($class)} {
            set farthest($class) $nearest
            set far_cell($class) [format "%s at %.1f %.1f" [$inst getName] $x $y]
        }
    }
    foreach class {open channel} name {distance channel_distance} {
        result [expr {$farthest($class) <= $limits($class)}] $name \
            [format "%.1f um from %s to its nearest group, %d of %d cells beyond %.0f um" \
                $farthest($class) $far_cell($class) $beyond($class) $counted($class) $limits($class)]
    }
} else {
    result 0 distance "no placed group"
}

# ------------------------------------------------------------------------------
#  Ties and outputs
# ------------------------------------------------------------------------------
# An unused spare keeps every input on a tie of its own group (RESET_B of the
# flops high, every other low) and drives nothing. A tie drives spare inputs
# of its own group alone, and no tie more than TIE_LOADS. Cells on the
# ECO's list are free but for the tie fanout, and so are the inputs of unused
# cells in a group that the ECO took from.
set tie_faults    {}
set input_faults  {}
set output_faults {}
set most_loads    0
dict for {name entry} $spares {
    lassign $entry group kind inst
    if {![dict exists $kinds $kind]} continue

    if {$kind in {tielo tiehi}} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net   [$iterm getNet]
            set loads [lmap load [$net getITerms] { if {![$load isInputSignal]} continue; [$load getInst] getName }]
            set most_loads [expr {max($most_loads, [llength $loads])}]
            if {[llength $loads] > $TIE_LOADS} { lappend tie_faults "[$net getName] [llength $loads] loads" }
            if {[dict exists $used $name]} continue
            if {[llength [$net getBTerms]]} { lappend output_faults "[$net getName] reaches a port" }
            foreach other $loads {
                if {[dict exists $used $other]} continue
                if {![dict exists $spares $other] || [lindex [dict get $spares $other] 0] ne $group} {
                    lappend output_faults "[$net getName] drives $other"
                }
            }
        }
        continue
    }
    if {[dict exists $used $name]} continue

    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net eq "NULL"} continue
            set loads [lmap load [$net getITerms] { if {![$load isInputSignal]} continue; [$load getInst] getName }]
            if {[llength $loads] || [llength [$net getBTerms]]} {
                lappend output_faults "$name/$pin drives [first [concat $loads [lmap bterm [$net getBTerms] {$bterm getName}]] 1]"
            }
            continue
        }
        if {![$iterm isInputSignal] || $kind eq "diode"} continue
        if {[dict exists $used_groups $group]} continue
        if {$net eq "NULL"} {
            lappend input_faults "$name/$pin open"
            continue
        }
        set tie [expr {$kind eq "flop" && $pin eq "RESET_B" ? "tiehi" : "tielo"}]
        set driven 0
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set source [[$driver getInst] getName]
            if {[dict exists $spares $source] && [lrange [dict get $spares $source] 0 1] eq [list $group $tie]} { set driven 1 }
        }
        if {!$driven} { lappend input_faults "$name/$pin on [$net getName], not a $tie of group $group" }
    }
}
result [expr {![llength $tie_faults] && [dict size $spares]}] tie_loads \
    [expr {![dict size $spares] ? "no spare tie" : [llength $tie_faults] ? "[first $tie_faults] (at most $TIE_LOADS)" : "at most $most_loads loads on a spare tie (at most $TIE_LOADS)"}]
result [expr {![llength $input_faults] && [dict size $spares]}] tie_inputs \
    [expr {![dict size $spares] ? "no spare cell" : [llength $input_faults] ? "[llength $input_faults] inputs: [first $input_faults]" : "every input of an unused spare on its group's tie"}]
result [expr {![llength $output_faults] && [dict size $spares]}] spare_outputs \
    [expr {![dict size $spares] ? "no spare cell" : [llength $output_faults] ? "[llength $output_faults] faults: [first $output_faults]" :
           [dict size $used] ? "outputs of the unused spares open" : "every spare output open"}]

# ------------------------------------------------------------------------------
#  Inventory
# ------------------------------------------------------------------------------
set total {}
set taken {}
dict for {name entry} $spares {
    set kind [lindex $entry 1]
    dict incr total $kind
    if {[dict exists $used $name]} { dict incr taken $kind }
}
puts [format "%-9s %-6s %-22s %6s %6s" inventory kind cell unused used]
foreach kind [dict keys $kinds] {
    set all [expr {[dict exists $total $kind] ? [dict get $total $kind] : 0}]
    set out [expr {[dict exists $taken $kind] ? [dict get $taken $kind] : 0}]
    puts [format "%-9s %-6s %-22s %6d %6d" inventory $kind [dict get $kinds $kind] [expr {$all - $out}] $out]
}

puts [expr {$failures ? "CHECK FAIL ($failures)" : "CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
