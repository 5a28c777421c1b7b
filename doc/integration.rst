.. ===========================================================================
.. integration.rst : notes for placing the block on the chip
.. ===========================================================================

=================================
Galangal-ICP integration notes
=================================

1 Block
=======

``galangal_icp`` is a hardened block of 2398.08 x 1598.94 um. The chip
places two copies, one for the bond-head camera and one for the substrate
camera, and both use the same views. Each copy has its own streams and pose
port, and the two share the register ring.

The figures in these notes come from the views run (``make views``, then
``make check-views``, part of ``make signoff``) on layout revision 1.7.1
(ECO 1 on the release 1.7 base, section 10) of the whole sign-off run
full14, built from a clean clone at commit 776d26a and built again in
that clone at commit 18f54b2 after a machine restart, with the same
layout inputs; the views of the second build give the same insertion
figures as those below. Earlier releases'
figures, where they differ, are given beside them, release 1.6.1's from
run full13. The README gives the sign-off status. A new layout needs both
targets run again and its figures taken anew.

Revision 1.7.2, the one to hand off (section 10.1), adds ECO 2 to revision
1.7.1 in the metal layers. It changes the logic ahead of one register of
the model port and no pin, clock tree or ring path. Its views were built
and passed ``make check-views`` in run full15, and its sign-off power and
IR drop lie within 0.01 mW and 0.01 point of revision 1.7.1's. The other
figures of these notes were taken on revision 1.7.1 and not again on
revision 1.7.2.

2 Register ring
===============

The copies sit in series on the chip's daisy-chained ring. A copy has no
strap or node number, because a packet addresses a node by its place on
the ring (interface specification, section 5.1). A node serves a header
with the served bit at 0 and the hop field at 0, and passes a header with a
larger hop on with the hop less one. The ring is wired as follows, and the
last column gives the hop that reaches the copy that the row feeds.

============================  ============================  =====
From                          To                            Hop
============================  ============================  =====
host ``ring_out``             first copy ``ring_in_*``      0
first copy ``ring_out_*``     second copy ``ring_in_*``     1
second copy ``ring_out_*``    host ``ring_in``
============================  ============================  =====

Each copy delays every word by one ``ring_clk`` cycle. A packet that
returns to the host with the served bit at 0 addressed no node, for
example hop 2 on this ring. After a ring reset the host must keep
``ring_in_valid`` low for five ``ring_clk`` cycles. Both copies take
``ring_clk`` and may share ``ring_rst_n``.

A ring word crosses from one copy to the next within one ``ring_clk``
cycle. The timing models of revision 1.7.1 give the figures below at the
slow corner, with a clock edge and data of zero transition at the pins and
20 fF on each output (``make ring-figures``). Clock-to-output is the
models' nominal delay, to which the chip applies its own derate, and the
setup includes the block's derates. Release 1.6.1's figures are given
beside them.

=====================  ======================  ========  =============  =====================
Port                   Figure                  ns        Release 1.6.1  Worst pin
=====================  ======================  ========  =============  =====================
``ring_out_data``      clock to output         2.686     3.272          ``ring_out_data[11]``
``ring_out_valid``     clock to output         2.436     2.708          ``ring_out_valid``
``ring_in_data``       setup                   3.039     3.422          ``ring_in_data[9]``
``ring_in_valid``      setup                   3.819     4.064          ``ring_in_valid``
=====================  ======================  ========  =============  =====================

The earlier ``ring_clk`` tree of release 1.7 (section 3) brings the outputs
0.27 to 0.59 ns earlier, and the inputs need 0.25 to 0.38 ns less setup.
The chip's wire between the copies therefore has about 43.5 ns (release
1.6.1: 42.7 ns), less the chip's ``ring_clk`` skew between the two clock
pins. Release 1.1's views, with the ring node in the north-east of the
core, gave 4.32 ns and 3.84 ns.

3 Clocks
========

The block has two clock pins, asynchronous to each other. It generates no
clock and drives none out.

============  ================  ========  =====  ======  ===============
Clock         func              shift     Edge   Layer   Position (um)
============  ================  ========  =====  ======  ===============
``clk``       7.81 or 7.14 ns   50 ns     south  Metal2  x = 608.64
``ring_clk``  50 ns             50 ns     north  Metal4  x = 585.60
============  ================  ========  =====  ======  ===============

