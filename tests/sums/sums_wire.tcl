# ==============================================================================
#  sums_wire.tcl                     Lane sums placement, wire and activity
# ==============================================================================

source flow/settings.tcl
source $MACRO_LIST
source flow/units.tcl

# ------------------------------------------------------------------------------
#  Inputs
# ------------------------------------------------------------------------------
proc stop {message} {
    puts stderr "sums_wire: FAIL $message"
    exit 1
}

proc input {name} {
    expr {[info exists ::env($name)] ? [string trim $::env($name)] : ""}
}

set db_file       [input SUMS_DB]
set report_file   [input SUMS_REPORT]
set table_file    [input SUMS_TABLE]
set activity_file [input SUMS_ACTIVITY]
set power_file    [input SUMS_POWER]
if {$db_file eq ""} { set db_file [file join $BUILD_DIR finish.odb] }
foreach file [list $db_file $activity_file $power_file] {
    if {$file ne "" && (![file isfile $file] || ![file readable $file])} { stop "cannot read $file" }
}

# A net of a class whose driver has no line in the activity file is left
# out of the toggle figures. Below this share the file is taken to belong to
# another netlist.
set MIN_MATCHED 0.9

read_lef $TECH_LEF
read_lef $STDCELL_LEF
foreach lef $MACRO_LEF { read_lef $lef }
read_liberty $STDCELL_LIB(slow)
foreach lib $MACRO_LIB_SLOW { read_liberty $lib }
if {[catch { read_db $db_file } message]} { stop "cannot read $db_file: $message" }
source $SET_RC

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set LANES {0 1}

proc um {value} { expr {double($value) / $::dbu} }
proc plain {name} { string map {\\ {}} $name }
proc mm {value} { format %.2f [expr {$value / 1000.0}] }

# ------------------------------------------------------------------------------
#  Units and placement
# ------------------------------------------------------------------------------
set units [cell_units]
set SKIP_MASTERS {sg13g2_fill_* sg13g2_decap_* *tap* sg13g2_antenna*}

proc skipped {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    foreach pattern $::SKIP_MASTERS {
        if {[string match $pattern [$master getName]]} { return 1 }
    }
    return 0
}

proc in_unit {unit scope} {
    expr {$unit eq $scope || [string first "$scope." $unit] == 0}
}

proc sums_scope {lane} { return "gen_lane\[$lane\].u_lane.u_sums" }

set GROUP_PARTS {
    sums               u_sums
    residual           u_residual
    transform          u_transform
    coordinate_delay   u_coordinate_delay
    direction_delay    u_direction_delay
    offset_delay       u_offset_delay
    lookup_delay       u_lookup_delay
    grid               u_grid
}

proc group_of {unit} {
    if {[in_unit $unit u_solver]} { return solver }
    if {![regexp {^gen_lane\[(\d+)\]\.u_lane\.(\w+)} $unit -> lane part]} { return "" }
    foreach {label name} $::GROUP_PARTS {
        if {$part eq $name} { return "lane $lane $label" }
    }
    return ""
}

set unplaced 0
set lane_cells 0
foreach inst [$block getInsts] {
    if {[skipped $inst]} continue
    set unit [dict get $units [$inst getName]]
    if {[regexp {^gen_lane\[\d+\]\.u_lane} $unit]} { incr lane_cells }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set group [group_of $unit]
    if {$group eq ""} continue
    set box [$inst getBBox]
    lappend cell_x($group) [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend cell_y($group) [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend cell_box($group) [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {![info exists cell_area($group)]} { set cell_area($group) 0.0 }
    set cell_area($group) [expr {$cell_area($group) + [um [$box dx]] * [um [$box dy]]}]
}
if {!$lane_cells} { stop "$db_file holds no cells of the lane units (gen_lane\[k\].u_lane)" }
if {$unplaced} { stop "$db_file has $unplaced standard cells that are not placed" }
foreach lane $LANES {
    if {![info exists "cell_x(lane $lane sums)"]} { stop "$db_file holds no cells of [sums_scope $lane]" }
}

# ------------------------------------------------------------------------------
#  Spread of each group
# ------------------------------------------------------------------------------
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc deviation {values} {
    set centre [mean $values]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + ($value - $centre) ** 2}] }
    expr {sqrt($sum / [llength $values])}
}

proc percentile {sorted fraction} {
    lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]
}

