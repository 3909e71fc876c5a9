// Four-state check of the unit's control outputs

`timescale 1ns/1ps

module sxu_xcheck_tb;

  localparam real CORE_PERIOD = 0.938;
  localparam real RING_PERIOD = 4.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int BLOCK_LIMIT = 4000;
  localparam int REPORT_LIMIT = 10;

  // The plane between x = 3 and x = 4 makes every surface cube case 0x55, so only that
  // case table entry is written.
  localparam logic [7:0] PLANE_CASE = 8'h55;
  localparam logic signed [15:0] INSIDE = 16'sd100;
  localparam logic signed [15:0] OUTSIDE = -16'sd100;

  // clocks, resets and ports
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;

  logic         fab_tvalid = 1'b0;
  logic         fab_tready;
  logic [511:0] fab_tdata = '0;
  logic         fab_tlast = 1'b0;

  logic         mesh_tvalid;
  logic         mesh_tready = 1'b1;
  logic [511:0] mesh_tdata;
  logic [63:0]  mesh_tkeep;
  logic [15:0]  mesh_tuser;

  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'd0;
  logic       ring_out_valid;
  logic [7:0] ring_out_data;

  logic [65:0] scan_out;

  sxu_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .fab_tvalid(fab_tvalid),
    .fab_tready(fab_tready),
    .fab_tdata(fab_tdata),
    .fab_tlast(fab_tlast),
    .mesh_tvalid(mesh_tvalid),
    .mesh_tready(mesh_tready),
    .mesh_tdata(mesh_tdata),
    .mesh_tkeep(mesh_tkeep),
    .mesh_tuser(mesh_tuser),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(66'd0),
    .scan_out(scan_out)
  );

  // run clocks, the ring clock at a phase taken from the seed
  real ring_phase;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    ring_phase = real'($urandom % 4000) / 1000.0;
    #(ring_phase);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // count cycles
  longint core_cycle = 0;
  longint ring_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Unknown values

  bit core_checking = 1'b0;
  bit ring_checking = 1'b0;
  longint core_checked = 0;
  longint ring_checked = 0;
  int unknowns = 0;
  string first_unknown = "";
  string failures[$];

  function automatic void note_unknown(string name, string value, string clock, longint cycle);
    string text;
    text = $sformatf("%s is %s at %s cycle %0d (%0.3f ns)", name, value, clock, cycle, $realtime);
    if (unknowns == 0) begin
      first_unknown = text;
    end
    if (unknowns < REPORT_LIMIT) begin
      $display("unknown: %s", text);
    end
    unknowns++;
  endfunction

  // Sample in the middle of each cycle, where every output holds the value that its
  // receiver captures at the next rising edge. A rising-edge sample could see a value
  // still settling in the same time step.
  always @(negedge core_clk) begin
    if (core_checking) begin
      core_checked++;
      if ($isunknown(fab_tready)) note_unknown("fab_tready", $sformatf("%b", fab_tready), "core", core_cycle);
      if ($isunknown(mesh_tvalid)) note_unknown("mesh_tvalid", $sformatf("%b", mesh_tvalid), "core", core_cycle);
      if ($isunknown(mesh_tkeep)) note_unknown("mesh_tkeep", $sformatf("%h", mesh_tkeep), "core", core_cycle);
      if ($isunknown(mesh_tuser)) note_unknown("mesh_tuser", $sformatf("%h", mesh_tuser), "core", core_cycle);
      if ($isunknown(dut.bcast_valid)) note_unknown("slice bcast_valid", $sformatf("%b", dut.bcast_valid), "core", core_cycle);
      if ($isunknown(dut.blk_credit)) note_unknown("slice blk_credit", $sformatf("%b", dut.blk_credit), "core", core_cycle);
      if ($isunknown(dut.blk_hold)) note_unknown("slice blk_hold", $sformatf("%b", dut.blk_hold), "core", core_cycle);
      if ($isunknown(dut.blk_idle)) note_unknown("slice blk_idle", $sformatf("%b", dut.blk_idle), "core", core_cycle);
      if ($isunknown(dut.blk_held)) note_unknown("slice blk_held", $sformatf("%b", dut.blk_held), "core", core_cycle);
      if ($isunknown(dut.vtx_valid)) note_unknown("slice vtx_valid", $sformatf("%b", dut.vtx_valid), "core", core_cycle);
      if ($isunknown(dut.vtx_credit)) note_unknown("slice vtx_credit", $sformatf("%b", dut.vtx_credit), "core", core_cycle);
      if ($isunknown(dut.tri_valid)) note_unknown("slice tri_valid", $sformatf("%b", dut.tri_valid), "core", core_cycle);
      if ($isunknown(dut.tri_credit)) note_unknown("slice tri_credit", $sformatf("%b", dut.tri_credit), "core", core_cycle);
      // a record in a kept lane must be known as well
      if (mesh_tvalid === 1'b1) begin
        for (int lane = 0; lane < 8; lane++) begin
          if (mesh_tkeep[8 * lane] === 1'b1 && $isunknown(mesh_tdata[64 * lane +: 64])) begin
            note_unknown($sformatf("mesh_tdata lane %0d", lane), $sformatf("%h", mesh_tdata[64 * lane +: 64]), "core", core_cycle);
          end
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_checked++;
      if ($isunknown(ring_out_valid)) note_unknown("ring_out_valid", $sformatf("%b", ring_out_valid), "ring", ring_cycle);
      if ($isunknown(dut.slice_ring_out_valid)) note_unknown("slice ring_out_valid", $sformatf("%b", dut.slice_ring_out_valid), "ring", ring_cycle);
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
        note_unknown("ring_out_data", $sformatf("%h", ring_out_data), "ring", ring_cycle);
      end
    end
  end

  // Ring

  logic [79:0] ring_returned[$];
  logic [7:0] ring_bytes [10];
  int ring_count = 0;

  // collect the packets that come round
  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (ring_count < 10) begin
        ring_bytes[ring_count] = ring_out_data;
      end
      ring_count++;
    end else begin
      if (ring_count == 10) begin
        logic [79:0] packet;
        for (int k = 0; k < 10; k++) begin
          packet[8 * k +: 8] = ring_bytes[k];
        end
        ring_returned.push_back(packet);
      end
      ring_count = 0;
    end
  end

  // send one packet and return its status and data when it comes back
  task automatic ring_access(logic [3:0] target, bit write, bit space, logic [7:0] address, logic [63:0] data,
                             output logic [1:0] status, output logic [63:0] value);
    int waited;
    logic [79:0] packet;
    ring_returned.delete();
    @(negedge ring_clk);
    for (int k = 0; k < 10; k++) begin
      ring_in_valid = 1'b1;
      ring_in_data = (k == 0) ? {target, write, space, 2'b00} : (k == 1) ? address : data[8 * (k - 2) +: 8];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    waited = 0;
    while (ring_returned.size() == 0 && waited < 64) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_returned.size() == 0) begin
      failures.push_back($sformatf("ring packet to target %0d address %h never came back", target, address));
      status = 2'b00;
      value = 64'd0;
      return;
    end
    packet = ring_returned.pop_front();
    status = packet[1:0];
    value = packet[79:16];
  endtask

  task automatic ring_expect(string what, logic [3:0] target, bit write, bit space, logic [7:0] address, logic [63:0] data);
    logic [1:0] status;
    logic [63:0] value;
    ring_access(target, write, space, address, data, status, value);
    if (status !== 2'b01) begin
      failures.push_back($sformatf("%s came back with status %b", what, status));
    end
    $display("ring: %s, status %b", what, status);
  endtask

  task automatic wait_drained();
    logic [1:0] status;
    logic [63:0] value;
    for (int attempt = 0; attempt < 50; attempt++) begin
      ring_access(4'd8, 1'b0, 1'b0, 8'h02, 64'd0, status, value);
      if (status === 2'b01 && value[7:0] === 8'hFF) begin
        $display("ring: every slice drained after %0d reads", attempt + 1);
        return;
      end
      repeat (8) @(negedge ring_clk);
    end
    failures.push_back($sformatf("the slices never reported drained (last read %b)", value[7:0]));
  endtask

  // Block

  // bank word counts and row-word counts of the store map
  localparam int BANK_WORDS [8] = '{29, 25, 26, 20, 26, 20, 25, 16};

  function automatic int bank_rows(int bank);
    return (5 - (bank >> 1) % 2) * (5 - (bank >> 2) % 2);
  endfunction

  function automatic logic signed [15:0] plane_sample(int x);
    return x <= 3 ? INSIDE : OUTSIDE;
  endfunction

  // build word w of bank b for the plane block
  function automatic logic [63:0] plane_word(int bank, int word);
    logic [63:0] value;
    int rows;
    int tile;
    int a_low;
    int b_low;
    int across;
    int a;
    int b;
    value = '0;
    rows = bank_rows(bank);
    if (word >= BANK_WORDS[bank]) begin
      return value;
    end
    if (word < rows) begin
      for (int k = 0; k < 4; k++) begin
        value[16 * k +: 16] = plane_sample(4 * (bank % 2) + k);
      end
      return value;
    end
    // apron word of the tile of rows y = 2a, 2a+1 and z = 2b, 2b+1
    a_low = 1 - (bank >> 1) % 2;
    b_low = 1 - (bank >> 2) % 2;
    across = a_low == 0 ? 3 : 2;
    tile = word - rows;
    a = 2 * (tile % across) + a_low;
    b = 2 * (tile / across) + b_low;
    for (int j = 0; j < 2; j++) begin
      for (int i = 0; i < 2; i++) begin
        if (2 * a + i <= 8 && 2 * b + j <= 8) begin
          value[16 * (2 * j + i) +: 16] = plane_sample(8);
        end
      end
    end
    return value;
  endfunction

  function automatic logic [511:0] plane_beat(int beat);
    logic [511:0] data;
    data = '0;
    if (beat > 0) begin
      for (int bank = 0; bank < 8; bank++) begin
        data[64 * bank +: 64] = plane_word(bank, beat - 1);
      end
    end
    return data;
  endfunction

  // send the 30 beats, each held until fab_tready takes it
  task automatic send_block();
    int beat;
    int waited;
    logic ready;
    beat = 0;
    waited = 0;
    @(negedge core_clk);
    fab_tvalid = 1'b1;
    fab_tdata = plane_beat(0);
    fab_tlast = 1'b0;
    while (beat < 30 && waited < BLOCK_LIMIT) begin
      // fab_tready is a register output, so its value here holds through the next rising edge
      ready = fab_tready;
      @(negedge core_clk);
      waited++;
      if (ready === 1'b1) begin
        beat++;
        fab_tvalid = beat < 30;
        fab_tdata = beat < 30 ? plane_beat(beat) : '0;
        fab_tlast = beat == 29;
      end
    end
    fab_tvalid = 1'b0;
    fab_tdata = '0;
    fab_tlast = 1'b0;
    if (beat < 30) begin
      failures.push_back($sformatf("the fabric took only %0d of 30 beats in %0d core cycles", beat, BLOCK_LIMIT));
    end else begin
      $display("fabric: 30 beats taken by core cycle %0d", core_cycle);
    end
  endtask

  // watch the mesh port for the block's end record
  bit block_ended = 1'b0;
  int vertex_records = 0;
  int triangle_records = 0;
  int ended_vertices = 0;
  int ended_triangles = 0;

  always @(negedge core_clk) begin
    if (core_checking && mesh_tvalid === 1'b1 && mesh_tready) begin
      for (int lane = 0; lane < 8; lane++) begin
        case (mesh_tuser[2 * lane +: 2])
          2'd1: begin
            if (mesh_tdata[64 * lane + 7] === 1'b1) begin
              block_ended = 1'b1;
              ended_vertices = int'(mesh_tdata[64 * lane + 8 +: 16]);
              ended_triangles = int'(mesh_tdata[64 * lane + 24 +: 16]);
            end
          end
          2'd2: vertex_records++;
          2'd3: triangle_records++;
          default: begin
          end
        endcase
      end
    end
  end

  // Test

  logic [63:0] case_table [256];

  initial begin
    int waited;

    // Assert both resets with an edge at time 0, so the synchronizers reset at once.
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;

    $readmemh("tests/cases/case_table.hex", case_table);
    if ($isunknown(case_table[PLANE_CASE]) || case_table[PLANE_CASE][2:0] == 3'd0) begin
      failures.push_back($sformatf("case table entry %h is missing from tests/cases/case_table.hex", PLANE_CASE));
    end

    $display("clocks: core_clk %0.3f ns, ring_clk %0.1f ns starting %0.3f ns later", CORE_PERIOD, RING_PERIOD, ring_phase);

    // hold both resets for their minimum lengths, then release each between clock edges
    $display("reset: core_rst_n for %0d core cycles, ring_rst_n for %0d ring cycles", CORE_RESET_CYCLES, RING_RESET_CYCLES);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_checking = 1'b1;
        $display("reset: core_rst_n released at core cycle %0d", core_cycle);
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_checking = 1'b1;
        $display("reset: ring_rst_n released at ring cycle %0d", ring_cycle);
      end
    join

    // idle with every input known
    repeat (IDLE_CYCLES) @(posedge core_clk);
    $display("idle: %0d core cycles checked, %0d unknown values", core_checked, unknowns);

    // load the plane's case and enable every slice
    wait_drained();
    ring_expect($sformatf("case table write of case %h to every slice", PLANE_CASE), 4'd15, 1'b1, 1'b1, PLANE_CASE, case_table[PLANE_CASE]);
    ring_expect("enable mask write", 4'd8, 1'b1, 1'b0, 8'h01, 64'hFF);
    repeat (16) @(posedge ring_clk);

    // send one block and wait for its end record
    send_block();
    waited = 0;
    while (!block_ended && failures.size() == 0 && waited < BLOCK_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (block_ended) begin
      $display("mesh: block end record after %0d cycles, %0d vertex and %0d triangle records (end record counts %0d and %0d)",
               waited, vertex_records, triangle_records, ended_vertices, ended_triangles);
    end else if (failures.size() == 0) begin
      failures.push_back($sformatf("no block end record within %0d core cycles of the last beat", BLOCK_LIMIT));
    end

    // idle again after the block
    repeat (IDLE_CYCLES) @(posedge core_clk);

    $display("checked %0d core cycles and %0d ring cycles after reset", core_checked, ring_checked);
    if (unknowns > 0) begin
      $display("FAIL xcheck: %0d unknown control values, first %s", unknowns, first_unknown);
    end else if (failures.size() > 0) begin
      $display("FAIL xcheck: %s", failures[0]);
    end else begin
      $display("PASS xcheck");
    end
    $finish;
  end

endmodule
