# ==============================================================================
#  place.tcl                         Placement, scan stitching and repair
# ==============================================================================

source flow/common.tcl
source flow/scan.tcl
source flow/units.tcl
load_libraries {slow}
read_db [file join $BUILD_DIR floorplan.odb]
load_constraints

# ------------------------------------------------------------------------------
#  Tie cells
# ------------------------------------------------------------------------------
# Synthesis leaves one tie cell of each kind for the whole block, whose nets
# reach every unused SRAM pin (bit masks and BIST inputs, about 2,000 pins).
# A tie cell for each of those pins would fill the bank channels and spill
# into the lane band, so neighbouring macro pins of one value share a tie
# cell placed at their middle, up to the fanout limit, in place of the tie
# cell each load gets first.
proc tie_macro_pins {group_size group_span} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set dbu   [$block getDbUnitsPerMicron]
    set count 0
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    foreach inst $macros {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal]} continue
            foreach driver [$net getITerms] {
                set master [[$driver getInst] getMaster]
                if {[$driver isOutputSignal] && [$master getName] in {sg13g2_tielo sg13g2_tiehi}} {
                    set box [$iterm getBBox]
                    lappend pins [list [$master getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
                }
            }
        }
        foreach kind {sg13g2_tielo sg13g2_tiehi} {
            set group {}
            foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $kind]] {
                if {[llength $group] == $group_size || ([llength $group] && [lindex $pin 1] - [lindex $group 0 1] > $group_span * $dbu)} {
                    tie_group $kind $group [incr count]
                    set group {}
                }
                lappend group $pin
            }
            if {[llength $group]} { tie_group $kind $group [incr count] }
        }
    }
    puts "place: $count shared tie cells on macro pins"
}

proc tie_group {kind group index} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $kind]
    set port   [expr {$kind eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]
    set tie    [odb::dbInst_create $block $master macro_tie_$index]
    set net    [odb::dbNet_create $block macro_tie_net_$index]
    [$tie findITerm $port] connect $net
    set x 0
    set y 0
    foreach pin $group {
        set iterm [lindex $pin 3]
        set old   [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        if {[llength [$old getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$old getITerms] 0] getInst]
            odb::dbNet_destroy $old
        }
        incr x [lindex $pin 1]
        incr y [lindex $pin 2]
    }
    # The tie cell stands in the first row clear of the macro's halo, on the
    # pin side, and is held there through global placement: the placer
    # would otherwise push it out of the crowded channel, across the macros.
    global ROW_HEIGHT SITE_WIDTH MACRO_HALO_Y
    set dbu   [$block getDbUnitsPerMicron]
    set macro [[[lindex $group 0 3] getInst] getBBox]
    set x     [expr {$x / [llength $group]}]
    set y     [expr {$y / [llength $group]}]
    set core  [$block getCoreArea]
    set row   [expr {round($ROW_HEIGHT * $dbu)}]
    set site  [expr {round($SITE_WIDTH * $dbu)}]
    set halo  [expr {round($MACRO_HALO_Y * $dbu)}]
    if {$y - [$macro yMin] > [$macro yMax] - $y} {
        set y [expr {[$macro yMax] + $halo}]
        set y [expr {[$core yMin] + (($y - [$core yMin] + $row - 1) / $row) * $row}]
    } else {
        set y [expr {[$macro yMin] - $halo - $row}]
        set y [expr {[$core yMin] + (($y - [$core yMin]) / $row) * $row}]
    }
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
    $tie setLocation $x $y
    $tie setPlacementStatus FIRM
}

repair_tie_fanout -separation $TIE_SEPARATION sg13g2_tielo/L_LO
repair_tie_fanout -separation $TIE_SEPARATION sg13g2_tiehi/L_HI
tie_macro_pins $TIE_GROUP_SIZE $TIE_GROUP_SPAN

