# ==============================================================================
#  check_floorplan.tcl               Placed design against floorplan targets
# ==============================================================================
# Run by the layout tool from the repository root. CHECK_DB, CHECK_NETLIST and
# CHECK_REPORT name other inputs than the placed database, the synthesized
# netlist and the floorplan report.

source flow/settings.tcl
source $MACRO_LIST
set db_file      [expr {[info exists env(CHECK_DB)] ? $env(CHECK_DB) : [file join $BUILD_DIR place.odb]}]
set netlist_file [expr {[info exists env(CHECK_NETLIST)] ? $env(CHECK_NETLIST) : $NETLIST}]
set report_file  [expr {[info exists env(CHECK_REPORT)] ? $env(CHECK_REPORT) : [file join $BUILD_DIR floorplan.rpt]}]

set failures 0
proc result {ok name detail} {
    global failures
    puts [format "%-5s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

foreach file [list $db_file $netlist_file $report_file] {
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
proc um {value} { expr {double($value) / $::dbu} }

# ------------------------------------------------------------------------------
#  Withdrawn macro
# ------------------------------------------------------------------------------
set channel [open $netlist_file]
set text [read $channel]
close $channel
set withdrawn [regexp -all {\mRM_IHPSG13_1P_512x64_c2_bm_bist\M} $text]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} { incr withdrawn }
}
result [expr {$withdrawn == 0}] withdrawn_macro "$withdrawn instances of RM_IHPSG13_1P_512x64_c2_bm_bist"

# ------------------------------------------------------------------------------
#  Outline and utilization
# ------------------------------------------------------------------------------
set figures {}
set channel [open $report_file]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} { dict set figures {*}$line }
}
close $channel

set core [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set core_area   [expr {$core_width * $core_height}]
set macro_area  0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + [um [$box dx]] * [um [$box dy]]}]
    }
}
set aspect [expr {$core_width / $core_height}]
result [expr {abs($aspect - $CORE_ASPECT) < 0.01}] outline_aspect [format "%.3f (target %.3f)" $aspect $CORE_ASPECT]

# The die, which is the outline the chip sees, is 3:2 to within one site.
set die_box    [$block getDieArea]
set die_width  [um [$die_box dx]]
set die_height [um [$die_box dy]]
result [expr {abs($die_width - $DIE_ASPECT * $die_height) <= $SITE_WIDTH}] die_aspect \
    [format "%.2f x %.2f um, %.4f (target %.3f to one site)" $die_width $die_height [expr {$die_width / $die_height}] $DIE_ASPECT]
result [expr {abs($core_width - [dict get $figures core_width_um]) < 0.01 && abs($core_height - [dict get $figures core_height_um]) < 0.01}] \
    outline_size [format "%.2f x %.2f um" $core_width $core_height]

set cell_area [dict get $figures cell_area_um2]
set spec [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set with_macros [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
# The outline is frozen with the RTL at the starting utilization; a netlist
# after the freeze moves only the utilization, and may not raise it.
result [expr {$spec < 100.0 * $CORE_UTIL_SPEC + 0.5}] utilization_spec [format "%.2f %% of core less macros (at most %.1f, the frozen outline's)" $spec [expr {100.0 * $CORE_UTIL_SPEC}]]
result [expr {abs($with_macros - [dict get $figures util_with_macros_pct]) < 0.05}] utilization_with_macros [format "%.2f %%" $with_macros]

# ------------------------------------------------------------------------------
#  Macros: orientation, channels, keep-outs
# ------------------------------------------------------------------------------
# A macro's signal pins must face the channel of its pair: pins down (R0) for
# the upper macro of a pair, pins up (MX) for the lower one.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
result [expr {[llength $macros] == 12}] macro_count "[llength $macros] macros"

set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set wrong {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set lower_of_pair [expr {[regexp {u_bank_[01]} $name] || [regexp {u_point_low} $name]}]
    set south [expr {[$box yMin] < $core_middle}]
    set expected [expr {$south == $lower_of_pair ? "MX" : "R0"}]
    if {[$inst getOrient] ne $expected} { lappend wrong "$name [$inst getOrient]" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend wrong "$name not fixed" }
}
result [expr {![llength $wrong]}] macro_orientation [expr {[llength $wrong] ? [join $wrong {, }] : "pins face their channels"}]

# channels between facing macros of one lane and stack
set narrow {}
foreach inst $macros {
    set pin [$inst findITerm A_CLK]
    set pin_box [$pin getBBox]
    set box [$inst getBBox]
    set facing_up [expr {[$pin_box yMin] > ([$box yMin] + [$box yMax]) / 2}]
    set gap 1e9
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} continue
        if {$facing_up && [$other_box yMin] >= [$box yMax]} {
            set gap [expr {min($gap, [um [expr {[$other_box yMin] - [$box yMax]}]])}]
        } elseif {!$facing_up && [$other_box yMax] <= [$box yMin]} {
            set gap [expr {min($gap, [um [expr {[$box yMin] - [$other_box yMax]}]])}]
        }
    }
    set needed [expr {[string match *u_point_* [$inst getName]] ? $POINT_CHANNEL : $BANK_CHANNEL}]
    if {$gap < $needed} { lappend narrow [format "%s %.1f um" [$inst getName] $gap] }
}
result [expr {![llength $narrow]}] macro_channels [expr {[llength $narrow] ? [join $narrow {, }] : "every pin edge faces a channel of the planned width"}]

