.. ===========================================================================
.. interface.rst : Galangal-ICP ports, ring protocol and registers
.. ===========================================================================

=====================================
Galangal-ICP interface specification
=====================================

1 Ports
=======

Every port of ``galangal_icp`` is listed below. Streams follow AXI4-Stream
rules: a beat transfers on a rising ``clk`` edge where both valid and
ready are 1, and a source holds valid and data until the transfer.

==================  ====  =====  ==========  ===================================
Port                Dir   Width  Clock       Function
==================  ====  =====  ==========  ===================================
``clk``             in    1                  core clock, 128 or 140 MHz by grade
``rst_n``           in    1      async       core reset, active low
``ring_clk``        in    1                  ring clock, 20 MHz
``ring_rst_n``      in    1      async       ring reset, active low
``pts_tdata``       in    64     clk         edge point
``pts_tvalid``      in    1      clk         edge point valid
``pts_tlast``       in    1      clk         last point of a window
``pts_tready``      out   1      clk         edge point ready
``mdl_tdata``       in    64     clk         two grid cells
``mdl_tvalid``      in    1      clk         model beat valid
``mdl_tlast``       in    1      clk         last beat of a model load
``mdl_tready``      out   1      clk         model beat ready
``pose_data``       out   160    clk         window result
``pose_valid``      out   1      clk         result valid
``pose_ready``      in    1      clk         result taken
``ring_in_valid``   in    1      ring_clk    ring word valid
``ring_in_data``    in    16     ring_clk    ring word
``ring_out_valid``  out   1      ring_clk    ring word valid
``ring_out_data``   out   16     ring_clk    ring word
``test_mode``       in    1      static      1 in scan modes
``scan_en``         in    1      static      1 while the scan chains shift
``scan_in``         in    16     clk         scan chain inputs
``scan_out``        out   16     clk         scan chain outputs, 0 unless scan_en
==================  ====  =====  ==========  ===================================

Every ready and valid output is driven from a flop. ``pose_ready`` acts on
the result register in the same cycle, so a result transfers exactly once.

A source may hold a beat through a core reset. The block takes it after
the reset as the first beat of a new window or load. The rest of a window
cut by the reset is therefore taken as a window of its own, and the rest
of a model load as a short load, after which the model must be loaded
again (section 3).

The block is built in one layout for two speed grades, which differ only
in the ``clk`` period. Every cycle count in this specification holds at
both grades, and the port budgets of the integration notes are the same
absolute times at both.

=====  ===========  ===========  ==========================================
Grade  ``clk``      Period       Iteration over a full window (692 cycles)
=====  ===========  ===========  ==========================================
128    128 MHz      7.81 ns      5.40 us
140    140 MHz      7.14 ns      4.94 us
=====  ===========  ===========  ==========================================

2 Edge points
=============

The point word is given in the block specification, section 3.1. The
loader behaves as follows.

* ``pts_tready`` is low while model valid or configuration valid is 0,
  which after reset lasts until a model has been loaded and the
  configuration has arrived. It is also low while a window is complete
  (section 3), which covers a window that waits for a model load, one
  that iterates and one whose result waits for the pose port.
* Because ``pts_tready`` is registered, it is still high in the cycle
  after a ``tlast`` beat. A beat taken in that cycle is held in the
  loader's skid entry and becomes point 0 of the next window.
* For the same reason a point can still be taken at the edge after the
  last beat of a model load that ends short or long. That point joins a
  window that waits for the next complete load (section 3).
* Points beyond the 1,024th of a window are taken and dropped, and the
  result's overflow flag is set.

3 Model load
============

A load is 1,024 beats, the last with ``mdl_tlast``. Beat k carries grid
cells 2k (bits 31:0) and 2k+1 (bits 63:32), in the cell format of the
block specification, section 3.2. A load that has begun runs to its
``mdl_tlast``. A load of exactly 1,024 beats sets model valid, and a load
that ends short or runs long clears it (block specification, section
4.1).

