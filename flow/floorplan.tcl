# ==============================================================================
#  floorplan.tcl                     Outline, macros, pins, scan swap, grid
# ==============================================================================

source flow/common.tcl
source flow/scan.tcl
source flow/units.tcl
load_libraries {slow}
read_verilog $NETLIST
link_design $DESIGN
load_constraints

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
#  Outline from the scan netlist
# ------------------------------------------------------------------------------
# Flops are counted at the area of their scan twins, since the swap below
# comes after the core is sized.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $SCAN_TWINS [$master getName]]} {
        set master [$db findMaster [dict get $SCAN_TWINS [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core_target [expr {$macro_area + $cell_area / $CORE_UTIL_SPEC}]
set rows  [expr {int(ceil(sqrt($core_target / $CORE_ASPECT) / $ROW_HEIGHT))}]
set sized_height [expr {$rows * $ROW_HEIGHT}]
set sites [expr {int(ceil($core_target / $sized_height / $SITE_WIDTH))}]
set sized_width  [expr {$sites * $SITE_WIDTH}]
puts [format "floorplan: the netlist sizes the core at %.2f x %.2f um" $sized_width $sized_height]

# The outline is frozen with the RTL: the core keeps the size that the frozen
# netlist gave at CORE_UTIL_SPEC and CORE_ASPECT (65.99% by the
# specification's definition, 3:2), and a later netlist only moves the
# utilization. With the margins the die is 2398.08 x 1598.94 um, 3,834,385 um2,
# within the frozen die area of 3,865,997 um2.
set core_width  2376.00
set core_height 1591.38
set core_area   [expr {$core_width * $core_height}]

# Margins sit on the site and row grids, so the core keeps its size.
set core_x0 $CORE_MARGIN_X
set core_y0 $CORE_MARGIN_Y
set die_width  [expr {$core_width + 2 * $CORE_MARGIN_X}]
set die_height [expr {$core_height + 2 * $CORE_MARGIN_Y}]

initialize_floorplan -site $SITE \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]

set util_spec   [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set util_macros [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
puts [format "floorplan: standard cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "floorplan: utilization %.1f %% (specification: cells over core less macros)" $util_spec]
puts [format "floorplan: utilization %.1f %% (with macros)" $util_macros]

# ------------------------------------------------------------------------------
#  Tracks
# ------------------------------------------------------------------------------
# Tracks on the cells' own grid (0.48 um across, 0.42 um up the rows).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $SITE_WIDTH -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------
# Lane 0 along the south edge, lane 1 its mirror image along the north edge.
# Grid banks sit at the east end as a 2x2 block whose rows face one shared
# channel. The point buffers stand at the west edge beside the lane's inner
# bank row, mirrored about their own channel. Banks 0 and 1 of a lane form its
# outer row, banks 0 and 2 its west column.
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

set banks  {}
set points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name  [$inst getName]
    if {![regexp {lane[^0-9]*([0-9]+)} $name -> lane]} {
        error "floorplan: macro $name belongs to no lane"
    }
    if {[regexp {^RM_IHPSG13_1P_256x64} [$master getName]] && [regexp {u_bank_([0-9]+)} $name -> bank]} {
        lappend banks [list $lane $bank $inst]
    } elseif {[regexp {^RM_IHPSG13_1P_512x32} [$master getName]] && [regexp {u_point_(low|high)} $name -> half]} {
        lappend points [list $lane $half $inst]
    } else {
        error "floorplan: macro $name ([$master getName]) has no place in the plan"
    }
}
if {[llength $banks] != 8 || [llength $points] != 4} {
    error "floorplan: expected 8 grid banks and 4 point-buffer macros, found [llength $banks] and [llength $points]"
}

set bank_master  [[lindex $banks 0 2] getMaster]
set point_master [[lindex $points 0 2] getMaster]
set bank_width   [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height  [expr {double([$bank_master getHeight]) / $dbu}]
set point_width  [expr {double([$point_master getWidth]) / $dbu}]
set point_height [expr {double([$point_master getHeight]) / $dbu}]

set east_column [snap_down [expr {$core_width - $BANK_EDGE_OFFSET - $bank_width}] $SITE_WIDTH]
set west_column [snap_down [expr {$east_column - $BANK_GAP - $bank_width}] $SITE_WIDTH]
if {$west_column < $point_width + 2 * $MACRO_HALO_X} {
    error "floorplan: the core is too narrow for the point buffers and the bank block"
}
set bank_inner  [snap_up [expr {$bank_height + $BANK_CHANNEL}] $ROW_HEIGHT]
set point_inner [snap_up [expr {$point_height + $POINT_CHANNEL}] $ROW_HEIGHT]

# south lane: outer row pins up (MX), inner row pins down (R0)
# north lane: mirrored
foreach entry $banks {
    lassign $entry lane bank inst
    set x [expr {$bank % 2 ? $east_column : $west_column}]
    set outer [expr {$bank < 2}]
    if {$lane == 0} {
        set y      [expr {$outer ? 0.0 : $bank_inner}]
        set orient [expr {$outer ? "MX" : "R0"}]
    } else {
        set y      [snap_down [expr {$outer ? $core_height - $bank_height : $core_height - $bank_inner - $bank_height}] $ROW_HEIGHT]
        set orient [expr {$outer ? "R0" : "MX"}]
    }
    place_macro -macro_name [$inst getName] -location [list [expr {$core_x0 + $x}] [expr {$core_y0 + $y}]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}
# The point buffers stand at the west edge between the levels of the lanes'
# inner bank rows, POINT_CLEARANCE beyond them. Routing from the bank
# channels and the lane logic to the south and north then crosses the inner
# bank rows along the whole width west of the bank block, not only in the
# gaps.
set point_base [snap_up [expr {$bank_inner + $bank_height + $POINT_CLEARANCE}] $ROW_HEIGHT]
set pairs_gap [expr {$core_height - 2 * ($point_base + $point_inner + $point_height)}]
if {$pairs_gap < 2 * $MACRO_HALO_Y} {
    error "floorplan: the core is too low for the point buffers between the bank rows"
}
foreach entry $points {
    lassign $entry lane half inst
    set outer [expr {$half eq "low"}]
    if {$lane == 0} {
        set y      [expr {$outer ? $point_base : $point_base + $point_inner}]
        set orient [expr {$outer ? "MX" : "R0"}]
    } else {
        set y      [snap_down [expr {$outer ? $core_height - $point_base - $point_height : $core_height - $point_base - $point_inner - $point_height}] $ROW_HEIGHT]
        set orient [expr {$outer ? "R0" : "MX"}]
    }
    place_macro -macro_name [$inst getName] -location [list $core_x0 [expr {$core_y0 + $y}]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
#  Rows
# ------------------------------------------------------------------------------
# Rows stop MACRO_HALO_X short of the macros' sides. The bank gap, at six
# times that, keeps rows in its middle for the buffers of the nets that leave
# the channel through it.
cut_rows -halo_width_x $MACRO_HALO_X -halo_width_y $MACRO_HALO_Y

set bank_block_x0 [expr {$core_x0 + $west_column}]
set bank_block_x1 [expr {$core_x0 + $east_column + $bank_width}]
set point_x1      [expr {$core_x0 + $point_width}]
set south_bank_channel  [list [expr {$core_y0 + $bank_height}] [expr {$core_y0 + $bank_inner}]]
set north_bank_channel  [list [expr {$core_y0 + $core_height - $bank_inner}] [expr {$core_y0 + $core_height - $bank_height}]]
set south_point_channel [list [expr {$core_y0 + $point_base + $point_height}] [expr {$core_y0 + $point_base + $point_inner}]]
set north_point_channel [list [expr {$core_y0 + $core_height - $point_base - $point_inner}] [expr {$core_y0 + $core_height - $point_base - $point_height}]]

# ------------------------------------------------------------------------------
#  Channel regions
# ------------------------------------------------------------------------------
# Each channel holds the logic at its macros' pins: the registers that the
# pins read or load directly (capture flops, address, enable and write data
# registers) and, in a bank channel, the bank select registers with the
# multiplexers that feed them. Only the selected word then leaves the
# channel, whose mouths and gap are its only way out. The regions keep these
# cells in and let others share the room, because the tie cells of the
# macros' unused pins and the hold cells of their inputs come later and
# belong there too.
proc pin_registers {macros} {
    set found {}
    foreach inst $macros {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[[$iterm getMTerm] getName] eq "A_CLK"} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {[[$cell getMaster] isBlock] || ![[$cell getMaster] isSequential]} continue
                set other_pin [[$other getMTerm] getName]
                if {([$iterm isOutputSignal] && $other_pin eq "D") || ([$iterm isInputSignal] && $other_pin in {Q Q_N})} {
                    dict set found [$cell getName] $cell
                }
            }
        }
    }
    dict values $found
}

# Logic cells within six levels of the start cells, following outputs to
# inputs (forward) or inputs to drivers (backward). Sequential cells stop it.
proc logic_cone {starts direction} {
    set cone {}
    set frontier {}
    foreach inst $starts {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} continue
            set pin [[$iterm getMTerm] getName]
            if {($direction eq "forward" && $pin in {Q Q_N}) || ($direction eq "backward" && $pin eq "D")} {
                lappend frontier [$iterm getNet]
            }
        }
    }
    for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set cell [$iterm getInst]
                set master [$cell getMaster]
                if {[$master isBlock] || [$master isSequential] || [dict exists $cone [$cell getName]]} continue
                dict set cone [$cell getName] $cell
                foreach other [$cell getITerms] {
                    if {[$other getNet] eq "NULL"} continue
                    if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} { lappend next [$other getNet] }
                }
            }
        }
        set frontier $next
    }
    return $cone
}

