Hichiriki-SXU specification
===========================

Hichiriki-SXU is the sparse surface extraction unit of the headset reconstruction chip. It
turns blocks of occupancy samples into a triangle mesh by marching cubes. A block of 8x8x8
cubes arrives on the fabric port at the west edge, the unit hands it to one of eight
identical slices, and the slices' vertex and triangle records leave merged on the mesh port
at the east edge. Configuration and status travel on an 8-bit register ring that enters and
leaves at the north edge.

The unit has two levels. The top level, ``sxu_top``, holds the input stage, the dispatcher,
the broadcast bus, the merger, the output stage, the unit's ring node and the reset
synchronizers. The hardened partition ``sxu_slice`` is placed eight times, as ``u_slice0``
to ``u_slice7``. What you see at every port and register, including every record format, is
specified in *Hichiriki-SXU interface*. This document covers how the unit is built, timed,
placed, tested and verified.

Figures marked (est.) rest on the SRAMs' typical-only timing views or on their abstracts, so
they are estimates until the macros have full views.


Function
--------

A block carries 9x9x9 signed 16-bit log-odds samples, the 8x8x8 samples of its cubes and a
one-sample apron on the +x, +y and +z faces. A corner is inside when its sample is greater
than or equal to the iso level (signed compare). The eight corners of a cube give its case,
and cases 0x00 and 0xFF have no surface and are dropped.

Every crossed edge of a block yields one vertex, which all cubes of the block that touch the
edge share. The vertex lies at the fraction t of its edge from the lower corner, rounded half up
to 1/256 in 1.8 fixed point, from 0 to 256 inclusive, so a vertex can sit exactly on a corner.
A cube's triangles come from the case table in the table's order and winding. The exact
position formula, and the one case in which an edge yields more than one vertex record (a full
hash set), are given in *Hichiriki-SXU interface*, section Mesh records.


Throughput
----------

A slice scans a block in 256 cycles, one cube pair a cycle, when at most one cube in eight is
on the surface. Eight slices then take one block every 32 cycles. The fabric needs 30 beats
a block, which leaves two spare cycles in 32. The scanner reads a pair again when its records
do not fit the cube queue. The queue has room for the workload's bursts, so there a slice
keeps to 256 cycles, as given in Scan pipeline below.

Denser blocks stall the scanner from the queues downstream. The interpolator lane places one
vertex a cycle, the rate at which the vertex link sends records. A block whose 64 surface cubes are isolated corners (a
checkerboard on one sample plane) has 185 to 203 vertex records, and its edges fall in two of
the four hash banks. The vertex job queue holds seven jobs a bank, so that admission does not
wait on job credit for such a plane, and a slice then keeps to the scanner's 256 cycles on every
face of the block (bench ``fragmented``, at most 256.00 cycles a block). The slice therefore
offers ``LANES`` = 1 alone, and elaboration stops on any other value. With more lanes, the queue
still hands out one job a cycle and the vertex buffer takes one result a cycle, so results wait
in their lanes and stall the queue (2 lanes keep about 300 cycles a block on such a plane, 3
about 280).

At one surface cube in eight a block has about 64 surface cubes, 60 to 120 vertices and 120 to
130 triangles, which makes 182 to 252 mesh records with the two block records. At eight records
a beat that takes 22.75 to 31.5 beats a block, since records of different blocks share beats,
or 71% to 98% of the cycles at one block every 32 cycles. The workload's blocks average 203
records (bench workload, 5a42001).


Slice
-----

The slice is a pipeline from the broadcast bus to the two links. The input register has no
ready signal, because the dispatcher sends a block only to a free store half. The scanner
issues without a handshake and reads a pair again when its records do not fit the cube queue.
From the cube queue to the links every stage has a valid-ready handshake or a link credit, so
a full queue stalls the stages before it and no record is lost.

.. list-table:: Slice units
   :header-rows: 1
   :widths: 18 62 20

   * - Unit
     - Function
     - Rate
   * - Input register
     - Takes ``bcast_data`` when ``bcast_valid`` is high and writes lane b of a sample beat
       to store bank b. It counts the 30 beats of a block itself.
     - 1 beat a cycle
   * - Block store
     - Eight ``sxu_sram_2p_64x64`` banks. Address bit 5 selects the store half, so one block
       is written while the other is read. The header's origin, iso level and tag are kept
       with the half.
     - 8 words written and 8 read a cycle
   * - Scanner
     - Steps the pair counter through the 256 cube pairs of a block in the scrambled order
       below, with no bubble between blocks, and reads the words of one pair. It replays a
       pair whose records do not fit the cube queue.
     - 1 pair a cycle
   * - Classifier
     - Selects the corners from the eight words, compares all 16 against the iso level and
       forms both cases. It drops cases 0x00 and 0xFF, and adds the block start record to
       pair 0 and the block end record to pair 255.
     - 2 cubes a cycle
   * - Cube queue
     - Ten entries of 147 bits. An entry is a surface cube with its eight samples, case
       and position, or a block start or end record.
     - 3 records a cycle in, 1 out
   * - Case table
     - One ``sxu_sram_1p_256x64``, addressed by the case. An entry holds a triangle count and
       up to five triangles of three edge numbers. It is written only from the ring.
     - 1 read a cycle
   * - Edge expander
     - Lists the crossed edges of a surface cube with their block edge key and end samples,
       steered to their hash banks, at most one edge a bank a cycle.
     - up to 4 edges a cycle
   * - Edge hash
     - Four ``sxu_sram_2p_64x64`` banks of 64 two-way sets, and 512 valid flops beside them.
       Returns a hit's name, inserts a miss, or reports a duplicate.
     - 1 edge a bank a cycle
   * - Index allocator
     - Hands out sequence numbers in order to inserts and duplicates, and names from the
       insert and duplicate pools. Opens chunks ahead of use and starts epochs.
     - up to 4 a cycle
   * - Vertex job queue
     - 28 entries of new vertices waiting for the lane (low sequence bits, pool flags, tag,
       key, end samples, iso level), as four queues of seven, one for each hash bank.
     - 1 job a cycle
   * - Interpolator lane
     - ``LANES`` instances of ``sxu_interp_lane``, and 1 is the only value offered.
       The lane is a divider of four stages that accepts a job every cycle and holds its
       result until it is taken.
     - 1 vertex a cycle
   * - Vertex buffer
     - One ``sxu_sram_1p_256x64`` at the sequence address. A finished vertex that is next in
       sequence order goes straight to the vertex link, or waits in the lane while the link has
       a credit. Others are written and drained in sequence order.
     - 1 access a cycle
   * - Triangle assembly
     - Emits a cube's triangles once all its edges have names, and closes each
       block with a block end marker on the triangle link.
     - 1 triangle a cycle
   * - Links
     - Vertex link (64 bits) and triangle link (32 bits), registered, each with eight
       credits.
     - 1 record a cycle each
   * - Ring node
     - Forwards the ring, serves the slice registers and crosses case table writes to
       ``core_clk``.
     - ``ring_clk``

The units from the input register to the case table, and the lane module, form the front end
in ``rtl/slice/``. The module ``sxu_slice_back`` holds the rest from the edge expander to the
links, and ``sxu_slice_ring`` is the ring node. ``sxu_slice`` instantiates all three.

Store and scanner
~~~~~~~~~~~~~~~~~

The store map in *Hichiriki-SXU interface*, section Block format, places each word of a block
so that the eight words a cube pair needs lie in eight different banks, whatever the pair.
The scanner therefore reads one pair a cycle with no bank conflict, and the input register
writes one beat a cycle. The fullest bank holds 29 words, which sets the 29 sample beats, and
a half holds 32 words a bank. The generator of the beat order table also checks both
properties.

A cube pair (p, y, z), with p from 0 to 3, is the two cubes (2p, y, z) and (2p + 1, y, z).
The 8-bit pair counter c selects the pair by an XOR-scrambled, bit-reversed Morton order.

.. list-table:: Pair coordinates from the pair counter
   :header-rows: 1

   * - Coordinate
     - Bit 2
     - Bit 1
     - Bit 0
   * - p
     -
     - c4 ^ c3
     - c7 ^ c1
   * - y
     - c1
     - c3 ^ c2
     - c6 ^ c0
   * - z
     - c0
     - c2
     - c5 ^ c4

The counter's low bits select the coordinates' high bits, so a surface is spread over the
whole block rather than met in one stretch. A plain bit-reversed Morton order was rejected
because an x plane fell into one half of the scan and pushed a block past 256 cycles. The
XOR terms spread planes of every axis and offset evenly, and with the vertex job
queue they keep every plane within 256 cycles. The reference model checks this for planes at
every offset on each axis.

Scan pipeline
~~~~~~~~~~~~~

The scanner issues a pair in every cycle in which its read half is full, without reserving
room in the cube queue for the pairs in flight. A pair takes three cycles from its issue to
the queue.

