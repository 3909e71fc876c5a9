// Surface extraction slice

module sxu_slice
  import sxu_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [2:0]   slice_id,

  // broadcast bus and block credits
  input  logic         bcast_valid,
  input  logic [511:0] bcast_data,
  output logic         blk_credit,
  input  logic         blk_hold,
  output logic         blk_idle,
  output logic         blk_held,

  // vertex link
  output logic         vtx_valid,
  output logic [63:0]  vtx_data,
  input  logic         vtx_credit,

  // triangle link
  output logic         tri_valid,
  output logic [31:0]  tri_data,
  input  logic         tri_credit,

  // register ring
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  // scan
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int RECORD_WIDTH = 147;

  logic                         header_write;
  logic                         sample_write;
  logic                         write_half;
  logic [4:0]                   write_word;
  logic [511:0]                 write_data;
  logic                         block_complete;
  logic                         input_busy;

  logic [BANKS-1:0]             read_enable;
  logic                         read_half;
  logic [BANKS*5-1:0]           read_word;
  logic [511:0]                 read_data;
  logic                         half_release;
  logic                         release_half;
  logic [1:0]                   half_full;
  logic [1:0][70:0]             half_header;
  logic                         credits_pending;

  logic                         hold_reg;
  logic                         node_held;
  logic                         vtx_credit_reg;
  logic                         tri_credit_reg;

  logic                         pair_valid;
  logic [1:0]                   pair_p;
  logic [2:0]                   pair_y;
  logic [2:0]                   pair_z;
  logic                         pair_first;
  logic                         pair_last;
  logic                         pair_half;
  logic [15:0]                  pair_iso;
  logic [1:0][15:0]             half_iso;

  logic [1:0]                   push_count;
  logic                         replay;
  logic [2:0][RECORD_WIDTH-1:0] push_record;
  logic                         queue_pop;
  logic                         queue_valid;
  logic [RECORD_WIDTH-1:0]      queue_head;
  logic [CUBE_COUNT_BITS-1:0]   queue_count;
  logic                         lookup_idle;

  logic                         cube_valid;
  logic                         cube_ready;
  logic [1:0]                   cube_kind;
  logic [8:0]                   cube_pos;
  logic [7:0]                   cube_case;
  logic [63:0]                  cube_entry;
  logic [127:0]                 cube_samples;
  logic [15:0]                  cube_iso;
  logic [6:0]                   cube_tag;
  logic [47:0]                  cube_origin;
  logic                         back_idle;

  logic                         count_block;
  logic                         count_vertex;
  logic                         count_triangle;
  logic                         count_duplicate;
  logic                         count_epoch;

  logic                         table_write_valid;
  logic [7:0]                   table_write_address;
  logic [63:0]                  table_write_data;

  logic                         front_idle;

  // input register
  sxu_slice_input u_input (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .bcast_valid(bcast_valid),
    .bcast_data(bcast_data),
    .header_write(header_write),
    .sample_write(sample_write),
    .write_half(write_half),
    .write_word(write_word),
    .write_data(write_data),
    .block_complete(block_complete),
    .busy(input_busy)
  );

  // block store
  sxu_block_store u_store (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .header_write(header_write),
    .sample_write(sample_write),
    .write_half(write_half),
    .write_word(write_word),
    .write_data(write_data),
    .block_complete(block_complete),
    .read_enable(read_enable),
    .read_half(read_half),
    .read_word(read_word),
    .read_data(read_data),
    .half_release(half_release),
    .release_half(release_half),
    .half_full(half_full),
    .half_header(half_header),
    .blk_credit(blk_credit),
    .credits_pending(credits_pending)
  );

  // scanner
  assign half_iso[0] = half_header[0][63:48];
  assign half_iso[1] = half_header[1][63:48];

  sxu_pair_scanner u_scanner (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .half_full(half_full),
    .half_iso(half_iso),
    .read_enable(read_enable),
    .read_half(read_half),
    .read_word(read_word),
    .half_release(half_release),
    .release_half(release_half),
    .queue_count(queue_count),
    .queue_pop(queue_pop),
    .classified_count(push_count),
    .replay(replay),
    .pair_valid(pair_valid),
    .pair_p(pair_p),
    .pair_y(pair_y),
    .pair_z(pair_z),
    .pair_first(pair_first),
    .pair_last(pair_last),
    .pair_half(pair_half),
    .pair_iso(pair_iso)
  );

  // classifier
  sxu_cube_classifier #(
    .RECORD_WIDTH(RECORD_WIDTH)
  ) u_classifier (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .pair_valid(pair_valid && !replay),
    .pair_p(pair_p),
    .pair_y(pair_y),
    .pair_z(pair_z),
    .pair_first(pair_first),
    .pair_last(pair_last),
    .pair_half(pair_half),
    .pair_iso(pair_iso),
    .read_data(read_data),
    .half_header(half_header),
    .push_count(push_count),
    .push_record(push_record)
  );

  // cube queue
  sxu_cube_queue #(
    .RECORD_WIDTH(RECORD_WIDTH)
  ) u_queue (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .push_count(replay ? 2'd0 : push_count),
    .push_record(push_record),
    .pop(queue_pop),
    .head_valid(queue_valid),
    .head_record(queue_head),
    .count(queue_count)
  );

  // register the spine inputs at the pins
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hold_reg <= 1'b0;
      vtx_credit_reg <= 1'b0;
      tri_credit_reg <= 1'b0;
    end else begin
      hold_reg <= blk_hold;
      vtx_credit_reg <= vtx_credit;
      tri_credit_reg <= tri_credit;
    end
  end

  // case table
  sxu_case_lookup #(
    .RECORD_WIDTH(RECORD_WIDTH)
  ) u_lookup (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .head_valid(queue_valid),
    .head_record(queue_head),
    .pop(queue_pop),
    .table_write_valid(table_write_valid),
    .table_write_address(table_write_address),
    .table_write_data(table_write_data),
    .cube_valid(cube_valid),
    .cube_ready(cube_ready),
    .cube_kind(cube_kind),
    .cube_pos(cube_pos),
    .cube_case(cube_case),
    .cube_entry(cube_entry),
    .cube_samples(cube_samples),
    .cube_iso(cube_iso),
    .cube_tag(cube_tag),
    .cube_origin(cube_origin),
    .idle(lookup_idle)
  );

  // back end
  sxu_slice_back u_back (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .cube_valid(cube_valid),
    .cube_ready(cube_ready),
    .cube_kind(cube_kind),
    .cube_pos(cube_pos),
    .cube_case(cube_case),
    .cube_entry(cube_entry),
    .cube_samples(cube_samples),
    .cube_iso(cube_iso),
    .cube_tag(cube_tag),
    .cube_origin(cube_origin),
    .vtx_valid(vtx_valid),
    .vtx_data(vtx_data),
    .vtx_credit(vtx_credit_reg),
    .tri_valid(tri_valid),
    .tri_data(tri_data),
    .tri_credit(tri_credit_reg),
    .back_idle(back_idle),
    .count_block(count_block),
    .count_vertex(count_vertex),
    .count_triangle(count_triangle),
    .count_duplicate(count_duplicate),
    .count_epoch(count_epoch)
  );

  // ring node
  sxu_slice_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .slice_id(slice_id),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .hold(hold_reg),
    .held(node_held),
    .count_block(count_block),
    .count_vertex(count_vertex),
    .count_triangle(count_triangle),
    .count_duplicate(count_duplicate),
    .count_epoch(count_epoch),
    .table_write_valid(table_write_valid),
    .table_write_address(table_write_address),
    .table_write_data(table_write_data)
  );

  // report idle from a register
  assign front_idle = !input_busy && (half_full == 2'b00) && !pair_valid && (push_count == 2'd0)
                   && !queue_valid && lookup_idle && !credits_pending;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      blk_idle <= 1'b0;
    end else begin
      blk_idle <= front_idle && back_idle;
    end
  end

  // report the ring node's hold from a register, held while in reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      blk_held <= 1'b1;
    end else begin
      blk_held <= node_held;
    end
  end

  // chains are stitched after placement
  logic scan_unused;

  assign scan_unused = |scan_in;
  assign scan_out = '0;

endmodule
