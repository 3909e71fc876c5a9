Hichiriki-SXU runs
==================

Placement runs time the design at SS with 5% OCV (10% on the SRAMs) and the specification's
uncertainties, with ideal clocks and placement parasitics, and give hold before hold repair.
Routed runs give the flow's own figures after extraction (setup at SS, hold at FF, with
propagated clocks) and, where a sign-off run followed, the command's figures. The SRAMs have
typical views only, so every slack here is an estimate. The DRC column is the router's count
of markers.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Inputs
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - slice-place-1
     - front end and an early back end
     - detailed placement
     - -87.7
     - -3,144
     - -7.2
     - not run
     - not run
     - 144.3 x 128.0 um, 32,433 cells at synthesis
   * - slice-place-2
     - ebc6b14 (full slice RTL)
     - detailed placement
     - -197.5
     - -7,381
     - -9.0
     - not run
     - not run
     - 32,863 cells at synthesis
   * - slice-place-3
     - 37756fc
     - detailed placement
     - +7.5
     - 0
     - -6.7
     - not run
     - not run
     - 144.288 x 127.980 um, 32,815 cells at synthesis, 34,587 placed, 56.6%
   * - slice-route-1
     - 09db0e7 without the macro gap
     - detailed route
     - not timed
     - not timed
     - not timed
     - none
     - 11 (spacing between macro obstructions)
     - 144.288 x 127.980 um
   * - slice-route-2
     - 09db0e7
     - GDS, sign-off
     - +28.5
     - 0
     - +6.9
     - none
     - 0
     - 38,113 placed cells, 60%
   * - slice-route-3
     - 38c44b2
     - GDS
     - +22.4
     - 0
     - +9.8
     - none
     - 0
     - clock arrival 223 to 322 ps
   * - slice-route-4
     - 69ab4ec
     - GDS, sign-off
     - +34.2
     - 0
     - +10.9
     - none
     - 0
     - clock arrival 207 to 241 ps
   * - slice-route-5
     - 0636474
     - GDS, sign-off
     - +30.3 (sign-off)
     - 0
     - +4.1 at FF (sign-off)
     - none
     - 0
     - 144.018 x 128.520 um, 41,493 placed cells, 60.0%
   * - top-place-1
     - early top RTL, stand-in slice views
     - detailed placement, trial global route
     - -31.4
     - -166.1
     - -1.0
     - none
     - 0 (placement check)
     - 597.024 x 306.180 um
   * - top-place-2
     - efeedc6, slice views from slice-place-3
     - detailed placement
     - -88.0
     - -280.8
     - +1.4
     - not run
     - not run
     - 597.024 x 306.180 um
   * - top-place-3
     - d24b499
     - detailed placement
     - -3.2
     - -3.2
     - +1.4
     - not run
     - not run
     - 36,561 cells at synthesis
   * - top-place-5
     - ffd577e
     - detailed placement
     - +34.4
     - 0
     - +1.4
     - not run
     - not run
     - 597.024 x 306.180 um, 36,561 cells at synthesis, spine 23.9%

   * - top-route-1
     - 65d1ff3, slice views of slice-route-5
     - GDS, sign-off (stopped in drc)
     - +64.2
     - 0
     - +8.8 at FF
     - none
     - 0
     - 596.754 x 317.250 um, 51,877 placed cells
   * - top-route-2
     - 7c4279e
     - GDS, sign-off (stopped in drc)
     - +33.9
     - 0
     - +5.7 at FF
     - none
     - 0
     - 51,423 placed cells
   * - top-route-3
     - 7c4279e with x12 leaves
     - GDS, sign-off (stopped in drc)
     - +66.1
     - 0
     - +3.0 at FF
     - none
     - 0
     - 52,504 placed cells
   * - top-route-4
     - 479da0b
     - GDS, sign-off
     - +61.2
     - 0
     - +5.8 at FF
     - none
     - 0
     - 596.754 x 317.250 um, 52,635 placed cells
   * - top-route-5
     - 981b10f (M8 and M9 straps 1.8 um every 5.6 um)
     - GDS, sign-off
     - +59.6
     - 0
     - +7.4 at FF
     - none
     - 0
     - 596.754 x 317.250 um, 52,635 placed cells
   * - slice-route-6
     - 5a42001 (10-entry cube queue), same layout at e803b22
     - GDS, sign-off
     - +50.2 (sign-off)
     - 0
     - +2.0 at FF (sign-off)
     - none
     - 0
     - 145.152 x 129.060 um, 33,611 cells at synthesis, 42,520 placed
   * - top-route-6
     - 5a42001 (record packer of two halves)
     - GDS, sign-off timing
     - +53.2 (sign-off)
     - 0
     - +10.9 at FF (sign-off)
     - none
     - 0
     - 597.888 x 318.330 um, 43,414 cells at synthesis, 58,879 placed
   * - top-route-7
     - adb0665 (M7 fill over the slices, spine VSS strap), same layout at e803b22
     - GDS
     - +35.7
     - 0
     - +10.4 at FF
     - none
     - 0 (126 M7 corner-spacing markers before the fill kept off neighbouring tracks)
     - 597.888 x 318.330 um, 58,881 placed cells
   * - release-1
     - e803b22, clean clone, ``make THREADS=8 SIGNOFF_FLAGS=--record signoff``
     - GDS, sign-off at both levels, own checks
     - slice +50.2, unit +21.5 (sign-off)
     - 0
     - slice +2.0, unit +15.7 at FF (sign-off)
     - none
     - 0
     - slice 18,733 um2, unit 190,326 um2, 399,041 cells in all