.. list-table:: Scan pipeline
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - Issue
     - The scanner forms the word addresses from the pair counter and the read half, and the
       banks register them. The pair's coordinates, half, first and last flags and the half's
       iso level are registered beside them.
   * - Read
     - The banks return the words. The classifier selects the 16 samples, compares them with
       the pair's iso level and registers both cases with their samples.
   * - Check
     - The classifier lists up to three records in order: the block start record with pair 0,
       each surface cube, and the block end record with pair 255. If the queue's count after
       this cycle's pop, plus these records, is at most the queue's ten entries, they are
       written at the end of the cycle. Otherwise the pair is replayed.

A replay is decided in the check cycle, and in that cycle the scanner issues nothing. The
failed pair's records are not written, and the pair behind it, if one was issued in the
cycle after it, is dropped in its read cycle. No other pair is in flight, so every pair
issued after the failed one is dropped. The pair counter steps back to the failed pair (by
two, or by one when nothing was issued behind it), and the scanner issues again only once the
queue has room for two cubes after the cycle's pop. The failed pair is therefore issued again
three cycles after its first issue at the earliest, so each replay costs at least three
cycles.

The read half stays full until the check cycle in which the records of its pair 255 are
written, so a replayed pair always finds its words. This holds when the counter steps back
over the switch of halves too: the scanner then returns to the old half, and the new half's
pair 0, dropped in its read cycle, has listed nothing. Pair 255 always lists the block end
record, so the last pair of a block is never empty. The half is freed in that check cycle,
and ``blk_credit`` pulses in the next cycle.

The scanner starts and ends nothing by itself. A block starts in the back end (new epoch,
hash valid flops cleared, insert pointer aligned, block start record on the vertex link) when its start record leaves
the cube queue,
and ends when its end record does, so a dropped or replayed pair never starts or ends a block
twice.

A store half keeps its header's origin, iso level and tag from the header beat until the
half is freed. Each pair takes the iso level at its issue, and the block start record
carries the whole header, copied when pair 0 is checked. Cube records carry neither tag nor
iso level. The case lookup keeps both from the start record as it passes to the back end,
and puts them on each cube and on the block end record that follow it. From there every cube
and vertex job carries its own. A header written into the freed half therefore changes
nothing of the earlier block.

The cube queue has ten entries. With eight, the workload replayed about one pair in
fourteen blocks on each slice, at six cycles a replay (the failed pair, three cycles of
waiting for room and two pairs read again), and the scanner took up to 256.43 cycles a block
(bench workload, a745755). With nine entries replays remained on six slices, and the slowest
scanner took 256.21 cycles a block. The replay rate of that trial was not recorded. With ten
the workload replays no pair and every slice's scanner takes 256.00 cycles a block (bench
workload, 5a42001). Dense blocks still replay, because their back end is slower than the
scan.

The reference model's cycle estimate has the same 10-entry cube queue and check rule. A pair
is queued when its records, block records included, fit after the cycle's pop, and it is
queued in the cycle in which it is scanned. The model has one shared 28-entry vertex queue and a lane that takes a job a cycle.
It leaves out the scan pipeline, the replays and the back end's four vertex queues, so its
counts are a lower bound for the RTL.

Edges and the edge hash
~~~~~~~~~~~~~~~~~~~~~~~

Edges are numbered as in the case table entry (see *Hichiriki-SXU interface*, section Case
table). An edge has the direction d (0 for x, 1 for y, 2 for z) and its lower corner
(x, y, z). Its 14-bit block edge key is {d[1:0], z[3:0], y[3:0], x[3:0]}.

