// Cube pair scanner

module sxu_pair_scanner
  import sxu_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst_n,

  // store
  input  logic [1:0]         half_full,
  input  logic [1:0][15:0]   half_iso,
  output logic [BANKS-1:0]   read_enable,
  output logic               read_half,
  output logic [BANKS*5-1:0] read_word,
  output logic               half_release,
  output logic               release_half,

  // queue space
  input  logic [CUBE_COUNT_BITS-1:0] queue_count,
  input  logic               queue_pop,
  input  logic [1:0]         classified_count,
  output logic               replay,

  // pair in the read cycle
  output logic               pair_valid,
  output logic [1:0]         pair_p,
  output logic [2:0]         pair_y,
  output logic [2:0]         pair_z,
  output logic               pair_first,
  output logic               pair_last,
  output logic               pair_half,
  output logic [15:0]        pair_iso
);

  localparam int ROOM_BITS = $clog2(CUBE_QUEUE_DEPTH + 4);

  logic [7:0] pair_count;
  logic [1:0] p;
  logic [2:0] y;
  logic [2:0] z;
  logic       first;
  logic       last;
  logic       issue;

  logic                 check_valid;
  logic                 check_last;
  logic                 replay_wait;
  logic [ROOM_BITS-1:0] queue_next;
  logic [1:0]           pairs_behind;
  logic [7:0]           replay_count;

  // map the pair counter to scrambled bit-reversed Morton coordinates
  assign p = {pair_count[4] ^ pair_count[3], pair_count[7] ^ pair_count[1]};
  assign y = {pair_count[1], pair_count[3] ^ pair_count[2], pair_count[6] ^ pair_count[0]};
  assign z = {pair_count[0], pair_count[2], pair_count[5] ^ pair_count[4]};
  assign first = (pair_count == 8'd0);
  assign last = (pair_count == 8'd255);

  // Replay a classified pair whose records do not fit the queue, with the pairs behind it.
  // Its surface cubes are known only after the read, and the read data is not held, so the
  // pair is read again. The half stays full until its last pair is queued.
  assign queue_next = ROOM_BITS'(queue_count) - ROOM_BITS'(queue_pop)
                    + ROOM_BITS'(classified_count);
  assign replay = check_valid && (queue_next > ROOM_BITS'(CUBE_QUEUE_DEPTH));
  assign half_release = check_valid && check_last && !replay;

  // After a replay, wait for room for both cubes of a pair, so that a stalled back end
  // does not make the scanner read the same pairs over and over.
  assign issue = half_full[read_half] && !replay
              && (!replay_wait || (queue_next <= ROOM_BITS'(CUBE_QUEUE_DEPTH - 2)));

  // step back to the classified pair, issued one pair before the pair in the read cycle
  assign pairs_behind = pair_valid ? 2'd2 : 2'd1;
  assign replay_count = pair_count - 8'(pairs_behind);
  assign release_half = read_half ^ (pair_count < 8'(pairs_behind));

  // advance through the block, then switch halves with no gap
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pair_count <= '0;
      read_half <= 1'b0;
    end else if (replay) begin
      pair_count <= replay_count;
      read_half <= release_half;
    end else if (issue) begin
      pair_count <= pair_count + 8'd1;
      if (last) begin
        read_half <= ~read_half;
      end
    end
  end

  // form each bank's word address
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_address
    localparam logic BANK_Q = 1'(bank & 1);
    localparam logic BANK_Y = 1'((bank >> 1) & 1);
    localparam logic BANK_Z = 1'((bank >> 2) & 1);
    localparam int ROW_STRIDE = BANK_Y ? 4 : 5;
    localparam int APRON_BASE = (5 - int'(BANK_Y)) * (5 - int'(BANK_Z));
    localparam int APRON_STRIDE = BANK_Y ? 3 : 2;

    logic [2:0] next_y;
    logic [2:0] next_z;
    logic [2:0] row_y;
    logic [2:0] row_z;
    logic [4:0] row_word;
    logic       row_needed;

    // pick the row of this bank's parity, as a row pair
    assign next_y = 3'(({1'b0, y} + 4'd1) >> 1);
    assign next_z = 3'(({1'b0, z} + 4'd1) >> 1);
    assign row_y = (y[0] == BANK_Y) ? {1'b0, y[2:1]} : next_y;
    assign row_z = (z[0] == BANK_Z) ? {1'b0, z[2:1]} : next_z;
    assign row_word = 5'(row_z * ROW_STRIDE) + {2'b00, row_y};

    if (BANK_Q == 1'b0) begin : g_low
      logic [2:0] tile_a;
      logic [2:0] tile_b;
      logic       apron_needed;
      logic [4:0] apron_word;

      // pick the apron tile of this bank's parity
      assign tile_a = (y[1] != BANK_Y) ? {1'b0, y[2:1]} : next_y;
      assign tile_b = (z[1] != BANK_Z) ? {1'b0, z[2:1]} : next_z;
      assign apron_needed = (tile_a[0] != BANK_Y) && (tile_b[0] != BANK_Z);
      assign apron_word = 5'(APRON_BASE) + 5'(tile_b[2:1] * APRON_STRIDE) + {3'b000, tile_a[2:1]};
      assign row_needed = !p[1];

      assign read_enable[bank] = issue && (row_needed || (p == 2'd3 && apron_needed));
      assign read_word[5*bank +: 5] = p[1] ? apron_word : row_word;
    end else begin : g_high
      assign row_needed = (p != 2'd0);

      assign read_enable[bank] = issue && row_needed;
      assign read_word[5*bank +: 5] = row_word;
    end
  end

  // carry the pair into the read cycle
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pair_valid <= 1'b0;
      check_valid <= 1'b0;
      replay_wait <= 1'b0;
    end else begin
      pair_valid <= issue;
      check_valid <= pair_valid && !replay;
      replay_wait <= replay || (replay_wait && !issue);
    end
  end

  always_ff @(posedge core_clk) begin
    check_last <= pair_last;
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      pair_p <= p;
      pair_y <= y;
      pair_z <= z;
      pair_first <= first;
      pair_last <= last;
      pair_half <= read_half;
      pair_iso <= half_iso[read_half];
    end
  end

  // a replayed pair agrees with the counter on the block's last pair
  `ifndef SYNTHESIS
  // Registers start at random in gate-level runs, so the checks wait for the first reset.
  logic reset_seen = 1'b0;
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    replay |-> (check_last == (replay_count == 8'd255)))
    else $error("replayed pair out of step with the counter");
  `endif

endmodule
