diff --git a/rtl/demod.sv b/rtl/demod.sv
index 0189472..4c8f6ee 100644
--- a/rtl/demod.sv
+++ b/rtl/demod.sv
@@ -139,6 +139,7 @@ module demod
   logic [3:0] track_point_i;
   logic [7:0] track_estimate_r;
   logic [7:0] track_estimate_i;
+  logic track_skip;
   logic track_done;
 
   logic err_valid;
@@ -364,6 +365,7 @@ module demod
     .track_point_i    (track_point_i),
     .track_estimate_r (track_estimate_r),
     .track_estimate_i (track_estimate_i),
+    .track_skip       (track_skip),
     .track_done       (track_done),
     .err_valid        (err_valid),
     .err_slot         (err_slot),
@@ -389,6 +391,7 @@ module demod
     .track_point_i    (track_point_i),
     .track_estimate_r (track_estimate_r),
     .track_estimate_i (track_estimate_i),
+    .track_skip       (track_skip),
     .track_done       (track_done),
     .estimate_wr_en   (estimate_wr_en),
     .estimate_wr_addr (estimate_wr_addr),
diff --git a/rtl/equalizer.sv b/rtl/equalizer.sv
index 6a06406..9512ff9 100644
--- a/rtl/equalizer.sv
+++ b/rtl/equalizer.sv
@@ -48,6 +48,7 @@ module equalizer
   output logic [3:0]       track_point_i,
   output logic [7:0]       track_estimate_r,
   output logic [7:0]       track_estimate_i,
+  output logic             track_skip,
   input  logic             track_done,
 
   // Error sums
@@ -316,6 +317,7 @@ module equalizer
   logic signed [15:0] s3_u_r;
   logic signed [15:0] s3_u_i;
   logic [8:0] s3_unit;
+  logic [6:0] s3_power_low;
   logic signed [15:0] s3_yh_r;
   logic signed [15:0] s3_yh_i;
   logic signed [7:0] s3_g_r;
