# ==============================================================================
#  views.tcl                         Hand-off views of the finished layout
# ==============================================================================
# VIEW_STEP names the step of this session: parasitics, model (with
# VIEW_CORNER), abstract or constraints (with VIEW_MODE: func, func_140 or
# shift). Each timing model gets a session of its own, because with several
# corners loaded the fast model takes the slow clock-to-output.

source flow/settings.tcl
if {[info exists env(BUILD_DIR)]} {
    set BUILD_DIR $env(BUILD_DIR)
}
source [file join $BUILD_DIR macros.tcl]

set step   $env(VIEW_STEP)
if {$step ni {parasitics model abstract constraints}} {
    error "views: unknown VIEW_STEP $step"
}
set corner [expr {[info exists env(VIEW_CORNER)] ? $env(VIEW_CORNER) : "slow"}]
set views  [file join $BUILD_DIR views]
set work   [file join $views work]
file mkdir $views $work

# Sign-off extracts once and times the slow corner on maximum and the fast
# corner on minimum RC by scaling every capacitance (the SPEF's C_UNIT).
set CAP_SCALE [dict map {rc_corner rc_scale} $RC_CORNER_SCALE {format %g $rc_scale}]

# ------------------------------------------------------------------------------
#  Layout and libraries of one corner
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
read_db [file join $BUILD_DIR finish.odb]
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
#  Parasitics
# ------------------------------------------------------------------------------
if {$step eq "parasitics"} {
    foreach {layer ohms} $CUT_RESISTANCE {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 $RCX_RULES
    extract_parasitics -ext_model_file $RCX_RULES
    set extracted [file join $work $DESIGN.spef]
    write_spef $extracted

    # Only the C_UNIT line differs between corners, so the rest is copied whole.
    dict for {spef_corner scale} $CAP_SCALE {
        set source [open $extracted r]
        set target [open [file join $work ${DESIGN}_$spef_corner.spef] w]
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
        if {!$scaled} {
            error "views: no *C_UNIT 1 PF line in $extracted"
        }
    }
    file delete $extracted
    dict for {spef_corner scale} $CAP_SCALE {
        file rename -force [file join $work ${DESIGN}_$spef_corner.spef] [file join $views ${DESIGN}_$spef_corner.spef]
    }
}

# ------------------------------------------------------------------------------
#  Timing model of one corner
# ------------------------------------------------------------------------------
if {$step eq "model"} {
    # The port driving cells would be counted into every arc of the model,
    # so the functional constraints are read without them.
    set constraints [file join $work constraints_$corner]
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

    # The models are written from the 128 MHz constraints. Their arcs do not
    # depend on the clk period, the only difference between the grades. The
    # SDC's loads need the parasitics read again after it.
    set spef [file join $views ${DESIGN}_$corner.spef]
    read_spef $spef
    read_sdc [file join $constraints galangal_icp_func.sdc]
    read_spef $spef

    set library [file join $work ${DESIGN}_$corner.lib]
    regsub {^sg13g2_stdcell_} [file rootname [file tail $STDCELL_LIB($corner)]] {} condition
    write_timing_model -library_name ${DESIGN}_$condition -cell_name $DESIGN $library

    # Insertion delay from each clock pin to the register clock pins, with
    # the block's derates, stated in the model's comment.
    set note "Timing model of $DESIGN at $corner, func mode. Delays are nominal,\
        setup and hold checks include the block's derates. Clock insertion delay in ns (early, mean, late):"
    foreach clock {clk ring_clk} {
        with_output_to_variable report [list report_clock_latency -clock $clock -digits 3]
        if {![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $report -> early late]} {
            error "views: no latency of $clock in\n$report"
        }
        set mean [mean_clock_arrival $clock]
        append note [format " %s %.3f, %.3f, %.3f;" $clock $early $mean $late]
        puts [format "views: %s insertion at %s, early %.3f ns, mean %.3f ns, late %.3f ns" \
            $clock $corner $early $mean $late]
    }

    set channel [open $library r]
    set text [read $channel]
    close $channel
    if {![regsub {comment : "";} $text "comment : \"[string trimright $note {;}].\";" text]} {
        error "views: no empty comment in $library"
    }
    set channel [open [file join $views ${DESIGN}_$corner.lib] w]
    puts -nonewline $channel $text
    close $channel
    file delete $library
}

# ------------------------------------------------------------------------------
#  Abstract and netlist
# ------------------------------------------------------------------------------
if {$step eq "abstract"} {
    write_abstract_lef [file join $views $DESIGN.lef]
    write_verilog [file join $views $DESIGN.v]
}

# ------------------------------------------------------------------------------
#  Constraints of one mode
# ------------------------------------------------------------------------------
# The port budgets count from the register nearest the mean clock arrival,
# which is chosen here on the slow parasitics and written out by name. Each
# view keeps the name of its source.
set VIEW_SDC {
    func     galangal_icp_func.sdc
    func_140 galangal_icp_func_140.sdc
    shift    galangal_icp_shift.sdc
}
if {$step eq "constraints"} {
    set mode $env(VIEW_MODE)
    if {![dict exists $VIEW_SDC $mode]} {
        error "views: unknown VIEW_MODE $mode"
    }
    set sdc [dict get $VIEW_SDC $mode]
    read_spef [file join $views ${DESIGN}_slow.spef]
    read_sdc [file join constraints $sdc]
    write_sdc [file join $views $sdc]
}
