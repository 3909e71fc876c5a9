Hichiriki-SXU design review
===========================

The plan was reviewed against the requirements before design work began, and reviewed again
when the scan order, the epochs and the chunk rules changed. Findings DR1 to DR17 come from
the first review and SR1 to SR6 from the second. Each was shown with a failing case. The fix
is what the design does now, as given in *Hichiriki-SXU specification* and *Hichiriki-SXU
interface*. A testbench run is named by its ``+test=`` argument. No requirement was eased.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - With a single-port vertex buffer, every vertex cost a write and a read, so a dense
       band of 162 vertices needed 324 cycles whatever the lane count.
     - Serious
     - A finished vertex that is next in index order goes straight to the vertex link, and
       each lane is an iterative divider taking a vertex every four cycles. The checkerboard
       bound of about 370 cycles at two lanes is stated.
     - ``+test=workload`` (``slice_block_cycles``), ``+test=dense`` at ``LANES`` 2, and the reference model at ``LANES`` 1, 2 and 3
   * - DR2
     - A Morton scan order put 32 surface cubes of a plane at z = 4.5 into 28 cycles, and a
       block took up to 312 cycles.
     - Serious
     - A bit-reversed pair order and an 8-entry cube queue, since replaced by the order of
       SR6.
     - ``+test=workload`` with planes and off-centre spheres
   * - DR3
     - A block's end record on an empty vertex link overtook four of its triangles still in
       the merger.
     - Serious
     - Every block ends its triangle link with a block end marker, and the merger emits the
       end record only after it.
     - ``+test=dense`` (random back-pressure on ``mesh_tready``), scoreboard closing blocks on their end records
   * - DR4
     - With all 16 store halves full, a header taken through the skid buffer reached its
       slice six or more cycles later.
     - Serious
     - ``fab_tready`` stays low for a header until a store half is reserved and its tag is
       free.
     - Five-cycle assertion in the RTL, active in every run, with every store half full in ``+test=workload``
   * - DR5
     - When four banks inserted in one cycle, bank 3's index waited on the other banks'
       decisions, adding 100 to 150 ps to the macro path.
     - Serious
     - Each bank decides in one cycle and writes in the next, with a bypass from its two
       youngest writes.
     - ``+test=dense`` (a crowded hash set), hash paths in the placed timing report
   * - DR6
     - With a synchronizer in each level, a slice released first and pulsed ``blk_credit``
       into counters still in reset, and a ring node forwarded a byte to a neighbour still in
       reset.
     - Serious
     - One synchronizer a reset at the top, slices released one cycle after the top, and a
       ring node silent for two cycles after release.
     - ``+test=resets``
   * - DR7
     - Two slices opening chunks in one cycle read the same base counter value.
     - Serious
     - Chunk-open markers on the vertex link, one base a cycle for the unit, and triangles
       held until their chunk's marker is taken.
     - ``+test=dense`` (a full unit released at once)
   * - DR8
     - An iso change in traffic classified an edge under one level and interpolated it under
       another (t = 1.5), and slices took case table writes at different times.
     - Serious
     - The iso level is stamped into each header and kept with the store half. Case table
       writes are done only to a held, drained slice.
     - ``+test=iso``, ``+test=ring``
   * - DR9
     - An 8-bit hash epoch wrapped after 256 blocks and returned a reused index, and after
       reset the macro's random contents made hits unknown.
     - Serious
     - 512 valid flops beside the banks, cleared at every block start and new epoch.
     - ``+test=repeat_block``, four-state simulation after reset
   * - DR10
     - With one slice held on dense blocks for about 3,900 cycles, block k+136 opened while
       block k+8 with the same tag was still open.
     - Serious
     - The dispatcher holds a header whose tag is still open.
     - ``+test=tag_hold``
   * - DR11
     - A two-way broadcast bus put about 1,480 wires across the west half of the spine,
       against 1,367 usable tracks.
     - Serious
     - A one-pass bus, with the crossing given in *Hichiriki-SXU specification*, section
       Unit and spine.
     - Top global-route overflow and congestion map
   * - DR12
     - The duplicate bound was wrong, and back-pressure could start an epoch early.
     - Minor
     - The bound is four records an edge. Epochs start only as in SR1.
     - ``+test=dense`` (a crowded hash set)
   * - DR13
     - With iso 0, v0 = -40 and v1 = 0, t is exactly 1 and did not fit an 8-bit fraction.
     - Minor
     - t is 1.8 fixed point.
     - ``+test=dense`` (planes of samples at the iso level)
   * - DR14
     - The top's units come to about 23,500 cells against 15,000, and hold buffers add about
       1,200 cells a slice.
     - Minor
     - None in the plan. The first synthesis counts both and the planned size follows.
     - First synthesis run record
   * - DR15
     - At 210 to 250 records a block the mesh port is 82% to 98% busy.
     - Minor
     - None beyond the plan, since the port's width is fixed. Occupancy is reported and
       back-pressure has runs of its own.
     - ``+test=workload``, ``+test=dense``
   * - DR16
     - The kit has no scan flop with a reset.
     - Minor
     - Every flop but the reset synchronizers resets synchronously.
     - Scan shift simulation through every chain
   * - DR17
     - The fullest bank sets 29 sample beats, so the fabric has two spare cycles in 32.
     - Minor
     - None required.
     - ``+test=workload`` (``block_interval_cycles``)
   * - SR1
     - An epoch that starts inside a cube leaves the cube naming a chunk that must be
       reopened, so the slice hangs.
     - Serious
     - Epochs start only between cubes, before a cube that would begin with more than 212
       indices in the epoch, so an epoch spans at most seven chunks.
     - ``+test=tag_hold`` (a whole-block checkerboard, 23 epochs), ``+test=dense``
   * - SR2
     - A chunk is reopened while a valid hash entry still returns its old index, so a
       triangle names a vertex of the new lap.
     - Serious
     - A chunk is reopened only when no valid hash entry and no cube in the slice names its
       old lap, besides the credit rule.
     - ``+test=tag_hold`` (a whole-block checkerboard, 23 epochs), ``+test=repeat_block``
   * - SR3
     - A slice reports itself drained while the dispatcher holds a reservation for it, and a
       case table write lands under an arriving block.
     - Serious
     - The dispatcher computes drained for each slice, counting its reservations.
     - ``+test=ring``
   * - SR4
     - A core reset in mid-block leaves the fabric source and the unit disagreeing on which
       beat is a header.
     - Serious
     - The source restarts with a header after a core reset, a ring access cut by either
       reset is applied whole or not at all, and each reset has a minimum length.
     - ``+test=resets``
   * - SR5
     - After the 16-bit base counter wraps, an idle slice's chunk base is given to another
       chunk while the idle slice still holds it.
     - Serious
     - The merger skips bases still held in its 64 chunk-table entries.
     - ``+test=ring``, with the counter preset near its wrap and slice 7 idle
   * - SR6
     - An axis-aligned plane under a plain bit-reversed order fills two lanes' work into half
       the block and overruns 256 cycles.
     - Serious
     - The XOR-scrambled pair order and a 16-entry vertex job queue. The model holds 256
       cycles on every plane, but the RTL measures 259.2 cycles a block on the workload,
       which stays open (see the runs record, Workload throughput).
     - Reference model over planes at every offset and axis, ``+test=workload``
