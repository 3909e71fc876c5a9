// Vertex link

module sxu_vertex_link
  import sxu_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  // block records, placed at a sequence number
  input  logic        event_push,
  input  logic [8:0]  event_position,
  input  logic [63:0] event_record,
  output logic        event_slot_free,
  output logic        event_valid,
  output logic [8:0]  event_head_position,
  output logic [63:0] event_head_data,
  input  logic        event_pop,

  // record entering the link this cycle, and credit use
  input  logic        send_valid,
  input  logic [63:0] send_record,
  input  logic        commit,
  output logic        credit_available,

  // link
  output logic        vtx_valid,
  output logic [63:0] vtx_data,
  input  logic        vtx_credit,

  // credited records
  output logic        vertex_release,
  output logic [4:0]  vertex_release_slot,
  output logic        marker_credit,
  output logic [4:0]  marker_credit_slot,
  output logic        block_end_credit,
  output logic        block_done,

  output logic        idle
);

  localparam int EVENTS = 4;

  // event queue
  logic [1:0]  event_write;
  logic [1:0]  event_read;
  logic [2:0]  event_count;
  logic [8:0]  event_position_store [EVENTS];
  logic [55:0] event_data_store [EVENTS];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      event_write <= '0;
      event_read <= '0;
      event_count <= '0;
    end else begin
      event_write <= event_write + {1'b0, event_push};
      event_read <= event_read + {1'b0, event_pop};
      event_count <= event_count + {2'd0, event_push} - {2'd0, event_pop};
    end
  end

  always_ff @(posedge core_clk) begin
    if (event_push) begin
      event_position_store[event_write] <= event_position;
      event_data_store[event_write] <= {event_record[62], event_record[54:0]};
    end
  end

  assign event_slot_free = (event_count != 3'(EVENTS));
  assign event_valid = (event_count != '0);
  assign event_head_position = event_position_store[event_read];
  // Both block records have bit 63 set and bits 61 to 55 clear, so those are not stored.
  assign event_head_data = {1'b1, event_data_store[event_read][55], 7'd0, event_data_store[event_read][54:0]};

  // credits
  logic [3:0] credits;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credits <= 4'(LINK_CREDITS);
    end else begin
      credits <= credits - {3'd0, commit} + {3'd0, vtx_credit};
    end
  end

  assign credit_available = (credits != '0);

  // output register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      vtx_valid <= 1'b0;
    end else begin
      vtx_valid <= send_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (send_valid) begin
      vtx_data <= send_record;
    end
  end

  // remember each record until its credit returns
  logic [2:0] sent_write;
  logic [2:0] sent_read;
  logic [1:0] sent_kind [LINK_CREDITS];
  logic [4:0] sent_slot [LINK_CREDITS];
  logic [4:0] name_slot;

  assign name_slot = vtx_data[9] ? {2'b10, vtx_data[7:5]} : {1'b0, vtx_data[8:5]};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sent_write <= '0;
      sent_read <= '0;
    end else begin
      sent_write <= sent_write + {2'd0, vtx_valid};
      sent_read <= sent_read + {2'd0, vtx_credit};
    end
  end

  always_ff @(posedge core_clk) begin
    if (vtx_valid) begin
      sent_kind[sent_write] <= vtx_data[63:62];
      sent_slot[sent_write] <= (vtx_data[63:62] == VTX_VERTEX) ? name_slot : vtx_data[4:0];
    end
  end

  assign vertex_release = vtx_credit && (sent_kind[sent_read] == VTX_VERTEX);
  assign marker_credit = vtx_credit && (sent_kind[sent_read] == VTX_CHUNK_OPEN);
  assign block_end_credit = vtx_credit && (sent_kind[sent_read] == VTX_BLOCK_END);
  assign vertex_release_slot = sent_slot[sent_read];
  assign marker_credit_slot = sent_slot[sent_read];
  assign block_done = vtx_valid && (vtx_data[63:62] == VTX_BLOCK_END);

  assign idle = (event_count == '0) && (credits == 4'(LINK_CREDITS)) && !vtx_valid;

  // checks
  `ifndef SYNTHESIS
  // Registers start at random in gate-level runs, so the checks wait for the first reset.
  logic reset_seen = 1'b0;
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  property credit_in_range;
    @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      credits <= 4'(LINK_CREDITS);
  endproperty

  assert property (credit_in_range)
    else $error("vertex link credit above the limit");

  property commit_with_credit;
    @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      commit |-> credits != '0;
  endproperty

  assert property (commit_with_credit)
    else $error("vertex record sent without a credit");

  property event_fields_fixed;
    @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      event_push |-> event_record[63] && (event_record[61:55] == '0);
  endproperty

  assert property (event_fields_fixed)
    else $error("block record with a field that the event queue does not keep");

  property event_queue_bounds;
    @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      !(event_push && !event_pop && event_count == 3'(EVENTS)) && !(event_pop && event_count == '0);
  endproperty

  assert property (event_queue_bounds)
    else $error("vertex event queue overflow or underflow");
  `endif

endmodule
