.. ===========================================================================
.. 2026-12-25-advance.rst : SRAM clock advance, trials and release 1.1
.. ===========================================================================

================================
SRAM clock advance (release 1.1)
================================

Release 1.0 signs off with setup slack of +9.7 ps at the slow corner. Its
50 or so worst ends are SRAM reads into their capture flops: the macro
clock came 0.0 to 0.34 ns after the mean of the port registers, and on the
worst path (lane 0's low point buffer to ``low_capture[18]``) 0.58 ns after
its capture flop. The clock-tree stage of 1.0 asked for each macro 0.5 ns
ahead of its capture flops and hung it on the tree net nearest that
latency, but the leaves of a balanced tree all stand within the skew aim
of each other, so none could give the advance.

Release 1.1 builds a branch of the tree for each pair of macros that face
each other across a channel (``flow/macro_clock.tcl``), from a tree net
early enough that its latency and the branch's delay meet the target. The
records below are those of each run that decided something, failed ones
too. Trials ran from the placed database of release 1.0 (same synthesis,
floorplan and placement; the flow is deterministic at a pinned thread
count), each in a folder of its own with a settings file in
``FLOW_TRIAL``; ``so_*`` are ``signoff run --only slack,electrical,clocks``
on a copy of the configuration that names the trial's files.

1 Trials
========

t1: first branches
------------------

One buffer for each 350 um of way from the tap, buf_8 throughout, the tap
chosen with 0.20 ns a stage. After the tree the advances lay between 0.414
and 0.534 ns; after routing between 0.328 and 0.530 (two macros outside);
after the closing stage between 0.237 and 0.562 ns (four outside). The
closing stage's routed balance had slowed four shared buffers above the
branch of lane 0's outer banks (``clkbuf_1_0_0`` and ``clkbuf_2_0`` 16 to 8,
``clkbuf_3_0`` 8 to 4, ``clkbuf_5_2`` 8 to 4), which moved that branch from
2.058 to 2.256 ns. Marking the branch buffers and nets dont_touch left the
balance's rounds exactly as they were: it works on the shared buffers
above the tap.

The clock check was seen to fail on release 1.0's own tree (its
``cts.odb``, slow corner, func): every macro lay outside, at advances of
-0.297 to +0.070 ns.

t2, t3: delay model and retuning after routing
----------------------------------------------

The branch delay was fitted to t1's six branches as 0.14 ns a buffer plus
0.1 ns a millimetre (within 0.03 ns of each), a branch that misses by over
0.05 ns is built again with that model scaled to what it showed, and the
buffers then take the nearest of three sizes. The route stage tunes the
branches again on the slow corner's extraction, routing each change before
judging it, and the closing stage ran without the routed balance.

so_t2: setup +0.162 ns, hold +0.098 ns, clock-pin slew 89.5 ps, but the
port registers failed: ``address_1[7]`` of lane 0 at 2.662 ns against a
mean of 2.118 (0.544 ns, window 0.5). Three branches had gone to one tap
driven by a buf_2, which slowed every register under it. A step that built
a branch again "as its best build" also put two macros of lane 1 outside
after routing, because a branch built again does not come out as it did;
it was dropped (t3: all twelve within, 0.452 to 0.639 ns after routing).

t5, t6: one branch a tap, hold mending
--------------------------------------

Taps driven by a buf_2 were passed over and each tap feeds one branch at
most. After routing the advances lay between 0.407 and 0.568 ns.

so_t5: setup +0.173 ns, hold +0.023 ns, clock-pin slew 89.0 ps, port
registers 0.297 ns in func (``address_1[7]`` under a buf_4 tap) and 0.464
in shift. The hold miss was the hold repair's: it left
``gen_lane[1].u_lane.u_points.u_point_high.u_macro/A_DIN[19]`` at 0.031 ns
at the fast corner in three rounds (RSZ-0064). t6 added a delay cell before
each hold end that the repair leaves: 33 cells took the flow's worst hold
to +0.096 ns, but one cell, placed where the tool chose, drove a long wire
to an SRAM data pin at 0.78 ns of slew. The cells now stand beside their
pins. No later layout left a hold end to mend (t8 onwards and full5: no
cell), so the cells beside the pins have not yet been seen on a layout.

t7 to t13: strong taps, routed balance, port register clocks
------------------------------------------------------------

t7 took taps driven by buf_8 or buf_16 alone and kept the first buffer of
each branch at its built size. After routing the advances lay between
0.444 and 0.518 ns, and the hold repair left nothing to mend.

