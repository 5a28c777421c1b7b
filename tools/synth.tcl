# ==============================================================================
#  synth.tcl                         Synthesis script for gatesyn
# ==============================================================================
# Run from the repository root by tools/tools.mk, which sets the environment.

set build       $env(BUILD_DIR)
set top         $env(DESIGN)
set platform    [file join $env(FLOW_HOME) platforms ihp-sg13g2]
source $env(MACRO_LIST)

# ------------------------------------------------------------------------------
#  Libraries
# ------------------------------------------------------------------------------
# Standard cells first, since the first library sets the units.
read_liberty [file join $platform lib sg13g2_stdcell_slow_1p08V_125C.lib]
foreach lib $MACRO_LIB_SLOW {
    read_liberty $lib
}

# Without the technology LEF the wire load model of the library is used, which
# more than doubles the netlist.
read_lef [file join $platform lef sg13g2_tech.lef]
read_lef [file join $platform lef sg13g2_stdcell.lef]
foreach lef $MACRO_LEF {
    read_lef $lef
}

# Scan flops come from the floorplan's swap only, and the clock gates from the
# RTL's own wrapper.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ------------------------------------------------------------------------------
#  Design
# ------------------------------------------------------------------------------
set channel [open $env(RTL_LIST)]
set sources [split [string trim [read $channel]] \n]
close $channel
read_rtl -top $top {*}$sources

# Registers pair by name and polarity with the RTL, which the sign-off RTL
# check needs, and constant or duplicate registers stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $env(THREADS)

# ------------------------------------------------------------------------------
#  Constraints
# ------------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# Synthesis keeps 0.8 ns of setup margin on clk, the constraints' 0.235 and
# 0.565 ns more: about 0.2 ns for the scan multiplexers added after
# synthesis, and the rest for the wires and fanout that the layout adds to
# the lanes' products at 7.14 ns (trials t82 and t83).
set_clock_uncertainty -setup 0.8 [get_clocks clk]

# The SRAM read paths end at capture flops beside the macro pins with no
# logic between. Synthesis can gain nothing on them, and with the margin
# above they would miss by so much that it relaxes the whole clock, so they
# are left to the layout's clock advance.
set_false_path -from [get_cells -hierarchical *u_macro]

# ------------------------------------------------------------------------------
#  Synthesis and reports
# ------------------------------------------------------------------------------
synthesize -stages [file join $build synth_stages]

report_results                  > [file join $build synth_results.rpt]
report_cell_usage -flat         > [file join $build synth_cells.rpt]
report_estimate -path_count 4   > [file join $build synth_estimate.rpt]
report_checks -path_count 20    > [file join $build synth_paths.rpt]
write_netlist [file join $build synth.v]
