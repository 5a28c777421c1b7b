# ==============================================================================
#  eco_patch.tcl                     Metal-only ECO on the finished base
# ==============================================================================
# ECO_SCRIPT names the changes (eco/NAME.tcl, in order) and ECO_DIR their build
# folder. The base's final database is read and never written. The change
# may only reconnect pins: every placed cell keeps its master, place and
# orientation, which the script checks at the end.

source flow/common.tcl
source flow/fill.tcl
load_libraries {slow fast}
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir
read_db [file join $BUILD_DIR finish.odb]
# From here on every result, parasitics included, goes to the ECO's folder.
set base_dir  $BUILD_DIR
set BUILD_DIR $eco_dir
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set route_args [list \
    -bottom_routing_layer $ROUTE_LAYER_BOTTOM \
    -top_routing_layer $ROUTE_LAYER_TOP]

# ------------------------------------------------------------------------------
#  Base as it stands
# ------------------------------------------------------------------------------
set base_cells {}
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The fill comes off before routing and is taken again after it. Fill on
# the layers that the router never reaches is kept exactly as drawn.
set kept_fill {}
set removed 0
foreach fill [$block getFills] {
    set layer [$fill getTechLayer]
    if {[$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] > [[[$block getTech] findLayer $ROUTE_LAYER_TOP] getRoutingLevel]} {
        set box [$fill getRect]
        lappend kept_fill [list [$layer getName] [$fill needsOPC] [$fill maskNumber] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbFill_destroy $fill
    incr removed
}
puts "eco_patch: $removed fill shapes taken off, [llength $kept_fill] above $ROUTE_LAYER_TOP to be put back"

# ------------------------------------------------------------------------------
#  Spares
# ------------------------------------------------------------------------------
# The free spare of a kind (flop, nand, buf, diode, ...) nearest a point
proc nearest_spare {kind x y} {
    global block spares_used
    set best ""
    set best_distance 1e18
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_\\d+_${kind}_\\d+\$" $name] || [dict exists $spares_used $name]} continue
        lassign [$inst getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# A spare taken into use is freed from dont_touch. Each pin that the change
# joins leaves its tie, and the tie net, which loses a load, is routed again.
proc use_spare {inst} {
    global spares_used
    dict set spares_used [$inst getName] 1
    $inst setDoNotTouch 0
}

proc spare_connect {inst pin net} {
    global eco_nets
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        lappend eco_nets [$old getName]
    }
    # the base keeps its reset tree's nets from repairs, not from the change
    $net setDoNotTouch 0
    $iterm connect $net
    lappend eco_nets [$net getName]
}
set spares_used {}

# ------------------------------------------------------------------------------
#  Change
# ------------------------------------------------------------------------------
# The script reconnects pins and lists in eco_nets every net whose pins
# changed. Those nets lose their wires and are routed again.
set eco_nets {}
global_route -start_incremental
foreach script $::env(ECO_SCRIPT) { source $script }
set eco_nets [lsort -unique $eco_nets]
foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_patch: net $name not found" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco_patch: [llength $eco_nets] nets to route again"
global_route -end_incremental
detailed_route {*}$route_args -output_drc [file join $eco_dir eco_drc_first.rpt]

# ------------------------------------------------------------------------------
#  Antennas
# ------------------------------------------------------------------------------
# A long new wire can break the antenna rule. Such a net takes the free
# spare diode nearest its first load, and is routed again.
proc antenna_nets {report} {
    check_antennas -report_file $report
    set nets {}
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*Net:?\s+(\S+)} $line -> name]} { lappend nets $name }
    }
    close $channel
    lsort -unique $nets
}

for {set round 1} {$round <= 3} {incr round} {
    set violators [antenna_nets [file join $eco_dir eco_antenna_$round.rpt]]
    puts "eco_patch: antenna round $round, [llength $violators] nets"
    if {![llength $violators]} break
    global_route -start_incremental
    foreach name $violators {
        set net [$block findNet $name]
        set load ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { set load $iterm; break }
        }
        if {$load eq ""} { error "eco_patch: antenna net $name has no load" }
        lassign [[$load getInst] getLocation] x y
        set diode [nearest_spare diode $x $y]
        if {$diode eq ""} { error "eco_patch: no free spare diode for $name" }
        use_spare $diode
        spare_connect $diode A $net
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        puts "eco_patch: [$diode getName] on $name"
    }
    global_route -end_incremental
    detailed_route {*}$route_args -output_drc [file join $eco_dir eco_drc_antenna_$round.rpt]
}
if {[llength [antenna_nets [file join $eco_dir eco_antenna.rpt]]]} { error "eco_patch: antenna violations remain" }

# ------------------------------------------------------------------------------
#  Metal fill
# ------------------------------------------------------------------------------
metal_fill $block
set dropped 0
foreach fill [$block getFills] {
    set layer [$fill getTechLayer]
    if {[$layer getRoutingLevel] > [[[$block getTech] findLayer $ROUTE_LAYER_TOP] getRoutingLevel]} {
        odb::dbFill_destroy $fill
        incr dropped
    }
}
foreach shape $kept_fill {
    lassign $shape layer opc mask x0 y0 x1 y1
    odb::dbFill_create $block $opc $mask [[$block getTech] findLayer $layer] $x0 $y0 $x1 $y1
}
puts "eco_patch: fill taken again up to $ROUTE_LAYER_TOP, $dropped new shapes above it replaced by the base's [llength $kept_fill]"

# ------------------------------------------------------------------------------
#  Checks and results
# ------------------------------------------------------------------------------
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} { lappend changed "added $name"; continue }
    if {[dict get $base_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend changed "changed $name"
    }
    dict unset base_cells $name
}
foreach name [dict keys $base_cells] { lappend changed "removed $name" }
if {[llength $changed]} { error "eco_patch: cells differ from the base: [lrange $changed 0 9]" }

check_placement
detailed_route -check_only -output_drc [file join $eco_dir final_drc.rpt]
extract_corners {slow fast}
set timing [file join $eco_dir eco_timing.rpt]
report_checks -path_delay max -group_path_count $REPORT_PATHS -digits 3 > $timing
report_checks -path_delay min -group_path_count $REPORT_PATHS -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

set file [open [file join $eco_dir spares_used.txt] w]
puts $file [join [lsort [dict keys $spares_used]] \n]
close $file

write_db      [file join $eco_dir finish.odb]
write_def     [file join $eco_dir final.def]
write_verilog [file join $eco_dir final.v]
