.. ===========================================================================
.. 2026-12-26-speed-grade.rst : closing the block at 7.14 ns
.. ===========================================================================

==================================
Closing the block at 7.14 ns
==================================

Release 1.6.1 signs off at 7.81 ns with +0.188 ns of setup. The faster
product grade runs ``clk`` at 7.14 ns. This record covers the first trial
of the unchanged design at that period, the classes of paths that it
missed, and the trials that closed them in synthesis and the layout flow.
Every trial below ran the flow of its commit against
``constraints/galangal_icp_func_140.sdc`` from a snapshot of the working
tree (``FLOW_TRIAL``), with the thread count pinned. CI's run of the
committed flow at four threads reproduced trial t88's routing summary to
the last digit, so the layout does not depend on the thread count.

1 The unchanged design at 7.14 ns
=================================

Trial t80 synthesized release 1.6's RTL with the flow's SDC at 7.14 ns and
ran every stage unchanged. Synthesis met its estimate but for the point
buffer's read (0.04 ns short, with ideal clocks). After routing, the
closing stage ended at -0.480 ns on the flow's extraction, with 315 of
the 500 worst endpoints below zero::

    endpoints    500 of clk, 315 below zero, worst -0.480 ns, last 0.111 ns
    reset recovery and removal            172   -0.480
    outer products                        184   -0.423
    residual products                      64   -0.406
    transform products and sums            47   -0.383
    bank mux to residual multiply           9   -0.364
    solver steps                           20   -0.154

Release 1.6's own layout timed at 7.14 ns by sign-off (timing and power
groups only) read -0.469 ns of setup, -0.482 ns of recovery and 81.46 mW.
Its 500 worst endpoints were all below zero, from -0.556 to -0.058 ns,
spread over the same classes and the residual-to-histogram path.

The reset recovery path was the clearest fault. Before routing, the
placement stage's reset tree reached the farthest register through 19
stages and 3.7 ns. The tree stage's setup repair then rebuilt it against
the recovery checks, and after routing the worst path ran through 55
buffers that went from y = 1,054 um down to 170 um and back up to
1,460 um along one column::

    load_slew94324/A   1849.9   937.4    5.414
    load_slew94769/A   1848.5   567.0    5.738
    fanout88200/A      1841.3   170.1    6.330
    load_slew94418/A   1837.4   907.2    6.952
    fanout87816/A      1837.9  1417.5    7.615

The lanes' products lost about 0.6 ns between the placement estimate and
the routed extraction: the tree stage read 0.000 ns, and routing -0.61 ns
on the same ends. The worst path spent 2.2 ns from its Jacobian register
to the first partial-product gate through buf_1 and buf_2 stages.

2 Trials
========

The trials changed one cause at a time where they could, and each was
judged at global route or after the closing stage. The following table
gives them (flow's extraction at the slow corner, 140 MHz; insertion is
the mean register clock arrival with the fill, slow corner).

=====  ===================================================  ============  ==========  ==========  ===============================
Trial  Change                                               Routed setup  With fill   Insertion   Result
=====  ===================================================  ============  ==========  ==========  ===============================
t80    release 1.6 unchanged at 7.14 ns                     -1.943        n/a         n/a         reset recovery, lane products
t81    advance 0.65 +- 0.10 ns                              -4.026        n/a         n/a         reset tree rebuilt worse
t82    reset tree kept from later repairs                   -0.589        n/a         n/a         reset 0.7 to 1.0 ns a buf_1
t83    synthesis margin 0.8 ns, repairs 0.2 ns past zero    +0.220        +0.063      2.147       sign-off +0.273 ns at 140
t84    synthesis for speed (123,349 cells)                  +0.114        n/a         n/a         81% after the tree, dropped
t85    repairs 0.3 / 0.2 ns past zero, reset buf_4 least    +0.197        +0.089      2.156       insertion over 2.10
t86    tree built against 7.81 ns                           n/a           n/a         n/a         deeper tree, dropped
t87    lanes' and solver's gates on the trunk               +0.242        +0.166      2.069       738 ps on the trunk, 101 ps pins
t88    lanes' gates alone on the trunk                      -1.844 (a)    n/a         2.127       insertion over 2.10
t89    t88, tree slew aim 0.15 ns                           +0.248        n/a         2.104       insertion 4 ps over
t90    t88, tree slew aim 0.16 ns                           +0.201        n/a         2.073       802 hold cells, 104 ps pins
t91    t88, aim 0.15 ns, clock pins 0.18 ns                 +0.260        n/a         2.077       every layout target met (b)
t92    t88, aim 0.16 ns, clock pins 0.17 ns                 +0.258        n/a         2.157       1,029 hold cells
=====  ===================================================  ============  ==========  ==========  ===============================

