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
@@ -621,14 +659,28 @@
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
@@ -1277,6 +1329,21 @@
     $display("counters: blocks done by slices 0 to 7:%s", per_slice);
   endtask
 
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
+  endtask
+
   // every slice finishes blocks after the last reset
   task automatic check_all_slices_work(int per_slice);
     logic [63:0] value;
@@ -1342,10 +1409,21 @@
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
@@ -1359,8 +1437,8 @@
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
@@ -1447,6 +1525,9 @@
              window_cycles, window_beats, window_records, mesh_beats_total, mesh_records,
              real'(mesh_records) / real'(mesh_beats_total));
     $display("workload: %0d mesh beats with an empty lane between records", mesh_gap_beats);
+    if (plane_blocks == 0) begin
+      fail("no block of an axis-aligned plane was checked");
+    end
 
     // hold the rates to the goals
     if (worst > 256.0) begin
@@ -1501,7 +1582,16 @@
 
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
@@ -1514,6 +1604,20 @@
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
@@ -1774,20 +1878,33 @@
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
   endtask
 
@@ -1888,6 +2005,7 @@
     // read every counter as zero after a core reset with no traffic
     core_reset_pulse(16);
     check_counters();
+    check_counters_clear();
     $display("resets: counters clear after an idle core reset");
   endtask
 
@@ -1950,6 +2068,111 @@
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
@@ -1961,13 +2184,6 @@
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
@@ -1975,19 +2191,22 @@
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
@@ -2015,6 +2234,7 @@
     $display("watchdog: %0d headers taken, %0d blocks checked, %0d outstanding, %0d queued, %0d open, fab_tready %b, mesh_tvalid %b",
              headers_taken, blocks_closed_total, outstanding(), send_queue.size(), open_tag.size(), fab_tready, mesh_tvalid);
     fail($sformatf("watchdog: no verdict after %0d core cycles", cycle_limit));
+    report_plane_duplicates();
     $display("BENCH FAIL");
     $finish;
   end
