# ==============================================================================
#  insertion.tcl                     Insertion delay of clk, slow corner
# ==============================================================================
# Run by the layout tool from the repository root. INSERTION_OUT names the
# folder of the report. INSERTION_DB may name another database than the
# build's finish.odb, INSERTION_VIEWS another slow timing view and
# INSERTION_SIGNOFF another sign-off folder, whose figures are compared.
# INSERTION_VIEWS or INSERTION_SIGNOFF set to none leaves that part out.

source flow/settings.tcl
source $MACRO_LIST

if {![info exists env(INSERTION_OUT)] || $env(INSERTION_OUT) eq ""} {
    puts "FAIL  insertion  INSERTION_OUT is not set"
    exit 1
}
set folder $env(INSERTION_OUT)
file mkdir $folder

proc setting {name default} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { return $default }
    if {$::env($name) eq "none"} { return "" }
    return $::env($name)
}
set database     [setting INSERTION_DB [file join $BUILD_DIR finish.odb]]
set views_lib    [setting INSERTION_VIEWS [file join $BUILD_DIR views ${DESIGN}_slow.lib]]
set signoff_dir  [setting INSERTION_SIGNOFF [file join build signoff $DESIGN]]
set signoff_spef [file join $signoff_dir parasitics slow_1p08V_125C.spef]
set signoff_json [file join $signoff_dir report.json]

set failures 0
proc fail {detail} {
    puts "FAIL  insertion  $detail"
    incr ::failures
}
proc stop {detail} {
    puts "FAIL  insertion  $detail"
    exit 1
}

foreach file [concat [list $database] \
        [expr {$views_lib eq "" ? {} : [list $views_lib]}] \
        [expr {$signoff_dir eq "" ? {} : [list $signoff_spef $signoff_json]}]] {
    if {![file readable $file]} { stop "missing $file" }
}

# ------------------------------------------------------------------------------
#  Figures that the views and sign-off report
# ------------------------------------------------------------------------------
set reported {}
if {$views_lib ne ""} {
    set channel [open $views_lib r]
    set head [read $channel 8192]
    close $channel
    if {![regexp {Clock insertion delay in ns \(early, mean, late\):[^;"]*\mclk ([0-9.]+), ([0-9.]+), ([0-9.]+)} \
            $head -> early mean late]} {
        stop "no insertion of clk in the comment of $views_lib"
    }
    dict set reported views_early $early
    dict set reported views_mean  $mean
    dict set reported views_late  $late
}
if {$signoff_dir ne ""} {
    set channel [open $signoff_json r]
    set text [read $channel]
    close $channel
    if {![regexp {"clock_arrival_clk_func_slow_1p08V_125C_ns":\s*([0-9.eE+-]+)} $text -> value]} {
        stop "no clock_arrival_clk_func_slow_1p08V_125C_ns in $signoff_json"
    }
    dict set reported signoff $value
}

# ------------------------------------------------------------------------------
#  Layout and libraries
# ------------------------------------------------------------------------------
read_lef $TECH_LEF
read_lef $STDCELL_LEF
foreach lef $MACRO_LEF {
    read_lef $lef
}
read_liberty $STDCELL_LIB(slow)
foreach lib $MACRO_LIB_SLOW {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
#  Extraction with and without the metal fill
# ------------------------------------------------------------------------------
# The slow corner's capacitance scale goes into the C_UNIT line, as sign-off
# and the views write it.
proc scaled_spef {source target scale} {
    set input [open $source r]
    set output [open $target w]
    fconfigure $input -translation binary
    fconfigure $output -translation binary
    set scaled 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT\s+1\s+PF} $line]} {
            puts $output "*C_UNIT $scale PF"
            set scaled 1
            break
        }
        puts $output $line
    }
    fcopy $input $output
    close $input
    close $output
    file delete $source
    if {!$scaled} { stop "no *C_UNIT 1 PF line in the extraction" }
}

