..  ===========================================================================
..  release_history.rst : earlier releases and their results
..  ===========================================================================

=============================
Galangal-ICP release history
=============================

1 Releases
==========

Each release below was built by ``make signoff`` from a clean clone of the
commit named in its section and judged by the sign-off command. The
figures are those of that release's runs, as recorded when it was made.

1.1 Release 1.7 and 1.7.1
-------------------------

Release 1.7 adds the chip's faster product grade: the block now closes at
140 MHz (7.14 ns), so that an iteration over a full window takes at most
692 cycles of 7.14 ns (4.94 us), and one layout serves both grades. The
flow implements both layouts against 7.14 ns; the two 128 MHz
configurations judge them against the specification's limits as they
stand, and a 140 MHz configuration (``signoff/galangal_icp_140.toml``)
judges them against the 140 MHz limits. The RTL, the spare groups, the
fill rules and ECO 1's logic are release 1.6's; every cycle count is
unchanged.

- **Constraints.** One functional SDC at each grade,
  ``constraints/galangal_icp_func.sdc`` (7.81 ns) and
  ``constraints/galangal_icp_func_140.sdc`` (7.14 ns), which differ in the
  period alone; the bound of the resets and crossings is written from the
  period. The hand-off views carry both.
- **Trial and path classes** (specification, section 10.2;
  ``runs/2026-12-26-speed-grade.rst``). Release 1.6 unchanged at 7.14 ns
  (trial t80) ended at -0.480 ns with 315 of its 500 worst endpoints below
  zero: reset recovery, the lanes' products, the bank mux and the solver.
  ``make path-classes`` sorts them by unit and kind.
- **Closure in synthesis and layout, no RTL change.** The reset tree is
  kept from the later repairs (its recovery path had been rebuilt through
  55 stages); synthesis keeps 0.8 ns of setup margin and leaves the SRAM
  reads to the clock advance; the repairs aim past zero by what the routed
  wires and the fill take; the lanes' clock gates hang on the trunk and the
  tree aims at 0.15 ns, which keeps the insertion within 2.10 ns.
- **SRAM clock advance** (specification, section 10.3): 0.65 ns within
  0.15 ns, derived again at 7.14 ns; the branch builder gained one-stage
  and longer branches, keeps the better build, and falls back on each
  buffer's own size.
- **Sign-off at both grades.** The base is judged at 140 MHz on its timing
  and power before ECO 1 is built, and ECO 1 whole; CI runs the lock,
  design, bench and early steps at 140 MHz too, and keys a routing-stage
  miss by the flow's grade.
- **ECO 1** follows the new base: the four base decodes that it reads were
  found again in the new netlist (``eco/eco1_names.py``), and its joins are
  taken on the new base (specification, sections 9.3 and 9.4).

Release 1.7.1 (ECO 1 on the 1.7 base) was the layout to hand off, at both
grades.

Both layouts were built from a clean clone beside the locked files (run
full14: every stage of both layouts from committed files, the hand-off
views of each, the sign-off runs of ``make signoff`` with ``--record``, then
``make checks`` and ``make checks-eco1``). Its first start passed `--record
--release` to every run, which sign-off refuses in one run, and its base
run found one Metal1 spacing fault that the flow's own router check had
passed; the finishing stage now changes that flop to its larger size on
the routed base (``flow/route_eco.txt``, commit 776d26a), and the clone took
that commit and ran ``make signoff``'s steps one by one with ``--record``: the
base at 128 MHz, the base at 140 MHz on timing and power, ECO 1 at
128 MHz and ECO 1 at 140 MHz, then ``make checks``. ECO 1's first run at
128 MHz failed ``frozen`` alone, on exceptions that still named release
1.6's spare flops (fixed in commit 6196fc9).

The machine was restarted while that run was being taken again, and every
built file went with it. The clone, brought to commit 18f54b2 (documents
and records only after 6196fc9), rebuilt both layouts and their views
from committed files (14 minutes at 8 threads), and ECO 1's run at
128 MHz with ``--record`` wrote the same figures as its first run on the
layouts from before the restart (setup, hold, power, cell area, cells and
wire length alike). Then ``signoff run --release`` judged each whole
configuration in turn, with ``make checks-eco1`` beside them.

At 128 MHz the base gives **SIGNOFF PASS** (29 checks, goals 8 of 8) and
ECO 1 gives **SIGNOFF PASS** (30 checks, ``frozen`` 10 of 10, goals 12 of
12). At 140 MHz the base passes its timing and power groups (9 of 9)
before ECO 1 is built, and ECO 1 gives **SIGNOFF PASS** on
``galangal_icp_140.toml`` (29 checks, goals 8 of 8): setup +0.209 ns, hold
+0.097 ns, 81.30 mW. With ``--release``, each whole configuration
gives **SIGNOFF PASS**: the base at 128 MHz (30 checks), ECO 1 at 128 MHz
(31 checks) and ECO 1 at 140 MHz (30 checks), each with its ``record``
check against full14's figures. Sign-off's release
runs note that they leave out the kit's extra DRC rules, on a block of
over 10,000 cells, and that density was not checked. ``make checks`` passes
26 of its 27 checks and ``make checks-eco1`` 9 of its 10; on both,
``layer-density`` fails on the Metal2 and Metal3 global minimum, which
``signoff/pending`` lists, so the release is not closed. CI (``.ci/run``) passed all 29 steps on
commit 13aeeae in 1,621 s (27 minutes) at eight threads with nothing
beside it, within its 30-minute aim, and on commit 18f54b2, the commit of
the release run's second build, in 1,835 s at four threads beside that
build and ECO 1's recorded run. The commits after 18f54b2 change
documents and records only.

The table gives the targets of release 1.7 against the results of full14,
with release 1.6.1's figures (run full13). The base's column comes from
full14's first build at commit 776d26a, and ECO 1's from that build's run
at 140 MHz and from the second build at commit 18f54b2 (ECO 1's run at
128 MHz and ``make checks-eco1``); the two builds' recorded figures agree. Figures with the fill are the
project's (``make fill-timing``, ``make check-targets``) on its own extraction;
sign-off's figures are given as sign-off reports them.