A window is complete from the edge that takes its ``pts_tlast`` beat
until its result has been handed to the pose port, and it iterates
within that time. ``mdl_tready`` is low while a window iterates, or is
complete with model valid set, unless a load is in progress. Otherwise
``mdl_tready`` is 1, so a load can take one beat a cycle. A window that
is complete while model valid is 0 waits for the next load, and starts on
it once that load has set model valid.

The outcome where a load and a window meet is therefore fixed. Each
window sees exactly one complete model. A window never starts iterating
during a load, and a load never starts while a window iterates or is
complete with model valid set. A load whose first beat is taken at the
edge that takes a window's ``pts_tlast`` beat runs first, and the window
waits for it.

Model valid is set at the edge after the edge that takes the last beat of
a full load. ``mdl_tready`` can therefore still be 1 in the cycle after
that beat, while a complete window waits. A beat offered in that cycle
starts a new load, and the waiting window waits for that load too.

The ready rule above is that of layout revision 1.7.2, which carries
ECO 2. Revisions up to 1.7.1 keep ``mdl_tready`` low while a window is
complete, whatever the state of model valid, so a reload that ends short
or long while a window is complete stops the block until a core reset.

4 Pose result
=============

``pose_valid`` rises with a new result and falls after the edge where
``pose_ready`` is 1. ``pose_data`` is held while ``pose_valid`` is 1. A
new result is loaded only while ``pose_valid`` is low, so back-to-back
results are at least one idle cycle apart. A window that finishes while
the previous result is still held waits, with its points, until that
result is taken.

The result word is laid out as follows.

=========  ==============  ===================================================
Bits       Field           Format
=========  ==============  ===================================================
31:0       a               Q2.30
63:32      b               Q2.30
95:64      tx              Q16.16 pixels
127:96     ty              Q16.16 pixels
138:128    inliers         unsigned, inliers of the last pass
139        singular        1 if the last solve was singular (pose not updated)
140        converged       1 if the last increments passed the convergence test
141        overflow        1 if the window had more than 1,024 points
145:142    passes          number of passes run, 1 to 15
159:146    residual sum    unsigned, sum of ``|r|`` of the inliers, 1/4 pixel
                           units, saturated at 16,383
=========  ==============  ===================================================

5 Register ring
===============

5.1 Packets
-----------

The ring carries 16-bit words. A packet is two words on consecutive
``ring_clk`` cycles with ``ring_in_valid`` high: a header and a data word.

=========  ========  ==================================================
Bits       Field     Meaning
=========  ========  ==================================================
15         write     1 for a write, 0 for a read
14         served    0 from the host, set to 1 by the node that serves it
13:8       hop       node number along the ring, counted from 0
7:0        address   register address
=========  ========  ==================================================

Each node passes every word to its output one ``ring_clk`` cycle later,
as follows.

* A header with served 0 and hop 0 is for this node. It leaves with
  served set to 1. For a write, the data word is written to the register
  and passed on unchanged. For a read, the data word leaves replaced by
  the register's value.
* A header with served 0 and a hop above 0 leaves with the hop less one.
* A header with served 1 leaves unchanged, with its data word.

The copies on the chip are therefore told apart by their places on the
ring: the first copy after the host answers hop 0 and the second hop 1.
A packet that returns to the host with served 0 found no node.

After ``ring_rst_n`` rises, the node drops every word until it has seen
one cycle with ``ring_in_valid`` low, and it takes no word before the
fifth ``ring_clk`` edge after the release. The host must therefore leave
the ring idle for five cycles after a ring reset, and a packet cut by a
reset is never taken as a new one.

5.2 Register map
----------------

The registers are 16 bits wide. Writable registers take effect at the next
window that starts iterating once the configuration transfer has reached
the core (block specification, section 4.10). A write to a read-only or
unmapped address is ignored, and a read of an unmapped address returns 0.
Bits that the table does not list are not stored and read as 0. The
three cycle counts saturate at 2,047.

The table gives the registers of the layout revisions without ECO 1. On
revisions 1.5.1, 1.6.1, 1.7.1 and 1.7.2, which carry ECO 1, ``ID`` reads
0x1C91 and ``STATUS`` bits 6 and 7 hold the write-1-to-clear flags of
section 5.4.

