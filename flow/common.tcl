# ==============================================================================
#  common.tcl                        Library loading shared by the stages
# ==============================================================================

source flow/settings.tcl
source $MACRO_LIST

# ------------------------------------------------------------------------------
#  Libraries
# ------------------------------------------------------------------------------
# Reads LEF and the Liberty of the given corners (slow, typ, fast). With more
# than one corner each library is tied to its corner.
proc load_libraries {corners} {
    global TECH_LEF STDCELL_LEF MACRO_LEF STDCELL_LIB MACRO_LIB_SLOW MACRO_LIB_TYP MACRO_LIB_FAST
    read_lef $TECH_LEF
    read_lef $STDCELL_LEF
    foreach lef $MACRO_LEF {
        read_lef $lef
    }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set macro_libs [set MACRO_LIB_[string toupper $corner]]
        foreach lib [concat [list $STDCELL_LIB($corner)] $macro_libs] {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

# ------------------------------------------------------------------------------
#  Constraints
# ------------------------------------------------------------------------------
# The flow times the functional constraints with scan_en left free, so that
# shift paths get their hold repaired as well. test_mode stays at 0, because
# the reset bypass would otherwise hold the whole reset tree to the functional
# bound. Sign-off holds each mode by its own case analysis.
proc load_constraints {} {
    global SDC_FUNC SET_RC DONT_USE
    read_sdc $SDC_FUNC
    unset_case_analysis [get_ports scan_en]
    source $SET_RC
    set_dont_use $DONT_USE
}

# ------------------------------------------------------------------------------
#  Channel regions
# ------------------------------------------------------------------------------
# The legalizer keeps a cell outside every region whose group it does not
# belong to. Tie cells, repair buffers, clock buffers and hold cells that the
# stages add at the macro pins would then be pushed out of the channels to
# their mouths, and their nets with them. Before each legalization, a cell
# of no group whose centre lies in a region joins that region's group.
proc adopt_region_cells {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach region [$block getRegions] {
        set groups [$region getGroups]
        if {[llength $groups] == 0} continue
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
        }
    }
    set count 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set bbox [$inst getBBox]
        set cx [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
        set cy [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1 group
            if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    puts "adopt_region_cells: $count cells joined the channel regions"
}

# Clock buffers whose loads all stand in one channel region move to the
# middle of their loads and join the region. The tree builder legalizes its
# cells as any cell of no group, outside the regions, which put the leaf
# buffers of the channel registers beyond the inner bank rows, on nets of
# up to 1.1 mm round the macros with 0.6 ns of slew.
proc pull_clock_buffers_into_regions {pattern} {
    set block [ord::get_db_block]
    set boxes {}
    foreach region [$block getRegions] {
        set groups [$region getGroups]
        if {[llength $groups] == 0} continue
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
        }
    }
    set count 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output [$iterm getNet] }
        }
        if {$output eq ""} continue
        set home ""
        set sx 0
        set sy 0
        set loads 0
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            set bbox [[$iterm getInst] getBBox]
            set cx [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
            set cy [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
            set inside ""
            foreach box $boxes {
                lassign $box x0 y0 x1 y1 group
                if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} { set inside $box; break }
            }
            if {$inside eq "" || ($home ne "" && $inside ne $home)} { set home ""; set loads 0; break }
            set home $inside
            incr sx $cx
            incr sy $cy
            incr loads
        }
        if {$loads == 0} continue
        set group [lindex $home 4]
        if {[$inst getGroup] eq "NULL"} { $group addInst $inst }
        $inst setLocation [expr {$sx / $loads}] [expr {$sy / $loads}]
        $inst setPlacementStatus PLACED
        incr count
    }
    puts "pull_clock_buffers_into_regions: $count clock buffers moved into the channel regions"
}
