# Galangal-ICP

Galangal-ICP is the edge-based ICP contour registrar of a die-bonder vision
processor: one flat block, `galangal_icp`, in IHP SG13G2 at 128 MHz with two
association lanes and 12 single-port SRAMs. It registers each window of up to
1,024 edge points against a model distance-and-direction grid and returns the
similarity pose on a 160-bit port. The block is hardened once and placed twice
on the chip.

![Routed layout](doc/layout.png)

The picture is the routed layout of run full3 (`make picture`, all layers
drawn): point buffers at the west edge, each lane's 2x2 bank block at the
east end of its half, TopMetal1 supply straps upright.

## Targets and results

Figures are from the whole sign-off run full2 on commit 866c151 unless a
row names another run; `runs/` holds the table and records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, 7.81 ns (128 MHz), every corner and mode, 5% OCV | met | setup slack +0.075 ns (slow corner), slack 39 of 39 items | full3 |
| Hold, every corner and mode | met | +0.072 ns | full3 |
| Pass over a full window | at most 692 cycles | 672 | bench workload |
| Point latency | at most 18 cycles | 16 | bench workload |
| Pose latency | at most 180 cycles | 160 | bench workload |
| Cells | at most 210,000 | 117,750 synthesized | full3 |
| Starting utilization (cells over core less macros) | 66% | 65.99% at the frozen outline | floorplan report |
| Outline | 3:2, frozen at RTL freeze | core 2376.00 x 1591.38 um; die 3,865,997 um2 (goal met) | full3 |
| Static IR drop, fed at the assumed TopMetal2 crossings | at most 3% | VDD 0.77%, VSS 0.51% | full3 |
| Power, workload at typical | reported | 90.9 mW | full3 |
| Clock-pin slew at typical | at most 150 ps | 95.8 ps | full3 |
| Port-register clock skew (with macros) | at most 0.5 ns | **0.534 ns: open** | full3 |
| Slew, load, fanout | Liberty limits | **1 pin at 302.8 fF against 300: open** | full3 |
| DRC, LVS, antennas, routing | clean, no waiver | pass | full3 |
| Coverage | 90% of lines and branches | 99.61% lines, 98.98% branches | full3 |
| Mutants | 26 of 30, 14 of 20 | pass | full3 |
| Withdrawn 512x64 macro, TopMetal2 shapes | none | none in netlist or GDS; no TopMetal2 | `make layout-facts` |
| Sign-off | SIGNOFF PASS | **not reached**: SIGNOFF OPEN, 27 checks pass, clocks and electrical open | full3 |

## Status

Closed: specification, reference model, RTL (frozen), self-checking
testbench (16 items, all passing; coverage and mutants in CI), constraints by
mode, synthesis, floorplan, scan (16 chains; the scan shift simulation through
every chain passes on the final netlist), power grid, placement, clock tree,
routing with no violation, the closing repair stage, GDS, and the whole
sign-off run full3 on it: setup and hold at every corner in both modes, DRC,
LVS, antennas, IR drop, power, crossings, equivalence, gate-level simulation
and the sign-off goals pass. The project's own checks on the final layout
pass: scan shift, four-state reset on the synthesized and final netlists,
two copies on one ring, and the layout facts (no withdrawn macro, no
TopMetal2 shape).

Open, listed with their figures in `signoff/pending`: one register output
drives 302.8 fF against its 300 fF limit, and one port register's clock
arrives 0.534 ns from the mean against 0.5 ns. The block is **not signed
off**. The hand-off views (`make views`) were not built in this state.

The project's configuration adds a functional input budget on `scan_in`
(the library checks setup at the scan input in every mode), which the
specification's limits give only for shift.

RTL freeze: the RTL is frozen at commit 36b417a. The outline is computed
from that netlist at the specification's 66% starting utilization and 3:2
(`flow/floorplan.tcl`): core 2376.00 x 1591.38 um, die 2395.20 x 1614.06 um,
**3,865,997 um2**, held as the sign-off goal on `die_area_um2`. From here on an
RTL change needs a reason from a report, a review or a failing test.

## Build and test

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and the tools listed in `tools/README.rst` (synthesis,
place and route, simulation and equivalence, with their versions and the
step each one runs).

    bash .ci/run        # the test command: model, bench, coverage, mutants, flow to routing, checks
    make gds            # synthesis to GDS (about 6 minutes at 8 threads)
    make signoff        # the whole sign-off run (about an hour)
    make picture        # doc/layout.png from the final DEF

`build/` is a link to a folder outside the checkout. Documents are in `doc/`
(specification, interface, integration notes, design review). Open items
stand in `signoff/pending`.