=======  =================  ====  ===========  =========================================
Address  Name               Type  Reset        Contents
=======  =================  ====  ===========  =========================================
0x00     ``ID``             RO    0x1C90       block identifier
0x01     ``CONTROL``        RW    0x0628       3:0 ``MAX_ITER`` (0 is taken as 1),
                                               6:4 ``CELL_SHIFT`` (0 to 5; 6 and 7
                                               taken as 5), 11:8 ``HIST_SHIFT`` (0 to
                                               11; above 11 taken as 11)
0x02     ``KEEP``           RW    0x00E6       7:0 keep fraction in 1/256
0x03     ``TRIM_INIT``      RW    0x0800       first-pass threshold, Q8.8 pixels
0x04     ``DIR_TOL``        RW    0x0040       9:0 direction tolerance, 1,024 to a turn
0x05     ``MIN_MAG``        RW    0x0000       least gradient magnitude
0x06     ``GRID_X0``        RW    0x0000       grid origin x, signed pixels
0x07     ``GRID_Y0``        RW    0x0000       grid origin y, signed pixels
0x08     ``CONV_AB``        RW    0x0010       convergence bound on a and b, 2^-22
0x09     ``CONV_T``         RW    0x0004       convergence bound on t', 2^-8 pixels
0x0A     ``INIT_A_LO``      RW    0x0000       initial a, bits 15:0
0x0B     ``INIT_A_HI``      RW    0x4000       initial a, bits 31:16
0x0C     ``INIT_B_LO``      RW    0x0000       initial b, bits 15:0
0x0D     ``INIT_B_HI``      RW    0x0000       initial b, bits 31:16
0x0E     ``INIT_TX_LO``     RW    0x0000       initial tx, bits 15:0
0x0F     ``INIT_TX_HI``     RW    0x0000       initial tx, bits 31:16
0x10     ``INIT_TY_LO``     RW    0x0000       initial ty, bits 15:0
0x11     ``INIT_TY_HI``     RW    0x0000       initial ty, bits 31:16
0x20     ``STATUS``         RO    0x0000       0 model valid, 1 busy, 2 singular,
                                               3 converged, 4 overflow, 5 configuration
                                               valid
0x21     ``WINDOWS``        RO    0x0000       results handed to the pose port, modulo
                                               65,536
0x22     ``INLIERS``        RO    0x0000       inliers of the last result
0x23     ``RESIDUAL``       RO    0x0000       residual sum of the last result
0x24     ``PASSES``         RO    0x0000       passes of the last result
0x25     ``RESULT_A_LO``    RO    0x0000       a of the last result, bits 15:0
0x26     ``RESULT_A_HI``    RO    0x0000       bits 31:16
0x27     ``RESULT_B_LO``    RO    0x0000       b, bits 15:0
0x28     ``RESULT_B_HI``    RO    0x0000       b, bits 31:16
0x29     ``RESULT_TX_LO``   RO    0x0000       tx, bits 15:0
0x2A     ``RESULT_TX_HI``   RO    0x0000       tx, bits 31:16
0x2B     ``RESULT_TY_LO``   RO    0x0000       ty, bits 15:0
0x2C     ``RESULT_TY_HI``   RO    0x0000       ty, bits 31:16
0x2D     ``PASS_CYCLES``    RO    0x0000       longest pass of the last window, cycles
0x2E     ``POINT_LATENCY``  RO    0x0000       longest point latency of the last window
0x2F     ``POSE_LATENCY``   RO    0x0000       longest pose latency of the last window
=======  =================  ====  ===========  =========================================

The status registers (0x20 to 0x2F) hold the last values sent by the core
and are renewed within 2 us of a change. Registers 0x21 to 0x2F change
together, when a result is loaded into the pose port, and reach the ring
in one status transfer. A core reset clears the core's
copy of every status value, so ``WINDOWS`` counts again from 0 and the
result registers read 0 until the next result. The busy bit is 1 while a window
iterates or its result waits. The three cycle counts are measured by the
core on every pass, as the block specification (sections 5.1 and 5.5)
defines them, and the worst of the window's passes is kept.

