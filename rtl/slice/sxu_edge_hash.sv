// Edge hash

module sxu_edge_hash (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         clear,

  // issue register
  input  logic         group_valid,
  input  logic         group_last,
  input  logic [6:0]   group_tag,
  input  logic [15:0]  group_iso,
  input  logic [3:0]   edge_valid,
  input  logic [5:0]   edge_set [4],
  input  logic [13:0]  edge_key [4],
  input  logic [15:0]  edge_v0 [4],
  input  logic [15:0]  edge_v1 [4],
  input  logic [3:0]   edge_number [4],

  // decision stage
  output logic         result_group_valid,
  output logic         result_group_last,
  output logic [6:0]   result_tag,
  output logic [15:0]  result_iso,
  output logic [3:0]   result_valid,
  output logic [3:0]   result_new,
  output logic [3:0]   result_duplicate,
  output logic [9:0]   result_hit_name [4],
  output logic [13:0]  result_key [4],
  output logic [15:0]  result_v0 [4],
  output logic [15:0]  result_v1 [4],
  output logic [3:0]   result_number [4],
  input  logic [9:0]   alloc_name [4],

  output logic         busy
);

  logic        probe_group_valid;
  logic        probe_group_last;
  logic [6:0]  probe_tag;
  logic [15:0] probe_iso;
  logic [15:0] probe_v0 [4];
  logic [15:0] probe_v1 [4];
  logic [3:0]  probe_number [4];

  logic [3:0]  decide_hit;
  logic [3:0]  decide_insert;

  // banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    sxu_hash_bank u_bank (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .clear(clear),
      .issue_valid(edge_valid[b]),
      .issue_set(edge_set[b]),
      .issue_key(edge_key[b]),
      .decide_valid(result_valid[b]),
      .decide_hit(decide_hit[b]),
      .decide_insert(decide_insert[b]),
      .decide_duplicate(result_duplicate[b]),
      .decide_name(result_hit_name[b]),
      .decide_key(result_key[b]),
      .alloc_name(alloc_name[b])
    );
  end

  assign result_new = result_valid & ~decide_hit;

  // carry the group and end samples beside the banks
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      probe_group_valid <= 1'b0;
      result_group_valid <= 1'b0;
    end else begin
      probe_group_valid <= group_valid;
      result_group_valid <= probe_group_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    probe_group_last <= group_last;
    probe_tag <= group_tag;
    probe_iso <= group_iso;
    probe_v0 <= edge_v0;
    probe_v1 <= edge_v1;
    probe_number <= edge_number;
    result_group_last <= probe_group_last;
    result_tag <= probe_tag;
    result_iso <= probe_iso;
    result_v0 <= probe_v0;
    result_v1 <= probe_v1;
    result_number <= probe_number;
  end

  assign busy = group_valid || probe_group_valid || result_group_valid;

  // An insert and a duplicate are exclusive, and neither comes with a hit.
  for (genvar b = 0; b < 4; b++) begin : g_check
    `ifndef SYNTHESIS
    // Registers start at random in gate-level runs, so the checks wait for the first reset.
    logic reset_seen = 1'b0;
    always @(posedge core_clk) begin
      if (!core_rst_n) begin
        reset_seen <= 1'b1;
      end
    end

    property one_decision;
      @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
        result_valid[b] |-> $onehot({decide_hit[b], decide_insert[b], result_duplicate[b]});
    endproperty

    assert property (one_decision)
      else $error("hash bank %0d decided more than one outcome", b);
    `endif
  end

endmodule