The ``clk`` period in ``func`` is that of the chip's speed grade. One
layout and one set of views serve both grades, except for the functional
constraints, which differ in the ``clk`` period and in the bounds written
from it (section 9.3). The following table gives each grade with its power
on the sign-off workload at the typical corner, from sign-off's power check
of revision 1.7.1 at that grade (run full14).

=====  =======  ========================  ========  ===========  ==============================
Grade  Period   Full window (692 cycles)  Power     Clock power  Functional constraints
=====  =======  ========================  ========  ===========  ==============================
128    7.81 ns  5.40 us                   75.12 mW  11.51 mW     ``galangal_icp_func.sdc``
140    7.14 ns  4.94 us                   81.30 mW  12.47 mW     ``galangal_icp_func_140.sdc``
=====  =======  ========================  ========  ===========  ==============================

Shift mode runs ``clk`` at 50 ns at both grades, from
``galangal_icp_shift.sdc``. The timing models are the same at both grades
(section 9.2), and their minimum ``clk`` period at the slow corner,
7.036 ns, lies below both periods.

The insertion delay from each clock pin is given below for each corner,
as the views of revision 1.7.1 state it in their comment, with release
1.6.1's figures beside them. The mean is taken over the register clock pins
of the clock, each at the rising edge's arrival midway between early and
late, and is the arrival from which the port budgets of section 9.3
count. Early is the earliest early-derated and
late the latest late-derated arrival over the register and SRAM clock
pins, with the block's 5% derates. The figures were taken with a clock
edge of zero transition at the pin, and the timing models give the
insertion for other transitions as their clock tree arcs.

=======  ============  =========  ========  =========  =======================
Corner   Clock         Early      Mean      Late       Release 1.6.1 (ns)
=======  ============  =========  ========  =========  =======================
slow     ``clk``       1.319 ns   2.023 ns  2.601 ns   1.356, 1.960, 2.573
slow     ``ring_clk``  1.271 ns   1.354 ns  1.459 ns   1.594, 1.689, 1.788
typ      ``clk``       0.850 ns   1.298 ns  1.627 ns   0.881, 1.256, 1.599
typ      ``ring_clk``  0.810 ns   0.863 ns  0.923 ns   1.003, 1.063, 1.125
fast     ``clk``       0.589 ns   0.878 ns  1.080 ns   0.611, 0.848, 1.047
fast     ``ring_clk``  0.551 ns   0.587 ns  0.625 ns   0.664, 0.705, 0.747
=======  ============  =========  ========  =========  =======================

The ``ring_clk`` tree is 0.335 ns earlier than on release 1.6.1 at the
slow corner. Release 1.7 holds the tree's clock pins to 0.18 ns of slew
instead of 0.20 ns (specification, section 10.4), and its ``ring_clk``
tree has 162 buffers, 147 of them ``sg13g2_buf_8``, where release 1.6.1's
had 197, 123 of them ``sg13g2_buf_2``. The ``clk`` tree is 0.063 ns later
at the slow corner.

The SRAM clock pins take their clock from branches of their own, ahead of
the flops that capture their data, and release 1.7 advances them by
0.65 ns where release 1.6 took 0.5 ns (specification, sections 8.5 and
10.3). At the slow corner the advance is 0.594 to 0.664 ns with the metal
fill in the extraction, as in the views, and 0.588 to 0.653 ns without it
(specification, section 8.7.3). Release 1.6.1 gave 0.466 to 0.553 ns with
the fill. The SRAM clock pins set the early figure of ``clk``: 1.319 ns
against 1.685 ns for the earliest register (release 1.6.1: 1.356 ns and
1.701 ns). The late figure of 2.601 ns is the latest register, 0.453 ns
after the mean, with the late derate of 0.124 ns on its whole path
(release 1.6.1: 0.490 ns and 0.123 ns). The chip's clock tree must allow
for this latency at the ``clk`` pin of each copy.

On full14 the project's check of the layout targets reads a mean of
2.078 ns and sign-off 1.995 ns (full13: 2.013 ns and 1.935 ns). The
figures differ only in how they are taken (``make insertion``). The check
and sign-off drive ``clk`` through the constraints' ``sg13g2_buf_4``,
which adds 55 ps to the views' mean of zero transition. The check counts
the block's metal fill (section 11) in its extraction, which adds 78 ps
(full13: 77 ps), and sign-off's extraction does not count it. The two
extractions lie 6 ps apart (full13: within 1 ps). Each figure is
recomputed within 1 ps of its report.

