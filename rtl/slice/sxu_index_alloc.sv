// Sequence and name allocator

module sxu_index_alloc (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // cube actions
  input  logic        admit,
  input  logic [3:0]  admit_edges,
  input  logic [2:0]  admit_triangles,
  input  logic        block_start,
  input  logic        epoch_start,

  // new vertices of the four banks in the decision stage
  input  logic [3:0]  result_valid,
  input  logic [3:0]  result_insert,
  input  logic [3:0]  result_duplicate,
  output logic [8:0]  alloc_sequence [4],
  output logic [9:0]  alloc_name [4],
  output logic [3:0]  alloc_align,

  // ends of the opened chunks and of the free sequence
  input  logic [9:0]  insert_open_end,
  input  logic        insert_block_open,
  input  logic [8:0]  duplicate_open_end,
  input  logic [8:0]  sequence_end,

  output logic [8:0]  alloc_pointer,
  output logic [9:0]  insert_pointer,
  output logic [4:0]  insert_boundary,
  output logic [8:0]  duplicate_pointer,
  output logic [3:0]  admit_room,
  output logic [8:0]  admit_epoch,
  output logic [7:0]  epoch_count,
  output logic [15:0] block_vertices,
  output logic [15:0] block_triangles
);

  localparam int EPOCH_NAMES = 224;

  // hand out sequence numbers and names in bank order
  // The first new vertex of a pool after that pool was aligned is flagged, so that the
  // vertex queue can count the names again in sequence order.
  logic [2:0] new_count;
  logic [2:0] insert_count;
  logic [2:0] duplicate_count;
  logic [2:0] valid_count;
  logic       insert_aligned;
  logic       duplicate_aligned;

  always_comb begin
    logic [8:0] sequence_next;
    logic [8:0] insert_next;
    logic [8:0] duplicate_next;
    logic       insert_first;
    logic       duplicate_first;
    sequence_next = alloc_pointer;
    insert_next = insert_pointer[8:0];
    duplicate_next = duplicate_pointer;
    insert_first = insert_aligned;
    duplicate_first = duplicate_aligned;
    new_count = '0;
    insert_count = '0;
    duplicate_count = '0;
    valid_count = '0;
    for (int b = 0; b < 4; b++) begin
      alloc_sequence[b] = sequence_next;
      alloc_name[b] = result_duplicate[b] ? {1'b1, duplicate_next} : {1'b0, insert_next};
      alloc_align[b] = result_duplicate[b] ? duplicate_first : insert_first;
      insert_first = insert_first && !result_insert[b];
      duplicate_first = duplicate_first && !result_duplicate[b];
      sequence_next = sequence_next + {8'd0, result_insert[b] || result_duplicate[b]};
      insert_next = insert_next + {8'd0, result_insert[b]};
      duplicate_next = duplicate_next + {8'd0, result_duplicate[b]};
      new_count = new_count + {2'd0, result_insert[b] || result_duplicate[b]};
      insert_count = insert_count + {2'd0, result_insert[b]};
      duplicate_count = duplicate_count + {2'd0, result_duplicate[b]};
      valid_count = valid_count + {2'd0, result_valid[b]};
    end
  end

  // skip the tail of a partly used chunk
  // A block start aligns both pools and an epoch start the duplicate pool. The sequence
  // never skips.
  logic       new_epoch;
  logic [3:0] duplicate_boundary;

  assign new_epoch = block_start || epoch_start;
  assign insert_boundary = insert_pointer[9:5] + {4'd0, insert_pointer[4:0] != '0};
  assign duplicate_boundary = duplicate_pointer[8:5] + {3'd0, duplicate_pointer[4:0] != '0};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      alloc_pointer <= '0;
      insert_pointer <= '0;
      duplicate_pointer <= '0;
      epoch_count <= '0;
      insert_aligned <= 1'b0;
      duplicate_aligned <= 1'b0;
    end else begin
      alloc_pointer <= alloc_pointer + {6'd0, new_count};
      if (block_start) begin
        insert_pointer <= {insert_boundary, 5'd0};
        insert_aligned <= 1'b1;
      end else begin
        insert_pointer <= insert_pointer + {7'd0, insert_count};
        insert_aligned <= insert_aligned && (insert_count == '0);
      end
      if (new_epoch) begin
        duplicate_pointer <= {duplicate_boundary, 5'd0};
        epoch_count <= '0;
        duplicate_aligned <= 1'b1;
      end else begin
        duplicate_pointer <= duplicate_pointer + {6'd0, duplicate_count};
        epoch_count <= epoch_count + {5'd0, duplicate_count};
        duplicate_aligned <= duplicate_aligned && (duplicate_count == '0);
      end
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

  // room of each pool and of the sequence
  logic [9:0] insert_room;
  logic [8:0] duplicate_room;
  logic [8:0] sequence_room;

  assign insert_room = insert_open_end - insert_pointer;
  assign duplicate_room = duplicate_open_end - duplicate_pointer;
  assign sequence_room = sequence_end - alloc_pointer;

  // room left once every edge in flight and this admission take a new vertex
  // A cube has at most 12 edges, so the room saturates at 15.
  function automatic logic [3:0] room_after(input logic [8:0] room, input logic [5:0] pending);
    logic [9:0] left;
    left = {1'b0, room} - {4'd0, pending};
    if (left[9]) begin
      return '0;
    end else if (left[8:4] != '0) begin
      return '1;
    end
    return left[3:0];
  endfunction

  // bound the room and the epoch for the next admission
  // Both are registered from this cycle's state less this cycle's admission, which can only
  // err on the safe side, and the cycle after an epoch start admits nothing. Once every
  // chunk that the block can still insert into is open, inserts need no more room, because
  // the hash holds at most 512 names of one block.
  logic [5:0] pending;
  logic [3:0] insert_left;
  logic [3:0] duplicate_left;
  logic [3:0] sequence_left;
  logic [3:0] room_left;
  logic [8:0] epoch_used;

  assign pending = {1'b0, index_reserved} + (admit ? {2'd0, admit_edges} : 6'd0);
  assign insert_left = insert_block_open ? '1 : room_after(insert_room[8:0], pending);
  assign duplicate_left = room_after(duplicate_room, pending);
  assign sequence_left = room_after(sequence_room, pending);

  always_comb begin
    room_left = insert_left;
    if (duplicate_left < room_left) begin
      room_left = duplicate_left;
    end
    if (sequence_left < room_left) begin
      room_left = sequence_left;
    end
  end

  assign epoch_used = {1'b0, epoch_count} + {3'd0, pending};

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
      ({6'd0, admit_room} + {5'd0, index_reserved} <= {1'b0, duplicate_room})
      && ({6'd0, admit_room} + {5'd0, index_reserved} <= {1'b0, sequence_room})
      && (insert_block_open || ({6'd0, admit_room} + {5'd0, index_reserved} <= insert_room));
  endproperty

  assert property (room_bound_safe)
    else $error("admission room bound above the real room");

  property room_in_range;
    @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      (insert_room <= 10'd64) && (duplicate_room <= 9'd64) && (sequence_room <= 9'd256);
  endproperty

  assert property (room_in_range)
    else $error("allocation passed the opened chunks of a pool or the free sequence");

  property epoch_in_seven_chunks;
    @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      epoch_count <= 8'(EPOCH_NAMES);
  endproperty

  assert property (epoch_in_seven_chunks)
    else $error("epoch grew past seven duplicate chunks");
  `endif

endmodule
