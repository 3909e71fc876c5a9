// Slice back end

module sxu_slice_back
  import sxu_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // surface cube stream
  input  logic         cube_valid,
  output logic         cube_ready,
  input  logic [1:0]   cube_kind,
  input  logic [8:0]   cube_pos,
  input  logic [7:0]   cube_case,
  input  logic [63:0]  cube_entry,
  input  logic [127:0] cube_samples,
  input  logic [15:0]  cube_iso,
  input  logic [6:0]   cube_tag,
  input  logic [47:0]  cube_origin,

  // vertex link
  output logic         vtx_valid,
  output logic [63:0]  vtx_data,
  input  logic         vtx_credit,

  // triangle link
  output logic         tri_valid,
  output logic [31:0]  tri_data,
  input  logic         tri_credit,

  // status
  output logic         back_idle,
  output logic         count_block,
  output logic         count_vertex,
  output logic         count_triangle,
  output logic         count_duplicate,
  output logic         count_epoch
);

  // admission state
  logic        pipe_busy;
  logic [3:0]  admit_room;
  logic [8:0]  admit_epoch;
  logic [7:0]  epoch_count;
  logic [VERTEX_CREDIT_BITS-1:0] bank_credit [4];
  logic [3:0]  bank_return;
  logic [1:0]  admit_bank_edges [4];
  logic        cube_slot_free;
  logic        event_slot_free;
  logic        start_slot_free;

  // cube actions
  logic        admit;
  logic [3:0]  admit_edges;
  logic [2:0]  admit_triangles;
  logic [62:0] admit_entry;
  logic [11:0] admit_crossed;
  logic        block_start;
  logic        block_end;
  logic        epoch_start;
  logic [6:0]  action_tag;
  logic [47:0] action_origin;
  logic        expander_busy;

  // issue register
  logic        group_valid;
  logic        group_last;
  logic [6:0]  group_tag;
  logic [15:0] group_iso;
  logic [3:0]  edge_valid;
  logic [5:0]  edge_set [4];
  logic [13:0] edge_key [4];
  logic [15:0] edge_v0 [4];
  logic [15:0] edge_v1 [4];
  logic [3:0]  edge_number [4];

  // decision stage
  logic        result_group_valid;
  logic        result_group_last;
  logic [6:0]  result_tag;
  logic [15:0] result_iso;
  logic [3:0]  result_valid;
  logic [3:0]  result_new;
  logic [3:0]  result_duplicate;
  logic [3:0]  new_insert;
  logic [3:0]  new_duplicate;
  logic [9:0]  result_hit_name [4];
  logic [13:0] result_key [4];
  logic [15:0] result_v0 [4];
  logic [15:0] result_v1 [4];
  logic [3:0]  result_number [4];
  logic [9:0]  result_name [4];
  logic [8:0]  alloc_sequence [4];
  logic [9:0]  alloc_name [4];
  logic [3:0]  alloc_align;

  // sequence, names and chunks
  logic [8:0]  alloc_pointer;
  logic [9:0]  insert_pointer;
  logic [4:0]  insert_boundary;
  logic [8:0]  duplicate_pointer;
  logic [9:0]  insert_open_end;
  logic        insert_block_open;
  logic [8:0]  duplicate_open_end;
  logic [8:0]  sequence_end;
  logic [15:0] block_vertices;
  logic [15:0] block_triangles;
  logic        marker_pending;
  logic [4:0]  marker_slot;
  logic        marker_lap;
  logic        marker_taken;
  logic [NAME_SLOTS-1:0] marker_done;
  logic        cube_retire;
  logic        new_epoch;

  assign new_epoch = block_start || epoch_start;

  // expander
  sxu_edge_expander u_expander (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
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
    .pipe_empty(!pipe_busy),
    .admit_room(admit_room),
    .admit_epoch(admit_epoch),
    .epoch_count(epoch_count),
    .bank_credit(bank_credit),
    .bank_return(bank_return),
    .cube_slot_free(cube_slot_free),
    .event_slot_free(event_slot_free),
    .start_slot_free(start_slot_free),
    .admit(admit),
    .admit_edges(admit_edges),
    .admit_bank_edges(admit_bank_edges),
    .admit_triangles(admit_triangles),
    .admit_entry(admit_entry),
    .admit_crossed(admit_crossed),
    .block_start(block_start),
    .block_end(block_end),
    .epoch_start(epoch_start),
    .action_tag(action_tag),
    .action_origin(action_origin),
    .group_valid(group_valid),
    .group_last(group_last),
    .group_tag(group_tag),
    .group_iso(group_iso),
    .edge_valid(edge_valid),
    .edge_set(edge_set),
    .edge_key(edge_key),
    .edge_v0(edge_v0),
    .edge_v1(edge_v1),
    .edge_number(edge_number),
    .busy(expander_busy)
  );

  // hash
  sxu_edge_hash u_hash (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .clear(block_start),
    .group_valid(group_valid),
    .group_last(group_last),
    .group_tag(group_tag),
    .group_iso(group_iso),
    .edge_valid(edge_valid),
    .edge_set(edge_set),
    .edge_key(edge_key),
    .edge_v0(edge_v0),
    .edge_v1(edge_v1),
    .edge_number(edge_number),
    .result_group_valid(result_group_valid),
    .result_group_last(result_group_last),
    .result_tag(result_tag),
    .result_iso(result_iso),
    .result_valid(result_valid),
    .result_new(result_new),
    .result_duplicate(result_duplicate),
    .result_hit_name(result_hit_name),
    .result_key(result_key),
    .result_v0(result_v0),
    .result_v1(result_v1),
    .result_number(result_number),
    .alloc_name(alloc_name),
    .busy(pipe_busy)
  );

  // allocator
  sxu_index_alloc u_alloc (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .admit(admit),
    .admit_edges(admit_edges),
    .admit_triangles(admit_triangles),
    .block_start(block_start),
    .epoch_start(epoch_start),
    .result_valid(result_valid),
    .result_insert(new_insert),
    .result_duplicate(new_duplicate),
    .alloc_sequence(alloc_sequence),
    .alloc_name(alloc_name),
    .alloc_align(alloc_align),
    .insert_open_end(insert_open_end),
    .insert_block_open(insert_block_open),
    .duplicate_open_end(duplicate_open_end),
    .sequence_end(sequence_end),
    .alloc_pointer(alloc_pointer),
    .insert_pointer(insert_pointer),
    .insert_boundary(insert_boundary),
    .duplicate_pointer(duplicate_pointer),
    .admit_room(admit_room),
    .admit_epoch(admit_epoch),
    .epoch_count(epoch_count),
    .block_vertices(block_vertices),
    .block_triangles(block_triangles)
  );

  // A miss in a full set is a duplicate, which takes a name that the hash does not keep.
  assign new_insert = result_new & ~result_duplicate;
  assign new_duplicate = result_new & result_duplicate;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      result_name[b] = result_new[b] ? alloc_name[b] : result_hit_name[b];
    end
  end

  // vertex jobs
  // A job keeps the low sequence bits and the pool flags, and the queue forms its sequence
  // number and name again as it hands the job on.
  logic [VERTEX_JOB_BITS-1:0] push_job [4];
  logic [LANES-1:0]           job_valid;
  logic [LANES-1:0]           job_ready;
  logic [VERTEX_JOB_BITS-8:0] job;
  logic [8:0]                 job_sequence;
  logic [9:0]                 job_name;
  logic                       queue_empty;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      push_job[b] = {result_iso, result_v1[b], result_v0[b], result_key[b], result_tag,
                     alloc_sequence[b][4:0], new_duplicate[b], alloc_align[b]};
    end
  end

  sxu_vertex_queue u_queue (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .reserve(admit),
    .reserve_count(admit_bank_edges),
    .result_valid(result_valid),
    .bank_credit(bank_credit),
    .bank_return(bank_return),
    .push_valid(result_new),
    .push_job(push_job),
    .lane_valid(job_valid),
    .lane_ready(job_ready),
    .lane_job(job),
    .lane_sequence(job_sequence),
    .lane_name(job_name),
    .empty(queue_empty)
  );

  // Refuse more than one lane. The queue and the buffer move one vertex a cycle, so results
  // would wait in the extra lanes and stall the queue.
  if (LANES != 1) begin : g_lanes_offered
    $error("LANES is %0d, and only 1 is offered", LANES);
  end

  // interpolator lanes
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_ready;
  logic [8:0]       lane_sequence [LANES];
  logic [9:0]       lane_name [LANES];
  logic [6:0]       lane_tag [LANES];
  logic [35:0]      lane_position [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    sxu_interp_lane u_lane (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .in_valid(job_valid[l]),
      .in_ready(job_ready[l]),
      .in_sequence(job_sequence),
      .in_name(job_name),
      .in_tag(job[6:0]),
      .in_key(job[20:7]),
      .in_v0(job[36:21]),
      .in_v1(job[52:37]),
      .in_iso(job[68:53]),
      .out_valid(lane_valid[l]),
      .out_ready(lane_ready[l]),
      .out_sequence(lane_sequence[l]),
      .out_name(lane_name[l]),
      .out_tag(lane_tag[l]),
      .out_pos(lane_position[l])
    );
  end

  // jobs held by the lanes
  logic [2:0] lane_jobs;
  logic [1:0] lane_taken;

  always_comb begin
    lane_taken = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_taken = lane_taken + {1'b0, lane_valid[l] && lane_ready[l]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lane_jobs <= '0;
    end else begin
      lane_jobs <= lane_jobs + {2'd0, (job_valid & job_ready) != '0} - {1'b0, lane_taken};
    end
  end

  // vertex buffer and link
  logic        event_valid;
  logic [8:0]  event_position;
  logic [63:0] event_data;
  logic        event_pop;
  logic        vertex_credit_available;
  logic        vertex_send_valid;
  logic [63:0] vertex_send_record;
  logic        vertex_commit;
  logic        vertex_release;
  logic [4:0]  vertex_release_slot;
  logic        marker_credit;
  logic [4:0]  marker_credit_slot;
  logic        block_end_credit;
  logic        block_done;
  logic        buffer_idle;
  logic        vertex_link_idle;
  logic [63:0] event_new;

  always_comb begin
    if (block_start) begin
      event_new = {VTX_BLOCK_START, 7'd0, action_origin, action_tag};
    end else begin
      event_new = {VTX_BLOCK_END, 23'd0, block_triangles, block_vertices, action_tag};
    end
  end

  sxu_vertex_buffer u_buffer (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane_valid(lane_valid),
    .lane_ready(lane_ready),
    .lane_sequence(lane_sequence),
    .lane_name(lane_name),
    .lane_tag(lane_tag),
    .lane_position(lane_position),
    .marker_pending(marker_pending),
    .marker_slot(marker_slot),
    .marker_lap(marker_lap),
    .marker_taken(marker_taken),
    .event_valid(event_valid),
    .event_position(event_position),
    .event_data(event_data),
    .event_pop(event_pop),
    .credit_available(vertex_credit_available),
    .send_valid(vertex_send_valid),
    .send_record(vertex_send_record),
    .commit(vertex_commit),
    .alloc_pointer(alloc_pointer),
    .idle(buffer_idle)
  );

  sxu_vertex_link u_vertex_link (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .event_push(block_start || block_end),
    .event_position(alloc_pointer),
    .event_record(event_new),
    .event_slot_free(event_slot_free),
    .event_valid(event_valid),
    .event_head_position(event_position),
    .event_head_data(event_data),
    .event_pop(event_pop),
    .send_valid(vertex_send_valid),
    .send_record(vertex_send_record),
    .commit(vertex_commit),
    .credit_available(vertex_credit_available),
    .vtx_valid(vtx_valid),
    .vtx_data(vtx_data),
    .vtx_credit(vtx_credit),
    .vertex_release(vertex_release),
    .vertex_release_slot(vertex_release_slot),
    .marker_credit(marker_credit),
    .marker_credit_slot(marker_credit_slot),
    .block_end_credit(block_end_credit),
    .block_done(block_done),
    .idle(vertex_link_idle)
  );

  // triangles
  logic        triangle_credit_available;
  logic        triangle_send_valid;
  logic [31:0] triangle_send_record;
  logic [DUPLICATE_CHUNKS-1:0] triangle_send_chunks;
  logic [DUPLICATE_CHUNKS-1:0] triangle_release_chunks;
  logic        triangle_end_credit;
  logic        assembly_idle;
  logic        triangle_link_idle;

  sxu_tri_assembly u_assembly (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .admit(admit),
    .admit_entry(admit_entry),
    .admit_crossed(admit_crossed),
    .block_end(block_end),
    .block_tag(action_tag),
    .cube_slot_free(cube_slot_free),
    .result_group_valid(result_group_valid),
    .result_group_last(result_group_last),
    .result_valid(result_valid),
    .result_number(result_number),
    .result_name(result_name),
    .marker_done(marker_done),
    .credit_available(triangle_credit_available),
    .send_valid(triangle_send_valid),
    .send_record(triangle_send_record),
    .send_chunks(triangle_send_chunks),
    .cube_retire(cube_retire),
    .idle(assembly_idle)
  );

  sxu_tri_link u_tri_link (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .send_valid(triangle_send_valid),
    .send_record(triangle_send_record),
    .send_chunks(triangle_send_chunks),
    .credit_available(triangle_credit_available),
    .tri_valid(tri_valid),
    .tri_data(tri_data),
    .tri_credit(tri_credit),
    .release_chunks(triangle_release_chunks),
    .end_credit(triangle_end_credit),
    .idle(triangle_link_idle)
  );

  // chunks
  sxu_chunk_control u_chunks (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .alloc_pointer(alloc_pointer),
    .insert_pointer(insert_pointer),
    .insert_boundary(insert_boundary),
    .duplicate_pointer(duplicate_pointer),
    .epoch_count(epoch_count),
    .result_duplicate(new_duplicate),
    .alloc_name(alloc_name),
    .admit(admit),
    .cube_retire(cube_retire),
    .block_start(block_start),
    .new_epoch(new_epoch),
    .marker_taken(marker_taken),
    .vertex_release(vertex_release),
    .vertex_release_slot(vertex_release_slot),
    .marker_credit(marker_credit),
    .marker_credit_slot(marker_credit_slot),
    .block_end_credit(block_end_credit),
    .triangle_sent_chunks(triangle_send_chunks),
    .triangle_release_chunks(triangle_release_chunks),
    .triangle_end_credit(triangle_end_credit),
    .insert_open_end(insert_open_end),
    .insert_block_open(insert_block_open),
    .duplicate_open_end(duplicate_open_end),
    .sequence_end(sequence_end),
    .start_slot_free(start_slot_free),
    .marker_pending(marker_pending),
    .marker_slot(marker_slot),
    .marker_lap(marker_lap),
    .marker_done(marker_done)
  );

  // count duplicates one pulse a cycle
  logic [2:0] duplicate_new;
  logic [5:0] duplicate_pending;

  always_comb begin
    duplicate_new = '0;
    for (int b = 0; b < 4; b++) begin
      duplicate_new = duplicate_new + {2'd0, new_duplicate[b]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      duplicate_pending <= '0;
    end else begin
      duplicate_pending <= duplicate_pending + {3'd0, duplicate_new}
                         - {5'd0, duplicate_pending != '0};
    end
  end

  // counter pulses
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count_duplicate <= 1'b0;
      count_epoch <= 1'b0;
    end else begin
      count_duplicate <= (duplicate_pending != '0);
      count_epoch <= new_epoch;
    end
  end

  assign count_block = block_done;
  assign count_vertex = vtx_valid && (vtx_data[63:62] == VTX_VERTEX);
  assign count_triangle = tri_valid && (tri_data[31:30] == TRI_TRIANGLE);

  // idle
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      back_idle <= 1'b0;
    end else begin
      back_idle <= !expander_busy && !pipe_busy && assembly_idle && queue_empty
                && (lane_jobs == '0) && buffer_idle && vertex_link_idle && triangle_link_idle
                && !marker_pending && (duplicate_pending == '0) && !count_duplicate;
    end
  end

  // checks
  `ifndef SYNTHESIS
  // Registers start at random in gate-level runs, so the checks wait for the first reset.
  logic reset_seen = 1'b0;
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  property duplicates_bounded;
    @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      duplicate_pending < 6'd60;
  endproperty

  assert property (duplicates_bounded)
    else $error("duplicate pulses fell behind");

  // the name that a lane returns is the one allocated with its sequence number
  logic [9:0] allocated_name [512];

  always @(posedge core_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (result_new[b]) begin
        allocated_name[alloc_sequence[b]] <= alloc_name[b];
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_name_check
    property lane_name_matches;
      @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
        lane_valid[l] |-> (lane_name[l] == allocated_name[lane_sequence[l]]);
    endproperty

    assert property (lane_name_matches)
      else $error("lane %0d returned a name that its sequence number was not given", l);
  end
  `endif

endmodule