@@ -335,6 +337,7 @@ module equalizer
     s3_u_r <= saturate16(18'(u_sum_r >>> 6));
     s3_u_i <= saturate16(18'(u_sum_i >>> 6));
     s3_unit <= unit;
+    s3_power_low <= power[6:0];
     s3_yh_r <= s2_yh_r;
     s3_yh_i <= s2_yh_i;
     s3_g_r <= s2_g_r;
@@ -347,6 +350,7 @@ module equalizer
   logic [15:0] s4_magnitude_r;
   logic [15:0] s4_magnitude_i;
   logic [8:0] s4_unit;
+  logic [6:0] s4_power_low;
   logic [10:0] s4_unit6;
   logic signed [15:0] s4_yh_r;
   logic signed [15:0] s4_yh_i;
@@ -359,6 +363,7 @@ module equalizer
     s4_magnitude_r <= s3_u_r[15] ? 16'(-s3_u_r) : 16'(s3_u_r);
     s4_magnitude_i <= s3_u_i[15] ? 16'(-s3_u_i) : 16'(s3_u_i);
     s4_unit <= s3_unit;
+    s4_power_low <= s3_power_low;
     s4_unit6 <= {s3_unit, 2'b00} + {1'b0, s3_unit, 1'b0};
     s4_yh_r <= s3_yh_r;
     s4_yh_i <= s3_yh_i;
@@ -382,6 +387,7 @@ module equalizer
   logic signed [17:0] s5_fold_r;
   logic signed [17:0] s5_fold_i;
   logic [8:0] s5_unit;
+  logic [6:0] s5_power_low;
   logic signed [15:0] s5_yh_r;
   logic signed [15:0] s5_yh_i;
   logic signed [7:0] s5_g_r;
@@ -401,6 +407,7 @@ module equalizer
     s5_fold_r <= $signed({2'b00, s4_magnitude_r}) - $signed(unit4);
     s5_fold_i <= $signed({2'b00, s4_magnitude_i}) - $signed(unit4);
     s5_unit <= s4_unit;
+    s5_power_low <= s4_power_low;
     s5_yh_r <= s4_yh_r;
     s5_yh_i <= s4_yh_i;
     s5_g_r <= s4_g_r;
@@ -425,6 +432,14 @@ module equalizer
   logic signed [15:0] s6_yh_i;
   logic signed [7:0] s6_g_r;
   logic signed [7:0] s6_g_i;
+  logic [15:0] s6_skip_limit;
+
+  // Rebuild g2 from the carried power g2 + 64, for the skip limit g2 / 16 (64-QAM) or g2 (QPSK)
+  // The tracker skips when 16 e2 > g2 or e2 > g2. Because e2 is an integer, e2 > floor(g2 / 16)
+  // is the same test for 64-QAM, so the limit is a plain shift.
+  logic [15:0] estimate_power;
+
+  assign estimate_power = {s5_unit, s5_power_low} - 16'd64;
 
   assign unit2 = $signed({8'd0, s5_unit, 1'b0});
   assign lc_r = soft_bit(s5_fold_r[17] ? unit2 + s5_fold_r : unit2 - s5_fold_r);
@@ -445,6 +460,7 @@ module equalizer
     s6_yh_i <= s5_yh_i;
     s6_g_r <= s5_g_r;
     s6_g_i <= s5_g_i;
+    s6_skip_limit <= qam_at[5] ? estimate_power >> 4 : estimate_power;
   end
 
   // Send the beat in the final pass
@@ -479,6 +495,7 @@ module equalizer
   logic signed [3:0] s7_point_i;
   logic signed [7:0] s7_g_r;
   logic signed [7:0] s7_g_i;
+  logic [15:0] s7_skip_limit;
 
   always_ff @(posedge stage_clk[7]) begin
     s7_error_r <= saturate16(18'(s6_yh_r) - 18'(s6_reencoded_r));
@@ -487,6 +504,7 @@ module equalizer
     s7_point_i <= s6_point_i;
     s7_g_r <= s6_g_r;
     s7_g_i <= s6_g_i;
+    s7_skip_limit <= s6_skip_limit;
   end
 
   assign track_valid = valid_at[7] & digital_at[7] & final_pass;
@@ -513,6 +531,7 @@ module equalizer
   logic signed [16:0] s8_cross_i;
   logic [15:0] s8_low_r;
   logic [15:0] s8_low_i;
+  logic [15:0] s8_skip_limit;
 
   assign error_high_r = s7_error_r[15:8];
   assign error_high_i = s7_error_i[15:8];
@@ -526,10 +545,12 @@ module equalizer
     s8_cross_i <= 17'(error_high_i) * $signed({9'd0, error_low_i});
     s8_low_r <= 16'(error_low_r) * 16'(error_low_r);
     s8_low_i <= 16'(error_low_i) * 16'(error_low_i);
+    s8_skip_limit <= s7_skip_limit;
   end
 
-  // Sum the squared error er^2 + ei^2
+  // Sum the squared error er^2 + ei^2 and compare it with the skip limit
   logic [31:0] s9_term;
+  logic s9_skip;
   logic [31:0] term_sum;
 
   assign term_sum = 32'($signed({3'd0, s8_high_r, 16'd0}) + $signed({3'd0, s8_high_i, 16'd0})
@@ -538,8 +559,12 @@ module equalizer
 
   always_ff @(posedge stage_clk[9]) begin
     s9_term <= term_sum;
+    s9_skip <= term_sum > {16'd0, s8_skip_limit};
   end
 
+  // Send the skip in step with the tracker's delta stage, two cycles after track_valid
+  assign track_skip = s9_skip;
+
   // Accumulate the pass's sum, cleared when the pass starts
   logic [3:0][31:0] error_sum;
   logic [32:0] accumulated;
diff --git a/rtl/tracker.sv b/rtl/tracker.sv
index b4643ac..69c9a2d 100644
--- a/rtl/tracker.sv
+++ b/rtl/tracker.sv
@@ -17,6 +17,7 @@ module tracker (
   input  logic [3:0]  track_point_i,
   input  logic [7:0]  track_estimate_r,
   input  logic [7:0]  track_estimate_i,
+  input  logic        track_skip,
   output logic        track_done,
 
   // Estimate banks
@@ -51,6 +52,8 @@ module tracker (
   logic write_last;
   logic [2:0] word_bank;
   logic [3:0] word_row;
+  logic [4:0] skip_count;
+  logic estimates_held;
 
   logic even_load;
   logic odd_load;
@@ -138,30 +141,35 @@ module tracker (
   // Hold the even subcarrier until its odd partner, across the centre bins for subcarrier 80
   logic [15:0] even_updated;
   logic [15:0] even_old;
+  logic even_skip;
 
   always_ff @(posedge even_clk) begin
     even_updated <= updated_half;
     even_old <= old_half;
+    even_skip <= track_skip;
   end
 
-  // Keep the old word beside the updated one at the write register, so that a per-subcarrier
-  // choice between them can be added here without moving other logic.
+  // Keep the old word beside the updated one, and mark each half that keeps its old coefficient
+  // A word is held once the words before it hold 24 skips, so the word whose skips reach 24 is
+  // still written half by half.
   logic [31:0] write_updated;
-  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) logic [31:0] write_old;
-  /* verilator lint_on UNUSEDSIGNAL */
+  logic [1:0] write_keep_old;
   logic [2:0] write_bank;
   logic [3:0] write_row;
 
+  assign estimates_held = skip_count >= 5'd24;
+
   always_ff @(posedge write_clk) begin
     write_updated <= {updated_half, even_updated};
     write_old <= {old_half, even_old};
+    write_keep_old <= {track_skip | estimates_held, even_skip | estimates_held};
     write_bank <= word_bank;
     write_row <= word_row;
     write_last <= delta_last;
   end
 
-  // Count estimate words 0 to 80
+  // Count estimate words 0 to 80 and the skipped subcarriers, which stop at 24 or 25
   always_ff @(posedge control_clk or negedge rst_n) begin
     if (!rst_n) begin
       product_valid <= 1'b0;
@@ -174,6 +182,7 @@ module tracker (
       track_done <= 1'b0;
       word_bank <= '0;
       word_row <= '0;
+      skip_count <= '0;
     end else begin
       product_valid <= track_valid;
       product_odd <= track_odd;
@@ -186,9 +195,13 @@ module tracker (
       if (track_valid && track_first) begin
         word_bank <= '0;
         word_row <= '0;
+        skip_count <= '0;
       end else if (odd_load) begin
         word_bank <= word_bank == 3'd5 ? 3'd0 : word_bank + 3'd1;
         word_row <= word_bank == 3'd5 ? word_row + 4'd1 : word_row;
+        if (!estimates_held) begin
+          skip_count <= skip_count + 5'(even_skip) + 5'(track_skip);
+        end
       end
     end
   end
@@ -201,7 +214,8 @@ module tracker (
     if (write_valid) begin
       estimate_wr_en[write_bank] = 1'b1;
       estimate_wr_addr = {track_slot, write_row};
-      estimate_wr_data = write_updated;
+      estimate_wr_data[31:16] = write_keep_old[1] ? write_old[31:16] : write_updated[31:16];
+      estimate_wr_data[15:0] = write_keep_old[0] ? write_old[15:0] : write_updated[15:0];
     end
   end
 
