// Round-robin arbiter

module sxu_round_robin #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  localparam int W = $clog2(N);

  logic [W-1:0] last;
  logic [W-1:0] candidate;
  logic         found;

  // search from the one after the last winner
  always_comb begin
    grant = '0;
    found = 1'b0;
    for (int k = 1; k <= N; k++) begin
      candidate = last + W'(k);
      if (!found && request[candidate]) begin
        grant[candidate] = 1'b1;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= W'(N - 1);
    end else if (advance) begin
      for (int i = 0; i < N; i++) begin
        if (grant[i]) begin
          last <= W'(i);
        end
      end
    end
  end

endmodule
