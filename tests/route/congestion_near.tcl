# ==============================================================================
#  congestion_near.tcl               Global-route crowding beside the point buffers
# ==============================================================================

source flow/common.tcl
source flow/units.tcl

set database [file join $BUILD_DIR cts.odb]
if {[info exists env(CONGESTION_DB)] && $env(CONGESTION_DB) ne ""} {
    set database $env(CONGESTION_DB)
}
set out_dir [file join $BUILD_DIR congestion_near]
if {[info exists env(CONGESTION_OUT)] && $env(CONGESTION_OUT) ne ""} {
    set out_dir $env(CONGESTION_OUT)
}

# Window beside each lane's point buffers, and what counts as a detour.
# A net is detoured when its guides run DETOUR_RATIO times its estimate
# and at least DETOUR_GCELLS gcells more.
set WINDOW_MARGIN  150.0
set DETOUR_RATIO   1.5
set DETOUR_GCELLS  3
set PICTURE_SCALE  6
set LIST_COUNT     15

proc value_or {dictionary key default} {
    expr {[dict exists $dictionary {*}$key] ? [dict get $dictionary {*}$key] : $default}
}

proc fail {message} {
    puts "FAIL  congestion_near  $message"
    exit 1
}

if {![file exists $database]} {
    fail "missing $database"
}
file mkdir $out_dir

# ------------------------------------------------------------------------------
#  Database
# ------------------------------------------------------------------------------
load_libraries {slow}
read_db $database
load_constraints
if {[llength [get_nets -quiet clknet_*]]} {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
#  Windows from the point-buffer macros
# ------------------------------------------------------------------------------
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set macros {}
set windows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![regexp {^gen_lane\\?\[(\d+)\\?\]\.u_lane\.u_points\.} $name -> lane]} continue
    dict lappend points $lane [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![info exists points] || [dict size $points] == 0} {
    fail "no point-buffer macro in $database"
}

# Each window is cut at the centre line, so that the gap between the two
# lanes' stacks is split between them and no gcell is counted twice.
set middle [expr {round([dict get [plan_regions] middle] * $dbu)}]
set margin [expr {round($WINDOW_MARGIN * $dbu)}]
dict for {lane boxes} [lsort -stride 2 -index 0 $points] {
    if {[llength $boxes] != 2} {
        fail "lane $lane has [llength $boxes] point-buffer macros, not 2"
    }
    lassign [lindex $boxes 0] x0 y0 x1 y1
    foreach box [lrange $boxes 1 end] {
        lassign $box bx0 by0 bx1 by1
        set x0 [expr {min($x0, $bx0)}]
        set y0 [expr {min($y0, $by0)}]
        set x1 [expr {max($x1, $bx1)}]
        set y1 [expr {max($y1, $by1)}]
    }
    lassign $die_box dx0 dy0 dx1 dy1
    if {$y1 <= $middle} { set dy1 $middle } else { set dy0 $middle }
    dict set windows $lane [list \
        [expr {max($dx0, $x0 - $margin)}] [expr {max($dy0, $y0 - $margin)}] \
        [expr {min($dx1, $x1 + $margin)}] [expr {min($dy1, $y1 + $margin)}]]
}

# ------------------------------------------------------------------------------
#  Global route
# ------------------------------------------------------------------------------
# The routing stage's own layers and capacity cuts, and no repair.
set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS
foreach {layer adjustment} $GRT_ADJUSTMENT {
    set_global_routing_layer_adjustment $layer $adjustment
}
set report_file [file join $out_dir congestion.rpt]
file delete $report_file
global_route -congestion_report_file $report_file -allow_congestion
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
#  Gcell grid
# ------------------------------------------------------------------------------
set grid [$block getGCellGrid]
if {$grid eq "NULL" || $grid eq ""} {
    fail "no gcell grid after global routing"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
if {[llength $grid_x] < 2 || [llength $grid_y] < 2} {
    fail "gcell grid has [llength $grid_x] x [llength $grid_y] lines"
}
set pitch_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set pitch_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]

# gcell index of a coordinate, on a regular grid from its first line
proc cell_index {value origin pitch count} {
    set index [expr {int(floor(double($value - $origin) / $pitch))}]
    expr {max(0, min($count - 1, $index))}
}
proc gcell_x {value} {
    global grid_x pitch_x
    cell_index $value [lindex $grid_x 0] $pitch_x [llength $grid_x]
}
proc gcell_y {value} {
    global grid_y pitch_y
    cell_index $value [lindex $grid_y 0] $pitch_y [llength $grid_y]
}

