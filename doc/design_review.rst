Hichiriki-SXU design review
===========================

The plan was reviewed against the requirements before design work began, and reviewed again
when the scan order, the epochs and the chunk rules changed. A third review covered two later
changes: the scanner issues without reserving cube queue room and replays a pair that does not
fit, and each slice has eight ``core_clk`` scan chains and the unit 66 chains. Findings DR1 to
DR17 come from the first review, SR1 to SR6 from the second and TR1 to TR10 from the third. WL1
comes from the workload run after the first full layout. A fourth review covered the change
that followed it, the record packer that takes from all 16 link heads and the 10-entry cube
queue, and gave PK1 to PK12. That review read the change before its RTL was written. A fifth
review covered the final packer, whose two halves of the slices fill a beat's lanes from its
two ends, and the 10-entry cube queue, and gave PR1 to PR15. The reviews of release 1.2's set
fold (SF1 and SF2) and of release 1.3's names and lane (NL1 to NL5) are in sections of their own
below. Each was shown with a failing
case. The fix is what the design does now, as given in *Hichiriki-SXU specification* and
*Hichiriki-SXU interface*, and where the design does not fix a finding the row says so. A
testbench run is named by its ``+test=`` argument. No requirement was eased.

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
     - A finished vertex that is next in sequence order goes straight to the vertex link,
       and waits in the lane while the link has a credit. The lane is a pipeline that takes a
       job every cycle (release 1.3, NL1), so the checkerboard on one sample plane keeps to
       256 cycles.
     - ``+test=workload`` (``slice_block_cycles``), ``+test=fragmented``
       (``fragmented_block_cycles``), ``+test=dense``, and the reference model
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
       cycles on every plane, but the RTL measures 257.07 cycles a block on the workload
       (54445b9), which stays open (see TR1).
     - Reference model over planes at every offset and axis, ``+test=workload``
   * - TR1
     - A replay costs at least three cycles, so at one replay in ten blocks a slice needs
       at least 256.3 cycles a block and the throughput goals cannot be met. The reference
       model has no scan pipeline and no replay, so it cannot show this.
     - Serious
     - None. The replay stays, because it took the workload from 259.20 to 257.07 cycles a
       block and from 32.40 to 32.13 cycles between blocks (54445b9). The scanner takes
       256.0 to 256.4 cycles a block on each slice, and both goals stay open. A 20-entry
       vertex job queue would bring the scanner to 256.00 but adds 320 registers a slice and
       a 55 ps miss on the queue head path, so it was not taken. The model's cycle counts
       are stated as a lower bound for the RTL.
     - ``+test=workload`` (``slice_block_cycles``, ``block_interval_cycles``)
   * - TR2
     - With the bank address registered, a pair is checked two cycles after its issue, and
       "drop that pair and the one behind it" leaves open whether a third pair already read
       is dropped.
     - Serious
     - The specification gives the pipeline cycle by cycle (issue, read, check). A replay
       also stops the issue in its check cycle, so at most one pair is behind the failed
       one and it is dropped in its read cycle. Every pair issued after the failed one is
       dropped and read again, and the counter steps back by two, or by one when nothing was
       issued behind.
     - ``+test=dense`` (2,783 pair reads for 2,048 pairs on slice 0), ``+test=workload``, and
       the RTL's assertions on cube queue overflow and on the replayed pair against the
       counter
   * - TR3
     - The plan does not say where a block's tag and iso level are kept once its half is
       given back. Cube records carry neither, and the next block's header can overwrite the
       half.
     - Serious
     - Each pair takes the iso level at its issue from the half, which stays full until its
       pair 255 is queued. The block start record carries the half's whole header, and the
       case lookup keeps the tag and iso level from it and puts them on every cube and on the
       block end record that follow. Nothing after the cube queue reads the half.
     - ``+test=iso``, ``+test=tag_hold``, and the store's assertion against a write into a
       full half
   * - TR4
     - The plan does not say what a replay across the switch of halves does, nor whether a
       block starts at the issue of its pair 0, in which case a dropped pair 0 would start
       the block twice.
     - Serious
     - The scanner acts on nothing at the issue but the bank read. The block start and end
       records are listed with pairs 0 and 255 in the check cycle and enter the cube queue
       only with their pair, and the back end starts and ends a block on these records. A
       replay that steps back over the switch returns the scanner to the old half, which
       is still full, and the new half's pair 0 is dropped before it lists anything.
     - ``+test=dense``, ``+test=workload``, and the scanner's assertion that a replayed pair
       agrees with the counter on the block's last pair. No run counts replays across the
       switch of halves.
   * - TR5
     - The 153 north signal pins other than the clocks need 306 M5 tracks at every other
       track, against 243 in the centre channel, so the plan's pin figure is stale.
     - Moderate
     - The north pins take every other M5 track of the centre channel and the M7 tracks that
       are neither reserved nor at or beside an M7 power strap, inputs west of the clock pins
       and outputs east. In the routed unit (65d1ff3) 21 M5 places and 17 M7 places are
       left.
     - Floorplan check (north pins on M5 and M7 within the centre channel, reserved M7
       tracks free)
   * - TR6
     - The chain length against 1,600 is not derived, the top's flop count is not stated,
       and nothing caps a chain at 1,600 once the top's flops are added to its slice chain.
     - Moderate
     - The specification derives the lengths. The top's 10,699 ``core_clk`` flops (routed unit,
       65d1ff3) add 167 or 168 to each slice chain of 1,101 or 1,102, so the core chains hold
       1,268 to 1,270 flops. The top's flops are given to chains by location and count, with
       no cap in the stitching, and the floorplan check fails any chain over 1,600.
     - Scan shift check, floorplan check
   * - TR7
     - About 8,800 scan flops of 0.36 um2 take about 3,200 um2, nearly all of the 3,500 um2
       that the plan's slice estimate gives all 25,000 cells.
     - Moderate
     - The outline comes from the synthesized netlist at 52%, not from the estimate. The
       slice's first routed layout has a core of 142.074 x 125.820 um (17,876 um2, against
       14,837 um2 estimated), 60% utilized after the clock tree and repairs. The unit grows
       with it to 596.754 x 317.250 um in the routed unit (65d1ff3), with channels within 12 um.
     - Floorplan check
   * - TR8
     - The credit condition "when its last pair has entered the queue" is undefined for a
       last pair with no surface cube, and the interface says only "when the scanner has
       finished with a half".
     - Minor
     - Pair 255 always lists the block end record, so it is never empty. The half is freed
       in the check cycle in which its records are written, and ``blk_credit`` pulses in the
       next cycle. The interface states this.
     - ``+test=workload`` (every store half full), ``+test=dense``, and the store's assertion
       against freeing a half that is not full
   * - TR9
     - The lengths of ring chains 64 and 65 are not derived, and the ring flops a slice are
       not stated.
     - Minor
     - A slice's ring node holds 326 flops, so four slices give 1,304, and the top's 307
       ``ring_clk`` flops (routed unit (65d1ff3)) add 153 or 154. The chains hold 1,457 and 1,458
       flops, 142 under the limit.
     - Scan shift check, floorplan check
   * - TR10
     - The slice's pin counts are stale. With nine chains it has 660 ports and 658 signal
       pins, which take 63.2 um of its edge. The Slice section also says that nothing is
       dropped.
     - Minor
     - The counts are corrected. The Slice section now says that the scanner drops and reads
       again a pair that does not fit, and that the stages from the cube queue on stall.
     - Floorplan check (pin sides and layers)
   * - WL1
     - The workload (``+test=workload +seed=1``, a745755) gave ``block_interval_cycles``
       32.13 and ``slice_block_cycles`` 257.07 against 32 and 256, with the mesh port busy in
       every cycle at 6.11 records a beat. A cycle trace of the link heads showed eight or
       more eligible heads in 41% of the cycles while the beat left with fewer than eight
       records, because each pair of lanes served only two slices. The same trace showed
       every scanner busy in every cycle and one replay in about fourteen blocks a slice, at
       six cycles each, so the slices set the rate (256.43 cycles a block at worst). The
       bench's window also ended on a different block than it began, which added up to
       0.9 cycles a block.
     - Serious
     - The cube queue has ten entries, so the workload replays no pair, and every slice's
       scanner takes 256.00 cycles a block. The bench measures over a whole period of the
       block sequence (PK6) and reads 32.00 and 256.00. The packer takes from all 16 heads
       (section Record packer of the specification), so a beat is full whenever eight
       heads are eligible.
     - ``+test=workload`` (``block_interval_cycles``, ``slice_block_cycles``,
       ``mesh_records_per_beat`` and each slice's scan rate, failing above 32 and 256)
   * - PK1
     - The scan pipeline still wrote records only while the queue count plus the new records
       was at most eight, so the two new entries were never used.
     - Serious
     - The check uses the queue's depth (ten), in the RTL and in the specification.
     - ``+test=workload`` (no replay, 256.00 cycles a block on every slice), the queue's
       overflow assertion in every run
   * - PK2
     - No rule said when the triangle link's block end marker is taken. With one marker bit a
       slice, a second marker taken while the first block is still open (its vertices lag on
       the vertex link, then an empty block) would be lost, or block the next block's
       triangles, and the slice's links would stop.
     - Serious
     - A marker is taken only while its slice's block is open and no marker has been taken
       for it, and the block end record clears both states. The RTL already worked so, and
       the specification now states it.
     - ``+test=backpressure`` (runs of empty blocks under back-pressure), ``+test=dense``
   * - PK3
     - The packer text let chunk-open markers of several slices go in one cycle, against the
       one base a cycle of the chunk assignment, and did not say whether markers count among
       a beat's eight records.
     - Minor
     - Chunk-open markers take no lane and wait for the chunk assignment, one a cycle by round
       robin. Markers are not counted, and no beat is offered without a record.
     - ``+test=dense`` (a full unit released at once)
   * - PK4
     - The Throughput section still said that replays keep the design short of the rate, and
       the new figures named no run.
     - Minor
     - Reworded, with the run and commit of each figure.
     - Review of the text
   * - PK5
     - "One pair in ten blocks at six cycles each" gives 256.60 cycles a block, not the stated
       256.43.
     - Minor
     - Corrected to one replay in about fourteen blocks, from the scanner probe of the
       workload.
     - ``+test=workload`` scan rate probe
   * - PK6
     - The workload measured between the end records of different blocks, whose drain
       latencies differ by about 12 cycles, so ``slice_block_cycles`` could read up to 0.9
       cycles over the scanner's rate.
     - Serious
     - The window spans one whole period of the block sequence, so both ends are the same
       block on the same slice.
     - ``+test=workload``
   * - PK7
     - 60 to 120 vertices and 120 to 130 triangles with two block records make 182 to 252
       records, not 210 to 250, and 71% to 98% of the lanes.
     - Minor
     - Corrected.
     - Review of the text
   * - PK8
     - The reason given for ten entries (the pair reaches the queue three cycles after its
       issue) does not follow, since the queue count at the check is at most the model's at
       issue. With more room than the model, the model is no longer a lower bound.
     - Minor
     - The reason is the block records and the cubes of the pairs in flight, and the replay's
       six cycles against the model's one-cycle stall. The specification no longer calls the
       model a lower bound.
     - Reference model report (``make model``)
   * - PK9
     - The packer path had no budget, and a 16-to-8 select with the pop loop in one cycle may
       not fit 938 ps.
     - Serious
     - A full rotating priority synthesized 687 ps over. The packer now fills lanes from both
       ends by half, 45 ps over at synthesis, and the link FIFO prepares both outcomes of the
       pop. The budget row gives the path.
     - Unit timing after placement and at sign-off
   * - PK10
     - The merger's wires set the spine height (50 um overflowed). The new select has four
       times the head-to-lane connections.
     - Serious
     - Global routing of the unit is checked for overflow at the 60 um spine.
     - Unit global route and detailed route (router violations)
   * - PK11
     - Two more queue entries of 147 bits change the slice's registers, scan chains and
       outline, and the unit outline follows.
     - Minor
     - The slice's outline is recomputed at 52% from the new netlist, and the unit's from the
       slice, both within the die-area goals.
     - Floorplan checks, the sign-off command's ``die_area_um2`` goal at both levels
   * - PK12
     - "Block end markers are taken without a lane" can be read as the vertex link's block
       end record, which would then never reach the port.
     - Minor
     - The packer section says "the triangle link's block end marker".
     - Review of the text

   * - PR1
     - The specification moved the outline after RTL freeze (slice die 18,509 to 18,733 um2,
       unit 189,320 to 190,326 um2) under die-area goals that it did not name as limits, and
       gave 19,000 um2 as 2.5% over 18,509 um2, which is 2.65%.
     - Serious
     - The Slice outline section names the goals of 19,000 um2 and 195,000 um2 as the
       specification's limits, set at RTL freeze with room for late RTL changes, and both
       outlines of 5a42001 lie within them. The wrong percentages are gone. No limit was
       relaxed.
     - The sign-off command's ``die_area_um2`` goal at both levels
   * - PR2
     - Figures still followed the old outline: 3,109 reserved tracks where 597.888 um gives
       j = 0 to 3113, 235 M5 and 176 M7 tracks in a centre channel of 10.368 um, the places
       left from 65d1ff3, a 144.234 um slice edge and a 50 um spine of an older top.
     - Minor
     - Recomputed: 3,114 reserved tracks, 216 M5 and 162 M7 tracks, 108 M5 and 90 M7 places
       of which 26 and 17 are left in top-route-7, the 145.152 um edge, and the top's placed
       cells over the spine's rows in the 5a42001 unit.
     - Floorplan check (north pins, reserved track blockages), review of the text
   * - PR3
     - The spine was given as 221 rows, which make 59.670 um, not 60.210 um.
     - Minor
     - The spine is 223 rows. Cells use the 221 between them, and the row along each slice
       edge stays empty.
     - Floorplan check (spine 60.210 um, no cell outside it), review of the text
   * - PR4
     - Hold buffers were given as about 1,200 cells a slice, against 4,541 in the cell table.
     - Minor
     - The Hold buffers section gives the 4,541 of slice-route-6. About 910 lead to macro
       inputs, as planned, and about 2,980 to the scan inputs of flops, whose chain steps in
       ``shift`` mode have no logic.
     - Review of the text
   * - PR5
     - The Test section kept about 8,810 ``core_clk`` scan flops a slice and chains of 1,268
       to 1,270, against about 9,100 registers in the new outline.
     - Minor
     - The section gives the floorplan check of 5a42001: slice chains of 1,138 or 1,139,
       unit chains of 1,305 and 1,306 and of 1,457 and 1,458, 86,478 scan flops, and a top
       growth limit of 29,504 ``core_clk`` flops.
     - Floorplan check (every chain at most 1,600 flops), scan shift simulation
   * - PR6
     - The reference model was said once to lack the block records and the pairs in flight,
       and once to have the 10-entry queue with block records.
     - Minor
     - One paragraph states the model: the 10-entry queue and check rule with block records,
       a pair queued in its scan cycle, one shared vertex queue, no scan pipeline or replays,
       hence a lower bound.
     - Review of the text
   * - PR7
     - One replay in fourteen blocks at six cycles gives 256.43 cycles a block, not the 256.21
       given for nine entries.
     - Minor
     - The replay rate of the nine-entry trial was not recorded, so only its measured 256.21
       cycles a block stays.
     - Review of the text
   * - PR8
     - The Top table said the packer fills from lane 0 up. Three eligible heads, all in the
       other half, go to lanes 7, 6 and 5 and leave lanes 0 to 4 empty.
     - Minor
     - The Merger row and the Record packer section describe both ends, with that case as
       the example.
     - Review of the text
   * - PR9
     - With ``mesh_tready`` low, both output registers full and a vertex record at slice 0's
       head, "always eligible" and "every eligible head is taken" let the record leave with
       nowhere to go. Markers in stalled cycles were not described.
     - Serious
     - Records are taken only in cycles in which the output stage can take a beat, the
       cycles in which priority passes. Triangle-link block end markers and chunk-base
       assignments need no lane and go on in stalled cycles. The RTL already worked so.
     - ``+test=backpressure`` and ``+test=mesh_slow`` (scoreboard, no record lost)
   * - PR10
     - The packer was said to close in one cycle while its paths missed by 45 ps and 22 ps at
       synthesis, and placement adds wire from 16 heads to 512 output bits.
     - Serious
     - The one-cycle path is kept, and the specification now gives the routed figures: the
       lane select meets setup by +72.9 ps and the pop by +91.9 ps, and the unit's worst path
       by +53.2 ps (top.phys, 5a42001).
     - Sign-off timing of the unit (top.phys)
   * - PR11
     - The packer's promises (full beats whenever eight heads are eligible, the two-cycle
       wait) had no check. The workload gives the same figures for the old and new packers,
       so a packer that starved one half would pass every run.
     - Serious
     - Assertions on the link heads fail a short beat while eight heads are eligible, and an
       eligible head passed over in two cycles that take a beat. The ``mesh_slow`` run holds
       records back with slow ``mesh_tready`` patterns and reads 7.91 records a beat, 4,793
       of 4,917 beats full (``+seed=10``, 49e697e).
     - The merger's assertions (``sxu_merger``) in every run, ``+test=mesh_slow``
   * - PR12
     - The unit's size was not stated against the requirements' about 215,000 placed cells.
       The cell table gives 8 x 42,520 + 58,879 = 399,039.
     - Minor
     - The Slice outline section gives 8 x 42,520 + 58,881 = 399,041 (slice-route-6 and
       top-route-7), with the reasons at each level: the slice's registers and hold buffers,
       and the merger's 7,389 registers and the repair buffers at the top. Synthesis gives
       no separate count for the packer.
     - Review of the text
   * - PR13
     - The slice sections called the vertex link's block start and end records markers, so
       "markers take no lane" read as if those records never reached the port.
     - Minor
     - The specification calls them block start and end records throughout, and keeps
       "marker" for the chunk-open marker and the triangle link's block end marker.
     - Review of the text
   * - PR14
     - 23 to 32 beats a block give 72% to 100% of the cycles, not the stated 71% to 98%.
     - Minor
     - The Throughput section gives 22.75 to 31.5 beats a block, since records of different
       blocks share beats.
     - Review of the text
   * - PR15
     - After a wrap or a preset of the base counter, a run of up to 64 held values can lie
       ahead, and nothing said how many one cycle skips or how long a chunk-open marker
       waits.
     - Minor
     - The probe skips at least one held unit of 8 bases a cycle (read from the merger's RTL),
       so a marker at its head is assigned within 72 cycles with runs given a lap at a time,
       two more after a preset.
     - Review of the text against the RTL, the merger's assertion that an assigned base is
       held nowhere, ``+test=ring`` (counter preset near its wrap)


Release 1.2 set fold
--------------------

Release 1.2 folds z[3], y[3] and d[0] of the edge key into the set index of the edge hash.
Set bits 5 to 0 take d[0], z[3], z[3], d[0], y[3] and z[3] in addition to the set function of
*Hichiriki-SXU specification*, section Edges and the edge hash, so that no two-way set of an
axis-aligned plane takes a third key. The bank select and the stored 14-bit key stay as they
are. In the routed slice the change is made in the metal on 17 spare ``XOR2x2``, each placed
between an ``edge_set`` flop of the issue register and its ``D`` net, with the other input on
the ``D`` net of the same bank's ``edge_key`` flop. Key bits that are constant in a bank (z[3]
in banks 2 and 3, y[3] in bank 3) take no gate.

