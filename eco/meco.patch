--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -38,7 +38,8 @@
   localparam logic [9:0] ADDRESS_STATUS    = 10'h002;
   localparam logic [9:0] ADDRESS_PAT_VALID = 10'h003;
 
-  localparam logic [31:0] ID_VALUE = {16'h5044, 4'd0, 4'(LIST_SIZE), 8'h01};
+  // low byte 0x02: the base with the metal-only admission fix
+  localparam logic [31:0] ID_VALUE = {16'h5044, 4'd0, 4'(LIST_SIZE), 8'h02};
 
   logic [1:0]  position;
   logic        header;
--- a/rtl/tree_ctrl.sv
+++ b/rtl/tree_ctrl.sv
@@ -467,7 +467,12 @@
     if (!rst_n) begin
       admit <= 1'b1;
     end else begin
-      admit <= state == IDLE || ((state == RUN || state == DRAIN || state == DONE) && remaining <= 12'(ADMIT_CYCLES));
+      // DONE counts as idle, so that after a descriptor error the next
+      // codeword is admitted in a cycle that depends on the error alone, not
+      // on the pattern words copied for it. After a decode without error the
+      // count is already at most 1 in DONE.
+      admit <= state == IDLE || state == DONE
+               || ((state == RUN || state == DRAIN || state == DONE) && remaining <= 12'(ADMIT_CYCLES));
     end
   end
 