With a the coordinate of the lower corner along d, and (p, q) the other two coordinates in the
order (y, z) for d = 0, (x, z) for d = 1 and (x, y) for d = 2, the edge goes to bank
2*q[0] + p[0]. The four edges of one direction of a cube therefore fall in four different
banks, so the expander issues a cube's crossed edges in at most three cycles. The set within
the bank is, in release 1.2::

   set = {q[2:1], p[2:1], a[1:0]} ^ {2'b00, d[1:0], a[2], 1'b0} ^ {p[3], q[3], 4'b0000}
       ^ {d[0], z[3], z[3], d[0], y[3], z[3]}

The set function of release 1.1 has no last term. Section Set fold of the edge hash gives the reason for the
fold and how it was chosen. With it, no set of a plane across one axis takes a third key, where
release 1.1's function fills some two-way sets even for such a plane.

A way holds the whole 14-bit edge key and a 10-bit name, so a hit is exact under any set
function, and an assertion in each bank checks that a hit's stored key equals the edge's key.
In one cycle a bank reads its set, compares
both ways under their valid flops, and decides. A hit returns the stored name. A miss with a
free way inserts the edge under a new insert name. A miss with both ways valid is a
duplicate, and the edge gets a new duplicate name that is not stored. The bank writes the updated set
in the next cycle, when the allocated index is known, and a bypass from its two youngest
writes lets back-to-back edges of one set see each other. The valid flops are cleared at every
block start and only then, so the macros' contents after power-up never matter.

Sequence numbers, names and chunks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every new vertex, whether an insert or a duplicate, gets a sequence number and a name. The
sequence number {lap, addr[7:0]} is handed out in order and is the vertex buffer address, so a
slice sends its vertices in sequence order, and the block start and end records keep their place
in that order. An address is used again once the vertex record of its previous lap has been
sent and its credit has returned. The sequence is never aligned or skipped.

The name is the local index that vertex records, triangles and the hash carry, and that the
merger rebases. Inserts and duplicates take their names from two pools. Each pool is divided
into chunks of 32 names, and the merger keeps a base for each chunk of each slice, 24 in all.

.. list-table:: Name pools
   :header-rows: 1
   :widths: 14 22 14 50

   * - Pool
     - Name
     - Chunks
     - Held by
   * - Insert
     - {0, pointer[8:0]}
     - 16, slots 0 to 15
     - The hash entry until the next block start, and every record of the block
   * - Duplicate
     - {1, lap, pointer[7:0]}
     - 8, slots 16 to 23
     - The cube that made it, its triangles and its vertex record

Each pool opens its next chunk, with a chunk-open marker on the vertex link, once allocation
enters the chunk before it. The slice has one marker pending at a time, and an insert chunk
goes first when both pools can open. A chunk's marker precedes every vertex record of that
opening, and a triangle that names a chunk is held until that chunk's marker credit has
returned, so the merger always knows the base before it rebases the triangle.

At every block start the insert pointer moves up to the next chunk boundary. A block inserts
at most 512 edges, because the hash has 512 ways and its valid flops are cleared only at a block
start. The block's inserts therefore fit in the 16 chunks from its first one, and a hash entry
names a valid insert for the whole block. An insert chunk is opened again only once no block
that named its old lap is left in the back end. A block leaves when its block end record and
its block end marker have both had their credit back, and by then all its records are credited
and none of its cubes is left. The back end keeps the first insert chunk of up to four blocks,
and a block start waits while four are kept. Admission counts the insert room only up to the
block's own first chunk in its next lap, so the last cubes of a block that inserts 512 edges
never wait for a chunk of their own block.

An epoch belongs to the duplicate pool alone. It starts at every block start, and between two
cubes before a cube that would begin with more than 212 duplicate names allocated in the
current epoch. It moves the duplicate pointer to the next chunk boundary, and it never clears
the hash. Because a cube has at most 12 crossed edges, an epoch holds at most 224 names, seven
chunks, and the pool opens no further chunk while its epoch holds 224. The next duplicate chunk
to open therefore belongs to an earlier epoch. It is opened again once the vertex records and
triangles that name its old lap have had their credit back, its marker is done, and every cube
of an earlier epoch has left.

A cube is admitted when all three spaces have room for all its crossed edges, each counted as
a possible insert, duplicate and sequence number, together with the edges still in flight.

Vertices and triangles
~~~~~~~~~~~~~~~~~~~~~~

Each insert and duplicate becomes a job in the vertex job queue, which hands the jobs to the
lane in sequence order. The lane forms t by radix-4 division, two digits a stage, and then the
vertex position. It takes a job every cycle and finishes them in order, so a finished vertex
goes straight to the vertex link whenever the link has a credit. The vertex buffer stores a
finished vertex only when the link has no credit or an earlier record is still to be sent, and
sends the stored ones in sequence order.

Triangle assembly reads the cube's case table entry and emits triangles 0 to n-1 with their
vertices in the order edge0, edge1, edge2. A block's start record goes on the vertex link ahead
of its vertices, and its end record, with the block's vertex and triangle counts, after them.
The triangle link closes every block with one block end marker after its last triangle, even
for a block with no triangle. Blocks leave a slice in the order in which they arrived.

In this document the vertex link's first and last records of a block are the block start and
block end records, which the merger passes to the mesh port. A marker is one of the two
records that never reach the port: the chunk-open marker on the vertex link and the block end
marker on the triangle link.

The slice reports ``blk_idle`` when it holds no block, no cube, no vertex and no record in
flight, and all its link credits are back.


Top
---

.. list-table:: Top units
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - Input stage
     - Registers ``fab_`` at the west edge. ``fab_tready`` is a register output.
   * - Dispatcher
     - Counts beats, numbers blocks, and picks a slice for each header by round robin over
       the enabled slices with a free store half, in ascending slice number, from the slice
       after the one picked last, and from slice 0 after a core reset. It holds ``fab_tready`` low for a header
       beat until a store half is reserved for it and its tag is free, so every beat taken
       goes straight through. It stamps the iso level and the tag into the header.
   * - Broadcast bus
     - One 512-bit pass from west to east with a valid for each slice. Slices 0, 1, 4 and 5
       take the beat from the dispatcher register, and a register at the unit centre drives
       slices 2, 3, 6 and 7.
   * - Block credits
     - Two store halves a slice, returned by ``blk_credit`` pulses. The dispatcher also
       computes each slice's drained state.
   * - Merger
     - A credit FIFO for each of the 16 links, the run table (for each slice, pool and lap
       parity the start of a run of chunk bases, and the lap of each chunk slot), the base
       counter, and a packer that takes up to eight records
       a cycle from any of the 16 link heads and rebases indices. In each beat the records of
       the priority half of the slices fill lanes from 0 up and those of the other half from
       lane 7 down.
   * - Output stage
     - A main register and a skid register at the east edge, with a registered select
       between them on each ``mesh_`` output, so ``mesh_tready`` only enables registers.
   * - Ring node
     - The unit registers. The ring then visits slices 0, 1, 2, 3, 7, 6, 5 and 4 and returns
       north.
   * - Reset
     - One synchronizer for each reset, and a register pipeline to the slices.

A beat taken at the west edge reaches its slice's input register within five cycles, the
fabric's credit round trip. The planned pipeline takes three cycles to the western slices
and four to the eastern ones, with no arbitration on the way.

The dispatcher computes each slice's drained state, as defined in *Hichiriki-SXU interface*,
section Unit registers, and drives ``blk_hold`` and the drained mask register from it. Only the
dispatcher knows of a reservation, so a slice never reports drained on its own. ``blk_hold`` and
the slice's ``blk_held`` form a four-phase exchange: the dispatcher raises ``blk_hold`` on a
drained slice once ``blk_held`` is low, lowers it after the slice is enabled only once
``blk_held`` has answered high, and reserves a store half of the slice only while both are low.
The slice's ring node drives ``blk_held`` from the ring domain, high while it sees ``blk_hold`` or
holds a case table write accepted or crossing, so every write that a node marks done is applied
before its slice takes another block, and the case lookup applies every write that the crossing
delivers.

The merger takes the chunk-open markers one a cycle for the unit, by round robin over the
slices, and gives bases a lap at a time (*Hichiriki-SXU interface*, section Global vertex
indices). A marker that opens a pool's chunk 0 reserves a run of 16 bases for the insert pool
or 8 for the duplicate pool, at a multiple of 8, and every other marker only sets its chunk
slot's lap. The merger keeps for each slice and pool two runs, one for each lap parity, and for
each slot the parity of its lap, so a name is rebased by selects alone: the slot's lap picks
the run, and an insert chunk's bit 3 picks the run's first or second unit of 8 bases. The base
counter skips any unit of 8 still held by a run, so a base is never shared by two live chunks,
even after the counter wraps. A probe compares the next unit, and the one after it for an
insert run, with the 48 held units a cycle ahead and skips at least one held unit a cycle. A
marker at the head of its vertex link is picked a cycle before it is assigned, waits for at
most seven other slices' markers, and a run's marker waits for the probe to pass at most 48
held units and to settle, at most 16 cycles, so it is assigned within 72 cycles. A preset of
the counter (unit register 0x06) can make the probe pass the 48 held units again, so a marker
that meets one is assigned within 72 + 2 + 48 = 122 cycles. The merger emits a
block's end record only after the block end marker on that slice's triangle link, so no triangle of the
block follows its end record.

Record packer
~~~~~~~~~~~~~

The 16 link heads are the packer's candidates, the vertex link of slice s as candidate 2s and
its triangle link as candidate 2s+1. A head is eligible when it holds a record that may go into
the beat:

* a vertex record is always eligible,
* a block start record is eligible while no block of its slice is open,
* a triangle record is eligible while its slice's block is open and the triangle link's block
  end marker has not been taken,
* the vertex link's block end record is eligible once that marker has been taken.

The beat is offered whenever a record is eligible. Records are taken only in a cycle in which
the output stage can take a beat, and in other cycles every eligible record stays at its head.

The triangle link's block end marker is taken without a lane, in the first cycle in which it
is at the head while its slice's block is open and no marker has been taken for it. Taking
the block end record clears both the open and the marker state. A chunk-open marker at the
head of a vertex link takes no lane either. It waits for the chunk assignment, which serves
at most one marker a cycle for the whole unit. Neither kind of marker needs the output
stage, so block end markers are taken and chunk bases assigned in stalled cycles as well.
Markers are not counted among a beat's records, so a cycle in which only markers are taken
offers no beat.

The open and marker states are registers, set by what was taken in earlier cycles. A slice's
two records in one beat therefore never need an order between them, and any set of eligible
heads may share a beat.

The slices form two halves, 0 to 3 and 4 to 7, and one of them has priority. Every eligible
head of the priority half is taken, at most eight, and fills lanes from 0 upwards in candidate
order. The eligible heads of the other half fill lanes from 7 downwards in candidate order, as
long as lanes are left. A beat therefore carries eight records whenever eight heads are
eligible, and may have empty lanes between the two halves' records, which the interface
allows. With three eligible heads, all in the other half, the beat carries them in lanes 7, 6
and 5 and leaves lanes 0 to 4 empty. Priority passes to the other half in every cycle in which
the output stage can take a beat, so an eligible head is taken within two such cycles.
Assertions in the merger check both promises in every testbench run: a beat taken while eight
or more heads are eligible carries eight records, and a head passed over in one cycle that
takes a beat is taken in the next such cycle.

Filling from the two ends keeps the packer in one cycle. A lane needs only each candidate's
place within its own half, and whether the priority half has reached that lane, and never the
sum of the two halves' counts. A full rotating priority over 16 candidates, with all records
packed from lane 0, synthesized to a path 687 ps over the 938 ps period. The halves gave 45 ps
over at synthesis (5a42001), on the path from a slice's marker state through its eligibility,
the lane decision and the pop into the link FIFO's write pointer. The link FIFO prepares its
next state for both outcomes of the pop, so that the pop only selects between them. After
routing the path meets the period. In the sign-off timing of the routed unit of 5a42001
(top.phys, func SS) the packer's worst path, from a slice's open state to the output stage's
main register, has +72.9 ps of slack, and its worst path through a pop into a link FIFO's head
register +91.9 ps. The unit's worst setup slack there is +53.2 ps, at the fabric input.

The earlier packer served each pair of lanes from the four heads of two neighbouring slices
and took at most two of them. In a cycle trace of the workload (bench workload, a745755),
eight or more heads were eligible in 41% of the cycles while the beat left with fewer than
eight records, because other pairs of lanes had nothing to take. The slices, however, set the
rate. Every scanner was busy in every cycle of the measured window, and over the workload's
window both packers give 32.00 cycles a block and 6.33 records a beat (bench workload,
37cc137). The full packer matters when records wait, which happens when the mesh port is
slower than the slices. The packer's cycle model in the reference model, fed with the
workload's records at one a cycle a link, fills 7.58 records a beat and never leaves a beat
short while eight heads are eligible. The testbench's ``mesh_slow`` run holds records back
with slow ``mesh_tready`` patterns and reads 7.91 records a beat, with 4,793 of its 4,917
beats full (``+seed=10``, 49e697e).


Memories
--------

.. list-table:: Macros
   :header-rows: 1

   * - Use
     - Wrapper
     - Kit macro
     - Size (um)
     - A slice
     - Unit
     - Power a macro
   * - Block store
     - ``sxu_sram_2p_64x64``
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 8
     - 64
     - 0.6 mW
   * - Edge hash
     - ``sxu_sram_2p_64x64``
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 4
     - 32
     - 0.6 mW
   * - Case table
     - ``sxu_sram_1p_256x64``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 1
     - 8
     - 1.2 mW
   * - Vertex buffer
     - ``sxu_sram_1p_256x64``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 1
     - 8
     - 1.2 mW

A slice holds 4,213 um2 of macros (est.). The power column gives the plan's figures, 9.6 mW a
slice, which the slice's limits file also states. The sign-off command's power run takes each
macro's power from the kit's Liberty energies at the workload's clock and access rates instead,
5.87 mW for each 64x64 macro and 3.00 mW for each 256x64 macro, so the macros draw 76.4 mW of
the 87.2 mW that the slice's instances draw in that run. These figures rest on the kit's
typical-only macro views and are estimates. Every macro sits behind
a wrapper with its own behavioural model. The two-port wrapper runs both ports on one clock,
ties the write mask high, and returns the old word when a read meets a write to the same
address. None of the macros is reset. The store and hash contents are never used before they
are written or validated, and the case table keeps whatever the ring last wrote through
either reset.


Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Drives
   * - ``core_clk``
     - 938 ps (1.066 GHz)
     - 10 ns
     - the data path, dispatcher, merger and every macro
   * - ``ring_clk``
     - 4.0 ns (250 MHz)
     - 10 ns
     - the ring nodes and the configuration registers

The two clocks are asynchronous. The 1.066 GHz core clock is the LPDDR5X-8533 transfer rate
over eight. In ``shift`` mode ``scan_en`` is 1 and both clocks run at 10 ns.

Signals cross between the clocks at five places only, each through the synchronizer
wrapper:

* the iso level and enable mask are copied continuously from the ring domain to the core
  domain as one coherent word, so a core reset alone keeps them,
* each core value that a ring read returns is copied to the ring domain no more than 16 ring
  cycles before the read,
* each slice's ``blk_hold`` is synchronized into its ring node,
* each ring node's answer, ``blk_held``, is synchronized back to ``core_clk``,
* a case table write, and a write of the base counter, cross to ``core_clk`` through a
  four-phase handshake with the data held stable.

The two continuous copies use the same handshake, with a new word loaded in every round. Their
destination holds the acknowledge high while it is in reset, so the source withdraws a request
that it raised before or during that reset. The first word that the destination takes after a
reset is therefore loaded after the reset has ended, and every age given for the copies holds
across a reset of either side. A case table write or a base counter write still crossing when
the core reset asserts is instead applied after the reset.

Each reset port of ``sxu_top`` is asynchronous and active low. The top synchronizes each reset
once in ``sxu_reset_sync``, which asserts at once and releases on a clock edge, and these are
the only flops with an asynchronous reset. A short register pipeline follows. The top's own
logic leaves reset from it, and the slices' reset ports are driven from the same pipeline one
stage later, so a slice leaves reset exactly one cycle after the top in each clock domain, and
its reset ports are synchronous to their clocks. No ``blk_credit`` pulse is therefore lost.
Every other flop resets synchronously, because the kit has no scan flop with a reset.

What each reset does alone, and each reset's minimum length, are given in *Hichiriki-SXU
interface*, section Resets.


Timing budgets
--------------

Timing is signed off at SS, 0.63 V and 100 C with 5% OCV (10% on the macros' typical views),
and hold also at FF. The uncertainty is 28 ps for setup on ``core_clk``, 120 ps on
``ring_clk``, and 8 ps for hold, which leaves 910 ps of the core period. Skew across the
hierarchy stays within 100 ps.

.. list-table:: Planned budgets
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Budget
   * - Hash bank: macro read, bypass mux, two 14-bit compares with the valid flops,
       decision, register
     - The read takes 218 ps, 240 ps derated (est.). The whole path is planned at about
       500 ps, so the hash logic sits between its banks' pins.
   * - Hash write: index select across the four banks, write data and enable to the macro
     - One cycle from registers, with 50 ps of macro setup (est.).
   * - Store read to case formation: 8:1 word and lane select, 16 compares
     - One cycle, registered before the cube queue.
   * - Broadcast bus, dispatcher register to the centre register and four slices, then
       centre register to four slices
     - One cycle each, about 280 um with a fan-out of five a bit.
   * - Fabric input, 420 ps outside
     - 490 ps from the pin to the first register's setup, so the input registers sit within
       30 um of the west pins.
   * - Record packer: link head state, eligibility, place within the half, lane decision,
       then the lane select into the output stage's main register and the pop into the
       link FIFOs
     - One cycle. At synthesis the pop into a link FIFO's write pointer missed by 45 ps and
       the lane select by 22 ps (5a42001). After routing the lane select meets setup by
       +72.9 ps and the pop by +91.9 ps (top.phys, 5a42001).
   * - Mesh output, 470 ps outside
     - 440 ps from the clock edge to the pin, so the output registers sit within 30 um of
       the east pins.
   * - Ring ports, 2.0 ns outside
     - 1.88 ns inside, with the first and last ring registers near the north pins.

Long paths are cut in the RTL, not by exceptions. SLVT cells stay at or under 28% of the
cells at each level.


Floorplan
---------

The unit is a rectangle about twice as wide as tall, with two rows of four slices along a
west-east spine that holds the top's logic.

::

    north pins (ring, clocks, resets) enter through the centre channel
    +---------+  +---------+  +---------+  +---------+
    | slice 0 |  | slice 1 |  | slice 2 |  | slice 3 |   R0, ports on the south edge
    +---------+  +---------+  +---------+  +---------+
    fab_ | input, dispatcher > bus > | centre register > bus > | merger, output | mesh_
    +---------+  +---------+  +---------+  +---------+
    | slice 4 |  | slice 5 |  | slice 6 |  | slice 7 |   MX, ports on the north edge
    +---------+  +---------+  +---------+  +---------+

Slice outline
~~~~~~~~~~~~~

The outline is set by a 53.5% starting utilization, counted as cell and macro area over core
area. The floorplan script computes it from the synthesized netlist, in an even number of
rows, and keeps room for hold buffers beside the macro pin edges.

The specification's limits hold the outline to die-area goals of 19,000 um2 for the slice and
195,000 um2 for the unit. They were set at RTL freeze (5288ccf), where a 52% starting
utilization gave a slice die of 18,509 um2 and a unit die of 189,320 um2, with room for late
RTL changes that a report or a failing test calls for. Release 1.4's netlist holds 9,779 um2 of
cells and macros, and at 52% the floorplan's rule would give it a slice die of 19,408 um2, over
the goal. The floorplan therefore starts at 53.5%, which gives a slice die of 18,868 um2 and a
unit die of 193,930 um2 (release-10), both within the limits. The sign-off command checks both
levels against them.

The requirements estimate the unit at about 215,000 placed cells, 25,000 for each slice and
15,000 for the top. The unit of release-10 places 8 x 47,204 + 63,324 = 440,956 cells, spares
included, 2.05 times the estimate, and no function was cut to approach it. The table gives the
counts of each level by kind.

.. list-table:: Cells at synthesis and placed (release-10)
   :header-rows: 1
   :widths: 40 30 30

   * - Kind
     - Slice
     - Top
   * - Synthesized netlist, macros and slices aside
     - 35,318
     - 44,326
   * - Setup and slew repair and scan enable buffers, less the cells that repair removed
     - 3,600
     - 10,802
   * - Hold buffers
     - 5,684
     - 5,187
   * - Port buffers
     - 654
     - 1,214
   * - Clock tree
     - 598
     - 625
   * - Spare cells
     - 1,350
     - 1,170
   * - Placed, taps and fill aside
     - 47,204
     - 63,324

The slice synthesizes to 35,318 cells against its estimate of 25,000 because of its
registers. It has 10,431, and the 10,419 of them that become scan flops of 0.36 um2 take about
3,800 um2 alone. The vertex job queue (2,169 registers), the edge hash with its 512 valid flops
(1,494), the 10-entry cube queue of 147-bit records (1,482) and triangle assembly (835) are the
largest groups. Layout adds 11,886 cells. The scan swap replaces each flop with its scan twin
and adds no cell, and most of the 5,684 hold buffers sit on the scan chains (see Hold buffers
below).

The top synthesizes to 44,326 cells against its estimate of 15,000. It has 11,244 registers,
7,603 of them in the merger: 16 link FIFOs of eight records (5,872), the run table (848) with
its 48 13-bit units of eight bases, their held bits and the lap bit of each of the 192 chunk
slots, and the link registers (744). The dispatcher (1,300), the output and skid registers
(1,224), the unit's ring node (559) and the centre register (516) hold most of the rest. The
packer's 16-to-8 select of 64-bit records adds its logic to that, and synthesis reports no
separate count for it. Layout adds 18,998 cells, most of them the repair and scan enable
buffers and the 5,187 hold buffers.

The table gives the slice's outline.

.. list-table:: Slice outline (release-10)
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Registers at synthesis
     - 10,431, of which 10,091 on ``core_clk`` become scan flops
   * - Macros, 12 of 234.1 um2 and 2 of 702.2 um2
     - 4,213 um2 (est.)
   * - Cells and macros at synthesis
     - 9,779 um2
   * - Core, 2,656 sites of 0.054 um by 472 rows of 0.27 um
     - 143.424 x 127.440 um, 18,278 um2
   * - Utilization at the floorplan
     - 53.5%
   * - Utilization after the clock tree and repairs
     - 64%
   * - Die, with a margin of four rows (1.08 um) on each side
     - 145.584 x 129.600 um, 18,868 um2

The margin keeps the pins and the ends of the supply straps clear of each other. The scan
flops, which replace the synthesized flops after the floorplan, and the hold and repair
buffers bring the utilization from 53.5% to 64%.

The slice has 661 ports, all on its south edge, which faces the spine. Its 659 signal pins
are on M5, two tracks (0.096 um) apart, which takes 63.3 um of the 145.584 um edge. The
broadcast pins sit in the middle, the block control pins beside them (``blk_hold`` to the west,
``blk_credit``, ``blk_idle`` and ``blk_held`` to the east), the link pins towards the east end
and the ring and scan pins towards the west end. The two clock pins are on M6 at the middle of
the edge.

Inside the slice the input register, link FIFOs and ring node stand beside the pins. The eight
store macros stand in a band next to that logic, in facing pairs with one of each pair
mirrored, so that their pins share a channel of logic. The classifier and cube queue are above
them, then the case table, then the four hash banks in two facing pairs with the hash logic
between them, then the lanes. The vertex buffer sits at the east end near the link pins.
Macros keep their M4 pins, on one long edge, towards the logic and are never rotated. Every
macro has a 1 um halo, and a channel between two pin edges keeps at least 14 um of rows between
the halos.

Slices use M1 to M6. Slices 0 to 3, in the north row, are placed R0, and slices 4 to 7 are
placed MX, so every slice faces the spine.

Unit and spine
~~~~~~~~~~~~~~

The slice columns start on multiples of 1.728 um, the least common multiple of the site
(0.054 um), the M5 pitch (0.048 um) and the reserved M7 pitch (0.192 um), so every slice sees
the same tracks. The centre channel, between slices 1 and 2, carries the north pins and the
clock trunk and is kept within the 12 um that the requirements allow. The two side channels
carry no wiring below M7 and are at least 3 um, rounded up to the column step.

.. list-table:: Unit outline from the slice die of 145.584 x 129.600 um (release-10)
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Side channels
     - 3.024 um
   * - Centre channel
     - 11.664 um
   * - Width, four slices and three channels
     - 600.048 um
   * - Spine, 237 rows of 0.27 um
     - 63.990 um
   * - Height, two slices and the spine
     - 323.190 um
   * - Die area
     - 193,930 um2

Rows exist only in the spine, where the top's logic lives. The top's cells are placed in the
235 rows between the slices, and the row next to each slice edge stays empty, so that the
outer rails clear the slices. The routed unit of release-10 places 63,324 cells of 9,395 um2,
taps aside, in 38,073 um2 of rows, 24.7%, so the spine's height is set by the wires that run
along it, not by its cells.

The centre channel has 243 M5 tracks and 182 M7 tracks, every third M7 track being reserved
for the chip's buses. The north edge has 155 pins: the two clocks, 78 other inputs (both
resets, ``ring_in_valid``, ``ring_in_data``, ``scan_en`` and 66 ``scan_in``) and 75 outputs
(``ring_out_valid``, ``ring_out_data`` and 66 ``scan_out``). Every other M5 track gives only
121 places, so the pins also use the M7 tracks that are neither reserved nor taken by an M7
power strap or next to one. Of the 122 unreserved M7 tracks, the six straps of the unit's M7
grid in the channel take six and close the six free tracks beside them, which leaves 110
places. The clock pins sit on free M7 tracks at the
middle of the channel, a few tracks apart. The other inputs go west of them and the outputs
east, nearest the middle first, each on the nearest free M5 or M7 place. In the routed unit
(release-10) the pins take 82 M5 and 73 M7 places, and 39 M5 and 37 M7 places are left.

.. list-table:: Wires crossing the middle of the spine
   :header-rows: 1
   :widths: 60 40

   * - Group
     - Wires
   * - Broadcast data to the centre register
     - 512
   * - Valids of slices 2, 3, 6 and 7
     - 4
   * - ``blk_credit``, ``blk_hold``, ``blk_held`` and ``blk_idle`` of slices 2, 3, 6 and 7
     - 16
   * - Vertex and triangle links of slices 0, 1, 4 and 5, with credits
     - 400
   * - Ring, slice 1 to 2 and slice 6 to 5
     - 18
   * - Resets and scan, at most
     - 49
   * - Total, at most
     - 999

The spine has 1,333 M4 tracks and 1,000 M6 tracks, 2,333 in all, so the crossing uses 43% of
them. In the routed unit of release-10 the wires that cross the middle of the spine
(x = 300 um), the centre register's own wires included, take 611 M4 and 337 M6 tracks (41%),
and 193 more cross on M2. The crossing does not set the spine's height. The merger's wires
into the mesh port region do. A spine of 50 um overflowed in global routing where they enter
the region, and release 1.2 was routed with 60 um. With the table of 24 chunk bases a slice
that release 1.3's merger first had, global routing at 60 um overflowed in one column of places
at the region's west edge. The layout script sets the spine to 237 rows (63.99 um), which
routes with no overflow in release-10.

The mesh port region holds the output stage and the cells between it and the east pins. It is
fenced 28 um from the east edge, so that the output registers stay within 30 um of their pins,
and it stays 5 um clear of each slice row. The link pins of slices 3 and 7 lie under the
region, and the clearance lets their link registers sit beside the pins instead of west of the
fence. A band of 10 um west of the region is held to at most 40% cell density, so that the
merger's cells do not pack against the fence where its wires cross it. A two-way bus, which fed
every slice from the centre, would have put about 1,480 wires across the west half.

Pins, layers and product rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top routes to M7, and M8 and M9 carry power only. Top pins are on M4 and M6 on the west
and east edges, and on M5 and M7 on the north edge. The fabric pins are on the west edge at
the spine, the mesh pins on the east edge at the spine, and the ring, clock, reset and scan
pins on the north edge over the centre channel.

.. list-table:: Product rules
   :header-rows: 1
   :widths: 35 45 20

   * - Rule
     - Implementation
     - Check
   * - Every third M7 track over the unit, at x = 0.016 + 0.192 j um from the unit origin,
       stays free of unit shapes, M7 to M8 power vias included
     - M7 routing blockages on those 3,126 tracks (j = 0 to 3125 over the 600.048 um width)
       before routing, and M7 straps and their vias only between them
     - rule report on the routed database
   * - Clock from the root to the slice pins on M6 and M7 only, and inside slices above the
       final buffer level on M5 and M6
     - layer ranges on those nets before routing
     - rule report
   * - One site of padding each side of every cell with five or more signal pins, scan flops
       included
     - placement padding on those masters, found by query, before every placement and
       legalization
     - rule report

An M7 power strap can only be of minimum width (0.032 um) on a free track. Between two
reserved wires there is 0.160 um, while the next allowed strap width, 0.160 um, needs 0.072 um
of spacing on each side.

Power
~~~~~

The slice grid has M1 and M2 rails and M5 and M6 straps, and its M6 straps are its power pins.
The top grid has M7 straps of minimum width on one free track of every 27 (1.728 um, the slice
column step), VDD and VSS in turn. Over the slices it adds fill straps on eight more tracks of
every 27, on free tracks that are neither next to another strap nor over a slice clock pin,
because a strap that ends at the slice edge beside one that runs on breaks M7's corner spacing.
Each fill strap has a strap of the other net on the free track beside it, with the same extent,
so that over the slices every free track carries a strap except the one beside each full-height
strap and those near the slice clock pins. The cuts of two adjacent straps land on straps of
different nets, which lie apart in y, so they keep the cut spacing. M8 and M9 carry straps of
1.8 um every 5.6 um a rail, and one more VSS strap on M6 runs along the spine's north rows. The
M9 straps are the unit's supply pins, and its abstract adds the M8 straps to them.

The static drop limit of 2.5% a rail is shared between the levels, because their drops add.
The slice has 1.0% and the top 1.5%. The IR analyses take the macros' power from the sign-off
command's power run (see Macros), so most of a slice's current is drawn under its two rows of
SRAMs.

The bumps feed M9. The unit assumes each rail's bumps 40 um apart, each feeding the M9 straps
of its rail under a 16 um pad, with the VDD array starting at (20, 20) um and the VSS array at
(40, 40) um from the south-west corner. The chip may place its array at any alignment, so the
top's drop is also judged at the alignment whose first pads lie farthest from the corner,
47.9 um from it at 40 um pitch. The table gives the top level's drop from ``ir-top``, which
feeds each slice's current into its pins where its cells draw it, on the routed unit of
release-10.

.. list-table:: Top-level static IR drop by bump array (release-10)
   :header-rows: 1
   :widths: 52 24 24

   * - Bumps of each rail
     - VDD
     - VSS
   * - 40 um, nominal
     - 8.19 mV, 1.17%
     - 6.26 mV, 0.89%
   * - 40 um, worst alignment, first pad 47.9 um from the corner
     - 8.69 mV, 1.24%
     - 8.14 mV, 1.16%

A 40 um array meets the top's share at both alignments. Most of the drop at the worst alignment
lies in the run from the first pad row to the unit's south edge, where the SRAM columns of the
south slices draw their current, and M7 carries that current beside M9. On the earlier outline,
whose M7 straps stood on one track of every 18, the pair straps took the worst VSS drop from
1.57% (82ba18d, release-2) to 1.20% (3912132, release-4). The sign-off of release-10 measures
the slice's drop at 0.63% on VDD (4.43 mV) and 0.78% on VSS (5.49 mV) against its 1.0%, so
the two levels together drop at most 1.87% on VDD and 1.95% on VSS (``ir-sum``, worst
alignment), within the 2.5%. The sign-off command's own analysis of the unit, from the nominal
bumps, gives 1.16% on VDD and 0.77% on VSS.

Hold buffers
~~~~~~~~~~~~

The macros' inputs need 50 ps of hold (est.). A slice has 1,008 switching macro inputs: 78 on
each store bank (77 on one), 62 on each hash bank, 74 on the case table and 63 on the vertex
buffer. The others, the two-port macros' write masks among them, are tied. The floorplan keeps
room for five hold buffers on each switching input beside the macro's pin edge. The routed
slice of release-10 has 5,684 hold buffers. About 960 of them lead to macro inputs, about 970 to
register data inputs, and about 3,700 to the scan inputs of flops. In ``shift`` mode a chain
steps from one flop's output to the next flop's scan input with no logic between them, so these
steps need hold buffers at the FF corner.

Clock tree
----------

``core_clk`` enters at the north edge over the centre channel, runs down to the spine centre
on M7, and branches along the spine on M6 to the eight slice clock pins and to the top's
register groups. Inside a slice a tree from the pin on M5 and M6 drives the leaf buffers, and
the macro clock pins hang on the register tree. The router can still join two close buffer
inputs of that tree on M4, so the slice's flow routes any such net again after detailed routing
with M5 as its lowest layer, which leaves only the pin access below M5. ``ring_clk`` follows the same path and layers.
Clock gates are the kit's ICG cells behind ``sxu_clock_gate``, with the test enable on
``scan_en``.


Test
----

Scan flops replace every flop but the two stages of each synchronizer (``sxu_sync_bit`` and
``sxu_reset_sync``). The chains are stitched after placement, and no chain may hold more than
1,600 flops. A scan shift simulation shifts a pattern through every chain in ``shift`` mode.

Each slice has eight ``core_clk`` chains and one ``ring_clk`` chain, declared as ports in its
RTL. A slice holds 10,091 ``core_clk`` scan flops, which four chains would split into about
2,523 each, so it has eight of 1,261 or 1,262 flops. Its ring node holds 328 ``ring_clk`` scan
flops, which form the ring chain. The top joins these with its own flops into the 66 chains
listed in *Hichiriki-SXU integration notes*, section Scan.

.. list-table:: Scan chain lengths (floorplan checks, release-10)
   :header-rows: 1
   :widths: 16 26 26 16 16

   * - Chains
     - Slice part
     - Top part
     - Length
     - Room to 1,600
   * - 0 to 63, ``core_clk``
     - one core chain, 1,261 or 1,262
     - 170 or 171 of the top's 10,921 ``core_clk`` flops
     - 1,431 to 1,433
     - at least 167
   * - 64 and 65, ``ring_clk``
     - four ring chains, 1,312
     - 153 or 154 of the top's 307 ``ring_clk`` flops
     - 1,465 and 1,466
     - at least 134

The slice parts are counted by the slice's stitching stage, and the top parts and lengths by
the unit's floorplan check, both on the layouts of release-10. The unit has 94,580 scan flops in
all, 10,419 in each slice and 11,228 in the top. The top shares out its flops of each clock by
location and count. It cuts them into one region around each slice's chain ends, each region
holding a share in proportion to the number of chains that end there, and splits each region
evenly among its chains. Stitching sets no cap, so the floorplan check fails any chain over
1,600 flops. With even shares, the top's ``core_clk`` flops can grow to 21,632 (338 a chain
above the longest slice part of 1,262) and its ``ring_clk`` flops to 576 (288 a chain) before a
chain reaches the limit.

