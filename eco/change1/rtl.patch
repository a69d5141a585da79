diff --git a/rtl/demod.sv b/rtl/demod.sv
index fdfd41d..18758cb 100644
--- a/rtl/demod.sv
+++ b/rtl/demod.sv
@@ -118,6 +118,7 @@ module demod
   logic [5:0] estimate_wr_en;
   logic [8:0] estimate_wr_addr;
   logic [31:0] estimate_wr_data;
+  logic [1:0] estimate_wr_keep;
   logic [31:0] est_rd_data;
 
   logic credit_available;
@@ -140,6 +141,7 @@ module demod
   logic [3:0] track_point_i;
   logic [7:0] track_estimate_r;
   logic [7:0] track_estimate_i;
+  logic track_skip;
   logic track_done;
 
   logic err_valid;
@@ -367,6 +369,7 @@ module demod
     .track_point_i    (track_point_i),
     .track_estimate_r (track_estimate_r),
     .track_estimate_i (track_estimate_i),
+    .track_skip       (track_skip),
     .track_done       (track_done),
     .err_valid        (err_valid),
     .err_slot         (err_slot),
@@ -392,10 +395,12 @@ module demod
     .track_point_i    (track_point_i),
     .track_estimate_r (track_estimate_r),
     .track_estimate_i (track_estimate_i),
+    .track_skip       (track_skip),
     .track_done       (track_done),
     .estimate_wr_en   (estimate_wr_en),
     .estimate_wr_addr (estimate_wr_addr),
-    .estimate_wr_data (estimate_wr_data)
+    .estimate_wr_data (estimate_wr_data),
+    .estimate_wr_keep (estimate_wr_keep)
   );
 
   // Estimate banks
@@ -418,6 +423,7 @@ module demod
     .estimate_wr_en   (estimate_wr_en),
     .estimate_wr_addr (estimate_wr_addr),
     .estimate_wr_data (estimate_wr_data),
+    .estimate_wr_keep (estimate_wr_keep),
     .est_rd_data      (est_rd_data)
   );
 
diff --git a/rtl/equalizer.sv b/rtl/equalizer.sv
index 6a06406..8a935da 100644
--- a/rtl/equalizer.sv
+++ b/rtl/equalizer.sv
@@ -48,6 +48,7 @@ module equalizer
   output logic [3:0]       track_point_i,
   output logic [7:0]       track_estimate_r,
   output logic [7:0]       track_estimate_i,
+  output logic             track_skip,
   input  logic             track_done,
 
   // Error sums
@@ -135,7 +136,7 @@ module equalizer
 
   logic [PIPELINE_STAGES:1] valid_at;
   logic [PIPELINE_STAGES:1] digital_at;
-  logic [6:1] qam_at;
+  logic [9:1] qam_at;
   logic [7:1] odd_at;
   logic [7:1] first_at;
   logic [PIPELINE_STAGES:1] last_at;
@@ -261,7 +262,7 @@ module equalizer
     read_last <= {read_last[1:0], subcarrier == LAST_SUBCARRIER};
     read_bank <= {read_bank[1:0], spec_bank_now};
     digital_at <= {digital_at[PIPELINE_STAGES-1:1], read_digital[2]};
-    qam_at <= {qam_at[5:1], read_qam[2]};
+    qam_at <= {qam_at[8:1], read_qam[2]};
     odd_at <= {odd_at[6:1], read_odd[2]};
     first_at <= {first_at[6:1], read_first[2]};
     last_at <= {last_at[PIPELINE_STAGES-1:1], read_last[2]};
@@ -425,6 +426,7 @@ module equalizer
   logic signed [15:0] s6_yh_i;
   logic signed [7:0] s6_g_r;
   logic signed [7:0] s6_g_i;
+  logic [8:0] s6_unit;
 
   assign unit2 = $signed({8'd0, s5_unit, 1'b0});
   assign lc_r = soft_bit(s5_fold_r[17] ? unit2 + s5_fold_r : unit2 - s5_fold_r);
