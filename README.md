# Galangal-ICP

Galangal-ICP is the edge-based ICP contour registrar of a die-bonder vision
processor: one flat block, `galangal_icp`, in IHP SG13G2 at 128 and 140 MHz with two
association lanes and 12 single-port SRAMs. It registers each window of up to
1,024 edge points against a model distance-and-direction grid and returns the
similarity pose on a 160-bit port. The block is hardened once and placed twice
on the chip.

![Floorplan of the routed layout](doc/layout.png)

The picture is the layout of revision 1.7.2 from the release run full15
(`make picture-eco1`), with the signal wiring left out. Cells are
coloured by unit: lane 0 green, lane 1 yellow, each lane's sums dark green
and labelled, solver cyan, point and model loaders magenta, pose output red,
ring node and crossings purple, histogram and iteration control blue. The
white marks are the register clock gates, the orange rings the 78 spare
groups and the red crosses the spare cells that the ECOs used: ECO 1's in
the ring node's area at the east of the spine, and ECO 2's mux beside the
model loader at the top left. The SRAMs are the labelled grey
blocks, the channel regions the grey bands between each lane's bank rows and
between its point buffers, the TopMetal1 supply straps the light upright
lines, and the pins the triangles at the edges. The empty area between the
two lanes' point buffers is a placement blockage.

## Release 1.7.2

Revision 1.7.2 is release 1.7's layout with two metal-only ECOs: ECO 1,
the sticky result flags of revision 1.7.1, and ECO 2, which mends the
interlock between the model port and a complete window. On revision 1.7.1
and every earlier one, a reload that was in progress as a window completed
and then ended short or long cleared model valid while the complete window
kept `mdl_tready` low, so no load could start and the block stopped until
a core reset. On revision 1.7.2 a complete window holds the model port
only while model valid is set, and a window that is complete while model
valid is 0 waits for the next load and runs on it (interface, section 3).
The base, its RTL, scripts and testbench are release 1.7's, and every cycle
count is unchanged.

- **ECO 2** (specification, section 9.6; `runs/2026-12-27-model-load.rst`).
  The mend is one term of the ready flop's next value
  (`eco/eco2_rtl.patch`), mapped by `eco/eco2.tcl` onto one spare
  `sg13g2_mux2_1` (`spare_71_mux_1`, 145.6 um from the flop), after ECO 1's
  cells. The ECO stage routes 60 nets again; no cell is added, removed,
  moved or resized, and TopVia1 and TopMetal1 are unchanged.
- **Test** (`eco/eco2_tb.patch`, `tb/README.rst`, section 9). The ECO
  bench's check of model-load starts follows the new rule, and a model
  reload test at the end of the load order run covers a short and a long
  reload ending while a window is complete, two full loads back to back,
  and a window's last point taken at the edge after a short load's last
  beat, each followed by a full load and a checked result. On the RTL with
  ECO 1 alone it fails at both lane counts with the block stopped
  (`STATUS` 0x0020); with ECO 2 it passes.
- **Documents.** The interface gives the new rule once (section 3) and the
  revisions that carry the ECOs; the specification and integration notes
  name revision 1.7.2 as the one to hand off.

**Revision 1.7.2 (ECO 1 and ECO 2 on the 1.7 base) is the layout to hand
off, at both grades.** `ID` reads 0x1C91 on it as on revision 1.7.1, so
`ID` does not tell the two apart.

Both layouts were built in the checkout from committed files (run full15):
`make gds views` at commit d3f0e6a, whose layout inputs every later commit
keeps, in 11 minutes at 8 threads, with the base's shapes and sign-off
figures equal to full14's, then the ECO layout and its views from the
inputs of commit 312a353 (`make eco1-views grade-designs`, 3 minutes),
with the ECO sources made again at 6aa189a and 7ad1627. Then one whole
sign-off at a time: the base at 128 MHz with `--release` against full14's
record, the base at 140 MHz on timing and power with `--record` beside it,
the ECO layout at 128 MHz with `--record`, and the ECO layout at 140 MHz
with `--record`, with `make checks` and `make checks-eco1` beside the
runs.

The base gives **SIGNOFF PASS** at 128 MHz with `--release` (30 checks,
`record` 18 of 18) and passes its timing and power groups at 140 MHz (9 of
9). The ECO layout gives **SIGNOFF PASS** at 128 MHz (30 checks, `frozen`
10 of 10, goals 12 of 12, bench 16 of 16) and **SIGNOFF PASS** (29 checks,
goals 8 of 8) at 140 MHz, and with `--release` at 128 MHz **SIGNOFF PASS**
(31 checks, `record` 18 of 18). `make checks` passes 26 of its 27 checks
and `make checks-eco1` 9 of its 10; on both, `layer-density` fails on the
Metal2 and Metal3 global minimum, which `signoff/pending` lists, so the
release is not closed. CI (`.ci/run`) passed all 29 steps on commit
1ce40c6 in 1,887 s at eight threads with nothing beside it, 87 s over its
30-minute aim, and on commit 7ad1627 in 2,345 s at four threads beside the
ECO layout's run at 140 MHz. The commits after 1ce40c6 change documents
and one comment of `eco/eco2.tcl`; the ECO stage run again on that
commit wrote the same DEF and netlist, byte for byte.

