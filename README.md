# Galangal-ICP

Galangal-ICP is the edge-based ICP contour registrar of a die-bonder vision
processor: one flat block, `galangal_icp`, in IHP SG13G2 at 128 and 140 MHz with two
association lanes and 12 single-port SRAMs. It registers each window of up to
1,024 edge points against a model distance-and-direction grid and returns the
similarity pose on a 160-bit port. The block is hardened once and placed twice
on the chip.

![Floorplan of the routed layout](doc/layout.png)

The picture is the layout of revision 1.7.1 from the release run full14
(`make picture-eco1`), with the signal wiring left out. Cells are
coloured by unit: lane 0 green, lane 1 yellow, each lane's sums dark green
and labelled, solver cyan, point and model loaders magenta, pose output red,
ring node and crossings purple, histogram and iteration control blue. The
white marks are the register clock gates, the orange rings the 78 spare
groups and the red crosses the spare cells that ECO 1 used, in the ring
node's area at the east of the spine. The SRAMs are the labelled grey
blocks, the channel regions the grey bands between each lane's bank rows and
between its point buffers, the TopMetal1 supply straps the light upright
lines, and the pins the triangles at the edges. The empty area between the
two lanes' point buffers is a placement blockage.

## Release 1.7 and 1.7.1

Release 1.7 adds the chip's faster product grade: the block now closes at
140 MHz (7.14 ns), so that an iteration over a full window takes at most
692 cycles of 7.14 ns (4.94 us), and one layout serves both grades. The
flow implements both layouts against 7.14 ns; the two 128 MHz
configurations judge them against the specification's limits as they
stand, and a 140 MHz configuration (`signoff/galangal_icp_140.toml`)
judges them against the 140 MHz limits. The RTL, the spare groups, the
fill rules and ECO 1's logic are release 1.6's; every cycle count is
unchanged.

- **Constraints.** One functional SDC at each grade,
  `constraints/galangal_icp_func.sdc` (7.81 ns) and
  `constraints/galangal_icp_func_140.sdc` (7.14 ns), which differ in the
  period alone; the bound of the resets and crossings is written from the
  period. The hand-off views carry both.
- **Trial and path classes** (specification, section 10.2;
  `runs/2026-12-26-speed-grade.rst`). Release 1.6 unchanged at 7.14 ns
  (trial t80) ended at -0.480 ns with 315 of its 500 worst endpoints below
  zero: reset recovery, the lanes' products, the bank mux and the solver.
  `make path-classes` sorts them by unit and kind.
- **Closure in synthesis and layout, no RTL change.** The reset tree is
  kept from the later repairs (its recovery path had been rebuilt through
  55 stages); synthesis keeps 0.8 ns of setup margin and leaves the SRAM
  reads to the clock advance; the repairs aim past zero by what the routed
  wires and the fill take; the lanes' clock gates hang on the trunk and the
  tree aims at 0.15 ns, which keeps the insertion within 2.10 ns.
- **SRAM clock advance** (specification, section 10.3): 0.65 ns within
  0.15 ns, derived again at 7.14 ns; the branch builder gained one-stage
  and longer branches, keeps the better build, and falls back on each
  buffer's own size.
- **Sign-off at both grades.** The base is judged at 140 MHz on its timing
  and power before ECO 1 is built, and ECO 1 whole; CI runs the lock,
  design, bench and early steps at 140 MHz too, and keys a routing-stage
  miss by the flow's grade.
- **ECO 1** follows the new base: the four base decodes that it reads were
  found again in the new netlist (`eco/eco1_names.py`), and its joins are
  taken on the new base (specification, sections 9.3 and 9.4).

**Release 1.7.1 (ECO 1 on the 1.7 base) is the layout to hand off, at both
grades.**

Both layouts were built from a clean clone beside the locked files (run
full14: every stage of both layouts from committed files, the hand-off
views of each, the sign-off runs of `make signoff` with `--record`, then
`make checks` and `make checks-eco1`). Its first start passed `--record
--release` to every run, which sign-off refuses in one run, and its base
run found one Metal1 spacing fault that the flow's own router check had
passed; the finishing stage now changes that flop to its larger size on
the routed base (`flow/route_eco.txt`, commit 776d26a), and the clone took
that commit and ran `make signoff`'s steps one by one with `--record`: the
base at 128 MHz, the base at 140 MHz on timing and power, ECO 1 at
128 MHz and ECO 1 at 140 MHz, then `make checks`. ECO 1's first run at
128 MHz failed `frozen` alone, on exceptions that still named release
1.6's spare flops (fixed in commit 6196fc9).