@@ -445,6 +447,7 @@ module equalizer
     s6_yh_i <= s5_yh_i;
     s6_g_r <= s5_g_r;
     s6_g_i <= s5_g_i;
+    s6_unit <= s5_unit;
   end
 
   // Send the beat in the final pass
@@ -479,6 +482,7 @@ module equalizer
   logic signed [3:0] s7_point_i;
   logic signed [7:0] s7_g_r;
   logic signed [7:0] s7_g_i;
+  logic [8:0] s7_unit;
 
   always_ff @(posedge stage_clk[7]) begin
     s7_error_r <= saturate16(18'(s6_yh_r) - 18'(s6_reencoded_r));
@@ -487,6 +491,7 @@ module equalizer
     s7_point_i <= s6_point_i;
     s7_g_r <= s6_g_r;
     s7_g_i <= s6_g_i;
+    s7_unit <= s6_unit;
   end
 
   assign track_valid = valid_at[7] & digital_at[7] & final_pass;
@@ -513,6 +518,7 @@ module equalizer
   logic signed [16:0] s8_cross_i;
   logic [15:0] s8_low_r;
   logic [15:0] s8_low_i;
+  logic [8:0] s8_unit;
 
   assign error_high_r = s7_error_r[15:8];
   assign error_high_i = s7_error_i[15:8];
@@ -526,10 +532,12 @@ module equalizer
     s8_cross_i <= 17'(error_high_i) * $signed({9'd0, error_low_i});
     s8_low_r <= 16'(error_low_r) * 16'(error_low_r);
     s8_low_i <= 16'(error_low_i) * 16'(error_low_i);
+    s8_unit <= s7_unit;
   end
 
   // Sum the squared error er^2 + ei^2
   logic [31:0] s9_term;
+  logic [8:0] s9_unit;
   logic [31:0] term_sum;
 
   assign term_sum = 32'($signed({3'd0, s8_high_r, 16'd0}) + $signed({3'd0, s8_high_i, 16'd0})
@@ -538,6 +546,35 @@ module equalizer
 
   always_ff @(posedge stage_clk[9]) begin
     s9_term <= term_sum;
