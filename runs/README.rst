.. ===========================================================================
.. README.rst : run table of the layout flow
.. ===========================================================================

==========
Run table
==========

Each row is a run that decided something, on the full-size design at
``LANES`` = 2 and 7.81 ns (from t80 on, 7.14 ns). Timing is the flow's own report at the slow
corner (1.08 V, 125 C) with 5% OCV and 0.235 ns setup uncertainty, on
estimated parasitics up to the clock tree and on the flow's extraction
after routing; sign-off rows give the sign-off command's figures. Overflow
is the share of the die that global routing reports over capacity. The last
column gives the layout tool's design area (cells and macros) and its
utilization of the core, or the result that decided the run.

====================  ============ ========  =======  ========  ========  =========  ====================
Run                   Stage        WNS (ns)  TNS      Hold      Overflow  DRC        Area or result
====================  ============ ========  =======  ========  ========  =========  ====================
r1 trial floorplan    placement    0.000     0.000    -0.68     n/a       n/a        2.94 mm2, 78%
r2 trial floorplan    clock tree   0.000     0.000    +0.10     20%       n/a        2.96 mm2, 78%
r3 detailed route     route        -3.05     n/a      n/a       20%       976,513    stopped after 4 passes
r4 Metal1 signals     clock tree   0.000     0.000    +0.10     13% (a)   n/a        2.96 mm2, 78%
r5 shared tie cells   clock tree   0.000     0.000    +0.10     16%       n/a        2.97 mm2, 79%
r6 channel regions    route        -4.995    -73.567  -1.276    0 (b)     0          slack1: -4.26 (c)
r7 near SRAM taps     global rt    n/a       n/a      n/a       4% (raw)  n/a        GRT-1285, stopped
r8 points moved       route        0.000     0.000    +0.10     0 (b)     0          slack2: -0.535 (c)
r10 full1             sign-off     -0.261    -0.599   +0.102    0 (b)     0          full1: 23 passed
it3 lane centre copy  sign-off (d) +0.279    0.000    +0.074    0 (b)     0          slack, parasitics pass
it11 clock slew       sign-off (d) -0.031    -0.161   +0.085    0 (b)     0          power, ir pass
full2 (03e635f)       sign-off     +0.075    0.000    +0.072    0 (b)     0          full2: 27 passed
full3 (866c151)       sign-off     +0.075    0.000    +0.072    0 (b)     0          full3: 27 passed
corr0 on full3        correlation  (e)       n/a      n/a       n/a       n/a        gap 0.256 to 0.007 ns
n1 RC corners, 3:2    eco          +0.014    0.000    +0.100    0 (b)     0          so_n1: 5 of 5 pass (d)
full4 (5ab2679)       sign-off     +0.010    0.000    +0.098    0 (b)     0          full4: PASS, 28
rel1 (a40adf3)        sign-off     +0.010    0.000    +0.098    0 (b)     0          --release: PASS, 30
t1 first SRAM branch  eco          n/a       n/a      n/a       0 (b)     0          4 macros outside
so_t2 delay model     sign-off (d) +0.162    0.000    +0.098    0 (b)     0          port regs 0.544: FAIL
t3 no rebuild-as-was  route        n/a       n/a      n/a       0 (b)     0          12 macros within
so_t5 one branch/tap  sign-off (d) +0.173    0.000    +0.023    0 (b)     0          hold left by repair
so_t6 hold mending    sign-off (d) n/a       n/a      n/a       0 (b)     0          slew 0.78 ns: FAIL
so_t8 strong taps     sign-off (d) +0.178    0.000    +0.098    0 (b)     0          port regs 0.415 ns
t9 balance put back   eco          n/a       n/a      n/a       0 (b)     0          no clk round kept
so_t10 port trim      sign-off (d) +0.179    0.000    +0.095    0 (b)     0          port 0.177, 1 outside
t13 tune after trim   eco          n/a       n/a      n/a       0 (b)     0          12 within, 0.46-0.52
full5 (1bf1c81)       sign-off     +0.175    0.000    +0.100    0 (b)     0          full5: PASS, 28
t14 balance by total  eco          n/a       n/a      n/a       0 (b)     0          clk round undone
rel2 (ad59b97)        sign-off     +0.175    0.000    +0.100    0 (b)     0          --release: PASS, 30
t15 first regions     route        n/a       n/a      n/a       n/a       39,617     stopped, NW junction
t18 regions at 72%    global rt    n/a       n/a      n/a       (f)       n/a        24,028 (f), strip
so_t19 ring on spine  sign-off (d) +0.182    0.000    +0.100    (f)       0          95.48 mW, elec. FAIL
t20 slew aim 0.14     clock tree   0.000     0.000    +0.10     n/a       n/a        4 macros outside
so_t21 buf_4 taps     sign-off (d) +0.144    0.000    +0.096    0 (b)     0          91.72 mW, clk slew FAIL
so_t22 slew aim 0.12  sign-off (d) +0.358    0.000    +0.101    0 (b)     0          92.35 mW, elec. FAIL
t23 recover power     clock tree   0.000     0.000    +0.10     n/a       n/a        nothing resized
so_t24 split nets     sign-off (d) +0.157    0.000    +0.097    0 (b)     0          91.24 mW, clk slew FAIL
so_t26 tree sizing    sign-off (d) +0.183    0.000    +0.091    0 (b)     0          89.20 mW, 4 of 4 pass
so_t27 sizing, 0.145  sign-off (d) +0.152    0.000    +0.093    0 (b)     0          90.05 mW, 4 of 4 pass
full6 (8f93fb1)       gds          n/a       n/a      n/a       0 (b)     0          stopped: scan cut
t28 scan order        placement    0.000     0.000    -0.47     n/a       n/a        16 chains, 12,558
full7 (ee92c16)       sign-off     +0.156    0.000    +0.092    0 (b)     0          full7: PASS, 28
t29 tree, no sizing   eco          0.000     0.000    +0.101    0 (b)     0          mean clock 2.097 (g)
t30 132 gates         route        n/a       n/a      n/a       0 (b)     0          1,052 hold cells (h)
so_t33 120 gates      sign-off (d) -0.244    n/a      +0.056    0 (b)     0          77.40 mW; recovery
t36 slew aim 84 ps    eco          n/a       n/a      n/a       0 (b)     0          insertion 2.57 (h)
t37 gates raised      clock tree   n/a       n/a      n/a       n/a       n/a        trunk loaded, dropped
so_t38 cells to pins  sign-off (d) +0.113    0.000    +0.095    0 (b)     0          77.47 mW; 304 fF
so_t40 slew trim      sign-off (d) +0.181    0.000    +0.044    0 (b)     0          hold after the trim
t41 skew aim 0.25     eco          n/a       n/a      n/a       0 (b)     0          insertion 2.29 (h)
so_t43 tune again     sign-off (d) +0.181    0.000    +0.0995   0 (b)     0          12 macros within
full8 (54635d9)       gds          n/a       n/a      n/a       0 (b)     0          stopped: 2 macros out
full9 (4a2bdd6)       sign-off     +0.235    0.000    +0.101    0 (b)     0          full9: PASS, 29
t44 trunk             eco          -1.683    n/a      +0.101    0 (b)     0          insertion 2.049 (h)
t45 gap blocked       route        -0.981    n/a      +0.055    0 (b)     0          reset strings
t46 reset trees       eco          +0.166    0.000    +0.101    0 (b)     0          pose hold, 938 (h)
t47 early trim        eco          +0.175    0.000    +0.098    0 (b)     0          gate delayed (h)
t48 ties kept         eco          +0.165    0.000    +0.101    0 (b)     0          insertion 2.314 (h)
t49 balance 0.14 ns   eco          +0.149    0.000    +0.097    0 (b)     0          919 hold cells (h)
t50 scan by gate      eco          +0.160    0.000    +0.102    0 (b)     0          396 hold cells (h)
t51 trunk spacing     eco          +0.172    0.000    +0.101    0 (b)     0          insertion 2.107 (h)
t52 upper tree        eco          +0.172    0.000    +0.101    0 (b)     0          six targets met (h)
full10 (222cfa7)      sign-off     +0.267    0.000    +0.094    0 (b)     0          full10: PASS, 29
rel3 (222cfa7)        sign-off     +0.267    0.000    +0.094    0 (b)     0          --release: PASS, 30
t60 spare groups      eco          n/a       n/a      n/a       n/a       n/a        stopped, ODB-0368
so_t60                sign-off (d) +0.198    0.000    +0.096    0 (b)     0          window 0.1765 (h)
t61 kept leaf swap    eco          0.000     0.000    +0.100    0 (b)     0          six targets met (h)
so_t61_eco1 (ECO 1)   sign-off (d) +0.198    0.000    +0.095    0 (b)     0          fanout 10 on a decode
so_t61_eco1 fanout    sign-off (d) +0.198    0.000    +0.095    0 (b)     0          frozen, equiv pass
full11 (4513f13)      sign-off     +0.198    0.000    +0.096    0 (b)     0          PASS, clock 12.72 mW
t62 spares last       eco          0.000     0.000    +0.100    0 (b)     0          six targets met (h)
so_t62                sign-off (d) +0.226    0.000    +0.097    0 (b)     0          clock 12.27 mW
so_t62_eco1 (ECO 1)   sign-off (d) +0.226    0.000    +0.097    0 (b)     0          frozen, equiv pass
full12 (46cfcf8)      sign-off     +0.226    0.000    +0.097    0 (b)     0          full12: PASS, 29
full12 ECO 1          sign-off     +0.226    0.000    +0.097    0 (b)     0          PASS, 30, frozen
rel4 ECO 1 (46cfcf8)  sign-off     +0.226    0.000    +0.097    0 (b)     0          --release: PASS, 31
rel5 base (46cfcf8)   sign-off     +0.226    0.000    +0.097    0 (b)     0          --release: PASS, 30
F1 fill 0.6 apart     fill (i)     n/a       n/a      n/a       0 (b)     n/a        Metal2 30.79%
F2 kit minimum        fill (i)     -0.024    n/a      +0.099    0 (b)     n/a        Metal2 32.53%
F3 clock nets spaced  fill (i)     +0.134    0.000    +0.101    0 (b)     n/a        window 21.89%
F4 145 nets spaced    fill (i)     +0.120    0.000    +0.099    0 (b)     n/a        slew 79.60%
F5 F4, clocks 0.8 um  fill (i)     +0.123    0.000    +0.102    0 (b)     n/a        window 24.86%
F6 315 nets spaced    fill (i)     +0.142    0.000    +0.100    0 (b)     n/a        Metal2 32.22%
F7 F6, trunk spaced   fill (i)     +0.145    0.000    +0.102    0 (b)     n/a        clock 12.79 mW
t70 ECO 1 on F7       fill (i)     +0.145    0.000    +0.102    0 (b)     0          as F7 within 1 ps
t71 tree, F7's nets   fill (i)     -0.057    n/a      +0.097    0 (b)     0          slew 85.26%
t72 129 nets more     fill (i)     +0.114    0.000    +0.097    0 (b)     0          clock 11.84 mW
fixB tree, full12      eco          0.000     0.000    +0.100    0 (b)     0          clock 11.53 mW (j)
full13 (5399e9b)      sign-off     +0.188    0.000    +0.097    0 (b)     0          full13: PASS, 29
full13 ECO 1          sign-off     +0.188    0.000    +0.097    0 (b)     0          PASS, 30, frozen
t80 1.6 at 7.14 ns    eco (k)      -0.480    n/a      +0.100    0 (b)     0          315 ends below 0
t81 advance 0.65      route (k)    -4.026    n/a      +0.101    0 (b)     0          reset tree rebuilt
t82 reset tree kept   eco (k)      -0.757    n/a      +0.101    0 (b)     0          routed -0.589
t83 synth margin 0.8  fill (k)     +0.063    0.000    +0.099    0 (b)     0          so_t83: +0.273 (d)
t84 synth for speed   route (k)    +0.114    n/a      +0.103    0 (b)     0          81% after the tree
t85 margins 0.3, 0.2  fill (k)     +0.089    0.000    +0.099    0 (b)     0          insertion 2.156
t86 tree at 7.81 ns   clock tree   n/a       n/a      n/a       n/a       n/a        deeper tree
t87 gates on trunk    fill (k)     +0.166    0.000    +0.103    0 (b)     0          insertion 2.069
t88 lane gates only   eco (k)      0.000     0.000    +0.064    0 (b)     0          insertion 2.127
t89 tree aim 0.15     eco (k)      0.000     0.000    +0.102    0 (b)     0          insertion 2.104
t90 tree aim 0.16     eco (k)      0.000     0.000    +0.103    0 (b)     0          802 hold cells
t91 0.15, pins 0.18   eco (k)      0.000     0.000    -0.015    0 (b)     0          all six targets met
t92 0.16, pins 0.17   eco (k)      0.000     0.000    +0.091    0 (b)     0          1,029 hold cells
full14 (776d26a)      sign-off     +0.879    0.000    +0.097    0 (b)     0          full14: PASS, 29
full14 at 140 MHz     sign-off (l) +0.209    0.000    +0.097    0 (b)     n/a        9 of 9 pass
full14 ECO 1          sign-off     +0.879    0.000    +0.097    0 (b)     0          PASS, 30, frozen
full14 ECO 1, 140     sign-off     +0.209    0.000    +0.097    0 (b)     0          PASS, 29
full14 ECO 1 again    sign-off     +0.879    0.000    +0.097    0 (b)     0          PASS, 30 (m)
full14 --release      sign-off     +0.879    0.000    +0.097    0 (b)     0          PASS, 30/31/30 (m)
full15 base           sign-off     +0.879    0.000    +0.097    0 (b)     0          PASS, 30 (n)
full15 base, 140      sign-off (l) +0.209    0.000    +0.097    0 (b)     n/a        9 of 9 pass
full15 1.7.2          sign-off     +0.879    0.000    +0.097    0 (b)     0          PASS, 30, frozen
full15 1.7.2, 140     sign-off     +0.209    0.000    +0.097    0 (b)     0          PASS, 29
full15 1.7.2 --rel    sign-off     +0.879    0.000    +0.097    0 (b)     0          PASS, 31 (n)
====================  ============ ========  =======  ========  ========  =========  ====================

