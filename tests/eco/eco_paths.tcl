# ==============================================================================
#  eco_paths.tcl                     Setup and hold of an ECO's own paths
# ==============================================================================
# Run by the layout tool from the repository root, one session a corner and
# mode, on sign-off's parasitics and effective constraints of that run.
# ECO_PATHS_DB names the ECO's final database, ECO_PATHS_SIGNOFF the
# sign-off folder, ECO_PATHS_USED the list of spare cells that the ECO used,
# ECO_PATHS_CORNER (slow or fast), ECO_PATHS_MODE (func or shift) and
# ECO_PATHS_OUT the report. The ECO's paths end at the used spare flops and
# at every register pin that a used spare drives.

source flow/settings.tcl
source $MACRO_LIST
foreach name {ECO_PATHS_DB ECO_PATHS_SIGNOFF ECO_PATHS_USED ECO_PATHS_CORNER ECO_PATHS_MODE ECO_PATHS_OUT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "FAIL  eco_paths  $name is not set"
        exit 1
    }
}
set corner $env(ECO_PATHS_CORNER)
set mode   $env(ECO_PATHS_MODE)
set names  [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]
set spef   [file join $env(ECO_PATHS_SIGNOFF) parasitics [dict get $names $corner].spef]
set sdc    [file join $env(ECO_PATHS_SIGNOFF) timing $mode [dict get $names $corner] effective.sdc]
foreach file [list $env(ECO_PATHS_DB) $env(ECO_PATHS_USED) $spef $sdc] {
    if {![file exists $file]} {
        puts "FAIL  eco_paths  missing $file"
        exit 1
    }
}

# ------------------------------------------------------------------------------
#  Layout, libraries, parasitics and constraints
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
read_db $env(ECO_PATHS_DB)
set ::clock_tree_built 1
read_spef $spef
read_sdc $sdc
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
#  Endpoints
# ------------------------------------------------------------------------------
set channel [open $env(ECO_PATHS_USED)]
set used [split [string trim [read $channel]] \n]
close $channel
set endpoints {}
foreach name $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "FAIL  eco_paths  no spare $name"
        exit 1
    }
    if {[[$inst getMaster] isSequential]} {
        foreach pin {D SCD SCE RESET_B} { lappend endpoints "$name/$pin" }
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set cell [$load getInst]
            if {![$load isInputSignal] || ![[$cell getMaster] isSequential]} continue
            lappend endpoints "[$cell getName]/[[$load getMTerm] getName]"
        }
    }
}
set endpoints [lsort -unique $endpoints]
if {![llength $endpoints]} {
    puts "FAIL  eco_paths  no endpoint"
    exit 1
}

# ------------------------------------------------------------------------------
#  Worst slack
# ------------------------------------------------------------------------------
set report [open $env(ECO_PATHS_OUT) w]
foreach {check delay} {setup max hold min} {
    set worst ""
    set worst_end ""
    foreach endpoint $endpoints {
        set pin [get_pins $endpoint]
        foreach path [find_timing_paths -to $pin -path_delay $delay -group_path_count 1] {
            set slack [get_property $path slack]
            if {![string is double -strict $slack]} continue
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_end $endpoint
            }
        }
    }
    if {$worst eq ""} {
        puts "FAIL  eco_paths  no timed $check path in $mode at $corner"
        exit 1
    }
    set line [format "%-6s %-5s %-5s %8.3f ns  %s (%d endpoints)" $mode $corner $check $worst $worst_end [llength $endpoints]]
    puts $report $line
    puts "eco_paths: $line"
}
close $report
