// Case table lookup and cube output

module sxu_case_lookup
  import sxu_pkg::*;
#(
  parameter int RECORD_WIDTH = 147
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,

  // queue head
  input  logic                    head_valid,
  input  logic [RECORD_WIDTH-1:0] head_record,
  output logic                    pop,

  // case table load
  input  logic                    table_write_valid,
  input  logic [7:0]              table_write_address,
  input  logic [63:0]             table_write_data,

  // cube stream to the back end
  output logic                    cube_valid,
  input  logic                    cube_ready,
  output logic [1:0]              cube_kind,
  output logic [8:0]              cube_pos,
  output logic [7:0]              cube_case,
  output logic [63:0]             cube_entry,
  output logic [127:0]            cube_samples,
  output logic [15:0]             cube_iso,
  output logic [6:0]              cube_tag,
  output logic [47:0]             cube_origin,

  output logic                    idle
);

  localparam int SLOTS = 3;

  logic                    table_write;
  logic [63:0]             table_read_data;

  logic [RECORD_WIDTH-1:0] slot_record [SLOTS];
  logic [63:0]             slot_entry [SLOTS];
  logic [1:0]              slot_count;
  logic                    pending;
  logic                    output_pop;
  logic [1:0]              record_target;
  logic [1:0]              entry_target;

  logic [RECORD_WIDTH-1:0] head;
  logic [1:0]              head_kind;
  logic [15:0]             block_iso;
  logic [6:0]              block_tag;

  // Give a table write the port over a lookup. A write arrives only while the dispatcher
  // holds the slice empty, so it never meets a cube.
  assign table_write = table_write_valid;

  // pop into a free output slot
  assign pop = head_valid && !table_write && (slot_count != 2'(SLOTS));

  // read the case table for surface cubes
  sxu_sram_1p_256x64 u_case_table (
    .clk(core_clk),
    .enable(table_write || (pop && head_record[RECORD_WIDTH-1 -: 2] == 2'd0)),
    .write_enable(table_write),
    .address(table_write ? table_write_address : head_record[135:128]),
    .write_data(table_write_data),
    .read_data(table_read_data)
  );

  // The slots shift toward slot 0, which drives the cube stream. A record enters the
  // first free slot when popped and its table entry follows a cycle later, so the
  // newest slot is not yet valid while its entry is pending.
  assign output_pop = cube_valid && cube_ready;
  assign record_target = slot_count - 2'(output_pop);
  assign entry_target = slot_count - 2'd1 - 2'(output_pop);

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                    record_load;
    logic                    entry_load;
    logic                    record_clk;
    logic                    entry_clk;
    logic [RECORD_WIDTH-1:0] stored_record;
    logic [63:0]             stored_entry;
    logic [RECORD_WIDTH-1:0] next_record;
    logic [63:0]             next_entry;

    assign record_load = pop && (record_target == 2'(slot));
    assign entry_load = pending && (entry_target == 2'(slot));

    // take the new record or the one behind
    if (slot < SLOTS - 1) begin : g_inner
      assign next_record = record_load ? head_record : slot_record[slot + 1];
      assign next_entry = entry_load ? table_read_data : slot_entry[slot + 1];
    end else begin : g_tail
      assign next_record = head_record;
      assign next_entry = table_read_data;
    end

    sxu_clock_gate u_record_gate (
      .clk(core_clk),
      .enable(record_load || output_pop),
      .scan_en(scan_en),
      .gated_clk(record_clk)
    );

    sxu_clock_gate u_entry_gate (
      .clk(core_clk),
      .enable(entry_load || output_pop),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge record_clk) begin
      stored_record <= next_record;
    end

    always_ff @(posedge entry_clk) begin
      stored_entry <= next_entry;
    end

    assign slot_record[slot] = stored_record;
    assign slot_entry[slot] = stored_entry;
  end

  // count slots and the pending entry
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending <= 1'b0;
      slot_count <= 2'd0;
    end else begin
      pending <= pop;
      slot_count <= slot_count + 2'(pop) - 2'(output_pop);
    end
  end

  // keep the block's iso level and tag from its start record
  assign head = slot_record[0];
  assign head_kind = head[RECORD_WIDTH-1 -: 2];

  always_ff @(posedge core_clk) begin
    if (output_pop && head_kind == 2'd1) begin
      block_iso <= head[63:48];
      block_tag <= head[70:64];
    end
  end

  // drive the cube stream
  assign cube_valid = (slot_count != 2'(pending));
  assign cube_kind = head_kind;
  assign cube_pos = head[144:136];
  assign cube_case = head[135:128];
  assign cube_samples = head[127:0];
  assign cube_entry = (head_kind == 2'd0) ? slot_entry[0] : 64'd0;
  assign cube_origin = head[47:0];
  assign cube_iso = (head_kind == 2'd1) ? head[63:48] : block_iso;
  assign cube_tag = (head_kind == 2'd1) ? head[70:64] : block_tag;

  assign idle = (slot_count == 2'd0);

  // table writes only reach a drained front end
  `ifndef SYNTHESIS
  // Registers start at random in gate-level runs, so the checks wait for the first reset.
  logic reset_seen = 1'b0;
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    table_write |-> !head_valid && idle)
    else $error("case table written with cubes in flight");

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    pending |-> (slot_count != 2'd0))
    else $error("case table entry without a slot");
  `endif

endmodule
