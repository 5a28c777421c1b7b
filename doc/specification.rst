.. ===========================================================================
.. specification.rst : Galangal-ICP block specification
.. ===========================================================================

=================================
Galangal-ICP block specification
=================================

1 Design
========

Galangal-ICP registers the edge points of one camera window against a
stored model contour by iterative closest point (ICP) with a similarity
pose. The subpixel edge detector streams the points in. A loader deals
them alternately into the point buffers of two association lanes. In each
pass over the window every lane transforms its points by the current pose,
looks each one up in the model's distance-and-direction grid, forms the
point-to-line residual, rejects the point on a failed test and accumulates
the 4x4 normal equations. A sequential LDL solver then updates the pose,
and a residual histogram sets the trim threshold of the next pass. The
final pose, the inlier count and the residual sum leave on a 160-bit
valid/ready port. Configuration and status sit on the chip's daisy-chained
register ring.

The block is one flat level, ``galangal_icp``, hardened once and placed
twice on the chip (one copy for each camera). It is built in IHP SG13G2 and
runs at 128 MHz with twelve single-port SRAMs at ``LANES`` = 2.

The ports and the ring registers are specified in the interface
specification. This document specifies the function, the number formats,
the pipeline, the memories, the clocks and resets, and the physical plan.

2 Parameters and sizes
======================

The block has one sizing parameter.

=============  ======  =====  =================================================
Parameter      Range   Value  Effect
=============  ======  =====  =================================================
``LANES``      1 to 2  2      association lanes, each with its own point buffer
                              and grid copy
=============  ======  =====  =================================================

The following sizes follow from it.

==================================  ===========  ===========
Item                                LANES = 2    LANES = 1
==================================  ===========  ===========
points in a window (most)           1,024        1,024
points held by each lane            512          1,024
point-buffer macros per lane        2 (512x32)   4 (512x32)
grid-bank macros per lane           4 (256x64)   4 (256x64)
macros in all                       12           8
point latency (cycles)              16           17
full-window iteration (cycles)      at most 692  at most 1,204
==================================  ===========  ===========

The plan estimated about 105,000 cells at ``LANES`` = 2, about 45,000 for
each lane with its macros and about 15,000 for the loader, histogram,
solver and ring. Synthesis of the frozen RTL gives 117,750 cells. The count
takes in every standard cell of the synthesized netlist (registers, logic,
buffers, clock gates and tie cells) and leaves out the 12 macros.

The counts below were made by ``flow/cell_count.py`` from the synthesized
netlist ``build/galangal_icp/synth.v``. The netlist is flat, and only
registers and macros keep their RTL path in it. Every other cell is
counted in the unit whose registers, macros or output ports it drives. A
cell that drives into several units is counted at the lowest level common
to them (4,982 cells in all), which is the lane itself or the top level.
Logic after the last registers of a unit, such as a combinational output,
is therefore counted in the unit that it feeds. The sine table has no
registers and is counted in the residual.

Each lane divides as follows.

============================  ================  ========  ========
Unit                          Instance          Lane 0    Lane 1
============================  ================  ========  ========
lane control and clock gate   ``u_lane``        189       188
point buffer                  ``u_points``      82        81
transform                     ``u_transform``   8,503     8,503
grid banks and bank mux       ``u_grid``        655       670
delay lines                   ``u_*_delay``     476       477
residual and sine table       ``u_residual``    8,665     8,354
normal equations              ``u_sums``        24,807    24,843
lane in all                                     43,377    43,116
============================  ================  ========  ========

The whole block divides as follows.

============================  ==============================  ========
Unit                          Instance                        Cells
============================  ==============================  ========
lanes 0 and 1                 ``gen_lane[*].u_lane``          86,493
loader                        ``u_loader``                    959
model loader                  ``u_model_loader``              532
iteration control             ``u_control``                   1,591
histogram                     ``u_histogram``                 4,423
solver                        ``u_solver``                    18,491
pose output                   ``u_pose_output``               524
ring node                     ``u_ring_node``                 1,483
configuration crossing        ``u_configuration_crossing``    1,422
status crossing               ``u_status_crossing``           1,432
reset synchronizers           ``u_core_reset``,               6
                              ``u_ring_reset``
shared at the top level                                       394
block in all                                                  117,750
============================  ==============================  ========

The lanes come in under their estimate, and the overrun lies outside them.
The solver alone takes 18,491 cells, most of them in its datapath
(``u_solver.u_datapath``, 18,091 cells, of which the multiplier takes
3,895, the scaling 2,118, the reciprocal 1,919 and the CORDIC 1,833).

3 Number formats
================

All values are two's complement unless marked unsigned. A format Qm.n has
n fractional bits. Shifts written ``>>>`` are arithmetic and round toward
minus infinity (floor). Every sum and product below is exact at the width
given; no overflow can occur except where saturation is stated.
``sat32(v)`` clamps v to the range -2^31 to 2^31 - 1. ``bitlen(v)`` of a
non-negative integer is the number of bits needed to write it
(``bitlen(0)`` = 0).

3.1 Edge point
--------------

An edge point is one 64-bit word of the ``pts`` stream.

=========  =============  ============================================
Bits       Field          Format
=========  =============  ============================================
15:0       x              unsigned 12.4 pixels
31:16      y              unsigned 12.4 pixels
47:32      angle          unsigned, gradient direction, 65,536 to a turn
63:48      magnitude      unsigned, gradient magnitude
=========  =============  ============================================

3.2 Grid cell
-------------

The model grid has 64 columns and 32 rows of cells, 2,048 cells of 32
bits. Cell ``c = 64 * gy + gx`` holds the model line nearest to that
cell's centre.

=========  =============  ==================================================
Bits       Field          Format
=========  =============  ==================================================
15:0       offset         signed Q8.8 pixels, distance of the model line
                          from the cell centre along the normal
25:16      normal angle   unsigned, 1,024 to a turn
30:26      reserved       written as zero, ignored
31         valid          1 if the cell has a model line
=========  =============  ==================================================

The model line of a cell is the set of points p with
``n . (p - centre) = offset``, where n is the unit normal at the normal
angle.

3.3 Pose
--------

The pose maps an image point p to the model frame as
``q = [a -b; b a] p + t``. It is held in 32-bit registers.

======  ===========  =========================================
Term    Format       Meaning
======  ===========  =========================================
a       Q2.30        scale times cosine of the rotation
b       Q2.30        scale times sine of the rotation
tx      Q16.16       translation in x, pixels
ty      Q16.16       translation in y, pixels
======  ===========  =========================================

Inside a window the lanes use coordinates relative to the window's
reference point ``pc`` (section 4.2), so the pose is carried as
``(a, b, t'x, t'y)`` with ``t' = R pc + t``. The lanes receive the derived
terms of table 3.3b, rewritten at the start of every pass.

=======  ===========  ===========================================
Term     Format       Definition
=======  ===========  ===========================================
a24      Q2.22        ``a >>> 8``
b24      Q2.22        ``b >>> 8``
tqx      Q16.8 (24b)  ``t'x >>> 8``
tqy      Q16.8 (24b)  ``t'y >>> 8``
phi      10 bits      rotation angle, 1,024 to a turn (section 4.8)
=======  ===========  ===========================================

4 Operation
===========

4.1 Model load
--------------

The host loads the grid over the ``mdl`` stream in 1,024 beats. Beat k
(counted from the first beat after the previous ``mdl_tlast``) holds cell
2k in bits 31:0 and cell 2k+1 in bits 63:32, and is written to row k of
every lane's grid. A load is one unit, from its first beat to the beat
with ``mdl_tlast``. A load that ends after exactly 1,024 beats sets
*model valid*. A load that ends early or runs long leaves the grid
partly written and clears model valid; beats after the 1,024th are
accepted and dropped. Model valid keeps its value while a load is in
progress and changes only once the load's ``mdl_tlast`` beat has been
taken (interface specification, section 3), and no window iterates
during a load. A core reset also clears model valid.

4.2 Window load
---------------

The ``pts`` stream carries windows of points, each ended by ``pts_tlast``.
The loader accepts points only while model valid and configuration valid
are set, no window is iterating and the point buffers are free. Point i of
a window (from 0) goes to lane ``i mod LANES`` at lane address
``i div LANES``. A window holds at most 1,024 points; further points up to
``tlast`` are accepted and dropped, and the result's overflow flag is set.

While loading, the loader tracks the bounding box of the stored points.
The reference point is ``pcx = (xmin + xmax) >> 1`` and
``pcy = (ymin + ymax) >> 1``, unsigned 12.4.

4.3 Window sequence
-------------------

A window whose last point has been stored starts iterating once no model
load is in progress and model valid is set. A window closed on the same
edge as the first beat of a load waits for that load. A window that is
complete while model valid is 0, after a load that ended short or long,
waits until a later load has set model valid. The interface
specification, section 3, gives when a load can start beside a window.
The sequence is:

1. Latch the configuration (section 4.10) and take the initial pose from
   the ``INIT_*`` registers.
2. Form ``t'`` (section 4.9) and the derived terms.
3. Run a pass (section 4.4) with the trim threshold ``TRIM_INIT``.
4. Solve (section 4.7). A singular system ends the window with the pose
   unchanged and the singular flag set.
5. Otherwise add the increments to the pose and commit the derived terms.
   The histogram search (section 4.6) sets the next threshold.
6. Stop when the increments pass the convergence test or ``MAX_ITER``
   passes have run; otherwise go back to step 3.
7. Convert ``t'`` back to ``t`` and hand the result to the pose port.
   When the port still holds the previous result, the block waits.

The point buffers are freed, and ``pts_tready`` may rise again, when the
result has been handed to the pose port.

4.4 Pass over the points
------------------------

Each lane reads its points from address 0 up, one a cycle, with no stall.
For point p with relative coordinates ``p' = p - pc`` (signed Q13.4, 17
bits) it computes, exactly:

.. code-block:: text

   qx = ((a24*p'x - b24*p'y) >>> 18) + tqx          signed Q.8, 26 bits
   qy = ((b24*p'x + a24*p'y) >>> 18) + tqy
   ux = qx - (GRID_X0 << 8)         uy = qy - (GRID_Y0 << 8)
   gx = ux >>> (8 + CELL_SHIFT)     gy = uy >>> (8 + CELL_SHIFT)
   in_grid = 0 <= gx < 64 and 0 <= gy < 32
   dx = (ux mod 2^(8+CELL_SHIFT)) - 2^(7+CELL_SHIFT)   offset from the centre, Q.8
   dy = (uy mod 2^(8+CELL_SHIFT)) - 2^(7+CELL_SHIFT)

The cell ``c = 64*gy + gx`` is read (section 5.2), giving offset o, normal
angle theta and valid v. With ``nx = cos_table(theta)`` and
``ny = sin_table(theta)`` (section 4.5):

.. code-block:: text

   r  = (nx*dx + ny*dy - (o << 14)) >>> 14          residual, signed Q.8
   j0 = (nx*p'x + ny*p'y) >>> 14                    signed Q.4, 18 bits
   j1 = (ny*p'x - nx*p'y) >>> 14                    signed Q.4, 18 bits
   j2 = nx                                          signed Q1.14
   j3 = ny                                          signed Q1.14
   d  = ((angle >> 6) + phi - theta) mod 1024, read as signed 10 bits

The point is a *candidate* when all of these hold: ``magnitude >= MIN_MAG``,
``in_grid``, ``v = 1`` and ``|d| <= DIR_TOL``. A candidate increments
histogram bin ``min(63, |r| >> HIST_SHIFT)``. A candidate with
``|r| < threshold`` is an *inlier*: it adds to the lane's sums

.. code-block:: text

   S_ij += j_i * j_j    for 0 <= i <= j <= 3   (10 sums)
   R_i  += j_i * r      for 0 <= i <= 3        (4 sums)
   N    += 1
   E    += |r|

S and R are 48-bit, exact (the largest, S00, stays below 2^44 over 1,024
points). Every point passes through the accumulate stage whether or not it
is an inlier.

4.5 Sine and cosine table
-------------------------

``sin_table(k) = floor(16384 * sin(2*pi*k/1024) + 0.5)`` evaluated in
IEEE double precision, and ``cos_table(k) = sin_table((k + 256) mod
1024)``. Values lie in -16,384 to 16,384.

4.6 Histogram and trim threshold
--------------------------------

The histogram has 64 bins of 11 bits, cleared at the start of each pass.
Both lanes may increment one bin in the same cycle; it then grows by two.
After the last candidate of a pass the search computes, with C the number
of candidates:

.. code-block:: text

   target    = max(1, (C * KEEP) >> 8)
   k         = smallest index with H[0] + ... + H[k] >= target
   threshold = (k + 1) << HIST_SHIFT              unsigned, 18 bits

When C is 0 the threshold is left as it was. The new threshold applies to
the next pass only.

4.7 Solver
----------

The solver combines the lanes' sums (``S = S^0 + S^1``, ``R = R^0 +
R^1``), scales them and solves ``S u = -R`` by LDL decomposition. With
``Q = 24``:

