Hichiriki-SXU interface
=======================

The unit ``sxu_top`` takes blocks of samples on its fabric port at the west edge and sends
vertex and triangle records on its mesh port at the east edge. You configure it and read its
status over the register ring at the north edge. Both streams are AXI4-Stream on
``core_clk``, and the ring runs on ``ring_clk``. The two clocks are asynchronous. Each of
the eight slices, ``sxu_slice``, is hardened and verified on its own ports, which are given
after the unit's.

A signal is sampled on the rising edge of its clock. A bit range [h:l] counts from bit 0, and
{a, b} puts a in the high bits.


Unit ports
----------

.. list-table:: ``sxu_top`` ports
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 938 ps
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 4.0 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``fab_tvalid``
     - in
     - 1
     - core
     - Fabric beat valid
   * - ``fab_tready``
     - out
     - 1
     - core
     - Fabric beat taken when high with ``fab_tvalid``, driven from a register
   * - ``fab_tdata``
     - in
     - 512
     - core
     - Fabric beat
   * - ``fab_tlast``
     - in
     - 1
     - core
     - High on beat 30 of each block
   * - ``mesh_tvalid``
     - out
     - 1
     - core
     - Mesh beat valid, driven from a register
   * - ``mesh_tready``
     - in
     - 1
     - core
     - Mesh beat taken when high with ``mesh_tvalid``
   * - ``mesh_tdata``
     - out
     - 512
     - core
     - Eight 64-bit records, record k in [64k+63:64k]
   * - ``mesh_tkeep``
     - out
     - 64
     - core
     - 8'hFF in [8k+7:8k] for each record present, 0 elsewhere
   * - ``mesh_tuser``
     - out
     - 16
     - core
     - Kind of record k in [2k+1:2k]
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - Ring byte valid
   * - ``ring_in_data``
     - in
     - 8
     - ring
     - Ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - Ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ring
     - Ring byte
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional use
   * - ``scan_in``
     - in
     - 66
     -
     - Scan chain inputs, chains 0 to 63 on ``core_clk``, 64 and 65 on ``ring_clk``
   * - ``scan_out``
     - out
     - 66
     -
     - Scan chain outputs, low until the chains are stitched

Each mesh output leaves a two-input select between the main register and the skid register
at the east edge, whose select is itself a register, and ``mesh_tready`` only enables
registers.


Block format
------------

A block carries the samples s(x, y, z), with x, y and z from 0 to 8, as signed 16-bit
log-odds values. It arrives as 30 beats, a header beat followed by 29 sample beats. A beat is
taken in each cycle in which ``fab_tvalid`` and ``fab_tready`` are both high, and beats of one
block need not be consecutive. You must drive ``fab_tlast`` high on the 30th beat and low on
the others. The unit frames blocks by counting beats and does not check ``fab_tlast``.

``fab_tready`` stays low for a header beat until a store half of an enabled slice has been
reserved for the block and its tag is free (see Block tags). Once a header has been taken,
``fab_tready`` stays high for the block's sample beats, except during and after a core reset.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [15:0]
     - Origin x, signed block coordinate
   * - [31:16]
     - Origin y
   * - [47:32]
     - Origin z
   * - [63:48]
     - Flags, reserved and ignored
   * - [79:64]
     - Overwritten with the unit's iso level
   * - [86:80]
     - Overwritten with the block tag
   * - [511:87]
     - Passed to the slice and ignored. Send zeros.

Store map
~~~~~~~~~

Sample beat n, for n from 1 to 29, carries word n-1 of bank b in lane b, bits [64b+63:64b].
Lanes beyond a bank's last word carry zeros. The word layout is the store map, in which the
words that cubes (2p, y, z) and (2p+1, y, z) need, for any p from 0 to 3, lie in different
banks.

Row words hold x from 0 to 7. The samples x = 4q to 4q+3 of row (y, z), for q of 0 or 1, lie
in bank 4*z[0] + 2*y[0] + q at word (z>>1)*(5 - y[0]) + (y>>1). Sample x = 4q + k sits in
bits [16k+15:16k].

Apron words hold x = 8. The four samples of the 2x2 tile of rows y = 2a, 2a+1 and z = 2b,
2b+1, for a and b from 0 to 4, share one word in bank 4*(~b[0]) + 2*(~a[0]), at word
nrows + (b>>1)*na + (a>>1). Here nrows = (5 - y0)*(5 - z0) for the bank's own y0 = bank[1] and
z0 = bank[2], and na is 3 for even a and 2 for odd a. The sample of row (2a+i, 2b+j) sits in
bits [16k+15:16k] with k = 2j + i. Rows with y = 9 or z = 9 do not exist, and their bits are
0.