For this review the change's RTL and model patches were applied to a copy of 76f3338. The edge
expander, the edge hash and its banks, the reference model and the scanner probe were read in
full with the patches, and the testbench where it checks records, duplicates and epochs. The
figures below come from bench runs of that copy in the simulator, from the model, and from
static timing of the routed slice of release 1.1 (release-4) with its extracted parasitics.
Findings SF1 and SF2 each come with a failing case. The review read the change before its
testbench and documents were written, and the rows give what release 1.2 then did.

.. list-table:: Findings on the set fold
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SF1
     - Under the fold no plane fills a set, so the planes that end ``repeat_block`` give 81
       vertex records for 81 edges. The run's duplicate bound falls from 8 to 40 (16 counted
       with release 1.1) to 0 to 0. With slice 0's duplicate count pulse forced to 0, release
       1.1's ``repeat_block`` fails ("slice counters give 0 duplicates; the records allow 8 to
       40"). Under the fold all ten runs pass with the same force, because the other runs bound
       the sum of eight slices from below by the records beyond each block's edges alone
       (``dense`` counts 1,761 against 125 to 9,965 allowed). The workload has no duplicate
       left (547 before, 0 now). The crowded hash set of ``dense``, generated again for the
       fold, holds 170 edges and 267 records and starts an epoch, so its duplicates have no
       lower bound either. The run's row in *Hichiriki-SXU specification*, section
       Verification, still promises planes with full sets, and over 300 copies where the run
       sends 260. The unit's mutant draw of 604457d already lists a slice's duplicate count
       pulse stuck at 0 among its survivors.
     - Moderate
     - ``repeat_block`` of release 1.2 ends on four blocks of the checkerboard on sample
       plane z = 0 (185 edges, 193 records, no new epoch) on slice 0, and fails if their
       records leave the duplicate counter's lower bound at 0. The run's row is corrected.
       The other slices' Duplicates registers are still bounded only as a sum, and the
       crowded set's target sets are unchanged, so its block still starts an epoch.
     - ``+test=repeat_block`` of release 1.2: with slice 0's duplicate count pulse forced to
       0 it fails ("slice counters give 0 duplicates; the records allow 32 to 320"), and it
       passes without the force
   * - SF2
     - The change carries no document. *Hichiriki-SXU specification*, section Edges and the
       edge hash, still gives release 1.1's set function. By that formula the x edge at
       (0, 0, 8), key 0x0800 in bank 0, takes set 16, and the patched RTL and model give set
       9. Section Spares at the edge hash gives 24 XOR2 for a fold of one key bit into each
       set bit, where this fold takes 17. The same block also leaves the port with other counts
       than in release 1.1, which the interface allows but nothing tells the integrator. The
       plane across x at 0.5 gives 81 vertex records and 0 duplicates, against 83 and 4.
     - Minor
     - Edges and the edge hash gives the folded formula beside release 1.1's, Spares at the
       edge hash the 17 gates, and the new section Release 1.2 the output that can differ.
       *Hichiriki-SXU interface* and *Hichiriki-SXU integration notes* state the changed
       record counts and that reference vectors come from the model of release 1.2.
     - The documents of release 1.2

