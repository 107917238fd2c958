--- a/rtl/sdu_hist_bank.v
+++ b/rtl/sdu_hist_bank.v
@@ -192,9 +192,16 @@
                          s2_hit_w2 ? w2_value :
                                      mem_a_rdata;
 
-  wire [31:0] s2_value = (s2_op == OP_ZERO) ? 32'd0 :
-                         (s2_op == OP_INC)  ? s2_count + 32'd1 :
-                                              s2_count;
+  // A count of all ones holds (release 1.1). Each source's all-ones
+  // term is taken before the forwarding mux, so that it runs beside
+  // the incrementer and selects between count and count + 1.
+  wire        s2_full  = s2_hit_w1 ? &w1_value :
+                         s2_hit_w2 ? &w2_value :
+                                     &mem_a_rdata;
+
+  wire [31:0] s2_value = (s2_op == OP_ZERO)             ? 32'd0 :
+                         (s2_op == OP_INC && !s2_full)  ? s2_count + 32'd1 :
+                                                          s2_count;
 
   assign mem_b_en    = s2_writes;
   assign mem_b_addr  = s2_addr;
