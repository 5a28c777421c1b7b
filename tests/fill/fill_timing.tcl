# ==============================================================================
#  fill_timing.tcl                   Timing figures with and without metal fill
# ==============================================================================
# Run by the layout tool from the repository root, one session a corner and
# fill variant: FILL (with or without), FILL_CORNER (slow, typ or fast) and
# FILL_OUT, the folder of the results. FILL_DB may name another database
# than the build's finish.odb. The typical session leaves its parasitics and
# a DEF of the layout for tests/fill/fill_power.tcl. The part is written
# only when every figure of the session was found, so a session that stops
# leaves none.

source flow/common.tcl

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} {
        puts "fill_timing: $name is not set"
        exit 1
    }
    return $default
}
set fill     [setting FILL]
set corner   [setting FILL_CORNER]
set folder   [setting FILL_OUT]
set database [setting FILL_DB [file join $BUILD_DIR finish.odb]]
if {$fill ni {with without} || $corner ni {slow typ fast}} {
    puts "fill_timing: FILL must be with or without, FILL_CORNER slow, typ or fast"
    exit 1
}
if {![file exists $database]} {
    puts "fill_timing: missing $database"
    exit 1
}
file mkdir $folder
set session ${fill}_$corner

# Worst paths listed for each check and mode, and the bounds below which
# every endpoint and above which every slew is listed with its nets. The
# bounds lie beyond the project's targets, which the table judges.
set PATH_COUNT  [setting FILL_PATHS 5]
set LIST_SETUP  [setting FILL_LIST_SETUP 0.30]
set LIST_HOLD   [setting FILL_LIST_HOLD 0.15]
set LIST_SLEW   [setting FILL_LIST_SLEW 0.70]

set figures [list list_setup $LIST_SETUP list_hold $LIST_HOLD list_slew [expr {100.0 * $LIST_SLEW}]]
set report [open [file join $folder $session.rpt] w]
set listing [open [file join $folder $session.tsv.new] w]
puts $report "session  $session"
puts $report "database $database"
puts $listing "fill\tcorner\ttiming\tcheck\tvalue\tstartpoint\tendpoint\tnets"

proc figure {name value detail} {
    global figures report
    if {![string is double -strict $value]} {
        error "fill_timing: no value for $name"
    }
    lappend figures $name $value
    set shown [expr {[string is integer -strict $value] ? $value : [format %.4f $value]}]
    puts $report [format "%-28s %10s  %s" $name $shown $detail]
}

# ------------------------------------------------------------------------------
#  Layout and fill
# ------------------------------------------------------------------------------
load_libraries [list $corner]
read_db $database
set ::clock_tree_built 1
set block [ord::get_db_block]

# The fill is taken out of this session's copy only.
set shapes [llength [$block getFills]]
if {$fill eq "without"} {
    foreach shape [$block getFills] {
        odb::dbFill_destroy $shape
    }
}
figure fill_shapes [llength [$block getFills]] "of $shapes in the database"

# ------------------------------------------------------------------------------
#  Extraction
# ------------------------------------------------------------------------------
# One extraction on the nominal rules, with the corner's capacitance scale
# in the C_UNIT line, as sign-off writes its corners.
set_cut_resistance
define_process_corner -ext_model_index 0 $RCX_RULES
extract_parasitics -ext_model_file $RCX_RULES
set extracted [file join $folder extracted_$session.spef]
set spef [file join $folder $session.spef]
write_spef $extracted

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
    error "fill_timing: no *C_UNIT 1 PF line in the extraction"
}

# ------------------------------------------------------------------------------
#  Paths and their nets
# ------------------------------------------------------------------------------
proc path_nets {path} {
    set nets {}
    foreach point [get_property $path points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {$net eq ""} continue
        set name [get_full_name $net]
        if {[lsearch -exact $nets $name] < 0} { lappend nets $name }
    }
    return $nets
}

