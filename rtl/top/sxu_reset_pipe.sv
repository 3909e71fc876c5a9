// Reset synchronizer and pipeline

module sxu_reset_pipe
  import sxu_pkg::*;
(
  input  logic              clk,
  input  logic              async_rst_n,
  output logic              logic_rst_n,
  output logic              port_rst_n,
  output logic [SLICES-1:0] slice_rst_n
);

  logic synced_rst_n;
  logic root_rst_n;

  sxu_reset_sync u_sync (
    .clk(clk),
    .async_rst_n(async_rst_n),
    .sync_rst_n(synced_rst_n)
  );

  // The port registers follow the synchronizer as well, so that they are quiet from the
  // first clock edge after the reset asserts, one edge before the rest of the logic.
  assign port_rst_n = synced_rst_n && logic_rst_n;

  // The slices leave reset one cycle after the top's logic, so the top already counts
  // their first block credits.
  always_ff @(posedge clk) begin
    if (!synced_rst_n) begin
      root_rst_n <= 1'b0;
      logic_rst_n <= 1'b0;
      slice_rst_n <= '0;
    end else begin
      root_rst_n <= 1'b1;
      logic_rst_n <= root_rst_n;
      slice_rst_n <= {SLICES{logic_rst_n}};
    end
  end

endmodule
