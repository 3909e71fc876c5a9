// Chunk control

module sxu_chunk_control
  import sxu_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  // allocation
  input  logic [8:0]  alloc_pointer,
  input  logic [9:0]  insert_pointer,
  input  logic [4:0]  insert_boundary,
  input  logic [8:0]  duplicate_pointer,
  input  logic [7:0]  epoch_count,
  input  logic [3:0]  result_duplicate,
  input  logic [9:0]  alloc_name [4],

  // cubes and blocks in the slice
  input  logic        admit,
  input  logic        cube_retire,
  input  logic        block_start,
  input  logic        new_epoch,

  // vertex link
  input  logic        marker_taken,
  input  logic        vertex_release,
  input  logic [4:0]  vertex_release_slot,
  input  logic        marker_credit,
  input  logic [4:0]  marker_credit_slot,
  input  logic        block_end_credit,

  // triangle link
  input  logic [7:0]  triangle_sent_chunks,
  input  logic [7:0]  triangle_release_chunks,
  input  logic        triangle_end_credit,

  output logic [9:0]  insert_open_end,
  output logic        insert_block_open,
  output logic [8:0]  duplicate_open_end,
  output logic [8:0]  sequence_end,
  output logic        start_slot_free,
  output logic        marker_pending,
  output logic [4:0]  marker_slot,
  output logic        marker_lap,
  output logic [NAME_SLOTS-1:0] marker_done
);

  localparam int FIFO_BITS = $clog2(BACK_BLOCKS);
  localparam int COUNT_BITS = $clog2(BACK_BLOCKS + 1);

  logic [5:0] duplicate_vertices [DUPLICATE_CHUNKS];
  logic [3:0] duplicate_triangles [DUPLICATE_CHUNKS];
  logic [4:0] cubes_before;
  logic [4:0] cubes_current;
  logic [8:0] sequence_credited;

  // count duplicate vertex records of each chunk until their credit returns
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int c = 0; c < DUPLICATE_CHUNKS; c++) begin
        duplicate_vertices[c] <= '0;
      end
    end else begin
      for (int c = 0; c < DUPLICATE_CHUNKS; c++) begin
        logic [2:0] added;
        added = '0;
        for (int b = 0; b < 4; b++) begin
          added = added + {2'd0, result_duplicate[b] && (alloc_name[b][7:5] == 3'(c))};
        end
        duplicate_vertices[c] <= duplicate_vertices[c] + {3'd0, added}
                               - {5'd0, vertex_release && (vertex_release_slot == 5'(INSERT_CHUNKS + c))};
      end
    end
  end

  // count triangle records naming each duplicate chunk until their credit returns
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int c = 0; c < DUPLICATE_CHUNKS; c++) begin
        duplicate_triangles[c] <= '0;
      end
    end else begin
      for (int c = 0; c < DUPLICATE_CHUNKS; c++) begin
        duplicate_triangles[c] <= duplicate_triangles[c] + {3'd0, triangle_sent_chunks[c]}
                                - {3'd0, triangle_release_chunks[c]};
      end
    end
  end

  // count cubes admitted before the current epoch
  // Cubes retire in admission order, so the older epochs empty first.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cubes_before <= '0;
      cubes_current <= '0;
    end else begin
      logic [4:0] older;
      logic [4:0] newer;
      if (new_epoch) begin
        older = cubes_before + cubes_current;
        newer = '0;
      end else begin
        older = cubes_before;
        newer = cubes_current + {4'd0, admit};
      end
      if (cube_retire) begin
        if (older != '0) begin
          older = older - 5'd1;
        end else begin
          newer = newer - 5'd1;
        end
      end
      cubes_before <= older;
      cubes_current <= newer;
    end
  end

  // free the sequence as vertex records are credited
  // Records leave and are credited in sequence order, so one count gives the oldest
  // sequence number still in use.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sequence_credited <= '0;
    end else begin
      sequence_credited <= sequence_credited + {8'd0, vertex_release};
    end
  end

  assign sequence_end = {!sequence_credited[8], sequence_credited[7:0]};

  // keep the first insert chunk of every block in the back end
  // A block retires once its block end record and its block end marker are both credited.
  logic [4:0]            block_first [BACK_BLOCKS];
  logic [FIFO_BITS-1:0]  block_write;
  logic [FIFO_BITS-1:0]  block_read;
  logic [COUNT_BITS-1:0] block_count;
  logic [COUNT_BITS-1:0] vertex_ends;
  logic [COUNT_BITS-1:0] triangle_ends;
  logic                  retire;
  logic [4:0]            oldest_first;
  logic [4:0]            current_first;

  assign retire = (vertex_ends != '0) && (triangle_ends != '0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      block_write <= '0;
      block_read <= '0;
      block_count <= '0;
      vertex_ends <= '0;
      triangle_ends <= '0;
    end else begin
      block_write <= block_write + FIFO_BITS'(block_start);
      block_read <= block_read + FIFO_BITS'(retire);
      block_count <= block_count + COUNT_BITS'(block_start) - COUNT_BITS'(retire);
      vertex_ends <= vertex_ends + COUNT_BITS'(block_end_credit) - COUNT_BITS'(retire);
      triangle_ends <= triangle_ends + COUNT_BITS'(triangle_end_credit) - COUNT_BITS'(retire);
    end
  end

  always_ff @(posedge core_clk) begin
    if (block_start) begin
      block_first[block_write] <= insert_boundary;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      current_first <= '0;
    end else if (block_start) begin
      current_first <= insert_boundary;
    end
  end

  assign start_slot_free = (block_count != COUNT_BITS'(BACK_BLOCKS));
  assign oldest_first = block_first[block_read];

  // open each pool's next chunk once allocation enters the one before it
  // An insert chunk waits until no block in the back end names its old lap. A duplicate
  // chunk waits for its records and its marker to be credited and for every cube of an
  // older epoch to leave. An epoch spans seven chunks at most, and the pool does not open
  // ahead from the end of a full one, so the chunk never belongs to the epoch in progress.
  logic [4:0] insert_open_chunk;
  logic [3:0] duplicate_open_chunk;
  logic [9:0] insert_room;
  logic [8:0] duplicate_room;
  logic [4:0] insert_reach;
  logic [4:0] insert_span;
  logic [3:0] insert_next;
  logic [2:0] duplicate_next;
  logic       insert_want;
  logic       duplicate_want;
  logic       open_insert;
  logic       open_duplicate;
  logic       open;
  logic [4:0] open_slot;

  assign insert_open_end = {insert_open_chunk, 5'd0};
  assign duplicate_open_end = {duplicate_open_chunk, 5'd0};
  assign insert_room = insert_open_end - insert_pointer;
  assign duplicate_room = duplicate_open_end - duplicate_pointer;
  assign insert_next = insert_open_chunk[3:0];
  assign duplicate_next = duplicate_open_chunk[2:0];
  assign insert_reach = insert_open_chunk - oldest_first;

  assign insert_want = (insert_room <= 10'd32) && ((block_count == '0) || !insert_reach[4])
                    && marker_done[{1'b0, insert_next}];
  assign duplicate_want = (duplicate_room <= 9'd32) && (duplicate_vertices[duplicate_next] == '0)
                       && (duplicate_triangles[duplicate_next] == '0)
                       && marker_done[INSERT_CHUNKS + int'(duplicate_next)]
                       && (cubes_before == '0) && (epoch_count < 8'd224);

  assign open_insert = insert_want && !marker_pending;
  assign open_duplicate = duplicate_want && !marker_pending && !insert_want;
  assign open = open_insert || open_duplicate;
  assign open_slot = open_insert ? {1'b0, insert_next} : {2'b10, duplicate_next};

  // open up to the current block's first chunk in its next lap
  // The block can insert no further, and the flag holds until the next block start, even
  // once the block has retired and that chunk has opened again.
  assign insert_span = insert_open_chunk - current_first;
  assign insert_block_open = insert_span[4];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      insert_open_chunk <= '0;
      duplicate_open_chunk <= '0;
      marker_pending <= 1'b0;
    end else begin
      if (open_insert) begin
        insert_open_chunk <= insert_open_chunk + 5'd1;
      end
      if (open_duplicate) begin
        duplicate_open_chunk <= duplicate_open_chunk + 4'd1;
      end
      if (open) begin
        marker_pending <= 1'b1;
      end else if (marker_taken) begin
        marker_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (open) begin
      marker_slot <= open_slot;
      marker_lap <= open_insert ? insert_open_chunk[4] : duplicate_open_chunk[3];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      marker_done <= '1;
    end else begin
      for (int c = 0; c < NAME_SLOTS; c++) begin
        if (open && (open_slot == 5'(c))) begin
          marker_done[c] <= 1'b0;
        end else if (marker_credit && (marker_credit_slot == 5'(c))) begin
          marker_done[c] <= 1'b1;
        end
      end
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

  property no_vertex_underflow;
    @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      vertex_release |-> (sequence_credited != alloc_pointer)
                      && (!vertex_release_slot[4] || (duplicate_vertices[vertex_release_slot[2:0]] != '0));
  endproperty

  assert property (no_vertex_underflow)
    else $error("vertex credit for a sequence number or chunk with no record out");

  property retire_needs_cube;
    @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      cube_retire |-> (cubes_before != '0) || (cubes_current != '0);
  endproperty

  assert property (retire_needs_cube)
    else $error("cube retired with none in the slice");

  // Names below the insert pointer back to the oldest block's first chunk are in use, so
  // the pointer may reach that chunk's next lap but never enter it.
  property insert_names_free;
    @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      (block_count != '0) |-> ((insert_pointer - {oldest_first, 5'd0}) <= 10'd512);
  endproperty

  assert property (insert_names_free)
    else $error("insert name reached a slot whose old names are still in use");

  property duplicate_reopen_safe;
    @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      open_duplicate |-> (cubes_before == '0)
                      && ((duplicate_open_end - (duplicate_pointer - {1'b0, epoch_count})) <= 9'd224);
  endproperty

  assert property (duplicate_reopen_safe)
    else $error("duplicate chunk reopened with cubes of an older epoch or of its own epoch in the slice");

  property block_fifo_bounds;
    @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      !(block_start && (block_count == COUNT_BITS'(BACK_BLOCKS))) && !(retire && (block_count == '0));
  endproperty

  assert property (block_fifo_bounds)
    else $error("block start FIFO overflow or underflow");

  property one_marker_open;
    @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      open |-> marker_done[open_slot];
  endproperty

  assert property (one_marker_open)
    else $error("slot opened again before its last marker was credited");
  `endif

endmodule