The table gives the targets against the results of full15, with revision
1.7.1's figures (run full14). Figures with the fill are the project's
(`make fill-timing`, `fill-timing-eco1`, `make check-targets`) on its own
extraction; sign-off's figures are given as sign-off reports them.

| Target | Goal | Release 1.7 base (full15) | Revision 1.7.2, ECO 1 and 2 (full15) | Revision 1.7.1, ECO 1 (full14) |
|---|---|---|---|---|
| Sign-off at 128 MHz, lock included | SIGNOFF PASS | **SIGNOFF PASS** with `--release`, 30 checks, `record` 18 of 18 | **SIGNOFF PASS**, 30 checks, `frozen` 10 of 10, goals 12 of 12 | PASS, 30 checks, `frozen` 10 of 10, goals 12 of 12 |
| Sign-off at 140 MHz (`galangal_icp_140`), lock included | SIGNOFF PASS; the base on its timing and power | timing and power: 9 of 9 checks pass | **SIGNOFF PASS**, 29 checks, goals 8 of 8 | PASS, 29 checks, goals 8 of 8 |
| Model reload while a window is complete (ECO bench) | block runs on the next full load | not judged (base bench) | passes at two lanes and one (`tb/README.rst`, section 9) | stops until a core reset |
| Setup and hold at 140 MHz, sign-off | at least +0.10 ns and +0.05 ns | +0.209 ns and +0.097 ns | +0.209 ns and +0.097 ns | +0.209 ns and +0.097 ns |
| Setup and hold at 140 MHz with the fill, both modes, three corners | at least 0.00 ns and +0.05 ns | +0.104 ns (func, slow) and +0.103 ns (fast) | +0.104 ns and +0.103 ns | +0.104 ns and +0.103 ns |
| Setup and hold at 128 MHz, sign-off | at least +0.10 ns and +0.05 ns | +0.879 ns and +0.097 ns | +0.879 ns and +0.097 ns | +0.879 ns and +0.097 ns |
| Setup and hold at 128 MHz with the fill | at least +0.10 ns and +0.05 ns | +0.774 ns and +0.103 ns | +0.774 ns and +0.103 ns | +0.774 ns and +0.103 ns |
| Power and clock power at 140 MHz, sign-off (with the fill) | at most 86.4 mW and 14.2 mW | 81.30 mW (82.50) and 12.47 mW (13.09) | 81.31 mW (82.51) and 12.47 mW (13.09) | 81.30 mW (82.51) and 12.47 mW (13.09) |
| Power and clock power at 128 MHz, sign-off (with the fill) | at most 79.0 mW and 13.0 mW | 75.11 mW (76.22) and 11.51 mW (12.08) | 75.12 mW (76.23) and 11.51 mW (12.08) | 75.12 mW (76.23) and 11.51 mW (12.08) |
| Point, pose and iteration cycles, two lanes and one | at most 18, 180 and 692 (1,204 at one lane) | 16, 160, 672; 17, 161, 1,185 | 16, 160, 672 | 16, 160, 672 |
| SRAM clock advance, slow, func, with the fill | 0.50 to 0.80 ns | 0.594 to 0.664 ns | 0.594 to 0.664 ns | 0.594 to 0.664 ns |
| Clock insertion, slow, mean of the registers, with the fill (sign-off) | at most 2.10 ns | 2.078 ns (1.994) | 2.078 ns (1.994) | 2.078 ns (1.994) |
| Inputs' hold needed at the pins, slow | at most 1.61 ns | 1.403 ns | 1.403 ns | 1.403 ns |
| Clock-pin slew, typical, with the fill (sign-off) | at most 100 ps | 98.8 ps (95.9) | 98.8 ps (95.9) | 98.8 ps (95.9) |
| Port-register window, with the fill | at most 0.15 ns | 0.089 ns | 0.089 ns | 0.089 ns (0.096) |
| Worst slew against its limit, every corner, with the fill | at most 80% | 76.34% | 76.33% | 76.34% |
| Hold buffers | at most 800 | 369 | 369 | 369 |
| Metal1 to Metal5 density, drawn and fill | 35 to 60% global; 25 to 75% in every window | 39.33, **32.10**, **33.30**, 43.89, 50.32%; windows 27.61 to 59.21% | 39.33, **32.09**, **33.30**, 43.86, 50.30%; windows 27.61 to 59.21% | 39.33, **32.09**, **33.30**, 43.86, 50.31%; windows 27.61 to 59.21% |
| Static IR drop, worst rail | at most 3% | 0.54% | 0.54% at 128 MHz, 0.59% at 140 MHz | 0.54% at 128 MHz, 0.59% at 140 MHz |
| The ECOs against the base | no cell added, removed, moved or resized; TopVia1 and TopMetal1 unchanged; `clk` setup and hold within 10 ps |  | 0, 0, 0, 0 (21 spares used, 60 nets routed again); TopVia1 and TopMetal1 unchanged; setup and hold differ by 0 ps | 0, 0, 0, 0 (20 spares, 55 nets); 0 ps |
| The ECOs' own paths, slow and fast, at both periods | within the goals |  | setup at least +1.027 ns (ECO 2's ready flop, func, slow, 140 MHz), hold at least +0.148 ns (fast), at both periods | setup at least +6.915 ns, hold at least +0.148 ns |
| Cells, routed wire | reported | 113,396 synthesized and 2,028 spare cells, 12 SRAMs; 6,533,295 um | the same cells; 6,538,982 um | the same cells; 6,537,546 um |

