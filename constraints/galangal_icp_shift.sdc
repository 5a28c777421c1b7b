# ==============================================================================
#  galangal_icp_shift.sdc            Scan shift mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------------------
create_clock -name clk      -period 50.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# ------------------------------------------------------------------------------
#  Mode
# ------------------------------------------------------------------------------
# Scan shift: reset synchronizers bypassed, scan multiplexers and clock gate
# test enables on.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set scan_in_driver sg13g2_buf_2
# The crossings keep the functional bound of 128 MHz, as at every grade.
set crossing_max_delay 7.0

source [file join [file dirname [info script]] galangal_icp_interface.sdc]

# ------------------------------------------------------------------------------
#  Resets
# ------------------------------------------------------------------------------
# test_mode routes rst_n and ring_rst_n past their synchronizers to every
# register. Shift holds them inactive while the clocks run, so the bound only
# keeps the reset tree within a fifth of the shift period.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Release is not timed against either clock in shift, so no hold check
# applies from the pins.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ------------------------------------------------------------------------------
#  Scan ports
# ------------------------------------------------------------------------------
# Chain 15 holds the ring_clk registers, chains 0 to 14 the clk registers.
set scan_core_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  {*}$core_edge -max 20.0 $scan_core_in
set_input_delay  {*}$core_edge -min 0.0  $scan_core_in
set_output_delay {*}$core_edge -max 20.0 $scan_core_out
set_output_delay {*}$core_edge -min 0.0  $scan_core_out
set_input_delay  {*}$ring_edge -max 20.0 [get_ports {scan_in[15]}]
set_input_delay  {*}$ring_edge -min 0.0  [get_ports {scan_in[15]}]
set_output_delay {*}$ring_edge -max 20.0 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_edge -min 0.0  [get_ports {scan_out[15]}]
