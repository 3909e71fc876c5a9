--- a/rtl/slice/sxu_edge_expander.sv
+++ b/rtl/slice/sxu_edge_expander.sv
@@ -233,10 +233,13 @@
         end
       endcase
 
+      // The last term folds z[3], y[3] and d[0] of the key in again, so that no set of an
+      // axis-aligned plane takes a third key.
       bank[e] = {second[0], first[0]};
       set[e] = {second[2:1], first[2:1], along[1:0]}
              ^ {2'b00, direction, along[2], 1'b0}
-             ^ {first[3], second[3], 4'b0000};
+             ^ {first[3], second[3], 4'b0000}
+             ^ {key[e][12], key[e][11], key[e][11], key[e][12], key[e][7], key[e][11]};
       low_sample[e] = held_samples[16 * edge_low(e) +: 16];
       high_sample[e] = held_samples[16 * edge_high(e) +: 16];
     end
--- a/rtl/slice/sxu_hash_bank.sv
+++ b/rtl/slice/sxu_hash_bank.sv
@@ -226,6 +226,15 @@
   assert property (forward_matches)
     else $error("hash bank forwarded from the wrong set");
 
+  // Each way keeps the whole edge key, so a hit is exact under any set function.
+  property hit_key_matches;
+    @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
+      (probe_valid && hit) |-> ((hit0 ? set_ways[22:9] : set_ways[45:32]) == probe_key);
+  endproperty
+
+  assert property (hit_key_matches)
+    else $error("hash bank hit on a way whose key differs from the edge's");
+
   // A clear is only taken with the bank empty, so no probe straddles an epoch.
   property clear_when_empty;
     @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