.. list-table::
   :header-rows: 1

   * - Target
     - Goal
     - Release 1.7 base (full14)
     - Release 1.7.1 ECO 1 (full14)
     - Release 1.6.1 (full13)
   * - Sign-off at 128 MHz, lock included
     - SIGNOFF PASS
     - **SIGNOFF PASS**, 29 checks, goals 8 of 8
     - **SIGNOFF PASS**, 30 checks, ``frozen`` 10 of 10, goals 12 of 12
     - PASS, 30 checks, ``frozen`` 10 of 10, goals 12 of 12
   * - Sign-off at 140 MHz (``galangal_icp_140``), lock included
     - SIGNOFF PASS; the base on its timing and power
     - timing and power: 9 of 9 checks pass
     - **SIGNOFF PASS**, 29 checks, goals 8 of 8
     - no such configuration; its base timed at 7.14 ns: setup -0.469 ns, recovery -0.482 ns
   * - Setup and hold at 140 MHz, sign-off
     - at least +0.10 ns and +0.05 ns
     - +0.209 ns and +0.097 ns
     - +0.209 ns and +0.097 ns
     - -0.469 ns and +0.097 ns
   * - Setup and hold at 140 MHz with the fill, both modes, three corners
     - at least 0.00 ns and +0.05 ns
     - +0.104 ns (func, slow) and +0.103 ns (fast)
     - +0.104 ns and +0.103 ns
     - not measured
   * - Setup and hold at 128 MHz, sign-off
     - at least +0.10 ns and +0.05 ns
     - +0.879 ns and +0.097 ns
     - +0.879 ns and +0.097 ns
     - +0.188 ns and +0.097 ns
   * - Setup and hold at 128 MHz with the fill
     - at least +0.10 ns and +0.05 ns
     - +0.774 ns and +0.103 ns
     - +0.774 ns and +0.103 ns
     - +0.114 ns and +0.097 ns
   * - Power and clock power at 140 MHz, sign-off (with the fill)
     - at most 86.4 mW and 14.2 mW
     - 81.30 mW (82.50) and 12.47 mW (13.09)
     - 81.30 mW (82.51) and 12.47 mW (13.09)
     - 81.46 mW and 12.31 mW (base)
   * - Power and clock power at 128 MHz, sign-off (with the fill)
     - at most 79.0 mW and 13.0 mW
     - 75.11 mW (76.22) and 11.51 mW (12.08)
     - 75.12 mW (76.23) and 11.51 mW (12.08)
     - 75.26 mW (76.25) and 11.35 mW (11.84)
   * - Point, pose and iteration cycles, two lanes and one
     - at most 18, 180 and 692 (1,204 at one lane)
     - 16, 160, 672; 17, 161, 1,185
     - 16, 160, 672
     - the same
   * - SRAM clock advance, slow, func, with the fill
     - 0.50 to 0.80 ns (0.35 to 0.65 until 1.6)
     - 0.594 to 0.664 ns
     - 0.594 to 0.664 ns
     - 0.466 to 0.553 ns
   * - Clock insertion, slow, mean of the registers, with the fill (sign-off)
     - at most 2.10 ns
     - 2.078 ns (1.994)
     - 2.078 ns (1.994)
     - 2.013 ns (1.935)
   * - Inputs' hold needed at the pins, slow
     - at most 1.61 ns
     - 1.403 ns
     - 1.403 ns
     - 1.396 ns
   * - Clock-pin slew, typical, with the fill (sign-off)
     - at most 100 ps
     - 98.8 ps (95.9)
     - 98.8 ps (95.9)
     - 92.2 ps (88.8)
   * - Port-register window, with the fill (sign-off)
     - at most 0.15 ns
     - 0.089 ns (0.096)
     - 0.089 ns (0.096)
     - 0.087 ns (0.079)
   * - Worst slew against its limit, every corner, with the fill
     - at most 80%
     - 76.34%
     - 76.34%
     - 78.1%
   * - Hold buffers
     - at most 800
     - 369
     - 369
     - 418
   * - Lanes in their halves, spine units on the spine
     - at least 98% and 90%
     - 99.33% and 99.98%; 95.85 to 99.67%
     - 99.33% and 99.98%; 95.85 to 99.67%
     - 99.82% and 99.99%; 99.09 to 99.88%
   * - Each lane's sums, routed wire over three classes
     - at most 1,037 and 947 mm
     - 923.5 and 852.3 mm
     - 923.5 and 852.3 mm
     - 956.6 and 918.1 mm
   * - Spare groups
     - every unit region, at least two at the ring node
     - 78 groups, 2,028 cells, 27 within 100 um of the ring node; farthest cell 150.4 um (open core), 282.6 um (channel)
     - 78 groups; 20 cells used; 150.4 and 282.6 um
     - 78 groups; 21 cells used; 147.6 and 280.4 um
   * - Metal1 to Metal5 density, drawn and fill
     - 35 to 60% global; 25 to 75% in every window
     - 39.33, **32.10**, **33.30**, 43.89, 50.32%; windows 27.61 to 59.21%
     - 39.33, **32.09**, **33.30**, 43.86, 50.31%; windows 27.61 to 59.21%
     - 39.73, **32.02**, **32.40**, 41.69, 50.89%; windows 26.91 to 58.84%
   * - Activ density
     - 35 to 55% global; 25 to 65% in every window
     - 36.32%; windows 33.78 to 39.60%
     - 36.32%; windows 33.78 to 39.60%
     - 36.27%; 33.78 to 39.35%
   * - GatPoly, TopMetal1 density
     - at least 15%; 25 to 70%
     - 18.63%; 56.38%
     - 18.63%; 56.38%
     - 18.83%; 54.77%
   * - Static IR drop, worst rail
     - at most 3%
     - 0.54%
     - 0.54% at 128 MHz, 0.59% at 140 MHz
     - 0.63%
   * - ECO 1 against its base
     - no cell added, removed, moved or resized; TopVia1 and TopMetal1 unchanged; ``clk`` setup and hold within 10 ps
     -
     - 0, 0, 0, 0 (20 spares used, 55 nets routed again); TopVia1 and TopMetal1 unchanged; setup and hold differ by 0 ps
     - 0, 0, 0, 0; 21 spares, 57 nets; 0 ps
   * - ECO's own paths, slow and fast, at both periods
     - within the goals
     -
     - setup at least +6.915 ns (shift, slow), hold at least +0.148 ns (fast), at both periods
     - setup at least +7.109 ns, hold at least +0.156 ns (128 MHz)
   * - Cells, routed wire
     - reported
     - 113,396 synthesized and 2,028 spare cells, 12 SRAMs; 6,533,295 um
     - the same cells; 6,537,546 um
     - 113,115 synthesized; 6,576,061 um


Figures with the fill are the project's own, on its extraction of each
final database with its fill: ``make fill-timing`` and ``fill-timing-eco1``
for slack, power and the SRAM advance, ``make check-targets`` for the rows
from clock insertion to hold buffers. Sign-off's own figures leave the
fill out. The release 1.6.1 column's figures at 140 MHz are sign-off's
timing and power groups on full13's base with the 140 MHz configuration.
The density rows are ``make layer-density``, the sums ``make check-sums``, the
spare row ``make check-spares`` and ``check-spares-eco1``, and the ECO's own
paths ``make eco-paths``. Density figures in bold miss the global minimum
and stand in ``signoff/pending``.

How the release run differs from ``make signoff``, and what was not run:

- The release run is ``make signoff``'s own steps, run one after the other
  in the clean clone with ``--record``, because its first start passed
  ``--record --release`` to every run (``make signoff`` now takes ``--release``
  only for the whole runs). That start's base run found one Metal1 spacing
  fault at a flop's output pin that the flow's own router check does not
  report; the finishing stage now changes that flop to its larger size on
  the routed base (``flow/route_eco.txt``), and every run in the tables
  is of the corrected layouts.
