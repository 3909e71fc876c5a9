// Vertex job queue

module sxu_vertex_queue
  import sxu_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // space reserved by an admitted cube in each bank, returned by its hits
  input  logic        reserve,
  input  logic [1:0]  reserve_count [4],
  input  logic [3:0]  result_valid,
  output logic [VERTEX_CREDIT_BITS-1:0] bank_credit [4],
  output logic [3:0]  bank_return,

  // jobs from the decision stage, one a bank
  input  logic [3:0]                 push_valid,
  input  logic [VERTEX_JOB_BITS-1:0] push_job [4],

  // next job in sequence to the lanes in turn
  output logic [LANES-1:0]           lane_valid,
  input  logic [LANES-1:0]           lane_ready,
  output logic [VERTEX_JOB_BITS-8:0] lane_job,
  output logic [8:0]                 lane_sequence,
  output logic [9:0]                 lane_name,

  output logic        empty
);

  // Each hash bank feeds a queue of its own, so a cycle's four jobs need no crossbar.
  localparam int BANK_DEPTH = VERTEX_BANK_DEPTH;
  localparam int POINTER_BITS = (BANK_DEPTH > 1) ? $clog2(BANK_DEPTH) : 1;
  localparam int COUNT_BITS = VERTEX_CREDIT_BITS;
  localparam bit WRAPS = ((1 << POINTER_BITS) == BANK_DEPTH);
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // step a pointer, wrapping at any depth
  function automatic logic [POINTER_BITS-1:0] step(input logic [POINTER_BITS-1:0] pointer);
    if (!WRAPS && (pointer == POINTER_BITS'(BANK_DEPTH - 1))) begin
      step = '0;
    end else begin
      step = pointer + 1'b1;
    end
  endfunction

  logic [POINTER_BITS-1:0] write_pointer [4];
  logic [POINTER_BITS-1:0] read_pointer [4];
  logic [COUNT_BITS-1:0]   occupancy [4];
  logic [VERTEX_JOB_BITS-1:0] head_job [4];
  logic [3:0]  head_valid;
  logic [3:0]  pop_bank;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [VERTEX_JOB_BITS-1:0] entry [BANK_DEPTH];

    // write entries on gated clocks
    for (genvar i = 0; i < BANK_DEPTH; i++) begin : g_entry
      logic entry_clk;
      logic [VERTEX_JOB_BITS-1:0] stored;

      sxu_clock_gate u_gate (
        .clk(core_clk),
        .enable(push_valid[b] && (write_pointer[b] == POINTER_BITS'(i))),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= push_job[b];
      end

      assign entry[i] = stored;
    end

    assign head_job[b] = entry[read_pointer[b]];
    assign head_valid[b] = (occupancy[b] != '0);

    // pointers
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        write_pointer[b] <= '0;
        read_pointer[b] <= '0;
        occupancy[b] <= '0;
      end else begin
        if (push_valid[b]) begin
          write_pointer[b] <= step(write_pointer[b]);
        end
        if (pop_bank[b]) begin
          read_pointer[b] <= step(read_pointer[b]);
        end
        occupancy[b] <= occupancy[b] + COUNT_BITS'(push_valid[b]) - COUNT_BITS'(pop_bank[b]);
      end
    end

    // reserve at admission, release on hits and pops
    assign bank_return[b] = result_valid[b] && !push_valid[b];

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        bank_credit[b] <= COUNT_BITS'(BANK_DEPTH);
      end else begin
        bank_credit[b] <= bank_credit[b] - (reserve ? COUNT_BITS'(reserve_count[b]) : '0)
                        + COUNT_BITS'(bank_return[b]) + COUNT_BITS'(pop_bank[b]);
      end
    end

    `ifndef SYNTHESIS
    // Registers start at random in gate-level runs, so the checks wait for the first reset.
    logic reset_seen = 1'b0;
    always @(posedge core_clk) begin
      if (!core_rst_n) begin
        reset_seen <= 1'b1;
      end
    end

    property no_overflow;
      @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
        push_valid[b] |-> (occupancy[b] != COUNT_BITS'(BANK_DEPTH)) || pop_bank[b];
    endproperty

    assert property (no_overflow)
      else $error("vertex job queue %0d overflow", b);

    property credit_covers_queue;
      @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
        ({1'b0, bank_credit[b]} + {1'b0, occupancy[b]}) <= (COUNT_BITS + 1)'(BANK_DEPTH);
    endproperty

    assert property (credit_covers_queue)
      else $error("vertex job credit %0d exceeds the free space", b);
    `endif
  end

  // take the jobs in sequence order
  // Each bank's queue holds its jobs in sequence order and the oldest head always goes
  // next, so the queues hold exactly the next jobs in sequence, at most 28 of them. The low
  // five bits of the sequence find the next head, and the next name of each pool is
  // counted again here, aligned where a job's flag says that its pool was aligned.
  logic [8:0]  next_sequence;
  logic [8:0]  next_insert;
  logic [8:0]  next_duplicate;
  logic [1:0]  next_bank;
  logic        found;
  logic [VERTEX_JOB_BITS-1:0] next_job;
  logic [8:0]  name_base;
  logic [8:0]  name_low;

  always_comb begin
    next_bank = '0;
    found = 1'b0;
    for (int b = 0; b < 4; b++) begin
      if (head_valid[b] && (head_job[b][6:2] == next_sequence[4:0])) begin
        next_bank = 2'(b);
        found = 1'b1;
      end
    end
  end

  assign next_job = head_job[next_bank];
  assign name_base = next_job[1] ? next_duplicate : next_insert;
  assign name_low = next_job[0] ? {name_base[8:5] + {3'd0, name_base[4:0] != '0}, 5'd0} : name_base;

  // hand the next job to the lanes in turn
  logic [LANE_BITS-1:0] lane_turn;
  logic                 pop;

  assign empty = (head_valid == '0);
  assign lane_job = next_job[VERTEX_JOB_BITS-1:7];
  assign lane_sequence = next_sequence;
  assign lane_name = {next_job[1], name_low};

  always_comb begin
    lane_valid = '0;
    lane_valid[lane_turn] = !empty;
  end

  assign pop = !empty && lane_ready[lane_turn];

  always_comb begin
    pop_bank = '0;
    pop_bank[next_bank] = pop;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lane_turn <= '0;
      next_sequence <= '0;
      next_insert <= '0;
      next_duplicate <= '0;
    end else if (pop) begin
      lane_turn <= (lane_turn == LANE_BITS'(LANES - 1)) ? '0 : lane_turn + 1'b1;
      next_sequence <= next_sequence + 9'd1;
      if (next_job[1]) begin
        next_duplicate <= name_low + 9'd1;
      end else begin
        next_insert <= name_low + 9'd1;
      end
    end
  end

  `ifndef SYNTHESIS
  // Registers start at random in gate-level runs, so the checks wait for the first reset.
  logic reset_seen = 1'b0;
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  property next_at_head;
    @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      !empty |-> found;
  endproperty

  assert property (next_at_head)
    else $error("vertex job next in sequence is at no head");
  `endif

endmodule
