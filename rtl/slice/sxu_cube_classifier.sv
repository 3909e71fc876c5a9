// Cube classifier

module sxu_cube_classifier
  import sxu_pkg::*;
#(
  parameter int RECORD_WIDTH = 147
) (
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         scan_en,

  // pair in the read cycle
  input  logic                         pair_valid,
  input  logic [1:0]                   pair_p,
  input  logic [2:0]                   pair_y,
  input  logic [2:0]                   pair_z,
  input  logic                         pair_first,
  input  logic                         pair_last,
  input  logic                         pair_half,
  input  logic [15:0]                  pair_iso,
  input  logic [511:0]                 read_data,
  input  logic [1:0][70:0]             half_header,

  // records for the queue, in order
  output logic [1:0]                   push_count,
  output logic [2:0][RECORD_WIDTH-1:0] push_record
);

  logic [3:0][2:0][15:0]        row_sample;
  logic [3:0][2:0]              row_inside;
  logic [1:0][7:0]              cube_case;
  logic [1:0][127:0]            cube_samples;

  logic                         classified_valid;
  logic                         classified_clk;
  logic [1:0][7:0]              classified_case;
  logic [1:0][127:0]            classified_samples;
  logic [1:0]                   classified_p;
  logic [2:0]                   classified_y;
  logic [2:0]                   classified_z;
  logic                         classified_first;
  logic                         classified_last;
  logic                         classified_half;

  logic [1:0]                   surface;
  logic [3:0]                   item_valid;
  logic [3:0][RECORD_WIDTH-1:0] item_record;

  // Take the three samples x = 2p .. 2p+2 of each of the pair's four rows, indexed by
  // the row's y and z parity, and compare each once. Both cubes share the middle sample.
  for (genvar row = 0; row < 4; row++) begin : g_row
    localparam logic ROW_Y = 1'(row & 1);
    localparam logic ROW_Z = 1'((row >> 1) & 1);

    logic        tile_y;
    logic        tile_z;
    logic [2:0]  apron_bank;
    logic [15:0] apron_sample;

    // find the apron word of the row's tile
    assign tile_y = (pair_y[0] == ROW_Y) ? pair_y[1] : (pair_y[1] ^ pair_y[0]);
    assign tile_z = (pair_z[0] == ROW_Z) ? pair_z[1] : (pair_z[1] ^ pair_z[0]);
    assign apron_bank = {~tile_z, ~tile_y, 1'b0};
    assign apron_sample = read_data[{apron_bank, ROW_Z, ROW_Y, 4'b0000} +: 16];

    for (genvar offset = 0; offset < 3; offset++) begin : g_offset
      logic [2:0] sample_x;

      // x = 8 wraps to 0 here and is replaced by the apron sample
      assign sample_x = {pair_p, 1'b0} + 3'(offset);
      assign row_sample[row][offset] = (offset == 2 && pair_p == 2'd3) ? apron_sample
                                                                      : read_data[128 * row + 16 * sample_x +: 16];
      assign row_inside[row][offset] = ($signed(row_sample[row][offset]) >= $signed(pair_iso));
    end
  end

  // steer rows to corners by the pair's y and z parity
  for (genvar cube = 0; cube < 2; cube++) begin : g_cube
    for (genvar corner = 0; corner < 8; corner++) begin : g_corner
      localparam int OFFSET = cube + (corner & 1);
      localparam logic [1:0] FLIP = 2'(corner >> 1);

      logic [1:0] row;

      assign row = {pair_z[0], pair_y[0]} ^ FLIP;
      assign cube_case[cube][corner] = row_inside[row][OFFSET];
      assign cube_samples[cube][16*corner +: 16] = row_sample[row][OFFSET];
    end
  end

  // register both cubes
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      classified_valid <= 1'b0;
    end else begin
      classified_valid <= pair_valid;
    end
  end

  sxu_clock_gate u_classified_gate (
    .clk(core_clk),
    .enable(pair_valid),
    .scan_en(scan_en),
    .gated_clk(classified_clk)
  );

  always_ff @(posedge classified_clk) begin
    classified_case <= cube_case;
    classified_samples <= cube_samples;
    classified_p <= pair_p;
    classified_y <= pair_y;
    classified_z <= pair_z;
    classified_first <= pair_first;
    classified_last <= pair_last;
    classified_half <= pair_half;
  end

  // drop cubes wholly inside or outside
  for (genvar cube = 0; cube < 2; cube++) begin : g_surface
    assign surface[cube] = (classified_case[cube] != 8'h00) && (classified_case[cube] != 8'hFF);
  end

  // list block start, both cubes and block end
  assign item_valid[0] = classified_valid && classified_first;
  assign item_valid[1] = classified_valid && surface[0];
  assign item_valid[2] = classified_valid && surface[1];
  assign item_valid[3] = classified_valid && classified_last;

  assign item_record[0] = {2'd1, 9'd0, 8'd0, 57'd0, half_header[classified_half]};
  assign item_record[1] = {2'd0, classified_z, classified_y, classified_p, 1'b0,
                           classified_case[0], classified_samples[0]};
  assign item_record[2] = {2'd0, classified_z, classified_y, classified_p, 1'b1,
                           classified_case[1], classified_samples[1]};
  assign item_record[3] = {2'd2, 9'd0, 8'd0, 128'd0};

  // pack the present items into the first slots
  always_comb begin
    logic [1:0] slot;
    slot = 2'd0;
    push_record = '0;
    for (int item = 0; item < 4; item++) begin
      if (item_valid[item] && slot != 2'd3) begin
        push_record[slot] = item_record[item];
        slot = slot + 2'd1;
      end
    end
    push_count = slot;
  end

  // a pair gives at most three records
  `ifndef SYNTHESIS
  // Registers start at random in gate-level runs, so the checks wait for the first reset.
  logic reset_seen = 1'b0;
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    !(item_valid[0] && item_valid[3]))
    else $error("block start and end in one pair");
  `endif

endmodule
