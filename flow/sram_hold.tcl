# ==============================================================================
#  sram_hold.tcl                     Delay cells at the SRAM inputs
# ==============================================================================

# The registers that drive an SRAM's inputs stand beside its pins, and at the
# fast corner the macro's clock comes little ahead of theirs (0.04 to
# 0.15 ns on the trials), less than its hold time there (0.29 to 0.38 ns).
# Each input under HOLD_MARGIN, with an allowance for the routed wires, gets
# a delay cell of a known delay in place of a chain from the hold repair,
# and a second one where the longest cell is short. The cells stand beside
# the pin, a row clear of the macro's edge, where they join the channel
# region that holds the pin.
proc place_sram_hold_cells {} {
    global HOLD_MARGIN SRAM_HOLD_ALLOWANCE SRAM_HOLD_CELLS
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set cells 0
    set short 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set name [[$iterm getMTerm] getName]
            if {[regexp {^A_(CLK|DLY|BIST)} $name]} continue
            set pin [get_pins [$inst getName]/$name]
            set slack [get_property $pin slack_min]
            set aim [expr {$HOLD_MARGIN + $SRAM_HOLD_ALLOWANCE}]
            if {![string is double -strict $slack] || $slack >= $aim} continue

            # one cell, or the longest and a second one where one is short
            set gap [expr {$aim - $slack}]
            set chosen {}
            while {$gap > 0 && [llength $chosen] < 2} {
                foreach {cell delay} $SRAM_HOLD_CELLS {
                    if {$delay >= $gap} break
                }
                lappend chosen $cell
                set gap [expr {$gap - $delay}]
            }
            if {$gap > 0} { incr short }

            lassign [macro_pin_spot $iterm] x y
            set x [expr {double($x) / $dbu}]
            set y [expr {double($y) / $dbu}]
            foreach cell $chosen {
                insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] \
                    -buffer_name sram_hold -net_name sram_hold_net
                incr cells
            }
        }
    }
    puts "sram_hold: $cells delay cells put before SRAM inputs, $short inputs still short of their gap"
    return $cells
}

# The cells keep their place and size through the later repairs.
proc protect_sram_hold_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sram_hold* [$inst getName]]} {
            $inst setDoNotTouch 1
            incr count
        }
    }
    return $count
}