Slice input ports (slice-place-2 to slice-place-3)
--------------------------------------------------

The complete slice missed by 197.5 ps on 47 endpoints, every one in the chunk counters of
the back end, fed straight from the ``vtx_credit`` pin. The slice's ports have 60% of the
period outside, so nothing but a register may follow a pin.

::

    Startpoint: vtx_credit (input port clocked by core_clk)
    Endpoint: u_back.u_chunks.vertex_count[3][5]$_SDFF_PP0_
                                   -197.54   slack (VIOLATED)

``blk_hold``, ``vtx_credit`` and ``tri_credit`` are now registered at the slice pins
(commit 37756fc). The credit loop grows by one cycle, which the eight link credits cover.

======================  ==========  ==========
Slice, SS               Before      After
======================  ==========  ==========
WNS                     -197.5 ps   +7.5 ps
TNS                     -7,381 ps   0 ps
Failing endpoints       50          0
======================  ==========  ==========


Unit top timing (top-place-2 to top-place-5)
--------------------------------------------

Synthesis of the first top RTL showed ``mesh_tready`` loading about 600 register enables,
``fab_tvalid`` reaching the tag counter, and the chunk base search comparing all 64 table
entries and advancing the counter in one cycle. The output stage now loads its main register
whenever the skid is empty, so ``mesh_tready`` reaches 40 flops; the tag is updated from the
registered header; the base search checks the next candidate a cycle ahead; and each link
FIFO's head is a register of its own, which also removed about 3,600 cells (d24b499).

The remaining misses (-88.0 ps) ran from the top's ``scan_in`` ports to the slices'
``scan_in`` pins in the func mode. The slices' timing views time those pins against their
scan flops' scan inputs and cannot see ``scan_en`` held at 0, so the func constraints now
cut those paths, with the reason beside the exception (ffd577e).

======================  ==========  ==========  ==========
Unit, SS                efeedc6     d24b499     ffd577e
======================  ==========  ==========  ==========
WNS                     -88.0 ps    -3.2 ps     +34.4 ps
TNS                     -280.8 ps   -3.2 ps     0 ps
Cells at synthesis      40,199      36,561      36,561
======================  ==========  ==========  ==========


Sizing and LANES
----------------

The first complete synthesis gave 32,433 cells for the slice against the planned 25,000,
and 41,740 for the top against 15,000. A lane is about 1,840 cells, so ``LANES`` = 1 comes
nearest 25,000 (about 31,000). The reference model shows that one lane misses the
specification's throughput: a plane across the block takes 324 cycles and an off-centre
sphere 286, against 256. ``LANES`` stays at 2, the least that holds 256 cycles in the model.
The slice is still over its estimate because of the 8-entry cube queue of 147-bit records
(3,806 cells), the vertex job queue (3,010), triangle assembly (2,975), the 512 hash valid
flops and the inverting flops of the kit (an inverter beside each flop under same-polarity
synthesis). The top carries 16 link FIFOs of 8 records (6,144 bits), the output and skid
registers (1,184 bits), the bus registers (1,536) and the chunk tables (1,024). No function
was cut and nothing was added to reach a size.


Workload throughput (bench workload, ffd577e)
---------------------------------------------

::

    FIGURE block_interval_cycles 32.40
    FIGURE slice_block_cycles 259.20
    FIGURE mesh_occupancy_pct 100.0