so_t8 (t7 closed without the routed balance): setup +0.178 ns, hold +0.098
ns, clock-pin slew 91.5 ps, port registers 0.283 ns in func and 0.415 ns in
shift, both worse than 1.0 (0.169 and 0.394). t9 put the routed balance
back: it undid its round for ``clk`` (setup lost 14 ps) and changed only
``ring_clk``.

t10 added a trim after the balance: a port register of ``clk`` more than
0.20 ns after the mean has the slowest buffer stage of its clock path made
one size larger, and the change is routed. The latest port register went
from 0.496 to 0.238 ns after the mean in three rounds (0.211 ns in five,
from t11 on). so_t10: setup +0.179
ns, hold +0.095 ns, clock-pin slew 91.5 ps, port registers 0.170 ns in func
and 0.177 ns at worst (shift). The trim also moved the capture flops of
lane 0's outer banks, which left one macro at 0.346 ns, so the branches
are now tuned after the trim (t11). There one branch was built again from
its own tap with four stages three times: once a branch was taken off, its
tap read 0.17 ns early, because a net that an edit touched has no
extracted parasitics until the next extraction. The taps are now read
before the edit (t13): all twelve macros lay between 0.456 and 0.515 ns
after the closing stage.

2 Check on bad input
====================

``make check-clock-bad`` (a CI step) takes the clock-tree database, takes
the branches out and hangs each macro's clock pin on the leaf net of one
of its capture flops, as release 1.0's tree did (``tests/clock/bad_tree.tcl``),
and runs the clock spread session on the copy. It passes only when that
session fails with all 12 macros outside. On trial t7's tree and in CI on
commit 1bf1c81 the copy read::

    advance clk      slow  func   -0.232 to -0.070 ns, 12 macros outside 0.500 +- 0.150 ns

On release 1.0's own ``cts.odb`` the same session read -0.297 to +0.070 ns,
every macro outside.

3 Costs, measured
=================

``make costs`` (``flow/macro_costs.tcl``) on release 1.0's final database
(full4) and on release 1.1's (full5), one session for each corner and
mode, each on the flow's extraction at sign-off's RC corner. Slack in ns;
SRAM inputs by pin class, the least of each. Read paths are those from the
macros' clock pins to their capture flops; their reconvergence credit is
read from the worst read path of each macro.

===========================================  ============  ============  ============  ============
Figure                                       1.0 slow      1.1 slow      1.0 fast      1.1 fast
===========================================  ============  ============  ============  ============
SRAM input setup, func (least, class)        1.605 WEN     1.153 REN     5.451 DIN     5.338 REN
SRAM input setup, shift                      43.795 WEN    43.343 REN    47.640 DIN    47.528 REN
SRAM input hold, func and shift              0.196 DIN     0.310 DIN     0.101 DIN     0.102 DIN
read path setup, func                        0.010         0.714         4.745         5.071
read path setup, shift                       42.200        42.904        46.935        47.261
read path hold, func and shift               4.513         4.145         1.638         1.458
reconvergence credit, read paths             0.059-0.076   0.059-0.077   0.026-0.034   0.027-0.034
===========================================  ============  ============  ============  ============

- SRAM input setup at slow pays the advance: the least falls from 1.605 to
  1.153 ns (``A_REN``); ``A_DIN`` and ``A_WEN`` gained, because their
  sources were repaired differently.
- The capture flops' hold at the fast corner pays the advance as it stands
  there (0.19 to 0.25 ns): 1.638 to 1.458 ns.
- SRAM input hold at the fast corner: 0.101 to 0.102 ns, held at the hold
  margin by the repair in both. Hold buffers whose loads are all SRAM
  inputs, directly or through other such buffers, fell from 108 to 77, so
  31 came out; all hold buffers fell from 1,287 to 727.
- Reconvergence credit: unchanged for eight macros (+0.0003 ns). The
  branches of lane 0's banks 1 and 3 and of its point buffers leave the
  tree at ``clkbuf_leaf_0`` level, one above lane 0's clock gate, and those
  four reads lose 0.0168 ns at slow (0.0762 to 0.0594) and 0.0070 ns at
  fast.
- Clock buffers (cells that drive clock nets): 2,857 to 2,876. 1.1 has 21
  branch buffers and none of 1.0's two point-buffer clock buffers; the port
  register trim enlarged tree buffers 18 times in its five rounds, which
  adds area but no cells.
- Clock power, from sign-off's power check (workload at the typical
  corner): 14.96 mW on 1.0, 16.07 mW on 1.1, of 90.50 and 92.13 mW in all.

4 Release run
=============

full5: make signoff from a clean clone (commit 1bf1c81)
-------------------------------------------------------

