# ==============================================================================
#  unit_report.tcl                   Unit placement, wire length and power
# ==============================================================================
# Run by the layout tool from the repository root. UNIT_DB names a placed or
# routed database and UNIT_REPORT the text file written. UNIT_POWER (the
# sign-off instance power table) and UNIT_FIGURES (the sign-off report) are
# optional, and a named input that cannot be read stops the run.

source flow/settings.tcl
source $MACRO_LIST
source flow/units.tcl

# ------------------------------------------------------------------------------
#  Inputs
# ------------------------------------------------------------------------------
proc stop {message} {
    puts stderr "unit_report: $message"
    exit 1
}

proc input {name} {
    expr {[info exists ::env($name)] ? [string trim $::env($name)] : ""}
}

set db_file      [input UNIT_DB]
set report_file  [input UNIT_REPORT]
set power_file   [input UNIT_POWER]
set figures_file [input UNIT_FIGURES]
if {$db_file eq ""}     { stop "UNIT_DB names no database" }
if {$report_file eq ""} { stop "UNIT_REPORT names no report file" }
foreach file [list $db_file $power_file $figures_file] {
    if {$file ne "" && (![file isfile $file] || ![file readable $file])} { stop "cannot read $file" }
}

# sign-off figures
set figures {}
if {$figures_file ne ""} {
    # The layout tool's interpreter starts with no package path, so the
    # system Tcl's path is borrowed to find the JSON parser.
    if {[catch { package require json }]} {
        catch { set auto_path [concat $auto_path [exec tclsh << {puts $auto_path}]] }
        if {[catch { package require json }]} { stop "no JSON parser for $figures_file" }
    }
    if {[catch {
        set channel [open $figures_file]
        set figures [dict get [json::json2dict [read $channel]] figures]
        close $channel
    } message]} { stop "cannot read the figures of $figures_file: $message" }
}

# instance power, in watts
set power_columns {instance cell internal_w switching_w leakage_w total_w}
set power {}
if {$power_file ne ""} {
    if {[catch { open $power_file } channel]} { stop "cannot read $power_file" }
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
            stop "$power_file line $number: cannot read \"$line\""
        }
        dict set power [string map {\\ {}} $name] [list $cell $internal $switching $leakage $total]
    }
    close $channel
    if {![dict size $power]} { stop "$power_file holds no instances" }
}

read_lef $TECH_LEF
read_lef $STDCELL_LEF
foreach lef $MACRO_LEF { read_lef $lef }
if {[catch { read_db $db_file } message]} { stop "cannot read $db_file: $message" }

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set plan  [plan_regions]
set units [cell_units]

# ------------------------------------------------------------------------------
#  Report text
# ------------------------------------------------------------------------------
set lines {}
proc say {{text ""}} {
    lappend ::lines $text
}

proc title {text} {
    say
    say [string repeat = 78]
    say "  $text"
    say [string repeat = 78]
}

