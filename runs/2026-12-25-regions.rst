.. ===========================================================================
.. 2026-12-25-regions.rst : placement by data flow and power, release 1.2
.. ===========================================================================

=======================================================
Placement by data flow and power recovery (release 1.2)
=======================================================

Release 1.1 signs off with setup slack of +0.175 ns, but its placement does
not follow the floorplan of the specification (section 8.2). On its placed
database 37% of lane 0's cell area lies in the northern half and 42% of
lane 1's in the southern half, lane 1's sums stand at the south-west corner
and the histogram lies in the south-east corner. Its power on the sign-off
workload is 92.13 mW, 16.07 mW of it in the clock.

Release 1.2 holds each lane in its own half and the spine units on a band
along the centre line (``flow/units.tcl``, ``flow/floorplan.tcl``), builds a
leaner clock tree and sizes its buffers down after routing
(``flow/clock_sizing.tcl``). The RTL, netlist, outline and constraints are
those of release 1.1. The records below are those of each run that decided
something, failed ones too. Trials ran in folders of their own with a
settings file in ``FLOW_TRIAL``, from the netlist of release 1.1; ``so_*``
are ``signoff run --only slack,electrical,clocks,power`` on a copy of the
configuration that names the trial's files. Unit figures come from
``make unit-report`` (``flow/unit_report.tcl``).

1 Release 1.1 measured
======================

``make unit-report`` on release 1.1's final layout (full5), with the regions
as release 1.2 derives them. A cell counts in the unit whose registers,
macros or ports it drives. The share is the cell area in the unit's own
place: a lane's own half, the spine or the north-west corner.

==================  ==========  ==========  ========  ==================
Unit                Cells       Area (um2)  Share     Centre (x, y um)
==================  ==========  ==========  ========  ==================
lane 0              49,067      675,218     62.8%     1290, 683
lane 1              48,572      671,237     58.7%     609, 873
solver              20,040      279,341     76.6%     1878, 748
histogram           4,865       85,848      0.3%      2205, 407
iteration control   1,679       37,389      13.0%     2082, 1145
pose output         566         13,476      35.1%     2277, 993
ring node           1,611       29,159      0.6%      1965, 1182
crossings           3,576       84,036      12.0%     2096, 1129
point loader        1,188       25,356      0.0%      463, 1246
model loader        673         14,399      44.9%     872, 1511
==================  ==========  ==========  ========  ==================

The routed wire length by class, in um, is given in section 4. Sign-off's
power split on release 1.1 is 92.13 mW in all: internal 64.72, switching
27.38, leakage 0.03; clock 16.07, sequential 46.90, combinational 21.64,
macros 7.52. By cell, the 12,047 flops of ``sg13g2_sdfrbpq_1`` take
44.8 mW (41.5 mW of it internal, the clock at their pins), the 2,876 clock
buffers 16.1 mW, other logic 24.5 mW, other buffers 5.0 mW and the
511 flops of ``sg13g2_sdfrbpq_2`` 2.1 mW. The ten
instances with the most switching power are all clock buffers. By unit,
each lane's sums take 14.5 and 14.8 mW and the histogram 5.4 mW.

2 Trials
========

t15: first regions
------------------

Each lane got its own half, the histogram, iteration control, solver and
pose output a spine of 332.64 um (their scan-netlist area at 66%), and the
loaders, ring node and crossings the north-west corner above the point
buffers. The placer closes a region that holds cells to every other cell
(GPL-9040): with the lanes covering their halves, the cells of no region
had no rows (GPL-0303). Every cell then joined a region for global
placement, the tie cells and the top level by their neighbours, and the
regions were taken out after it. The placer's own timing repairs insert
buffers of no region, so they were turned off there and a setup repair
follows the design repair. The lane regions first overlapped the channel
regions, and 10,649 cells landed in the channels (DPL-0036, 5,816 sites
short); the lane regions now leave the channel regions out.

Placed: lanes 99.8% and 99.95% in their halves, solver, histogram and
control 97.8%, 99.1% and 96.5% on the spine; WNS -0.475 ns at placement
(``read_address`` of lane 1, its adder north and south of the point
buffers). Detailed routing did not converge (39,617 violations after three
passes, against none after two on release 1.1); it was stopped. The
violations lay at x 400 to 800, y 1,100 to 1,400 um, where lane 1, the
north-west corner and the west mouth of lane 1's bank channel meet.

