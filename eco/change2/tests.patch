diff --git a/model/eco_cases.py b/model/eco_cases.py
index ebf2410..5a13308 100644
--- a/model/eco_cases.py
+++ b/model/eco_cases.py
@@ -173,6 +173,68 @@ def llr_changes(samples, state, s, coefficient):
             != contract_passes(samples, estimates, state.history)[1][s])
 
 
+# Error-sum rise
+
+def window_gain(k):
+    angle = math.pi * k / model.POINTS
+    return model.WINDOW_GAIN / 65536.0 * math.sin((2 * model.WINDOW_HALF + 1) * angle) / math.sin(angle)
+
+
+def mirrored_points(rng, rising_bin=None):
+    points = {}
+    for k in model.DIGITAL_BINS:
+        if k > model.POINTS // 2:
+            continue
+        if model.is_qam(k):
+            levels = rng.integers(0, 8, size=2)
+            pr, pi = int(2 * levels[0] - 7) * model.QAM_UNIT, int(2 * levels[1] - 7) * model.QAM_UNIT
+        else:
+            signs = rng.choice([-1, 1], size=2)
+            pr, pi = int(signs[0]) * model.QPSK_LEVEL, int(signs[1]) * model.QPSK_LEVEL
+        points[k] = (pr, pi)
+        points[model.POINTS - k] = (-pr, pi)
+    sent = dict(points)
+
+    # Give one low pair an in-phase part that the pass 0 host estimate reduces to one QPSK level.
+    # Later passes subtract the replica before the host estimate, so the error of the pair rises.
+    if rising_bin is not None:
+        level = int(round(model.QPSK_LEVEL / (1.0 - window_gain(rising_bin))))
+        points[rising_bin] = points[model.POINTS - rising_bin] = (model.QPSK_LEVEL, model.QPSK_LEVEL)
+        sent[rising_bin] = sent[model.POINTS - rising_bin] = (level, model.QPSK_LEVEL)
+    return sent, points
+
+
+def err_rise_case():
+    case = Case("err_rise", 0, ["error sums that fall, stay equal and rise from pass 0 to pass 3;",
+                                "mirrored pairs without a host keep the in-phase part zero, so every pass sees the same host"])
+    falling = gen_cases.slot_station(3, 801, 1.1, 10.0, ((90.0, 900.0, 0.6),))
+    mirrored = {slot: station.Station(800 + slot, carrier=0.0) for slot in (9, 12, 20, 29)}
+    order = ((3, None), (9, None), (20, 3), (12, 4), (3, None), (9, None), (12, 3), (3, None), (29, 2))
+    for slot, rising_bin in order:
+        if slot == 3:
+            samples, points = falling.symbol()
+        else:
+            sent, points = mirrored_points(mirrored[slot].rng, rising_bin)
+            samples, _ = mirrored[slot].symbol(sent)
+        case.add_symbol(slot, samples, points)
+    case.rises = True
+    case.shapes = ["fall", "equal", "rise", "rise", "fall", "equal", "rise", "fall", "rise"]
+    case.check = check_err_rise_case
+    return case
+
+
+def check_err_rise_case(case, results):
+    shapes = []
+    for result in results:
+        first, last = result["sums"][0], result["sums"][3]
+        shapes.append("rise" if last > first else "equal" if last == first else "fall")
+    print("  pass 0 to pass 3: %s" % " ".join(shapes))
+    if shapes != case.shapes or any(result["sums"][0] == 0 for result in results):
+        print("  FAIL: planned %s, with no zero sum" % " ".join(case.shapes))
+        return 1
+    return 0
+
+
 # Tracker rules read from the change, and wrong readings that the tracker case must tell apart
 
 CONTRACT = {"skip": True, "hold": True, "limit": 24, "qam_units": 8, "qpsk_units": 128, "hold_reaching_word": False,
@@ -353,7 +415,7 @@ def check_partner_case(case, results):
 # Writing the cases
 
 def main():
-    cases = [tracker_hold_case(), tracker_partner_case()]
+    cases = [tracker_hold_case(), tracker_partner_case(), err_rise_case()]
     failures = 0
     for case in cases:
         print("case %s" % case.name)
--- /dev/null
+++ b/tests/unit/err_rise_tb.sv
@@ -0,0 +1,208 @@
+// Error-rise flag test of the register file (change 2)
+//
+// STATUS.ERR_RISE is set when a processed symbol's pass 3 error sum exceeds its pass 0 sum, and
+// ERR_RISE_SLOT keeps the first rising slot until software clears both by writing STATUS with
+// bit 8 = 1 (Brambling-DEMOD ports and registers, sections Registers, Error rise and Where
+// requests meet). From the ports, the end of a symbol cannot be placed in the cycle in which the
+// core serves a clearing write, so this bench drives reg_file alone: it raises the symbol's
+// error-sum strobe in the cycle in which the request is served (reg_file's serve, read here)
+// and checks that the set wins and loads the new slot, with the flag clear or already set, that a
+// clearing write with a symbol that does not rise clears, and that a read served in the cycle of a
+// set returns the old value and the next read the new one. It also checks set, equal sums, the
+// first slot kept, bit 8 written 0, HOLD, and rst_n.
+// On copies of the changed RTL in which a meeting clear won, the meet kept the old slot, or an
+// equal sum set the flag, the bench failed.
+
+module err_rise_tb;
+
+  localparam real PERIOD = 11.198;
+  localparam logic [9:0] CONTROL_WORD = 10'h001;
+  localparam logic [9:0] STATUS_WORD = 10'h002;
+
+  logic        clk = 1'b0;
+  logic        rst_n = 1'b0;
+  logic        req = 1'b0;
+  logic [9:0]  req_addr = 10'h0;
+  logic [31:0] req_wdata = 32'h0;
+  logic        req_write = 1'b0;
+  logic        ack;
+  logic [31:0] ack_rdata;
+  logic        err_valid = 1'b0;
+  logic [4:0]  err_slot = 5'h0;
+  logic [31:0] err_sum0 = 32'h0;
+  logic [31:0] err_sum3 = 32'h0;
+  logic [31:0] restart_pending;
+  int          errors = 0;
+
+  always #(PERIOD / 2) clk = ~clk;
+
+  reg_file dut (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .scan_en         (1'b0),
+    .req             (req),
+    .req_addr        (req_addr),
+    .req_wdata       (req_wdata),
+    .req_write       (req_write),
+    .ack             (ack),
+    .ack_rdata       (ack_rdata),
+    .init_done       (1'b1),
+    .busy            (1'b0),
+    .restart_busy    (1'b0),
+    .symbol_done     (1'b0),
+    .restart_clear   (32'h0),
+    .err_valid       (err_valid),
+    .err_slot        (err_slot),
+    .err_sum0        (err_sum0),
+    .err_sum1        (32'h0),
+    .err_sum2        (32'h0),
+    .err_sum3        (err_sum3),
+    .drop_pulse      (1'b0),
+    .restart_pending (restart_pending)
+  );
+
+  // One symbol end: the error-sum strobe for one cycle
+  task automatic symbol_end(input logic [4:0] slot, input logic [31:0] sum0, input logic [31:0] sum3);
+    @(negedge clk);
+    err_valid = 1'b1;
+    err_slot = slot;
+    err_sum0 = sum0;
+    err_sum3 = sum3;
+    @(negedge clk);
+    err_valid = 1'b0;
+  endtask
+
+  // One access; with meet set, a symbol end is strobed in the cycle in which the request is served
+  task automatic access(input logic write, input logic [9:0] address, input logic [31:0] wdata,
+                        input bit meet, input logic [4:0] slot, input logic [31:0] sum0,
+                        input logic [31:0] sum3, output logic [31:0] value);
+    int cycles;
+    bit met;
+    @(negedge clk);
+    req_addr = address;
+    req_write = write;
+    req_wdata = wdata;
+    req = 1'b1;
+    cycles = 0;
+    met = 1'b0;
+    forever begin
+      @(negedge clk);
+      err_valid = 1'b0;
+      if (ack === 1'b1)
+        break;
+      if (meet && !met && dut.serve === 1'b1) begin
+        err_valid = 1'b1;
+        err_slot = slot;
+        err_sum0 = sum0;
+        err_sum3 = sum3;
+        met = 1'b1;
+      end
+      cycles++;
+      if (cycles > 20) begin
+        $display("ERROR: no acknowledge for word %0h", address);
+        errors++;
+        break;
+      end
+    end
+    if (meet && !met) begin
+      $display("ERROR: the symbol end did not meet the served request");
+      errors++;
+    end
+    value = ack_rdata;
+    req = 1'b0;
+    req_write = 1'b0;
+    while (ack !== 1'b0)
+      @(negedge clk);
+  endtask
+
+  task automatic read_status(output logic [31:0] value);
+    access(1'b0, STATUS_WORD, 32'h0, 1'b0, 5'h0, 32'h0, 32'h0, value);
+  endtask
+
+  task automatic write_word(input logic [9:0] address, input logic [31:0] wdata);
+    logic [31:0] unused;
+    access(1'b1, address, wdata, 1'b0, 5'h0, 32'h0, 32'h0, unused);
+  endtask
+
+  // Check ERR_RISE and ERR_RISE_SLOT in a STATUS value
+  task automatic expect_rise(input logic [31:0] value, input logic rise, input logic [4:0] slot, input string what);
+    if (value[8] !== rise || value[20:16] !== slot) begin
+      $display("ERROR: %s: ERR_RISE %b, ERR_RISE_SLOT %0d, expected %b and %0d", what, value[8], value[20:16], rise, slot);
+      errors++;
+    end else begin
+      $display("- %s: ERR_RISE %b, ERR_RISE_SLOT %0d", what, value[8], value[20:16]);
+    end
+  endtask
+
+  task automatic expect_status(input logic rise, input logic [4:0] slot, input string what);
+    logic [31:0] value;
+    read_status(value);
+    expect_rise(value, rise, slot, what);
+  endtask
+
+  initial begin
+    logic [31:0] value;
+
+    repeat (4) @(negedge clk);
+    rst_n = 1'b1;
+    repeat (4) @(negedge clk);
+    expect_status(1'b0, 5'd0, "after rst_n");
+
+    // Set, equal, first slot kept, bit 8 written 0, clear
+    symbol_end(5'd5, 32'd100, 32'd100);
+    expect_status(1'b0, 5'd0, "equal sums");
+    symbol_end(5'd7, 32'd100, 32'd101);
+    expect_status(1'b1, 5'd7, "last sum above the first");
+    symbol_end(5'd9, 32'd100, 32'd200);
+    symbol_end(5'd3, 32'd200, 32'd100);
+    expect_status(1'b1, 5'd7, "later symbols");
+    write_word(STATUS_WORD, 32'hFFFF_FEFF);
+    expect_status(1'b1, 5'd7, "write with bit 8 = 0");
+    write_word(STATUS_WORD, 32'h0000_0100);
+    expect_status(1'b0, 5'd0, "write with bit 8 = 1");
+
+    // HOLD stops the snapshot, not the flag
+    write_word(CONTROL_WORD, 32'h1);
+    symbol_end(5'd11, 32'd5, 32'd6);
+    expect_status(1'b1, 5'd11, "set while HOLD is 1");
+    write_word(CONTROL_WORD, 32'h0);
+    write_word(STATUS_WORD, 32'h0000_0100);
+    expect_status(1'b0, 5'd0, "cleared after HOLD");
+
+    // A clearing write and a rising symbol end in one cycle, with the flag set: the set wins
+    symbol_end(5'd4, 32'd1, 32'd2);
+    expect_status(1'b1, 5'd4, "set before the meet");
+    access(1'b1, STATUS_WORD, 32'h0000_0100, 1'b1, 5'd12, 32'd10, 32'd20, value);
+    expect_status(1'b1, 5'd12, "clear meets a rise, flag set");
+
+    // The same with the flag clear
+    write_word(STATUS_WORD, 32'h0000_0100);
+    expect_status(1'b0, 5'd0, "cleared");
+    access(1'b1, STATUS_WORD, 32'h0000_0100, 1'b1, 5'd13, 32'd10, 32'd20, value);
+    expect_status(1'b1, 5'd13, "clear meets a rise, flag clear");
+
+    // A clearing write with a symbol end that does not rise clears
+    access(1'b1, STATUS_WORD, 32'h0000_0100, 1'b1, 5'd14, 32'd20, 32'd20, value);
+    expect_status(1'b0, 5'd0, "clear meets an equal sum");
+
+    // A read served in the cycle of a set returns the old value, the next read the new one
+    access(1'b0, STATUS_WORD, 32'h0, 1'b1, 5'd15, 32'd1, 32'd9, value);
+    expect_rise(value, 1'b0, 5'd0, "read served in the cycle of the set");
+    expect_status(1'b1, 5'd15, "next read");
+
+    // rst_n clears both
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (2) @(negedge clk);
+    rst_n = 1'b1;
+    repeat (4) @(negedge clk);
+    expect_status(1'b0, 5'd0, "after a second rst_n");
+
+    if (errors == 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL: %0d errors", errors);
+    $finish;
+  end
+
+endmodule
--- /dev/null
+++ b/tests/unit/run_err_rise.sh
@@ -0,0 +1,28 @@
+#!/bin/bash
+# Unit test of the error-rise flag, on the sources of the revision that holds change 2
+set -u
+cd "$(dirname "$0")/../.."
+
+work=build/tb/err_rise
+rm -rf "$work"
+mkdir -p "$work"
+design=($(grep -Ev '^[[:space:]]*(#|//|$)' rtl/files.f) tests/unit/sdlclkp_model.sv tb/models/sram_2kbyte_model.sv)
+
+echo "building err_rise in $(pwd)"
+if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
+    -Wno-TIMESCALEMOD -Wno-MODDUP -j 4 --Mdir "$work/obj" --top-module err_rise_tb -o bench -Irtl \
+    "${design[@]}" tests/unit/err_rise_tb.sv > "$work/build.log" 2>&1; then
+  grep -m 3 "%Error" "$work/build.log"
+  echo "FAIL err_rise (build)"
+  exit 1
+fi
+
+echo "running err_rise"
+"$work/obj/bench" > "$work/run.log" 2>&1
+sed "s/^/  /" "$work/run.log"
+if grep -v "^- " "$work/run.log" | tail -n 1 | grep -qx "BENCH PASS"; then
+  echo "PASS err_rise"
+else
+  echo "FAIL err_rise"
+  exit 1
+fi