No other fault was found in the areas below.

* The bank's bypass from its two youngest writes and its early set compare from
  ``issue_set`` depend only on whether two sets are equal, so they hold for any set function.
  In a copy with the set held at 0 in both the RTL and the model, every edge of a bank meets
  in one set and a cube's edges of one bank probe one set back to back. There ``dense`` and
  ``repeat_block`` pass with 51,162 and 42,488 duplicates and no assertion, while the
  workload misses its block rate, as such a set function must.
* The valid flops, their clearing at block starts and epochs, the duplicate path and its
  count pulses, and the epoch rule do not depend on the set function. On the patched RTL
  with bench data from the patched model, all ten runs pass, and the workload still reads
  32.00 and 256.00 cycles a block.
* Both issue registers load in every cycle from the same one-hot pick, with no enable and no
  reset, and both are zero in a bank with no pick. The ``D`` net of ``edge_key`` therefore
  carries the key of the edge whose set enters the gate in the same cycle. In reset and for
  block start and end records ``edge_valid`` is low, and the bank ignores both registers.
* In release-4 the flops of element 0 of both ``edge_set`` and ``edge_key`` feed bank 3, and
  those of element 3 feed bank 0, so a gate pairs flops of one bank. The ``edge_key`` flops of x[3], y[3] and
  z[3] in bank 3, z[3] in bank 2 and x[3] in bank 1 are tied low, which leaves 17 gates.
  The 17 ``edge_set`` pins have at least 126.6 ps of setup slack at SS and 43.5 ps of hold
  slack at FF. The key ``D`` nets have at least 223.9 ps of setup slack, arrive 43.3 to
  223.6 ps before the set bit that they join, and give the set flops at least 62.8 ps of
  hold slack before the gate's own delay. Each ``edge_key`` flop stands 3.7 to 25.2 um from
  the ``edge_set`` flop that its bit joins. These figures are read from the unchanged layout
  and are not a timing of the change.