At ffd577e the slices took 259.2 cycles a block against 256, and the unit's block interval
followed at 32.4 against 32. Commit 54445b9 brought them to 257.07 and 32.13 (see the
third review's TR1 in *Hichiriki-SXU design review*). The model, with one shared 16-entry vertex queue and an 8-entry cube queue,
holds 256 cycles on every plane and sphere. The RTL differs from the model in two ways that
each cost cycles: the back end splits its vertex queue into four 4-entry queues, one per
hash bank, and admits a cube only when its bank queues have room; and the scanner issues a
pair only when the cube queue could take two cubes and a marker for every pair still in
flight, which leaves about four entries for bursts. A trial with the per-bank depth at 6
tripped the vertex buffer's assertion (a vertex stored over one not yet sent), and a trial
with a 12-entry cube queue gave wrong triangles, so neither depth is a free parameter today.
Both goals stand in the pending list.


Mutants (604457d)
-----------------

The slice's draw caught 22 of 30 in the general part (the bar is 26) and passed the control
part; the unit's draw passed both parts in 1,292 s. The survivors are listed below, each
waiting for a better test; none was answered by changing the design. Changing the iso run's
level 210 to 249, so that bit 3 of the level is set, did not catch the first slice survivor,
because no sample of that block lies between 241 and 249.

======  ======================================================================
Level   Survivor
======  ======================================================================
slice   stamped iso level bit 3 stuck at 0 (scanner)
slice   vertex link event count bit 2 stuck at 0 (four events in one cycle)
slice   status counter bit 18 stuck at 0 (never reached in a short run)
slice   allocator room with one pointer bit stuck at 1
slice   blk_idle reset value
slice   a chunk's triangle-count address bit inverted
slice   vertex queue's oldest-first pick stuck (order of lane jobs only)
slice   counter copy capture enable stuck at 1
slice   ring read accept for a write (control part)
slice   triangle prefetch load inverted (control part)
unit    chunk-table valid set without a grant
unit    a slice's duplicate count pulse stuck at 0
unit    mesh output main valid without its port reset
unit    mesh beat counter's low-half carry flag stuck at 0
unit    hash bypass from the youngest write stuck off (control part)
unit    base probe bit 7 stuck at 1 (control part)
unit    hold synchronizer's reset value (control part)
unit    dispatcher cancel on a cleared mask bit stuck (control part)
unit    a slice counter's reset stuck off (control part)
unit    vertex link data loaded without a send (control part)
======  ======================================================================


Hash sets on planes (reference model, 604457d)
----------------------------------------------

The model, with the specification's set function, finds that even an axis-aligned plane
fills some two-way sets with a third key: a plane across x at 0.5 has 81 crossed edges and
gives 83 vertex records, and the bench entries show 3 or 4 duplicates a block. The
specification allows duplicates, and the bench accepts them within its bound, but the set
function spreads plane edges worse than it should. A better fold of the edge key into the
set index is open work for the next RTL change.


Slice routing and sign-off (slice-route-1 to slice-route-5)
-----------------------------------------------------------

The first detailed route left 11 spacing markers, every one between the obstructions of two
macros standing back to back: the site grid left the store pairs and the stacked hash banks
10 to 32 nm apart. The floorplan now keeps their backs 0.4 um apart (09db0e7), and every
route since has ended with no marker. Hold repair after the tree took 7,006 plain buffers,
mostly on the scan chains' scan inputs; with the kit's hold buffers freed it took 3,149.

The first sign-off run on the routed slice (slice-route-2) failed five checks. Each cause and
fix is below, and slice-route-5 passes all of them.

======================================  ==============================================  ===========
Sign-off item                           Cause                                           Fix
======================================  ==============================================  ===========
electrical port_buffers, 11 ports       ports met logic with no buffer                  38c44b2
clocks slew, 134.87 ps at TT            SRAM clock pins hung on register leaf nets      69ab4ec
clocks port_skew, 61 ps against 46.9    the same leaves, slowed by the SRAM pins        69ab4ec
slack setup/shift, -3.65 ns             slice_id in shift mode held to the 938 ps
                                        crossing bound with a 4 ns input delay          5288ccf
gatesim, 16 of 16 runs                  assertions judged before the first reset,
                                        from random registers                           5288ccf
ir, 1.47% against 1.0%                  macro M4 pins crossed by one or two M5 straps   0636474
slack hold/func/FF, -0.5 ps             ``bcast_data[56]`` to its input register        0636474
======================================  ==============================================  ===========

The tree first hung each SRAM clock pin on the nearest net that drove a register or a clock
gate. Nets that drive only clock gates lie high in the tree, so some SRAMs were clocked
147 ps while the flops behind the gates came at up to 321 ps, and the SRAM pins slowed the
register leaves they joined. Each macro now has its own x12 leaf buffer, fed from the net that
feeds the nearest register leaf, and the tree is built from x8 and x12 buffers only, because
x4 leaves slowed to 98 ps where repairs had moved their flops.

=======================================  =============  =============  =============
core_clk arrival at SS (ps)              slice-route-2  slice-route-3  slice-route-4
=======================================  =============  =============  =============
flops, earliest to latest                214 to 321     223 to 305     207 to 241
SRAM clock pins                          147 to 301     266 to 322     215 to 233
=======================================  =============  =============  =============

Sign-off of slice-route-5 (cf902d5 records its figures in ``runs/signoff.csv``):

::

    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      16 of 16 items passed
    PASS  ir           2 of 2 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 73.333 % (at least 85), 22 of 30 caught
    OPEN  goals        0 of 1 items passed
            fail bench_slice_block_cycles: 257.07 (at most 256)

Its slack item failed only because the pending list still named it, and the row is gone.
The slice's GDS has since drawn its pin shapes in metal as well (the unit's clock vias land
on them), and the command's drc, lvs and routing checks pass on that GDS (479da0b).
Setup slack is +30.3 ps at SS and hold +4.1 ps at FF. The static drop is 0.79% (5.5 mV)
against the slice's 1.0%, the clock skew 30 ps, the port skew 12 ps and the worst clock slew
33 ps. Power on the workload is 96.8 mW, 86.0 mW of it in the macros. Lines and branches are 99.5% and 99.1% covered.


Unit routing and sign-off (top-route-1, top-route-2)
----------------------------------------------------

The unit's first route (65d1ff3) ended with no router marker and with setup and hold met at
SS and FF in both modes. The product-rule report found no shape on a reserved M7 track, no
clock net off its layers and no padding fault at either level, and the scan shift check
passed all 66 chains (1,268 to 1,458 flops). Its sign-off run passed slack, clocks, sdc,
constrained, exceptions, lvs, routing, placement, grid, macros, rtl, equiv, coverage and
mutants, and failed these:

==========================================  ============================================  ========
Sign-off item                               Cause                                         Fix
==========================================  ============================================  ========
structure, ``fab_tlast`` unread             the slices count the 30 beats themselves       listed
crossings, 66 scan inputs unlisted          func constraints cut ``scan_in`` at the        listed
                                            slices, so they count as asynchronous
crossings, ``blk_hold`` entry               the crossing now lies inside the slice         removed
electrical slew, 46 pins, 1.6 ns            scan_en's upper nets spanned the spine, and    7c4279e
                                            no repair times a constant net
gatesim, final netlist, 8 of 8 runs         not found (below)                              open
power, ir                                   need the workload on the final netlist         open
==========================================  ============================================  ========

The run was stopped in drc, at 238 of 384 windows, when the scan_en tree changed.

Gate simulation of the unit's netlist
-------------------------------------

The command's gate simulation of the unit failed every run from the scan flop swap on, at
the first ring read (``ring packet came back as 0001 for header 80 address 00``), and with
the bench of 3416ff4 also on the synthesized netlist (82 or 83 vertex records for 81 edges),
while the simulator passed the same netlists. The cause was in the bench. Its ring task
drove ``ring_in_valid`` and ``ring_in_data`` with nonblocking assignments right after the
rising edge, and the command's simulator runs a nonblocking assignment in a task as a
blocking one (its build log warns of this on each line). The drive then raced the unit's
input registers at that edge, and which side won depended on how the netlist's flops were
ordered. The bench now changes every task-driven input on the falling edge (5f0a708):

===================================  ==================  ==================
Run                                  Before              After (5f0a708)
===================================  ==================  ==================
gatesim, unit, both netlists         9 of 18 items       18 of 18
gatesim, slice                       18 of 18            18 of 18
bench (RTL), ``make sim``            13 of 13, 9 of 9    13 of 13, 9 of 9
unit power (func, TT)                no activity         797.4 mW, slices 8 x 96.59 mW
===================================  ==================  ==================

The throughput figures did not move (257.07 and 32.13 cycles).

Power and IR drop of the unit (top-route-4 to top-route-5)
-----------------------------------------------------------

With the gate simulation passing, the command measured the unit's power on the workload at
TT: 797.4 mW, of which each slice counts with its own run's 96.59 mW. Its first IR analysis
fed each rail over all 55 M9 straps and left the slices' current out (0.66% and 1.15%).
The plan feeds the grid at the bump pitch instead, so ``flow/top/bump_sources.py`` now writes
feed points under each rail's bumps, 50 um apart with the VSS array offset by half a pitch,
on the M9 straps under a 16 um pad (``signoff/sxu_top.bumps.toml``). With the slices' current
that gave 38.1 mV (5.45%) on VDD and 52.9 mV (7.56%) on VSS.

The M8 and M9 straps were 1.6 um every 10.8 um a rail. They now fill the pitch that wide
metal allows, 1.8 um every 5.6 um (981b10f), which roughly halved the drop:

=====================================  ==============  ==============
Run                                    VDD             VSS
=====================================  ==============  ==============
top-route-4, straps 1.6 um / 10.8 um   38.1 mV, 5.45%  52.9 mV, 7.56%
top-route-4, every M9 strap ideal      29.1 mV, 4.16%  28.6 mV, 4.09%
top-route-5, straps 1.8 um / 5.6 um    18.0 mV, 2.57%  25.0 mV, 3.58%
=====================================  ==============  ==============

The worst node of every run is a slice, and the run with ideal M9 straps shows why. The
command puts each slice's current on one node in the middle of each of its 23 M6 pin
shapes a rail, so each slice strap carries about 3 mA each way out of the slice's centre
(``ir/VDD.current.csv``), while the slice's cells draw that current all along the straps.
The item stands open as a tool limitation, and the project's ``ir-top`` check, which spreads
each slice's current along its pins, stands in: 

=====================================  ==============  ==============
ir-top on top-route-5                  VDD             VSS
=====================================  ==============  ==============
current at one point a pin (lumped)    18.0 mV, 2.57%  24.2 mV, 3.46%
current spread in 2 um pieces          5.98 mV, 0.85%  12.05 mV, 1.72%
=====================================  ==============  ==============

The lumped figures agree with the command's within 0.8 mV. With the current spread, VDD
meets its share and VSS misses it by 0.22 points, at the unit's south-west corner
(2.1, 5.9 um) and along its west and south edges, which lie 50 um from the nearest VSS
bump while the VDD array starts 25 um in. The slices' means are 2.2 to 4.8 mV. Summed with
the slice's 0.66% and 0.79%, VDD gives 1.52% and VSS 2.51% of the 2.5% budget. The next
step is the chip's bump map: a VSS bump within about 25 um of the unit's west and south
edges, as the VDD array has, or the grid's edge straps widened.

The DRC deck, LVS and the router's checks pass on the wider straps, and placement and
timing did not change (52,635 cells).

Sign-off of the slice and of top-route-5 (981b10f, figures in ``runs/signoff.csv``):

