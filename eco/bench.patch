--- a/tb/sxu_tb.sv
+++ b/tb/sxu_tb.sv
@@ -14,6 +14,8 @@
   logic [43:0]  position_table [16384];
   logic [255:0] case_use [ENTRIES];
   logic [63:0]  case_table [256];
+  string        entry_name [ENTRIES];
+  string        cases_dir;
 
   // clocks and resets
   real core_period;
@@ -93,6 +95,22 @@
 
   bit stopping = 0;
 
+  // duplicates of the axis-aligned planes, for the workload's figure
+  bit workload_started = 0;
+  bit plane_figure_done = 0;
+  longint plane_blocks = 0;
+  longint plane_duplicates = 0;
+
+  function automatic void report_plane_duplicates();
+    if (!workload_started || plane_figure_done) begin
+      return;
+    end
+    plane_figure_done = 1;
+    $display("workload: %0d blocks of axis-aligned planes checked, %0d vertex records beyond their edges", plane_blocks,
+             plane_duplicates);
+    $display("FIGURE plane_duplicates %0d", plane_duplicates);
+  endfunction
+
   function automatic void fail(string message);
     if (stopping) begin
       return;
@@ -100,6 +118,7 @@
     errors++;
     $display("ERROR at %0.1f ns: %s", $realtime, message);
     if (errors >= error_limit) begin
+      report_plane_duplicates();
       $display("BENCH FAIL after %0d errors", errors);
       stopping = 1;
       $finish;
@@ -128,6 +147,25 @@
     return entry_table[entry][248] ? int'(entry_table[entry][247:240]) : -1;
   endfunction
 
+  // axis-aligned planes of the workload group
+  function automatic bit entry_is_plane(int entry);
+    string prefix;
+    if (entry_group(entry) != 0 || entry_name[entry].len() < 8) begin
+      return 0;
+    end
+    prefix = entry_name[entry].substr(0, 6);
+    return prefix == "planex_" || prefix == "planey_" || prefix == "planez_";
+  endfunction
+
+  function automatic int entry_named(string name);
+    for (int e = 0; e < ENTRIES; e++) begin
+      if (entry_valid(e) && entry_name[e] == name) begin
+        return e;
+      end
+    end
+    return -1;
+  endfunction
+
   // Clocks
 
   initial begin
@@ -431,6 +469,12 @@
   int window_last_serial = -1;
   longint mesh_gap_beats = 0;
   longint mesh_full_beats = 0;
+
+  // beats of one block as {cycles after its first beat, records}, for comparing slices
+  bit beat_trace_on = 0;
+  longint beat_trace_start;
+  longint beat_trace[$];
+
   int phase_indices [int];
   int phase_bases[$];
   int held_bases [int];
@@ -438,6 +482,11 @@
   int wrapped_bases;
   int high_bases;
 
+  // chunk bases that vertex records used since the last core reset, until a preset
+  int bases_used [int];
+  int base_highest = -1;
+  bit base_sequence_known = 1;
+
   bit mesh_previous_stalled;
   logic [511:0] mesh_previous_data;
   logic [63:0] mesh_previous_keep;
@@ -462,6 +511,9 @@
       scan_replays[s] = 0;
     end
     header_slices.delete();
+    bases_used.delete();
+    base_highest = -1;
+    base_sequence_known = 1;
     mesh_previous_stalled = 0;
     mesh_beats = 0;
     vertex_records = 0;
@@ -621,14 +673,28 @@
       verdict = compare_entry(entry, tag_vertices[tag].size());
     end
     if (verdict != "") begin
