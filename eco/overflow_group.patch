--- a/rtl/stt_grouper.sv
+++ b/rtl/stt_grouper.sv
@@ -50,6 +50,10 @@
     return mask & ~below;
   endfunction
 
+  logic [LANES-1:0]         active_overflow;
+  logic [PAIRS-1:0]         group_pairs;
+  logic [LANES*LANES-1:0]   group_match;
+
   logic                     hold_clk;
   logic [PAIRS-1:0]         held_pairs;
   logic [LANES-1:0]         held_mask;
@@ -76,6 +80,30 @@
   logic                     fresh;
   logic [OVF_W-1:0]         overflow_lanes;
 
+  // Apply the overflow rule to P2's matrix
+  // Active overflow lanes match each other and no other lane. P2's pair bits
+  // already carry both lanes' mask bits, so only the overflow term needs them.
+  assign active_overflow = p2_overflow & p2_mask;
+
+  for (genvar lower = 0; lower < LANES - 1; lower++) begin : g_rule_row
+    for (genvar upper = lower + 1; upper < LANES; upper++) begin : g_rule_pair
+      assign group_pairs[pair_index(lower, upper)] = p2_match[LANES*lower+upper] & ~p2_overflow[lower] & ~p2_overflow[upper]
+                                                   | active_overflow[lower] & active_overflow[upper];
+    end
+  end
+
+  for (genvar row = 0; row < LANES; row++) begin : g_rule_matrix
+    for (genvar column = 0; column < LANES; column++) begin : g_column
+      if (row == column) begin : g_self
+        assign group_match[LANES*row+column] = p2_match[LANES*row+column];
+      end else if (row < column) begin : g_upper
+        assign group_match[LANES*row+column] = group_pairs[pair_index(row, column)];
+      end else begin : g_lower
+        assign group_match[LANES*row+column] = group_pairs[pair_index(column, row)];
+      end
+    end
+  end
+
   // Hold the loaded request
   stt_clock_gate u_hold_gate (
     .clk         (core_clk),
@@ -87,7 +115,7 @@
   for (genvar lower = 0; lower < LANES - 1; lower++) begin : g_hold_row
     for (genvar upper = lower + 1; upper < LANES; upper++) begin : g_hold_pair
       always_ff @(posedge hold_clk) begin
-        held_pairs[pair_index(lower, upper)] <= p2_match[LANES*lower+upper];
+        held_pairs[pair_index(lower, upper)] <= group_pairs[pair_index(lower, upper)];
       end
     end
   end
@@ -126,7 +154,7 @@
   always_comb begin
     load_row = '0;
     for (int lane = 0; lane < LANES; lane++) begin
-      load_row = load_row | (p2_match[LANES*lane +: LANES] & {LANES{load_lead[lane]}});
+      load_row = load_row | (group_match[LANES*lane +: LANES] & {LANES{load_lead[lane]}});
     end
   end
 
@@ -189,7 +217,8 @@
   assign group_mask = members;
   assign group_desc = held_desc;
   assign group_tag = held_tag;
-  assign group_skip = held_skip;
+  // A group whose lead lane overflows takes the skip path of an invalid descriptor
+  assign group_skip = held_skip | |(lead & held_overflow);
   assign grouper_empty = ~busy;
 
   // Count overflow lanes of the new request
@@ -229,6 +258,10 @@
 
   assert property (@(posedge core_clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
     !busy |-> remaining == '0);
+
+  // Check that no group mixes overflow and in-range lanes
+  assert property (@(posedge core_clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
+    issue |-> (members & held_overflow) == '0 || (members & ~held_overflow) == '0);
 `endif
 
 endmodule
