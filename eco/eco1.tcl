# ==============================================================================
#  eco1.tcl                          ECO 1 on spare cells: sticky flags
# ==============================================================================
# Sourced by flow/eco_patch.tcl between the incremental route marks. The
# logic stands in eco/eco1_map.tcl as a table of spare cells and splices.

source eco/eco1_map.tcl

set joins_report {}

# ------------------------------------------------------------------------------
#  Base pins that the change reads
# ------------------------------------------------------------------------------
# Every base signal is named by an instance pin, whose net is looked up
# before anything is reconnected.
proc base_iterm {instance pin} {
    global block
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} { error "eco1: no instance $instance" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco1: no pin $pin on $instance" }
    return $iterm
}

set sum_x 0
set sum_y 0
set count 0
set base_nets {}
foreach row $eco_cells {
    lassign $row role kind pins
    foreach {pin source} $pins {
        if {[lindex $source 0] ne "pin"} continue
        set iterm [base_iterm [lindex $source 1] [lindex $source 2]]
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "eco1: [lindex $source 1]/[lindex $source 2] is not connected" }
        dict set base_nets [lrange $source 1 2] $net
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
}
foreach splice $eco_splices {
    lassign $splice instance pin role
    set iterm [base_iterm $instance $pin]
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
}
set anchor_x [expr {$sum_x / $count}]
set anchor_y [expr {$sum_y / $count}]
puts [format "eco1: change centred at %.2f %.2f um" [expr {double($anchor_x) / $dbu}] [expr {double($anchor_y) / $dbu}]]

# ------------------------------------------------------------------------------
#  Spare cells
# ------------------------------------------------------------------------------
# The nearest free spare of each kind, in the table's order; each role
# drives a new net of its own name.
set role_cell {}
set role_net  {}
foreach row $eco_cells {
    lassign $row role kind pins
    set inst [nearest_spare $kind $anchor_x $anchor_y]
    if {$inst eq ""} { error "eco1: no free spare $kind for $role" }
    use_spare $inst
    dict set role_cell $role $inst
    set net [odb::dbNet_create $block eco1_$role]
    [$inst findITerm [lindex [dict get $eco_kinds $kind] 1]] connect $net
    dict set role_net $role $net
    lappend eco_nets [$net getName]
    puts "eco1: $role on [$inst getName]"
}

# ------------------------------------------------------------------------------
#  Leaves of the ring domain
# ------------------------------------------------------------------------------
# The nets that reach this pin of the ring node's registers: ring_clk
# leaves (CLK), the ring reset tree's leaves (RESET_B) and the scan enable
# leaves (SCE), with their loads.
proc ring_leaves {pin} {
    global block
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match u_ring_node.* [$inst getName]]} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        dict set leaves [[$iterm getNet] getName] [$iterm getNet]
    }
    dict values $leaves
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# The leaf whose driver is nearest the flop, within ECO1_JOIN_REACH where it
# has room. A leaf at the fanout limit
# of 8 gets a spare buffer of the flop's group, which takes the leaf's load
# nearest to it and the flop; the clock is never buffered, so a clock join
# needs a leaf with room.
set ECO1_JOIN_REACH 150.0
proc join_leaf {flop pin kind} {
    global block joins_report eco_nets ECO1_JOIN_REACH dbu
    set leaves [ring_leaves $pin]
    lassign [$flop getLocation] fx fy
    set nearest ""
    set nearest_free ""
    foreach net $leaves {
        set driver [net_driver $net]
        if {$driver eq ""} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $net $distance] }
        if {[llength [net_loads $net]] < 8 && ($nearest_free eq "" || $distance < [lindex $nearest_free 1])} {
            set nearest_free [list $net $distance]
        }
    }
    set reach [expr {$ECO1_JOIN_REACH * $dbu}]
    if {$nearest_free ne "" && ($kind eq "clock" || [lindex $nearest_free 1] <= $reach)} {
        lassign $nearest_free net distance
        set loads [llength [net_loads $net]]
        spare_connect $flop $pin $net
        lappend joins_report [format "%-22s %-8s %-40s %d loads before, %.1f um" [$flop getName] $pin [$net getName] $loads [expr {double($distance) / $dbu}]]
        return
    }
    if {$kind eq "clock" || $nearest eq ""} { error "eco1: no $pin leaf with room for [$flop getName]" }

    lassign $nearest net distance
    set buffer [nearest_spare buf $fx $fy]
    if {$buffer eq ""} { error "eco1: no free spare buffer for [$flop getName]" }
    use_spare $buffer
    lassign [$buffer getLocation] bx by
    set moved ""
    foreach iterm [net_loads $net] {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $bx) + abs($y - $by)}]
        if {$moved eq "" || $distance < [lindex $moved 1]} { set moved [list $iterm $distance] }
    }
    set moved [lindex $moved 0]
    set branch [odb::dbNet_create $block eco1_[string tolower $pin]_[$buffer getName]]
    spare_connect $buffer A $net
    [$buffer findITerm X] connect $branch
    $moved disconnect
    $moved connect $branch
    spare_connect $flop $pin $branch
    lappend eco_nets [$net getName] [$branch getName]
    lappend joins_report [format "%-22s %-8s %-40s 8 loads, through %s with %s" [$flop getName] $pin [$net getName] \
        [$buffer getName] "[[$moved getInst] getName]/[[$moved getMTerm] getName]"]
}

