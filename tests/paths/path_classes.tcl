# ==============================================================================
#  path_classes.tcl                  Worst setup endpoints of clk, slow corner
# ==============================================================================

source flow/common.tcl
source flow/units.tcl

# ------------------------------------------------------------------------------
#  Inputs
# ------------------------------------------------------------------------------
proc stop {message} {
    puts stderr "path_classes: FAIL $message"
    exit 1
}

proc input {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { return [string trim $::env($name)] }
    return $default
}

set database    [input PATHS_DB [file join $BUILD_DIR route.odb]]
set constraints [input PATHS_SDC $SDC_FUNC]
set parasitics  [input PATHS_PARASITICS auto]
set folder      [input PATHS_OUT]
set count       [input PATHS_COUNT 500]
if {$folder eq ""} { stop "PATHS_OUT names no folder" }
if {![file isfile $database]} { stop "no database $database" }
if {![file isfile $constraints]} { stop "no constraints $constraints" }
if {$parasitics ni {auto extraction global_route placement}} {
    stop "PATHS_PARASITICS must be auto, extraction, global_route or placement"
}
if {![string is integer -strict $count] || $count < 1} { stop "PATHS_COUNT must be a positive count" }
file mkdir $folder

# ------------------------------------------------------------------------------
#  Layout and constraints
# ------------------------------------------------------------------------------
load_libraries {slow}
read_db $database
set ::clock_tree_built 1
set block [ord::get_db_block]
read_sdc $constraints
set_propagated_clock [all_clocks]
source $SET_RC

# ------------------------------------------------------------------------------
#  Parasitics
# ------------------------------------------------------------------------------
# Without a choice, a database with detailed wires is extracted and one
# without them is routed globally here.
set wired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} { incr wired }
}
if {$parasitics eq "auto"} {
    set parasitics [expr {$wired > 0 ? "extraction" : "global_route"}]
}
if {$parasitics eq "extraction" && $wired == 0} { stop "$database has no detailed wires to extract" }

# The rules and SPEF go to the output folder, never to the build.
switch $parasitics {
    extraction {
        set BUILD_DIR $folder
        extract_corners {slow} paths_
    }
    global_route {
        set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS
        foreach {layer adjustment} $GRT_ADJUSTMENT {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -allow_congestion
        estimate_parasitics -global_routing
    }
    placement {
        estimate_parasitics -placement
    }
}

# ------------------------------------------------------------------------------
#  Units and regions
# ------------------------------------------------------------------------------
# The database escapes the brackets of generate scopes, the timer does not.
set units {}
dict for {name unit} [cell_units] {
    dict set units [string map {\\ {}} $name] $unit
}

proc region_of {unit} {
    set region [unit_region $unit]
    switch -- $region {
        core - pose { return spine }
        ""          { return top }
    }
    return $region
}

# ------------------------------------------------------------------------------
#  Worst endpoints
# ------------------------------------------------------------------------------
# Every path group gives its worst endpoints, and those captured by clk are
# merged by slack, so recovery and crossing checks compete with the data.
set ends {}
foreach path [find_timing_paths -path_delay max -sort_by_slack \
        -group_path_count $count -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    if {$clock eq "" || [get_name $clock] ne "clk"} continue
    set end [get_full_name [get_property $path endpoint]]
    if {[dict exists $ends $end]} continue
    dict set ends $end [list [get_property $path slack] $path]
}
set ranked [lsort -real -index 0 [dict values $ends]]
set listed [lrange $ranked 0 [expr {$count - 1}]]

# Fewer than asked for is accepted only where the list holds every
# endpoint of clk below zero.
if {[llength $listed] < $count} {
    set negative 0
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
        set clock [get_property $path endpoint_clock]
        if {$clock ne "" && [get_name $clock] eq "clk"} { incr negative }
    }
    if {$negative == 0 || [llength $listed] < $negative} {
        stop "[llength $listed] endpoints of clk listed, $count asked for, $negative below zero"
    }
}

# ------------------------------------------------------------------------------
#  Path details
# ------------------------------------------------------------------------------
proc pin_cell {pin} {
    if {[get_property $pin is_port]} { return "" }
    return [get_cells -of_objects $pin]
}