lassign [split [regsub -all {[^0-9-]} $SIGNAL_LAYERS " "] -] bottom top
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set level [$layer getRoutingLevel]
    if {[string match Metal* [$layer getName]] && $level >= [string trim $bottom] && $level <= [string trim $top]} {
        lappend layers $layer
    }
}

# Capacity and usage of every gcell in the windows. A window whose gcells
# hold no capacity on any layer means that global routing left no data.
set over {}
set fill {}
set markers {}
set gcells_file [open [file join $out_dir congestion_near_gcells.tsv] w]
puts $gcells_file "lane\tx_um\ty_um\tlayer\tcapacity\tusage"
dict for {lane window} $windows {
    lassign $window wx0 wy0 wx1 wy1
    dict set span $lane [list [gcell_x $wx0] [gcell_y $wy0] [gcell_x [expr {$wx1 - 1}]] [gcell_y [expr {$wy1 - 1}]]]
    lassign [dict get $span $lane] ix0 iy0 ix1 iy1
    set capacity_total 0
    foreach layer $layers {
        set name [$layer getName]
        dict set count $lane $name 0
        dict set excess $lane $name 0
        for {set ix $ix0} {$ix <= $ix1} {incr ix} {
            for {set iy $iy0} {$iy <= $iy1} {incr iy} {
                set capacity [expr {int([$grid getCapacity $layer $ix $iy])}]
                set usage    [expr {int([$grid getUsage $layer $ix $iy])}]
                set capacity_total [expr {$capacity_total + $capacity}]
                dict set fill $ix,$iy [list \
                    [expr {[lindex [value_or $fill [list $ix,$iy] {0 0}] 0] + $capacity}] \
                    [expr {[lindex [value_or $fill [list $ix,$iy] {0 0}] 1] + $usage}]]
                puts $gcells_file [format "%s\t%.1f\t%.1f\t%s\t%d\t%d" $lane \
                    [expr {([lindex $grid_x 0] + $ix * $pitch_x) / double($dbu)}] \
                    [expr {([lindex $grid_y 0] + $iy * $pitch_y) / double($dbu)}] $name $capacity $usage]
                if {$usage > $capacity} {
                    dict set over $name,$ix,$iy [expr {$usage - $capacity}]
                    dict set count $lane $name [expr {[dict get $count $lane $name] + 1}]
                    dict set excess $lane $name [expr {[dict get $excess $lane $name] + $usage - $capacity}]
                }
            }
        }
    }
    if {$capacity_total <= 0} {
        fail "no gcell capacity in lane $lane's window"
    }
}
close $gcells_file

# The router's own report judges each gcell edge by direction against the
# adjusted capacity, all layers of that direction together. It is not
# written where no edge is over.
set text ""
if {[file readable $report_file]} {
    set channel [open $report_file]
    set text [read $channel]
    close $channel
}
set marker_pattern {violation type: (\w+) congestion\s*\n[^\n]*\n\s*comment: capacity:\d+ usage:\d+ congestion:(\d+)\s*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)}
set die_markers 0
set die_tracks 0
foreach {- direction tracks mx0 my0 mx1 my1} [regexp -all -inline $marker_pattern $text] {
    incr die_markers
    incr die_tracks $tracks
    set x [expr {($mx0 + $mx1) / 2.0 * $dbu}]
    set y [expr {($my0 + $my1) / 2.0 * $dbu}]
    dict for {lane window} $windows {
        lassign $window wx0 wy0 wx1 wy1
        if {$x < $wx0 || $x >= $wx1 || $y < $wy0 || $y >= $wy1} continue
        dict set markers $lane $direction [expr {[value_or $markers [list $lane $direction] 0] + $tracks}]
    }
}

# ------------------------------------------------------------------------------
#  Nets through the windows
# ------------------------------------------------------------------------------
# Guide length runs from gcell centre to gcell centre, so the estimate is
# taken on the gcells of the pins too: the half-perimeter for up to three
# pins, where it equals the shortest rectilinear tree, and a spanning tree
# above that.
proc pin_cells {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        dict set cells [gcell_x [expr {([$box xMin] + [$box xMax]) / 2}]],[gcell_y [expr {([$box yMin] + [$box yMax]) / 2}]] 1
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        dict set cells [gcell_x [expr {([$box xMin] + [$box xMax]) / 2}]],[gcell_y [expr {([$box yMin] + [$box yMax]) / 2}]] 1
    }
    lmap key [dict keys $cells] { split $key , }
}

