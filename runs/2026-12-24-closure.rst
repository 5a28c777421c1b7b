.. ===========================================================================
.. 2026-12-24-closure.rst : RC corners, tree balance and the 3:2 die
.. ===========================================================================

===================================
RC corners, tree balance, 3:2 die
===================================

These runs follow the whole sign-off run full3 (``2026-12-24-routing.rst``),
which ended SIGNOFF OPEN with two misses: one register output at 302.8 fF
against its 300 fF limit, and one port register's clock 0.534 ns from the
mean against 0.5 ns.

1 Parasitic correlation (corr0, on the full3 layout)
====================================================

Sign-off extracts once and writes the slow corner's SPEF with
``*C_UNIT 1.12 PF`` and the fast corner's with ``0.88 PF``: it times slow on
maximum and fast on minimum RC, each capacitance scaled, the resistance
unchanged. The flow extracted nominal RC at both corners. Scaling the
coupling and ground columns of the rules file by 1.5 in a trial scaled
every net's capacitance by exactly 1.5 (40,000 nets, 1.49999 to 1.50001)
and left resistance alone, so the flow now writes one scaled rules file
for each corner (``corner_rules`` in ``flow/common.tcl``).

``tests/correlation/flow_side.tcl`` times the flow's side one corner a
session, as sign-off does, and ``tests/correlation/compare.py`` compares it
with sign-off's tables on the same ends: the 200 worst setup ends at slow,
the 200 worst hold ends at fast, and the 20 heaviest nets (both loads timed
by the flow's timer, once on its own extraction and once on sign-off's
SPEF). The gap is the flow's figure less sign-off's.

==================  ======================  ========  ========  ========
Extraction          Check                   Median    90%       Worst
==================  ======================  ========  ========  ========
nominal, finish     setup, slow (ns)        0.019     0.089     0.256
nominal, finish     hold, fast (ns)         0.002     0.028     0.067
nominal, finish     load, slow (fF)         -28.73    -20.51    -36.45
corner, finish      setup, slow (ns)        -0.024    0.002     0.004
corner, finish      hold, fast (ns)         0.001     0.022     0.048
corner, finish      load, slow (fF)         9.96      17.76     22.62
corner, eco         setup, slow (ns)        -0.004    0.005     0.007
corner, eco         hold, fast (ns)         0.001     0.017     0.033
corner, eco         load, slow (fF)         -0.87     1.34      2.36
==================  ======================  ========  ========  ========

"Worst" is the largest gap on the flow's optimistic side for slack and the
largest gap of either sign for load. The finish database holds the metal
fill, which the flow's extraction counts and sign-off's does not, so the
flow reads it heavier; the closing repair runs before the fill, on the eco
database, which agrees with sign-off within 7 ps of setup and 2.4 fF. The
heavy net of the electrical miss read 270 fF nominal in the flow, under
the 15% margin that the closing stage kept against 300 fF, and 302.8 fF in
sign-off at 1.12 times nominal.

2 Port-register clock (full3 layout)
====================================

``flow/clock_spread.tcl`` lists the clock arrival of every register on a
port path (312 for ``clk`` against sign-off's 311) against their mean. On
the full3 layout it put ``gen_lane[0].u_lane.u_grid.capture_0[29]`` 0.459 ns
after the mean at slow (sign-off: 0.534). Its clock path::

    2    0.211    0.674    0.554    2.487 ^ clkbuf_7_44__f__000672_/X (sg13g2_buf_2)
    3    0.015    0.083    0.497    2.984 ^ clkbuf_leaf_261__000672_/X (sg13g2_buf_4)

A buf_2 of the tree drives 0.21 pF with a 0.67 ns edge. The tree builder
sized it for leaves that ``pull_clock_buffers_into_regions`` then moved
into the channels, and nothing balanced the tree after the move. Fix: the
clock-tree stage balances the tree again after the move
(``hook_balance_clock_tree`` with the tree's skew and slew aims).

3 Layout n1 (commits b2c8636 and 952ab7f, flow files as committed)
==================================================================

A layout from the frozen RTL with both fixes, the margins set from the
gap (``ECO_SETUP_MARGIN`` 0.05 ns, ``ECO_LIMIT_MARGIN`` 5%), and the die
made 3:2 (2398.08 x 1598.94 um). The flow took 8 minutes at 8 threads in
2.8 GB. The flow's closing stage reported:

============================  =========
Figure                        n1
============================  =========
router violations             0
unrouted nets                 0
setup, slow, maximum RC       +0.0137 ns
hold, fast, minimum RC        +0.1005 ns
clk port registers, slow      0.206 ns from the mean (window 0.5)
clk port registers, shift     0.420 ns from the mean (window 1.5)
============================  =========

``signoff run --only slack,electrical,clocks,sdc,constrained`` on n1 (so_n1)
passed all five checks: setup +0.0097 ns, hold +0.098 ns, no electrical
item over its limit, port skew within its window. The correlation of n1
(corr1) on the eco database against so_n1:

======================  ========  ========  ========
Check                   Median    90%       Worst
======================  ========  ========  ========
setup, slow (ns)        0.002     0.008     0.013
hold, fast (ns)         0.001     0.003     0.007
load, slow (fF)         -1.25     3.62      4.96
======================  ========  ========  ========

The closing repair aimed at +0.05 ns and stopped at +0.0137 ns, so sign-off
met setup by 9.7 ps, within the worst gap. Before and after on the two
misses of full3:

=======================================  ============  ============
Figure                                   full3         n1
=======================================  ============  ============
heaviest load at slow (limit 300 fF)     302.8 fF      within limit
clk port skew, func, slow (window 0.5)   0.534 ns      0.192 ns (a)
setup, slow                              +0.075 ns     +0.0097 ns
hold, fast                               +0.072 ns     +0.098 ns
setup margin of the closing repair       0.45 ns       0.05 ns
=======================================  ============  ============

(a) From sign-off's own tables of so_n1: its 311 port registers of ``clk``
in ``func`` at slow lie from 0.081 ns before to 0.192 ns after their mean.

Not done in these runs: the whole sign-off on n1. That was left to the
release run from a clean checkout.
