// Block dispatcher

module sxu_dispatch
  import sxu_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              port_rst_n,

  input  logic              fab_tvalid,
  output logic              fab_tready,
  input  logic [511:0]      fab_tdata,

  input  logic [SLICES-1:0] enable_mask,
  input  logic [15:0]       iso_level,

  input  logic [SLICES-1:0] blk_credit,
  input  logic [SLICES-1:0] blk_idle,
  output logic [SLICES-1:0] blk_hold,
  input  logic [SLICES-1:0] blk_held,

  input  logic [SLICES-1:0] block_end_valid,
  input  logic [6:0]        block_end_tag [SLICES],

  output logic [SLICES-1:0] bus_valid,
  output logic [511:0]      bus_data,
  input  logic [SLICES-1:0] centre_valid,

  output logic              block_taken,
  output logic [SLICES-1:0] beat_taken
);

  localparam logic [4:0] LAST_BEAT = 5'(BLOCK_BEATS - 1);
  localparam int TAGS = 128;

  logic              take;
  logic              header_take;
  logic [2:0]        take_slice;
  logic [4:0]        beat_index;
  logic [2:0]        block_slice;
  logic [6:0]        next_tag;
  logic [TAGS-1:0]   tag_open;
  logic [TAGS-1:0]   tag_close;

  logic              reserved;
  logic [2:0]        reserved_slice;
  logic              reserve;
  logic              cancel;
  logic              reserved_no_take;
  logic [SLICES-1:0] eligible;
  logic [SLICES-1:0] pick;
  logic [2:0]        pick_slice;
  logic [1:0]        credits [SLICES];

  logic [SLICES-1:0] credit_seen;
  logic [SLICES-1:0] idle_seen;
  logic [SLICES-1:0] held_seen;
  logic [SLICES-1:0] drained;
  logic [SLICES-1:0] end_seen;
  logic [6:0]        end_tag_seen [SLICES];
  logic [SLICES-1:0] outstanding;

  logic              in_valid;
  logic              in_header;
  logic [2:0]        in_slice;
  logic [511:0]      in_data;

  assign take = fab_tvalid && fab_tready;
  assign header_take = take && beat_index == 5'd0;
  assign take_slice = beat_index == 5'd0 ? reserved_slice : block_slice;
  assign block_taken = header_take;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      beat_taken[s] = take && take_slice == 3'(s);
    end
  end

  // Register slice status at the spine. A slice counts as held until its ring node's
  // state has come through after a reset.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credit_seen <= '0;
      idle_seen <= '0;
      held_seen <= '1;
      end_seen <= '0;
    end else begin
      credit_seen <= blk_credit;
      idle_seen <= blk_idle;
      held_seen <= blk_held;
      end_seen <= block_end_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    end_tag_seen <= block_end_tag;
  end

  // register the fabric beat
  always_ff @(posedge core_clk) begin
    in_data <= fab_tdata;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
      in_header <= 1'b0;
      in_slice <= 3'd0;
    end else begin
      in_valid <= take;
      in_header <= header_take;
      in_slice <= take_slice;
    end
  end

  // count beats
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat_index <= 5'd0;
      block_slice <= 3'd0;
    end else if (take) begin
      beat_index <= beat_index == LAST_BEAT ? 5'd0 : beat_index + 5'd1;
      if (beat_index == 5'd0) begin
        block_slice <= reserved_slice;
      end
    end
  end

  // The tag moves on from the registered header, a cycle after the take, so fab_tvalid
  // reaches only the beat count and the input registers. The next header comes 30 beats
  // later, long after the tag and its open bit have settled.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      next_tag <= 7'd0;
    end else if (in_header) begin
      next_tag <= next_tag + 7'd1;
    end
  end

  // Reserve a store half for the next header, never on a slice whose ring node may still
  // take or carry a case table write.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      eligible[s] = enable_mask[s] && credits[s] != 2'd0 && !blk_hold[s] && !held_seen[s];
    end
  end

  sxu_round_robin #(.N(SLICES)) u_pick (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .request(eligible),
    .advance(reserve),
    .grant(pick)
  );

  always_comb begin
    pick_slice = 3'd0;
    for (int s = 0; s < SLICES; s++) begin
      if (pick[s]) begin
        pick_slice = 3'(s);
      end
    end
  end

  // A reservation on a slice whose mask bit fell returns its credit, so the slice can
  // drain while no header arrives. It waits for fab_tready to fall first, so that no
  // header can be taken in the same cycle.
  assign reserve = !reserved && |eligible;
  assign cancel = reserved && !enable_mask[reserved_slice] && !fab_tready;
  assign reserved_no_take = reserve || (reserved && enable_mask[reserved_slice]);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reserved <= 1'b0;
      reserved_slice <= 3'd0;
    end else if (reserve) begin
      reserved <= 1'b1;
      reserved_slice <= pick_slice;
    end else if (header_take || cancel) begin
      reserved <= 1'b0;
    end
  end

  // track block credits
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        credits[s] <= 2'd0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        credits[s] <= credits[s]
                    + 2'(credit_seen[s])
                    + 2'(cancel && reserved_slice == 3'(s))
                    - 2'(reserve && pick[s]);
      end
    end
  end

  // The header waits at the port until its store half is reserved and its tag is free,
  // so every beat taken goes straight through to its slice.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !port_rst_n) begin
      fab_tready <= 1'b0;
    end else begin
      fab_tready <= (reserved_no_take && !tag_open[next_tag])
                 || (take ? beat_index != LAST_BEAT : beat_index != 5'd0);
    end
  end

  // open and close block tags
  always_comb begin
    tag_close = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (end_seen[s]) begin
        tag_close[end_tag_seen[s]] = 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tag_open <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        tag_open[t] <= (tag_open[t] && !tag_close[t]) || (in_header && next_tag == 7'(t));
      end
    end
  end

  // stamp the header and drive the bus
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bus_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        bus_valid[s] <= in_valid && in_slice == 3'(s);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (in_header) begin
      bus_data <= {in_data[511:87], next_tag, iso_level, in_data[63:0]};
    end else begin
      bus_data <= in_data;
    end
  end

  // find drained slices
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      outstanding[s] = (reserved && reserved_slice == 3'(s))
                    || (beat_index != 5'd0 && block_slice == 3'(s))
                    || (in_valid && in_slice == 3'(s))
                    || bus_valid[s]
                    || centre_valid[s];
      drained[s] = !enable_mask[s] && !outstanding[s] && credits[s] == 2'd2 && idle_seen[s];
    end
  end

  // The hold and the slice's held answer form a four-phase handshake. The hold rises on a
  // drained slice only once the answer to the last one has fallen, and falls only once the
  // slice answers, so a ring node that saw the hold keeps the slice out of dispatch until
  // its case table writes have landed.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      blk_hold <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        blk_hold[s] <= blk_hold[s] ? (drained[s] || !held_seen[s]) : (drained[s] && !held_seen[s]);
      end
    end
  end

  // check the dispatch rules
  `ifndef SYNTHESIS
  // Registers start at random in gate-level runs, so the checks wait for the first reset.
  logic reset_seen = 1'b0;
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen) header_take |-> reserved);
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen) header_take |-> !tag_open[next_tag]);
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    header_take |-> !blk_hold[reserved_slice] && !held_seen[reserved_slice]);
  `endif

endmodule
