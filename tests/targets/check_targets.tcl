# ==============================================================================
#  check_targets.tcl                 Release 1.3 layout figures at one corner
# ==============================================================================
# Run by the layout tool from the repository root, one session a corner.
# TARGETS_CORNER names the corner (slow, typ or fast) and TARGETS_OUT the
# folder of the part file. TARGETS_DB may name another database than the
# build's finish.odb. The part is written only when every figure of the
# corner was found, so a session that stops leaves none.

source flow/settings.tcl
source $MACRO_LIST
foreach name {TARGETS_CORNER TARGETS_OUT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "check_targets: $name is not set"
        exit 1
    }
}
set corner $env(TARGETS_CORNER)
set folder $env(TARGETS_OUT)
set database [file join $BUILD_DIR finish.odb]
if {[info exists env(TARGETS_DB)] && $env(TARGETS_DB) ne ""} {
    set database $env(TARGETS_DB)
}
if {![file exists $database]} {
    puts "check_targets: missing $database"
    exit 1
}
file mkdir $folder

set figures {}
set report [open [file join $folder $corner.rpt] w]
puts $report "corner $corner"
puts $report "database $database"

proc figure {name value detail} {
    global figures report
    if {![string is double -strict $value]} {
        error "check_targets: no value for $name"
    }
    lappend figures $name $value
    puts $report [format "%-22s %10.4f  %s" $name $value $detail]
}

# ------------------------------------------------------------------------------
#  Layout, libraries and parasitics
# ------------------------------------------------------------------------------
read_lef $TECH_LEF
read_lef $STDCELL_LEF
foreach lef $MACRO_LEF {
    read_lef $lef
}
read_liberty $STDCELL_LIB($corner)
foreach lib [set MACRO_LIB_[string toupper $corner]] {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
set block [ord::get_db_block]

# The final database holds the metal fill, and the extraction counts it. On
# releases 1.1 and 1.2 it put delays and slews 2 to 3% above those of the
# same layout before fill.

foreach {layer ohms} $CUT_RESISTANCE {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $RCX_RULES
extract_parasitics -ext_model_file $RCX_RULES
set extracted [file join $folder extracted_$corner.spef]
set spef [file join $folder $corner.spef]
write_spef $extracted

# The corner's capacitance scale goes into the C_UNIT line, as sign-off
# writes its corners.
set scale [dict get $RC_CORNER_SCALE $corner]
set source [open $extracted r]
set target [open $spef w]
fconfigure $source -translation binary
fconfigure $target -translation binary
set scaled 0
while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+1\s+PF} $line]} {
        puts $target "*C_UNIT $scale PF"
        set scaled 1
        break
    }
    puts $target $line
}
fcopy $source $target
close $source
close $target
file delete $extracted
if {!$scaled} {
    error "check_targets: no *C_UNIT 1 PF line in the extraction"
}

# ------------------------------------------------------------------------------
#  Hold needed at the inputs, slow corner
# ------------------------------------------------------------------------------
# The release 1.6 layout targets are judged on the 128 MHz constraints as
# before. None of them depends on the clk period.
set FUNC_SDC galangal_icp_func.sdc