proc tree_estimate {cells} {
    global pitch_x pitch_y
    if {[llength $cells] < 2} { return 0.0 }
    if {[llength $cells] <= 3} {
        set xs [lmap cell $cells { lindex $cell 0 }]
        set ys [lmap cell $cells { lindex $cell 1 }]
        return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) * $pitch_x \
                    + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) * $pitch_y}]
    }
    set rest [lrange $cells 1 end]
    set distance {}
    lassign [lindex $cells 0] x y
    foreach cell $rest {
        lassign $cell cx cy
        lappend distance [expr {abs($cx - $x) * $pitch_x + abs($cy - $y) * $pitch_y}]
    }
    set total 0.0
    while {[llength $rest]} {
        set best 0
        for {set i 1} {$i < [llength $rest]} {incr i} {
            if {[lindex $distance $i] < [lindex $distance $best]} { set best $i }
        }
        set total [expr {$total + [lindex $distance $best]}]
        lassign [lindex $rest $best] x y
        set rest     [lreplace $rest $best $best]
        set distance [lreplace $distance $best $best]
        for {set i 0} {$i < [llength $rest]} {incr i} {
            lassign [lindex $rest $i] cx cy
            set step [expr {abs($cx - $x) * $pitch_x + abs($cy - $y) * $pitch_y}]
            if {$step < [lindex $distance $i]} { lset distance $i $step }
        }
    }
    return $total
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list [$iterm getInst] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list "" [$bterm getName]] }
    }
    return {"" ""}
}

proc driver_slack {pin_name} {
    if {$pin_name eq ""} { return "" }
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] == 0} { set pin [get_ports -quiet $pin_name] }
    if {[llength $pin] == 0} { return "" }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} { return "" }
    return $slack
}

# A unit name short enough for a table: the lane and its first level
proc short_unit {unit} {
    if {[regexp {^(gen_lane\[\d\]\.u_lane)\.([^.]+)} $unit -> lane part]} { return "$lane.$part" }
    return [lindex [split $unit .] 0]
}

set units [cell_units]
set rows {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set guides [$net getGuides]
    if {[llength $guides] == 0} continue
    set length 0.0
    set touches {}
    set crowded {}
    foreach guide $guides {
        set box [$guide getBox]
        set gx0 [$box xMin]
        set gy0 [$box yMin]
        set gx1 [$box xMax]
        set gy1 [$box yMax]
        set length [expr {$length + max(0, $gx1 - $gx0 - $pitch_x) + max(0, $gy1 - $gy0 - $pitch_y)}]
        set name [[$guide getLayer] getName]
        dict for {lane window} $windows {
            lassign $window wx0 wy0 wx1 wy1
            if {$gx1 <= $wx0 || $gx0 >= $wx1 || $gy1 <= $wy0 || $gy0 >= $wy1} continue
            dict set touches $lane 1
            for {set ix [gcell_x $gx0]} {$ix <= [gcell_x [expr {$gx1 - 1}]]} {incr ix} {
                for {set iy [gcell_y $gy0]} {$iy <= [gcell_y [expr {$gy1 - 1}]]} {incr iy} {
                    if {[dict exists $over $name,$ix,$iy]} { dict set crowded $lane 1 }
                }
            }
        }
    }
    if {[dict size $touches] == 0} continue
    set length [expr {double($length) / $dbu}]
    set estimate [expr {[tree_estimate [pin_cells $net]] / $dbu}]
    lassign [net_driver $net] driver pin_name
    set unit [expr {$driver eq "" ? "port" : [short_unit [dict get $units [$driver getName]]]}]
    set detoured [expr {$length >= $DETOUR_RATIO * $estimate && \
                        $length - $estimate >= $DETOUR_GCELLS * $pitch_x / double($dbu)}]
    # a clock net's driver carries the slack of every path it clocks
    set slack [expr {[$net getSigType] eq "CLOCK" ? "" : [driver_slack $pin_name]}]
    foreach lane [dict keys $touches] {
        lappend rows [list $lane [$net getName] $unit $length $estimate $detoured \
            [dict exists $crowded $lane] $slack [llength [$net getITerms]] [expr {$length - $estimate}]]
    }
}

