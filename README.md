# Hichiriki-SXU

Hichiriki-SXU is the sparse surface extraction unit of a headset reconstruction chip. It
turns 8x8x8 blocks of 16-bit log-odds occupancy samples into a triangle mesh by marching
cubes. Blocks arrive on a 512-bit AXI4-Stream at the west edge, a dispatcher hands each
block to one of eight identical hardened slices (`sxu_slice`) over a broadcast bus, and a
merger rebases the slices' vertex and triangle records onto a 512-bit AXI4-Stream at the
east edge. An 8-bit register ring at the north edge loads the case tables and carries
configuration and status. The unit top (`sxu_top`) and the slice are built in ASAP7 for
1.066 GHz (938 ps) at SS, 0.63 V, 100 C.

![Routed unit: two rows of four slices along the spine](doc/images/unit_routed.png)

The picture is the routed unit (commit 82ba18d, run `release-2` in `runs/README.rst`),
made by `make doc-pictures`. `doc/images/slice_routed.png` shows the routed slice.

**Status at commit 82ba18d (release-2).** The sign-off command gives SIGNOFF PASS at both
levels in one clean `make signoff` run, and `signoff run --release` of the unit passes on the
same build. Three of the project's own checks miss. The unit top's
static IR drop, judged by `ir-top` with each slice's current fed where its cells draw it, reads
1.57% on VSS against 1.5% at the worst alignment of the assumed 40 um bump array, and so the
summed drop (`ir-sum`) misses there too. From the nominal array both pass, and a 36 um array
passes at its worst alignment. Flat timing across the hierarchy misses hold at FF by 9.0 ps on
the mesh port's `mesh_tready` input, where the command's own hold at FF is +1.8 ps. The design
is therefore not fully signed off, and the three items stand in `signoff/pending` with their
figures and cause.

## Targets and measured results

