# Galangal-ICP

Galangal-ICP is the edge-based ICP contour registrar of a die-bonder vision
processor: one flat block, `galangal_icp`, in IHP SG13G2 at 128 MHz with two
association lanes and 12 single-port SRAMs. It registers each window of up to
1,024 edge points against a model distance-and-direction grid and returns the
similarity pose on a 160-bit port. The block is hardened once and placed twice
on the chip.

![Floorplan of the routed layout](doc/layout.png)

The picture is the layout of the whole sign-off run full10 of release 1.4
(`make picture`), with the signal wiring left out. Cells are coloured by
unit: lane 0 green, lane 1 yellow, each lane's sums dark green and labelled,
solver cyan, point and model loaders magenta, pose output red, ring node and
crossings purple, histogram and iteration control blue. The white marks are
the register clock gates, each beside the registers it clocks. The SRAMs are
the labelled grey blocks, the channel regions the grey bands between each
lane's bank rows and between its point buffers, the TopMetal1 supply straps
the light upright lines, and the pins the triangles at the edges. The empty
area between the two lanes' point buffers is a placement blockage.

## Release 1.4

Release 1.4 keeps release 1.3's RTL and changes the flow where a
measurement of release 1.3's layout named the cause (`runs/2026-12-25-handoff.rst`):

- The clock trunk from the `clk` pin to the tree's first branching, 35% of
  the mean insertion, is built of buf_16 with its root beside the pin, and
  the large upper subtrees get buf_16 (specification, section 8.5).
- The gap between the two lanes' point-buffer stacks, where global routing
  detoured 234 nets round the macros, is a placement blockage, and the reset
  nets are built as trees by location (section 8.2).
- The scan chains keep the flops behind one clock gate together within each
  bin (section 8.4), which took the hold buffers from 919 to 396 on a trial.
- The routing stage reads the constraints again on real wires, the balances
  hold clock pins to the leaves' slew aim, and early port registers get a
  clock buffer of their own (section 8.5).

The lanes' sums were measured first. They already fill the band between
each lane's inner bank row and the spine, between the residual and the
solver, at the regions' density, so no place inside the fixed regions is
nearer their data flow, and their wire target follows from that budget
(section 8.2).

The layout of release 1.4 is the one built by `make signoff` from a clean
clone of commit 222cfa7 (run full10: every stage from committed files, the
whole sign-off run with `--record` beside the locked files, the hand-off
views, then `make checks`). Sign-off gives **SIGNOFF PASS** with release
1.4's goals (setup, hold, power and clock power in
`signoff/galangal_icp.toml`), and `make checks` passes every one of its 17
checks, release 1.3's layout targets among them. With nothing open,
`signoff run --release` on the same layout, beside the locked files (run
rel3), gives **SIGNOFF PASS** with 30 checks, the record check among them;
its DRC leaves out the kit's extra rules, as sign-off does for a release of
over 10,000 cells. CI (`.ci/run`) passed all 22 steps on commit 05d466b
and again on 976d626, with the routing stage's check passing and no
pending row; the commits between them change documents and empty
`signoff/pending`, and the commits after 976d626 change documents only.

**Release 1.4 is the layout to hand off.** It meets every target of its
own and every layout target of release 1.3, where release 1.3 missed two,
and takes 1.85 mW less power than release 1.3.

The table gives the targets of release 1.4 against the results of full10
and release 1.3's figures (run full9).