The inputs need up to 1.403 ns of hold after the edge at the pin at the
slow corner (``pts_tdata``; ``pose_ready`` 1.353 ns, ``pts_tlast``
1.321 ns), 0.926 ns at the typical corner and 0.654 ns at the fast corner.
These are the largest hold checks of the models at zero transition, and
the check of the layout targets finds the same 1.403 ns. Release 1.6.1's
tree had a mean of 1.960 ns in its views (2.013 ns by the check) and
needed up to 1.396 ns of hold at the inputs, release 1.5.1's 1.910 ns
(1.964 ns by the check) and 1.398 ns, release 1.4's 2.037 ns (2.091 ns by
the check) and 1.501 ns, release 1.3's 2.059 ns (2.232 ns by the check)
and 1.616 ns, release 1.2's 2.681 ns and 2.26 ns, and release 1.1's
2.102 ns and 1.61 ns.

4 Resets
========

Both resets are active low and asynchronous at assertion. Each enters a
two-stage synchronizer in its own clock domain, and the chip needs no
synchronizer for them. A reset must be held low for at least 200 ns (four
``ring_clk`` cycles) with both clocks running. No port accepts a transfer
while the logic behind it is in reset, and ``pose_data`` does not change
while ``pose_valid`` is high.

==============  =====  ======  ===============  =======================================
Reset           Edge   Layer   Position (um)    Effect when asserted alone
==============  =====  ======  ===============  =======================================
``rst_n``       south  Metal4  x = 615.36       discards the window being loaded or
                                                iterated and any result held on the
                                                pose port, and clears model valid and
                                                configuration valid, so points are
                                                accepted only after a new model load
                                                and the next configuration transfer.
                                                The ring keeps running and answers
                                                with the last status.
``ring_rst_n``  north  Metal4  x = 568.32       returns every ring register to its
                                                reset value and drops the ring words in
                                                flight. The core keeps running, and a
                                                window that has started keeps the
                                                configuration it latched.
==============  =====  ======  ===============  =======================================

In ``shift`` (``test_mode`` at 1) the synchronizers are bypassed and the
reset pins drive the registers directly. In ``func`` both ``test_mode``
and ``scan_en`` must be 0.

5 Pins
======

Signal pins are 0.20 x 0.72 um rectangles on the die edge. The east and
west edges use Metal3. The north and south edges use Metal2 and Metal4,
and a Metal2 pin and a Metal4 pin can stand at the same position, so each
must be reached on its own layer. The table was written by
``flow/pin_table.py`` from the final DEF of revision 1.7.1, and the
final DEFs of the release 1.7 base and of releases 1.6.1, 1.5.1 and 1.4
give the same table.

=====  ==================  ====  ==============  ============================
Edge   Port                Pins  Layers          Position along the edge (um)
=====  ==================  ====  ==============  ============================
north  ``ring_rst_n``      1     Metal4          568.32
north  ``ring_out_data``   16    Metal2, Metal4  569.28 to 576.96
north  ``ring_out_valid``  1     Metal4          569.28
north  ``ring_in_valid``   1     Metal2          576.96
north  ``ring_in_data``    16    Metal2, Metal4  577.92 to 584.64
north  ``mdl_tvalid``      1     Metal2          585.60
north  ``ring_clk``        1     Metal4          585.60
north  ``mdl_tlast``       1     Metal2          586.56
north  ``mdl_tready``      1     Metal4          586.56
north  ``mdl_tdata``       64    Metal2, Metal4  587.52 to 617.28
east   ``pose_data``       160   Metal3          731.64 to 865.20
east   ``pose_ready``      1     Metal3          866.04
east   ``pose_valid``      1     Metal3          866.88
south  ``scan_in``         16    Metal2, Metal4  20.16 to 604.80
south  ``clk``             1     Metal2          608.64
south  ``scan_out``        16    Metal2, Metal4  608.64 to 617.28
south  ``rst_n``           1     Metal4          615.36
south  ``scan_en``         1     Metal2          615.36
south  ``test_mode``       1     Metal4          617.28
west   ``pts_tvalid``      1     Metal3          1312.08
west   ``pts_tready``      1     Metal3          1312.92
west   ``pts_tlast``       1     Metal3          1313.76
west   ``pts_tdata``       64    Metal3          1314.60 to 1367.52
=====  ==================  ====  ==============  ============================

