# ==============================================================================
#  fill_power.tcl                    Workload power with and without metal fill
# ==============================================================================
# Run by OpenROAD from the repository root after the typical session of
# tests/fill/fill_timing.tcl, on the DEF and parasitics that it left in
# FILL_OUT for FILL (with or without). FILL_GRADE (128 or 140) picks the
# functional SDC, and FILL_ACTIVITY names the activity file of a sign-off
# run at the same grade, because the workload's toggle rates follow the
# period at which it ran.
#
# Power is taken here rather than in the layout tool, whose own report read
# the sequential group 11.4 mW (32%) under OpenROAD's and sign-off's on
# release 1.5.1's base, with the same layout, parasitics and activity, while
# the clock and macro groups agreed.

source flow/common.tcl

foreach name {FILL FILL_OUT FILL_GRADE FILL_ACTIVITY} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "fill_power: $name is not set"
        exit 1
    }
}
set folder  $env(FILL_OUT)
set session $env(FILL)_typ
set grade   $env(FILL_GRADE)
set def     [file join $folder $session.def]
set spef    [file join $folder $session.spef]

set GRADE_SDC {
    128 constraints/galangal_icp_func.sdc
    140 constraints/galangal_icp_func_140.sdc
}
if {![dict exists $GRADE_SDC $grade]} {
    puts "fill_power: FILL_GRADE must be 128 or 140"
    exit 1
}
set sdc [dict get $GRADE_SDC $grade]
foreach file [list $def $spef $env(FILL_ACTIVITY)] {
    if {![file readable $file]} {
        puts "fill_power: missing $file"
        exit 1
    }
}

# ------------------------------------------------------------------------------
#  Layout, parasitics and functional constraints
# ------------------------------------------------------------------------------
load_libraries {typ}
read_def $def
set ::clock_tree_built 1
read_spef $spef
read_sdc $sdc
read_spef $spef
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
#  Workload activity
# ------------------------------------------------------------------------------
# The activity file sets ::so::activity(NAME) to {transitions per second,
# duty}, where NAME is the pin's full name with escapes dropped and the
# hierarchy mark written as a dot. Only its assignments are read, in an
# interpreter of their own, and each pin and input port that it names gets
# set_power_activity here.
set reader [interp create -safe]
$reader eval {namespace eval ::so {}}
set channel [open $env(FILL_ACTIVITY) r]
while {[gets $channel line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} { $reader eval $line }
}
close $channel
array set activity [$reader eval {array get ::so::activity}]
interp delete $reader
if {[array size activity] == 0} {
    puts "fill_power: no activity in $env(FILL_ACTIVITY)"
    exit 1
}

# transitions per second to transitions per time unit
set per_unit [sta::time_ui_sta 1.0]
set annotated 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists activity($name)]} continue
    lassign $activity($name) rate duty
    set_power_activity -pins $pin -density [expr {$rate * $per_unit}] -duty $duty
    incr annotated
}

# clock ports take their activity from the clock
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    set name [string map {\\ {} / .} [get_full_name $port]]
    if {![info exists activity($name)]} continue
    lassign $activity($name) rate duty
    set_power_activity -input_ports $port -density [expr {$rate * $per_unit}] -duty $duty
    incr annotated
}

# ------------------------------------------------------------------------------
#  Power
# ------------------------------------------------------------------------------
with_output_to_variable text {
    report_power -format json -digits 6
}
set report [open [file join $folder ${session}_power_$grade.rpt] w]
puts $report "power on the workload, W, $annotated pins and ports annotated of [array size activity] in $env(FILL_ACTIVITY)"
puts $report "constraints $sdc, clk period [get_property [get_clocks clk] period] ns"
puts $report $text
close $report

set lines {}
foreach {name group} {power Total clock_power Clock} {
    if {![regexp [format {"%s": \{[^\}]*"total": ([-0-9.e+]+)} $group] $text -> watts]} {
        puts "fill_power: no $group total in the power report"
        exit 1
    }
    lappend lines [format "%s %.4f" $name [expr {1000.0 * $watts}]]
}
lappend lines "power_annotated $annotated"
lappend lines [format "power_period %.4f" [get_property [get_clocks clk] period]]

set part [file join $folder ${session}_power_$grade.part]
set channel [open $part.new w]
puts $channel [join $lines \n]
close $channel
file rename -force $part.new $part
puts "fill_power: $part"