(a) With Metal1 among the global-routing layers. r5 was judged with the
global routing layers Metal2 to Metal5, as the route stage's first check
does, so its figure compares with r2.

(b) No gcell over its raw capacity; a few thousand over the adjusted
capacity, which detailed routing filled with no violation.

(c) Sign-off setup slack at the slow corner (``signoff run --only
slack,electrical``) on that layout, in ns.

(d) ``signoff run --only`` on the trial's layout with a copy of the
configuration that names the trial's files; sign-off rows give sign-off's
own figures, other rows the flow's.

(e) The flow's setup slack on the 200 worst ends less sign-off's, worst
case, with nominal and then corner RC (``2026-12-24-closure.rst``).

(f) Sum of the congestion that global routing reports over the adjusted
capacity, in tracks: 24,028 on t18 and 13,031 on t19, against 6,661 on
release 1.1; detailed routing then decides.

(g) Mean clock arrival of the port registers at the slow corner, from the
flow's clock spread report (full7: 2.757 ns).

(h) From the project's check of the layout targets (``make check-targets``)
or the routing stage's hold repair: t30's gated bank capture registers
missed hold on their scan inputs by up to 1.17 ns.

(i) Setup at the slow and hold at the fast corner in ``func``, on the
project's extraction with the fill (``make fill-timing``); the last column
gives the figure that decided the trial, density from
``tests/density/layer_density.py``.