t16 to t18: region sizes
------------------------

t16 gave the pose output its own region at the spine's east end (it had
landed in the spine's west part, away from its pins). Counting the rows in
each region showed lane 1 at 84% and lane 0 at 67% at global placement:
lane 1 gives up the north-west corner. t17 and t18 sized the spine, pose
and edge regions from their placed cell area at 72%, the placed block's
utilization outside the channels, and moved the spine 26.46 um south;
every region then stood at 70 to 75%. Global routing of t18 still
overflowed most at the same junction (24,028 tracks of congestion in the
report, against 6,661 on release 1.1), mostly vertical in the 209 um strip
between the point buffers and the bank block. The nets there were the ring
node's configuration registers (``init_a``, ``init_tx``, ``grid_x0`` and
more) on their way from the corner to the crossings on the spine.

t19: ring node on the spine
---------------------------

The ring node and the ring reset moved to the spine beside the crossings
and the units they configure (its ring port has 34 wires, its
configuration several hundred), the edge region kept the two loaders
(94.50 um), the spine grew to 404.46 um and moved 18.90 um south. The
congestion report fell to 13,031, detailed routing converged in eight
passes (78,036, 4,528, 522, 222, 2, 1, 1, 0), and the closing stage met
timing. Final layout: lanes 99.8% and 100% in their halves, solver 98.7%,
histogram 100% and control 99.1% on the spine.

so_t19: slack passes (setup +0.182 ns, hold +0.100 ns), but power rose to
95.48 mW, 18.42 mW of it in the clock, and electrical failed on one pin::

    fail slew/func/fast_1p32V_m40C: 1 pins over; worst
      gen_lane[1].u_lane.u_grid.u_bank_2.u_macro/A_BIST_BM[31] 0.3944 ns (at most 0.38)

The tree's leaves had been built at the libraries' slew aim of 84 ps: 1,686
of the tree's buffers were buf_4 and the clock-pin slew was 65 ps, where
release 1.1 had 236 buf_4 and 91 ps. The BIST pin's shared tie cell had
been rebuilt by the repairs behind the tree as a tie cell of its own beside
the bank's far edge, with 1,975 um of wire round the macro.

t20 to t22: the tree's slew aim
-------------------------------

The leaves aim at 0.14 ns at the slow corner (t20, t21) or 0.12 ns (t22),
and the shared macro tie cells are dont_touch after placement. With that
tree, four macros missed their advance window on t20: the nets on buf_8
and buf_16 lay at latencies that no branch could use (a branch 0.35 ns
late from a tap at 1.73 ns). Letting buf_4 nets take a branch (t21, t22)
put every macro within its window after the tree; the port registers that
such a tap slows are brought back by the closing stage's trim (+0.302 to
+0.191 ns on t21).

=======  ========  ========  =========  ============  ========  ========
Trial    Aim (ns)  Power     Clock      Sequential    Setup     Hold
=======  ========  ========  =========  ============  ========  ========
so_t19   0.084     95.48     18.42      47.83         +0.182    +0.100
so_t22   0.12      92.35     15.77      47.67         +0.358    +0.101
so_t21   0.14      91.72     15.48      47.56         +0.144    +0.096
=======  ========  ========  =========  ============  ========  ========

Power figures are sign-off's, in mW, on its workload at the typical corner;
slack in ns. A slower aim saves clock power without raising the flops'
own, so 0.14 ns was kept (the tree builder aims at most at four fifths of
the 0.20 ns limit, 0.16 ns). so_t21 failed the clock slew on six pins
(422 ps at the typical corner, limit 150): a leaf of buf_2 drove two
model-load registers south of lane 1's inner bank row and one in its
channel, over 1,134 um of wire round the macro. so_t22 failed electrical on
one point-buffer data pin (0.5999 ns at the slow corner, limit 0.5952),
driven over 384 um round the macro by a hold delay cell that the legalizer
had put beside the far edge; release 1.1's layout has such cells too (the
longest macro input nets there are 1.1 to 1.3 mm), and the sign-off limit
was met on every other trial.