The machine was restarted while that run was being taken again, and every
built file went with it. The clone, brought to commit 18f54b2 (documents
and records only after 6196fc9), rebuilt both layouts and their views
from committed files (14 minutes at 8 threads), and ECO 1's run at
128 MHz with `--record` wrote the same figures as its first run on the
layouts from before the restart (setup, hold, power, cell area, cells and
wire length alike). Then `signoff run --release` judged each whole
configuration in turn, with `make checks-eco1` beside them.

At 128 MHz the base gives **SIGNOFF PASS** (29 checks, goals 8 of 8) and
ECO 1 gives **SIGNOFF PASS** (30 checks, `frozen` 10 of 10, goals 12 of
12). At 140 MHz the base passes its timing and power groups (9 of 9)
before ECO 1 is built, and ECO 1 gives **SIGNOFF PASS** on
`galangal_icp_140.toml` (29 checks, goals 8 of 8): setup +0.209 ns, hold
+0.097 ns, 81.30 mW. With `--release`, each whole configuration
gives **SIGNOFF PASS**: the base at 128 MHz (30 checks), ECO 1 at 128 MHz
(31 checks) and ECO 1 at 140 MHz (30 checks), each with its `record`
check against full14's figures. Sign-off's release
runs note that they leave out the kit's extra DRC rules, on a block of
over 10,000 cells, and that density was not checked. `make checks` passes
26 of its 27 checks and `make checks-eco1` 9 of its 10; on both,
`layer-density` fails on the Metal2 and Metal3 global minimum, which
`signoff/pending` lists, so the release is not closed. CI (`.ci/run`) passed all 29 steps on
commit 13aeeae in 1,621 s (27 minutes) at eight threads with nothing
beside it, within its 30-minute aim, and on commit 18f54b2, the commit of
the release run's second build, in 1,835 s at four threads beside that
build and ECO 1's recorded run. The commits after 18f54b2 change
documents and records only.

The table gives the targets of release 1.7 against the results of full14,
with release 1.6.1's figures (run full13). The base's column comes from
full14's first build at commit 776d26a, and ECO 1's from that build's run
at 140 MHz and from the second build at commit 18f54b2 (ECO 1's run at
128 MHz and `make checks-eco1`); the two builds' recorded figures agree. Figures with the fill are the
project's (`make fill-timing`, `make check-targets`) on its own extraction;
sign-off's figures are given as sign-off reports them.

