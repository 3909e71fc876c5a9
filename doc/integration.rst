Hichiriki-SXU integration notes
===============================

You place Hichiriki-SXU on the chip as one hard block, ``sxu_top``, with its eight slices
inside. The block is 600.048 um wide and 323.190 um tall (193,930 um2) in the routed unit of
run release-10, uses M1 to M7 for signals and M8 and M9 for power, and leaves every third M7
track free for the chip's buses. The fabric port is on the west edge, the mesh port on the east
edge, and the ring, clock, reset and scan pins on the north edge over the centre channel. The
outline follows from the slice outline in *Hichiriki-SXU specification*, section Floorplan, and
stays within the specification's die-area limit of 195,000 um2. The behaviour at each port is
given in *Hichiriki-SXU interface*.

Each figure below names the run that made it.


Pins
----

Every signal pin lies on the outline, the fabric and mesh pins along the spine and the north
pins over the centre channel, which runs from x = 294.192 um to x = 305.856 um. The table
counts the pins of the routed unit (release-10) by side and layer. A span gives the range of
pin centres along the edge, measured from the block's origin.

.. list-table:: Signal pins by side and layer (release-10)
   :header-rows: 1
   :widths: 30 22 8 8 8 8 8

   * - Ports
     - Side and span
     - M4
     - M5
     - M6
     - M7
     - Pins
   * - ``fab_tdata``
     - west
     - 316
     -
     - 196
     -
     - 512
   * - ``fab_tvalid``, ``fab_tlast``
     - west
     - 2
     -
     -
     -
     - 2
   * - ``fab_tready``
     - west
     -
     -
     - 1
     -
     - 1
   * - West edge
     - y 130.668 to 185.964 um
     - 318
     -
     - 197
     -
     - 515
   * - ``mesh_tdata``
     - east
     - 276
     -
     - 236
     -
     - 512
   * - ``mesh_tkeep``
     - east
     - 33
     -
     - 31
     -
     - 64
   * - ``mesh_tuser``
     - east
     - 8
     -
     - 8
     -
     - 16
   * - ``mesh_tvalid``, ``mesh_tready``
     - east
     - 1
     -
     - 1
     -
     - 2
   * - East edge
     - y 140.176 to 190.352 um
     - 318
     -
     - 276
     -
     - 594
   * - ``core_clk``, ``ring_clk``
     - north
     -
     -
     -
     - 2
     - 2
   * - ``core_rst_n``, ``ring_rst_n``
     - north
     -
     -
     -
     - 2
     - 2
   * - ``ring_in_valid``, ``ring_in_data``
     - north
     -
     - 6
     -
     - 3
     - 9
   * - ``ring_out_valid``, ``ring_out_data``
     - north
     -
     - 5
     -
     - 4
     - 9
   * - ``scan_en``
     - north
     -
     - 1
     -
     -
     - 1
   * - ``scan_in``, ``scan_out``
     - north
     -
     - 70
     -
     - 62
     - 132
   * - North edge
     - x 295.500 to 304.620 um
     -
     - 82
     -
     - 73
     - 155
   * - All sides
     -
     - 636
     - 82
     - 473
     - 73
     - 1,264

The west and east pins are on M4 and M6, and the north pins take every other M5 track and the
M7 tracks of the centre channel that are neither reserved nor at or beside a power strap. The
two clock pins are on M7 at x = 300.048 um (``core_clk``) and x = 300.368 um (``ring_clk``).
The supply pins are given in Power below.


Ports and timing budgets
------------------------

Every budget is the specification's and is given at SS, 0.63 V and 100 C. Each input is
driven by a ``BUFx4_ASAP7_75t_R`` and each output drives 10 fF.

