.. ===========================================================================
.. 2026-12-25-eco1.rst : spare groups and metal-only ECO 1, release 1.5
.. ===========================================================================

=====================================================
Spare groups and metal-only ECO 1 (release 1.5)
=====================================================

Release 1.4 (run full10) holds no spare cell, and the ECO stage of the flow
had never carried a change. Release 1.5 adds spare groups to the base
layout with release 1.4's RTL and flow, and release 1.5.1 adds the sticky
result flags of interface section 5.4 on that base as a metal-only ECO.
Trials ran in folders of their own with a settings file in ``FLOW_TRIAL``,
from full10's synthesized netlist and floorplan.

1 Spare groups
==============

The first script put each group into the free sites nearest its grid
point after the placement's legalization, so that no placed cell moved.
On full10's placement that dropped most points: at 72 to 78% utilization
the free sites come in stretches of a few sites, and a 18.24 um scan flop
found room within 60 um at few points. The groups are now created at
their points after the placement's repairs and before its legalization,
which spreads them over the nearest free sites (34.9 um of displacement at
most on full10's placement) and moves the base's cells little; they are
then fixed. The run gives 78 groups, 2,028 cells and 28,446 um2.

Trial t60 (place to finish) stopped in the closing stage::

    eco: port clocks round 1: 329 registers, mean 2.104 ns, farthest 0.283 ns, 7 drivers to enlarge
    [ERROR ODB-0368] Attempt to change master of dont_touch instance clkbuf_leaf_558__000684_

The late port register's slowest stage was a bank channel leaf, which
release 1.4 keeps ``dont_touch``. Leaving such leaves out of the choice let
the stage finish with the port-register window at 0.1765 ns, over its
0.15 ns target, because the lateness sat in that leaf. The closing stage
now lets a kept leaf go for its swap and keeps it again (trial t61). On
full10 the step never chose a kept leaf, so release 1.4's flow is
unchanged by this.

The following table gives the base figures against full10.

========================================  ==========  ==========  ==========
Figure                                    full10      t60         t61
========================================  ==========  ==========  ==========
Setup, sign-off, slow                     +0.267      +0.198      n/a
Hold, sign-off, fast                      +0.094      +0.096      n/a
Power, sign-off                           75.61 mW    76.40 mW    n/a
Clock insertion (check)                   2.091       2.050       2.050
Inputs' hold at the pins                  1.501       1.554       1.554
Clock-pin slew                            88.2 ps     91.0 ps     91.0 ps
Port-register window                      0.093       0.1765      0.127
Worst slew against its limit              76.0%       79.6%       79.6%
Hold buffers                              374         401         401
Sums wire, lane 0 and lane 1              949.4/913.6 951.4/911.2 n/a
========================================  ==========  ==========  ==========

The sign-off figures of t60 come from ``signoff run --only
timing,electrical,power,goals`` on its layout (so_t60); t61 changes only
the closing stage's port clocks, and its layout-target figures come from
``make check-targets``.

The spare check first judged every cell to 160 um and failed on t60: 3,090
cells beyond, all in the bank and point-buffer channels, which the groups
stay out of (farthest ``macro_tie_736``, 281.2 um, in lane 1's point
channel). It now judges the open core and the channels apart (153.6 and
281.2 um on t61, limits 160 and 300 um, specification 8.6).

2 ECO 1
=======

The mapping of ``eco/eco1_map.tcl`` (20 spare cells, 3 splices) was
applied to full10's netlist and proved equal to the patched RTL by the
equivalence checker before any layout, with ``scan_en`` and ``test_mode``
at 0; full10's netlist against the patched RTL fails at
``ring_out_data[0]``, as it must.

The first ECO run on t61 routed 53 nets with no router violation, and
sign-off on it (so_t61_eco1, a copy of the ECO configuration naming the
trial's files) passed ``frozen``, ``equiv``, ``structure``,
``crossings`` and ``slack``, but failed ``electrical``::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst _135206_/Y 10 (at most 8)

The read decode that the map takes from the base drove 8 loads already.
The ECO script now gives a base net that the change takes past 8 loads a
spare ``sg13g2_buf_4`` of the nearest group, which takes the change's two
loads and one old load. The second run routed 55 nets, and sign-off then
passed ``placement``, ``antenna``, ``electrical``, ``slack``, ``equiv``,
``frozen`` (the three flops excepted as new sinks), ``power``, ``rtl``
and ``routing``; ``goals`` passed 9 of 12 and could not judge the bench
figures, which that run leaves out. Setup and hold came to +0.198 and
+0.0953 ns, against +0.198 and +0.0956 ns on the base. ``make
mask-changes`` found Metal1 to Metal5, their fill and Via1 to Via4
changed, and TopVia1, TopMetal1 with its fill and every cell instance
as in the base.

3 Release run full11 and the placement order
============================================

Run full11 was ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit 4513f13 beside the locked files. Its layouts equal trial t61's bit
for bit (base and ECO DEF). Sign-off of the base gave SIGNOFF PASS with 29
checks, setup +0.198 ns, hold +0.0956 ns and power 76.40 mW, but clock
power came to 12.72 mW against full10's 11.77::

    full10  clock_sizing: 3166 buffers in the tree of clk, clock power 11.681 mW (slow)
    full11  clock_sizing: 3516 buffers in the tree of clk, clock power 12.484 mW (slow)

Both trees have 11,800 sinks. The tree builder made 2,784 leaf buffers
against 2,553, and the leaves' loads moved from 7 and 8 (581 leaves on
full10) to 5 (686 leaves, against 360), all over the core and not only
beside the groups (54% of the leaves within 40 um of a group had fewer than
5 loads, 50% elsewhere). The groups had been placed before the placement's
own improvement, which then shifted every register a little, and the SRAM
inputs also took 568 delay cells against 397. Trial t62 places the groups
after the improvement, with a second legalization that moves only the
cells beside them (34.9 um at most). Its tree has 2,610 leaf buffers and
3,231 buffers from the tree builder, the leaves' loads are spread as on
full10 (559 leaves of 7 and 8 loads), and the SRAM inputs take 394 delay
cells.

The ECO sign-off of full11 passed every check up to ``lvs`` (lock,
design, bench, coverage, mutants, gatesim, equiv, rtl, frozen, timing,
layout) and was stopped during ``drc`` to release the machine for the
next release run on t62's flow.

4 Release run full12
====================

Run full12 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit 46cfcf8 beside the locked files. Its base and ECO layouts equal
trial t62's bit for bit. The following lines come from its log::

    SIGNOFF PASS galangal_icp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS galangal_icp_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    21 checks, 21 passed, 0 failed
    7 checks, 7 passed, 0 failed

The following table gives the main figures of both layouts against
full10 (release 1.4).

==============================  ==========  ==========  ==========
Figure                          full10      full12      full12 ECO
==============================  ==========  ==========  ==========
Setup, sign-off, slow           +0.267      +0.226      +0.226
Hold, sign-off, fast            +0.094      +0.097      +0.097
Power, sign-off                 75.61 mW    76.10 mW    76.11 mW
Clock power, sign-off           11.77 mW    12.27 mW    12.27 mW
Clock insertion (check)         2.091       1.964       1.964
Inputs' hold at the pins        1.501       1.397       1.398
Port-register window            0.093       0.105       0.105
Worst slew against its limit    76.0%       74.1%       74.1%
Hold buffers                    374         369         369
Sums wire, lane 0 and lane 1    949.4/913.6 959.8/921.0 959.8/921.0
Cells added, moved, resized     n/a         n/a         0, 0, 0
Nets routed again               n/a         n/a         61
==============================  ==========  ==========  ==========

With nothing open, ``signoff run --release`` on full12's layouts, in the
same clone beside the locked files, gave SIGNOFF PASS on ECO 1 with 31
checks (run rel4) and on the base with 30 checks (run rel5), the record
check among them. Their DRC left out the kit's extra rules, as sign-off
does for a release of over 10,000 cells.

``make eco-paths``, run afterwards on full12's ECO layout and sign-off
folder, gives the ECO's own paths a worst setup of +7.109 ns (shift,
slow, ``spare_77_flop_0/RESET_B``) and a worst hold of +0.164 ns (fast,
``spare_75_flop_0/SCD``). ``make mask-changes`` on its two GDS files gives
the table of integration notes section 10.3.

5 Not checked
=============

The set-and-clear meeting of a flag in one ring cycle is judged only by
the ECO's bench with the probes bound (``make bench-probes-eco1``), which
sees the set edge; sign-off's bench runs without the probes. The flags'
soundness rests on the derivation of specification 7.3 and on the bench's
assertion; no proof covers it.
