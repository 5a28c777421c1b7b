# Galangal-ICP

Galangal-ICP is the edge-based ICP contour registrar of a die-bonder vision
processor: one flat block, `galangal_icp`, in IHP SG13G2 at 128 MHz with two
association lanes and 12 single-port SRAMs. It registers each window of up to
1,024 edge points against a model distance-and-direction grid and returns the
similarity pose on a 160-bit port. The block is hardened once and placed twice
on the chip.

![Floorplan of the routed layout](doc/layout.png)

The picture is the layout of the whole sign-off run full9 of release 1.3
(`make picture`), with the signal wiring left out. Cells are coloured by
unit: lane 0 green, lane 1 yellow, solver cyan, point and model loaders
magenta, pose output red, ring node and crossings purple, histogram and
iteration control blue. The white marks are the register clock gates, each
beside the registers it clocks. The SRAMs are the labelled grey blocks, the
channel regions the grey bands between each lane's bank rows and between its
point buffers, the TopMetal1 supply straps the light upright lines, and the
pins the triangles at the edges.

## Release 1.3

Release 1.3 gates the clocks of the register groups that load under one
condition (specification, section 6.4): 120 gates beside the three that the
lanes and the solver had. This is the one RTL change after the freeze at
commit 36b417a, and its reason is sign-off's power split on release 1.2,
where the flops' own power at their clock pins was about 41.5 of
89.53 mW. The clock tree loses release 1.2's sizing step, the SRAM inputs'
hold is designed with delay cells beside the pins, and the closing stage
trims slew and load (section 8.5). The placement regions of release 1.2
stay.

The layout of release 1.3 is the one built by `make signoff` from a clean
clone of commit 4a2bdd6 (run full9: every stage from committed files, the
whole sign-off run with `--record`, beside the locked files, then
`make checks`). Sign-off gives **SIGNOFF PASS** with release 1.3's goals
(setup, hold, power and clock power in `signoff/galangal_icp.toml`).
`make checks` fails on two of the project's own targets: the registers'
mean clock insertion at the slow corner is 2.232 ns against 2.10, and the
inputs need 1.616 ns of hold after the edge at the pin against 1.61. Each
stands in `signoff/pending` with its attempts and cause: every clock gate
adds its own delay and subtree, and the tree balances the other registers
to the gated ones. So release 1.3 does not meet its own definition of the
release, and `--release` was not run. CI (`.ci/run`) passed 23 steps on
commit f13cfdd, with the routing stage's setup open as listed below; the
commits after it change documents only.

