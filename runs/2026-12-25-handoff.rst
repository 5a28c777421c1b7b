.. ===========================================================================
.. 2026-12-25-handoff.rst : hand-off agreement and routing, release 1.4
.. ===========================================================================

=====================================================
Hand-off figures, routing and the trunk (release 1.4)
=====================================================

Release 1.3 (run full9) signs off, but its routing stage ends at
-2.438 ns, its hand-off views give a mean insertion that differs from
sign-off's and from the project's own check without a stated reason, and
its lanes' sums were reported as spread over the west strip. Release 1.4
measures these on full9's layout first and then changes the flow only
where a measurement names the cause. The RTL is release 1.3's.

Trials ran in folders of their own with a settings file in
``FLOW_TRIAL``, from full9's synthesized netlist and floorplan. The
layout targets come from ``make check-targets`` on each trial's final
database, metal fill included.

1 Release 1.3 measured
======================

Insertion
---------

``make insertion`` (``tests/clock/insertion.tcl``) takes the three mean
insertion figures of ``clk`` at the slow corner again on full9 and changes
one factor at a time. Every figure comes within 1 ps of its report. The
views time a clock edge of zero transition at the pin on the project's own
extraction with the metal fill. The layout-target check drives ``clk``
through the constraints' ``sg13g2_buf_4``, which adds 173 ps, and sign-off
drives it the same way on an extraction without the fill, 57 ps less, and
4 ps remain between the two extractions. The views' late figure (2.692 ns)
is the latest register, a bank address register of lane 1 under three
``sg13g2_buf_2`` stages, 0.504 ns after the mean, with the late derate
(0.128 ns) on its whole path. Specification section 8.5 gives the table.

The breakdown of the mean (2.232 ns by the check's definition) names the
trunk as the part every register shares: the pin net to the root buffer
(0.119 ns, of which 0.103 ns is the chip driver's slow edge on 330 um of
wire), the root, a single ``sg13g2_buf_4`` (``clkbuf_1_0__f_clk``,
0.239 ns) that carries the whole tree, and a ``sg13g2_buf_16`` near the
core's centre, 0.787 ns or 35% of the mean in all. Release 1.3's four
attempts changed the leaves' slew aim, the skew aim and the gates' places,
and none touched the trunk.

Crowding beside the point buffers
---------------------------------

``make congestion-near`` (``tests/route/congestion_near.tcl``) runs global
routing as the routing stage does and measures a window of 150 um round
each lane's point-buffer stack. Each stack (416.64 x 444.60 um) blocks
Metal1 to Metal4, and Metal5 over it runs horizontally under 2 um power
straps every 40 um, so no vertical wire crosses it. All 188 signal pins of
each macro face the 61.92 um point channel, which opens east only. The
channel itself is 27% full in lane 0 and its gcells are under capacity.
The crowding comes from cells on the far side of a macro from the
channel. Lane 0's window-centre copies, 260 transform cells and the
direction delay stood in the 95.94 um gap between the two lanes' stacks,
which is 416.64 um deep and closed to the west, and lane 0's transform
filled the area below its lower macro at 77%. A net from the channel to
either place is estimated at its straight length, while global routing
takes it round the stack's east end.

=====================================  ==============  ==============
Figure on full9's clock-tree database  Lane 0          Lane 1
=====================================  ==============  ==============
overflow, tracks (Metal2/3/4/5)        689/318/158/74  905/295/195/73
total overflow, tracks                 1,239           1,468
detoured nets                          234             320
of them with a pin in the gap          154             155
worst slack on a detoured net          -0.582 ns       +0.156 ns
=====================================  ==============  ==============

The routing stage's worst path (``pcx_lane[1]`` to ``u_transform.px[12]``,
-2.438 ns) runs gap, channel, the area below the stack, channel, gap,
and its three longest nets take 785, 799 and 1,015 um of guide against
237, 237 and 468 um. The power straps and the routing-layer adjustments
take tracks but do not cause the crowding, and the database held no
blockage.

Lane sums
---------