set scale [dict get $RC_CORNER_SCALE slow]
foreach {layer ohms} $CUT_RESISTANCE {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $RCX_RULES

set fills [llength [$block getFills]]
set spef(fill) [file join $folder slow_fill.spef]
extract_parasitics -ext_model_file $RCX_RULES
write_spef $spef(fill).raw
scaled_spef $spef(fill).raw $spef(fill) $scale

# The fill is taken out of this session's copy only.
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
set spef(bare) [file join $folder slow_bare.spef]
extract_parasitics -ext_model_file $RCX_RULES
write_spef $spef(bare).raw
scaled_spef $spef(bare).raw $spef(bare) $scale

set parasitics {fill bare}
if {$signoff_dir ne ""} {
    set spef(signoff) $signoff_spef
    lappend parasitics signoff
}

# ------------------------------------------------------------------------------
#  Functional constraints without port drivers
# ------------------------------------------------------------------------------
set constraints [file join $folder constraints]
file mkdir $constraints
foreach sdc [glob constraints/*.sdc] {
    set channel [open $sdc r]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set kept [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\s}]
    set channel [open [file join $constraints [file tail $sdc]] w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
}

# ------------------------------------------------------------------------------
#  Tree of clk
# ------------------------------------------------------------------------------
# Walked in the database from the clk pin. Every load is a register clock
# pin (flop, latch or SRAM) or the clock input of a tree cell, whose output
# nets are walked in turn. A tree cell with more than one connected input
# is a clock gate.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} { stop "no net on the clk pin" }

set register_pins {}
foreach pin [all_registers -clock_pins] {
    dict set register_pins [get_full_name $pin] 1
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc plain {name} { string map {\\ {}} $name }

set driver    {}
set output    {}
set output_of {}
set master    {}
set gate      {}
set place     {}
set sinks     {}
set srams     {}
set others    {}
set nets      [list [$clock_port getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set from ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set from [dict get $output_of [pin_name $iterm]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [pin_name $iterm]
        dict set driver $name $from
        dict set master $name [[$inst getMaster] getName]
        dict set place $name [lmap value [$inst getLocation] { expr {$value / double([$block getDbUnitsPerMicron])} }]
        if {[dict exists $register_pins [plain $name]]} {
            if {[[$inst getMaster] isBlock]} { lappend srams $name } else { lappend sinks $name }
            continue
        }
        set outputs {}
        set inputs 0
        foreach pin [$inst getITerms] {
            if {[$pin getNet] eq "NULL" || [[$pin getNet] getSigType] in {POWER GROUND}} continue
            if {[$pin isOutputSignal]} { lappend outputs $pin }
            if {[$pin isInputSignal]} { incr inputs }
        }
        if {[llength $outputs] != 1} {
            lappend others $name
            continue
        }
        set out [lindex $outputs 0]
        dict set output $name [pin_name $out]
        dict set output_of [pin_name $out] $name
        dict set gate $name [expr {$inputs > 1}]
        lappend nets [$out getNet]
    }
}
if {[llength $sinks] == 0} { stop "no register clock pins on the tree of clk" }
if {[llength $others]} {
    fail "[llength $others] loads of the clk tree that are neither registers nor tree cells, first [plain [lindex $others 0]]"
}

# Tree cells from the root down to one sink
proc chain {sink} {
    set cells {}
    set cell [dict get $::driver $sink]
    while {$cell ne ""} {
        set cells [linsert $cells 0 $cell]
        set cell [dict get $::driver $cell]
    }
    return $cells
}
set chains {}
foreach sink $sinks {
    dict set chains $sink [chain $sink]
}
if {[llength [dict get $chains [lindex $sinks 0]]] == 0} { stop "clk reaches its registers through no tree" }

# The trunk is the part that every register shares.
set trunk [dict get $chains [lindex $sinks 0]]
foreach sink $sinks {
    set cells [dict get $chains $sink]
    set shared 0
    while {$shared < [llength $trunk] && [lindex $trunk $shared] eq [lindex $cells $shared]} { incr shared }
    set trunk [lrange $trunk 0 [expr {$shared - 1}]]
}

# ------------------------------------------------------------------------------
#  Timing sessions
# ------------------------------------------------------------------------------
proc arrival {name} {
    set pin [get_pins $name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        stop "no clock arrival at [plain $name]"
    }
    return [list $early $late]
}
proc midway {pair} { expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0} }
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc register_mean {} {
    mean [lmap sink $::sinks { midway [arrival $sink] }]
}

# Midway arrival at every pin of the tree and its sinks
proc tree_arrivals {} {
    set found {}
    foreach name [concat [dict keys $::driver] [dict values $::output]] {
        dict set found $name [arrival $name]
    }
    return $found
}

proc load_session {sdc} {
    global spef
    read_spef $spef(fill)
    read_sdc $sdc
    read_spef $spef(fill)
    set_propagated_clock [all_clocks]
}

# Zero transition at the pin first, because the timer keeps port drivers
# through a reset of its constraints. The insertion does not depend on the
# clk period, and the 128 MHz constraints are those of the views and the
# sign-off run that it is compared with.
set FUNC_SDC galangal_icp_func.sdc
set figure {}
foreach {pin_edge sdc} [list zero [file join $constraints $FUNC_SDC] driver [file join constraints $FUNC_SDC]] {
    load_session $sdc
    dict set tree $pin_edge [tree_arrivals]
    foreach rc $parasitics {
        if {$rc ne "fill"} { read_spef $spef($rc) }
        dict set figure $pin_edge $rc [register_mean]
    }

    if {$pin_edge eq "zero"} {
        read_spef $spef(fill)
        with_output_to_variable text [list report_clock_latency -clock clk -digits 4]
        if {![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $text -> latency_early latency_late]} {
            stop "no latency line in the clock latency report of clk"
        }
    }
    sta::clear_sta
}

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------
set report [open [file join $folder insertion.rpt] w]
proc line {args} {
    puts $::report [join $args ""]
    puts [join $args ""]
}
proc ps {value} { format %+8.1f [expr {1000.0 * $value}] }

line "database   $database"
line "registers  [llength $sinks] register clock pins of clk, [llength $srams] SRAM clock pins, [llength [dict keys $output]] tree cells"
line "fill       $fills shapes in the database"
line ""

# Definitions side by side
line "Mean over the register clock pins of clk, midway between early and late, ns"
line [format "%-26s %12s %12s %12s" "clock pin" "own, fill" "own, no fill" "sign-off's"]
foreach {pin_edge label} {zero "zero transition" driver "buf_4 driver (SDC)"} {
    set row [format "%-26s" $label]
    foreach rc {fill bare signoff} {
        if {[dict exists $figure $pin_edge $rc]} {
            append row [format " %12.4f" [dict get $figure $pin_edge $rc]]
        } else {
            append row [format " %12s" -]
        }
    }
    line $row
}
line ""

# Views: extremes over every sink of report_clock_latency
set zero [dict get $tree zero]
set register_early [lmap sink $sinks { lindex [dict get $zero $sink] 0 }]
set register_late  [lmap sink $sinks { lindex [dict get $zero $sink] 1 }]
set register_mid   [lmap sink $sinks { midway [dict get $zero $sink] }]
set all_early [concat $register_early [lmap sram $srams { lindex [dict get $zero $sram] 0 }]]
set all_late  [concat $register_late  [lmap sram $srams { lindex [dict get $zero $sram] 1 }]]
set views_mean  [dict get $figure zero fill]
set min_mid     [tcl::mathfunc::min {*}$register_mid]
set max_mid     [tcl::mathfunc::max {*}$register_mid]
set min_early   [tcl::mathfunc::min {*}$register_early]
set max_late    [tcl::mathfunc::max {*}$register_late]
set views_early [tcl::mathfunc::min {*}$all_early]
set views_late  [tcl::mathfunc::max {*}$all_late]

if {abs($views_early - $latency_early) > 0.0005 || abs($views_late - $latency_late) > 0.0005} {
    fail [format "latency report %.4f, %.4f against %.4f, %.4f from the sinks" $latency_early $latency_late $views_early $views_late]
}

# Steps, one factor at a time
line "Steps between the definitions, ns and ps"
line [format "%-58s %10s %8s" "definition" "ns" "step"]
set steps [list \
    "views mean: zero transition, own extraction with fill"  $views_mean                     "" \
    "  buf_4 driver at the clk pin (check of the targets)"   [dict get $figure driver fill]  transition \
    "  metal fill out of the extraction"                     [dict get $figure driver bare]  fill]
if {[dict exists $figure driver signoff]} {
    lappend steps "  sign-off's extraction (sign-off)"            [dict get $figure driver signoff] extraction
}
lappend steps \
    "views mean"                                             $views_mean                     "" \
    "  latest register, midway"                              $max_mid                        spread \
    "  latest register, late derate (views late)"            $max_late                       derate \
    "  SRAM clock pins added"                                $views_late                     sinks \
    "views mean"                                             $views_mean                     "" \
    "  earliest register, midway"                            $min_mid                        spread \
    "  earliest register, early derate"                      $min_early                      derate \
    "  SRAM clock pins added (views early)"                  $views_early                    sinks
set previous ""
foreach {label value factor} $steps {
    if {$factor eq ""} {
        line [format "%-58s %10.4f" $label $value]
    } else {
        line [format "%-58s %10.4f %8s  %s" $label $value [ps [expr {$value - $previous}]] $factor]
    }
    set previous $value
}
line ""

# Recomputed against reported. The views print three decimals, and their
# mean is read from the timer's report text, which stood 0.4 ps from the
# arrivals themselves on full9.
set TOLERANCE 0.002
set compared [list views_early $views_early views_mean $views_mean views_late $views_late]
if {[dict exists $figure driver signoff]} {
    lappend compared signoff [dict get $figure driver signoff]
}
foreach {name value} $compared {
    if {![dict exists $reported $name]} continue
    set given [dict get $reported $name]
    set detail [format "%-12s recomputed %.4f, reported %.4f ns" $name $value $given]
    line "compare  $detail"
    if {abs($value - $given) > $TOLERANCE} { fail $detail }
}
line ""

# ------------------------------------------------------------------------------
#  Where the insertion goes
# ------------------------------------------------------------------------------
# Each sink's arrival is cut into stages that add up to it: the pin to the
# root buffer, each trunk cell with its output net, each buffer level or gate
# below the trunk with its output net, the last buffer, and the leaf net,
# which is the wire from the last cell to the register.
proc stages {sink times} {
    set cells [dict get $::chains $sink]
    set parts [list "pin to root buffer" [midway [dict get $times [lindex $cells 0]]]]
    set level 0
    set gates 0
    set last [expr {[llength $cells] - 1}]
    for {set i 0} {$i <= $last} {incr i} {
        set cell [lindex $cells $i]
        if {$i < [llength $::trunk]} {
            set label "trunk [plain [lindex [split $cell /] 0]] ([dict get $::master $cell])"
        } elseif {[dict get $::gate $cell]} {
            set label "clock gate [incr gates]"
        } elseif {$i == $last} {
            set label "last buffer"
        } else {
            set label "level [incr level] below the trunk"
        }
        if {$i < $last} {
            set next [midway [dict get $times [lindex $cells $i+1]]]
        } else {
            set next [midway [dict get $times [dict get $::output $cell]]]
        }
        lappend parts $label [expr {$next - [midway [dict get $times $cell]]}]
    }
    lappend parts "leaf net" [expr {[midway [dict get $times $sink]] - [midway [dict get $times [dict get $::output [lindex $cells end]]]]}]
    return $parts
}

proc stage_order {labels} {
    set trunk [lsearch -all -inline $labels trunk*]
    set levels [lsort -dictionary [lsearch -all -inline $labels level*]]
    set gates [lsort -dictionary [lsearch -all -inline $labels "clock gate*"]]
    set tail [lsearch -all -inline -regexp $labels {^(last buffer|leaf net)$}]
    concat [list "pin to root buffer"] $trunk $levels $gates $tail
}

proc gate_count {sink} {
    set count 0
    foreach cell [dict get $::chains $sink] { incr count [dict get $::gate $cell] }
    return $count
}

proc breakdown {pin_edge title} {
    set times [dict get $::tree $pin_edge]
    set classes {all {} ungated {} "one gate" {} "two gates" {}}
    set sums {}
    set labels {}
    foreach sink $::sinks {
        set class [lindex {ungated "one gate" "two gates" "two gates"} [expr {min([gate_count $sink], 3)}]]
        dict lappend classes all $sink
        dict lappend classes $class $sink
        foreach {label value} [stages $sink $times] {
            if {$label ni $labels} { lappend labels $label }
            foreach key [list all $class] { dict set sums $key $label [expr {[dict exists $sums $key $label] ? [dict get $sums $key $label] + $value : $value}] }
        }
    }
    line $title
    set header [format "%-44s" stage]
    foreach {class members} $classes { append header [format " %17s" "$class ([llength $members])"] }
    line $header
    set totals {}
    foreach label [concat [stage_order $labels] total] {
        set row [format "%-44s" $label]
        foreach {class members} $classes {
            if {[llength $members] == 0} {
                append row [format " %17s" -]
                continue
            }
            set total [mean [lmap sink $members { midway [dict get $times $sink] }]]
            if {$label eq "total"} {
                set value $total
            } else {
                set value [expr {[dict exists $sums $class $label] ? [dict get $sums $class $label] / [llength $members] : 0.0}]
            }
            append row [format " %8.4f %7.1f%%" $value [expr {100.0 * $value / $total}]]
        }
        line $row
    }
    line ""
}

breakdown driver "Stages of the mean, buf_4 driver at the clk pin, own extraction with fill, ns and share"
breakdown zero   "Stages of the mean, zero transition at the clk pin (views), ns and share"

# ------------------------------------------------------------------------------
#  Late registers
# ------------------------------------------------------------------------------
# Registers more than 0.15 ns (the tree's skew aim) after the views' mean,
# grouped by the gates above them and by their slowest stage. Every one goes
# into late_registers.tsv.
set SKEW_AIM 0.15
set late {}
foreach sink $sinks {
    if {[midway [dict get $zero $sink]] > $views_mean + $SKEW_AIM} { lappend late $sink }
}
set table [open [file join $folder late_registers.tsv] w]
puts $table "register\tmidway_ns\tlate_ns\tgates\tslowest_stage\tslowest_ns\tleaf_driver\tx_um\ty_um"
set slowest_of {}
set slowest_delay_of {}
foreach sink [lsort -command {apply {{a b} {
        expr {[midway [dict get $::zero $b]] > [midway [dict get $::zero $a]] ? 1 : -1}
    }}} $late] {
    set cells [dict get $chains $sink]
    set gates [lmap cell $cells { expr {[dict get $gate $cell] ? [plain [lindex [split $cell /] 0]] : [continue]} }]
    set slowest ""
    set slowest_delay -1
    foreach {label value} [stages $sink $zero] cell [concat [list ""] $cells [list ""]] {
        if {$cell ne "" && $value > $slowest_delay} {
            set slowest_delay $value
            set slowest "[plain [lindex [split $cell /] 0]] ([dict get $master $cell])"
        }
    }
    dict set slowest_of $sink $slowest
    dict set slowest_delay_of $sink $slowest_delay
    lassign [dict get $place $sink] x y
    puts $table [join [list [plain $sink] [format %.4f [midway [dict get $zero $sink]]] \
        [format %.4f [lindex [dict get $zero $sink] 1]] [join $gates ,] $slowest [format %.4f $slowest_delay] \
        [plain [lindex [split [lindex $cells end] /] 0]] [format %.1f $x] [format %.1f $y]] \t]
}
close $table

set far 0
foreach value $register_mid {
    if {$value > $views_mean + 2 * $SKEW_AIM} { incr far }
}
line [format "Registers after the views' mean by more than %.2f ns: %d of %d (more than %.2f ns: %d)" \
    $SKEW_AIM [llength $late] [llength $sinks] [expr {2 * $SKEW_AIM}] $far]
line "By the gates above them: late registers, registers in the group, their mean and the latest, ns"
set by_gates {}
foreach sink $sinks {
    set key [join [lmap cell [dict get $chains $sink] { expr {[dict get $gate $cell] ? [plain [lindex [split $cell /] 0]] : [continue]} }] {, }]
    dict lappend by_gates [expr {$key eq "" ? "ungated" : $key}] $sink
}
line [format "%6s %6s %9s %9s  %s" late group mean latest gates]
foreach {key members} [lsort -stride 2 -index 0 $by_gates] {
    set values [lmap sink $members { midway [dict get $zero $sink] }]
    set count 0
    foreach value $values {
        if {$value > $views_mean + $SKEW_AIM} { incr count }
    }
    if {$count == 0} continue
    line [format "%6d %6d %9.4f %9.4f  %s" $count [llength $members] [mean $values] [tcl::mathfunc::max {*}$values] $key]
}
line ""

line "By their slowest stage: late registers, the stage's delay with its output net and the latest, ns"
line [format "%6s %9s %9s  %s" late stage latest cell]
set by_stage {}
foreach sink $late {
    dict lappend by_stage [dict get $slowest_of $sink] $sink
}
foreach {key members} [lsort -stride 2 -index 0 $by_stage] {
    set delays [lmap sink $members { dict get $slowest_delay_of $sink }]
    set values [lmap sink $members { midway [dict get $zero $sink] }]
    line [format "%6d %9.4f %9.4f  %s" [llength $members] [mean $delays] [tcl::mathfunc::max {*}$values] $key]
}
line ""

set worst [lindex [lsort -real -decreasing -index 1 [lmap sink $sinks { list $sink [midway [dict get $zero $sink]] }]] 0 0]
line "Latest register [plain $worst], zero transition, ns"
set times [dict get $tree zero]
foreach cell [dict get $chains $worst] {
    lassign [dict get $place $cell] x y
    line [format "  %-40s %-15s (%7.1f, %7.1f) in %7.4f out %7.4f" [plain [lindex [split $cell /] 0]] \
        [dict get $master $cell] $x $y [midway [dict get $times $cell]] [midway [dict get $times [dict get $output $cell]]]]
}
line [format "  %-40s %-15s %18s in %7.4f, late %7.4f" [plain $worst] [dict get $master $worst] "" \
    [midway [dict get $times $worst]] [lindex [dict get $times $worst] 1]]
close $report

file delete $spef(fill) $spef(bare)
if {$failures} { exit 1 }
puts "PASS  insertion  [file join $folder insertion.rpt]"