::

    sxu_slice
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      18 of 18 items passed
    OPEN  mutants      1 of 2 items passed     (26 of 30 with the bench of 84f418b)
    OPEN  goals        0 of 1 items passed
    SIGNOFF OPEN sxu_slice (not signed off): 26 passed; open: mutants, goals

    sxu_top
    PASS  gatesim      18 of 18 items passed
    PASS  power        4 of 4 items passed
    PASS  slack        42 of 42 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 2.5677 % (at most 1.5), 18 mV at u_slice6 (376.137, 64.956)
            fail drop/VSS: 3.5754 % (at most 1.5), 25 mV at u_slice3 (524.745, 251.91)
    PASS  mutants      2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    OPEN  levels       0 of 1 items passed
    OPEN  goals        0 of 1 items passed
    SIGNOFF OPEN sxu_top (not signed off): 26 passed; open: ir, levels, goals

Unit grid against the bump alignment (top-grid-1, on the routed unit of 981b10f)
---------------------------------------------------------------------------------

The chip places its bumps without regard to the unit's outline, so ``ir-top`` was run with
each rail's array moved. The grid was taken off the routed 981b10f unit and laid again by the
power stage, with the taps and signal routing left as they were, and ``ir-top`` read that DEF.
With 50 um pitch and a pad counted only when it lies wholly on the unit, the worst alignment
puts the first pad 57.9 um from a corner, 81.9 um from the corner itself.

The drop map shows two causes. The bands along the edges that have no bump row carry their
current to the row on M9 and M8 alone, and those straps already fill the pitch that wide metal
allows, so the corner slices drop most. Separately, the spine's north rows were up to 15 um from
a VSS M6 strap, and the clock buffers for the north slices there read 8.8 to 9.8 mV on VSS at
every alignment (VDD about 3.9 mV). The west input stage is not a hot spot (5 to 7 mV).

The grid now fills every free M7 track over the slices, except those over their clock pins,
and adds one VSS M6 strap 2 um under the spine's north edge. The spine's worst top cell on VSS
fell from 9.25 mV to 6.22 mV at the worst alignment.

=========================================  ===============  ===============
ir-top, spread current                     VDD              VSS
=========================================  ===============  ===============
981b10f grid, nominal (25 / 50 um in)      5.98 mV, 0.85%   12.05 mV, 1.72%
981b10f grid, VDD 50 and VSS 25 um in      10.70 mV, 1.53%  8.84 mV, 1.26%
981b10f grid, worst (57.9 um in)           13.10 mV, 1.87%  18.60 mV, 2.66%
M7 filled, nominal                         4.84 mV, 0.69%   10.40 mV, 1.49%
M7 filled, worst                           12.10 mV, 1.73%  16.05 mV, 2.29%
M7 filled, 40 um pitch, worst (47.9 um)    8.59 mV, 1.23%   not measured
top-grid-1 (M7 and spine strap), nominal   4.84 mV, 0.69%   10.40 mV, 1.49%
top-grid-1 (M7 and spine strap), worst     12.10 mV, 1.73%  16.04 mV, 2.29%
top-grid-1, 40 um pitch, worst (47.9 um)   8.59 mV, 1.23%   10.30 mV, 1.47%
=========================================  ===============  ===============

The grid alone cannot meet 1.5% at the worst alignment of a 50 um array. At 40 um both rails
pass at the worst alignment, so the unit assumes bumps 40 um apart a rail (the first 40 um run
lost its VSS analysis to the machine's memory limit, and a second run gave the figure above). VSS drops more than VDD along the south
edge at the same alignment (12.6 mV against 7.4 mV at its middle) although both rails have the
same straps and via counts there, and the cause is not yet found. The command's own ir check
with a slice abstract whose supply pins are the strap landings was not run, because the
981b10f netlist and parasitics of the unit had been replaced by the next build.

Mutant survivors and the bench (84f418b)
----------------------------------------

Two checks were added to the bench for the slice's survivors. The workload run now fails
when the busiest slice takes more than 258 cycles a block or the unit more than 32.25 cycles
between blocks. That bound is a regression guard above today's 257.07 and 32.13, not the
specification's 256 and 32, which stay open as goals. It catches the vertex queue that loses
its oldest-first pick (260.00 cycles). The ring run's phase with case 1 cleared now sends 24
blocks under random mesh back-pressure, which catches the inverted triangle prefetch load.

=====================  ==============  ==============
Draw                   3416ff4         84f418b
=====================  ==============  ==============
Slice, general         25 of 30        26 of 30
Slice, control         19 of 20        20 of 20
Unit, general          27 of 30        26 of 30
Unit, control          14 of 20        14 of 20
=====================  ==============  ==============

The unit's general draw lost one catch with the falling-edge ring drive of 5f0a708, and
still meets its bar. These slice survivors remain:

- a ring status counter's bit 18, which needs 2^18 events of one slice (about 480,000
  cycles, 24 s in the command's simulator, past its time limit for a run),
- ``blk_idle``'s reset value, which differs only in the slice's first reset cycle, while the
  dispatcher is itself in reset and clears its copy,
- chunk 6's triangle count read from chunk 4, observable only when chunk 6 reopens while
  its epoch's tail is in chunk 4 alone, which no block of the bench reaches (a new
  model-generated block is needed),
- the counter copy's capture held on, which only gives a fresher copy; the specification
  bounds the copy's age, not its freshness.

Flat timing (flat-timing, 65d1ff3)
----------------------------------

