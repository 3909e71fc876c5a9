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

The picture is the routed unit (commit 981b10f, run `top-route-5` in `runs/README.rst`),
made by `make doc-pictures`. `doc/images/slice_routed.png` shows the routed slice.

**Status: not signed off.** Both levels are routed to GDS from committed files, and the
sign-off command has been run on each in full. The slice passes every check but the
throughput goal (257.07 cycles a block against 256). The unit passes every check but three.
Its IR drop reads 2.57% and 3.58% against 1.5%, because the command puts each slice's
current on one point of each slice pin (a tool limitation). The project's own analysis,
which spreads that current along the pins, stands in and gives 0.85% on VDD and 1.72% on
VSS, so VSS still misses its share at the unit's south-west corner. Its levels check
waits for a slice run that says PASS, and it misses the throughput goal. Every open item
stands in `signoff/pending` with its figure and cause.
The RTL is frozen at commit 5288ccf (see below).

## Targets and measured results

Figures come from the commit and run named in each row. Runs are recorded in
`runs/README.rst`, and sign-off figures in `runs/signoff.csv`. Timing is at SS with 5% OCV
for setup and at FF for hold, from the sign-off command's extraction. Figures that rest on
the SRAMs' typical-only views are estimates.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Slice cells | about 25,000 | 33,160 at synthesis, 41,493 placed (taps and fill aside) | 0636474, slice-route-5 |
| Unit top cells | 15,000 (30,000 in the limits) | 36,614 at synthesis, 52,635 placed | 981b10f, top-route-5 |
| SRAM macros | 112 | 112 (14 a slice) | 0636474, slice-route-5 |
| `LANES` | 2 (1 to 3) | 2 | see runs/README.rst, sizing |
| Slice setup / hold | met at SS / FF | +30.3 ps / +4.1 ps (sign-off, both modes, 36 of 36 items) | 0636474 layout, sign-off on 981b10f |
| Unit setup / hold | met at SS / FF | +64.1 ps / +11.0 ps (sign-off, both modes, 42 of 42 items) | 981b10f, top-route-5 |
| Flat timing, whole unit | met | setup +30.1 ps (func SS), hold +11.9 ps (func FF), all four mode and corner runs pass | 981b10f, flat-timing |
| Core skew across the hierarchy | at most 100 ps | 46.3 ps at SS, 32.0 ps at FF | 981b10f, flat-timing |
| SLVT share | at most 28% | slice 3.33%, top 2.34%, unit 3.19% | 981b10f, slvt-share |
| Power, workload at TT | | slice 96.59 mW, unit 797.4 mW (the slices 772.7 mW of it) | 981b10f, sign-off power |
| Static IR drop, slice | 1.0% of 2.5% | VDD 0.66% (4.6 mV), VSS 0.79% (5.6 mV) | 981b10f, sign-off ir |
| Static IR drop, top | 1.5% of 2.5% | the command: VDD 2.57% (18.0 mV), VSS 3.58% (25.0 mV), with each slice's current on one point of each pin (tool limitation); the project's ir-top with that current spread along the pins: VDD 0.85% (5.98 mV), VSS 1.72% (12.05 mV, missed, at the south-west corner, 50 um from the nearest VSS bump) | 981b10f, sign-off ir and ir-top |
| Product rules (reserved M7 tracks, clock layers, padding) | zero at every level | 0, 0, 0 at the slice and at the unit | 981b10f, rule-report |
| Router violations, DRC, LVS | zero | slice 0, DRC and LVS pass; unit 0, DRC and LVS pass | 981b10f, slice-route-5 and top-route-5 |
| Slice utilization | 52% at the floorplan | 52.0% at the floorplan, 60.0% routed | 0636474, slice-route-5 |
| Slice outline | from 52% | 144.018 x 128.520 um | 0636474, slice-route-5 |
| Unit outline | about twice as wide as tall | 596.754 x 317.250 um | 65d1ff3, top-route-1 |
| Channels between slices | at most 12 um | 4.590, 11.502, 4.590 um | 65d1ff3, top-route-1 |
| Scan chains | top chains of about 1,600 or fewer | 66 chains of 1,268 to 1,458 flops; slice 8 x 1,101 to 1,102 and 326; the shift simulation passes every chain | 981b10f, scan-shift |
| `block_interval_cycles` | at most 32 | 32.13 (missed) | 54445b9, bench workload |
| `slice_block_cycles` | at most 256 | 257.07 (missed) | 54445b9, bench workload |
| Mutants, slice | 26 of 30, and 14 of 20 in control logic | 26 of 30, 20 of 20 | 84f418b, sign-off mutants |
| Mutants, unit | 26 of 30, and 14 of 20 in control logic | 26 of 30, 14 of 20 | 84f418b, sign-off mutants |
| Coverage | 90% of lines and branches | slice 99.9% and 99.5%, unit 99.7% and 99.3% | 84f418b, 981b10f, sign-off coverage |
| Bench runs | all pass | 9 of 9 in the simulator, 13 of 13 sign-off bench items; gate simulation 18 of 18 at each level | 84f418b, make sim, sign-off gatesim |

