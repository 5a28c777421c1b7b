.. ===========================================================================
.. 2026-12-24-routing.rst : first routed layouts
.. ===========================================================================

=======================
First routed layouts
=======================

These runs follow ``2026-12-24-congestion.rst``. All are on the frozen
netlist (118,081 cells, 12 macros) and the frozen 2380.32 x 1587.60 um
core. Flow figures are the layout tool's own reports at the slow corner;
sign-off figures are ``signoff run --only slack,electrical`` on the final
DEF, with extracted parasitics at the slow, typical and fast corners.

1 Cells pushed out of the channel regions (r6)
==============================================

A count of the shared tie cells after each placement step found all 808
beside their macros after global placement and design repair, and 789 of
them more than 40 um away after legalization. The legalizer keeps a cell
outside every region whose group it does not belong to, and the tie cells,
repair buffers and hold cells that the flow adds at the macro pins belong
to none, so they were pushed to the channel mouths with their nets.

Fix: before each legalization a cell of no group whose centre lies in a
channel region joins that region's group (``adopt_region_cells`` in
``flow/common.tcl``). 2,705 cells joined at placement.

Global routing then left no gcell over its raw capacity (2,332 gcell
edges over the adjusted capacity by 5,791 tracks, against 16% of the die
over capacity in r5), and detailed routing ended with 0 violations in
97 s. Sign-off on that layout (run ``slack1``):

.. code-block:: text

   FAIL  slack        30 of 39 items passed
     recovery/func/slow: -4.2619 ns, u_core_reset.stage[2]/Q to
       gen_lane[1].u_lane.u_sums.u_r3.upper_product[13]/RESET_B;
       52 of 12015 endpoints miss
     setup/func/slow: -4.2226 ns, gen_lane[1]...u_bank_3.u_macro/A_DOUT[47]
       to gen_lane[1]...capture_3[42]/D; 73 of 25763 endpoints miss
     hold/func/slow: -0.7315 ns; 16 endpoints miss
   FAIL  electrical   slew and capacitance: up to 174 pins over

Every failing path was in lane 1. Three causes were read from the paths
and the layout:

* Two bank clock buffers of lane 1 hung on one leaf of the tree, a
  ``sg13g2_buf_2`` whose net then carried 497 fF at 1.55 ns of slew.
  The tap was chosen by latency with distance priced at 1 ns a
  millimetre, which let a weak leaf far from the macros win.
* Nets of lane 1 went round: the outer gap of lane 1 carried 56 nets
  against 9 in lane 0, among them lane logic that had no pin in the
  channel. The bank-3 nets of lane 1 had 51.8 mm of wire against 36.4 mm
  in lane 0, and ``A_MEN`` of bank 3 had 3,471 um against 1,540 um.
* Setup repair on global routes strung up to 43 buffers and inverters on
  the reset tree and sized buffers for wires that came out longer.

2 Cut across the inner bank rows (r7)
=====================================

Taps were then limited to buffers within 150 um of the macro, or strong
buffers (``sg13g2_buf_8``, ``sg13g2_buf_16``) within 600 um. With that
clock tree alone, global routing failed:

.. code-block:: text

   GRT-9012 4% of the die asks for more than detailed routing can fill,
     up to 178% near (1497.6, 1296.0) um
   GRT-1285 2889 nets must cross the edge of the area from (0.0, 280.8)
     to (2399.5, 1303.2) um, but at these settings the router counts
     2090 tracks across it

The line of each inner bank row is blocked on Metal2 to Metal4 by the
banks and, at the west end, by the upper point-buffer macro; only about
395 um of the 2,380 um are open, about 1,640 raw vertical tracks against
about 1,450 nets that cross in each lane. The result of r6 lay at the edge
of that cut, and a change in the clock tree alone moved it over.
Redistributing the open width between gap and east strip does not change
the total, so trials moved the point buffers off the line.

3 Trials
========