# no standard cell inside a macro halo
set intruders 0
set example ""
set halo_x [expr {round($MACRO_HALO_X * $dbu) - 1}]
set halo_y [expr {round($MACRO_HALO_Y * $dbu) - 1}]
set halos {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend halos [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach halo $halos {
        lassign $halo x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            incr intruders
            if {$example eq ""} { set example [$inst getName] }
            break
        }
    }
}
result [expr {$intruders == 0}] macro_keepouts [expr {$intruders ? "$intruders cells inside halos, such as $example" : "halos clear"}]

# ------------------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------------------
set sides {
    pts_*        left   {Metal3}
    pose_*       right  {Metal3}
    mdl_*        top    {Metal2 Metal4}
    ring_*       top    {Metal2 Metal4}
    clk          bottom {Metal2 Metal4}
    rst_n        bottom {Metal2 Metal4}
    test_mode    bottom {Metal2 Metal4}
    scan_en      bottom {Metal2 Metal4}
    scan_in*     bottom {Metal2 Metal4}
    scan_out*    bottom {Metal2 Metal4}
}
set die [$block getDieArea]
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set rule ""
    foreach {pattern side layers} $sides {
        if {[string match $pattern $name]} { set rule [list $side $layers]; break }
    }
    if {$rule eq ""} { lappend misplaced "$name has no side"; continue }
    lassign $rule side layers
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            switch $side {
                left   { set on_edge [expr {[$box xMin] == [$die xMin]}] }
                right  { set on_edge [expr {[$box xMax] == [$die xMax]}] }
                top    { set on_edge [expr {[$box yMax] == [$die yMax]}] }
                bottom { set on_edge [expr {[$box yMin] == [$die yMin]}] }
            }
            if {!$on_edge || $layer ni $layers} { lappend misplaced "$name $layer off the $side edge" }
        }
    }
    incr checked
}
result [expr {![llength $misplaced]}] pin_sides [expr {[llength $misplaced] ? "[lindex $misplaced 0] and [expr {[llength $misplaced] - 1}] more" : "$checked ports on their edges and layers"}]

# ------------------------------------------------------------------------------
#  Scan chains
# ------------------------------------------------------------------------------
# Each chain is followed from scan_in through SCD and Q to the gate that drives
# scan_out, and the clock of every flop is traced back to its port.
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

# A spare flop that no fix has taken has its clock and scan enable on a low
# tie and both outputs open. It stays off the chains and is counted apart.
proc unused_spare {inst} {
    if {![string match spare_*_flop_* [$inst getName]]} { return 0 }
    foreach pin {CLK SCE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} { return 0 }
        set tied 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} { set tied 1 }
        }
        if {!$tied} { return 0 }
    }
    foreach pin {Q Q_N} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} { return 0 }
        }
    }
    return 1
}

set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[unused_spare $inst]} { incr spare_flops } else { lappend scan_flops $inst }
}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_sdf* [$master getName]] && [$master getName] ni $SCAN_EXEMPT} {
        lappend plain_flops [$inst getName]
    }
}
result [expr {![llength $plain_flops]}] scan_flops "[llength $scan_flops] scan flops and $spare_flops unused spare flops, [llength $plain_flops] others"

# SCD pins reached from a net through buffers and delay cells alone
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} { lappend found $cell; continue }
            if {[regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]} {
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal]} { lappend queue [$output getNet] }
                }
            }
        }
    }
    return $found
}

# the net behind buffers and delay cells that drive this one
proc unbuffered {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} { return $net }
        set input [[$driver findITerm A] getNet]
        if {$input eq "NULL"} { return $net }
        set net $input
    }
    return $net
}

