// Edge expander

module sxu_edge_expander
  import sxu_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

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

  // admission state
  input  logic         pipe_empty,
  input  logic [3:0]   admit_room,
  input  logic [8:0]   admit_epoch,
  input  logic [7:0]   epoch_count,
  input  logic [VERTEX_CREDIT_BITS-1:0] bank_credit [4],
  input  logic [3:0]   bank_return,
  input  logic         cube_slot_free,
  input  logic         event_slot_free,
  input  logic         start_slot_free,

  // cube actions
  output logic         admit,
  output logic [3:0]   admit_edges,
  output logic [1:0]   admit_bank_edges [4],
  output logic [2:0]   admit_triangles,
  output logic [62:0]  admit_entry,
  output logic [11:0]  admit_crossed,
  output logic         block_start,
  output logic         block_end,
  output logic         epoch_start,
  output logic [6:0]   action_tag,
  output logic [47:0]  action_origin,

  // issue register, one edge a bank
  output logic         group_valid,
  output logic         group_last,
  output logic [6:0]   group_tag,
  output logic [15:0]  group_iso,
  output logic [3:0]   edge_valid,
  output logic [5:0]   edge_set [4],
  output logic [13:0]  edge_key [4],
  output logic [15:0]  edge_v0 [4],
  output logic [15:0]  edge_v1 [4],
  output logic [3:0]   edge_number [4],

  output logic         busy
);

  localparam logic [1:0] CUBE_SURFACE = 2'd0;
  localparam logic [1:0] CUBE_START = 2'd1;
  localparam logic [1:0] CUBE_END = 2'd2;

  // corners and direction of each edge
  function automatic logic [2:0] edge_low(input int edge_index);
    case (edge_index)
      0, 3, 8: edge_low = 3'd0;
      1, 9: edge_low = 3'd1;
      2, 10: edge_low = 3'd2;
      11: edge_low = 3'd3;
      4, 7: edge_low = 3'd4;
      5: edge_low = 3'd5;
      default: edge_low = 3'd6;
    endcase
  endfunction

  function automatic logic [2:0] edge_high(input int edge_index);
    case (edge_index)
      0: edge_high = 3'd1;
      3: edge_high = 3'd2;
      1, 2: edge_high = 3'd3;
      8: edge_high = 3'd4;
      4, 9: edge_high = 3'd5;
      7, 10: edge_high = 3'd6;
      default: edge_high = 3'd7;
    endcase
  endfunction

  function automatic logic [1:0] edge_direction(input int edge_index);
    case (edge_index)
      0, 2, 4, 6: edge_direction = 2'd0;
      1, 3, 5, 7: edge_direction = 2'd1;
      default: edge_direction = 2'd2;
    endcase
  endfunction

  function automatic logic [11:0] crossed_edges(input logic [7:0] corner_inside);
    for (int e = 0; e < 12; e++) begin
      crossed_edges[e] = corner_inside[edge_low(e)] ^ corner_inside[edge_high(e)];
    end
  endfunction

  function automatic logic [3:0] count_ones(input logic [11:0] bits);
    count_ones = '0;
    for (int e = 0; e < 12; e++) begin
      count_ones = count_ones + {3'd0, bits[e]};
    end
  endfunction

  // crossed edges that each bank takes
  function automatic logic [7:0] bank_counts(input logic [11:0] crossed, input logic [2:0] parity);
    for (int b = 0; b < 4; b++) begin
      logic [1:0] count;
      count = '0;
      for (int e = 0; e < 12; e++) begin
        logic [2:0] corner;
        logic [1:0] bank_of;
        corner = edge_low(e);
        case (edge_direction(e))
          2'd0: bank_of = {parity[2] ^ corner[2], parity[1] ^ corner[1]};
          2'd1: bank_of = {parity[2] ^ corner[2], parity[0] ^ corner[0]};
          default: bank_of = {parity[1] ^ corner[1], parity[0] ^ corner[0]};
        endcase
        if (crossed[e] && bank_of == 2'(b)) begin
          count = count + 2'd1;
        end
      end
      bank_counts[2 * b +: 2] = count;
    end
  endfunction

  function automatic logic [1:0] most_of(input logic [7:0] counts);
    most_of = '0;
    for (int b = 0; b < 4; b++) begin
      if (counts[2 * b +: 2] > most_of) begin
        most_of = counts[2 * b +: 2];
      end
    end
  endfunction

  // held cube
  logic         held_valid;
  logic [1:0]   held_kind;
  logic [8:0]   held_pos;
  logic [62:0]  held_entry;
  logic [127:0] held_samples;
  logic [15:0]  held_iso;
  logic [6:0]   held_tag;
  logic [47:0]  held_origin;
  logic [11:0]  held_crossed;
  logic [3:0]   held_edges;
  logic [11:0]  held_pending;
  logic [1:0]   held_groups;
  logic [7:0]   held_bank_edges;
  logic         held_admitted;

  logic         finish;
  logic         take;

  assign cube_ready = !held_valid || finish;
  assign take = cube_valid && cube_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      held_valid <= 1'b0;
    end else if (take) begin
      held_valid <= 1'b1;
    end else if (finish) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      held_kind <= cube_kind;
      held_pos <= cube_pos;
      held_entry <= cube_entry[62:0];
      held_samples <= cube_samples;
      held_iso <= cube_iso;
      held_tag <= cube_tag;
      held_origin <= cube_origin;
      held_crossed <= crossed_edges(cube_case);
      held_edges <= count_ones(crossed_edges(cube_case));
    end
  end

  // edge keys, banks and end samples
  logic [3:0]  x;
  logic [3:0]  y;
  logic [3:0]  z;
  logic [13:0] key [12];
  logic [1:0]  bank [12];
  logic [5:0]  set [12];
  logic [15:0] low_sample [12];
  logic [15:0] high_sample [12];

  assign x = {1'b0, held_pos[2:0]};
  assign y = {1'b0, held_pos[5:3]};
  assign z = {1'b0, held_pos[8:6]};

  always_comb begin
    for (int e = 0; e < 12; e++) begin
      logic [2:0] corner;
      logic [1:0] direction;
      logic [3:0] cx;
      logic [3:0] cy;
      logic [3:0] cz;
      logic [2:0] along;
      logic [3:0] first;
      logic [3:0] second;

      corner = edge_low(e);
      direction = edge_direction(e);
      cx = x + {3'd0, corner[0]};
      cy = y + {3'd0, corner[1]};
      cz = z + {3'd0, corner[2]};
      key[e] = {direction, cz, cy, cx};

      case (direction)
        2'd0: begin
          along = cx[2:0];
          first = cy;
          second = cz;
        end
        2'd1: begin
          along = cy[2:0];
          first = cx;
          second = cz;
        end
        default: begin
          along = cz[2:0];
          first = cx;
          second = cy;
        end
      endcase

      // The last term folds z[3], y[3] and d[0] of the key in again, so that no set of an
      // axis-aligned plane takes a third key.
      bank[e] = {second[0], first[0]};
      set[e] = {second[2:1], first[2:1], along[1:0]}
             ^ {2'b00, direction, along[2], 1'b0}
             ^ {first[3], second[3], 4'b0000}
             ^ {key[e][12], key[e][11], key[e][11], key[e][12], key[e][7], key[e][11]};
      low_sample[e] = held_samples[16 * edge_low(e) +: 16];
      high_sample[e] = held_samples[16 * edge_high(e) +: 16];
    end
  end

  // pick one pending edge a bank
  logic [11:0] pick [4];
  logic [11:0] picked;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic found;
      found = 1'b0;
      pick[b] = '0;
      for (int e = 0; e < 12; e++) begin
        if (!found && held_pending[e] && (bank[e] == 2'(b))) begin
          pick[b][e] = 1'b1;
          found = 1'b1;
        end
      end
    end
    picked = pick[0] | pick[1] | pick[2] | pick[3];
  end

  // admit a surface cube
  // The room and epoch bounds count edges still in flight as new vertices, so the epoch limit
  // and the room are never overrun by a cube admitted before its predecessors allocate.
  logic is_surface;
  logic first_cycle;
  logic over_limit;
  logic room_ok;
  logic can_admit;
  logic issue;

  assign is_surface = held_valid && (held_kind == CUBE_SURFACE);
  assign first_cycle = is_surface && !held_admitted;
  assign over_limit = admit_epoch > 9'(EPOCH_LIMIT);
  assign room_ok = admit_room >= held_edges;

  // Count the job credit that a hit returns in this cycle as well, because a hit holds
  // its credit from admission until the decision.
  logic jobs_ok;

  always_comb begin
    jobs_ok = 1'b1;
    for (int b = 0; b < 4; b++) begin
      logic [VERTEX_CREDIT_BITS:0] credit;
      credit = {1'b0, bank_credit[b]} + (VERTEX_CREDIT_BITS + 1)'(bank_return[b]);
      jobs_ok = jobs_ok && (credit >= (VERTEX_CREDIT_BITS + 1)'(held_bank_edges[2 * b +: 2]));
    end
  end

  assign can_admit = first_cycle && !over_limit && room_ok && jobs_ok && cube_slot_free;
  assign admit = can_admit;
  assign issue = (is_surface && held_admitted) || can_admit;

  // start a duplicate epoch once the edges in flight have settled
  assign epoch_start = first_cycle && over_limit && pipe_empty && (epoch_count > 8'(EPOCH_LIMIT));

  // block markers wait for the hash to drain
  assign block_start = held_valid && (held_kind == CUBE_START) && pipe_empty && event_slot_free
                    && start_slot_free;
  assign block_end = held_valid && (held_kind == CUBE_END) && pipe_empty && event_slot_free
                  && cube_slot_free;

  always_comb begin
    finish = 1'b0;
    if (held_valid) begin
      case (held_kind)
        CUBE_SURFACE: finish = issue && (held_groups <= 2'd1);
        CUBE_START: finish = block_start;
        CUBE_END: finish = block_end;
        default: finish = 1'b1;
      endcase
    end
  end

  // the precomputed group count must end the cube with its last pick
  `ifndef SYNTHESIS
  // Registers start at random in gate-level runs, so the checks wait for the first reset.
  logic reset_seen = 1'b0;
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  property groups_match_picks;
    @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      (is_surface && issue) |-> ((held_groups <= 2'd1) == ((held_pending & ~picked) == '0));
  endproperty

  assert property (groups_match_picks)
    else $error("edge expander group count disagrees with its picks");
  `endif

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      held_admitted <= 1'b0;
    end else if (take) begin
      held_admitted <= 1'b0;
    end else if (admit) begin
      held_admitted <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      held_pending <= crossed_edges(cube_case);
      held_groups <= most_of(bank_counts(crossed_edges(cube_case), {cube_pos[6], cube_pos[3], cube_pos[0]}));
      held_bank_edges <= bank_counts(crossed_edges(cube_case), {cube_pos[6], cube_pos[3], cube_pos[0]});
    end else if (issue) begin
      held_pending <= held_pending & ~picked;
      held_groups <= held_groups - 2'd1;
    end
  end

  assign busy = held_valid;

  assign admit_edges = held_edges;

  for (genvar b = 0; b < 4; b++) begin : g_bank_edges
    assign admit_bank_edges[b] = held_bank_edges[2 * b +: 2];
  end
  assign admit_triangles = held_entry[2:0];
  assign admit_entry = held_entry;
  assign admit_crossed = held_crossed;
  assign action_tag = held_tag;
  assign action_origin = held_origin;

  // load the issue register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      group_valid <= 1'b0;
      edge_valid <= '0;
    end else begin
      group_valid <= issue;
      for (int b = 0; b < 4; b++) begin
        edge_valid[b] <= issue && (pick[b] != '0);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    group_last <= finish;
    group_tag <= held_tag;
    group_iso <= held_iso;
    for (int b = 0; b < 4; b++) begin
      edge_set[b] <= '0;
      edge_key[b] <= '0;
      edge_v0[b] <= '0;
      edge_v1[b] <= '0;
      edge_number[b] <= '0;
      for (int e = 0; e < 12; e++) begin
        if (pick[b][e]) begin
          edge_set[b] <= set[e];
          edge_key[b] <= key[e];
          edge_v0[b] <= low_sample[e];
          edge_v1[b] <= high_sample[e];
          edge_number[b] <= 4'(e);
        end
      end
    end
  end

endmodule
