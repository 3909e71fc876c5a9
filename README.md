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

The picture is the routed unit of release 1.4 (run `release-10` in `runs/README.rst`), made by
`make doc-pictures`. `doc/images/slice_routed.png` shows the routed slice, and
`doc/images/slice_spares.png` and `doc/images/unit_spares.png` show both levels with their
spare groups marked.

**Status: release 1.4 (commit 21dbc17, run release-10).** Release 1.4 is a new layout of both
levels from the RTL of release 1.3, with two mends:

- The configuration copy (iso level and enable mask, ring to core) and the status and counter
  copies (core to ring) could take, as their first word after a reset of their destination, a
  word loaded before that reset. A block after a core reset could then run with the iso level
  or enable mask from before a completed write, and the first counter read after a long ring
  reset could return a count from before it. The destination of such a copy now holds its
  acknowledge high during its reset, so that the source withdraws a request held through the
  reset (`doc/specification.rst`, Clocks and resets). The bench's `reset_sweep` run writes
  register 0x00 or 0x01 and resets the core at each of the 24 core cycles that follow, and its
  `resets` run reads counters straight after ring resets of 40 to 100 ring cycles in traffic.
- `LANES` of 2 or 3 missed 256 cycles on a fragmented block (310.5 and 284.0 cycles in a
  scratch run), because the job queue and the vertex buffer move one vertex a cycle. The slice
  offers `LANES` = 1 alone, which it already built, and elaboration stops on any other value.

The slice's flow gained a stage that routes clock nets above the last buffer level again on M5
and M6 where the router left them on M4 (`flow/slice/9_clock_layers.tcl`). In one unbroken
`make THREADS=8 SIGNOFF_FLAGS=--record signoff` run from a clean clone of 21dbc17 (release-10,
158 minutes) both levels were built from the RTL and gave SIGNOFF PASS (slice 28 passed, unit
29 passed), and every own check passed on the same build. Nothing stands in `signoff/pending`.
Release 1.2's metal-only ECO, its patches and its two sign-off configurations stay in `eco/`
and run at commit 27c9b97; the tree no longer builds them, and CI does not run them.

## Releases

| Release | Commit | Records | Run | Verdicts | What changed |
|---|---|---|---|---|---|
| 1.0 | 103cbe0 | 32d327d, b8e077a | release-1, and top-signoff-3 for the unit | slice SIGNOFF PASS, unit SIGNOFF PASS (top-signoff-3); `ir_top` and `ir_sum` listed in `signoff/pending` at the worst bump alignment; the unit's `--release` run not made | the first release |
| 1.0.1 | 36a2536 | a66e7cc, 095de8f | release-3 | SIGNOFF PASS at both levels, `--release` passes at both levels, nothing listed | M7 pair straps over the slices, the unit's input-port hold margin |
| 1.1 | 3912132 | 634c0cc, f97e750 | release-4, and release-5 for the release bars and own checks in one clean run | SIGNOFF PASS at both levels, `--release` passes at both levels, nothing listed | spare cells at both levels with their maps, the unit's slew ECO stage, the cube queue's pointer assertion |
| 1.2 | d0dea14 (design), 8640498 (bench) | c0fa099, 8e598f4 | release-7, and its `--release` runs on 8640498 (release-6 before) | SIGNOFF PASS at both levels of 1.2 and of 1.1, `--release` passes at both levels of 1.2, nothing listed | the edge hash's set fold as a metal-only ECO on the spares of 1.1, with its bench and sign-off configurations |
| 1.3 | 97c8e35 | 5324319, 7c9cce3 | release-9 (release-8 before) | SIGNOFF PASS at both levels, nothing listed; `--release` not run | a new layout from the RTL: the hold exchange, whole-word counter reads, sequence numbers and two name pools with the hash cleared only at a block start, chunk bases a lap at a time, one pipelined interpolator lane and a 28-entry job queue |
| 1.4 | 21dbc17 | e640880 and the commit of this table | release-10 (copy-1 before) | SIGNOFF PASS at both levels, nothing listed; `--release` passes at the slice, not run at the unit | a new layout from the RTL: continuous copies between the clocks take a word loaded after their destination's reset, `LANES` = 1 alone, clock nets routed again on M5 and M6 in the slice |

## Targets and measured results

Figures come from the run named in each row. `release-10` is `make THREADS=8
SIGNOFF_FLAGS=--record signoff` from a clean clone of 21dbc17 with an empty `build/`
(runs/README.rst, section Release 1.4: continuous copies across resets). Sign-off figures are in
`runs/signoff.csv`. Timing is at SS with 5% OCV for setup and at FF for hold, from the sign-off
command's extraction. Figures that rest on the SRAMs' typical-only views are estimates. Cell
counts leave out taps and fill.

