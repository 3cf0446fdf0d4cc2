--- a/rtl/edge_strength.sv
+++ b/rtl/edge_strength.sv
@@ -225,8 +225,6 @@
   logic [6:0] qp_sum;
   logic [5:0] index;
 
-  // the class flags are not read in this revision; the A1 strength rule for
-  // temporally concealed sides is patched between them and the strength registers
   (* keep *) logic [1:0] flag_p_class;
   (* keep *) logic [1:0] flag_q_class;
 
@@ -255,11 +253,15 @@
   logic [2:0] bs_low;
   logic [2:0] bs_high;
   logic [5:0] table_index;
+  logic       temporal;
+
+  // a temporally concealed side filters at bS 2 or more
+  assign temporal = (flag_p_class == 2'd2) | (flag_q_class == 2'd2);
 
   always_ff @(posedge clk) begin
-    bs_low <= strength(flag_enable, flag_intra, flag_mb_edge, coded_low,
+    bs_low <= strength(flag_enable, flag_intra, flag_mb_edge, coded_low | temporal,
                        reference_low | far_x_low | far_y_low);
-    bs_high <= strength(flag_enable, flag_intra, flag_mb_edge, coded_high,
+    bs_high <= strength(flag_enable, flag_intra, flag_mb_edge, coded_high | temporal,
                         reference_high | far_x_high | far_y_high);
     table_index <= index;
   end