# Columns are right-aligned but for the first, and for those that ALIGN
# marks "l".
proc table {columns rows {align l}} {
    set widths [lmap column $columns { string length $column }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set formats {}
    foreach width $widths side [split [format %-[llength $widths]s $align] ""] {
        lappend formats [expr {$side eq "l" ? "%-${width}s" : "%${width}s"}]
    }
    set rule [lmap width $widths { string repeat - $width }]
    foreach row [linsert $rows 0 $columns $rule] {
        say [string trimright [join [lmap form $formats cell $row { format $form $cell }] "  "]]
    }
}

# ------------------------------------------------------------------------------
#  Report rows
# ------------------------------------------------------------------------------
# Each lane is split into its transform, grid, residual and sums, and the
# rest (point buffers, delay lines, lane control). The crossings share a row,
# and the top level takes every unit not named here (reset synchronizers).
set LANE_PARTS  {u_transform u_grid u_residual u_sums}
set SHARED_ROWS {u_loader u_model_loader u_control u_histogram u_solver u_pose_output u_ring_node crossings top}
proc row_of {unit} {
    if {[regexp {^gen_lane\[(\d+)\]\.u_lane(?:\.(\w+))?} $unit -> lane part]} {
        return [expr {$part in $::LANE_PARTS ? "lane $lane $part" : "lane $lane rest"}]
    }
    set first [lindex [split $unit .] 0]
    if {$first in {u_configuration_crossing u_status_crossing}} { return crossings }
    expr {$first in $::SHARED_ROWS ? $first : "top"}
}

# Place each row is held to: a lane's own half, the edge region, or the
# spine for every other unit that has a region (the pose output's part of
# the spine included).
proc own_place {row} {
    if {[regexp {^lane (\d+)} $row -> lane]} { return [expr {$lane ? "north" : "south"}] }
    set region [unit_region [expr {$row eq "crossings" ? "u_configuration_crossing" : $row}]]
    if {$region in {"" edge}} { return $region }
    return spine
}

proc um {value} { expr {double($value) / $::dbu} }

set names {}
foreach inst [$block getInsts] {
    dict set names [string map {\\ {}} [$inst getName]] $inst
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

proc is_buffer {inst} {
    regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

# ------------------------------------------------------------------------------
#  Clock nets
# ------------------------------------------------------------------------------
# Clock nets are those of type CLOCK and those on clock pins, extended
# through buffers and inverters both ways, so that a placed database without
# a tree still finds its clock nets. A clock buffer drives a clock net. The
# SRAM BIST clock pins are tied off, so nets of tie cells are left out.
set clock_nets {}
foreach net [$block getNets] {
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    set tied 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock 1 }
        if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
    }
    if {$clock && !$tied} { dict set clock_nets $net 1 }
}
set pending [dict keys $clock_nets]
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![is_buffer $inst]} continue
        set next [expr {[$iterm isOutputSignal] ? "input" : "output"}]
        foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL" || [dict exists $clock_nets $other_net]} continue
            if {($next eq "input" && [$other isInputSignal]) || ($next eq "output" && [$other isOutputSignal])} {
                dict set clock_nets $other_net 1
                lappend pending $other_net
            }
        }
    }
}
set clock_drivers {}
dict for {net flag} $clock_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set clock_drivers [$iterm getInst] 1 }
    }
}

title "Unit placement, wire length and power"
say "Database      $db_file"
say "Power table   [expr {$power_file eq "" ? "not given" : $power_file}]"
say "Figures       [expr {$figures_file eq "" ? "not given" : $figures_file}]"
set core [$block getCoreArea]
say [format "Core          %.2f x %.2f um, centre line at y = %.2f um" [um [$core dx]] [um [$core dy]] [dict get $plan middle]]
lassign [lindex [dict get $plan spine] 0] spine_x0 spine_y0 spine_x1 spine_y1
say [format "Spine         x %.2f to %.2f, y %.2f to %.2f um" $spine_x0 $spine_x1 $spine_y0 $spine_y1]
lassign [lindex [dict get $plan edge] 0] edge_x0 edge_y0 edge_x1 edge_y1
say [format "Edge region   x %.2f to %.2f, y %.2f to %.2f um" $edge_x0 $edge_x1 $edge_y0 $edge_y1]

# ------------------------------------------------------------------------------
#  1. Cell area by unit and place
# ------------------------------------------------------------------------------
set SKIP_MASTERS {sg13g2_fill_* sg13g2_decap_* *tap* sg13g2_antenna*}
set area_rows {}
foreach lane {0 1} {
    foreach part [concat $LANE_PARTS rest total] { lappend area_rows "lane $lane $part" }
}
lappend area_rows {*}$SHARED_ROWS all
foreach row $area_rows {
    foreach key {cells total south north spine own moment_x moment_y} { set area($row,$key) 0.0 }
    set area($row,box)   {}
    set area($row,place) [own_place $row]
}

proc add {row key value} {
    set ::area($row,$key) [expr {$::area($row,$key) + $value}]
}

set skipped {}
set unplaced 0
set middle [dict get $plan middle]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr skipped macro
        continue
    }
    set skip ""
    foreach pattern $SKIP_MASTERS {
        if {[string match $pattern [$master getName]]} { set skip $pattern }
    }
    if {$skip ne ""} {
        dict incr skipped $skip
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }

    set bbox    [$inst getBBox]
    set corners [lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] { um $value }]
    lassign $corners x0 y0 x1 y1
    set x       [expr {($x0 + $x1) / 2.0}]
    set y       [expr {($y0 + $y1) / 2.0}]
    set cell    [expr {($x1 - $x0) * ($y1 - $y0)}]
    set half    [expr {$y < $middle ? "south" : "north"}]
    set on_spine [inside_boxes $x $y [dict get $plan spine]]
    set on_edge  [inside_boxes $x $y [dict get $plan edge]]

    set row     [row_of [dict get $units [$inst getName]]]
    set targets [list $row all]
    if {[regexp {^lane (\d+)} $row -> lane]} { lappend targets "lane $lane total" }
    foreach target $targets {
        set place $area($target,place)
        add $target cells 1
        add $target total $cell
        add $target $half $cell
        add $target moment_x [expr {$cell * $x}]
        add $target moment_y [expr {$cell * $y}]
        if {$on_spine} { add $target spine $cell }
        if {$place eq $half || ($place eq "spine" && $on_spine) || ($place eq "edge" && $on_edge)} {
            add $target own $cell
        }
        if {$area($target,box) eq ""} {
            set area($target,box) $corners
        } else {
            lassign $area($target,box) bx0 by0 bx1 by1
            set area($target,box) [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
        }
    }
}