# ------------------------------------------------------------------------------
#  Connections
# ------------------------------------------------------------------------------
set flops {}
foreach row $eco_cells {
    lassign $row role kind pins
    set inst [dict get $role_cell $role]
    if {$kind eq "flop"} { lappend flops $inst }
    foreach {pin source} $pins {
        switch -- [lindex $source 0] {
            pin         { spare_connect $inst $pin [dict get $base_nets [lrange $source 1 2]] }
            role        { spare_connect $inst $pin [dict get $role_net [lindex $source 1]] }
            clock       { join_leaf $inst $pin clock }
            reset       { join_leaf $inst $pin reset }
            scan_enable { join_leaf $inst $pin scan_enable }
            scan        { }
            default     { error "eco1: unknown source $source for $role/$pin" }
        }
    }
}

# Splices: the base pin leaves its net for the role's output
foreach splice $eco_splices {
    lassign $splice instance pin role
    set iterm [base_iterm $instance $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $role_net $role]
    lappend eco_nets [$old getName] [[dict get $role_net $role] getName]
}

# ------------------------------------------------------------------------------
#  Fanout
# ------------------------------------------------------------------------------
# A base net that the change takes past the library's fanout limit of 8 (the
# read decode, which drove 8 already) gets a spare buffer of the nearest
# group. The buffer drives the change's loads and the old loads nearest to
# it, until the net is back within the limit.
set buffered {}
dict for {key net} $base_nets {
    if {[dict exists $buffered [$net getName]]} continue
    set loads [net_loads $net]
    if {[llength $loads] <= 8} continue
    dict set buffered [$net getName] 1
    set added {}
    set old {}
    foreach iterm $loads {
        if {[string match spare_* [[$iterm getInst] getName]]} { lappend added $iterm } else { lappend old $iterm }
    }
    lassign [[[lindex $added 0] getInst] getLocation] x y
    set buffer [nearest_spare buf $x $y]
    if {$buffer eq ""} { error "eco1: no free spare buffer for [$net getName]" }
    use_spare $buffer
    lassign [$buffer getLocation] bx by
    set old [lsort -real -index 1 [lmap iterm $old {
        lassign [[$iterm getInst] getLocation] ox oy
        list $iterm [expr {abs($ox - $bx) + abs($oy - $by)}]
    }]]
    set moved $added
    while {[llength $loads] - [llength $moved] + 1 > 8} {
        set old [lassign $old nearest]
        lappend moved [lindex $nearest 0]
    }
    if {[llength $moved] > 8} { error "eco1: [$net getName] needs more than one buffer" }
    set branch [odb::dbNet_create $block eco1_fanout_[$buffer getName]]
    spare_connect $buffer A $net
    [$buffer findITerm X] connect $branch
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $branch
    }
    lappend eco_nets [$net getName] [$branch getName]
    lappend joins_report [format "%-22s %-8s %-40s %d loads, %d of them through %s" [$buffer getName] fanout [$net getName] \
        [llength $loads] [llength $moved] [$buffer getName]]
}

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------
# The new flops join the ring_clk chain ahead of the ring node register
# nearest the first of them, in the table's order.
lassign [[lindex $flops 0] getLocation] fx fy
set next ""
foreach inst [$block getInsts] {
    if {![string match u_ring_node.* [$inst getName]]} continue
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL" || [$scd getNet] eq "NULL" || [string match spare_* [[$scd getNet] getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$next eq "" || $distance < [lindex $next 1]} { set next [list $inst $distance] }
}
set next [lindex $next 0]
set source [[$next findITerm SCD] getNet]
lappend eco_nets [$source getName]
foreach flop $flops {
    spare_connect $flop SCD $source
    set source [[$flop findITerm Q] getNet]
}
[$next findITerm SCD] disconnect
[$next findITerm SCD] connect $source
lappend eco_nets [$source getName]
lappend joins_report [format "%-22s %-8s ahead of %s" [join [lmap flop $flops {$flop getName}] ,] SCD [$next getName]]

set chains [open [file join $eco_dir scan_chains.rpt] w]
set base_chains [open [file join $base_dir scan_chains.rpt]]
foreach line [split [string trimright [read $base_chains] \n] \n] {
    if {[regexp {^chain\s+(\d+)\s+ring_clk\s+(\d+) flops} $line -> chain length]} {
        set line [format "chain %2d  %-10s %4d flops" $chain ring_clk [expr {$length + [llength $flops]}]]
    }
    puts $chains $line
}
close $base_chains
close $chains

set file [open [file join $eco_dir eco1_joins.rpt] w]
puts $file [join $joins_report \n]
close $file
puts [join $joins_report \n]
