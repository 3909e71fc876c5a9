// Link credit FIFO

module sxu_link_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int STORE = DEPTH - 1;
  localparam int PW = $clog2(STORE);

  logic [WIDTH-1:0] entries [STORE];
  logic [PW-1:0]    write_pointer;
  logic [PW-1:0]    read_pointer;
  logic [PW:0]      count;
  logic             head_free;
  logic             store_push;
  logic             store_pop;

  // The head is a register of its own, so the packer reads its records straight from flops.
  // It refills from the store, or from the link when the store is empty.
  assign head_free = !head_valid || pop;
  assign store_pop = head_free && count != '0;
  assign store_push = push && !(head_free && count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= count != '0 || push;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data <= count != '0 ? entries[read_pointer] : push_data;
    end
  end

  // keep the rest in the store
  always_ff @(posedge clk) begin
    if (store_push) begin
      entries[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (store_push) begin
        write_pointer <= write_pointer == PW'(STORE - 1) ? '0 : write_pointer + PW'(1);
      end
      if (store_pop) begin
        read_pointer <= read_pointer == PW'(STORE - 1) ? '0 : read_pointer + PW'(1);
      end
      if (store_push && !store_pop) begin
        count <= count + (PW+1)'(1);
      end else if (store_pop && !store_push) begin
        count <= count - (PW+1)'(1);
      end
    end
  end

  // check credit flow
  `ifndef SYNTHESIS
  // Registers start at random in gate-level runs, so the checks wait for the first reset.
  logic reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) push |-> count + (PW+1)'(head_valid) != (PW+1)'(DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) pop |-> head_valid);
  `endif

endmodule