Spare cells
-----------

Both levels carry groups of spare cells, so that a fix found late, or after the masks are made,
can be done in the metal and via layers alone. A change of this kind rewires placed cells and
never moves or adds one, so every gate that it needs must already stand near the logic that it
changes. The spares are placed after global placement, in groups of 18 cells of the same kinds
at both levels, and they take part in legalization, the supply connection and routing like
every other cell.

.. list-table:: One spare group
   :header-rows: 1
   :widths: 22 8 22 22 26

   * - Kind
     - Count
     - Slice cell
     - Top cell
     - Use
   * - Inverter
     - 2
     - ``INVx2``, ``INVx4``
     - ``INVx4``, ``INVx8``
     - polarity, and a small and a large driver
   * - Buffer
     - 2
     - ``BUFx2``, ``BUFx4``
     - ``BUFx4``, ``BUFx8``
     - a split load, a longer wire, a hold delay
   * - NAND2, NOR2
     - 1 each
     - ``NAND2x1``, ``NOR2x1``
     - ``NAND2x2``, ``NOR2x2``
     - enables, qualifiers, decodes
   * - XOR2, XNOR2
     - 2 each
     - ``XOR2x2``, ``XNOR2x2``
     - ``XOR2x2``, ``XNOR2x2``
     - hash folds, parity, compares
   * - AOI21, OAI21, AOI22, OAI22
     - 1 each
     - ``x1``
     - ``x1``
     - a two-way select, a set or clear term
   * - Flip-flop without scan
     - 2
     - ``DFFHQNx1``
     - ``DFFHQNx1``
     - a pipeline stage or a state bit
   * - Tie low, tie high
     - 1 each
     - ``TIELOx1``, ``TIEHIx1``
     - ``TIELOx1``, ``TIEHIx1``
     - hold the group's inputs, and give a change its constants

