// Slice ring node

module sxu_slice_ring
  import sxu_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [2:0]  slice_id,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        hold,
  output logic        held,
  input  logic        count_block,
  input  logic        count_vertex,
  input  logic        count_triangle,
  input  logic        count_duplicate,
  input  logic        count_epoch,
  output logic        table_write_valid,
  output logic [7:0]  table_write_address,
  output logic [63:0] table_write_data
);

  localparam int COUNTERS = 5;

  logic         request_valid;
  logic         request_write;
  logic         request_space;
  logic         request_accept;
  logic [7:0]   address;
  logic [63:0]  read_data;
  logic         write_valid;
  logic         write_space;
  logic [63:0]  write_data;
  logic         hold_seen;
  logic         table_ready;
  logic         table_start;
  logic         table_pending;
  logic         node_free;
  logic         free_seen;
  logic [31:0]  counts [COUNTERS];
  logic [COUNTERS-1:0] count_pulse;
  logic [32*COUNTERS-1:0] count_flat;
  logic [32*COUNTERS-1:0] count_copy;

  // The counter copy runs continuously and needs neither ready nor landed.
  /* verilator lint_off UNUSEDSIGNAL */
  logic         snapshot_ready;
  logic         snapshot_landed;
  /* verilator lint_on UNUSEDSIGNAL */

  sxu_ring_port #(.BROADCAST(1'b1)) u_port (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .node_target({1'b0, slice_id}),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_space(request_space),
    .request_accept(request_accept),
    .address(address),
    .read_data(read_data),
    .write_valid(write_valid),
    .write_space(write_space),
    .write_data(write_data)
  );

  // A case table write is taken only while the slice is held and the previous write has
  // crossed. Register writes and table reads are refused.
  always_comb begin
    if (request_space) begin
      request_accept = request_valid && request_write && hold_seen && table_ready;
    end else begin
      request_accept = request_valid && !request_write;
    end
  end

  // register reads
  always_comb begin
    case (address)
      8'h00: read_data = {60'd0, hold_seen, slice_id};
      8'h01: read_data = {32'd0, count_copy[31:0]};
      8'h02: read_data = {32'd0, count_copy[63:32]};
      8'h03: read_data = {32'd0, count_copy[95:64]};
      8'h04: read_data = {32'd0, count_copy[127:96]};
      8'h05: read_data = {32'd0, count_copy[159:128]};
      default: read_data = 64'd0;
    endcase
  end

  // see the hold in the ring domain
  sxu_sync_bit u_hold_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .async_in(hold),
    .sync_out(hold_seen)
  );

  // carry case table writes to the core
  assign table_start = write_valid && write_space;

  // An accepted table write is pending from its header until its last data byte starts the
  // crossing. A packet cut short ends it without a write.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      table_pending <= 1'b0;
    end else if (request_valid && request_space && request_accept) begin
      table_pending <= 1'b1;
    end else if (!ring_in_valid) begin
      table_pending <= 1'b0;
    end
  end

  sxu_handshake #(.WIDTH(72), .CLEAR_DATA(1'b0)) u_table_crossing (
    .source_clk(ring_clk),
    .source_rst_n(ring_rst_n),
    .source_valid(table_start),
    .source_ready(table_ready),
    .source_data({address, write_data}),
    .destination_clk(core_clk),
    .destination_rst_n(core_rst_n),
    .destination_valid(table_write_valid),
    .destination_data({table_write_address, table_write_data})
  );

  // The node is free once it no longer sees the hold and has no table write accepted or
  // crossing. The dispatcher keeps the hold up until it has seen the node held, and sends
  // the slice a block only once it sees the node free again, so every write that is marked
  // done lands while the slice is empty.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      node_free <= 1'b1;
    end else begin
      node_free <= !hold_seen && !table_pending && !table_start && table_ready;
    end
  end

  // Synchronize to the core, where a core reset reads the node as held until its state
  // has come through.
  sxu_sync_bit u_free_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .async_in(node_free),
    .sync_out(free_seen)
  );

  assign held = !free_seen;

  // count events in the core domain
  assign count_pulse = {count_epoch, count_duplicate, count_triangle, count_vertex, count_block};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        counts[i] <= 32'd0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        counts[i] <= counts[i] + 32'(count_pulse[i]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      count_flat[32*i +: 32] = counts[i];
    end
  end

  // copy the counters to the ring domain continuously
  sxu_handshake #(.WIDTH(32*COUNTERS), .CLEAR_DATA(1'b1), .CONTINUOUS(1'b1)) u_count_crossing (
    .source_clk(core_clk),
    .source_rst_n(core_rst_n),
    .source_valid(1'b1),
    .source_ready(snapshot_ready),
    .source_data(count_flat),
    .destination_clk(ring_clk),
    .destination_rst_n(ring_rst_n),
    .destination_valid(snapshot_landed),
    .destination_data(count_copy)
  );

  // table writes land only while the node answers held
  `ifndef SYNTHESIS
  // Registers start at random in gate-level runs, so the check waits for the first reset.
  logic reset_seen = 1'b0;
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    table_write_valid |-> held)
    else $error("case table write landed while the node answered free");
  `endif

endmodule