| Target | Goal | Release 1.7 base (full14) | Release 1.7.1 ECO 1 (full14) | Release 1.6.1 (full13) |
|---|---|---|---|---|
| Sign-off at 128 MHz, lock included | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks, goals 8 of 8 | **SIGNOFF PASS**, 30 checks, `frozen` 10 of 10, goals 12 of 12 | PASS, 30 checks, `frozen` 10 of 10, goals 12 of 12 |
| Sign-off at 140 MHz (`galangal_icp_140`), lock included | SIGNOFF PASS; the base on its timing and power | timing and power: 9 of 9 checks pass | **SIGNOFF PASS**, 29 checks, goals 8 of 8 | no such configuration; its base timed at 7.14 ns: setup -0.469 ns, recovery -0.482 ns |
| Setup and hold at 140 MHz, sign-off | at least +0.10 ns and +0.05 ns | +0.209 ns and +0.097 ns | +0.209 ns and +0.097 ns | -0.469 ns and +0.097 ns |
| Setup and hold at 140 MHz with the fill, both modes, three corners | at least 0.00 ns and +0.05 ns | +0.104 ns (func, slow) and +0.103 ns (fast) | +0.104 ns and +0.103 ns | not measured |
| Setup and hold at 128 MHz, sign-off | at least +0.10 ns and +0.05 ns | +0.879 ns and +0.097 ns | +0.879 ns and +0.097 ns | +0.188 ns and +0.097 ns |
| Setup and hold at 128 MHz with the fill | at least +0.10 ns and +0.05 ns | +0.774 ns and +0.103 ns | +0.774 ns and +0.103 ns | +0.114 ns and +0.097 ns |
| Power and clock power at 140 MHz, sign-off (with the fill) | at most 86.4 mW and 14.2 mW | 81.30 mW (82.50) and 12.47 mW (13.09) | 81.30 mW (82.51) and 12.47 mW (13.09) | 81.46 mW and 12.31 mW (base) |
| Power and clock power at 128 MHz, sign-off (with the fill) | at most 79.0 mW and 13.0 mW | 75.11 mW (76.22) and 11.51 mW (12.08) | 75.12 mW (76.23) and 11.51 mW (12.08) | 75.26 mW (76.25) and 11.35 mW (11.84) |
| Point, pose and iteration cycles, two lanes and one | at most 18, 180 and 692 (1,204 at one lane) | 16, 160, 672; 17, 161, 1,185 | 16, 160, 672 | the same |
| SRAM clock advance, slow, func, with the fill | 0.50 to 0.80 ns (0.35 to 0.65 until 1.6) | 0.594 to 0.664 ns | 0.594 to 0.664 ns | 0.466 to 0.553 ns |
| Clock insertion, slow, mean of the registers, with the fill (sign-off) | at most 2.10 ns | 2.078 ns (1.994) | 2.078 ns (1.994) | 2.013 ns (1.935) |
| Inputs' hold needed at the pins, slow | at most 1.61 ns | 1.403 ns | 1.403 ns | 1.396 ns |
| Clock-pin slew, typical, with the fill (sign-off) | at most 100 ps | 98.8 ps (95.9) | 98.8 ps (95.9) | 92.2 ps (88.8) |
| Port-register window, with the fill (sign-off) | at most 0.15 ns | 0.089 ns (0.096) | 0.089 ns (0.096) | 0.087 ns (0.079) |
| Worst slew against its limit, every corner, with the fill | at most 80% | 76.34% | 76.34% | 78.1% |
| Hold buffers | at most 800 | 369 | 369 | 418 |
| Lanes in their halves, spine units on the spine | at least 98% and 90% | 99.33% and 99.98%; 95.85 to 99.67% | 99.33% and 99.98%; 95.85 to 99.67% | 99.82% and 99.99%; 99.09 to 99.88% |
| Each lane's sums, routed wire over three classes | at most 1,037 and 947 mm | 923.5 and 852.3 mm | 923.5 and 852.3 mm | 956.6 and 918.1 mm |
| Spare groups | every unit region, at least two at the ring node | 78 groups, 2,028 cells, 27 within 100 um of the ring node; farthest cell 150.4 um (open core), 282.6 um (channel) | 78 groups; 20 cells used; 150.4 and 282.6 um | 78 groups; 21 cells used; 147.6 and 280.4 um |
| Metal1 to Metal5 density, drawn and fill | 35 to 60% global; 25 to 75% in every window | 39.33, **32.10**, **33.30**, 43.89, 50.32%; windows 27.61 to 59.21% | 39.33, **32.09**, **33.30**, 43.86, 50.31%; windows 27.61 to 59.21% | 39.73, **32.02**, **32.40**, 41.69, 50.89%; windows 26.91 to 58.84% |
| Activ density | 35 to 55% global; 25 to 65% in every window | 36.32%; windows 33.78 to 39.60% | 36.32%; windows 33.78 to 39.60% | 36.27%; 33.78 to 39.35% |
| GatPoly, TopMetal1 density | at least 15%; 25 to 70% | 18.63%; 56.38% | 18.63%; 56.38% | 18.83%; 54.77% |
| Static IR drop, worst rail | at most 3% | 0.54% | 0.54% at 128 MHz, 0.59% at 140 MHz | 0.63% |
| ECO 1 against its base | no cell added, removed, moved or resized; TopVia1 and TopMetal1 unchanged; `clk` setup and hold within 10 ps |  | 0, 0, 0, 0 (20 spares used, 55 nets routed again); TopVia1 and TopMetal1 unchanged; setup and hold differ by 0 ps | 0, 0, 0, 0; 21 spares, 57 nets; 0 ps |
| ECO's own paths, slow and fast, at both periods | within the goals |  | setup at least +6.915 ns (shift, slow), hold at least +0.148 ns (fast), at both periods | setup at least +7.109 ns, hold at least +0.156 ns (128 MHz) |
| Cells, routed wire | reported | 113,396 synthesized and 2,028 spare cells, 12 SRAMs; 6,533,295 um | the same cells; 6,537,546 um | 113,115 synthesized; 6,576,061 um |

