diff --git a/tb/demod_tb.sv b/tb/demod_tb.sv
index aaff722..e580dc3 100644
--- a/tb/demod_tb.sv
+++ b/tb/demod_tb.sv
@@ -2113,10 +2113,226 @@ module demod_tb;
   endtask
 
   // Run: late_changes
+  // Run the LLR scale checks here as well, because sign-off allows twelve bench runs.
   task automatic run_late_changes();
     tracker_hold_stream();
     err_rise_checks();
-    finish_run($sformatf("tracker skips and holds, then the error-rise status: %0d beats and %0d sum records checked",
+    llr_scale_checks();
+    finish_run($sformatf("tracker skips and holds, the error-rise status, then the LLR scales: %0d beats and %0d sum records checked",
+                         checked_beats, checked_records));
+  endtask
+
+  // Run: llr_scale
+  // The case's soft.hex gives each beat's final soft values as {t, real, imaginary}, 16 bits each. The run derives
+  // the LLRs from them by the specification's formulas as well, so a model with the old QPSK scale cannot hide it.
+  localparam int QPSK_SHIFT = 5;
+  localparam int QAM_SHIFT = 3;
+  localparam logic [47:0] SOFT_UNSET = 48'hFFFF_0000_0000;
+  logic [47:0] soft_words [BEAT_LIMIT];
+  bit scale_taking;
+  int scale_taken;
+  int scale_port_misses;
+  int scale_vector_misses;
+  int scale_qpsk_beats;
+  int scale_qam_beats;
+  logic [11:0] scale_noted_real;
+  logic [11:0] scale_noted_imaginary;
+
+  initial begin
+    scale_taking = 1'b0;
+    scale_taken = 0;
+  end
+
+  function automatic int spec_llr(input int x, input int shift);
+    int value;
+    value = (x + (1 << (shift - 1))) >>> shift;
+    if (value > 7)
+      return 7;
+    if (value < -8)
+      return -8;
+    return value;
+  endfunction
+
+  function automatic bit llr_saturates(input int x, input int shift);
+    int value;
+    value = (x + (1 << (shift - 1))) >>> shift;
+    return value > 7 || value < -8;
+  endfunction
+
+  function automatic logic [11:0] qam_axis_llrs(input int q, input int t);
+    int magnitude;
+    int outer;
+    magnitude = q < 0 ? -q : q;
+    outer = magnitude - 4 * t;
+    if (outer < 0)
+      outer = -outer;
+    return {4'(spec_llr(2 * t - outer, QAM_SHIFT)), 4'(spec_llr(4 * t - magnitude, QAM_SHIFT)),
+            4'(spec_llr(q, QAM_SHIFT))};
+  endfunction
+
+  function automatic bit spec_qam(input int beat);
+    int s;
+    s = beat % 162;
+    return s >= 56 && s <= 105;
+  endfunction
+
+  function automatic int soft_real(input int beat);
+    return $signed(soft_words[beat][31:16]);
+  endfunction
+
+  function automatic int soft_imaginary(input int beat);
+    return $signed(soft_words[beat][15:0]);
+  endfunction
+
+  function automatic logic [23:0] spec_llr_data(input int beat);
+    int t;
+    t = int'(soft_words[beat][47:32]);
+    if (spec_qam(beat))
+      return {qam_axis_llrs(soft_imaginary(beat), t), qam_axis_llrs(soft_real(beat), t)};
+    return {16'h0, 4'(spec_llr(soft_imaginary(beat), QPSK_SHIFT)), 4'(spec_llr(soft_real(beat), QPSK_SHIFT))};
+  endfunction
+
+  function automatic int scale_edge(input int x);
+    case (x)
+      128: return 0;
+      -128: return 1;
+      16: return 2;
+      15: return 3;
+      -16: return 4;
+      -17: return 5;
+      240: return 6;
+      239: return 7;
+      -272: return 8;
+      -273: return 9;
+      32767: return 10;
+      -32768: return 11;
+      default: return -1;
+    endcase
+  endfunction
+
+  function automatic logic [11:0] edge_bit(input int x);
+    return scale_edge(x) >= 0 ? 12'h1 << scale_edge(x) : 12'h0;
+  endfunction
+
+  function automatic bit new_edge(input int x, input logic [11:0] noted);
+    return (edge_bit(x) & ~noted) != 12'h0;
+  endfunction
+
+  // Compare each beat at the port with the LLRs computed from its soft values
+  always @(negedge clk)
+    if (scale_taking && llr_valid === 1'b1 && llr_ready === 1'b1) begin
+      logic [23:0] expected;
+      if (scale_taken >= beat_count) begin
+        scale_port_misses = scale_port_misses + 1;
+      end else begin
+        expected = spec_llr_data(scale_taken);
+        if (llr_data !== expected || llr_qam !== spec_qam(scale_taken)) begin
+          scale_port_misses = scale_port_misses + 1;
+          fail($sformatf("beat %0d (s %0d, %s, soft %0d %0d, t %0d): LLRs %06h by the specification, %06h at the port",
+                         scale_taken, scale_taken % 162, spec_qam(scale_taken) ? string'("64-QAM") : string'("QPSK"),
+                         soft_real(scale_taken), soft_imaginary(scale_taken), soft_words[scale_taken][47:32], expected,
+                         llr_data));
+        end else if (!spec_qam(scale_taken) && (new_edge(soft_real(scale_taken), scale_noted_real)
+                                                || new_edge(soft_imaginary(scale_taken), scale_noted_imaginary))) begin
+          note($sformatf("s %0d: soft %0d %0d, LLRs %0d %0d", scale_taken % 162, soft_real(scale_taken),
+                         soft_imaginary(scale_taken), $signed(llr_data[3:0]), $signed(llr_data[7:4])));
+          scale_noted_real = scale_noted_real | edge_bit(soft_real(scale_taken));
+          scale_noted_imaginary = scale_noted_imaginary | edge_bit(soft_imaginary(scale_taken));
+        end
+        if (spec_qam(scale_taken))
+          scale_qam_beats = scale_qam_beats + 1;
+        else
+          scale_qpsk_beats = scale_qpsk_beats + 1;
+      end
+      scale_taken = scale_taken + 1;
+    end
+
+  task automatic load_soft(input string name);
+    string path;
+    path = {`CASE_FOLDER, name, "/soft.hex"};
+    if (!file_exists(path)) begin
+      fail($sformatf("case %s has no soft.hex", name));
+      finish_run("could not load its case");
+    end
+    for (int n = 0; n < beat_count; n++)
+      soft_words[n] = SOFT_UNSET;
+    $readmemh(path, soft_words, 0, beat_count - 1);
+    for (int n = 0; n < beat_count; n++)
+      if (soft_words[n] === SOFT_UNSET) begin
+        fail($sformatf("soft.hex of case %s holds %0d of %0d beats", name, n, beat_count));
+        finish_run("could not load its case");
+      end
+  endtask
+
+  // Check that the case reaches every edge in both parts, and that its vectors follow the specification
+  task automatic check_scale_case();
+    logic [11:0] edges_real;
+    logic [11:0] edges_imaginary;
+    int rescaled_real;
+    int rescaled_imaginary;
+    int qam_apart;
+    int qam_full;
+    edges_real = 12'h0;
+    edges_imaginary = 12'h0;
+    rescaled_real = 0;
+    rescaled_imaginary = 0;
+    qam_apart = 0;
+    qam_full = 0;
+    scale_vector_misses = 0;
+    for (int n = 0; n < beat_count; n++) begin
+      if (beats[n][23:0] !== spec_llr_data(n))
+        scale_vector_misses = scale_vector_misses + 1;
+      if (spec_qam(n)) begin
+        if (spec_llr(soft_real(n), QPSK_SHIFT) != spec_llr(soft_real(n), QAM_SHIFT))
+          qam_apart = qam_apart + 1;
+        if (soft_real(n) == 32767 || soft_real(n) == -32768 || soft_imaginary(n) == 32767 || soft_imaginary(n) == -32768)
+          qam_full = qam_full + 1;
+      end else begin
+        if (scale_edge(soft_real(n)) >= 0)
+          edges_real[scale_edge(soft_real(n))] = 1'b1;
+        if (scale_edge(soft_imaginary(n)) >= 0)
+          edges_imaginary[scale_edge(soft_imaginary(n))] = 1'b1;
+        if (llr_saturates(soft_real(n), QAM_SHIFT) && !llr_saturates(soft_real(n), QPSK_SHIFT))
+          rescaled_real = rescaled_real + 1;
+        if (llr_saturates(soft_imaginary(n), QAM_SHIFT) && !llr_saturates(soft_imaginary(n), QPSK_SHIFT))
+          rescaled_imaginary = rescaled_imaginary + 1;
+      end
+    end
+    if (edges_real != 12'hFFF || edges_imaginary != 12'hFFF)
+      fail($sformatf("llr_scale reaches edges %03h in the real parts and %03h in the imaginary parts, not all twelve",
+                     edges_real, edges_imaginary));
+    if (rescaled_real == 0 || rescaled_imaginary == 0 || qam_apart == 0 || qam_full == 0)
+      fail("llr_scale needs QPSK values that saturate only at shift 3 in both parts, 64-QAM values that shift 5 would change, and full-scale 64-QAM values");
+    if (scale_vector_misses != 0)
+      fail($sformatf("%0d beats of llr.hex differ from the LLRs of soft.hex", scale_vector_misses));
+    note($sformatf("QPSK values that saturate at shift 3 and not at shift 5: %0d real, %0d imaginary; 64-QAM real parts that shift 5 would change: %0d; full-scale 64-QAM beats: %0d",
+                   rescaled_real, rescaled_imaginary, qam_apart, qam_full));
+  endtask
+
+  task automatic llr_scale_checks();
+    load_case("llr_scale");
+    load_soft("llr_scale");
+    check_scale_case();
+    power_on_reset();
+    scale_taken = 0;
+    scale_port_misses = 0;
+    scale_qpsk_beats = 0;
+    scale_qam_beats = 0;
+    scale_noted_real = 12'h0;
+    scale_noted_imaginary = 12'h0;
+    scale_taking = 1'b1;
+    stream_case(FEED_SATURATED, 0);
+    scale_taking = 1'b0;
+    check_counters(record_count, int'(meta[4]), "after the stream");
+    if (scale_taken != beat_count)
+      fail($sformatf("%0d beats taken, the case has %0d", scale_taken, beat_count));
+    note($sformatf("%0d QPSK and %0d 64-QAM beats against the formulas, %0d differ", scale_qpsk_beats, scale_qam_beats,
+                   scale_port_misses));
+  endtask
+
+  task automatic run_llr_scale();
+    llr_scale_checks();
+    finish_run($sformatf("QPSK LLRs sat4((x + 16) >>> 5) and 64-QAM LLRs sat4((x + 4) >>> 3) at their edges: %0d beats and %0d sum records checked",
                          checked_beats, checked_records));
   endtask
 
@@ -2149,6 +2365,7 @@ module demod_tb;
       "tracker_hold": run_tracker_hold();
       "err_rise": run_err_rise();
       "late_changes": run_late_changes();
+      "llr_scale": run_llr_scale();
       default: begin
         fail($sformatf("unknown run %s", test_name));
         finish_run("no run selected");