* The model's ``hash_replay``, ``duplicate_bound``, ``positions`` and ``crowded_set`` take the
  folded set, and ``slice_cycles`` uses only the bank. Each of the 24 axis-aligned planes of
  81 edges puts at most two keys in a set. The bench data must be generated again by the
  patched model. With release 1.1's data the patched RTL fails ``dense`` on entry 33, whose
  y edge at (7, 1, 0) now shares set 45 of bank 1 with two other keys.
* The RTL's assertions on the hash, the expander, the duplicate pulses and the epochs compare
  sets only for equality or count indices. The scanner probe reads only the scanner and the
  dispatcher.


Release 1.3 names and lane
--------------------------

Release 1.3 gives every new vertex a sequence number for the vertex buffer and a name from an
insert pool or a duplicate pool, so that the hash entries stay valid for a whole block and
only a full set gives an edge a second vertex record. It also makes the interpolator lane a
pipeline that takes a job every cycle, with one lane a slice. *Hichiriki-SXU specification*,
sections Sequence numbers, names and chunks and Throughput, give both. The review read the
plan of both changes before their RTL was merged, worked its cases in copies of the testbench
with the plan's lane and in the reference model, and synthesized the plan's lane. Each finding
comes with a failing case, and the rows give what release 1.3 does.

