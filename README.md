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

The picture is the routed unit (commit 3912132, run `release-4` in `runs/README.rst`),
made by `make doc-pictures`. `doc/images/slice_routed.png` shows the routed slice, and
`doc/images/slice_spares.png` and `doc/images/unit_spares.png` show both levels with their
spare groups marked. In release 1.2 the unit's layout is release 1.1's, and
`doc/images/slice_eco.png` (run release-6's layout, by `make eco-picture`) shows the slice's
issue register with the 17 spare gates that now feed it.

**Status: release 1.2 (design d0dea14, bench 8640498, run release-7).** Release 1.2 changes the set
function of each slice's edge hash, so that no plane across one axis fills a hash set, and
makes the change in the routed slice of release 1.1 in metal alone, on 17 of its spare XOR2
gates (`doc/specification.rst`, section Release 1.2). The frozen tree builds release 1.1, and
release 1.2's RTL, model and bench changes are patches in `eco/` that `make eco-tree`
applies to a copy. In one unbroken `make THREADS=8 SIGNOFF_FLAGS=--record signoff` run from a
clean clone of 8e598f4 (release-7, 206 minutes) both levels of release 1.1 were rebuilt byte
for byte and gave SIGNOFF PASS, the ECO started from release 1.1's routed slice by digest,
release 1.2's configurations gave SIGNOFF PASS at both levels (slice 29 passed, unit 30
passed), and every own check passed on both builds, with every figure equal to release-6's.
`signoff run --release` then passed the slice of release 1.2 (30 passed) and the unit of
release 1.2 (31 passed) with the bench of 8640498, which answers the six surviving control
mutants of the unit's draw (20 of 20 caught).
Nothing stands in `signoff/pending`. The sign-off command's `frozen` check counts no cell
added, removed, resized or moved at either level, with 52 nets routed again in the slice and
none in the top.

## Releases

| Release | Commit | Records | Run | Verdicts | What changed |
|---|---|---|---|---|---|
| 1.0 | 103cbe0 | 32d327d, b8e077a | release-1, and top-signoff-3 for the unit | slice SIGNOFF PASS, unit SIGNOFF PASS (top-signoff-3); `ir_top` and `ir_sum` listed in `signoff/pending` at the worst bump alignment; the unit's `--release` run not made | the first release |
| 1.0.1 | 36a2536 | a66e7cc, 095de8f | release-3 | SIGNOFF PASS at both levels, `--release` passes at both levels, nothing listed | M7 pair straps over the slices, the unit's input-port hold margin |
| 1.1 | 3912132 | 634c0cc, f97e750 and the commit of this table | release-4, and release-5 for the release bars and own checks in one clean run | SIGNOFF PASS at both levels, `--release` passes at both levels, nothing listed | spare cells at both levels with their maps, the unit's slew ECO stage, the cube queue's pointer assertion |
| 1.2 | d0dea14 (design), 8640498 (bench) | c0fa099, 8e598f4 and the commit of this table | release-7, and its `--release` runs on 8640498 (release-6 before) | SIGNOFF PASS at both levels of 1.2 and of 1.1, `--release` passes at both levels of 1.2, nothing listed | the edge hash's set fold as a metal-only ECO on the spares of 1.1, with its bench and sign-off configurations |

## Targets and measured results

Figures come from the run named in each row. `release-7` is `make THREADS=8
SIGNOFF_FLAGS=--record signoff` from a clean clone of 8e598f4 with an empty `build/`, and its
`--release` runs on 8640498 (runs/README.rst, section Release 1.2 in one clean run); it gave
every figure of release-6 again. Its release 1.2 figures are those of the sign-off configurations
`sxu_slice_eco` and `sxu_top_eco`. Sign-off figures are in `runs/signoff.csv`. Timing is at SS
with 5% OCV for setup and at FF for hold, from the sign-off command's extraction. Figures that
rest on the SRAMs' typical-only views are estimates. Cell counts leave out taps and fill. A
figure that moved from release 1.1 (release-4) gives 1.1's value and the cause.