Positions are measured from the lower left corner of the block, along x on
the north and south edges and along y on the east and west edges. Both
copies are placed unrotated, since the pin edges follow the chip's data
flow. A copy mirrored about the horizontal axis needs the chip's TopMetal2
straps of section 6.2 at the mirrored positions.

6 Power
=======

6.1 Supply pins
---------------

The supply pins ``VDD`` and ``VSS`` are the block's TopMetal1 straps,
upright over the whole core. The block draws no TopMetal2 shape. The
straps are listed below in block coordinates.

=======  ==========  ==================================  ===================
Net      Width       Strap centres (x, um)               Extent (y, um)
=======  ==========  ==================================  ===================
``VDD``  4.0 um      61.04 + 201.6 k, k = 0 to 11        about 3.6 to 1596
``VDD``  4.0 um      2366.00, four segments              about 3.6 to 1596
``VSS``  4.0 um      161.84 + 201.6 k, k = 0 to 10       about 3.2 to 1595
``VSS``  4.0 um      2379.44                             about 3.2 to 1595
``VSS``  4.0 um      1481.36, four segments              about 3.2 to 1595
=======  ==========  ==================================  ===================

The abstract gives every rectangle exactly.

6.2 Chip straps and feed points
-------------------------------

The chip joins the pins from horizontal TopMetal2 straps through TopVia2
arrays. The block's power and IR figures assume the strap positions
below, in block coordinates. The offsets count from the die's lower left
corner, not from the core's.

=======  ==================  =============================  ==============
Net      Pitch of each net   Strap centres (y, um)          Feed points
=======  ==================  =============================  ==============
``VDD``  200 um              50 + 200 k, k = 0 to 7         98
``VSS``  200 um              150 + 200 k, k = 0 to 7        98
=======  ==================  =============================  ==============

A feed point is each place where such a strap crosses a supply pin of its
net. The block's static IR drop is judged with current entering only at
these points, so the drop along TopMetal1 between the chip's straps is
counted in the block. With these feeds the drop is 0.39% on ``VDD``
(4.62 mV) and 0.54% on ``VSS`` (6.53 mV) at 128 MHz, and 0.42% (5.01 mV)
and 0.59% (7.07 mV) at 140 MHz (sign-off runs of revision 1.7.1, full14;
release 1.6.1: 0.32% and 0.63%; release 1.5.1: 0.35% and 0.63%; release
1.4: 0.34% and 0.66%; release 1.3: 0.28% and 0.54%; release 1.2: 0.39%
and 0.68%; release 1.1: 0.62% and 0.45%, each at 128 MHz), against the
block's share of 3% on each rail. The chip's straps, TopMetal2 grid and
pads add their own drop. A chip strap
that misses a feed point, or a wider pitch, leaves these figures without
cover.

6.3 TopMetal2 spacing over the block
------------------------------------

The chip's straps over the block must keep the kit's rule TM2.bR: where a
TopMetal2 line is wider than 5 um, every line that runs beside it for more
than 50 um must keep 5 um of space. With the nets alternating every 100 um,
straps up to 95 um wide keep this spacing between themselves, and any
other TopMetal2 wire over the block must keep 5 um from a strap wider than
5 um.

6.4 Power on the workload
-------------------------

On the sign-off workload (the testbench's sustained run, 175 us at
128 MHz and 162 us at 140 MHz) the block takes the power given in
section 3 at the typical corner, from sign-off's power check of revision
1.7.1 (run full14). The clock network in that figure holds the 123 clock
gates. The following table gives the other parts.

===================  ========  ========
Part                 128 MHz   140 MHz
===================  ========  ========
sequential cells     35.84 mW  38.81 mW
combinational cells  20.23 mW  21.92 mW
SRAMs                7.54 mW   8.10 mW
===================  ========  ========

