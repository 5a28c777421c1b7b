# Galangal-ICP

Galangal-ICP is the edge-based ICP contour registrar of a die-bonder vision
processor: one flat block, `galangal_icp`, in IHP SG13G2 at 128 MHz with two
association lanes and 12 single-port SRAMs. It registers each window of up to
1,024 edge points against a model distance-and-direction grid and returns the
similarity pose on a 160-bit port. The block is hardened once and placed twice
on the chip.

![Floorplan of the routed layout](doc/layout.png)

The picture is the layout of the whole sign-off run full7 of release 1.2
(`make picture`), with the signal wiring left out. Cells are coloured by unit: lane 0 green,
lane 1 yellow, solver cyan, point and model loaders magenta, pose output red,
ring node and crossings purple, histogram and iteration control blue. The
SRAMs are the labelled grey blocks, the channel regions the grey bands between
each lane's bank rows and between its point buffers, the TopMetal1 supply
straps the light upright lines, and the pins the triangles at the edges.

## Release 1.2

Release 1.2 places the logic by its data flow, as the specification's
floorplan plans (section 8.2): each lane in its own half, the histogram,
iteration control, solver, ring node and crossings on a spine along the
centre line, the pose output at the spine's east end and the loaders in the
north-west corner. It builds a leaner clock tree and sizes the tree down
after routing (section 8.5). The RTL, the netlist, the outline and the
constraints are those of release 1.1.

The layout of release 1.2 is the one built by `make signoff` from a clean
clone of commit ee92c16 (run full7: every stage from committed files, the
whole sign-off run with `--record`, then `make checks`). The verdict is
**SIGNOFF OPEN**: the run itself gave SIGNOFF PASS with 28 checks, but its
commit did not yet hold release 1.2's power goals; judged with them
(`--only power,goals` on the same layout, run so_full7_goals), the power
goal fails (89.53 mW against 89.4) and the clock power goal passes
(13.49 mW against 14.96), and the power goal stands in `signoff/pending`
after three attempts. CI (`.ci/run`) passed 21 of 21 steps on commits
ee92c16 and a1693b0 (10 minutes at 8 threads), with the region check and
its bad-input step; later commits change documents only. `runs/2026-12-25-regions.rst`
holds the measurements of release 1.1, the trials and the closing lines of
the reports.

**Release 1.1 stays the release.** Release 1.2 meets its clock power goal
and misses its power goal by 0.13 mW, and five figures of release 1.1 got
worse with the leaner clock tree (marked below), where release 1.2's
targets ask them to stay or improve. Each stands in `signoff/pending` with
its figure and cause, and the layout of release 1.1 remains the one to
hand off until they are closed.

The table gives the targets of release 1.2 against its results (run full7
unless named) and release 1.1's figures (run full5).