| Target | Specification | Measured (release 1.4) | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | slice SIGNOFF PASS (28 passed), unit SIGNOFF PASS (29 passed); the slice's `--release` run SIGNOFF PASS (29 passed, the record compared); the unit's `--release` not run | release-10 |
| One vertex record an edge | more only for a full hash set | every block held to the model's range at any size; the three-plane block of 243 edges gives 248 records, its 5 extra from its full sets (340 in 1.2) | release-10, bench repeat_block |
| Plane duplicates | none on axis-aligned planes | 0 (`bench_plane_duplicates`, 152 plane blocks of the workload) | release-10, bench workload |
| Counter reads | a value held in the 16 ring cycles before the read | every read in traffic within the port's own counts (workload and fragmented runs), and every first read after a ring reset of 40 to 100 ring cycles (resets run; 6 of 12 from before the reset on the 1.3 RTL) | release-10, bench |
| Case table writes marked done | applied before the slice takes another block | applied in every trial of 1 to 5 idle ring cycles after the enable write (ring run) | release-10, bench ring |
| Configuration copy across a core reset | a header taken more than 10 ring cycles after a write of 0x00 or 0x01 uses the written value | every block of 48 trials with a 16-cycle core reset 0 to 23 core cycles after the write (reset_sweep run; 7 or 8 on the old value on the 1.3 RTL) | release-10, bench reset_sweep |
| Slice cells | about 25,000 | 35,318 at synthesis; 47,204 placed, spares included | release-10 |
| Unit top cells | about 15,000 (the limits allow 45,000 at synthesis) | 44,326 at synthesis, 44,107 without buffers and ties; 63,324 placed, spares included | release-10 |
| Whole unit as placed | about 215,000 cells, 112 SRAM macros | 440,956 cells, of them 11,970 spares (1,350 a slice and 1,170 in the top); 112 macros (14 a slice) | release-10 |
| `LANES` | 2 (1 to 3) | 1 alone offered, a pipelined lane that takes a job every cycle; 2 and 3 stop elaboration (310.5 and 284.0 cycles a fragmented block in a scratch run without the stop) | doc/specification.rst, Throughput |
| Die area, slice | at most 19,000 um2 | 145.584 x 129.600 um, 18,868 um2, at 53.5% starting utilization | release-10 |
| Die area, unit | at most 195,000 um2 | 600.048 x 323.190 um, 193,930 um2 (spine 63.99 um) | release-10 |
| Channels between slices | at most 12 um | 3.024, 11.664, 3.024 um | release-10, floorplan check |
| Slice setup / hold | met at SS / FF | +30.9 ps / +5.8 ps, both modes, 36 of 36 items | release-10 |
| Unit setup / hold | met at SS / FF | +38.6 ps / +11.2 ps, both modes, 42 of 42 items | release-10 |
| Flat timing, whole unit | met | func SS: setup +30.4 ps, hold +18.4 ps; func FF: setup +232.0 ps, hold +11.1 ps; shift SS: setup +535.7 ps, hold +18.4 ps; shift FF: setup +750.3 ps, hold +11.1 ps | release-10, flat-timing |
| Core skew across the hierarchy | at most 100 ps | 57.0 ps at SS, 34.7 ps at FF | release-10, flat-timing |
| SLVT share | at most 28% | slice 3.26%, top 4.60%, unit 3.45% | release-10, slvt-share |
| Power, workload at TT | | slice 96.98 mW, unit 801.6 mW | release-10 |
| Static IR drop, slice | 1.0% of 2.5% | VSS 0.78% (5.49 mV), VDD 0.63% | release-10 |
| Static IR drop, unit top | 1.5% of 2.5% | the command: 1.16% (8.14 mV) on the worse rail; own `ir-top` with the slices' current where their cells draw it, from 40 um bumps: nominal VDD 1.17%, VSS 0.90%; worst alignment VDD 1.24%, VSS 1.16% | release-10, ir-top |
| Static IR drop, summed | 2.5% | nominal VDD 1.80%, VSS 1.68%; worst alignment VDD 1.87%, VSS 1.95% | release-10, ir-sum |
| Product rules (reserved M7 tracks, clock layers, padding) | zero at every level | 0, 0, 0 at the slice and at the unit, and no abstract shape on a reserved track | release-10, rule-report and hand-off |
| Router violations, DRC, LVS | zero | 0 router violations at each level, DRC and LVS pass at each level | release-10 |
| Scan chains | top chains of about 1,600 or fewer | 66 chains of 1,431 to 1,466 flops; the shift simulation passes every chain at both levels (the slice's 9 chains of 328 to 1,262 flops) | release-10, scan-shift |
| `block_interval_cycles` | at most 32 | 32.00 | release-10, bench workload |
| `slice_block_cycles` | at most 256 | 256.00 | release-10, bench workload |
| `fragmented_block_cycles` | at most 256 | 256.00, the slowest of the six faces, every face at 256.00 (1.2: 443 on face x = 0) | release-10, bench fragmented |
| Mesh records a beat | | 6.29 on the workload, 7.91 with the mesh port held in patterns | release-10, bench workload and mesh_slow |
| Mutants, slice | 85% of 30, and 70% of 20 in control logic | 26 of 30, 18 of 20 | release-10 |
| Mutants, unit | 85% of 30, and 70% of 20 in control logic | 27 of 30, 18 of 20 (survivors 4, 22, 24 and 91, 98, listed in runs/README.rst) | release-10 |
| Coverage | 90% of lines and branches | slice 99.9% and 99.4%, unit 99.6% and 99.1% | release-10 |
| Bench runs | all pass | 11 runs in both simulators; sign-off bench items 14 (slice) and 15 (unit), gate simulation 22 of 22 (unit) | release-10 |

## What is signed off and what stays open

Signed off by the command, with SIGNOFF PASS: release 1.4's slice and unit (run release-10),
with every check that the command makes at each level, among them equivalence with the RTL,
clock-domain crossings with the synchronizer of `blk_held`, setup and hold in both modes at SS,
TT and FF, DRC, LVS, the power grid and its static IR drop, the bench on RTL and netlists,
coverage, mutants and the goals, the fragmented block and the plane duplicates among them. The
project's own checks pass on the same build: the product-rule report at both levels and on the
unit's abstract, the SLVT share, the four-state simulation, the scan shift simulation of every
chain, `ir-top` and `ir-sum` at the nominal and the worst bump alignment, flat timing at SS and
FF in both modes, and the floorplan checks. The run wrote the hand-off from the same build.

Open: nothing in `signoff/pending`. The release bars (`signoff run --release`) passed at the
slice on release-10's build and were not run at the unit for release 1.4. The weaknesses that stay are listed where they were found: the mutant survivors of
each draw (runs/README.rst), among them the unit's control survivor 98, the probe's compare of an
insert run's second unit, which neither a bench run nor an assertion reaches; the fragmented
figure (256.00) and the slice's mutant draw (26 of 30) sitting exactly at their bars; the
unit's size check at 44,107 cells against 45,000; the slice's thin hold slack at sign-off,
+5.8 ps (flat timing of the whole unit holds at +11.1 ps); the configuration and counter checks across resets, which try one pair
of iso levels, and read two counters after a ring reset and none after a core reset; no bench
case for a write of register 0x06 meeting a core reset; the abstract's M7 strips, which run over
the unit's M7 pins; the top's spare flops, which stand one size smaller than planned
(`doc/specification.rst`, section Spare cells); the bench's runs, which take 62 s in the
sign-off command against the 40 s that the design description gives them; and the SRAMs'
typical-only views, which make
every slack an estimate.

The chip team should provide supply bumps at most 40 um apart a rail, with a 16 um pad, at any
alignment, and should see the integration notes for the figures at each alignment.

## RTL freeze

The RTL was frozen at commit 5288ccf, with outlines of 18,509 um2 for the slice and 189,320
um2 for the unit at the 52% starting utilization of the synthesized netlist. The die-area goals
of the limits (19,000 and 195,000 um2) allow for late RTL changes that a report or a failing
test calls for. Release 1.1 grew the cube queue and the record packer (5a42001). Release 1.3's
mends and its fragmented-block rate grew the slice to 35,214 cells at synthesis, whose outline
at 52% would pass 19,000 um2, so the slice's floorplan starts at 53.5% utilization, and the
unit's spine grew to 63.99 um for the merger's wires. Release 1.4's crossings brought the slice
to 35,318 cells, one column of sites wider (18,868 um2), and the unit to 193,930 um2.

## Building and testing

You need the machine's installed tools: the `signoff` command (the project's sign-off),
OpenROAD, KLayout, Verilator, ImageMagick, Python 3, and the synthesis, layout, simulation
and equivalence tools that `tools/README.rst` names with their versions. The ASAP7 kit is
read from `$FLOW_HOME/platforms/asap7`. `build/` holds everything that is built; it may be
a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | The test command. `.ci/run` calls it. Lock, design, bench, coverage and mutants at both levels, synthesis, the slice through global placement, equivalence of that netlist with the RTL, the early sign-off checks, the floorplan checks, and the tests of the project's own checks. The unit's mutant draw runs beside the other steps with 8 threads, so the run takes 12 cores at once. From a clean clone of 21dbc17 with an empty HOME, `THREADS=3` and 4 threads beside, it passed 19 of 19 steps in 2,081 s (35 minutes), beside the release-10 run, and left 2.7 GB in `build/`; the simulator's compiles also need free space in `/tmp`. CI leaves to `make signoff` the layouts, the full sign-off and the own checks on the built levels. |
| `make model` | The reference model's report: case table, planes and spheres against 256 cycles, dense blocks |
| `make sim` | Every bench run in the simulator |
| `make layout-slice gds-slice views-slice` | The slice from synthesis to its routed layout, GDS and views |
| `make layout-top gds-top views-top` | The unit from synthesis to its routed layout and the merged GDS |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode and the product-rule report of both levels in `build/handoff/`, from the routed databases of this build or of `HANDOFF_SOURCE=folder` |
| `make signoff` | Every level from a clean build, the sign-off command at each level, the hand-off and the project's own checks, 158 minutes with `THREADS=8` (release-10). `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` runs the release bars. |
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
- `doc/spares/`: the spare maps of the slice and the top, generated by the finish stages
- `eco/`: release 1.2's patches, ECO stages, change list, picture, spare map and sign-off configurations, which run at commit 27c9b97
- `runs/README.rst`: the table of runs and the records of the runs that decided something
- `tools/README.rst`: which tool runs each step, with versions