# The 90% box runs from the 5th to the 95th percentile on each axis, and the
# share of cells that it holds is printed beside it.
proc spread {group} {
    set xs $::cell_x($group)
    set ys $::cell_y($group)
    set x0 [tcl::mathfunc::min {*}[lmap box $::cell_box($group) { lindex $box 0 }]]
    set y0 [tcl::mathfunc::min {*}[lmap box $::cell_box($group) { lindex $box 1 }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $::cell_box($group) { lindex $box 2 }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $::cell_box($group) { lindex $box 3 }]]
    set sorted_x [lsort -real $xs]
    set sorted_y [lsort -real $ys]
    set inner [list [percentile $sorted_x 0.05] [percentile $sorted_y 0.05] \
                    [percentile $sorted_x 0.95] [percentile $sorted_y 0.95]]
    lassign $inner ix0 iy0 ix1 iy1
    set held 0
    foreach x $xs y $ys {
        if {$x >= $ix0 && $x <= $ix1 && $y >= $iy0 && $y <= $iy1} { incr held }
    }
    dict create cells [llength $xs] area $::cell_area($group) box [list $x0 $y0 $x1 $y1] \
        centre [list [mean $xs] [mean $ys]] sigma [list [deviation $xs] [deviation $ys]] \
        inner $inner held [expr {100.0 * $held / [llength $xs]}]
}

# ------------------------------------------------------------------------------
#  Repeater trees
# ------------------------------------------------------------------------------
# Buffers, inverters and delay cells are see-through: a net and the nets
# behind its repeaters form one tree, judged by its root driver and its
# leaves. The placement adds repeaters that the later stages move, resize
# and add to, so that only whole trees compare between stages.
proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv|dlygate\w*|dlyhold\w*)_\d+$} [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

# Driver of a net: {pin INST MTERM}, {port NAME} or {}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin [$iterm getInst] [[$iterm getMTerm] getName]] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    return {}
}

set signal_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    lappend signal_nets $net
}

set trees {}
set reached {}
foreach net $signal_nets {
    set driver [driver_of $net]
    if {[lindex $driver 0] eq "pin" && [is_repeater [lindex $driver 1]] && [input_net [lindex $driver 1]] ne "NULL"} continue

    set members {}
    set repeaters {}
    set leaves {}
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $reached $current]} continue
        dict set reached $current 1
        lappend members $current
        if {[$current getSigType] eq "CLOCK"} { set clock 1 }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
                lappend repeaters $inst
                lappend pending [output_net $inst]
                continue
            }
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] eq "CLOCK"} { set clock 1 }
            lappend leaves [list pin $inst [$mterm getName]]
        }
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend leaves [list port [$bterm getName]] }
        }
    }
    if {[lindex $driver 0] eq "pin" && [string match sg13g2_tie* [[[lindex $driver 1] getMaster] getName]]} {
        set clock 0
    }
    dict set trees $net [dict create driver $driver members $members repeaters $repeaters leaves $leaves clock $clock]
}
set orphans [expr {[llength $signal_nets] - [dict size $reached]}]

# ------------------------------------------------------------------------------
#  Wire of each net
# ------------------------------------------------------------------------------
# The Steiner estimate is the placement estimate's wire capacitance over the
# signal wire capacitance per metre, which setRC.tcl gives as one value.
estimate_parasitics -placement
set scene        [sta::cmd_scene]
set farad_per_um [expr {[rsz::wire_signal_capacitance $scene] * 1e-6}]
if {$farad_per_um <= 0} { stop "no signal wire capacitance for the Steiner estimate" }

proc half_perimeter {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} { return 0.0 }
    um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc steiner {net} {
    set sta_net [sta::db_net_to_sta $net]
    if {$sta_net eq "NULL" || $sta_net eq ""} { return 0.0 }
    expr {[$sta_net wire_capacitance $::scene max] / $::farad_per_um}
}

