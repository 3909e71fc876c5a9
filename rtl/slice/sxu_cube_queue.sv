// Surface cube queue

module sxu_cube_queue
  import sxu_pkg::*;
#(
  parameter int RECORD_WIDTH = 147
) (
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         scan_en,

  input  logic [1:0]                   push_count,
  input  logic [2:0][RECORD_WIDTH-1:0] push_record,

  input  logic                         pop,
  output logic                         head_valid,
  output logic [RECORD_WIDTH-1:0]      head_record,
  output logic [3:0]                   count
);

  logic [RECORD_WIDTH-1:0] entry [CUBE_QUEUE_DEPTH];
  logic [2:0]              write_pointer;
  logic [2:0]              read_pointer;

  // write up to three records a cycle
  for (genvar index = 0; index < CUBE_QUEUE_DEPTH; index++) begin : g_entry
    logic [2:0]              offset;
    logic                    write;
    logic                    entry_clk;
    logic [RECORD_WIDTH-1:0] record;
    logic [RECORD_WIDTH-1:0] stored;

    assign offset = 3'(index) - write_pointer;
    assign write = (offset < 3'(push_count));

    always_comb begin
      case (offset)
        3'd0: record = push_record[0];
        3'd1: record = push_record[1];
        default: record = push_record[2];
      endcase
    end

    sxu_clock_gate u_entry_gate (
      .clk(core_clk),
      .enable(write),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= record;
    end

    assign entry[index] = stored;
  end

  // move the pointers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(push_count);
      read_pointer <= read_pointer + 3'(pop);
      count <= count + 4'(push_count) - 4'(pop);
    end
  end

  assign head_valid = (count != 4'd0);
  assign head_record = entry[read_pointer];

  // queue overflow and underflow
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    (count + 4'(push_count) - 4'(pop)) <= 4'(CUBE_QUEUE_DEPTH))
    else $error("cube queue overflow");

  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    pop |-> head_valid)
    else $error("cube queue popped while empty");

endmodule