.. list-table:: Port groups
   :header-rows: 1
   :widths: 24 10 10 12 44

   * - Ports
     - Edge
     - Layers
     - Clock
     - Budget outside the block, ``func`` mode
   * - ``fab_tvalid``, ``fab_tdata``, ``fab_tlast``, ``fab_tready``
     - west
     - M4, M6
     - ``core_clk``
     - 420 ps input delay, 420 ps output delay
   * - ``mesh_tvalid``, ``mesh_tdata``, ``mesh_tkeep``, ``mesh_tuser``, ``mesh_tready``
     - east
     - M4, M6
     - ``core_clk``
     - 470 ps input delay, 470 ps output delay
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - north
     - M5, M7
     - ``ring_clk``
     - 2.0 ns input delay, 2.0 ns output delay
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - M5, M7
     - both
     - 40% of the period
   * - ``core_clk``, ``ring_clk``
     - north
     - M7
     -
     - see Clocks
   * - ``core_rst_n``, ``ring_rst_n``
     - north
     - M7
     -
     - asynchronous, see Resets

In ``shift`` mode every port has 40% of the 10 ns period outside the block. ``fab_tready``
leaves a register, each mesh output leaves a registered select between two registers, and
``mesh_tready`` only enables registers, so the chip's fabric and mesh logic can be timed
against the budgets alone. In the flow's own timing of the routed unit (release-10) the block's
worst setup path, +29.8 ps at SS, starts at ``mesh_tready``, and its worst hold slack is
+9.8 ps at FF. In the unit's sign-off of release-10 the path from ``mesh_tready`` into the
output stage is also the worst, with +38.6 ps at SS. The path from ``fab_tvalid`` into the
dispatcher has +66.8 ps, the fabric data inputs meet setup by at least +104.0 ps, the worst
hold slack is +11.2 ps at FF, and the clock skew across the port registers is 14.9 ps.


Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 938 ps
     - 10 ns
     - 28 ps
     - 8 ps
   * - ``ring_clk``
     - 4.0 ns
     - 10 ns
     - 120 ps
     - 8 ps

The block has two modes. In ``func`` you hold ``scan_en`` at 0 and run both clocks at their
functional periods. In ``shift`` you hold ``scan_en`` at 1 and run both clocks at 10 ns. The
two clocks are asynchronous and need no phase relation. A change between ``func`` and
``shift`` loses the state of both clock domains, so assert both resets for their minimum
lengths before you use ``func`` again.

Route ``core_clk`` and ``ring_clk`` from the chip's clock root to the block's pins on M6 and M7
only. The product rule covers the whole path from the root to the slice clock pins, and inside
the block both clocks run down the centre channel on M7 and branch along the spine on M6 to the
eight slices and the top's registers. The rule report counts no clock net of the block off
these layers (hand-off of release 1.4, run release-10). Inside each slice the clock above the
final buffer level stays on M5 and M6. The specification holds the skew across the hierarchy
within 100 ps.

The project's flat timing, which reads the unit and the slices as one netlist, measures that
skew at 57.0 ps at SS and 34.7 ps at FF in release-10. At SS the late arrival of ``core_clk``
runs from 548.3 ps at the earliest slice register to 605.3 ps at the latest top register. The
table gives the clock latency of the routed unit in the flow's own timing, on the rising edge.
Each range runs from the earliest arrival with the early derate to the latest with the late
derate, so it is wider than the skew by the derates. The second column takes the slices' trees
from their timing views, and the SRAMs have typical-only views, so every figure is an estimate.

.. list-table:: Clock latency in the flow's timing (release-10)
   :header-rows: 1

   * - Clock and corner
     - Top's registers and slice clock pins
     - Every register, through the slices' trees
   * - ``core_clk``, SS
     - 302.8 to 596.9 ps
     - 477.6 to 596.9 ps
   * - ``core_clk``, FF
     - 169.7 to 339.6 ps
     - 270.6 to 339.6 ps
   * - ``ring_clk``, SS
     - 354.7 to 541.0 ps
     - 457.5 to 541.0 ps
   * - ``ring_clk``, FF
     - 206.1 to 316.7 ps
     - 267.2 to 324.3 ps


Resets
------

Both resets are active low and asynchronous at the pins. The block synchronizes each one
itself, so you can drive them from any source. Release is synchronized to the reset's own
clock. The port registers are reset at the first clock edge after the pin falls. A transfer can
still complete at that edge, and none completes after it until the reset has ended. A fabric
beat taken at that edge is lost with its block.

.. list-table:: Resets
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum length
     - Effect alone
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles, with both clocks running
     - Clears the data path, the dispatcher and the merger. Blocks in flight are lost and the
       fabric source must restart with a header. The ring and the configuration are kept.
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles, with both clocks running
     - Clears the ring and the unit registers, which disables dispatch until the enable mask
       is written again. Blocks already taken complete.