Sign-off's extraction leaves out the metal fill. With the fill, the
project's extraction gives 76.22 mW at 128 MHz, of which the clock network
takes 12.08 mW, and 82.50 mW with 13.09 mW at 140 MHz (specification,
section 8.7.3). These were taken on the base, revision 1.7, whose sign-off
figures lie within 0.01 mW of revision 1.7.1's. Release 1.6.1 took
75.26 mW (clock network 11.35 mW), release 1.5.1 76.11 mW (clock network
12.27 mW), release 1.4 75.61 mW (clock network 11.77 mW), release 1.3
77.46 mW, release 1.2 89.53 mW and release 1.1 92.13 mW, each at 128 MHz
without the fill. The chip's power budget for two copies is twice the
figure with the fill at the same activity and grade.

7 Blockages
===========

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole block,
with finer shapes only near the edges, where the pins are reached. The
chip draws no wire on these layers over the block. TopMetal2 is free over
the whole block for the chip's straps and wires, under the spacing of
section 6.3.

8 Antennas
==========

The block's own nets pass the antenna check. The nets that end on its pins
are the chip's, and the abstract gives each signal pin what the chip's
antenna check needs.

=========  ====================  ==============================================
Pins       LEF value             Origin
=========  ====================  ==============================================
inputs     ``ANTENNAGATEAREA``   gate area of the cells that the pin's net
                                 drives inside, from the kit's cell LEF
                                 (0.1092 to 1.6757 um2)
outputs    ``ANTENNADIFFAREA``   diffusion area of the cell that drives the
                                 pin, from the kit's cell LEF (0.7086 um2
                                 on every output)
all        partial metal areas   the block's own wire between the pin and its
                                 cell
=========  ====================  ==============================================

On 29 inputs (nine on revision 1.6.1) the net holds an antenna diode
inside, and the pin also carries the diode's diffusion area, 2.0154 um2,
as ``ANTENNADIFFAREA``.

``make check-views`` recomputes the gate and diffusion areas from the
final DEF and the kit's cell LEFs and compares them with the abstract. The
chip must check and repair the antenna ratio of the nets to the pins
itself, and check the merged GDS, because no check of the block sees the
chip's side of those nets.

9 Views
=======

9.1 Files
---------

``make views`` writes the views from the finished database into the
``views`` folder of the build. The files below are build results and are
not kept under version control.

============================  =========================================  ====================
File                          Contents                                   Corners and modes
============================  =========================================  ====================
``galangal_icp.gds``          the block's GDS, TopMetal2 empty           all
``galangal_icp.lef``          abstract: pins, obstructions, antenna      all
                              values
``galangal_icp.v``            routed gate netlist                        all
``galangal_icp_CORNER.lib``   timing model                               one corner each,
                                                                         ``func``
``galangal_icp_CORNER.spef``  parasitics of the routed layout            one corner each
``galangal_icp_MODE.sdc``     constraints with every value resolved      ``func``, ``func_140``,
                                                                         ``shift``
============================  =========================================  ====================

The corners are those of the block's sign-off. The parasitics come from
one extraction with the platform's rules (first model) and the process's
cut resistances, and each corner scales its capacitance as shown. The
extraction counts the block's metal fill, which sign-off's extraction
leaves out (section 3).

=======  =======  ===========  ====================  ===================
Corner   Supply   Temperature  Capacitance (C_UNIT)  Liberty
=======  =======  ===========  ====================  ===================
slow     1.08 V   125 C        1.12 (maximum RC)     ``slow_1p08V_125C``
typ      1.20 V   25 C         1 (nominal)           ``typ_1p20V_25C``
fast     1.32 V   -40 C        0.88 (minimum RC)     ``fast_1p32V_m40C``
=======  =======  ===========  ====================  ===================

Note that the kit's fast SRAM views are characterized at -55 C, and the
fast model uses them as they are.

9.2 Timing models
-----------------

Each model was written in a session with its corner alone loaded, from the
128 MHz functional constraints without their port driving cells, so that
no driver delay is counted into the arcs. No arc depends on the ``clk``
period, so the same models serve both speed grades. The model's delays are
nominal, and the chip's own 5% derates apply to them as to any cell. Its setup and hold
checks already include the block's derates, and leave the clock
uncertainty to the chip. The insertion delays of section 3 stand in each
model's comment.

