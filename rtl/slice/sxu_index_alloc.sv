// Local index allocator

module sxu_index_alloc (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // cube actions
  input  logic        admit,
  input  logic [3:0]  admit_edges,
  input  logic [2:0]  admit_triangles,
  input  logic        block_start,
  input  logic        epoch_start,

  // decision stage of the four banks
  input  logic [3:0]  result_valid,
  input  logic [3:0]  result_new,
  output logic [8:0]  alloc_index [4],

  // first index not yet opened
  input  logic [8:0]  open_end,

  output logic [8:0]  alloc_pointer,
  output logic [6:0]  admit_room,
  output logic [8:0]  admit_epoch,
  output logic [7:0]  epoch_count,
  output logic [15:0] block_vertices,
  output logic [15:0] block_triangles
);

  localparam int EPOCH_INDICES = 224;

  // hand out indices in bank order
  logic [2:0] new_count;
  logic [2:0] valid_count;

  always_comb begin
    logic [8:0] next;
    next = alloc_pointer;
    new_count = '0;
    valid_count = '0;
    for (int b = 0; b < 4; b++) begin
      alloc_index[b] = next;
      next = next + {8'd0, result_new[b]};
      new_count = new_count + {2'd0, result_new[b]};
      valid_count = valid_count + {2'd0, result_valid[b]};
    end
  end

  // skip the tail of a partly used chunk at an epoch start
  logic       new_epoch;
  logic [8:0] boundary;

  assign new_epoch = block_start || epoch_start;
  assign boundary = (alloc_pointer[4:0] == '0) ? alloc_pointer
                  : {alloc_pointer[8:5] + 4'd1, 5'd0};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      alloc_pointer <= '0;
      epoch_count <= '0;
    end else if (new_epoch) begin
      alloc_pointer <= boundary;
      epoch_count <= '0;
    end else begin
      alloc_pointer <= alloc_pointer + {6'd0, new_count};
      epoch_count <= epoch_count + {5'd0, new_count};
    end
  end

  // count edges admitted but not yet decided
  logic [4:0] index_reserved;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      index_reserved <= '0;
    end else begin
      index_reserved <= index_reserved + (admit ? {1'b0, admit_edges} : 5'd0) - {2'd0, valid_count};
    end
  end

  // per-block record counts
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      block_vertices <= '0;
      block_triangles <= '0;
    end else if (block_start) begin
      block_vertices <= '0;
      block_triangles <= '0;
    end else begin
      block_vertices <= block_vertices + {13'd0, new_count};
      block_triangles <= block_triangles + (admit ? {13'd0, admit_triangles} : 16'd0);
    end
  end

  // room between the allocation and the end of the opened chunks
  logic [8:0] room_full;

  assign room_full = open_end - alloc_pointer;

  // bound the room and the epoch for the next admission
  // Both are registered from this cycle's state less this cycle's admission, which can only
  // err on the safe side, and the cycle after an epoch start admits nothing.
  logic [6:0] room_left;
  logic [8:0] epoch_used;

  assign room_left = room_full[6:0] - {2'd0, index_reserved} - (admit ? {3'd0, admit_edges} : 7'd0);
  assign epoch_used = {1'b0, epoch_count} + {4'd0, index_reserved} + (admit ? {5'd0, admit_edges} : 9'd0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      admit_room <= '0;
      admit_epoch <= '0;
    end else if (new_epoch) begin
      admit_room <= '0;
      admit_epoch <= '0;
    end else begin
      admit_room <= room_left;
      admit_epoch <= epoch_used;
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

  property room_bound_safe;
    @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      {2'd0, admit_room} <= room_full - {4'd0, index_reserved};
  endproperty

  assert property (room_bound_safe)
    else $error("admission room bound above the real room");

  property room_in_range;
    @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      room_full <= 9'd64;
  endproperty

  assert property (room_in_range)
    else $error("allocation passed the opened chunks");

  property epoch_in_seven_chunks;
    @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      epoch_count <= 8'(EPOCH_INDICES);
  endproperty

  assert property (epoch_in_seven_chunks)
    else $error("epoch grew past seven chunks");
  `endif

endmodule