Figures with the fill are the project's own, on its extraction of each
final database with its fill: `make fill-timing` and `fill-timing-eco1`
for slack, power and the SRAM advance, `make check-targets` for the rows
from clock insertion to hold buffers. Sign-off's own figures leave the
fill out. The release 1.6.1 column's figures at 140 MHz are sign-off's
timing and power groups on full13's base with the 140 MHz configuration.
The density rows are `make layer-density`, the sums `make check-sums`, the
spare row `make check-spares` and `check-spares-eco1`, and the ECO's own
paths `make eco-paths`. Density figures in bold miss the global minimum
and stand in `signoff/pending`.

## Open items and limits

`signoff/pending` lists two open items of the project's own, both on the
density that sign-off does not judge, and no timing row at either grade:

- **Metal2 and Metal3 global density.** With their fill, Metal2 covers
  32.10% of the die on the base and 32.09% on ECO 1, and Metal3 33.30% on
  both, against the kit's
  35% minimum (M2.j, M3.j). Every 800 um window meets its rule on every
  layer. The free area limits them (`runs/2026-12-26-fill.rst`); the
  chip's fill must make up the difference outside the blocks (integration
  notes, section 11).

How the release run differs from `make signoff`, and what was not run:

- The release run is `make signoff`'s own steps, run one after the other
  in the clean clone with `--record`, because its first start passed
  `--record --release` to every run (`make signoff` now takes `--release`
  only for the whole runs). That start's base run found one Metal1 spacing
  fault at a flop's output pin that the flow's own router check does not
  report; the finishing stage now changes that flop to its larger size on
  the routed base (`flow/route_eco.txt`), and every run in the tables
  is of the corrected layouts.
- A machine restart took the built files during ECO 1's second run at
  128 MHz. The base's runs at 128 MHz and at 140 MHz, ECO 1's run at
  140 MHz with `--record` and `make checks` judged the layouts built
  before the restart; ECO 1's run at 128 MHz, the three `--release` runs
  and `make checks-eco1` judged the layouts built again from the same
  inputs, whose recorded figures came out the same to the last digit
  kept. `make checks` was not taken again on the second build.
- Sign-off's `--release` runs leave out the kit's extra DRC rules and do
  not check density, as their notes say; the density items above are the
  project's own check and stay open.
- CI's time was over its 30-minute aim (1,835 s) when it ran at four
  threads beside the release run; alone at eight threads it took 1,621 s.

The limits and weaknesses below are known and written down.

- The timing with the fill is judged on the project's extraction, which
  reads the worst setup 0.105 ns worse than sign-off's without the fill at
  both grades on full14; the clock insertion with the fill is 84 ps above
  sign-off's, of which the fill takes 78 ps.
- Margins against the layout targets are thin on the tree: the mean
  insertion with the fill is 2.078 ns against 2.10 ns, and the register
  clock pins reach 98.8 ps against 100 ps at the typical corner. Trials
  at nearby tree settings missed one or the other (specification 10.4).
- The base is closed at 7.14 ns by synthesis margin and the repairs' aim,
  with the RTL unchanged; the lanes' outer products keep +0.104 ns, and the
  other classes +0.18 ns or more, at 140 MHz on the flow's extraction with
  the fill (specification 10.2).
- The clock-tree stage leaves the inputs' hold out while it builds and
  balances the tree, and reads the constraints again before any repair
  (specification, section 8.8).
- The reset tree is kept as the placement stage builds it: no later repair
  may buffer or size it, so a routed reset net that came out slow would
  need a change to the placement stage.
- ECO 1's four base decodes were found again on the new netlist by random
  simulation of their cones (`eco/eco1_names.py`); sign-off's `equiv` on
  ECO 1 proves the ECO's final netlist against the patched RTL.
- The base testbench masks bits 15:6 of `STATUS`, which the register map
  says read 0 (`tb/README.rst`, section 3.1); the testbench is held as
  locked.
