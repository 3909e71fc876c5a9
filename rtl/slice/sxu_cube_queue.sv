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
  output logic [CUBE_COUNT_BITS-1:0]   count
);

  localparam int POINTER_BITS = $clog2(CUBE_QUEUE_DEPTH);
  localparam bit WRAPS = ((1 << POINTER_BITS) == CUBE_QUEUE_DEPTH);

  // advance a pointer by up to three entries, wrapping at any depth
  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer,
                                                      input logic [1:0] amount);
    logic [POINTER_BITS:0] sum;
    sum = {1'b0, pointer} + (POINTER_BITS + 1)'(amount);
    if (!WRAPS && (sum >= (POINTER_BITS + 1)'(CUBE_QUEUE_DEPTH))) begin
      sum = sum - (POINTER_BITS + 1)'(CUBE_QUEUE_DEPTH);
    end
    advance = POINTER_BITS'(sum);
  endfunction

  // count the entries from one pointer up to another
  function automatic logic [POINTER_BITS-1:0] distance(input logic [POINTER_BITS-1:0] from,
                                                       input logic [POINTER_BITS-1:0] to);
    logic [POINTER_BITS:0] difference;
    difference = {1'b0, to} - {1'b0, from};
    if (!WRAPS && difference[POINTER_BITS]) begin
      difference = difference + (POINTER_BITS + 1)'(CUBE_QUEUE_DEPTH);
    end
    distance = POINTER_BITS'(difference);
  endfunction

  logic [RECORD_WIDTH-1:0] entry [CUBE_QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  // write up to three records a cycle
  for (genvar index = 0; index < CUBE_QUEUE_DEPTH; index++) begin : g_entry
    logic [POINTER_BITS-1:0] offset;
    logic                    write;
    logic                    entry_clk;
    logic [RECORD_WIDTH-1:0] record;
    logic [RECORD_WIDTH-1:0] stored;

    assign offset = distance(write_pointer, POINTER_BITS'(index));
    assign write = (offset < POINTER_BITS'(push_count));

    always_comb begin
      case (offset)
        POINTER_BITS'(0): record = push_record[0];
        POINTER_BITS'(1): record = push_record[1];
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
      write_pointer <= advance(write_pointer, push_count);
      read_pointer <= advance(read_pointer, {1'b0, pop});
      count <= count + CUBE_COUNT_BITS'(push_count) - CUBE_COUNT_BITS'(pop);
    end
  end

  assign head_valid = (count != '0);
  assign head_record = entry[read_pointer];

  // queue overflow and underflow
  `ifndef SYNTHESIS
  // Registers start at random in gate-level runs, so the checks wait for the first reset.
  logic reset_seen = 1'b0;
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    ({1'b0, count} + (CUBE_COUNT_BITS + 1)'(push_count) - (CUBE_COUNT_BITS + 1)'(pop))
      <= (CUBE_COUNT_BITS + 1)'(CUBE_QUEUE_DEPTH))
    else $error("cube queue overflow");

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    pop |-> head_valid)
    else $error("cube queue popped while empty");

  // The head read indexes the entries with a full pointer, so both pointers must stay
  // below the depth.
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    ({1'b0, read_pointer} < (POINTER_BITS + 1)'(CUBE_QUEUE_DEPTH))
      && ({1'b0, write_pointer} < (POINTER_BITS + 1)'(CUBE_QUEUE_DEPTH)))
    else $error("cube queue pointer beyond the depth");
  `endif

endmodule