Each trial ran floorplan, placement and clock tree at 4 threads, and a
global route that reports and goes on (``FLOW_TRIAL`` files).

==========================  ==========  ===========  ===========================
Trial                       WNS at CTS  Over-tracks  GRT-9012 (raw capacity)
==========================  ==========  ===========  ===========================
gap 100 um, east 60 um      -0.031      10,874       none
gap 80 um, east 60 um       0.000       15,645       none
points moved, gap 40 um     0.000       15,219       2% of the die, up to 163%
points moved, gap 80 um     0.000       7,983        2% of the die, up to 180%
points moved, gap 120 um    0.000       4,052        none
==========================  ==========  ===========  ===========================

Over-tracks is the sum of usage over adjusted capacity in the congestion
report. A detailed route of the trial with points moved and an 80 um gap
went from 81,100 to 3,453 violations in four passes and stalled; it was
stopped.

4 Chosen floorplan (r8)
=======================

The point buffers stand at the west edge between the lanes' inner bank
rows, 20 um clear of them, the gap between the banks of a row is 120 um
and the strip at the east edge 60 um. The route stage repairs limits and
hold on global routes, leaves setup to ``repair_routed_timing`` on
extracted wires after detailed routing, and places fill cells after it.

Global routing left 3,011 gcells over their adjusted capacity (5,941
tracks), none over raw capacity. Detailed routing went from 75,552
violations to 0 in 573 s. Repair on extracted wires ended at WNS 0.000 ns
and hold +0.100 ns (the flow's extraction), with 0 routing violations and
0 antenna violations.

5 First whole sign-off run (r10, ``full1``)
===========================================

The layout of commit b829702 (the netlist of the loader change, r10) went
through ``make gds`` in 5 minutes and the whole ``signoff run
signoff/galangal_icp.toml --record`` in 60 minutes. Summary lines:

.. code-block:: text

   PASS  lock design size bench placement grid structure antenna macros
         coverage crossings equiv corners mutants constrained exceptions
         sdc gatesim rtl routing lvs drc goals
   FAIL  parasitics  19 of 136019 loaded nets have no or partial
                     parasitics: clknet_10_1_0_clk, ... and 14 more
   FAIL  electrical  slew 3 pins over (2.53 ns, at most 2.507);
                     capacitance 6 pins over, A_DOUT[42] of bank 3
                     96.16 fF (at most 64)
   FAIL  slack       setup/func/slow -0.26066 ns, u_loader.pcx[1] to
                     gen_lane[1].u_lane.u_transform.px[14]; 5 endpoints
   FAIL  clocks      slew/typ 551.88 ps (at most 150), 323 of 12494 pins;
                     port_skew/func/slow/clk 0.59359 ns (at most 0.5)
   ERROR power, ir   the parasitics do not fit the layout (instance
                     gen_lane\[0\]...u_bank_1.u_macro_clock_buffer:A not
                     found)
   SIGNOFF FAIL galangal_icp (not signed off): 23 passed

The RTL checks of this run read the working tree while it ran, in which
the lane change below was made after the bench had run; the layout checks
read the r10 layout.

Diagnosis and fixes, each tried in a trial build of its own (``it3`` to
``it11``) judged by ``signoff run --only slack,electrical,parasitics,clocks``
on a copy of the configuration that names the trial's files:

* The SRAM clock buffers were named with plain brackets, which read back
  differently from the SPEF: their nets lost parasitics and power and IR
  could not run. Macro clock pins now hang on a tree net in reach without
  a buffer; a buffer is added only where no tap is in reach, under a name
  without brackets.
* The window centre ``pcx`` crossed the die through an inverter with
  478 fF: each lane now registers its own copy (RTL change, commit
  36b417a). Trial ``it3``: slack passed, setup +0.279 ns, hold +0.074 ns.
* Capture flops were still behind the buffers that timing-driven
  placement had put on the bank outputs: those buffers are now taken out
  before the flops move (548 flops, 213 buffers).
* Clock-pin slew: the tree builder legalized the leaf buffers of the
  channel registers outside the channel regions, beyond the inner bank
  rows, on nets of up to 1.1 mm (0.6 ns). These buffers now move to the
  middle of their loads and join the region (234 buffers), and the tree
  aims at 0.20 ns at the slow corner. Trial ``it7``: 10 clock pins over
  0.2 ns at slow, all SRAM clock pins on far tap nets; trial ``it8`` with
  taps in reach only: clocks passed.
* Capacitance a few percent over the limit at two buffers: the closing
  stage keeps 15% in hand on slew and load (trial ``it9``: passed).

6 Second whole sign-off run (``full2``)
=======================================

Commit 03e635f, rebuilt from scratch with ``make gds`` (5.5 minutes at 8
threads) and signed off with ``signoff run signoff/galangal_icp.toml
--record`` (60 minutes, DRC the longest at 3,599 s). Excerpt:

.. code-block:: text

   PASS  lock design size placement bench grid antenna structure macros
         crossings coverage parasitics corners slack equiv mutants
         exceptions constrained sdc gatesim power rtl ir routing lvs drc
         goals
   FAIL  electrical  capacitance/func/slow_1p08V_125C: 1 pins over;
                     gen_lane[1].u_lane.u_grid.store_data[40]/Q 302.8 fF
                     (at most 300); the same in shift
   FAIL  clocks      port_skew/func/slow_1p08V_125C/clk: 0.53394 ns (at
                     most 0.5), gen_lane[0].u_lane.u_grid.capture_0[29]/CLK
                     at 2.781, mean 2.247; 1 of 311 port registers over
   figures: setup_slack_ns=0.07535 hold_slack_ns=0.072056 power_mw=90.922
            die_area_um2=3.866e+06 synth_cells=1.1775e+05
   SIGNOFF FAIL galangal_icp (not signed off): 27 passed; failed: clocks,
   electrical

Other figures of the run: clock-pin slew at typical 95.8 ps (at most 150);
static drop 0.77% on VDD (9.18 mV) and 0.51% on VSS, fed at the 98 assumed
TopMetal2 crossing points of each net; coverage 99.61% of lines and 98.98%
of branches.

The project's own checks on this layout: scan shift through all 16 chains
(pass), four-state reset on the synthesized and final netlists (pass), and
the layout facts, which failed: 36,417 TopMetal2 shapes (134/22), the fill
that the platform's rules put on TopMetal2. The finish stage now removes it
(commit 866c151), and the check then passes.

A patch ECO that gave ``store_data[40]`` the drive-2 scan flop did not
legalize with the other cells locked (DPL-0036) and was dropped. The two
misses stay open in ``signoff/pending``.

7 Third whole sign-off run (``full3``)
======================================

Commit 866c151: the full2 layout with the TopMetal2 fill taken out (only the
finish and GDS stages ran again), signed off with ``--record`` in 60
minutes, after ``signoff/pending`` listed the two misses of full2. Excerpt:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
       gen_lane[1].u_lane.u_grid.store_data[40]$_DFF_PP0_/Q 302.8 fF
       (at most 300) [open: ...]
   OPEN  clocks       15 of 16 items passed
     fail port_skew/func/slow_1p08V_125C/clk: 0.53394 ns (at most 0.5)
       [open: ...]
   PASS  drc          3 of 3 items passed, 3598 s
   figures: setup_slack_ns=0.07535 hold_slack_ns=0.072056 power_mw=90.922
            die_area_um2=3.866e+06 synth_cells=1.1775e+05
   SIGNOFF OPEN galangal_icp (not signed off): 27 passed; open: clocks,
   electrical

Every other check passed as in full2. The layout facts now pass (no
TopMetal2 shape). ``runs/signoff.csv`` holds this run's figures, written by
``signoff run --record``.