# ------------------------------------------------------------------------------
#  Global placement
# ------------------------------------------------------------------------------
# The placer closes a region that holds cells to every other cell, so the
# tie cells above and the cells of no unit region (the top level and the
# reset synchronizers) join the region that most of their neighbours are in
# first. After global placement the lane, spine and edge regions are taken
# out again: the clock tree, the repairs and the legalizer put their new
# cells in no region, and would find no free rows. The cells then move
# only locally, and the region check reads where they end. The placer's own
# timing repairs are left out for the same reason (their buffers belong to
# no region), and a setup repair below stands in for them.
proc join_unit_regions {} {
    set block [ord::get_db_block]
    set groups {}
    foreach name {lane_0 lane_1 core pose edge} {
        dict set groups $name [$block findGroup $name]
    }
    set units [cell_units]
    set left {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
        if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} continue
        set region [unit_region [dict get $units [$inst getName]]]
        if {$region ne ""} {
            [dict get $groups $region] addInst $inst
        } else {
            lappend left $inst
        }
    }
    set joined 0
    foreach inst $left {
        set count {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set group [[$other getInst] getGroup]
                if {$group ne "NULL" && [$group getName] in {lane_0 lane_1 core pose edge}} {
                    dict incr count [$group getName]
                }
            }
        }
        set best core
        set most 0
        dict for {name number} $count {
            if {$number > $most} { set best $name; set most $number }
        }
        [dict get $groups $best] addInst $inst
        incr joined
    }
    puts "place: $joined cells of no unit joined the region of their neighbours"
}

proc leave_unit_regions {} {
    set block [ord::get_db_block]
    foreach name {lane_0 lane_1 core pose edge} {
        set group [$block findGroup $name]
        foreach inst [$group getInsts] { $group removeInst $inst }
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy [$block findRegion $name]
    }
}

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
#  Gap between the point-buffer stacks
# ------------------------------------------------------------------------------
# The two lanes' point-buffer stacks leave a gap between them at the west
# edge that opens only east. Cells placed there reach their channel and the
# logic beyond the far macro round the stack's east end, which no layer
# below Metal5 crosses, and on full9 global routing detoured 234 nets of
# lane 0 there (transform path at -2.44 ns after routing). The gap gets a
# placement blockage.
set core  [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set gap_x1 [$core xMin]
set gap_y0 [$core yMin]
set gap_y1 [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match *u_points.* [$inst getName]]} continue
    set box [$inst getBBox]
    set gap_x1 [expr {max($gap_x1, [$box xMax])}]
    if {[$box yMax] <= $middle} { set gap_y0 [expr {max($gap_y0, [$box yMax])}] }
    if {[$box yMin] >= $middle} { set gap_y1 [expr {min($gap_y1, [$box yMin])}] }
}
if {$gap_x1 == [$core xMin] || $gap_y0 >= $gap_y1} { error "place: no gap found between the point-buffer stacks" }
odb::dbBlockage_create $block [$core xMin] $gap_y0 $gap_x1 $gap_y1
set dbu [$block getDbUnitsPerMicron]
puts [format "place: placement blockage over the point-buffer gap, %.2f x %.2f um" \
    [expr {double($gap_x1 - [$core xMin]) / $dbu}] [expr {double($gap_y1 - $gap_y0) / $dbu}]]

join_unit_regions
global_placement -timing_driven -density $PLACE_DENSITY -random_seed $PLACE_SEED -keep_resize_below_overflow 0
leave_unit_regions

# ------------------------------------------------------------------------------
#  Capture flops at the macro outputs
# ------------------------------------------------------------------------------
# A macro output may carry little load (64 fF on the SRAMs), and its data
# arrive late in the cycle. The placer draws each capture flop towards the
# logic that selects among the banks, and timing-driven placement put
# buffers between, which left up to eight buffers between a bank output and
# its flop. Where a macro output reaches one flop's D through buffers alone,
# the buffers are taken out, and the flop is moved beside its pin, in the
# first row clear of the halo on the pin side, before scan stitching and
# repair; the legalizer spreads the flops along the row and the next ones.
proc capture_chain {net} {
    # buffers and the flop behind a macro output, or nothing if it fans out
    set buffers {}
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} { return {} }
        set load [lindex $loads 0]
        set cell [$load getInst]
        set master [$cell getMaster]
        if {[$master isSequential] && ![$master isBlock] && [[$load getMTerm] getName] eq "D"} {
            return [list $cell $buffers]
        }
        if {![string match sg13g2_buf_* [$master getName]]} { return {} }
        lappend buffers [$cell getName]
        set net [[$cell findITerm X] getNet]
        if {$net eq "NULL"} { return {} }
    }
}
proc place_capture_flops {} {
    global ROW_HEIGHT SITE_WIDTH MACRO_HALO_Y
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set row   [expr {round($ROW_HEIGHT * $dbu)}]
    set site  [expr {round($SITE_WIDTH * $dbu)}]
    set halo  [expr {round($MACRO_HALO_Y * $dbu)}]
    set moves {}
    set buffers {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set macro [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} continue
            set chain [capture_chain $net]
            if {![llength $chain]} continue
            lassign $chain flop chain_buffers
            set buffers [concat $buffers $chain_buffers]
            set box [$iterm getBBox]
            set px [expr {([$box xMin] + [$box xMax]) / 2}]
            set py [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$py - [$macro yMin] > [$macro yMax] - $py} {
                set y [expr {[$macro yMax] + $halo}]
                set y [expr {[$core yMin] + (($y - [$core yMin] + $row - 1) / $row) * $row}]
            } else {
                set y [expr {[$macro yMin] - $halo - $row}]
                set y [expr {[$core yMin] + (($y - [$core yMin]) / $row) * $row}]
            }
            set x [expr {$px - [[$flop getMaster] getWidth] / 2}]
            set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
            lappend moves [list $flop $x $y]
        }
    }
    if {[llength $buffers]} {
        remove_buffers {*}$buffers
    }
    foreach move $moves {
        lassign $move flop x y
        $flop setLocation $x $y
    }
    puts "place: [llength $moves] capture flops moved beside their macro pins, [llength $buffers] buffers taken out before them"
}
place_capture_flops

