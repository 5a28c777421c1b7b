.. ===========================================================================
.. 2026-12-27-model-load.rst : ECO 2, the model port's ready rule
.. ===========================================================================

=========================================
ECO 2: the model port after a short load
=========================================

Revision 1.7.1 stops for good when a reload that is in progress as a
window completes then ends short or long. This record covers the cause,
the choice of a metal-only change on the layout handed off, the test that
shows the fault and its mend, and the release run full15 that signed off
revision 1.7.2.

1 Fault
=======

After a full load, a reload of 100 beats without ``mdl_tlast`` was started
and a 64-point window was streamed beside it. ``pts_tready`` stayed 1,
because model valid keeps its value during a load, and the window's
``pts_tlast`` was taken. The reload then ended after 120 beats, or ran to
1,034, and cleared model valid. From then on ``STATUS`` read 0x0020 (model
valid 0, busy 0, configuration valid 1), and ``mdl_tready`` and
``pts_tready`` stayed 0 for more than 20,000 cycles while a full load was
offered. The same state follows a 40-beat load when a window's last point
is offered in the cycle after the load's last beat: ``pts_tready`` follows
the next value of model valid, which sees the end of the load one edge
late, so the point is taken and the window is complete with model valid 0.

The ready flop of the model port took
``load_open_next | ~window_held_next``, so a complete window closed the
port whatever model valid was, and the window waited for model valid,
which only a load can set. Nothing but a core reset left that state, and
the reset discards the window.

2 Choice of the change
======================

The mend adds ``~model_valid_next`` to the ready flop's next value, so a
complete window holds the port only while model valid is set. Each window
still sees exactly one complete model, and a load never starts while a
window iterates or is complete with model valid set.

The base's RTL is frozen and laid out, and release 1.7's layouts rebuild
from committed files to the same figures (run full14). A new layout would
have reopened closure at 7.14 ns, where the tree keeps 22 ps of insertion
and 1.2 ps of pin slew against their targets. The change maps onto one
spare cell, so it was made as a second metal-only ECO on the layout handed
off: the ECO build applies ECO 1's patches and then ECO 2's, and the ECO
stage runs ``eco/eco1.tcl`` and then ``eco/eco2.tcl`` on the base's final
database. The result is layout revision 1.7.2. The base and its RTL,
testbench and scripts are unchanged, and ECO 1's cells and joins are those
of revision 1.7.1.

With ``c`` the core's handshake clear, the ready flop's next value becomes
``v ? n : c``, where ``n`` is its base next value and ``v`` the next value
of model valid, on one spare ``sg13g2_mux2_1``
(specification, section 9.6)::

    eco2: spare_71_mux_1         X        eco2_model_ready_next, 145.6 um from u_model_loader.mdl_tready$_DFF_P_
    eco_patch: 60 nets to route again
    eco_patch: antenna round 1, 0 nets

The clear is taken at ``_131549_``, the gate that forms ``stage[1]`` of
``u_core_reset``, or the pin in test mode, in release 1.7's netlist.

3 Test
======

ECO 2's testbench patch changes the monitor's check of model-load starts to
the new rule, and adds a model reload test at the end of the load order
run (``tb/README.rst``, section 9). On the RTL with ECO 1 alone, both runs
fail at both lane counts with::

    BENCH FAIL: model_reload: full load after a short reload: 1024 beats waiting after 21025 cycles (mdl_tready 0, pts_tready 0, STATUS 0020)

With ECO 2's RTL patch both pass, and the other eleven runs of the design
file pass as before. The first version of the patch also gave every
complete window the grid of a starting load, where the base bench gives it
to the last one. At most one window can be complete, so the two agree, and
the base's line was kept, so that no other check of the bench changed. The
test windows hold 63, 96 and one point, because the committed cases have
no window of 64 or 10 points.

4 Release run full15
====================

