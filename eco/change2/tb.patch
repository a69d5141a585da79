diff --git a/tb/demod_tb.sv b/tb/demod_tb.sv
index 02d4d6d..aaff722 100644
--- a/tb/demod_tb.sv
+++ b/tb/demod_tb.sv
@@ -20,6 +20,7 @@ module demod_tb;
   localparam logic [11:0] ERR_SLOT_ADDR = 12'h018;
   localparam logic [11:0] ERR_SUM0_ADDR = 12'h020;
   localparam logic [31:0] ID_VALUE = 32'h444D_0001;
+  localparam logic [31:0] ERR_RISE_BIT = 32'h0000_0100;
   localparam int REGISTER_COUNT = 11;
 
   // AHB encodings
@@ -1926,6 +1927,199 @@ module demod_tb;
                          checked_beats, checked_records));
   endtask
 
+  // Run: err_rise
+  // Keep the expected ERR_RISE and ERR_RISE_SLOT from the records, which give every symbol's first and last sums.
+  bit rise_expected;
+  logic [4:0] rise_slot_expected;
+  int rise_sets;
+
+  function automatic logic [31:0] rise_status();
+    return {11'h0, rise_slot_expected, 7'h0, rise_expected, 8'h01};
+  endfunction
+
+  task automatic follow_rise(input int record);
+    if (sums[5 * record + 4] > sums[5 * record + 1] && !rise_expected) begin
+      rise_expected = 1'b1;
+      rise_slot_expected = sums[5 * record][4:0];
+      rise_sets = rise_sets + 1;
+    end
+  endtask
+
+  task automatic clear_rise(input string what);
+    write_check(STATUS_ADDR, ERR_RISE_BIT, {what, ", clearing write"});
+    rise_expected = 1'b0;
+    rise_slot_expected = 5'h0;
+    read_check(STATUS_ADDR, rise_status(), 32'hFFFF_FF01, {what, ", STATUS after the clearing write"});
+  endtask
+
+  // Abandon a clearing write with hresetn, and accept either outcome but never a half-cleared status
+  task automatic abandoned_clear();
+    longint start_edge;
+    logic [31:0] data;
+    int resp;
+    ahb_align();
+    start_edge = hclk_cycle;
+    fork
+      sweep_write_status(ERR_RISE_BIT);
+      begin
+        while (hclk_cycle < start_edge + 3)
+          @(posedge hclk);
+        fabric_reset_event(3, 1'b0);
+      end
+    join
+    ahb_read(STATUS_ADDR, data, resp);
+    if (resp != RESP_OKAY) begin
+      fail($sformatf("first read after a clearing write abandoned by hresetn ended with %s", resp_text(resp)));
+    end else if ((data & 32'hFFFF_FF01) === rise_status()) begin
+      note("clearing write abandoned by hresetn did not take effect");
+    end else if ((data & 32'hFFFF_FF01) === 32'h1) begin
+      note("clearing write abandoned by hresetn took effect");
+      rise_expected = 1'b0;
+      rise_slot_expected = 5'h0;
+    end else begin
+      fail($sformatf("STATUS %08h after a clearing write abandoned by hresetn, expected %08h or 00000001", data,
+                     rise_status()));
+    end
+  endtask
+
+  task automatic sweep_write_status(input logic [31:0] data);
+    ahb_write(STATUS_ADDR, data, sweep_resp);
+  endtask
+
+  task automatic wait_symbol_count(input int count, input longint limit);
+    logic [31:0] data;
+    int resp;
+    longint deadline;
+    deadline = clk_cycle + limit;
+    forever begin
+      ahb_read(SYMBOLS_ADDR, data, resp);
+      if (resp == RESP_OKAY && data == count)
+        return;
+      if (clk_cycle > deadline)
+        give_up($sformatf("timeout: SYMBOLS reads %0d, waiting for %0d", data, count));
+      hclk_wait(10);
+    end
+  endtask
+
+  // Send one symbol at a time and check STATUS after each, with the resets in its first pass
+  task automatic err_rise_symbols(input bit with_resets, input longint limit);
+    int first;
+    int init_cycles;
+    for (int n = 0; n < record_count; n++) begin
+      first = n == 0 ? 0 : symbol_end[n - 1] + 1;
+      start_feed(first, symbol_end[n], FEED_SATURATED, 0);
+
+      // Reset the fabric while the symbol is processed, then read STATUS in the first cycle
+      if (with_resets && n == 7) begin
+        clk_wait(1500);
+        fabric_reset_event(8, 1'b0);
+        read_check(STATUS_ADDR, rise_status(), 32'hFFFF_FF01, "first read after hresetn in mid-traffic");
+        note($sformatf("hresetn in symbol %0d kept STATUS %08h", n, rise_status()));
+      end
+
+      // Reset the core inside the burst of a rising symbol, and access the port in the first cycle
+      if (with_resets && n == 8) begin
+        if (!rise_expected)
+          fail("err_rise needs ERR_RISE set before the core reset");
+        wait_beats(162 * n + 60, limit);
+        stop_feed();
+        assert_core_reset();
+        note($sformatf("rst_n asserted after beat %0d of rising symbol %0d, ERR_RISE set", beat_index - 162 * n, n));
+
+        // Wait for the third clk edge, at which the core enters reset, before the quiet checks
+        repeat (3) @(posedge clk);
+        monitor_on = 1'b0;
+        restart_monitor();
+        fork
+          hold_core_reset(17, init_cycles);
+          begin
+            @(core_released);
+            access_during_init("rst_n with ERR_RISE set");
+          end
+        join
+        rise_expected = 1'b0;
+        rise_slot_expected = 5'h0;
+        read_check(STATUS_ADDR, rise_status(), 32'hFFFF_FFFF, "STATUS after rst_n in mid-traffic");
+        clk_wait(20000);
+        read_check(STATUS_ADDR, rise_status(), 32'hFFFF_FFFF, "STATUS 20000 cycles after rst_n");
+        return;
+      end
+
+      // Hold the snapshot over a rising symbol of the replay, which must still set ERR_RISE
+      if (!with_resets && n == 6) begin
+        write_check(CONTROL_ADDR, 32'h1, "set HOLD during a rising symbol");
+        wait_symbol_count(n + 1, limit);
+        read_snapshot();
+        if (snap_slot_word[15:8] != seq_of_record(n - 1))
+          fail($sformatf("snapshot sequence %0d after a symbol under HOLD, expected %0d", snap_slot_word[15:8],
+                         seq_of_record(n - 1)));
+        seq_base = (seq_base + 255) & 255;
+        write_check(CONTROL_ADDR, 32'h0, "clear HOLD");
+      end else begin
+        check_records(n, n, limit);
+      end
+      wait (!feed_busy);
+      follow_rise(n);
+      read_check(STATUS_ADDR, rise_status(), 32'hFFFF_FF01, $sformatf("STATUS after symbol %0d", n));
+      note($sformatf("symbol %0d (slot %0d) sums %0d to %0d, STATUS %08h", n, sums[5 * n][4:0], sums[5 * n + 1],
+                     sums[5 * n + 4], rise_status()));
+
+      // Write STATUS with bit 8 low, then clear it
+      if (n == 4) begin
+        if (!rise_expected || rise_slot_expected !== sums[10][4:0])
+          fail("err_rise needs ERR_RISE set by its first rising symbol before the clear");
+        write_check(STATUS_ADDR, ~ERR_RISE_BIT, "STATUS write with bit 8 low");
+        read_check(STATUS_ADDR, rise_status(), 32'hFFFF_FFFF, "STATUS after a write with bit 8 low");
+        clear_rise($sformatf("after symbol %0d", n));
+      end
+    end
+  endtask
+
+  task automatic err_rise_checks();
+    longint limit;
+    load_case("err_rise");
+    if (record_count != 9)
+      fail($sformatf("err_rise needs its nine symbols, the case has %0d", record_count));
+    power_on_reset();
+    limit = stream_cycles(0);
+    watchdog_cycles = clk_cycle + 3 * limit;
+    rise_expected = 1'b0;
+    rise_slot_expected = 5'h0;
+    rise_sets = 0;
+    take_seq_base(1'b1);
+    restart_monitor();
+    monitor_on = 1'b1;
+    err_rise_symbols(1'b1, limit);
+
+    // Replay the case after the core reset, then abandon and finish a clear
+    take_seq_base(1'b1);
+    restart_monitor();
+    monitor_on = 1'b1;
+    err_rise_symbols(1'b0, limit);
+    check_quiet_tail(2000);
+    if (!rise_expected)
+      fail("err_rise ended its replay without ERR_RISE set");
+    abandoned_clear();
+    if (rise_expected)
+      clear_rise("after the replay");
+    check_counters(record_count, int'(meta[4]), "after the replay");
+    note($sformatf("ERR_RISE set from clear %0d times over both passes, later rising symbols kept the first slot", rise_sets));
+  endtask
+
+  task automatic run_err_rise();
+    err_rise_checks();
+    finish_run($sformatf("sums that fall, stay equal and rise, write-one-to-clear and each reset: %0d beats and %0d sum records checked",
+                         checked_beats, checked_records));
+  endtask
+
+  // Run: late_changes
+  task automatic run_late_changes();
+    tracker_hold_stream();
+    err_rise_checks();
+    finish_run($sformatf("tracker skips and holds, then the error-rise status: %0d beats and %0d sum records checked",
+                         checked_beats, checked_records));
+  endtask
+
   // Select the run
   initial begin
     rst_n = 1'b1;
@@ -1953,6 +2147,8 @@ module demod_tb;
       "snapshot": run_snapshot();
       "amplitude": run_amplitude();
       "tracker_hold": run_tracker_hold();
+      "err_rise": run_err_rise();
+      "late_changes": run_late_changes();
       default: begin
         fail($sformatf("unknown run %s", test_name));
         finish_run("no run selected");
