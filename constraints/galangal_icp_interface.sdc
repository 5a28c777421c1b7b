# ==============================================================================
#  galangal_icp_interface.sdc        Port budgets, derates and clock crossings
# ==============================================================================
# Sourced by the mode files once their clocks, case analysis, scan_in driver
# and crossing bound are set.

# ------------------------------------------------------------------------------
#  Margins
# ------------------------------------------------------------------------------
set_clock_uncertainty -setup 0.235 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ------------------------------------------------------------------------------
#  Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X \
    [get_ports {pts_tdata[*] pts_tvalid pts_tlast mdl_tdata[*] mdl_tvalid mdl_tlast pose_ready ring_in_valid ring_in_data[*]}]
set_driving_cell -lib_cell $scan_in_driver -pin X [get_ports {scan_in[*]}]

set_load 0.010 [get_ports pts_tready]
set_load 0.020 [get_ports mdl_tready]
set_load 0.050 [get_ports {pose_data[*] pose_valid}]
set_load 0.020 [get_ports {ring_out_valid ring_out_data[*]}]
set_load 0.020 [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
#  clk interfaces
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# edge points, west
set_input_delay  {*}$core_edge -max 3.1 [get_ports {pts_tdata[*] pts_tvalid pts_tlast}]
set_input_delay  {*}$core_edge -min 0.0 [get_ports {pts_tdata[*] pts_tvalid pts_tlast}]
set_output_delay {*}$core_edge -max 3.1 [get_ports pts_tready]
set_output_delay {*}$core_edge -min 0.0 [get_ports pts_tready]

# model load, north
set_input_delay  {*}$core_edge -max 3.5 [get_ports {mdl_tdata[*] mdl_tvalid mdl_tlast}]
set_input_delay  {*}$core_edge -min 0.0 [get_ports {mdl_tdata[*] mdl_tvalid mdl_tlast}]
set_output_delay {*}$core_edge -max 3.5 [get_ports mdl_tready]
set_output_delay {*}$core_edge -min 0.0 [get_ports mdl_tready]

# pose result, east
set_input_delay  {*}$core_edge -max 3.9 [get_ports pose_ready]
set_input_delay  {*}$core_edge -min 0.0 [get_ports pose_ready]
set_output_delay {*}$core_edge -max 3.9 [get_ports {pose_data[*] pose_valid}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {pose_data[*] pose_valid}]

# ------------------------------------------------------------------------------
#  ring_clk interfaces
# ------------------------------------------------------------------------------
set ring_edge [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_edge -max 20.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring_edge -min 0.0  [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_edge -max 20.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_edge -min 0.0  [get_ports {ring_out_valid ring_out_data[*]}]

# ------------------------------------------------------------------------------
#  Crossings between clk and ring_clk
# ------------------------------------------------------------------------------
# The two clocks are asynchronous. Every crossing is a request/acknowledge
# handshake whose request passes a two-flop synchronizer and whose data is held
# until the acknowledge returns, so request and data must only arrive within
# one core period of leaving their register, less the margin that the mode
# file keeps in crossing_max_delay.
set_max_delay $crossing_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $crossing_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between unrelated edges has no meaning. The synchronizers take the
# metastability that a short path could cause.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