# ------------------------------------------------------------------------------
#  Cells in the windows by unit
# ------------------------------------------------------------------------------
set cell_area {}
set cell_count {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {lane window} $windows {
        lassign $window wx0 wy0 wx1 wy1
        if {$cx < $wx0 || $cx >= $wx1 || $cy < $wy0 || $cy >= $wy1} continue
        set unit [short_unit [dict get $units [$inst getName]]]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        dict set cell_area $lane $unit [expr {[value_or $cell_area [list $lane $unit] 0.0] + $area}]
        dict set cell_count $lane $unit [expr {[value_or $cell_count [list $lane $unit] 0] + 1}]
    }
}

# ------------------------------------------------------------------------------
#  Tables
# ------------------------------------------------------------------------------
set report [open [file join $out_dir congestion_near.rpt] w]
set nets_file [open [file join $out_dir congestion_near_nets.tsv] w]
puts $nets_file "lane\tnet\tunit\tguide_um\testimate_um\tdetoured\tcrowded\tslack_ns\tpins\textra_um"
foreach row $rows {
    puts $nets_file [join $row \t]
}
close $nets_file

proc say {line} {
    global report
    puts $line
    puts $report $line
}

say "database $database"
say [format "die overflow %d tracks in %d gcells (router report)" $die_tracks $die_markers]
say [format "gcells %.1f x %.1f um, window margin %.0f um, detour at %.1f times and %d gcells" \
    [expr {double($pitch_x) / $dbu}] [expr {double($pitch_y) / $dbu}] $WINDOW_MARGIN $DETOUR_RATIO $DETOUR_GCELLS]
dict for {lane window} $windows {
    set lane_rows [lsearch -all -inline -index 0 $rows $lane]
    set crowded_rows  [lsearch -all -inline -index 6 $lane_rows 1]
    set detoured_rows [lsearch -all -inline -index 5 $lane_rows 1]
    say ""
    say "lane $lane"
    say [format "  %-28s %s" window [join [lmap value $window {format %.1f [expr {double($value) / $dbu}]}] " "]]
    set layer_text {}
    set total 0
    foreach layer $layers {
        set name [$layer getName]
        lappend layer_text [format "%s %d/%d" $name [dict get $count $lane $name] [dict get $excess $lane $name]]
        incr total [dict get $excess $lane $name]
    }
    say [format "  %-28s %s" "overflow gcells/tracks" [join $layer_text ", "]]
    say [format "  %-28s %d" "total overflow (tracks)" $total]
    say [format "  %-28s horizontal %d, vertical %d" "router report (tracks)" \
        [value_or $markers [list $lane Horizontal] 0] [value_or $markers [list $lane Vertical] 0]]
    say [format "  %-28s %d of %d" "nets on crowded gcells" [llength $crowded_rows] [llength $lane_rows]]
    say [format "  %-28s %d (%d on crowded gcells)" "detoured nets" [llength $detoured_rows] \
        [llength [lsearch -all -inline -index 6 $detoured_rows 1]]]
    set worst [lindex [lsort -real -decreasing -index 9 $detoured_rows] 0]
    if {$worst ne ""} {
        lassign $worst - name unit length estimate
        say [format "  %-28s %s (%s) %.0f um against %.0f um" "worst detour" $name $unit $length $estimate]
    } else {
        say [format "  %-28s none" "worst detour"]
    }
    foreach {label subset} [list "worst slack, detoured" $detoured_rows "worst slack, crowded" $crowded_rows] {
        set worst ""
        foreach row $subset {
            set slack [lindex $row 7]
            if {$slack ne "" && ($worst eq "" || $slack < [lindex $worst 7])} { set worst $row }
        }
        if {$worst eq ""} {
            say [format "  %-28s none" $label]
        } else {
            say [format "  %-28s %.3f ns on %s (%s)" $label [lindex $worst 7] [lindex $worst 1] [lindex $worst 2]]
        }
    }

    # detoured nets by unit
    set by_unit {}
    foreach row $detoured_rows {
        set unit [lindex $row 2]
        dict set by_unit $unit [expr {[value_or $by_unit [list $unit] 0] + 1}]
    }
    say "  detoured nets by unit"
    foreach {unit number} [lsort -stride 2 -index 1 -integer -decreasing $by_unit] {
        say [format "    %-44s %6d" $unit $number]
    }

    # cells in the window by unit
    say "  cells in the window by unit (count, um2)"
    set areas [value_or $cell_area [list $lane] {}]
    foreach {unit area} [lrange [lsort -stride 2 -index 1 -real -decreasing $areas] 0 [expr {2 * $LIST_COUNT - 1}]] {
        say [format "    %-44s %6d %10.0f" $unit [dict get $cell_count $lane $unit] $area]
    }

    # longest detours
    say "  longest detours (guide, estimate um, slack ns)"
    set ranked [lsort -real -decreasing -index 9 $detoured_rows]
    foreach row [lrange $ranked 0 [expr {$LIST_COUNT - 1}]] {
        lassign $row - name unit length estimate - - slack
        say [format "    %-44s %-30s %7.0f %7.0f %8s" $name $unit $length $estimate \
            [expr {$slack eq "" ? "-" : [format %.3f $slack]}]]
    }
}
close $report