``make sums-wire`` (``tests/sums/sums_wire.tcl``) measures each lane's
sums. On full9 they do not stand in the west strip: they fill the band
between the lane's inner bank row and the spine (lane 0's 90% box
x = 842 to 2,343 um, y = 217 to 554 um), east of the residual
(x = 488 to 740 um) and under the solver's reading point (x = 1,676 um).
The picture of release 1.2 (run full7) had them in the west strip, and
that is where the finding came from. The band holds 478,800 um2 in lane 0,
and the sums need 481,000 um2 at the regions' 72%, so they already fill
the only place between their producers and the solver. Specification
section 8.2 gives the three classes of wire, the budget and the target
that follows from it (at most 1,037 and 947 mm routed). No layout attempt
was made on the sums.

2 Fixes
=======

- Trunk (``flow/cts.tcl``). Every buffer between the ``clk`` pin and the
  tree's first branching becomes an ``sg13g2_buf_16``, the root moves
  beside the pin and the others spread evenly towards the last.
- Gap between the stacks (``flow/place.tcl``). A placement blockage covers
  the gap between the two lanes' point-buffer stacks, found by query from
  the placed macros.
- Reset tree (``flow/place.tcl``). With the gap blocked, the design repair
  rebuilt the reset net as strings of up to 40 buffers, and the routing
  stage ended at -0.98 ns on a recovery check (t45). Each reset net is now
  built as a tree by location before the design repair.
- Port budgets' reference (``flow/route.tcl``). The constraints chose the
  register nearest the mean clock before any parasitics were known, a
  bank-channel register that the global routes put 0.15 ns late, and the
  hold repair then buffered 122 pose outputs (t46). They are read again
  on the global routes and on the routed extraction.
- Channel leaves (``flow/common.tcl``). A leaf that feeds a bank channel's
  buffer across the bank row stays the ``sg13g2_buf_8`` that the split
  makes it. The balance had sized one back to a ``sg13g2_buf_4`` (119 ps
  of clock-pin slew at the typical corner on t46).
- Early port registers (``flow/eco.tcl``). A port register more than
  0.12 ns before the mean gets a buffer before its clock pin (the reset
  synchronizer's first stage at 0.153 ns on t46).

3 Trials
========

Each trial below was built from full9's netlist and floorplan to the
final database. The routing figure is the routing stage's worst setup at
the slow corner, which CI's route check reads; closing is the closing
stage's setup at slow and hold at fast; the rest come from
``make check-targets`` with release 1.3's limits (insertion 2.10 ns,
inputs' hold 1.61 ns, clock-pin slew 100 ps, window 0.15 ns, slew 80%,
hold buffers 800).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Routing (ns)
     - Closing (ns)
     - Insertion (ns)
     - Hold at pins (ns)
     - Clock slew (ps)
     - Window (ns)
     - Slew (%)
     - Hold buffers
   * - full9
     - release 1.3
     - -2.438
     - +0.235 (s/o)
     - 2.232
     - 1.616
     - 93.5
     - 0.076
     - 77.5
     - 620
   * - t44
     - trunk, on full9's placement
     - -1.738
     - -1.683 / +0.101
     - 2.049
     - 1.529
     - 93.6
     - 0.067
     - 80.2
     - 705
   * - t45
     - t44 and the gap blocked
     - -0.981
     - +0.169 / +0.085
     - 2.189
     - 1.537
     - 195.1
     - 0.367
     - 76.3
     - 1,040
   * - t46
     - t45 and reset trees
     - +0.192
     - +0.166 / +0.101
     - 2.066
     - 1.457
     - 118.7
     - 0.153
     - 75.2
     - 938
   * - t47
     - t46, leaves kept, early trim, constraints read again
     - +0.050
     - +0.175 / +0.098
     - 2.066
     - 1.496
     - 93.7
     - 0.526
     - 110.9
     - 994
   * - t48
     - t47, gates out of the early trim, ties kept
     - +0.030
     - +0.165 / +0.101
     - 2.314
     - 1.677
     - 115.4
     - 0.073
     - 72.0
     - 791
   * - t49
     - t48, trunk kept, balance at 0.14 ns
     - +0.028
     - +0.149 / +0.097
     - 2.059
     - 1.419
     - 85.9
     - 0.091
     - 76.0
     - 919
   * - t50
     - t49, scan order by gate
     - +0.031
     - +0.160 / +0.102
     - 2.215
     - 1.605
     - 87.6
     - 0.112
     - 72.2
     - 396
   * - t51
     - t50, trunk spacing
     - +0.068
     - +0.172 / +0.101
     - 2.107
     - 1.490
     - 88.5
     - 0.114
     - 77.4
     - 360
   * - t52
     - t51, upper tree on buf_16
     - +0.028
     - +0.172 / +0.101
     - 2.091
     - 1.501
     - 88.2
     - 0.093
     - 76.0
     - 374