t23: power recovery behind the tree
-----------------------------------

``repair_timing -recover_power 100`` after the setup repair of the tree
stage, keeping 0.4 ns of setup slack for the wires to come, resized nothing:
the setup repair before it had already sized 973 cells down for area. It
was dropped, and the trial stopped.

t24, t25: clock nets split by a channel
---------------------------------------

A clock net whose registers stand partly in a channel region and partly
outside gets a buffer of the same size for its channel registers, at their
middle (23 nets). so_t24: slack, electrical and power pass, power
91.24 mW, clock 14.98 mW, setup +0.157 ns, hold +0.097 ns; the clock slew
failed on four pins (240 ps): the buf_2 leaf that kept the registers
outside now drove the channel's new buffer round the bank row over 593 um.
That driver is made a buf_8 since (t25).

t26, t27: clock tree sizing after routing
-----------------------------------------

The closing stage sizes the tree's buffers down after the routed balance
(``flow/clock_sizing.tcl``), a size a round, largest first, where every
register clock pin keeps under 0.18 ns at the slow corner, the port
registers within 0.20 ns of their mean, the SRAMs within their window and
setup within 0.02 ns of where it was; each kept round is routed and
extracted before it is judged again. t27 held the tree's internal nodes to
0.145 ns as well.

On t26 (the whole flow at 8 threads, the settings of release 1.2) the step
made 1,425 of 2,608 tree buffers smaller in three rounds, 954 of them buf_2
to buf_1, and refused the rest; nothing was taken back after routing. Its
report (``clock_sizing.rpt``)::

    Figure                                         before        after        limit
    Register clock pin slew, worst (ns)             0.173        0.172        0.180
    Port registers, latest from mean (ns)          +0.285       +0.185        0.200
    SRAM clock advance, least (ns)                  0.460        0.526        0.350
    SRAM clock advance, most (ns)                   0.574        0.637        0.650
    Setup slack, worst, slow (ns)                   0.033        0.033        0.013
    Hold ends under 0.1 ns, fast                       26          160            -
    Clock group power, slow (mW)                    9.970        8.621            -

The hold ends that it leaves under the margin are repaired after it.
so_t26 and so_t27 passed slack, electrical, clocks and power:

=======  ========  ========  ==========  ========  ========  ==========  =========
Trial    Power     Clock     Sequential  Setup     Hold      Clock slew  Port skew
=======  ========  ========  ==========  ========  ========  ==========  =========
so_t24   91.24     14.98     47.53       +0.157    +0.097    (h)         0.216
so_t26   89.20     13.14     47.39       +0.183    +0.091    110.1       0.244
so_t27   90.05     13.86     47.51       +0.152    +0.093    105.2       0.193
=======  ========  ========  ==========  ========  ========  ==========  =========

Power in mW, slack and port skew in ns, clock-pin slew in ps at the typical
corner. (h) 240 ps on the four registers of the split net; t27 ran at six
threads and is not the same layout as t26 in other respects. t26's settings
became release 1.2.

3 Power: what was tried
=======================

The layout decides the clock tree, the buffers and the wires; the flops'
own internal power (about 41.5 mW of every layout here) is the RTL's. Three
different attempts went at the layout's part:

1. The tree's slew aim (t20 to t22, t24): the libraries' 84 ps built a tree
   of 18.4 mW on the placement by regions; 0.14 ns brought it to 15.5 mW
   and then, with the split channel nets, 15.0 mW, for 91.2 mW in all.
2. Power recovery by smaller cells behind the tree (t23): nothing was
   resized.
3. Sizing the routed tree down (t26): clock 13.14 mW, 89.20 mW in all.

The wires grew with the regions: 7.09 m routed on t26 against 6.81 m on
release 1.1, most of it in the sums, whose nets run from the lanes' west
ends, where the placer put the sums, to the solver along the spine. The
switching power stayed near release 1.1's (27.75 against 27.38 mW).

t28: scan chains
----------------

CI's floorplan check failed on the placed database of the flow of t26::

    FAIL  scan_coverage   3668 of 12558 scan flops on chains (751/21/336/41/...)
    FAIL  scan_chains     chain 0: scan_out not gated by scan_en from its last flop; ...