# Centre-line length of the routed paths, as the DEF gives it
set decoder [odb::dbWireDecoder]
proc routed {net} {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire isGlobalWire]} { return -1 }
    set length 0
    set last {}
    $::decoder begin $wire
    while {[set opcode [$::decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [$::decoder getPoint]
            if {$last ne ""} {
                incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                                   $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last {}
        }
    }
    um $length
}

set routed_nets 0
foreach net $signal_nets {
    if {[$net getWire] ne "NULL" && ![[$net getWire] isGlobalWire]} { incr routed_nets }
}
set is_routed [expr {$routed_nets > 0}]

# ------------------------------------------------------------------------------
#  Activity and instance power
# ------------------------------------------------------------------------------
# Lines are set "::so::activity(PIN)" {TOGGLES_PER_S DUTY}, with the pin as
# INSTANCE.PIN or a port name. Any other line that sets an activity stops
# the run. The file ends with the loop that applies the values, which is
# not read.
set activity {}
set activity_lines 0
if {$activity_file ne ""} {
    set channel [open $activity_file]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {![string match {*::so::activity(*} $line] || [string match "foreach *" $line] \
                || [string match {*info exists*} $line]} continue
        if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name toggles duty] \
                || ![string is double -strict $toggles] || ![string is double -strict $duty]} {
            close $channel
            stop "$activity_file line $number: cannot read \"$line\""
        }
        dict set activity [plain $name] $toggles
        incr activity_lines
    }
    close $channel
    if {!$activity_lines} { stop "$activity_file sets no activity" }
}

set power_columns {instance cell internal_w switching_w leakage_w total_w}
set power {}
if {$power_file ne ""} {
    set channel [open $power_file]
    gets $channel header
    if {[split $header \t] ne $power_columns} { stop "$power_file: columns are not $power_columns" }
    set number 1
    while {[gets $channel line] >= 0} {
        incr number
        if {$line eq ""} continue
        set fields [split $line \t]
        lassign $fields name cell internal switching leakage total
        if {[llength $fields] != 6 || ![string is double -strict $internal] || ![string is double -strict $switching] \
                || ![string is double -strict $leakage] || ![string is double -strict $total]} {
            close $channel
            stop "$power_file line $number: cannot read \"$line\""
        }
        dict set power [plain $name] [list $internal $switching $leakage $total]
    }
    close $channel
    if {![dict size $power]} { stop "$power_file holds no instances" }
}

proc toggle_rate {driver} {
    lassign $driver kind object pin
    set key [expr {$kind eq "port" ? [plain $object] : "[plain [$object getName]].$pin"}]
    expr {[dict exists $::activity $key] ? [dict get $::activity $key] : ""}
}

# ------------------------------------------------------------------------------
#  Classes of net
# ------------------------------------------------------------------------------
# into    root driver outside the lane's sums, a leaf inside
# inside  root driver and every leaf inside
# out     root driver inside, a leaf outside
# A tree driven outside with data loads in the sums but more loads outside
# (reset, scan enable) is shared and kept out of the classes, because its
# wire serves the whole block.
proc where {object} {
    lassign $object kind item pin
    if {$kind eq "port"} { return port }
    dict get $::units [$item getName]
}

proc place_name {object} {
    lassign $object kind item pin
    if {$kind eq ""} { return "no driver" }
    if {$kind eq "port"} { return port }
    set unit [dict get $::units [$item getName]]
    if {[regexp {^gen_lane\[(\d+)\]\.u_lane(?:\.(\w+))?} $unit -> lane part]} {
        return "lane $lane [expr {$part eq "" ? "control" : $part}]"
    }
    lindex [split $unit .] 0
}

# Scan data inputs are counted apart, because the chains are stitched by
# location and follow the placement.
proc scan_leaf {leaf} { expr {[lindex $leaf 0] eq "pin" && [lindex $leaf 2] eq "SCD"} }

set CLASSES {into inside out}
foreach lane $LANES {
    set scope [sums_scope $lane]
    foreach class $CLASSES { set class_trees($lane,$class) {} }
    set clock_trees($lane) 0
    set shared($lane) {}
    set destinations($lane) {}
    set sources($lane) {}
    dict for {root tree} $trees {
        set driver [dict get $tree driver]
        set driven [expr {[llength $driver] && [in_unit [where $driver] $scope]}]
        set inner 0
        set inner_data 0
        set outer 0
        set outer_data {}
        foreach leaf [dict get $tree leaves] {
            if {[in_unit [where $leaf] $scope]} {
                incr inner
                if {![scan_leaf $leaf]} { incr inner_data }
            } else {
                incr outer
                if {![scan_leaf $leaf]} { dict set outer_data [place_name $leaf] 1 }
            }
        }
        if {!$driven && !$inner} continue
        if {[dict get $tree clock]} {
            incr clock_trees($lane)
            continue
        }
        if {!$driven && $inner_data && $outer > $inner} {
            lappend shared($lane) [list $root $inner $outer]
            continue
        }
        if {!$driven} {
            set class into
            set source [expr {$inner_data ? [place_name $driver] : "scan chain"}]
            dict lappend sources($lane) $source $root
        } elseif {!$outer} {
            set class inside
        } else {
            set class out
            set destination [expr {[dict size $outer_data] ? [join [lsort [dict keys $outer_data]] " + "] : "scan chain"}]
            dict lappend destinations($lane) $destination $root
        }
        lappend class_trees($lane,$class) $root
    }
    foreach class $CLASSES {
        if {![llength $class_trees($lane,$class)]} { stop "lane $lane has no nets of class $class" }
    }
}

