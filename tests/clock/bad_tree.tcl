# ==============================================================================
#  bad_tree.tcl                      A tree without the SRAM clock advance
# ==============================================================================
# Bad input for the clock check: reads BAD_SOURCE (a database after the
# clock tree), takes out the SRAM clock branches and hangs each macro's
# clock pin on the leaf net of one of its capture flops, as release 1.0's
# tree did, and writes BAD_TARGET. The clock check must find every macro
# outside its advance window there.

source flow/common.tcl
source flow/macro_clock.tcl
load_libraries {slow}
read_db $env(BAD_SOURCE)
set block [ord::get_db_block]
protect_branches 0

set moved 0
dict for {name entry} [branch_state] {
    lassign $entry insts cells
    remove_branch $insts $cells
    foreach inst $insts {
        set flop [lindex [capture_flops $inst inst] 0]
        if {$flop eq ""} { error "bad_tree: no capture flop found for [$inst getName]" }
        [$inst findITerm A_CLK] connect [[$flop findITerm CLK] getNet]
        incr moved
    }
}
if {$moved == 0} { error "bad_tree: no SRAM clock branch found in $env(BAD_SOURCE)" }
puts "bad_tree: $moved macro clocks hung on their capture flops' leaf nets"
write_db $env(BAD_TARGET)
