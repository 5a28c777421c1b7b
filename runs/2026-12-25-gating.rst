.. ===========================================================================
.. 2026-12-25-gating.rst : register clock gates and the tree, release 1.3
.. ===========================================================================

=====================================================
Register clock gates and the clock tree (release 1.3)
=====================================================

Release 1.2 signs off, but misses its power goal (89.53 mW against 89.4)
and makes five of release 1.1's figures worse, because it bought its clock
power with a slower and later tree. Sign-off's power split on its final
layout (full7) names the cause: the flops' own power at their clock pins
is about 41.5 of 89.53 mW, and the block has three clock gates. Release
1.3 gates the register groups that load under one condition
(specification 6.4), builds the tree without release 1.2's sizing step,
and designs the SRAM inputs' hold instead of leaving it to the repair.

Trials ran in folders of their own with a settings file in
``FLOW_TRIAL``; ``so_*`` are ``signoff run --only slack,electrical,clocks,power``
on a copy of the configuration that names the trial's files. The layout
targets come from ``make check-targets`` (``tests/targets``) on the
trial's final database, metal fill included, which reads delays 2 to 3%
above sign-off's extraction of the same layout.

1 Release 1.2 measured
======================

The duty of every group of flops that loads under one condition was counted
on the workload (``make gating-duty``) and its power summed from full7's
instance table (``tests/gating/group_power.py``); the table and the
threshold stand in specification 6.4. Two faults of release 1.2 were
traced on full7's database:

- SRAM input hold buffers (386 on full7, 77 on release 1.1). The setup
  repair at placement that release 1.2 added also mends hold, with ideal
  clocks and no SRAM clock advance. Every SRAM input beside its register
  then missed by the macro's hold time (up to 0.58 ns on ``A_DIN``), and
  chains of buf_1 and dlygate cells went in before 319 data pins. After the
  tree their launch clocks come only 0.04 to 0.15 ns after the macro's at
  the fast corner, so a single delay cell would have done.
- The hold cell at 96% of its slew limit (``hold94854``, 2.413 of 2.507 ns
  at slow). A ``nor2b_1`` at (1026, 1467) drove it and a ``buf_16`` that
  a slew repair had put at (605, 1342), 420 um away, over one net.

The lanes' sums on full7 lie at x = 200 to 1120 um (lane 0), where the
solver's scale stage that reads them stands on the spine (x = 670 to
1110 um), but each accumulator is spread over the lane's whole height in
the west strip (lane 0's ``u_s03`` from y = 91 to 760 um). Their product
inputs come from the residual and the delay lines at x = 1300 to 1900 um.
A region for the sums beside the spine would need 480,000 um2 at 72%, the
whole band between the spine and the inner bank row, which the residual
and the transform need for the bank paths, so no region was tried; the
sums' wire is given in section 3.

2 Trials
========

t29, ungated netlist, tree at 0.14 ns without the sizing step
    Mean clock arrival of the port registers 2.097 ns at slow in the
    flow's own report (full7: 2.757). 980 hold buffers and 68 SRAM delay
    cells; the repair at placement still put 361 hold buffers in.

t30 and t32, 132 gates
    The bank capture and grid load and store registers stand in rows along
    the banks' pin edges, and their gates' subtrees came 0.23 to 0.43 ns
    after the mean at slow (t32, placement estimate). The scan path into
    them then missed hold by up to 1.17 ns at the routed stage, and the
    repair put in 1,052 hold buffers there (t30). These 12 valid-qualified
    groups were taken out of the RTL again (specification 6.4).

t33, 120 gates, hold left out of the repair at placement
    ==========================  =========  ===============================
    Figure                      Value      Where
    ==========================  =========  ===============================
    power (so_t33)              77.40 mW   clock 11.72, sequential 36.43
    setup (so_t33)              -0.244 ns  recovery, reset tree
    insertion, mean             2.315 ns   sign-off 2.253
    clock-pin slew, typical     98.1 ps    sign-off 93.4
    slew against limit          91.6%      ``A_BM[48]`` tie cell at fast
    hold buffers                831
    ==========================  =========  ===============================

    Every design repair ran with a slew margin of 20%, which built the reset
    tree into a string of 143 ``buf_16`` across the die: the recovery check
    of ``u_core_reset.stage[2]`` to lane 1's ``enable_2`` failed by 0.24 ns.
    The margin was taken out, and a trim after the closing repair stands in
    for it. A tie cell that a repair had put beside bank 2's far edge
    reached ``A_BM[48]`` over 1,923 um, and a ``buf_1`` drove 2,511 um of
    wire to a pin 345 um away.

t36, leaves at the libraries' 84 ps
    Insertion 2.566 ns, inputs' hold 2.032 ns, 1,156 hold buffers: the
    tree took more levels. A hold cell below a point buffer drove 376 um of
    wire to the facing macro's ``A_DIN[4]`` (111% of its slew limit at
    slow). The aim went back to 0.14 ns, and the cells a hold repair puts
    before a macro pin alone are moved beside the pin.

