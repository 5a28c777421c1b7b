# Galangal-ICP

Galangal-ICP is the edge-based ICP contour registrar of a die-bonder vision
processor: one flat block, `galangal_icp`, in IHP SG13G2 at 128 MHz with two
association lanes and 12 single-port SRAMs. It registers each window of up to
1,024 edge points against a model distance-and-direction grid and returns the
similarity pose on a 160-bit port. The block is hardened once and placed twice
on the chip.

![Floorplan of the routed layout](doc/layout.png)

The picture is the layout of revision 1.5.1 from the whole sign-off run
full12 (`make picture-eco1`), with the signal wiring left out. Cells are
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

## Release 1.5 and 1.5.1

Release 1.5 adds spare cells to the base layout and proves them with one
functional change made in the metal layers alone (specification, sections
8.6 and 9; `runs/2026-12-25-eco1.rst`):

- **Release 1.5, the base.** Release 1.4's RTL and flow with 78 spare
  groups of 26 cells (two scan flops, muxes, NAND, NOR, AOI, OAI, XOR,
  inverters, buffers, a delay cell, antenna diodes and their own ties) on a
  200 um grid, seven of them in the ring node's area. They are placed by
  query after the placement's own improvement, fixed, kept from repair, and
  belong to no unit, region or scan chain. `ID` reads 0x1C90.
- **Release 1.5.1, ECO 1.** Two sticky flags in `STATUS` bits 6 and 7
  (`OVERFLOW_SEEN`, `SINGULAR_SEEN`, write 1 to clear) and `ID` 0x1C91
  (interface specification, section 5.4), built from 20 spare cells by
  `flow/eco_patch.tcl` and `eco/eco1.tcl` on the base's final database. No
  cell is added, removed, moved or resized, and TopVia1 and TopMetal1 are
  unchanged. The RTL, testbench and model changes stand as patches in
  `eco/`, which `make` applies to a copy.

**Release 1.5.1 is the layout to hand off.**

Both layouts are built by `make signoff` from a clean clone of commit
46cfcf8 (run full12: every stage of both layouts from committed files, the
hand-off views of each, the whole sign-off run of each configuration with
`--record` beside the locked files, then `make checks` and `make
checks-eco1`). Sign-off gives **SIGNOFF PASS** on the base (29 checks) and
**SIGNOFF PASS** on ECO 1 (30 checks, `frozen` judged and passing), each
with its goals; `make checks` passes all 21 of its checks and `make
checks-eco1` all 7. With nothing open, `signoff run --release` beside the locked files gives
**SIGNOFF PASS** on ECO 1 with 31 checks, the record check among them (run
rel4), and on the base with 30 checks (run rel5); its DRC leaves out the kit's extra rules, as sign-off
does for a release of over 10,000 cells. CI (`.ci/run`) passed all 25 steps on
commit 0afc27d and again on 49f8dbb, in 16 and 17 minutes at four threads
beside the release runs; the commits after 49f8dbb change documents and
comments of the sign-off configurations only.

The table gives the targets of release 1.5 against the results of full12,
with release 1.4's figures (run full10).

| Target | Goal | Release 1.5 base (full12) | Release 1.5.1 ECO 1 (full12) | Release 1.4 (full10) |
|---|---|---|---|---|
| Sign-off, lock included | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks, goals 8 of 8 | **SIGNOFF PASS**, 30 checks, `frozen` passes, goals 12 of 12 | PASS, 29 checks |
| Setup slack, slow, func, gating checks included | at least +0.10 ns | +0.226 ns | +0.226 ns | +0.267 ns |
| Hold slack, fast | at least +0.05 ns | +0.097 ns | +0.097 ns | +0.094 ns |
| Power on the sign-off workload | at most 79.0 mW | 76.10 mW | 76.11 mW | 75.61 mW |
| Clock power, gates included | at most 13.0 mW | 12.27 mW | 12.27 mW | 11.77 mW |
| Cells added, removed, moved or resized from the base | none | | 0, 0, 0, 0 (61 nets routed again) | |
| Worst setup and hold of `clk` against the base | within 10 ps | | setup -0.08 ps, hold 0 ps | |
| ECO's own paths, slow and fast, func and shift | within the goals | | setup at least +7.109 ns, hold at least +0.164 ns (`make eco-paths`) | |
| Clock insertion, slow, mean of the registers | at most 2.10 ns | 1.964 ns (1.919) | 1.964 ns (1.919) | 2.091 ns (2.046) |
| Inputs' hold needed at the pins, slow | at most 1.61 ns | 1.397 ns | 1.398 ns | 1.501 ns |
| Clock-pin slew, typical | at most 100 ps | 92.4 ps (87.3) | 92.4 ps (87.3) | 88.2 ps (86.6) |
| Port-register window | at most 0.15 ns | 0.105 ns (0.116) | 0.105 ns (0.116) | 0.093 ns (0.110) |
| Worst slew against its limit, every pin | at most 80% | 74.1% | 74.1% | 76.0% |
| Hold buffers | at most 800 | 369 | 369 | 374 |
| Lanes in their halves, spine units on the spine | at least 98% and 90% | 99.83% and 99.99%; 99.08 to 99.88% | same | 99.85% and 99.97%; 99.08 to 99.94% |
| Each lane's sums, routed wire over three classes | at most 1,037 and 947 mm | 959.8 and 921.0 mm | same | 949.4 and 913.6 mm |
| Views' mean insertion against sign-off's | accounted for within 10 ps | | views 1.910, check 1.964, sign-off 1.919 ns; each recomputed within 1 ps | views 2.037, check 2.091, sign-off 2.046 ns |
| Scan | full scan | 16 chains, 12,558 flops; 156 spare flops counted apart | ECO's 3 flops in the `ring_clk` chain (761); 153 spare flops apart | 16 chains, 12,558 flops |
| Spare groups | every unit region, at least two at the ring node | 78 groups, 2,028 cells: lane 0 28, lane 1 25, spine 21, pose 1, edge 3; 7 in the ring node's area | 20 spare cells used; what remains in integration notes, section 10.4 | none |
| Static IR drop, VDD and VSS | at most 3% | 0.63% (worst rail) | 0.35% and 0.63% | 0.34% and 0.66% |
| Pass, point and pose latency | at most 692, 18, 180 cycles | 672, 16, 160 | 672, 16, 160 | 672, 16, 160 |
| Cells, routed wire | reported | 113,115 synthesized and 2,028 spare cells, 12 SRAMs; 6,594,851 um | the same cells; 6,598,868 um | 113,115 and 12 SRAMs; 6,533,432 um |