Both layouts were built in the checkout, with ``build/`` linked to an
empty folder, from committed files. ``make gds views`` rebuilt the base at
commit d3f0e6a, whose layout inputs are those of every later commit of
this record, in 11 minutes at 8 threads. Its shapes on every layer
(``make mask-changes``) and its sign-off figures equal full14's. The ECO
layout and its views followed with the inputs of commit 312a353 (``make
eco1-views grade-designs``, 3 minutes), and the ECO sources were made
again at 6aa189a and 7ad1627, which changed the testbench patch and a
comment of the bench list; the design file came out the same. A first
run of ``frozen``, ``equiv`` and ``slack`` alone on the ECO layout passed
(setup +0.879 ns, hold +0.097 ns at 128 MHz) before the whole runs.

The following table gives the runs, one whole sign-off at a time, with the
project's checks beside them.

==========================================  ==============  ========  ==========================================
Run                                         Options         Minutes   Verdict
==========================================  ==============  ========  ==========================================
``galangal_icp`` (base, 128 MHz)            --release       28        SIGNOFF PASS, 30 passed, record 18 of 18
``galangal_icp_140`` with ``layout=base``   --only timing,  11        9 of 9 pass
                                            power --record
``galangal_icp_eco1`` (1.7.2, 128 MHz)      --record        68        SIGNOFF PASS, 30 passed
``galangal_icp_140`` with ``layout=eco1``   --record        75        SIGNOFF PASS, 29 passed
``make checks``                                             21        26 of 27, ``layer-density`` fails
``make checks-eco1``                                        12        9 of 10, ``layer-density`` fails
``galangal_icp_eco1`` (1.7.2, 128 MHz)      --release       29        SIGNOFF PASS, 31 passed, record 18 of 18
CI (``.ci/run``) at 7ad1627, 4 threads                      39        29 of 29 steps
CI (``.ci/run``) at 1ce40c6, 8 threads      alone           31        29 of 29 steps
==========================================  ==============  ========  ==========================================

Closing lines of the ECO layout's recorded runs::

    PASS  bench        16 of 16 items passed, 334 s
    PASS  frozen       10 of 10 items passed, 913 s
            note: clock_tree: frozen.except allows 3 changes
    PASS  drc          3 of 3 items passed, 4164 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS galangal_icp_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

    PASS  drc          3 of 3 items passed, 4594 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS galangal_icp_140-eco1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The following table gives revision 1.7.2 against revision 1.7.1 (run
full14), from sign-off.

==================================  ================  ================
Figure                              1.7.1 (full14)    1.7.2 (full15)
==================================  ================  ================
Setup, 128 and 140 MHz (ns)         +0.879, +0.209    +0.879, +0.209
Hold (ns)                           +0.097            +0.097
Power at 128 MHz (mW)               75.12             75.12
Power at 140 MHz (mW)               81.30             81.31
Clock power, 128 and 140 MHz (mW)   11.51, 12.47      11.51, 12.47
Spare cells used                    20                21
Nets routed again                   55                60
Routed wire (um)                    6,537,546         6,538,982
Synthesized cells, patched RTL      113,117           114,380
==================================  ================  ================

The patched RTL's netlist serves the equivalence check alone; both ECO
layouts keep the base's 113,396 synthesized cells.
The ECOs' own paths (``make eco-paths``) keep at least +1.027 ns of setup,
at ECO 2's ready flop in ``func`` at the slow corner and 140 MHz, and
+0.148 ns of hold at the fast corner.

Not run or not judged: ``--release`` was not run on the ECO layout at
140 MHz, whose recorded run stands. The base was not run again with
``--record``, and
its ``--release`` run leaves out the kit's extra DRC rules, which full14's
recorded run passed on the same shapes. Sign-off does not judge density,
and ``layer-density`` fails on Metal2 and Metal3 as in full14 (listed in
``signoff/pending``). CI ran beside the ECO layout's run at 140 MHz at four
threads and took 39 minutes. Alone at eight threads on 1ce40c6 it took
1,887 s, 87 s over its 30-minute aim; its ECO bench step took 397 s of it.
The ECO stage, run again at c2d32d3 after a comment change in
``eco/eco2.tcl``, wrote the same DEF and netlist, byte for byte.
