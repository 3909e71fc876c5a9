// Surface extraction unit

module sxu_top
  import sxu_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // fabric input, west
  input  logic         fab_tvalid,
  output logic         fab_tready,
  input  logic [511:0] fab_tdata,
  input  logic         fab_tlast,

  // mesh output, east
  output logic         mesh_tvalid,
  input  logic         mesh_tready,
  output logic [511:0] mesh_tdata,
  output logic [63:0]  mesh_tkeep,
  output logic [15:0]  mesh_tuser,

  // register ring, north
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  // scan
  input  logic         scan_en,
  input  logic [65:0]  scan_in,
  output logic [65:0]  scan_out
);

  localparam int CENTRE = 4;

  // resets
  logic              core_logic_rst_n;
  logic              ring_logic_rst_n;
  logic              core_port_rst_n;
  logic              ring_port_rst_n;
  logic [SLICES-1:0] slice_core_rst_n;
  logic [SLICES-1:0] slice_ring_rst_n;

  // configuration and status
  logic [15:0]       iso_level;
  logic [SLICES-1:0] enable_mask;
  logic              base_preset_valid;
  logic [15:0]       base_preset_value;
  logic [15:0]       base_counter;
  logic              block_taken;
  logic [SLICES-1:0] beat_taken;

  // broadcast bus
  logic [SLICES-1:0] bus_valid;
  logic [511:0]      bus_data;
  logic [CENTRE-1:0] centre_valid;
  logic [511:0]      centre_data;
  logic [SLICES-1:0] centre_seen;
  logic [SLICES-1:0] bcast_valid;
  logic [511:0]      bcast_data [SLICES];

  // slice handshakes and links
  logic [SLICES-1:0] blk_credit;
  logic [SLICES-1:0] blk_hold;
  logic [SLICES-1:0] blk_idle;
  logic [SLICES-1:0] blk_held;
  logic [SLICES-1:0] vtx_valid;
  logic [63:0]       vtx_data [SLICES];
  logic [SLICES-1:0] vtx_credit;
  logic [SLICES-1:0] tri_valid;
  logic [31:0]       tri_data [SLICES];
  logic [SLICES-1:0] tri_credit;
  logic [SLICES-1:0] block_end_valid;
  logic [6:0]        block_end_tag [SLICES];

  // merger to output stage
  logic              beat_valid;
  logic              beat_ready;
  logic [511:0]      beat_data;
  logic [63:0]       beat_keep;
  logic [15:0]       beat_kind;

  // register ring
  logic              ring_in_valid_seen;
  logic [7:0]        ring_in_data_seen;
  logic              unit_ring_valid;
  logic [7:0]        unit_ring_data;
  logic [SLICES-1:0] slice_ring_in_valid;
  logic [7:0]        slice_ring_in_data [SLICES];
  logic [SLICES-1:0] slice_ring_out_valid;
  logic [7:0]        slice_ring_out_data [SLICES];

  // scan
  logic [8:0]        slice_scan_in [SLICES];
  logic [8:0]        slice_scan_out [SLICES];

  // synchronize and pipeline the resets
  sxu_reset_pipe u_core_reset (
    .clk(core_clk),
    .async_rst_n(core_rst_n),
    .logic_rst_n(core_logic_rst_n),
    .port_rst_n(core_port_rst_n),
    .slice_rst_n(slice_core_rst_n)
  );

  sxu_reset_pipe u_ring_reset (
    .clk(ring_clk),
    .async_rst_n(ring_rst_n),
    .logic_rst_n(ring_logic_rst_n),
    .port_rst_n(ring_port_rst_n),
    .slice_rst_n(slice_ring_rst_n)
  );

  // dispatch blocks
  sxu_dispatch u_dispatch (
    .core_clk(core_clk),
    .core_rst_n(core_logic_rst_n),
    .port_rst_n(core_port_rst_n),
    .fab_tvalid(fab_tvalid),
    .fab_tready(fab_tready),
    .fab_tdata(fab_tdata),
    .enable_mask(enable_mask),
    .iso_level(iso_level),
    .blk_credit(blk_credit),
    .blk_idle(blk_idle),
    .blk_hold(blk_hold),
    .blk_held(blk_held),
    .block_end_valid(block_end_valid),
    .block_end_tag(block_end_tag),
    .bus_valid(bus_valid),
    .bus_data(bus_data),
    .centre_valid(centre_seen),
    .block_taken(block_taken),
    .beat_taken(beat_taken)
  );

  // The beat count alone marks headers, so the last-beat flag carries nothing.
  /* verilator lint_off UNUSEDSIGNAL */
  logic fab_last_unused;
  assign fab_last_unused = fab_tlast;
  /* verilator lint_on UNUSEDSIGNAL */

  // re-drive the bus at the unit centre for slices 2, 3, 6 and 7
  sxu_bcast_centre u_bcast_centre (
    .core_clk(core_clk),
    .core_rst_n(core_logic_rst_n),
    .west_valid({bus_valid[7], bus_valid[6], bus_valid[3], bus_valid[2]}),
    .west_data(bus_data),
    .east_valid(centre_valid),
    .east_data(centre_data)
  );

  assign centre_seen = {centre_valid[3], centre_valid[2], 2'b00, centre_valid[1], centre_valid[0], 2'b00};
  assign bcast_valid = {centre_valid[3], centre_valid[2], bus_valid[5], bus_valid[4],
                        centre_valid[1], centre_valid[0], bus_valid[1], bus_valid[0]};
  assign bcast_data[0] = bus_data;
  assign bcast_data[1] = bus_data;
  assign bcast_data[2] = centre_data;
  assign bcast_data[3] = centre_data;
  assign bcast_data[4] = bus_data;
  assign bcast_data[5] = bus_data;
  assign bcast_data[6] = centre_data;
  assign bcast_data[7] = centre_data;

  // merge the links
  sxu_merger u_merger (
    .core_clk(core_clk),
    .core_rst_n(core_logic_rst_n),
    .vtx_valid(vtx_valid),
    .vtx_data(vtx_data),
    .vtx_credit(vtx_credit),
    .tri_valid(tri_valid),
    .tri_data(tri_data),
    .tri_credit(tri_credit),
    .base_preset_valid(base_preset_valid),
    .base_preset_value(base_preset_value),
    .base_counter(base_counter),
    .block_end_valid(block_end_valid),
    .block_end_tag(block_end_tag),
    .beat_ready(beat_ready),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_keep(beat_keep),
    .beat_kind(beat_kind)
  );

  // drive the mesh port
  sxu_mesh_out u_mesh_out (
    .core_clk(core_clk),
    .core_rst_n(core_logic_rst_n),
    .port_rst_n(core_port_rst_n),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_keep(beat_keep),
    .beat_kind(beat_kind),
    .mesh_tvalid(mesh_tvalid),
    .mesh_tready(mesh_tready),
    .mesh_tdata(mesh_tdata),
    .mesh_tkeep(mesh_tkeep),
    .mesh_tuser(mesh_tuser)
  );

  // register the ring at the north pins
  always_ff @(posedge ring_clk) begin
    if (!ring_port_rst_n) begin
      ring_in_valid_seen <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_in_valid_seen <= ring_in_valid;
      ring_out_valid <= slice_ring_out_valid[4];
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_in_data_seen <= ring_in_data;
    ring_out_data <= slice_ring_out_data[4];
  end

  sxu_unit_ring u_unit_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_logic_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_logic_rst_n),
    .ring_in_valid(ring_in_valid_seen),
    .ring_in_data(ring_in_data_seen),
    .ring_out_valid(unit_ring_valid),
    .ring_out_data(unit_ring_data),
    .iso_level(iso_level),
    .enable_mask(enable_mask),
    .base_preset_valid(base_preset_valid),
    .base_preset_value(base_preset_value),
    .drained(blk_hold),
    .block_taken(block_taken),
    .block_finished(block_end_valid),
    .mesh_beat(mesh_tvalid && mesh_tready),
    .base_counter(base_counter)
  );

  // ring order: unit, slices 0, 1, 2, 3, 7, 6, 5, 4
  assign slice_ring_in_valid[0] = unit_ring_valid;
  assign slice_ring_in_data[0] = unit_ring_data;
  assign slice_ring_in_valid[1] = slice_ring_out_valid[0];
  assign slice_ring_in_data[1] = slice_ring_out_data[0];
  assign slice_ring_in_valid[2] = slice_ring_out_valid[1];
  assign slice_ring_in_data[2] = slice_ring_out_data[1];
  assign slice_ring_in_valid[3] = slice_ring_out_valid[2];
  assign slice_ring_in_data[3] = slice_ring_out_data[2];
  assign slice_ring_in_valid[7] = slice_ring_out_valid[3];
  assign slice_ring_in_data[7] = slice_ring_out_data[3];
  assign slice_ring_in_valid[6] = slice_ring_out_valid[7];
  assign slice_ring_in_data[6] = slice_ring_out_data[7];
  assign slice_ring_in_valid[5] = slice_ring_out_valid[6];
  assign slice_ring_in_data[5] = slice_ring_out_data[6];
  assign slice_ring_in_valid[4] = slice_ring_out_valid[5];
  assign slice_ring_in_data[4] = slice_ring_out_data[5];

  // Scan chains are stitched after placement. Each slice takes its eight core chains from
  // its own inputs, and the ring chains run through slices 0 to 3 and 4 to 7.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_scan_in[s][7:0] = scan_in[8*s +: 8];
    end
    slice_scan_in[0][8] = scan_in[64];
    slice_scan_in[1][8] = slice_scan_out[0][8];
    slice_scan_in[2][8] = slice_scan_out[1][8];
    slice_scan_in[3][8] = slice_scan_out[2][8];
    slice_scan_in[4][8] = scan_in[65];
    slice_scan_in[5][8] = slice_scan_out[4][8];
    slice_scan_in[6][8] = slice_scan_out[5][8];
    slice_scan_in[7][8] = slice_scan_out[6][8];
  end

  assign scan_out = '0;

  // slices
  sxu_slice u_slice0 (
    .core_clk(core_clk),
    .core_rst_n(slice_core_rst_n[0]),
    .ring_clk(ring_clk),
    .ring_rst_n(slice_ring_rst_n[0]),
    .slice_id(3'd0),
    .bcast_valid(bcast_valid[0]),
    .bcast_data(bcast_data[0]),
    .blk_credit(blk_credit[0]),
    .blk_hold(blk_hold[0]),
    .blk_idle(blk_idle[0]),
    .blk_held(blk_held[0]),
    .vtx_valid(vtx_valid[0]),
    .vtx_data(vtx_data[0]),
    .vtx_credit(vtx_credit[0]),
    .tri_valid(tri_valid[0]),
    .tri_data(tri_data[0]),
    .tri_credit(tri_credit[0]),
    .ring_in_valid(slice_ring_in_valid[0]),
    .ring_in_data(slice_ring_in_data[0]),
    .ring_out_valid(slice_ring_out_valid[0]),
    .ring_out_data(slice_ring_out_data[0]),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[0]),
    .scan_out(slice_scan_out[0])
  );

  sxu_slice u_slice1 (
    .core_clk(core_clk),
    .core_rst_n(slice_core_rst_n[1]),
    .ring_clk(ring_clk),
    .ring_rst_n(slice_ring_rst_n[1]),
    .slice_id(3'd1),
    .bcast_valid(bcast_valid[1]),
    .bcast_data(bcast_data[1]),
    .blk_credit(blk_credit[1]),
    .blk_hold(blk_hold[1]),
    .blk_idle(blk_idle[1]),
    .blk_held(blk_held[1]),
    .vtx_valid(vtx_valid[1]),
    .vtx_data(vtx_data[1]),
    .vtx_credit(vtx_credit[1]),
    .tri_valid(tri_valid[1]),
    .tri_data(tri_data[1]),
    .tri_credit(tri_credit[1]),
    .ring_in_valid(slice_ring_in_valid[1]),
    .ring_in_data(slice_ring_in_data[1]),
    .ring_out_valid(slice_ring_out_valid[1]),
    .ring_out_data(slice_ring_out_data[1]),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[1]),
    .scan_out(slice_scan_out[1])
  );

  sxu_slice u_slice2 (
    .core_clk(core_clk),
    .core_rst_n(slice_core_rst_n[2]),
    .ring_clk(ring_clk),
    .ring_rst_n(slice_ring_rst_n[2]),
    .slice_id(3'd2),
    .bcast_valid(bcast_valid[2]),
    .bcast_data(bcast_data[2]),
    .blk_credit(blk_credit[2]),
    .blk_hold(blk_hold[2]),
    .blk_idle(blk_idle[2]),
    .blk_held(blk_held[2]),
    .vtx_valid(vtx_valid[2]),
    .vtx_data(vtx_data[2]),
    .vtx_credit(vtx_credit[2]),
    .tri_valid(tri_valid[2]),
    .tri_data(tri_data[2]),
    .tri_credit(tri_credit[2]),
    .ring_in_valid(slice_ring_in_valid[2]),
    .ring_in_data(slice_ring_in_data[2]),
    .ring_out_valid(slice_ring_out_valid[2]),
    .ring_out_data(slice_ring_out_data[2]),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[2]),
    .scan_out(slice_scan_out[2])
  );

  sxu_slice u_slice3 (
    .core_clk(core_clk),
    .core_rst_n(slice_core_rst_n[3]),
    .ring_clk(ring_clk),
    .ring_rst_n(slice_ring_rst_n[3]),
    .slice_id(3'd3),
    .bcast_valid(bcast_valid[3]),
    .bcast_data(bcast_data[3]),
    .blk_credit(blk_credit[3]),
    .blk_hold(blk_hold[3]),
    .blk_idle(blk_idle[3]),
    .blk_held(blk_held[3]),
    .vtx_valid(vtx_valid[3]),
    .vtx_data(vtx_data[3]),
    .vtx_credit(vtx_credit[3]),
    .tri_valid(tri_valid[3]),
    .tri_data(tri_data[3]),
    .tri_credit(tri_credit[3]),
    .ring_in_valid(slice_ring_in_valid[3]),
    .ring_in_data(slice_ring_in_data[3]),
    .ring_out_valid(slice_ring_out_valid[3]),
    .ring_out_data(slice_ring_out_data[3]),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[3]),
    .scan_out(slice_scan_out[3])
  );

  sxu_slice u_slice4 (
    .core_clk(core_clk),
    .core_rst_n(slice_core_rst_n[4]),
    .ring_clk(ring_clk),
    .ring_rst_n(slice_ring_rst_n[4]),
    .slice_id(3'd4),
    .bcast_valid(bcast_valid[4]),
    .bcast_data(bcast_data[4]),
    .blk_credit(blk_credit[4]),
    .blk_hold(blk_hold[4]),
    .blk_idle(blk_idle[4]),
    .blk_held(blk_held[4]),
    .vtx_valid(vtx_valid[4]),
    .vtx_data(vtx_data[4]),
    .vtx_credit(vtx_credit[4]),
    .tri_valid(tri_valid[4]),
    .tri_data(tri_data[4]),
    .tri_credit(tri_credit[4]),
    .ring_in_valid(slice_ring_in_valid[4]),
    .ring_in_data(slice_ring_in_data[4]),
    .ring_out_valid(slice_ring_out_valid[4]),
    .ring_out_data(slice_ring_out_data[4]),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[4]),
    .scan_out(slice_scan_out[4])
  );

  sxu_slice u_slice5 (
    .core_clk(core_clk),
    .core_rst_n(slice_core_rst_n[5]),
    .ring_clk(ring_clk),
    .ring_rst_n(slice_ring_rst_n[5]),
    .slice_id(3'd5),
    .bcast_valid(bcast_valid[5]),
    .bcast_data(bcast_data[5]),
    .blk_credit(blk_credit[5]),
    .blk_hold(blk_hold[5]),
    .blk_idle(blk_idle[5]),
    .blk_held(blk_held[5]),
    .vtx_valid(vtx_valid[5]),
    .vtx_data(vtx_data[5]),
    .vtx_credit(vtx_credit[5]),
    .tri_valid(tri_valid[5]),
    .tri_data(tri_data[5]),
    .tri_credit(tri_credit[5]),
    .ring_in_valid(slice_ring_in_valid[5]),
    .ring_in_data(slice_ring_in_data[5]),
    .ring_out_valid(slice_ring_out_valid[5]),
    .ring_out_data(slice_ring_out_data[5]),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[5]),
    .scan_out(slice_scan_out[5])
  );

  sxu_slice u_slice6 (
    .core_clk(core_clk),
    .core_rst_n(slice_core_rst_n[6]),
    .ring_clk(ring_clk),
    .ring_rst_n(slice_ring_rst_n[6]),
    .slice_id(3'd6),
    .bcast_valid(bcast_valid[6]),
    .bcast_data(bcast_data[6]),
    .blk_credit(blk_credit[6]),
    .blk_hold(blk_hold[6]),
    .blk_idle(blk_idle[6]),
    .blk_held(blk_held[6]),
    .vtx_valid(vtx_valid[6]),
    .vtx_data(vtx_data[6]),
    .vtx_credit(vtx_credit[6]),
    .tri_valid(tri_valid[6]),
    .tri_data(tri_data[6]),
    .tri_credit(tri_credit[6]),
    .ring_in_valid(slice_ring_in_valid[6]),
    .ring_in_data(slice_ring_in_data[6]),
    .ring_out_valid(slice_ring_out_valid[6]),
    .ring_out_data(slice_ring_out_data[6]),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[6]),
    .scan_out(slice_scan_out[6])
  );

  sxu_slice u_slice7 (
    .core_clk(core_clk),
    .core_rst_n(slice_core_rst_n[7]),
    .ring_clk(ring_clk),
    .ring_rst_n(slice_ring_rst_n[7]),
    .slice_id(3'd7),
    .bcast_valid(bcast_valid[7]),
    .bcast_data(bcast_data[7]),
    .blk_credit(blk_credit[7]),
    .blk_hold(blk_hold[7]),
    .blk_idle(blk_idle[7]),
    .blk_held(blk_held[7]),
    .vtx_valid(vtx_valid[7]),
    .vtx_data(vtx_data[7]),
    .vtx_credit(vtx_credit[7]),
    .tri_valid(tri_valid[7]),
    .tri_data(tri_data[7]),
    .tri_credit(tri_credit[7]),
    .ring_in_valid(slice_ring_in_valid[7]),
    .ring_in_data(slice_ring_in_data[7]),
    .ring_out_valid(slice_ring_out_valid[7]),
    .ring_out_data(slice_ring_out_data[7]),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[7]),
    .scan_out(slice_scan_out[7])
  );

  // check that every fabric beat reaches its slice within five cycles
  logic [2:0] beats_pending [SLICES];
  logic [3:0] beats_recent [SLICES];

  always_ff @(posedge core_clk) begin
    if (!core_logic_rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        beats_pending[s] <= 3'd0;
        beats_recent[s] <= 4'd0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        beats_pending[s] <= beats_pending[s] + 3'(beat_taken[s]) - 3'(bcast_valid[s]);
        beats_recent[s] <= {beats_recent[s][2:0], beat_taken[s]};
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_latency_check
    `ifndef SYNTHESIS
    // Registers start at random in gate-level runs, so the checks wait for the first reset.
    logic reset_seen = 1'b0;
    always @(posedge core_clk) begin
      if (!core_logic_rst_n) begin
        reset_seen <= 1'b1;
      end
    end

    assert property (@(posedge core_clk) disable iff (!core_logic_rst_n || !reset_seen)
      bcast_valid[s] |-> beats_pending[s] != 3'd0);
    assert property (@(posedge core_clk) disable iff (!core_logic_rst_n || !reset_seen)
      beats_pending[s] - 3'(bcast_valid[s]) <= 3'($countones(beats_recent[s])));
    `endif
  end

endmodule
