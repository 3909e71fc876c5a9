// Triangle assembly

module sxu_tri_assembly
  import sxu_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // cube header at admission, or the block end
  input  logic        admit,
  input  logic [62:0] admit_entry,
  input  logic [11:0] admit_crossed,
  input  logic        block_end,
  input  logic [6:0]  block_tag,
  output logic        cube_slot_free,

  // edge names from the decision stage
  input  logic        result_group_valid,
  input  logic        result_group_last,
  input  logic [3:0]  result_valid,
  input  logic [3:0]  result_number [4],
  input  logic [9:0]  result_name [4],

  // chunk markers credited
  input  logic [NAME_SLOTS-1:0] marker_done,

  // to the link
  input  logic        credit_available,
  output logic        send_valid,
  output logic [31:0] send_record,
  output logic [DUPLICATE_CHUNKS-1:0] send_chunks,
  output logic        cube_retire,

  output logic        idle
);

  localparam int SLOTS = 4;

  logic [2:0]  admit_pointer;
  logic [2:0]  complete_pointer;
  logic [2:0]  read_pointer;

  logic        slot_end [SLOTS];
  logic [62:0] slot_entry [SLOTS];
  logic [11:0] slot_crossed [SLOTS];
  logic [9:0]  slot_name [SLOTS][12];

  // write the header on gated clocks
  logic header_write;

  assign header_write = admit || block_end;

  for (genvar s = 0; s < SLOTS; s++) begin : g_header
    logic header_clk;

    sxu_clock_gate u_gate (
      .clk(core_clk),
      .enable(header_write && (admit_pointer[1:0] == 2'(s))),
      .scan_en(scan_en),
      .gated_clk(header_clk)
    );

    logic        stored_end;
    logic [62:0] stored_entry;
    logic [11:0] stored_crossed;

    always_ff @(posedge header_clk) begin
      stored_end <= block_end;
      stored_entry <= block_end ? {56'd0, block_tag} : admit_entry;
      stored_crossed <= admit_crossed;
    end

    assign slot_end[s] = stored_end;
    assign slot_entry[s] = stored_entry;
    assign slot_crossed[s] = stored_crossed;
  end

  // write each edge name into the slot being completed
  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (result_valid[b]) begin
        slot_name[complete_pointer[1:0]][result_number[b]] <= result_name[b];
      end
    end
  end

  // pointers
  logic pop;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      admit_pointer <= '0;
      complete_pointer <= '0;
      read_pointer <= '0;
    end else begin
      admit_pointer <= admit_pointer + {2'd0, header_write};
      complete_pointer <= complete_pointer
                        + {2'd0, (result_group_valid && result_group_last) || block_end};
      read_pointer <= read_pointer + {2'd0, pop};
    end
  end

  assign cube_slot_free = (admit_pointer - read_pointer) != 3'(SLOTS);

  // form the head's next triangle
  logic        head_valid;
  logic [1:0]  head;
  logic [2:0]  triangle;
  logic [2:0]  triangle_count;
  logic [11:0] corners;
  logic [9:0]  name [3];
  logic [2:0]  named;

  assign head_valid = (read_pointer != complete_pointer);
  assign head = read_pointer[1:0];
  assign triangle_count = (slot_entry[head][2:0] > 3'd5) ? 3'd5 : slot_entry[head][2:0];

  always_comb begin
    corners = '0;
    for (int t = 0; t < 5; t++) begin
      if (triangle == 3'(t)) begin
        corners = slot_entry[head][3 + 12 * t +: 12];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic [3:0] edge_number;
      edge_number = corners[4 * j +: 4];
      name[j] = '0;
      named[j] = 1'b0;
      if (edge_number < 4'd12) begin
        name[j] = slot_name[head][edge_number];
        named[j] = slot_crossed[head][edge_number];
      end
    end
  end

  // prefetch one record ahead of the link
  // The slot and edge selects end in this register, so the send decision only sees the
  // credit and the marker flags of the three names. A cube without triangles still passes
  // through it, to retire in order behind the cube before it.
  localparam logic [1:0] FETCH_TRIANGLE = 2'd0;
  localparam logic [1:0] FETCH_END = 2'd1;
  localparam logic [1:0] FETCH_RETIRE = 2'd2;

  logic        fetch_valid;
  logic [1:0]  fetch_kind;
  logic        fetch_retire;
  logic [31:0] fetch_record;
  logic [2:0]  fetch_named;
  logic        consume;
  logic        load;
  logic        last_triangle;

  assign last_triangle = (triangle + 3'd1 >= triangle_count);
  assign load = head_valid && (!fetch_valid || consume);
  assign pop = load && (slot_end[head] || last_triangle);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fetch_valid <= 1'b0;
      triangle <= '0;
    end else begin
      if (load) begin
        fetch_valid <= 1'b1;
      end else if (consume) begin
        fetch_valid <= 1'b0;
      end
      if (pop) begin
        triangle <= '0;
      end else if (load) begin
        triangle <= triangle + 3'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      if (slot_end[head]) begin
        fetch_kind <= FETCH_END;
        fetch_record <= {TRI_BLOCK_END, 23'd0, slot_entry[head][6:0]};
      end else if (triangle_count == '0) begin
        fetch_kind <= FETCH_RETIRE;
        fetch_record <= {TRI_TRIANGLE, name[2], name[1], name[0]};
      end else begin
        fetch_kind <= FETCH_TRIANGLE;
        fetch_record <= {TRI_TRIANGLE, name[2], name[1], name[0]};
      end
      fetch_retire <= !slot_end[head] && last_triangle;
      fetch_named <= named;
    end
  end

  // send a triangle or the block end
  // A triangle waits until every slot it names has had its marker credited, so the
  // merger always holds a base for it.
  logic                        slots_open;
  logic [DUPLICATE_CHUNKS-1:0] fetch_chunks;

  always_comb begin
    slots_open = 1'b1;
    fetch_chunks = '0;
    for (int j = 0; j < 3; j++) begin
      logic [9:0] fetch_name;
      fetch_name = fetch_record[10 * j +: 10];
      if (fetch_named[j]) begin
        if (fetch_name[9]) begin
          slots_open = slots_open && marker_done[INSERT_CHUNKS + int'(fetch_name[7:5])];
          fetch_chunks[fetch_name[7:5]] = 1'b1;
        end else begin
          slots_open = slots_open && marker_done[{1'b0, fetch_name[8:5]}];
        end
      end
    end
  end

  always_comb begin
    consume = 1'b0;
    if (fetch_valid) begin
      case (fetch_kind)
        FETCH_TRIANGLE: consume = credit_available && slots_open;
        FETCH_END: consume = credit_available;
        default: consume = 1'b1;
      endcase
    end
  end

  assign send_valid = consume && (fetch_kind != FETCH_RETIRE);
  assign send_record = fetch_record;
  assign send_chunks = (consume && fetch_kind == FETCH_TRIANGLE) ? fetch_chunks : '0;
  assign cube_retire = consume && fetch_retire;

  assign idle = (admit_pointer == read_pointer) && !fetch_valid;

  // checks
  `ifndef SYNTHESIS
  // Registers start at random in gate-level runs, so the checks wait for the first reset.
  logic reset_seen = 1'b0;
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  property slots_bounded;
    @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      (admit_pointer - read_pointer) <= 3'(SLOTS);
  endproperty

  assert property (slots_bounded)
    else $error("cube slots overflow");

  property complete_in_order;
    @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      (complete_pointer - read_pointer) <= (admit_pointer - read_pointer);
  endproperty

  assert property (complete_in_order)
    else $error("cube completed before its admission");
  `endif

endmodule