# ------------------------------------------------------------------------------
#  Clock gates beside their registers
# ------------------------------------------------------------------------------
# The placer does not weigh clock nets, so each clock gate is moved to the
# middle of the cells that its clock reaches. A second pass moves the lanes'
# and the solver's gates again, after the gates behind them have moved.
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $CLOCK_GATE_CELL} { lappend gates $inst }
}
foreach pass {1 2} {
    foreach gate $gates {
        set net [[$gate findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set sum_x 0.0
        set sum_y 0.0
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set box [[$iterm getInst] getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr sinks
        }
        if {$sinks == 0} continue
        $gate setLocation [expr {round($sum_x / $sinks)}] [expr {round($sum_y / $sinks)}]
    }
}
puts "place: [llength $gates] clock gates moved beside their registers"

# ------------------------------------------------------------------------------
#  Setup repair
# ------------------------------------------------------------------------------
# In place of the placer's own repairs (above). It runs before the chains
# are stitched: after them it rebuilt the gates at the scan outputs and cut
# the chains to 3,668 of 12,558 flops (trials t15 to t26).
# The repair also mends hold, and with ideal clocks every SRAM input beside
# its register missed by the macro's hold time, which the clock advance built
# by the tree more than repays: on release 1.2 this put 386 hold buffers
# before SRAM inputs alone (77 on release 1.1). Hold therefore waits for the
# tree, and is left out of this session's timing.
set_false_path -hold -from [all_clocks] -to [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $SETUP_MARGIN

# ------------------------------------------------------------------------------
#  Scan chains
# ------------------------------------------------------------------------------
set chains [scan_stitch]
set report [open [file join $BUILD_DIR scan_chains.rpt] w]
puts $report [join $chains \n]
close $report

# ------------------------------------------------------------------------------
#  Repair and legalization
# ------------------------------------------------------------------------------
# The reset tree reaches every register. Timing-driven placement left it as
# long chains of buffers (up to 43 from the reset synchronizer to a register
# in the first routed layouts), so its buffers are taken out and the design
# repair below builds it again as a tree by fanout and wire length.
proc reset_tree_buffers {} {
    set block [ord::get_db_block]
    set found {}
    set queue {}
    foreach inst [$block getInsts] {
        set pin [$inst findITerm RESET_B]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { lappend queue [$pin getNet] }
    }
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
            dict set found [$driver getName] 1
            set input [[$driver findITerm A] getNet]
            if {$input ne "NULL"} { lappend queue $input }
        }
    }
    dict keys $found
}
set reset_buffers [reset_tree_buffers]
puts "place: [llength $reset_buffers] buffers taken out of the reset tree"
if {[llength $reset_buffers]} {
    remove_buffers {*}$reset_buffers
}

# The design repair alone built the reset tree again as strings of buffers,
# each taking a share of the loads and passing the rest on (40 stages and
# a recovery check at -0.98 ns on trial t45). Each reset net is therefore
# built as a tree by location first: its loads are split across the longer
# side, in whole groups, until a group holds at most RESET_TREE_FANOUT, a buffer
# goes at each group's centre, and the buffers are grouped the same way
# level by level. The design repair then only adds repeaters on the long
# upper nets.
proc split_by_location {items size} {
    if {[llength $items] <= $size} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set groups [expr {([llength $sorted] + $size - 1) / $size}]
    set half [expr {($groups / 2) * $size}]
    concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
           [split_by_location [lrange $sorted $half end] $size]
}

proc build_reset_tree {net} {
    global RESET_TREE_FANOUT RESET_TREE_BUFFERS
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
    }
    set level 0
    set count 0
    while {[llength $loads] > $RESET_TREE_FANOUT} {
        set cell [lindex $RESET_TREE_BUFFERS [expr {min($level, [llength $RESET_TREE_BUFFERS] - 1)}]]
        set next {}
        foreach group [split_by_location $loads $RESET_TREE_FANOUT] {
            set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / double([llength $group]))}]
            set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap item $group { lindex $item 0 }]] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name reset_tree -net_name reset_net]
            lappend next [list "[$buffer getName]/A" $x $y]
            incr count
        }
        set loads $next
        incr level
    }
    return [list $level $count]
}