The density rows are `make layer-density`, the spare row `make
check-spares-eco1`, and the ECOs' own paths `make eco-paths`. Density
figures in bold miss the global minimum and stand in `signoff/pending`.
Figures in brackets are sign-off's where the row's main figure is the
project's with the fill, and the project's with the fill where it is
sign-off's. The patched RTL of revision 1.7.2 synthesizes to 114,380 cells
for the equivalence check, against 113,117 for ECO 1 alone; the ECO layout
keeps the base's cells.

## Open items and limits

`signoff/pending` lists two open items of the project's own, both on the
density that sign-off does not judge, and no timing row at either grade:

- **Metal2 and Metal3 global density.** With their fill, Metal2 covers
  32.10% of the die on the base and 32.09% on the ECO layout, and Metal3
  33.30% on both, against the kit's 35% minimum (M2.j, M3.j). Every
  800 um window meets its rule on every layer. The free area limits them
  (`runs/2026-12-26-fill.rst`); the chip's fill must make up the
  difference outside the blocks (integration notes, section 11).

What full15 ran differently from `make signoff`, and what it did not run:

- The base was judged at 128 MHz with `--release`, whose `record` check
  compares it with full14's recorded run, and not again with `--record`.
  Its layout inputs are full14's, and its shape counts on every layer and
  its sign-off figures equal full14's. The `--release` run leaves out the
  kit's extra DRC rules, which full14's recorded run passed on the same
  layout.
- `--release` was run on the ECO layout at 128 MHz (**SIGNOFF PASS**, 31
  checks, `record` 18 of 18 against full15's recorded run) and not at
  140 MHz, whose recorded run stands. Release runs leave out the kit's
  extra DRC rules, which the recorded runs passed.
- Sign-off does not check density; the density items above are the
  project's own check and stay open.
- CI is over its 30-minute aim: 1,887 s alone at eight threads on
  1ce40c6 (1,621 s on release 1.7's 13aeeae), of which the ECO bench's
  function step takes 397 s; 2,345 s at four threads beside a sign-off
  run.

The limits and weaknesses below are known and written down.

- `ID` reads 0x1C91 on revisions 1.7.1 and 1.7.2, so software cannot tell
  from the block whether ECO 2's mend is present.
- A complete window that waits for a model is not shown as busy: `STATUS`
  bit 1 is set while a window iterates or its result waits, so a waiting
  window reads as model valid 0 and busy 0.
- The new load-start rule is judged by the ECO bench alone. The base
  testbench keeps the old check, which the base's RTL meets.
- The model reload test uses windows of 63, 96 and one point from the
  committed cases, not the 64 and 10 points of the fault's description.
- ECO 2 names the core's clear by a cell of release 1.7's netlist
  (`_131549_`), as ECO 1 names its decodes; synthesis with other settings
  renames it.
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
- ECO 1's four base decodes were found again on release 1.7's netlist by
  random simulation of their cones (`eco/eco1_names.py`); sign-off's
  `equiv` on the ECO layout proves its final netlist against the patched
  RTL's synthesis.
- The base testbench masks bits 15:6 of `STATUS`, which the base's
  register map reads as 0 (`tb/README.rst`, section 3.1); the ECO bench
  judges bits 6 and 7.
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
    make eco1-source eco1 eco1-views checks-eco1 mask-changes picture-eco1   # the ECO layout alone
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

- Release 1.7 and 1.7.1 (commit d3f0e6a, run full14; judged with
  `--release`): the 140 MHz speed grade on one layout, closed in synthesis
  and layout with the RTL unchanged, and ECO 1 on its base; SIGNOFF PASS
  on the base at 128 MHz and on revision 1.7.1 at both grades, Metal2 and
  Metal3 global density open. Revision 1.7.1, ECO 1 alone, is built at
  that commit.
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