A fold of more key bits into an index is the most likely change, so a group holds four
two-input exclusive gates. An XNOR2 serves as an XOR2 with one input or the output inverted.

Drive strengths follow the nets that a change repairs. In the routed slice of release-9, nine
in ten of the back end's gate outputs have a fan-out of six or less and a half-perimeter of
13.3 um or less. In the routed top of release-9, nine in ten of the merger's and the
dispatcher's gate outputs have a fan-out of seven or less and a half-perimeter of 26.3 um or
less, and a spare stands up to 20 um from its logic, so the top's gates and drivers are twice as
strong.

Groups
~~~~~~

Each level gets one group at each point of an even grid over its rows, clear of the macros
and the slices, and more groups where a cell of the logic most likely to change has no group
within a set reach. That logic is the back end in the slice (``u_back``, the hash banks' logic
among it), and the merger and the dispatcher in the top. Its cells are the registers of those
units and every gate in the fan-in of their data pins and of their macros' inputs. A new group
stands at the mean of the uncovered cells within reach of the first uncovered cell by
location. Grid groups are named for their column and row (``spare_g03_04``), the others by
their order (``spare_n016``), so that a run of the same database gives the same names.

.. list-table:: Spare groups (release-10)
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Slice
     - Top
   * - Grid pitch
     - 20 um
     - 40 um, on the spine's rows
   * - Reach from a cell of the listed logic to a group's centre
     - 10 um when placed, 12.0 um as routed
     - 20 um when placed, 25.0 um as routed
   * - Groups on the grid, and near the listed logic
     - 32 and 43
     - 30 and 35
   * - Spare cells
     - 1,350 (75 groups)
     - 1,170 (65 groups)
   * - Share of the level's placed cells
     - 2.86% of 47,204
     - 1.85% of 63,324
   * - Cell area, padding aside
     - 175 um2, 0.93% of the die
     - 172 um2, 0.09% of the die