| Target | Specification | Measured (release 1.2) | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | slice SIGNOFF PASS (29 passed), unit SIGNOFF PASS (30 passed); `--release`: slice 30 passed, unit 31 passed; release 1.1 rebuilt in the same run: slice 28 passed, unit 29 passed | release-7 |
| Plane duplicates (release 1.2's goal) | none on axis-aligned planes | 0 (`bench_plane_duplicates`, 152 plane blocks of the workload); 1.1's RTL gives 203 | release-7, bench workload |
| Metal-only change | no cell added, removed, resized or moved | 0, 0, 0, 0 at both levels; 52 nets routed again in the slice, none in the top | release-7, frozen |
| Slice cells | about 25,000 | 33,903 at synthesis of the patched RTL (33,611 for 1.1's, whose layout stands); 43,841 placed, of them 42,599 of the design and 1,242 spares, 17 spares now in use | release-7 |
| Unit top cells | about 15,000 | 43,414 at synthesis; 61,049 placed, of them 60,023 of the design and 1,026 spares | release-7 |
| Whole unit as placed | about 215,000 cells, 112 SRAM macros | 411,777 cells, of them 400,815 of the design and 10,962 spares; 112 macros (14 a slice) | release-7 |
| Spare groups | | 69 a slice (2.83% of its cells), 57 in the top (1.68%), 18 cells a group; 17 XOR2 of 9 slice groups in use | release-7, spare maps |
| `LANES` | 2 (1 to 3) | 2 | see runs/README.rst, sizing |
| Die area, slice | at most 19,000 um2 | 145.152 x 129.060 um, 18,733 um2 | release-7 |
| Die area, unit | at most 195,000 um2 | 597.888 x 318.330 um, 190,326 um2 | release-7 |
| Channels between slices | at most 12 um | 3.456, 10.368, 3.456 um | release-7, floorplan check |
| Slice setup / hold | met at SS / FF | +32.5 ps / +11.1 ps, both modes, 36 of 36 items (1.1: +32.6 / +11.2; the worst paths stay in interpolator lane 1, and the changed flops keep +33.8 ps) | release-7 |
| Unit setup / hold | met at SS / FF | +54.9 ps / +16.6 ps, both modes, 42 of 42 items | release-7 |
| Flat timing, whole unit | met | func SS: setup +32.4 ps, hold +34.1 ps; func FF: setup +218.3 ps, hold +12.3 ps; shift SS: setup +696.0 ps, hold +34.1 ps; shift FF: setup +817.4 ps, hold +12.3 ps (1.1: +218.1 and +11.8 ps at FF, moved by the slices' rerouted nets) | release-7, flat-timing |
| Core skew across the hierarchy | at most 100 ps | 73.5 ps at SS, 47.0 ps at FF | release-7, flat-timing |
| SLVT share | at most 28% | slice 2.52%, top 9.12%, unit 3.50% | release-7, slvt-share |
| Power, workload at TT | | slice 96.67 mW, unit 798.6 mW | release-7 |
| Static IR drop, slice | 1.0% of 2.5% | VDD 0.83% (5.78 mV), VSS 0.61% (4.29 mV) | release-7 |
| Static IR drop, unit top | 1.5% of 2.5% | the command: VDD 0.62% (4.33 mV), VSS 0.56% (3.89 mV), with the slice abstract that states its supply straps in 2 um pieces; own `ir-top` with the slices' current where their cells draw it, from 40 um bumps: nominal VDD 0.64%, VSS 0.83%; worst alignment (first pads 47.9 um from the south-west corner) VDD 0.93%, VSS 1.20% | release-7, ir-top |
| Static IR drop, summed | 2.5% | nominal VDD 1.47%, VSS 1.45%; worst alignment VDD 1.76%, VSS 1.81% | release-7, ir-sum |
| Product rules (reserved M7 tracks, clock layers, padding) | zero at every level | 0, 0, 0 at the slice and at the unit, and no abstract shape on a reserved track | release-7, rule-report and hand-off |
| Router violations, DRC, LVS | zero | 0 at each level, DRC and LVS pass at each level | release-7 |
| Scan chains | top chains of about 1,600 or fewer | 66 chains of 1,305 to 1,458 flops; the shift simulation passes every chain at both levels, with 1,218 spare flops off the chains | release-7, scan-shift |
| `block_interval_cycles` | at most 32 | 32.00 | release-7, bench workload |
| `slice_block_cycles` | at most 256 | 256.00 | release-7, bench workload |
| Mesh records a beat | | 6.29 on the workload, 7.89 with the mesh port held in patterns (1.1: 6.33 and 7.91, with the duplicate vertex records that 1.2 no longer sends) | release-7, bench workload and mesh_slow |
| Mutants, slice | 85% of 30, and 70% of 20 in control logic | 27 of 30, 20 of 20 | release-7, `--release` |
| Mutants, unit | 85% of 30, and 70% of 20 in control logic | 27 of 30, 20 of 20 (14 of 20 with d0dea14's bench; 1.1: 26 of 30, 15 of 20; the patched sources give a new draw, and its survivors are listed in runs/README.rst) | release-7, `--release` |
| Coverage | 90% of lines and branches | slice 99.9% and 99.5%, unit 99.7% and 99.3% (99.67% and 99.35% with 8640498's bench) | release-7 |
| Bench runs | all pass | 13 and 14 sign-off bench items, gate simulation 18 of 18 (slice) and 20 of 20 (unit) | release-7 |

## What is signed off and what stays open

Signed off by the command, with SIGNOFF PASS: release 1.2's slice and unit (`sxu_slice_eco`
and `sxu_top_eco`, release-7 and its `--release` runs), with every check that the command makes at each level, among
them `frozen` against release 1.1's routed levels, equivalence with the resynthesized patched
RTL, setup and hold in both modes at SS, TT and FF, DRC, LVS, the power grid and its static IR
drop, the patched bench on RTL and netlists, coverage, mutants and the goals, the plane
duplicates among them. Release 1.1's configurations passed on the same build. The project's own checks pass on release 1.2's build: the product-rule report at both levels and on the unit's abstract, the SLVT share, the four-state simulation of the patched RTL, the scan shift simulation of every chain, `ir-top` and `ir-sum` at the nominal and the worst bump alignment, and flat timing at SS and FF in both modes; the floorplan checks pass on release 1.1's placement, which 1.2 keeps.

Open: nothing in `signoff/pending`. The weaknesses that stay are listed where they were found:
the mutant survivors of each draw, the kills of three of the unit's control mutants of release
1.2 that rest partly on a run's timing or seed (runs/README.rst), and the SRAMs' typical-only
views, which make every slack an estimate. The top's spare flops stand one size smaller than
planned until the next build of its base layers (`doc/specification.rst`, section Spare
cells).

The chip team should provide supply bumps at most 40 um apart a rail, with a 16 um pad, at any
alignment, and should see the integration notes for the figures at each alignment.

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
| `make ci` | The test command. `.ci/run` calls it. Lock, design, bench, coverage and mutants at both levels, synthesis, the slice through global placement, equivalence of that netlist with the RTL, the early sign-off checks, the floorplan checks, and the tests of the project's own checks. The unit's mutant draw runs beside the other steps with 8 threads, so the run takes 12 cores at once. It also applies release 1.2's patches and runs the lock, design and bench of its slice configuration. From a clean clone of 8640498 with an empty HOME, `THREADS=3` and 4 threads beside, it passed 21 of 21 steps in 1,285 s (21 minutes), beside the release-7 `--release` run of the unit, and left 2.4 GB in `build/`; the simulator's compiles also need free space in `/tmp`. CI leaves to `make signoff` the layouts, the ECO, both releases' full sign-off with coverage and mutants of release 1.2, and the own checks on the built levels. |
| `make model` | The reference model's report: case table, planes and spheres against 256 cycles, dense blocks for `LANES` 1 to 3 |
| `make sim` | Every bench run in the simulator |
| `make layout-slice gds-slice views-slice` | The slice from synthesis to its routed layout, GDS and views |
| `make layout-top gds-top views-top` | The unit from synthesis to its routed layout and the merged GDS |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode and the product-rule report of both levels in `build/handoff/`, from the routed databases of this build or of `HANDOFF_SOURCE=folder`; `make eco-handoff` runs it on release 1.2's build into `build/eco/handoff/`, and release-6's passed its rule report |
| `make signoff` | Every level of release 1.1 from a clean build, release 1.2's ECO on it, the sign-off command on both releases' configurations at each level, the hand-off and the project's own checks on both builds, 206 minutes with `THREADS=8` (release-7). `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` runs the release bars. |
| `make eco` | Release 1.2 in `build/eco/`: the patched copy of the tree (`make eco-tree`), the patched slice's synthesis, the slice's ECO on release 1.1's routed slice (checked by digest), its GDS and views, the unit with the changed slices, and the hand-off (`make eco-handoff`) |
| `make signoff-eco` | The sign-off command on release 1.2's configurations at both levels; `make own-checks-eco` runs the own checks on release 1.2's build |
| `make eco-fold-search` | The search of set folds that release 1.2's fold came from, on the patched model (`FOLD_JOBS` processes, 4 by default): each start's fold and score, and the kept folds' duplicates on compared and held-out blocks (run fold-1 in runs/README.rst) |
| `make eco-spare-map eco-picture` | The slice's spare map with the spares in use, the change list `eco/sxu_slice.changes.csv`, and `doc/images/slice_eco.png` |
| `make own-checks` | Rule report, SLVT share, the unit's IR drop, IR drop summed over the levels, four-state simulation, scan shift and flat timing |
| `make doc-pictures` | Layout pictures, the pictures with the spare groups marked, and the small copies in `doc/images/` |
| `make spare-maps` | The spare maps of both routed levels, copied into `doc/spares/` |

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
- `doc/spares/`: the spare maps of the slice and the top, generated by the finish stages, and the slice's map of release 1.2 with the spares in use
- `eco/`: release 1.2's patches, ECO stages, change list and the copy's design descriptions
- `runs/README.rst`: the table of runs and the records of the runs that decided something
- `tools/README.rst`: which tool runs each step, with versions
