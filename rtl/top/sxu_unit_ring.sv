// Unit ring node and registers

module sxu_unit_ring
  import sxu_pkg::*;
(
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              core_clk,
  input  logic              core_rst_n,

  input  logic              ring_in_valid,
  input  logic [7:0]        ring_in_data,
  output logic              ring_out_valid,
  output logic [7:0]        ring_out_data,

  output logic [15:0]       iso_level,
  output logic [SLICES-1:0] enable_mask,
  output logic              base_preset_valid,
  output logic [15:0]       base_preset_value,

  input  logic [SLICES-1:0] drained,
  input  logic              block_taken,
  input  logic [SLICES-1:0] block_finished,
  input  logic              mesh_beat,
  input  logic [15:0]       base_counter
);

  localparam int SNAPSHOT = SLICES + 3*32 + 16;

  logic                request_valid;
  logic                request_write;
  logic                request_space;
  logic                request_accept;
  logic [7:0]          address;
  logic [63:0]         read_data;
  logic                write_valid;
  logic                write_space;

  logic [15:0]         iso_register;
  logic [SLICES-1:0]   mask_register;
  logic                preset_start;
  logic                preset_ready;

  logic [31:0]         taken_count;
  logic [31:0]         finished_count;
  logic [31:0]         beat_count;
  logic                taken_low_full;
  logic                beat_low_full;
  logic [3:0]          finished_now;
  logic                taken_seen;
  logic [3:0]          finished_seen;
  logic                beat_seen;
  logic [SNAPSHOT-1:0] snapshot;

  // The continuous copies need neither ready nor landed, and the unit registers take at
  // most 16 bits of write data.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]         write_data;
  logic                config_ready;
  logic                config_landed;
  logic                snapshot_ready;
  logic                snapshot_landed;
  /* verilator lint_on UNUSEDSIGNAL */

  sxu_ring_port #(.BROADCAST(1'b0)) u_port (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .node_target(RING_TARGET_UNIT),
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

  // The unit has no case table. A write is refused while a base preset is still crossing.
  assign request_accept = request_valid && !request_space && !(request_write && !preset_ready);

  // register reads
  always_comb begin
    case (address)
      8'h00: read_data = {48'd0, iso_register};
      8'h01: read_data = {56'd0, mask_register};
      8'h02: read_data = {56'd0, snapshot[SLICES-1:0]};
      8'h03: read_data = {32'd0, snapshot[SLICES +: 32]};
      8'h04: read_data = {32'd0, snapshot[SLICES+32 +: 32]};
      8'h05: read_data = {32'd0, snapshot[SLICES+64 +: 32]};
      8'h06: read_data = {48'd0, snapshot[SLICES+96 +: 16]};
      default: read_data = 64'd0;
    endcase
  end

  // register writes
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      iso_register <= 16'd0;
      mask_register <= '0;
    end else if (write_valid && !write_space) begin
      if (address == 8'h00) begin
        iso_register <= write_data[15:0];
      end
      if (address == 8'h01) begin
        mask_register <= write_data[SLICES-1:0];
      end
    end
  end

  assign preset_start = write_valid && !write_space && address == 8'h06;

  // carry the base preset to the core
  sxu_handshake #(.WIDTH(16), .CLEAR_DATA(1'b0)) u_preset_crossing (
    .source_clk(ring_clk),
    .source_rst_n(ring_rst_n),
    .source_valid(preset_start),
    .source_ready(preset_ready),
    .source_data(write_data[15:0]),
    .destination_clk(core_clk),
    .destination_rst_n(core_rst_n),
    .destination_valid(base_preset_valid),
    .destination_data(base_preset_value)
  );

  // copy the configuration to the core continuously
  sxu_handshake #(.WIDTH(16 + SLICES), .CLEAR_DATA(1'b1), .CONTINUOUS(1'b1)) u_config_crossing (
    .source_clk(ring_clk),
    .source_rst_n(ring_rst_n),
    .source_valid(1'b1),
    .source_ready(config_ready),
    .source_data({mask_register, iso_register}),
    .destination_clk(core_clk),
    .destination_rst_n(core_rst_n),
    .destination_valid(config_landed),
    .destination_data({enable_mask, iso_level})
  );

  // count unit events
  always_comb begin
    finished_now = 4'd0;
    for (int s = 0; s < SLICES; s++) begin
      finished_now = finished_now + 4'(block_finished[s]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      taken_seen <= 1'b0;
      finished_seen <= 4'd0;
      beat_seen <= 1'b0;
      finished_count <= 32'd0;
    end else begin
      taken_seen <= block_taken;
      finished_seen <= finished_now;
      beat_seen <= mesh_beat;
      finished_count <= finished_count + 32'(finished_seen);
    end
  end

  // The event counters count in two halves. A flag, set when the low half reads all ones,
  // replaces the low half's carry chain, so the high half steps in the same cycle.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      taken_count <= 32'd0;
      taken_low_full <= 1'b0;
      beat_count <= 32'd0;
      beat_low_full <= 1'b0;
    end else begin
      if (taken_seen) begin
        taken_count[15:0] <= taken_count[15:0] + 16'd1;
        taken_low_full <= taken_count[15:0] == 16'hFFFE;
      end
      if (taken_seen && taken_low_full) begin
        taken_count[31:16] <= taken_count[31:16] + 16'd1;
      end
      if (beat_seen) begin
        beat_count[15:0] <= beat_count[15:0] + 16'd1;
        beat_low_full <= beat_count[15:0] == 16'hFFFE;
      end
      if (beat_seen && beat_low_full) begin
        beat_count[31:16] <= beat_count[31:16] + 16'd1;
      end
    end
  end

  `ifndef SYNTHESIS
  // Registers start at random in gate-level runs, so the checks wait for the first reset.
  logic reset_seen = 1'b0;
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen) taken_low_full == &taken_count[15:0]);
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen) beat_low_full == &beat_count[15:0]);
  `endif

  // copy the status to the ring continuously
  sxu_handshake #(.WIDTH(SNAPSHOT), .CLEAR_DATA(1'b1), .CONTINUOUS(1'b1)) u_status_crossing (
    .source_clk(core_clk),
    .source_rst_n(core_rst_n),
    .source_valid(1'b1),
    .source_ready(snapshot_ready),
    .source_data({base_counter, beat_count, finished_count, taken_count, drained}),
    .destination_clk(ring_clk),
    .destination_rst_n(ring_rst_n),
    .destination_valid(snapshot_landed),
    .destination_data(snapshot)
  );

endmodule
