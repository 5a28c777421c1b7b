# ==============================================================================
#  bad_layout.tcl                    Routed layout broken on every target
# ==============================================================================
# Bad input for the target check: reads BAD_SOURCE (a routed database),
# sizes down the data driver that then comes nearest its slew limit, makes
# every buffer and inverter of the clk tree the smallest of its kind, gives
# data buffers hold names up to BAD_HOLD_BUFFERS, routes the changes and
# writes BAD_TARGET.

source flow/common.tcl
foreach name {BAD_SOURCE BAD_TARGET} {
    if {![info exists env($name)]} {
        error "bad_layout: $name is not set"
    }
}
set BAD_HOLD_BUFFERS 850

load_libraries {slow}
read_db $env(BAD_SOURCE)
set ::clock_tree_built 1
# the constraints of the target check, at 128 MHz
read_sdc constraints/galangal_icp_func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS
foreach {layer adjustment} $GRT_ADJUSTMENT {
    set_global_routing_layer_adjustment $layer $adjustment
}

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
global_route -start_incremental

# ------------------------------------------------------------------------------
#  Weak driver on a long net
# ------------------------------------------------------------------------------
# Candidates are the longest data nets, and the longest into the SRAMs,
# whose slew limit is far lower. Each driver is tried at the smallest size
# on the extracted wires, and the one that brings a load nearest its limit
# is kept.
set CANDIDATES 40

set clock_nets {}
foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
}

set_cut_resistance
extract_parasitics -ext_model_file $RCX_RULES
set spef [file rootname $env(BAD_TARGET)].spef
write_spef $spef
read_spef $spef
file delete $spef

set lengths {}
set macro_lengths {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $clock_nets [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set driver ""
    set macro 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[[$iterm getInst] getMaster] isBlock]} {
            set macro 1
        }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} continue
    if {![regexp {^(sg13g2_\w+)_([0-9]+)$} [[$driver getMaster] getName] -> family size] || $size < 2} continue
    if {[$db findMaster ${family}_1] eq "NULL"} continue
    set entry [list $net $driver ${family}_1 [$wire getLength]]
    lappend lengths $entry
    if {$macro} { lappend macro_lengths $entry }
}
set candidates [concat [lrange [lsort -integer -decreasing -index 3 $lengths] 0 $CANDIDATES-1] \
                       [lrange [lsort -integer -decreasing -index 3 $macro_lengths] 0 $CANDIDATES-1]]

proc net_slew_ratio {net} {
    with_output_to_variable text {
        report_check_types -max_slew -net [get_nets [$net getName]] -max_count 100 -digits 5 -no_line_splits
    }
    set worst 0.0
    foreach line [split $text \n] {
        if {[regexp {^\S+\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+\s+\(} $line -> limit slew] && $limit > 0} {
            set worst [expr {max($worst, $slew / $limit)}]
        }
    }
    return $worst
}

set best 0.0
set victim ""
foreach entry $candidates {
    lassign $entry net inst smallest
    set original [[$inst getMaster] getName]
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster $smallest]
    set ratio [net_slew_ratio $net]
    $inst swapMaster [$db findMaster $original]
    if {$ratio > $best} {
        set best $ratio
        set victim $entry
    }
}
if {$victim eq ""} {
    error "bad_layout: no data net with a driver that can be made smaller"
}
lassign $victim net inst smallest length
puts [format "bad_layout: %s (%s) made %s on %.0f um of wire, slew %.0f%% of its limit at the slow corner" \
    [$inst getName] [[$inst getMaster] getName] $smallest [expr {double($length) / $dbu}] [expr {100.0 * $best}]]
$inst swapMaster [$db findMaster $smallest]

# ------------------------------------------------------------------------------
#  Clock tree of clk at its smallest
# ------------------------------------------------------------------------------
set resized 0
foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(sg13g2_(buf|inv))_[0-9]+$} [[$inst getMaster] getName] -> family]} continue
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {"clk" ni [lmap clock [get_property $pin clocks] {get_full_name $clock}]} continue
        $inst setDoNotTouch 0
        $inst swapMaster [$db findMaster ${family}_1]
        incr resized
    }
}
if {$resized == 0} {
    error "bad_layout: no clock buffers of clk found"
}
puts "bad_layout: $resized clock buffers and inverters of clk made the smallest"

# ------------------------------------------------------------------------------
#  Hold cells by name
# ------------------------------------------------------------------------------
set hold 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} { incr hold }
}
# Buffers of data nets take hold names until the count passes the target;
# a rename leaves the layout as it is, so nothing needs placing or routing.
set renamed 0
foreach inst [$block getInsts] {
    if {$hold + $renamed >= $BAD_HOLD_BUFFERS} break
    if {[string match hold* [$inst getName]]} continue
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL"} continue
    if {[dict exists $clock_nets [[$output getNet] getName]]} continue
    if {![$inst rename hold_bad_$renamed]} continue
    incr renamed
}
puts "bad_layout: $renamed buffers renamed as hold cells, beside $hold"

adopt_region_cells
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $ROUTE_LAYER_BOTTOM -top_routing_layer $ROUTE_LAYER_TOP
write_db $env(BAD_TARGET)
