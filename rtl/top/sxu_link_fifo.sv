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
  logic             refill;
  logic [PW:0]      count_kept;
  logic [PW:0]      count_freed;
  logic [PW-1:0]    write_next;
  logic [PW-1:0]    read_next;

  // The head is a register of its own, so the packer reads its records straight from flops.
  // It refills from the store, or from the link when the store is empty.
  assign head_free = !head_valid || pop;
  assign refill = count != '0;

  // Prepare the next state for both outcomes of the pop, which the packer decides late in
  // the cycle, so that the pop only selects between them.
  assign count_kept = count + (PW+1)'(push);
  assign count_freed = refill ? count - (PW+1)'(1) + (PW+1)'(push) : count;
  assign write_next = write_pointer == PW'(STORE - 1) ? '0 : write_pointer + PW'(1);
  assign read_next = read_pointer == PW'(STORE - 1) ? '0 : read_pointer + PW'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= refill || push;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data <= refill ? entries[read_pointer] : push_data;
    end
  end

  // Write every pushed record into the store, so the write does not wait for the pop. A
  // record that goes straight to the head leaves the write pointer where it is, and the
  // free entry is written again by the next push.
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else if (head_free) begin
      if (push && refill) begin
        write_pointer <= write_next;
      end
      if (refill) begin
        read_pointer <= read_next;
      end
      count <= count_freed;
    end else begin
      if (push) begin
        write_pointer <= write_next;
      end
      count <= count_kept;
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
