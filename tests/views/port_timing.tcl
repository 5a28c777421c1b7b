# ==============================================================================
#  port_timing.tcl                   Port timing of the routed layout
# ==============================================================================
# Run by the layout tool from the repository root, with CHECK_CORNER naming
# the corner and CHECK_DIR the folder of the report. BUILD_DIR may name
# another build than the settings' one.

source flow/settings.tcl
if {[info exists env(BUILD_DIR)]} {
    set BUILD_DIR $env(BUILD_DIR)
}
foreach name {CHECK_CORNER CHECK_DIR} {
    if {![info exists env($name)]} {
        puts "FAIL  port_timing  $name is not set"
        exit 1
    }
}
set corner $env(CHECK_CORNER)
set folder $env(CHECK_DIR)
set database [file join $BUILD_DIR finish.odb]
if {![file exists $database]} {
    puts "FAIL  port_timing  missing $database"
    exit 1
}
source [file join $BUILD_DIR macros.tcl]
file mkdir $folder

# Capacitance scale of each corner in sign-off's timing (the SPEF's C_UNIT)
set scale [dict get $RC_CORNER_SCALE $corner]

# Output loads, in pF, at which clock-to-output is measured
set LOADS {0.0 0.05}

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

foreach {layer ohms} $CUT_RESISTANCE {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $RCX_RULES
extract_parasitics -ext_model_file $RCX_RULES
set extracted [file join $folder extracted_$corner.spef]
set spef [file join $folder $corner.spef]
write_spef $extracted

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
    puts "FAIL  port_timing  no *C_UNIT 1 PF line in the extraction"
    exit 1
}

# ------------------------------------------------------------------------------
#  Functional constraints without port drivers
# ------------------------------------------------------------------------------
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
# The 128 MHz constraints, from which the timing models are written
read_spef $spef
read_sdc [file join $constraints galangal_icp_func.sdc]
read_spef $spef

# The model leaves the clock uncertainty out of its checks and the derates
# out of its delays, so the report carries both for the comparison.
set channel [open [file join $constraints ${DESIGN}_interface.sdc] r]
set text [read $channel]
close $channel
foreach {name pattern} {
    uncertainty_setup {set_clock_uncertainty -setup\s+(\S+)}
    uncertainty_hold  {set_clock_uncertainty -hold\s+(\S+)}
    derate_early      {set_timing_derate -early\s+(\S+)}
    derate_late       {set_timing_derate -late\s+(\S+)}
} {
    if {![regexp $pattern $text -> margin($name)]} {
        puts "FAIL  port_timing  no $name in the constraints"
        exit 1
    }
}

# ------------------------------------------------------------------------------
#  Sample ports
# ------------------------------------------------------------------------------
set INPUTS {
    pts_tdata[0] clk   pts_tdata[37] clk   pts_tdata[63] clk   pts_tvalid clk   pts_tlast clk
    mdl_tdata[0] clk   mdl_tdata[31] clk   mdl_tdata[63] clk   mdl_tvalid clk   mdl_tlast clk
    pose_ready clk
    ring_in_valid ring_clk   ring_in_data[0] ring_clk   ring_in_data[15] ring_clk
    scan_in[0] clk   scan_in[7] clk   scan_in[15] ring_clk
}
set OUTPUTS {
    pts_tready clk   mdl_tready clk
    pose_valid clk   pose_data[0] clk   pose_data[80] clk   pose_data[159] clk
    ring_out_valid ring_clk   ring_out_data[0] ring_clk   ring_out_data[15] ring_clk
    scan_out[0] clk   scan_out[15] ring_clk
}

# Worst path of one edge, as "slack arrival", or "none"
proc worst_path {args} {
    with_output_to_variable report [list report_checks {*}$args -digits 5]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $report -> slack]} {
        return none
    }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+data arrival time} $report -> arrival]} {
        error "port_timing: slack without arrival in\n$report"
    }
    return [list $slack $arrival]
}

set report [open [file join $folder port_timing_$corner.rpt] w]
puts $report "corner $corner"
puts $report "spef $spef"
puts $report "derate early $margin(derate_early) late $margin(derate_late)"
foreach clock {clk ring_clk} {
    puts $report "clock $clock period [get_property [get_clocks $clock] period] setup_uncertainty $margin(uncertainty_setup) hold_uncertainty $margin(uncertainty_hold)"
}

# ------------------------------------------------------------------------------
#  Inputs: setup and hold from the clock pin's edge
# ------------------------------------------------------------------------------
# Each port is timed with no delay outside, as the model's checks are.
foreach {port clock} $INPUTS {
    set_input_delay 0 -clock $clock [get_ports $port]
}
foreach {port clock} $INPUTS {
    foreach edge {rise fall} {
        lassign [worst_path -${edge}_from [get_ports $port] -path_delay max] slack
        puts $report "input $port $clock setup $edge $slack"
        lassign [worst_path -${edge}_from [get_ports $port] -path_delay min] slack
        puts $report "input $port $clock hold $edge $slack"
    }
}

# ------------------------------------------------------------------------------
#  Outputs: clock to output from the clock pin's edge
# ------------------------------------------------------------------------------
foreach {port clock} $OUTPUTS {
    set_output_delay 0 -clock $clock [get_ports $port]
}
foreach load $LOADS {
    foreach {port clock} $OUTPUTS {
        set_load $load [get_ports $port]
    }
    # Loads set after the parasitics are timed only once these are read again.
    read_spef $spef
    foreach {port clock} $OUTPUTS {
        foreach edge {rise fall} {
            set late  [lindex [worst_path -${edge}_to [get_ports $port] -path_delay max] 1]
            set early [lindex [worst_path -${edge}_to [get_ports $port] -path_delay min] 1]
            puts $report "output $port $clock $load $edge [expr {$late eq {} ? {none} : $late}] [expr {$early eq {} ? {none} : $early}]"
        }
    }
}

puts $report "end"
close $report
puts "port_timing: [file join $folder port_timing_$corner.rpt]"
