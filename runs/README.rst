.. ===========================================================================
.. README.rst : run table of the layout flow
.. ===========================================================================

==========
Run table
==========

Each row is a run that decided something, on the full-size design at
``LANES`` = 2 and 7.81 ns. Timing is the flow's own report at the slow
corner (1.08 V, 125 C) with 5% OCV and 0.235 ns setup uncertainty, on
estimated parasitics. Overflow is the share of the die that global routing
reports over capacity. Area is the layout tool's design area (cells and
macros) and its utilization of the core.

====================  ===========  ========  =======  ========  ========  =========  ====================
Run                   Stage        WNS (ns)  TNS      Hold      Overflow  DRC        Area
====================  ===========  ========  =======  ========  ========  =========  ====================
r1 trial floorplan    placement    0.000     0.000    -0.68     n/a       n/a        2.94 mm2, 78%
r2 trial floorplan    clock tree   0.000     0.000    +0.10     20%       n/a        2.96 mm2, 78%
r3 detailed route     route        -3.05     n/a      n/a       20%       976,513    stopped after 4 passes
r4 Metal1 signals     clock tree   0.000     0.000    +0.10     13% (a)   n/a        2.96 mm2, 78%
r5 shared tie cells   clock tree   0.000     0.000    +0.10     16%       n/a        2.97 mm2, 79%
====================  ===========  ========  =======  ========  ========  =========  ====================

(a) With Metal1 among the global-routing layers. r5 was judged with the
global routing layers Metal2 to Metal5, as the route stage's first check
does, so its figure compares with r2.

The records of these runs are in ``2026-12-24-congestion.rst``.
