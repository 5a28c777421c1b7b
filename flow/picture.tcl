# ==============================================================================
#  picture.tcl                       Floorplan picture of the final layout
# ==============================================================================

source flow/settings.tcl
source $MACRO_LIST
source flow/units.tcl
set layout  [expr {[info exists env(PICTURE_DEF)] ? $env(PICTURE_DEF) : [file join $BUILD_DIR final.def]}]
set picture [expr {[info exists env(PICTURE_FILE)] ? $env(PICTURE_FILE) : "doc/layout.png"}]

read_lef $TECH_LEF
read_lef $STDCELL_LEF
foreach lef $MACRO_LEF {
    read_lef $lef
}
read_def $layout

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# ------------------------------------------------------------------------------
#  Cells by unit
# ------------------------------------------------------------------------------
# Only registers keep their RTL path in the layout, so every other cell takes
# the unit of the cells that it drives (flow/units.tcl).
set units [cell_units]

# The GUI draws highlight groups 0 to 7 in green, yellow, cyan, magenta, red,
# dark green, dark magenta and blue. The legend repeats those colours, with
# the dark ones lightened to stay legible on black. The small pose output
# takes a bright colour so that it can be found.
set unit_groups {
    {^gen_lane\[[01]\]\.u_lane\.u_sums}       5  #00a000  "sums of each lane"
    {^gen_lane\[0\]}                          0  #00ff00  "lane 0"
    {^gen_lane\[1\]}                          1  #ffff00  "lane 1"
    {^u_solver}                               2  #00ffff  "solver"
    {^u_(model_)?loader}                      3  #ff00ff  "point and model loaders"
    {^u_pose_output}                          4  #ff0000  "pose output"
    {^u_(ring_|configuration_|status_)}       6  #c050c0  "ring node and crossings"
    {^u_(histogram|control)}                  7  #6060ff  "histogram and control"
}

set highlights {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set unit [dict get $units [$inst getName]]
    foreach {pattern group color title} $unit_groups {
        if {[regexp $pattern $unit]} {
            lappend highlights [$inst getName] $group
            break
        }
    }
}

# ------------------------------------------------------------------------------
#  Macro labels
# ------------------------------------------------------------------------------
set macro_labels {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    regexp {lane[^0-9]*([0-9]+)} $name -> lane
    if {[regexp {u_bank_([0-9]+)} $name -> bank]} {
        set text "lane $lane bank $bank"
    } else {
        regexp {u_point_(low|high)} $name -> half
        set text "lane $lane points $half"
    }
    set box [$inst getBBox]
    lappend macro_labels \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        $text
}

# ------------------------------------------------------------------------------
#  Sums labels
# ------------------------------------------------------------------------------
# Each lane's sums are labelled at the centroid of their cells.
set sums_labels {}
foreach lane {0 1} {
    set count 0
    set x 0.0
    set y 0.0
    foreach inst [$block getInsts] {
        if {![string match "gen_lane\\\[$lane\\\].u_lane.u_sums*" [dict get $units [$inst getName]]]} continue
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        incr count
    }
    if {$count == 0} {
        error "picture: no cell of lane $lane's sums"
    }
    lappend sums_labels [expr {$x / $count}] [expr {$y / $count}] "lane $lane sums"
}

# ------------------------------------------------------------------------------
#  Clock gates
# ------------------------------------------------------------------------------
# Each clock gate gets a white mark where it stands, beside its registers.
set gate_marks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $CLOCK_GATE_CELL} continue
    set box [$inst getBBox]
    lappend gate_marks \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# ------------------------------------------------------------------------------
#  Spare groups
# ------------------------------------------------------------------------------
# Each spare group gets an orange mark at its centre, and each spare cell
# that an ECO used (PICTURE_SPARES_USED, one name a line) a red one.
set used {}
if {[info exists env(PICTURE_SPARES_USED)] && $env(PICTURE_SPARES_USED) ne ""} {
    set channel [open $env(PICTURE_SPARES_USED)]
    foreach name [split [string trim [read $channel]] \n] { dict set used $name 1 }
    close $channel
}
set group_sums {}
set used_marks {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {![dict exists $group_sums $group]} { dict set group_sums $group {0.0 0.0 0} }
    lassign [dict get $group_sums $group] sx sy count
    dict set group_sums $group [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
    if {[dict exists $used [$inst getName]]} { lappend used_marks $x $y }
}
set spare_marks {}
dict for {group sums} $group_sums {
    lassign $sums sx sy count
    lappend spare_marks [expr {$sx / $count}] [expr {$sy / $count}]
}

# ------------------------------------------------------------------------------
#  Drawing
# ------------------------------------------------------------------------------
# Nets stay visible so that the pins are drawn, and their routing shapes are
# hidden to leave the signal wiring out. Metal2 to Metal4 carry the pins and
# show the SRAM arrays inside the macros. TopMetal1 holds the straps.
set legend_pitch [expr {$die_width / 4.0}]
set legend_rows  {-70.0 -130.0 -190.0}
set image_area   [list -60.0 -230.0 [expr {$die_width + 60.0}] [expr {$die_height + 60.0}]]

set view {
    gui::set_display_controls "*" visible false
    foreach layer {Metal2 Metal3 Metal4 TopMetal1} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Layers/TopMetal1" color "#b0b0b0"
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Regions" visible true
    gui::set_display_controls "Misc/Labels" visible true

    foreach {name group} $highlights {
        gui::highlight_inst $name $group
    }
    foreach {x y text} $macro_labels {
        gui::add_label $x $y $text "center" "white" 16
    }
    foreach {x y text} $sums_labels {
        gui::add_label $x $y $text "center" "white" 16
    }

    set slot 0
    foreach {pattern group color title} $unit_groups {
        set x [expr {($slot % 4) * $legend_pitch}]
        set y [lindex $legend_rows [expr {$slot / 4}]]
        gui::add_label $x $y $title "left center" $color 16
        incr slot
    }
    gui::add_label [expr {2 * $legend_pitch}] [lindex $legend_rows 2] \
        "grey bands: channel regions" "left center" "#b0b0b0" 16
    foreach {x y} $gate_marks {
        gui::add_label $x $y "x" "center" "white" 14
    }
    gui::add_label 0.0 [lindex $legend_rows 2] \
        "white x: register clock gates" "left center" "white" 16
    foreach {x y} $spare_marks {
        gui::add_label $x $y "o" "center" "#ff9000" 16
    }
    foreach {x y} $used_marks {
        gui::add_label $x $y "+" "center" "#ff2020" 16
    }
    gui::add_label $legend_pitch [lindex $legend_rows 2] \
        "orange o: spare groups" "left center" "#ff9000" 16
    gui::add_label [expr {3 * $legend_pitch}] [lindex $legend_rows 2] \
        "red +: spare cells of ECO 1 and 2" "left center" "#ff2020" 16

    save_image -area $image_area -width 1600 $picture
}
gui::show $view false