Banks 0 to 7 hold 29, 25, 26, 20, 26, 20, 25 and 16 words. The table below lists the word in
each lane of each sample beat. A cell "y2 z1" is the row word of row (2, 1), holding x = 0 to 3
in even lanes and x = 4 to 7 in odd lanes. A cell "A y2-3 z0-1" is the apron word of that tile.
A cell "0" is a lane of zeros. The table is generated from the formulas above by
``beat_order.py`` in this folder, which also checks the word counts and that no cube pair
reads a bank twice.

.. include:: beat_order.inc


Cases and the case table
------------------------

Cube (x, y, z), with x, y and z from 0 to 7, has corner i at (x + i[0], y + i[1], z + i[2]).
Corner i is inside when its sample is greater than or equal to the iso level, compared as
signed numbers, and bit i of the case is set when corner i is inside. Cases 0x00 and 0xFF are
not on the surface, and their entries are never read.

.. list-table:: Edges
   :header-rows: 1

   * - Edge
     - Lower corner
     - Upper corner
     - Direction d
   * - 0
     - 0
     - 1
     - 0 (x)
   * - 1
     - 1
     - 3
     - 1 (y)
   * - 2
     - 2
     - 3
     - 0 (x)
   * - 3
     - 0
     - 2
     - 1 (y)
   * - 4
     - 4
     - 5
     - 0 (x)
   * - 5
     - 5
     - 7
     - 1 (y)
   * - 6
     - 6
     - 7
     - 0 (x)
   * - 7
     - 4
     - 6
     - 1 (y)
   * - 8
     - 0
     - 4
     - 2 (z)
   * - 9
     - 1
     - 5
     - 2 (z)
   * - 10
     - 2
     - 6
     - 2 (z)
   * - 11
     - 3
     - 7
     - 2 (z)

An edge is crossed when its two corners differ. The case table has one 64-bit entry for each
case, loaded over the ring.

.. list-table:: Case table entry
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [2:0]
     - Triangle count n, 0 to 5
   * - [3+12t+11:3+12t]
     - Triangle t, for t from 0 to 4, as {edge2, edge1, edge0} with 4 bits each
   * - [63]
     - Unused

The cube's triangles 0 to n-1 are emitted in order, each with its vertices in the order
edge0, edge1, edge2. Bit 63, the triangles from n on, and the entries of cases 0x00 and 0xFF
are ignored. The unit does not check the table. An entry with a count above 5, an
edge number above 11, or an edge that its case does not cross gives undefined records for the
blocks that use it.


Mesh records
------------

A mesh beat holds up to eight 64-bit records, record k in lane k. ``mesh_tuser[2k+1:2k]``
gives the kind of record k, and a lane of kind 0 has its ``mesh_tkeep`` bits and its data at
0. A beat with ``mesh_tvalid`` high holds at least one record. Records may sit in any lanes,
and record order is beat order and, within a beat, lane order from 0 upwards.

.. list-table:: Record kinds
   :header-rows: 1

   * - Kind
     - Record
   * - 0
     - Empty lane
   * - 1
     - Block
   * - 2
     - Vertex
   * - 3
     - Triangle

.. list-table:: Block record (kind 1)
   :header-rows: 1
   :widths: 20 40 40

   * - Bits
     - Start ([7] = 0)
     - End ([7] = 1)
   * - [6:0]
     - Tag
     - Tag
   * - [7]
     - 0
     - 1
   * - [23:8]
     - Origin x
     - Vertex records of the block
   * - [39:24]
     - Origin y
     - Triangle records of the block
   * - [55:40]
     - Origin z
     - 0
   * - [63:56]
     - 0
     - 0

.. list-table:: Vertex record (kind 2)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [20:0]
     - Global vertex index
   * - [27:21]
     - Tag of the vertex's block
   * - [39:28]
     - x
   * - [51:40]
     - y
   * - [63:52]
     - z

.. list-table:: Triangle record (kind 3)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [20:0]
     - Global index of vertex 0
   * - [41:21]
     - Global index of vertex 1
   * - [62:42]
     - Global index of vertex 2
   * - [63]
     - 0