- A machine restart took the built files during ECO 1's second run at
  128 MHz. The base's runs at 128 MHz and at 140 MHz, ECO 1's run at
  140 MHz with ``--record`` and ``make checks`` judged the layouts built
  before the restart; ECO 1's run at 128 MHz, the three ``--release`` runs
  and ``make checks-eco1`` judged the layouts built again from the same
  inputs, whose recorded figures came out the same to the last digit
  kept. ``make checks`` was not taken again on the second build.
- Sign-off's ``--release`` runs leave out the kit's extra DRC rules and do
  not check density, as their notes say; the density items above are the
  project's own check and stay open.
- CI's time was over its 30-minute aim (1,835 s) when it ran at four
  threads beside the release run; alone at eight threads it took 1,621 s.

1.2 Release 1.6 and 1.6.1
-------------------------

Release 1.6 rebuilds both layouts of release 1.5 with a metal fill drawn to
the kit's density rules and timed with the fill, and fixes the testbench's
status compare and the spare groups' clock power. The RTL, the spare groups
and ECO 1's logic are release 1.5's.

- **Metal fill** (specification, section 8.7; ``runs/2026-12-26-fill.rst``).
  The project's own rules (``flow/fill.json``, ``flow/fill.tcl``) draw seven
  shape sizes from 5 by 5 to 1 by 1 um on each of Metal1 to Metal5 at the
  kit's minimum spacings, and 10 to 5 um shapes on TopMetal1; none on
  TopMetal2, none in the SRAMs' obstructions on Metal1 to Metal4, and
  none within the fill-to-metal spacing of the die edge. The clock trunk
  and 444 nets that came near a timing target with fill
  (``flow/fill_nets.txt``) keep 1.0 um from it. The fill stays in the
  database, so the DEF, the GDS and the project's extraction hold the same
  shapes, and ECO 1 takes its fill again by the same rules.
- **Timing with the fill.** Setup and hold in both modes at the slow,
  typical and fast corners, the clock insertion, the port-register
  window, the SRAM clock advance, the slews and the power are taken on the
  project's extraction with and without the fill (``make fill-timing``,
  ``fill-timing-eco1``).
- **Density** is the project's own measurement (``make layer-density``):
  sign-off's density option stays off, because its deck holds TopMetal2,
  which the chip owns, to 25%. **Sign-off did not judge density.**
- **Testbench.** The expected-value mask of register reads covers every
  ring address, so the status registers 0x20 to 0x2F are compared on the
  base too; a fault on the status path that the old mask let pass now
  fails (``make bench-status-bad``, ``tb/README.rst`` section 3.1).
- **Clock power** (specification, section 8.8;
  ``runs/2026-12-26-clock-power.rst``). The 0.5 mW that release 1.5's spare
  groups cost was traced to two choices of the tree builder that flip with
  the registers' small moves beside the groups. The tree stage now builds
  the tree without the inputs' hold and takes out leaf buffers of single
  clock gates; the groups stay where they were.
- **ECO 1** is unchanged and follows the new base: its joins are chosen
  on the base (specification, section 9.4), and it takes one spare buffer
  more (21 spare cells).

**Release 1.6.1 is the layout to hand off.**

Both layouts are built by ``make signoff`` from a clean clone of commit
5399e9b (run full13: every stage of both layouts from committed files, the
hand-off views of each, the whole sign-off run of each configuration with
``--record`` beside the locked files, then ``make checks`` and ``make
checks-eco1``). Sign-off gives **SIGNOFF PASS** on the base (29 checks,
goals 8 of 8) and **SIGNOFF PASS** on ECO 1 (30 checks, ``frozen`` judged
and passing, goals 12 of 12). ``make checks`` passes 25 of its 26 checks and
``make checks-eco1`` 9 of 10; on both, ``layer-density`` fails on the Metal2
and Metal3 global minimum, which ``signoff/pending`` lists, so ``make
signoff`` ends with a failure and the release is not closed. With that
item open, ``signoff run --release`` was not run. CI (``.ci/run``) passed all
25 steps on 5399e9b in 19 minutes at four threads beside the release run,
and again on 27a22b9 in 15 minutes at eight threads. The commits after
5399e9b add the typical corner to ``make fill-timing``, whose figures in the
table were taken with it on full13's two databases, and change documents
only; the commit after 27a22b9 changes this README.

The table gives the targets of release 1.6 against the results of full13,
with release 1.5.1's figures (run full12). Figures with the fill are the
project's (``make fill-timing``, ``make check-targets``); sign-off's own
figures, which leave the fill out, stand in brackets where it reports one.

