// Link merger and record packer

module sxu_merger
  import sxu_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst_n,

  input  logic [SLICES-1:0] vtx_valid,
  input  logic [63:0]       vtx_data [SLICES],
  output logic [SLICES-1:0] vtx_credit,
  input  logic [SLICES-1:0] tri_valid,
  input  logic [31:0]       tri_data [SLICES],
  output logic [SLICES-1:0] tri_credit,

  input  logic              base_preset_valid,
  input  logic [15:0]       base_preset_value,
  output logic [15:0]       base_counter,

  output logic [SLICES-1:0] block_end_valid,
  output logic [6:0]        block_end_tag [SLICES],

  input  logic              beat_ready,
  output logic              beat_valid,
  output logic [511:0]      beat_data,
  output logic [63:0]       beat_keep,
  output logic [15:0]       beat_kind
);

  localparam int CANDIDATES = 2 * SLICES;

  // link registers at the spine
  logic [SLICES-1:0] vtx_link_valid;
  logic [63:0]       vtx_link_data [SLICES];
  logic [SLICES-1:0] tri_link_valid;
  logic [31:0]       tri_link_data [SLICES];

  // FIFO heads
  logic [SLICES-1:0] vtx_head_valid;
  logic [63:0]       vtx_head [SLICES];
  logic [SLICES-1:0] tri_head_valid;
  logic [31:0]       tri_head [SLICES];
  logic [SLICES-1:0] vtx_pop;
  logic [SLICES-1:0] tri_pop;

  // block order per slice
  logic [SLICES-1:0] block_open;
  logic [SLICES-1:0] triangles_done;

  // head decisions
  logic [SLICES-1:0] vtx_emit;
  logic [SLICES-1:0] tri_emit;
  logic [SLICES-1:0] tri_marker;
  logic [SLICES-1:0] chunk_request;
  logic [SLICES-1:0] chunk_grant;
  logic              chunk_assign;
  logic [63:0]       vtx_record [SLICES];
  logic [1:0]        vtx_record_kind [SLICES];
  logic [63:0]       tri_record [SLICES];

  // chunk tables, one base for each slot of each slice
  logic [15:0]       chunk_base [SLICES][NAME_SLOTS];
  logic [SLICES*NAME_SLOTS-1:0] chunk_valid;
  logic              base_free;
  logic [15:0]       base_probe;
  logic              probe_held;
  logic              counter_held;

  // packer
  logic              priority_half;
  logic [SLICES-1:0] place [2][SLICES];
  logic [SLICES-1:0] first_taken;
  logic [CANDIDATES-1:0] want;
  logic [CANDIDATES-1:0] chosen;
  logic [63:0]       candidate_record [CANDIDATES];
  logic [1:0]        candidate_kind [CANDIDATES];
  logic [SLICES-1:0] vtx_take;
  logic [SLICES-1:0] tri_take;
  logic [SLICES-1:0] lane_valid;
  logic [63:0]       lane_record [SLICES];
  logic [1:0]        lane_kind [SLICES];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      vtx_link_valid <= '0;
      tri_link_valid <= '0;
    end else begin
      vtx_link_valid <= vtx_valid;
      tri_link_valid <= tri_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    vtx_link_data <= vtx_data;
    tri_link_data <= tri_data;
  end

  // queue each link
  for (genvar s = 0; s < SLICES; s++) begin : g_link
    sxu_link_fifo #(.WIDTH(64), .DEPTH(LINK_CREDITS)) u_vtx_fifo (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .push(vtx_link_valid[s]),
      .push_data(vtx_link_data[s]),
      .pop(vtx_pop[s]),
      .head_valid(vtx_head_valid[s]),
      .head_data(vtx_head[s])
    );

    sxu_link_fifo #(.WIDTH(32), .DEPTH(LINK_CREDITS)) u_tri_fifo (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .push(tri_link_valid[s]),
      .push_data(tri_link_data[s]),
      .pop(tri_pop[s]),
      .head_valid(tri_head_valid[s]),
      .head_data(tri_head[s])
    );
  end

  // Triangles wait for the block start and the end record waits for the triangle end
  // marker, both from registered state, so a slice's two records in one beat never
  // need an order between them.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      vtx_emit[s] = vtx_head_valid[s]
                 && (vtx_head[s][63:62] == VTX_VERTEX
                  || (vtx_head[s][63:62] == VTX_BLOCK_START && !block_open[s])
                  || (vtx_head[s][63:62] == VTX_BLOCK_END && triangles_done[s]));
      chunk_request[s] = vtx_head_valid[s] && vtx_head[s][63:62] == VTX_CHUNK_OPEN;
      tri_emit[s] = tri_head_valid[s] && block_open[s] && !triangles_done[s]
                 && tri_head[s][31:30] != TRI_BLOCK_END;
      tri_marker[s] = tri_head_valid[s] && block_open[s] && !triangles_done[s]
                   && tri_head[s][31:30] == TRI_BLOCK_END;
    end
  end

  // Bases are checked against the tables a cycle ahead. base_probe equals base_counter until
  // that value is found free (base_free), and then the value after it. A table gains only the
  // base being given out, so a free value stays free. A probe value that an entry drops in
  // the same cycle is still skipped, which leaves a gap but never shares a base.
  always_comb begin
    probe_held = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      for (int c = 0; c < NAME_SLOTS; c++) begin
        if (chunk_valid[s*NAME_SLOTS+c] && chunk_base[s][c] == base_probe) begin
          probe_held = 1'b1;
        end
      end
    end
  end

  assign chunk_assign = |chunk_request && base_free && !base_preset_valid;

  // check that a base given out is held nowhere
  always_comb begin
    counter_held = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      for (int c = 0; c < NAME_SLOTS; c++) begin
        if (chunk_valid[s*NAME_SLOTS+c] && chunk_base[s][c] == base_counter) begin
          counter_held = 1'b1;
        end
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

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen) chunk_assign |-> !counter_held);

  // A beat is full whenever eight records are eligible, and a head passed over in one cycle
  // that takes a beat is taken in the next, when its half has priority.
  logic [CANDIDATES-1:0] passed_over;
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      passed_over <= '0;
    end else if (beat_ready) begin
      passed_over <= want & ~chosen;
    end
  end

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    beat_ready && $countones(want) >= SLICES |-> $countones(lane_valid) == SLICES)
    else $error("beat left with fewer than eight records while eight were eligible");
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    beat_ready |-> (passed_over & want & ~chosen) == '0)
    else $error("eligible link head passed over in two cycles that took a beat");
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    base_probe == (base_free ? base_counter + 16'd1 : base_counter));
  `endif

  sxu_round_robin #(.N(SLICES)) u_chunk_pick (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .request(chunk_request),
    .advance(chunk_assign),
    .grant(chunk_grant)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      base_counter <= 16'd0;
      base_probe <= 16'd0;
      base_free <= 1'b0;
      chunk_valid <= '0;
    end else begin
      if (base_preset_valid) begin
        base_counter <= base_preset_value;
        base_probe <= base_preset_value;
        base_free <= 1'b0;
      end else if (!base_free) begin
        if (probe_held) begin
          base_counter <= base_probe + 16'd1;
        end
        base_probe <= base_probe + 16'd1;
        base_free <= !probe_held;
      end else if (chunk_assign) begin
        base_counter <= probe_held ? base_probe + 16'd1 : base_probe;
        base_probe <= base_probe + 16'd1;
        base_free <= !probe_held;
      end
      for (int s = 0; s < SLICES; s++) begin
        for (int c = 0; c < NAME_SLOTS; c++) begin
          if (chunk_assign && chunk_grant[s] && vtx_head[s][4:0] == 5'(c)) begin
            chunk_valid[s*NAME_SLOTS + c] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      for (int c = 0; c < NAME_SLOTS; c++) begin
        if (chunk_assign && chunk_grant[s] && vtx_head[s][4:0] == 5'(c)) begin
          chunk_base[s][c] <= base_counter;
        end
      end
    end
  end

  // rebase names and build mesh records
  // Insert names (bit 9 low) use slots 0 to 15 and duplicate names slots 16 to 23.
  function automatic logic [20:0] rebase(input logic [15:0] bases [NAME_SLOTS], input logic [9:0] name);
    logic [15:0] base;
    if (name[9]) begin
      base = bases[INSERT_CHUNKS + int'(name[7:5])];
    end else begin
      base = bases[{1'b0, name[8:5]}];
    end
    return {base, name[4:0]};
  endfunction

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      case (vtx_head[s][63:62])
        VTX_BLOCK_START: begin
          vtx_record[s] = {8'd0, vtx_head[s][54:7], 1'b0, vtx_head[s][6:0]};
          vtx_record_kind[s] = KIND_BLOCK;
        end
        VTX_BLOCK_END: begin
          vtx_record[s] = {24'd0, vtx_head[s][38:7], 1'b1, vtx_head[s][6:0]};
          vtx_record_kind[s] = KIND_BLOCK;
        end
        default: begin
          vtx_record[s] = {vtx_head[s][52:10], rebase(chunk_base[s], vtx_head[s][9:0])};
          vtx_record_kind[s] = KIND_VERTEX;
        end
      endcase
      tri_record[s] = {1'b0,
                       rebase(chunk_base[s], tri_head[s][29:20]),
                       rebase(chunk_base[s], tri_head[s][19:10]),
                       rebase(chunk_base[s], tri_head[s][9:0])};
    end
  end

  // Every link head that may travel is a candidate, vertex link of slice s at 2s and
  // triangle link at 2s+1. The priority half (slices 0 to 3 or 4 to 7) fills lanes from 0
  // upwards and the other half from 7 downwards, each in candidate order, so a lane never
  // needs the other half's count. Priority swaps in every cycle that can take a beat, so
  // a waiting head leaves within two of them.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      priority_half <= 1'b0;
    end else if (beat_ready) begin
      priority_half <= !priority_half;
    end
  end

  // find each candidate's place within its half
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      want[2*s] = vtx_emit[s];
      want[2*s+1] = tri_emit[s];
      candidate_record[2*s] = vtx_record[s];
      candidate_record[2*s+1] = tri_record[s];
      candidate_kind[2*s] = vtx_record_kind[s];
      candidate_kind[2*s+1] = KIND_TRIANGLE;
    end
    for (int h = 0; h < 2; h++) begin
      logic [2:0] ahead;
      ahead = '0;
      for (int j = 0; j < SLICES; j++) begin
        place[h][j] = '0;
        if (want[SLICES*h+j]) begin
          place[h][j][ahead] = 1'b1;
        end
        ahead = ahead + 3'(want[SLICES*h+j]);
      end
    end
  end

  // fill the lanes, the priority half first
  always_comb begin
    logic [SLICES-1:0] first_place [SLICES];
    logic [SLICES-1:0] second_place [SLICES];
    logic [CANDIDATES-1:0] first_of;

    for (int j = 0; j < SLICES; j++) begin
      first_place[j] = priority_half ? place[1][j] : place[0][j];
      second_place[j] = priority_half ? place[0][j] : place[1][j];
    end
    for (int k = 0; k < SLICES; k++) begin
      first_taken[k] = 1'b0;
      for (int j = 0; j < SLICES; j++) begin
        first_taken[k] = first_taken[k] | first_place[j][k];
      end
    end
    for (int i = 0; i < CANDIDATES; i++) begin
      first_of[i] = (i >= SLICES) == priority_half;
    end

    for (int k = 0; k < SLICES; k++) begin
      lane_valid[k] = 1'b0;
      lane_record[k] = '0;
      lane_kind[k] = KIND_EMPTY;
      for (int i = 0; i < CANDIDATES; i++) begin
        logic pick;
        pick = first_of[i] ? place[i / SLICES][i % SLICES][k]
                           : place[i / SLICES][i % SLICES][SLICES-1-k] && !first_taken[k];
        if (pick) begin
          lane_valid[k] = 1'b1;
          lane_record[k] = lane_record[k] | candidate_record[i];
          lane_kind[k] = lane_kind[k] | candidate_kind[i];
        end
      end
    end

    // take what found a lane
    for (int i = 0; i < CANDIDATES; i++) begin
      logic [SLICES-1:0] mine;
      mine = place[i / SLICES][i % SLICES];
      if (first_of[i]) begin
        chosen[i] = |mine;
      end else begin
        chosen[i] = 1'b0;
        for (int k = 0; k < SLICES; k++) begin
          chosen[i] = chosen[i] | (mine[SLICES-1-k] && !first_taken[k]);
        end
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      vtx_take[s] = chosen[2*s] && beat_ready;
      tri_take[s] = chosen[2*s+1] && beat_ready;
    end
  end

  assign beat_valid = |want;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      beat_data[64*k +: 64] = lane_record[k];
      beat_keep[8*k +: 8] = {8{lane_valid[k]}};
      beat_kind[2*k +: 2] = lane_kind[k];
    end
  end

  // pop heads
  assign vtx_pop = vtx_take | (chunk_grant & {SLICES{chunk_assign}});
  assign tri_pop = tri_take | tri_marker;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      block_open <= '0;
      triangles_done <= '0;
      block_end_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        block_end_valid[s] <= vtx_take[s] && vtx_head[s][63:62] == VTX_BLOCK_END;
        if (vtx_take[s] && vtx_head[s][63:62] == VTX_BLOCK_START) begin
          block_open[s] <= 1'b1;
        end else if (vtx_take[s] && vtx_head[s][63:62] == VTX_BLOCK_END) begin
          block_open[s] <= 1'b0;
        end
        if (tri_marker[s]) begin
          triangles_done[s] <= 1'b1;
        end else if (vtx_take[s] && vtx_head[s][63:62] == VTX_BLOCK_END) begin
          triangles_done[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      block_end_tag[s] <= vtx_head[s][6:0];
    end
  end

  // return credits
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      vtx_credit <= '0;
      tri_credit <= '0;
    end else begin
      vtx_credit <= vtx_pop;
      tri_credit <= tri_pop;
    end
  end

endmodule