title "1. Cell area by unit and place"
say "Cells are counted at their centres, in the unit given by cell_units (flow/units.tcl)."
say "The spine overlaps both halves, so its area is also counted in the south or north column."
set held {}
foreach row $SHARED_ROWS {
    if {$area($row,place) ne ""} { dict lappend held $area($row,place) $row }
}
say "Own place is a lane's own half, and for the other units:"
dict for {place members} $held { say "  $place: [join $members {, }]" }
say "Left out: macros, and cells of the masters [join $SKIP_MASTERS {, }]."
set left_out [lmap {kind count} $skipped { format "%s %d" $kind $count }]
say "Cells left out: [expr {[llength $left_out] ? [join $left_out {, }] : "none"}], unplaced $unplaced."
say
set table_rows {}
foreach row $area_rows {
    if {$area($row,cells) == 0} {
        lappend table_rows [list $row 0 - - - - - - - - - - - -]
        continue
    }
    set total $area($row,total)
    set place $area($row,place)
    set share -
    if {$place ne ""} { set share [format %.1f [expr {100.0 * $area($row,own) / $total}]] }
    lassign $area($row,box) bx0 by0 bx1 by1
    lappend table_rows [list $row [format %.0f $area($row,cells)] [format %.0f $total] \
        [format %.0f $area($row,south)] [format %.0f $area($row,north)] [format %.0f $area($row,spine)] \
        [expr {$place eq "" ? "-" : $place}] $share \
        [format %.1f [expr {$area($row,moment_x) / $total}]] [format %.1f [expr {$area($row,moment_y) / $total}]] \
        [format %.1f $bx0] [format %.1f $by0] [format %.1f $bx1] [format %.1f $by1]]
}
table {unit cells area_um2 south_um2 north_um2 spine_um2 own_place own_% centre_x centre_y box_x0 box_y0 box_x1 box_y1} $table_rows

# ------------------------------------------------------------------------------
#  2. Routed wire length
# ------------------------------------------------------------------------------
# Centre-line length of the routed segments, as the DEF paths give it, so
# that the total compares with sign-off's. The wire's own length also counts
# the end extensions and patches.
set lengths {}
set layer_lengths {}
set routed 0
set unrouted 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire isGlobalWire]} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
        continue
    }
    incr routed
    set length 0
    set last {}
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [$decoder getPoint]
            if {$last ne ""} {
                set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                incr length $step
                dict incr layer_lengths [[$decoder getLayer] getName] $step
            }
            set last $point
        } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                                   $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last {}
        }
    }
    dict set lengths $net $length
}
odb::delete_dbWireDecoder $decoder

# SRAM pin nets of each lane, by macro and pin name patterns
proc pin_nets {lane macro_pattern pin_pattern {except ""}} {
    set prefix "gen_lane\[$lane\].u_lane."
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [string map {\\ {}} [$inst getName]]
        if {[string first $prefix $name] != 0} continue
        if {![string match $macro_pattern [string range $name [string length $prefix] end]]} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            if {[string match $pin_pattern [$mterm getName]] && ![string match $except [$mterm getName]]} {
                dict set nets [$iterm getNet] 1
            }
        }
    }
    dict keys $nets
}

# Nets from a net through buffers and inverters to cells of the solver, or
# none when no such cell is reached.
proc toward_solver {net visited_name} {
    upvar $visited_name visited
    if {[info exists visited($net)]} { return {} }
    set visited($net) 1
    set found {}
    set reached 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[is_buffer $inst]} {
            foreach next [output_nets $inst] { lappend found {*}[toward_solver $next visited] }
        } elseif {[regexp {^u_solver(\.|$)} [dict get $::units [$inst getName]]]} {
            set reached 1
        }
    }
    expr {$reached || [llength $found] ? [linsert $found 0 $net] : {}}
}

