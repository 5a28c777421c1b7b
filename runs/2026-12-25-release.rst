.. ===========================================================================
.. 2026-12-25-release.rst : whole sign-off from a clean checkout, release
.. ===========================================================================

================================
Sign-off from a clean checkout
================================

1 full4: make signoff from a clean checkout (commit 5ab2679)
============================================================

A fresh clone of commit 5ab2679 ran ``make signoff SIGNOFF_ARGS=--record
THREADS=8``: every stage from synthesis to the GDS, the whole sign-off run,
and then ``make checks``. It took 66 minutes (the flow 8, sign-off 54,
the checks 4). The layout is byte-identical to the trial n1 of
``2026-12-24-closure.rst`` (same ``final.def`` and ``final.v``), so the flow
repeats exactly at a pinned thread count. The closing lines of the report::

    PASS  slack        39 of 39 items passed, 335 s
    PASS  clocks       16 of 16 items passed, 597 s
    PASS  electrical   19 of 19 items passed, 328 s
    PASS  ir           2 of 2 items passed, 1083 s
    PASS  lvs          11 of 11 items passed, 1215 s
    PASS  drc          3 of 3 items passed, 3443 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=90.5 period_ns=7.81 setup_slack_ns=0.009749 hold_slack_ns=0.098037 ...
    SIGNOFF PASS galangal_icp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` was not applicable in this run, because the clone stood where the
locked limits are not found beside it; the run rel1 below compares them.
``make checks`` then passed every item: scan shift through 16 chains,
four-state reset on the RTL, the synthesized and the final netlists, two
copies on one ring, the layout facts, the bench with latency probes, the
one-lane run and the ring map.

Before and after, against the last whole run:

==========================================  ============  ============
Figure                                      full3         full4
==========================================  ============  ============
verdict                                     OPEN, 27      PASS, 28
setup slack, slow (ns)                      +0.075        +0.0097
hold slack, fast (ns)                       +0.072        +0.098
heaviest load at slow (limit 300 fF)        302.8 fF      within limit
clk port-register arrival (window 0.5 ns)   0.534 ns      0.394 ns
clock-pin slew at typical (ps)              95.8          107.9
IR drop VDD, VSS                            0.77%, 0.51%  0.64%, 0.44%
power, workload at typical (mW)             90.9          90.5
die (um)                                    2395.20 x     2398.08 x
                                            1614.06       1598.94
die area (um2)                              3,865,997     3,834,385
==========================================  ============  ============

The setup slack of +9.7 ps is thin. The closing repair aimed at +0.05 ns on
the slow corner's RC and stopped at +0.0137 ns, and the flow read the
worst ends up to 13 ps better than sign-off (section 3 of the closure
record). Not checked in this run: metal density (sign-off's DRC note says
so), the inside of the kit's SRAMs (black boxes in DRC and LVS).

2 rel1: the release bars on the same layout (commit a40adf3)
============================================================

A clone of commit a40adf3 beside the locked limits, with its build folder
the one of full4, ran ``signoff run signoff/galangal_icp.toml --release``.
The flow's stamps matched, so nothing was rebuilt and the layout is full4's.
During the run the clone took commit 49bdd97, which changes only the view
script that sign-off does not read. The run took 24 minutes. Its closing
lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    ...
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=90.5 period_ns=7.81 setup_slack_ns=0.009749 hold_slack_ns=0.098037 ...
    SIGNOFF PASS galangal_icp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Against full4, ``lock`` now compared the locked limits, and ``record`` found
the figures within 2% of ``runs/signoff.csv``. The figures are the same as
full4's. ``make views check-views`` on the same layout with the view
scripts of 49bdd97 passed (every sampled Liberty arc within 3.17 ps of the
layout's own timing, 368 LEF pins equal to the DEF's). An earlier views
build in that clone stopped at the slow model, because the scale loop of
``flow/views.tcl`` overwrote the session's corner; that was fixed in
49bdd97 before the views above were built.