# Registers that the capture flops of two or more banks reach through logic,
# and the logic between.
proc select_logic {macros captures} {
    set bank_of {}
    foreach inst $macros {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach other [[$iterm getNet] getITerms] {
                if {[[$other getMTerm] getName] eq "D"} { dict set bank_of [[$other getInst] getName] [$inst getName] }
            }
        }
    }
    set reached {}
    foreach capture $captures {
        if {![dict exists $bank_of [$capture getName]]} continue
        set bank [dict get $bank_of [$capture getName]]
        foreach cell [dict values [logic_cone [list $capture] forward]] {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    set flop [$load getInst]
                    if {[[$flop getMaster] isSequential] && ![[$flop getMaster] isBlock] && [[$load getMTerm] getName] eq "D"} {
                        dict set reached [$flop getName] $bank 1
                    }
                }
            }
        }
    }
    set block [ord::get_db_block]
    set selects {}
    dict for {name banks} $reached {
        if {[dict size $banks] >= 2} { lappend selects [$block findInst $name] }
    }
    set forward  [logic_cone $captures forward]
    set backward [logic_cone $selects backward]
    set between {}
    dict for {name cell} $forward {
        if {[dict exists $backward $name]} { lappend between $cell }
    }
    concat $selects $between
}

proc region_boxes {name boxes members} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
    puts "floorplan: [llength $members] cells kept in $name"
}
proc channel_region {name box members} { region_boxes $name [list $box] $members }

