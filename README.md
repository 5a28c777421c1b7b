# Galangal-ICP

Galangal-ICP is the edge-based ICP contour registrar of a die-bonder vision
processor: one flat block, `galangal_icp`, in IHP SG13G2 at 128 MHz with two
association lanes and 12 single-port SRAMs. It registers each window of up to
1,024 edge points against a model distance-and-direction grid and returns the
similarity pose on a 160-bit port. The block is hardened once and placed twice
on the chip.

![Floorplan of the routed layout](doc/layout.png)

The picture is the layout of the whole sign-off run full4 (`make picture`),
with the signal wiring left out. Cells are coloured by unit: lane 0 green,
lane 1 yellow, solver cyan, point and model loaders magenta, pose output red,
ring node and crossings purple, histogram and iteration control blue. The
SRAMs are the labelled grey blocks, the channel regions the grey bands between
each lane's bank rows and between its point buffers, the TopMetal1 supply
straps the light upright lines, and the pins the triangles at the edges.

## Release 1.0

Release 1.0 is the layout built by `make signoff` from a clean checkout of
commit 5ab2679 (run full4: every stage from committed files, the whole
sign-off run, then `make checks`), judged again by
`signoff run signoff/galangal_icp.toml --release` at commit a40adf3 (run
rel1, same layout and constraints). The verdict is **SIGNOFF PASS**: 30
checks pass, and frozen, rebuilt, levels and faults are not applicable
(nothing frozen, no committed view to rebuild, no hardened sub-block, no
project-specific fault listed). Nothing is open in `signoff/pending`.
`runs/2026-12-25-release.rst` holds the closing lines of both reports.

## Targets and results

Figures are from the whole sign-off run full4, `make signoff` from a clean
checkout of commit 5ab2679, unless a row names another run. `runs/` holds
the run table and records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, 7.81 ns (128 MHz), every corner and mode, 5% OCV | met | setup slack +0.0097 ns (slow corner, func) | full4 |
| Hold, every corner and mode | met | +0.098 ns (fast corner) | full4 |
| Pass over a full window | at most 692 cycles | 672 | full4 bench; `make bench-probes` |
| Point latency | at most 18 cycles | 16, measured by the bench in every pass | `make bench-probes` (CI) |
| Pose latency | at most 180 cycles | 160, measured by the bench in every pass | `make bench-probes` (CI) |
| One lane (`LANES` = 1, finding R4) | full window in one lane | 12 of 12 bench runs, 1,185-cycle iteration (bound 1,204) | `make lanes1` (CI) |
| Cells | at most 210,000 | 117,750 synthesized (planned about 105,000) | full4 |
| Starting utilization (cells over core less macros) | 66% | 65.99% at the frozen core | full4 floorplan report |
| Outline | 3:2, frozen die area 3,865,997 um2 | core 2376.00 x 1591.38 um, die 2398.08 x 1598.94 um (1.4998), 3,834,385 um2 | full4 |
| Static IR drop, fed at the assumed TopMetal2 crossings | at most 3% | VDD 0.64%, VSS 0.44% | full4 |
| Power, workload at typical | reported | 90.5 mW | full4 |
| Clock-pin slew at typical | at most 150 ps | 107.9 ps | full4 |
| Port-register clock arrival (with macros) | within 0.5 ns of the mean | within the window at every corner and mode (sign-off figure 0.394 ns; clk in func at slow 0.192 ns) | full4 |
| Slew, load, fanout | Liberty limits | none over | full4 |
| DRC, LVS, antennas, routing | clean, no waiver | pass; 0 router violations; DRC without metal density (not checked by sign-off) | full4 |
| Coverage | 90% of lines and branches | 99.61% lines, 98.98% branches | full4 |
| Mutants | 26 of 30, 14 of 20 | 26 of 30 killed, 18 of 20 in control | full4 |
| Withdrawn 512x64 macro, TopMetal2 shapes | none | none in the netlists or the GDS; no TopMetal2 | `make checks` in full4 |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks pass | full4 |