- Cells in the bank and point-buffer channels lie up to 282.6 um from
  a spare group, because the groups stay out of the channels.
- A set and a clear of one flag in the same ring cycle (the set wins) is
  judged only by the ECO's bench with the probes bound (`make
  bench-probes-eco1`).
- The first status capture after a ring reset can bring the status that
  the core launched before the reset. The flags collect that result again
  when the `WINDOWS` that it brings is odd, and not when it is even
  (interface, section 5.4).
- The lanes' sums stay in the band between each lane's inner bank row and
  the spine (923.5 and 852.3 mm on the base, targets 1,037 and 947 mm).
- Frozen against gated RTL: units proved one by one and lockstep simulation
  of both RTLs, with `scan_en` and `test_mode` at 0
  (`tests/frozen/README.rst`).
- The SRAM clock advance and the insertion breakdown are judged at the slow
  corner only.
- Sign-off's RTL check rests some compare points on random simulation, and
  compares with `scan_en` at 0; the project's own equivalence check proves
  the routed netlist equal to the RTL in CI.
- Five mutants of sign-off's draw survive; each is explained in
  `tb/README.rst`, section 7.
- The project's configuration adds a functional input budget on `scan_in`,
  a tighter constraint of its own than the specification's limits.

## Build and test

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and the tools listed in `tools/README.rst` (synthesis,
place and route, simulation and equivalence, with their versions and the
step each one runs).

    bash .ci/run        # the test command: model, bench, coverage, mutants, proofs, flow to routing, checks
    make gds            # synthesis to GDS (about 10 minutes at 8 threads)
    make signoff        # both layouts to GDS with their views, sign-off of each, then make checks and checks-eco1
    make eco1-source eco1 eco1-views checks-eco1 mask-changes picture-eco1   # ECO 1 alone
    make checks         # every project check on the built layout; lists the failures at the end
    make checks-ci checks-bad   # the subset on the routing stage's products, and the runner on two broken inputs
    make frozen-units frozen-compare frozen-compare-bad   # frozen against gated RTL
    make views check-views insertion ring-figures
    make sums-wire check-sums congestion-near
    make check-targets check-targets-bad check-clock check-clock-bad
    make gating-duty handshake handshake-bad
    make check-floorplan check-regions-bad costs unit-report picture
    make check-spares check-spares-bad layer-density layer-density-bad bench-probes-eco1
    make fill-timing fill-timing-eco1 fill-timing-bad fill-place fill-place-bad fill-nets bench-status-bad

`build/` is a link to a folder outside the checkout. Documents are in `doc/`
(specification, interface, integration notes, design review, release
history); runs are recorded in `runs/`. Open items stand in `signoff/pending`.

## Earlier releases

Each is rebuilt by `make signoff` at its commit; `doc/release_history.rst`
holds their tables.

- Release 1.6 and 1.6.1 (commit 5399e9b, run full13): the project's metal
  fill to the kit's density rules, timed with the fill, and the spare
  groups' clock power fixed in the tree stage; SIGNOFF PASS on both at
  128 MHz, Metal2 and Metal3 global density open, `--release` not run.
- Release 1.5 and 1.5.1 (commit 46cfcf8, run full12; judged with
  `--release`, runs rel4 and rel5): 78 spare groups and ECO 1 in the metal
  layers; SIGNOFF PASS on both, 76.10 mW and 12.27 mW of clock power on the
  base, the platform's stock fill.
- Release 1.4 (commit 222cfa7, run full10; judged with `--release`, run
  rel3): trunk, reset trees, scan order and routing-stage fixes; SIGNOFF
  PASS, 29 checks, 75.61 mW, no spare cells.
- Release 1.3 (commit 4a2bdd6, run full9): 120 register clock gates; SIGNOFF
  PASS with its goals at 77.46 mW, two of its own layout targets missed.
- Release 1.2 (commit ee92c16, run full7): placement regions by data flow
  and a sized-down tree; SIGNOFF PASS without its power goal, power goal
  missed by 0.13 mW.
- Release 1.1 (commit 1bf1c81, run full5; judged with `--release` at
  ad59b97, run rel2): the SRAM clock advance; SIGNOFF PASS, 30 checks.
- Release 1.0 (commit 5ab2679, run full4; judged at a40adf3, run rel1):
  the frozen RTL's first signed-off layout.
