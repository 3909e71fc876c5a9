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

  // queue space
  input  logic [3:0]         queue_count,
  input  logic               queue_pop,
  input  logic [1:0]         classified_count,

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

  logic [7:0] pair_count;
  logic [1:0] p;
  logic [2:0] y;
  logic [2:0] z;
  logic       first;
  logic       last;
  logic [2:0] issue_records;
  logic [2:0] read_records;
  logic [4:0] queue_bound;
  logic       issue;

  // map the pair counter to scrambled bit-reversed Morton coordinates
  assign p = {pair_count[4] ^ pair_count[3], pair_count[7] ^ pair_count[1]};
  assign y = {pair_count[1], pair_count[3] ^ pair_count[2], pair_count[6] ^ pair_count[0]};
  assign z = {pair_count[0], pair_count[2], pair_count[5] ^ pair_count[4]};
  assign first = (pair_count == 8'd0);
  assign last = (pair_count == 8'd255);

  // Issue a pair only when the queue can take every record that could still arrive.
  // The bound counts both cubes and a marker for each pair not yet classified,
  // because the read data is not held if the queue is full.
  assign issue_records = {1'b0, 2'd2} + {2'b00, first || last};
  assign read_records = pair_valid ? ({1'b0, 2'd2} + {2'b00, pair_first || pair_last}) : 3'd0;
  assign queue_bound = {1'b0, queue_count} - {4'b0000, queue_pop} + {3'b000, classified_count}
                     + {2'b00, read_records} + {2'b00, issue_records};
  assign issue = half_full[read_half] && (queue_bound <= 5'(CUBE_QUEUE_DEPTH));
  assign half_release = issue && last;

  // advance through the block, then switch halves with no gap
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pair_count <= '0;
      read_half <= 1'b0;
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
    end else begin
      pair_valid <= issue;
    end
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

endmodule