The models hold the functional mode only. In ``func`` the scan outputs are
held at 0 and have no arcs. The shift mode at the chip is timed flat, with
the netlist, the SPEF of the corner and the ``shift`` constraints. The
exceptions between ``clk`` and ``ring_clk`` lie inside the block and are
not in the models, which only makes them tighter.

9.3 Constraints
---------------

The SDC of each mode stands alone: it sources no file, and every budget
counts from a named register clock pin, the one nearest the mean clock
arrival at the slow corner (on full14
``gen_lane[0].u_lane.u_grid.capture_0[52]`` for ``clk`` and
``u_ring_node.init_ty[9]`` for ``ring_clk``). The budgets and their
sources are given below, and they are the same at both speed grades. Every
minimum delay is 0 ns.

======================  ==========  =========  ==========  =====  ===========  ===============================
Ports                   Clock       Input      Output      Load   Driver       Source
======================  ==========  =========  ==========  =====  ===========  ===============================
``pts_*``               clk         3.1 ns     3.1 ns      10 fF  buf_2        specification's limits
``mdl_*``               clk         3.5 ns     3.5 ns      20 fF  buf_2        specification's limits
``pose_*``              clk         3.9 ns     3.9 ns      50 fF  buf_2        specification's limits
``ring_in_*``,          ring_clk    20 ns      20 ns       20 fF  buf_2        specification's limits
``ring_out_*``
``scan_in``,            clk,        20 ns      20 ns       20 fF  buf_2        specification's limits
``scan_out``, shift     ring_clk
``scan_in``, func       clk,        3.9 ns                        buf_4        the project's own: the library
                        ring_clk                                               checks setup at the scan input
                                                                               in every mode
clocks, resets,                                                   buf_4        specification's limits
``test_mode``,
``scan_en``
======================  ==========  =========  ==========  =====  ===========  ===============================

The functional budgets hold in both modes. ``scan_in[15]`` and
``scan_out[15]`` belong to ``ring_clk`` and the other scan ports to
``clk``. The clock uncertainty is 235 ps for setup and 50 ps
for hold, with 5% early and late derates. In ``func`` the resets and the
crossings between the clocks are bounded at the ``clk`` period less
0.81 ns, 7.0 ns at 128 MHz and 6.33 ns at 140 MHz. In ``shift`` the resets
are bounded at 10 ns and the crossings at 7 ns. None of these paths has a
hold check.

9.4 Check
---------

``make check-views`` times the routed layout afresh at each corner, from
an extraction of its own scaled as in section 9.1 and the functional
constraints without driving cells. It compares the models' setup, hold
and clock-to-output with that timing on a sample of every port group
(``pts``, ``mdl``, ``pose``, ring and scan ports), at zero transition and
at output loads of 0 and 50 fF. It also compares the SPEF with the fresh
extraction, the LEF's pins with the DEF's (names, directions, layers,
edges and rectangles), the antenna areas, and the netlist's ports. Each
SDC view must give the ``clk`` period of the constraints that it was
written from (7.81 ns in ``func``, 7.14 ns in ``func_140`` and 50 ns in
``shift``). A missing view, report or section and a line that cannot be
read fail the check.

The tolerance on the timing is 5 ps. Both sides come from the same timer
on the same parasitics at a point of the model's tables, so only the
model's rounding and its merged slews on late clock-to-output arcs remain,
up to about 4 ps. A lost derate moves a clock-to-output arc by about
150 ps. On the views of revision 1.7.1, 140 arcs a corner were compared,
with a worst difference of 2.39 ps at slow, 2.13 ps at typ and 1.37 ps at
fast, and every other comparison passed. The views take about 50 s with
six threads in eight sessions, one after another, and the largest peak
that a session reports is 1.1 GB (the extraction). The check takes about
63 s with four threads and 1.4 GB.

10 Layout revisions
===================

10.1 Revisions
--------------