+    s9_unit <= s8_unit;
+  end
+
+  // Compare through a tree of greater and equal pairs
+  // Mapped as a ripple of majority gates, the compare took 10 ns at ss before any wire.
+  function automatic logic greater16(input logic [15:0] a, input logic [15:0] b);
+    logic [15:0] greater;
+    logic [15:0] equal;
+    greater = a & ~b;
+    equal = ~(a ^ b);
+    for (int width = 1; width < 16; width *= 2) begin
+      for (int i = 0; i < 16; i += 2 * width) begin
+        greater[i] = greater[i + width] | (equal[i + width] & greater[i]);
+        equal[i] = equal[i + width] & equal[i];
+      end
+    end
+    return greater[0];
+  endfunction
+
+  // Compare the squared error with the skip limit, 8t for 64-QAM and 128t for QPSK
+  // The compare follows the stage 9 register and has a cycle of its own, because the stage 9 sum
+  // lies at both ends of the equalizer. The skip reaches the tracker three cycles after its
+  // subcarrier's track_valid.
+  logic [15:0] skip_limit;
+
+  assign skip_limit = qam_at[9] ? {4'd0, s9_unit, 3'd0} : {s9_unit, 7'd0};
+
+  always_ff @(posedge control_clk) begin
+    track_skip <= (|s9_term[31:16]) | greater16(s9_term[15:0], skip_limit);
   end
 
   // Accumulate the pass's sum, cleared when the pass starts
diff --git a/rtl/est_ports.sv b/rtl/est_ports.sv
index 4f70af4..77ddf06 100644
--- a/rtl/est_ports.sv
+++ b/rtl/est_ports.sv
@@ -25,6 +25,7 @@ module est_ports (
   input  logic [5:0]  estimate_wr_en,
   input  logic [8:0]  estimate_wr_addr,
   input  logic [31:0] estimate_wr_data,
+  input  logic [1:0]  estimate_wr_keep,
 
   output logic [31:0] est_rd_data
 );
@@ -62,9 +63,13 @@ module est_ports (
   logic [2:0] south_select_n;
   logic [8:0] south_addr;
   logic [31:0] south_data;
+  logic [1:0] south_halves;
+  logic [3:0] south_mask;
   logic [2:0] north_select_n;
   logic [8:0] north_addr;
   logic [31:0] north_data;
+  logic [1:0] north_halves;
+  logic [3:0] north_mask;
 
   logic [5:0] read_select_n;
   logic [8:0] read_addr;
@@ -113,6 +118,10 @@ module est_ports (
   assign write_addr = history_wr_addr | estimate_wr_addr | (fill_active ? fill_count : 9'd0);
   assign write_data = history_wr_data | estimate_wr_data;
 
+  // Write each half whose coefficient the tracker does not keep, two mask bits a half
+  assign south_mask = {{2{south_halves[1]}}, {2{south_halves[0]}}};
+  assign north_mask = {{2{north_halves[1]}}, {2{north_halves[0]}}};
+
   // Load the south row write bus, banks 0 to 2
   clock_gate u_south_select_gate (
     .clk       (clk),
@@ -139,6 +148,7 @@ module est_ports (
   always_ff @(posedge south_data_clk) begin
     south_addr <= write_addr;
     south_data <= write_data | (fill_active ? fill_south : 32'd0);
+    south_halves <= ~estimate_wr_keep;
   end
 
   // Load the north row write bus, banks 3 to 5
@@ -167,6 +177,7 @@ module est_ports (
   always_ff @(posedge north_data_clk) begin
     north_addr <= write_addr;
     north_data <= write_data | (fill_active ? fill_north : 32'd0);
+    north_halves <= ~estimate_wr_keep;
   end
 
   // Register the read request
@@ -207,7 +218,7 @@ module est_ports (
     .clk     (clk),
     .scan_en (scan_en),
     .csb0    (south_select_n[0]),
-    .wmask0  (4'b1111),
+    .wmask0  (south_mask),
     .addr0   (south_addr),
     .din0    (south_data),
     .csb1    (read_select_n[0]),
@@ -219,7 +230,7 @@ module est_ports (
     .clk     (clk),
     .scan_en (scan_en),
     .csb0    (south_select_n[1]),
-    .wmask0  (4'b1111),
+    .wmask0  (south_mask),
     .addr0   (south_addr),
     .din0    (south_data),
     .csb1    (read_select_n[1]),
@@ -231,7 +242,7 @@ module est_ports (
     .clk     (clk),
     .scan_en (scan_en),
     .csb0    (south_select_n[2]),
-    .wmask0  (4'b1111),
+    .wmask0  (south_mask),
     .addr0   (south_addr),
     .din0    (south_data),
     .csb1    (read_select_n[2]),
@@ -243,7 +254,7 @@ module est_ports (
     .clk     (clk),
     .scan_en (scan_en),
     .csb0    (north_select_n[0]),
-    .wmask0  (4'b1111),
+    .wmask0  (north_mask),
     .addr0   (north_addr),
     .din0    (north_data),
     .csb1    (read_select_n[3]),
@@ -255,7 +266,7 @@ module est_ports (
     .clk     (clk),
     .scan_en (scan_en),
     .csb0    (north_select_n[1]),
-    .wmask0  (4'b1111),
+    .wmask0  (north_mask),
     .addr0   (north_addr),
     .din0    (north_data),
     .csb1    (read_select_n[4]),
@@ -267,7 +278,7 @@ module est_ports (
     .clk     (clk),
     .scan_en (scan_en),
     .csb0    (north_select_n[2]),
-    .wmask0  (4'b1111),
+    .wmask0  (north_mask),
     .addr0   (north_addr),
     .din0    (north_data),
     .csb1    (read_select_n[5]),
diff --git a/rtl/tracker.sv b/rtl/tracker.sv
index b4643ac..9aadb91 100644
--- a/rtl/tracker.sv
+++ b/rtl/tracker.sv
@@ -17,12 +17,14 @@ module tracker (
   input  logic [3:0]  track_point_i,
   input  logic [7:0]  track_estimate_r,
   input  logic [7:0]  track_estimate_i,
+  input  logic        track_skip,
   output logic        track_done,
 
   // Estimate banks
   output logic [5:0]  estimate_wr_en,
   output logic [8:0]  estimate_wr_addr,
-  output logic [31:0] estimate_wr_data
+  output logic [31:0] estimate_wr_data,
+  output logic [1:0]  estimate_wr_keep
 );
 
   function automatic logic [7:0] saturate8(input logic signed [14:0] value);
@@ -51,6 +53,11 @@ module tracker (
   logic write_last;
   logic [2:0] word_bank;
   logic [3:0] word_row;
+  logic [4:0] skip_count;
+  logic estimates_held;
+  logic odd_held;
+  logic even_pending;
+  logic even_skip;
 
   logic even_load;
   logic odd_load;
@@ -60,7 +67,7 @@ module tracker (
 
   clock_gate u_control_gate (
     .clk       (clk),
-    .enable    (track_valid | product_valid | delta_valid | write_valid | track_done),
+    .enable    (track_valid | product_valid | delta_valid | even_pending | write_valid | track_done),
     .scan_en   (scan_en),
     .gated_clk (control_clk)
   );
@@ -153,6 +160,13 @@ module tracker (
   logic [2:0] write_bank;
   logic [3:0] write_row;
 
+  // Hold every subcarrier after the 24th skip
+  // The skip of a subcarrier arrives in the cycle after its delta stage, which for an odd one is
+  // the cycle of its word's write, so the word in which the count reaches 24 is kept half by half.
+  // Its odd half is held when the even one is the 24th skip.
+  assign estimates_held = skip_count >= 5'd24;
+  assign odd_held = estimates_held | (skip_count == 5'd23 & even_skip);
+
   always_ff @(posedge write_clk) begin
     write_updated <= {updated_half, even_updated};
     write_old <= {old_half, even_old};
@@ -161,7 +175,7 @@ module tracker (
     write_last <= delta_last;
   end
 
-  // Count estimate words 0 to 80
+  // Count estimate words 0 to 80 and the skipped subcarriers, which stop at 24 or 25
   always_ff @(posedge control_clk or negedge rst_n) begin
     if (!rst_n) begin
       product_valid <= 1'b0;
@@ -174,7 +188,17 @@ module tracker (
       track_done <= 1'b0;
       word_bank <= '0;
       word_row <= '0;
+      skip_count <= '0;
+      even_pending <= 1'b0;
+      even_skip <= 1'b0;
     end else begin
+      even_pending <= even_load;
+      if (even_pending) begin
+        even_skip <= track_skip;
+      end
+      if (write_valid && !estimates_held) begin
+        skip_count <= skip_count + 5'(even_skip) + 5'(track_skip);
+      end
       product_valid <= track_valid;
       product_odd <= track_odd;
       product_last <= track_last;
@@ -186,6 +210,7 @@ module tracker (
       if (track_valid && track_first) begin
         word_bank <= '0;
         word_row <= '0;
+        skip_count <= '0;
       end else if (odd_load) begin
         word_bank <= word_bank == 3'd5 ? 3'd0 : word_bank + 3'd1;
         word_row <= word_bank == 3'd5 ? word_row + 4'd1 : word_row;
@@ -198,10 +223,12 @@ module tracker (
     estimate_wr_en = '0;
     estimate_wr_addr = '0;
     estimate_wr_data = '0;
+    estimate_wr_keep = '0;
     if (write_valid) begin
       estimate_wr_en[write_bank] = 1'b1;
       estimate_wr_addr = {track_slot, write_row};
       estimate_wr_data = write_updated;
+      estimate_wr_keep = {track_skip | odd_held, even_skip | estimates_held};
     end
   end
 
