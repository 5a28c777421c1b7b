# ==============================================================================
#  layout_hooks.tcl                  Layout tool's own steps behind the flow
# ==============================================================================
# The stages in flow/ call these procedures and keep to OpenROAD's commands
# themselves. flow/common.tcl sources this file through LAYOUT_HOOKS, which
# tools.mk sets.

# ------------------------------------------------------------------------------
#  Repair on extracted wires
# ------------------------------------------------------------------------------
# Rounds of repair that route and extract again with the given rules file,
# and are undone where they lose. Options:
#   -rules FILE          extraction rules of the round
#   -route_args LIST     detailed-route options
#   -setup_margin NS     setup slack aimed for
#   -hold_margin NS      hold slack aimed for
#   -limit_margin PCT    slew and load kept in hand below the limits
#   -skip_hold           no hold repair
#   -hold_only           hold repair alone, no setup, slew or load repair
#   -closing             every gaining round is kept, with more rounds
proc hook_repair_routed {args} {
    array set option {-setup_margin 0 -hold_margin 0 -limit_margin "" -route_args {}}
    set flags {}
    while {[llength $args]} {
        set args [lassign $args key]
        switch -- $key {
            -skip_hold - -hold_only - -closing { lappend flags $key }
            default { set args [lassign $args option($key)] }
        }
    }
    set command [list repair_routed_timing \
        -extract_args [list -ext_model_file $option(-rules)] \
        -route_args $option(-route_args) \
        -hold_margin $option(-hold_margin)]
    if {"-hold_only" in $flags} {
        # A setup aim far below zero leaves late paths alone.
        lappend command -setup_margin -1000 -skip_design
    } else {
        lappend command -setup_margin $option(-setup_margin)
    }
    if {$option(-limit_margin) ne ""} {
        lappend command -design_args [list -slew_margin $option(-limit_margin) -cap_margin $option(-limit_margin)]
    }
    if {"-skip_hold" in $flags} { lappend command -skip_hold }
    if {"-closing" in $flags} { lappend command -all_gains -more_rounds }
    puts "hook_repair_routed: $command"
    {*}$command
}

# ------------------------------------------------------------------------------
#  Clock tree balance
# ------------------------------------------------------------------------------
# Evens out the standing trees. On a routed design each round routes and
# extracts again with the given rules file; unrouted, it works on estimates.
proc hook_balance_clock_tree {args} {
    array set option {-rules "" -route_args {} -max_slew "" -max_skew ""}
    while {[llength $args]} {
        set args [lassign $args key value]
        set option($key) $value
    }
    set command [list repair_clock_tree -more_rounds]
    if {$option(-max_slew) ne ""} { lappend command -max_slew $option(-max_slew) }
    if {$option(-max_skew) ne ""} { lappend command -max_skew $option(-max_skew) }
    if {$option(-rules) ne ""} {
        lappend command -extract_args [list -ext_model_file $option(-rules)] -route_args $option(-route_args)
    }
    puts "hook_balance_clock_tree: $command"
    {*}$command
}

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------
# Late ends by register bit, with the share of logic, wire and skew, as TSV.
proc hook_report_late_ends {file {count 200}} {
    report_failing_paths -format tsv -bits -max_count $count -file $file
}
