# Hichiriki-SXU

Hichiriki-SXU is the sparse surface extraction unit of a headset reconstruction chip. It
turns 8x8x8 blocks of 16-bit log-odds occupancy samples into a triangle mesh by marching
cubes. Blocks arrive on a 512-bit AXI4-Stream at the west edge, a dispatcher hands each
block to one of eight identical hardened slices (`sxu_slice`) over a broadcast bus, and a
merger rebases the slices' vertex and triangle records onto a 512-bit AXI4-Stream at the
east edge. An 8-bit register ring at the north edge loads the case tables and carries
configuration and status. The unit top (`sxu_top`) and the slice are built in ASAP7 for
1.066 GHz (938 ps) at SS, 0.63 V, 100 C.

![Placed unit: two rows of four slices along the spine](doc/images/unit_placed.png)

The picture is the unit after detailed placement (run `top-place-5` below), made by
`make doc-pictures`.

**Status: not signed off.** Both levels are synthesized and placed at full size. Clock
trees, routing, GDS and the full sign-off run are the next stage. Every open item stands in
`signoff/pending` with its figure and cause.

## Targets and measured results

Figures come from the commit and run named in each row. Runs are recorded in
`runs/README.rst`. Timing is at the SS corner with 5% OCV and the specification's
uncertainties, with ideal clocks and placement parasitics; figures that rest on the SRAMs'
typical-only views are estimates.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Slice cells | about 25,000 | 32,815 at synthesis, 34,587 placed | 37756fc, slice-place-3 |
| Unit top cells | 15,000 (30,000 in the limits) | 36,561 at synthesis | ffd577e, top-place-5 |
| SRAM macros | 112 | 112 (14 a slice) | 37756fc, slice-place-3 |
| `LANES` | 2 (1 to 3) | 2 | see runs/README.rst, sizing |
| Slice placed WNS / TNS | within about 47 ps of 938 ps | +7.5 ps / 0 ps (hold -6.7 ps before repair) | 37756fc, slice-place-3 |
| Unit placed WNS / TNS | within about 47 ps of 938 ps | +34.4 ps / 0 ps (hold +1.4 ps) | ffd577e, top-place-5 |
| Slice utilization | 52% at the floorplan | 56.6% after placement | 37756fc, slice-place-3 |
| Slice outline | from 52% | 144.288 x 127.980 um | 37756fc, slice-place-3 |
| Unit outline | about twice as wide as tall | 597.024 x 306.180 um | ffd577e, top-place-5 |
| Channels between slices | at most 12 um | 4.320, 11.232, 4.320 um | ffd577e, top-place-5 |
| SLVT share | at most 28% | slice 8.0% placed, top 0% at synthesis | 37756fc, slice-place-3 |
| `block_interval_cycles` | at most 32 | 32.40 (missed) | ffd577e, bench workload |
| `slice_block_cycles` | at most 256 | 259.20 (missed) | ffd577e, bench workload |
| Mesh port occupancy | reported | 100% of the workload window | ffd577e, bench workload |
| Mutants, slice | 26 of 30, and 14 of 20 in control logic | 22 of 30 (missed), control part passed | 604457d, sign-off mutants |
| Mutants, unit | 26 of 30, and 14 of 20 in control logic | both parts passed | 604457d, sign-off mutants |
| Bench runs | all pass | 8 of 8 (sign-off's bench check: 12 of 12 items) | ffd577e, sign-off bench |
| Slice scan chains | four core, one ring; top chains of about 1,600 | 2,202 to 2,203 flops a core chain (over) | 37756fc, slice-place-3 |
| Setup, hold at every corner, routing, DRC, LVS, IR drop, product rules | zero violations | not run yet | |

## Building and testing

You need the machine's installed tools: the `signoff` command (the project's sign-off),
OpenROAD, Verilator, ImageMagick, Python 3, and the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` names with their versions. The ASAP7 kit is read
from `$FLOW_HOME/platforms/asap7`. `build/` holds everything that is built; it may be a link
to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | The test command (33 minutes from a clean clone, 22 of them the unit's mutants). Lock, design, bench and mutants at both levels, synthesis, the slice through global placement, equivalence of that netlist with the RTL, the early sign-off checks, and the floorplan checks. `.ci/run` calls it. |
| `make model` | The reference model's report: case table, planes and spheres against 256 cycles, dense blocks for `LANES` 1 to 3 |
| `make sim` | Every bench run in the simulator |
| `make synth` | Synthesis of the slice and of the unit |
| `make place-slice views-slice place-top` | Floorplan to detailed placement of the slice, its abstract and timing views, then the unit |
| `make pictures doc-pictures` | Layout pictures under `build/`, and the small copies in `doc/images/` |

## Documents

- `doc/specification.rst`: the design, its floorplan, clocking and budgets
- `doc/interface.rst`: ports, records, registers, resets and their outcomes
- `doc/design_review.rst`: the plan's review findings and how each is covered
- `doc/integration.rst`: notes for chip integration
- `runs/README.rst`: the table of runs and the records of the runs that decided something
- `tools/README.rst`: which tool runs each step, with versions