proc sum_nets {lane} {
    set prefix "gen_lane\[$lane\].u_lane"
    set nets {}
    set leaving 0
    foreach inst [[ord::get_db_block] getInsts] {
        set unit [dict get $::units [$inst getName]]
        if {$unit ne "$prefix.u_sums" && [string first "$prefix.u_sums." $unit] != 0} continue
        foreach net [output_nets $inst] {
            set outside 0
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set unit [dict get $::units [[$load getInst] getName]]
                if {$unit ne $prefix && [string first "$prefix." $unit] != 0} { set outside 1 }
            }
            if {!$outside} continue
            array unset visited
            set path [toward_solver $net visited]
            if {[llength $path]} {
                foreach member $path { dict set nets $member 1 }
            } else {
                incr leaving
            }
        }
    }
    list [dict keys $nets] $leaving
}

set classes {}
set notes {}
foreach lane {0 1} {
    dict set classes "lane $lane grid address"    [pin_nets $lane {u_grid.u_bank_*} A_ADDR*]
    dict set classes "lane $lane grid write data" [pin_nets $lane {u_grid.u_bank_*} A_DIN*]
    dict set classes "lane $lane grid read data"  [pin_nets $lane {u_grid.u_bank_*} A_DOUT*]
    dict set classes "lane $lane point buffers"   [pin_nets $lane {u_points.u_point_*} * A_CLK]
    lassign [sum_nets $lane] nets leaving
    dict set classes "lane $lane sums to solver" $nets
    lappend notes "Lane $lane: $leaving nets of u_sums leave the lane without reaching the solver and are not counted."
}
set other {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $clock_nets $net]} continue
    lappend other $net
}
dict set classes "clock nets" [dict keys $clock_nets]
dict set classes "other signal nets" $other
dict set classes "all signal nets" [concat [dict keys $clock_nets] $other]

title "2. Routed wire length"
say "Centre-line length of the routed segments, in um. Sum nets start at outputs of"
say "gen_lane\[k\].u_lane.u_sums cells with a load outside the lane and follow sg13g2_buf_* and"
say "sg13g2_inv_* cells of any unit to cells of u_solver. Point-buffer nets are those on every"
say "signal pin but A_CLK. Clock nets are of type CLOCK or driven by clock buffers."
foreach note $notes { say $note }
if {!$routed} {
    say "The database is not routed: no signal net has routed wires."
} else {
    say "Nets with one pin (unused SRAM outputs) carry no wire."
    if {$unrouted} { say "$unrouted nets with two or more pins have no routed wires and count as zero." }
}
say
set table_rows {}
dict for {class nets} $classes {
    set length 0
    set count 0
    set single 0
    foreach net $nets {
        if {[dict exists $lengths $net]} {
            incr length [dict get $lengths $net]
            incr count
        } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            incr single
        }
    }
    set shown "not routed"
    if {$routed} { set shown [format %.1f [um $length]] }
    lappend table_rows [list $class [llength $nets] $count $single $shown]
}
table {nets nets routed one_pin length_um} $table_rows

if {$routed} {
    say
    say "Length of all signal nets by layer."
    say
    set table_rows {}
    foreach layer [lsort [dict keys $layer_lengths]] {
        lappend table_rows [list $layer [format %.1f [um [dict get $layer_lengths $layer]]]]
    }
    table {layer length_um} $table_rows
    if {[dict exists $figures wire_length_um]} {
        set total [um [tcl::mathop::+ {*}[dict values $layer_lengths]]]
        set signoff [dict get $figures wire_length_um]
        say
        say [format "Sign-off's wire length is %.1f um, this count %.1f um, a difference of %.1f um." \
            $signoff $total [expr {$total - $signoff}]]
    }
}

# ------------------------------------------------------------------------------
#  3. Power
# ------------------------------------------------------------------------------
# Instances, internal, switching, leakage and total power, and the macros' part
proc add_power {row values macro} {
    set added [concat 1 $values [expr {$macro ? [lindex $values end] : 0.0}]]
    set ::by_row($row) [lmap sum $::by_row($row) value $added { expr {$sum + $value} }]
}

