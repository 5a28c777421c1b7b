# ==============================================================================
#  finish.tcl                        Metal fill and final database
# ==============================================================================

source flow/common.tcl
source flow/fill.tcl
load_libraries {slow}
read_db [file join $BUILD_DIR eco.odb]

# ------------------------------------------------------------------------------
#  Cells changed on the routed base
# ------------------------------------------------------------------------------
# Each row of ROUTE_ECO_FILE names a cell, the master that it takes and the
# finding that asks for it. The new master must have every input pin where
# the old one had it (supply pins aside, which the rails join), so that
# only the cell's output nets lose their wires and are routed again.
proc pin_shapes {master name} {
    set mterm [$master findMTerm $name]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    lsort $shapes
}

set ROUTE_ECO_FILE flow/route_eco.txt
set block [ord::get_db_block]
set changes {}
set channel [open $ROUTE_ECO_FILE]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} continue
    lappend changes [lrange $line 0 1]
}
close $channel
if {[llength $changes]} {
    remove_fillers
    global_route -start_incremental
    set rerouted {}
    foreach change $changes {
        lassign $change name size
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "finish: no cell $name, which $ROUTE_ECO_FILE names" }
        set old [$inst getMaster]
        set new [[ord::get_db] findMaster $size]
        if {$new eq "NULL"} { error "finish: no master $size" }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [$iterm isOutputSignal]} continue
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {[pin_shapes $old $pin] ne [pin_shapes $new $pin]} {
                error "finish: pin $pin of $size is not where [$old getName] has it"
            }
        }
        $inst swapMaster $new
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set wire [[$iterm getNet] getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            lappend rerouted [[$iterm getNet] getName]
        }
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $ROUTE_LAYER_BOTTOM -top_routing_layer $ROUTE_LAYER_TOP \
        -output_drc [file join $BUILD_DIR route_eco_drc.rpt]
    filler_placement $FILL_CELLS
    puts "finish: [llength $changes] cells changed, [llength $rerouted] nets routed again: $rerouted"
}

# ------------------------------------------------------------------------------
#  Metal fill
# ------------------------------------------------------------------------------
metal_fill [ord::get_db_block]
global_connect

# ------------------------------------------------------------------------------
#  Checks and results
# ------------------------------------------------------------------------------
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
detailed_route -check_only -output_drc [file join $BUILD_DIR final_drc.rpt]

write_db  [file join $BUILD_DIR finish.odb]
write_def [file join $BUILD_DIR final.def]
write_verilog [file join $BUILD_DIR final.v]