**Release 1.3 is the layout to hand off.** It meets every sign-off check
and goal and takes 16% less power than release 1.1 (77.46 mW against
92.13 mW). It is better than release 1.1 on setup, hold, clock power,
the port-register window and the hold buffers, and within its targets but
a little above release 1.1 on the clock-pin slew (91.4 against 90.7 ps in
sign-off) and the worst slew against its limit (77.5% against 76.4% by the
project's check). Measured the same way, its inputs' hold is within
0.003 ns of release 1.1's (1.613 ns) and its clock insertion 0.08 ns later
(2.154 ns); the hand-off views carry both, so the chip's tree can allow
for them (`doc/integration.rst`, section 3). Releases 1.1 and 1.2 stay
rebuildable at their commits.

The table gives the targets of release 1.3 against the results of full9,
built by `make signoff` from a clean clone of commit 4a2bdd6.

| Target | Goal | Release 1.3 (full9) | Release 1.2 (full7) | Release 1.1 (full5) |
|---|---|---|---|---|
| Sign-off, lock included | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks; goals 8 of 8 | PASS, 28 (power goal failed) | PASS, 28; 30 with `--release` |
| Setup slack, slow, func, gating checks included | at least +0.10 ns | +0.235 ns | +0.156 ns | +0.175 ns |
| Hold slack, fast | at least +0.05 ns | +0.101 ns | +0.092 ns | +0.0996 ns |
| Power on the sign-off workload | at most 86.0 mW | 77.46 mW | 89.53 mW | 92.13 mW |
| Clock power, gates included | at most 16.0 mW | 12.50 mW | 13.49 mW | 16.07 mW |
| Clock insertion, slow, mean of the registers | at most 2.10 ns | **2.232 ns, missed** (sign-off 2.172 ns) | 2.68 ns | 2.10 ns (2.154 by this check) |
| Inputs' hold needed at the pins, slow | at most 1.61 ns | **1.616 ns, missed** | 2.26 ns | 1.61 ns (1.613 by this check) |
| Clock-pin slew, typical | at most 100 ps | 93.5 ps (sign-off 91.4 ps) | 110.6 ps | 90.7 ps |
| Port-register window | at most 0.15 ns | 0.076 ns (sign-off 0.107 ns) | 0.221 ns | 0.134 ns |
| Worst slew against its limit, every pin | at most 80% | 77.5% | 96% | 75% (76.4% by this check) |
| Hold buffers | at most 800 | 620 (and 468 SRAM input delay cells) | 1,203 | 727 |
| Lanes in their halves, spine units on the spine | at least 98% and 90% | lane 0 99.80%, lane 1 99.94%; solver 99.19%, histogram 99.96%, control 99.07% | 99.7 to 100%, 98.6 to 100% | 58.7 to 62.8% |
| SRAM clock advance, slow, func | 0.5 +- 0.15 ns | 0.351 to 0.556 ns, all 12 within | 0.393 to 0.539 ns | 0.427 to 0.553 ns |
| Pass, point and pose latency | at most 692, 18, 180 cycles | 672, 16, 160 | same | same |
| Cells, routed wire | reported | 113,127 synthesized; 6,796,848 um | 117,750; 6,978,175 um | 117,750; 6,808,427 um |

Figures in the rows of clock insertion to hold buffers are the project's
own check (`make check-targets`) on the final database with its metal fill,
which reads delays 2 to 3% above sign-off's extraction; sign-off's own
figures stand beside them where it reports one. The 1.2 and 1.1 columns give
the figures that release 1.3's targets were set from.

## Open items

Each item below stands in `signoff/pending` with its figure and cause, or is
a weakness found on the way.

- Clock insertion (2.232 ns against 2.10) and the inputs' hold at the pins
  (1.616 ns against 1.61), after four attempts on the tree
  (`runs/2026-12-25-gating.rst`).
- The routing stage, where CI ends, leaves lane 0's transform at -2.44 ns of
  setup, which the closing stage repairs (+0.235 ns in sign-off); CI lists it
  as open.
- The lanes' sums are not placed by their data flow yet: their routed wire
  is 205.8 and 164.1 mm on full9 (release 1.2: 182.1 and 164.0 mm;
  release 1.1: 66.7 and 93.2 mm). A region beside the spine would need the
  whole band between the spine and the inner bank row.
- Equivalence of the frozen and the gated RTL: the equivalence checker
  could not prove the two equal with each gate taken as a load enable,
  because the change goes beyond the gates (the point loader's word loads
  only under `keep_point`, and the reciprocal no longer holds on a flush).
  Only simulation covers the change: the testbench, the latency probes, the
  one-lane run, coverage and mutants. The final netlist is proved equal to
  the gated RTL, in CI and in sign-off.
- The handshake proof runs at 8 data bits in CI; the full widths (253 and
  212 bits) were proved once, on the frozen RTL only.
- The regions bind global placement only; the SRAM clock advance is judged
  at the slow corner only (0.12 to 0.24 ns at fast); sign-off's DRC does
  not check metal density, and the SRAMs are black boxes in DRC and LVS.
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
    make signoff        # rebuild to GDS, the whole sign-off run (about an hour), then make checks (62 minutes for full9)
    make checks         # the project's own checks on the built layout, the layout targets among them
    make views check-views
    make gating-duty    # each register group's enable duty on the workload
    make handshake handshake-bad   # the crossings' handshake proof, and its mutant
    make check-targets check-targets-bad
    make check-clock check-clock-bad
    make check-floorplan check-regions-bad
    make costs unit-report picture

`build/` is a link to a folder outside the checkout. Documents are in `doc/`
(specification, interface, integration notes, design review, release
history); runs are recorded in `runs/`. Open items stand in `signoff/pending`.

## Earlier releases

Each is rebuilt by `make signoff` at its commit; `doc/release_history.rst`
holds their tables.

- Release 1.2 (commit ee92c16, run full7): placement regions by data flow
  and a sized-down tree; SIGNOFF PASS without its power goal, power goal
  missed by 0.13 mW.
- Release 1.1 (commit 1bf1c81, run full5; judged with `--release` at
  ad59b97, run rel2): the SRAM clock advance; SIGNOFF PASS, 30 checks.
- Release 1.0 (commit 5ab2679, run full4; judged at a40adf3, run rel1):
  the frozen RTL's first signed-off layout.
