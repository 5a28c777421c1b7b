# ==============================================================================
#  galangal_icp_func.sdc             Functional mode constraints, 128 MHz
# ==============================================================================

# ------------------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------------------
# The speed grades differ in this period alone.
set clk_period 7.81

create_clock -name clk      -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# Bound of the resets and crossings into the synchronizers: one core period
# less 0.81 ns kept in hand (7.0 ns at 128 MHz).
set crossing_max_delay [expr {$clk_period - 0.81}]

# ------------------------------------------------------------------------------
#  Mode
# ------------------------------------------------------------------------------
# Functional operation: reset synchronizers in use, scan multiplexers on the
# functional data, scan_out held low by its gate.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set scan_in_driver sg13g2_buf_4

source [file join [file dirname [info script]] galangal_icp_interface.sdc]

# ------------------------------------------------------------------------------
#  Resets
# ------------------------------------------------------------------------------
# rst_n and ring_rst_n are asynchronous to both clocks and reach only the first
# stages of their reset synchronizers, which must see them within one core
# period.
set_max_delay $crossing_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The synchronizers take the metastability of an edge at any time, so no
# hold check applies from the pins.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ------------------------------------------------------------------------------
#  Scan ports
# ------------------------------------------------------------------------------
# scan_in is idle here but still reaches the scan flops' SCD pins, whose setup
# the library checks whatever the select, so it takes the widest functional
# budget. Chain 15 holds the ring_clk registers. This functional budget is a
# tighter constraint of the project's own; the specification's limits give
# scan_in a budget in shift only.
set scan_core [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core_edge -max 3.9 $scan_core
set_input_delay {*}$core_edge -min 0.0 $scan_core
set_input_delay {*}$ring_edge -max 3.9 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {scan_in[15]}]