.. list-table::
   :header-rows: 1

   * - Target
     - Goal
     - Release 1.6 base (full13)
     - Release 1.6.1 ECO 1 (full13)
     - Release 1.5.1 (full12)
   * - Sign-off, lock included
     - SIGNOFF PASS
     - **SIGNOFF PASS**, 29 checks, goals 8 of 8
     - **SIGNOFF PASS**, 30 checks, ``frozen`` 10 of 10, goals 12 of 12
     - PASS, 30 checks
   * - Setup slack, sign-off, slow, func
     - at least +0.10 ns
     - +0.188 ns
     - +0.188 ns
     - +0.226 ns
   * - Hold slack, sign-off, fast
     - at least +0.05 ns
     - +0.097 ns
     - +0.097 ns
     - +0.097 ns
   * - Setup slack with the fill, worst of both modes and three corners
     - at least +0.10 ns
     - +0.114 ns (func, slow)
     - +0.114 ns
     - +0.135 ns, stock fill
   * - Hold slack with the fill, worst of both modes and three corners
     - at least +0.05 ns
     - +0.097 ns (fast)
     - +0.097 ns
     - +0.100 ns, stock fill
   * - Power on the workload, sign-off (with the fill)
     - at most 79.0 mW
     - 75.25 mW (76.25)
     - 75.26 mW (76.25)
     - 76.11 mW (76.66)
   * - Clock power, gates included (with the fill)
     - at most 13.0 mW
     - 11.35 mW (11.84)
     - 11.35 mW (11.84)
     - 12.27 mW (12.61)
   * - Clock insertion, slow, mean of the registers, with the fill
     - at most 2.10 ns
     - 2.013 ns (1.935)
     - 2.013 ns (1.935)
     - 1.964 ns (1.919)
   * - Inputs' hold needed at the pins, slow
     - at most 1.61 ns
     - 1.396 ns
     - 1.396 ns
     - 1.398 ns
   * - Clock-pin slew, typical
     - at most 100 ps
     - 92.2 ps (88.8)
     - 92.2 ps (88.8)
     - 92.4 ps (87.3)
   * - Port-register window
     - at most 0.15 ns
     - 0.087 ns (0.079)
     - 0.087 ns (0.079)
     - 0.105 ns (0.116)
   * - Worst slew against its limit, every corner
     - at most 80%
     - 78.1%
     - 78.1%
     - 74.1%
   * - SRAM clock advance, slow, with the fill
     - 0.35 to 0.65 ns
     - 0.466 to 0.553 ns
     - 0.466 to 0.553 ns
     - 0.462 to 0.511 ns
   * - Hold buffers
     - at most 800
     - 418
     - 418
     - 369
   * - Lanes in their halves, spine units on the spine
     - at least 98% and 90%
     - 99.82% and 99.99%; 99.09 to 99.88%
     - same
     - 99.83% and 99.99%; 99.08 to 99.88%
   * - Each lane's sums, routed wire over three classes
     - at most 1,037 and 947 mm
     - 956.6 and 918.1 mm
     - same
     - 959.8 and 921.0 mm
   * - Views' mean insertion against sign-off's
     - accounted for within 10 ps
     - views 1.960, check 2.013, sign-off 1.935 ns; fill 77 ps; each recomputed within 1 ps
     - the same within 0.1 ps
     - views 1.910, check 1.964, sign-off 1.919 ns
   * - Spare groups
     - every unit region, at least two at the ring node
     - 78 groups, 2,028 cells, 7 at the ring node; farthest cell 147.6 um (open core), 280.4 um (channel)
     - 21 spare cells used
     - 78 groups; 20 cells used
   * - Metal1 to Metal5 density, drawn and fill
     - 35 to 60% global; 25 to 75% in every window
     - 39.73, **32.02**, **32.40**, 41.69, 50.89%; windows 26.91 to 58.84%
     - 39.73, **32.02**, **32.40**, 41.67, 50.87%; windows 26.91 to 58.84%
     - 34.75, 20.59, 25.92, 28.63, 30.72%; windows down to 12.27%
   * - Activ density
     - 35 to 55% global; 25 to 65% in every window
     - 36.27%; windows 33.78 to 39.35%
     - same
     - 36.30%; 33.81 to 39.38%
   * - GatPoly, TopMetal1 density
     - at least 15%; 25 to 70%
     - 18.83%; 54.77%
     - same
     - 18.82%; 44.97%
   * - ECO 1 against its base
     - no cell added, removed, moved or resized; TopVia1 and TopMetal1 unchanged; ``clk`` setup and hold within 10 ps
     -  
     - 0, 0, 0, 0 (21 spares used, 57 nets routed again); TopVia1, TopMetal1 and its fill unchanged; setup and hold differ by 0 ps
     - 0, 0, 0, 0; setup -0.08 ps, hold 0 ps
   * - ECO's own paths, slow and fast, func and shift
     - within the goals
     -  
     - setup at least +7.109 ns, hold at least +0.156 ns (``make eco-paths``)
     - +7.109 ns and +0.164 ns
   * - Testbench
     - status registers compared on every read; a status-path fault fails
     - compared (sign-off bench 16 of 16); the fault of ``make bench-status-bad`` fails 4 of 12 runs
     - compared (16 of 16)
     - compared on ECO 1 only
   * - Clock power of the spare groups
     - traced; fixed at its cause or listed
     - traced and fixed in the tree stage: 11.35 mW against 12.27
     - the same
     - 0.5 mW over release 1.4, not traced
   * - Static IR drop, worst rail
     - at most 3%
     - 0.63%
     - 0.63%
     - 0.63%
   * - Pass, point and pose latency
     - at most 692, 18, 180 cycles
     - 672, 16, 160
     - 672, 16, 160
     - 672, 16, 160
   * - Cells, routed wire
     - reported
     - 113,115 synthesized and 2,028 spare cells, 12 SRAMs; 6,576,061 um
     - the same cells; 6,580,245 um
     - 6,594,851 and 6,598,868 um


Figures with the fill are the project's own, on its extraction of each
final database with its fill: ``make fill-timing`` and ``fill-timing-eco1``
for slack, power and the SRAM advance, ``make check-targets`` for the rows
from clock insertion to hold buffers. The release 1.5.1 column's figures
with fill come from the same scripts on full12's base with the stock fill.
The density rows are ``make layer-density``, the sums ``make check-sums``, the
views' row ``make insertion``, the spare row ``make check-spares`` and
``check-spares-eco1``, and the ECO's own paths ``make eco-paths``. Density
figures in bold miss the global minimum and stand in ``signoff/pending``.

Open items and limits of release 1.6.1, as recorded then:

``signoff/pending`` lists two open items of the project's own, both on the
density that sign-off does not judge:

- **Metal2 and Metal3 global density.** With their fill, Metal2 covers
  32.02% and Metal3 32.40% of the die on both layouts, against the kit's
  35% minimum (M2.j, M3.j). Every 800 um window meets its rule on every
  layer. The free area limits them: after the fill only 2.5% (Metal2) and
  4.1% (Metal3) of the die is left that would take a 1 um shape at the
  kit's spacing, and three ways of drawing the fill came within 0.5 point
  of each other (``runs/2026-12-26-fill.rst``). The chip's fill must make
  up the difference outside the blocks (integration notes, section 11).

The limits and weaknesses below are known and written down.

- The timing with the fill is judged on the project's extraction, which
  reads the worst setup 0.026 ns worse than sign-off's without the fill
  (0.041 ns on release 1.5.1); the clock insertion agrees within 1 ps.
- The clock-tree stage leaves the inputs' hold out while it builds and
  balances the tree, and reads the constraints again before any repair;
  no constraint of a later stage or of sign-off holds that exception
  (specification, section 8.8).
- Cells in the bank and point-buffer channels lie up to 280.4 um from a
  spare group, because the groups stay out of the channels; the open core
  is within 147.6 um (specification, section 8.6).
- A set and a clear of one flag in the same ring cycle (the set wins) is
  judged only by the ECO's bench with the probes bound (``make
  bench-probes-eco1``); sign-off's bench runs without the probes and would
  not catch a clear that wins.
- The flags' soundness rests on the derivation of specification section
  7.3 and the bench's assertion on every capture. The shortest result
  spacing is 445.2 ns (a one-point window is singular and aborts its
  solve), not the 1.4 us first estimated; it exceeds the launch spacing by
  137 ns.
- The first status capture after a ring reset can bring the status that
  the core launched before the reset. The flags collect that result again
  when the ``WINDOWS`` that it brings is odd, and not when it is even
  (interface, section 5.4).
- The spare-cell mapping was proved equal to the patched RTL on run
  full10's netlist once, outside the committed checks; sign-off's ``equiv``
  proves the ECO's final netlist against the patched RTL's synthesis.
- The lanes' sums stay in the band between each lane's inner bank row and
  the spine (956.6 and 918.1 mm over three classes, targets 1,037 and 947); no
  nearer place exists inside the fixed regions (section 8.2).
