// Edge hash bank

module sxu_hash_bank (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        clear,

  // probe, from the issue register
  input  logic        issue_valid,
  input  logic [5:0]  issue_set,
  input  logic [13:0] issue_key,

  // registered decision
  output logic        decide_valid,
  output logic        decide_hit,
  output logic        decide_insert,
  output logic        decide_duplicate,
  output logic [9:0]  decide_name,
  output logic [13:0] decide_key,

  // name handed out for an insert in the decision cycle
  input  logic [9:0]  alloc_name
);

  // set word: way w holds {key, name} in bits [32w+23:32w]
  logic [63:0]  read_data;
  logic         write_enable;
  logic [63:0]  write_word;

  logic [127:0] way_valid;

  logic         probe_valid;
  logic         probe_same_young;
  logic         probe_same_old;
  logic [5:0]   probe_set;
  logic [13:0]  probe_key;
  logic [1:0]   probe_flags;

  logic [5:0]   decide_set;
  logic         decide_way;
  logic [47:0]  decide_ways;
  logic [1:0]   decide_flags;

  logic         last_valid;
  logic [5:0]   last_set;
  logic [47:0]  last_ways;
  logic [1:0]   last_flags;

  // set macro
  sxu_sram_2p_64x64 u_sram (
    .clk(core_clk),
    .read_enable(issue_valid),
    .read_address(issue_set),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_address(decide_set),
    .write_data(write_word)
  );

  // capture the probe beside the macro read
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      probe_valid <= 1'b0;
    end else begin
      probe_valid <= issue_valid;
    end
  end

  // compare sets a cycle ahead to keep the bypass select off the macro path
  always_ff @(posedge core_clk) begin
    probe_same_young <= probe_valid && (probe_set == issue_set);
    probe_same_old <= decide_valid && (decide_set == issue_set);
  end

  always_ff @(posedge core_clk) begin
    probe_set <= issue_set;
    probe_key <= issue_key;
    probe_flags <= way_valid[{issue_set, 1'b0} +: 2];
  end

  // pick the youngest copy of the set
  // The macro and the valid flops return the old set for a read that meets a write, and
  // the write lags the decision by a cycle, so the two youngest writes are forwarded here.
  // The decision stage keeps its set with the new key already in place, so only the name
  // field of the young copy waits for the allocator and the key compare does not.
  logic        bypass_young;
  logic        bypass_old;
  logic        forward;
  logic [47:0] forward_ways;
  logic [1:0]  forward_flags;
  logic [47:0] set_ways;
  logic [1:0]  set_flags;

  assign bypass_young = probe_same_young && decide_insert;
  assign bypass_old = probe_same_old && last_valid;
  assign forward = bypass_young || bypass_old;

  always_comb begin
    if (bypass_young) begin
      forward_ways = {write_word[55:32], write_word[23:0]};
      forward_flags = decide_flags;
    end else begin
      forward_ways = last_ways;
      forward_flags = last_flags;
    end
  end

  assign set_ways = forward ? forward_ways : {read_data[55:32], read_data[23:0]};
  assign set_flags = forward ? forward_flags : probe_flags;

  // compare both ways of the macro word and of the forwarded copy apart
  logic hit0_read;
  logic hit1_read;
  logic hit0_forward;
  logic hit1_forward;
  logic hit0;
  logic hit1;
  logic hit;
  logic full;
  logic new_way;

  assign hit0_read = probe_flags[0] && (read_data[23:10] == probe_key);
  assign hit1_read = probe_flags[1] && (read_data[55:42] == probe_key);
  assign hit0_forward = forward_flags[0] && (forward_ways[23:10] == probe_key);
  assign hit1_forward = forward_flags[1] && (forward_ways[47:34] == probe_key);
  assign hit0 = forward ? hit0_forward : hit0_read;
  assign hit1 = forward ? hit1_forward : hit1_read;
  assign hit = hit0 || hit1;
  assign full = set_flags[0] && set_flags[1];
  assign new_way = set_flags[0];

  // put the new key into the free way
  // The update is only written for an insert, so it need not wait for the compare.
  logic [47:0] update_ways;
  logic [1:0]  update_flags;

  always_comb begin
    update_ways = set_ways;
    update_flags = set_flags;
    if (new_way) begin
      update_ways[47:24] = {probe_key, 10'd0};
      update_flags[1] = 1'b1;
    end else begin
      update_ways[23:0] = {probe_key, 10'd0};
      update_flags[0] = 1'b1;
    end
  end

  // register the decision
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= probe_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    decide_hit <= hit;
    decide_insert <= !hit && !full;
    decide_duplicate <= !hit && full;
    decide_name <= hit0 ? set_ways[9:0] : set_ways[33:24];
    decide_way <= new_way;
    decide_set <= probe_set;
    decide_key <= probe_key;
    decide_ways <= update_ways;
    decide_flags <= update_flags;
  end

  // write the updated set
  assign write_enable = decide_valid && decide_insert;

  always_comb begin
    write_word = {8'd0, decide_ways[47:24], 8'd0, decide_ways[23:0]};
    if (decide_way) begin
      write_word[41:32] = alloc_name;
    end else begin
      write_word[9:0] = alloc_name;
    end
  end

  // keep the last write for the older bypass
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      last_valid <= 1'b0;
    end else if (clear) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= write_enable;
    end
  end

  always_ff @(posedge core_clk) begin
    last_set <= decide_set;
    last_ways <= {write_word[55:32], write_word[23:0]};
    last_flags <= decide_flags;
  end

  // update the valid flops
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      way_valid <= '0;
    end else if (clear) begin
      way_valid <= '0;
    end else if (write_enable) begin
      way_valid[{decide_set, decide_way}] <= 1'b1;
    end
  end

  // the early set compare must agree with the late one
  `ifndef SYNTHESIS
  // Registers start at random in gate-level runs, so the checks wait for the first reset.
  logic reset_seen = 1'b0;
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  property forward_matches;
    @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      probe_valid |-> (bypass_young == (write_enable && decide_set == probe_set))
                   && (bypass_old == (last_valid && last_set == probe_set));
  endproperty

  assert property (forward_matches)
    else $error("hash bank forwarded from the wrong set");

  // Each way keeps the whole edge key, so a hit is exact under any set function.
  property hit_key_matches;
    @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      (probe_valid && hit) |-> ((hit0 ? set_ways[23:10] : set_ways[47:34]) == probe_key);
  endproperty

  assert property (hit_key_matches)
    else $error("hash bank hit on a way whose key differs from the edge's");

  // A clear is only taken with the bank empty, so no probe straddles a block start.
  property clear_when_empty;
    @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      clear |-> !issue_valid && !probe_valid && !decide_valid;
  endproperty

  assert property (clear_when_empty)
    else $error("hash bank cleared with a probe in flight");
  `endif

endmodule