# ------------------------------------------------------------------------------
#  Picture of each window
# ------------------------------------------------------------------------------
# A gcell is coloured by its usage over its capacity in the gcell grid, all
# layers together: grey below 50%, green to 80%, yellow to 100%. A gcell
# with a layer over capacity is red, brighter with the tracks over. Macros
# are blue.
proc png_chunk {channel type data} {
    puts -nonewline $channel [binary format I [string length $data]]
    puts -nonewline $channel $type$data
    puts -nonewline $channel [binary format I [zlib crc32 $type$data]]
}

proc gcell_colour {share extra} {
    if {$extra > 0} {
        return [list [expr {min(255, 140 + 25 * $extra)}] 0 0]
    }
    if {$share < 0.5} {
        set level [expr {int(30 + 60 * $share / 0.5)}]
        return [list $level $level $level]
    }
    if {$share < 0.8} {
        return [list 0 [expr {int(90 + 130 * ($share - 0.5) / 0.3)}] 0]
    }
    set level [expr {int(150 + 100 * min(1.0, ($share - 0.8) / 0.2))}]
    return [list $level $level 0]
}

dict for {lane window} $windows {
    lassign [dict get $span $lane] ix0 iy0 ix1 iy1
    set width  [expr {($ix1 - $ix0 + 1) * $PICTURE_SCALE}]
    set height [expr {($iy1 - $iy0 + 1) * $PICTURE_SCALE}]
    set pixels {}
    for {set row [expr {$height - 1}]} {$row >= 0} {incr row -1} {
        set iy [expr {$iy0 + $row / $PICTURE_SCALE}]
        set line [binary format c 0]
        for {set column 0} {$column < $width} {incr column} {
            set ix [expr {$ix0 + $column / $PICTURE_SCALE}]
            set x [expr {[lindex $grid_x 0] + ($ix + 0.5) * $pitch_x}]
            set y [expr {[lindex $grid_y 0] + ($iy + 0.5) * $pitch_y}]
            set colour ""
            foreach macro $macros {
                lassign $macro mx0 my0 mx1 my1
                if {$x >= $mx0 && $x < $mx1 && $y >= $my0 && $y < $my1} { set colour {30 50 120}; break }
            }
            set extra 0
            foreach layer $layers {
                set extra [expr {max($extra, [value_or $over [list [$layer getName],$ix,$iy] 0])}]
            }
            if {$colour eq "" || $extra > 0} {
                lassign [value_or $fill [list $ix,$iy] {0 0}] capacity usage
                set colour [gcell_colour [expr {$capacity > 0 ? double($usage) / $capacity : 0.0}] $extra]
            }
            append line [binary format ccc {*}$colour]
        }
        append pixels $line
    }
    set picture [file join $out_dir congestion_lane_$lane.png]
    set channel [open $picture wb]
    puts -nonewline $channel [binary format H* 89504e470d0a1a0a]
    png_chunk $channel IHDR [binary format IIccccc $width $height 8 2 0 0 0]
    png_chunk $channel IDAT [zlib compress $pixels]
    png_chunk $channel IEND ""
    close $channel
    puts "picture $picture"
}

puts "PASS  congestion_near  [dict size $windows] windows measured, report [file join $out_dir congestion_near.rpt]"
exit 0