Positions are unsigned 4.8 fixed point within the block, from 0 to 2048 (0.0 to 8.0 samples),
measured from sample (0, 0, 0). The origin in the start record is the header's, passed
unchanged.

A crossed edge runs along d from its lower corner. Let a be the lower corner's coordinate along
d, and p and q its other two coordinates. With v0 and v1 the samples at the lower and upper
corner, ``n = abs(iso - v0)``, ``dd = abs(v1 - v0)`` and ``t = floor((512*n + dd) / (2*dd))``,
from 0 to 256. The vertex lies at 256*a + t along d, and at 256*p and 256*q on the other two
axes.

A block's records follow these rules:

* its start record precedes all its vertex and triangle records,
* its end record follows all of them, and may share a beat with its last records in a higher
  lane,
* a triangle may precede the vertices that it names,
* a triangle carries no tag, and its three vertices are vertex records of its own block,
* records of different blocks and slices interleave, and any other order is free.

Every crossed edge of a block gives one vertex record, shared by all triangles of the block
that use it. An edge gives more than one record only when its hash set was full (up to four
records, one for each cube that touches it). Which sets fill depends on the slice's set
function (*Hichiriki-SXU specification*, section Set fold of the edge hash). A block of a plane
across one axis gives exactly one vertex record an edge. A block with no surface gives a start
and an end record and nothing between them.

The end record's counts are the vertex and triangle records that the block sent.

Back-pressure
~~~~~~~~~~~~~

While ``mesh_tready`` is low, a beat offered with ``mesh_tvalid`` stays on the port unchanged.
No record is ever dropped. Back-pressure reaches the slices through the merger's link credits,
and once every store half is full it holds ``fab_tready`` low for the next header. The
sample beats of a block already taken are still taken without hold.

Global vertex indices
~~~~~~~~~~~~~~~~~~~~~

A global index is base*32 + offset, where base is the 16-bit chunk base that the merger
gave the chunk and offset is the vertex's place in that chunk. Each slice has 24 chunks: 16 for
the vertices that its hash stores and 8 for duplicates. The merger gives bases a lap at a time.
When a slice opens the first chunk of a pool, the merger reserves a run of 16 consecutive bases
for the 16 insert chunks, or of 8 for the 8 duplicate chunks, starting at the next multiple of 8
at or above the base counter, and chunk k of that lap takes the run's first base plus k. The
other chunks of the lap take their bases from the same run as they open. Within one opening of
a chunk the offsets run up from 0 without a gap, and a slice sends its vertex records of each
chunk in offset order.

* A chunk may be left partly used, so each slice and chunk can leave a gap of up to 31
  indices at the top of its base's range, and a run's last bases can stay unused for a while.
* The base counter skips any run that would take a base still held, so whole ranges can be
  missing.
* A run is held from its reservation until the same slice reserves the run of the same pool
  and lap parity again, two laps later, and no other chunk is given a base of a held run.
* All records that name a global index under one assignment of its base leave the mesh port
  before any record that names it under a later assignment.
* The counter starts at 0 after a core reset and can be preset from the ring (register 0x06).
  Without a preset, a base value is assigned again only after the counter has passed every
  other value. As each slice leaves a core reset it opens its first two chunks of each pool,
  which reserves a run of 16 and a run of 8 bases, so register 0x06 reads 192 with no block
  sent, unless a write of register 0x06 was still crossing when the reset asserted.

Block tags
~~~~~~~~~~

A block's tag is its 7-bit sequence number at the west edge. It counts the headers taken
since the last core reset, from 0, modulo 128. A block is open from its start record to its
end record on the mesh port. The unit holds a header until the block that last had its tag
has sent its end record, so no two open blocks share a tag.


Register ring
-------------

The ring carries bytes, one a ``ring_clk`` cycle, with a valid bit. A packet is ten
consecutive valid bytes, and at least one idle cycle (valid low) separates two packets. You
must send all ten bytes of a packet in consecutive cycles, with the status bits at 00.

.. list-table:: Packet
   :header-rows: 1
   :widths: 15 85

   * - Byte
     - Content
   * - 0
     - Header
   * - 1
     - Register address, or the case for the case table
   * - 2 to 9
     - Data, data[7:0] first and data[63:56] last