(j) The flow's own extraction at the typical corner on the closing
stage's database, about 0.2 mW above sign-off (``2026-12-26-clock-power.rst``).

(k) At 7.14 ns, on the flow's extraction without the fill after the
routing or closing stage, or with the fill (``make fill-timing``) where the
stage reads fill; hold at the fast corner except t91's, which is at the
slow corner. The last column gives the figure that decided the trial, the
mean clock insertion with the fill from ``make check-targets``.

(l) The timing and power groups alone, with the 140 MHz configuration.

(m) On the layouts built again in full14's clone at commit 18f54b2 after a
machine restart, from the same layout inputs: ECO 1 at 128 MHz with
``--record``, then ``--release`` on the base at 128 MHz (30 checks), ECO 1
at 128 MHz (31) and ECO 1 at 140 MHz (30).

(n) With ``--release`` on the base rebuilt in the checkout from the
inputs of full14, against full14's record (18 of 18); 1.7.2 is ECO 1 and
ECO 2 on that base, with ``--record``.

The records of r1 to r5 are in ``2026-12-24-congestion.rst``, those of r6
onwards and of the whole sign-off runs to full3 in
``2026-12-24-routing.rst``, those of corr0, n1 and so_n1 in
``2026-12-24-closure.rst``, those of full4 and rel1 in
``2026-12-25-release.rst``, and those of the SRAM clock advance (t1 to t14,
full5 and rel2) in ``2026-12-25-advance.rst``. Trials t1 to t13 started from
the placed database of full4, t14 from the routed database of full5; a
trial without a sign-off row gives the flow's own figures. The records of
the placement regions and the power recovery (t15 to t28, full6, full7)
are in
``2026-12-25-regions.rst``; those trials started from the synthesized
netlist of full5. The records of the register clock gates and the tree of
release 1.3 (t29 to t43, full8, full9) are in ``2026-12-25-gating.rst``;
t29 started from full5's netlist, the others from the gated netlist. The
records of release 1.4 (t44 to t52 and the release run full10) are in
``2026-12-25-handoff.rst``; those trials started from full9's netlist and
floorplan. The records of release 1.5 (t60 to t62, ECO 1 and the release
runs full11 and full12) are in ``2026-12-25-eco1.rst``; those trials
started from full10's netlist and floorplan. The records of release 1.6
(fill trials F1 to F7 and t70 on full12's closed database, the clock tree
trials and t71 and t72 from full12's placement, and the release run
full13) are in ``2026-12-26-fill.rst`` and ``2026-12-26-clock-power.rst``.
The records of release 1.7 (t80 to t92 at 7.14 ns and the release run
full14) are in ``2026-12-26-speed-grade.rst``; t80 to t83 synthesized release 1.6's RTL
with their own settings, and t85 to t92 started from t85's placement.
The records of revision 1.7.2 (ECO 2 and the release run full15) are in
``2026-12-27-model-load.rst``; ECO 2 started from the base's final
database. ``signoff.csv`` holds the figures of the last whole run (``--record``).
