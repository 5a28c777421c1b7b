# ==============================================================================
#  settings.tcl                      Flow settings by stage
# ==============================================================================

# ------------------------------------------------------------------------------
#  Design and PDK
# ------------------------------------------------------------------------------
set DESIGN        galangal_icp
set BUILD_DIR     build/galangal_icp

# Technology, cell views and wire values are the PDK's reference flow set-up,
# read in place. Sign-off reads the same files.
set PLATFORM_DIR  [file join $env(FLOW_HOME) platforms ihp-sg13g2]
set TECH_LEF      [file join $PLATFORM_DIR lef sg13g2_tech.lef]
set STDCELL_LEF   [file join $PLATFORM_DIR lef sg13g2_stdcell.lef]
set STDCELL_LIB(slow) [file join $PLATFORM_DIR lib sg13g2_stdcell_slow_1p08V_125C.lib]
set STDCELL_LIB(typ)  [file join $PLATFORM_DIR lib sg13g2_stdcell_typ_1p20V_25C.lib]
set STDCELL_LIB(fast) [file join $PLATFORM_DIR lib sg13g2_stdcell_fast_1p32V_m40C.lib]
set SET_RC        [file join $PLATFORM_DIR setRC.tcl]
set RCX_RULES     [file join $PLATFORM_DIR rcx_patterns.rules]

set MACRO_LIST    [file join $BUILD_DIR macros.tcl]
set NETLIST       [file join $BUILD_DIR synth.v]
# The flow closes both layouts to the faster grade, 140 MHz; the 128 MHz
# sign-off judges the same layouts with constraints/galangal_icp_func.sdc.
set SDC_FUNC      constraints/galangal_icp_func_140.sdc