## Status

Closed: specification, reference model, RTL (frozen), self-checking
testbench (the bench measures the point and pose latencies itself in every
pass on RTL and holds the status registers to them), coverage and mutants,
the one-lane run (finding R4), the ring register map against the RTL,
constraints by mode, synthesis, floorplan with a 3:2 die, scan (16 chains),
power grid, placement, clock tree, routing, the closing repair at sign-off's
RC corners, GDS, the hand-off views, and the whole sign-off run full4 from a
clean checkout: SIGNOFF PASS with 28 checks. The project's own checks
(`make checks`) pass on that layout: scan shift through every chain,
four-state reset on the RTL and the synthesized and final netlists, two
copies on one ring, the layout facts, the latency probes, one lane and the
ring map.

Open items and weaknesses, written down plainly:

- Setup slack at the slow corner is +9.7 ps. The closing repair aims at
  +0.05 ns on the slow corner's RC and stopped at +0.014 ns, and the flow
  reads the worst ends up to 13 ps better than sign-off
  (`runs/2026-12-24-closure.rst`).
- The flow's extraction and sign-off's still differ a little (up to 13 ps of
  setup, 33 ps of hold and 5 fF of load on the measured ends), which the
  repair margins cover.
- Sign-off's DRC does not check metal density, and the kit's SRAMs are black
  boxes in DRC and LVS.
- No trial synthesis at `LANES` = 1 was run; the one-lane check is functional.
- The sign-off runs of the bench read the latency figures from the status
  registers, because sign-off's bench may not reach inside the design; the
  bench's own latency measurement runs in `make bench-probes` and in CI.
- Six mutants survive, each explained in `tb/README.rst`, section 7.
- Lane 1's logic fills the west strip round lane 0's point buffers, and the
  solver sits in the east half rather than on the centre spine of the
  specification's floorplan (section 8.2); timing closes with it as it is.

The project's configuration adds a functional input budget on `scan_in`
(the library checks setup at the scan input in every mode). It is a tighter
constraint of the project's own, since the specification's limits give
`scan_in` a budget in shift only.

RTL freeze: the RTL is frozen at commit 36b417a. The core is computed from
that netlist at the specification's 66% starting utilization and 3:2
(`flow/floorplan.tcl`), and the die is 3:2 to the placement grid within the
frozen die area of 3,865,997 um2, which the specification's limits hold as a
sign-off goal. From the freeze on, an RTL change needs a reason from a report,
a review or a failing test.

## Hand-off views

`make views` writes the views from the finished database into
`build/galangal_icp/views`, and `make check-views` checks them: the GDS, the
LEF abstract with antenna values, the routed netlist, Liberty at slow, typ and
fast (func), SPEF at each corner's sign-off RC corner, and a standalone SDC for
func and shift. The views were last built by the view scripts of commit 49bdd97 on the layout of full4, and the check passed with every sampled Liberty arc within 3.17 ps of the layout's own timing. The views are build results and are not committed.
`doc/integration.rst` gives the pins, clocks and insertion delays, resets,
power straps and feed points, blockages and antenna handling.

## Build and test

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and the tools listed in `tools/README.rst` (synthesis,
place and route, simulation and equivalence, with their versions and the
step each one runs).

    bash .ci/run        # the test command: model, bench, coverage, mutants, flow to routing, checks
    make gds            # synthesis to GDS (about 8 minutes at 8 threads)
    make signoff        # rebuild to GDS, the whole sign-off run (about an hour), then make checks
    make checks         # the project's own checks on the built layout
    make views check-views
    make picture        # doc/layout.png from the final DEF

`build/` is a link to a folder outside the checkout. Documents are in `doc/`
(specification, interface, integration notes, design review). Open items
stand in `signoff/pending`.
