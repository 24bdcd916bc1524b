diff --git a/rtl/dec_core.sv b/rtl/dec_core.sv
index fe964b8..a3c3742 100644
--- a/rtl/dec_core.sv
+++ b/rtl/dec_core.sv
@@ -256,23 +256,25 @@ module dec_core
   // Sorter
   // The sorter is clocked while an information leaf passes through it, from
   // its input edge to the edge after its output, and during reset.
-  logic       sort_start;
-  logic [2:0] sort_busy;
-  logic       sort_clk;
+  localparam int BUSY_W = $clog2(SORT_LATENCY + 1);
+
+  logic              sort_start;
+  logic [BUSY_W-1:0] sort_busy;
+  logic              sort_clk;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       sort_busy <= '0;
     end else if (sort_start) begin
-      sort_busy <= 3'(SORT_LATENCY);
-    end else if (sort_busy != 3'd0) begin
-      sort_busy <= sort_busy - 3'd1;
+      sort_busy <= BUSY_W'(SORT_LATENCY);
+    end else if (sort_busy != '0) begin
+      sort_busy <= sort_busy - BUSY_W'(1);
     end
   end
 
   clock_gate u_sort_gate (
     .clk         (clk),
-    .enable      (!rst_n || sort_start || sort_busy != 3'd0),
+    .enable      (!rst_n || sort_start || sort_busy != '0),
     .test_enable (scan_en),
     .gated_clk   (sort_clk)
   );
diff --git a/rtl/leaf_unit.sv b/rtl/leaf_unit.sv
index 02ea360..7839d85 100644
--- a/rtl/leaf_unit.sv
+++ b/rtl/leaf_unit.sv
@@ -1,8 +1,9 @@
 // Leaf unit: the 16 candidate metrics of one path for a leaf of four bits.
 // The first cycle evaluates the two-level f/g sub-tree for every prefix of
-// earlier bits, in sign and magnitude, and adds the penalties of u0 and u1.
-// The second cycle adds the path metric and the penalties of u2 and u3 along
-// a tree of shared partial sums, then applies the saturation and frozen rules.
+// earlier bits, in sign and magnitude, up to the sums and differences of its
+// second level. The second cycle takes the decision LLRs from them, adds the
+// path metric and the four penalties in carry-save form with one prefix adder
+// a candidate, then applies the saturation and frozen rules.
 module leaf_unit
   import polar_pkg::*;
 (
@@ -18,7 +19,6 @@ module leaf_unit
 );
 
   localparam int MAGNITUDE_W = LLR_W - 1;
-  localparam int PENALTY_W   = MAGNITUDE_W + 1;
   localparam int SUM_W       = METRIC_W + 1;
 
   typedef logic [MAGNITUDE_W-1:0] magnitude_t;
@@ -103,47 +103,25 @@ module leaf_unit
 
   // Second sub-tree level, indexed by the earlier bits of the leaf
   pair_t pair_left;
-  llr_t  llr_u0;
-  llr_t  llr_u1 [2];
-  llr_t  llr_u2 [4];
-  llr_t  llr_u3 [8];
+  pair_t pair_right [4];
 
   assign pair_left = combine(l0, l1);
-  assign llr_u0    = llr_f(pair_left);
 
-  for (genvar u0 = 0; u0 < 2; u0++) begin : g_u1
-    assign llr_u1[u0] = llr_g(pair_left, u0[0]);
-  end
-
-  for (genvar u01 = 0; u01 < 4; u01++) begin : g_u23
-    localparam bit U0 = u01[0];
-    localparam bit U1 = u01[1];
-
-    pair_t pair_right;
-
-    assign pair_right     = combine(r0[U0 ^ U1], r1[U1]);
-    assign llr_u2[u01]    = llr_f(pair_right);
-    assign llr_u3[u01]    = llr_g(pair_right, 1'b0);
-    assign llr_u3[u01+4]  = llr_g(pair_right, 1'b1);
-  end
-
-  // Penalties of u0 and u1
-  logic [PENALTY_W-1:0] penalty_u01 [4];
-
-  for (genvar u01 = 0; u01 < 4; u01++) begin : g_penalty_u01
+  for (genvar u01 = 0; u01 < 4; u01++) begin : g_right_pair
     localparam bit U0 = u01[0];
     localparam bit U1 = u01[1];
 
-    assign penalty_u01[u01] = PENALTY_W'(penalty(llr_u0, U0)) + PENALTY_W'(penalty(llr_u1[U0], U1));
+    assign pair_right[u01] = combine(r0[U0 ^ U1], r1[U1]);
   end
 
   // Sub-tree register
-  logic                 valid_tree;
-  logic [PENALTY_W-1:0] tree_penalty_u01 [4];
-  llr_t                 tree_u2 [4];
-  llr_t                 tree_u3 [8];
-  logic [METRIC_W-1:0]  tree_metric;
-  logic [3:0]           tree_info_mask;
+  // The pairs of the second level are held, and their f and g are taken in
+  // the second cycle, which the carry-save sums leave room for.
+  logic                valid_tree;
+  pair_t               tree_left;
+  pair_t               tree_right [4];
+  logic [METRIC_W-1:0] tree_metric;
+  logic [3:0]          tree_info_mask;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -154,38 +132,92 @@ module leaf_unit
   end
 
   always_ff @(posedge clk) begin
-    tree_penalty_u01 <= penalty_u01;
-    tree_u2          <= llr_u2;
-    tree_u3          <= llr_u3;
-    tree_metric      <= in_metric;
-    tree_info_mask   <= in_info_mask;
+    tree_left      <= pair_left;
+    tree_right     <= pair_right;
+    tree_metric    <= in_metric;
+    tree_info_mask <= in_info_mask;
   end
 
-  // Partial sums
-  // Each level adds the magnitude to the partial sum of the prefix and picks
-  // the sum or the prefix by the decision, so a level costs one adder a prefix.
-  logic [SUM_W-1:0] sum_u01 [4];
-  logic [SUM_W-1:0] sum_u012 [8];
-  logic [SUM_W-1:0] sum_u0123 [16];
+  // Decision LLRs
+  llr_t llr_u0;
+  llr_t llr_u1 [2];
+  llr_t llr_u2 [4];
+  llr_t llr_u3 [8];
+
+  assign llr_u0 = llr_f(tree_left);
 
-  for (genvar u01 = 0; u01 < 4; u01++) begin : g_sum_u01
-    assign sum_u01[u01] = SUM_W'(tree_metric) + SUM_W'(tree_penalty_u01[u01]);
+  for (genvar u0 = 0; u0 < 2; u0++) begin : g_u1
+    assign llr_u1[u0] = llr_g(tree_left, u0[0]);
   end
 
-  for (genvar u01 = 0; u01 < 4; u01++) begin : g_sum_u2
-    logic [SUM_W-1:0] added;
+  for (genvar u01 = 0; u01 < 4; u01++) begin : g_u23
+    assign llr_u2[u01]   = llr_f(tree_right[u01]);
+    assign llr_u3[u01]   = llr_g(tree_right[u01], 1'b0);
+    assign llr_u3[u01+4] = llr_g(tree_right[u01], 1'b1);
+  end
 
-    assign added            = sum_u01[u01] + SUM_W'(tree_u2[u01].magnitude);
-    assign sum_u012[u01]    = tree_u2[u01].negative ? added : sum_u01[u01];
-    assign sum_u012[u01+4]  = tree_u2[u01].negative ? sum_u01[u01] : added;
+  // Carry-save partial sums
+  // Each level compresses the penalty of its bit, or zero, into the sum and
+  // carry of the prefix, so the three levels cost one full adder each and
+  // the carries propagate only once, in the candidate's own adder.
+  typedef struct packed {
+    logic [SUM_W-1:0] sum;
+    logic [SUM_W-1:0] carry;
+  } redundant_t;
+
+  function automatic redundant_t compress(redundant_t a, logic [SUM_W-1:0] b);
+    redundant_t result;
+    result.sum   = a.sum ^ a.carry ^ b;
+    result.carry = ((a.sum & a.carry) | (a.sum & b) | (a.carry & b)) << 1;
+    return result;
+  endfunction
+
+  function automatic logic [SUM_W-1:0] extend(magnitude_t value);
+    return SUM_W'(value);
+  endfunction
+
+  // The final add is written as a parallel prefix, because synthesis maps a
+  // plain add here to a ripple of full adders that the cycle cannot hold.
+  function automatic logic [SUM_W-1:0] prefix_add(logic [SUM_W-1:0] a, logic [SUM_W-1:0] b);
+    logic [SUM_W-1:0] propagate;
+    logic [SUM_W-1:0] group_generate;
+    logic [SUM_W-1:0] group_propagate;
+    propagate       = a ^ b;
+    group_generate  = a & b;
+    group_propagate = propagate;
+    for (int span = 1; span < SUM_W; span *= 2) begin
+      for (int i = SUM_W - 1; i >= span; i--) begin
+        group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i-span]);
+        group_propagate[i] = group_propagate[i] & group_propagate[i-span];
+      end
+    end
+    return propagate ^ {group_generate[SUM_W-2:0], 1'b0};
+  endfunction
+
+  redundant_t       sum_u0 [2];
+  redundant_t       sum_u01 [4];
+  redundant_t       sum_u012 [8];
+  redundant_t       sum_u0123 [16];
+  logic [SUM_W-1:0] total [16];
+
+  for (genvar u0 = 0; u0 < 2; u0++) begin : g_sum_u0
+    assign sum_u0[u0] = '{sum: SUM_W'(tree_metric), carry: extend(penalty(llr_u0, u0[0]))};
   end
 
-  for (genvar q = 0; q < 8; q++) begin : g_sum_u3
-    logic [SUM_W-1:0] added;
+  for (genvar u01 = 0; u01 < 4; u01++) begin : g_sum_u1
+    localparam bit U0 = u01[0];
+    localparam bit U1 = u01[1];
+
+    assign sum_u01[u01] = compress(sum_u0[U0], extend(penalty(llr_u1[U0], U1)));
+  end
+
+  for (genvar u012 = 0; u012 < 8; u012++) begin : g_sum_u2
+    assign sum_u012[u012] = compress(sum_u01[u012 % 4], extend(penalty(llr_u2[u012 % 4], u012[2])));
+  end
 
-    assign added           = sum_u012[q] + SUM_W'(tree_u3[q].magnitude);
-    assign sum_u0123[q]    = tree_u3[q].negative ? added : sum_u012[q];
-    assign sum_u0123[q+8]  = tree_u3[q].negative ? sum_u012[q] : added;
+  for (genvar c = 0; c < 16; c++) begin : g_sum_u3
+    assign sum_u0123[c] = compress(sum_u012[c % 8], extend(penalty(llr_u3[c % 8], c[3])));
+    assign total[c]     = prefix_add(sum_u0123[c].sum, sum_u0123[c].carry);
   end
 
   // Candidate metrics
@@ -205,10 +237,10 @@ module leaf_unit
     always_comb begin
       if (path_invalid || frozen_set) begin
         metric = METRIC_W'(METRIC_INVALID);
-      end else if (sum_u0123[c] >= SUM_W'(METRIC_SAT)) begin
+      end else if (total[c] >= SUM_W'(METRIC_SAT)) begin
         metric = METRIC_W'(METRIC_SAT);
       end else begin
-        metric = sum_u0123[c][METRIC_W-1:0];
+        metric = total[c][METRIC_W-1:0];
       end
     end
 
@@ -221,7 +253,7 @@ module leaf_unit
   logic [7:0] first_u3;
 
   for (genvar q = 0; q < 8; q++) begin : g_first_u3
-    assign first_u3[q] = tree_info_mask[3] && tree_u3[q].negative && tree_u3[q].magnitude != '0;
+    assign first_u3[q] = tree_info_mask[3] && llr_u3[q].negative && llr_u3[q].magnitude != '0;
   end
 
   // Output register
diff --git a/rtl/polar_pkg.sv b/rtl/polar_pkg.sv
index 55d944f..12735cb 100644
--- a/rtl/polar_pkg.sv
+++ b/rtl/polar_pkg.sv
@@ -16,7 +16,7 @@ package polar_pkg;
 
   // leaf loop, in core_clk cycles
   localparam int LEAF_LATENCY   = 2;
-  localparam int SORT_LATENCY   = 7;
+  localparam int SORT_LATENCY   = 8;
 
   // payload and CRC
   localparam int A_MIN          = 12;
diff --git a/rtl/sorter.sv b/rtl/sorter.sv
index 8ae08c2..a2cdd3c 100644
--- a/rtl/sorter.sv
+++ b/rtl/sorter.sv
@@ -93,13 +93,14 @@ module sorter
   endfunction
 
   // Cycle boundaries
-  // The first cycle takes only two levels, because the pair rule and the wires
-  // from the leaf units come before them. Later cycles take up to three levels,
-  // with a select counted lighter, and end where few wires remain.
+  // Eight cycles. The first takes two levels behind the pair rule and the
+  // wires from the leaf units, the others two levels, or three where one of
+  // them is a select, which is lighter. The last merge keeps two a cycle,
+  // because its wires are the longest.
   function automatic bit stage_end(int level);
     if (P == 8)
-      return level inside {2, 5, 8, 11, 14, 16, 18};
-    return level inside {2, 5, 8, 10, 11, 12, 13};
+      return level inside {2, 4, 7, 9, 11, 14, 16, 18};
+    return level inside {2, 4, 6, 8, 10, 11, 12, 13};
   endfunction
 
   // Keys
diff --git a/rtl/tree_ctrl.sv b/rtl/tree_ctrl.sv
index a517f84..4cef7a9 100644
--- a/rtl/tree_ctrl.sv
+++ b/rtl/tree_ctrl.sv
@@ -221,8 +221,11 @@ module tree_ctrl
 
   // Schedule length
   // The cycles from the first traversal cycle to idle are those of an
-  // all-frozen pattern of the same length, plus 8 for each even leaf and 9
-  // for each odd leaf with an information bit, 6 for the last one.
+  // all-frozen pattern of the same length, plus INFO_BUBBLES - 3 for each
+  // even leaf and INFO_BUBBLES - 2 for each odd leaf with an information bit,
+  // 3 fewer for the last one.
+  localparam int INFO_BUBBLES = LEAF_LATENCY + SORT_LATENCY + 2;
+
   logic [11:0] frozen_length;
   logic [11:0] schedule_length;
 
@@ -235,9 +238,9 @@ module tree_ctrl
   end
 
   assign schedule_length = frozen_length
-                         + {2'd0, even_leaves, 3'd0}
-                         + {2'd0, odd_leaves, 3'd0} + 12'(odd_leaves)
-                         - 12'(final_info) - {10'd0, final_info, 1'b0};
+                         + 12'(even_leaves) * 12'(INFO_BUBBLES - 3)
+                         + 12'(odd_leaves) * 12'(INFO_BUBBLES - 2)
+                         - (final_info ? 12'd3 : 12'd0);
 
   // Traversal position
   logic [3:0] stage;
@@ -288,7 +291,7 @@ module tree_ctrl
       // update. After an all-frozen leaf it waits only for the partial sums,
       // or one more for the metrics when the next leaf follows it at once.
       if (leaf_has_info) begin
-        bubbles <= 4'd11;
+        bubbles <= 4'(INFO_BUBBLES);
       end else if (leaf[0]) begin
         bubbles <= 4'd2;
       end else begin
