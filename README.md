# Galangal-ICP

Galangal-ICP is the edge-based ICP contour registrar of a die-bonder vision
processor: one flat block, `galangal_icp`, in IHP SG13G2 at 128 MHz with two
association lanes and 12 single-port SRAMs. It registers each window of up to
1,024 edge points against a model distance-and-direction grid and returns the
similarity pose on a 160-bit port. The block is hardened once and placed twice
on the chip.

![Floorplan of the routed layout](doc/layout.png)

The picture is the layout of the whole sign-off run full5 (`make picture`),
with the signal wiring left out. Cells are coloured by unit: lane 0 green,
lane 1 yellow, solver cyan, point and model loaders magenta, pose output red,
ring node and crossings purple, histogram and iteration control blue. The
SRAMs are the labelled grey blocks, the channel regions the grey bands between
each lane's bank rows and between its point buffers, the TopMetal1 supply
straps the light upright lines, and the pins the triangles at the edges.

## Release 1.1

Release 1.1 gives each SRAM the clock advance that the specification plans
(section 8.5): each pair of macros facing each other across a channel has a
branch of the clock tree of its own, which brings the macro clock 0.5 ns
ahead of the flops that capture its read data. The RTL and the netlist are
those of release 1.0 (frozen at 36b417a); the clock tree, the closing
stage and their checks changed.

Release 1.1 is the layout built by `make signoff` from a clean clone of
commit 1bf1c81 (run full5: every stage from committed files, the whole
sign-off run with `--record`, then `make checks`), judged again by
`signoff run signoff/galangal_icp.toml --release` at commit ad59b97 in a
clone beside the locked files (run rel2, same layout and constraints). The
verdict is **SIGNOFF PASS**: 30 checks pass, lock and record among them,
and frozen, rebuilt, levels and faults are not applicable (nothing frozen,
no committed view to rebuild, no hardened sub-block, no project-specific
fault listed). Nothing is open in `signoff/pending`. CI (`.ci/run`) passed
20 of 20 steps on commits 1bf1c81, ad59b97 and c1a9f16 (the last in
10 minutes at 8 threads); later commits change documents only. `runs/2026-12-25-advance.rst`
holds the trials, the costs of the advance and the closing lines of both
reports.