The spares take room that the starting utilization leaves in the rows, and the unit carries
11,970 spare cells in all (eight slices and the top).

Ties, holds and flops
~~~~~~~~~~~~~~~~~~~~~

Every input of a spare is tied and every output is left open. The group's ``TIEHIx1`` holds
the inputs of the NAND2, both XNOR2, the AOI21 and the AOI22, and its ``TIELOx1`` holds all
the others, so that both tie nets have loads and either constant is at hand. The gates, the
tie cells and both tie nets are ``dont_touch``, so that no repair sizes, buffers or removes
them. The flops are not, because the tree builder stops at a ``dont_touch`` flop. Their clock
is a constant, so they lie on no timed path, and a repair that recovers area is free to size
them down.

The top's spare flops are ``DFFHQNx1`` since release 1.3, like the slice's. The top's spare stage
places them as ``DFFHQNx2``, and the setup repair that follows the clock tree sizes every one
of them down, because the flow does not hold them. All 130 top flops of release-10 stand as
``DFFHQNx1``, with half the output drive of ``DFFHQNx2`` (a load limit on ``QN`` of 46 fF
instead of 92 fF at SS). The slice's flops are placed as ``DFFHQNx1``, the smallest drive, and
no stage changed them. No other spare at either level was resized, and none was removed.

