# ==============================================================================
#  units.tcl                         RTL units and placement regions
# ==============================================================================

# ------------------------------------------------------------------------------
#  Unit of each cell
# ------------------------------------------------------------------------------
# Registers and macros keep their RTL path, other cells do not. A cell
# without a path belongs to the unit of the named cells and output ports that
# it drives through other such cells, and where these lie in several units,
# to their lowest common level, as in the specification's cell count. Cells
# that drive nothing (taps, fill) go to the top level, written "top", and
# the spare groups to "spare".

# A generate scope is joined to the instance inside it (gen_lane[0].u_lane).
proc unit_of_name {name} {
    set parts [regexp -all -inline {(?:gen_\w+\[\d+\]\.)?[^.]+} [string map {\\ {}} $name]]
    if {[llength $parts] < 2} { return "" }
    join [lrange $parts 0 end-1] .
}

proc common_unit {units} {
    set paths [lmap unit $units {
        expr {$unit eq "top" ? {} : [regexp -all -inline {(?:gen_\w+\[\d+\]\.)?[^.]+} $unit]}
    }]
    set common {}
    for {set depth 0} 1 {incr depth} {
        set parts [lsort -unique [lmap path $paths {lindex $path $depth}]]
        if {[llength $parts] != 1 || [lindex $parts 0] eq ""} break
        lappend common [lindex $parts 0]
    }
    expr {[llength $common] ? [join $common .] : "top"}
}

proc cell_units {} {
    set block [ord::get_db_block]
    set unit  {}
    set loads {}
    foreach inst [$block getInsts] {
        dict set unit [$inst getName] [unit_of_name [$inst getName]]
    }

    # spare groups belong to no unit, whatever an ECO has joined to them
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} { dict set unit [$inst getName] spare }
    }

    # loads of each unnamed cell: unnamed cells, and the units reached
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict get $unit $name] ne ""} continue
        set next {}
        set found {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]]} { dict set found top 1 }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set other [[$load getInst] getName]
                set home [dict get $unit $other]
                if {$home eq "spare"} continue
                if {$home eq ""} { lappend next $other } else { dict set found $home 1 }
            }
        }
        dict set loads $name [list $next [dict keys $found]]
    }

    # forward walk, iterative so that long buffer chains need no deep stack
    set reach {}
    dict for {start entry} $loads {
        if {[dict exists $reach $start]} continue
        set stack [list [list $start 0]]
        while {[llength $stack]} {
            lassign [lindex $stack end] name expanded
            set stack [lreplace $stack[set stack {}] end end]
            if {[dict exists $reach $name]} continue
            lassign [dict get $loads $name] next found
            if {!$expanded} {
                lappend stack [list $name 1]
                foreach other $next {
                    if {![dict exists $reach $other]} { lappend stack [list $other 0] }
                }
                continue
            }
            set all {}
            foreach home $found { dict set all $home 1 }
            foreach other $next {
                # a loop of unnamed cells leaves a member open; it adds nothing
                if {[dict exists $reach $other]} {
                    foreach home [dict get $reach $other] { dict set all $home 1 }
                }
            }
            dict set reach $name [dict keys $all]
        }
    }
    dict for {name found} $reach {
        dict set unit $name [expr {[llength $found] ? [common_unit $found] : "top"}]
    }
    return $unit
}

# ------------------------------------------------------------------------------
#  Placement regions
# ------------------------------------------------------------------------------
# The halves meet at the core's centre line. The spine is a band of
# SPINE_HEIGHT about that line, moved SPINE_SHIFT south, from the bank block's west edge, less the
# halo, to the core's east edge, where its last POSE_WIDTH holds the pose
# output beside its pins. The edge units take EDGE_HEIGHT of the north-west
# corner west of the bank block, where the point, model and ring pins
# stand. Each lane's region is the rest of its own half.
# Boxes are in microns: {x0 y0 x1 y1}.
proc plan_regions {} {
    global SPINE_HEIGHT SPINE_SHIFT POSE_WIDTH EDGE_HEIGHT MACRO_HALO_X
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}] x0 y0 x1 y1
    set middle [expr {($y0 + $y1) / 2.0}]

    # bank block's west edge, by query
    set west $x1
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match *u_bank_* [$inst getName]]} {
            set west [expr {min($west, double([[$inst getBBox] xMin]) / $dbu)}]
        }
    }
    set spine_x0 [expr {$west - $MACRO_HALO_X}]
    set spine_y0 [expr {$middle - $SPINE_SHIFT - $SPINE_HEIGHT / 2.0}]
    set spine_y1 [expr {$middle - $SPINE_SHIFT + $SPINE_HEIGHT / 2.0}]
    set edge_y0  [expr {$y1 - $EDGE_HEIGHT}]
    set pose_x0  [expr {$x1 - $POSE_WIDTH}]

    dict create \
        middle $middle \
        south  [list [list $x0 $y0 $x1 $middle]] \
        north  [list [list $x0 $middle $x1 $y1]] \
        spine  [list [list $spine_x0 $spine_y0 $x1 $spine_y1]] \
        core   [list [list $spine_x0 $spine_y0 $pose_x0 $spine_y1]] \
        pose   [list [list $pose_x0 $spine_y0 $x1 $spine_y1]] \
        edge   [list [list $x0 $edge_y0 $spine_x0 $y1]] \
        lane_0 [list [list $x0 $y0 $x1 $spine_y0] [list $x0 $spine_y0 $spine_x0 $middle]] \
        lane_1 [list [list $spine_x0 $spine_y1 $x1 $y1] [list $x0 $spine_y1 $spine_x0 $edge_y0] \
                     [list $x0 $middle $spine_x0 $spine_y1]]
}

# Region of a unit: lane_0, lane_1, core (the spine units), pose, edge or
# nothing.
proc unit_region {unit} {
    global SPINE_UNITS POSE_UNITS EDGE_UNITS
    if {[regexp {^gen_lane\[([01])\]\.u_lane} $unit -> lane]} { return lane_$lane }
    foreach {region members} [list core $SPINE_UNITS pose $POSE_UNITS edge $EDGE_UNITS] {
        foreach member $members {
            if {$unit eq $member || [string match $member.* $unit]} { return $region }
        }
    }
    return ""
}

proc inside_boxes {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 1 }
    }
    return 0
}
