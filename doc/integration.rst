.. ===========================================================================
.. integration.rst : notes for placing the block on the chip
.. ===========================================================================

=================================
Galangal-ICP integration notes
=================================

1 Block
=======

``galangal_icp`` is a hardened block with two copies on the chip, one for
the bond-head camera and one for the substrate camera. Both copies use the
same GDS, LEF and Liberty views. The views delivered are the GDS, the LEF
abstract, slow and fast Liberty timing models, the routed netlist, SPEF and
the SDC of each mode, and the ring register map in the interface
specification.

2 Clocks
========

The chip supplies two clocks at each copy.

============  =========  ==============================================
Clock         Period     Notes
============  =========  ==============================================
``clk``       7.81 ns    core clock, enters at the south edge
``ring_clk``  50 ns      register ring clock, asynchronous to ``clk``
============  =========  ==============================================

In scan shift both clocks run at 50 ns. The block has no generated or
divided clock, and no port carries a clock out.

3 Resets
========

Both resets are active low and may be asserted at any time. Each must be
held low for at least 200 ns with both clocks running. They are
synchronized inside the block, so the chip needs no reset synchronizer for
them. In scan modes ``test_mode`` bypasses the synchronizers, and the
reset pins then drive the flops directly.

4 Register ring
===============

The two copies sit on the chip's daisy-chained ring. A copy is addressed
by its place on the ring, as a hop count in the packet header (interface
specification, section 5.1), so the copies need no strap or node number.
The first copy after the host answers hop 0 and the next hop 1. Each copy
adds one ``ring_clk`` cycle of latency to every word.

5 Pins
======

The pins are placed by edge to follow the data flow.

======  ==============================================================
Edge    Pins
======  ==============================================================
west    ``pts_*`` (edge detector, abutting)
east    ``pose_*`` (motion interface, across the die)
north   ``mdl_*``, ``ring_*``, ``ring_clk``, ``ring_rst_n``
south   ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
        ``scan_out``
======  ==============================================================

Port budgets are those of the sign-off limits: ``pts_*`` 3.1 ns,
``mdl_*`` 3.5 ns, ``pose_*`` 3.9 ns, ring 20 ns, all counted from the
mean clock arrival at the block's registers.

6 Power
=======

The block's supply pins are its TopMetal1 straps (VDD and VSS), upright
over the whole core. The block draws no TopMetal2 shape. The chip is
assumed to join the straps from horizontal TopMetal2 straps, one VDD and
one VSS strap in every 200 um of height. The block's IR-drop check feeds
the grid only at those crossing points, so the drop along TopMetal1 is
counted in the block. Its 3% limit is the block's share, and the chip's
TopMetal2 and pads add their own drop on top.