A spare flop's ``D`` and ``CLK`` are both on the group's tie-low net. To use one, you cut
``CLK`` from the tie net and join it to the nearest leaf net of the clock tree. In release-9 a
leaf buffer stands within 7.8 um of every slice group's centre (2.8 um at the median) and
within 32.1 um of every top group's centre (6.0 um at the median). The pin adds about 0.45 fF
and the wire adds more with each micrometre, which moves that leaf's arrival, so the change is
timed again before it is released. ``D`` takes the new logic and ``QN`` drives the loads.
The flop has no reset, so a state bit that needs one gets it through a spare gate on ``D``.

The spares are outside the scan chains. A flop that a later change takes from the spares can
be neither loaded nor observed by scan, so its own faults and those of the logic between it
and the next scan flop are tested only through functional paths, the stuck-at coverage falls
by those faults, and the test patterns must be generated again with the flop declared as not
scanned. If such a flop must be scanned, the chain is cut and the flop joined to it, which
changes that chain's length by one and needs new patterns too.

Thresholds and padding
~~~~~~~~~~~~~~~~~~~~~~

The gates are LVT, as fast as most repaired logic needs, and the flops and ties RVT, like the
design's flops. No spare is SLVT, so the spares lower the SLVT share of each level. A
metal-only change cannot swap a cell's threshold, since the threshold is set by base layers.
The AOI22 and the OAI22 have five signal pins, so like every such cell they get one site of
padding on each side, and the rule report counts them.

Spares at the edge hash
~~~~~~~~~~~~~~~~~~~~~~~

The set function of *Edges and the edge hash* is computed for the twelve edges of a cube in the
edge expander (``u_back.u_expander``), and the pick of one edge a bank loads the issue
register. Synthesis merges almost all of the set's exclusive-ORs into the pick's and-or gates.
In the routed slice of release-9 the fan-in of the 24 set bits of the issue register
(``edge_set``) is 393 cells, of which one is an XOR2 and one an XNOR2. A change of the set
function is therefore best made at those 24 flops. You cut each ``edge_set`` flop's ``D`` from
its net and put a spare XOR2 between them, whose other input is the key bit to fold in, taken
from the ``D`` net of the same bank's ``edge_key`` flop. A fold of one more key bit into each
set bit rewires at most the 24 ``edge_set`` flops and takes at most 24 XOR2. A key bit that is
constant in a bank, whose ``edge_key`` flop synthesis has tied low, takes no gate there, so the
fold of release 1.2 took 17 in the routed slice of release 1.1 (section Set fold of the edge
hash).


Set fold of the edge hash
-------------------------

The last term of the set function in *Edges and the edge hash* is the fold of release 1.2,
which takes z[3], y[3] and d[0] of the edge key into the set index. Release 1.2 made it in the
routed slice of release 1.1 in the metal and via layers alone, on 17 spare XOR2 gates, with
patches and ECO stages that stay in ``eco/`` and run at commit 27c9b97. Release 1.3 builds the
fold from the RTL with the rest of the design.

Output of a block
~~~~~~~~~~~~~~~~~

Under the fold a block has the same triangles and the same vertex positions as under release
1.1's set function, but it can give fewer vertex records, because fewer of its edges find their
set full. A plane across x at 0.5 gives 81 vertex records and no duplicate, against 83 records
from four duplicate lookups under release 1.1's function. The chip's reference vectors must
come from the model of the same release (``model/sxu_model.py``).

Set fold
~~~~~~~~

Release 1.1's set function leaves set bits 1 and 0 constant over a plane across one axis,
because all its crossed edges share d and a. The 25 edges of such a plane in the bank of even p
and q then fall in 16 sets, and p = 8 or q = 8 takes the set of p = 0 or q = 0 unless bits 5
and 4 differ, so some sets get a third key. The fold puts z[3] and y[3], which are p[3] and
q[3] for a plane across x, into bits 0 and 1, and the other terms mix in d[0] and z[3] for the
oblique planes and spheres.

The candidates were the folds that the spares can build at the ``edge_set`` flops: each set bit
takes at most one more key bit through one exclusive gate, the same bit in every bank. The
search, ``eco/fold_search.py`` (``make eco-fold-search``, on the patched model), starts from the
two-bit fold and from 13 random folds and changes one set bit's key bit at a time while that
lowers its score: duplicates on the axis-aligned planes first, then duplicates over every block
that it compares, then gates. It compares the planes across each axis, the bench workload, and
100 random oblique planes and 60 random spheres (seed 1234). Another 40 oblique planes and 30
spheres (seed 77), and the off-centre spheres, take no part in it. The table gives the four
folds kept, from ``python3 build/eco/src/model/sxu_model.py folds``. A figure is duplicate
lookups and vertex records a block. The gates count the set bits whose key bit is not constant
in their bank.

Release 1.2's fold came from a first version of the search, whose 60 spheres were drawn after
its oblique planes from one generator. On the table's blocks the search in ``eco/`` reaches
that fold from 3 of its 14 starts. Its best, (x[3], z[3], d[1], x[3], d[1], d[0]) with 18 gates,
has 7 duplicates fewer on the blocks that it compares (379 against 386) and 40 more on the
blocks left out (202 against 162), 581 against 548 over all, so release 1.2 keeps its fold.

.. list-table:: Folds of the set function
   :header-rows: 1
   :widths: 24 22 18 18 18

   * - Blocks
     - Release 1.1, no fold (0 gates)
     - y[3], z[3] into bits 0 and 1 (5 gates)
     - Five bits, bit 3 free (15 gates)
     - Release 1.2 (17 gates)
   * - Planes across x, y and z at every offset (48)
     - 3.33, 82.33
     - 0.00, 81.00
     - 0.00, 81.00
     - 0.00, 81.00
   * - Oblique planes compared in the search (100)
     - 4.87, 130.92
     - 4.98, 131.05
     - 2.82, 129.56
     - 2.64, 129.58
   * - Spheres compared in the search (60)
     - 5.18, 82.37
     - 5.40, 82.53
     - 2.03, 80.07
     - 2.03, 80.07
   * - Oblique planes left out of the search (40)
     - 3.58, 126.75
     - 4.47, 127.33
     - 3.30, 126.65
     - 2.90, 126.38
   * - Spheres left out of the search (30)
     - 4.33, 76.97
     - 4.13, 76.83
     - 1.07, 74.57
     - 1.20, 74.67
   * - Off-centre spheres of the cycle estimate (12)
     - 3.17, 59.75
     - 3.17, 59.75
     - 0.83, 58.00
     - 0.83, 58.00
   * - Bench workload (19)
     - 2.84, 76.84
     - 0.21, 75.79
     - 0.00, 75.63
     - 0.00, 75.63
   * - Most keys in one set
     - 5
     - 5
     - 4
     - 4

Release 1.2 takes the fold with the fewest duplicates over all these blocks. On the
axis-aligned planes it reaches none, and no such plane puts more than two keys in a set. The
two-bit fold clears the planes but leaves the oblique planes and the spheres as crowded as
release 1.1. The five-bit fold is close behind, with more duplicates on the oblique planes of
both sets and slightly fewer on the spheres left out of the search. It would take two gates
fewer.

Checks of the fold and of the unit's control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench reads its data from the folder that ``+cases=DIR`` names, ``tests/cases`` by
default. It fails before the first block when the data give an axis-aligned plane a duplicate
bound or no strict flag, so that data of another set function cannot pass. Every block of an
axis-aligned plane entry fails on any vertex record beyond its edges, in every run, and the
workload run prints ``FIGURE plane_duplicates N``, the records beyond the edges summed over its
plane blocks, which both sign-off configurations hold to 0. The ``repeat_block`` run ends on
four blocks of the checkerboard on sample plane z = 0, and fails if they give the duplicate
counter nothing to count.

The testbench also checks, at the ports, what the mutants of the unit's control showed open:

.. list-table:: Checks of the unit's control
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Check
   * - every run
     - Vertex records name chunk bases in the counter's order. From a core reset until the
       counter is preset, at most 32 values below the highest base named may stay unused (four
       open chunks a slice).
   * - ``ring``
     - With every slice enabled, each slice's register 0x00 shows no ``blk_hold``, and a case
       table write to each slice is refused.
   * - ``tag_hold``
     - The header that waits for its tag goes to slice 3 when the enable mask leaves slice 2
       alone, then slice 3 alone, and then every slice but slice 0, which each slice's block
       counter shows.
   * - ``repeat_block``
     - An idle core reset after slice 0 has counted duplicates clears every slice's counters.
   * - ``dense``
     - The checkerboard at mid level and the plane behind it go to each slice alone from a
       core reset, and every slice gives slice 0's beats in the same cycles.
   * - ``iso``
     - Slice 7 alone takes the sphere at level 455 64 times under random mesh back-pressure.