Release 1.7 has two layouts of one die, pin map and outline. The base
(layout revision 1.7) holds release 1.6's logic, spare groups and metal
fill rules, closed at 7.14 ns. Revision 1.7.2 adds ECO 1, the sticky
result flags, and ECO 2, the model port's ready rule of the interface
specification, section 3, in the metal layers alone. Revision 1.7.2 is
the one to hand off, at both speed grades, and its views stand in
``build/galangal_icp_eco1/views``. The base reads ``ID`` 0x1C90 and
revision 1.7.2 reads 0x1C91, the value of revision 1.7.1 (ECO 1 alone),
so ``ID`` tells the base from either ECO revision but not 1.7.1 from
1.7.2. Revisions 1.6 and 1.6.1, and 1.5 and 1.5.1 before them, read the
same ``ID`` values and behave at the ports and registers as 1.7 and
1.7.1. They differ in their layout.

10.2 Register map change
------------------------

The following table gives the registers that revision 1.7.1 changes
against its base (interface specification, sections 5.2 and 5.4).

=======  ==========  ====================  ====================================
Address  Register    Revision 1.7          Revision 1.7.1
=======  ==========  ====================  ====================================
0x00     ``ID``      0x1C90                0x1C91
0x20     ``STATUS``  bits 15:6 read 0,     bit 6 ``OVERFLOW_SEEN`` and bit 7
                     writes ignored        ``SINGULAR_SEEN``, write 1 to clear;
                                           bits 15:8 read 0
=======  ==========  ====================  ====================================

A host that reads ``STATUS`` less often than the block finishes windows
can now see that an overflowed or singular window occurred since its last
clear. Every other register, port and timing arc is unchanged.

Revision 1.7.2 reads the registers as revision 1.7.1 does. Its ECO 2
changes only the rule for ``mdl_tready``, which stays 1 while a window is
complete with model valid at 0 (interface specification, section 3).

10.3 Masks changed by the ECOs
------------------------------

ECO 1 and ECO 2 change wires and vias on Metal1 to Metal5 and the metal
fill taken again on Metal1 to Metal5. Every cell instance, the base
layers, TopVia1, TopMetal1 and its fill are unchanged, so every mask
below Metal1 and the TopVia1 and TopMetal1 masks of revision 1.7 serve
revisions 1.7.1 and 1.7.2 alike. The following table gives the shapes of
revision 1.7.2 that differ from the base on each layer, from ``make
mask-changes`` (``tests/eco/mask_changes.py``) on the two GDS files of run
full15.

================  ==========  ==========  =======  =======
Layer             Base        ECO         Removed  Added
================  ==========  ==========  =======  =======
Metal1            169,642     169,631     57       46
Metal1 fill       35,982      35,984      5        7
Via1              449,759     449,783     85       109
Metal2            620,625     620,700     223      298
Metal2 fill       116,299     116,259     227      187
Via2              380,867     380,950     121      204
Metal3            333,801     333,935     154      288
Metal3 fill       63,829      63,761      276      208
Via3              83,831      83,930      33       132
Metal4            77,367      77,491      34       158
Metal4 fill       91,216      91,180      974      938
Via4              40,969      41,036      6        73
Metal5            37,802      37,864      4        66
Metal5 fill       107,066     107,067     601      602
TopVia1           4,008       4,008       0        0
TopMetal1         32          32          0        0
TopMetal1 fill    20,305      20,305      0        0
================  ==========  ==========  =======  =======

Vias count as placed via cells, and all 219,944 cell instances are the
same in both.

10.4 Spare cells left
---------------------

ECO 1 used 20 spare cells of groups 35, 45, 75 and 77, which stand in and
beside the ring node (specification, section 9). On release 1.7's base no
decode that the change loads comes past the fanout limit, so it takes no
spare buffer, where release 1.6's base took one. ECO 2 used one mux of
group 71, beside the model loader (specification, section 9.6). The ring
node's area
holds groups 34, 35, 44, 45, 75, 76 and 77. The following table gives the
spare cells left for the next fix, over the whole block and in the seven
groups of the ring node's area.

=====  ========================  =====  ====  =========
Kind   Cell                      Block  Used  Ring node
=====  ========================  =====  ====  =========
flop   ``sg13g2_sdfrbp_1``       153    3     11
mux    ``sg13g2_mux2_1``         153    3     12
nand   ``sg13g2_nand2_1``        224    10    11
nor    ``sg13g2_nor2_1``         234    0     21
aoi    ``sg13g2_a21oi_1``        77     1     6
oai    ``sg13g2_o21ai_1``        78     0     7
xor    ``sg13g2_xor2_1``         77     1     6
inv    ``sg13g2_inv_2``          153    3     11
buf    ``sg13g2_buf_4``          156    0     14
delay  ``sg13g2_dlygate4sd3_1``  78     0     7
diode  ``sg13g2_antennanp``      156    0     14
=====  ========================  =====  ====  =========