| Target | Goal | Release 1.2 | Release 1.1 |
|---|---|---|---|
| Lanes in their own halves, final layout | at least 98% of each lane's cell area | lane 0 99.7%, lane 1 100.0%; placed 99.8%, 99.99% | 62.8%, 58.7% |
| Spine units on the spine, final layout | at least 90% each | solver 98.6%, histogram 100.0%, control 99.3% | 76.6%, 0.3%, 13.0% |
| Power on the sign-off workload | at most 89.4 mW (release 1.2's goal) | **89.53 mW, missed by 0.13 mW** (pending) | 92.13 mW |
| Clock power | at most 14.96 mW (release 1.2's goal) | 13.49 mW | 16.07 mW |
| Setup slack, slow corner, func | at least +0.10 ns | +0.156 ns | +0.175 ns |
| Hold slack, fast corner | at least +0.05 ns | +0.092 ns | +0.0996 ns |
| SRAM clock advance, slow corner, func | 0.5 +- 0.15 ns for every macro | 0.393 to 0.539 ns, all 12 within | 0.427 to 0.553 ns |
| Clock-pin slew at typical | at most 150 ps; release 1.1's figure or better | **110.6 ps, worse** (pending) | 90.7 ps |
| Port-register clock arrival | within 0.5 ns of the mean; 1.1's figure or better | **0.221 ns, worse** (pending) | 0.134 ns |
| Static IR drop at the assumed feed points | at most 3%; 1.1's figures or better | VDD 0.385% (better), **VSS 0.677%, worse** (pending) | VDD 0.617%, VSS 0.454% |
| Slew, load, fanout | Liberty limits; 1.1's figures or better | none over; worst load 275.4 fF (better); **worst slew at 96% of its limit** (2.413 of 2.507 ns at a hold cell, worse, pending); fanout 8 | none over; 278.8 fF; 0.449 of 0.595 ns; 8 |
| Outline | 3:2, frozen die area 3,865,997 um2 | unchanged: 2398.08 x 1598.94 um | same |
| DRC, LVS, antennas, routing | clean, no waiver | pass; 0 router violations; density not checked by sign-off | pass |
| Routed wire length | reported | 6,978,175 um (+2.5%) | 6,808,427 um |
| Hold buffers | counted (`make costs`) | 1,203, of which 386 feed SRAM inputs alone (more) | 727, 77 |
| Clock insertion, slow corner, mean | follows the tree (integration notes); inputs' hold 1.1's or better | 2.68 ns; **inputs' hold up to 2.26 ns, worse** (pending) | 2.10 ns; 1.61 ns |
| Pass, point and pose latency | at most 692, 18 and 180 cycles | 672, 16, 160 | same |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, without the power goals; **power goal fails** with them (so_full7_goals): OPEN | PASS, 28; release bars 30 (rel2) |

### Rebuilding releases 1.1 and 1.0

Release 1.1 is rebuilt by `make signoff` at commit 1bf1c81 from a clean
checkout (run full5); `signoff run signoff/galangal_icp.toml --release` at
commit ad59b97 judged it (run rel2, SIGNOFF PASS with 30 checks). Release
1.0 is rebuilt by `make signoff` at commit 5ab2679 (run full4, judged by
run rel1 at a40adf3).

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

## Status

Closed: specification, reference model, RTL (frozen), self-checking
testbench (the bench measures the point and pose latencies itself in every
pass on RTL and holds the status registers to them), coverage and mutants,
the one-lane run (finding R4), the ring register map against the RTL,
constraints by mode, synthesis, floorplan with a 3:2 die and placement
regions by data flow, scan (16 chains), power grid, placement, clock tree
with the SRAM clock advance and its sizing after routing, routing, the
closing repair at sign-off's RC corners, GDS, the hand-off views, and the
whole sign-off runs full5 (release 1.1) and full7 (release 1.2) from clean
clones. The project's own checks (`make checks`) pass on full7's layout:
scan shift through every chain, four-state reset on the RTL and the
synthesized and final netlists, two copies on one ring, the layout facts,
the latency probes, one lane, the ring map and the region shares.

Open items and weaknesses, written down plainly:

- Release 1.2 misses its power goal by 0.13 mW, and five figures of
  release 1.1 got worse with it: clock-pin slew, the port-register window,
  the static IR drop on VSS and the worst slew against its limit (each
  within its limit), and the inputs' hold at the pins (2.26 against
  1.61 ns at the slow corner). Each stands in `signoff/pending` with its
  figure and cause; release 1.1 stays the release. The clock power that the
  goals ask for and release 1.1's sharp clock edges could not be had
  together on this RTL: all that release 1.2 saves is in the clock.
- The sized tree leaves more hold ends for the repair: 1,203 hold buffers
  on full7 against 727 on release 1.1, 386 of them feeding SRAM inputs
  alone (77).
- The regions bind global placement only, because the placer closes a
  region that holds cells to every other cell; the cells then move only
  locally, and the region check reads where they end (placed and final).
  Part of the point loader (80% in its corner) stands beside the point
  buffers' channels, below the corner.
- Cells that the repairs add at macro pins can land beside the macro's far
  edge and drive a long wire round it (up to 1.3 mm on release 1.1, 1.1 mm
  on the trials), because the channel regions are closed to cells of no
  region; on trial so_t22 one such hold cell broke an SRAM data pin's slew
  limit by 0.005 ns. The layouts that were signed off met every limit.
- The branches are tuned to 0.5 +- 0.05 ns where the taps allow; on full7
  the final advances lie between 0.393 and 0.539 ns, lane 1's banks 0 and
  2 lowest.
- The closing stage puts a delay cell beside each hold end that the hold
  repair leaves (seen needed on trial t5 of release 1.1); no layout since
  has left one, so the step has not run on a released layout.
- The advance is judged at the slow corner in func only. At the fast corner
  it is 0.16 to 0.22 ns on full7, which the window does not cover.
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
ee92c16 on the layout of full7, and the check passed with every sampled
Liberty arc within 4.51 ps of the layout's own timing (140 arcs a corner).
The views of release 1.1, which stays the release, come from `make views`
at commit 1bf1c81 on full5's layout, where the check passed within 1.99 ps.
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
    make check-floorplan    # floorplan targets and the unit regions, on the placed layout
    make check-regions-bad  # the region check must fail on release 1.1's placement
    make unit-report    # cell area by unit and place, wire length by class, power by unit
    make picture        # doc/layout.png from the final DEF

`build/` is a link to a folder outside the checkout. Documents are in `doc/`
(specification, interface, integration notes, design review). Open items
stand in `signoff/pending`.