*Hichiriki-SXU interface*, section Resets, gives the full behaviour.


Register ring and case tables
-----------------------------

The block's configuration and status are reached over the 8-bit register ring on
``ring_clk``. You send packets of ten consecutive bytes on ``ring_in`` with at least one idle
cycle between them, and each packet comes back on ``ring_out`` with its status bits set after
passing the unit node and the slices 0, 1, 2, 3, 7, 6, 5 and 4. The packet format and the
registers are given in *Hichiriki-SXU interface*, section Register ring. A packet comes back
11 ring cycles after its first byte went in. A packet whose first byte goes in within 7 ring
cycles after ``ring_rst_n`` rises can be dropped, and packets from the 8th cycle on pass, so
after a ring reset you send a read first and go on once it has come back.

The case tables are not reset, and their contents are unknown after power-up, so you must load
them before you enable any slice:

1. Release both resets. After the ring reset the enable mask is 0, so every slice is drained
   and held.
2. Write the cases 0x01 to 0xFE with target 15, which reaches every slice, and leave at least
   16 idle ring cycles after each write. Cases 0x00 and 0xFF are never read. At 26 ring
   cycles a write the load takes about 26 us.
3. Check that each packet returns with status 01 (done). A refused write (10) changes nothing
   and can be sent again.
4. Write the iso level (unit register 0x00) and then the enable mask (register 0x01).

The tables keep their contents through both resets. To reload one slice later, clear its
enable bit, wait until its bit in the drained mask (register 0x02) is set, write the table and
set the enable bit again.


Reserved M7 tracks
------------------

The chip's buses cross the block on every third M7 track, at x = 0.016 + 0.192 j um from the
block's origin, for j from 0 to 3125, which makes 3,126 tracks of 0.032 um wire. No shape of the
block lies on these tracks, M7 to M8 power vias included. Place the block with its origin on
the 0.064 um M7 grid, at an x that puts its reserved tracks on the chip's bus tracks.

The abstract marks the tracks by leaving them open. It closes M1 to M6 with one obstruction
over the whole outline each. On M7 it holds 3,125 obstruction strips over the full height,
from x = 0.064 + 0.192 j um to x = 0.160 + 0.192 j um for j from 0 to 3124, so each reserved
wire and 0.032 um of spacing on each side of it stay free. The strips also cover the 73 M7
pins and every M7 supply strap of the block. The last reserved wire runs from x = 600.000 um to
x = 600.032 um, and the 0.016 um between it and the east edge holds no shape of the block.

Run release-10 wrote its hand-off itself with ``make handoff``, so the abstract handed over is
the one described here. The rule report of that hand-off finds no shape of the routed layouts
of either level on a reserved track and no shape of its abstract on one.


Power
-----

The block has one supply pair, VDD and VSS, and its grid ends in straps of 1.8 um every 5.6 um
a rail on M8 (east to west) and M9 (north to south). The routed unit has its M9 straps as its
supply pins, and the abstract adds the M8 straps.

.. list-table:: Supply pins of the abstract (release-10)
   :header-rows: 1

   * - Supply
     - M8 straps
     - M9 straps
   * - VDD
     - 57
     - 106
   * - VSS
     - 58
     - 107

Your bumps feed the M9 straps. The block needs each rail's bumps at most 40 um apart, each on
a 16 um pad that feeds the M9 straps of its rail under it, at any alignment of the array
against the block. A pad counts for the block only when it lies wholly on it, so the worst
alignment of a 40 um array puts a rail's first pad 47.9 um from a corner. The block's records
judge a 40 um array with its first VDD pad at (20, 20) um and its first VSS pad at (40, 40) um
from the south-west corner (nominal), and with both first pads 47.9 um from the corner
(worst).

The static drop limit of 2.5% a rail is measured from the bumps, and the block shares it out
as 1.0% inside the slices and 1.5% at the top level.