# Figures of a list of trees: nets, wire by each measure, toggles and the
# power of their drivers and repeaters
proc figures {roots} {
    set result [dict create trees [llength $roots] nets 0 hpwl 0.0 steiner 0.0 routed 0.0 unrouted 0 \
        matched 0 toggle_sum 0.0 weighted_sum 0.0 weight 0.0 drivers 0 internal 0.0 switching 0.0 priced 0]
    set cells {}
    foreach root $roots {
        set tree [dict get $::trees $root]
        set hpwl 0.0
        set estimate 0.0
        set length 0.0
        foreach net [dict get $tree members] {
            dict incr result nets
            set hpwl     [expr {$hpwl + [half_perimeter $net]}]
            set estimate [expr {$estimate + [steiner $net]}]
            if {$::is_routed} {
                set piece [routed $net]
                if {$piece < 0} {
                    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { dict incr result unrouted }
                } else {
                    set length [expr {$length + $piece}]
                }
            }
        }
        dict set result hpwl    [expr {[dict get $result hpwl] + $hpwl}]
        dict set result steiner [expr {[dict get $result steiner] + $estimate}]
        dict set result routed  [expr {[dict get $result routed] + $length}]

        set driver [dict get $tree driver]
        set rate [expr {[llength $driver] ? [toggle_rate $driver] : ""}]
        if {$rate ne ""} {
            set wire [expr {$::is_routed ? $length : $estimate}]
            dict incr result matched
            dict set result toggle_sum   [expr {[dict get $result toggle_sum] + $rate}]
            dict set result weighted_sum [expr {[dict get $result weighted_sum] + $rate * $wire}]
            dict set result weight       [expr {[dict get $result weight] + $wire}]
        }
        if {[lindex $driver 0] eq "pin"} { dict set cells [lindex $driver 1] 1 }
        foreach repeater [dict get $tree repeaters] { dict set cells $repeater 1 }
    }
    foreach inst [dict keys $cells] {
        dict incr result drivers
        set name [plain [$inst getName]]
        if {![dict exists $::power $name]} continue
        lassign [dict get $::power $name] internal switching
        dict incr result priced
        dict set result internal  [expr {[dict get $result internal] + $internal}]
        dict set result switching [expr {[dict get $result switching] + $switching}]
    }
    return $result
}

foreach lane $LANES {
    foreach class $CLASSES {
        set class_figures($lane,$class) [figures $class_trees($lane,$class)]
        if {$activity_file ne ""} {
            set share [expr {double([dict get $class_figures($lane,$class) matched]) / [dict get $class_figures($lane,$class) trees]}]
            if {$share < $MIN_MATCHED} {
                stop [format "lane %s %s: %.1f%% of the nets found in %s, under %.0f%%" \
                    $lane $class [expr {100 * $share}] $activity_file [expr {100 * $MIN_MATCHED}]]
            }
        }
    }
}

# Power of the sums' own cells
foreach lane $LANES {
    set sums_power($lane) {0 0.0 0.0 0.0 0.0}
}
set unpriced {}
if {$power_file ne ""} {
    foreach inst [$block getInsts] {
        set unit [dict get $units [$inst getName]]
        if {![regexp {^gen_lane\[(\d+)\]\.u_lane\.u_sums(\.|$)} $unit -> lane]} continue
        set name [plain [$inst getName]]
        if {![dict exists $power $name]} {
            dict incr unpriced $lane
            continue
        }
        set sums_power($lane) [lmap sum $sums_power($lane) value [concat 1 [dict get $power $name]] { expr {$sum + $value} }]
    }
}

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------
set lines {}
proc say {{text ""}} { lappend ::lines $text }

proc title {text} {
    say
    say [string repeat = 78]
    say "  $text"
    say [string repeat = 78]
}