foreach lane {0 1} side {south north} {
    set lane_banks  [lmap entry $banks  {expr {[lindex $entry 0] == $lane ? [lindex $entry 2] : [continue]}}]
    set lane_points [lmap entry $points {expr {[lindex $entry 0] == $lane ? [lindex $entry 2] : [continue]}}]
    set bank_span  [set ${side}_bank_channel]
    set point_span [set ${side}_point_channel]
    set captures [pin_registers $lane_banks]
    set members  [concat $captures [select_logic $lane_banks $captures]]
    channel_region bank_channel_$lane  [list $bank_block_x0 [lindex $bank_span 0] $bank_block_x1 [lindex $bank_span 1]] $members
    channel_region point_channel_$lane [list $core_x0 [lindex $point_span 0] $point_x1 [lindex $point_span 1]] [pin_registers $lane_points]
}

# ------------------------------------------------------------------------------
#  Lane, spine and edge regions
# ------------------------------------------------------------------------------
# Each lane's logic is held in its own half, the histogram, iteration
# control and solver on the spine between the lanes, the pose output at the
# spine's east end, and the loaders, ring node and crossings at the
# north-west corner by their pins (flow/units.tcl). Cells already in a
# channel region stay there. A lane's model-load registers stay in its
# region too: lane 0's stand at its region's edge nearest the model loader.
set plan  [plan_regions]
set units [cell_units]
set members {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
    set region [unit_region [dict get $units [$inst getName]]]
    if {$region ne ""} { dict lappend members $region $inst }
}
# The placer gives each region its own boxes, so a lane region leaves out
# the channel regions inside it.
proc cut_boxes {boxes cut} {
    lassign $cut cx0 cy0 cx1 cy1
    set pieces {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$cx1 <= $x0 || $cx0 >= $x1 || $cy1 <= $y0 || $cy0 >= $y1} {
            lappend pieces $box
            continue
        }
        if {$cy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $cy0] }
        if {$cy1 < $y1} { lappend pieces [list $x0 $cy1 $x1 $y1] }
        set low  [expr {max($y0, $cy0)}]
        set high [expr {min($y1, $cy1)}]
        if {$cx0 > $x0} { lappend pieces [list $x0 $low $cx0 $high] }
        if {$cx1 < $x1} { lappend pieces [list $cx1 $low $x1 $high] }
    }
    return $pieces
}
set channels {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend channels [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    }
}
foreach region {lane_0 lane_1 core pose edge} {
    set boxes [dict get $plan $region]
    foreach channel $channels { set boxes [cut_boxes $boxes $channel] }
    set area 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set cells 0.0
    foreach inst [dict get $members $region] {
        set master [$inst getMaster]
        set cells [expr {$cells + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    region_boxes $region $boxes [dict get $members $region]
    puts [format "floorplan: %s holds %.0f um2 of cells in %.0f um2" $region $cells $area]
}

# ------------------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------------------
# Each interface takes the longest stretch of its edge that no macro within
# PIN_MACRO_REACH of the edge lines.
proc free_stretch {edge} {
    global PIN_MACRO_MARGIN PIN_CORNER_MARGIN PIN_MACRO_REACH
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set die_x1 [expr {double([$die xMax]) / $dbu}]
    set die_y1 [expr {double([$die yMax]) / $dbu}]
    set reach  $PIN_MACRO_REACH
    set length [expr {$edge in {top bottom} ? $die_x1 : $die_y1}]
    set taken {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lassign [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($v) / $dbu}}] x0 y0 x1 y1
        switch $edge {
            top    { set near [expr {$die_y1 - $y1 < $reach}]; set span [list $x0 $x1] }
            bottom { set near [expr {$y0 < $reach}];           set span [list $x0 $x1] }
            left   { set near [expr {$x0 < $reach}];           set span [list $y0 $y1] }
            right  { set near [expr {$die_x1 - $x1 < $reach}]; set span [list $y0 $y1] }
        }
        if {$near} {
            lappend taken [list [expr {[lindex $span 0] - $PIN_MACRO_MARGIN}] [expr {[lindex $span 1] + $PIN_MACRO_MARGIN}]]
        }
    }
    set best {}
    set start $PIN_CORNER_MARGIN
    foreach span [concat [lsort -real -index 0 $taken] [list [list [expr {$length - $PIN_CORNER_MARGIN}] $length]]] {
        lassign $span from to
        if {$from - $start > [expr {$best eq "" ? 0 : [lindex $best 1] - [lindex $best 0]}]} {
            set best [list $start $from]
        }
        if {$to > $start} { set start $to }
    }
    if {$best eq ""} { error "floorplan: no free stretch on the $edge edge" }
    return [format "%s:%.2f-%.2f" $edge {*}$best]
}

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_name $port] }
    return $names
}