.. list-table:: Header byte
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [7:4]
     - Target: 0 to 7 one slice, 8 the unit registers, 15 every slice. 9 to 14 reach no
       node.
   * - [3]
     - 1 write, 0 read
   * - [2]
     - Space: 1 case table, 0 registers
   * - [1:0]
     - Status: 00 not served, 01 done, 10 refused, 11 done by some targets and refused by
       others

The packet passes the unit node, then slices 0, 1, 2, 3, 7, 6, 5 and 4, and then leaves on
``ring_out``. Each node registers the stream, which adds one ring cycle, so the packet leaves
with its ten bytes still consecutive. A packet leaves ``ring_out`` 11 ring cycles after its
first byte entered ``ring_in``: the input register, the unit node, eight slices and the output
register. A node that is a target ORs its
result, 01 or 10, into the status, and for a read replaces the data bytes. A node forwards a
packet that is not its own unchanged.

A node sets the status as the header passes, before it has seen the address or data. A write
that the node marks done is applied whole after the last data byte. At the unit node a write to
an address that does not exist or is read-only is therefore marked done and has no effect. A
read of an address that does not exist returns zeros. A read takes the register's whole value at the first data byte
and returns it in the low data bytes and zeros above it, and a write uses the low bytes and ignores the rest. A refused
access changes nothing and leaves the data bytes as they were. A read with target 15 returns
the data of slice 4, the last slice it passes.

A packet that leaves ``ring_out`` with fewer than ten bytes was cut by a ring reset. Each node
applies a write whole or not at all, so after such a cut some targets of a broadcast write may
have taken it and others not.

Unit registers
~~~~~~~~~~~~~~

Target 8, space 0. The unit refuses every access to space 1, and every write while a write of
register 0x06 is still crossing to ``core_clk``.

.. list-table:: Unit registers
   :header-rows: 1
   :widths: 10 20 10 10 50

   * - Address
     - Name
     - Access
     - Width
     - Content
   * - 0x00
     - Iso level
     - RW
     - 16
     - Signed iso level, reset 0 by the ring reset
   * - 0x01
     - Enable mask
     - RW
     - 8
     - Bit s enables slice s for dispatch, reset 0 by the ring reset
   * - 0x02
     - Drained mask
     - RO
     - 8
     - Bit s is set while slice s is drained
   * - 0x03
     - Blocks taken
     - RO
     - 32
     - Headers taken at the fabric port since the last core reset
   * - 0x04
     - Blocks finished
     - RO
     - 32
     - Block end records sent on the mesh port since the last core reset
   * - 0x05
     - Mesh beats
     - RO
     - 32
     - Beats transferred on the mesh port since the last core reset
   * - 0x06
     - Chunk base counter
     - RW
     - 16
     - The next base value the merger will try to assign. A write presets it, for tests of
       its wrap, and the next run then starts at the next multiple of 8 at or above it that no
       held run covers. A read shows the next value that the merger will try, so a preset that
       lands on held bases reads back higher.

The iso level and enable mask live in the ``ring_clk`` domain and are copied continuously to
the core domain as one word, so a core reset alone keeps them. The core copy is zero until the
first copy after a core reset lands, a few cycles after it. The dispatcher stamps the core copy of
the iso level into each header as it dispatches it, so every cube of a block sees one iso level.
It picks a slice for each header by round robin over the enabled slices with a free store
half, in ascending slice number, from the slice after the one picked last, and from slice 0
after a core reset.
Reads of registers 0x02 to 0x06 return a copy no older than 16 ring cycles, and the counters
wrap at 2\ :sup:`32`.

The core copy follows a write of register 0x00 or 0x01 within 10 ring cycles of its last data
byte.

A slice is drained when its enable mask bit is clear in the core domain, no reservation or beat
is outstanding for it, both its store halves are free, and it reports ``blk_idle``. The
dispatcher then raises the slice's ``blk_hold`` once the slice's ``blk_held`` is low, and lowers
it again, after the enable bit is set, once ``blk_held`` has answered high. It sends the slice a
block only while both are low. The drained bit (register 0x02) is ``blk_hold``, so it can stay
set for a few cycles after the enable bit is set. To load a slice's case table, clear its enable
bit, wait until its drained bit is set, write the table, and set the enable bit again.

Slice registers
~~~~~~~~~~~~~~~

Target 0 to 7 or 15, space 0. All are read-only, and a slice refuses every write to space 0.
Registers 0x01 to 0x05 are 32-bit counters
that count since the last core reset and wrap at 2\ :sup:`32`, and a read returns a copy no
older than 16 ring cycles.