Figures in the rows of clock insertion to hold buffers are the project's
own check (`make check-targets`) on each final database with its metal
fill; sign-off's own figures stand in brackets where it reports one. The
sums figure is `make check-sums`, the views' row `make insertion`, the
spare row `make check-spares` and `check-spares-eco1`, and the ECO's own
paths `make eco-paths`, run after full12 on its ECO layout and sign-off
folder. The ECO's netlist for the equivalence check is the patched RTL
synthesized (112,947 cells); its layout holds the base's cells.

## Open items and limits

`signoff/pending` lists no open item. The limits and weaknesses below are
known and written down.

- Cells in the bank and point-buffer channels lie up to 280.5 um from a
  spare group, because the groups stay out of the channels; the open core
  is within 148.2 um (specification, section 8.6).
- Clock power on the base is 12.27 mW against release 1.4's 11.77 mW,
  within the goal of 13.0 mW. Placing the groups before the placement's own
  improvement had cost 0.95 mW (run full11); with the order changed about
  0.5 mW remains, with about 100 more tree buffers, and was not traced
  further.
- A set and a clear of one flag in the same ring cycle (the set wins) is
  judged only by the ECO's bench with the probes bound (`make
  bench-probes-eco1`); sign-off's bench runs without the probes and would
  not catch a clear that wins.
- The flags' soundness rests on the derivation of specification section
  7.3 and the bench's assertion on every capture. The shortest result
  spacing is 445.2 ns (a one-point window is singular and aborts its
  solve), not the 1.4 us first estimated; it exceeds the launch spacing by
  137 ns.
- The locked testbench compares the registers at 0x20 to 0x2F against
  nothing, because its expected-value mask covers addresses 0 to 31 only.
  The ECO's patched testbench extends the mask; the locked testbench runs
  on the base as it stands.
- After a ring reset the flags collect the last result again when
  `WINDOWS` is odd and not when it is even (interface, section 5.4).
- Metal1 to Metal5 lie below the kit's 35% global density minimum after the
  block's fill (integration notes, section 11); the chip's fill plan must
  add to them. Sign-off's density check stays off, and the 800 um window
  rules were not measured.
- The spare-cell mapping was proved equal to the patched RTL on run
  full10's netlist once, outside the committed checks; sign-off's `equiv`
  proves the ECO's final netlist against the patched RTL's synthesis.
- The lanes' sums stay in the band between each lane's inner bank row and
  the spine (959.8 and 921.0 mm over three classes, targets 1,037 and 947); no
  nearer place exists inside the fixed regions (section 8.2).
- The routing stage, where CI ends, reaches only a small positive setup
  slack, because its repair aims at zero; the closing stage takes it on.
- Frozen against gated RTL: units proved one by one and lockstep simulation
  of both RTLs, with `scan_en` and `test_mode` at 0
  (`tests/frozen/README.rst`). The handshake proof runs at 8 data bits in
  CI; the full widths were proved once, on the frozen RTL.
- The SRAM clock advance and the insertion breakdown are judged at the slow
  corner only.
- Sign-off's RTL check rests some compare points on random simulation, and
  compares with `scan_en` at 0; the project's own equivalence check proves
  the routed netlist equal to the RTL in CI.
- `--release` DRC leaves out the kit's extra rules, as sign-off does for a
  release of over 10,000 cells; the SRAMs are black boxes in DRC and LVS.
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
    make check-spares check-spares-bad layer-density bench-probes-eco1

`build/` is a link to a folder outside the checkout. Documents are in `doc/`
(specification, interface, integration notes, design review, release
history); runs are recorded in `runs/`. Open items stand in `signoff/pending`.

## Earlier releases

Each is rebuilt by `make signoff` at its commit; `doc/release_history.rst`
holds their tables.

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