The setup repair that stands in for the placer's own ran after the chains
were stitched, and it rebuilt the gates at the scan outputs and cut the
chains. The trials' sign-off runs (slack, electrical, clocks and power)
do not trace chains, so t15 to t27 all carried it. The repair now runs
before the stitching; on t28 every one of the 12,558 flops is on the 16
chains again, with gated ends, and WNS is 0.000 ns at placement. The whole
run full6 was stopped at its GDS for it, and full7 started from the fixed
commit.

4 Release run full7
===================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of ee92c16, at 8
threads, took 69 minutes: the flow to the GDS 10, the sign-off run 57 (its
DRC alone 57, beside the other checks), then ``make checks`` 2. Closing lines of the report::

    PASS  slack        39 of 39 items passed, 312 s
    PASS  clocks       16 of 16 items passed, 528 s
    PASS  power        4 of 4 items passed, 769 s
    PASS  drc          3 of 3 items passed, 3409 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... wire_length_um=6.9782e+06 power_mw=89.533 period_ns=7.81
      setup_slack_ns=0.15633 hold_slack_ns=0.091833 ...
    SIGNOFF PASS galangal_icp: 28 passed; not applicable: lock, frozen,
      rebuilt, levels, faults, record

The commit's configuration did not yet hold release 1.2's power goals,
which were added after it. A second run on the same layout with the
configuration that holds them (``signoff run --only power,goals``, run
so_full7_goals) gave::

    fail power_mw: 89.533 (at most 89.4)
    clock_power_mw: 13.495 (at most 14.96), pass

The other goals read figures that only the whole run measures, so that
run reported them as errors; the whole run full7 passed them. The power
goal stands in ``signoff/pending`` with its figure and the three attempts
of section 3.

``make checks`` passed on the layout, the region shares among them
(lane 0 99.72% and lane 1 99.99% in their halves; solver 98.55%,
histogram 99.98% and control 99.27% on the spine). ``make views
check-views`` passed with every sampled arc within 4.51 ps.

Before and after, from the unit report, ``make costs`` and the sign-off
runs full5 and full7:

=====================================  ===============  ===============
Figure                                 Release 1.1      Release 1.2
=====================================  ===============  ===============
lane 0 in its half, final              62.8%            99.7%
lane 1 in its half, final              58.7%            100.0%
solver, histogram, control on spine    76.6, 0.3, 13.0  98.6, 100, 99.3
power on the workload (mW)             92.13            89.53
clock power (mW)                       16.07            13.49
sequential power (mW)                  46.90            47.31
combinational power (mW)               21.64            21.21
switching, internal power (mW)         27.38, 64.72     27.77, 61.73
setup slack, slow (ns)                 +0.175           +0.156
hold slack, fast (ns)                  +0.0996          +0.092
clock-pin slew, typical (ps)           90.7             110.6
port-register window (ns)              0.134            0.221
clock insertion, slow, mean (ns)       2.10             2.68
IR drop, VDD and VSS                   0.617%, 0.454%   0.385%, 0.677%
worst load (fF)                        278.8            275.4
hold buffers (SRAM inputs alone)       727 (77)         1,203 (386)
clock tree buffers                     2,876            2,719
routed wire, all signal nets (um)      6,808,427        6,978,175
wire, clock nets (um)                  301,212          300,888
wire, lane 0 and lane 1 sums (um)      66,686, 93,240   182,122, 164,031
wire, lane 0 and 1 point buffers (um)  58,219, 30,499   32,048, 10,648
wire, lane 0 and 1 bank addresses      15,847, 15,047   16,031, 15,480
wire, lane 0 and 1 bank write data     29,333, 26,540   17,031, 15,311
wire, lane 0 and 1 bank read data      3,862, 3,154     4,693, 3,164
=====================================  ===============  ===============

The lanes' point-buffer and bank write-data wires shortened with the lanes
beside their macros; the sums' wires to the solver doubled, since each
lane's sums stand at its west end and the solver spreads along the spine.

Not done: the ring port's model figures in the integration notes were not
taken again; the advance at the fast corner is not judged; no attempt kept
release 1.1's clock-pin slew, port-register window, VSS drop, slew margin
and input hold together with the power goals (``signoff/pending``).