set DONT_USE      {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# ------------------------------------------------------------------------------
#  Floorplan
# ------------------------------------------------------------------------------
# CORE_UTIL_SPEC is the specification's utilization: standard-cell area of the
# scan netlist over the core area less the macros.
set CORE_UTIL_SPEC     0.66
set CORE_ASPECT        1.5
# The die is 3:2 to the placement grid: one row above and below the core,
# and the side margins that bring the width nearest 1.5 times the height in
# whole sites (2398.08 x 1598.94 um, 1.4998).
set CORE_MARGIN_X      11.04
set CORE_MARGIN_Y      3.78
set DIE_ASPECT         1.5
set SITE               CoreSite
set ROW_HEIGHT         3.78
set SITE_WIDTH         0.48

set BANK_CHANNEL       60.0
set BANK_GAP           120.0
set POINT_CHANNEL      60.0
set POINT_CLEARANCE    0.0
set BANK_EDGE_OFFSET   60.0
set MACRO_HALO_X       20.16
set MACRO_HALO_Y       3.78

# Regions by data flow. The spine, pose and edge regions hold their units'
# placed cell area at 72%, the utilization that the placed block reaches
# outside the channels: the histogram, iteration control, solver, ring node
# and both crossings (500,000 um2) over the spine's width less the pose
# output's, the pose output (13,500 um2) over the spine's height, and the
# two loaders (39,800 um2) over the corner's width of 606.24 um, in whole
# rows and sites. The lanes take the rest of their halves. The spine lies
# SPINE_SHIFT south of the centre line, so that lane 1, which gives up the
# north-west corner to the loaders, has as much room as lane 0. The ring
# node stands on the spine beside the crossings and the units that it
# configures, because its registers fan out to hundreds of wires and its
# ring port has 34.
set SPINE_HEIGHT       404.46
set SPINE_SHIFT        18.90
set POSE_WIDTH         49.92
set EDGE_HEIGHT        94.50
set SPINE_UNITS        {u_solver u_histogram u_control u_configuration_crossing u_status_crossing u_ring_node u_ring_reset}
set POSE_UNITS         {u_pose_output}
set EDGE_UNITS         {u_loader u_model_loader}

set PIN_MACRO_MARGIN   20.0
set PIN_MACRO_REACH    100.0
set PIN_CORNER_MARGIN  20.0
set PIN_LAYERS_HOR     {Metal3}
set PIN_LAYERS_VER     {Metal2 Metal4}

# ------------------------------------------------------------------------------
#  Power grid
# ------------------------------------------------------------------------------
# Static drop is small at this current density (about 0.05 uA/um2), so the
# TopMetal1 pitch is set by the macros instead. Every point-buffer macro
# (416.64 um wide) is crossed by at least two straps of each net.
set RAIL_WIDTH         0.44
set TM1_WIDTH          4.0
set TM1_PITCH          201.6
set TM1_OFFSET         50.0
set M5_WIDTH           2.0
set M5_PITCH           40.0
set M5_OFFSET          8.0

# The chip feeds the TopMetal1 pins from horizontal TopMetal2 straps. Their
# pitch is assumed here, VDD at the offset and VSS half a pitch above, and the
# static drop is judged with the block fed only where those straps cross.
set CHIP_TM2_PITCH     200.0
set CHIP_TM2_OFFSET    50.0
set POWER_SOURCES_FILE signoff/galangal_icp_power.toml

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------
set SCAN_CHAINS        16
set RING_CHAIN         15
set SCAN_TWINS {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set SCAN_EXEMPT        {sg13g2_slgcp_1}
set SCAN_ASYNC_INPUTS  {rst_n ring_rst_n}
set SCAN_OUT_GATE      sg13g2_and2_1
set SCAN_BIN_HEIGHT    40.0

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------
set TIE_SEPARATION     2.0
set TIE_GROUP_SIZE     8
set TIE_GROUP_SPAN     12.0
set PLACE_DENSITY      0.70
set PLACE_SEED         1
set REPORT_PATHS       20
# Reset tree: loads a buffer at the libraries' fanout limit of 8, and the
# buffer of each level from the registers up
set RESET_TREE_FANOUT  8
set RESET_TREE_BUFFERS {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# The tree's buffers, at least RESET_TREE_LEAST_BUFFER, and nets are then
# kept from the later stages' repairs
set RESET_TREE_KEEP          1
set RESET_TREE_LEAST_BUFFER  sg13g2_buf_4

# Spare groups: grid pitch, how far a grid point may move to free sites,
# the band kept clear along the core edge for pin access, the groups at the
# ring node (two fixes of ECO 1's size: 20 NAND2 at 3 a group), and each
# group's cells by kind.
set SPARE_PITCH          200.0
set SPARE_SEARCH         60.0
set SPARE_EDGE_CLEARANCE 10.0
set SPARE_RING_GROUPS    7
set SPARE_TIE_FANOUT     8
set SPARE_GROUP {
    flop  sg13g2_sdfrbp_1      2
    mux   sg13g2_mux2_1        2
    nand  sg13g2_nand2_1       3
    nor   sg13g2_nor2_1        3
    aoi   sg13g2_a21oi_1       1
    oai   sg13g2_o21ai_1       1
    xor   sg13g2_xor2_1        1
    inv   sg13g2_inv_2         2
    buf   sg13g2_buf_4         2
    delay sg13g2_dlygate4sd3_1 1
    diode sg13g2_antennanp     2
}

# ------------------------------------------------------------------------------
#  Clock tree
# ------------------------------------------------------------------------------
# Every clock gate of the RTL's wrapper is this cell.
set CLOCK_GATE_CELL    sg13g2_slgcp_1
# The fanout limit of 8 binds the tree as well as the data.
set CTS_BUFFERS        {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set CTS_ROOT_BUFFER    sg13g2_buf_16
set CTS_CLUSTER_SIZE   8
set CTS_CLUSTER_DIAMETER 60
set CTS_MAX_SKEW       0.15
# Sign-off holds register clock pins to 150 ps of slew at the typical corner;
# the tree is built at the slow corner, where the same edges are slower.
# The leaves aim at CTS_SLEW_AIM, not the libraries' 84 ps. With the
# register clock gates, 0.14 ns gave 98 ps at the register clock pins at the
# typical corner and a mean insertion of 2.31 ns at the slow corner (trial
# t33); 84 ps gave 93 ps but 2.57 ns, because the tree took more levels
# (trial t36). Release 1.1 had 91 ps and 2.15 ns.
# The balances after the tree and after routing hold the clock pins to the
# leaves' aim as well: at 0.20 ns they left a buf_2 leaf on eight registers
# at 115 ps at the typical corner (trial t48).
# At 7.14 ns the tree aims at 0.15 ns and its clock pins at 0.18 ns: with
# 0.14 and 0.20 the mean insertion with the fill was 2.13 to 2.16 ns
# (trials t83, t85, t88), against the project's 2.10, and with 0.15 and
# 0.18 it was 2.077 ns with the clock pins at 98.8 ps (trial t91).
set CTS_MAX_SINK_SLEW  0.18
set CTS_SLEW_AIM       0.15
# Longest wire between two buffers of the trunk from the clk pin, in um
set TRUNK_SPACING      750
# Tree buffers with at least this many register clock pins below them are
# made CTS_ROOT_BUFFER (flow/cts.tcl).
set CTS_STRONG_SINKS   500
# Clock gates with at least this many register clock pins below them (the
# lanes') hang on the trunk's last net (flow/cts.tcl).
set CLOCK_GATE_TRUNK_SINKS 2000
# SRAM clock branches (flow/macro_clock.tcl): each macro's clock comes
# SRAM_CLOCK_ADVANCE ahead of the mean clock of its capture flops, within
# SRAM_ADVANCE_WINDOW at the slow corner; the window is derived in the
# specification's closure section. Macros whose clock pins stand within
# SRAM_PAIR_SPAN share a branch, which has one buffer for each
# SRAM_BRANCH_SEGMENT of way from its tap. A branch's delay at the slow
# corner is taken as SRAM_BRANCH_STAGE a buffer and SRAM_BRANCH_WIRE a
# micron of way (fitted to the first trial branches within 0.03 ns); a
# branch that misses its target by more than SRAM_BRANCH_AIM is built again
# with that model scaled to what it showed, up to SRAM_BRANCH_ROUNDS times,
# and its buffers then take the size of SRAM_BRANCH_SIZES that comes nearest.
# The advance was 0.5 ns up to release 1.6; at 7.14 ns the reads need more.
set SRAM_CLOCK_ADVANCE  0.65
set SRAM_ADVANCE_WINDOW 0.15
set SRAM_PAIR_SPAN      150.0
set SRAM_BRANCH_SEGMENT 350.0
set SRAM_BRANCH_STAGE   0.14
set SRAM_BRANCH_WIRE    1.0e-4
set SRAM_BRANCH_AIM     0.05
set SRAM_BRANCH_ROUNDS  5
set SRAM_CLOCK_BUFFER   sg13g2_buf_8
# Tree buffers strong enough to drive a branch beside their own loads; each
# drives one branch at most. With buf_4 taps allowed, a branch on a buf_4
# put a lane 0 port register 0.30 ns after the mean (trial t5), which the
# closing stage's trim now brings back (0.19 ns on trial t21). The tree
# that aims at CTS_SLEW_AIM has too few nets on buf_8 and buf_16 at the
# latencies that the branches need: without buf_4 taps, four macros missed
# their window on trial t20.
set SRAM_TAP_DRIVERS    {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set SRAM_BRANCH_SIZES   {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set HOLD_MARGIN        0.1
# SRAM inputs whose hold at the fast corner falls under HOLD_MARGIN and
# SRAM_HOLD_ALLOWANCE once the branches stand get a delay cell beside the pin
# (flow/sram_hold.tcl): the first of SRAM_HOLD_CELLS whose delay at the fast
# corner, as listed for a load of 10 fF, covers the gap, or the last and a
# second one. The derivation is in the specification's closure section.
set SRAM_HOLD_CELLS    {sg13g2_dlygate4sd1_1 0.09 sg13g2_dlygate4sd2_1 0.13 sg13g2_dlygate4sd3_1 0.26}
# The placement estimate read these inputs up to a hold buffer's delay at the
# fast corner better than the routed wires: on trial t33 the hold repair put
# one more buffer before 71 of the 294 cells and 51 before inputs without one.
set SRAM_HOLD_ALLOWANCE 0.05
# Port registers of clk later than the mean over every register of clk by
# over PORT_CLOCK_AIM at the slow corner get a stronger clock driver after
# routing (flow/eco.tcl). The hold that the inputs need at the pins follows
# the clocks of the input registers: at an aim of 0.12 ns it was 1.612 ns on
# trial t43, against the project's 1.61 ns, with the point loader's gated
# beat registers the latest. A port register earlier than the mean by over
# twice the aim gets a PORT_CLOCK_DELAY_BUFFER before its clock pin.
set PORT_CLOCK_AIM          0.06
set PORT_CLOCK_DELAY_BUFFER sg13g2_buf_2
set PORT_CLOCK_ROUNDS       5
# Clock buffers are made one size smaller a round after the routed balance
# (flow/clock_sizing.tcl), for up to CLOCK_SIZE_ROUNDS rounds, where clock
# pins keep CLOCK_SIZE_SLEW_MARGIN under CTS_MAX_SINK_SLEW and the worst
# setup slack at the slow corner loses at most CLOCK_SIZE_SETUP_LOSS. The
# step is off: on release 1.2 it made the tree 0.58 ns later, its clock pins
# 20 ps slower and left 135 more hold ends, and the clock power that it saved
# now comes from the register clock gates.
set CLOCK_SIZE_ROUNDS      0
set CLOCK_SIZE_SLEW_MARGIN 0.02
set CLOCK_SIZE_SETUP_LOSS  0.02
# Hold ends that the closing repair leaves under HOLD_MARGIN get a delay cell
# each (flow/eco.tcl), the worst HOLD_MEND_LIMIT of them a round, where their
# setup slack is at least HOLD_MEND_SETUP_ROOM.
set HOLD_MEND_CELL     sg13g2_dlygate4sd1_1
set HOLD_MEND_ROUNDS   3
set HOLD_MEND_LIMIT    100
set HOLD_MEND_SETUP_ROOM 0.5
# The repairs at placement and after the tree aim 0.3 ns past zero on the
# placement estimate, which read the lanes' products about 0.6 ns better
# than the routed extraction at 7.14 ns (trials t82 to t85).
set SETUP_MARGIN       0.3
# The closing repair aims past the project's setup goal of 0.10 ns by what
# remains between the flow's extraction at sign-off's RC corners and
# sign-off's own, on the same ends of the first routed layouts: at most
# 0.013 ns of setup read better by the flow over the 200 worst ends, and
# loads within 5 fF of 300. With the former aim of 0.05 ns the reset
# tree's recovery check ended at +0.063 ns (trial t38). At 7.14 ns the
# metal fill then takes about 0.14 ns of it on the flow's extraction (trial
# t83), so the aim is 0.2 ns. The derivation is in the specification's
# closure section.
set ECO_SETUP_MARGIN   0.2
set ECO_LIMIT_MARGIN   5
# After the closing repair, pins above SLEW_LIMIT_AIM of their slew limit at
# the slow or fast corner get a stronger driver (flow/eco.tcl), for up to
# SLEW_TRIM_ROUNDS routed rounds. The aim keeps 2 points of the project's
# 80% for the metal fill, which comes later. A slew margin of 20% in every
# design repair (trial t33) built the reset tree into a string of 143
# buf_16 across the die, and its recovery check failed by 0.24 ns.
set SLEW_LIMIT_AIM     0.78
set SLEW_TRIM_ROUNDS   3
set SLEW_TRIM_BUFFER   sg13g2_buf_4
set CAP_LIMIT_AIM      0.90
set CUT_RESISTANCE     {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
# Capacitance scale of sign-off's RC corners against the nominal rules
set RC_CORNER_SCALE    {slow 1.12 typ 1.0 fast 0.88}

# ------------------------------------------------------------------------------
#  Routing
# ------------------------------------------------------------------------------
set SIGNAL_LAYERS      Metal1-Metal5
set CLOCK_LAYERS       Metal2-Metal5
set ROUTE_LAYER_BOTTOM Metal1
set ROUTE_LAYER_TOP    Metal5
set GRT_ADJUSTMENT     {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set ANTENNA_MARGIN     30

# ------------------------------------------------------------------------------
#  Finishing
# ------------------------------------------------------------------------------
# No decap cells: they break rule M1.b.
set FILL_CELLS         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# Metal fill by the project's rules, derived in the specification's fill
# section. The nets of FILL_NETS_FILE came within 0.04 ns of a timing
# target with fill at the kit's minimum spacing, so they keep
# FILL_NET_SPACING on their own layer and the layers next to it. The clock
# tree's trunk nets keep FILL_CLOCK_SPACING on their own layer, for the
# insertion delay and clock power. Leaf nets keep the minimum, because
# keeping them clear took Metal2 below its window minimum.
set FILL_RULES         flow/fill.json
set FILL_NETS_FILE     flow/fill_nets.txt
set FILL_NET_SPACING   1.0
set FILL_CLOCK_SPACING 1.0

# ------------------------------------------------------------------------------
#  Trials
# ------------------------------------------------------------------------------
# A trial run names a Tcl file in FLOW_TRIAL that changes settings and sets
# its own BUILD_DIR, so that it leaves the main build alone.
if {[info exists ::env(FLOW_TRIAL)]} {
    source $::env(FLOW_TRIAL)
}