- The routing stage, where CI ends, reaches only a small positive setup
  slack, because its repair aims at zero; the closing stage takes it on.
- Frozen against gated RTL: units proved one by one and lockstep simulation
  of both RTLs, with ``scan_en`` and ``test_mode`` at 0
  (``tests/frozen/README.rst``). The handshake proof runs at 8 data bits in
  CI; the full widths were proved once, on the frozen RTL.
- The SRAM clock advance and the insertion breakdown are judged at the slow
  corner only.
- Sign-off's RTL check rests some compare points on random simulation, and
  compares with ``scan_en`` at 0; the project's own equivalence check proves
  the routed netlist equal to the RTL in CI.
- ``--release`` DRC leaves out the kit's extra rules, as sign-off does for a
  release of over 10,000 cells; the SRAMs are black boxes in DRC and LVS.
- Some mutants survive sign-off's draw; each is explained in
  ``tb/README.rst``, section 7.
- The project's configuration adds a functional input budget on ``scan_in``,
  a tighter constraint of its own than the specification's limits.

1.3 Release 1.5 and 1.5.1
-------------------------

Release 1.5 adds spare cells to the base layout and proves them with one
functional change made in the metal layers alone (specification, sections
8.6 and 9; ``runs/2026-12-25-eco1.rst``):

- Release 1.5, the base. Release 1.4's RTL and flow with 78 spare
  groups of 26 cells (two scan flops, muxes, NAND, NOR, AOI, OAI, XOR,
  inverters, buffers, a delay cell, antenna diodes and their own ties) on a
  200 um grid, seven of them in the ring node's area. They are placed by
  query after the placement's own improvement, fixed, kept from repair, and
  belong to no unit, region or scan chain. ``ID`` reads 0x1C90.
- Release 1.5.1, ECO 1. Two sticky flags in ``STATUS`` bits 6 and 7
  (``OVERFLOW_SEEN``, ``SINGULAR_SEEN``, write 1 to clear) and ``ID`` 0x1C91
  (interface specification, section 5.4), built from 20 spare cells by
  ``flow/eco_patch.tcl`` and ``eco/eco1.tcl`` on the base's final database. No
  cell is added, removed, moved or resized, and TopVia1 and TopMetal1 are
  unchanged. The RTL, testbench and model changes stand as patches in
  ``eco/``, which ``make`` applies to a copy.

Release 1.5.1 was the layout to hand off.

Both layouts are built by ``make signoff`` from a clean clone of commit
46cfcf8 (run full12: every stage of both layouts from committed files, the
hand-off views of each, the whole sign-off run of each configuration with
``--record`` beside the locked files, then ``make checks`` and ``make
checks-eco1``). Sign-off gives SIGNOFF PASS on the base (29 checks) and
SIGNOFF PASS on ECO 1 (30 checks, ``frozen`` judged and passing), each
with its goals; ``make checks`` passes all 21 of its checks and ``make
checks-eco1`` all 7. With nothing open, ``signoff run --release`` beside
the locked files gives
SIGNOFF PASS on ECO 1 with 31 checks, the record check among them (run
rel4), and on the base with 30 checks (run rel5); its DRC leaves out the kit's extra rules, as sign-off
does for a release of over 10,000 cells. CI (``.ci/run``) passed all 25 steps on
commit 0afc27d and again on 49f8dbb, in 16 and 17 minutes at four threads
beside the release runs; the commits after 49f8dbb change documents and
comments of the sign-off configurations only.

The table gives the targets of release 1.5 against the results of full12,
with release 1.4's figures (run full10).

.. list-table::
   :header-rows: 1

   * - Target
     - Goal
     - Release 1.5 base (full12)
     - Release 1.5.1 ECO 1 (full12)
     - Release 1.4 (full10)
   * - Sign-off, lock included
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks, goals 8 of 8
     - SIGNOFF PASS, 30 checks, ``frozen`` passes, goals 12 of 12
     - PASS, 29 checks
   * - Setup slack, slow, func, gating checks included
     - at least +0.10 ns
     - +0.226 ns
     - +0.226 ns
     - +0.267 ns
   * - Hold slack, fast
     - at least +0.05 ns
     - +0.097 ns
     - +0.097 ns
     - +0.094 ns
   * - Power on the sign-off workload
     - at most 79.0 mW
     - 76.10 mW
     - 76.11 mW
     - 75.61 mW
   * - Clock power, gates included
     - at most 13.0 mW
     - 12.27 mW
     - 12.27 mW
     - 11.77 mW
   * - Cells added, removed, moved or resized from the base
     - none
     - ..
     - 0, 0, 0, 0 (61 nets routed again)
     - ..
   * - Worst setup and hold of ``clk`` against the base
     - within 10 ps
     - ..
     - setup -0.08 ps, hold 0 ps
     - ..
   * - ECO's own paths, slow and fast, func and shift
     - within the goals
     - ..
     - setup at least +7.109 ns, hold at least +0.164 ns (``make eco-paths``)
     - ..
   * - Clock insertion, slow, mean of the registers
     - at most 2.10 ns
     - 1.964 ns (1.919)
     - 1.964 ns (1.919)
     - 2.091 ns (2.046)
   * - Inputs' hold needed at the pins, slow
     - at most 1.61 ns
     - 1.397 ns
     - 1.398 ns
     - 1.501 ns
   * - Clock-pin slew, typical
     - at most 100 ps
     - 92.4 ps (87.3)
     - 92.4 ps (87.3)
     - 88.2 ps (86.6)
   * - Port-register window
     - at most 0.15 ns
     - 0.105 ns (0.116)
     - 0.105 ns (0.116)
     - 0.093 ns (0.110)
   * - Worst slew against its limit, every pin
     - at most 80%
     - 74.1%
     - 74.1%
     - 76.0%
   * - Hold buffers
     - at most 800
     - 369
     - 369
     - 374
   * - Lanes in their halves, spine units on the spine
     - at least 98% and 90%
     - 99.83% and 99.99%; 99.08 to 99.88%
     - same
     - 99.85% and 99.97%; 99.08 to 99.94%
   * - Each lane's sums, routed wire over three classes
     - at most 1,037 and 947 mm
     - 959.8 and 921.0 mm
     - same
     - 949.4 and 913.6 mm
   * - Views' mean insertion against sign-off's
     - accounted for within 10 ps
     - ..
     - views 1.910, check 1.964, sign-off 1.919 ns; each recomputed within 1 ps
     - views 2.037, check 2.091, sign-off 2.046 ns
   * - Scan
     - full scan
     - 16 chains, 12,558 flops; 156 spare flops counted apart
     - ECO's 3 flops in the ``ring_clk`` chain (761); 153 spare flops apart
     - 16 chains, 12,558 flops
   * - Spare groups
     - every unit region, at least two at the ring node
     - 78 groups, 2,028 cells: lane 0 28, lane 1 25, spine 21, pose 1, edge 3; 7 in the ring node's area
     - 20 spare cells used; what remains in integration notes, section 10.4
     - none
   * - Static IR drop, VDD and VSS
     - at most 3%
     - 0.63% (worst rail)
     - 0.35% and 0.63%
     - 0.34% and 0.66%
   * - Pass, point and pose latency
     - at most 692, 18, 180 cycles
     - 672, 16, 160
     - 672, 16, 160
     - 672, 16, 160
   * - Cells, routed wire
     - reported
     - 113,115 synthesized and 2,028 spare cells, 12 SRAMs; 6,594,851 um
     - the same cells; 6,598,868 um
     - 113,115 and 12 SRAMs; 6,533,432 um


