// Vertex buffer and in-order sender

module sxu_vertex_buffer
  import sxu_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  // lane results
  input  logic [LANES-1:0] lane_valid,
  output logic [LANES-1:0] lane_ready,
  input  logic [8:0]       lane_sequence [LANES],
  input  logic [9:0]       lane_name [LANES],
  input  logic [6:0]       lane_tag [LANES],
  input  logic [35:0]      lane_position [LANES],

  // chunk-open marker
  input  logic        marker_pending,
  input  logic [4:0]  marker_slot,
  input  logic        marker_lap,
  output logic        marker_taken,

  // block records in sequence
  input  logic        event_valid,
  input  logic [8:0]  event_position,
  input  logic [63:0] event_data,
  output logic        event_pop,

  // to the link
  input  logic        credit_available,
  output logic        send_valid,
  output logic [63:0] send_record,
  output logic        commit,

  input  logic [8:0]  alloc_pointer,
  output logic        idle
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  logic [8:0]   send_pointer;
  logic         read_landing;
  logic [255:0] ready;
  logic         head_ready;
  logic [63:0]  read_data;

  // find the lane holding the next vertex
  logic [LANES-1:0] match;
  logic             match_any;
  logic [LANE_BITS-1:0] match_lane;

  always_comb begin
    match_any = 1'b0;
    match_lane = '0;
    for (int l = 0; l < LANES; l++) begin
      match[l] = lane_valid[l] && (lane_sequence[l] == send_pointer);
      if (match[l] && !match_any) begin
        match_any = 1'b1;
        match_lane = LANE_BITS'(l);
      end
    end
  end

  // choose this cycle's action
  // A read lands in the output register a cycle after it is issued, so a direct record
  // waits for a cycle without a landing read. Reads also wait for a pending marker,
  // which must leave ahead of the vertices of its chunk.
  logic event_here;
  logic ready_here;
  logic direct_ok;
  logic take_marker;
  logic take_event;
  logic take_read;
  logic take_bypass;

  assign event_here = event_valid && (event_position == send_pointer);
  assign ready_here = head_ready;
  assign direct_ok = !read_landing && credit_available;

  assign take_marker = marker_pending && direct_ok;
  assign take_event = !marker_pending && event_here && direct_ok;
  assign take_read = !marker_pending && !event_here && ready_here && credit_available;
  assign take_bypass = !marker_pending && !event_here && !ready_here && match_any && direct_ok;

  assign marker_taken = take_marker;
  assign event_pop = take_event;
  assign commit = take_marker || take_event || take_read || take_bypass;

  // pick a lane result to store
  logic       write_any;
  logic [LANE_BITS-1:0] write_lane;

  always_comb begin
    write_any = 1'b0;
    write_lane = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_valid[l] && !(take_bypass && match_lane == LANE_BITS'(l)) && !write_any) begin
        write_any = 1'b1;
        write_lane = LANE_BITS'(l);
      end
    end
  end

  // Keep the next vertex in its lane while the link has credit. Storing it would cost a write
  // and a read, and the read would in turn push the vertex behind it into the buffer.
  logic store;
  logic hold_next;

  assign hold_next = (lane_sequence[write_lane] == send_pointer) && credit_available;
  assign store = write_any && !take_read && !hold_next;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_ready[l] = (take_bypass && match_lane == LANE_BITS'(l)) || (store && write_lane == LANE_BITS'(l));
    end
  end

  // form the vertex records
  logic [63:0] bypass_record;
  logic [63:0] store_record;

  assign bypass_record = {VTX_VERTEX, 9'd0, lane_position[match_lane], lane_tag[match_lane],
                          lane_name[match_lane]};
  assign store_record = {VTX_VERTEX, 9'd0, lane_position[write_lane], lane_tag[write_lane],
                         lane_name[write_lane]};

  // buffer macro
  logic [7:0] buffer_address;

  assign buffer_address = take_read ? send_pointer[7:0] : lane_sequence[write_lane][7:0];

  sxu_sram_1p_256x64 u_sram (
    .clk(core_clk),
    .enable(take_read || store),
    .write_enable(!take_read),
    .address(buffer_address),
    .write_data(store_record),
    .read_data(read_data)
  );

  // track stored vertices
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ready <= '0;
    end else begin
      if (take_read) begin
        ready[send_pointer[7:0]] <= 1'b0;
      end
      if (store) begin
        ready[lane_sequence[write_lane][7:0]] <= 1'b1;
      end
    end
  end

  // select the record for the link
  always_comb begin
    send_valid = read_landing || take_marker || take_event || take_bypass;
    if (read_landing) begin
      send_record = read_data;
    end else if (take_marker) begin
      send_record = {VTX_CHUNK_OPEN, 56'd0, marker_lap, marker_slot};
    end else if (take_event) begin
      send_record = event_data;
    end else begin
      send_record = bypass_record;
    end
  end

  // advance the send pointer
  logic       advance;
  logic [8:0] pointer_next;

  assign advance = take_read || take_bypass;
  assign pointer_next = send_pointer + 9'd1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      send_pointer <= '0;
      read_landing <= 1'b0;
    end else begin
      read_landing <= take_read;
      if (advance) begin
        send_pointer <= pointer_next;
      end
    end
  end

  // look up the next head ahead of time
  // The head's stored flag is a register, so the action choice does not wait for the
  // 256-way lookup. A store in the same cycle is merged in.
  logic [8:0] store_sequence;
  logic       ready_plus;

  assign store_sequence = lane_sequence[write_lane];
  assign ready_plus = ready[pointer_next[7:0]];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      head_ready <= 1'b0;
    end else if (advance) begin
      head_ready <= ready_plus || (store && store_sequence == pointer_next);
    end else begin
      head_ready <= head_ready || (store && store_sequence == send_pointer);
    end
  end

  assign idle = (send_pointer == alloc_pointer) && !read_landing && (lane_valid == '0);

  // checks
  logic       sent_before;
  logic [8:0] last_sent;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sent_before <= 1'b0;
    end else if (take_read || take_bypass) begin
      sent_before <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take_read || take_bypass) begin
      last_sent <= send_pointer;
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

  property sequence_order;
    @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      ((take_read || take_bypass) && sent_before) |-> (send_pointer == last_sent + 9'd1);
  endproperty

  assert property (sequence_order)
    else $error("vertex records left out of sequence order");

  property head_flag_matches;
    @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      head_ready == ready[send_pointer[7:0]];
  endproperty

  assert property (head_flag_matches)
    else $error("vertex buffer head flag out of step");

  property store_free_address;
    @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      store |-> !ready[lane_sequence[write_lane][7:0]];
  endproperty

  assert property (store_free_address)
    else $error("vertex stored over one not yet sent");
  `endif

endmodule
