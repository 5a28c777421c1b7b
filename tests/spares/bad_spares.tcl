# ==============================================================================
#  bad_spares.tcl                    Copy of a layout with two spare faults
# ==============================================================================
# Run by the layout tool from the repository root. BAD_SOURCE names the
# layout, BAD_TARGET the copy to write and BAD_REGION the region whose groups
# are taken out (lane_0, lane_1, spine, pose or edge).

source flow/settings.tcl
source $MACRO_LIST
source flow/units.tcl

foreach name {BAD_SOURCE BAD_TARGET} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "FAIL  bad_spares  $name is not set"
        exit 1
    }
}
set region [expr {[info exists env(BAD_REGION)] && $env(BAD_REGION) ne "" ? $env(BAD_REGION) : "pose"}]
set TIE_LOADS 8

read_lef $TECH_LEF
read_lef $STDCELL_LEF
foreach lef $MACRO_LEF { read_lef $lef }
read_db $env(BAD_SOURCE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
#  Groups and their centres
# ------------------------------------------------------------------------------
set members {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_[a-z]+_\d+$} [$inst getName] -> group]} { dict lappend members $group $inst }
}
set plan  [plan_regions]
set boxes [dict get $plan [expr {$region eq "spine" ? "core" : $region}]]
set doomed {}
dict for {group insts} $members {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    if {[inside_boxes [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}] $boxes]} { lappend doomed $group }
}
if {![llength $doomed]} {
    puts "FAIL  bad_spares  no group in region $region"
    exit 1
}

# ------------------------------------------------------------------------------
#  Groups of the region taken out
# ------------------------------------------------------------------------------
# The flow marks spare cells and tie nets do-not-touch, which odb enforces
# on every disconnection, so the mark comes off first.
foreach group $doomed {
    set nets [lmap net [$block getNets] { if {![string match spare_${group}_* [$net getName]]} continue; set net }]
    foreach net $nets { $net setDoNotTouch 0 }
    foreach inst [dict get $members $group] {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
    foreach net $nets { odb::dbNet_destroy $net }
}

# ------------------------------------------------------------------------------
#  One tie net over its fanout
# ------------------------------------------------------------------------------
# Inputs of the same group move from its other low ties to spare_G_low_0,
# so every input stays tied low and only the fanout is wrong.
set group  [lindex [lsort [lmap group [dict keys $members] { if {$group in $doomed} continue; set group }]] 0]
set target [$block findNet spare_${group}_low_0]
if {$group eq "" || $target eq "NULL"} {
    puts "FAIL  bad_spares  no tie net spare_${group}_low_0 left"
    exit 1
}
proc load_count {net} {
    llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
}
for {set index 1} {[load_count $target] <= $TIE_LOADS} {incr index} {
    set source [$block findNet spare_${group}_low_$index]
    if {$source eq "NULL"} break
    $source setDoNotTouch 0
    $target setDoNotTouch 0
    foreach iterm [$source getITerms] {
        if {![$iterm isInputSignal] || [load_count $target] > $TIE_LOADS} continue
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
        $iterm connect $target
    }
}

write_db $env(BAD_TARGET)
puts "bad_spares: groups [join $doomed { }] of $region taken out, spare_${group}_low_0 has [load_count $target] loads"