.. list-table:: Findings on the names and the lane
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - NL1
     - With the plan's lane, eight checkerboards on sample plane z = 0 (64 surface cubes,
       185 edges) sent to one slice still took 368.6 cycles a block, against 431 with two
       iterative lanes. Admission waited on job credit for 1,368 cycles over the 8 blocks,
       because the plane's edges fall in banks 0 and 1 and each bank queue held four jobs.
       The vertex buffer stored a next vertex whenever a read was landing, and each read then
       pushed the vertex behind it into the buffer, so the lane placed a vertex every two
       cycles.
     - Serious
     - The vertex buffer keeps the next vertex in the lane while the link has a credit, and
       each bank queue holds six jobs. The same stream takes 255.6 cycles a block, the
       scanner's own rate.
     - ``+test=fragmented`` (``fragmented_block_cycles``)
   * - NL2
     - Neither plan gave an area. The plan's lane with the fix of NL1 synthesized to
       9,541.5 um2, which at the 52% starting utilization gives a slice die of 19,108 um2,
       over the 19,000 um2 of the specification's die area goal, before the names' flops.
     - Moderate
     - The vertex queue keeps five sequence bits and two pool flags a job and forms the
       sequence number and name again as it hands out the job, and the slice's floorplan
       starts at 53% utilization. The slice synthesizes to 9,562 um2 and its die is 18,938
       um2.
     - The die area goal, the floorplan check of the utilization
   * - NL3
     - The bench could not fail the fault that the names repair. The model cleared its hash
       replay at 212 indices and then let every edge have as many records as cubes touch it.
       Four copies of the block with x = 1, 2, 3, 7 and 8 inside (243 edges) gave 1,360 vertex
       records on release 1.2's RTL, and the bench passed.
     - Moderate
     - The model replays the hash with the valid flops cleared only at a block start. The
       bench holds a block whose replay has no full set to exactly its edges, and holds the
       three-plane block to its edges plus the records of its full sets.
     - ``+test=dense`` with the three-plane block, which fails on release 1.2's RTL
   * - NL4
     - The bench failed any run in which more than 16 base values below the highest one named
       went unused. With two chunks of each pool opened ahead, each slice holds up to four
       bases that no record names yet, 32 for the unit.
     - Minor
     - The bench allows 32.
     - Every run's base check
   * - NL5
     - The documents kept the 64-entry chunk table and its 71-cycle bound, the index epoch as
       a cause of extra records, the local index of one lap and the old link records.
     - Minor
     - *Hichiriki-SXU specification* and *Hichiriki-SXU interface* give the names, the 24
       chunk slots, the merger's runs of bases and the new link records.
     - The documents of release 1.3

