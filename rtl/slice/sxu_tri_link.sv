// Triangle link

module sxu_tri_link
  import sxu_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        send_valid,
  input  logic [31:0] send_record,
  input  logic [DUPLICATE_CHUNKS-1:0] send_chunks,
  output logic        credit_available,

  output logic        tri_valid,
  output logic [31:0] tri_data,
  input  logic        tri_credit,

  // duplicate chunks named by a credited triangle, and a credited block end marker
  output logic [DUPLICATE_CHUNKS-1:0] release_chunks,
  output logic        end_credit,

  output logic        idle
);

  // credits
  logic [3:0] credits;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credits <= 4'(LINK_CREDITS);
    end else begin
      credits <= credits - {3'd0, send_valid} + {3'd0, tri_credit};
    end
  end

  assign credit_available = (credits != '0);

  // output register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tri_valid <= 1'b0;
    end else begin
      tri_valid <= send_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (send_valid) begin
      tri_data <= send_record;
    end
  end

  // remember the chunks of each record until its credit returns
  logic [2:0] sent_write;
  logic [2:0] sent_read;
  logic [DUPLICATE_CHUNKS-1:0] sent_chunks [LINK_CREDITS];
  logic       sent_end [LINK_CREDITS];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sent_write <= '0;
      sent_read <= '0;
    end else begin
      sent_write <= sent_write + {2'd0, send_valid};
      sent_read <= sent_read + {2'd0, tri_credit};
    end
  end

  always_ff @(posedge core_clk) begin
    if (send_valid) begin
      sent_chunks[sent_write] <= send_chunks;
      sent_end[sent_write] <= (send_record[31:30] == TRI_BLOCK_END);
    end
  end

  assign release_chunks = tri_credit ? sent_chunks[sent_read] : '0;
  assign end_credit = tri_credit && sent_end[sent_read];

  assign idle = (credits == 4'(LINK_CREDITS)) && !tri_valid;

  // checks
  `ifndef SYNTHESIS
  // Registers start at random in gate-level runs, so the checks wait for the first reset.
  logic reset_seen = 1'b0;
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  property send_with_credit;
    @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      send_valid |-> credits != '0;
  endproperty

  assert property (send_with_credit)
    else $error("triangle record sent without a credit");

  property credit_in_range;
    @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      credits <= 4'(LINK_CREDITS);
  endproperty

  assert property (credit_in_range)
    else $error("triangle link credit above the limit");
  `endif

endmodule