.. list-table:: Slice registers
   :header-rows: 1
   :widths: 10 20 70

   * - Address
     - Name
     - Content
   * - 0x00
     - Identity
     - Bit 3 is ``blk_hold`` as seen by the slice's ring node, bits [2:0] the slice number
   * - 0x01
     - Blocks done
     - Blocks whose block end record the slice has sent on its vertex link
   * - 0x02
     - Vertex records
     - Vertex records (kind 2'b00) sent. Block start, block end and chunk-open records are
       not counted.
   * - 0x03
     - Triangle records
     - Triangle records sent, block end markers not counted
   * - 0x04
     - Duplicates
     - Edges that found their hash set full
   * - 0x05
     - Epochs
     - Epochs of the duplicate names started, those at block starts included (*Hichiriki-SXU
       specification*, section Sequence numbers, names and chunks)

Case table writes
~~~~~~~~~~~~~~~~~

Target 0 to 7 or 15, space 1, address = case. The entry is the eight data bytes. The table is
write-only, and a read of space 1 is refused.

A slice marks a case table write done only when its ``blk_hold`` is high as seen by its ring
node and its previous case table write has finished crossing to ``core_clk``. Otherwise it
refuses the write. A write crosses through a four-phase handshake after its last data byte.
The node keeps ``blk_held`` high from the first cycle in which it sees ``blk_hold`` until it sees
``blk_hold`` low with no write accepted or crossing, so the slice takes no block until every
write that it marked done has been applied.

The node's view of ``blk_hold`` (bit 3 of slice register 0x00) follows these events within the
bounds below, with the ring clock at 4.0 ns and the core clock at 938 ps.

.. list-table:: The node's view of ``blk_hold``
   :header-rows: 1
   :widths: 50 50

   * - Event
     - The node's view follows within
   * - A write of the enable mask that sets the slice's bit
     - 13 ring cycles after its last data byte, and no earlier than the node's own answer to
       the hold that it is lowering
   * - The end of a disabled slice's last block
     - 4 ring cycles after the slice's ``blk_idle`` rises, which follows its block end record
       when its link credits are back
   * - ``core_rst_n`` falls
     - 4 ring cycles. A write that the node marks done in these cycles is applied once the
       reset has ended, before the slice takes a block.
   * - ``core_rst_n`` rises
     - 18 ring cycles, for a slice that is not enabled
Leave at least 16 idle ring cycles after a case table write before the next one to the same
slice, and the next one is not refused for this reason while ``core_clk`` runs. A write sent
sooner may be refused. The macro's contents are not reset. The table is unknown after power-up
until it is loaded, and keeps its contents through both resets.

A write of unit register 0x06 crosses to ``core_clk`` in the same way, and the same spacing
applies to the next register write to the unit.


Slice ports
-----------

.. list-table:: ``sxu_slice`` ports
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``, ``ring_clk``
     - in
     - 1
     -
     - Clocks
   * - ``core_rst_n``
     - in
     - 1
     - core
     - Core reset, active low, synchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring
     - Ring reset, active low, synchronous to ``ring_clk``
   * - ``slice_id``
     - in
     - 3
     -
     - Slice number, tied at the top
   * - ``bcast_valid``
     - in
     - 1
     - core
     - This slice's valid for the broadcast beat
   * - ``bcast_data``
     - in
     - 512
     - core
     - Broadcast beat, header or sample beat
   * - ``blk_credit``
     - out
     - 1
     - core
     - One-cycle pulse when a store half becomes free
   * - ``blk_hold``
     - in
     - 1
     - core
     - High while the slice is out of dispatch and drained
   * - ``blk_held``
     - out
     - 1
     - core
     - High while the ring node sees ``blk_hold`` high or still has a case table write
       accepted or crossing, and during a core reset
   * - ``blk_idle``
     - out
     - 1
     - core
     - High while the slice holds no block, cube, vertex or record in flight and has all its
       link credits
   * - ``vtx_valid``
     - out
     - 1
     - core
     - Vertex link record valid, from a register
   * - ``vtx_data``
     - out
     - 64
     - core
     - Vertex link record
   * - ``vtx_credit``
     - in
     - 1
     - core
     - One pulse for each vertex link record the merger has popped
   * - ``tri_valid``
     - out
     - 1
     - core
     - Triangle link record valid, from a register
   * - ``tri_data``
     - out
     - 32
     - core
     - Triangle link record
   * - ``tri_credit``
     - in
     - 1
     - core
     - One pulse for each triangle link record the merger has popped
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring
     - Ring from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring
     - Ring to the next node
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``scan_in``
     - in
     - 9
     -
     - Chains 0 to 7 on ``core_clk``, chain 8 on ``ring_clk``
   * - ``scan_out``
     - out
     - 9
     -
     - Chain outputs, low until the chains are stitched

Broadcast and block credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice takes ``bcast_data`` in every cycle in which its ``bcast_valid`` is high. It has no
ready signal. It counts beats itself: after reset, and after every 30th beat of a block, its
next beat is a header. The header as broadcast carries the iso level in [79:64] and the tag in
[86:80].

The slice has two store halves. After reset it pulses ``blk_credit`` twice, once for each half,
with one cycle between the pulses. After that it pulses once for each block, in the cycle after
the records of the block's last cube pair, the block end record among them, have been written
into the cube queue. A pair whose records do not fit the queue is read again and writes
nothing, so the pulse comes exactly once a block, after the slice's last read of the half. The
half is free from the cycle of the pulse on. The dispatcher sends a block only to a slice for
which it holds a credit, and sends exactly 30 beats, consecutive or not, to that slice.

Links
~~~~~

Each link carries one record in each cycle in which its valid is high. The slice sends a
record only while it holds a credit for that link. It holds eight credits for each link after
reset, spends one for each record, and gets one back with each credit pulse.

.. list-table:: Vertex link records (kind in [63:62])
   :header-rows: 1
   :widths: 22 78

   * - Kind
     - Fields
   * - 2'b00 vertex
     - [9:0] name, [16:10] tag, [28:17] x, [40:29] y, [52:41] z, [61:53] 0
   * - 2'b01 chunk open
     - [4:0] chunk slot, [5] lap of the new opening, [61:6] 0
   * - 2'b10 block start
     - [6:0] tag, [22:7] origin x, [38:23] origin y, [54:39] origin z, [61:55] 0
   * - 2'b11 block end
     - [6:0] tag, [22:7] vertex records of the block, [38:23] triangle records of the
       block, [61:39] 0

.. list-table:: Triangle link records (kind in [31:30])
   :header-rows: 1
   :widths: 22 78

   * - Kind
     - Fields
   * - 2'b00 triangle
     - [9:0] name 0, [19:10] name 1, [29:20] name 2
   * - 2'b01 block end marker
     - [6:0] tag, [29:7] 0

A name is the vertex's local index. An insert's name is {0, chunk[3:0], offset[4:0]}, in chunk
slot 0 to 15, and a duplicate's name is {1, lap, chunk[2:0], offset[4:0]}, in chunk slot 16 + chunk.
The lap bit of a duplicate name flips each time its pool wraps. The slice keeps these rules:

* a block's start record precedes its vertices on the vertex link, and its block end record
  follows them,
* the triangle link sends exactly one block end marker for every block, after the block's last
  triangle,
* blocks leave in the order in which they arrived,
* vertex records carry every allocated name once,
* a chunk-open marker precedes every vertex record of that opening,
* a triangle that names a chunk is sent only after the credit of that chunk's open marker has
  returned,
* a chunk is opened again only after every record that names its old lap has been sent and its
  credit has returned, and an insert chunk only once no block that named it is left in the
  slice.


Resets
------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously at the top's ports. The top
synchronizes each and releases its own logic a fixed number of cycles after the port rises.
Each slice leaves reset exactly one cycle after the top's logic, in each clock domain. The port
registers (``fab_tready``, ``mesh_tvalid`` and ``ring_out_valid``) are reset at the first clock
edge after the pin falls. A transfer can still complete at that edge, and none completes after
it until the reset has ended. A fabric beat taken at that edge is lost with its block.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Minimum length
   * - ``core_rst_n``
     - Low for at least 16 ``core_clk`` cycles while both clocks run
   * - ``ring_rst_n``
     - Low for at least 8 ``ring_clk`` cycles while both clocks run

These lengths cover the synchronizer, the reset pipeline to the slices and the slower side of
every handshake between the clocks. The same lengths apply to a slice's own reset ports. At
those ports a core reset clears all of the slice but its ring node, and a ring reset clears the
ring node alone.

A core reset alone
~~~~~~~~~~~~~~~~~~

A core reset clears the dispatcher, the merger, the output stage and the ``core_clk`` logic of
every slice, with all counters, tags, the base counter and the link and block credits. Blocks
and records in flight are lost, and the mesh port can stop inside a block, which then never
gets its end record. A beat offered on the mesh port and not yet taken is withdrawn. A block cut
on the fabric port is lost, and the next beat taken after the reset is a header. You must
restart the fabric stream with a header.

The ring keeps working. The iso level and enable mask are kept, and so are the case tables.
Reads of core values may be stale until the reset ends. A node sees ``blk_hold`` fall within
4 ring cycles after ``core_rst_n`` falls, and refuses case table writes from then on. A write
that it marked done before then is applied once the reset has ended, before the slice takes a
block. A node sees ``blk_hold`` again within 18 ring cycles after ``core_rst_n`` rises, for a slice
that is not enabled. After the reset ``fab_tready`` stays low until the configuration's
core copy has landed and a store half has been reserved, and each slice pulses ``blk_credit``
twice.

A ring reset alone
~~~~~~~~~~~~~~~~~~

A ring reset clears every ring node and the unit registers, so the iso level and the enable
mask return to 0. Packets on the ring are lost, and a write is never applied in part. Once the
core copy follows, no slice is enabled, so the next header waits until you set the mask again.
A block whose header was taken still completes, and records keep flowing on the mesh port. The
``core_clk`` logic, its counters and the case tables are kept.

A node drives nothing on ``ring_out`` for two ring cycles after its reset ends, and then
forwards only from the next packet that starts after an idle cycle. A packet that is under way,
or that starts in those two cycles, is dropped by that node. Measured from the pin, a packet
whose first byte enters ``ring_in`` within 7 ring cycles after ``ring_rst_n`` rises can be
dropped, and packets from the 8th cycle on pass.


Where requests meet
-------------------

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Two slices open chunks in one cycle
     - The merger takes one marker a cycle, in a free order between the slices. Each chunk
       gets its own base, and each slice's triangles into its chunk wait for its marker's
       credit.
   * - A write of the base counter meets a chunk opening
     - The order is free. An opening of a pool's first chunk reserves its run from the old
       or the preset counter, never on a held base. Other openings take their bases from the
       run that their lap already holds.
   * - A core reset meets a write of the base counter still crossing
     - The write is applied once the reset has ended, and the slices' first runs start from
       the preset value.
   * - A case table write meets a read of the table
     - They cannot meet. A write is done only while ``blk_hold`` is high, when the slice
       holds no cube, and a done write is applied before the slice takes another block.
   * - A case table write meets a previous one to the same slice still crossing
     - The new write is refused and changes nothing. The previous one completes.
   * - A case table write with target 15 finds some slices held and others not
     - Each slice decides alone, and the status is 11.
   * - A register write meets a later read of the same register
     - The iso level and enable mask read back the new value in any later packet. Core values
       are read through a copy no older than 16 ring cycles.
   * - An iso or mask write meets a header in dispatch
     - The order is free. The header takes the whole old or the whole new value, and every
       beat of a block goes to the slice reserved at its header.
   * - A slice's enable bit is cleared while it holds a reservation or blocks
     - Those blocks complete. The slice reports drained only after its last block has left
       and its credits are back.
   * - A header meets a tag still open
     - ``fab_tready`` stays low for it until the older block's end record has left the
       merger. On the mesh port that end record precedes the new block's start record.
   * - A header meets no free store half
     - ``fab_tready`` stays low for it until a slice returns a credit.
   * - A block end meets its last triangles
     - The end record follows the block's last triangle record, in a later beat or a higher
       lane of the same beat.
   * - Mesh back-pressure
     - The beat stays on the port unchanged and no record is dropped. Back-pressure reaches
       ``fab_tready`` through link credits and store halves.
   * - A ``blk_credit`` pulse meets a reservation for the same slice
     - Both are counted in that cycle.
   * - A ring reset meets a packet
     - The packet is lost, and each node applies a write whole or not at all.
   * - A core reset meets a case table write crossing
     - The write is applied whole once the reset has ended, before the slice takes a block,
       and the node takes the next write after that.
   * - Records of several slices and blocks in one beat
     - The order between slices and between blocks is free, within the rules of Mesh
       records.
