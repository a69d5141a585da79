diff --git a/tb/demod_tb.sv b/tb/demod_tb.sv
index c66b3fa..02d4d6d 100644
--- a/tb/demod_tb.sv
+++ b/tb/demod_tb.sv
@@ -1,5 +1,10 @@
 // Demodulator top-level testbench
 
+// Case folder, relative to the working directory
+`ifndef CASE_FOLDER
+`define CASE_FOLDER "tests/cases/"
+`endif
+
 module demod_tb;
 
   timeunit 1ns;
@@ -235,7 +240,7 @@ module demod_tb;
   task automatic load_case(input string name);
     string folder;
     int open_sos;
-    folder = {"tests/cases/", name, "/"};
+    folder = {`CASE_FOLDER, name, "/"};
     for (int k = 0; k < 16; k++)
       meta[k] = 32'h0;
     sample_count = 0;
@@ -244,7 +249,7 @@ module demod_tb;
     symbol_total = 0;
     if (!file_exists({folder, "meta.hex"}) || !file_exists({folder, "stim.hex"}) || !file_exists({folder, "llr.hex"})
         || !file_exists({folder, "err.hex"})) begin
-      fail($sformatf("case %s is missing from tests/cases", name));
+      fail($sformatf("case %s is missing from %s", name, `CASE_FOLDER));
       finish_run("could not load its case");
     end
     $readmemh({folder, "meta.hex"}, meta);
@@ -1894,6 +1899,33 @@ module demod_tb;
                          checked_beats, checked_records));
   endtask
 
+  // Run: tracker_hold
+  task automatic tracker_hold_stream();
+    load_case("tracker_hold");
+    if (record_count != 10)
+      fail($sformatf("tracker_hold needs its ten symbols, the case has %0d", record_count));
+    power_on_reset();
+    stream_case(FEED_SATURATED, 0);
+    check_counters(record_count, int'(meta[4]), "after the tracker stream");
+    note($sformatf("tracker skips and holds: %0d beats and %0d sum records checked", checked_beats, checked_records));
+
+    // Stream the 24th skips on each half of a word, whose partners the next symbols decide with
+    load_case("tracker_partner");
+    if (record_count != 4)
+      fail($sformatf("tracker_partner needs its four symbols, the case has %0d", record_count));
+    power_on_reset();
+    stream_case(FEED_SATURATED, 0);
+    check_counters(record_count, int'(meta[4]), "after the partner stream");
+    note($sformatf("tracker partners of the 24th skip: %0d beats and %0d sum records checked in all", checked_beats,
+                   checked_records));
+  endtask
+
+  task automatic run_tracker_hold();
+    tracker_hold_stream();
+    finish_run($sformatf("24 and 23 skips, split words, held words and partners, history and the next symbols: %0d beats and %0d sum records checked",
+                         checked_beats, checked_records));
+  endtask
+
   // Select the run
   initial begin
     rst_n = 1'b1;
@@ -1920,6 +1952,7 @@ module demod_tb;
       "restart": run_restart();
       "snapshot": run_snapshot();
       "amplitude": run_amplitude();
+      "tracker_hold": run_tracker_hold();
       default: begin
         fail($sformatf("unknown run %s", test_name));
         finish_run("no run selected");
