// Broadcast bus centre register

module sxu_bcast_centre (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [3:0]   west_valid,
  input  logic [511:0] west_data,
  output logic [3:0]   east_valid,
  output logic [511:0] east_data
);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      east_valid <= '0;
    end else begin
      east_valid <= west_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    east_data <= west_data;
  end

endmodule
