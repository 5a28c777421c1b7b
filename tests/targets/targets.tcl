# ==============================================================================
#  targets.tcl                       Release 1.3 layout targets
# ==============================================================================
# Each figure passes at or below its limit. Units: ns, ps, percent, cells.

# Release 1.3 target: mean clock insertion of clk at the slow corner, ns
set LIMIT(clock_insertion)      2.10

# Release 1.3 target: hold that the inputs need at the pins, slow, ns
set LIMIT(input_hold)           1.61

# Release 1.3 target: slew at the clock pins of registers, typical corner, ps
set LIMIT(clock_pin_slew)       100

# Release 1.3 target: port register clock arrival from their mean, ns
set LIMIT(port_register_window) 0.15

# Release 1.3 target: worst slew against its limit, every corner, percent
set LIMIT(slew_to_limit)        80

# Release 1.3 target: hold buffers
set LIMIT(hold_buffers)         800