| Target | Goal | Release 1.4 (full10) | Release 1.3 (full9) |
|---|---|---|---|
| Sign-off, lock included | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks; goals 8 of 8; `--release`: PASS, 30 (rel3) | PASS, 29 checks; goals 8 of 8 |
| Setup slack, slow, func, gating checks included | at least +0.10 ns | +0.267 ns | +0.235 ns |
| Hold slack, fast | at least +0.05 ns | +0.094 ns | +0.101 ns |
| Power on the sign-off workload | at most 79.0 mW | 75.61 mW | 77.46 mW |
| Clock power, gates included | at most 13.0 mW | 11.77 mW | 12.50 mW |
| Clock insertion, slow, mean of the registers | at most 2.10 ns | 2.091 ns (2.046) | 2.232 ns (2.172) |
| Inputs' hold needed at the pins, slow | at most 1.61 ns | 1.501 ns | 1.616 ns |
| Clock-pin slew, typical | at most 100 ps | 88.2 ps (86.6) | 93.5 ps (91.4) |
| Port-register window | at most 0.15 ns | 0.093 ns (0.110) | 0.076 ns (0.107) |
| Worst slew against its limit, every pin | at most 80% | 76.0% | 77.5% |
| Hold buffers | at most 800 | 374 (and 397 SRAM input delay cells) | 620 (and 468 SRAM input delay cells) |
| Lanes in their halves, spine units on the spine | at least 98% and 90% | lane 0 99.85%, lane 1 99.97%; solver 99.08%, histogram 99.94%, control 99.35% | 99.80%, 99.94%; 99.07 to 99.96% |
| Routing stage (CI's route check) | no negative slack, no pending row | +0.028 ns, passes (CI and full10) | -2.438 ns, listed as open |
| Each lane's sums, routed wire over three classes | at most 1,037 and 947 mm | 949.4 and 913.6 mm | 1,006.5 and 919.4 mm |
| Views' mean insertion against sign-off's | accounted for within 10 ps | views 2.037, check 2.091, sign-off 2.046 ns; each step within 1 ps | not traced |
| SRAM clock advance, slow, func | 0.5 +- 0.15 ns | 0.481 to 0.538 ns, all 12 within | 0.351 to 0.556 ns |
| Pass, point and pose latency | at most 692, 18, 180 cycles | 672, 16, 160 | same |
| Cells, routed wire | reported | 113,115 and 12 SRAMs; 6,533,432 um | 113,115 and 12 SRAMs; 6,796,848 um |

Figures in the rows of clock insertion to hold buffers are the project's
own check (`make check-targets`) on the final database with its metal fill;
sign-off's own figures stand in brackets where it reports one. The sums
figure is `make check-sums`, the views' row `make insertion`
(specification, section 8.5). Synthesis counts 113,115 standard cells and
the 12 SRAMs, 113,127 instances in all.

## Open items and limits

`signoff/pending` lists no open item. The limits and weaknesses below are
known and written down.

- The lanes' sums stay in the band between each lane's inner bank row and
  the spine, where release 1.3 had them. Their wire over the three classes
  is 949.4 and 913.6 mm, and the solver's reads alone take 177.2 and
  171.4 mm, against 66.7 and 93.2 mm on release 1.1, which placed a third
  of each lane outside its half. The room budget of specification section 8.2 finds no
  nearer place inside the fixed regions; no layout attempt was made.
- The routing stage, where CI ends, reaches only +0.028 ns of setup,
  because its repair aims at zero; the closing stage takes it to +0.267 ns
  in sign-off.
- Frozen against gated RTL: the units that the gating left equal are proved
  one by one, and the rest of the change is covered by lockstep simulation
  of both RTLs on every testbench run and six random seeds (962,414
  cycles). The four narrower stages are compared only in the cycles in
  which their readers use them, `scan_en` and `test_mode` are held at 0
  (a gate opened by its test enable is never compared), and internal
  registers outside those stages are compared through the ports only
  (`tests/frozen/README.rst`).
- The handshake proof runs at 8 data bits in CI; the full widths (253 and
  212 bits) were proved once, on the frozen RTL only.
- The SRAM clock advance is judged at the slow corner only (0.17 to 0.25 ns
  at the fast corner). The insertion breakdown is taken at the slow corner
  only.
- Sign-off's RTL check rests 2,083 of its 40,734 compare points on random
  simulation, and compares with `scan_en` at 0; the project's own
  equivalence check proves the routed netlist equal to the RTL in CI.
- The regions bind global placement only; sign-off's DRC does not check
  metal density, and the SRAMs are black boxes in DRC and LVS.
- Some mutants survive sign-off's draw; each is explained in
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
    make signoff        # rebuild to GDS with the views, the whole sign-off run, then make checks
    make checks         # every project check on the built layout; lists the failures at the end
    make checks-ci checks-bad   # the subset on the routing stage's products, and the runner on two broken inputs
    make frozen-units frozen-compare frozen-compare-bad   # frozen against gated RTL
    make views check-views insertion ring-figures
    make sums-wire check-sums congestion-near
    make check-targets check-targets-bad check-clock check-clock-bad
    make gating-duty handshake handshake-bad
    make check-floorplan check-regions-bad costs unit-report picture

`build/` is a link to a folder outside the checkout. Documents are in `doc/`
(specification, interface, integration notes, design review, release
history); runs are recorded in `runs/`. Open items stand in `signoff/pending`.

## Earlier releases

Each is rebuilt by `make signoff` at its commit; `doc/release_history.rst`
holds their tables.

- Release 1.3 (commit 4a2bdd6, run full9): 120 register clock gates; SIGNOFF
  PASS with its goals at 77.46 mW, two of its own layout targets missed.
- Release 1.2 (commit ee92c16, run full7): placement regions by data flow
  and a sized-down tree; SIGNOFF PASS without its power goal, power goal
  missed by 0.13 mW.
- Release 1.1 (commit 1bf1c81, run full5; judged with `--release` at
  ad59b97, run rel2): the SRAM clock advance; SIGNOFF PASS, 30 checks.
- Release 1.0 (commit 5ab2679, run full4; judged at a40adf3, run rel1):
  the frozen RTL's first signed-off layout.
