// Surface extraction unit testbench

`timescale 1ns/1ps

module sxu_tb;

  // model data
  localparam int ENTRIES = 64;
  localparam int SAMPLE_BEATS = 29;

  logic [319:0] entry_table [ENTRIES];
  logic [511:0] beat_table [ENTRIES * SAMPLE_BEATS];
  logic [107:0] triangle_table [16384];
  logic [43:0]  position_table [16384];
  logic [255:0] case_use [ENTRIES];
  logic [63:0]  case_table [256];
  string        entry_name [ENTRIES];
  string        cases_dir;

  // clocks and resets
  real core_period;
  real ring_period;
  real ring_phase;
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;

  // fabric port
  logic         fab_tvalid;
  logic         fab_tready;
  logic [511:0] fab_tdata;
  logic         fab_tlast;

  // mesh port
  logic         mesh_tvalid;
  logic         mesh_tready;
  logic [511:0] mesh_tdata;
  logic [63:0]  mesh_tkeep;
  logic [15:0]  mesh_tuser;

  // ring
  logic       ring_in_valid;
  logic [7:0] ring_in_data;
  logic       ring_out_valid;
  logic [7:0] ring_out_data;

  // scan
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

  // Run state

  string test_name;
  int unsigned seed;
  int unsigned random_state;
  int errors = 0;
  int error_limit;
  longint core_cycle = 0;
  longint ring_cycle = 0;
  longint cycle_limit;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % 32'(high - low + 1));
  endfunction

  bit stopping = 0;

  // duplicates of the axis-aligned planes, for the workload's figure
  bit workload_started = 0;
  bit plane_figure_done = 0;
  longint plane_blocks = 0;
  longint plane_duplicates = 0;

  function automatic void report_plane_duplicates();
    if (!workload_started || plane_figure_done) begin
      return;
    end
    plane_figure_done = 1;
    $display("workload: %0d blocks of axis-aligned planes checked, %0d vertex records beyond their edges", plane_blocks,
             plane_duplicates);
    $display("FIGURE plane_duplicates %0d", plane_duplicates);
  endfunction

  function automatic void fail(string message);
    if (stopping) begin
      return;
    end
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (errors >= error_limit) begin
      report_plane_duplicates();
      $display("BENCH FAIL after %0d errors", errors);
      stopping = 1;
      $finish;
    end
  endfunction

  // entry fields
  function automatic int entry_field(int entry, int index);
    return int'(entry_table[entry][32 * index +: 32]);
  endfunction

  function automatic logic [15:0] entry_iso(int entry);
    return entry_table[entry][15:0];
  endfunction

  function automatic bit entry_valid(int entry);
    return entry_table[entry][232];
  endfunction

  function automatic int entry_group(int entry);
    return entry_table[entry][231:224];
  endfunction

  // records beyond the edges and duplicates that the block's full hash sets allow
  function automatic int entry_extra_low(int entry);
    return int'(entry_table[entry][271:256]);
  endfunction

  function automatic int entry_extra_high(int entry);
    return int'(entry_table[entry][287:272]);
  endfunction

  function automatic int entry_duplicates_low(int entry);
    return int'(entry_table[entry][303:288]);
  endfunction

  function automatic int entry_duplicates_high(int entry);
    return int'(entry_table[entry][319:304]);
  endfunction

  // a case whose table entry the run clears for this entry, or -1
  function automatic int entry_cleared_case(int entry);
    return entry_table[entry][248] ? int'(entry_table[entry][247:240]) : -1;
  endfunction

  // axis-aligned planes of the workload group
  function automatic bit entry_is_plane(int entry);
    string prefix;
    if (entry_group(entry) != 0 || entry_name[entry].len() < 8) begin
      return 0;
    end
    prefix = entry_name[entry].substr(0, 6);
    return prefix == "planex_" || prefix == "planey_" || prefix == "planez_";
  endfunction

  function automatic int entry_named(string name);
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_valid(e) && entry_name[e] == name) begin
        return e;
      end
    end
    return -1;
  endfunction

  // Clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.938;
    end
    core_clk = 1'b0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'd12345);
    void'(random_next());
    ring_period = 4.0;
    // move the ring clock's phase with the seed, so the crossings see other alignments
    ring_phase = real'(random_next() % 4000) / 1000.0;
    ring_clk = 1'b0;
    #(ring_phase);
    forever begin
      #(ring_period / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // Blocks and their expectations

  typedef struct {
    int entry_a;
    int entry_b;
    int state;
    int serial;
    int tag;
    logic [47:0] origin;
    longint end_cycle;
    int vertices;
    int matched;
  } block_t;

  localparam int QUEUED = 0;
  localparam int TAKEN = 1;
  localparam int OPEN = 2;
  localparam int CLOSED = 3;
  localparam int LOST = 4;

  block_t blocks[$];
  int origin_block [logic [47:0]];
  int send_queue[$];
  int origin_count = 0;
  int reset_epoch = 0;

  // Fabric source

  int fabric_block = -1;
  int fabric_beat = 0;
  int header_serial = 0;
  int fabric_gap_percent = 0;
  bit fabric_pause = 0;
  bit fabric_first_access = 0;
  int fabric_iso_entry = -1;
  int fabric_iso_previous;
  bit fabric_iso_window;
  longint headers_taken = 0;

  function automatic int add_block(int entry);
    block_t block;
    logic [47:0] origin;
    origin = {16'(reset_epoch), 16'(seed), 16'(origin_count)};
    origin_count++;
    block.entry_a = entry;
    block.entry_b = -1;
    block.state = QUEUED;
    block.serial = -1;
    block.tag = -1;
    block.origin = origin;
    block.end_cycle = 0;
    block.vertices = -1;
    block.matched = -1;
    blocks.push_back(block);
    origin_block[origin] = blocks.size() - 1;
    send_queue.push_back(blocks.size() - 1);
    return blocks.size() - 1;
  endfunction

  function automatic logic [511:0] beat_data(int index, int beat);
    logic [511:0] data;
    if (beat == 0) begin
      data = '0;
      data[47:0] = blocks[index].origin;
    end else begin
      data = beat_table[blocks[index].entry_a * SAMPLE_BEATS + beat - 1];
    end
    return data;
  endfunction

  bit core_reset_active = 1;
  int core_reset_cycles;
  int core_release_cycles;

  always @(posedge core_clk) begin
    bit taken;
    taken = fab_tvalid && fab_tready;
    if (core_reset_active) begin
      if (taken && core_reset_cycles > 4) begin
        fail("fabric beat taken while the core is in reset");
      end
    end else if (core_release_cycles == 0 && taken) begin
      fail("fabric beat taken in the first cycle after the core reset");
    end else if (fab_tvalid && !fab_tready && fabric_block >= 0 && fabric_beat > 0) begin
      fail($sformatf("fab_tready low for sample beat %0d of a block whose header was taken", fabric_beat));
    end else if (taken) begin
      if (fabric_block < 0) begin
        fail("fabric beat taken with no block on the port");
      end else begin
        if (fabric_beat == 0) begin
          blocks[fabric_block].state = TAKEN;
          blocks[fabric_block].serial = header_serial;
          blocks[fabric_block].tag = header_serial % 128;
          header_serial++;
          headers_taken++;
          if (fabric_iso_entry >= 0) begin
            blocks[fabric_block].entry_a = fabric_iso_entry;
            blocks[fabric_block].entry_b = fabric_iso_window ? fabric_iso_previous : -1;
          end
        end
        fabric_beat++;
        if (fabric_beat == 30) begin
          fabric_block = -1;
          fabric_beat = 0;
        end
      end
    end

    // drive the next beat
    if (core_reset_active) begin
      // a block cut by the reset is lost, and the source restarts with a header
      if (fabric_block >= 0 && fabric_beat > 0) begin
        fabric_block = -1;
      end
      fabric_beat = 0;
      header_serial = 0;
      if (fabric_block < 0 && fabric_first_access && send_queue.size() > 0 && core_reset_cycles > 6) begin
        fabric_block = send_queue.pop_front();
      end
      if (fabric_block >= 0 && core_reset_cycles > 6) begin
        fab_tvalid <= 1'b1;
        fab_tdata <= beat_data(fabric_block, 0);
        fab_tlast <= 1'b0;
      end else begin
        fab_tvalid <= 1'b0;
      end
    end else if (fab_tvalid && !taken) begin
      // hold the beat until it is taken
    end else if (fabric_pause && fabric_block < 0) begin
      fab_tvalid <= 1'b0;
    end else if (fabric_gap_percent > 0 && random_range(0, 99) < fabric_gap_percent) begin
      fab_tvalid <= 1'b0;
    end else begin
      if (fabric_block < 0 && send_queue.size() > 0) begin
        fabric_block = send_queue.pop_front();
        fabric_beat = 0;
      end
      if (fabric_block >= 0) begin
        fab_tvalid <= 1'b1;
        fab_tdata <= beat_data(fabric_block, fabric_beat);
        fab_tlast <= (fabric_beat == 29);
      end else begin
        fab_tvalid <= 1'b0;
        fab_tdata <= '0;
        fab_tlast <= 1'b0;
      end
    end
  end

  // Mesh sink

  int mesh_ready_mode = 0;
  int mesh_stall_left = 0;
  int mesh_pattern = 0;
  int mesh_pattern_left = 0;
  int mesh_pattern_step = 0;
  int mesh_pattern_uses [3] = '{default: 0};
  int mesh_run_left = 0;
  bit mesh_run_high = 0;
  longint mesh_slow_cycles = 0;
  longint mesh_ready_cycles = 0;

  always @(posedge core_clk) begin
    if (mesh_ready_mode == 0) begin
      mesh_tready <= 1'b1;
    end else if (mesh_ready_mode == 2) begin
      mesh_tready <= 1'b0;
    end else if (mesh_ready_mode == 3) begin
      mesh_slow_cycles++;
      if (mesh_tready) begin
        mesh_ready_cycles++;
      end

      // pick a new pattern every few hundred cycles
      if (mesh_pattern_left == 0) begin
        mesh_pattern = random_range(0, 2);
        mesh_pattern_left = random_range(200, 500);
        mesh_pattern_step = 0;
        mesh_run_left = 0;
        mesh_pattern_uses[mesh_pattern]++;
      end
      mesh_pattern_left--;

      // drive 1-0, 1-1-0, or runs of 0 between runs of 1
      case (mesh_pattern)
        0: mesh_tready <= (mesh_pattern_step % 2 == 0);
        1: mesh_tready <= (mesh_pattern_step % 3 != 2);
        default: begin
          if (mesh_run_left == 0) begin
            mesh_run_high = !mesh_run_high;
            mesh_run_left = mesh_run_high ? random_range(10, 100) : random_range(20, 200);
          end
          mesh_run_left--;
          mesh_tready <= mesh_run_high;
        end
      endcase
      mesh_pattern_step++;
    end else if (mesh_stall_left > 0) begin
      mesh_stall_left--;
      mesh_tready <= 1'b0;
    end else if (random_range(0, 999) < 4) begin
      // hold the port long enough to fill the link FIFOs
      mesh_stall_left = random_range(50, 400);
      mesh_tready <= 1'b0;
    end else begin
      mesh_tready <= (random_range(0, 99) < 70);
    end
  end

  // Scanner probe

  // The bench reaches only the unit's ports, so it runs on netlists as well. A separate probe
  // module, which the simulator's RTL runs add beside the bench, reports each slice's scan
  // starts and replays and the dispatcher's slice for each header through these functions.
  bit scan_probe_present = 0;
  longint scan_starts [8][$];
  int scan_replays [8] = '{default: 0};
  int header_slices[$];

  function automatic void note_scan_start(int slice);
    scan_starts[slice].push_back(core_cycle);
  endfunction

  function automatic void note_replay(int slice);
    scan_replays[slice]++;
  endfunction

  function automatic void note_header_slice(int slice);
    header_slices.push_back(slice);
  endfunction

  // Scoreboard

  int open_tag [int];
  int index_tag [int];
  logic [35:0] index_position [int];
  int closed_index [int];
  int tag_vertices [128][$];
  logic [62:0] pending_triangles[$];
  logic [107:0] closing_triangles[$];
  logic [35:0] closing_positions[$];

  longint mesh_beats;
  longint mesh_beats_total = 0;
  longint mesh_records = 0;
  longint vertex_records;
  longint triangle_records;
  longint blocks_closed;
  longint blocks_closed_total;
  longint epochs_low;
  longint epochs_high;
  longint duplicates_low;
  longint duplicates_high;
  longint records_beyond = 0;
  longint window_beats = 0;
  longint window_cycles = 0;
  longint window_records = 0;
  bit window_open = 0;
  int window_first_serial = -1;
  int window_last_serial = -1;
  longint mesh_gap_beats = 0;
  longint mesh_full_beats = 0;

  // beats of one block as {cycles after its first beat, records}, for comparing slices
  bit beat_trace_on = 0;
  longint beat_trace_start;
  longint beat_trace[$];

  int phase_unit_block [int];
  int held_units [int];
  int phase_mode = 0;
  int wrapped_bases;
  int high_bases;

  // At rest a slice can leave 17 insert bases unnamed (chunk 15 reached at its boundary, and
  // the next lap's run of 16) and 9 duplicate bases, so 26 a slice.
  localparam int BASES_UNNAMED = 8 * (17 + 9);

  // chunk bases that vertex records used since the last core reset, until a preset
  int bases_used [int];
  int base_highest = -1;
  bit base_sequence_known = 1;

  // last global index named in each unit of eight bases since the last core reset
  int unit_last [int];
  int base_preset = -1;

  // Records of each slice at the port, where the run knows the slice of every block: slice n
  // mod 8 for block n, or one slice for every block. Triangles carry no tag, so they are
  // counted only in the second case.
  bit round_robin_slices = 0;
  int sole_slice = -1;
  longint slice_vertices [8] = '{default: 0};
  longint slice_triangles [8] = '{default: 0};
  longint slice_blocks [8] = '{default: 0};

  function automatic int block_slice(int index);
    if (sole_slice >= 0) begin
      return sole_slice;
    end
    return round_robin_slices ? blocks[index].serial % 8 : -1;
  endfunction

  bit mesh_previous_stalled;
  logic [511:0] mesh_previous_data;
  logic [63:0] mesh_previous_keep;
  logic [15:0] mesh_previous_user;

  function automatic void flush_scoreboard();
    foreach (blocks[i]) begin
      if (blocks[i].state == TAKEN || blocks[i].state == OPEN) begin
        blocks[i].state = LOST;
      end
    end
    open_tag.delete();
    index_tag.delete();
    index_position.delete();
    closed_index.delete();
    for (int t = 0; t < 128; t++) begin
      tag_vertices[t].delete();
    end
    pending_triangles.delete();
    for (int s = 0; s < 8; s++) begin
      scan_starts[s].delete();
      scan_replays[s] = 0;
    end
    header_slices.delete();
    bases_used.delete();
    base_highest = -1;
    base_sequence_known = 1;
    unit_last.delete();
    base_preset = -1;
    mesh_previous_stalled = 0;
    mesh_beats = 0;
    vertex_records = 0;
    triangle_records = 0;
    blocks_closed = 0;
    epochs_low = 0;
    epochs_high = 0;
    duplicates_low = 0;
    duplicates_high = 0;
    records_beyond = 0;
    slice_vertices = '{default: 0};
    slice_triangles = '{default: 0};
    slice_blocks = '{default: 0};
  endfunction

  function automatic logic [107:0] triangle_key(logic [35:0] first, logic [35:0] second, logic [35:0] third);
    logic [107:0] rotation [3];
    logic [107:0] least;
    rotation[0] = {first, second, third};
    rotation[1] = {second, third, first};
    rotation[2] = {third, first, second};
    least = rotation[0];
    for (int r = 1; r < 3; r++) begin
      if (rotation[r] < least) begin
        least = rotation[r];
      end
    end
    // store with the first position in the low bits, as the model writes it
    return {least[35:0], least[71:36], least[107:72]};
  endfunction

  function automatic string compare_entry(int entry, int vertex_count);
    int triangles;
    int positions;
    int edges;
    int beyond;
    int triangle_offset;
    int position_offset;
    int balance [logic [107:0]];
    int allowed [logic [35:0]];
    int seen [logic [35:0]];
    int extra;
    int missing;
    string surplus;
    logic [107:0] example;
    triangles = entry_field(entry, 1);
    positions = entry_field(entry, 2);
    edges = entry_field(entry, 3);
    triangle_offset = entry_field(entry, 5);
    position_offset = entry_field(entry, 6);
    if (closing_triangles.size() != triangles) begin
      return $sformatf("%0d triangles, model %0d", closing_triangles.size(), triangles);
    end
    for (int i = 0; i < triangles; i++) begin
      balance[triangle_table[triangle_offset + i]] += 1;
    end
    foreach (closing_triangles[i]) begin
      balance[closing_triangles[i]] -= 1;
    end
    extra = 0;
    missing = 0;
    foreach (balance[key]) begin
      if (balance[key] < 0) begin
        extra -= balance[key];
        example = key;
      end else if (balance[key] > 0) begin
        missing += balance[key];
      end
    end
    if (extra != 0 || missing != 0) begin
      return $sformatf("%0d triangles not in the model (one is %h), %0d model triangles missing", extra, example, missing);
    end
    for (int i = 0; i < positions; i++) begin
      allowed[position_table[position_offset + i][35:0]] = int'(position_table[position_offset + i][43:36]);
    end
    foreach (closing_positions[i]) begin
      if (!allowed.exists(closing_positions[i])) begin
        return $sformatf("vertex at %h is not a model vertex", closing_positions[i]);
      end
      seen[closing_positions[i]] += 1;
    end
    surplus = "";
    foreach (allowed[position]) begin
      if (!seen.exists(position)) begin
        return $sformatf("model vertex %h has no vertex record", position);
      end
      if (surplus == "" && seen[position] > allowed[position]) begin
        surplus = $sformatf("vertex %h has %0d records, more than the %0d allowed", position, seen[position], allowed[position]);
      end
    end

    // only lookups that find their set full add records, in a block of any size
    beyond = vertex_count - edges;
    if (beyond < entry_extra_low(entry) || beyond > entry_extra_high(entry)) begin
      return $sformatf("%0d vertex records for %0d edges, %0d beyond them, where its full hash sets allow %0d to %0d%s",
                       vertex_count, edges, beyond, entry_extra_low(entry), entry_extra_high(entry),
                       (surplus == "") ? "" : {"; ", surplus});
    end
    return surplus;
  endfunction

  function automatic string describe_index(int global_index);
    if (index_tag.exists(global_index)) begin
      return $sformatf(" %0d in open block %0d", global_index, index_tag[global_index]);
    end else if (closed_index.exists(global_index)) begin
      return $sformatf(" %0d in closed block %0d", global_index, closed_index[global_index]);
    end
    return $sformatf(" %0d never sent", global_index);
  endfunction

  // Runs start at a multiple of 8 and chunk k of a lap takes the run's start plus k, so each
  // unit of eight bases belongs to one pool and lap of one slice while it is held. The slice
  // sends that lap's names in order, so the unit's first record names its first base at
  // offset 0, and every later one the next offset or the start of the next base.
  function automatic void check_base_run(int global_index);
    int unit;
    int previous;
    unit = global_index >> 8;
    if (!unit_last.exists(unit)) begin
      if (global_index % 256 != 0) begin
        fail($sformatf("vertex index %0d is the first on bases %0d to %0d since the core reset, where the first is %0d",
                       global_index, unit * 8, unit * 8 + 7, unit * 256));
      end
    end else begin
      previous = unit_last[unit];
      if (global_index == previous + 1 || (global_index % 32 == 0 && (global_index >> 5) == (previous >> 5) + 1)) begin
        // same lap of the run
      end else if (global_index % 256 == 0) begin
        // A later run on the same unit needs a preset, because the bench's runs are far too
        // short for the counter to pass every other value.
        if (base_sequence_known) begin
          fail($sformatf("vertex index %0d starts bases %0d to %0d again after index %0d, with no preset since the core reset",
                         global_index, unit * 8, unit * 8 + 7, previous));
        end
      end else begin
        fail($sformatf("vertex index %0d follows index %0d on bases %0d to %0d, where a run goes on at the next offset or the next base's first",
                       global_index, previous, unit * 8, unit * 8 + 7));
      end
    end
    unit_last[unit] = global_index;
  endfunction

  function automatic void close_block(int tag, int vertex_count_field, int triangle_count_field);
    int index;
    int owned;
    int entry;
    int records;
    int named [int];
    string verdict;
    string other;
    index = open_tag[tag];
    closing_triangles.delete();
    closing_positions.delete();

    // gather the block's triangles
    for (int i = 0; i < pending_triangles.size(); ) begin
      int corner [3];
      corner[0] = int'(pending_triangles[i][20:0]);
      corner[1] = int'(pending_triangles[i][41:21]);
      corner[2] = int'(pending_triangles[i][62:42]);
      owned = 0;
      for (int k = 0; k < 3; k++) begin
        if (index_tag.exists(corner[k]) && index_tag[corner[k]] == tag) begin
          owned++;
        end
      end
      if (owned == 3) begin
        for (int k = 0; k < 3; k++) begin
          named[corner[k]] = 1;
        end
        closing_triangles.push_back(triangle_key(index_position[corner[0]], index_position[corner[1]], index_position[corner[2]]));
        pending_triangles.delete(i);
      end else begin
        if (owned != 0) begin
          fail($sformatf("triangle %0d %0d %0d names vertices of block %0d and others (%s)", corner[0], corner[1], corner[2], tag,
                         {describe_index(corner[0]), describe_index(corner[1]), describe_index(corner[2])}));
        end
        i++;
      end
    end
    // every vertex record serves a triangle of its own block
    for (int i = 0; i < tag_vertices[tag].size(); i++) begin
      closing_positions.push_back(index_position[tag_vertices[tag][i]]);
      if (!named.exists(tag_vertices[tag][i])) begin
        fail($sformatf("vertex %0d of block %0d at %h is named by no triangle of the block", tag_vertices[tag][i], tag, index_position[tag_vertices[tag][i]]));
      end
    end

    // compare counts and the mesh
    if (vertex_count_field != tag_vertices[tag].size()) begin
      fail($sformatf("block %0d end record counts %0d vertex records, the port carried %0d", tag, vertex_count_field, tag_vertices[tag].size()));
    end
    if (triangle_count_field != closing_triangles.size()) begin
      fail($sformatf("block %0d end record counts %0d triangles, %0d resolve to its vertices", tag, triangle_count_field, closing_triangles.size()));
    end
    entry = blocks[index].entry_a;
    verdict = compare_entry(entry, tag_vertices[tag].size());
    if (verdict != "" && blocks[index].entry_b >= 0) begin
      other = verdict;
      entry = blocks[index].entry_b;
      verdict = compare_entry(entry, tag_vertices[tag].size());
      if (verdict != "") begin
        verdict = $sformatf("%s; against entry %0d %s: %s", other, entry, entry_name[entry], verdict);
      end
    end
    if (verdict == "") begin
      blocks[index].matched = entry;
    end else begin
      fail($sformatf("block %0d (serial %0d, entry %0d %s) differs from the model: %s", tag, blocks[index].serial,
                     blocks[index].entry_a, entry_name[blocks[index].entry_a], verdict));
    end

    // hold every block of an axis-aligned plane to one record an edge
    // Under the specification's set function no set of such a plane takes a third key, so any
    // record beyond the edges is a fault, whatever the model's strict flag says.
    records = tag_vertices[tag].size();
    if (entry_is_plane(entry)) begin
      plane_blocks++;
      if (records > entry_field(entry, 3)) begin
        plane_duplicates += records - entry_field(entry, 3);
        fail($sformatf("plane %s (block %0d, serial %0d) gives %0d vertex records for %0d edges, %0d duplicates",
                       entry_name[entry], tag, blocks[index].serial, records, entry_field(entry, 3),
                       records - entry_field(entry, 3)));
      end
    end

    // bound the slices' duplicate and epoch counters by the block's full hash sets
    // An epoch starts at the block start and again before a cube once it holds more than 212
    // duplicate names, so it holds at most 224. Edges still in flight count as possible
    // duplicates, so an epoch may close up to one cube's 12 edges short of 213.
    duplicates_low += entry_duplicates_low(entry);
    duplicates_high += entry_duplicates_high(entry);
    epochs_low += (entry_duplicates_low(entry) > 224) ? (entry_duplicates_low(entry) + 223) / 224 : 1;
    epochs_high += 1 + entry_duplicates_high(entry) / 201;
    if (records > entry_field(entry, 3)) begin
      records_beyond += records - entry_field(entry, 3);
    end

    // release the block's indices
    for (int i = 0; i < tag_vertices[tag].size(); i++) begin
      index_tag.delete(tag_vertices[tag][i]);
      closed_index[tag_vertices[tag][i]] = tag;
    end
    tag_vertices[tag].delete();
    open_tag.delete(tag);
    blocks[index].state = CLOSED;
    blocks[index].end_cycle = core_cycle;
    blocks[index].vertices = records;
    if (blocks[index].serial == window_first_serial) begin
      window_open = 1;
    end
    if (blocks[index].serial == window_last_serial) begin
      window_open = 0;
    end
    blocks_closed++;
    blocks_closed_total++;
    if (block_slice(index) >= 0) begin
      slice_blocks[block_slice(index)]++;
    end
    if (blocks_closed_total % 32 == 0) begin
      $display("progress: %0d blocks checked at cycle %0d", blocks_closed_total, core_cycle);
    end
  endfunction

  function automatic void take_record(logic [1:0] kind, logic [63:0] record);
    int tag;
    int index;
    int global_index;
    logic [47:0] origin;
    case (kind)
      2'd1: begin
        tag = int'(record[6:0]);
        if (!record[7]) begin
          origin = {record[55:40], record[39:24], record[23:8]};
          if (open_tag.exists(tag)) begin
            fail($sformatf("block start with tag %0d while a block with that tag is open", tag));
          end else if (!origin_block.exists(origin)) begin
            fail($sformatf("block start with tag %0d and origin %h that the source never sent", tag, origin));
          end else begin
            index = origin_block[origin];
            if (blocks[index].state != TAKEN) begin
              fail($sformatf("block start for origin %h in state %0d", origin, blocks[index].state));
            end else if (blocks[index].tag != tag) begin
              fail($sformatf("block start tag %0d, expected %0d for the header taken as number %0d", tag, blocks[index].tag, blocks[index].serial));
            end
            blocks[index].state = OPEN;
            open_tag[tag] = index;
          end
        end else begin
          if (!open_tag.exists(tag)) begin
            fail($sformatf("block end with tag %0d for no open block", tag));
          end else begin
            close_block(tag, int'(record[23:8]), int'(record[39:24]));
          end
        end
      end
      2'd2: begin
        vertex_records++;
        global_index = int'(record[20:0]);
        tag = int'(record[27:21]);
        if (!open_tag.exists(tag)) begin
          fail($sformatf("vertex %0d of block %0d outside its start and end records", global_index, tag));
        end else if (index_tag.exists(global_index)) begin
          fail($sformatf("vertex index %0d of block %0d is already held by open block %0d", global_index, tag, index_tag[global_index]));
        end else if (record[39:28] > 12'd2048 || record[51:40] > 12'd2048 || record[63:52] > 12'd2048) begin
          fail($sformatf("vertex %0d position %h outside the block", global_index, record[63:28]));
        end else begin
          index_tag[global_index] = tag;
          index_position[global_index] = record[63:28];
          if (block_slice(open_tag[tag]) >= 0) begin
            slice_vertices[block_slice(open_tag[tag])]++;
          end
          tag_vertices[tag].push_back(global_index);
          closed_index.delete(global_index);
          if (base_sequence_known) begin
            bases_used[global_index >> 5] = 1;
            if ((global_index >> 5) > base_highest) base_highest = global_index >> 5;
          end
          check_base_run(global_index);
          if (phase_mode == 1) begin
            phase_unit_block[global_index >> 8] = open_tag[tag];
          end else if (phase_mode == 2 && held_units.exists(global_index >> 8)) begin
            fail($sformatf("vertex index %0d on base %0d, in the run of bases %0d to %0d that the idle slice still holds",
                           global_index, global_index >> 5, (global_index >> 8) * 8, (global_index >> 8) * 8 + 7));
          end
          if (phase_mode == 2) begin
            if ((global_index >> 5) >= 21'hFFF0) high_bases++;
            if ((global_index >> 5) < 21'h0100) wrapped_bases++;
            if (base_preset % 8 != 0 && (global_index >> 8) == base_preset / 8) begin
              fail($sformatf("vertex index %0d on base %0d after a preset to %0d, where the next run starts at %0d",
                             global_index, global_index >> 5, base_preset, (base_preset + 7) / 8 * 8));
            end
          end
        end
      end
      2'd3: begin
        int corner [3];
        triangle_records++;
        corner[0] = int'(record[20:0]);
        corner[1] = int'(record[41:21]);
        corner[2] = int'(record[62:42]);
        if (record[63]) begin
          fail("triangle record with bit 63 set");
        end
        for (int k = 0; k < 3; k++) begin
          // Skip this in the wrap phase, where a closed block's index can be handed out again
          // and a triangle may arrive before its vertex. Block-end resolution still checks it.
          if (phase_mode != 2 && closed_index.exists(corner[k])) begin
            fail($sformatf("triangle names vertex %0d of block %0d after that block's end record", corner[k], closed_index[corner[k]]));
          end
        end
        pending_triangles.push_back(record[62:0]);
        if (sole_slice >= 0) begin
          slice_triangles[sole_slice]++;
        end
      end
      default: begin
      end
    endcase
  endfunction

  always @(posedge core_clk) begin
    int records;
    bit in_window;
    bit gap;
    bit gapped;
    logic [1:0] kind;
    logic [7:0] keep;
    logic [63:0] record;
    if (core_reset_active) begin
      if (core_reset_cycles > 4 && mesh_tvalid) begin
        fail("mesh_tvalid high while the core is in reset");
      end
      mesh_previous_stalled = 0;
    end else begin
      if (core_release_cycles == 0 && mesh_tvalid) begin
        fail("mesh_tvalid high in the first cycle after the core reset");
      end

      // hold a stalled beat
      if (mesh_previous_stalled) begin
        if (!mesh_tvalid) begin
          fail("mesh_tvalid fell before the beat was taken");
        end else if (mesh_tdata != mesh_previous_data || mesh_tkeep != mesh_previous_keep || mesh_tuser != mesh_previous_user) begin
          fail("mesh beat changed while mesh_tready was low");
        end
      end
      mesh_previous_stalled = mesh_tvalid && !mesh_tready;
      mesh_previous_data = mesh_tdata;
      mesh_previous_keep = mesh_tkeep;
      mesh_previous_user = mesh_tuser;

      // sample the window before this beat's end records can move it
      in_window = window_open;
      if (in_window) begin
        window_cycles++;
      end

      // Records may sit in any lanes, so an empty lane can lie between two records, and
      // records are taken in lane order.
      if (mesh_tvalid && mesh_tready) begin
        mesh_beats++;
        mesh_beats_total++;
        if (in_window) begin
          window_beats++;
        end
        records = 0;
        gap = 0;
        gapped = 0;
        for (int lane = 0; lane < 8; lane++) begin
          kind = mesh_tuser[2 * lane +: 2];
          keep = mesh_tkeep[8 * lane +: 8];
          record = mesh_tdata[64 * lane +: 64];
          if (kind == 2'd0) begin
            if (keep != 8'h00 || record != 64'd0) begin
              fail($sformatf("empty lane %0d with tkeep %h and data %h", lane, keep, record));
            end
            gap = (records > 0);
          end else begin
            if (keep != 8'hFF) begin
              fail($sformatf("lane %0d of kind %0d with tkeep %h", lane, kind, keep));
            end
            gapped = gapped | gap;
            records++;
            mesh_records++;
            if (in_window) begin
              window_records++;
            end
            take_record(kind, record);
          end
        end
        if (records == 0) begin
          fail("mesh beat with no record");
        end
        if (gapped) begin
          mesh_gap_beats++;
        end
        if (records == 8) begin
          mesh_full_beats++;
        end
        if (beat_trace_on) begin
          if (beat_trace.size() == 0) begin
            beat_trace_start = core_cycle;
          end
          beat_trace.push_back(((core_cycle - beat_trace_start) << 4) | longint'(records));
        end
      end
    end
  end

  // Ring

  logic [79:0] ring_returned[$];
  logic [7:0] ring_bytes [10];
  int ring_count;
  bit ring_reset_active = 1;
  int ring_reset_cycles;
  int ring_release_cycles;
  int ring_quiet_after_reset;

  always @(posedge ring_clk) begin
    if (ring_reset_active) begin
      if (ring_reset_cycles > 3 && ring_out_valid) begin
        fail("ring_out_valid high while the ring is in reset");
      end
      ring_count = 0;
    end else if (ring_release_cycles < 2 && ring_out_valid) begin
      fail("ring_out_valid high within two ring cycles after the ring reset");
    end else if (ring_out_valid) begin
      if (ring_count == 10) begin
        if (ring_quiet_after_reset == 0) begin
          fail("ring packet longer than 10 bytes");
        end
        ring_count = 0;
      end
      ring_bytes[ring_count] = ring_out_data;
      ring_count++;
    end else begin
      if (ring_count == 10) begin
        logic [79:0] packet;
        for (int k = 0; k < 10; k++) begin
          packet[8 * k +: 8] = ring_bytes[k];
        end
        ring_returned.push_back(packet);
      end else if (ring_count != 0 && ring_quiet_after_reset == 0) begin
        fail($sformatf("ring packet of %0d bytes", ring_count));
      end
      ring_count = 0;
    end
  end

  // Task drives change on the falling edge. A nonblocking assignment in a task runs as a
  // blocking one in the simulator, and then races the unit's input registers at the rising
  // edge: the gate-level netlist took some bytes a cycle early.
  task automatic ring_send(logic [7:0] header, logic [7:0] address, logic [63:0] data);
    @(posedge ring_clk);
    for (int k = 0; k < 10; k++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = (k == 0) ? header : (k == 1) ? address : data[8 * (k - 2) +: 8];
      @(posedge ring_clk);
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
  endtask

  // send one packet and wait for it to come round
  task automatic ring_transfer(logic [7:0] header, logic [7:0] address, logic [63:0] data,
                               output logic [79:0] packet, output bit lost);
    int waited;
    ring_returned.delete();
    ring_send(header, address, data);
    waited = 0;
    while (ring_returned.size() == 0 && waited < 64) begin
      @(posedge ring_clk);
      waited++;
    end
    lost = (ring_returned.size() == 0);
    packet = lost ? 80'd0 : ring_returned.pop_front();
    if (!lost) begin
      if (packet[7:2] != header[7:2] || packet[15:8] != address) begin
        fail($sformatf("ring packet came back as %h for header %h address %h", packet[15:0], header, address));
      end
      if (header[3] && packet[79:16] != data) begin
        fail($sformatf("ring write data changed on the ring: %h", packet[79:16]));
      end
    end
  endtask

  task automatic ring_access(logic [3:0] target, bit write, bit space, logic [7:0] address, logic [63:0] data,
                             output logic [1:0] status, output logic [63:0] value);
    logic [79:0] packet;
    bit lost;
    for (int attempt = 0; attempt < 4; attempt++) begin
      ring_transfer({target, write, space, 2'b00}, address, data, packet, lost);
      if (!lost) begin
        status = packet[1:0];
        value = packet[79:16];
        return;
      end
    end
    fail($sformatf("ring packet to target %0d address %h lost four times", target, address));
    status = 2'b00;
    value = 64'd0;
  endtask

  task automatic register_write(logic [3:0] target, logic [7:0] address, logic [63:0] data, logic [1:0] expected);
    logic [1:0] status;
    logic [63:0] value;
    ring_access(target, 1'b1, 1'b0, address, data, status, value);
    if (status != expected) begin
      fail($sformatf("write of %h to target %0d register %h: status %b, expected %b", data, target, address, status, expected));
    end
  endtask

  task automatic register_read(logic [3:0] target, logic [7:0] address, output logic [63:0] value);
    logic [1:0] status;
    ring_access(target, 1'b0, 1'b0, address, 64'd0, status, value);
    if (status != 2'b01) begin
      fail($sformatf("read of target %0d register %h: status %b", target, address, status));
    end
  endtask

  task automatic expect_register(logic [3:0] target, logic [7:0] address, logic [63:0] mask, logic [63:0] expected, string what);
    logic [63:0] value;
    register_read(target, address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: read %0d (%h), expected %0d", what, value & mask, value & mask, expected & mask));
    end
  endtask

  // Write case table entries to every slice, retrying those refused or lost
  task automatic load_table(logic [255:0] cases, bit rotated);
    int table_gap;
    int todo[$];
    int sent[$];
    int loaded;
    logic [63:0] entry;
    for (int c = 0; c < 256; c++) begin
      if (cases[c]) begin
        todo.push_back(c);
      end
    end
    loaded = todo.size();
    if (!$value$plusargs("table_gap=%d", table_gap)) begin
      table_gap = 8;
    end
    for (int attempt = 0; attempt < 6 && todo.size() > 0; attempt++) begin
      int waited;
      int again[$];
      int returned [int];
      ring_returned.delete();
      sent = todo;
      foreach (sent[i]) begin
        entry = rotated ? rotate_entry(case_table[sent[i]]) : case_table[sent[i]];
        ring_send({4'd15, 1'b1, 1'b1, 2'b00}, 8'(sent[i]), entry);
        // leave the previous write time to cross, or it is refused
        wait_ring(table_gap);
      end
      waited = 0;
      while (ring_returned.size() < sent.size() && waited < 64) begin
        @(posedge ring_clk);
        waited++;
      end
      foreach (ring_returned[i]) begin
        if (ring_returned[i][1:0] == 2'b01) begin
          returned[int'(ring_returned[i][15:8])] = 1;
        end else if (attempt == 5) begin
          $display("case table: write of case %0d came back with status %b", ring_returned[i][15:8], ring_returned[i][1:0]);
        end
      end
      foreach (sent[i]) begin
        if (!returned.exists(sent[i])) begin
          again.push_back(sent[i]);
        end
      end
      todo = again;
      if (todo.size() > 0) begin
        logic [1:0] status;
        logic [63:0] value;
        ring_access(4'd8, 1'b0, 1'b0, 8'h02, 64'd0, status, value);
        $display("case table: %0d writes refused at ring cycle %0d, drained mask then %b", todo.size(), ring_cycle, value[7:0]);
      end
    end
    if (todo.size() != 0) begin
      fail($sformatf("%0d case table writes not done after six tries", todo.size()));
    end
    $display("case table: %0d entries written to every slice", loaded);
  endtask

  // rotate every triangle's vertex order, which leaves the mesh unchanged
  function automatic logic [63:0] rotate_entry(logic [63:0] entry);
    logic [63:0] rotated;
    logic [11:0] triangle;
    rotated = entry;
    for (int t = 0; t < 5; t++) begin
      if (t < int'(entry[2:0])) begin
        triangle = entry[3 + 12 * t +: 12];
        rotated[3 + 12 * t +: 12] = {triangle[3:0], triangle[11:4]};
      end
    end
    return rotated;
  endfunction

  // Resets

  // count with nonblocking updates, so every monitor at an edge sees one value
  always @(posedge core_clk) begin
    if (core_reset_active) begin
      core_reset_cycles <= core_reset_cycles + 1;
    end else if (core_release_cycles < 1000000) begin
      core_release_cycles <= core_release_cycles + 1;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_reset_active) begin
      ring_reset_cycles <= ring_reset_cycles + 1;
      ring_quiet_after_reset <= 48;
    end else begin
      if (ring_release_cycles < 1000000) begin
        ring_release_cycles <= ring_release_cycles + 1;
      end
      if (ring_quiet_after_reset > 0) begin
        ring_quiet_after_reset <= ring_quiet_after_reset - 1;
      end
    end
  end

  task automatic core_reset_assert();
    core_reset_active = 1;
    core_reset_cycles = 0;
    core_rst_n = 1'b0;
    flush_scoreboard();
  endtask

  task automatic core_reset_release();
    core_rst_n = 1'b1;
    core_reset_active = 0;
    core_release_cycles = 0;
    reset_epoch++;
  endtask

  task automatic ring_reset_assert();
    ring_reset_active = 1;
    ring_reset_cycles = 0;
    ring_rst_n = 1'b0;
  endtask

  task automatic ring_reset_release();
    ring_rst_n = 1'b1;
    ring_reset_active = 0;
    ring_release_cycles = 0;
  endtask

  // core reset of a given length, released between clock edges
  task automatic core_reset_pulse(int cycles);
    #(real'(random_range(0, 900)) / 1000.0);
    core_reset_assert();
    wait_core(cycles);
    #(real'(random_range(1, 400)) / 1000.0);
    core_reset_release();
  endtask

  task automatic ring_reset_pulse(int cycles);
    #(real'(random_range(0, 3900)) / 1000.0);
    ring_reset_assert();
    wait_ring(cycles);
    #(real'(random_range(1, 1900)) / 1000.0);
    ring_reset_release();
  endtask

  // Test steps

  task automatic wait_drained(logic [7:0] expected);
    logic [63:0] value;
    for (int attempt = 0; attempt < 200; attempt++) begin
      register_read(4'd8, 8'h02, value);
      if ((value[7:0] & expected) == expected) begin
        return;
      end
      wait_ring(8);
    end
    fail($sformatf("slices %b never reported drained (register reads %b)", expected, value[7:0]));
  endtask

  task automatic enable_slices(logic [7:0] mask);
    register_write(4'd8, 8'h01, {56'd0, mask}, 2'b01);
  endtask

  task automatic set_iso(int entry);
    register_write(4'd8, 8'h00, {48'd0, entry_iso(entry)}, 2'b01);
  endtask

  function automatic logic [255:0] cases_of_group(int group);
    logic [255:0] cases;
    cases = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_valid(e) && (group < 0 || entry_group(e) == group)) begin
        cases |= case_use[e];
      end
    end
    return cases;
  endfunction

  function automatic void entries_of_group(int group, ref int list[$]);
    list.delete();
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_valid(e) && entry_group(e) == group) begin
        list.push_back(e);
      end
    end
  endfunction

  function automatic int outstanding();
    int count;
    count = send_queue.size();
    foreach (blocks[i]) begin
      if (blocks[i].state == TAKEN || blocks[i].state == OPEN) begin
        count++;
      end
    end
    if (fabric_block >= 0) begin
      count++;
    end
    return count;
  endfunction

  task automatic wait_all_closed(int limit);
    longint start;
    longint last_beats;
    longint quiet;
    start = core_cycle;
    last_beats = mesh_beats_total;
    quiet = 0;
    while (outstanding() > 0) begin
      wait_core(16);
      if (mesh_beats_total == last_beats) begin
        quiet += 16;
      end else begin
        quiet = 0;
        last_beats = mesh_beats_total;
      end
      if (quiet > limit) begin
        fail($sformatf("no mesh beat for %0d cycles with %0d blocks outstanding", quiet, outstanding()));
        return;
      end
    end
    wait_core(32);
  endtask

  // first reset, ring bring-up and case table
  task automatic start_up(logic [255:0] cases);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_reset_active = 1;
    ring_reset_active = 1;
    wait_core(24);
    wait_ring(10);
    #(real'(random_range(1, 400)) / 1000.0);
    if (random_next() % 2 == 0) begin
      ring_reset_release();
      wait_core(random_range(1, 30));
      #(real'(random_range(1, 400)) / 1000.0);
      core_reset_release();
    end else begin
      core_reset_release();
      wait_core(random_range(1, 30));
      #(real'(random_range(1, 400)) / 1000.0);
      ring_reset_release();
    end
    wait_ring(4);
    expect_register(4'd8, 8'h00, 64'hFFFF, 64'd0, "iso level after reset");
    expect_register(4'd8, 8'h01, 64'hFF, 64'd0, "enable mask after reset");
    wait_drained(8'hFF);
    load_table(cases, 0);
    probe_case_write();
  endtask

  // write one case in several ways and print the statuses (+probe_case=N)
  task automatic probe_case_write();
    int probe;
    logic [1:0] status;
    logic [63:0] value;
    if (!$value$plusargs("probe_case=%d", probe)) begin
      return;
    end
    ring_access(4'd15, 1'b1, 1'b1, 8'(probe), case_table[probe], status, value);
    $display("probe: case %0d with its entry: status %b", probe, status);
    ring_access(4'd15, 1'b1, 1'b1, 8'(probe), 64'd0, status, value);
    $display("probe: case %0d with zero data: status %b", probe, status);
    ring_access(4'd15, 1'b1, 1'b1, 8'(probe ^ 1), case_table[probe], status, value);
    $display("probe: case %0d with the entry of case %0d: status %b", probe ^ 1, probe, status);
    ring_access(4'd0, 1'b1, 1'b1, 8'(probe), case_table[probe], status, value);
    $display("probe: case %0d to slice 0 alone: status %b", probe, status);
    ring_access(4'd15, 1'b1, 1'b1, 8'(probe), case_table[probe], status, value);
    $display("probe: case %0d with its entry again: status %b", probe, status);
  endtask

  task automatic check_slice_ids();
    logic [63:0] value;
    for (int s = 0; s < 8; s++) begin
      register_read(4'(s), 8'h00, value);
      if (value[2:0] != 3'(s)) begin
        fail($sformatf("slice register 0x00 at target %0d gives slice_id %0d", s, value[2:0]));
      end
    end
  endtask

  // Until it wraps or is preset, the base counter gives out runs from 0 in turn, because every
  // held run lies below it. Every base below the counter is then reserved, and all but
  // BASES_UNNAMED of them are named by the time the unit is at rest.
  task automatic check_base_sequence();
    logic [63:0] value;
    int counter;
    int unnamed;
    if (!base_sequence_known) begin
      $display("bases: runs not counted, because the base counter was preset after the last core reset");
      return;
    end
    register_read(4'd8, 8'h06, value);
    counter = int'(value[15:0]);
    unnamed = counter - bases_used.size();
    $display("bases: %0d chunk bases from 0 to %0d named since the last core reset, counter at %0d, %0d reserved bases unnamed, %0d of them below the highest named",
             bases_used.size(), base_highest, counter, unnamed, base_highest + 1 - bases_used.size());
    if (counter % 8 != 0) begin
      fail($sformatf("chunk base counter reads %0d with no preset since the core reset, not the end of a run of 8 or 16", counter));
    end
    if (counter <= base_highest) begin
      fail($sformatf("chunk base counter reads %0d with no preset since the core reset, at or below base %0d that a vertex record named",
                     counter, base_highest));
    end
    if (unnamed > BASES_UNNAMED) begin
      fail($sformatf("chunk base counter reads %0d, and vertex records name only %0d bases below it, so %0d reserved bases are unnamed, more than %0d",
                     counter, bases_used.size(), unnamed, BASES_UNNAMED));
    end
  endtask

  // counters against what the ports carried since the last core reset
  task automatic check_counters();
    logic [63:0] value;
    longint blocks_done;
    longint vertices;
    longint triangles;
    longint duplicates;
    longint epochs;
    string per_slice;
    per_slice = "";
    wait_ring(24);
    expect_register(4'd8, 8'h03, 64'hFFFF_FFFF, 64'(header_serial), "blocks taken");
    expect_register(4'd8, 8'h04, 64'hFFFF_FFFF, 64'(blocks_closed), "blocks finished");
    expect_register(4'd8, 8'h05, 64'hFFFF_FFFF, 64'(mesh_beats), "mesh beats");
    blocks_done = 0;
    vertices = 0;
    triangles = 0;
    duplicates = 0;
    epochs = 0;
    for (int s = 0; s < 8; s++) begin
      register_read(4'(s), 8'h01, value);
      blocks_done += value[31:0];
      per_slice = {per_slice, $sformatf(" %0d", value[31:0])};
      register_read(4'(s), 8'h02, value);
      vertices += value[31:0];
      register_read(4'(s), 8'h03, value);
      triangles += value[31:0];
      register_read(4'(s), 8'h04, value);
      duplicates += value[31:0];
      register_read(4'(s), 8'h05, value);
      epochs += value[31:0];
    end
    if (blocks_done != blocks_closed || vertices != vertex_records || triangles != triangle_records) begin
      fail($sformatf("slice counters give %0d blocks, %0d vertices, %0d triangles; the port carried %0d, %0d, %0d",
                     blocks_done, vertices, triangles, blocks_closed, vertex_records, triangle_records));
    end
    if (epochs < epochs_low || epochs > epochs_high) begin
      fail($sformatf("slice counters give %0d epochs; the blocks' full hash sets allow %0d to %0d", epochs, epochs_low, epochs_high));
    end
    if (duplicates < duplicates_low || duplicates > duplicates_high) begin
      fail($sformatf("slice counters give %0d duplicates; the blocks' full hash sets allow %0d to %0d", duplicates, duplicates_low, duplicates_high));
    end
    $display("counters: %0d blocks, %0d vertex and %0d triangle records, %0d mesh beats", blocks_closed, vertex_records, triangle_records, mesh_beats);
    $display("counters: %0d epochs (%0d to %0d allowed), %0d duplicates (%0d to %0d allowed)", epochs, epochs_low, epochs_high,
             duplicates, duplicates_low, duplicates_high);
    $display("counters: blocks done by slices 0 to 7:%s", per_slice);
    check_base_sequence();
  endtask

  // every counter of every slice reads exactly zero, and the base counter has reserved the
  // first runs of both name pools of every slice
  task automatic check_counters_clear();
    logic [63:0] value;
    wait_ring(24);
    for (int s = 0; s < 8; s++) begin
      for (int address = 1; address < 6; address++) begin
        register_read(4'(s), 8'(address), value);
        if (value[31:0] !== 32'd0) begin
          fail($sformatf("slice %0d register 0x%02h reads %h after a core reset, expected 0", s, address, value[31:0]));
        end
      end
    end
    $display("counters: every slice counter reads 0");
    register_read(4'd8, 8'h06, value);
    if (value[15:0] !== 16'd192) begin
      fail($sformatf("chunk base counter reads %0d after an idle core reset, expected 192 (runs of 16 and 8 bases in 8 slices)",
                     value[15:0]));
    end else begin
      $display("counters: chunk base counter reads 192 after an idle core reset");
    end
  endtask

  // every slice finishes blocks after the last reset
  task automatic check_all_slices_work(int per_slice);
    logic [63:0] value;
    wait_ring(24);
    for (int s = 0; s < 8; s++) begin
      register_read(4'(s), 8'h01, value);
      if (value[31:0] < 32'(per_slice)) begin
        fail($sformatf("slice %0d finished %0d blocks since the reset, expected at least %0d", s, value[31:0], per_slice));
      end
    end
  endtask

  // every slice finishes exactly its share of blocks after the last reset
  task automatic check_slice_blocks(int per_slice);
    logic [63:0] value;
    wait_ring(24);
    for (int s = 0; s < 8; s++) begin
      register_read(4'(s), 8'h01, value);
      if (value[31:0] != 32'(per_slice)) begin
        fail($sformatf("slice %0d finished %0d blocks, expected %0d", s, value[31:0], per_slice));
      end
    end
  endtask

  function automatic int common_multiple(int a, int b);
    int x;
    int y;
    int rest;
    x = a;
    y = b;
    while (y != 0) begin
      rest = x % y;
      x = y;
      y = rest;
    end
    return a / x * b;
  endfunction

  // Send two blocks to each slice alone, each time from a core reset of the idle unit, and
  // compare the beats with those of slice 0. Identical slices in the same state must give
  // the same beats in the same cycles after the first beat, whichever bus stage feeds them.
  // The second block is scanned straight after the first, so a scanner that leaves the
  // first block's replays early or late shows in the second block's beats.
  task automatic compare_slices(int entry, int next_entry);
    longint reference[$];
    int first;
    int differing;
    differing = 0;
    for (int s = 0; s < 8; s++) begin
      enable_slices(8'(1 << s));
      core_reset_pulse(16);
      wait_core(64);
      beat_trace.delete();
      beat_trace_on = 1;
      void'(add_block(entry));
      void'(add_block(next_entry));
      wait_all_closed(20000);
      beat_trace_on = 0;
      if (s == 0) begin
        reference = beat_trace;
        continue;
      end
      first = -1;
      for (int i = 0; i < reference.size() || i < beat_trace.size(); i++) begin
        if (first < 0 && (i >= reference.size() || i >= beat_trace.size() || beat_trace[i] != reference[i])) begin
          first = i;
        end
      end
      if (first >= 0) begin
        differing++;
        fail($sformatf("%s and %s give %0d beats from slice %0d and %0d from slice 0; beat %0d is %s from slice %0d and %s from slice 0",
                       entry_name[entry], entry_name[next_entry], beat_trace.size(), s, reference.size(), first,
                       describe_beat(beat_trace, first), s, describe_beat(reference, first)));
      end
    end
    enable_slices(8'hFF);
    if (differing == 0) begin
      $display("slices: %s and %s give the same %0d beats in the same cycles from each slice alone", entry_name[entry],
               entry_name[next_entry], reference.size());
    end
  endtask

  function automatic string describe_beat(ref longint trace[$], input int index);
    if (index >= trace.size()) begin
      return "missing";
    end
    return $sformatf("%0d records %0d cycles after the first", trace[index] & 15, trace[index] >> 4);
  endfunction

  task automatic send_group(int group, int count);
    int list[$];
    entries_of_group(group, list);
    for (int n = 0; n < count; n++) begin
      void'(add_block(list[random_range(0, list.size() - 1)]));
    end
  endtask

  // Counter reads in traffic

  // The port's counts at every ring cycle, taken at the falling edge, so that each read can be
  // held to the values that its counter took around it
  typedef struct {
    longint beats;
    longint taken;
    longint finished;
    longint vertices [8];
    longint triangles [8];
    longint blocks [8];
  } port_counts_t;

  bit count_history_on = 0;
  port_counts_t count_history [longint];

  always @(negedge ring_clk) begin
    port_counts_t counts;
    if (count_history_on) begin
      counts.beats = mesh_beats;
      counts.taken = header_serial;
      counts.finished = blocks_closed;
      counts.vertices = slice_vertices;
      counts.triangles = slice_triangles;
      counts.blocks = slice_blocks;
      count_history[ring_cycle] = counts;
    end
  end

  // registers to read in turn
  logic [3:0] read_targets[$];
  logic [7:0] read_addresses[$];
  bit counter_reader_on = 0;
  bit counter_reader_done = 0;
  int counter_reads = 0;
  int counter_read_faults = 0;

  // place of each slice's node on the ring after the unit node
  function automatic int ring_position(logic [3:0] target);
    int order [8] = '{0, 1, 2, 3, 7, 6, 5, 4};
    foreach (order[k]) begin
      if (order[k] == int'(target)) begin
        return k + 1;
      end
    end
    return 0;
  endfunction

  function automatic longint port_count(longint cycle, logic [3:0] target, logic [7:0] address);
    port_counts_t counts;
    counts = count_history[cycle];
    if (target == 4'd8) begin
      return (address == 8'h03) ? counts.taken : (address == 8'h04) ? counts.finished : counts.beats;
    end
    return (address == 8'h01) ? counts.blocks[target] : (address == 8'h02) ? counts.vertices[target] : counts.triangles[target];
  endfunction

  // The read's node replaces the data bytes as they pass, from a copy no older than 16 ring
  // cycles, so the value must lie between the count 16 cycles before the header reached the
  // node and the count as the last data byte passed, with one cycle of margin each side.
  // The port sees a slice's records after the merger, so a slice counter may run ahead of
  // the port by the eight records that its link credits allow and the four that the output
  // stage holds, and by one block while a block end record waits for its triangles.
  function automatic void judge_counter_read(logic [3:0] target, logic [7:0] address, longint header_cycle,
                                             logic [63:0] value);
    longint reached;
    longint low;
    longint high;
    string name;
    reached = header_cycle + ring_position(target);
    if (!count_history.exists(reached - 17) || !count_history.exists(reached + 10)) begin
      fail($sformatf("counter read at ring cycle %0d falls outside the recorded port counts", header_cycle));
      return;
    end
    low = port_count(reached - 17, target, address);
    high = port_count(reached + 10, target, address);
    if (target != 4'd8) begin
      high += (address == 8'h01) ? 1 : 12;
    end
    counter_reads++;
    if (value[63:32] != 32'd0 || longint'(value[31:0]) < low || longint'(value[31:0]) > high) begin
      counter_read_faults++;
      if (target == 4'd8) begin
        name = $sformatf("unit register 0x%02h", address);
      end else begin
        name = $sformatf("slice %0d register 0x%02h", target, address);
      end
      fail($sformatf("%s read %0d (%h) at ring cycle %0d, but the port's count went from %0d to %0d around the read",
                     name, value[31:0], value, header_cycle, low, high));
    end
  endfunction

  // Read the listed counters in turn, with one to three idle ring cycles between packets, and
  // judge each packet as it comes back.
  task automatic read_counters_in_traffic();
    logic [3:0] sent_targets[$];
    logic [7:0] sent_addresses[$];
    longint sent_cycles[$];
    logic [3:0] target;
    logic [7:0] address;
    logic [79:0] packet;
    longint header_cycle;
    int turn;
    int waited;
    ring_returned.delete();
    turn = 0;
    @(posedge ring_clk);
    while (counter_reader_on || sent_cycles.size() > 0) begin
      if (counter_reader_on) begin
        target = read_targets[turn % read_targets.size()];
        address = read_addresses[turn % read_targets.size()];
        turn++;

        // send one read and note the cycle in which the unit node takes its header
        for (int k = 0; k < 10; k++) begin
          @(negedge ring_clk);
          if (k == 1) begin
            header_cycle = ring_cycle;
          end
          ring_in_valid = 1'b1;
          ring_in_data = (k == 0) ? {target, 1'b0, 1'b0, 2'b00} : (k == 1) ? address : 8'h00;
          @(posedge ring_clk);
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = 8'd0;
        sent_targets.push_back(target);
        sent_addresses.push_back(address);
        sent_cycles.push_back(header_cycle);
        @(posedge ring_clk);

        // leave one to three idle cycles, so that the reads meet the counter copy in every phase
        wait_ring(random_range(0, 2));
      end else begin
        waited = 0;
        while (ring_returned.size() == 0 && waited < 64) begin
          @(posedge ring_clk);
          waited++;
        end
        if (ring_returned.size() == 0) begin
          fail($sformatf("%0d counter reads never came back", sent_cycles.size()));
          return;
        end
      end

      // judge the reads that came back, in the order sent
      while (ring_returned.size() > 0 && sent_cycles.size() > 0) begin
        packet = ring_returned.pop_front();
        target = sent_targets.pop_front();
        address = sent_addresses.pop_front();
        header_cycle = sent_cycles.pop_front();
        if (packet[7:0] != {target, 1'b0, 1'b0, 2'b01} || packet[15:8] != address) begin
          fail($sformatf("counter read of target %0d register %h came back as header %h address %h", target, address,
                         packet[7:0], packet[15:8]));
        end else begin
          judge_counter_read(target, address, header_cycle, packet[79:16]);
        end
      end
    end
  endtask

  // start reading counters once the port's counts cover the cycles before the first read
  task automatic start_counter_reads();
    counter_reads = 0;
    counter_read_faults = 0;
    counter_reader_done = 0;
    count_history.delete();
    count_history_on = 1;
    wait_ring(20);
    counter_reader_on = 1;
    fork
      begin
        read_counters_in_traffic();
        counter_reader_done = 1;
      end
    join_none
  endtask

  task automatic stop_counter_reads(string run, int least);
    counter_reader_on = 0;
    wait (counter_reader_done);
    count_history_on = 0;
    $display("%s: %0d counter reads in traffic, %0d of them outside the port's counts around the read", run, counter_reads,
             counter_read_faults);
    if (counter_reads < least) begin
      fail($sformatf("only %0d counter reads were judged in the stream, expected at least %0d", counter_reads, least));
    end
  endtask

  // Runs

  task automatic run_workload();
    int list[$];
    int period;
    int first;
    int last;
    int blocks_total;
    int per_slice;
    int mapped;
    bit probe_ok;
    real interval;
    real slice_interval;
    real worst;
    real scan_interval;
    real scan_worst;
    longint latency;
    longint latency_low;
    longint latency_high;
    int planes;
    workload_started = 1;
    start_up(cases_of_group(0));
    check_slice_ids();
    enable_slices(8'hFF);
    entries_of_group(0, list);
    planes = 0;
    foreach (list[i]) begin
      if (entry_is_plane(list[i])) begin
        planes++;
      end
    end
    if (planes == 0) begin
      fail("the workload group holds no axis-aligned plane, so plane_duplicates would measure nothing");
    end

    // Block n takes entry n mod the list size and goes to slice n mod 8, so the stream repeats
    // after the least common multiple of the two. The window runs between end records a whole
    // period apart, which belong to the same entry on the same slice. Their latencies from
    // scan start to end record, which vary by about a dozen cycles between entries, then
    // cancel. The window opens at the 24th end record and leaves 16 blocks behind it.
    period = common_multiple(list.size(), 8);
    per_slice = period / 8;
    first = 23;
    last = first + period;
    blocks_total = last + 17;
    window_first_serial = first;
    window_last_serial = last;
    $display("workload: %0d entries, %0d of them axis-aligned planes, %0d blocks, window from the end of block %0d to that of block %0d",
             list.size(), planes, blocks_total, first, last);

    // read the mesh beat counter and each slice's vertex counter over the ring all through
    // the stream
    round_robin_slices = 1;
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < 3; k++) begin
        read_targets.push_back(4'd8);
        read_addresses.push_back(8'h05);
      end
      read_targets.push_back(4'(s));
      read_addresses.push_back(8'h02);
    end
    start_counter_reads();
    for (int n = 0; n < blocks_total; n++) begin
      void'(add_block(list[n % list.size()]));
    end
    wait_all_closed(20000);
    stop_counter_reads("workload", 100);

    // check that block n took header n and went to slice n mod 8
    foreach (blocks[n]) begin
      if (blocks[n].serial != n || blocks[n].state != CLOSED) begin
        fail($sformatf("block %0d has serial %0d and state %0d, expected serial %0d and closed", n, blocks[n].serial,
                       blocks[n].state, n));
      end
    end
    probe_ok = scan_probe_present;
    if (scan_probe_present) begin
      mapped = 0;
      foreach (header_slices[n]) begin
        if (header_slices[n] == n % 8) begin
          mapped++;
        end else begin
          fail($sformatf("block %0d went to slice %0d, expected slice %0d", n, header_slices[n], n % 8));
          probe_ok = 0;
        end
      end
      if (header_slices.size() != blocks_total) begin
        fail($sformatf("the probe saw %0d headers for %0d blocks", header_slices.size(), blocks_total));
        probe_ok = 0;
      end
      for (int s = 0; s < 8; s++) begin
        if (scan_starts[s].size() != blocks_total / 8) begin
          fail($sformatf("slice %0d started %0d scans for %0d blocks", s, scan_starts[s].size(), blocks_total / 8));
          probe_ok = 0;
        end
      end
      $display("workload: %0d of %0d blocks went to slice n mod 8", mapped, blocks_total);
    end else begin
      $display("workload: no scanner probe in this build, so the slice of each block is checked by the slices' block counters alone");
    end

    // rate of the unit and of each slice over the window
    interval = real'(blocks[last].end_cycle - blocks[first].end_cycle) / real'(period);
    worst = 0.0;
    scan_worst = 0.0;
    for (int s = 0; s < 8; s++) begin
      int n;
      // take the slice's last block at or before the window's first
      n = first - (first - s) % 8;
      slice_interval = real'(blocks[n + period].end_cycle - blocks[n].end_cycle) / real'(per_slice);
      if (slice_interval > worst) begin
        worst = slice_interval;
      end
      if (probe_ok) begin
        scan_interval = real'(scan_starts[s][(n + period) / 8] - scan_starts[s][n / 8]) / real'(per_slice);
        if (scan_interval > scan_worst) begin
          scan_worst = scan_interval;
        end
        $display("workload: slice %0d ends a block every %0.2f cycles, scans one in %0.2f cycles, %0d replays in the run",
                 s, slice_interval, scan_interval, scan_replays[s]);
      end else begin
        $display("workload: slice %0d ends a block every %0.2f cycles", s, slice_interval);
      end
    end
    if (probe_ok) begin
      latency_low = blocks[0].end_cycle;
      latency_high = 0;
      foreach (blocks[n]) begin
        latency = blocks[n].end_cycle - scan_starts[n % 8][n / 8];
        latency_low = (latency < latency_low) ? latency : latency_low;
        latency_high = (latency > latency_high) ? latency : latency_high;
      end
      $display("workload: a block takes %0d to %0d cycles from its scan start to its end record", latency_low, latency_high);
    end
    $display("FIGURE block_interval_cycles %0.2f", interval);
    $display("FIGURE slice_block_cycles %0.2f", worst);
    if (probe_ok) begin
      $display("FIGURE slice_scan_cycles %0.2f", scan_worst);
    end else if (scan_probe_present) begin
      $display("workload: slice_scan_cycles not measured, because the probe's record does not match the blocks");
    end else begin
      $display("workload: slice_scan_cycles skipped, because the scanner probe reaches inside the slices and is not in this build");
    end
    $display("FIGURE mesh_occupancy_pct %0.1f", 100.0 * real'(window_beats) / real'(window_cycles));
    $display("FIGURE mesh_records_per_beat %0.2f", real'(window_records) / real'(window_beats));
    $display("workload: the window holds %0d cycles, %0d mesh beats and %0d records; the run %0d beats and %0d records (%0.2f a beat)",
             window_cycles, window_beats, window_records, mesh_beats_total, mesh_records,
             real'(mesh_records) / real'(mesh_beats_total));
    $display("workload: %0d mesh beats with an empty lane between records", mesh_gap_beats);
    if (plane_blocks == 0) begin
      fail("no block of an axis-aligned plane was checked");
    end

    // hold the rates to the goals
    if (worst > 256.0) begin
      fail($sformatf("busiest slice takes %0.2f cycles a block, over 256", worst));
    end
    if (interval > 32.0) begin
      fail($sformatf("block interval %0.2f cycles is over 32", interval));
    end
    check_counters();
    check_slice_blocks(blocks_total / 8);
  endtask

  // the workload's blocks through a mesh port slower than the slices
  task automatic run_mesh_slow();
    int list[$];
    int blocks_total;
    int lost;
    start_up(cases_of_group(0));
    enable_slices(8'hFF);
    entries_of_group(0, list);
    blocks_total = 192;
    $display("mesh_slow: %0d blocks of %0d entries", blocks_total, list.size());
    mesh_ready_mode = 3;
    for (int n = 0; n < blocks_total; n++) begin
      void'(add_block(list[n % list.size()]));
    end
    wait_all_closed(20000);
    mesh_ready_mode = 0;

    // check that every block took its header and closed
    lost = 0;
    foreach (blocks[n]) begin
      if (blocks[n].serial != n || blocks[n].state != CLOSED) begin
        lost++;
        fail($sformatf("block %0d has serial %0d and state %0d, expected serial %0d and closed", n, blocks[n].serial,
                       blocks[n].state, n));
      end
    end
    if (blocks.size() != blocks_total) begin
      fail($sformatf("%0d blocks recorded, %0d sent", blocks.size(), blocks_total));
    end
    $display("mesh_slow: %0d of %0d blocks closed", blocks_total - lost, blocks_total);
    $display("mesh_slow: patterns 1-0 %0d times, 1-1-0 %0d times, runs of 0 %0d times", mesh_pattern_uses[0],
             mesh_pattern_uses[1], mesh_pattern_uses[2]);
    $display("mesh_slow: mesh_tready high in %0d of %0d cycles (%0.1f%%), %0d beats taken, %0d of them full",
             mesh_ready_cycles, mesh_slow_cycles, 100.0 * real'(mesh_ready_cycles) / real'(mesh_slow_cycles),
             mesh_beats_total, mesh_full_beats);
    $display("mesh_slow: %0d records in %0d beats", mesh_records, mesh_beats_total);
    $display("FIGURE mesh_slow_records_per_beat %0.2f", real'(mesh_records) / real'(mesh_beats_total));
    check_counters();
  endtask

  task automatic run_dense();
    logic [255:0] cases;
    int volume;
    int crowded;
    longint mark;
    volume = entry_named("checker_volume");
    crowded = entry_named("crowded_set");
    if (volume < 0 || crowded < 0) begin
      fail("no checker_volume or crowded_set entry in the model's data");
      return;
    end
    cases = cases_of_group(1) | cases_of_group(2) | cases_of_group(3) | cases_of_group(6) | case_use[volume];
    start_up(cases);
    enable_slices(8'hFF);
    mesh_ready_mode = 1;
    fabric_gap_percent = 10;
    // dense blocks with planes at the iso level and a crowded hash set among them
    for (int round = 0; round < 2; round++) begin
      send_group(1, 12);
      send_group(2, 4);
      send_group(3, 4);
      send_group(6, 4);
    end
    wait_all_closed(20000);

    // give each slice in turn the checkerboard volume and the crowded set
    // The slice's own scanner, hash banks and chunks see their densest blocks only here, so
    // the enable mask steers both blocks to one slice and moves on once it has taken them.
    for (int s = 0; s < 8; s++) begin
      enable_slices(8'(1 << s));
      mark = headers_taken;
      void'(add_block(volume));
      void'(add_block(crowded));
      while (headers_taken < mark + 2) wait_core(8);
    end
    enable_slices(8'hFF);
    wait_all_closed(20000);
    $display("dense: checkerboard volume and crowded set sent to each slice");
    // release a full unit at once so that several slices open chunks together
    mesh_ready_mode = 2;
    @(negedge core_clk);
    mesh_tready = 1'b0;
    send_group(1, 16);
    wait_core(3000);
    mesh_ready_mode = 0;
    wait_all_closed(20000);
    check_counters();

    // compare the slices cycle for cycle on a block that replays pairs and a plane behind it
    compare_slices(entry_named("checker_plane_mid"), entry_named("at_level_rising"));
    check_counters();
  endtask

  task automatic run_iso();
    int list[$];
    int level;
    entries_of_group(4, list);
    start_up(cases_of_group(4) | cases_of_group(8));
    enable_slices(8'hFF);
    fabric_iso_entry = list[1];
    fabric_iso_previous = list[1];
    fabric_iso_window = 0;
    set_iso(list[1]);
    // change the level every few blocks while blocks stream
    for (int change = 0; change < 8; change++) begin
      longint mark;
      int next;
      while (send_queue.size() < 8) begin
        void'(add_block(list[1]));
      end
      mark = headers_taken;
      while (headers_taken < mark + 5) wait_core(1);
      next = list[(change + 2) % list.size()];
      fabric_iso_previous = fabric_iso_entry;
      fabric_iso_entry = next;
      fabric_iso_window = 1;
      set_iso(next);
      wait_ring(24);
      fabric_iso_window = 0;
      $display("iso level now %0d", $signed(entry_iso(next)));
    end
    wait_all_closed(20000);
    fabric_iso_entry = -1;

    // Give slice 7 alone the sphere at level 455 under random back-pressure. At this level
    // two edges of one hash set can reach a bank in consecutive cycles behind a probe of a
    // fuller set, and the stalls move cubes together until they do, so the bank's bypass must
    // forward the newer set's flags.
    level = entry_named("sphere_iso455");
    set_iso(level);
    wait_ring(24);
    enable_slices(8'h80);
    mesh_ready_mode = 1;
    for (int n = 0; n < 64; n++) begin
      void'(add_block(level));
    end
    wait_all_closed(20000);
    mesh_ready_mode = 0;
    enable_slices(8'hFF);
    $display("iso level %0d: %0d sphere blocks checked on slice 7 under back-pressure", $signed(entry_iso(level)), 64);

    // levels with alternate bits set, over samples at the level and one below it
    entries_of_group(8, list);
    foreach (list[i]) begin
      set_iso(list[i]);
      wait_ring(24);
      for (int n = 0; n < 8; n++) begin
        void'(add_block(list[i]));
      end
      wait_all_closed(20000);
      $display("iso level %0d: step blocks checked", $signed(entry_iso(list[i])));
    end
    check_counters();
  endtask

  function automatic string entry_use(int matched, int old_entry, int new_entry);
    return (matched == new_entry) ? "the new entry" : (matched == old_entry) ? "the old entry" : "neither entry";
  endfunction

  // A case table write that slice 0's node marks done while the slice is being enabled, with
  // a header waiting for it. The write follows the enable write after 1 to 5 idle ring
  // cycles, so the node may still see blk_hold high. A done write must reach the table before
  // the slice takes another block, and a refused one must change nothing. The waiting block
  // may take either entry, and the block sent after the status came back must take the one
  // that the status names.
  task automatic check_table_write_race();
    int old_entry;
    int new_entry;
    int waiting;
    int next;
    int expected;
    int waited;
    logic [1:0] status;
    logic [63:0] value;
    old_entry = entry_named("lone_samples");
    new_entry = entry_named("lone_samples_case1_empty");
    if (old_entry < 0 || new_entry < 0 || entry_cleared_case(new_entry) != 1) begin
      fail("no lone_samples entries with case 0x01 cleared in the model's data");
      return;
    end
    for (int gap = 1; gap <= 5; gap++) begin
      // hold every slice and give slice 0 the old entry of case 0x01
      enable_slices(8'h00);
      wait_drained(8'hFF);
      ring_access(4'd0, 1'b1, 1'b1, 8'h01, case_table[1], status, value);
      if (status != 2'b01) begin
        fail($sformatf("table race: restoring case 0x01 on held slice 0 gave status %b", status));
      end
      wait_ring(16);

      // offer a header that no slice may take yet
      waiting = add_block(old_entry);
      blocks[waiting].entry_b = new_entry;
      while (!(fab_tvalid && fabric_block == waiting)) wait_core(1);
      wait_core(32);
      if (blocks[waiting].state != QUEUED) begin
        fail("table race: a header was taken while every slice was held");
      end

      // enable slice 0, and after the idle cycles write case 0x01 with no triangles to it
      ring_returned.delete();
      ring_send({4'd8, 1'b1, 1'b0, 2'b00}, 8'h01, 64'h01);
      wait_ring(gap - 1);
      ring_send({4'd0, 1'b1, 1'b1, 2'b00}, 8'h01, 64'd0);
      waited = 0;
      while (ring_returned.size() < 2 && waited < 64) begin
        @(posedge ring_clk);
        waited++;
      end
      if (ring_returned.size() < 2) begin
        fail($sformatf("table race: %0d of the two packets came back", ring_returned.size()));
        enable_slices(8'h01);
        wait_all_closed(20000);
        continue;
      end
      if (ring_returned[0][1:0] != 2'b01) begin
        fail($sformatf("table race: enable mask write gave status %b", ring_returned[0][1:0]));
      end
      status = ring_returned[1][1:0];
      if (status != 2'b01 && status != 2'b10) begin
        fail($sformatf("table race: case table write to slice 0 gave status %b, expected 01 or 10", status));
      end

      // send the next block once the status is known, and see which entry it used
      expected = (status == 2'b01) ? new_entry : old_entry;
      next = add_block(expected);
      blocks[next].entry_b = (status == 2'b01) ? old_entry : new_entry;
      wait_all_closed(20000);
      $display("table race: %0d idle ring cycles, write status %b, the waiting block used %s, the next block %s", gap, status,
               entry_use(blocks[waiting].matched, old_entry, new_entry), entry_use(blocks[next].matched, old_entry, new_entry));
      if (blocks[next].matched != expected) begin
        fail($sformatf("table race: after %0d idle ring cycles the case table write to slice 0 came back %b, but the block sent after it used %s",
                       gap, status, entry_use(blocks[next].matched, old_entry, new_entry)));
      end
    end

    // put the old entry back and enable every slice
    enable_slices(8'h00);
    wait_drained(8'hFF);
    ring_access(4'd15, 1'b1, 1'b1, 8'h01, case_table[1], status, value);
    if (status != 2'b01) begin
      fail($sformatf("table race: restoring case 0x01 on every slice gave status %b", status));
    end
    wait_ring(16);
    enable_slices(8'hFF);
  endtask

  task automatic run_ring();
    logic [1:0] status;
    logic [63:0] value;
    logic [255:0] cases;
    int list[$];
    int cleared;
    cases = cases_of_group(0) | cases_of_group(10);
    start_up(cases);
    check_slice_ids();

    // read and write the unit registers
    register_write(4'd8, 8'h00, 64'h0000_0000_0000_1234, 2'b01);
    expect_register(4'd8, 8'h00, 64'hFFFF, 64'h1234, "iso level written");
    register_write(4'd8, 8'h00, 64'd0, 2'b01);
    register_write(4'd8, 8'h01, 64'h0F, 2'b01);
    expect_register(4'd8, 8'h01, 64'hFF, 64'h0F, "enable mask written");
    wait_ring(24);
    expect_register(4'd8, 8'h02, 64'hF0, 64'hF0, "drained slices 4 to 7");

    // refuse case table reads and writes to enabled slices
    ring_access(4'd2, 1'b0, 1'b1, 8'h10, 64'd0, status, value);
    if (status != 2'b10) fail($sformatf("case table read: status %b, expected refused", status));
    ring_access(4'd1, 1'b1, 1'b1, 8'h01, 64'd0, status, value);
    if (status != 2'b10) fail($sformatf("case table write to enabled slice 1: status %b, expected refused", status));
    ring_access(4'd15, 1'b1, 1'b1, 8'h03, 64'd0, status, value);
    if (status != 2'b11) fail($sformatf("case table broadcast to slices half enabled: status %b, expected 11", status));
    for (int s = 4; s < 8; s++) begin
      register_read(4'(s), 8'h00, value);
      if (!value[3]) fail($sformatf("slice %0d held but its register shows no blk_hold", s));
    end
    for (int s = 0; s < 4; s++) begin
      register_read(4'(s), 8'h00, value);
      if (value[3]) fail($sformatf("slice %0d enabled but its register shows blk_hold", s));
    end

    // refuse register writes to slices and case table accesses to the unit
    ring_access(4'd3, 1'b1, 1'b0, 8'h01, 64'h55, status, value);
    if (status != 2'b10) fail($sformatf("register write to slice 3: status %b, expected refused", status));
    ring_access(4'd6, 1'b1, 1'b0, 8'h01, 64'h55, status, value);
    if (status != 2'b10) fail($sformatf("register write to held slice 6: status %b, expected refused", status));
    ring_access(4'd15, 1'b1, 1'b0, 8'h02, 64'h55, status, value);
    if (status != 2'b10) fail($sformatf("register write to every slice: status %b, expected refused", status));
    ring_access(4'd8, 1'b0, 1'b1, 8'h00, 64'd0, status, value);
    if (status != 2'b10) fail($sformatf("case table read at the unit: status %b, expected refused", status));
    ring_access(4'd8, 1'b1, 1'b1, 8'h00, 64'd0, status, value);
    if (status != 2'b10) fail($sformatf("case table write at the unit: status %b, expected refused", status));

    // pass targets that name no node unchanged
    ring_access(4'd11, 1'b0, 1'b0, 8'h01, 64'hA5A5_0F0F_1234_5678, status, value);
    if (status != 2'b00 || value != 64'hA5A5_0F0F_1234_5678) begin
      fail($sformatf("read for target 11: status %b data %h, expected not served and unchanged", status, value));
    end

    // read zeros from missing addresses, and ignore writes to read-only unit registers
    expect_register(4'd8, 8'h07, '1, 64'd0, "unit register 0x07");
    expect_register(4'd8, 8'h80, '1, 64'd0, "unit register 0x80");
    expect_register(4'd5, 8'h06, '1, 64'd0, "slice 5 register 0x06");
    register_write(4'd8, 8'h02, 64'h00, 2'b01);
    register_write(4'd8, 8'h07, 64'hFF, 2'b01);
    expect_register(4'd8, 8'h02, 64'hF0, 64'hF0, "drained mask after a write to it");

    // a read of every slice returns slice 4's data
    register_read(4'd15, 8'h00, value);
    if (value[2:0] != 3'd4) fail($sformatf("identity read from every slice gives slice %0d, expected 4", value[2:0]));

    // restore the entries that the refused writes named on the held slices
    enable_slices(8'h00);
    wait_drained(8'hFF);
    load_table(cases | cases_of_group(9), 0);

    // clear one case's triangles, so its cubes give vertices alone
    entries_of_group(9, list);
    cleared = entry_cleared_case(list[0]);
    ring_access(4'd15, 1'b1, 1'b1, 8'(cleared), 64'd0, status, value);
    if (status != 2'b01) fail($sformatf("clearing case %0d: status %b", cleared, status));
    wait_ring(16);
    enable_slices(8'hFF);

    // stall the mesh port at random, so that cubes without triangles wait behind others
    mesh_ready_mode = 1;
    for (int n = 0; n < 24; n++) begin
      void'(add_block(list[0]));
    end
    wait_all_closed(20000);
    mesh_ready_mode = 0;
    enable_slices(8'h00);
    wait_drained(8'hFF);
    ring_access(4'd15, 1'b1, 1'b1, 8'(cleared), case_table[cleared], status, value);
    if (status != 2'b01) fail($sformatf("restoring case %0d: status %b", cleared, status));
    wait_ring(16);
    $display("case %0d without triangles: %0d blocks checked", cleared, blocks_closed);

    // show no hold and refuse case table writes on every slice once all are enabled
    enable_slices(8'hFF);
    wait_ring(24);
    for (int s = 0; s < 8; s++) begin
      register_read(4'(s), 8'h00, value);
      if (value[3]) fail($sformatf("slice %0d enabled but its register shows blk_hold", s));
      ring_access(4'(s), 1'b1, 1'b1, 8'(cleared), case_table[cleared], status, value);
      if (status != 2'b10) fail($sformatf("case table write to enabled slice %0d: status %b, expected refused", s, status));
    end
    $display("ring: every enabled slice shows no hold and refuses case table writes");
    send_group(0, 24);
    wait_all_closed(20000);
    check_counters();
    check_table_write_race();
    check_counters();

    // chunk base wrap while slice 7 sits idle with its chunks held
    enable_slices(8'h80);
    phase_mode = 1;
    send_group(0, 2);
    wait_all_closed(20000);

    // Keep the units that the idle slice's last block named, whose runs stay held because a
    // slice that takes no block reserves no run. Its inserts span at most two laps, and so do
    // its duplicates while they fit in one epoch of 212.
    if (entry_duplicates_high(blocks[blocks.size() - 1].entry_a) > 212) begin
      fail($sformatf("the idle slice's last block %s may name more than 212 duplicates, so its oldest duplicate run may be free",
                     entry_name[blocks[blocks.size() - 1].entry_a]));
    end
    foreach (phase_unit_block[unit]) begin
      if (phase_unit_block[unit] == blocks.size() - 1) begin
        held_units[unit] = 1;
      end
    end
    $display("chunk base wrap: the idle slice named %0d units of eight bases, %0d of them in its last block",
             phase_unit_block.size(), held_units.size());
    if (held_units.size() == 0) begin
      fail("the idle slice's last block named no base, so its held runs went unchecked");
    end

    // preset near the wrap, then to a value between two runs
    enable_slices(8'h7F);
    base_sequence_known = 0;
    register_write(4'd8, 8'h06, 64'hFFF8, 2'b01);
    expect_register(4'd8, 8'h06, 64'hFFFF, 64'hFFF8, "chunk base counter preset");
    base_preset = 16'hFFF3;
    register_write(4'd8, 8'h06, 64'(base_preset), 2'b01);
    expect_register(4'd8, 8'h06, 64'hFFFF, 64'(base_preset), "chunk base counter preset between runs");
    phase_mode = 2;
    send_group(0, 28);
    wait_all_closed(20000);
    $display("chunk base wrap: %0d vertices on bases near the top, %0d after the wrap", high_bases, wrapped_bases);
    if (high_bases == 0 || wrapped_bases == 0) begin
      fail("the chunk base counter did not wrap in the run");
    end
    phase_mode = 0;
    // forget the indices of blocks closed so far, because the counter has wrapped past them
    closed_index.delete();
    enable_slices(8'hFF);
    send_group(0, 16);
    wait_all_closed(20000);
    check_counters();
  endtask

  // Blocks 0 and 8 are the densest block, and the round robin gives both to slice 0, where
  // block 8 waits for block 0's back end. Slice 0 then leaves the round robin, so no other
  // block waits behind them. Header 128 waits for block 0, and header 136, the checked one,
  // waits for block 8, which leaves about one dense block's time to check it.
  task automatic run_tag_hold();
    int list[$];
    int dense_entry;
    int held_block;
    int waiting_header;
    int steered;
    int taker;
    string state;
    logic [63:0] value;
    logic [31:0] finished [8];
    entries_of_group(5, list);
    dense_entry = list[0];
    held_block = 8;
    waiting_header = 128 + held_block;
    start_up(cases_of_group(5) | cases_of_group(0));
    enable_slices(8'hFF);

    // send two dense blocks to slice 0, then keep slice 0 out of the round robin
    void'(add_block(dense_entry));
    send_group(0, 7);
    void'(add_block(dense_entry));
    send_group(0, waiting_header - held_block);
    while (headers_taken < 9) wait_core(1);
    enable_slices(8'hFE);
    $display("tag hold: blocks 0 and %0d of %s on slice 0, slice 0 disabled at cycle %0d", held_block, entry_name[dense_entry],
             core_cycle);

    // let every header before the checked one through
    while (headers_taken < waiting_header && blocks[held_block].state != CLOSED) wait_core(1);
    wait_core(64);
    state = "open";
    if (blocks[held_block].state == CLOSED) begin
      state = "closed";
    end
    $display("tag hold: %0d headers taken at cycle %0d, block 0 closed at cycle %0d, block %0d %s", headers_taken, core_cycle,
             blocks[0].end_cycle, held_block, state);
    // header 136 takes tag 8, so it must wait for block 8
    if (blocks[held_block].state == CLOSED) begin
      fail($sformatf("block %0d closed before header %0d had to wait for its tag", held_block, waiting_header));
    end else if (headers_taken != waiting_header) begin
      fail($sformatf("%0d headers taken while block %0d was open, expected %0d", headers_taken, held_block, waiting_header));
    end else begin
      // drain slices 1 to 7 and note their finished blocks
      while (blocks_closed < headers_taken - 1 && blocks[held_block].state != CLOSED) wait_core(16);
      for (int s = 1; s < 8; s++) begin
        register_read(4'(s), 8'h01, value);
        finished[s] = value[31:0];
      end

      // Move the waiting header's reservation to slice 2 alone and then to slice 3 alone, so
      // that it moves at least once, then enable slices 1 to 7. The reservation must stay on
      // slice 3 while the tag is busy, so slice 3 takes the header.
      steered = 3;
      enable_slices(8'(1 << (steered - 1)));
      wait_ring(24);
      enable_slices(8'(1 << steered));
      wait_ring(24);
      enable_slices(8'hFE);
      wait_ring(24);
      $display("tag hold: reservation steered to slice %0d and slices 1 to 7 enabled at cycle %0d", steered, core_cycle);
      if (blocks[held_block].state == CLOSED) begin
        fail($sformatf("block %0d closed before the waiting header's reservation could be checked", held_block));
      end else if (headers_taken != waiting_header) begin
        fail($sformatf("%0d headers taken while block %0d was open, expected %0d", headers_taken, held_block, waiting_header));
      end
      wait_all_closed(30000);
      $display("tag hold: block %0d closed at cycle %0d", held_block, blocks[held_block].end_cycle);
      taker = -1;
      for (int s = 1; s < 8; s++) begin
        register_read(4'(s), 8'h01, value);
        if (value[31:0] != finished[s]) begin
          taker = (taker < 0 && value[31:0] == finished[s] + 1) ? s : 8;
        end
      end
      if (taker != steered) begin
        if (taker < 0) begin
          state = "no slice";
        end else if (taker > 7) begin
          state = "several slices";
        end else begin
          state = $sformatf("slice %0d", taker);
        end
        fail($sformatf("the header that waited for its tag went to %s, expected slice %0d, which held its reservation", state,
                       steered));
      end else begin
        $display("tag hold: the header that waited for its tag went to slice %0d, which held its reservation", taker);
      end
    end
    enable_slices(8'hFF);
    send_group(0, 80);
    wait_all_closed(30000);
    check_counters();
  endtask

  // mesh port held until every store half fills, then released, then random back-pressure
  task automatic run_backpressure();
    int sparse[$];
    int list[$];
    longint mark;
    int held;
    entries_of_group(7, sparse);
    start_up(cases_of_group(0) | cases_of_group(1) | cases_of_group(5) | cases_of_group(7));
    enable_slices(8'hFF);

    // give every slice runs of empty and single-sample blocks, then planes, with the port held
    mesh_ready_mode = 2;
    @(negedge core_clk);
    mesh_tready = 1'b0;
    entries_of_group(0, list);
    for (int round = 0; round < 8; round++) begin
      for (int n = 0; n < 8; n++) begin
        if (round < 4) begin
          void'(add_block(sparse[round % 2]));
        end else begin
          void'(add_block(list[random_range(0, list.size() - 1)]));
        end
      end
    end
    held = 0;
    do begin
      mark = headers_taken;
      wait_core(1000);
      held += 1000;
    end while (headers_taken != mark && held < 20000);
    $display("backpressure: %0d headers taken in %0d cycles with the mesh port held", headers_taken, held);
    if (!(fab_tvalid && !fab_tready && fabric_beat == 0)) begin
      fail($sformatf("no header held at the fabric port after %0d cycles of a held mesh port (%0d blocks queued)", held, send_queue.size()));
    end
    if (mesh_beats_total != 0) begin
      fail("mesh beats taken while mesh_tready was held low");
    end
    mesh_ready_mode = 0;
    wait_all_closed(20000);

    // dense blocks that start new epochs, under random back-pressure
    mesh_ready_mode = 1;
    send_group(5, 2);
    for (int round = 0; round < 2; round++) begin
      send_group(1, 6);
      send_group(7, 4);
      send_group(0, 6);
    end
    wait_all_closed(30000);
    mesh_ready_mode = 0;
    check_counters();
  endtask

  // Send a stream of checkerboards on each face of the block to slice 0 alone. Their 64 surface
  // cubes are one cube in eight, so the slice must keep to 256 cycles a block, although each
  // surface cube is a piece of surface of its own. The first block of a stream starts from an
  // idle slice and the last has none behind it, so neither interval counts.
  task automatic run_fragmented();
    string faces [6] = '{"x0", "x8", "y0", "y8", "z0", "z8"};
    int measured;
    int entry;
    int count;
    int sent[$];
    real interval;
    real worst;
    string worst_face;
    string steps;
    measured = 10;
    count = measured + 2;
    worst = 0.0;
    worst_face = "";
    start_up(cases_of_group(12));
    enable_slices(8'h01);

    // read the mesh beat counter and slice 0's record counters over the ring all through
    sole_slice = 0;
    read_targets = '{4'd8, 4'd0, 4'd0};
    read_addresses = '{8'h05, 8'h02, 8'h03};
    start_counter_reads();
    foreach (faces[f]) begin
      entry = entry_named({"face_checker_", faces[f]});
      if (entry < 0) begin
        fail($sformatf("no face_checker_%s entry in the model's data", faces[f]));
        return;
      end
      sent.delete();
      for (int n = 0; n < count; n++) begin
        sent.push_back(add_block(entry));
      end
      wait_all_closed(20000);

      // take the mean over the end records of the blocks with one ahead and one behind
      steps = "";
      for (int n = 1; n < count; n++) begin
        steps = {steps, $sformatf(" %0d", blocks[sent[n]].end_cycle - blocks[sent[n - 1]].end_cycle)};
      end
      interval = real'(blocks[sent[measured]].end_cycle - blocks[sent[0]].end_cycle) / real'(measured);
      $display("fragmented: face %s, %0d blocks of %0d vertex records, end records%s cycles apart, %0.2f cycles a block over blocks 1 to %0d",
               faces[f], count, blocks[sent[count - 1]].vertices, steps, interval, measured);
      if (interval > worst) begin
        worst = interval;
        worst_face = faces[f];
      end
    end
    stop_counter_reads("fragmented", 200);

    // Print the figure ahead of the verdict, so that the sign-off goal still reads it on a miss
    $display("FIGURE fragmented_block_cycles %0.2f", worst);
    if (worst > 256.0) begin
      fail($sformatf("fragmented: slowest face %s at %0.2f cycles a block, over the requirement's 256", worst_face, worst));
    end else begin
      $display("fragmented: slowest face %s at %0.2f cycles a block, within the requirement's 256", worst_face, worst);
    end
    check_counters();
  endtask

  task automatic run_repeat_block();
    int list[$];
    int copies;
    int checkerboard;
    int slabs;
    int index;
    entries_of_group(0, list);
    if (!$value$plusargs("copies=%d", copies)) begin
      copies = 260;
    end
    // Axis-aligned planes fill no hash set, so the run ends with the checkerboard plane. Its
    // full sets give records beyond its edges, and those set a lower bound on the duplicate
    // counter.
    checkerboard = entry_named("checker_plane");
    slabs = entry_named("slabs_x");
    if (checkerboard < 0 || slabs < 0) begin
      fail("no checker_plane or slabs_x entry in the model's data");
      return;
    end
    start_up(cases_of_group(0) | case_use[checkerboard] | case_use[slabs]);
    enable_slices(8'h01);
    for (int n = 0; n < copies; n++) begin
      void'(add_block(list[18]));
    end

    // finish with blocks whose full hash sets the duplicate counter must show
    for (int n = 0; n < 4; n++) begin
      void'(add_block(checkerboard));
    end
    wait_all_closed(20000);
    if (records_beyond == 0) begin
      fail("no checker_plane block gave records beyond its edges, so the duplicate counter went untested");
    end

    // Send a block of 243 edges, of which only 12 share their set with two other keys. No
    // epoch clears the hash, so only those 12 may give more than one record, whatever the
    // block's size.
    index = add_block(slabs);
    wait_all_closed(20000);
    $display("repeat_block: %s gives %0d vertex records for %0d edges, %0d to %0d more allowed", entry_name[slabs],
             blocks[index].vertices, entry_field(slabs, 3), entry_extra_low(slabs), entry_extra_high(slabs));
    check_counters();

    // clear the duplicates that slice 0 has counted with an idle core reset
    core_reset_pulse(16);
    check_counters_clear();
    $display("repeat_block: counters clear after an idle core reset");
  endtask

  task automatic run_resets();
    logic [63:0] value;
    logic [1:0] status;
    start_up(cases_of_group(0));
    enable_slices(8'hFF);

    // core reset alone in traffic, with the source offering a header through it
    send_group(0, 40);
    while (blocks_closed < 12) wait_core(1);
    fabric_first_access = 1;
    core_reset_pulse(random_range(16, 40));
    ring_access(4'd8, 1'b0, 1'b0, 8'h01, 64'd0, status, value);
    if (status != 2'b01 || value[7:0] != 8'hFF) fail($sformatf("enable mask after a core reset alone: status %b value %h", status, value[7:0]));
    wait_all_closed(20000);
    fabric_first_access = 0;
    send_group(0, 24);
    wait_all_closed(20000);
    check_all_slices_work(2);
    check_counters();
    $display("resets: core reset alone done");

    // ring reset alone in traffic, with a packet cut by it and one in its first cycle after
    send_group(0, 32);
    while (blocks_closed < 8) wait_core(1);
    fork
      ring_send({4'd8, 1'b0, 1'b0, 2'b00}, 8'h03, 64'd0);
      begin
        wait_ring(4);
        ring_reset_assert();
      end
    join
    wait_ring(random_range(8, 16));
    #(real'(random_range(1, 1900)) / 1000.0);
    // offer a packet's first byte at the first edge after the release
    ring_in_valid = 1'b1;
    ring_in_data = {4'd8, 1'b1, 1'b0, 2'b00};
    ring_reset_release();
    for (int k = 1; k < 10; k++) begin
      @(posedge ring_clk);
      @(negedge ring_clk);
      ring_in_data = (k == 1) ? 8'h01 : (k == 2) ? 8'hFF : 8'h00;
    end
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    wait_ring(40);
    register_read(4'd8, 8'h01, value);
    if (value[7:0] != 8'h00 && value[7:0] != 8'hFF) fail($sformatf("enable mask half written: %h", value[7:0]));
    expect_register(4'd8, 8'h00, 64'hFFFF, 64'd0, "iso level after a ring reset");
    enable_slices(8'hFF);
    wait_all_closed(20000);
    send_group(0, 24);
    wait_all_closed(20000);
    check_all_slices_work(2);
    $display("resets: ring reset alone done");

    // both resets together
    send_group(0, 24);
    while (blocks_closed < 60) wait_core(1);
    fork
      core_reset_pulse(random_range(16, 32));
      ring_reset_pulse(random_range(8, 12));
    join
    wait_ring(4);
    enable_slices(8'hFF);
    wait_all_closed(20000);
    send_group(0, 24);
    wait_all_closed(20000);
    check_all_slices_work(2);
    check_counters();
    $display("resets: both resets done");

    // minimum lengths from random points in traffic
    for (int round = 0; round < 4; round++) begin
      send_group(0, 24);
      wait_core(random_range(100, 900));
      case (round % 3)
        0: core_reset_pulse(16);
        1: ring_reset_pulse(8);
        default: fork
          core_reset_pulse(16);
          ring_reset_pulse(8);
        join
      endcase
      wait_ring(4);
      enable_slices(8'hFF);
      wait_all_closed(20000);
      send_group(0, 24);
      wait_all_closed(20000);
      check_all_slices_work(2);
      $display("resets: minimum-length reset %0d done", round);
    end
    check_counters();

    // read every counter as zero after a core reset with no traffic
    core_reset_pulse(16);
    check_counters();
    check_counters_clear();
    $display("resets: counters clear after an idle core reset");

    check_reads_after_ring_reset();
  endtask

  // Send reads back to back with one idle ring cycle between them, the first byte of the first
  // at the next rising edge, and judge each against the port's counts.
  task automatic read_counters_now(logic [3:0] targets[$], logic [7:0] addresses[$]);
    longint header_cycles[$];
    logic [79:0] packet;
    int waited;
    ring_returned.delete();
    foreach (targets[i]) begin
      for (int k = 0; k < 10; k++) begin
        @(negedge ring_clk);
        if (k == 1) begin
          header_cycles.push_back(ring_cycle);
        end
        ring_in_valid = 1'b1;
        ring_in_data = (k == 0) ? {targets[i], 1'b0, 1'b0, 2'b00} : (k == 1) ? addresses[i] : 8'h00;
        @(posedge ring_clk);
      end
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'd0;
    end

    // wait for every read and judge them in the order sent
    waited = 0;
    while (ring_returned.size() < targets.size() && waited < 64) begin
      @(posedge ring_clk);
      waited++;
    end
    foreach (targets[i]) begin
      if (ring_returned.size() == 0) begin
        fail($sformatf("read of target %0d register %h sent at ring cycle %0d never came back", targets[i], addresses[i],
                       header_cycles[i]));
      end else begin
        packet = ring_returned.pop_front();
        if (packet[7:0] != {targets[i], 1'b0, 1'b0, 2'b01} || packet[15:8] != addresses[i]) begin
          fail($sformatf("read of target %0d register %h came back as header %h address %h", targets[i], addresses[i],
                         packet[7:0], packet[15:8]));
        end else begin
          judge_counter_read(targets[i], addresses[i], header_cycles[i], packet[79:16]);
        end
      end
    end
  endtask

  // Slice 0 works alone through ring resets of 40 to 100 ring cycles, and the first reads after
  // each one start 8 to 10 ring cycles after the pin rises, the earliest that must pass. The
  // copy that a node takes first after its reset must be as fresh as any other.
  task automatic check_reads_after_ring_reset();
    int length;
    int offset;
    longint mark;
    logic [3:0] targets[$];
    logic [7:0] addresses[$];
    sole_slice = 0;
    counter_reads = 0;
    counter_read_faults = 0;
    count_history.delete();
    count_history_on = 1;
    enable_slices(8'h01);
    for (int round = 0; round < 6; round++) begin
      length = random_range(40, 100);
      offset = (round < 2) ? 8 : random_range(8, 10);

      // reset the ring once slice 0 sends records
      mark = headers_taken;
      send_group(0, 4);
      while (headers_taken < mark + 1) wait_core(1);
      wait_core(random_range(60, 200));
      #(real'(random_range(0, 3900)) / 1000.0);
      ring_reset_assert();
      wait_ring(length);
      #(real'(random_range(1, 1900)) / 1000.0);
      ring_reset_release();

      // read the mesh beat counter and slice 0's vertex records, in either order
      wait_ring(offset - 1);
      if (round % 2 == 0) begin
        targets = '{4'd8, 4'd0};
        addresses = '{8'h05, 8'h02};
      end else begin
        targets = '{4'd0, 4'd8};
        addresses = '{8'h02, 8'h05};
      end
      read_counters_now(targets, addresses);
      $display("resets: ring reset of %0d ring cycles in traffic, first reads %0d ring cycles after it", length, offset);
      enable_slices(8'h01);
      wait_all_closed(20000);
    end
    count_history_on = 0;
    sole_slice = -1;
    $display("resets: %0d counter reads after long ring resets, %0d of them outside the port's counts around the read",
             counter_reads, counter_read_faults);
    if (counter_reads != 12) begin
      fail($sformatf("only %0d of 12 counter reads after long ring resets were judged", counter_reads));
    end
  endtask

  // resets at each cycle of a case table write's crossing into the core clock
  task automatic run_reset_sweep();
    logic [255:0] cases;
    int case_list[$];
    int list[$];
    int core_steps;
    int ring_steps;
    cases = cases_of_group(6) | cases_of_group(0) | cases_of_group(4);
    start_up(cases);
    for (int c = 0; c < 256; c++) begin
      if (cases[c]) case_list.push_back(c);
    end
    // each step rewrites its own case, so a half-applied write shows in the mesh
    core_steps = 100;
    ring_steps = 30;
    if (core_steps + ring_steps > case_list.size()) begin
      core_steps = case_list.size() - ring_steps;
    end
    for (int step = 0; step < core_steps + ring_steps; step++) begin
      wait_drained(8'hFF);
      fork
        ring_send({4'd15, 1'b1, 1'b1, 2'b00}, 8'(case_list[step]), rotate_entry(case_table[case_list[step]]));
        begin
          if (step < core_steps) begin
            wait_core(30 + step);
            #0.1;
            core_reset_assert();
            wait_core(16);
            #0.1;
            core_reset_release();
          end else begin
            wait_ring(step - core_steps);
            #0.1;
            ring_reset_assert();
            wait_ring(8);
            #0.1;
            ring_reset_release();
          end
        end
      join
      wait_ring(32);
    end
    $display("reset sweep: %0d case table writes cut by a core reset, %0d by a ring reset", core_steps, ring_steps);
    wait_drained(8'hFF);
    enable_slices(8'hFF);
    // send each entry eight times in a row, so the round robin gives it to every slice
    for (int group = 0; group < 7; group += 6) begin
      entries_of_group(group, list);
      foreach (list[i]) begin
        for (int copy = 0; copy < 8; copy++) begin
          void'(add_block(list[i]));
        end
      end
    end
    wait_all_closed(20000);
    check_all_slices_work(4);
    check_counters();
    check_config_reset_sweep();
  endtask

  // Write the iso level or move the only enabled slice, and assert a core reset of minimum
  // length 0 to 23 core cycles after the write's last data byte, with a header offered through
  // it. The configuration's core copy lands within 10 ring cycles of that byte, and the reset
  // keeps it, so the header taken after the reset must see the written value.
  task automatic check_config_reset_sweep();
    int old_level;
    int new_level;
    int index;
    int delay;
    int first;
    int second;
    int old_uses;
    int slice_misses;
    logic [63:0] first_done;
    logic [63:0] second_done;
    old_level = entry_named("sphere_iso-300");
    new_level = entry_named("sphere_iso455");
    if (old_level < 0 || new_level < 0) begin
      fail("no sphere_iso-300 or sphere_iso455 entry in the model's data");
      return;
    end
    old_uses = 0;
    slice_misses = 0;
    fabric_first_access = 1;
    for (int trial = 0; trial < 48; trial++) begin
      delay = trial % 24;
      first = delay % 8;
      second = (delay + 3) % 8;

      // set the value before the write and let it land
      if (trial < 24) begin
        enable_slices(8'(1 << first));
        set_iso(old_level);
      end else begin
        set_iso(new_level);
        enable_slices(8'(1 << first));
      end
      wait_ring(12);

      // write the new value, with the reset counted from the ring edge that takes its last byte
      fork
        if (trial < 24) begin
          set_iso(new_level);
        end else begin
          enable_slices(8'(1 << second));
        end
        begin
          wait_ring(11);
          wait_core(delay);
          #0.1;
          core_reset_assert();
          index = add_block(new_level);
          blocks[index].entry_b = (trial < 24) ? old_level : -1;
          wait_core(16);
          #0.1;
          core_reset_release();
        end
      join
      wait_all_closed(20000);

      // check the level that the block saw, or the slice that took it
      if (trial < 24) begin
        if (blocks[index].matched != new_level) begin
          old_uses++;
          fail($sformatf("core reset %0d core cycles after the last data byte of an iso level write: the header taken after it matched %s (%s)",
                         delay, entry_use(blocks[index].matched, old_level, new_level),
                         (blocks[index].matched == old_level) ? "level -300, from before the write" : "no level"));
        end
      end else begin
        wait_ring(20);
        register_read(4'(first), 8'h01, first_done);
        register_read(4'(second), 8'h01, second_done);
        if (first_done[31:0] != 32'd0 || second_done[31:0] != 32'd1) begin
          slice_misses++;
          fail($sformatf("core reset %0d core cycles after the last data byte of an enable mask write from slice %0d to slice %0d: slice %0d finished %0d blocks and slice %0d %0d, expected 0 and 1",
                         delay, first, second, first, first_done[31:0], second, second_done[31:0]));
        end
      end
    end
    fabric_first_access = 0;
    $display("reset sweep: 24 iso level writes and 24 enable mask writes, each followed by a core reset 0 to 23 core cycles after its last data byte: %0d blocks saw the old level, %0d went to the old slice",
             old_uses, slice_misses);
  endtask

  // Model data

  // Read the model's files from +cases=DIR. The sign-off runs of a patched tree start in the
  // repository's root while the patched files lie elsewhere, so the folder is not fixed.
  function automatic bit read_cases();
    string files [6];
    string line;
    int handle;
    int missing;
    int first;
    int start;
    int entry;
    int valid;
    int unnamed;
    logic [7:0] character;
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    files = '{"bench_entries.hex", "bench_beats.hex", "bench_triangles.hex", "bench_positions.hex",
              "bench_cases.hex", "case_table.hex"};

    // check that every file is there
    missing = 0;
    foreach (files[i]) begin
      handle = $fopen({cases_dir, "/", files[i]}, "r");
      if (handle == 0) begin
        fail($sformatf("cannot open %s/%s", cases_dir, files[i]));
        missing++;
      end else begin
        $fclose(handle);
      end
    end
    if (missing > 0) begin
      return 0;
    end

    entry_table = '{default: '0};
    $readmemh({cases_dir, "/bench_entries.hex"}, entry_table);
    $readmemh({cases_dir, "/bench_beats.hex"}, beat_table);
    $readmemh({cases_dir, "/bench_triangles.hex"}, triangle_table);
    $readmemh({cases_dir, "/bench_positions.hex"}, position_table);
    $readmemh({cases_dir, "/bench_cases.hex"}, case_use);
    $readmemh({cases_dir, "/case_table.hex"}, case_table);

    // take the entry names from the header of the entry file, which lists them in entry order
    entry = 0;
    handle = $fopen({cases_dir, "/bench_entries.hex"}, "r");
    while ($fgets(line, handle) > 0) begin
      first = -1;
      if (line.len() > 9 && line.substr(0, 8) == "// entry:") begin
        for (int i = 0; i < line.len(); i++) begin
          if (line.getc(i) == ";") begin
            first = i + 1;
          end
        end
      end
      if (first >= 0) begin
        start = -1;
        for (int i = first; i <= line.len(); i++) begin
          character = (i < line.len()) ? line.getc(i) : " ";
          if (character <= " ") begin
            if (start >= 0 && entry < ENTRIES) begin
              entry_name[entry] = line.substr(start, i - 1);
              entry++;
            end
            start = -1;
          end else if (start < 0) begin
            start = i;
          end
        end
      end
    end
    $fclose(handle);

    // check that every valid entry has its name
    valid = 0;
    unnamed = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_valid(e)) begin
        valid++;
        if (entry_name[e] == "") begin
          unnamed++;
        end
      end
    end
    if (entry != valid || unnamed > 0) begin
      fail($sformatf("%s/bench_entries.hex names %0d entries for %0d valid ones, %0d of them without a name", cases_dir,
                     entry, valid, unnamed));
      return 0;
    end

    // Check that the data come from the set function under test, in which every axis-aligned
    // plane is strict with no duplicate allowed. Data of an earlier set function would
    // otherwise pass the planes' duplicates unseen.
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_valid(e) && entry_is_plane(e) && (!entry_table[e][128] || entry_field(e, 4) / 65536 != 0)) begin
        fail($sformatf("%s/bench_entries.hex allows plane %s %0d duplicates and marks it %s", cases_dir, entry_name[e],
                       entry_field(e, 4) / 65536, entry_table[e][128] ? "strict" : "not strict"));
        return 0;
      end
    end
    $display("cases: %0d entries from %s", entry, cases_dir);
    return 1;
  endfunction

  // Main

  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fab_tvalid = 1'b0;
    fab_tdata = '0;
    fab_tlast = 1'b0;
    mesh_tready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    if (!$value$plusargs("errors=%d", error_limit)) begin
      error_limit = 10;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("run %s, seed %0d, core period %0.3f ns, ring phase %0.3f ns", test_name, seed, core_period, ring_phase);
    if (read_cases()) begin
      case (test_name)
        "workload": run_workload();
        "dense": run_dense();
        "iso": run_iso();
        "ring": run_ring();
        "tag_hold": run_tag_hold();
        "repeat_block": run_repeat_block();
        "backpressure": run_backpressure();
        "resets": run_resets();
        "reset_sweep": run_reset_sweep();
        "mesh_slow": run_mesh_slow();
        "fragmented": run_fragmented();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end
    report_plane_duplicates();
    if (pending_triangles.size() != 0) begin
      fail($sformatf("%0d triangles never resolved to the vertices of one block", pending_triangles.size()));
    end
    if (open_tag.size() != 0) begin
      fail($sformatf("%0d blocks still open at the end", open_tag.size()));
    end
    $display("run %s: %0d blocks checked, %0d mesh beats, %0d of them with an empty lane between records", test_name,
             blocks_closed_total, mesh_beats_total, mesh_gap_beats);
    $display("run %s: %0d core cycles", test_name, core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

  // Watchdog

  initial begin
    if (!$value$plusargs("cycles=%d", cycle_limit)) begin
      cycle_limit = 400000;
    end
    while (core_cycle < cycle_limit) wait_core(1024);
    $display("watchdog: %0d headers taken, %0d blocks checked, %0d outstanding, %0d queued, %0d open, fab_tready %b, mesh_tvalid %b",
             headers_taken, blocks_closed_total, outstanding(), send_queue.size(), open_tag.size(), fab_tready, mesh_tvalid);
    fail($sformatf("watchdog: no verdict after %0d core cycles", cycle_limit));
    report_plane_duplicates();
    $display("BENCH FAIL");
    $finish;
  end

endmodule