# Columns are right-aligned but for the first.
proc table {columns rows} {
    set widths [lmap column $columns { string length $column }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set formats [lmap width $widths { format "%%%ds" $width }]
    lset formats 0 "%-[lindex $widths 0]s"
    set rule [lmap width $widths { string repeat - $width }]
    foreach row [linsert $rows 0 $columns $rule] {
        say [string trimright [join [lmap form $formats cell $row { format $form $cell }] "  "]]
    }
}

proc rounded {values {digits 1}} { lmap value $values { format %.${digits}f $value } }

title "Lane sums: placement, wire and activity"
say "Database      $db_file"
say "Routed        [expr {$is_routed ? "yes, $routed_nets signal nets with wires" : "no, placement estimates only"}]"
say "Activity      [expr {$activity_file eq "" ? "not given" : "$activity_file ($activity_lines pins and ports)"}]"
say "Power table   [expr {$power_file eq "" ? "not given" : $power_file}]"

# ------------------------------------------------------------------------------
#  1. Cell spread
# ------------------------------------------------------------------------------
title "1. Cell spread"
say "Cell centres in um, by unit (flow/units.tcl). The 90% box spans the 5th to the 95th"
say "percentile on each axis, and held_% is the share of cells inside it."
say
set rows {}
set group_names {}
foreach lane $LANES {
    foreach {label name} $GROUP_PARTS { lappend group_names "lane $lane $label" }
}
lappend group_names solver
foreach group $group_names {
    if {![info exists cell_x($group)]} {
        lappend rows [concat [list $group 0] [lrepeat 14 -]]
        continue
    }
    set spread [spread $group]
    lappend rows [list $group [dict get $spread cells] [format %.0f [dict get $spread area]] \
        {*}[rounded [dict get $spread centre]] {*}[rounded [dict get $spread sigma]] \
        {*}[rounded [dict get $spread box]] {*}[rounded [dict get $spread inner]] [format %.1f [dict get $spread held]]]
}
table {group cells area_um2 centre_x centre_y sigma_x sigma_y box_x0 box_y0 box_x1 box_y1 \
       p90_x0 p90_y0 p90_x1 p90_y1 held_%} $rows

# ------------------------------------------------------------------------------
#  2. Wire by class
# ------------------------------------------------------------------------------
title "2. Wire by class"
say "A net here is a repeater tree: a net with the nets behind its buffers, inverters and"
say "delay cells. into: driven outside u_sums with a load inside. inside: driver and every"
say "load inside. out: driven inside with a load outside. Clock trees are left out."
say "Wire in mm: half-perimeter and Steiner estimate from the placement, and the routed"
say "centre-line length where the database is routed."
if {$orphans} { say "$orphans nets lie in loops of repeaters and belong to no tree." }
say
set rows {}
foreach lane $LANES {
    foreach class $CLASSES {
        set figure $class_figures($lane,$class)
        set length [expr {$is_routed ? [mm [dict get $figure routed]] : "-"}]
        set ratio  [expr {$is_routed && [dict get $figure steiner] > 0 ? [format %.3f [expr {[dict get $figure routed] / [dict get $figure steiner]}]] : "-"}]
        lappend rows [list "lane $lane $class" [dict get $figure trees] [dict get $figure nets] \
            [mm [dict get $figure hpwl]] [mm [dict get $figure steiner]] $length $ratio]
    }
    lappend rows [list "lane $lane clock" $clock_trees($lane) - - - - -]
}
table {class trees nets hpwl_mm steiner_mm routed_mm routed/steiner} $rows
foreach lane $LANES {
    foreach class $CLASSES {
        set unrouted [dict get $class_figures($lane,$class) unrouted]
        if {$unrouted} { say "Lane $lane $class: $unrouted nets with two or more pins have no routed wires." }
    }
}

say
say "Nets into the sums by source, and out of them by destination."
say
set rows {}
foreach lane $LANES {
    foreach {direction table_name} {into sources out destinations} {
        set entries [set ${table_name}($lane)]
        foreach place [lsort [dict keys $entries]] {
            set figure [figures [dict get $entries $place]]
            set length [expr {$is_routed ? [dict get $figure routed] : [dict get $figure steiner]}]
            lappend rows [list "lane $lane $direction" $place [dict get $figure trees] [mm $length]]
        }
    }
}
table [list class place nets [expr {$is_routed ? "routed_mm" : "steiner_mm"}]] $rows

say
say "Nets out of the sums to units other than the solver, scan links aside, by bus."
say
set rows {}
foreach lane $LANES {
    dict for {place roots} $destinations($lane) {
        if {$place in {u_solver {scan chain}}} continue
        set buses {}
        foreach root $roots { dict incr buses [regsub {\[\d+\]$} [plain [$root getName]] {}] }
        dict for {bus bits} $buses { lappend rows [list "lane $lane" $bus $bits $place] }
    }
}
if {[llength $rows]} {
    table {lane bus bits destination} $rows
} else {
    say "None."
}

say
say "Shared trees driven outside the sums, left out of the classes."
say
set rows {}
foreach lane $LANES {
    foreach entry $shared($lane) {
        lassign $entry root inner outer
        set figure [figures [list $root]]
        set length [expr {$is_routed ? [dict get $figure routed] : [dict get $figure steiner]}]
        lappend rows [list "lane $lane" [plain [$root getName]] [place_name [dict get $trees $root driver]] $inner $outer [mm $length]]
    }
}
if {[llength $rows]} {
    table [list lane net source loads_inside loads_outside [expr {$is_routed ? "routed_mm" : "steiner_mm"}]] $rows
} else {
    say "None."
}

# ------------------------------------------------------------------------------
#  3. Toggle rate and power
# ------------------------------------------------------------------------------
title "3. Toggle rate and power"
if {$activity_file eq ""} {
    say "No activity file given."
} else {
    say "Toggle rate of each tree's root driver in MHz (toggles per us), from the activity"
    say "file's pin lines. The weight is the [expr {$is_routed ? "routed" : "Steiner"}] wire of the tree."
    say
    set rows {}
    foreach lane $LANES {
        foreach class $CLASSES {
            set figure $class_figures($lane,$class)
            set matched [dict get $figure matched]
            set mean     [expr {$matched ? [dict get $figure toggle_sum] / $matched / 1e6 : 0.0}]
            set weighted [expr {[dict get $figure weight] > 0 ? [dict get $figure weighted_sum] / [dict get $figure weight] / 1e6 : 0.0}]
            lappend rows [list "lane $lane $class" [dict get $figure trees] $matched \
                [format %.1f [expr {100.0 * $matched / [dict get $figure trees]}]] [format %.2f $mean] [format %.2f $weighted]]
        }
    }
    table {class nets matched matched_% mean_MHz wire_weighted_MHz} $rows
}

say
if {$power_file eq ""} {
    say "No instance power table given."
} else {
    say "Power in mW of the cells that drive each class: root drivers and repeaters, each"
    say "counted once in a class."
    say
    set rows {}
    foreach lane $LANES {
        foreach class $CLASSES {
            set figure $class_figures($lane,$class)
            lappend rows [list "lane $lane $class" [dict get $figure drivers] [dict get $figure priced] \
                [format %.3f [expr {1e3 * [dict get $figure internal]}]] [format %.3f [expr {1e3 * [dict get $figure switching]}]]]
        }
    }
    table {class cells in_table internal_mW switching_mW} $rows

    say
    say "Power in mW of the cells of u_sums."
    say
    set rows {}
    foreach lane $LANES {
        lassign $sums_power($lane) count internal switching leakage total
        set missing [expr {[dict exists $unpriced $lane] ? [dict get $unpriced $lane] : 0}]
        lappend rows [list "lane $lane" $count $missing {*}[lmap value [list $internal $switching $leakage $total] {
            format %.3f [expr {1e3 * $value}]
        }]]
    }
    table {sums cells not_in_table internal_mW switching_mW leakage_mW total_mW} $rows
}

# ------------------------------------------------------------------------------
#  Output
# ------------------------------------------------------------------------------
set text [string trimleft [join $lines \n] \n]
puts $text
if {$report_file ne ""} {
    if {[catch {
        set channel [open $report_file w]
        puts $channel $text
        close $channel
    } message]} { stop "cannot write $report_file: $message" }
}

# One row a lane and class for trials to compare
if {$table_file ne ""} {
    set channel [open $table_file w]
    puts $channel [join {lane class nets hpwl_um steiner_um routed_um} \t]
    foreach lane $LANES {
        foreach class $CLASSES {
            set figure $class_figures($lane,$class)
            puts $channel [join [list $lane $class [dict get $figure trees] [format %.1f [dict get $figure hpwl]] \
                [format %.1f [dict get $figure steiner]] [expr {$is_routed ? [format %.1f [dict get $figure routed]] : "-"}]] \t]
        }
    }
    close $channel
}
odb::delete_dbWireDecoder $decoder
puts "sums_wire: PASS $db_file"
