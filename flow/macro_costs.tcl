# ==============================================================================
#  macro_costs.tcl                   What the SRAM clock advance costs
# ==============================================================================
# One corner and mode a session: COST_CORNER (slow or fast), COST_MODE (func
# or shift), COST_DB (a routed database) and COST_REPORT. Extracts at the
# corner's RC corner, as the closure stage does, and writes "name value"
# lines:
#   sram_input_setup_*    worst setup slack into the SRAM inputs, by pin
#   sram_input_hold_*     worst hold slack into the SRAM inputs, by pin
#   capture_setup         worst setup slack of the read paths
#   capture_hold          worst hold slack of the read paths
#   read_crpr_min/max     clock reconvergence credit on the worst read path
#                         of each macro, least and most
#   read_crpr_<macro>     the same, macro by macro
#   sram_hold_buffers     hold buffers whose loads are all SRAM inputs,
#                         directly or through other such buffers
#   hold_buffers          all hold buffers
#   clock_buffers         buffers that drive clock nets, branches included
# A value that cannot be found stops the session with an error.

source flow/common.tcl
source flow/macro_clock.tcl
set corner $env(COST_CORNER)
set mode   $env(COST_MODE)
load_libraries [list $corner]
read_db $env(COST_DB)
set ::clock_tree_built 1
read_sdc constraints/galangal_icp_$mode.sdc
set_propagated_clock [all_clocks]
extract_corners [list $corner] cost_${mode}_

set block [ord::get_db_block]
set out [open $env(COST_REPORT) w]
proc figure {name value} {
    global out
    if {![string is double -strict $value]} { error "macro_costs: no value for $name" }
    puts $out [format "%-48s %s" $name $value]
}

proc worst_slack {paths} {
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
    return $worst
}

set macros [sram_macros]
set macro_cells [lmap inst $macros { get_cells [$inst getName] }]

# ------------------------------------------------------------------------------
#  SRAM inputs
# ------------------------------------------------------------------------------
# Pins by their class: A_DIN, A_ADDR, A_BM, A_MEN, A_WEN, A_REN.
set classes {}
foreach cell $macro_cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set port [get_property $pin lib_pin_name]
        if {$port eq "A_CLK"} continue
        regsub {\[[0-9]+\]$} $port {} class
        dict lappend classes $class $pin
    }
}
dict for {class pins} $classes {
    set setup [worst_slack [find_timing_paths -to $pins -path_delay max -group_path_count 1 -sort_by_slack]]
    set hold  [worst_slack [find_timing_paths -to $pins -path_delay min -group_path_count 1 -sort_by_slack]]
    if {$setup ne ""} { figure sram_input_setup_$class $setup }
    if {$hold ne ""}  { figure sram_input_hold_$class $hold }
}

# ------------------------------------------------------------------------------
#  Read paths
# ------------------------------------------------------------------------------
# The clock reconvergence credit is read from the full report of the worst
# setup path from each macro.
figure capture_setup [worst_slack [find_timing_paths -from $macro_cells -path_delay max -group_path_count 1 -sort_by_slack]]
figure capture_hold  [worst_slack [find_timing_paths -from $macro_cells -path_delay min -group_path_count 1 -sort_by_slack]]
set credits {}
foreach inst $macros cell $macro_cells {
    with_output_to_variable text { report_checks -from $cell -path_delay max -format full -digits 4 }
    if {![regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> credit]} {
        # no line: no shared clock path, so no credit
        if {![regexp {slack} $text]} { error "macro_costs: no read path from [$inst getName]" }
        set credit 0.0
    }
    lappend credits $credit
    figure read_crpr_[string map {\\ {} [ _ ] _ . _} [$inst getName]] $credit
}
figure read_crpr_min [tcl::mathfunc::min {*}$credits]
figure read_crpr_max [tcl::mathfunc::max {*}$credits]

# ------------------------------------------------------------------------------
#  Cells
# ------------------------------------------------------------------------------
proc macro_only {net seen} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {![string match hold* [$inst getName]]} { return 0 }
        set next [[$inst findITerm X] getNet]
        if {$next eq "NULL" || ![macro_only $next $seen]} { return 0 }
    }
    expr {$loads > 0}
}
set hold 0
set sram_hold 0
set clock_buffers 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dly)} $master]} continue
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output [$iterm getNet] }
    }
    if {$output eq ""} continue
    if {[$output getSigType] eq "CLOCK"} { incr clock_buffers }
    if {[string match hold* [$inst getName]]} {
        incr hold
        if {[macro_only $output {}]} { incr sram_hold }
    }
}
figure hold_buffers $hold
figure sram_hold_buffers $sram_hold
figure clock_buffers $clock_buffers
close $out
puts "macro_costs: $corner $mode written"