A spare is taken into use by reconnecting its pins from its group's tie
cells; its place is fixed. ``make check-spares-eco1`` lists what is left
on the built layout.

11 Layer densities
==================

The block carries its own metal fill, drawn to the kit's fill rules
(block specification, section 8.7), and sign-off did not judge density.
Sign-off's density option is meant for a filled chip and its deck also
holds TopMetal2, which the block leaves to the chip, to 25%, so it stays
off. The figures below are the project's own measurement
(``tests/density/layer_density.py``, ``make layer-density`` in ``make
checks`` and ``make checks-eco1``) on the two GDS files of run full15. Each
layer counts its drawn and fill shapes and the SRAMs' own shapes, over the
die and in every 800 by 800 um window stepped by 400 um from the die's
lower-left corner, with the row and column of windows that end on the top
and right edges (15 windows). The rules are the kit's (IHP SG13G2 layout
rules, sections 5.6 to 5.23, rule names in brackets).

The following table gives revision 1.7.2, the layout to hand off, with
release 1.6.1's global figures beside it.

=========  =======  ======  ========  ==============  ==============  ======================  =====================  =========
Layer      Drawn %  Fill %  Global %  Lowest window   Highest window  Rules, global / window  Against the rules       1.6.1 %
=========  =======  ======  ========  ==============  ==============  ======================  =====================  =========
Activ      36.32    0.00    36.32     33.78           39.60           35-55 / 25-65           within                 36.27
GatPoly    18.63    0.00    18.63     17.80           19.26           at least 15 / none      within                 18.83
Metal1     34.27    5.07    39.33     38.84           40.82           35-60 / 25-75           within                 39.73
Metal2     18.50    13.59   32.09     27.61           35.30           35-60 / 25-75           below M2.j, windows    32.02
                                                                                              within
Metal3     23.19    10.11   33.30     28.74           37.79           35-60 / 25-75           below M3.j, windows    32.40
                                                                                              within
Metal4     20.10    23.76   43.86     36.88           45.91           35-60 / 25-75           within                 41.67
Metal5     10.91    39.38   50.30     34.94           59.21           35-60 / 25-75           within                 50.87
TopMetal1  4.09     52.28   56.38     55.73           57.44           25-70 / none            within                 54.77
TopMetal2  0.00     0.00    0.00                                      the chip's layer        not drawn              0.00
=========  =======  ======  ========  ==============  ==============  ======================  =====================  =========

Revision 1.7 gives the same figures within 0.04 point but for the
highest window of Metal4, 46.08% at (1598, 799) um (Metal4 fill 23.80%,
43.89% in all), where revision 1.7.2's is 45.91% at (1598, 0) um. The lowest window of Metal2 stands at (400, 400) um and
that of Metal3 at (1200, 400) um, both in the middle band of the die, and
the highest of both at (0, 400) um, over the point-buffer stacks.

Metal2 and Metal3 stay below the 35% global minimum. The block's free area
at the kit's fill-to-metal spacing is taken. On release 1.6, after the
fill, only 2.5% (Metal2) and 4.1% (Metal3) of the die would still take a
1 um shape. The chip's fill plan therefore has to bring these two layers to
35% over the die with the area outside the two blocks, about 2.9 points of
each block's area on Metal2 and 1.7 points on Metal3. Every window inside
the block meets 25 to 75%.

What the chip's fill must and must not do over the block:

* It must not add fill on Metal1 to TopMetal1 inside the block's outline.
  The block's timing with its fill is part of its sign-off figures
  (specification, section 8.7.3), and more fill there would change it.
* It may draw TopMetal2 and its fill over the block by the chip's own
  rules, since the block draws no TopMetal2.
* It may fill up to the block's edge: the block's own fill keeps the
  kit's fill-to-metal spacing (0.42 um, TopMetal1 3.0 um) from the die
  edge, so a chip fill at its own spacing outside the edge meets the rule.
* Windows that straddle the block's edge are the chip's to judge, with the
  block's figures above inside them.
* Activ and GatPoly need no fill over the block.