Figures come from the run named in each row. `release-2` is `make THREADS=8
SIGNOFF_FLAGS=--record signoff` from a clean clone of 82ba18d with an empty `build/`
(runs/README.rst, section Release run of 82ba18d). Sign-off figures are in `runs/signoff.csv`.
Timing is at SS with 5% OCV for setup and at FF for hold, from the sign-off command's
extraction. Figures that rest on the SRAMs' typical-only views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | slice SIGNOFF PASS (28 passed); unit SIGNOFF PASS (29 passed) | release-2 |
| Slice cells | about 25,000 | 33,611 at synthesis, 42,520 placed (taps and fill aside) | release-2 |
| Unit top cells | about 15,000 | 43,414 at synthesis, 58,655 placed | release-2 |
| Whole unit as placed | about 215,000 cells, 112 SRAM macros | 398,815 cells, 112 macros (14 a slice) | release-2 |
| `LANES` | 2 (1 to 3) | 2 | see runs/README.rst, sizing |
| Die area, slice | at most 19,000 um2 | 145.152 x 129.060 um, 18,733 um2 | release-2 |
| Die area, unit | at most 195,000 um2 | 597.888 x 318.330 um, 190,326 um2 | release-2 |
| Channels between slices | at most 12 um | 3.456, 10.368, 3.456 um | release-2, floorplan check |
| Slice setup / hold | met at SS / FF | +50.2 ps / +2.0 ps, both modes, 36 of 36 items | release-2 |
| Unit setup / hold | met at SS / FF | +61.7 ps / +1.8 ps, both modes, 42 of 42 items | release-2 |
| Flat timing, whole unit | met | func SS: setup +6.5 ps, hold +2.0 ps; func FF: setup +214.8 ps, hold -9.0 ps (missed, `mesh_tready` to `u_mesh_out.show_skid[18]`); shift SS: setup +706.5 ps, hold +2.0 ps; shift FF: hold -9.0 ps on the same path (missed) | release-2, flat-timing |
| Core skew across the hierarchy | at most 100 ps | 84.4 ps at SS, 50.3 ps at FF | release-2, flat-timing |
| SLVT share | at most 28% | slice 7.70%, top 7.42%, unit 7.66% | release-2, slvt-share |
| Power, workload at TT | | slice 96.76 mW, unit 799.5 mW (the slices 774.1 mW of it) | release-2 |
| Static IR drop, slice | 1.0% of 2.5% | VDD 0.75% (5.23 mV), VSS 0.63% (4.42 mV) | release-2 |
| Static IR drop, unit top | 1.5% of 2.5% | the command: VDD 0.73% (5.07 mV), VSS 0.56% (3.90 mV), with the slice abstract that states its supply straps in 2 um pieces; own `ir-top` with the slices' current where their cells draw it, from 40 um bumps: nominal VDD 0.75%, VSS 1.11%; worst alignment (first pads 47.9 um from the south-west corner) VDD 1.26%, VSS 1.57% (missed); from 36 um bumps at their worst alignment VDD 1.02%, VSS 1.12% | release-2, release-2 ir-top, top-grid-2 |
| Static IR drop, summed | 2.5% | nominal VDD 1.50%, VSS 1.74%; worst alignment VDD 2.00%, VSS 2.20% (missed, as the top share is over) | release-2 ir-sum |
| Product rules (reserved M7 tracks, clock layers, padding) | zero at every level | 0, 0, 0 at the slice and at the unit, and no abstract shape on a reserved track | release-2, rule-report |
| Router violations, DRC, LVS | zero | 0 at each level, DRC and LVS pass at each level | release-2 |
| Scan chains | top chains of about 1,600 or fewer | 66 chains of 1,305 to 1,458 flops; the shift simulation passes every chain at both levels | release-2, scan-shift |
| `block_interval_cycles` | at most 32 | 32.00 | release-2, bench workload |
| `slice_block_cycles` | at most 256 | 256.00 (each slice's scanner 256.00, release-1 probe) | release-2, bench workload |
| Mesh records a beat | | 6.33 on the workload, 7.91 with the mesh port held in patterns | release-2, bench workload and mesh_slow |
| Mutants, slice | 85% of 30, and 70% of 20 in control logic | 27 of 30, 20 of 20 | release-2 |
| Mutants, unit | 85% of 30, and 70% of 20 in control logic | 26 of 30, 15 of 20 | release-2 |
| Coverage | 90% of lines and branches | slice 99.9% and 99.5%, unit 99.7% and 99.3% | release-2 |
| Bench runs | all pass | 13 and 14 sign-off bench items, gate simulation 18 of 18 (slice) and 20 of 20 (unit) | release-2 |

## What is signed off and what stays open

Signed off by the command, with SIGNOFF PASS: the slice and the unit (release-2), with every
check that the command makes at each level, among them setup and hold in both modes at SS, TT
and FF, DRC, LVS, the power grid and its static IR drop, the bench on RTL and netlists,
coverage, mutants, equivalence and the throughput goals. The project's own checks that pass in
release-2 are the product-rule report at both levels and on the unit's abstract, the SLVT
share, the floorplan checks, the four-state simulation, the scan shift simulation of every
chain, `ir-top` and `ir-sum` at the nominal bump alignment, and flat timing at SS in both modes.

Open, in `signoff/pending`:

| Item | Best figure | Cause |
|---|---|---|
| `ir_top`, the unit top's drop at the worst bump alignment | VSS 1.57% (11.00 mV) against 1.5% at the south-west slice, VDD 1.26% passes; nominal alignment VDD 0.75%, VSS 1.11% | With a 40 um array whose first pads lie 47.9 um from the corner, the south-west slice's SRAM columns draw their current that far from a pad, through M8 and M9 straps at the deck's 1.0 um spacing of long wires and an M7 that holds one strap in each gap between reserved tracks. Three grid changes brought it from 1.72% to 1.57% with the current as placed. |
| `ir_sum`, slice and top summed | worst alignment VDD 2.00%, VSS 2.20% within 2.5%, but the top's share is over | as `ir_top` |
| `flat_timing`, hold across the hierarchy at FF | -9.0 ps (TNS -41.4 ps) at FF in both modes, `mesh_tready` to `u_mesh_out.show_skid[18]` | The port budgets refer to the register whose clock arrives nearest the mean of all sinks. Flat, that mean is set by the slices' 72,896 flops and the reference is a slice flop (289.6 ps at FF), earlier than in the command's run of the unit with the slices as views, which reads +1.8 ps on the same path. The path has little hold margin either way. Not yet fixed. |

The chip team should provide supply bumps at most 36 um apart a rail, with a 16 um pad, and
should see the integration notes for the figures at each alignment.

## RTL freeze

The RTL was frozen at commit 5288ccf, with outlines of 18,509 um2 for the slice and 189,320
um2 for the unit at the 52% starting utilization of the synthesized netlist. The die-area goals
of the limits (19,000 and 195,000 um2) allow for late RTL changes that a report or a failing
test calls for. The workload's rate miss was one. The slice's cube queue grew from eight to ten
entries and the merger's record packer takes from all 16 link heads (5a42001), with assertions
on the packer (8772835). The floorplan computes the outline from the new netlist at 52%,
18,733 um2 for the slice and 190,326 um2 for the unit.

## Building and testing

You need the machine's installed tools: the `signoff` command (the project's sign-off),
OpenROAD, KLayout, Verilator, ImageMagick, Python 3, and the synthesis, layout, simulation
and equivalence tools that `tools/README.rst` names with their versions. The ASAP7 kit is
read from `$FLOW_HOME/platforms/asap7`. `build/` holds everything that is built; it may be
a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | The test command. `.ci/run` calls it. Lock, design, bench, coverage and mutants at both levels, synthesis, the slice through global placement, equivalence of that netlist with the RTL, the early sign-off checks, the floorplan checks, and the tests of the project's own checks. The unit's mutant draw runs beside the other steps with 8 threads, so the run takes 12 cores at once. From a clean clone of d0cc7b6 with an empty HOME it passed 19 of 19 steps in 1,011 s (17 minutes), and the mutant draw took 990 s of it. |
| `make model` | The reference model's report: case table, planes and spheres against 256 cycles, dense blocks for `LANES` 1 to 3 |
| `make sim` | Every bench run in the simulator |
| `make layout-slice gds-slice views-slice` | The slice from synthesis to its routed layout, GDS and views |
| `make layout-top gds-top views-top` | The unit from synthesis to its routed layout and the merged GDS |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode and the product-rule report of both levels in `build/handoff/`, from the routed databases of this build or of `HANDOFF_SOURCE=folder` |
| `make signoff` | Every level from a clean build, the sign-off command at each level, the hand-off and the project's own checks, 109 minutes with `THREADS=8` (release-2). `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. |
| `make own-checks` | Rule report, SLVT share, the unit's IR drop, IR drop summed over the levels, four-state simulation, scan shift and flat timing |
| `make doc-pictures` | Layout pictures, and the small copies in `doc/images/` |

The project's own checks stand beside the sign-off command for what it does not measure:
the product-rule report, the SLVT share, the unit's IR drop at the nominal and the worst bump
alignment with each slice's current fed where its cells draw it (`ir-top`), the IR
drop summed over both levels, the
four-state simulation of control outputs after reset, the scan shift simulation through
every chain, flat timing with skew across the hierarchy, and the floorplan checks. Each has
a test on bad input (`make test-own-checks`).

## Documents

- `doc/specification.rst`: the design, its floorplan, clocking and budgets
- `doc/interface.rst`: ports, records, registers, resets and their outcomes
- `doc/design_review.rst`: the plan's review findings and how each is covered
- `doc/integration.rst`: notes for chip integration
- `runs/README.rst`: the table of runs and the records of the runs that decided something
- `tools/README.rst`: which tool runs each step, with versions