title "3. Power"
if {$power_file eq ""} {
    say "No instance power table given, so power by unit is not computed."
} else {
    set power_rows {}
    foreach lane {0 1} {
        foreach part [concat $LANE_PARTS rest total] { lappend power_rows "lane $lane $part" }
    }
    lappend power_rows {*}$SHARED_ROWS {not in database} all
    foreach row $power_rows {
        set by_row($row) {0 0.0 0.0 0.0 0.0 0.0}
    }
    set clock_power {}
    set missing 0
    dict for {name entry} $power {
        set values [lrange $entry 1 end]
        if {![dict exists $names $name]} {
            add_power {not in database} $values 0
            add_power all $values 0
            incr missing
            continue
        }
        set inst  [dict get $names $name]
        set macro [[$inst getMaster] isBlock]
        set row   [row_of [dict get $units [$inst getName]]]
        add_power $row $values $macro
        add_power all $values $macro
        if {[regexp {^lane (\d+)} $row -> lane]} { add_power "lane $lane total" $values $macro }
        if {[dict exists $clock_drivers $inst]} {
            set kind [expr {[is_buffer $inst] ? "clock buffers" : "clock gates"}]
            if {![dict exists $clock_power $kind]} { dict set clock_power $kind {0 0.0 0.0 0.0 0.0} }
            dict set clock_power $kind [lmap sum [dict get $clock_power $kind] value [concat 1 $values] { expr {$sum + $value} }]
        }
    }
    set absent 0
    dict for {name inst} $names {
        if {![dict exists $power $name]} { incr absent }
    }

    say "Power of every instance in mW, macros included in their unit (banks in u_grid, point"
    say "buffers in the rest of the lane). Fill and antenna cells count in the top level."
    say "$missing instances of the table are not in the database, and $absent instances of the"
    say "database are not in the table."
    say
    set grand [lindex $by_row(all) 4]
    set table_rows {}
    foreach row $power_rows {
        lassign $by_row($row) count internal switching leakage total macro
        if {$row eq {not in database} && !$count} continue
        if {!$count} {
            lappend table_rows [list $row 0 - - - - - -]
            continue
        }
        lappend table_rows [list $row $count {*}[lmap value [list $internal $switching $leakage $total $macro] {
            format %.3f [expr {1e3 * $value}]
        }] [format %.1f [expr {$grand > 0 ? 100.0 * $total / $grand : 0.0}]]]
    }
    table {unit instances internal_mW switching_mW leakage_mW total_mW macros_mW share_%} $table_rows

    say
    say "Instances with the most switching power."
    say
    set ranked [lsort -real -decreasing -index 1 [lmap {name entry} $power { list $name [lindex $entry 2] }]]
    set table_rows {}
    foreach item [lrange $ranked 0 9] {
        lassign $item name switching
        set cell [lindex [dict get $power $name] 0]
        if {[dict exists $names $name]} {
            set inst [dict get $names $name]
            set unit [dict get $units [$inst getName]]
            set nets [join [lmap net [output_nets $inst] { string map {\\ {}} [$net getName] }] " "]
        } else {
            set unit "not in database"
            set nets "-"
        }
        lappend table_rows [list $name $cell $unit [format %.4f [expr {1e3 * $switching}]] $nets]
    }
    table {instance cell unit switching_mW output_nets} $table_rows lllrl

    say
    say "Cells that drive clock nets."
    say
    set table_rows {}
    foreach kind {{clock buffers} {clock gates}} {
        if {![dict exists $clock_power $kind]} {
            lappend table_rows [list $kind 0 - - - -]
            continue
        }
        lassign [dict get $clock_power $kind] count internal switching leakage total
        lappend table_rows [list $kind $count {*}[lmap value [list $internal $switching $leakage $total] {
            format %.3f [expr {1e3 * $value}]
        }]]
    }
    table {cells instances internal_mW switching_mW leakage_mW total_mW} $table_rows
}

say
if {$figures_file eq ""} {
    say "No sign-off report given, so sign-off's power split is not shown."
} else {
    say "Sign-off's power split, in mW."
    say
    set table_rows {}
    foreach {label key} {total power_mw clock clock_power_mw sequential sequential_power_mw
                         combinational combinational_power_mw macro macro_power_mw
                         internal internal_power_mw switching switching_power_mw leakage leakage_power_mw} {
        set value "not in report"
        if {[dict exists $figures $key]} { set value [format %.3f [dict get $figures $key]] }
        lappend table_rows [list $label $value]
    }
    table {power mW} $table_rows
}

# ------------------------------------------------------------------------------
#  Output
# ------------------------------------------------------------------------------
if {[catch {
    set channel [open $report_file w]
    puts $channel [string trimleft [join $lines \n] \n]
    close $channel
} message]} { stop "cannot write $report_file: $message" }
puts "unit_report: $report_file written"