## RTL freeze

The RTL is frozen at commit 5288ccf. The runs since then call for no RTL change. The last
changes were eight scan chains a slice (43d5e0f), the scanner's replay with real queue depth
parameters (54445b9) and the assertions held until the first reset (5288ccf).

The outlines at the starting utilization of 52%, from the routed slice's cells (6,353 um2)
and macros (4,213 um2) at the floorplan's aspect and margins, are proposed as goals:

| Level | Core | Die | Die area |
|---|---|---|---|
| Slice | 151.560 x 134.072 um | 153.720 x 136.232 um | 20,942 um2 |
| Unit, with those slices, the same channels and spine | | 635.563 x 332.675 um | 211,436 um2 |

The routed slice is smaller (144.018 x 128.520 um, 18,509 um2), because its floorplan
sized the core from the synthesized cells, which grew by a quarter through scan, the clock
tree and repair.

## Building and testing

You need the machine's installed tools: the `signoff` command (the project's sign-off),
OpenROAD, KLayout, Verilator, ImageMagick, Python 3, and the synthesis, layout, simulation
and equivalence tools that `tools/README.rst` names with their versions. The ASAP7 kit is
read from `$FLOW_HOME/platforms/asap7`. `build/` holds everything that is built; it may be
a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | The test command, 19 minutes (1139 s) from a clean clone of 63358c1. The unit's mutant draw runs beside the other steps with 8 threads (1109 s), and the other steps take about as long in series with 4 threads (1137 s), since the slice's design sign-off slows from about 370 s to 590 s beside the draw. The run takes 12 cores at once. Lock, design, bench, coverage and mutants at both levels, synthesis, the slice through global placement, equivalence of that netlist with the RTL, the early sign-off checks, the floorplan checks, and the tests of the project's own checks. `.ci/run` calls it. |
| `make model` | The reference model's report: case table, planes and spheres against 256 cycles, dense blocks for `LANES` 1 to 3 |
| `make sim` | Every bench run in the simulator |
| `make layout-slice gds-slice views-slice` | The slice from synthesis to its routed layout, GDS and views |
| `make layout-top gds-top views-top` | The unit from synthesis to its routed layout and the merged GDS |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode and the product-rule report of both levels in `build/handoff/`, from the routed databases of this build or of `HANDOFF_SOURCE=folder` |
| `make signoff` | Every level from a clean build, the sign-off command at each level, and the project's own checks |
| `make own-checks` | Rule report, SLVT share, the unit's IR drop, IR drop summed over the levels, four-state simulation, scan shift and flat timing |
| `make doc-pictures` | Layout pictures, and the small copies in `doc/images/` |

The project's own checks stand beside the sign-off command for what it does not measure:
the product-rule report, the SLVT share, the unit's IR drop with each slice's current
spread along its pins (`ir-top`, standing in for the command's ir check at the unit), the IR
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