.. list-table:: Static IR drop by bump array (ir-top and ir-sum, run release-10)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Bumps of each rail
     - Top level, VDD
     - Top level, VSS
     - With the slice, VDD
     - With the slice, VSS
   * - 40 um, nominal
     - 8.19 mV, 1.17%
     - 6.26 mV, 0.89%
     - 1.80%
     - 1.68%
   * - 40 um, first pad 47.9 um from the south-west corner, worst
     - 8.69 mV, 1.24%
     - 8.14 mV, 1.16%
     - 1.87%
     - 1.95%

The top level's drop comes from the project's ``ir-top`` analysis of the routed unit, which
feeds each slice's current into its pins where its cells draw it, most of it under the SRAM
rows. From a 40 um array the top level stays within its 1.5% share at both alignments. The last
two columns add the slice's own drop from its sign-off, as the ``ir-sum`` check does, and stay
within the 2.5% a rail. You can check your own bump map with ``flow/top/bump_sources.py`` and
``make ir-top IR_TOP_SOURCES=FILE``.

.. list-table:: Power figures
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Static IR drop in the slice against its 1.0% share, sign-off (release-10)
     - VDD 0.63% (4.43 mV), VSS 0.78% (5.49 mV)
   * - Power of each slice, workload activity at TT, sign-off (release-10)
     - 96.98 mW (est.)
   * - Macro power in the slice's power run and IR analysis (release-10)
     - 86.03 mW: 76.43 mW from the kit's Liberty energies at the workload's rates, and the
       plan's 0.6 mW a 64x64 and 1.2 mW a 256x64 macro (9.6 mW)
   * - Power of the unit, workload activity at TT, sign-off (release-10)
     - 801.57 mW (est.): 775.87 mW for the eight slices at their own 96.98 mW, and 25.69 mW
       in the top level's cells
   * - Static IR drop of the top level against its 1.5% share, in the sign-off command's own
       analysis from the nominal bumps (release-10)
     - VDD 1.16% (8.14 mV), VSS 0.77% (5.37 mV)


Scan
----

The block has 66 scan chains. Chain c runs from ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to
63 are on ``core_clk`` and chains 64 and 65 on ``ring_clk``. To shift, you hold ``scan_en`` at 1
and run both clocks at 10 ns. Clock gates are transparent while ``scan_en`` is 1. The two
stages of each synchronizer are not on the chains. In ``func`` mode you hold ``scan_en`` at 0.

.. list-table:: Scan chains (floorplan check, release-10)
   :header-rows: 1
   :widths: 16 14 46 24

   * - Chain
     - Clock
     - Contents
     - Flops
   * - 8s + c, for s from 0 to 7 and c from 0 to 7
     - ``core_clk``
     - Core chain c of slice s (1,261 or 1,262 flops), then 170 or 171 top core flops near
       that slice
     - 1,431 to 1,433
   * - 64
     - ``ring_clk``
     - Ring chains of slices 0 to 3, slice 0 first, then 153 top ring flops
     - 1,465
   * - 65
     - ``ring_clk``
     - Ring chains of slices 4 to 7, slice 4 first, then 154 top ring flops
     - 1,466

The chains hold 94,580 scan flops in all, and none more than 1,600. A full load takes 1,466
shift cycles, 14.66 us at 10 ns. *Hichiriki-SXU specification*, section Test, derives these
lengths.


Spare cells
-----------

The block carries spare cells for fixes in the metal and via layers alone: 75 groups in each
slice and 65 in the top, 11,970 cells in all (release-10). A group holds two inverters, two
buffers, a NAND2, a NOR2, two XOR2, two XNOR2, an AOI21, an OAI21, an AOI22, an OAI22, two
flip-flops without scan and a tie-low and a tie-high cell. The flip-flops are ``DFFHQNx1`` at
both levels. Every input is tied, every output is open, and the flip-flops' clocks are tied
low, so the spares draw only leakage and lie on no timed path. They are not on the scan chains.
*Hichiriki-SXU specification*, section Spare cells, gives the kinds, the drive strengths, the
placement and how a change uses them.