proc pin_owner {pin} {
    set cell [pin_cell $pin]
    expr {$cell eq "" ? [get_full_name $pin] : [get_full_name $cell]}
}

proc pin_master {pin} {
    set cell [pin_cell $pin]
    expr {$cell eq "" ? "port" : [get_property $cell ref_name]}
}

# Clock pin arrival of the launching cell, for the launch arc (CLK to Q,
# A_CLK to A_DOUT), which the path's points leave out.
proc launch_clock_arrival {pin} {
    set cell [pin_cell $pin]
    if {$cell eq ""} { return "" }
    foreach other [get_pins -of_objects $cell] {
        if {[get_property $other direction] eq "input" && [get_property $other is_clock]} {
            set arrival [get_property $other arrival_max_rise]
            if {[string is double -strict $arrival]} { return $arrival }
        }
    }
    return ""
}

proc unit_of {pin} {
    global units
    set cell [pin_cell $pin]
    if {$cell eq ""} { return port }
    set name [get_full_name $cell]
    if {![dict exists $units $name]} { return top }
    set unit [dict get $units $name]
    expr {$unit eq "" ? "top" : $unit}
}

set columns {rank slack arrival required start_clock startpoint start_master start_unit start_region
             endpoint end_master end_unit end_region depth launch_delay cell_delay cell_master
             wire_delay wire_load}
set table [file join $folder paths.tsv]
set channel [open $table.new w]
puts $channel "# database\t$database"
puts $channel "# constraints\t$constraints"
puts $channel "# parasitics\t$parasitics"
puts $channel "# corner\tslow"
puts $channel "# requested\t$count"
puts $channel [join $columns \t]

set rank 0
foreach entry $listed {
    lassign $entry slack path
    incr rank
    set start_pin [get_property $path startpoint]
    set end_pin   [get_property $path endpoint]
    set clock     [get_property $path startpoint_clock]
    set start_clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
    set points [get_property $path points]

    # cell arcs join two pins of one cell, wire arcs two cells or a port
    set depth 0
    set cell_delay 0.0
    set cell_master -
    set wire_delay 0.0
    set wire_load -
    for {set index 1} {$index < [llength $points]} {incr index} {
        set from [get_property [lindex $points [expr {$index - 1}]] pin]
        set to   [get_property [lindex $points $index] pin]
        set delay [expr {[get_property [lindex $points $index] arrival] \
            - [get_property [lindex $points [expr {$index - 1}]] arrival]}]
        set from_cell [pin_cell $from]
        if {$from_cell ne "" && $from_cell eq [pin_cell $to]} {
            incr depth
            if {$delay > $cell_delay} {
                set cell_delay $delay
                set cell_master [pin_master $to]
            }
        } elseif {$delay > $wire_delay} {
            set wire_delay $delay
            set wire_load [get_full_name $to]
        }
    }

    # the launch arc counts as a cell delay
    set launch [launch_clock_arrival $start_pin]
    set first [get_property [lindex $points 0] arrival]
    set launch_delay [expr {$launch eq "" ? "" : $first - $launch}]
    if {$launch_delay ne "" && $launch_delay > $cell_delay} {
        set cell_delay $launch_delay
        set cell_master [pin_master $start_pin]
    }

    set start_unit [unit_of $start_pin]
    set end_unit   [unit_of $end_pin]
    set row [list $rank [format %.4f $slack] [format %.4f [get_property $path arrival]] \
        [format %.4f [get_property $path required]] $start_clock \
        [get_full_name $start_pin] [pin_master $start_pin] $start_unit \
        [expr {$start_unit eq "port" ? "port" : [region_of $start_unit]}] \
        [get_full_name $end_pin] [pin_master $end_pin] $end_unit \
        [expr {$end_unit eq "port" ? "port" : [region_of $end_unit]}] \
        $depth [expr {$launch_delay eq "" ? "-" : [format %.4f $launch_delay]}] \
        [format %.4f $cell_delay] $cell_master [format %.4f $wire_delay] $wire_load]
    puts $channel [join $row \t]
}
close $channel
file rename -force $table.new $table
puts "path_classes: $rank endpoints of clk written to $table ($parasitics, worst [format %.4f [lindex $listed 0 0]] ns)"