(a) Before the closing stage, which ended at 0.000 ns. (b) Hold at the slow
corner ended at -0.015 ns on a point-buffer data input of lane 1, whose
branch the closing stage's last tuning had left 0.17 ns late (advance
0.43 ns): the sizing fell back on one size for all of the branch's
buffers where they had two. The sizing now falls back on each buffer's own
size, and the hold mend takes the slow corner's ends as well. Trials t91 and t92 first
stopped in the closing stage: the routed branch tuning left three branch
nets without wires after its last size step, and the extraction refused
the open nets. The tuning now routes once more at its end.

Trial t81 shows why the reset tree came first: with the larger advance
the tree stage's repair rebuilt the recovery paths differently and worse.
Trial t83's base was signed off at 140 MHz on its timing and power groups
(9 of 9 passed, setup +0.273 ns, hold +0.095 ns, 82.14 mW); sign-off read
0.21 ns better than the flow's extraction with the fill.

Trials t83 to t85 also stopped twice in the tree stage on the SRAM window:
at 0.65 +- 0.10 ns lane 1's point buffers had no tap early enough for a
branch of two buffers (+0.10 ns from the target), and lane 0's bank
branch swung between -0.16 and +0.18 ns. The branches may now take a
single buffer within one segment of way, up to two buffers more than the
way needs, and the better build when a rebuild comes out worse, and the
window is 0.65 +- 0.15 ns, derived in specification 10.3.

3 CI at the grade
=================

CI's routing check keys a negative slack by the flow's grade, in a key
without a colon (``galangal_icp_140_route_setup_slow``): sign-off refuses
a pending row ``galangal_icp_140:route:setup_slow``, because it names the
140 MHz configuration with a check that it does not have. On trial t80's
routing summary, with the row listed in a pending file and without it::

    OPEN  route  setup_slow -1.9427, listed in .../pending_listed     (exit 0)
    FAIL  route  setup_slow -1.9427                                     (exit 1)

CI on commit 208026d, whose flow closed as trial t88 did, failed on the
same check with no row listed (28 passed, 1 failed)::

    FAIL  route_check  (0 s)  see build/ci/route_check.log
          FAIL  route  setup_slow -1.8444

The released flow ends its routing stage at +0.260 ns, so
``signoff/pending`` holds no timing row at either grade.

4 Release run full14
====================

Run full14 built both layouts from a clean clone beside the locked files.
Its first start, at commit fd6b449, passed ``--record --release`` to every
sign-off run of ``make signoff``, and sign-off refused the base's run at
once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The base's run at 140 MHz on timing and power alone had gone ahead with
``--record`` and passed. A base run with ``--record`` alone then found one
fault that the flow's own router check passes::

    FAIL  routing      5 of 6 items passed, 977 s
          fail rules/Metal_Spacing/Metal1: 1 in .../routing/violations.txt:
          gen_lane[1].u_lane.u_residual.nx_px[27] at 935.317 1068.900 um

The net's Metal1 stub at the flop's Q pin carried small patches on both
sides, the same pattern as on 163 other nets that the check passed. A
reroute of the net alone came out the same. The larger flop
(``sg13g2_sdfrbpq_2``) has every input pin where the smaller one has it
and a Q pin of another shape, and its output routed on Metal2 with no
patch. The finishing stage now makes that change on the routed base
(``flow/route_eco.txt``, commit 776d26a), and sign-off's routing check on
the new base passed 6 of 6 in a run of that group alone.

