// Chunk control

module sxu_chunk_control (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // allocation
  input  logic [8:0]  alloc_pointer,
  input  logic [3:0]  result_new,
  input  logic [8:0]  alloc_index [4],

  // cubes in the slice
  input  logic        admit,
  input  logic        cube_retire,
  input  logic        new_epoch,

  // vertex link
  input  logic        marker_taken,
  input  logic        vertex_release,
  input  logic [2:0]  vertex_release_chunk,
  input  logic        marker_credit,
  input  logic [2:0]  marker_credit_chunk,

  // triangle link
  input  logic [7:0]  triangle_sent_chunks,
  input  logic [7:0]  triangle_release_chunks,

  output logic [8:0]  open_end,
  output logic        marker_pending,
  output logic [2:0]  marker_chunk,
  output logic        marker_lap,
  output logic [7:0]  marker_done
);

  logic [5:0] vertex_count [8];
  logic [3:0] triangle_count [8];
  logic [4:0] cubes_before;
  logic [4:0] cubes_current;

  // count vertex records of each chunk until their credit returns
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int c = 0; c < 8; c++) begin
        vertex_count[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 8; c++) begin
        logic [2:0] added;
        added = '0;
        for (int b = 0; b < 4; b++) begin
          added = added + {2'd0, result_new[b] && (alloc_index[b][7:5] == 3'(c))};
        end
        vertex_count[c] <= vertex_count[c] + {3'd0, added}
                         - {5'd0, vertex_release && (vertex_release_chunk == 3'(c))};
      end
    end
  end

  // count triangle records naming each chunk until their credit returns
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int c = 0; c < 8; c++) begin
        triangle_count[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 8; c++) begin
        triangle_count[c] <= triangle_count[c] + {3'd0, triangle_sent_chunks[c]}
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

  // open the next chunk once allocation enters the one before it
  // Reuse waits for every record of the old lap to be credited and for every cube of an
  // older epoch to leave. An epoch spans seven chunks at most, so no live hash entry can
  // name the old lap.
  logic [8:0] room;
  logic [2:0] next_chunk;
  logic       next_free;
  logic       open;

  assign room = open_end - alloc_pointer;
  assign next_chunk = open_end[7:5];
  assign next_free = (vertex_count[next_chunk] == '0) && (triangle_count[next_chunk] == '0)
                  && marker_done[next_chunk] && (cubes_before == '0);
  assign open = (room <= 9'd32) && next_free && !marker_pending;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      open_end <= '0;
      marker_pending <= 1'b0;
    end else begin
      if (open) begin
        open_end <= open_end + 9'd32;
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
      marker_chunk <= next_chunk;
      marker_lap <= open_end[8];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      marker_done <= '1;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (open && (next_chunk == 3'(c))) begin
          marker_done[c] <= 1'b0;
        end else if (marker_credit && (marker_credit_chunk == 3'(c))) begin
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
      vertex_release |-> (vertex_count[vertex_release_chunk] != '0);
  endproperty

  assert property (no_vertex_underflow)
    else $error("vertex credit for a chunk with no record out");

  property retire_needs_cube;
    @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      cube_retire |-> (cubes_before != '0) || (cubes_current != '0);
  endproperty

  assert property (retire_needs_cube)
    else $error("cube retired with none in the slice");

  property marker_before_use;
    @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      (result_new != '0) |-> (room <= 9'd64);
  endproperty

  assert property (marker_before_use)
    else $error("index allocated outside the opened chunks");
  `endif

endmodule
