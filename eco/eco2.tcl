# ==============================================================================
#  eco2.tcl                          ECO 2 on a spare mux: model port ready
# ==============================================================================
# Sourced by flow/eco_patch.tcl after eco/eco1.tcl, whose procedures it uses.
# The ready flop of the model port takes
#   model_valid_next ? (its base next value) : core clear,
# which is clear_n & (load_open_next | ~window_held_next | ~model_valid_next).
# _131549_ is the cell of release 1.7's netlist that drives the core's
# handshake clear (u_core_reset, stage 1 or the pin in test mode).

set eco2_ready {u_model_loader.mdl_tready$_DFF_P_}
set eco2_valid {u_model_loader.model_valid$_DFF_PP0_}
set eco2_clear {_131549_ X}

# ------------------------------------------------------------------------------
#  Base nets
# ------------------------------------------------------------------------------
set ready_d    [base_iterm $eco2_ready D]
set ready_next [$ready_d getNet]
set valid_next [[base_iterm $eco2_valid D] getNet]
set core_clear [[base_iterm {*}$eco2_clear] getNet]
foreach net [list $ready_next $valid_next $core_clear] {
    if {$net eq "NULL"} { error "eco2: a base pin of the change is not connected" }
}

# ------------------------------------------------------------------------------
#  Spare mux
# ------------------------------------------------------------------------------
lassign [[$ready_d getInst] getLocation] ready_x ready_y
set mux [nearest_spare mux $ready_x $ready_y]
if {$mux eq ""} { error "eco2: no free spare mux" }
use_spare $mux
set eco2_net [odb::dbNet_create $block eco2_model_ready_next]
[$mux findITerm X] connect $eco2_net
spare_connect $mux A0 $core_clear
spare_connect $mux A1 $ready_next
spare_connect $mux S  $valid_next

$ready_d disconnect
$ready_d connect $eco2_net
lappend eco_nets [$ready_next getName] [$eco2_net getName]

# The library's fanout limit is 8; none of these nets needs a buffer.
foreach net [list $ready_next $valid_next $core_clear] {
    if {[llength [net_loads $net]] > 8} { error "eco2: [$net getName] has [llength [net_loads $net]] loads" }
}

lassign [$mux getLocation] mux_x mux_y
set distance [expr {double(abs($mux_x - $ready_x) + abs($mux_y - $ready_y)) / $dbu}]
set report [format "%-22s %-8s %s, %.1f um from %s" [$mux getName] X [$eco2_net getName] $distance $eco2_ready]
set file [open [file join $eco_dir eco2_joins.rpt] w]
puts $file $report
close $file
puts "eco2: $report"