5.3 Ring access during a core reset
-----------------------------------

The ring node runs in its own domain. During and after a core reset it
answers reads with the status last sent by the core, and takes writes
into its registers. The core receives the configuration with the next
transfer after its reset ends.

5.4 Sticky result flags (layout revisions 1.5.1, 1.6.1, 1.7.1 and 1.7.2)
--------------------------------------------------------------------------

ECO 1 adds two sticky flags to ``STATUS`` and reads ``ID`` as 0x1C91. It
is built on the bases of releases 1.5, 1.6 and 1.7 as layout revisions
1.5.1, 1.6.1 and 1.7.1, and revision 1.7.2 carries it with ECO 2 on the
1.7 base. The rest of this section applies to these four revisions
alone, and holds on 1.7.2 as on 1.7.1. The bases (revisions 1.5, 1.6 and
1.7) and every earlier revision read ``ID`` as 0x1C90, and ``STATUS``
bits 6 and 7 read 0 there. Revisions 1.7.1 and 1.7.2 both read ``ID`` as
0x1C91, so ``ID`` does not tell them apart and the chip's records must.

The following table gives the two flags.

=====  ==================  ====  =====  ==================================================
Bit    Name                Type  Reset  Contents
=====  ==================  ====  =====  ==================================================
6      ``OVERFLOW_SEEN``   W1C   0      1 once a result with the overflow flag (bit 4) has
                                        reached the ring node since the last clear
7      ``SINGULAR_SEEN``   W1C   0      the same for the singular flag (bit 2)
=====  ==================  ====  =====  ==================================================

A new result is recognized in the ring node from its own copy of the
status, which the status transfer renews. The node keeps bit 0 of its
``WINDOWS`` copy as it stood at the previous ``ring_clk`` edge. At every
``ring_clk`` edge at which the copy's bit 0 differs from that kept value,
the copy's bit 4 is ORed into ``OVERFLOW_SEEN`` and its bit 2 into
``SINGULAR_SEEN``. A flag therefore rises at the first ``ring_clk``
edge after the edge at which the status capture brought the new result,
and a read whose data word reaches the node after that edge returns it
set.

This needs every result to reach the ring node in a status transfer of
its own, so the status transfer must launch at least once between two
results. Two results in one interval would change bit 0 twice and leave
it as it was, and neither would be collected. The core loads a result at
most once a window, and results are at least 57 cycles apart (445.2 ns at
128 MHz and 407.0 ns at 140 MHz). That is longer than the longest
interval between two launches (307.8 ns and 307.1 ns, block
specification, section 7.3).

A write to ``STATUS`` clears ``OVERFLOW_SEEN`` where data bit 6 is 1 and
``SINGULAR_SEEN`` where data bit 7 is 1, at the edge that ends the data
word. Data bits 6 and 7 at 0 leave their flag as it is, and data bits
5:0 and 15:8 are ignored, because the other bits are read-only. Where a
set and a clear of one flag meet at the same edge, the set wins. A result
that sets a flag after the host's read and before its clear is cleared
with it, so the host writes 1 only to the flags that its read returned
as 1.

A reset of one domain alone acts on the flags as follows.

* A ring reset clears both flags, the kept bit and the node's status
  copy. The first status capture after a ring reset can bring the status
  that the core launched before the reset (block specification, section
  7.2). If the ``WINDOWS`` that it brings is odd, bit 0 changes from 0 to
  1 and that result's flags are collected again. If it is even, they are
  not.
* A core reset leaves both flags as they are. The core clears its own
  status, so its next transfer brings ``WINDOWS`` 0 and flags 0. Where
  bit 0 changes from 1 to 0 this counts as a new result, but it carries
  no flag, and nothing is set.

A read in any of the first four ``ring_clk`` cycles after a ring reset
ends is not taken, as section 5.1 states, because the node takes no word
before the fifth edge after the release. The first read that is taken
returns both flags at 0, unless a status capture has set one since. A
read in the first ``ring_clk`` cycle after a core reset ends returns the
flags as they stood before the reset, with the status bits
last sent by the core before it was reset, until the next capture.