Flat timing reads the unit's and the slice's netlists as one hierarchy, with each level's
parasitics. With the project's own extraction of the slice, a path inside the slices missed
by 19.4 ps while the slice alone met it by 30 ps: that extraction gave about 15% more
capacitance on the same nets. The check now reads each level's sign-off parasitics, as the
command's documentation advises, and passes:

=========  ==============  ============  ================
Run        Setup WNS       Hold WNS      core_clk skew
=========  ==============  ============  ================
func SS    +28.7 ps        +21.4 ps      62.3 ps
=========  ==============  ============  ================

The func FF, shift SS and shift FF runs pass as well. The func constraints also cut the
scan inputs through the slices' hierarchical pins, since a flat run cannot end a path on
them.


scan_en tree at the unit (top-route-2 to top-route-4)
-----------------------------------------------------

``scan_en`` is held constant in both modes, so no repair sees the slew of its nets, and the
tree is built by hand after global placement. Sign-off's slew check found each version's
weakest level:

=============  ================================================  =================================
Run            Tree                                              Worst slew (limit)
=============  ================================================  =================================
top-route-1    x4 leaves of 24, one level of 20 x4 at the port   1.616 ns at a level-1 input (0.32)
top-route-2    x4 leaves, x12 in fours up to one root            0.473 ns at ``u_slice5/scan_en`` (0.247)
top-route-3    x12 at every level, root at the loads' centre     0.324 ns at the root's input (0.32)
top-route-4    root on the spine's top row under the pin         electrical passes, 13 of 13
=============  ================================================  =================================

Flat timing of top-route-4, with each level's sign-off parasitics:

=========  ==============  ============  ================
Run        Setup WNS       Hold WNS      core_clk skew
=========  ==============  ============  ================
func SS    +30.1 ps        +22.1 ps      46.5 ps
func FF    +238.0 ps       +11.9 ps      32.0 ps
shift SS   +638.7 ps       +22.1 ps      46.5 ps
shift FF   +798.7 ps       +11.9 ps      32.0 ps
=========  ==============  ============  ================

Sign-off of top-route-4 (479da0b, figures in ``runs/signoff.csv``):

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  routing      6 of 6 items passed
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row sxu_top:drc: remove the row
    OPEN  gatesim      9 of 18 items passed
    OPEN  power        0 of 1 items passed
    OPEN  ir           0 of 1 items passed
    OPEN  levels       0 of 1 items passed
    OPEN  goals        0 of 1 items passed

DRC found no violation on the merged unit, and its row is gone. Setup slack is +66.1 ps at
SS and hold +10.4 ps at FF, clock skew 21 ps and port skew 11 ps at the top's registers.

Hand-off and the product rules (handoff-1, 5a42001)
---------------------------------------------------

The hand-off was built with ``make handoff HANDOFF_SOURCE=...`` from the routed slice and
unit of 5a42001 (slice 145.152 x 129.060 um, unit 597.888 x 318.330 um). The unit's abstract
of the earlier hand-off (981b10f) had replaced the shape of every M7 pin with the whole set
of M7 obstruction strips, because the script cut the first M7 layer that it met in each
section. It also gave the supplies no M8 pins. The script now cuts only the obstruction, and
the rule report holds the abstract to the reserved tracks and to the routed unit's pins:

=======================================  ==================  ==================
Unit abstract                            981b10f             5a42001
=======================================  ==================  ==================
M7 pins with the layout's shape          0 of 71             73 of 73
Supply pin shapes (M8, M9)               0, 212              113, 213
Shapes on a reserved track               0                   0
Rule report on the abstract              FAIL, 73 pins       PASS
=======================================  ==================  ==================

The report's counts by rule, from the routed layouts of both levels and the new abstract:

::

    reserved M7 tracks: 3114 tracks of 0.032 um every 0.192 um from x = 0.016 um
      examined 90244 shapes with an M7 or V7 piece: 67 patch, 73 pin, 55231 special via, 519 special wire, 22168 via, 12186 wire
      0 shapes on a reserved track
    reserved M7 tracks in the abstract: 3114 tracks of 0.032 um every 0.192 um from x = 0.016 um
      examined 3187 obstruction, pin and via shapes with an M7/V7 piece
      0 abstract shapes on a reserved track
      1264 signal pin shapes on the outline: east M4 364, east M6 230, north M5 82, north M7 73, west M4 317, west M6 198

    rule                   slice      unit
    reserved tracks            0         0
    abstract tracks            -         0
    clock layers               0         0
    padding                    0         0
    PASS rule_report

The earlier run on 981b10f gave zero in every rule at both levels as well. The three SPEF
files of a level are the same, since the kit's extraction rules hold one process corner.
The sign-off command was not run on the 5a42001 layouts for this record.


Workload rate and the record packer (a745755 to 49e697e)
--------------------------------------------------------

The workload at a745755 read 32.13 cycles between blocks and 257.07 for the busiest slice,
with the mesh port busy in every cycle at 6.11 records a beat. A cycle trace of the merger
(simulator, workload seed 1) showed lanes left empty while records waited, because each pair
of lanes served only the four link heads of two slices. Lines of the trace, with one bit a
slice (slice 0 on the right) for the eligible and taken vertex and triangle heads and one bit
a lane:

::

    cycle 108  eligible vtx 01001101 tri 11001011  taken vtx 01001001 tri 10001010  lanes 11001111
    cycle 166  eligible vtx 11000110 tri 11001011  taken vtx 10000110 tri 10001010  lanes 11001111
    cycle 176  eligible vtx 11001101 tri 11000111  taken vtx 10001101 tri 10000010  lanes 11001111

In cycle 108 slices 2 and 3 offer three records to their two lanes, and lanes 4 and 5 are
empty because slices 4 and 5 offer none. Eight or more heads were eligible in 41% of the
cycles while the beat left short. The same trace showed every scanner busy in every cycle of
the window and a replay in about fourteen blocks a slice, so the slices, not the port, set
the rate. A packer that takes from all 16 heads moved the figures by 0.01 cycles.

Two causes remained. A replay costs six cycles, and the 8-entry cube queue replayed on the
workload's surfaces, so a slice scanned a block in up to 256.43 cycles (probe of the
scanners' first-pair issues). And the bench measured from the end record of block 23 to that
of block 143, two different blocks whose drain latencies differ by up to 12 cycles. With ten
queue entries no pair replays (nine still replayed once in fourteen blocks), and the bench
now measures over a whole 152-block period of its sequence, from one block to the same
entry on the same slice.

=====================================  ==============  ==============  ==============
Workload, seed 1                       a745755         5a42001, old    49e697e
                                                       bench window
=====================================  ==============  ==============  ==============
block_interval_cycles                  32.13           32.11           32.00
slice_block_cycles                     257.07          256.87          256.00
slice_scan_cycles (probe)              256.43          256.00          256.00
mesh_records_per_beat                  6.11 (run)      6.12 (run)      6.33 (window)
=====================================  ==============  ==============  ==============

With the whole-period window, the old packer with the 10-entry queue reads 32.00 and 256.00
as well, and the new packer with the 8-entry queue fails at 256.32 and 32.04. The packer's
gain shows where records wait: the ``mesh_slow`` run, with ``mesh_tready`` in seed-chosen
patterns, reads 7.91 records a beat and 4,793 full beats of 4,917. The RTL asserts that a beat
is full whenever eight records are eligible and that a head passed over is taken in the next
cycle that takes a beat. A packer whose priority never swaps fails the second assertion in
the workload and in ``mesh_slow``, and one whose other half fills only four lanes fails the
first. The bench's own scoreboard does not see either, so on a netlist, where the assertions
are absent, that fault would go unseen.

The first full packer, with a rotating priority over 16 candidates and every record packed
from lane 0, synthesized 687 ps over the period on its path from the priority register
through two prefix counts to the output stage. Filling lanes from both ends by half removed
the sum of the two halves' counts from every lane's select, and the link FIFO now prepares
both outcomes of the pop: 45 ps over at synthesis, met after routing (top-route-6, +53.2 ps
at sign-off).


Unit top at 5a42001 (top-route-6, top-route-7)
----------------------------------------------

The top grows from synthesis to placement by the kinds below, counted by instance name in
the routed DEFs:

=============================  ====================  ====================
Cells                          981b10f, top-route-5  5a42001, top-route-6
=============================  ====================  ====================
Synthesized netlist            36,614                43,414
Netlist after the scan swap    37,016                43,517
Setup and slew repair          9,351                 9,895
Hold buffers                   4,419                 3,718
Port buffers                   1,258                 1,257
Clock tree                     591                   492
Placed, taps and fill aside    52,635                58,879
=============================  ====================  ====================

Most of the repair buffers drive the link FIFOs' pops and the lane selects along the spine,
and the port buffers sit at the 1,100 fabric and mesh pins. The slice grows from 33,611 to
42,520 cells: 1,643 from the scan swap, 4,541 hold buffers (mostly at the SRAM pins, all on
one edge of each macro), 1,495 repair, 653 port buffers and 577 clock buffers.

top-route-7 adds the grid of top-grid-1. Its first route left 126 M7 corner-spacing markers
on VDD, every one at the north edge of the south slices, where a fill strap that ends at the
slice edge stood on the track next to one that runs on to an M8 via. Fill straps now take
only tracks that have no strap beside them (3 of every 18 tracks), and the route ends with no
marker. The unit's bumps are now assumed 40 um apart a rail, and ``ir-top`` judges both the
nominal array and the alignment whose first pads lie farthest from the south-west corner
(47.9 um). On the grid of top-grid-1, at 40 um and that alignment, it read VDD 8.59 mV (1.23%)
and VSS 10.30 mV (1.47%). The figures of top-route-7 come from the release run below.


IR drop of the unit as the command measures it (release-1, top-signoff-3)
--------------------------------------------------------------------------

The command's ir check reads the slice's abstract and feeds each supply pin shape at one
node in its middle. With the slice's 23 M6 straps a rail as single shapes, its
``ir/VDD.current.csv`` (release-1) shows each strap fed from the middle of the slice
(x = 72.009 um for slice 0 and 376.137 um for slice 6) with about 5 mA flowing out each way:

::

    M6,70.5440,16.3560,M6,72.0090,16.3560,4.192e-03
    M6,72.0090,16.3560,M6,72.8480,16.3560,5.321e-03
    M6,72.8480,16.3560,M6,75.1520,16.3560,2.219e-03
    M6,374.6720,16.3560,M6,376.1370,16.3560,4.274e-03
    M6,376.1370,16.3560,M6,376.9760,16.3560,5.233e-03

The slice's cells draw that current all along the straps, so the command read VDD 1.88%
(13.2 mV) and VSS 2.09% (14.6 mV) against the top's 1.5%, at the slices (release-1). The views
stage now also writes an abstract whose M6 supply straps are abutting pieces of about 2 um,
the same metal, and the unit's sign-off reads it (103cbe0). The currents then enter along the
strap, a fraction of a milliampere at each piece:

::

    M6,60.4920,16.8960,M6,61.3280,16.8960,1.545e-04
    M6,61.3280,16.8960,M7,61.3280,16.7220,1.336e-04
    M6,61.9040,16.8960,M6,62.5060,16.8960,2.346e-04
    M6,61.9040,16.8960,M7,61.9040,16.7220,1.279e-04

and the check reads VDD 0.71% (5.0 mV) and VSS 0.56% (3.9 mV), with the worst nodes at the
clock buffers of the spine, close to the project's ``ir-top`` (0.73% and 1.19%, which adds the
slices' own spread). The unit's layout keeps the plain abstract: with the pieces, the power
grid put no M6 to M7 via across a boundary of two pieces, and 568 vias were missing from the
routed unit. With the plain abstract the unit's DEF is the same line for line as release-1's.

``ir-top`` judges the grid at two alignments of a 40 um bump array. From the nominal array
both rails pass. With the first pads 47.9 um from the south-west corner, VSS reads 11.60 mV
(1.66%) at that corner and misses. The same alignment gave 10.30 mV on the grid of
top-grid-1, which filled every free M7 track over the slices; the fill was cut to 3 tracks of
every 18 to clear M7 corner spacing (top-route-7). Both items stay in the pending list.

==================================  ==============  ===============
ir-top (release-1, 40 um bumps)     VDD             VSS
==================================  ==============  ===============
nominal, spread current             5.10 mV, 0.73%  8.36 mV, 1.19%
nominal, lumped as the command      13.00 mV, 1.86%  14.00 mV, 2.00%
worst alignment, spread             8.58 mV, 1.23%  11.60 mV, 1.66%
worst alignment, lumped             16.11 mV, 2.30%  13.90 mV, 1.99%
==================================  ==============  ===============


Release 1.0 (release-1, top-signoff-3)
--------------------------------------

``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` ran from a clean clone of e803b22 with an
empty ``build/`` in 6,747 s (112 minutes): both layouts, GDS, views and the hand-off, the
sign-off command at each level, and the project's checks. Its layouts equal those of the
working build line for line, so the flow repeats at eight threads. Excerpts:

::

    SIGNOFF PASS sxu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 1.8837 % (at most 1.5), 13.2 mV at u_slice7 (525.312, 65.496) [open: tool: ...]
            fail drop/VSS: 2.0923 % (at most 1.5), 14.6 mV at u_slice1 (221.184, 255.15) [open: tool: ...]
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF OPEN sxu_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    PASS rule_report
    PASS slvt_share
    PASS ir_top: VDD 0.729%, VSS 1.194% within 1.5%
    FAIL ir_top: VSS 11.60 mV (1.657%) over the share of 1.5%
    PASS ir_sum
    FAIL ir_sum: top VSS 1.657% over its share of 1.5%
    PASS xcheck
    PASS scan_shift: 66 chains, 1305 to 1458 flops
    PASS flat_timing func ss
    PASS flat_timing func ff
    PASS flat_timing shift ss
    PASS flat_timing shift ff

The run ended with status 2, from ``ir-top`` and ``ir-sum`` at the worst bump alignment. Commit
103cbe0 then gave the unit's sign-off the slice abstract with its supply straps in pieces
(section IR drop of the unit as the command measures it). A first whole run of the unit on it,
top-signoff-2 in the working build, passed 28 checks, ir among them (VDD 0.70%, VSS 0.55%), and
failed ``levels``: the slice report that it found had been copied from the release build and
judged that build's slice GDS, which differs from the working build's in its time stamp. The
unit's whole run was therefore repeated in the release build itself, with the configuration
of 103cbe0 and the layouts, GDS and slice run of release-1 (top-signoff-3):

::

    PASS  slack  42 of 42 items passed
    PASS  mutants  2 of 2 items passed
    PASS  lvs  7 of 7 items passed
    PASS  power  4 of 4 items passed
    PASS  ir  2 of 2 items passed
    PASS  routing  6 of 6 items passed
    PASS  drc  3 of 3 items passed
    PASS  levels  1 of 1 items passed
    PASS  goals  2 of 2 items passed
    SIGNOFF PASS sxu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The README's figures are those of release-1, with the unit's verdict and its ir figures from
top-signoff-3. No other figure differs. ``signoff run --release`` on the slice, in the working build of
103cbe0, gave SIGNOFF PASS with 29 checks passed, its record among them. The unit's release run
was not made, because a whole unit run takes about 50 minutes and the session's time was spent;
with ``ir_top`` and ``ir_sum`` open the release bars would not be met by the project anyway.

