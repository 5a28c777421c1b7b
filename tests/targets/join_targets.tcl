# ==============================================================================
#  join_targets.tcl                  Corner parts against the release targets
# ==============================================================================
# tclsh tests/targets/join_targets.tcl FOLDER

source [file join [file dirname [info script]] targets.tcl]

# Corners that measure each figure; the worst of them counts.
set SOURCES {
    clock_insertion      {slow}
    input_hold           {slow}
    clock_pin_slew       {typ}
    port_register_window {slow}
    slew_to_limit        {slow typ fast}
    hold_buffers         {slow}
}

if {$argc != 1} {
    puts "usage: join_targets.tcl FOLDER"
    exit 1
}
set folder [lindex $argv 0]
set failed 0

# ------------------------------------------------------------------------------
#  Parts
# ------------------------------------------------------------------------------
set values {}
foreach corner {slow typ fast} {
    set part [file join $folder $corner.part]
    if {![file readable $part]} {
        puts "targets: no part for the $corner corner, see [file join $folder $corner.log]"
        set failed 1
        continue
    }
    set channel [open $part r]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^(\w+) (-?[0-9]+(\.[0-9]+)?)$} $line -> name value fraction] || ![dict exists $SOURCES $name]} {
            puts "targets: line not understood in $part: $line"
            set failed 1
            continue
        }
        dict set values $name $corner $value
    }
    close $channel
}

# ------------------------------------------------------------------------------
#  Figures
# ------------------------------------------------------------------------------
dict for {name corners} $SOURCES {
    set worst ""
    set complete 1
    foreach corner $corners {
        if {![dict exists $values $name $corner]} {
            set complete 0
            continue
        }
        set value [dict get $values $name $corner]
        if {$worst eq "" || $value > $worst} { set worst $value }
    }
    if {!$complete} {
        puts [format "FAIL  %-20s  %-9s  %s" $name missing $LIMIT($name)]
        set failed 1
    } elseif {$worst > $LIMIT($name)} {
        puts [format "FAIL  %-20s  %-9s  %s" $name $worst $LIMIT($name)]
        set failed 1
    } else {
        puts [format "PASS  %-20s  %-9s  %s" $name $worst $LIMIT($name)]
    }
}
exit $failed