Figures in the rows of clock insertion to hold buffers are the project's
own check (``make check-targets``) on each final database with its metal
fill; sign-off's own figures stand in brackets where it reports one. The
sums figure is ``make check-sums``, the views' row ``make insertion``, the
spare row ``make check-spares`` and ``check-spares-eco1``, and the ECO's own
paths ``make eco-paths``, run after full12 on its ECO layout and sign-off
folder. The ECO's netlist for the equivalence check is the patched RTL
synthesized (112,947 cells); its layout holds the base's cells.

1.4 Release 1.4
---------------

Release 1.4 keeps release 1.3's RTL and changes the flow where a
measurement of release 1.3's layout named the cause (``runs/2026-12-25-handoff.rst``):

- The clock trunk from the ``clk`` pin to the tree's first branching, 35% of
  the mean insertion, is built of buf_16 with its root beside the pin, and
  the large upper subtrees get buf_16 (specification, section 8.5).
- The gap between the two lanes' point-buffer stacks, where global routing
  detoured 234 nets round the macros, is a placement blockage, and the reset
  nets are built as trees by location (section 8.2).
- The scan chains keep the flops behind one clock gate together within each
  bin (section 8.4), which took the hold buffers from 919 to 396 on a trial.
- The routing stage reads the constraints again on real wires, the balances
  hold clock pins to the leaves' slew aim, and early port registers get a
  clock buffer of their own (section 8.5).

The lanes' sums were measured first. They already fill the band between
each lane's inner bank row and the spine, between the residual and the
solver, at the regions' density, so no place inside the fixed regions is
nearer their data flow, and their wire target follows from that budget
(section 8.2).

The layout of release 1.4 is the one built by ``make signoff`` from a clean
clone of commit 222cfa7 (run full10: every stage from committed files, the
whole sign-off run with ``--record`` beside the locked files, the hand-off
views, then ``make checks``). Sign-off gave **SIGNOFF PASS** with release
1.4's goals (setup, hold, power and clock power in
``signoff/galangal_icp.toml``), and ``make checks`` passed every one of its 17
checks, release 1.3's layout targets among them. With nothing open,
``signoff run --release`` on the same layout, beside the locked files (run
rel3), gave **SIGNOFF PASS** with 30 checks, the record check among them;
its DRC leaves out the kit's extra rules, as sign-off does for a release of
over 10,000 cells. CI (``.ci/run``) passed all 22 steps on commit 05d466b
and again on 976d626, with the routing stage's check passing and no
pending row; the commits between them change documents and empty
``signoff/pending``, and the commits after 976d626 change documents only.

Release 1.4 was handed off in place of release 1.3. It met every target
of its own and every layout target of release 1.3, where release 1.3
missed two, and took 1.85 mW less power than release 1.3.

The table gives the targets of release 1.4 against the results of full10
and release 1.3's figures (run full9).