t37, gates raised up their clock paths (clock-tree stage only)
    With ``-no_insertion_delay`` the ungated registers came at 1.91 ns
    (placement estimate); moving 82 gates up their paths loaded the tree's
    upper nets and made them 3.06 ns. Not kept.

t38, SRAM delay cells with a 0.05 ns allowance, cells pulled to macro pins
    ==========================  =========  ===============================
    Figure                      Value      Where
    ==========================  =========  ===============================
    power (so_t38)              77.47 mW   clock 12.48
    setup, hold (so_t38)        +0.113,    flow +0.063 (reset recovery)
                                +0.095 ns
    insertion, mean             2.240 ns   sign-off 2.179
    inputs' hold                1.621 ns   ``pts_tdata[12]``
    slew against limit          84.3%      ``a22oi_1``, 704 um of wire
    hold buffers                624        468 SRAM delay cells
    ==========================  =========  ===============================

    Sign-off's electrical check failed on one load: ``load_data[45]`` of
    lane 1 drove 1,375 um of wire round a bank, 303.8 fF against 300.

t40, setup aim 0.12 ns, trim of slew and load with buffers (on t39's routes)
    Slew against its limit 77.7%, hold buffers 621, port window 0.123 ns,
    clock-pin slew 93.5 ps, insertion 2.240 ns, inputs' hold 1.617 ns;
    so_t40: 77.50 mW, clock 12.49 mW, setup +0.181 ns, hold +0.044 ns.
    The hold miss is a buffer that the trim put before an SRAM address
    pin (``A_ADDR[8]`` of lane 1's high point buffer), after the hold
    mending. The mending now runs after the trim.

t41, skew aim 0.25 ns
    Insertion 2.294 ns and inputs' hold 1.674 ns, both worse; hold buffers
    727. The aim stays at 0.15 ns.

3 Release run
=============

full8, make signoff from a clean clone of 54635d9
    Stopped at the GDS: the clock check after closure found lane 0's banks 1
    and 3 at 0.21 ns of advance. The first tuning of the branches in the
    closing stage had read that branch 0.026 ns from its target where it was
    0.285 ns late, and trials t38 to t42 had the same fault, which the trial
    script, which does not run the clock check, did not show. The closing
    stage now tunes the branches once more after its last repair (trial
    t43 on full8's routes: all 12 within, 0.361 to 0.558 ns).

full9, make signoff from a clean clone of 4a2bdd6 (``SIGNOFF_ARGS=--record``)
    SIGNOFF PASS, 29 checks passed, lock and goals among them (setup,
    hold, power and clock power at release 1.3's targets), in 62 minutes at
    8 threads; frozen, rebuilt, levels, faults and record not applicable.
    From the report::

        PASS  drc          3 of 3 items passed, 2976 s
        PASS  goals        8 of 8 items passed, 0 s
        SIGNOFF PASS galangal_icp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
        setup_slack_ns pass 0.23516 (at least 0.1)
        hold_slack_ns pass 0.10109 (at least 0.05)
        power_mw pass 77.46 (at most 86)
        clock_power_mw pass 12.501 (at most 16)

    ``make checks`` then failed on two figures of ``make check-targets``::

        FAIL  clock_insertion       2.2323     2.10
        FAIL  input_hold            1.6159     1.61
        PASS  clock_pin_slew        93.5410    100
        PASS  port_register_window  0.0764     0.15
        PASS  slew_to_limit         77.5154    80
        PASS  hold_buffers          620        800

    Every other project check passed, the region shares at 99.80% and
    99.94% for the lanes and 99.07 to 99.96% on the spine; the handshake
    proof, which ``make checks`` did not reach after the failure, passed
    on its own in the same clone.

The figures before and after, from sign-off unless marked:

==================================  ==========  ==========  ==========
Figure                              full5       full7       full9
==================================  ==========  ==========  ==========
power on the workload (mW)          92.13       89.53       77.46
clock power (mW)                    16.07       13.49       12.50
sequential power (mW)               46.90       47.31       36.39
setup slack (ns)                    +0.175      +0.156      +0.235
hold slack (ns)                     +0.0996     +0.092      +0.101
clock latency, slow (ns)            2.10        2.669       2.172
clock-pin slew, typical (ps)        90.7        110.6       91.4
port skew (ns)                      0.134       0.222       0.107
insertion, own check (ns)           2.154       2.737       2.232
inputs' hold, own check (ns)        1.613       2.263       1.616
slew against limit, own check       76%         100%        77.5%
hold buffers                        727         1,203       620
SRAM input delay cells              none        none        468
routed wire (um)                    6,808,427   6,978,175   6,796,848
==================================  ==========  ==========  ==========

The own check's figures for full5 and full7 are its calibration runs on
those layouts. The lanes' sums took 66.7 and 93.2 mm of routed wire on
full5, 182.1 and 164.0 mm on full7 and 205.8 and 164.1 mm on full9
(``make unit-report``).

Not run or not checked: the views of release 1.3 were built and checked
on full9's layout after the run (``make views check-views``, in the
clone); ``--release`` was not run, because two of the project's targets
stand open; the ring port figures of the integration notes were not taken
again.