.. code-block:: text

   scaling
     h_i  = max(0, ceil((bitlen(S_ii) - 30) / 2))
     A_ij = S_ij >>> (h_i + h_j)                      fits 32 bits
     c'_i = (-R_i) >>> h_i
     g    = max(0, max_i bitlen(|c'_i|) - 30)
     c_i  = c'_i >>> g

   decomposition, for j = 0 to 3
     e_ij = sat32(A_ij - sum_{k<j} ((L_jk * e_ik) >>> Q))    for i >= j
     D_j  = e_jj
     singular if D_j <= (A_jj >>> 12) or min_i A_ii <= (max_i A_ii >>> 12)
     sh_j = 31 - bitlen(D_j)
     rec_j = floor(2^61 / (D_j << sh_j))                  unsigned 32 bits
     L_ij = sat32((e_ij * rec_j) >>> (37 - sh_j))         for i > j, Q.24

   forward substitution
     z_i = sat32(c_i - sum_{k<i} ((L_ik * z_k) >>> Q))
   diagonal
     w_i = sat32((z_i * rec_i) >>> (45 - sh_i))           Q.16
   back substitution, for i = 3 down to 0
     x_i = sat32(w_i - sum_{k>i} ((L_ki * x_k) >>> Q))

   increments, with K = (26, 26, 22, 22)
     s_i = K_i - 16 + g - h_i
     delta_i = sat32(x_i << s_i) if s_i >= 0, else x_i >>> (-s_i)

The sums inside one e, z or x are formed exactly before the subtraction
and the saturation. The test ``D_j <= (A_jj >>> 12)`` compares each pivot
with its own diagonal term. It says nothing at column 0, where the pivot is
the diagonal itself, so the scaled diagonals are also held against each
other: after scaling, the diagonals of a well-posed window lie within a few
powers of two of one another. A window whose points all lie on one
straight line (whose rotation diagonal holds only rounding noise, and
whose two translation columns are proportional), or that has no inliers,
is therefore singular. The decomposition stops at the first failed test.

The pose is then updated: ``a += delta_0``, ``b += delta_1``,
``t'x += delta_2``, ``t'y += delta_3``, each sat32. The window has
converged when ``|delta_0|`` and ``|delta_1|`` are below ``CONV_AB << 8``
and ``|delta_2|`` and ``|delta_3|`` are below ``CONV_T << 8``.

4.8 Rotation angle
------------------

``phi`` is found by CORDIC vectoring on the committed pose, exactly:

.. code-block:: text

   x = a >>> 2, y = b >>> 2, ang = 0                 ang is 16 bits, mod 2^16
   if x < 0: x = -x, y = -y, ang = 32768
   for i = 0 to 11:
     if y >= 0: x, y, ang = x + (y >>> i), y - (x >>> i), ang + T_i
     else:      x, y, ang = x - (y >>> i), y + (x >>> i), ang - T_i
   phi = ((ang + 32) mod 65536) >> 6

with ``T_i = floor(65536 * atan(2^-i) / (2*pi) + 0.5)``. The values stay
within 33 bits.

4.9 Reference-point conversion
------------------------------

At the start of a window, and back at its end:

.. code-block:: text

   mx = (a*pcx - b*pcy) >>> 18       my = (b*pcx + a*pcy) >>> 18      Q.16
   start: t'x = sat32(tx + mx)       t'y = sat32(ty + my)
   end:   tx  = sat32(t'x - mx)      ty  = sat32(t'y - my)

The end conversion uses the final a and b.

4.10 Configuration
------------------

Ring writes reach the core's configuration copy through a handshake
(section 7.4) within 2 us. A window latches that copy when it starts
iterating, so a change never applies in the middle of a window.

4.11 Result
-----------

The result of a window holds the final pose (a, b, tx, ty), the inlier
count N and residual sum ``min(16383, E >> 6)`` of the last pass, the
number of passes run, and the flags singular, converged and overflow. Its
place on ``pose_data`` is given in the interface specification.

5 Pipeline and memories
=======================

5.1 Lane pipeline
-----------------

The lane pipeline never stalls once a pass starts. Cycle 0 is the clock
edge that registers the point-buffer read address into the SRAM. The
table gives the stage in which each step is registered.

========  ==========================================================
Cycle     Stage
========  ==========================================================
0         point-buffer address registered into the SRAM
1         point word captured in flops at the macro pins
2         relative coordinates p', magnitude test
3 to 4    transform products (two stages)
5         transform sums, grid quantization, in-grid test, dx and dy
6         bank address and enable registered beside the bank pins
7         bank read (the macro samples the address)
8         cell captured in flops at the macro pins
9         bank select and half-word select
10        sine and cosine lookup
11 to 12  residual products and sum, Jacobian products and sums
13        direction, trim and candidate tests, histogram bin
14 to 15  14 outer-product and right-hand-side terms (two stages)
16        48-bit accumulator update
========  ==========================================================

The point latency is therefore 16 cycles at ``LANES`` = 2, and 17 at
``LANES`` = 1, where the depth select of the four point-buffer macros adds
a stage after the capture. The requirement is at most 18.

5.2 Grid banks
--------------

Each lane's grid is four 256x64 banks. Grid row k (0 to 1,023) holds cells
2k (bits 31:0) and 2k+1 (bits 63:32). Row k is in bank ``k >> 8`` at bank
address ``k mod 256``. A lookup of cell c therefore reads bank
``c[10:9]``, address ``c[8:1]``, and takes half ``c[0]``. Every read is
registered at the macro pins, and the bank select follows that register.

5.3 Point buffer
----------------

At ``LANES`` = 2 each lane's point buffer is two 512x32 macros side by
side: the low macro holds bits 31:0 (x and y) and the high macro bits
63:32 (angle and magnitude) of each point. At ``LANES`` = 1 there are two
such pairs, and lane address bit 9 selects the pair after the registered
read.

5.4 Memory collisions
---------------------

Each macro is single-port. The loaders write only while no window
iterates, and a pass reads only while no load is in progress, so reads
and writes never meet on one macro:

* A model load in progress finishes before a complete window starts
  iterating, and a complete window with model valid at 0 waits for a load
  that sets it. A new model load is not accepted while a window iterates,
  or is complete with model valid set (interface specification, section
  3). Each window therefore sees exactly one complete model.
* Points are not accepted while a window iterates. The beat that arrives
  in the cycle after ``tlast`` waits in the loader's skid entry until the
  window's result has been handed to the pose port.

All macros run on the ungated ``clk``, with the memory enable as their
gate. Bit masks are tied to write every bit, ``A_DLY`` is tied to 1 and
the BIST inputs are tied inactive.

5.5 Solve schedule
------------------

The pose latency runs from the edge that registers the last point's read
address to the edge that writes the new derived terms into the lanes. The
budget is 180 cycles.

==============================================  ========
Step                                            Cycles
==============================================  ========
pipeline drain to the last accumulator update   16
control, from the last update to the solve      2
lane-sum combine, scaling and first pivot       3
LDL decomposition and both substitutions        119
pose update                                     6
rotation angle and derived terms                14
margin                                          20
total                                           180
==============================================  ========

The solve itself takes 142 cycles whatever the data, and a singular solve
ends earlier. Starting a window takes 14 cycles and ending one 12.

The histogram search runs beside the solve and ends within any solve
that is not singular. A pass over a full window therefore takes at most
512 + 180 = 692 cycles at ``LANES`` = 2. A singular solve ends the window
once the threshold search has ended too, up to 61 cycles later, which
sets the spacing of back-to-back one-point windows (section 7.3).

The iteration figure is the number of cycles from the edge that
registers a pass's first read address to the edge that commits that
pass's pose, plus one. The commit edge is the edge that writes the new
derived terms into the lanes. A singular solve writes none. For a
singular pass both the pose latency and the iteration figure run to the
edge at which the solver reports it, so a one-point window reads
``POSE_LATENCY`` 21 and ``PASS_CYCLES`` 22 at ``LANES`` = 2.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The two clocks are asynchronous to each other.

============  ================  ========  =========================================
Clock         func              shift     Drives
============  ================  ========  =========================================
``clk``       7.81 or 7.14 ns   50 ns     loaders, lanes, histogram, solver, SRAMs
``ring_clk``  50 ns             50 ns     ring node and ring registers
============  ================  ========  =========================================

The ``clk`` period in ``func`` is that of the speed grade, 7.81 ns at
128 MHz and 7.14 ns at 140 MHz (section 10).

Integrated clock gates with a test enable gate each lane's datapath and
the solver, and 120 more gate register groups (section 6.4). Their test
enable is ``scan_en``.

6.2 Resets
----------

Each reset pin is active low and may fall at any time. It enters a
two-stage synchronizer clocked by its own domain, so the domain sees the
reset on a clock edge. The handshake flops at the ports and crossings
(``pts_tready``, ``mdl_tready``, ``pose_valid``, ``ring_out_valid`` and
the crossing requests and acknowledges) are cleared synchronously by the
synchronizer output. A third stage then clears the rest of the domain
asynchronously, one edge later, so a handshake output is already low when
the logic behind it is cleared. Release is synchronous.

A port therefore never accepts a transfer while the logic behind it is in
reset, and ``pose_data`` never changes while ``pose_valid`` is high. The
minimum length of each reset is 200 ns (four ``ring_clk`` cycles), which
covers both synchronizers and the clock-edge clear.

A core reset alone (``rst_n``):

* discards the window being loaded or iterated and any result held on the
  pose port,
* clears model valid and configuration valid, so no points are accepted
  until a new model has been loaded and the next configuration transfer
  has arrived,
* leaves the grid and point-buffer contents in the macros undefined for
  use,
* leaves the ring node and ring registers running; the status registers
  keep the last transferred values until the core sends again.

A ring reset alone (``ring_rst_n``):

* returns every ring register to its reset value and drops any ring word
  in flight through the node,
* leaves the core running. The core's configuration copy takes the reset
  values from the next transfer, and a window that has started keeps the
  configuration it latched.

6.3 Modes
---------

In ``func`` both ``test_mode`` and ``scan_en`` are 0. In ``shift`` both
are 1: the reset synchronizer outputs are bypassed to the reset pins, the
clock gates are open, and the 16 scan chains shift from ``scan_in`` to
``scan_out`` at 20 MHz. ``scan_out`` is held at 0 while ``scan_en`` is 0.

6.4 Register clock gating
-------------------------

Beside the coarse gates of the lanes and the solver, every group of at
least 8 flops that loads under one condition has a clock gate of its own
(``icp_clock_gate``), unless that condition is true in 90% or more of the
cycles in which the group's parent clock runs. The gate's enable is the
group's load condition and its test enable is ``scan_en``. The group has no
hold multiplexer, so the gate carries the function: a gate held open
changes what the register holds. A group keeps the clock it had before, so
a group inside a lane or the solver has its gate behind that unit's coarse
gate, and a group on ``clk`` has its gate on ``clk``. No coarse enable is
part of a group's enable. The SRAMs and the ``ring_clk`` domain are not
gated.

A group's duty is the share of its parent clock's running cycles in which
its enable is high, on the sign-off workload (the testbench's sustained
run, counted by ``make gating-duty``). The power of a group is that of its
flops in sign-off's instance power table of release 1.2 (run full7), and
its expected saving is that power times the share of cycles in which the
gate is closed. On the gated RTL the same count of each gate's enable
gives the same duty for every group. The table below lists the gates by
kind, with expected and measured savings in mW. The parent ``solver`` is
the solver's datapath clock.

=====================================  =====  ======  ============================================  =====  =========  ======  ========
Group (unit)                           Gates  Parent  Enable                                        Flops  Duty (%)   Saving  Measured
=====================================  =====  ======  ============================================  =====  =========  ======  ========
point beat (loader)                    1      clk     ``pts_tvalid & pts_tready``                   65     18.3       0.27    0.23
point window and box (loader)          2      clk     ``window_free | store``, ``keep_point``       77     18.3       0.29    0.28
point word (loader)                    1      clk     ``keep_point``, valid-qualified               73     18.3       0.31    0.26
model beat, count, row (model loader)  3      clk     beat taken, row in range, ``beat_valid``      150    4.6        0.79    0.78
window configuration (control)         1      clk     ``start``                                     269    0.0        1.32    1.32
latency records, results (control)     4      clk     window start or a new worst, result load      82     0.0        0.44    0.40
pose data (pose output)                1      clk     ``load``                                      160    0.0        0.73    0.72
histogram bins                         64     clk     ``clear | hit_0[k] | hit_1[k]``               704    0.1-41.6   3.76    3.74
kept sum, search, target (histogram)   3      clk     clear or a candidate, search                  48     0.1-50.3   0.19    0.17
trim threshold (histogram)             1      clk     search step, valid-qualified                  18     0.3        0.10    0.09
solver step                            1      clk     ``accept | busy``, valid-qualified            8      14.6       0.03    0.03
configuration sink data (crossing)     1      clk     ``sink_capture``                              253    2.6        1.29    1.29
status hold register (crossing)        1      clk     ``launch``                                    212    2.6        0.98    0.98
solver elements and derived terms      25     solver  element write, ``finish & ~end_run``          874    0.7-2.7    0.56    0.51
multiplier, scale, CORDIC (solver)     4      solver  ``start``, ``start | running``                266    3.4-25.3   0.17    0.14
reciprocal (solver)                    7      solver  ``start | running``, digit, valid-qualified   229    2.7-45.9   0.14    0.12
=====================================  =====  ======  ============================================  =====  =========  ======  ========

The 120 gates hold 3,488 flops whose clock pins took 11.82 mW on release
1.2, and the expected saving at the flops is 11.36 mW. The measured saving
is the same groups' power in sign-off's instance table of release 1.3's
whole run full9, taken from release 1.2's: 11.05 mW, the groups taking
0.77 mW there. The 123 gate cells took 0.20 mW. A trial layout of
the gated RTL (trial t33, with release 1.2's placement and a tree that aims
at 0.14 ns without the sizing step) took 77.40 mW on the workload in
sign-off's power check: the sequential cells 36.43 mW against 47.31 mW on
release 1.2 (10.88 mW less), and the clock network with the gates
11.72 mW against 13.49 mW, of which the 123 gate cells took 0.20 mW.

These groups stay on their parent clock:

* the lanes' pipeline stages (transform, delay lines, residual, point
  capture) at 97.0% of the lane's open cycles, and the lanes' sums (totals,
  half products, products and counts) at 90.7 to 90.9%. Together their
  flops took about 22 mW on release 1.2, which only a coarser gate can
  reduce,
* the control's elapsed counter (95.3%), and the registers that load in
  every cycle,
* groups under 8 flops (20 groups, 0.26 mW in all),
* the ring node and the ``ring_clk`` halves of the crossings,
* the valid-qualified stages that the table does not list (the solver
  multiplier's partial, upper and product stages, the scale stage and
  estimate, and each lane's four 8-bit grid addresses). Each would save
  under 0.1 mW, and the grid addresses feed the SRAM address pins.
* each lane's grid load and store registers (276 flops, 4.6%) and its four
  bank capture registers (432 flops, 21 to 29%), which are valid-qualified
  and would save 2.40 mW. They stand in rows along the banks' pin edges,
  660 um long, and a gate's subtree there came 0.23 to 0.43 ns after the
  mean of ``clk`` at the slow corner (trial t32), which broke the hold of
  the scan path into them by up to 1.17 ns and moved the SRAM clock
  advance, which counts from the capture flops.

Threshold. At the typical corner and about 0.1 ns of clock slew, a scan
flop (``sg13g2_sdfrbpq_1``) draws 21.4 fJ at its clock pin in a cycle in
which it holds its value, and its pin's 2.94 fF take 4.2 fJ more at
1.2 V, 25.6 fJ in all. The gate cell (``sg13g2_slgcp_1``) draws 14.6 fJ at
its clock pin and 7.2 fJ for the pin's 4.98 fF in every cycle, and 15.2 fJ
more in a cycle in which its output rises and falls. A group of N flops at
a duty d therefore saves N x 25.6 x (1 - d) - (21.8 + 15.2 x d) fJ a
cycle, which is positive from N = 2.3 at d = 0.5 and from N = 5.2 at
d = 0.75. Eight flops break even at d = 0.85. With the threshold of 8
flops and the ceiling of 90% duty, only a group of 8 to 13 flops between
85% and 90% duty could lose, and there is none.

Valid-qualified stages. A stage whose content is read only under a valid
takes that valid as its enable, and its content under a clear valid is
never used:

* the point word (address and data) is read by the lanes only under
  ``point_write``, which is set at the same edge as ``keep_point``,
* the trim threshold follows every search step, and the lanes read it only
  in a pass, which never overlaps a search,
* the solver step counts once more in the cycle of a stop, and every use
  of it is qualified by ``busy``,
* the reciprocal's divisor, remainder, triple and quotients keep loading in
  the cycle of a flush, which ends the solve. The next start loads them
  again, and 16 new digits replace a quotient before it is read.

Enable timing. Every enable is a flop output or a few gates after one. Two
enables were made earlier than the load conditions they replace, because
those passed through late logic. The trim threshold no longer waits for
the end of the search (a 64-way multiplexer, an adder and a compare), and
the solver step and the reciprocal no longer wait for the pivot test. The
beat registers of both loaders take the port's ``tvalid`` with the
registered ``tready``. The ``tvalid`` comes from a register of the
abutting unit and arrives by its input budget, several nanoseconds before
the gate's edge.

In ``shift`` every gate is open through ``scan_en``, and the chains are as
before. In capture a gated group loads only under its enable.

7 Crossings
===========

7.1 Handshakes
--------------

The core and ring domains exchange data only through two four-phase
handshakes, each with a request, an acknowledge and held data. Each
request and acknowledge passes a two-flop synchronizer.

====================  ============  ============  ===========================
Transfer              Source        Sink          Contents
====================  ============  ============  ===========================
configuration         ring_clk      clk           every writable register
status                clk           ring_clk      status and result registers
====================  ============  ============  ===========================

Both run continuously. The source captures its current data into its hold
register and raises the request only while its synchronized acknowledge
is low. The sink captures the data when it sees the request high and then
raises the acknowledge, and drops it when it sees the request low. The
hold register keeps its data until the source has seen the acknowledge
fall.

7.2 Recovery from a reset of one side
-------------------------------------

After its own reset, the source waits three of its cycles, long enough to
refill its acknowledge synchronizer, before it trusts the acknowledge. A
source reset in the middle of a transfer therefore waits until the sink
has seen the request fall and dropped its acknowledge, and the next
transfer is never mistaken for the old one. A sink reset in the middle of
a transfer captures the same held data again, which is harmless to the
registers because every transfer carries the complete state. That data
can be older than changes that the source made during the reset, and the
next transfer brings them. The effect on the sticky result flags is
given in the interface specification, section 5.4.

7.3 Result rate against the status transfer
-------------------------------------------

On layout revisions 1.5.1, 1.6.1, 1.7.1 and 1.7.2, which carry ECO 1,
the ring node takes a change of bit 0 of its ``WINDOWS`` copy as a new
result (interface specification, section 5.4). This is sound only if the
status crossing launches at least once between two results, so that each
result reaches the ring node in a transfer of its own. ``WINDOWS``, the
result registers, the cycle counts and the flags of ``STATUS`` change at
the ``clk`` edge that samples ``result_load``, and both figures below
count from that edge.

The shortest spacing of two results comes from back-to-back windows of one
point, with a point offered in every cycle and ``pose_ready`` held high. A
window of one point runs one pass and is always singular, because one
point gives a normal matrix of rank one at most, so its solve stops at the
first pivot test. The following table gives the terms at ``LANES`` = 2,
counted between the ``clk`` edges that sample the named pulses.

=====================  =======================================================  ==========
Term                   RTL events                                               Cycles
=====================  =======================================================  ==========
Next window stored     ``window_free`` clears ``window_closed``, the point      3
                       waiting in the beat register is stored, and ``start``
                       raises ``window_begin``
Window start           solver begin run to ``solver_done``, then                16
                       ``pass_start``
Pass over one point    ``pass_start`` to ``pass_done`` of lane 0, then          18
                       ``solve_start``
Singular solve         ``solve_start`` to ``solver_done`` (abort at the first   5
                       pivot), search ended, then ``window_end``
Window end             solver end run to ``solver_done``, state                 15
                       ``STATE_HAND``, then ``result_load``
Shortest spacing       ``result_load`` to ``result_load``                       57
=====================  =======================================================  ==========

A point taken from the port instead of the beat register adds one cycle,
and one lane adds one cycle to the pass. The singular solve ends the
window only once the threshold search has ended too (section 5.5). The
search has ended within the 5 cycles of the table when it stops at bin 2
or less, and a stop at bin k above 2 adds k - 2 cycles, up to 61.
Back-to-back one-point windows are therefore 57 to 119 cycles apart at
two lanes and 58 to 120 at one. Windows that are not singular run a whole
solve and are further apart, so the shortest spacing is 57 cycles.

The status crossing repeats its four-phase cycle without a pause (section
7.1). Three ``clk`` periods fit in one ``ring_clk`` period, so each launch
falls two to three ``clk`` cycles after a ``ring_clk`` edge, the captures
are six ``ring_clk`` cycles (300 ns) apart, and launches at most six
``ring_clk`` cycles and one ``clk`` cycle (6 Tr + Tc). A result that
changes the status on a launch edge waits for the next launch, and is
captured latest. The following table gives the terms with the ``clk``
period Tc of each grade and ``ring_clk`` at 50 ns (Tr).

=====================================  ======================================  ===========  ========  ========
Term                                   RTL events                              Longest      128 MHz   140 MHz
=====================================  ======================================  ===========  ========  ========
Launch to the first ``ring_clk`` edge  ``launch``, first stage of              Tr - 2 Tc    34.4 ns   35.7 ns
that samples the request               ``u_request_sync``
Old status captured, acknowledge       ``request_seen``, ``sink_capture``      2 Tr         100 ns    100 ns
raised
Request dropped and seen low,          ``u_acknowledge_sync``, ``request``,    3 Tr         150 ns    150 ns
acknowledge dropped                    ``u_request_sync``
Next launch takes the new status,      ``u_acknowledge_sync``, ``launch``,     1 Tr         50 ns     50 ns
its request sampled                    ``hold``
New status captured                    ``request_seen``, ``sink_capture``      2 Tr         100 ns    100 ns
Longest latency                        status change to ``sink_capture``       9 Tr - 2 Tc  434.4 ns  435.7 ns
=====================================  ======================================  ===========  ========  ========

The following table sets the shortest result spacing (57 Tc) against the
longest launch interval (6 Tr + Tc) and the longest latency at each grade.

=====  ================  ================  ================  ========================
Grade  Result spacing    Launch interval   Longest latency   Spacing less interval
=====  ================  ================  ================  ========================
128    445.2 ns          307.8 ns          434.4 ns          137.4 ns
140    407.0 ns          307.1 ns          435.7 ns          99.8 ns
=====  ================  ================  ================  ========================

At 128 MHz the spacing also exceeds the longest latency, by 10.8 ns, so
every result is captured before the next one is loaded. At 140 MHz it
falls 28.7 ns short of it, and a result can be loaded before the previous
one has been captured. Each result still reaches the ring node in a
launch of its own, which is all that the flags need. The margin on the
launch interval holds for a ``ring_clk`` period up to 56 Tc / 6, which is
72.9 ns at 128 MHz and 66.6 ns at 140 MHz. The
testbench's ``back_to_back`` run reaches the 57-cycle spacing, and the
testbench of ECO 1 asserts at every capture that the ``WINDOWS``
copy has advanced by at most one, except to 0 after a core reset.

8 Physical plan
===============

8.1 Outline and utilization
---------------------------

The outline is a 3:2 rectangle, wider than tall. Its starting utilization
is 66% by this specification's definition: the standard-cell area of the
scan netlist over the core area less the macros' area. Sign-off and the
placement tools count the macros in, which reads about 75%. Both figures
are reported by the flow. The trial outline is computed from the trial
netlist, and the outline is fixed at RTL freeze.

The RTL is frozen. The outline computed from the frozen netlist at 66% and
3:2 is a core of 2376.00 x 1591.38 um (65.99%). The frozen die area is
3,865,997 um2, a limit of this specification. From the freeze on, an RTL
change needs a reason from a report, a review or a failing test, and moves
only the utilization.

One change has been made since the freeze (commit 36b417a): the register
clock gates of section 6.4. Its reason is sign-off's power split on
release 1.2 (run full7), in which the flops' own power at their clock pins
was about 41.5 of 89.53 mW and the block had three clock gates. Synthesis
of the gated RTL gives 113,127 cells, which take 64.50% of the frozen core
less the macros by this specification's definition.

The die, which is the outline the chip sees, is 3:2 to the placement grid.
Its margins are derived from the core as follows. The vertical margin is
one row (3.78 um), the least that keeps the die on the row grid. The die
height is then 1598.94 um, and 1.5 times that is 2398.41 um. The nearest
width with equal side margins in whole sites (0.48 um) is 2398.08 um, so
each side margin is 11.04 um. The die as built is 2398.08 x 1598.94 um
(aspect 1.4998), 3,834,385 um2.

8.2 Floorplan
-------------

Data flows from west to east. Lane 0 lies in the southern half and lane 1
in the northern half, mirrored about the horizontal centre line. Each
lane's four banks form a 2x2 block at its outer edge and east end, the two
rows mirrored so that their pins face one shared channel of about 60 um,
with a gap of about 120 um between the two banks of a row and about 60 um
between the block and the east edge. The two point-buffer macros of a lane
are mirrored about a channel of about 60 um at the west edge, just above
the level of the lane's inner bank row (below it in lane 1), so that the
wiring between the bank channel and the lane logic crosses the line of the
inner bank row along the whole width west of the bank block as well as
through the gap.

The logic is held in placement regions that follow the data flow. Each
lane has its own half. The histogram, iteration control, solver, ring node
and both crossings stand on the spine, a band along the centre line
between the lanes, and the pose output at the spine's east end beside its
pins. The point loader and model loader stand in the north-west corner,
where their pins are. The ring node stands on the spine rather than at its
pins, because its configuration registers fan out to several hundred wires
and its ring port has 34; in the north-west corner it sent those wires
down the 209 um strip between the point buffers and the bank block, the
only way south from that corner below Metal5, and global routing
overflowed there. The regions are found by query from the placed macros in
the floorplan stage and derived as follows. The utilization of 72% is what
the placed block reaches outside the channels with its repair and tie
cells, which the starting utilization of 66% of section 8.1 becomes.

===============  ===============================  ============  ==============================
Region           Units                            Cell area     Size
===============  ===============================  ============  ==============================
spine            histogram, iteration control,    500,000 um2   404.46 um high, from the bank
                 solver, ring node, crossings                   block's west edge less its halo
                                                                (x = 617.28 um) to the east
                                                                edge less the pose output
pose             pose output                      13,500 um2    49.92 x 404.46 um at the
                                                                spine's east end
edge             point loader, model loader       39,800 um2    606.24 x 94.50 um, the
                                                                north-west corner
lane 0, lane 1   each lane                        about         the rest of the lane's half,
                                                  676,000 um2   channel regions excepted
===============  ===============================  ============  ==============================

The spine's height holds its units at 72% over its width less the pose
output (1,719.84 um), in whole rows. Its middle lies 18.90 um south of the
centre line, so that lane 1, which gives up the north-west corner to the
loaders, has as much room as lane 0 (each lane's region is then about 74%
full at global placement). The channel regions, which hold the registers
at the macros' pins in the channels between facing macros, lie inside the
lane regions and keep their own cells.

The placer closes a region that holds cells to every other cell, so the
regions bind global placement only. Cells of no unit with a region (the
top level, the reset synchronizers and the tie cells) join the region of
most of their neighbours for it, and the regions are taken out once the
cells are placed: the clock tree, the repairs and the legalizer then place
their new cells by their neighbours, and the cells move only locally. The
model-load registers of lane 0, which carry the model from the north-west
corner to the lane's banks, stand in lane 0's region at its edge nearest
the model loader.

A lane keeps at least 98% of its cell area in its own half, and the
solver, histogram and iteration control each keep at least 90% on the
spine, on the placed and on the final layout (``tests/check_regions.tcl``,
in CI and in the project's checks). A cell counts in the unit whose
registers, macros or ports it drives, as in section 2. The table gives the
share of each unit's cell area in its own place on the final layout of
release 1.2 (sign-off run full7, ``make unit-report``) and on that of
release 1.1, placed without regions.

===================  ==============  ===========  ===========
Unit                 Own place       Release 1.2  Release 1.1
===================  ==============  ===========  ===========
lane 0               southern half   99.7%        62.8%
lane 1               northern half   100.0%       58.7%
solver               spine           98.6%        76.6%
histogram            spine           100.0%       0.3%
iteration control    spine           99.3%        13.0%
ring node            spine           99.6%        0.6%
crossings            spine           99.9%        12.0%
pose output          spine           99.9%        35.1%
point loader         edge            79.9%        0.0%
model loader         edge            99.5%        44.9%
===================  ==============  ===========  ===========

Part of the point loader stands beside the point buffers' channels, which
it writes, below the corner.

The gap between the two lanes' point-buffer stacks at the west edge
(416.64 x 95.94 um) is a placement blockage. It opens only east, and no
layer below Metal5 crosses a stack, so a cell placed there reaches its
channel and the logic beyond the far macro only round the stack's east
end. On release 1.3 (run full9) global routing detoured 234 nets beside
lane 0's stack, 154 of them with a pin in the gap, and the routing stage
ended at -2.438 ns on a transform path through it.

The reset nets are built as trees by location before the design repair.
Each net's loads are split across the longer side, in whole groups of up
to eight (the libraries' fanout limit), a buffer stands at each group's
centre, and the buffers are grouped the same way level by level, with a
buf_4 at the registers, a buf_8 above and buf_16 higher up. The design
repair alone built strings of up to 40 buffers on the reset net of
``clk``, and with the gap blocked its recovery check ended at -0.98 ns
after routing (trial t45).

Lane sums
~~~~~~~~~

Each lane's sums (``u_sums``, the 14 accumulators of section 5.1 with
their product stages) are 25,800 cells and 346,300 um2, more than half of
the lane. They take 102 nets from the residual, whose Jacobian and
residual terms each feed four or five accumulators, and the solver reads
their 672 total bits at its scale stage. Their wire falls into three
classes: into the sums, inside them, and out of them, each with the scan
links of its cells. The table gives each class on the final layout of
release 1.3 (run full9), routed, with buffers and inverters followed
through so that a net and its repeaters count once, and the toggle rate
of its drivers on the sign-off workload (``make sums-wire``). The reset and
``scan_en``, which reach far more cells outside the sums than inside, are
left out.

========  ======  ==========  =============  ===============  =============
Lane      Class   Nets        Routed wire    Routed over      Toggle rate,
                                             estimate         mean
========  ======  ==========  =============  ===============  =============
lane 0    into    204         253.9 mm       1.048            14.5 MHz
lane 0    inside  21,124      522.1 mm       1.033            17.9 MHz
lane 0    out     787         230.5 mm       1.026            10.5 MHz
lane 1    into    204         226.4 mm       1.044            14.7 MHz
lane 1    inside  21,092      503.0 mm       1.033            17.9 MHz
lane 1    out     795         190.0 mm       1.022            10.7 MHz
========  ======  ==========  =============  ===============  =============

Of the nets into the sums, 102 come from the residual (203.2 and
198.0 mm), and of the nets out, 672 go to the solver (205.8 and
163.9 mm) and 38 to iteration control.

The estimate is the Steiner length of the placed database, and the ratio
is used to judge a placement before it is routed. The sums' own cells take
14.6 mW in each lane, of which 5.4 mW is switching.

The place that the data flow gives the sums lies between the residual and
the solver. The residual stands in the west strip beside the point
buffers (x = 488 to 740 um in lane 0), and the solver reads the sums at
the spine's edge (x = 1,676 um). Between them lies the band from the bank
block's west edge to the east edge of the core, between the lane's inner
bank row and the spine. The budget below sets the sums against that band.

==========================================  ===============  ===============
Item                                        Lane 0           Lane 1
==========================================  ===============  ===============
sums, cell area                             346,300 um2      346,200 um2
sums at the regions' 72%                    481,000 um2      481,000 um2
band between bank row and spine (gross)     1,770 x 271 um   1,770 x 306 um
band area                                   478,800 um2      541,900 um2
sums' 90% box on release 1.3                x 842 to 2,343,  x 1,020 to
                                            y 217 to 554     2,334, y 1,007
                                                             to 1,329
rest of the lane in the west strip          264,000 um2 in   262,000 um2 in
                                            323,000 um2      266,000 um2
==========================================  ===============  ===============

The sums already fill the band at the regions' density, so the group
stands in its place. A more compact group, nearer a square about the
solver's reading point, would need about 700 x 690 um and take the
spine's southern half or cross the bank row, and the spine's units and
the macros are fixed. A denser group in the band's west part (89%, x = 617
to 2,050 um) would move the far end of the nets into the sums 290 um
west (about 30 mm over the residual's 102 nets) and shorten the nets
inside them by the square root of the density ratio (about 50 mm), 8% of
the three classes a lane by this estimate, at a density that no other
part of the lane band reaches. Moving the residual
into the middle of the band would halve the nets into the sums, but its
108,000 um2 would push the same area of sums into the west strip, which
the transform, the residual and the delay lines already fill to 82%. No
such place exists inside the fixed regions, and no layout attempt is made
on the sums. The solver's reads take 205.8 and 163.9 mm, against 66.7
and 93.2 mm on release 1.1, which placed 37 to 41% of each lane outside
its half.

The target for each lane's sums is the present wire of the three classes
together, with an allowance of 3% for the spread between placements: at most
1,037 mm in lane 0 and 947 mm in lane 1 routed (1,006.5 and 919.4 mm on
full9), which is 980 and 906 mm of Steiner estimate on the placed
database (951.2 and 879.5 mm on full9). The layout of release 1.4 (run
full10) reads 949.4 and 913.6 mm routed.

Pins are placed by edge: ``pts_*`` west, ``pose_*`` east, ``mdl_*``,
``ring_*``, ``ring_clk`` and ``ring_rst_n`` north, and ``clk``,
``rst_n``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` south.
Signals route on Metal1 to Metal5.

8.3 Power
---------

Standard-cell rails are Metal1. The core grid is TopMetal1 straps,
upright, over the whole core. Metal5 straps run across each macro row and
join the macros' Metal4 supply stripes. No TopMetal2 shape is drawn in the
block. Static IR drop is at most 3% on each of VDD and VSS, judged with
the block fed only where the chip's TopMetal2 straps will cross its
TopMetal1 pins.

8.4 Scan
--------

Every flop is a scan flop. Sixteen chains are balanced by location. The
``ring_clk`` flops form their own chain, no chain mixes clocks, and no
chain ends on a synchronizer's first stage.

Each chain snakes across bins of 40 um height. Within a bin, the flops
behind one clock gate stay together, in the order of their mean position,
because neighbours behind different gates see the gates' skew in
``shift``. On trial t49, which ordered each bin by position alone, 499 of
the 522 hold buffers on scan inputs stood between such neighbours; with the
gate order the block took 396 hold buffers in all (trial t50).

8.5 Timing closure
------------------

Sign-off times the slow corner on maximum RC and the fast corner on minimum
RC, which are the nominal extraction with every capacitance scaled by 1.12
and 0.88. After routing, the flow extracts with rules files scaled the same
way, one for each corner. Setup, slew and load are repaired on the slow
corner's RC and hold on the fast corner's, and each corner is reported on
its own parasitics.

The closing repair aims past zero by what remains between the flow and
sign-off on the same ends. That gap was measured on the 200 worst setup
ends at slow, the 200 worst hold ends at fast and the 20 heaviest nets of
two routed layouts, as the flow's figure less sign-off's (a positive slack
gap means the flow reads the end better than sign-off does).

==========  =======================  =========  ========  =========
Layout      Check                    Median     90%       Worst
==========  =======================  =========  ========  =========
full3       setup, slow (ns)         -0.004     0.005     0.007
full3       hold, fast (ns)          0.001      0.017     0.033
full3       load, slow (fF)          -0.87      1.34      2.36
n1          setup, slow (ns)         0.002      0.008     0.013
n1          hold, fast (ns)          0.001      0.003     0.007
n1          load, slow (fF)          -1.25      3.62      4.96
==========  =======================  =========  ========  =========

The margins are set from the worst of these. The setup margin is 0.12 ns:
the project's setup goal of 0.10 ns and the worst setup gap of 0.013 ns,
rounded up for ends outside the 200 measured. Up to release 1.2 it was
0.05 ns, and on the gated design the reset tree's recovery check then
ended at +0.063 ns (trial t38). The limit margin is 5%, three times the worst load gap
(4.96 fF on 300 fF, 1.7%). The hold margin stays at 0.1 ns, three times
the worst hold gap of 0.033 ns. Before the RC corners were used, the same
comparison on full3 read setup up to 0.256 ns better in the flow, and
the flow then needed a setup margin of 0.45 ns, 6% of the period. From
release 1.7 the closing repair aims 0.2 ns past zero and the repairs
before routing 0.3 ns, for the reasons of section 10.4.

The repairs keep slew under the limits, and the project holds every pin
to 80% of its limit at every corner. A routed wire can come out several
times its placement estimate where it goes round a bank (2,511 um for a
pin 345 um away on trial t33), so after the closing repair each pin above
78% of its limit at the slow or fast corner gets its driver one size
larger; a driver that feeds a macro pin alone, or a tie cell, is moved
beside the pin, and a driver that comes in one size only gets a buf_4
beside it. The changes are routed, for up to three rounds. The 2 points
below the project's 80% are kept for the metal fill.

The port registers' clocks must arrive within 3% of the period or 0.5 ns
of their mean, whichever is larger, which is 0.5 ns for ``clk`` in
``func``. The tree is built with a skew aim of 0.15 ns and balanced again
after the channel leaf buffers are moved, and once more after routing.
After that balance, a port register of ``clk`` that comes more than
0.06 ns after the mean over every register of ``clk`` at the slow corner
has the slowest buffer stage of its clock path made one size larger, and
one that comes more than 0.12 ns before it gets a buf_2 before its clock
pin (the reset synchronizer's first stage came 0.153 ns early on trial
t46). The changes are routed, for up to five rounds. The port budgets
count from that mean, and the project holds the port registers within
0.15 ns of it. The constraints take the register nearest the mean as the
budgets' reference when they are read, so the routing stage reads them
again on the global routes and on the routed extraction: read before any
parasitics, they chose a bank-channel register that the global routes put
0.15 ns late, and the hold repair then buffered 122 pose outputs (trial
t46). The SRAM clock pins are not on port paths, because every
macro output is captured in flops beside its pins, so the SRAM clock
advance below spends none of the window. Some capture flops are port
registers themselves.

Clock tree and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~

The trunk, from the ``clk`` pin to the tree's first branching, carries
every register's clock and took 35% of the mean insertion on release 1.3
(below). The tree builder left its root 330 um from the pin, where the
chip's driver sees the wire, and gave one trunk stage a buf_4. Every trunk
buffer is therefore made a buf_16, the root stands beside the pin, and the
other trunk buffers are spread evenly towards the last. On full9's
placement this alone took the check's mean insertion from 2.232 to
2.049 ns and the inputs' hold at the pins from 1.616 to 1.529 ns (trial
t44). The trunk is common to every sink, so the balance, the port window
and the SRAM advance are not changed by it. The builder can also put more
buffers on the trunk than its length needs (four, 490 um apart, on trial
t50), so buffers between the root and the last are taken out until they
stand up to 750 um apart, and the trunk is kept dont_touch, because the
balance had sized one stage back to a buf_4 (0.25 ns later at every
register on trial t48). On the layout of release 1.4 (run full10) the
check reads a mean insertion of 2.091 ns and 1.501 ns of hold at the
inputs, sign-off 2.046 ns, and the trunk of three buf_16 takes 0.541 ns
of the mean.

The balances after the tree and after routing hold the clock pins to the
leaves' aim of 0.14 ns at the slow corner. With the tree builder's own
limit of 0.20 ns they left a buf_2 leaf on eight registers at 115 ps at
the typical corner (trial t48). A leaf that feeds a bank channel's buffer
across the bank row stays the buf_8 that the split makes it, and is kept
dont_touch: sized back to a buf_4 by the balance, it gave 119 ps on its
clock pins (trial t46).

The tree's leaves aim at 0.14 ns of slew at the slow corner, which gives
93 to 98 ps at the register clock pins at the typical corner (trials t33
and t38; release 1.1 had 91 ps). From release 1.7 the tree aims at
0.15 ns with its clock pins held to 0.18 ns (section 10.4). The libraries' own aim of 84 ps gave
93 ps there but a mean insertion of 2.57 ns at the slow corner against
2.24 ns, because the tree took more levels (trial t36). A leaf's registers
that stand on both sides of a channel's edge are split, the channel's
registers getting a buffer of their own and the leaf becoming a buf_8,
because the placement estimate does not see the wire round the macros
between them.

Each register clock gate is placed at the middle of the cells that its
clock reaches, after global placement. The tree builder takes the gates as
sinks whose own delay and subtree it counts, so the registers behind a
gate are balanced with the ungated registers: on trial t38 the gated groups
came within 0.09 ns of the mean at the slow corner. The balance makes the
whole tree later by about a gate and its subtree, 0.2 ns at the slow
corner, against the same tree without the group gates (trial t29). Moving
the gates up their clock paths after the tree was built, so that the rest
need not wait for them, loaded the tree's upper nets and made the ungated
registers 1.15 ns later (trial t37), and was not kept.

The sizing step after routing that release 1.2 used (``flow/clock_sizing.tcl``)
is kept with no rounds. On release 1.2 it made the tree 0.58 ns later and
its clock pins 20 ps slower, and left 135 more hold ends, and the clock
power that it saved now comes from the gates.

Insertion delay
~~~~~~~~~~~~~~~

Three figures give the mean insertion delay of ``clk`` at the slow corner,
and they differ only in how they are taken. Each is the mean over the
11,800 register clock pins of ``clk`` in ``func`` (flops only, without the
SRAM clock pins and the clock gates) of the rising edge's arrival midway
between its early and late arrival, so that the 5% derates cancel. The
hand-off views time the layout's own extraction of the final database,
which counts the metal fill, with a clock edge of zero transition at the
pin. The check of the layout targets uses the same extraction with the
constraints' ``sg13g2_buf_4`` driver on ``clk``, which gives the edge a slew
of 0.165 ns at the root buffer. Sign-off uses the same driver on its own
extraction of the final DEF, which does not count the fill: the project's
extraction without the fill comes within 4 ps of it. Every extraction
scales capacitance by 1.12. The views' early and late figures are not
means: they are the earliest early-derated and the latest late-derated
arrival over the register and SRAM clock pins. ``tests/clock/insertion.tcl``
(``make insertion``) takes every figure again on one layout and changes
one factor at a time. On run full9 it gives the steps below, and each
figure comes within 1 ps of the one reported.

=========================  ===============================================  ========  =========
Figure                     Factor changed                                   ns        Step (ps)
=========================  ===============================================  ========  =========
views, mean                zero transition, own extraction with fill        2.059
targets check              ``sg13g2_buf_4`` driver at the ``clk`` pin       2.232     +173
                           metal fill left out of the extraction            2.176     -57
sign-off                   sign-off's extraction in place of the project's  2.172     -4
views, late                latest register, midway                          2.564     +504
                           late derate on that register                     2.692     +128
views, early               earliest register, midway                        1.923     -137
                           early derate on that register                    1.827     -96
                           SRAM clock pins added                            1.490     -336
=========================  ===============================================  ========  =========

The late and early steps start from the views' mean of 2.059 ns. The views'
late figure is therefore the tree's own spread plus the late derate, not a
skew against the aim of 0.15 ns. On full9, 664 registers arrive more than
0.15 ns after the mean and 40 more than 0.30 ns. The latest are 24
ungated bank-side registers of lane 1 (``u_grid`` address, enable and data
registers in the channel of banks 1 and 3), up to 0.505 ns after the
mean. They hang below ``clkbuf_3_2__f_clk``, the tap of that bank pair's
SRAM branch, through three ``sg13g2_buf_2`` stages, the last of which
(``clkbuf_7_24__f_clk``) drives seven leaf buffers about 160 um north of it
and takes 0.56 ns with its net. A second group of 16 under
``clkbuf_8_9__f_clk`` (``sg13g2_buf_2``, 0.44 ns) reaches 0.354 ns. Of the
664, 410 stand behind two gates in the solver (the coarse gate and a group
gate, 0.19 to 0.24 ns each), whose groups come 0.14 to 0.21 ns after the
mean, 157 stand behind a lane's coarse gate under single buffer stages of
0.29 to 0.37 ns, and 97 are ungated. ``late_registers.tsv`` of the
check lists each register with its gates and its slowest stage.

The mean divides as below, with the constraints' driver on ``clk``. The
trunk is the part that every register shares: from the pin at
x = 608.64 um on the south edge to the root buffer ``clkbuf_0_clk``
(``sg13g2_buf_16``) at (729.6, 332.6) um, then ``clkbuf_1_0__f_clk``, an
``sg13g2_buf_4`` that alone takes 0.24 ns, and ``clkbuf_leaf_0_clk`` near
the core's centre. Each stage counts a cell with the net that it drives,
and the leaf net is the wire from the last buffer or gate to the register.
At zero transition the pin to the root buffer takes 0.016 ns in place of
0.119 ns and the root buffer 0.116 ns in place of 0.183 ns.

=========================  =================  =================  =================  =================
Stage, ns (share)          All (11,800)       Ungated (643)      One gate (9,788)   Two gates (1,369)
=========================  =================  =================  =================  =================
pin to root buffer         0.119 (5.3%)       0.119 (5.2%)       0.119 (5.4%)       0.119 (5.0%)
trunk, three buffers       0.668 (29.9%)      0.671 (29.2%)      0.669 (30.3%)      0.658 (27.9%)
levels below the trunk     1.017 (45.6%)      1.299 (56.6%)      1.003 (45.4%)      0.984 (41.6%)
clock gates                0.253 (11.3%)      0                  0.245 (11.1%)      0.430 (18.2%)
last buffer                0.174 (7.8%)       0.204 (8.9%)       0.173 (7.8%)       0.169 (7.1%)
leaf net                   0.001 (0.1%)       0.001              0.001 (0.1%)       0.001 (0.1%)
total                      2.232              2.294              2.210              2.361
=========================  =================  =================  =================  =================

Each level below the trunk takes 0.17 to 0.22 ns on average. The ungated
registers pass six or seven levels, and the registers behind one gate five
or six and the gate, so the ungated arrive 0.08 ns later on average. The
registers behind two gates pass five levels and both gates.

SRAM clock advance
~~~~~~~~~~~~~~~~~~

Each SRAM's clock arrives 0.65 ns ahead of the mean clock of the flops
that capture its read data, within plus or minus 0.15 ns, at the slow
corner in ``func`` (0.5 ns up to release 1.6; the window at 7.14 ns is
derived in section 10.3). The read is the longest path of the block:
``A_CLK`` to ``A_DOUT`` takes 6.73 ns of the period at the slow corner,
and the advance gives it time that the macro's inputs have to spare.

The leaves of a balanced tree all stand within the skew aim of each other,
so no leaf gives the advance. Each pair of macros whose clock pins face
each other across a channel (two pairs in each lane's bank block, and each
lane's two point buffers) has a branch of its own instead: a string of
buffers, one for about every 350 um of way, from a tree net early enough
that its latency and the branch's delay meet the target. The tap is an
ungated tree net whose driver is a buf_4, buf_8 or buf_16 and which feeds
no other branch. A buf_4 tap can slow the port registers under it, which
the closing stage's trim brings back; without buf_4 taps, the tree that
aims at 0.14 ns (above) had too few nets at the latencies that the branches
need. A branch's buffers take one size, or the smaller of two neighbouring
sizes for the first of them and the larger for the rest, whichever comes
nearest its target. The branches are built after the tree's balance, tuned
on placement estimates in the clock-tree stage, tuned again on the slow
corner's extraction after routing and after the closing stage's balance
(each change routed before it is judged), and are kept dont_touch through
the repairs. The clock-tree stage fails when a macro lies outside its
window, and so do the clock spread reports after the tree and after
closure, and CI's clock check on the layout that CI routes.

The window of releases 1.1 to 1.6 followed from what the advance costs
and gains, measured on release 1.0 (macro clocks 0.0 to 0.58 ns after
their capture flops) and on release 1.1 (``runs/2026-12-25-advance.rst``):

- SRAM input setup at the slow corner pays the advance one for one. Its
  least slack on release 1.0 was 1.61 ns (``A_WEN``). At the top of the
  window, 0.65 ns, and with the 0.3 ns by which some 1.0 macros were late,
  at least 0.6 ns would remain, six times the setup goal. On release 1.1
  the least is 1.15 ns (``A_REN``).
- The capture flops' hold at the fast corner pays the advance as it stands
  at that corner, which is 0.19 to 0.25 ns for the 0.43 to 0.55 ns at
  the slow corner. The read paths' hold slack at the fast corner was
  1.64 ns on 1.0 and is 1.46 ns on 1.1: no bound within the window.
- SRAM input hold at the fast corner gains from the advance: on 1.1 its
  least slack is 0.10 ns (``A_DIN``) with 77 hold buffers that feed SRAM
  inputs alone, against 0.10 ns with 108 on 1.0. Below the window, the
  advance at the fast corner would fall towards the 0.1 ns hold margin's
  worth, and the SRAM inputs would need the hold buffers back.
- The read path's setup gains the advance one for one. On 1.0 the worst
  read ended at +0.0097 ns with its macro 0.58 ns late; at the bottom of
  the window, 0.35 ns, the reads would have about 0.9 ns, clear of the next
  class of paths (the lane multipliers at +0.12 to +0.25 ns on 1.0).

Neither bound is therefore near a limit; the window of plus or minus
0.15 ns is the tolerance that the tuning holds through routing, where a
branch and its capture flops moved by up to 0.1 ns against each other
between the placement estimate and the extraction. A read's launch and
capture clocks share the tree down to the net where its branch, or the
clock gate of the capture flops' lane, leaves the tree, whichever is
higher. For eight macros that point is unchanged, and so is the clock
reconvergence credit (5% OCV on the part that is not shared); the branches
of lane 0's banks 1 and 3 and of its point buffers leave one level higher
than lane 0's clock gate, and those four reads lose 0.017 ns of credit at
the slow corner (0.076 to 0.059 ns) and 0.007 ns at the fast corner.

SRAM input hold. The registers that drive an SRAM's inputs stand beside its
pins, and at the fast corner the macro's clock comes only 0.04 to 0.15 ns
ahead of theirs, less than the macro's hold time there (0.29 to 0.38 ns).
On release 1.2 these inputs were left to the hold repair, and the repair
at placement, with ideal clocks and no advance, put chains before them for
the macro's whole hold time: 386 hold buffers fed SRAM inputs alone
(77 on release 1.1). The repair at placement now leaves hold to the
stages behind the tree. Once the branches stand, each SRAM input whose
hold slack at the fast corner is under the hold margin and an allowance of
0.05 ns for the routed wires gets one delay cell of a known delay, or two
where one is short, beside its pin (``flow/sram_hold.tcl``). The cells
and their delays at the fast corner and 10 fF are:

=========================  ==========
Cell                       Delay (ns)
=========================  ==========
``sg13g2_dlygate4sd1_1``   0.09
``sg13g2_dlygate4sd2_1``   0.13
``sg13g2_dlygate4sd3_1``   0.26
=========================  ==========

The allowance is the delay of one hold buffer at the fast corner: without
it, the repair on the routed wires put one more buffer before 71 of the 294
cells of trial t33. The cells are kept as they are through the later
repairs, and every cell that a repair adds before a macro pin alone is
moved beside that pin, so that no weak cell drives a wire round the macro.

As built on release 1.2 (the whole sign-off run full7), the advance of
each macro at the slow corner in ``func``, from the clock spread reports
after the tree (placement estimates) and after closure (extraction):

=====================  ======================  =======  ============  ============
Branch (macros)        Tap                     Buffers  After tree    Final
=====================  ======================  =======  ============  ============
lane 0 banks 0 and 2   ``clknet_leaf_0_clk``   6        0.493, 0.493  0.539, 0.539
lane 0 banks 1 and 3   ``clknet_3_0__f_clk``   7        0.518, 0.527  0.495, 0.527
lane 0 point buffers   ``clknet_6_2_0_clk``    4        0.474, 0.504  0.488, 0.435
lane 1 banks 0 and 2   ``clknet_6_1_0_clk``    2        0.452, 0.437  0.411, 0.393
lane 1 banks 1 and 3   ``clknet_4_0_0_clk``    5        0.525, 0.525  0.496, 0.519
lane 1 point buffers   ``clknet_6_0_0_clk``    3        0.501, 0.518  0.510, 0.495
=====================  ======================  =======  ============  ============

Figures are in ns, high or outer macro first (point buffers: high, low).
At the fast corner the advance is 0.16 to 0.22 ns, not judged against the
window. On release 1.1 (full5) the final advances lay between 0.427 and
0.553 ns. On release 1.3 (full9) they lie between 0.351 and 0.556 ns at
the slow corner and 0.123 and 0.243 ns at the fast corner, after the
closing stage built lane 0's east bank branch again from another tap
(``runs/2026-12-25-gating.rst``).

8.6 Spare cells
---------------

The base layout holds groups of spare cells, so that a fix found after the
base layers are made can be built in the metal layers alone. The groups
serve such later fixes and take part in no function of the base. Every
input of a spare cell is tied through the group's own tie cells, at most 8
loads to a tie, so a spare flop holds 0 and draws no clock power, and
every output is open. The following table gives one group.

=====  ========================  =====  ==========================================
Kind   Cell                      Count  Use
=====  ========================  =====  ==========================================
flop   ``sg13g2_sdfrbp_1``       2      register with reset, scan-ready
mux    ``sg13g2_mux2_1``         2      select, read multiplexer bit
nand   ``sg13g2_nand2_1``        3      logic
nor    ``sg13g2_nor2_1``         3      logic
aoi    ``sg13g2_a21oi_1``        1      logic
oai    ``sg13g2_o21ai_1``        1      logic
xor    ``sg13g2_xor2_1``         1      compare, toggle
inv    ``sg13g2_inv_2``          2      logic
buf    ``sg13g2_buf_4``          2      logic, or a full clock, reset or fanout leaf
delay  ``sg13g2_dlygate4sd3_1``  1      hold fix
diode  ``sg13g2_antennanp``      2      antenna repair of a long new wire
tielo  ``sg13g2_tielo``          5      39 inputs tied low
tiehi  ``sg13g2_tiehi``          1      the two flops' resets tied high
=====  ========================  =====  ==========================================

A group is 26 cells and 364.8 um2. The groups stand on a grid of 200 um
pitch over the core, 12 by 8 points, so that a cell in the open core lies
within about 141 um (half the diagonal) of a group. At the regions'
placement density of 72%, a 200 um square holds about 11,200 um2 of free
sites, and a group takes 3.3% of them, so the legalization puts every
group within a few rows of its point without moving the base's cells far
(34.9 um at most, on run full10's placement). A point inside a macro, its
halo, a channel region, the placement blockage between the point-buffer
stacks or the 10 um band along the core edge moves to the nearest clear
edge, and a point that would move more than 60 um (inside a macro) is
dropped. Each unit region that the grid leaves without a group gets one at
the centre of its largest box. ``flow/spares.tcl`` places the groups by
query from the rows, macros, regions and blockages, once the placement is
legalized and improved. A second legalization then moves only the cells
beside each group, and the groups are fixed, so the clock tree and the
routing see them as placed. Groups placed before the placement's own
improvement let it shift every register a little, and the clock tree then
took 9% more leaf buffers and 0.95 mW more clock power (run full11,
``runs/2026-12-25-eco1.rst``). Their gates, ties and tie nets are
``dont_touch`` against resizing, buffering and tie repair. The flops stay
free, because the tree builder stops on a ``dont_touch`` flop.

The first fixes are expected in the ring node, whose registers' middle 90%
lies in the box from (1923, 718) to (2123, 960) um on run full10. ECO 1
takes 10 ``sg13g2_nand2_1`` (section 9.3), three a group, so two fixes of
its size need 7 groups. Four grid points stand in or within half a pitch
of that box, and the box's centre and two of its quarter points take the
other three.

The following table gives the groups and their share on the base of run
full12 (release 1.5).

=============================  ===========================================
Figure                         Value
=============================  ===========================================
Grid points kept               73 of 96 (23 inside macros)
Groups added                   1 pose, 1 edge, 3 ring node
Groups                         78, 2,028 cells, 28,446 um2
Share of the core              0.75% of 3.78 mm2
Share of the placed cells      1.5% of 131,297 (fill aside)
Leakage, typical corner        0.34 uW, 1.3% of the standard cells' 26.7 uW
Groups by region               lane 0 28, lane 1 25, spine 21, pose 1, edge 3
Farthest cell, open core       148.2 um
Farthest cell in a channel     280.5 um
=============================  ===========================================

Cells in the bank and point-buffer channels lie behind their macro rows,
where no group stands, and are served across the macro or from a channel's
mouth. The spare check (``make check-spares``) judges the open core to
160 um and the channels to 300 um, the 191 um of a point-buffer macro and
its halo, half a 60 um channel and half a pitch across. Spare cells belong
to no unit, are left out of the regions' shares, the scan chains and the
unit report, and are counted on their own in every cell figure. The scan
checks count the unused spare flops apart and fail on any other flop off
the chains.

8.7 Metal fill
--------------

The block carries its own metal fill, so that the chip can take it as
drawn and fill only around it. The fill is drawn by the layout tool's
``density_fill`` from the project's rules in ``flow/fill.json``, after the
closing stage, and stays in the database as fill shapes (``FILLS`` in the
DEF, datatype 22 in the GDS), so the DEF, the GDS and the project's
extraction hold the same shapes. The rules follow from the kit's fill rules
(IHP SG13G2 layout rules, sections 5.18 and 5.23) as the following table
gives them.

=========  ======================  ==================  =========================  ===============
Layer      Shape width, um         Fill to fill, um    Fill to metal and edge,    Direction of
           (rule)                  (rule)              um (rule)                  the long side
=========  ======================  ==================  =========================  ===============
Metal1     1 to 5 (MnFil.a1, a2)   0.42 (MnFil.b)      0.42 (MnFil.c)             x
Metal2     1 to 5                  0.42                0.42                       y
Metal3     1 to 5                  0.42                0.42                       x
Metal4     1 to 5                  0.42                0.42                       y
Metal5     1 to 5                  0.42                0.42                       x
TopMetal1  5 to 10 (TM1Fil.a, a1)  3.0 (TM1Fil.b)      3.0 (TM1Fil.c)             y
=========  ======================  ==================  =========================  ===============

Each metal takes seven shape sizes, largest first: 5 by 5, 5 by 3, 5 by 2,
5 by 1, 3 by 1, 2 by 1 and 1 by 1 um, the long side along the layer's
routing direction, so that a gap of 1.84 um between two routes takes a
1 um line of fill. TopMetal1 takes 10 by 10, 5 by 10 and 5 by 5 um. Every
spacing is the kit's minimum. Fill keeps its spacing to metal from the die
edge too, so that the chip's wires along the block need not know of it.
No fill is drawn on TopMetal2, which is the chip's layer with its own
density rule (TM2.c). The SRAMs' obstructions cover Metal1 to Metal4 over
each macro, so the fill stays out of them, and the macros' own metal
counts toward the density. Activ and GatPoly get no fill, because every
window meets their rules with the cells and SRAMs alone (section 8.7.2).

8.7.1 Nets with a wider spacing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fill at the minimum spacing adds capacitance to every wire beside it. Two
kinds of net keep a wider spacing, measured from the wire's centre line.
The trunk of the clock tree (every clock net that drives no register or
SRAM, 785 nets on release 1.6) keeps 1.0 um on its own layer, for the
insertion delay, the clock-pin slew and the clock power. The 444 nets in
``flow/fill_nets.txt`` keep 1.0 um on their own layer and on the layers
above and below it. They are the nets of every path and slew that came
within 0.04 ns of the setup goal, 0.02 ns of the hold goal or 4 points of
the 80% slew target with fill (``make fill-nets``). The leaf nets of the
tree keep the minimum: clearing 1.0 um around every clock net took Metal2
to 21.9% in the window at (1598, 400) um and Metal4 to 34.2% over the die
(trial F3).

8.7.2 Density
~~~~~~~~~~~~~

The kit's density rules (layout rules, sections 5.6, 5.9, 5.16 to 5.18 and
5.22) are chip rules, and sign-off's density option stays off, because its
deck also holds TopMetal2, which the block leaves to the chip, to 25%. The
block's density is therefore a target of the project, measured by its own
script (``tests/density/layer_density.py``, ``make layer-density``) on each
final GDS: the global density over the die, and the coverage of every
800 by 800 um window stepped by 400 um from the die's lower-left corner,
with the extra row and column of windows that end on the top and right
edges, 15 windows on this die. Each layer counts its drawn and fill shapes
and the SRAMs' own shapes. The following table gives the targets.

================  =========================  ===========================
Layer             Global (rule)              Every window (rule)
================  =========================  ===========================
Metal1 to Metal5  35 to 60% (Mn.j, Mn.k)     25 to 75% (MnFil.h, MnFil.k)
Activ             35 to 55% (AFil.g, g1)     25 to 65% (AFil.g2, g3)
GatPoly           at least 15% (GFil.g)      none
TopMetal1         25 to 70% (TM1.c, TM1.d)   none
================  =========================  ===========================

The following table gives both final layouts of run full13 (base and
ECO 1, which differ by at most 0.02 point), with the lowest and highest
window.

=========  =========  ======  ======  =============  ==============
Layer      Drawn %    Fill %  Global  Lowest window  Highest window
=========  =========  ======  ======  =============  ==============
Activ      36.27      0       36.27   33.78          39.35
GatPoly    18.83      0       18.83   17.88          19.53
Metal1     34.03      5.70    39.73   39.34          40.82
Metal2     18.34      13.68   32.02   27.94          35.38
Metal3     23.60      8.80    32.40   26.91          37.08
Metal4     20.63      21.06   41.69   36.84          43.73
Metal5     10.41      40.47   50.89   36.04          58.84
TopMetal1  4.09       50.67   54.77   53.23          56.43
TopMetal2  0          0       0
=========  =========  ======  ======  =============  ==============

Metal2 and Metal3 stay below the global minimum. Their free area is the
limit: of the die, 32.5% lies at 0.42 um from every Metal2 shape and
outside the SRAMs, 26.1% of it wide enough for a 1 um shape, and after the
fill only 2.5% is left that would take another (Metal3: 22.8, 18.3 and
4.1%). The fill takes the rest in gaps between routes, and two other ways
of drawing it gave at most 0.5 point more (``runs/2026-12-26-fill.rst``).
Both misses stand in ``signoff/pending``. Every window meets its rule on
every layer.

8.7.3 Timing with the fill
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off extracts the final DEF without its fill. The project's
extraction of the final database counts the fill shapes, so every figure
that the fill can move is also taken there, with and without the fill, in
both modes at the slow, typical and fast corners with the sign-off
constraints (``tests/fill/fill_timing.tcl``, ``make fill-timing``). Setup
and hold are judged against sign-off's goals and the rest against the
layout targets. Power is taken at the typical corner with the workload's
switching activity from sign-off's run, by OpenROAD's ``report_power``.
Without the fill, the project's extraction reads the worst setup 0.026 ns
worse than sign-off on run full13 (0.041 ns on full12, where its nominal
wire capacitance came 2.5% over sign-off's) and the clock insertion within
1 ps of it, so the figures with fill keep that pessimism on data paths.

The following table gives each figure on both final layouts of run
full13, from ``make fill-timing`` and ``make fill-timing-eco1``, with
sign-off's figure on the base beside it. The slews are the same in both
modes, and the slack is the worst over every endpoint.

============================  =====  ======  =============  ==========  ==============  ===========  ==============  =============
Figure                        Mode   Corner  Base, no fill  Base, fill  ECO 1, no fill  ECO 1, fill  Sign-off, base  Target
============================  =====  ======  =============  ==========  ==============  ===========  ==============  =============
Setup slack (ns)              func   slow    0.162          0.114       0.162           0.114        0.188           at least 0.10
Setup slack (ns)              shift  slow    1.614          1.545       1.614           1.545        1.634           at least 0.10
Setup slack (ns)              func   typ     2.726          2.682       2.726           2.682        2.722           at least 0.10
Setup slack (ns)              shift  typ     4.832          4.794       4.832           4.794        4.844           at least 0.10
Setup slack (ns)              func   fast    3.095          3.070       3.095           3.070        3.093           at least 0.10
Setup slack (ns)              shift  fast    6.574          6.560       6.574           6.560        6.577           at least 0.10
Hold slack (ns)               func   slow    0.214          0.263       0.214           0.263        0.203           at least 0.05
Hold slack (ns)               shift  slow    0.214          0.263       0.214           0.263        0.203           at least 0.05
Hold slack (ns)               func   typ     0.163          0.175       0.163           0.173        0.156           at least 0.05
Hold slack (ns)               shift  typ     0.163          0.175       0.163           0.173        0.156           at least 0.05
Hold slack (ns)               func   fast    0.100          0.097       0.100           0.097        0.097           at least 0.05
Hold slack (ns)               shift  fast    0.100          0.097       0.100           0.097        0.097           at least 0.05
Clock insertion (ns)          func   slow    1.936          2.013       1.936           2.013                        at most 2.10
Port register window (ns)     func   slow    0.065          0.087       0.065           0.087                        at most 0.15
SRAM clock advance, min (ns)  func   slow    0.475          0.466       0.475           0.466                        at least 0.35
SRAM clock advance, max (ns)  func   slow    0.532          0.553       0.532           0.553                        at most 0.65
SRAM clock advance, min (ns)  func   fast    0.183          0.185       0.183           0.185                        not judged
SRAM clock advance, max (ns)  func   fast    0.221          0.222       0.221           0.222                        not judged
Slew to its limit (%)         func   slow    77.53          78.15       77.53           78.15                        at most 80
Slew to its limit (%)         func   typ     46.40          58.12       46.40           58.12                        at most 80
Slew to its limit (%)         func   fast    47.13          59.03       47.13           59.03                        at most 80
Clock pin slew (ps)           func   typ     91.5           92.2        91.5            92.2         88.8            at most 100
Power (mW)                    func   typ     75.42          76.25       75.42           76.25        75.25           at most 79.0
Clock power (mW)              func   typ     11.50          11.84       11.50           11.84        11.35           at most 13.0
============================  =====  ======  =============  ==========  ==============  ===========  ==============  =============

The fill costs the worst setup path 0.048 ns, the clock insertion 0.077
ns and 0.34 mW of clock power, and every figure meets its target with it.
Hold grows at the slow corner, where the fill slows the launching clock
branches less than the data. ECO 1 moves no figure by more than 2 ps.

8.8 Clock power and the spare groups
------------------------------------

Release 1.5's spare groups took the clock power from 11.77 to 12.27 mW
(sign-off, runs full10 and full12), though no spare cell takes a clock and
every tree reaches the same sinks. The groups act only through the cells
that their legalization pushes aside: 783 of the 12,681 registers moved, by
4.9 um on average. Two choices of the tree builder flip with such moves.

* While the tree is built, the port budgets still stand against ideal
  clocks, because they follow the built tree (section 8.5). Every input's
  hold path then reads short by the whole insertion delay, and on some
  placements the builder answers with an earlier ``ring_clk`` tree of
  ``sg13g2_buf_8`` and ``sg13g2_buf_16`` leaves (0.20 mW more on full12).
* The builder gave 38 of the 84 clock gates below ``clk`` a leaf buffer of
  their own (0.17 mW on full12, none on full10).

Moving about 12% of full12's registers by a few sites at random gave 12.27
to 13.05 mW at the tree stage from the same placement, so the 0.5 mW is
no fixed cost of the groups. The tree stage (``flow/cts.tcl``) now leaves
the inputs' hold out while the tree is built and balanced
(``set_false_path -hold -from [all_inputs]``, taken out again before the
constraints are read behind the tree), and takes out every leaf buffer
whose only load is a clock gate before the balance. The exception steers
the tree builder only: it is gone before any repair, ``cts.sdc`` and the
constraints of every later stage and of sign-off hold none of it, and the
hold repair behind the tree times every input. On four placements the
tree stage's figure fell from 12.27 to 13.05 mW to 11.98 to 12.25 mW. The
record is ``runs/2026-12-26-clock-power.rst``.

The following table gives sign-off's figures on the three releases' bases
(runs full10, full12 and full13) and the project's check of the layout
targets.

=====================================  ======  ======  ======
Figure                                 1.4     1.5     1.6
=====================================  ======  ======  ======
Clock power, sign-off (mW)             11.77   12.27   11.35
Power, sign-off (mW)                   75.61   76.10   75.25
Clock insertion, sign-off (ns)         2.046   1.919   1.935
Clock-pin slew, sign-off (ps)          86.6    87.3    88.8
Inputs' hold at the pins, check (ns)   1.501   1.397   1.396
Hold buffers, check                    374     369     418
Setup slack, sign-off (ns)             +0.267  +0.226  +0.188
=====================================  ======  ======  ======

The clock power falls 0.92 mW below release 1.5's and 0.42 mW below
release 1.4's. Setup slack is 0.038 ns less than on release 1.5, because
the new tree changed every route and the closing stage stops at its
margin of 0.12 ns on the flow's extraction.

9 Layout revisions, ECO 1 and ECO 2
===================================

9.1 Layout revisions
--------------------

Release 1.7 has two layouts, both built by ``make signoff`` from a clean
checkout. The following table gives them.

===================  ==========================================  ======  ==================================
Layout               Built from                                  ``ID``  Signed off with
===================  ==========================================  ======  ==================================
1.7 (base)           release 1.6's RTL and spare groups, closed  0x1C90  ``signoff/galangal_icp.toml``;
                     at 7.14 ns (section 10), the fill of                ``signoff/galangal_icp_140.toml``
                     section 8.7                                         ``-D layout=base``, timing and
                                                                         power
1.7.2 (ECO 1 and     1.7's final database, ``eco/eco1.tcl``,     0x1C91  ``signoff/galangal_icp_eco1.toml``;
ECO 2)               ``eco/eco2.tcl`` and the patches in                 ``signoff/galangal_icp_140.toml``
                     ``eco/``, the same fill
===================  ==========================================  ======  ==================================

Revision 1.7.2 is the layout to hand off, at both speed grades. Its RTL,
testbench and model are the base's with the patches in ``eco/``, ECO 1's
first, which ``make eco1-source`` applies to a copy under
``build/galangal_icp_eco1/src``, and its netlist for the equivalence check
is that copy synthesized. Revision 1.7.1, ECO 1 alone on the same base, is
built at commit d3f0e6a, and releases 1.5 and 1.6 (revisions 1.5, 1.5.1,
1.6 and 1.6.1) at their own commits.

9.2 ECO 1 logic
---------------

ECO 1 adds the sticky flags of interface section 5.4 in the ring node with
three flops and gates, and changes no port, crossing or path of the core.
With ``w`` the ``WINDOWS`` copy's bit 0, ``k`` its value at the previous
edge, ``write`` the write strobe of a data word to 0x20 and ``d`` the ring
data word:

* ``k <= w``
* ``OVERFLOW_SEEN <= ((w ^ k) & STATUS[4]) | (OVERFLOW_SEEN & ~(write & d[6]))``
* ``SINGULAR_SEEN <= ((w ^ k) & STATUS[2]) | (SINGULAR_SEEN & ~(write & d[7]))``

all cleared by the ring reset. A read of 0x20 forwards the two flags in
bits 6 and 7, and a read of 0x00 forwards bit 0 set.

9.3 Cell budget and mapping
---------------------------

Synthesis of the ring node alone takes 1,401 cells for the base RTL and
1,425 for the patched RTL, 3 flops and 21 gates more (``tools/`` holds the
script). Mapped by hand onto the spare cells, with four decodes of the base
taken as they stand, the change needs the cells in the following table,
which is the ECO's cell budget.

=====  =====  ============================================================
Kind   Count  Roles
=====  =====  ============================================================
flop   3      kept bit, ``OVERFLOW_SEEN``, ``SINGULAR_SEEN``
nand   10     write to 0x20, each flag's clear, hold, set and next state,
              read of 0x20
inv    3      write to 0x20, read of 0x20, ``ID`` bit 0
mux    2      read bits 6 and 7 at the ``ring_out_data`` D pins
xor    1      new result
aoi    1      ``ID`` bit 0 at the ``ring_out_data`` D pin
=====  =====  ============================================================

The base decodes are the read data word of a packet for this node, the
write strobe, and the addresses 0x00 and 0x20, each a synthesized gate
named by its instance pin in ``eco/eco1_map.tcl``. Synthesis names its
gates afresh when its settings change, so for release 1.7's netlist the
four gates were found again by ``eco/eco1_names.py``, which simulates each
decode's fan-in cone, from registers and ports that keep their names, on
random words in both netlists and reports the new gate that computes the
same word (``_102172_``, ``_132512_``, ``_102789_`` and ``_102116_``).
Where several cells compute it (two buffers after the read decode, an
inverter beside the write decode), the map names the gate, not a buffer
that a repair may take out. Ring data bits 6 and 7
are taken at the D pins of ``selected_address[6]`` and ``[7]``. The three
changed output bits are spliced in at the D pins of their ``ring_out_data``
flops, where the base holds 0 on such a read, so header and passed words
are not touched. A base net that the change takes past the fanout limit
of 8 gets a spare ``sg13g2_buf_4``, which takes the change's loads and the
old loads nearest it. On run full11's base the read decode drove 8 loads
and took such a buffer, and release 1.5's base needed none. On release
1.6's base one decode (``_034788_``) came to 10 loads with the change, and
``spare_45_buf_0`` took 3 of them; on release 1.7's base none passes 8,
and ECO 1 takes 20 spare cells. The map, applied to run full10's netlist, was proved
equal to the patched RTL by the equivalence checker, with ``scan_en`` and
``test_mode`` at 0.

9.4 Joins
---------

The three flops join ``ring_clk``, the ring reset tree and the scan enable
at leaves of the base. These are built with at most 8 loads a leaf. On run
full10, 7 of the 134 ``ring_clk`` leaves of the ring node, 27 of its 46
reset leaves and 37 of its 67 scan-enable leaves hold 8 loads. The ECO
script takes, for each flop and pin, the leaf with room whose driver is
nearest, within 150 um, and where none is, the nearest leaf through a spare
buffer that takes one of its loads with the flop. The clock is never
buffered. The joins are chosen on the base that the ECO is run on, so a
change to the base's tree or closing repair moves them with it. The
following table gives the joins on release 1.7's base (run full14), with
each leaf's loads before the ECO.

===================  =======  ===========================  =====  ========
Flop                 Pin      Leaf                         Loads  Distance
===================  =======  ===========================  =====  ========
``spare_45_flop_0``  CLK      ``clknet_leaf_65_ring_clk``  7      41.6 um
``spare_45_flop_0``  RESET_B  ``reset_net88774``           5      73.9 um
``spare_45_flop_0``  SCE      ``net77598``                 7      38.9 um
``spare_45_flop_1``  CLK      ``clknet_leaf_47_ring_clk``  7      92.5 um
``spare_45_flop_1``  RESET_B  ``reset_net88774``           6      92.1 um
``spare_45_flop_1``  SCE      ``net75734``                 2      77.8 um
``spare_75_flop_1``  CLK      ``clknet_leaf_43_ring_clk``  5      9.5 um
``spare_75_flop_1``  RESET_B  ``net89939``                 4      40.2 um
``spare_75_flop_1``  SCE      ``net98640``                 5      34.3 um
===================  =======  ===========================  =====  ========

Every leaf had room, so no spare buffer joins a tree; two clock leaves
come to 8 loads, the fanout limit. The reset leaves belong to the base's
reset tree, which the base keeps from its repairs (section 10.2); the ECO
stage lets go of each net that it joins. The kept bit
(``windows_kept``) stands on ``spare_45_flop_0``, ``OVERFLOW_SEEN`` on
``spare_45_flop_1`` and ``SINGULAR_SEEN`` on ``spare_75_flop_1``. The flops are
stitched into the ``ring_clk`` chain (chain 15) ahead of the ring node
register nearest the first of them (``conv_ab[12]``), which takes the chain
from 758 to 761 flops, so the block stays full scan.

9.5 ECO stage
-------------

``flow/eco_patch.tcl`` reads the base's final database, never writes the
base's folder, and writes ``build/galangal_icp_eco1``. It takes the metal
fill off, lets ``eco/eco1.tcl`` and then ``eco/eco2.tcl`` take the nearest
free spares of each kind, reconnect their pins from the ties and splice the
changed bits, removes the wires of every net whose pins changed (60 nets on
release 1.7), routes
them incrementally on Metal1 to Metal5, repairs antennas with free spare
diodes, fills again by the base's rules and net list (section 8.7), and
puts back the TopMetal1 fill of the base exactly. It stops if any cell
differs from the base in master, place or orientation. The ECO's sign-off
configuration holds the layout to the base's placement, base layers, pins,
outline and clock tree, with the three flops excepted as new sinks, and to
TopVia1 and TopMetal1 as drawn.

9.6 ECO 2
---------

ECO 2 changes the ready flop of the model port so that a complete window
holds the port only while model valid is set (interface specification,
section 3). With ``c`` the core's handshake clear, ``n`` the flop's base
next value ``c & (load_open_next | ~window_held_next)`` and ``v`` the next
value of model valid, the flop takes

* ``mdl_tready <= v ? n : c``

which equals ``c & (load_open_next | ~window_held_next | ~v)``, the
patched RTL. One spare ``sg13g2_mux2_1`` does this. Its A0 is taken at the
output of ``_131549_``, the base's gate that forms the clear from
``u_core_reset``'s second stage, or from the pin in test mode; A1 at the
net on the ready flop's D pin; S at the net on the D pin of
``model_valid``; and its output is spliced in at the ready flop's D pin.
The nearest free mux to the ready flop is ``spare_71_mux_1``, 145.6 um
away. ECO 2 adds no flop, so it joins no tree and leaves the scan chains
as ECO 1 leaves them. The script stops if any of the three base nets
passes the fanout limit of 8.

10 Speed grades
===============

10.1 Grades and budgets
-----------------------

The block is built in one layout for two speed grades, which differ in the
``clk`` period alone. The flow implements both layouts against 7.14 ns,
and each grade's sign-off judges the same databases with its own
functional constraints. The following table gives the grades.

=====  =======  ===========  ===============================  =====================================
Grade  Period   Full window  Functional constraints           Sign-off configurations
=====  =======  ===========  ===============================  =====================================
128    7.81 ns  5.40 us      ``galangal_icp_func.sdc``        ``galangal_icp``, ``galangal_icp_eco1``
140    7.14 ns  4.94 us      ``galangal_icp_func_140.sdc``    ``galangal_icp_140`` (``base``, ``eco1``)
=====  =======  ===========  ===============================  =====================================

The two functional files differ in the line that sets ``clk_period``.
Every figure that follows the period is written from it: the bound of the
resets and crossings into their synchronizers is the period less 0.81 ns,
7.0 ns at 128 MHz and 6.33 ns at 140 MHz. The uncertainty (0.235 ns setup,
0.05 ns hold), the 5% OCV, the shift mode, ``ring_clk`` and the port
budgets are the same at both grades. The port budgets are absolute, so the
block's own share of each port path shrinks by the 0.67 ns of the period,
as the following table gives from the mean clock arrival at the registers.

=====================  ============  ==============  ==============
Ports                  External      Block, 128 MHz  Block, 140 MHz
=====================  ============  ==============  ==============
``pts_*`` in and out   3.1 ns        4.475 ns        3.805 ns
``mdl_*`` in and out   3.5 ns        4.075 ns        3.405 ns
``pose_*`` in and out  3.9 ns        3.675 ns        3.005 ns
=====================  ============  ==============  ==============

The project's goals at 140 MHz are the 128 MHz goals of setup (+0.10 ns)
and hold (+0.05 ns), and the power goals scaled by 140/128, because the
workload runs the same cycles in less time: at most 86.4 mW and 14.2 mW of
clock power. With the metal fill on the project's extraction, setup must
be at least 0.00 ns at 140 MHz and +0.10 ns at 128 MHz.

10.2 Path classes at 7.14 ns
----------------------------

The first trial (t80) placed and routed release 1.6's RTL and flow
unchanged against 7.14 ns. ``make path-classes`` sorts the 500 worst setup
endpoints of ``clk`` at the slow corner in ``func`` by unit and kind, on
the flow's extraction (``tests/paths``). The following table gives each
class's count and worst slack on t80 after its closing stage, on release
1.6's own layout (run full13, with its fill) timed at 7.14 ns, and on
release 1.7's base as built (run full14). A class that the table leaves
out had no endpoint among the 500 on any of the three.

====================================  ============  ============  ============
Class                                 t80           1.6 at 7.14   1.7
====================================  ============  ============  ============
reset recovery and removal            172, -0.480   11, -0.522    0
outer products                        184, -0.423   183, -0.518   185, +0.104
residual products                     64, -0.406    47, -0.462    50, +0.213
transform products and sums           47, -0.383    64, -0.490    58, +0.180
bank mux to residual multiply         9, -0.364     4, -0.455     7, +0.187
solver steps                          20, -0.154    136, -0.457   73, +0.178
48-bit accumulators                   3, +0.076     48, -0.499    27, +0.202
residual to histogram                 0             7, -0.556     0
histogram and trim                    1, +0.065     0             2, +0.242
SRAM read to capture, point buffer    0             0             98, +0.209
====================================  ============  ============  ============

Endpoints below zero were 315 of 500 on t80, all 500 on release 1.6 and
none on release 1.7, whose 500th endpoint has +0.405 ns.
No clock-gate enable, port path, scan or ring path, SRAM input setup or
bank address was among them. The point buffer's read, which the plan
expected to fail, kept +0.122 ns on t80 with the advance of release 1.6
(the worst of 3,000 endpoints), because its capture flops stand at the
macro pins and its launch and capture clocks share most of the tree.

Each class was fixed at its cause, in this order (runs/README.rst, trials
t80 to t93):

* Reset recovery. Before routing, the reset tree of section 8.5 ran 19
  stages with 3.7 ns of delay to the farthest register. The clock-tree
  stage's setup repair then took it apart against the recovery checks and
  strung it again through repeaters that ran 1.8 mm down the die and back
  (55 stages, -1.94 ns after routing on t80). The tree is now kept as the
  placement stage builds it, with every buffer at least a buf_4, and no
  later repair touches its buffers or nets. Its recovery checks then leave
  the 500 worst.
* Lane products and the bank mux. Synthesis at 7.14 ns read the lanes'
  multiplies as met, and the layout lost about 0.6 ns on them to wire and
  fanout. Each Jacobian register feeds the partial products of up to five
  multiplies, and on t80's worst path 2.2 ns passed between the register
  and its first partial-product gate, through buf_1 and buf_2 stages of
  about 0.3 ns each.
  Synthesis now keeps 0.8 ns of setup margin (the constraints' 0.235 ns,
  about 0.2 ns for the scan multiplexers and the rest for the wires), and
  leaves the SRAM read paths to the clock advance, since at that margin
  they missed by so much that synthesis relaxed the whole clock. The
  repairs before routing aim 0.3 ns past zero on the placement estimate,
  and the closing repair 0.2 ns past it on the extraction, of which the
  fill takes about 0.1 ns (section 10.4).
* Solver steps and accumulators rode on the same margins.
* The SRAM reads take the larger advance of section 10.3.

No RTL change was needed, so the cycle counts of section 10.5 are release
1.6's. A synthesis that aims for speed beyond the clock (trial t84) gave
123,349 cells (+9%) and 81% utilization after the tree, and routed worse
than the margin above (+0.114 against +0.220 ns on t83).

10.3 SRAM clock advance at 7.14 ns
----------------------------------

Each SRAM's clock comes 0.65 ns ahead of the mean clock of its capture
flops, within plus or minus 0.15 ns, at the slow corner in ``func``
(0.5 ns up to release 1.6). The window follows from the same four figures
as section 8.5's, measured at 7.14 ns with ``make costs`` on release 1.7's
base (run full14, the flow's extraction with the fill), whose advances lie
between 0.594 and 0.664 ns:

- The read paths' setup gains the advance one for one. Their worst is
  +0.209 ns, so at the bottom of the window, 0.50 ns, they keep about
  +0.12 ns, over the setup goal. With release 1.6's 0.35 ns they would keep
  about -0.03 ns.
- SRAM input setup at the slow corner pays the advance one for one. Its
  least slack is 1.42 ns (``A_WEN``), so at the top of the window, 0.80 ns,
  about 1.3 ns remains.
- The capture flops' hold at the fast corner pays the advance as it
  stands at that corner (0.19 to 0.31 ns). Its least slack is 1.42 ns: no
  bound within the window.
- SRAM input hold gains from the advance. Its least slack is 0.116 ns at
  the fast corner and 0.199 ns at the slow corner, where the macro's hold
  time is 0.83 ns (``A_DIN`` both), with 73 delay cells before SRAM inputs.
  On trial t91, whose lane 1 point buffers had come out at 0.43 ns after a
  faulty branch sizing, a point-buffer data input closed at -0.015 ns on
  the slow corner alone, so the closing stage's hold mend takes the slow
  corner's ends as well.

The window keeps the tolerance of plus or minus 0.15 ns that the tuning
holds through routing. At 0.65 plus or minus 0.10 ns the nearest taps of
lane 1's point buffers were a stage too late for a branch of two buffers
(trial t83) and lane 0's bank branch was built again between 0.16 ns too
early and 0.18 ns too late (trial t85), so the branches may now take one
buffer where their way is within one segment, up to two buffers more than
their way needs, and the better of two builds. The clock-tree stage's
window check, the clock spread reports, CI's clock check, ``make
check-targets`` and ``make fill-timing`` read the window from
``flow/settings.tcl``.

10.4 Closing at both grades
---------------------------

The flow closes to 140 MHz alone. Hold does not depend on the period and
the port budgets are the same numbers at both grades, so a layout that
meets 7.14 ns meets 7.81 ns with 0.67 ns more setup. The repairs aim past
the goal by what the later steps take. Before routing, the placement
estimate read the lanes' products about 0.6 ns better than the routed
extraction did at 7.14 ns (trial t80: 0.000 ns after the tree, -0.61 ns
routed on the same ends), so the repairs at placement and after the tree
aim 0.3 ns past zero. The closing repair after routing aims 0.2 ns past
zero, where section 8.5 derived 0.12 ns, because the fill then takes
0.09 to 0.14 ns of setup on the flow's extraction at 7.14 ns (trials t83
to t89). Hold keeps its margin of 0.1 ns at the fast corner.

The tree's insertion grew with the deeper repairs: trials t83 to t88 put
the lanes' clock gates one buffer below the trunk and added a level under
them, and the mean insertion with the fill came to 2.13 to 2.16 ns against
the project's 2.10 ns. The lanes' clock gates now hang on the trunk's last
net (section 8.5's trunk), and the tree aims at 0.15 ns of slew with its
clock pins at 0.18 ns at the slow corner, which gave 2.077 ns with the
clock pins at 98.8 ps at the typical corner (trial t91). The solver's gate
stays below the trunk: moved as well, it took the trunk's last net to
738 ps of slew at the typical corner (trial t87).

10.5 Cycle counts
-----------------

Release 1.7 has release 1.6's RTL, so the pipeline of section 5.1 and the
solve schedule of section 5.5 are unchanged. The room that the bounds
leave is one stage in the point path and 19 cycles on the pose latency and
the iteration, at both lane counts, and none of it is used. The following
table gives the bench's figures on the workload at both grades (sign-off's
bench at 7.81 ns and at 7.14 ns, and the one-lane build of
``tests/lanes1.py``).

=================================  =======  ======  ===========================
Figure (cycles)                    2 lanes  1 lane  Bound
=================================  =======  ======  ===========================
point-buffer read to accumulator   16       17      18
last point to the new pose         160      161     180
one iteration over a full window   672      1,185   692 (1,204 at one lane)
=================================  =======  ======  ===========================

10.6 Cells and utilization
--------------------------

Synthesis of the unchanged RTL with the margin of section 10.2 gives
113,408 cells, 12,558 of them registers (release 1.6: 113,127). The scan
netlist's standard cells take 1,754,342 um2, 64.57% of the core less the
macros (release 1.6: 64.50%), within the outline frozen in section 8.1. After the tree and the repairs
sign-off counts 132,825 placed cells of 1,943,008 um2, 79.5% of the core
less the macros (run full14), against 131,322 cells, 1,923,690 um2 and
79.0% on release 1.6 (run full13).

10.7 RTL freeze
---------------

Release 1.7's RTL is frozen at the commit that adds this section. It is
the RTL of release 1.6, last changed at commit 36a1b88 (the register clock
gates of section 6.4). A later change to ``rtl/`` needs a reason from a
report, a review finding or a failing test.