No other fault was found in the areas below.

* Name bits and record formats: a vertex record uses 53 of the vertex link's 62 payload bits
  and a triangle 30 of 30, two ways of 24 bits fit a hash word, and the end record's 16-bit
  counts cover the 6,144 records that a block can give at most. The insert pool's 512 names
  equal the hash's 512 ways.
* Order: a chunk opens before any name in it is allocated and its marker leaves ahead of the
  chunk's vertex records, triangles wait for their chunk's marker credit, and every record of
  a chunk's old lap is credited before the chunk opens again.
* Deadlock: every wait is on older work. Insert room waits on older blocks leaving, duplicate
  room on cubes of older epochs, sequence room on credited records, and the block start on the
  oldest block. The cap of the insert room at the block's own first chunk keeps a block that
  inserts 512 edges from waiting on itself. An insert chunk that cannot open does not hold up a
  duplicate chunk, since it asks to open only once it is free.
* The merger of the plan, with a base for each of 192 slots, keeps the base counter's skip,
  preset and wrap rules. It was not built in the end (section Chunk bases a lap at a time).
* The lane finishes in order, and the vertex buffer's order assertion held in every run. Each
  stage has the per-cycle logic of the iterative lane.


Chunk bases a lap at a time
---------------------------

The merger of the plan kept a 16-bit base for each of the 24 chunk slots of each slice. Its
first layout (run release-8) failed the sign-off command's size check of the unit, with 59,815
cells against 45,000, about 15,000 of them in the base table, its 24:1 rebase multiplexers and
the probe over 192 bases. The merger now gives bases a lap at a time (*Hichiriki-SXU
interface*, section Global vertex indices): a run of 16 bases for a slice's insert chunks and
8 for its duplicate chunks, reserved when the lap's first chunk opens, two runs a slice and
pool, and for each slot the parity of its lap, so a name is rebased by selects alone. The top
synthesizes to 43,575 cells. This review read the rule and the merger's RTL after they were
built, drove the merger alone with legal marker sequences, presets and core resets (84,300
reservations over three seeds, 13 of them across the wrap, each compared with the rule), and
drove the base counter's crossing across a core reset.

