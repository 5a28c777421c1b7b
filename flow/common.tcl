# ==============================================================================
#  common.tcl                        Library loading shared by the stages
# ==============================================================================

source flow/settings.tcl
source $MACRO_LIST

# The layout tool's own steps stand behind procedures of neutral names.
if {![info exists ::env(LAYOUT_HOOKS)] || ![file readable $::env(LAYOUT_HOOKS)]} {
    error "common: LAYOUT_HOOKS names no readable file"
}
source $::env(LAYOUT_HOOKS)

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
#  Parasitics at sign-off's RC corners
# ------------------------------------------------------------------------------
# Sign-off times the slow corner on maximum RC and the fast corner on minimum
# RC, with the capacitance of one extraction scaled by RC_CORNER_SCALE. The
# same scaling goes into copies of the rules file, one a corner, so that
# every extraction after routing reads what sign-off reads at that corner.
proc scaled_rules {source scale target} {
    set in [open $source]
    set out [open $target w]
    set resistance 0
    while {[gets $in line] >= 0} {
        if {[string match "Metal *" $line]} { set resistance [string match "*RESOVER*" $line] }
        set fields [regexp -all -inline {\S+} $line]
        if {!$resistance && [llength $fields] == 4 && [string is double -strict [lindex $fields 0]]} {
            lassign $fields distance coupling fringe other
            set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $other]
        }
        puts $out $line
    }
    close $in
    close $out
}

proc corner_rules {corner} {
    global RCX_RULES RC_CORNER_SCALE BUILD_DIR
    set target [file join $BUILD_DIR rc_$corner.rules]
    # sessions that run side by side each write a copy and rename it
    scaled_rules $RCX_RULES [dict get $RC_CORNER_SCALE $corner] $target.[pid]
    file rename -force $target.[pid] $target
    return $target
}

# Cut resistances are the process's, as in sign-off.
proc set_cut_resistance {} {
    global CUT_RESISTANCE
    foreach {layer ohms} $CUT_RESISTANCE {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}

# Extraction at each loaded corner's RC corner, handed to the timer corner by
# corner.
proc extract_corners {corners {tag ""}} {
    global BUILD_DIR
    set_cut_resistance
    foreach corner $corners {
        extract_parasitics -ext_model_file [corner_rules $corner]
        set spef [file join $BUILD_DIR rc_$tag$corner.spef]
        write_spef $spef
        if {[llength $corners] > 1} {
            read_spef -corner $corner $spef
        } else {
            read_spef $spef
        }
    }
}

# ------------------------------------------------------------------------------
#  Route summary
# ------------------------------------------------------------------------------
# Router violations, nets left without wires, and the worst setup and hold
# slack at each loaded corner, one "name value" line each, for the checks
# that judge a routed stage.
proc write_route_summary {file drc_report corners} {
    set violations 0
    set channel [open $drc_report]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type*" $line]} { incr violations }
    }
    close $channel

    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { incr unrouted }
    }

    set out [open $file w]
    puts $out "drc_violations $violations"
    puts $out "unrouted_nets $unrouted"
    foreach corner $corners {
        foreach {name side} {setup max hold min} {
            set worst ""
            foreach end [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1 -sort_by_slack] {
                set slack [get_property $end slack]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            if {$worst eq ""} { error "write_route_summary: no $name paths at $corner" }
            puts $out [format "%s_%s %.4f" $name $corner $worst]
        }
    }
    close $out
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

# A cell that the repairs add before a macro pin can land beside the macro's
# far edge, and its wire then runs round the macro (on trial t36 a hold cell
# below a point buffer drove 376 um of wire to the facing macro's pin, at
# 111% of the pin's slew limit). Each cell whose name matches the pattern
# and whose output reaches macro inputs alone, through other such cells, is
# moved a row clear of the pin's edge of the macro, where it joins the
# channel region at the next legalization.
proc macro_pin_spot {iterm} {
    global ROW_HEIGHT
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set row   [expr {round($ROW_HEIGHT * $dbu)}]
    set macro [[$iterm getInst] getBBox]
    set box   [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y - [$macro yMin] < [$macro yMax] - $y} {
        return [list $x [expr {[$macro yMin] - 2 * $row}]]
    }
    return [list $x [expr {[$macro yMax] + $row}]]
}

proc macro_pin_of {inst pattern} {
    set pin ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set cell [$load getInst]
            if {[[$cell getMaster] isBlock]} {
                set pin $load
            } elseif {[string match $pattern [$cell getName]]} {
                set pin [macro_pin_of $cell $pattern]
                if {$pin eq ""} { return "" }
            } else {
                return ""
            }
        }
    }
    return $pin
}

proc pull_cells_to_macro_pins {pattern} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set pin [macro_pin_of $inst $pattern]
        if {$pin eq ""} continue
        $inst setLocation {*}[macro_pin_spot $pin]
        incr moved
    }
    puts "pull_cells_to_macro_pins: $moved cells $pattern moved beside their macro pins"
}

# A clock net whose registers stand partly in a channel region and partly
# outside it runs round the macros between them: on the first placement by
# regions one leaf of buf_2 drove two model-load registers south of lane 1's
# inner bank row and one in its channel over 1,134 um of wire, at 422 ps of
# slew at the typical corner. The channel's registers of such a net get a
# buffer of the same size of their own, at their middle, and the net's
# driver, which then drives that buffer round the macros (593 um on trial
# t24, 240 ps at its own registers with a buf_2), becomes a buf_8.
# Placement estimates do not see the way round the macros.
proc split_channel_clock_nets {pattern} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set boxes {}
    foreach region [$block getRegions] {
        if {[llength [$region getGroups]] == 0} continue
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set count 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} continue
        set inside {}
        set outside 0
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            set bbox [[$iterm getInst] getBBox]
            set cx [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
            set cy [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
            set home -1
            foreach box $boxes index [lsearch -all $boxes *] {
                lassign $box x0 y0 x1 y1
                if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} { set home $index; break }
            }
            if {$home < 0} { incr outside; continue }
            dict lappend inside $home [list $iterm $cx $cy]
        }
        if {$outside == 0 || [dict size $inside] == 0} continue
        dict for {home loads} $inside {
            set pins {}
            set sx 0.0
            set sy 0.0
            foreach load $loads {
                lassign $load iterm cx cy
                lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                set sx [expr {$sx + $cx}]
                set sy [expr {$sy + $cy}]
            }
            set x [expr {$sx / [llength $loads] / $dbu}]
            set y [expr {$sy / [llength $loads] / $dbu}]
            insert_buffer -buffer_cell [[$inst getMaster] getName] -load_pins [get_pins $pins] \
                -location [list $x $y] -buffer_name clkbuf_channel -net_name clknet_channel
            incr count
        }
        if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
            $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
        }
        # The tree's balance sized such a leaf back to a buf_4, and its wire
        # round the bank row then gave the clock pins on it 119 ps of slew at
        # the typical corner (trial t46), so the leaf is kept as it is.
        $inst setDoNotTouch 1
    }
    puts "split_channel_clock_nets: $count clock nets split at the channel regions"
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
