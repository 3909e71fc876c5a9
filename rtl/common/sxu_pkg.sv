// Unit-wide constants

package sxu_pkg;

  // interpolator lanes per slice, 1 alone offered
  localparam int LANES = 1;

  // slices and store
  localparam int SLICES = 8;
  localparam int BANKS = 8;
  localparam int BLOCK_BEATS = 30;
  localparam int SAMPLE_BEATS = 29;

  // link flow control
  localparam int LINK_CREDITS = 8;

  // edge hash
  localparam int HASH_BANKS = 4;
  localparam int HASH_SETS = 64;

  // vertex names and sequence
  // The merger keeps a run of bases for each lap parity of each pool. Up to four blocks keep
  // their first insert chunk in the back end, and the next block start waits for one of them
  // to retire.
  localparam int EPOCH_LIMIT = 212;
  localparam int INSERT_CHUNKS = 16;
  localparam int DUPLICATE_CHUNKS = 8;
  localparam int NAME_SLOTS = INSERT_CHUNKS + DUPLICATE_CHUNKS;
  localparam int BACK_BLOCKS = 4;
  localparam int VERTEX_JOB_BITS = 76;
  localparam int VERTEX_QUEUE_DEPTH = 28;
  localparam int CUBE_QUEUE_DEPTH = 10;

  // Each hash bank has a quarter of the vertex queue, which must take the three edges
  // that one cube can put into a bank.
  localparam int VERTEX_BANK_DEPTH = VERTEX_QUEUE_DEPTH / HASH_BANKS;
  localparam int VERTEX_CREDIT_BITS = $clog2(VERTEX_BANK_DEPTH + 1);
  localparam int CUBE_COUNT_BITS = $clog2(CUBE_QUEUE_DEPTH + 1);

  // mesh record kinds
  localparam logic [1:0] KIND_EMPTY = 2'd0;
  localparam logic [1:0] KIND_BLOCK = 2'd1;
  localparam logic [1:0] KIND_VERTEX = 2'd2;
  localparam logic [1:0] KIND_TRIANGLE = 2'd3;

  // vertex link record kinds
  localparam logic [1:0] VTX_VERTEX = 2'd0;
  localparam logic [1:0] VTX_CHUNK_OPEN = 2'd1;
  localparam logic [1:0] VTX_BLOCK_START = 2'd2;
  localparam logic [1:0] VTX_BLOCK_END = 2'd3;

  // triangle link record kinds
  localparam logic [1:0] TRI_TRIANGLE = 2'd0;
  localparam logic [1:0] TRI_BLOCK_END = 2'd1;

  // ring packet
  localparam int RING_PACKET_BYTES = 10;
  localparam logic [3:0] RING_TARGET_UNIT = 4'd8;
  localparam logic [3:0] RING_TARGET_ALL = 4'd15;
  localparam logic [1:0] RING_STATUS_NONE = 2'd0;
  localparam logic [1:0] RING_STATUS_DONE = 2'd1;
  localparam logic [1:0] RING_STATUS_REFUSED = 2'd2;

endpackage
