# ==============================================================================
#  check_regions.tcl                 Unit cell area within its region
# ==============================================================================
# Run by the layout tool from the repository root on the placed database, or
# on the one that CHECK_DB names.

source flow/settings.tcl
source $MACRO_LIST
source flow/units.tcl
set db_file [expr {[info exists env(CHECK_DB)] ? $env(CHECK_DB) : [file join $BUILD_DIR place.odb]}]

# Shares of cell area that each lane must keep in its own half, and each
# spine unit on the spine
set LANE_SHARE  0.98
set SPINE_SHARE 0.90

if {![file exists $db_file]} {
    puts "FAIL  inputs  missing $db_file"
    exit 1
}
read_lef $TECH_LEF
read_lef $STDCELL_LEF
foreach lef $MACRO_LEF { read_lef $lef }
read_db $db_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set plan  [plan_regions]
set units [cell_units]

# ------------------------------------------------------------------------------
#  Cell area by unit and place
# ------------------------------------------------------------------------------
# Fill and tap cells drive nothing and fall to the top level.
set home  {lane_0 south lane_1 north}
set area  {}
set total {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set unit [dict get $units [$inst getName]]
    set region [unit_region $unit]
    if {$region ni {lane_0 lane_1 core}} continue
    if {$region eq "core"} {
        set key [lindex [split $unit .] 0]
        set target [dict get $plan spine]
    } else {
        set key $region
        set target [dict get $plan [dict get $home $region]]
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set cell [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![dict exists $total $key]} { dict set total $key 0.0; dict set area $key 0.0 }
    dict set total $key [expr {[dict get $total $key] + $cell}]
    if {[inside_boxes $x $y $target]} {
        dict set area $key [expr {[dict get $area $key] + $cell}]
    }
}

# ------------------------------------------------------------------------------
#  Results
# ------------------------------------------------------------------------------
set failures 0
puts "layout $db_file"
foreach {key place least} [list lane_0 "south half" $LANE_SHARE lane_1 "north half" $LANE_SHARE \
                               u_solver spine $SPINE_SHARE u_histogram spine $SPINE_SHARE u_control spine $SPINE_SHARE] {
    if {![dict exists $total $key] || [dict get $total $key] <= 0} {
        puts [format "FAIL  %-12s no cells found" $key]
        incr failures
        continue
    }
    set share [expr {double([dict get $area $key]) / [dict get $total $key]}]
    set ok [expr {$share >= $least}]
    if {!$ok} { incr failures }
    puts [format "%-5s %-12s %6.2f %% of %9.0f um2 in the %s (at least %.0f %%)" \
        [expr {$ok ? "PASS" : "FAIL"}] $key [expr {100.0 * $share}] [dict get $total $key] $place [expr {100.0 * $least}]]
}
exit [expr {$failures ? 1 : 0}]
