diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index d6bdc80..9c66d8c 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -55,6 +55,10 @@ module reg_file (
   logic [31:0] drops;
   logic [31:0] read_value;
   logic        restart_update;
+  logic        rise_set;
+  logic        rise_clear;
+  logic        err_rise;
+  logic [4:0]  err_rise_slot;
   logic        snapshot_clk;
   logic        symbols_clk;
   logic        drops_clk;
@@ -179,12 +183,32 @@ module reg_file (
     end
   end
 
+  // Flag a symbol whose last error sum exceeds its first, cleared by writing 1 to bit 8
+  // A set wins over a clear in the same cycle and loads the new slot, so no rise is lost.
+  assign rise_set = err_valid & (err_sum3 > err_sum0);
+  assign rise_clear = serve & req_write & (req_addr == STATUS_WORD) & req_wdata[8];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      err_rise <= 1'b0;
+      err_rise_slot <= 5'h0;
+    end else if (rise_set) begin
+      err_rise <= 1'b1;
+      if (rise_clear || !err_rise) begin
+        err_rise_slot <= err_slot;
+      end
+    end else if (rise_clear) begin
+      err_rise <= 1'b0;
+      err_rise_slot <= 5'h0;
+    end
+  end
+
   // Select read data
   always_comb begin
     case (req_addr)
       ID_WORD: read_value = ID_VALUE;
       CONTROL_WORD: read_value = {31'h0, hold};
-      STATUS_WORD: read_value = {29'h0, restart_busy, busy, init_done};
+      STATUS_WORD: read_value = {11'h0, err_rise_slot, 7'h0, err_rise, 5'h0, restart_busy, busy, init_done};
       RESTART_WORD: read_value = restart_pending;
       SYMBOLS_WORD: read_value = symbols;
       DROPS_WORD: read_value = drops;
