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
  logic [SLICES-1:0] chunk_selected;
  logic              chunk_assign;
  logic [63:0]       vtx_record [SLICES];
  logic [1:0]        vtx_record_kind [SLICES];
  logic [63:0]       tri_record [SLICES];

  // chunk runs, in units of eight bases, one run for each slice, pool and lap parity
  // An insert run keeps both of its units, so that neither the probe nor the rebase adds.
  localparam int UNIT_BITS = 13;
  logic [UNIT_BITS-1:0] insert_low [SLICES][2];
  logic [UNIT_BITS-1:0] insert_high [SLICES][2];
  logic [UNIT_BITS-1:0] duplicate_unit [SLICES][2];
  logic [1:0]        insert_held [SLICES];
  logic [1:0]        duplicate_held [SLICES];
  logic [NAME_SLOTS-1:0] slot_lap [SLICES];

  // base probe
  logic [UNIT_BITS-1:0] probe_unit;
  logic [UNIT_BITS-1:0] probe_next;
  logic [UNIT_BITS-1:0] probe_after;
  logic [UNIT_BITS-1:0] probe_beyond;
  logic              preset_partial;
  logic [UNIT_BITS-1:0] preset_unit;
  logic [UNIT_BITS-1:0] preset_next;
  logic              probe_done;
  logic              probe_pair;
  logic              first_held;
  logic              second_held;
  logic              skip_one;
  logic              skip_two;
  logic              settle;

  // marker decisions
  logic [SLICES-1:0] reserve_insert;
  logic [SLICES-1:0] reserve_duplicate;
  logic              select_valid;
  logic              select_insert;
  logic              select_duplicate;
  logic              select_reserves;
  logic              select_load;
  logic [SLICES-1:0] select_request;
  logic              run_fits;
  logic              reserve;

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

  // find the markers that open a lap of their pool
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      reserve_insert[s] = chunk_request[s] && vtx_head[s][4:0] == 5'd0;
      reserve_duplicate[s] = chunk_request[s] && vtx_head[s][4:0] == 5'(INSERT_CHUNKS);
    end
  end

  // Select the next marker a cycle ahead of its assignment. A marker stays at its head until
  // assigned, so the selection and its kind stay true, and the assignment and the pop need
  // no arbitration in their cycle.
  assign select_load = !select_valid || chunk_assign;
  assign select_request = chunk_request & ~chunk_selected;
  assign select_reserves = select_insert || select_duplicate;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      select_valid <= 1'b0;
      chunk_selected <= '0;
      select_insert <= 1'b0;
      select_duplicate <= 1'b0;
    end else if (select_load) begin
      select_valid <= |select_request;
      chunk_selected <= chunk_grant;
      select_insert <= |(chunk_grant & reserve_insert);
      select_duplicate <= |(chunk_grant & reserve_duplicate);
    end
  end

  // The probe unit is checked against every held run while probe_done is low. It is skipped
  // when held, and skipped with the unit after it when that one is held and the selected
  // marker wants an insert run. Held runs change only by a reservation, which restarts the
  // check, so a settled result stays true until it is used.
  always_comb begin
    first_held = 1'b0;
    second_held = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      for (int l = 0; l < 2; l++) begin
        if (insert_held[s][l]) begin
          first_held = first_held | (insert_low[s][l] == probe_unit)
                     | (insert_high[s][l] == probe_unit);
          second_held = second_held | (insert_low[s][l] == probe_next)
                      | (insert_high[s][l] == probe_next);
        end
        if (duplicate_held[s][l]) begin
          first_held = first_held | (duplicate_unit[s][l] == probe_unit);
          second_held = second_held | (duplicate_unit[s][l] == probe_next);
        end
      end
    end
  end

  assign probe_after = probe_next + UNIT_BITS'(1);
  // A preset stays in the counter, which reads it back, and the probe starts at the next
  // multiple of 8 at or above it.
  assign preset_partial = base_preset_value[2:0] != 3'd0;
  assign preset_unit = base_preset_value[15:3] + UNIT_BITS'(preset_partial);
  assign preset_next = base_preset_value[15:3] + (preset_partial ? UNIT_BITS'(2) : UNIT_BITS'(1));
  assign probe_beyond = probe_next + UNIT_BITS'(2);

  assign skip_two = probe_done ? !probe_pair && select_insert
                               : second_held && (first_held || select_insert);
  assign skip_one = !probe_done && first_held && !second_held;
  assign settle = !probe_done && !skip_one && !skip_two;

  // assign a marker, a run opener only on a settled probe that fits it
  assign run_fits = probe_done && (probe_pair || !select_insert) && !base_preset_valid;
  assign chunk_assign = select_valid && (!select_reserves || run_fits);
  assign reserve = chunk_assign && select_reserves;

  `ifndef SYNTHESIS
  // Registers start at random in gate-level runs, so the checks wait for the first reset.
  logic reset_seen = 1'b0;
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // check the runs
  logic [UNIT_BITS-1:0] reserved_last;
  logic              reserve_overlap;
  logic              replaced_lap_open;
  logic              name_unreserved;
  logic              duplicate_lap_wrong;

  assign reserved_last = select_insert ? probe_next : probe_unit;

  function automatic logic run_covers(input logic held, input logic [UNIT_BITS-1:0] unit,
                                      input logic [UNIT_BITS-1:0] first,
                                      input logic [UNIT_BITS-1:0] last);
    return held && (unit == first || unit == last);
  endfunction

  function automatic logic name_has_run(input logic [NAME_SLOTS-1:0] laps,
                                        input logic [1:0] inserts,
                                        input logic [1:0] duplicates,
                                        input logic [9:5] name);
    if (name[9]) begin
      return duplicates[laps[INSERT_CHUNKS + int'(name[7:5])]];
    end
    return inserts[laps[{1'b0, name[8:5]}]];
  endfunction

  function automatic logic lap_differs(input logic [NAME_SLOTS-1:0] laps, input logic [9:5] name);
    return name[9] && name[8] != laps[INSERT_CHUNKS + int'(name[7:5])];
  endfunction

  always_comb begin
    reserve_overlap = 1'b0;
    replaced_lap_open = 1'b0;
    name_unreserved = 1'b0;
    duplicate_lap_wrong = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      logic       lap;
      logic [1:0] held;
      lap = vtx_head[s][5];
      held = select_insert ? insert_held[s] : duplicate_held[s];

      for (int l = 0; l < 2; l++) begin
        reserve_overlap = reserve_overlap
                        | run_covers(insert_held[s][l], insert_low[s][l], probe_unit, reserved_last)
                        | run_covers(insert_held[s][l], insert_high[s][l], probe_unit, reserved_last)
                        | run_covers(duplicate_held[s][l], duplicate_unit[s][l], probe_unit, reserved_last);
      end

      // A slot still on the replaced lap has the parity of the new one.
      if (reserve && chunk_selected[s] && held[lap]) begin
        for (int c = 0; c < NAME_SLOTS; c++) begin
          if ((c < INSERT_CHUNKS) == select_insert && slot_lap[s][c] == lap) begin
            replaced_lap_open = 1'b1;
          end
        end
      end

      if (vtx_take[s] && vtx_head[s][63:62] == VTX_VERTEX) begin
        name_unreserved = name_unreserved
                        | !name_has_run(slot_lap[s], insert_held[s], duplicate_held[s], vtx_head[s][9:5]);
        duplicate_lap_wrong = duplicate_lap_wrong | lap_differs(slot_lap[s], vtx_head[s][9:5]);
      end
      if (tri_take[s]) begin
        for (int n = 0; n < 3; n++) begin
          name_unreserved = name_unreserved
                          | !name_has_run(slot_lap[s], insert_held[s], duplicate_held[s], tri_head[s][10*n+5 +: 5]);
          duplicate_lap_wrong = duplicate_lap_wrong | lap_differs(slot_lap[s], tri_head[s][10*n+5 +: 5]);
        end
      end
    end
  end

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen) reserve |-> !reserve_overlap)
    else $error("chunk run reserved over a held run");
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen) reserve |-> !replaced_lap_open)
    else $error("chunk 0 opened while a slot of its pool still belongs to the lap that it replaces");
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen) !name_unreserved)
    else $error("name rebased from a slot whose lap has no run");
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen) !duplicate_lap_wrong)
    else $error("duplicate name whose lap bit differs from its slot's lap");
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    probe_next == probe_unit + UNIT_BITS'(1)
    && base_counter[15:3] + UNIT_BITS'(base_counter[2:0] != 3'd0) == probe_unit)
    else $error("base counter and probe out of step");
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    select_valid |-> $onehot(chunk_selected) && (chunk_selected & ~chunk_request) == '0)
    else $error("selected marker left its head before its assignment");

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
  `endif

  sxu_round_robin #(.N(SLICES)) u_chunk_pick (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .request(select_request),
    .advance(select_load),
    .grant(chunk_grant)
  );

  // step the probe and the base counter
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      base_counter <= 16'd0;
      probe_unit <= '0;
      probe_next <= UNIT_BITS'(1);
      probe_done <= 1'b0;
      probe_pair <= 1'b0;
    end else if (base_preset_valid) begin
      base_counter <= base_preset_value;
      probe_unit <= preset_unit;
      probe_next <= preset_next;
      probe_done <= 1'b0;
    end else if (reserve) begin
      base_counter <= {select_insert ? probe_after : probe_next, 3'd0};
      probe_unit <= select_insert ? probe_after : probe_next;
      probe_next <= select_insert ? probe_beyond : probe_after;
      probe_done <= 1'b0;
    end else begin
      if (skip_two) begin
        base_counter <= {probe_after, 3'd0};
        probe_unit <= probe_after;
        probe_next <= probe_beyond;
        probe_done <= 1'b0;
      end else if (skip_one) begin
        base_counter <= {probe_next, 3'd0};
        probe_unit <= probe_next;
        probe_next <= probe_after;
      end else if (settle) begin
        probe_done <= 1'b1;
        probe_pair <= !second_held;
      end
    end
  end

  // hold the runs and the lap of every slot
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        insert_held[s] <= '0;
        duplicate_held[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (reserve && chunk_selected[s] && select_insert) begin
          insert_held[s][vtx_head[s][5]] <= 1'b1;
        end
        if (reserve && chunk_selected[s] && select_duplicate) begin
          duplicate_held[s][vtx_head[s][5]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      for (int l = 0; l < 2; l++) begin
        if (reserve && chunk_selected[s] && select_insert && vtx_head[s][5] == 1'(l)) begin
          insert_low[s][l] <= probe_unit;
          insert_high[s][l] <= probe_next;
        end
        if (reserve && chunk_selected[s] && select_duplicate && vtx_head[s][5] == 1'(l)) begin
          duplicate_unit[s][l] <= probe_unit;
        end
      end
      for (int c = 0; c < NAME_SLOTS; c++) begin
        if (chunk_assign && chunk_selected[s] && vtx_head[s][4:0] == 5'(c)) begin
          slot_lap[s][c] <= vtx_head[s][5];
        end
      end
    end
  end

  // rebase names and build mesh records
  // Insert names (bit 9 low) take chunk k of the slot's insert run, whose unit is the run's
  // low or high one by k[3]. Duplicate names take their slot's duplicate run.
  function automatic logic [20:0] rebase(input logic [NAME_SLOTS-1:0] laps,
                                         input logic [UNIT_BITS-1:0] low [2],
                                         input logic [UNIT_BITS-1:0] high [2],
                                         input logic [UNIT_BITS-1:0] duplicate [2],
                                         input logic [9:0] name);
    logic                 lap;
    logic [UNIT_BITS-1:0] unit;
    if (name[9]) begin
      lap = laps[INSERT_CHUNKS + int'(name[7:5])];
      unit = duplicate[lap];
    end else begin
      lap = laps[{1'b0, name[8:5]}];
      unit = name[8] ? high[lap] : low[lap];
    end
    return {unit, name[7:0]};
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
          vtx_record[s] = {vtx_head[s][52:10],
                           rebase(slot_lap[s], insert_low[s], insert_high[s], duplicate_unit[s], vtx_head[s][9:0])};
          vtx_record_kind[s] = KIND_VERTEX;
        end
      endcase
      tri_record[s][63] = 1'b0;
      for (int n = 0; n < 3; n++) begin
        tri_record[s][21*n +: 21] = rebase(slot_lap[s], insert_low[s], insert_high[s], duplicate_unit[s],
                                           tri_head[s][10*n +: 10]);
      end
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
  assign vtx_pop = vtx_take | (chunk_selected & {SLICES{chunk_assign}});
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