The hand-off netlist and the GDS carry the spares as ordinary cells named ``spare_GROUP_KIND``
(``spare_g03_04_xor2_a``, for example), with the tie nets ``spare_GROUP_low`` and
``spare_GROUP_high``. Your checks should expect unloaded outputs and tied inputs on them and on
nothing else. The spare maps in ``doc/spares/`` list every spare with its cell, its place in
micrometres from the level's origin, its group and the unit of the nearest register, one file
for the slice and one for the top. The finish stage of each level writes its map, and ``make
spare-maps`` copies both into ``doc/spares/``. The maps in ``doc/spares/`` are those of run
release-10, with 1,350 spares in the slice and 1,170 in the top.


Views handed over
-----------------

``make handoff`` builds every view from the block's own checkout into ``build/handoff/``, with
a SHA-256 sum of each file.

.. list-table:: Views
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - The routed block with the slices' layouts and the filler cells merged, and the slice
       alone
   * - LEF
     - The abstract, with each signal pin on its layer and side, obstructions on M1 to M7
       that leave the reserved M7 tracks free, and VDD and VSS pins on their M8 and M9
       straps. The slice's abstract is handed over as well.
   * - Liberty
     - Timing views of the block in ``func`` mode at the slow, typical and fast corners, one
       corner a session
   * - Netlist
     - The routed netlist with its scan chains
   * - SPEF
     - Parasitics of the routed block, one file a corner. The kit's extraction rules hold
       one process corner, so the three files are the same.
   * - SDC
     - Constraints for ``func`` and ``shift``
   * - Rule report
     - The routed databases of the block and the slice, and the block's abstract, checked
       against the three product rules, with the count of each rule

The timing views are written by ``write_timing_model`` from the routed block, with the slices'
own views. It leaves out every path exception that has ``-through`` or ``-to``, so the views
can be tighter than the block. In the ``func`` constraints these are the bounds on the
crossings between ``core_clk`` and ``ring_clk``, the hold cuts between the two clocks, and the
cut of the scan inputs at the slices' scan pins, which do not capture in ``func`` mode. The
crossings lie inside the block and are signed off there. A path from ``scan_in`` that the view
times in ``func`` mode need not be closed in the chip, since ``scan_en`` is 0 there, and the
``shift`` constraints time the scan ports. The SRAMs have typical-only views, so every figure
of the slow and fast views that passes a macro is an estimate.

.. list-table:: Block figures (release 1.4, run release-10 of 21dbc17)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Standard cells of the top level and of each slice, taps and fill aside, spares
       included
     - 63,324 and 47,204
   * - Spare cells of the top level and of each slice
     - 1,170 and 1,350
   * - Worst setup slack at SS and hold slack at FF, top level, in the flow
     - +29.8 ps and +9.8 ps
   * - Worst setup slack at SS and hold slack at FF, slice, sign-off
     - +30.9 ps and +5.8 ps
   * - Worst setup slack at SS and hold slack at FF, top level, sign-off
     - +38.6 ps and +11.2 ps
   * - Worst setup slack at SS and hold slack at FF, whole unit read flat (flat timing)
     - +30.4 ps and +11.1 ps
   * - Global routing overflow and router violations, both levels
     - 0 and 0
   * - Product rule violations at both levels
     - 0

Release 1.4 is signed off. In run release-10 both levels pass every check of their sign-off,
and the project's own checks pass: the rule report, the SLVT share, ``ir-top`` and ``ir-sum``,
the four-state simulation, the scan shift through all 66 chains and flat timing. The slice's
sign-off catches 26 of 30 mutants and the unit's 27 of 30, against a bar of 85%, and the
unit's size check counts 44,107 cells, buffers and ties aside, against at most 45,000.


Release 1.4
-----------

Release 1.4 is a new layout of both levels from the RTL. The copies of register words between
the two clocks start with a fresh word after a reset, the slice offers one interpolator lane
alone, and the slice's flow routes again the clock nets that the router left below M5. The
unit's ports are unchanged: the same names, widths, directions, clocks and budgets.

These changes reach you:

* The configuration copy (the iso level and the enable mask, from ``ring_clk`` to
  ``core_clk``) and the status and counter copies (from ``core_clk`` to ``ring_clk``) take as
  their first word after a reset of their destination a word loaded after that reset, because
  the destination holds its acknowledge high while it is in reset. A block taken after a core
  reset therefore uses every write of unit registers 0x00 and 0x01 whose last data byte came
  more than 10 ring cycles before the block's header, and the first counter reads after a ring
  reset are no older than 16 ring cycles. No port, register or documented bound changed
  otherwise.
