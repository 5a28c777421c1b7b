.. ===========================================================================
.. 2026-12-24-congestion.rst : routing congestion at the bank channels
.. ===========================================================================

=========================================
Routing congestion at the bank channels
=========================================

1 Trial placement (r1, r2)
==========================

The trial netlist (118,081 cells, 12,494 registers, 12 macros) was placed
on the planned floorplan: a 2380.32 x 1587.60 um core at 66.0% by the
specification's definition (75.6% with the macros). Placement and the
clock tree met 7.81 ns at the slow corner with scan, OCV and uncertainty
(WNS 0.000 ns). The worst paths are the point-buffer reads into their
capture flops, which hold no logic beyond the macro's access time. After
the tree, hold was +0.10 ns and the ``clk`` tree had 2.27 to 2.48 ns of
latency.

Global routing then reported 20% of the die over capacity:

.. code-block:: text

   GRT-9012 20% of the die asks for more than detailed routing can fill,
   up to 351% near (1497.6, 201.6) um.

2 Diagnosis
===========

The congestion map shows the lane band between the bank blocks nearly
free. The crowding sits at the exits of the two bank channels: the 40 um
gap between the banks of a row, the 40 um strip at the east end, and the
pocket between the point buffers and the bank block, with horizontal
overflow inside the channels. Metal2 and Metal4 are the only vertical
signal layers, and the macros block Metal1 to Metal3 and much of Metal4,
so the channels can only be left at their ends and through the gap.

A count of the nets that cross lane 0's inner bank row on the placed
database found about 330 nets from tie cells, 250 from buffers and 52
clock leaves, against about 120 that the data flow needs (write data,
bank address and the selected cell). The tie nets come from the SRAMs'
unused pins: bit masks, BIST inputs and ``A_DLY``, 2,092 pins in all.
Synthesis leaves one tie cell of each value for the whole block.

3 Runs that followed
====================

A detailed route on r2 (r3) went from 218,000 to 976,513 violations in
four passes and was stopped. Allowing Metal1 for signals (r4) lowered the
overflow to 13%. A wider channel and gap (100 um and 80 um) gave 13%, and
a utilization of 60% gave 15%, but both leave the plan and were not kept.

In r5 the tie cells of the macro pins were shared: after each load gets
its own tie cell, neighbouring macro pins of one value (at most 8, within
12 um) are joined on one tie cell placed in the first row beside the
macro. This removed about 1,300 tie cells. The overflow moved only from
17% to 16%, because about 120 of the shared tie cells still end up across
the inner bank row after placement. The step that moves them has not yet
been found: they are held in place through global placement and the
design repair, and the channel rows are only 28% full.

4 Open
======

The block does not route yet, and the route stage stops at its global
routing check. The next runs should find what moves the shared tie cells,
and then weigh a wider gap between the banks of a row against the plan's
40 um. Detailed routing, the GDS and the whole sign-off run have not been
started.