| Target | Specification or goal | Release 1.1 | Run | Release 1.0 (full4) |
|---|---|---|---|---|
| Setup slack, slow corner, func | at least +0.10 ns (release 1.1's goal) | +0.175 ns (a reset recovery check); `goals` passes | full5 | +0.0097 ns |
| Hold slack, fast corner | at least +0.05 ns (release 1.1's target) | +0.0996 ns | full5 | +0.098 ns |
| SRAM clock advance, slow corner, func | 0.5 +- 0.15 ns for every macro | 0.427 to 0.553 ns, all 12 within; 0.19 to 0.25 ns at fast (not judged) | full5, clock spread after closure | none: -0.30 to +0.07 ns on its tree |
| SRAM reads, slow corner | no longer the worst class | +0.71 ns; worst `clk` data paths are lane multipliers at +0.39 ns | full5, `make costs` | +0.0097 ns, the worst class |
| Core clock, 7.81 ns, every corner and mode, 5% OCV | met | met | full5 | met |
| Clock-pin slew at typical | at most 150 ps; 1.0's figure or better | 90.7 ps | full5 | 107.9 ps |
| Port-register clock arrival | within 0.5 ns of the mean; 1.0's figure or better | 0.134 ns at worst (every corner and mode) | full5 | 0.394 ns (clk in func at slow 0.169) |
| Static IR drop, fed at the assumed TopMetal2 crossings | at most 3%; 1.0's figure or better | VDD 0.617%, VSS 0.454% (VSS **worse** by 0.009 points) | full5 | VDD 0.641%, VSS 0.444% |
| Power, workload at typical | reported; 1.0's figure or better | 92.1 mW, clock 16.1 mW (**worse** by 1.6 mW) | full5 | 90.5 mW, clock 15.0 mW |
| Slew, load, fanout | Liberty limits; 1.0's figures or better | none over; worst load 278.8 fF (better), worst data slew 0.449 ns at slow (**worse**, limit 0.595) | full5 | none over; 291.5 fF, 0.348 ns |
| Outline | 3:2, frozen die area 3,865,997 um2 | unchanged: die 2398.08 x 1598.94 um, 3,834,385 um2 | full5 | same |
| DRC, LVS, antennas, routing | clean, no waiver | pass; 0 router violations; DRC without metal density (not checked by sign-off) | full5 | pass |
| Pass, point and pose latency | at most 692, 18 and 180 cycles | 672, 16, 160 | full5 bench; `make bench-probes` (CI) | same |
| Cells, coverage, mutants | as 1.0 (RTL frozen) | 117,750 cells; 99.61% lines, 98.98% branches; 26 of 30 and 18 of 20 killed | full5 | same |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks pass; with the release bars 30 | full5; rel2 | PASS, 28 checks; rel1 30 |

The worst setup end is now a reset recovery check, `u_core_reset.stage[2]`
to the reset pins of lane 1's bank capture flops (+0.175 ns); the worst
data paths of `clk` are the lane multipliers, such as
`gen_lane[1].u_lane.u_residual.j0[9]` to
`gen_lane[1].u_lane.u_sums.u_s01.upper_product[25]` (+0.394 ns), and the
SRAM reads follow at +0.71 ns (full5).

### Rebuilding release 1.0

Release 1.0 is rebuilt by `make signoff` at commit 5ab2679 from a clean
checkout (run full4); `signoff run signoff/galangal_icp.toml --release` at
commit a40adf3 judged it (run rel1, SIGNOFF PASS with 30 checks).

## Status

Closed: specification, reference model, RTL (frozen), self-checking
testbench (the bench measures the point and pose latencies itself in every
pass on RTL and holds the status registers to them), coverage and mutants,
the one-lane run (finding R4), the ring register map against the RTL,
constraints by mode, synthesis, floorplan with a 3:2 die, scan (16 chains),
power grid, placement, clock tree with the SRAM clock advance, routing, the
closing repair at sign-off's RC corners, GDS, the hand-off views, and the
whole sign-off run full5 from a clean clone: SIGNOFF PASS with 28 checks. The project's own
checks (`make checks`) pass on that layout: scan shift through every
chain, four-state reset on the RTL and the synthesized and final netlists,
two copies on one ring, the layout facts, the latency probes, one lane and
the ring map.

Open items and weaknesses, written down plainly:

- The branches are tuned to 0.5 +- 0.05 ns where the taps allow; on full5
  the final advances lie between 0.427 and 0.553 ns. Lane 1's point
  buffers (0.427 and 0.451 ns) were built again in every round of the
  closing stage's tuning without coming nearer (`runs/2026-12-25-advance.rst`).
- The closing stage puts a delay cell beside each hold end that the hold
  repair leaves (seen needed on trial t5); since the strong-tap trials no
  layout has left one, so the step has not run on the released layout.
- The advance is judged at the slow corner in func only. At the fast corner
  it is 0.19 to 0.25 ns, which the window does not cover.
- The reads of lane 0's banks 1 and 3 and of its point buffers lose
  0.017 ns of clock reconvergence credit at the slow corner, because their
  branches leave the tree above lane 0's clock gate.
- The port registers of `clk` are held near their mean after routing by a
  trim that enlarges clock buffers (up to five rounds); the routed balance
  itself keeps no round for `clk` on this layout.
- Three figures of release 1.0 got worse, each within its limit: power
  (92.1 against 90.5 mW; clock power 16.1 against 15.0 mW), the static IR
  drop on VSS (0.454% against 0.444%) and the worst data-pin slew (0.449
  against 0.348 ns at the slow corner, on an SRAM data pin of lane 1's
  point buffers). On 1.0 the routed balance of the closing stage kept a
  round that made 137 buf_8 and 16 buf_16 of the tree smaller; on 1.1 it keeps
  none, and the tree stays as built, with 21 branch buffers and 18
  enlargements from the port register trim on top. A trial that let the
  balance judge rounds by total slack (t14) had its round undone all the
  same, for clock-pin slew, so this stays open.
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
func and shift. The views were last built by the view scripts of commit
1bf1c81 on the layout of full5, and the check passed with every sampled
Liberty arc within 1.99 ps of the layout's own timing (140 arcs a corner).
The views are build results and are not committed.
`doc/integration.rst` gives the pins, clocks and insertion delays, resets,
power straps and feed points, blockages and antenna handling.

## Build and test

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and the tools listed in `tools/README.rst` (synthesis,
place and route, simulation and equivalence, with their versions and the
step each one runs).

    bash .ci/run        # the test command: model, bench, coverage, mutants, flow to routing, checks
    make gds            # synthesis to GDS (about 10 minutes at 8 threads)
    make signoff        # rebuild to GDS, the whole sign-off run (about an hour), then make checks
    make checks         # the project's own checks on the built layout
    make views check-views
    make check-clock    # clock spread and SRAM clock advance after the tree and after routing
    make costs          # what the SRAM clock advance costs, on the final layout
    make picture        # doc/layout.png from the final DEF

`build/` is a link to a folder outside the checkout. Documents are in `doc/`
(specification, interface, integration notes, design review). Open items
stand in `signoff/pending`.
