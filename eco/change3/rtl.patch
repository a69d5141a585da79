diff --git a/rtl/equalizer.sv b/rtl/equalizer.sv
index 8a935da..8ffe1a1 100644
--- a/rtl/equalizer.sv
+++ b/rtl/equalizer.sv
@@ -395,8 +395,10 @@ module equalizer
   always_ff @(posedge stage_clk[5]) begin
     s5_point_r <= qam_at[4] ? {~level_r[2], level_r[1:0], 1'b1} : (s4_u_r[15] ? -4'sd4 : 4'sd4);
     s5_point_i <= qam_at[4] ? {~level_i[2], level_i[1:0], 1'b1} : (s4_u_i[15] ? -4'sd4 : 4'sd4);
-    s5_la_r <= soft_bit(18'(s4_u_r));
-    s5_la_i <= soft_bit(18'(s4_u_i));
+
+    // Drop two more bits of a QPSK axis, so that soft_bit gives sat4((x + 16) >>> 5)
+    s5_la_r <= soft_bit(qam_at[4] ? 18'(s4_u_r) : 18'(s4_u_r >>> 2));
+    s5_la_i <= soft_bit(qam_at[4] ? 18'(s4_u_i) : 18'(s4_u_i >>> 2));
     s5_lb_r <= soft_bit($signed(unit4) - $signed({2'b00, s4_magnitude_r}));
     s5_lb_i <= soft_bit($signed(unit4) - $signed({2'b00, s4_magnitude_i}));
     s5_fold_r <= $signed({2'b00, s4_magnitude_r}) - $signed(unit4);