set reset_loads {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { dict incr reset_loads [$pin getNet] }
}
dict for {net number} $reset_loads {
    if {$number <= $RESET_TREE_FANOUT} continue
    lassign [build_reset_tree $net] levels buffers
    puts "place: reset net [$net getName], $number loads, tree of $levels levels and $buffers buffers"
}

buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
# The shared tie cells are kept as they stand. Without that, the repairs
# behind the tree put some of them back as a tie cell of each pin beside
# the macro's far edge: on the first placement by regions, one drove
# 1,975 um of wire round a bank to its BIST pin at 0.394 ns of slew at the
# fast corner, where the SRAM allows 0.38.
# Other tie cells that drive a macro pin are kept too: the clock-tree
# stage's repair moved one from the pin side of a bank to the far side,
# about 900 um of wire round the macro away, and its BIST address pin reached
# 111% of its slew limit at the fast corner (trial t47).
foreach inst [$block getInsts] {
    set keep [string match macro_tie_* [$inst getName]]
    if {!$keep && [[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[[[$load getInst] getMaster] isBlock]} { set keep 1 }
            }
        }
    }
    if {$keep} {
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
    }
}

# The reset tree is kept as built here. At 7.14 ns the tree stage's setup
# repair took the recovery checks apart and strung them again through
# repeaters that ran 1.8 mm down the die and back (trial t80: 55 stages and
# -1.94 ns after routing, against 19 stages and 3.7 ns of delay here).
# Its buffers take at least RESET_TREE_LEAST_BUFFER first, because the
# design repair sizes some down to buf_1 on the estimate, and those lost
# 0.7 to 1.0 ns each on the routed wires once nothing could size them up
# again (trial t82).
if {$RESET_TREE_KEEP} {
    set kept 0
    set least [[ord::get_db] findMaster $RESET_TREE_LEAST_BUFFER]
    set strength [dict create sg13g2_buf_1 1 sg13g2_buf_2 2 sg13g2_buf_4 4 sg13g2_buf_8 8 sg13g2_buf_16 16]
    foreach name [reset_tree_buffers] {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {[dict exists $strength $master] && [dict get $strength $master] < [dict get $strength $RESET_TREE_LEAST_BUFFER]} {
            $inst swapMaster $least
        }
        $inst setDoNotTouch 1
        [[$inst findITerm A] getNet] setDoNotTouch 1
        [[$inst findITerm X] getNet] setDoNotTouch 1
        incr kept
    }
    puts "place: $kept reset tree buffers and their nets kept from later repairs"
}
adopt_region_cells
detailed_placement
improve_placement

# ------------------------------------------------------------------------------
#  Spare groups
# ------------------------------------------------------------------------------
# The groups come in after the placement's own improvement, so that only
# the cells beside a group move when it is legalized.
source flow/spares.tcl
detailed_placement
check_placement

# Spares stay where they were legalized, so that the tree and the routing
# see them as placed.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
set timing [file join $BUILD_DIR place_timing.rpt]
report_checks -path_delay max -group_path_count $REPORT_PATHS -fields {fanout capacitance slew} -digits 3 > $timing
report_checks -path_delay min -group_path_count 5 -digits 3 >> $timing
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area
hook_report_late_ends [file join $BUILD_DIR place_failing.tsv]

write_db  [file join $BUILD_DIR place.odb]
write_def [file join $BUILD_DIR place.def]
