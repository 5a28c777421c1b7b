.. ===========================================================================
.. design_review.rst : review findings against the plan
.. ===========================================================================

===========================
Galangal-ICP design review
===========================

1 Findings
==========

The plan was read against the requirements, and each finding below was
shown with a failing case. The table gives the fix taken into the
specification and the test or run that covers it. R1 to R9 come from the
first reading, C1 to C4 from a second one, R10 to R14 from the reading
of the register clock gating (specification 6.4), R15 to R19 from the
reading of release 1.4's plan (hand-off figures, routing and the lanes'
sums), R20 to R25 from the reading of release 1.5's plan (spare cells
and the first metal-only ECO, specification 8.6 and 9), R26 to R29
from the reading of release 1.6's plan (metal fill, timing with the fill
and the testbench's status compare, specification 8.7 and 8.8), and R30
to R34 from the reading of release 1.7's plan (the 140 MHz speed grade,
specification 10), and R35 from a reload that ended short while a window
was complete on revision 1.7.1 (ECO 2, specification 9.6). The
status column says whether the covering test or run exists and passes
today.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 22 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - R1
     - A 60 x 60 px contour at (2048, 1536): rotation sums near 3.4e9 px2
       against translation sums near 500 make the 32-bit solve singular
       or wrong by 0.5 px.
     - high
     - Jacobian and residual relative to the window's bounding-box centre,
       one power-of-two scale for each unknown, each pivot tested against
       its own diagonal (specification 4.2, 4.7, 4.9).
     - Model test of the fixed-point solve against double precision at
       four positions and a straight edge; bench windows near the image
       corners.
     - pass: model test and bench in CI and in the whole runs full4 and
       full5
   * - R2
     - A registered ``pose_ready`` repeats a transfer; a registered
       ``pts_tready`` takes the beat after ``tlast`` while iterating.
     - high
     - ``pose_ready`` acts on the result register directly; each input
       stream has a registered ready and one skid entry.
     - Bench runs with ``pose_ready`` high and toggling; back-to-back
       windows with ``pts_tvalid`` held across ``tlast``.
     - pass: bench in CI and in full4 and full5
   * - R3
     - Stacked point-buffer macros leave one macro's pins under the
       other's blocked edge.
     - high
     - The two point-buffer macros of a lane are mirrored about a 60 um
       channel that opens east, at the west edge beside the lane's inner
       bank row (specification 8.2).
     - Global and detailed routing of the full netlist (runs r8 onwards, 0
       violations); floorplan check of orientation and channel in CI; the
       whole runs full2 to full5 (routing, DRC, LVS).
     - pass (full4, full5)
   * - R4
     - At ``LANES`` = 1 one lane cannot hold a full window.
     - medium
     - Point-buffer depth is 1,024 / ``LANES`` per lane (four macros at one
       lane), depth select after the registered read.
     - Reference model at one lane against every committed result, and
       every bench run with latency probes on the top at ``LANES`` = 1
       (``make lanes1``, in CI).
     - pass: 144 results equal, 12 of 12 bench runs, 1,185-cycle
       iteration against 1,204; no trial synthesis at one lane was run
   * - R5
     - An asynchronous reset clears pose data while ``pose_valid`` is still
       high, and a crossing captures cleared data.
     - medium
     - Handshake flops clear on a clock edge before the rest of the domain;
       hold registers keep their data until the request falls
       (specification 6.2, 7).
     - Bench runs with each reset in each cycle of a pose transfer and of
       a configuration and status transfer.
     - pass: bench in CI and in full4 and full5
   * - R6
     - ``scan_out`` toggles in ``func`` without a budget; functional
       outputs toggle in ``shift`` without one.
     - medium
     - Functional budgets hold in both modes; ``scan_out`` is gated by
       ``scan_en``; bypassed resets bounded in ``shift``.
     - ``signoff run --early`` on the stitched netlist; the whole run.
     - pass: early run in CI; sdc, constrained, crossings and slack in
       both modes in the whole runs full4 and full5
   * - R7
     - The cell estimate assumes a full-adder cell the library lacks.
     - medium
     - Operands no wider than the formats need; the first synthesis sets
       the count.
     - First synthesis of the lane and of the block.
     - done
   * - R8
     - Utilization reads 65% or 75% by definition; channels stay empty
       while the lane band crowds; SRAM input hold near 1.0 ns at slow.
     - medium
     - Both figures reported; bank-side stages in the channels; SRAM input
       hold designed.
     - Trial global route with density map; placed hold at both corners;
       hold at every corner in the whole run.
     - pass: channel regions and capture flops at the macro pins
       (runs/2026-12-24-routing.rst); hold met at all corners in full4 and full5
   * - R9
     - IR drop fed over whole TopMetal1 pins shows almost nothing.
     - medium
     - The block is fed only at the assumed TopMetal2 crossings.
     - Sign-off ``ir`` with those sources.
     - pass: 0.64% on VDD and 0.44% on VSS in full4, 0.62% and 0.45% in
       full5, fed at the 98
       assumed crossing points of each net
   * - C1
     - ``rst_n`` falls between edges with ``pose_valid`` and ``pts_tready``
       high: the next edge hands over a pose of zeros and takes a point
       into logic in reset, and the synchronous clear can meet the
       handshake flops' setup window.
     - high
     - The reset pin enters a two-stage synchronizer with no asynchronous
       path, the handshake flops clear first, and the rest of the domain
       one edge later (specification 6.2).
     - Bench run with ``rst_n`` asserted in each cycle of a pose transfer
       and of a point stream.
     - pass: bench in CI and in the whole runs full4 and full5
   * - C2
     - Two copies on one ring answer the same address, so neither can be
       configured or read alone.
     - high
     - Ring packets are addressed by hop count, decremented by each node
       (interface 5.1).
     - Bench packet for hop 1 that passes the node with its hop reduced.
     - pass: bench in CI and in the whole runs full4 and full5
   * - C3
     - A model load that straddles a window's ``tlast`` leaves the window
       iterating on a half-replaced grid.
     - high
     - A load is one unit up to ``mdl_tlast``; a window waits for a load in
       progress, and no load starts while a window iterates or is complete
       with model valid set (specification 5.4).
     - Bench run with a model load started while a window fills.
     - pass: bench in CI and in the whole runs full4 and full5
   * - C4
     - A core reset shorter than a ring cycle hides the request's fall, so
       the stale acknowledge answers the next request.
     - medium
     - After its own reset a handshake source waits for its acknowledge
       synchronizer to refill and for the acknowledge to be low; the
       minimum reset is 200 ns (specification 6.2, 7.2).
     - Bench runs with each reset at its minimum length in each cycle of a
       transfer between the clocks.
     - pass: bench in CI and in the whole runs full4 and full5
   * - R10
     - Release 1.1's tree took 16.07 mW of clock power, and the new gate
       cells count in the clock network, so a tree with 1.1's edge rates
       comes near 17 mW against the first draft's 14.96 mW goal; the first
       draft's total had no margin and left out the histogram's 704 bin
       flops on the ungated clock.
     - high
     - Clock power goal of 16.0 mW with the gates, the histogram bins
       gated, and the estimate replaced by measured duties before the RTL
       change (specification 6.4).
     - Duty table and estimate in the specification ahead of the RTL
       commit; sign-off ``power`` with both goals on the final layout.
     - pass: the table and estimate in the specification (6.4) ahead of the
       RTL change; power 77.46 mW and clock power 12.50 mW in the whole run
       full9
   * - R11
     - A lane's stage-13 flops under the coarse gate and an outer-product
       stage on a gate of its own from ``clk`` part at the coarse gate's
       input, which costs about 0.1 ns of shared-path credit at slow.
     - medium
     - A group inside a lane or the solver gets its gate behind that
       unit's coarse gate, in place of a first-level buffer of its subtree.
     - Setup and hold of the lane multiplier and stage-13 paths on the
       placed and final layouts, against release 1.2's.
     - pass: the sums' product and total registers at +0.283 and +0.358 ns
       of setup placed and +0.401 and +0.459 ns final (release 1.2: +0.423,
       +0.544; +0.059, +0.066), hold at fast +0.266 and +0.250 ns final
       (+0.248, +0.207); the lanes' sums stay on the lane clock (duty over
       90%)
   * - R12
     - A pass-only coarse enable ANDed into the lanes' group gates would
       never load the pose and derived-term registers, which load at
       window start and at the pose commit.
     - medium
     - No coarse enable in a group's enable; each group keeps its clock,
       and the coarse enable covers every cycle in which a flop of the
       unit loads.
     - The testbench (every window's initial pose and committed pose) and
       the one-lane run.
     - pass: bench in full9 and in CI, one-lane run in CI
   * - R13
     - Duty counted over all cycles makes a lane's slot-valid enable look
       under 76% busy, so it is gated where the gate saves about 3% and
       its own clock pin toggles.
     - medium
     - Duty is counted over the cycles in which the parent clock runs;
       groups at 90% or more stay ungated.
     - The gate table with each parent clock and duty
       (``make gating-duty``), and the gated groups' power from sign-off's
       instance table on the final layout.
     - pass: ``make gating-duty``; the gated groups' power in full9 is 0.77
       mW against 11.82 mW on release 1.2
   * - R14
     - Balancing the gate outputs with the SRAM branches pulls each
       macro's advance to near zero and leaves gated flops late by their
       gate's subtree (about 0.3 ns for the pose output's 160 port
       registers, against the 0.15 ns window).
     - low
     - The flops behind every gate are balanced with the ungated flops,
       and the SRAM branches are built after that balance and tuned to
       their window (specification 8.5).
     - The clock check (advance of each macro) and the port-register
       window check on the final layout.
     - pass: all 12 macros at 0.351 to 0.556 ns after closure in full9; port
       registers within 0.076 ns of the mean (``make check-targets``)
   * - R15
     - A wire target of 100 mm a lane for the sums (release 1.1's figure)
       has no room inside the fixed regions: release 1.1's lanes were only
       58.7 to 62.8% in their halves, and a sums group beside the spine
       needs about 480,000 um2 at 72%.
     - high
     - A room budget for the sums in each half first, with the three
       classes of net (into, inside, out) and a placement estimate
       correlated once to routed wire; the target follows from it
       (specification 8.2). The budget found the sums already filling the
       band between bank row and spine, so no layout attempt was made.
     - ``make sums-wire`` and ``make check-sums`` on every trial and on the
       final layout; ``check-sums-bad`` in CI.
     - pass: 949.4 and 913.6 mm routed on full10 (limits 1,037 and
       947 mm); ``check-sums-bad`` in CI
   * - R16
     - Power goals of 77.5 and 12.6 mW leave 0.04 and 0.10 mW over
       release 1.3, while layouts of one netlist already differ that much.
     - high
     - Goals of 79.0 and 13.0 mW (about 2% and 4% over release 1.3).
     - Sign-off ``power`` with the goals on the final layout.
     - pass: 75.61 mW and 11.77 mW in full10 (goals 79.0 and 13.0 mW)
   * - R17
     - A plain frozen-against-gated comparison fails on correct RTL: the
       point loader's word, the reciprocal's quotients, the trim threshold
       and the solver step now load under narrower conditions, and differ
       in cycles in which no reader uses them.
     - high
     - Each such output compared only in its read cycles, and every port
       of the block in every cycle; the units that the gating left equal
       proved one by one.
     - ``make frozen-units``, ``frozen-compare`` and
       ``frozen-compare-bad`` (a quotient's last digit changed), in CI.
     - pass: 10 unit proofs and 15 units unchanged; 18 runs, 962,414
       cycles compared; the mutant fails on ``quotient[0]``
   * - R18
     - The routing fix and a sums move act on the same area, so a fix
       judged on release 1.3's placement could be undone by the move.
     - medium
     - The sums were measured first; they stand in the band east of the
       residual, not beside the point buffers, and were not moved. The
       crowding was judged on its own cause: cells in the gap between the
       two point-buffer stacks, which now holds a placement blockage.
     - ``make congestion-near`` on the clock-tree database, and CI's route
       check on the routing stage.
     - pass: beside lane 0's stack 349 tracks of overflow and 111 detoured
       nets on full10 (full9: 1,239 and 234), worst detoured slack
       +0.805 ns; routing stage at +0.028 ns in CI and in full10
   * - R19
     - ``make checks`` reads the finished layout, which CI does not build,
       so a CI step running it fails on missing files or builds the
       closing stage past CI's time.
     - medium
     - ``make checks`` runs every check and lists the failures; CI runs the
       same runner on the checks that read its own products
       (``make checks-ci``), and a step shows it naming two failures on two
       broken inputs (``make checks-bad``).
     - CI steps ``checks`` and ``checks_bad``; the full set in
       ``make signoff``.
     - pass: CI steps ``checks`` (10 of 10) and ``checks_bad``; full10's
       ``make checks`` ran 17 checks, all passed
   * - R20
     - Collecting the result flags in the core loses or repeats them: a
       core reset between launch and capture clears a new bit in the hold
       register and not the rest, and a collector on the pose data's gated
       clock never clears after a launch.
     - high
     - The flags stay in the ring node and take a change of ``WINDOWS``
       bit 0 as a new result. Derived in specification 7.3: shortest result
       spacing 445.2 ns (57 cycles, a one-point window is singular and
       aborts the solve), launches at most 307.8 ns apart, longest status
       latency 434.4 ns.
     - The ECO's testbench: the assertion that the ``WINDOWS`` copy
       advances by at most one at each capture, back-to-back one-point
       windows, each reset alone in mid-traffic.
     - pass: ECO bench 16 of 16 runs and mutants on the patched RTL (CI
       step ``eco1_function``), ``make bench-probes-eco1`` 12 of 12
   * - R21
     - With sign-off's density option on, the kit's deck asks for 25% of
       TopMetal2, which the block leaves to the chip, so no layout can
       pass it and no release run can be made.
     - high
     - The option stays off. The integration notes give the density of
       every layer that the block draws, measured on the GDS after fill,
       beside the kit's global rules.
     - ``make layer-density`` on both GDS files, in ``make checks`` and
       ``make checks-eco1``.
     - option off on full13; the table in the integration notes, with
       Metal2 and Metal3 below the 35% global minimum (R28)
   * - R22
     - Naming Metal1 to Metal5 and their vias under ``[frozen] layers``
       fails ``frozen`` on the ECO, because taking a spare's input off its
       tie changes Metal1 and Via1 and the fill taken again changes every
       metal.
     - high
     - ``layers`` names TopVia1 and TopMetal1 only; ``placement`` and
       ``base_layers`` hold the rest, and the ECO stage puts TopMetal1's
       fill back as drawn.
     - Sign-off ``frozen`` on release 1.5.1; ``make mask-changes``.
     - pass on full12: ``frozen`` 10 of 10, TopVia1, TopMetal1 and every
       cell instance unchanged
   * - R23
     - The ring domain's clock, reset and scan-enable leaves are built at
       the fanout limit of 8, so a flop joined to a full leaf breaks the
       limit, and the ECO may add no cell.
     - medium
     - The ECO script joins each flop to the nearest leaf with room and
       takes a spare ``sg13g2_buf_4`` where a reset or scan-enable leaf is
       full; the clock is never buffered. A base decode that the change
       takes past 8 loads gets a spare buffer the same way.
     - Sign-off ``electrical`` on release 1.5.1; the join table in
       specification 9.4.
     - pass on full12: ``electrical`` 19 of 19, every leaf had room; on
       full11 the read decode at 10 loads took a spare buffer after
       ``electrical`` failed on it
   * - R24
     - The scan check counts every scan flop as chained, so about 150
       unchained spare flops fail it, while leaving them out by name
       would hide a used spare flop left off the chains.
     - medium
     - Unused spare flops (clock and scan enable on a tie, outputs open)
       are counted apart, and any other unchained flop fails. The ECO's
       flops join the ``ring_clk`` chain.
     - ``make check-floorplan``, ``scan-shift`` and ``scan-shift-eco1``.
     - pass on full12: 12,558 chained and 156 spare flops apart on the
       base; chain 15 flushes through 761 flops on the ECO
   * - R25
     - Tie repair can split the groups' ties, the ECO script wrote into
       the base's build folder and routed over the base's fill, and the
       grid left the ring node's area with fewer groups than a fix needs.
     - medium
     - Spare gates, ties and tie nets are ``dont_touch``; the ECO writes
       ``build/galangal_icp_eco1`` and takes the fill off first; the ring
       node's area takes 7 groups.
     - ``make check-spares`` on both layouts, in CI on the routing stage,
       and ``check-spares-bad``.
     - pass on full12: 78 complete groups, ties at most 8 loads, 16
       groups within 100 um of the ring-side registers
   * - R26
     - Release 1.5.1's setup of +0.226 ns leaves 0.126 ns for the fill
       against the +0.10 ns goal, while fill to 35% on Metal1 to Metal5
       doubles the stock fill and lies beside the routes; a data path as
       sensitive as the clock tree would lose about 0.2 ns, and the plan
       gave only clock nets a wider spacing.
     - high
     - The new fill was put on release 1.5.1's database and timed first.
       Nets of paths and slews short with fill keep 1.0 um from it on
       their own layer and the next ones (``flow/fill_nets.txt``, ``make
       fill-nets``), and the clock trunk keeps 1.0 um; the closing stage
       was not needed.
     - Trials F1 to F7, t71 and t72 (``runs/2026-12-26-fill.rst``);
       ``make fill-timing`` and ``fill-timing-eco1`` in every mode and
       corner; specification 8.7.3.
     - pass on full13: with the fill, setup +0.114 ns and hold +0.097 ns,
       the worst of both modes and three corners, on both layouts, and
       every other figure within its target
   * - R27
     - A change to the base's tree regroups the ``ring_clk`` leaves, so
       the ECO's joins counted on release 1.5 could name a leaf that is
       gone or put a ninth load on a full one.
     - medium
     - The ECO script chooses its joins on the base it is run on, and the
       join table was taken again on release 1.6's base.
     - Specification 9.4 on release 1.6's base; sign-off ``electrical``
       on ECO 1.
     - pass on full13: the three flops join ``ring_clk`` leaves of 4 and
       5 loads, a decode at 10 loads takes ``spare_45_buf_0``, and
       ``electrical`` passes 19 of 19 on ECO 1
   * - R28
     - With sign-off's density option off and no row for density
       anywhere, the records would read as if density were signed off.
     - medium
     - Density is a target of the project, measured by its own script;
       the README and integration notes say that sign-off did not judge
       it, and the missed global minima stand in ``signoff/pending``
       under keys of the project's own.
     - ``make layer-density`` in ``make checks`` and ``make
       checks-eco1``, and ``layer-density-bad`` on a copy without fill.
     - runs on full13 and fails on the global minimum of Metal2 (32.02%)
       and Metal3 (32.40%), both listed in ``signoff/pending``; every
       window passes; ``layer-density-bad`` passes
   * - R29
     - The draft asked the job to read sign-off's extraction script to
       learn what it counts of the fill, which reads a sign-off check.
     - low
     - Dropped; the specification's comparison of the extractions stands.
     - None beyond specification 8.5 and 8.7.3.
     - the comparison was taken again on run full12: within 4 ps on the
       clock insertion, but 0.041 ns worse setup on the project's
       extraction (2.5% more wire capacitance), now stated in 8.7.3
   * - R30
     - The draft kept the point buffer's read at about 0.5 ns at 7.14 ns
       from 7.14 + 0.5 - 6.73; measured at 7.81 ns it keeps 0.82 ns less
       than that sum, so at 7.14 ns it would keep about +0.04 ns, under
       the setup goal, and about 0 with the fill.
     - high
     - The advance is centred at 0.65 ns and the window derived again at
       7.14 ns from the read paths' setup, the SRAM input setup and hold
       and the capture flops' hold (0.50 to 0.80 ns); the tree stage's
       check and the layout targets read it from the flow's settings.
     - ``make costs`` at both grades; ``make fill-timing`` (advance and
       read setup with and without the fill); the clock spread reports of
       both layouts; specification 10.3.
     - pass on full14's base: advance 0.594 to 0.664 ns with the fill,
       read setup +0.209 ns at 140 MHz, SRAM input setup 1.42 ns, SRAM
       input hold 0.116 ns (fast) and 0.199 ns (slow), capture hold
       1.42 ns
   * - R31
     - Two added point-path stages would give 19 cycles at one lane, where
       CI runs the locked testbench, and fail the 18-cycle bound.
     - medium
     - The room is one stage and 19 cycles at both lane counts, and a
       second stage only where the one-lane build has its depth select.
       No stage was needed: the classes closed in the layout and
       synthesis, and the RTL is release 1.6's.
     - The bench's latency figures at both lane counts in CI and in the
       release run; specification 10.5.
     - pass on full14: 16, 160 and 672 cycles at two lanes and at both
       grades, 17, 161 and 1,185 at one lane; no stage added
   * - R32
     - The draft judged only ECO 1's database at 7.14 ns, so a 140 MHz miss
       of the base, which ECO 1 cannot mend, would first show after the
       ECO.
     - medium
     - ``signoff/galangal_icp_140.toml`` takes a variant for each layout;
       ``make signoff`` runs the base's timing and power at 140 MHz after
       the base is built and before ECO 1, and ECO 1's variant whole.
     - The base variant's timing and power and the ECO 1 variant's whole
       run in the release run.
     - pass on full14: the base's timing and power at 140 MHz, 9 of 9
       checks (setup +0.209 ns, hold +0.097 ns, 81.30 mW), run before
       ECO 1 was judged; ECO 1 whole at 140 MHz, SIGNOFF PASS, 29 checks,
       and with ``--release`` on the layouts built again after a machine
       restart, SIGNOFF PASS, 30 checks
   * - R33
     - The flow closes to 7.14 ns, but CI's routing slack check accepted
       negative slack only under the 128 MHz key, and CI's lock and early
       steps judged only the 128 MHz constraints.
     - medium
     - The check keys a miss by the flow's grade (``FLOW_GRADE``, in a key
       without a colon, since sign-off refuses a row that names a check it
       does not have), and CI runs the lock, design, bench and early steps
       on ``galangal_icp_140.toml`` for both layouts.
     - CI; ``tests/route/route_check.py`` on trial t80's summary with its
       negative slack listed (open) and not listed (fail).
     - pass: CI failed on commit 208026d with the routing stage at
       -1.844 ns and no row listed; the released flow routes at +0.260 ns
       and lists no timing row
   * - R34
     - The power workload runs at the design file's period, so with the
       SDC alone changed the 140 MHz configuration would judge 128 MHz
       activity against the 86.4 mW goal.
     - medium
     - The 140 MHz configuration names its own design files with ``clk``
       at 7.14 ns, written by ``make grade-designs`` from the flow's SDC.
     - Sign-off power at both grades; their ratio against 140/128 less the
       leakage.
     - pass on full14's base: 81.30 mW at 140 MHz against 75.11 mW at
       128 MHz, a ratio of 1.082, as the workload's time (161.6 against
       175.1 us, whose ring-clock part does not scale); the energy is
       13.14 and 13.15 uJ, leakage 0.03 mW
   * - R35
     - A reload in progress as a window completes ends short (120 beats) or
       long (1,034), or a window's last point is taken at the edge after a
       40-beat load's last beat: the window waits for model valid, the
       model port stays closed, and the block stops until a core reset
       (revision 1.7.1).
     - high
     - ECO 2 (revision 1.7.2): a complete window holds ``mdl_tready`` low
       only while model valid is set (interface 3, specification 4.3, 5.4
       and 9.6).
     - ECO bench's model reload test in the load order run, each case
       followed by a full load and a checked result; it fails on ECO 1's RTL
       at both lane counts.
     - pass: bench 16 of 16 in full15's ECO run at 128 MHz