* The slice accepts ``LANES`` = 1 alone, and elaboration stops on any other value. Release 1.3
  was already built with one lane, so the function is unchanged.
* The slice grows from 35,214 to 35,318 cells at synthesis, so at the same starting utilization
  its outline widens from 145.476 um to 145.584 um. The block widens from 599.994 um to
  600.048 um, and slices 3 and 7 now end at its east edge. Every pin moves (section Pins). Both
  reset pins are now on M7, ``scan_en`` is on M5 and ``fab_tready`` on M6. The block has one
  more reserved M7 track at its east edge, and its abstract one more M7 strip (section Reserved
  M7 tracks). Take the new abstract and place the block again against your bus tracks.
* In each slice, a flow stage after routing finds the clock nets above the final buffer level
  that the router left on a layer below M5 away from their pins, and routes them again on M5 and
  M6. In run release-10 it routed 4 nets again.
* The figures of this document are those of run release-10, a clean build of 21dbc17.


Release 1.3
-----------

Release 1.3 is a new layout of both levels from the RTL. Each slice names its vertices with a
new index scheme, runs one pipelined interpolator lane, and answers the dispatcher's
``blk_hold`` on a new output, ``blk_held``, and the merger gives the bases of each slice's 24
chunks (eight in release 1.2) a lap at a time. The unit's ports are unchanged: the same names,
widths, directions, clocks and budgets.

These changes reach you:

* The block grows from 597.888 x 318.330 um to 599.994 x 323.190 um (193,912 um2), because the
  slice grows to 145.476 x 129.600 um and the spine to 237 rows (63.99 um). Every pin moves.
  The fabric pins span y = 130.668 to 184.848 um, the mesh pins y = 131.340 to 180.780 um and
  the north pins x = 295.440 to 304.592 um, and the clock pins stand at x = 299.984 um and
  x = 300.240 um. The block has 3,125 reserved M7 tracks, and its abstract 57 VDD and 58 VSS
  straps on M8. Take the new abstract and place the block again against your bus tracks.
* Release 1.3's figures came from run release-9, a clean build of 97c8e35. The abstract of its
  hand-off had 3,124 M7 strips and left the band from x = 599.872 um to the east edge open over
  two M7 supply straps.
* On the mesh port every crossed edge gives one vertex record unless its hash set is full, at
  any block size. In release 1.2 an edge could also give a second record when a new index
  epoch started within the block. The triangles and the vertex positions of a block are
  unchanged, but its vertex records, the indices that its triangles name, its end record's
  vertex count and the slices' Duplicates and Epochs registers can differ from release 1.2's.
* Each slice has 24 chunks, 16 for the vertices that its hash stores and 8 for duplicates, and
  the merger reserves their bases as a run of 16 or 8 consecutive bases a lap. As each slice
  leaves a core reset it opens its first two chunks of each kind, which reserves one run of
  each, so the base counter (unit register 0x06) reads 192 after a core reset with no block
  sent. *Hichiriki-SXU interface*, section Global vertex indices, gives the rules.
* The drained bit of a slice (unit register 0x02) is now the ``blk_hold`` that the dispatcher
  drives, and ``blk_hold`` and ``blk_held`` form a four-phase exchange. The bit can therefore
  stay set for a few cycles after you set the slice's enable bit, and the slice takes no block
  until its ring node has applied every case table write that it marked done. You load a case
  table as before. *Hichiriki-SXU interface*, sections Unit registers and Case table writes,
  gives the exchange and the bounds within which a ring node's view of ``blk_hold`` follows an
  enable write, the end of a slice's last block and a core reset.
* Take the chip's reference vectors from this tree's model, ``model/sxu_model.py``.
  ``python3 model/sxu_model.py cases`` writes the testbench data.

Release 1.2's metal change stays in ``eco/``. Its patches, ECO stages and sign-off
configurations run at commit 27c9b97, where ``make eco`` and ``make eco-handoff`` build release
1.2 from release 1.1's routed levels. In this tree they are outside the build, and release 1.3
builds the set fold of release 1.2 from the RTL (*Hichiriki-SXU specification*, section Set
fold of the edge hash).
