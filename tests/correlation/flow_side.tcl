# ==============================================================================
#  flow_side.tcl                     Flow's slacks and loads at one corner
# ==============================================================================
# CORRELATION_CORNER (slow or fast), CORRELATION_RC (corner or nominal),
# CORRELATION_GRADE (128 or 140), CORRELATION_DB, CORRELATION_OUT (TSV),
# CORRELATION_NETS (nets to load, one a line) and CORRELATION_SPEF
# (sign-off's parasitics of the corner). One corner a session, with the
# functional constraints of the grade as sign-off reads them. The table
# carries the clk period, which compare.py matches to the sign-off run.

source flow/common.tcl
set GRADE_SDC {
    128 constraints/galangal_icp_func.sdc
    140 constraints/galangal_icp_func_140.sdc
}
if {![info exists env(CORRELATION_GRADE)] || ![dict exists $GRADE_SDC $env(CORRELATION_GRADE)]} {
    error "flow_side: CORRELATION_GRADE must be 128 or 140"
}
set corner $env(CORRELATION_CORNER)
load_libraries [list $corner]
read_db $env(CORRELATION_DB)
set ::clock_tree_built 1
read_sdc [dict get $GRADE_SDC $env(CORRELATION_GRADE)]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
#  Parasitics
# ------------------------------------------------------------------------------
set_cut_resistance
if {$env(CORRELATION_RC) eq "corner"} {
    set rules [corner_rules $corner]
} else {
    set rules $RCX_RULES
}
extract_parasitics -ext_model_file $rules
set spef [file join [file dirname $env(CORRELATION_OUT)] flow_$corner.spef]
write_spef $spef
read_spef $spef

# ------------------------------------------------------------------------------
#  Slacks at every end
# ------------------------------------------------------------------------------
set out [open $env(CORRELATION_OUT) w]
puts $out "period\tclk\t[get_property [get_clocks clk] period]"
set side [expr {$corner eq "slow" ? "slack_max" : "slack_min"}]
foreach pin [concat [all_registers -data_pins] [all_registers -async_pins]] {
    set slack [get_property $pin $side]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} continue
    puts $out "slack\t$side\t[get_full_name $pin]\t$slack"
}
foreach port [all_outputs] {
    set slack [get_property $port $side]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} continue
    puts $out "slack\t$side\t[get_full_name $port]\t$slack"
}

# ------------------------------------------------------------------------------
#  Loads, the flow's and then sign-off's parasitics
# ------------------------------------------------------------------------------
proc net_loads {names label channel} {
    foreach name $names {
        set text [with_output_to_variable report { report_net -digits 6 $name }]
        if {![regexp {Total capacitance: ([0-9.eE+-]+)-([0-9.eE+-]+)} $report -> low high]} {
            error "flow_side: no total capacitance for $name"
        }
        puts $channel "load\t$label\t$name\t$high"
    }
}
if {[info exists env(CORRELATION_NETS)] && $corner eq "slow"} {
    set names [split [string trim [read [open $env(CORRELATION_NETS)]]] "\n"]
    net_loads $names flow $out
    read_spef $env(CORRELATION_SPEF)
    net_loads $names signoff $out
}
close $out
puts "flow_side: done"