What each trial showed:

- t44: the trunk alone gives 0.18 ns of insertion on full9's placement, but
  the closing stage could not mend the detoured transform path this time.
- t45: the blockage cleared the detours, but the design repair rebuilt the
  reset net as strings of buffers (recovery -0.98 ns after routing), and a
  channel leaf resized to a buf_4 drove its wire round a bank row (195 ps).
- t46: with reset trees the routing stage ends positive. The pose outputs
  took 122 hold buffers against a reference register chosen before any
  parasitics, and the reset synchronizer's first stage came 0.153 ns early.
- t47: the early trim also delayed a clock gate, which made the model
  loader's registers 0.53 ns late, and the clock-tree stage's repair moved
  a tie cell to the far side of a bank (slew 111% of the limit).
- t48: the balance sized a trunk buffer back to a buf_4 (insertion
  2.314 ns) and left a buf_2 leaf on eight registers (115 ps).
- t49: every figure but the hold buffers met; 499 of the 522 on scan inputs
  stood between flops behind different clock gates.
- t50: the scan order by gate took the hold buffers to 396, but the new
  placement gave the builder a trunk of four buffers 490 um apart.
- t51 and t52: the trunk spacing and the upper tree on buf_16 bring the
  insertion back under 2.10 ns. t52's settings are those of release 1.4.

The crowding beside the point buffers on the release layout's clock-tree
database (``make congestion-near`` on full10) is given below against
full9.

=====================================  ==============  ==============
Figure                                 full9, lane 0   full10, lane 0
=====================================  ==============  ==============
total overflow in the window, tracks   1,239           349
detoured nets                          234             111
worst slack on a detoured net          -0.582 ns       +0.805 ns
die overflow, tracks                   3,796           1,947
=====================================  ==============  ==============

4 Release run
=============

Run full10 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone
of commit 222cfa7 beside the locked files, 54 minutes at 8 threads. The
flow reproduced trial t53 (t52's settings at 8 threads) exactly. Sign-off
ended with these lines::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2595 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS galangal_icp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and ``make checks`` with::

    17 checks, 17 passed, 0 failed
    failed: none

====================================  ==============  ==============
Figure                                full9 (1.3)     full10 (1.4)
====================================  ==============  ==============
setup slack, slow (sign-off)          +0.235 ns       +0.267 ns
hold slack, fast (sign-off)           +0.101 ns       +0.094 ns
power on the workload                 77.46 mW        75.61 mW
clock power                           12.50 mW        11.77 mW
mean insertion, check (sign-off)      2.232 (2.172)   2.091 (2.046)
inputs' hold at the pins, slow        1.616 ns        1.501 ns
clock-pin slew, typical (sign-off)    93.5 (91.4) ps  88.2 (86.6) ps
port-register window (sign-off)       0.076 (0.107)   0.093 (0.110)
worst slew against its limit          77.5%           76.0%
hold buffers                          620             374
routing stage, setup at slow          -2.438 ns       +0.028 ns
sums wire, lane 0 and lane 1          1,006.5, 919.4  949.4, 913.6
IR drop, VDD and VSS                  0.28%, 0.54%    0.34%, 0.66%
routed wire                           6,796,848 um    6,533,432 um
====================================  ==============  ==============

The power fell by 1.85 mW, 0.73 mW of it in the clock network. The
layout has 246 fewer hold buffers and 1,270 fewer placed cells (129,118
against 130,388); how the rest of the saving divides between them was not
traced. The IR
drop rose by 0.06 and 0.12 points and stays under a quarter of the 3%
budget. The SRAM clock advance at the slow corner is 0.481 to 0.538 ns
on all 12 macros; at the fast corner it is 0.17 to 0.25 ns, which the
specification does not judge.

With nothing open, ``signoff run signoff/galangal_icp.toml --release``
ran on the same layout beside the locked files (run rel3, 23 minutes)::

    PASS  drc          3 of 3 items passed, 1008 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS galangal_icp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not run or not checked: the typical and fast corners of the insertion
breakdown, the crowding measurement beside lane 1's stack before and after
(it is printed but was not a target), and the sums' placement by any
region, since the budget found no place for one.