The clone took that commit and ran ``make signoff``'s steps one by one with
``--record``: the base at 128 MHz, the base at 140 MHz on timing and
power, ECO 1 at 128 MHz, ECO 1 at 140 MHz, then ``make checks`` and ``make
checks-eco1``. ECO 1's run at 128 MHz failed ``frozen`` alone::

    fail clock_tree: 2 changes: spare_45_flop_0 (was on spare_45_tielo_0.L_LO,
         is on clkbuf_leaf_65_ring_clk.X), spare_45_flop_1 (...)
    fail listed: 2 frozen.except names that match no change: spare_75_flop_0, spare_77_flop_0

The ECO takes the free spares nearest its change on the base that it is
run on, and on release 1.7's base those are ``spare_45_flop_0``,
``spare_45_flop_1`` and ``spare_75_flop_1``; the configuration's
exceptions still named release 1.6's. With the three named (commit
6196fc9), ``frozen`` passed 10 of 10 in a run of that check alone, and
ECO 1's whole run at 128 MHz was taken again.

The machine was restarted while that run was under way, and the clone's
built files went with it (its ``runs/signoff.csv``, in the work tree,
stayed). The clone was brought to commit 18f54b2, whose changes after
6196fc9 are documents and records, and rebuilt both layouts from
committed files: ``make gds`` in 11 minutes at 8 threads, then ``make
views grade-designs`` and ``make eco1-views`` (3 minutes). The runs that
followed, one whole sign-off at a time:

==========================================  ===========  ========  =========================================
Run                                         Options      Minutes   Verdict
==========================================  ===========  ========  =========================================
``galangal_icp_eco1``                       --record     60        SIGNOFF PASS, 30 passed
``galangal_icp_140`` with ``layout=eco1``   --release    24        SIGNOFF PASS, 30 passed
``galangal_icp_eco1``                       --release    27        SIGNOFF PASS, 31 passed
``galangal_icp``                            --release    22        SIGNOFF PASS, 30 passed
==========================================  ===========  ========  =========================================

ECO 1's recorded run wrote the same figures as its first run, which had
judged the layout built before the restart: setup +0.879 ns, hold
+0.097 ns, 75.12 mW, 113,117 synthesized cells, a cell area of
1.94301e6 um2 and 6.53755e6 um of wire, to the last digit that
``runs/signoff.csv`` keeps. The ``record`` check of each release run
compares the run with full14's record within sign-off's tolerance (18 of
18 items in each of the three), and the base's release run printed the
figures of its recorded run from before the restart to every digit that
it prints (setup +0.87888 ns, hold +0.097167 ns, 75.113 mW, 6.5333e6 um
of wire, 1.134e5 synthesized cells). ``make checks-eco1`` ran
beside the release runs: 9 of 10, ``layer-density`` failing M2.j and
M3.j as on the base. ``make checks`` was not taken again on the rebuilt
base; its figures are those of the run before the restart.

Closing lines of ECO 1's recorded run at 128 MHz::

    PASS  frozen       10 of 10 items passed, 777 s
            note: clock_tree: frozen.except allows 3 changes
    PASS  drc          3 of 3 items passed, 3578 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS galangal_icp_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

and of the release runs::

    PASS  drc          3 of 3 items passed, 1443 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS galangal_icp_140-eco1: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS galangal_icp_eco1: 31 passed; not applicable: rebuilt, levels, faults

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS galangal_icp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off's release runs leave the kit's extra DRC rules out on a block of
this size and do not check density, as their notes say; the project's
``layer-density`` check, which fails on Metal2 and Metal3, stands for
density, and its items stay open in ``signoff/pending``.

5 What was not tried
====================

No pipeline stage was added. The lanes' products, the bank mux, the
solver and the accumulators closed with the synthesis margin and the
repairs' aim, with the RTL unchanged. The insertion target was met by the
tree's settings found in trials t87 to t92, which moved several figures at
once; the causes of the extra tree level under the lane gates were not
traced further in the tree builder.