A fresh clone of commit 1bf1c81 ran ``make signoff SIGNOFF_ARGS=--record
THREADS=8``: every stage from synthesis to the GDS, the whole sign-off run,
then ``make checks``. It took 68 minutes (the flow 10, while CI ran beside
it, sign-off 56, the checks 2). The clock spread reports of the build read,
at the slow corner in func::

    after the tree:    advance clk      slow  func   0.439 to 0.567 ns, 0 macros outside 0.500 +- 0.150 ns
    after closure:     advance clk      slow  func   0.427 to 0.553 ns, 0 macros outside 0.500 +- 0.150 ns
    after closure:     spread  clk      slow  func   0.171 ns from the mean, within the window of 0.500 ns

The closing lines of the sign-off report::

    PASS  slack        39 of 39 items passed, 317 s
    PASS  clocks       16 of 16 items passed, 551 s
    PASS  electrical   19 of 19 items passed, 310 s
    PASS  power        4 of 4 items passed, 800 s
    PASS  ir           2 of 2 items passed, 1076 s
    PASS  lvs          11 of 11 items passed, 1195 s
    PASS  drc          3 of 3 items passed, 3461 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=92.13 period_ns=7.81 setup_slack_ns=0.17517 hold_slack_ns=0.099609 ...
    SIGNOFF PASS galangal_icp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``goals`` holds the new goal: ``setup_slack_ns | 0.17517 (at least 0.1)``.
``lock`` was not applicable, because the clone stood where the locked
files are not found beside it; rel2 below compares them. ``make checks``
then passed every item. ``make views check-views`` on the same layout
passed (140 arcs a corner, worst 1.99 ps), and ``make picture`` redrew
``doc/layout.png``.

The worst ends at the slow corner in func, from sign-off's setup report:
the reset recovery checks from ``u_core_reset.stage[2]`` to lane 1's bank
capture flops at +0.175 ns, then, in ``clk``, the lane multipliers
(``gen_lane[1].u_lane.u_residual.j0[9]`` to
``gen_lane[1].u_lane.u_sums.u_s01.upper_product[25]`` at +0.394 ns,
``u_residual.j1[2]`` to ``u_sums.u_r1.lower_product[26]`` at +0.456 ns) and
the coordinate delay line into ``u_residual.ny_py`` (+0.524 ns). The SRAM
reads are at +0.714 ns (``make costs``).

Before and after, against release 1.0:

==========================================  ============  ============
Figure                                      full4 (1.0)   full5 (1.1)
==========================================  ============  ============
verdict                                     PASS, 28      PASS, 28
setup slack, slow (ns)                      +0.0097       +0.175
hold slack, fast (ns)                       +0.098        +0.0996
SRAM clock advance, slow, func (ns)         none          0.427-0.553
port-register arrival, worst (ns)           0.394         0.134
clock-pin slew at typical (ps)              107.9         90.7
worst data-pin slew at slow (ns)            0.348         0.449
heaviest load at slow (fF, limit 300)       291.5         278.8
IR drop VDD, VSS                            0.641, 0.444  0.617, 0.454
power, workload at typical (mW)             90.50         92.13
clock power (mW)                            14.96         16.07
die area (um2)                              3,834,385     3,834,385
==========================================  ============  ============

Three figures got worse, each within its limit: power, the drop on VSS
and the worst data-pin slew. The clock power is the most of the power's
rise: on 1.0 the closing stage's routed balance kept a round that made 137
buf_8 and 16 buf_16 of the tree smaller, and on 1.1 it keeps no round for
``clk``.

t14: balance judged by total slack
----------------------------------

On full5's routed database, the closing stage ran again with the balance
judging rounds by the total slack of failing ends rather than the worst
slack, to let it take back the tree's size. Its round for ``clk`` was
undone all the same: clock-pin slew rose from 145.7 to 172.4 ps at the
slow corner and setup from 158 to 44 ps. The change was not kept.

rel2: release bars
------------------

``signoff run signoff/galangal_icp.toml --release`` in a clone of commit
ad59b97 that stood beside the locked files, with its ``build`` folder on
full5's layout, took 28 minutes. The closing lines::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        39 of 39 items passed, 435 s
    PASS  clocks       16 of 16 items passed, 893 s
    PASS  drc          3 of 3 items passed, 1687 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
        note: density was not checked
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS galangal_icp: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` compared the run's figures with ``runs/signoff.csv`` as full5
wrote it, and ``lock`` the locked limits, testbench and test inputs with
the project's. Not checked in either run: metal density and the kit's
extra DRC rules (sign-off's notes say so), and the inside of the kit's
SRAMs (black boxes in DRC and LVS).