.. list-table::
   :header-rows: 1

   * - Target
     - Goal
     - Release 1.4 (full10)
     - Release 1.3 (full9)
   * - Sign-off, lock included
     - SIGNOFF PASS
     - **SIGNOFF PASS**, 29 checks; goals 8 of 8; ``--release``: PASS, 30 (rel3)
     - PASS, 29 checks; goals 8 of 8
   * - Setup slack, slow, func, gating checks included
     - at least +0.10 ns
     - +0.267 ns
     - +0.235 ns
   * - Hold slack, fast
     - at least +0.05 ns
     - +0.094 ns
     - +0.101 ns
   * - Power on the sign-off workload
     - at most 79.0 mW
     - 75.61 mW
     - 77.46 mW
   * - Clock power, gates included
     - at most 13.0 mW
     - 11.77 mW
     - 12.50 mW
   * - Clock insertion, slow, mean of the registers
     - at most 2.10 ns
     - 2.091 ns (2.046)
     - 2.232 ns (2.172)
   * - Inputs' hold needed at the pins, slow
     - at most 1.61 ns
     - 1.501 ns
     - 1.616 ns
   * - Clock-pin slew, typical
     - at most 100 ps
     - 88.2 ps (86.6)
     - 93.5 ps (91.4)
   * - Port-register window
     - at most 0.15 ns
     - 0.093 ns (0.110)
     - 0.076 ns (0.107)
   * - Worst slew against its limit, every pin
     - at most 80%
     - 76.0%
     - 77.5%
   * - Hold buffers
     - at most 800
     - 374 (and 397 SRAM input delay cells)
     - 620 (and 468 SRAM input delay cells)
   * - Lanes in their halves, spine units on the spine
     - at least 98% and 90%
     - lane 0 99.85%, lane 1 99.97%; solver 99.08%, histogram 99.94%, control 99.35%
     - 99.80%, 99.94%; 99.07 to 99.96%
   * - Routing stage (CI's route check)
     - no negative slack, no pending row
     - +0.028 ns, passes (CI and full10)
     - -2.438 ns, listed as open
   * - Each lane's sums, routed wire over three classes
     - at most 1,037 and 947 mm
     - 949.4 and 913.6 mm
     - 1,006.5 and 919.4 mm
   * - Views' mean insertion against sign-off's
     - accounted for within 10 ps
     - views 2.037, check 2.091, sign-off 2.046 ns; each step within 1 ps
     - not traced
   * - SRAM clock advance, slow, func
     - 0.5 +- 0.15 ns
     - 0.481 to 0.538 ns, all 12 within
     - 0.351 to 0.556 ns
   * - Pass, point and pose latency
     - at most 692, 18, 180 cycles
     - 672, 16, 160
     - same
   * - Cells, routed wire
     - reported
     - 113,115 and 12 SRAMs; 6,533,432 um
     - 113,115 and 12 SRAMs; 6,796,848 um

Figures in the rows of clock insertion to hold buffers are the project's
own check (``make check-targets``) on the final database with its metal fill;
sign-off's own figures stand in brackets where it reports one. The sums
figure is ``make check-sums``, the views' row ``make insertion``
(specification, section 8.5). Synthesis counts 113,115 standard cells and
the 12 SRAMs, 113,127 instances in all.

1.5 Release 1.3
---------------

Release 1.3 gates the clocks of the register groups that load under one
condition (specification, section 6.4): 120 gates beside the three that the
lanes and the solver had. This is the one RTL change after the freeze at
commit 36b417a, and its reason is sign-off's power split on release 1.2,
where the flops' own power at their clock pins was about 41.5 of
89.53 mW. The clock tree loses release 1.2's sizing step, the SRAM inputs'
hold is designed with delay cells beside the pins, and the closing stage
trims slew and load (section 8.5). The placement regions of release 1.2
stay.

The layout of release 1.3 is the one built by ``make signoff`` from a clean
clone of commit 4a2bdd6 (run full9: every stage from committed files, the
whole sign-off run with ``--record``, beside the locked files, then
``make checks``). Sign-off gave **SIGNOFF PASS** with release 1.3's goals.
``make checks`` failed on two of the project's own targets: the registers'
mean clock insertion at the slow corner was 2.232 ns against 2.10, and the
inputs needed 1.616 ns of hold after the edge at the pin against 1.61.
``--release`` was not run. Release 1.3 was handed off in place of
release 1.1 because it met every sign-off check and goal at 16% less
power. ``runs/2026-12-25-gating.rst`` holds its trials and records.

The table gives the targets of release 1.3 against the results of full9.
Figures in the rows of clock insertion to hold buffers are the project's
own check (``make check-targets``) on the final database with its metal
fill; sign-off's own figures stand beside them where it reports one.

.. list-table::
   :header-rows: 1

   * - Target
     - Goal
     - Release 1.3 (full9)
     - Release 1.2 (full7)
     - Release 1.1 (full5)
   * - Sign-off, lock included
     - SIGNOFF PASS
     - **SIGNOFF PASS**, 29 checks; goals 8 of 8
     - PASS, 28 (power goal failed)
     - PASS, 28; 30 with ``--release``
   * - Setup slack, slow, func, gating checks included
     - at least +0.10 ns
     - +0.235 ns
     - +0.156 ns
     - +0.175 ns
   * - Hold slack, fast
     - at least +0.05 ns
     - +0.101 ns
     - +0.092 ns
     - +0.0996 ns
   * - Power on the sign-off workload
     - at most 86.0 mW
     - 77.46 mW
     - 89.53 mW
     - 92.13 mW
   * - Clock power, gates included
     - at most 16.0 mW
     - 12.50 mW
     - 13.49 mW
     - 16.07 mW
   * - Clock insertion, slow, mean of the registers
     - at most 2.10 ns
     - **2.232 ns, missed** (sign-off 2.172 ns)
     - 2.68 ns
     - 2.10 ns (2.154 by this check)
   * - Inputs' hold needed at the pins, slow
     - at most 1.61 ns
     - **1.616 ns, missed**
     - 2.26 ns
     - 1.61 ns (1.613 by this check)
   * - Clock-pin slew, typical
     - at most 100 ps
     - 93.5 ps (sign-off 91.4 ps)
     - 110.6 ps
     - 90.7 ps
   * - Port-register window
     - at most 0.15 ns
     - 0.076 ns (sign-off 0.107 ns)
     - 0.221 ns
     - 0.134 ns
   * - Worst slew against its limit, every pin
     - at most 80%
     - 77.5%
     - 96%
     - 75% (76.4% by this check)
   * - Hold buffers
     - at most 800
     - 620 (and 468 SRAM input delay cells)
     - 1,203
     - 727
   * - Lanes in their halves, spine units on the spine
     - at least 98% and 90%
     - lane 0 99.80%, lane 1 99.94%; solver 99.19%, histogram 99.96%, control 99.07%
     - 99.7 to 100%, 98.6 to 100%
     - 58.7 to 62.8%
   * - SRAM clock advance, slow, func
     - 0.5 +- 0.15 ns
     - 0.351 to 0.556 ns, all 12 within
     - 0.393 to 0.539 ns
     - 0.427 to 0.553 ns
   * - Pass, point and pose latency
     - at most 692, 18, 180 cycles
     - 672, 16, 160
     - same
     - same
   * - Cells, routed wire
     - reported
     - 113,127 synthesized; 6,796,848 um
     - 117,750; 6,978,175 um
     - 117,750; 6,808,427 um

1.6 Release 1.2
---------------

Release 1.2 places the logic by its data flow, as the specification's
floorplan plans (section 8.2): each lane in its own half, the histogram,
iteration control, solver, ring node and crossings on a spine along the
centre line, the pose output at the spine's east end and the loaders in the
north-west corner. It builds a leaner clock tree and sizes the tree down
after routing (section 8.5). The RTL, the netlist, the outline and the
constraints are those of release 1.1.

The layout of release 1.2 is the one built by ``make signoff`` from a clean
clone of commit ee92c16 (run full7: every stage from committed files, the
whole sign-off run with ``--record``, then ``make checks``). The verdict is
**SIGNOFF OPEN**: the run itself gave SIGNOFF PASS with 28 checks, but its
commit did not yet hold release 1.2's power goals; judged with them
(``--only power,goals`` on the same layout, run so_full7_goals), the power
goal fails (89.53 mW against 89.4) and the clock power goal passes
(13.49 mW against 14.96), and the power goal stands in ``signoff/pending``
after three attempts. CI (``.ci/run``) passed 21 of 21 steps on commits
ee92c16 and a1693b0 (10 minutes at 8 threads), with the region check and
its bad-input step; later commits change documents only. ``runs/2026-12-25-regions.rst``
holds the measurements of release 1.1, the trials and the closing lines of
the reports.

**Release 1.1 stays the release.** Release 1.2 meets its clock power goal
and misses its power goal by 0.13 mW, and five figures of release 1.1 got
worse with the leaner clock tree (marked below), where release 1.2's
targets ask them to stay or improve. Each stands in ``signoff/pending`` with
its figure and cause, and the layout of release 1.1 remains the one to
hand off until they are closed.

The table gives the targets of release 1.2 against its results (run full7
unless named) and release 1.1's figures (run full5).

.. list-table::
   :header-rows: 1

   * - Target
     - Goal
     - Release 1.2
     - Release 1.1
   * - Lanes in their own halves, final layout
     - at least 98% of each lane's cell area
     - lane 0 99.7%, lane 1 100.0%; placed 99.8%, 99.99%
     - 62.8%, 58.7%
   * - Spine units on the spine, final layout
     - at least 90% each
     - solver 98.6%, histogram 100.0%, control 99.3%
     - 76.6%, 0.3%, 13.0%
   * - Power on the sign-off workload
     - at most 89.4 mW (release 1.2's goal)
     - **89.53 mW, missed by 0.13 mW** (pending)
     - 92.13 mW
   * - Clock power
     - at most 14.96 mW (release 1.2's goal)
     - 13.49 mW
     - 16.07 mW
   * - Setup slack, slow corner, func
     - at least +0.10 ns
     - +0.156 ns
     - +0.175 ns
   * - Hold slack, fast corner
     - at least +0.05 ns
     - +0.092 ns
     - +0.0996 ns
   * - SRAM clock advance, slow corner, func
     - 0.5 +- 0.15 ns for every macro
     - 0.393 to 0.539 ns, all 12 within
     - 0.427 to 0.553 ns
   * - Clock-pin slew at typical
     - at most 150 ps; release 1.1's figure or better
     - **110.6 ps, worse** (pending)
     - 90.7 ps
   * - Port-register clock arrival
     - within 0.5 ns of the mean; 1.1's figure or better
     - **0.221 ns, worse** (pending)
     - 0.134 ns
   * - Static IR drop at the assumed feed points
     - at most 3%; 1.1's figures or better
     - VDD 0.385% (better), **VSS 0.677%, worse** (pending)
     - VDD 0.617%, VSS 0.454%
   * - Slew, load, fanout
     - Liberty limits; 1.1's figures or better
     - none over; worst load 275.4 fF (better); **worst slew at 96% of its limit** (2.413 of 2.507 ns at a hold cell, worse, pending); fanout 8
     - none over; 278.8 fF; 0.449 of 0.595 ns; 8
   * - Outline
     - 3:2, frozen die area 3,865,997 um2
     - unchanged: 2398.08 x 1598.94 um
     - same
   * - DRC, LVS, antennas, routing
     - clean, no waiver
     - pass; 0 router violations; density not checked by sign-off
     - pass
   * - Routed wire length
     - reported
     - 6,978,175 um (+2.5%)
     - 6,808,427 um
   * - Hold buffers
     - counted (``make costs``)
     - 1,203, of which 386 feed SRAM inputs alone (more)
     - 727, 77
   * - Clock insertion, slow corner, mean
     - follows the tree (integration notes); inputs' hold 1.1's or better
     - 2.68 ns; **inputs' hold up to 2.26 ns, worse** (pending)
     - 2.10 ns; 1.61 ns
   * - Pass, point and pose latency
     - at most 692, 18 and 180 cycles
     - 672, 16, 160
     - same
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks, without the power goals; **power goal fails** with them (so_full7_goals): OPEN
     - PASS, 28; release bars 30 (rel2)


1.7 Release 1.1
---------------

Release 1.1 gives each SRAM the clock advance that the specification plans
(section 8.5): each pair of macros facing each other across a channel has a
branch of the clock tree of its own, which brings the macro clock 0.5 ns
ahead of the flops that capture its read data. The RTL and the netlist are
those of release 1.0 (frozen at 36b417a); the clock tree, the closing
stage and their checks changed.

Release 1.1 is the layout built by ``make signoff`` from a clean clone of
commit 1bf1c81 (run full5: every stage from committed files, the whole
sign-off run with ``--record``, then ``make checks``), judged again by
``signoff run signoff/galangal_icp.toml --release`` at commit ad59b97 in a
clone beside the locked files (run rel2, same layout and constraints). The
verdict is **SIGNOFF PASS**: 30 checks pass, lock and record among them,
and frozen, rebuilt, levels and faults are not applicable (nothing frozen,
no committed view to rebuild, no hardened sub-block, no project-specific
fault listed). Nothing is open in ``signoff/pending``. CI (``.ci/run``) passed
20 of 20 steps on commits 1bf1c81, ad59b97 and c1a9f16 (the last in
10 minutes at 8 threads); later commits change documents only. ``runs/2026-12-25-advance.rst``
holds the trials, the costs of the advance and the closing lines of both
reports.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification or goal
     - Release 1.1
     - Run
     - Release 1.0 (full4)
   * - Setup slack, slow corner, func
     - at least +0.10 ns (release 1.1's goal)
     - +0.175 ns (a reset recovery check); ``goals`` passes
     - full5
     - +0.0097 ns
   * - Hold slack, fast corner
     - at least +0.05 ns (release 1.1's target)
     - +0.0996 ns
     - full5
     - +0.098 ns
   * - SRAM clock advance, slow corner, func
     - 0.5 +- 0.15 ns for every macro
     - 0.427 to 0.553 ns, all 12 within; 0.19 to 0.25 ns at fast (not judged)
     - full5, clock spread after closure
     - none: -0.30 to +0.07 ns on its tree
   * - SRAM reads, slow corner
     - no longer the worst class
     - +0.71 ns; worst ``clk`` data paths are lane multipliers at +0.39 ns
     - full5, ``make costs``
     - +0.0097 ns, the worst class
   * - Core clock, 7.81 ns, every corner and mode, 5% OCV
     - met
     - met
     - full5
     - met
   * - Clock-pin slew at typical
     - at most 150 ps; 1.0's figure or better
     - 90.7 ps
     - full5
     - 107.9 ps
   * - Port-register clock arrival
     - within 0.5 ns of the mean; 1.0's figure or better
     - 0.134 ns at worst (every corner and mode)
     - full5
     - 0.394 ns (clk in func at slow 0.169)
   * - Static IR drop, fed at the assumed TopMetal2 crossings
     - at most 3%; 1.0's figure or better
     - VDD 0.617%, VSS 0.454% (VSS **worse** by 0.009 points)
     - full5
     - VDD 0.641%, VSS 0.444%
   * - Power, workload at typical
     - reported; 1.0's figure or better
     - 92.1 mW, clock 16.1 mW (**worse** by 1.6 mW)
     - full5
     - 90.5 mW, clock 15.0 mW
   * - Slew, load, fanout
     - Liberty limits; 1.0's figures or better
     - none over; worst load 278.8 fF (better), worst data slew 0.449 ns at slow (**worse**, limit 0.595)
     - full5
     - none over; 291.5 fF, 0.348 ns
   * - Outline
     - 3:2, frozen die area 3,865,997 um2
     - unchanged: die 2398.08 x 1598.94 um, 3,834,385 um2
     - full5
     - same
   * - DRC, LVS, antennas, routing
     - clean, no waiver
     - pass; 0 router violations; DRC without metal density (not checked by sign-off)
     - full5
     - pass
   * - Pass, point and pose latency
     - at most 692, 18 and 180 cycles
     - 672, 16, 160
     - full5 bench; ``make bench-probes`` (CI)
     - same
   * - Cells, coverage, mutants
     - as 1.0 (RTL frozen)
     - 117,750 cells; 99.61% lines, 98.98% branches; 26 of 30 and 18 of 20 killed
     - full5
     - same
   * - Sign-off
     - SIGNOFF PASS
     - **SIGNOFF PASS**, 28 checks pass; with the release bars 30
     - full5; rel2
     - PASS, 28 checks; rel1 30

The worst setup end is now a reset recovery check, ``u_core_reset.stage[2]``
to the reset pins of lane 1's bank capture flops (+0.175 ns); the worst
data paths of ``clk`` are the lane multipliers, such as
``gen_lane[1].u_lane.u_residual.j0[9]`` to
``gen_lane[1].u_lane.u_sums.u_s01.upper_product[25]`` (+0.394 ns), and the
SRAM reads follow at +0.71 ns (full5).

