Hichiriki-SXU integration notes
===============================

You place Hichiriki-SXU on the chip as one hard block, ``sxu_top``, with its eight slices
inside. The block is 596.754 um wide and 317.250 um tall in the routed unit (65d1ff3), uses M1 to M7
for signals and M8 and M9 for power, and leaves every third M7 track free for the chip's buses.
The fabric port is on the west edge, the mesh port on the east edge, and the ring, clock, reset
and scan pins on the north edge over the centre channel. These sizes are derived from the slice
outline in *Hichiriki-SXU specification*, section Floorplan, and are fixed at RTL freeze. The
behaviour at each port is given in *Hichiriki-SXU interface*.

Figures come from commit 479da0b. Those that the flow has not produced are given as "not
measured".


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
     - M5, M7
     -
     - asynchronous, see Resets

In ``shift`` mode every port has 40% of the 10 ns period outside the block. ``fab_tready``
leaves a register, each mesh output leaves a registered select between two registers, and
``mesh_tready`` only enables registers, so the
chip's fabric and mesh logic can be timed against the budgets alone.


Clocks
------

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

The two clocks are asynchronous and need no phase relation. Route each clock from the chip's
root to the block's pin on M6 and M7 only, as inside the block. Inside, both clocks run down
the centre channel on M7 and along the spine on M6, and the skew across the hierarchy stays
within 100 ps.

.. list-table:: Clock figures
   :header-rows: 1

   * - Figure
     - ``core_clk``
     - ``ring_clk``
   * - Insertion delay from the pin, SS, mean at the top's registers
     - 557 ps
     - 467 ps
   * - Insertion delay from the pin, FF, mean at the top's registers
     - 324 ps
     - 276 ps
   * - Late arrival at every register and SRAM of the unit, SS
     - 556 to 603 ps
     - not measured
   * - Skew across the hierarchy, SS and FF
     - 46.5 ps and 32.0 ps
     - not measured


Resets
------

Both resets are active low and asynchronous at the pins. The block synchronizes each one
itself, so you can drive them from any source. Assertion takes effect at once and release is
synchronized to the reset's own clock.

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

*Hichiriki-SXU interface*, section Resets, gives the full behaviour. The case tables are not
reset, so after power-up you must load them over the ring before you enable any slice.


Reserved M7 tracks
------------------

The chip's buses cross the block on every third M7 track, at x = 0.016 + 0.192 j um from the
block's origin, for j from 0 to 3109. No shape of the block lies on these tracks, M7 to M8
power vias included, and the abstract leaves them free. Place the block with its origin on
the 0.064 um M7 grid, at an x that puts its reserved tracks on the chip's bus tracks.


Power
-----

The block has one supply pair, VDD and VSS. Its grid ends in M9 straps, which your bumps
feed. The straps are 1.8 um wide every 5.6 um a rail on M8 and M9, and M7 straps fill the free
tracks over the slices. The static drop limit of 2.5% a rail is measured from the bumps, and
the block shares it out as 1.0% inside the slices and 1.5% at the top level.

At 50 um pitch with a 16 um pad, the top level meets its share only at the nominal alignment
(a VDD bump 25 um and a VSS bump 50 um in from the south-west corner). The worst alignment
puts a rail's first pad just under 58 um from a corner, and then both rails miss. You should
therefore plan each rail's bumps at most 40 um apart, where VDD reads 1.23% at the worst
alignment. VSS at 40 um has not been measured yet. A pad counts for the block when it lies
wholly on it, and it feeds the M9 straps of its rail under it.

.. list-table:: Top-level static IR drop by bump alignment (ir-top, run top-grid-1)
   :header-rows: 1
   :widths: 52 24 24

   * - Bumps of each rail
     - VDD
     - VSS
   * - 50 um, VDD 25 um and VSS 50 um in (nominal)
     - 4.84 mV, 0.69%
     - 10.40 mV, 1.49% (without the spine strap)
   * - 50 um, first pad 57.9 um from the south-west corner (worst)
     - 12.10 mV, 1.73%
     - 16.04 mV, 2.29%
   * - 40 um, first pad 47.9 um from the south-west corner (worst)
     - 8.59 mV, 1.23% (without the spine strap)
     - not measured

The figures come from the project's ``ir-top`` analysis, which spreads each slice's current
along its pins, on the routed unit of 981b10f with the grid of run top-grid-1. You can check
your own bump map with ``flow/top/bump_sources.py`` and ``make ir-top IR_TOP_SOURCES=FILE``.

.. list-table:: Power figures
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Macro power used for the IR analysis, 16 macros of 256x64 and 96 of 64x64
     - 76.8 mW
   * - Power of one slice, workload activity, typical corner
     - 96.6 mW
   * - Power of the unit, workload activity, typical corner
     - 797.4 mW
   * - Static IR drop in the slice, VDD and VSS
     - 0.66% and 0.79%


Scan
----

Scan shift runs in ``shift`` mode with ``scan_en`` at 1 and both clocks at 10 ns. Clock gates
are transparent while ``scan_en`` is 1. The two stages of each synchronizer are not on the
chains.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 18 18 64

   * - Chain
     - Clock
     - Contents
   * - 8s + c, for s from 0 to 7 and c from 0 to 7
     - ``core_clk``
     - Core chain c of slice s, then top core flops near that slice
   * - 64
     - ``ring_clk``
     - Ring chains of slices 0 to 3, slice 0 first, then top ring flops
   * - 65
     - ``ring_clk``
     - Ring chains of slices 4 to 7, slice 4 first, then top ring flops

No chain holds more than 1,600 flops. In the routed unit (65d1ff3) the ``core_clk`` chains hold
1,268 to 1,270 flops and the ``ring_clk`` chains 1,457 and 1,458, 84,086 scan flops in all.
*Hichiriki-SXU specification*, section Test, derives these lengths.


Views handed over
-----------------

``make`` builds every view from the block's own checkout.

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
     - Timing views of the block at the slow, typical and fast corners, one corner a session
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

.. list-table:: Block figures
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Standard cells, top level, and in each slice (taps and fill aside)
     - 52,635 and 41,493
   * - Worst setup slack at SS and hold slack at FF, top level
     - +66.1 ps and +10.4 ps
   * - Worst setup slack, whole unit read flat, SS
     - +30.1 ps
   * - Product rule violations
     - 0