-      fail($sformatf("block %0d (serial %0d, entry %0d) differs from the model: %s", tag, blocks[index].serial, blocks[index].entry_a, verdict));
+      fail($sformatf("block %0d (serial %0d, entry %0d %s) differs from the model: %s", tag, blocks[index].serial,
+                     blocks[index].entry_a, entry_name[blocks[index].entry_a], verdict));
+    end
+
+    // hold every block of an axis-aligned plane to one record an edge
+    // Under the specification's set function no set of such a plane takes a third key, so any
+    // record beyond the edges is a fault, whatever the model's strict flag says.
+    records = tag_vertices[tag].size();
+    if (entry_is_plane(entry)) begin
+      plane_blocks++;
+      if (records > entry_field(entry, 3)) begin
+        plane_duplicates += records - entry_field(entry, 3);
+        fail($sformatf("plane %s (block %0d, serial %0d) gives %0d vertex records for %0d edges, %0d duplicates",
+                       entry_name[entry], tag, blocks[index].serial, records, entry_field(entry, 3),
+                       records - entry_field(entry, 3)));
+      end
     end
 
     // bound the slices' epoch and duplicate counters by the block's records
     // An epoch holds at most 224 indices and ends only past 212. Without a new epoch, every
     // record beyond the block's edges comes from a full hash set, and only lookups of edges
     // in sets of more than two keys can find their set full.
-    records = tag_vertices[tag].size();
     epochs_low += (records == 0) ? 1 : (records + 223) / 224;
     epochs_high += (records == 0) ? 1 : 1 + (records - 1) / 213;
     if (records <= 212) begin
@@ -709,6 +775,10 @@
           index_position[global_index] = record[63:28];
           tag_vertices[tag].push_back(global_index);
           closed_index.delete(global_index);
+          if (base_sequence_known) begin
+            bases_used[global_index >> 5] = 1;
+            if ((global_index >> 5) > base_highest) base_highest = global_index >> 5;
+          end
           if (phase_mode == 1) begin
             if (!phase_indices.exists(global_index >> 5)) begin
               phase_indices[global_index >> 5] = 1;
@@ -825,6 +895,12 @@
         if (records == 8) begin
           mesh_full_beats++;
         end