set scan_en_net [[$block findBTerm scan_en] getNet]
set chained 0
set on_chain {}
set faults {}
set lengths {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set clocks {}
    set count 0
    set last ""
    while {$net ne "NULL"} {
        set loads [scan_loads $net]
        if {[llength $loads] > 1} { lappend faults "chain $chain forks after [expr {$last eq {} ? {scan_in} : [$last getName]}]" }
        if {![llength $loads]} break
        set next [lindex $loads 0]
        dict set clocks [clock_port $next] 1
        incr count
        dict set on_chain $next 1
        set last $next
        set net [[$next findITerm Q] getNet]
        if {$count > 100000} { lappend faults "chain $chain loops"; break }
    }
    incr chained $count
    lappend lengths $count
    # end: an AND of the last Q and scan_en drives scan_out
    set out_net [unbuffered [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    set gated 0
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set gate [$iterm getInst]
        set input_nets {}
        foreach input [$gate getITerms] {
            if {[$input isInputSignal]} { lappend input_nets [unbuffered [$input getNet]] }
        }
        if {[string match sg13g2_and2* [[$gate getMaster] getName]] && $scan_en_net in $input_nets && [unbuffered $net] in $input_nets} { set gated 1 }
    }
    if {!$gated} { lappend faults "chain $chain: scan_out not gated by scan_en from its last flop" }
    set expected [expr {$chain == $RING_CHAIN ? "ring_clk" : "clk"}]
    if {[dict keys $clocks] ne [list $expected]} { lappend faults "chain $chain: clocks [dict keys $clocks]" }
    # the last flop must not be a synchronizer's first stage, whose D comes
    # from an asynchronous input or from a flop of the other clock
    if {$last ne ""} {
        set source [unbuffered [[$last findITerm D] getNet]]
        set first_stage 0
        if {$source eq "NULL"} {
        } elseif {[llength [$source getBTerms]]} {
            set first_stage [expr {[[lindex [$source getBTerms] 0] getName] in $SCAN_ASYNC_INPUTS}]
        } else {
            foreach iterm [$source getITerms] {
                if {[$iterm isOutputSignal] && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
                    set first_stage [expr {[clock_port [$iterm getInst]] ne [clock_port $last]}]
                }
            }
        }
        if {$first_stage} { lappend faults "chain $chain ends on synchronizer stage [$last getName]" }
    }
}
set off_chain [lmap inst $scan_flops { if {[dict exists $on_chain $inst]} continue; $inst getName }]
result [expr {$chained == [llength $scan_flops] && ![llength $off_chain]}] scan_coverage \
    "$chained of [llength $scan_flops] scan flops on chains ([join $lengths /]), $spare_flops unused spare flops apart[expr {[llength $off_chain] ? ", off the chains: [join [lrange $off_chain 0 2] {, }]" : ""}]"
result [expr {![llength $faults]}] scan_chains [expr {[llength $faults] ? [join [lrange $faults 0 3] {; }] : "$SCAN_CHAINS chains, one clock each, gated ends"}]

# ------------------------------------------------------------------------------
#  Layers
# ------------------------------------------------------------------------------
set layer_faults {}
if {$ROUTE_LAYER_TOP ne "Metal5" || [lindex [split $SIGNAL_LAYERS -] 1] ne "Metal5" || [lindex [split $CLOCK_LAYERS -] 1] ne "Metal5"} {
    lappend layer_faults "signal layers end above or below Metal5"
}
foreach net [$block getNets] {
    set sig [$net getSigType]
    if {$sig in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} continue
                if {[[$wire getTechLayer] getName] eq "TopMetal2"} { lappend layer_faults "[$net getName] draws TopMetal2"; break }
            }
        }
    } else {
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            foreach layer {TopMetal1 TopMetal2} {
                if {[$wire getLength] > 0 && [string first $layer [$wire getInfo]] >= 0} { lappend layer_faults "[$net getName] routed on $layer" }
            }
        }
    }
}
foreach net_name {VDD VSS} {
    set pin_layers {}
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { dict set pin_layers [[$box getTechLayer] getName] 1 }
        }
    }
    if {[dict keys $pin_layers] ne {TopMetal1}} { lappend layer_faults "$net_name pins on [dict keys $pin_layers]" }
}
result [expr {![llength $layer_faults]}] routing_layers [expr {[llength $layer_faults] ? [join [lrange $layer_faults 0 3] {; }] : "signals to Metal5, supply pins on TopMetal1, no TopMetal2"}]

puts [expr {$failures ? "CHECK FAIL ($failures)" : "CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
