# Galangal-ICP

Galangal-ICP is the edge-based ICP contour registrar of a die-bonder vision
processor: one flat block, `galangal_icp`, in IHP SG13G2 at 128 MHz with two
association lanes and 12 single-port SRAMs. It registers each window of up to
1,024 edge points against a model distance-and-direction grid and returns the
similarity pose on a 160-bit port. The block is hardened once and placed twice
on the chip.

![Placed layout](doc/layout.png)

The picture is the placed design of commit bbd4b00 (run r1 in `runs/`).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with OCV | 7.81 ns | met at placement and after the clock tree (WNS 0.000 ns, estimated parasitics) | r5 |
| Hold after the clock tree | 0 ns | +0.10 ns (flow estimate) | r5 |
| Pass over a full window | at most 692 cycles | 672 | bench workload |
| Point latency | at most 18 cycles | 16 | bench workload |
| Pose latency | at most 180 cycles | 160 | bench workload |
| Starting utilization (cells over core less macros) | 66% | 66.0% (75.6% with macros) | r5 |
| Outline | 3:2 | 2380.32 x 1587.60 um core | r5 |
| Withdrawn 512x64 macro | none | none in the netlist | floorplan check |
| Routing, DRC, LVS, IR drop, sign-off | SIGNOFF PASS | not reached: global route 16% over capacity | r5 |

## Status

Closed: the specification, reference model, RTL, self-checking testbench
(12 runs, all passing, mutants and coverage at 99% of lines), constraints by
mode, synthesis (118,081 cells), floorplan, scan (16 chains), power grid,
placement and clock tree, equivalence of the placed netlist with the RTL, and
the early sign-off run on the placed DEF.

Open: the design does not route. Global routing leaves 16% of the die over
capacity at the exits of the bank channels (`runs/2026-12-24-congestion.rst`),
so detailed routing, the GDS, the hand-off views and the whole sign-off run
have not been made. The block is not signed off. Open items stand in
`signoff/pending`.

## Build and test

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and the tools listed in `tools/README.rst`.

    bash .ci/run        # the test command: bench, mutants, flow to placement, early run, checks
    make place          # synthesis, floorplan and placement
    make signoff        # every level to GDS and the whole sign-off run

`build/` is a link to a folder outside the checkout. Documents are in `doc/`
(specification, interface, integration notes, design review).