proc pin_net {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { return "" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return "" }
    return [get_full_name $net]
}

proc list_row {timing check value start end nets} {
    global listing fill corner
    puts $listing [join [list $fill $corner $timing $check $value $start $end [join $nets " "]] \t]
}

# Worst slack of each check, the worst paths in the report, and every
# endpoint under the bound in the listing, each by its worst path. A timing
# is a mode at one speed grade (func_128, func_140) or the shift mode.
proc slack_figures {timing} {
    global PATH_COUNT LIST_SETUP LIST_HOLD report
    foreach {check delay bound} [list setup max $LIST_SETUP hold min $LIST_HOLD] {
        set worst [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
        if {[llength $worst] == 0} {
            error "fill_timing: no $check paths in $timing"
        }
        set worst_slack [get_property [lindex $worst 0] slack]
        set ends [find_timing_paths -path_delay $delay -sort_by_slack -slack_max $bound \
            -group_path_count 1000000 -endpoint_path_count 1]
        set shown [lrange [find_timing_paths -path_delay $delay -sort_by_slack \
            -group_path_count $PATH_COUNT -endpoint_path_count 1] 0 [expr {$PATH_COUNT - 1}]]

        set violating 0
        set listed {}
        foreach path [concat $ends $shown] {
            set end [get_full_name [get_property $path endpoint]]
            if {[dict exists $listed $end]} continue
            dict set listed $end 1
            set slack [get_property $path slack]
            if {$slack < 0} { incr violating }
            list_row $timing $check [format %.4f $slack] \
                [get_full_name [get_property $path startpoint]] $end [path_nets $path]
        }
        figure ${check}_$timing $worst_slack "worst $check slack"
        figure ${check}_violating_$timing $violating "endpoints below zero"

        puts $report ""
        puts $report "$check $timing, worst paths"
        foreach path $shown {
            set nets [path_nets $path]
            puts $report [format "  %9.4f  %s -> %s" [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            puts $report "             nets: [join $nets { }]"
        }
        puts $report ""
    }
}

# ------------------------------------------------------------------------------
#  Slew against its limit
# ------------------------------------------------------------------------------
# The timer lists pins by slack, not by ratio. A pin beyond the list has at
# least the last slack listed, so its ratio is below 1 - slack / limit for
# the largest limit listed. The list is long enough when that bound stays
# under every ratio that must be listed.
proc slew_figures {mode} {
    global LIST_SLEW
    set count 20000
    with_output_to_variable text {
        report_check_types -max_slew -max_count $count -digits 5 -no_line_splits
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
        if {$limit <= 0} continue
        set ratio [expr {$slew / $limit}]
        if {$ratio > $worst_ratio} {
            set worst_ratio $ratio
            set worst_pin "$pin $slew of $limit ns"
        }
        if {$ratio > $LIST_SLEW} {
            list_row $mode slew [format %.2f [expr {100.0 * $ratio}]] "" $pin [list [pin_net $pin]]
        }
    }
    if {$listed == 0} {
        error "fill_timing: no slew checks listed"
    }
    if {$listed >= $count && 1.0 - $last_slack / $largest_limit >= min($worst_ratio, $LIST_SLEW)} {
        error "fill_timing: $count pins do not bound the slew ratios"
    }
    figure slew_to_limit_$mode [expr {100.0 * $worst_ratio}] $worst_pin
}

# ------------------------------------------------------------------------------
#  Clock figures
# ------------------------------------------------------------------------------
# Register clock pins of clk: flops and latches only, without SRAMs and
# clock gates, whose clock output is part of the tree.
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

# Mean insertion, midway between early and late arrival, where the 5%
# derates cancel, and the port registers' window about that mean.
proc insertion_figures {} {
    set arrivals {}
    foreach pin [register_clock_pins clk] {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            error "fill_timing: no clock arrival at [get_full_name $pin]"
        }
        dict set arrivals [get_full_name [get_cells -of_objects $pin]] [expr {($late + $early) / 2.0}]
    }
    if {[dict size $arrivals] == 0} {
        error "fill_timing: no register clock pins on clk"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    figure clock_insertion $mean "mean of [dict size $arrivals] register clock pins"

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
    set window 0.0
    set farthest ""
    set count 0
    dict for {name arrival} $arrivals {
        if {![dict exists $port_registers $name]} continue
        incr count
        if {abs($arrival - $mean) > $window} {
            set window [expr {abs($arrival - $mean)}]
            set farthest [format "%s at %.4f ns" $name $arrival]
        }
    }
    if {$count == 0} {
        error "fill_timing: no port registers on clk"
    }
    figure port_register_window $window "$farthest, $count port registers"
}

proc advance_figures {} {
    global SRAM_CLOCK_ADVANCE SRAM_ADVANCE_WINDOW report corner
    lassign [macro_advance_lines [macro_advances clk] $SRAM_CLOCK_ADVANCE $SRAM_ADVANCE_WINDOW] lines outside advances
    puts $report "SRAM clock advance, aim $SRAM_CLOCK_ADVANCE ns within $SRAM_ADVANCE_WINDOW ns"
    puts $report [join $lines \n]
    if {$corner eq "slow"} {
        figure sram_advance_aim $SRAM_CLOCK_ADVANCE "settings of the layout"
        figure sram_advance_window $SRAM_ADVANCE_WINDOW "settings of the layout"
    }
    figure sram_advance_min [tcl::mathfunc::min {*}$advances] "[llength $advances] SRAMs"
    figure sram_advance_max [tcl::mathfunc::max {*}$advances] "[llength $advances] SRAMs"
    figure sram_advance_outside $outside "outside the window"
}

proc clock_pin_slew_figure {} {
    set worst 0.0
    set where ""
    set sinks [all_registers -clock_pins]
    foreach pin $sinks {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            error "fill_timing: no slew at [get_full_name $pin]"
        }
        if {$slew > $worst} {
            set worst $slew
            set where [get_full_name $pin]
        }
    }
    figure clock_pin_slew [expr {1000.0 * $worst}] "$where, [llength $sinks] clock pins"
}

# ------------------------------------------------------------------------------
#  Modes and speed grades
# ------------------------------------------------------------------------------
# The functional mode is timed at both grades, each from its own SDC. The
# shift constraints are the same at both grades and are timed once. Slack
# is judged at every corner, the clock pins' slew at the typical one,
# insertion and the port window at the slow one. Slews and the clock
# figures do not depend on the period, so they are taken at 140 MHz only.
set TIMINGS {
    func_128 constraints/galangal_icp_func.sdc     {}
    func_140 constraints/galangal_icp_func_140.sdc {slews clock}
    shift    constraints/galangal_icp_shift.sdc    {slews}
}
source flow/macro_clock.tcl
foreach {timing sdc measured} $TIMINGS {
    read_spef $spef
    read_sdc $sdc
    read_spef $spef
    set_propagated_clock [all_clocks]
    figure clk_period_$timing [get_property [get_clocks clk] period] $sdc

    slack_figures $timing
    if {"slews" in $measured} {
        slew_figures [lindex [split $timing _] 0]
    }
    if {"clock" in $measured} {
        switch $corner {
            slow {
                insertion_figures
                advance_figures
            }
            fast {
                advance_figures
            }
            typ {
                clock_pin_slew_figure
            }
        }
    }
    sta::clear_sta
}

# ------------------------------------------------------------------------------
#  Part file
# ------------------------------------------------------------------------------
close $report
close $listing
if {$corner eq "typ"} {
    write_def [file join $folder $session.def]
} else {
    file delete $spef
}
file rename -force [file join $folder $session.tsv.new] [file join $folder $session.tsv]
set part [file join $folder $session.part]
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
puts "fill_timing: $part"