.. list-table:: Findings on the runs of bases
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LB1
     - A write of register 0x06 still crossing when a core reset asserts is applied after the
       reset, so the slices' first runs start at the preset, and 0x06 does not read 192 after
       the reset, which the interface stated without exception.
     - Minor
     - *Hichiriki-SXU interface* gives the outcome in Where requests meet and qualifies the
       192. The crossing is unchanged, and no base is shared, since held runs are still
       skipped.
     - The documents of release 1.3; no testbench case sends a preset into a core reset
   * - LB2
     - After an idle core reset units 0 to 23 are held. A preset of 0 makes the probe pass
       them, and 0x06 reads 192 within about 24 cycles, where the register table said that
       the next run starts at the next multiple of 8 at or above the preset. The table of
       requests that meet still said that an opening takes the old or the preset sequence,
       and no bound covered a marker that meets a preset.
     - Minor
     - The register table says that the run starts at the first free multiple of 8 and that
       a preset on held bases reads back higher, the requests table separates the chunk-0
       openings, and *Hichiriki-SXU specification*, section Top, bounds a marker that meets
       a preset at 122 cycles.
     - The documents of release 1.3; ``+test=ring`` presets 0xFFF8 and 0xFFF3

No other fault was found in these areas: presets at and near the wrap and at values that are
not multiples of 8, runs across the wrap (an insert run at unit 8191 takes units 8191 and 0),
insert runs whose second unit is held, held runs of idle slices after a wrap, the probe's
settling after each reservation, many slices opening chunk 0 together (one run every two
cycles), a core reset in the middle, the slot laps after a reset, the wait bound (at most 66
cycles worked out, within the stated 72; the longest seen was 23), a base never shared by two
live chunks, and the records under one assignment leaving before any under a later one.