set pin_groups [dict create \
    left   {pts_*} \
    right  {pose_*} \
    top    {mdl_* ring_*} \
    bottom {clk rst_n test_mode scan_en scan_in* scan_out*}]
dict for {edge patterns} $pin_groups {
    set region [free_stretch $edge]
    puts "floorplan: [llength [port_names $patterns]] pins on $region"
    set_io_pin_constraint -pin_names [port_names $patterns] -region $region
}
place_pins -hor_layers $PIN_LAYERS_HOR -ver_layers $PIN_LAYERS_VER -min_distance 2 -min_distance_in_tracks

# ------------------------------------------------------------------------------
#  Scan flops and power grid
# ------------------------------------------------------------------------------
scan_swap
source flow/pdn.tcl
source flow/power_sources.tcl

# ------------------------------------------------------------------------------
#  Results
# ------------------------------------------------------------------------------
set report [open [file join $BUILD_DIR floorplan.rpt] w]
puts $report [format "core_width_um        %.2f" $core_width]
puts $report [format "core_height_um       %.2f" $core_height]
puts $report [format "cell_area_um2        %.1f" $cell_area]
puts $report [format "macro_area_um2       %.1f" $macro_area]
puts $report [format "util_spec_pct        %.2f" $util_spec]
puts $report [format "util_with_macros_pct %.2f" $util_macros]
close $report

write_db  [file join $BUILD_DIR floorplan.odb]
write_def [file join $BUILD_DIR floorplan.def]