Verification
------------

The specification and a reference model come before the RTL. For each block the model gives
the vertex positions and the triangles as triples of positions, and the occupancy of the
slice's queues for a given pair order. It checks the pair order against planes at every offset
on each axis and against off-centre spheres.

The self-checking top-level testbench is written from this specification and *Hichiriki-SXU
interface* by someone other than the RTL's author. It drives the fabric and ring ports and
compares the mesh port with the model block by block, as an unordered mesh. Its scoreboard
closes each block on its end record and fails on any later record of that block, checks that
global indices are unique among live chunks and that every triangle resolves to vertices of
its block, and checks that open blocks never share a tag. An assertion checks that every
taken beat reaches its slice's input register within five cycles. A run is chosen with
``+test=NAME``. In the sign-off command's simulator each run takes under 10 s, and the eleven
together about 48 s, over the 40 s that the design description gives them, which the command
notes as slowing its netlist runs and mutants.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Stimulus and checks
   * - ``workload``
     - A sustained stream of 192 blocks with at most one surface cube in eight, planes across
       each axis and off-centre spheres among them, with ``mesh_tready`` held high. Block n
       uses entry n of the 19 entries of its group, repeated, and goes to slice n mod 8, so
       the sequence repeats every 152 blocks. The run measures from the end record of block
       23 to that of block 175, the same entry on the same slice, so the drain latency of the
       two ends is the same (a block takes 268 to 281 cycles from its scan start to its end
       record, 5a42001). It prints ``FIGURE block_interval_cycles N`` (mean interval between
       block end records, at most 32), ``FIGURE slice_block_cycles N`` (mean interval
       between the end records of the busiest slice, at most 256),
       ``FIGURE mesh_records_per_beat N`` and the mesh port's occupancy, and fails above 32
       or 256. With the simulator's probe of the scanners it also prints each slice's scan
       rate and ``FIGURE slice_scan_cycles N``, and ``FIGURE plane_duplicates N``. A reader
       on the ring reads unit and slice counters throughout, and each read must equal a value
       that the bench's own count of the port held in the ring cycles around it. The run gives
       the activity for power.
   * - ``dense``
     - Dense blocks and the checkerboard block, planes at the iso level and a crowded hash
       set among them, and a full unit released at once so that several slices open chunks
       together. Reports the cycles a block.
   * - ``iso``
     - The iso level changed every few blocks during traffic, and levels with alternate bits
       set over samples exactly at the level and one below it.
   * - ``ring``
     - Reads and writes of the unit registers, case table loads, refused case table accesses
       to enabled slices and to the unit, refused register writes to slices, targets that
       name no node passed unchanged, missing addresses read as zero, the broadcast target,
       the chunk base counter preset near its wrap with a slice left idle, and a case cleared
       to no triangles. A case table write to a held slice follows the write of the enable
       mask that releases it by one to five idle ring cycles, with a block waiting at the
       fabric port. A write that comes back done must reach the block sent after its status.
   * - ``tag_hold``
     - Slice 0 kept on two blocks of the checkerboard over the whole block while the others
       stream, so that 128 headers use every tag and header 136 must wait for the second.
       The waiting header's reservation is moved to slice 2 alone and then to slice 3 alone,
       and only slice 3 may take it.
   * - ``repeat_block``
     - One block sent 260 times, then four blocks whose full hash sets the duplicate counter
       must show (the checkerboard on sample plane z = 0, since no plane fills a set), and the
       block of three planes across x (x = 1, 2, 3, 7 and 8 inside, 243 edges), whose vertex
       records must equal its edges plus the records of its full sets.
   * - ``resets``
     - Each reset alone in mid-traffic, both together, an access in the first cycle after
       each ends, each at its minimum length from random points in traffic, and every
       counter read as zero after an idle core reset. Every slice must take blocks afterwards.
       Then slice 0 works alone through six ring resets of 40 to 100 ring cycles, and the
       first reads after each, of the mesh beat counter and of slice 0's vertex records,
       start 8 to 10 ring cycles after ``ring_rst_n`` rises. Each must equal a value that the
       bench's own count of the port held in the ring cycles around it.
   * - ``reset_sweep``
     - A core reset in each cycle of a case table write crossing between the clocks, each
       step rewriting its own case, so that a half-applied write shows in the mesh. Then a
       write of the iso level, and a write of the enable mask that moves the only enabled
       slice to another, each with a core reset of minimum length in each of the 24 core
       cycles after its last data byte and a header offered through the reset. The block
       taken after the reset must use the written level, or go to the newly enabled slice.
   * - ``backpressure``
     - ``mesh_tready`` held low while every slice gets runs of empty and single-sample blocks
       and then planes until every store half is full, and then random back-pressure on
       dense blocks that start new epochs.
   * - ``mesh_slow``
     - The workload's 192 blocks with the mesh port slower than the slices. Every 200 to 500
       cycles the seed picks a new pattern for ``mesh_tready``: 1-0 alternating, 1-1-0, or
       runs of 0 lasting 20 to 200 cycles between runs of 1 lasting 10 to 100. Records then
       wait in the links, so the packer's assertions see many heads eligible at once. It
       prints ``FIGURE mesh_slow_records_per_beat N``, the cycles with ``mesh_tready`` high
       and the full beats, and fails if a block is lost or the run stops.
   * - ``fragmented``
     - Twelve checkerboards on each face plane of samples (x, y and z at 0 and 8, 64
       surface cubes each) sent back to back to slice 0 alone, with ``mesh_tready`` high.
       It prints each face's mean interval between end records over blocks 1 to 10 and
       ``FIGURE fragmented_block_cycles N``, the slowest face's, and fails above 256.
       Counter reads run through it as in the workload.

In every run the model bounds each block's vertex records, duplicates and epochs by the fewest
and most that the orders of a cube's edges within a bank allow, at any block size. Apart from
the testbench, the
project's scripts run a scan shift simulation through every chain, a short four-state
simulation in which no control output is unknown after reset, and flat timing across the
hierarchy. Sign-off also checks the testbench on the netlists, coverage, mutants,
equivalence, clock-domain crossings, timing in both modes at both corners, the physical
checks and static IR drop.


Known risks
-----------

The requirements name three risks. The table gives how each was closed and the figures that
show it.

.. list-table:: Known risks
   :header-rows: 1
   :widths: 24 40 36

   * - Risk
     - Design
     - Result
   * - A hash bank reads its set, compares both ways and decides hit or insert in one cycle,
       a macro path at SS under the SLVT cap of 28%
     - The bank decides in the read cycle and writes the set in the next, with a bypass from
       its two youngest writes (section Edges and the edge hash). The hash logic sits between
       its banks' pins.
     - In the slice's sign-off timing of release-9 (``func`` at SS) the worst path from a
       bank's read data into bank 0's insert decision has +287.0 ps of slack. In that of
       release-10 every decision register of the four banks (hit, insert, duplicate, name and
       ways) meets setup by at least +145.6 ps (est., typical-only macro views). SLVT cells are
       3.26% of the slice's 47,204 cells, 4.60% of the top's 63,324 and 3.45% of the unit's
       440,956 (SLVT share check, release-10).
   * - A fabric beat must reach its slice's input register within five cycles of the west
       edge, without contention
     - The dispatcher reserves a store half and a free tag before it takes a header, so a
       taken beat never waits. The pipeline takes three cycles to the western slices and
       four to the eastern ones, through the dispatcher's bus register and the centre
       register.
     - An assertion in ``sxu_top`` checks in every testbench run that every beat taken at the
       west edge reaches its slice's ``bcast_valid`` within five cycles. In the unit's
       sign-off timing of release-10 (``func`` at SS) the fabric input has +66.8 ps of slack,
       the step from the dispatcher to the centre register +220.4 ps, and the bus into the
       slice pins +131.1 ps.
   * - The fabric fan-out has only two thirds of M7, beside the restricted clock trunk and
       the padded spine cells
     - A one-pass bus with a centre register puts at most 999 wires across the middle of the
       spine, 43% of its 2,333 M4 and M6 tracks (section Unit and spine). The spine is 237
       rows (63.99 um).
     - In release-10 the unit's global routing has no overflow and the router leaves 0
       violations. The rule report of release-10's hand-off counts 0 shapes on a reserved
       track, 0 clock nets off their layers and 0 padding faults at the slice and at the
       unit, over 30,047 padded cells in the spine.