# Timed on a copy of the constraints without the port drivers, so that
# every input switches with zero transition. Each input of clk gets its
# edge at the clk pin, and the hold it needs is its worst hold slack with
# the sign reversed. The hold uncertainty is left out, as in the block's
# timing views, because the chip adds its own. This part runs first because
# the timer keeps port drivers through clear_sta, so they can only be added
# afterwards.
if {$corner eq "slow"} {
    set constraints [file join $folder constraints_$corner]
    file mkdir $constraints
    foreach sdc [glob constraints/*.sdc] {
        set channel [open $sdc r]
        set text [string map [list "\\\n" " "] [read $channel]]
        close $channel
        set kept [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\s}]
        set channel [open [file join $constraints [file tail $sdc]] w]
        puts -nonewline $channel [join $kept "\n"]
        close $channel
    }
    read_spef $spef
    read_sdc [file join $constraints $FUNC_SDC]
    read_spef $spef
    set_propagated_clock [all_clocks]

    set clk_inputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in {clk ring_clk}} continue
        set paths [find_timing_paths -from $port -path_delay min -group_path_count 1]
        if {[llength $paths] == 0} continue
        set start [get_property [lindex $paths 0] startpoint_clock]
        if {$start ne "" && [get_full_name $start] eq "clk"} {
            lappend clk_inputs $name
        }
    }
    if {[llength $clk_inputs] == 0} {
        error "check_targets: no inputs timed on clk"
    }

    set ports [get_ports $clk_inputs]
    set_input_delay 0 -clock clk $ports
    set_input_transition 0 $ports
    set_clock_uncertainty -hold 0 [get_clocks clk]
    set needed ""
    set where ""
    foreach port $clk_inputs {
        set paths [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            error "check_targets: no hold path from $port"
        }
        set hold [expr {-[get_property [lindex $paths 0] slack]}]
        if {$needed eq "" || $hold > $needed} {
            set needed $hold
            set where "$port to [get_full_name [get_property [lindex $paths 0] endpoint]]"
        }
    }
    figure input_hold $needed "$where, [llength $clk_inputs] inputs of clk"
    sta::clear_sta
}

# ------------------------------------------------------------------------------
#  Functional constraints
# ------------------------------------------------------------------------------
read_spef $spef
read_sdc [file join constraints $FUNC_SDC]
read_spef $spef
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
#  Register clock pins of clk
# ------------------------------------------------------------------------------
# Flops and latches only: SRAMs and clock gates, whose clock output is part
# of the tree, are left out.
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $cell] is_memory] == 1} continue
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} { set gate 1 }
        }
        if {$gate} continue
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne $clock} continue
        lappend pins $pin
    }
    return $pins
}

# Arrival midway between early and late, where the 5% derates cancel. This
# is the arrival against whose mean over the registers of clk the port
# budgets are set.
proc clock_arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "check_targets: no clock arrival at [get_full_name $pin]"
    }
    return [expr {($late + $early) / 2.0}]
}

# ------------------------------------------------------------------------------
#  Worst slew against its limit
# ------------------------------------------------------------------------------
# The timer lists pins by slack, not by ratio. A pin beyond the list has at
# least the last slack listed, so its ratio is below 1 - slack / limit for
# the largest limit listed. The list is long enough when that bound stays
# under the worst ratio found.
set SLEW_LIST 20000
with_output_to_variable text {
    report_check_types -max_slew -max_count $SLEW_LIST -digits 5 -no_line_splits
}
set worst_ratio -1.0
set worst_pin ""
set largest_limit 0.0
set last_slack ""
set listed 0
foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit slew slack]} continue
    incr listed
    set largest_limit [expr {max($largest_limit, $limit)}]
    set last_slack $slack
    if {$limit > 0 && $slew / $limit > $worst_ratio} {
        set worst_ratio [expr {$slew / $limit}]
        set worst_pin "$pin $slew of $limit ns"
    }
}
if {$listed == 0} {
    error "check_targets: no slew checks listed"
}
if {$listed >= $SLEW_LIST && 1.0 - $last_slack / $largest_limit >= $worst_ratio} {
    error "check_targets: $SLEW_LIST pins do not bound the worst slew ratio"
}
figure slew_to_limit [expr {100.0 * $worst_ratio}] $worst_pin

# ------------------------------------------------------------------------------
#  Slow corner
# ------------------------------------------------------------------------------
if {$corner eq "slow"} {
    # Clock insertion
    set pins [register_clock_pins clk]
    if {[llength $pins] == 0} {
        error "check_targets: no register clock pins on clk"
    }
    set arrivals {}
    foreach pin $pins {
        dict set arrivals [get_full_name [get_cells -of_objects $pin]] [clock_arrival $pin]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    figure clock_insertion $mean "mean of [dict size $arrivals] register clock pins"

    # Port registers, found as the flow's clock spread report finds them
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk ring_clk}} { lappend inputs $port }
    }
    set port_registers {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        if {[get_property $pin is_port]} continue
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        if {[get_property $pin is_port]} continue
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }

    # Port register window about the mean of every register
    set window 0.0
    set farthest ""
    set count 0
    dict for {name arrival} $arrivals {
        if {![dict exists $port_registers $name]} continue
        incr count
        set distance [expr {abs($arrival - $mean)}]
        if {$distance > $window} {
            set window $distance
            set farthest [format "%s at %.4f ns" $name $arrival]
        }
    }
    if {$count == 0} {
        error "check_targets: no port registers on clk"
    }
    figure port_register_window $window "$farthest, $count port registers"

    # Hold buffers, named by the flow's repair
    set hold 0
    foreach inst [$block getInsts] {
        if {![string match hold* [$inst getName]]} continue
        if {![regexp {^sg13g2_(buf|inv|dly)} [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                incr hold
                break
            }
        }
    }
    figure hold_buffers $hold "cells named hold*"
}

# ------------------------------------------------------------------------------
#  Typical corner
# ------------------------------------------------------------------------------
# The clock pins of flops, latches, clock gates and SRAMs are judged. The
# pins inside the tree are reported beside them and not judged: on both
# earlier releases the trunk buffers' inputs stood near 250 ps, where their
# registers' pins stood near 100 ps.
if {$corner eq "typ"} {
    set names {}
    set ports {}
    foreach net [sta::find_all_clk_nets] {
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
    }
    set sinks [all_registers -clock_pins]
    if {[llength $sinks] == 0} {
        error "check_targets: no register clock pins"
    }
    set tree_worst 0.0
    foreach pin [concat [get_pins $names] [get_ports $ports]] {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            error "check_targets: no slew at [get_full_name $pin]"
        }
        set tree_worst [expr {max($tree_worst, $slew)}]
    }
    set worst 0.0
    set where ""
    foreach pin $sinks {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            error "check_targets: no slew at [get_full_name $pin]"
        }
        if {$slew > $worst} {
            set worst $slew
            set where [get_full_name $pin]
        }
    }
    figure clock_pin_slew [expr {1000.0 * $worst}] \
        [format "%s, %d clock pins; %.1f ps at worst inside the tree" $where [llength $sinks] [expr {1000.0 * $tree_worst}]]
}

# ------------------------------------------------------------------------------
#  Part file
# ------------------------------------------------------------------------------
close $report
file delete $spef
set part [file join $folder $corner.part]
set channel [open $part.new w]
foreach {name value} $figures {
    if {[string is integer -strict $value]} {
        puts $channel "$name $value"
    } else {
        puts $channel [format "%s %.4f" $name $value]
    }
}
close $channel
file rename -force $part.new $part
puts "check_targets: $part"