+        if (beat_trace_on) begin
+          if (beat_trace.size() == 0) begin
+            beat_trace_start = core_cycle;
+          end
+          beat_trace.push_back(((core_cycle - beat_trace_start) << 4) | longint'(records));
+        end
       end
     end
   end
@@ -1229,6 +1305,25 @@
     end
   endtask
 
+  // Until it wraps or is preset, the base counter gives out every value from 0 in turn,
+  // because every held base lies below it. After a reset each slice opens the chunk that it
+  // allocates from and the next one, so at most two values a slice stay unused below the
+  // highest base that a vertex record names.
+  function automatic void check_base_sequence();
+    int unused;
+    if (!base_sequence_known) begin
+      $display("bases: sequence not checked, because the base counter was preset after the last core reset");
+      return;
+    end
+    unused = base_highest + 1 - bases_used.size();
+    $display("bases: %0d chunk bases from 0 to %0d used since the last core reset, %0d values between them unused",
+             bases_used.size(), base_highest, unused);
+    if (unused > 16) begin
+      fail($sformatf("vertex records name %0d chunk bases up to %0d since the core reset, so the counter skipped %0d values, more than 16",
+                     bases_used.size(), base_highest, unused));
+    end
+  endfunction
+
   // counters against what the ports carried since the last core reset
   task automatic check_counters();
     logic [63:0] value;
@@ -1275,6 +1370,22 @@
     $display("counters: %0d epochs (%0d to %0d allowed), %0d duplicates (%0d to %0d allowed)", epochs, epochs_low, epochs_high,
              duplicates, duplicates_low, duplicates_high);
     $display("counters: blocks done by slices 0 to 7:%s", per_slice);
+    check_base_sequence();
+  endtask
+
+  // every counter of every slice reads exactly zero
+  task automatic check_counters_clear();
+    logic [63:0] value;
+    wait_ring(24);
+    for (int s = 0; s < 8; s++) begin
+      for (int address = 1; address < 6; address++) begin
+        register_read(4'(s), 8'(address), value);
+        if (value[31:0] !== 32'd0) begin
+          fail($sformatf("slice %0d register 0x%02h reads %h after a core reset, expected 0", s, address, value[31:0]));
+        end
+      end
+    end
+    $display("counters: every slice counter reads 0");
   endtask
 
   // every slice finishes blocks after the last reset
@@ -1315,6 +1426,57 @@
     return a / x * b;
   endfunction
 
+  // Send two blocks to each slice alone, each time from a core reset of the idle unit, and
+  // compare the beats with those of slice 0. Identical slices in the same state must give
+  // the same beats in the same cycles after the first beat, whichever bus stage feeds them.
+  // The second block is scanned straight after the first, so a scanner that leaves the
+  // first block's replays early or late shows in the second block's beats.
+  task automatic compare_slices(int entry, int next_entry);
+    longint reference[$];
+    int first;
+    int differing;
+    differing = 0;
+    for (int s = 0; s < 8; s++) begin
+      enable_slices(8'(1 << s));
+      core_reset_pulse(16);
+      wait_core(64);
+      beat_trace.delete();
+      beat_trace_on = 1;
+      void'(add_block(entry));
+      void'(add_block(next_entry));
+      wait_all_closed(20000);
+      beat_trace_on = 0;
+      if (s == 0) begin
+        reference = beat_trace;
+        continue;
+      end
+      first = -1;
+      for (int i = 0; i < reference.size() || i < beat_trace.size(); i++) begin
+        if (first < 0 && (i >= reference.size() || i >= beat_trace.size() || beat_trace[i] != reference[i])) begin
+          first = i;
+        end
+      end
+      if (first >= 0) begin
+        differing++;
+        fail($sformatf("%s and %s give %0d beats from slice %0d and %0d from slice 0; beat %0d is %s from slice %0d and %s from slice 0",
+                       entry_name[entry], entry_name[next_entry], beat_trace.size(), s, reference.size(), first,
+                       describe_beat(beat_trace, first), s, describe_beat(reference, first)));
+      end
+    end
+    enable_slices(8'hFF);
+    if (differing == 0) begin
+      $display("slices: %s and %s give the same %0d beats in the same cycles from each slice alone", entry_name[entry],
+               entry_name[next_entry], reference.size());
+    end
+  endtask
+
+  function automatic string describe_beat(ref longint trace[$], input int index);
+    if (index >= trace.size()) begin
+      return "missing";
+    end
+    return $sformatf("%0d records %0d cycles after the first", trace[index] & 15, trace[index] >> 4);
+  endfunction
+
   task automatic send_group(int group, int count);
     int list[$];
     entries_of_group(group, list);
@@ -1342,10 +1504,21 @@
     longint latency;
     longint latency_low;
     longint latency_high;
+    int planes;
+    workload_started = 1;
     start_up(cases_of_group(0));
     check_slice_ids();
     enable_slices(8'hFF);
     entries_of_group(0, list);
+    planes = 0;
+    foreach (list[i]) begin
+      if (entry_is_plane(list[i])) begin
+        planes++;
+      end
+    end
+    if (planes == 0) begin
+      fail("the workload group holds no axis-aligned plane, so plane_duplicates would measure nothing");
+    end
 
     // Block n takes entry n mod the list size and goes to slice n mod 8, so the stream repeats
     // after the least common multiple of the two. The window runs between end records a whole
@@ -1359,8 +1532,8 @@
     blocks_total = last + 17;
     window_first_serial = first;
     window_last_serial = last;
-    $display("workload: %0d entries, %0d blocks, window from the end of block %0d to that of block %0d",
-             list.size(), blocks_total, first, last);
+    $display("workload: %0d entries, %0d of them axis-aligned planes, %0d blocks, window from the end of block %0d to that of block %0d",
+             list.size(), planes, blocks_total, first, last);
     for (int n = 0; n < blocks_total; n++) begin
       void'(add_block(list[n % list.size()]));
     end
@@ -1447,6 +1620,9 @@
              window_cycles, window_beats, window_records, mesh_beats_total, mesh_records,
              real'(mesh_records) / real'(mesh_beats_total));
     $display("workload: %0d mesh beats with an empty lane between records", mesh_gap_beats);
+    if (plane_blocks == 0) begin
+      fail("no block of an axis-aligned plane was checked");
+    end
 
     // hold the rates to the goals
     if (worst > 256.0) begin
@@ -1501,7 +1677,16 @@
 
   task automatic run_dense();
     logic [255:0] cases;
-    cases = cases_of_group(1) | cases_of_group(2) | cases_of_group(3) | cases_of_group(6);
+    int volume;
+    int crowded;
+    longint mark;
+    volume = entry_named("checker_volume");
+    crowded = entry_named("crowded_set");
+    if (volume < 0 || crowded < 0) begin
+      fail("no checker_volume or crowded_set entry in the model's data");
+      return;
+    end
+    cases = cases_of_group(1) | cases_of_group(2) | cases_of_group(3) | cases_of_group(6) | case_use[volume];
     start_up(cases);
     enable_slices(8'hFF);
     mesh_ready_mode = 1;
@@ -1514,6 +1699,20 @@
       send_group(6, 4);
     end
     wait_all_closed(20000);
+
+    // give each slice in turn the checkerboard volume and the crowded set
+    // The slice's own scanner, hash banks and chunks see their densest blocks only here, so
+    // the enable mask steers both blocks to one slice and moves on once it has taken them.
+    for (int s = 0; s < 8; s++) begin
+      enable_slices(8'(1 << s));
+      mark = headers_taken;
+      void'(add_block(volume));
+      void'(add_block(crowded));
+      while (headers_taken < mark + 2) wait_core(8);
+    end
+    enable_slices(8'hFF);
+    wait_all_closed(20000);
+    $display("dense: checkerboard volume and crowded set sent to each slice");
     // release a full unit at once so that several slices open chunks together
     mesh_ready_mode = 2;
     @(negedge core_clk);
@@ -1523,10 +1722,15 @@
     mesh_ready_mode = 0;
     wait_all_closed(20000);
     check_counters();
+
+    // compare the slices cycle for cycle on a block that replays pairs and a plane behind it
+    compare_slices(entry_named("checker_plane_mid"), entry_named("at_level_rising"));
+    check_counters();
   endtask
 
   task automatic run_iso();
     int list[$];
+    int level;
     entries_of_group(4, list);
     start_up(cases_of_group(4) | cases_of_group(8));
     enable_slices(8'hFF);
@@ -1555,6 +1759,23 @@
     wait_all_closed(20000);
     fabric_iso_entry = -1;
 
+    // Give slice 7 alone the sphere at level 455 under random back-pressure. At this level
+    // two edges of one hash set can reach a bank in consecutive cycles behind a probe of a
+    // fuller set, and the stalls move cubes together until they do, so the bank's bypass must
+    // forward the newer set's flags.
+    level = entry_named("sphere_iso455");
+    set_iso(level);
+    wait_ring(24);
+    enable_slices(8'h80);
+    mesh_ready_mode = 1;
+    for (int n = 0; n < 64; n++) begin
+      void'(add_block(level));
+    end
+    wait_all_closed(20000);
+    mesh_ready_mode = 0;
+    enable_slices(8'hFF);
+    $display("iso level %0d: %0d sphere blocks checked on slice 7 under back-pressure", $signed(entry_iso(level)), 64);
+
     // levels with alternate bits set, over samples at the level and one below it
     entries_of_group(8, list);
     foreach (list[i]) begin
@@ -1661,7 +1882,16 @@
     wait_ring(16);
     $display("case %0d without triangles: %0d blocks checked", cleared, blocks_closed);
 
+    // show no hold and refuse case table writes on every slice once all are enabled
     enable_slices(8'hFF);
+    wait_ring(24);
+    for (int s = 0; s < 8; s++) begin
+      register_read(4'(s), 8'h00, value);
+      if (value[3]) fail($sformatf("slice %0d enabled but its register shows blk_hold", s));
+      ring_access(4'(s), 1'b1, 1'b1, 8'(cleared), case_table[cleared], status, value);
+      if (status != 2'b10) fail($sformatf("case table write to enabled slice %0d: status %b, expected refused", s, status));
+    end
+    $display("ring: every enabled slice shows no hold and refuses case table writes");
     send_group(0, 24);
     wait_all_closed(20000);
     check_counters();
@@ -1677,6 +1907,7 @@
     end
     $display("chunk base wrap: the idle slice used %0d bases, the last at %0d", phase_bases.size(), phase_bases[phase_bases.size() - 1]);
     enable_slices(8'h7F);
+    base_sequence_known = 0;
     register_write(4'd8, 8'h06, 64'hFFF8, 2'b01);
     expect_register(4'd8, 8'h06, 64'hFFFF, 64'hFFF8, "chunk base counter preset");
     phase_mode = 2;
@@ -1698,7 +1929,11 @@
   task automatic run_tag_hold();
     int list[$];
     int dense_entry;
+    int steered;
+    int taker;
     longint held_from;
+    logic [63:0] value;
+    logic [31:0] finished [8];
     entries_of_group(5, list);
     dense_entry = list[0];
     start_up(cases_of_group(5) | cases_of_group(0));
@@ -1707,13 +1942,45 @@
     void'(add_block(dense_entry));
     send_group(0, 7);
     void'(add_block(dense_entry));
-    send_group(0, 200);
-    while (headers_taken < 140 && blocks[0].state != CLOSED) wait_core(1);
+    send_group(0, 120);
+    while (headers_taken < 128 && blocks[0].state != CLOSED) wait_core(1);
+    wait_core(64);
     $display("tag hold: %0d headers taken while block 0 %s", headers_taken, blocks[0].state == CLOSED ? "closed" : "open");
     // block 0 took tag 0, so 128 headers use every tag and the next one must wait
-    if (blocks[0].state == CLOSED && headers_taken < 128) begin
+    if (blocks[0].state == CLOSED || headers_taken != 128) begin
       fail("the dense block closed before its tag came round again");
+    end else begin
+      // Move the waiting header's reservation to slice 3 alone, then enable the others. The
+      // reservation must stay on slice 3 while the tag is busy, so slice 3 takes the header.
+      steered = 3;
+      enable_slices(8'(1 << steered));
+      wait_ring(24);
+      enable_slices(8'hFE);
+      while (blocks_closed < headers_taken - 2 && blocks[0].state != CLOSED) wait_core(16);
+      for (int s = 1; s < 8; s++) begin
+        register_read(4'(s), 8'h01, value);
+        finished[s] = value[31:0];
+      end
+      if (blocks[0].state == CLOSED) begin
+        fail("the dense block closed before the waiting header's reservation could be checked");
+      end
+      wait_all_closed(30000);
+      taker = -1;
+      for (int s = 1; s < 8; s++) begin
+        register_read(4'(s), 8'h01, value);
+        if (value[31:0] != finished[s]) begin
+          taker = (taker < 0 && value[31:0] == finished[s] + 1) ? s : 8;
+        end
+      end
+      if (taker != steered) begin
+        fail($sformatf("the header that waited for its tag went to %s, expected slice %0d, which held its reservation",
+                       taker < 0 ? "no slice" : taker > 7 ? "several slices" : $sformatf("slice %0d", taker), steered));
+      end else begin
+        $display("tag hold: the header that waited for its tag went to slice %0d, which held its reservation", taker);
+      end
+      enable_slices(8'hFF);
     end
+    send_group(0, 80);
     wait_all_closed(30000);
     check_counters();
   endtask
@@ -1774,21 +2041,39 @@
   task automatic run_repeat_block();
     int list[$];
     int copies;
+    int checkerboard;
     entries_of_group(0, list);
     if (!$value$plusargs("copies=%d", copies)) begin
       copies = 260;
     end
-    start_up(cases_of_group(0));
+    // Axis-aligned planes fill no hash set, so the run ends with the checkerboard plane. Its
+    // full sets give records beyond its edges without a new epoch, and those set a lower bound
+    // on the duplicate counter.
+    checkerboard = entry_named("checker_plane");
+    if (checkerboard < 0) begin
+      fail("no checker_plane entry in the model's data");
+      return;
+    end
+    start_up(cases_of_group(0) | case_use[checkerboard]);
     enable_slices(8'h01);
     for (int n = 0; n < copies; n++) begin
       void'(add_block(list[18]));
     end
-    // finish with planes, whose full hash sets the duplicate counter must show
+
+    // finish with blocks whose full hash sets the duplicate counter must show
     for (int n = 0; n < 4; n++) begin
-      void'(add_block(list[0]));
+      void'(add_block(checkerboard));
     end
     wait_all_closed(20000);
+    if (duplicates_low == 0) begin
+      fail("no checker_plane block gave records beyond its edges without a new epoch, so the duplicate counter went untested");
+    end
     check_counters();
+
+    // clear the duplicates that slice 0 has counted with an idle core reset
+    core_reset_pulse(16);
+    check_counters_clear();
+    $display("repeat_block: counters clear after an idle core reset");
   endtask
 
   task automatic run_resets();
@@ -1888,6 +2173,7 @@
     // read every counter as zero after a core reset with no traffic
     core_reset_pulse(16);
     check_counters();
+    check_counters_clear();
     $display("resets: counters clear after an idle core reset");
   endtask
 
@@ -1950,6 +2236,111 @@
     check_counters();
   endtask
 
+  // Model data
+
+  // Read the model's files from +cases=DIR. The sign-off runs of a patched tree start in the
+  // repository's root while the patched files lie elsewhere, so the folder is not fixed.
+  function automatic bit read_cases();
+    string files [6];
+    string line;
+    int handle;
+    int missing;
+    int first;
+    int start;
+    int entry;
+    int valid;
+    int unnamed;
+    logic [7:0] character;
+    if (!$value$plusargs("cases=%s", cases_dir)) begin
+      cases_dir = "tests/cases";
+    end
+    files = '{"bench_entries.hex", "bench_beats.hex", "bench_triangles.hex", "bench_positions.hex",
+              "bench_cases.hex", "case_table.hex"};
+
+    // check that every file is there
+    missing = 0;
+    foreach (files[i]) begin
+      handle = $fopen({cases_dir, "/", files[i]}, "r");
+      if (handle == 0) begin
+        fail($sformatf("cannot open %s/%s", cases_dir, files[i]));
+        missing++;
+      end else begin
+        $fclose(handle);
+      end
+    end
+    if (missing > 0) begin
+      return 0;
+    end
+
+    entry_table = '{default: '0};
+    $readmemh({cases_dir, "/bench_entries.hex"}, entry_table);
+    $readmemh({cases_dir, "/bench_beats.hex"}, beat_table);
+    $readmemh({cases_dir, "/bench_triangles.hex"}, triangle_table);
+    $readmemh({cases_dir, "/bench_positions.hex"}, position_table);
+    $readmemh({cases_dir, "/bench_cases.hex"}, case_use);
+    $readmemh({cases_dir, "/case_table.hex"}, case_table);
+
+    // take the entry names from the header of the entry file, which lists them in entry order
+    entry = 0;
+    handle = $fopen({cases_dir, "/bench_entries.hex"}, "r");
+    while ($fgets(line, handle) > 0) begin
+      first = -1;
+      if (line.len() > 9 && line.substr(0, 8) == "// entry:") begin
+        for (int i = 0; i < line.len(); i++) begin
+          if (line.getc(i) == ";") begin
+            first = i + 1;
+          end
+        end
+      end
+      if (first >= 0) begin
+        start = -1;
+        for (int i = first; i <= line.len(); i++) begin
+          character = (i < line.len()) ? line.getc(i) : " ";
+          if (character <= " ") begin
+            if (start >= 0 && entry < ENTRIES) begin
+              entry_name[entry] = line.substr(start, i - 1);
+              entry++;
+            end
+            start = -1;
+          end else if (start < 0) begin
+            start = i;
+          end
+        end
+      end
+    end
+    $fclose(handle);
+
+    // check that every valid entry has its name
+    valid = 0;
+    unnamed = 0;
+    for (int e = 0; e < ENTRIES; e++) begin
+      if (entry_valid(e)) begin
+        valid++;
+        if (entry_name[e] == "") begin
+          unnamed++;
+        end
+      end
+    end
+    if (entry != valid || unnamed > 0) begin
+      fail($sformatf("%s/bench_entries.hex names %0d entries for %0d valid ones, %0d of them without a name", cases_dir,
+                     entry, valid, unnamed));
+      return 0;
+    end
+
+    // Check that the data come from the set function under test, in which every axis-aligned
+    // plane is strict with no duplicate allowed. Data of an earlier set function would
+    // otherwise pass the planes' duplicates unseen.
+    for (int e = 0; e < ENTRIES; e++) begin
+      if (entry_valid(e) && entry_is_plane(e) && (!entry_table[e][128] || entry_field(e, 4) / 65536 != 0)) begin
+        fail($sformatf("%s/bench_entries.hex allows plane %s %0d duplicates and marks it %s", cases_dir, entry_name[e],
+                       entry_field(e, 4) / 65536, entry_table[e][128] ? "strict" : "not strict"));
+        return 0;
+      end
+    end
+    $display("cases: %0d entries from %s", entry, cases_dir);
+    return 1;
+  endfunction
+
   // Main
 
   initial begin
@@ -1961,13 +2352,6 @@
     mesh_tready = 1'b1;
     ring_in_valid = 1'b0;
     ring_in_data = 8'd0;
-    entry_table = '{default: '0};
-    $readmemh("tests/cases/bench_entries.hex", entry_table);
-    $readmemh("tests/cases/bench_beats.hex", beat_table);
-    $readmemh("tests/cases/bench_triangles.hex", triangle_table);
-    $readmemh("tests/cases/bench_positions.hex", position_table);
-    $readmemh("tests/cases/bench_cases.hex", case_use);
-    $readmemh("tests/cases/case_table.hex", case_table);
     if (!$value$plusargs("errors=%d", error_limit)) begin
       error_limit = 10;
     end
@@ -1975,19 +2359,22 @@
       test_name = "workload";
     end
     $display("run %s, seed %0d, core period %0.3f ns, ring phase %0.3f ns", test_name, seed, core_period, ring_phase);
-    case (test_name)
-      "workload": run_workload();
-      "dense": run_dense();
-      "iso": run_iso();
-      "ring": run_ring();
-      "tag_hold": run_tag_hold();
-      "repeat_block": run_repeat_block();
-      "backpressure": run_backpressure();
-      "resets": run_resets();
-      "reset_sweep": run_reset_sweep();
-      "mesh_slow": run_mesh_slow();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    if (read_cases()) begin
+      case (test_name)
+        "workload": run_workload();
+        "dense": run_dense();
+        "iso": run_iso();
+        "ring": run_ring();
+        "tag_hold": run_tag_hold();
+        "repeat_block": run_repeat_block();
+        "backpressure": run_backpressure();
+        "resets": run_resets();
+        "reset_sweep": run_reset_sweep();
+        "mesh_slow": run_mesh_slow();
+        default: fail($sformatf("unknown test %s", test_name));
+      endcase
+    end
+    report_plane_duplicates();
     if (pending_triangles.size() != 0) begin
       fail($sformatf("%0d triangles never resolved to the vertices of one block", pending_triangles.size()));
     end
@@ -2015,6 +2402,7 @@
     $display("watchdog: %0d headers taken, %0d blocks checked, %0d outstanding, %0d queued, %0d open, fab_tready %b, mesh_tvalid %b",
              headers_taken, blocks_closed_total, outstanding(), send_queue.size(), open_tag.size(), fab_tready, mesh_tvalid);
     fail($sformatf("watchdog: no verdict after %0d core cycles", cycle_limit));
+    report_plane_duplicates();
     $display("BENCH FAIL");
     $finish;
   end
