# ==============================================================================
#  spares.tcl                        Spare cell groups for metal-only fixes
# ==============================================================================
# Sourced at the end of placement, after legalization. Each group goes into
# the free sites nearest its point, so no placed cell moves. The groups
# serve later fixes only and take part in no function of the base.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
#  Areas closed to spares
# ------------------------------------------------------------------------------
# Macros with their halo, the channel regions, placement blockages and a
# band along the core edge for pin access. Boxes are in database units.
set halo_x [expr {round($MACRO_HALO_X * $dbu)}]
set halo_y [expr {round($MACRO_HALO_Y * $dbu)}]
set closed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend closed [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                         [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set clearance [expr {round($SPARE_EDGE_CLEARANCE * $dbu)}]
set cx0 [$core xMin]
set cy0 [$core yMin]
set cx1 [$core xMax]
set cy1 [$core yMax]
lappend closed [list $cx0 $cy0 $cx1 [expr {$cy0 + $clearance}]] \
               [list $cx0 [expr {$cy1 - $clearance}] $cx1 $cy1] \
               [list $cx0 $cy0 [expr {$cx0 + $clearance}] $cy1] \
               [list [expr {$cx1 - $clearance}] $cy0 $cx1 $cy1]

# Nearest point clear of the closed areas: the point itself, or its
# projection just beyond an edge of a box that holds it. Empty where that
# lies farther than the reach or outside the core.
proc clear_point {x y reach} {
    global closed cx0 cy0 cx1 cy1
    set margin 2000
    set candidates [list [list $x $y]]
    foreach box $closed {
        lassign $box x0 y0 x1 y1
        if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
        lappend candidates [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
                           [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]]
    }
    set best {}
    set best_distance $reach
    foreach candidate $candidates {
        lassign $candidate px py
        if {$px < $cx0 || $px >= $cx1 || $py < $cy0 || $py >= $cy1} continue
        set inside 0
        foreach box $closed {
            lassign $box x0 y0 x1 y1
            if {$px >= $x0 && $px < $x1 && $py >= $y0 && $py < $y1} { set inside 1 }
        }
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {!$inside && $distance <= $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    return $best
}

# ------------------------------------------------------------------------------
#  Group points
# ------------------------------------------------------------------------------
# A regular grid over the core. A point in a closed area moves to its
# nearest edge, and one that would move farther than SPARE_SEARCH (inside
# a macro) is dropped.
set pitch  [expr {round($SPARE_PITCH * $dbu)}]
set reach  [expr {round($SPARE_SEARCH * $dbu)}]
set points {}
for {set y [expr {$cy0 + $pitch / 2}]} {$y < $cy1} {incr y $pitch} {
    for {set x [expr {$cx0 + $pitch / 2}]} {$x < $cx1} {incr x $pitch} {
        set point [clear_point $x $y $reach]
        if {[llength $point]} { lappend points [list {*}$point grid] }
    }
}

# Every unit region holds a group: one at the centre of its largest box
# where the grid leaves it none.
proc points_inside {points boxes} {
    global dbu
    set count 0
    foreach point $points {
        lassign $point x y
        if {[inside_boxes [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $boxes]} { incr count }
    }
    return $count
}
set regions [plan_regions]
foreach name {lane_0 lane_1 core pose edge} {
    set boxes [dict get $regions $name]
    if {[points_inside $points $boxes]} continue
    set largest [lindex [lsort -real -decreasing -command {apply {{a b} {
        expr {([lindex $a 2] - [lindex $a 0]) * ([lindex $a 3] - [lindex $a 1]) <
              ([lindex $b 2] - [lindex $b 0]) * ([lindex $b 3] - [lindex $b 1]) ? -1 : 1}}}} $boxes] 0]
    lassign $largest x0 y0 x1 y1
    lappend points [list [expr {round(($x0 + $x1) / 2.0 * $dbu)}] [expr {round(($y0 + $y1) / 2.0 * $dbu)}] $name]
}

# The ring node's area is the box of its middle 90% of registers, with half
# a pitch around it. It takes SPARE_RING_GROUPS groups, the first fixes
# being expected there: the box's centre and then its quarter points, each
# kept a third of a pitch from other groups.
set ring_x {}
set ring_y {}
foreach inst [$block getInsts] {
    if {![string match u_ring_node.* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend ring_x $x
    lappend ring_y $y
}
if {[llength $ring_x] < 20} { error "spares: ring node registers not found" }
set ring_x [lsort -integer $ring_x]
set ring_y [lsort -integer $ring_y]
set low  [expr {[llength $ring_x] / 20}]
set high [expr {[llength $ring_x] - 1 - $low}]
set ring_box [list [lindex $ring_x $low] [lindex $ring_y $low] [lindex $ring_x $high] [lindex $ring_y $high]]
lassign $ring_box rx0 ry0 rx1 ry1
set ring_boxes [list [list [expr {double($rx0 - $pitch / 2) / $dbu}] [expr {double($ry0 - $pitch / 2) / $dbu}] \
                           [expr {double($rx1 + $pitch / 2) / $dbu}] [expr {double($ry1 + $pitch / 2) / $dbu}]]]
set candidates [list [list [expr {($rx0 + $rx1) / 2}] [expr {($ry0 + $ry1) / 2}]]]
foreach fx {0.25 0.75} {
    foreach fy {0.25 0.75} {
        lappend candidates [list [expr {round($rx0 + $fx * ($rx1 - $rx0))}] [expr {round($ry0 + $fy * ($ry1 - $ry0))}]]
    }
}
foreach candidate $candidates {
    if {[points_inside $points $ring_boxes] >= $SPARE_RING_GROUPS} break
    lassign $candidate x y
    set near 0
    foreach point $points {
        if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) < $pitch / 3.0} { set near 1 }
    }
    if {!$near} { lappend points [list $x $y ring] }
}
if {[points_inside $points $ring_boxes] < $SPARE_RING_GROUPS} {
    error "spares: only [points_inside $points $ring_boxes] groups at the ring node"
}

# ------------------------------------------------------------------------------
#  Groups
# ------------------------------------------------------------------------------
# The cells start at the group's point and the legalization that follows
# spreads them over the nearest free sites. Every input is tied low but the
# flops' reset, which is tied high, so a spare flop holds 0 and takes no
# clock power. The diodes stay open.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc place_spare {name master x y} {
    global block cx0 site_width
    set inst [odb::dbInst_create $block $master $name]
    set left [expr {$x - [$master getWidth] / 2}]
    $inst setLocation [expr {$cx0 + (($left - $cx0) / $site_width) * $site_width}] $y
    $inst setPlacementStatus PLACED
    return $inst
}

set group 0
set report {}
foreach point $points {
    lassign $point x y origin
    set prefix [format spare_%02d $group]
    set cells {}
    foreach {kind cell count} $SPARE_GROUP {
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list ${prefix}_${kind}_$index [$db findMaster $cell] $kind]
        }
    }
    set lows  {}
    set highs {}
    set kept  {}
    foreach entry $cells {
        lassign $entry name master kind
        set inst [place_spare $name $master $x $y]
        if {$kind ne "flop"} { lappend kept $inst }
        if {$kind eq "diode"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "RESET_B"} { lappend highs $iterm } else { lappend lows $iterm }
        }
    }
    foreach {kind cell pin loads} [list tielo sg13g2_tielo L_LO $lows tiehi sg13g2_tiehi L_HI $highs] {
        set net_kind [expr {$kind eq "tielo" ? "low" : "high"}]
        for {set index 0} {$index * $SPARE_TIE_FANOUT < [llength $loads]} {incr index} {
            set tie [place_spare ${prefix}_${kind}_$index [$db findMaster $cell] $x $y]
            lappend kept $tie
            set net [odb::dbNet_create $block ${prefix}_${net_kind}_$index]
            lappend kept $net
            [$tie findITerm $pin] connect $net
            foreach iterm [lrange $loads [expr {$index * $SPARE_TIE_FANOUT}] [expr {($index + 1) * $SPARE_TIE_FANOUT - 1}]] {
                $iterm connect $net
            }
        }
    }
    # kept from resizing, buffering and tie repair; flops stay free for the tree builder
    foreach object $kept { $object setDoNotTouch 1 }
    lappend report [format "%s  %9.2f %9.2f  %s" $prefix [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $origin]
    incr group
}
global_connect

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------
set cells 0
set area 0.0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    incr cells
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set file [open [file join $BUILD_DIR spares.rpt] w]
puts $file [format "groups %d  cells %d  area %.1f um2  ring node box %.2f %.2f %.2f %.2f" \
    $group $cells $area {*}[lmap value $ring_box {expr {double($value) / $dbu}}]]
puts $file [join $report \n]
close $file
puts [format "spares: %d groups, %d cells, %.1f um2, %d at the ring node" \
    $group $cells $area [points_inside $points $ring_boxes]]
