diff --git a/model/README.rst b/model/README.rst
index a24a920..f98056a 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -17,19 +17,28 @@ result. The transforms work on 256-entry arrays indexed as in the specification
 Running
 -------
 
-You need Python 3 and numpy. Run both scripts from the repository root:
+You need Python 3 and numpy. Run the scripts from the repository root:
 
 .. code-block:: sh
 
    python3 model/check_model.py
    python3 model/gen_cases.py
+   python3 model/llr_scale.py
 
 ``check_model.py`` prints each check with its figures and ends with a non-zero
 exit status if any check fails. ``gen_cases.py`` rewrites every folder in
 ``tests/cases/``. The seeds are fixed, so two runs give identical files. It prints,
 for each case, the sizes it wrote and the decision quality of every symbol, with
 the tracker's skipped subcarriers and the first held subcarrier, and it fails if a
-case does not meet its purpose.
+case does not meet its purpose. For each case it also gives the share of LLRs at
+full scale (7 or -8), for QPSK with the lowest and highest share of a symbol.
+
+``llr_scale.py`` writes nothing. It runs the workload case, or the stimulus cases
+that you name, with QPSK LLRs at the 64-QAM shift of 3 and at their own shift of 5,
+and prints how many QPSK LLRs are at full scale, in all and for each symbol, and
+how often each value occurs. On the workload case 1,757 of 1,792 (98.0%, 95.1% to
+100.0% a symbol) are at full scale with a shift of 3, and 58 (3.2%, 0% to 10.3% a
+symbol) with a shift of 5, where no QPSK LLR is smaller than 2 in magnitude.
 
 Checks
 ------
@@ -66,6 +75,10 @@ Checks
      - Equal and falling sums leave ``ERR_RISE`` at 0, the first rising slot is kept until a
        clear, and a rise in the cycle of a clear sets the bit with its own slot.
      - 8 steps as specified
+   * - LLR scale
+     - QPSK LLRs are ``sat4((x + 16) >>> 5)`` and 64-QAM ones ``sat4((x + 4) >>> 3)``, on both
+       sides of each rounding step and at both ends of the range.
+     - 17 values as specified, 4 for a QPSK point at t = 32
 
 You can see each check fail with ``--fault NAME``. Each fault below was run and
 made its check fail as shown.
@@ -92,6 +105,11 @@ made its check fail as shown.
        24, subcarrier 25 still moves.
    * - ``rise-on-equal``
      - Equal sums set ``ERR_RISE``. Slot 3 is flagged by its equal sums.
+   * - ``qpsk-llr-shift-3``
+     - QPSK LLRs take the 64-QAM shift. 7 of the 9 QPSK values are wrong, 7 in place of 4 at
+       128.
+   * - ``qam-llr-shift-5``
+     - 64-QAM LLRs take the QPSK shift. 6 of the 8 64-QAM values are wrong.
 
 The generator's own checks were also seen to fail, each on one bad input: a
 channel of gain 0.5 at 40 degrees on every subcarrier (29% wrong decisions), a
@@ -265,7 +283,7 @@ leave the sums near their pass 0 value.
 
 In the restart case the third symbol comes from a new station on slot 11, whose
 carrier rises from zero. Without the restart the slot's old history and
-estimates would change 61 of its 162 LLR beats and raise its pass 3 error sum
+estimates would change 140 of its 162 LLR beats and raise its pass 3 error sum
 from 433,994 to 972,780.
 
 Framing
diff --git a/model/check_model.py b/model/check_model.py
index 4255676..81cd7ba 100755
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -11,7 +11,7 @@ import demod_model as model
 import station
 
 FAULTS = ("forward-twiddle-conjugate", "inverse-scaled", "window-late", "hold-from-23", "skip-at-equal",
-          "hold-by-word", "rise-on-equal")
+          "hold-by-word", "rise-on-equal", "qpsk-llr-shift-3", "qam-llr-shift-5")
 
 
 # Injected faults
@@ -69,6 +69,10 @@ def inject(fault):
         model.track_symbol = word_held_track
     elif fault == "rise-on-equal":
         model.error_rises = lambda sums: sums[model.PASSES - 1] >= sums[0]
+    elif fault == "qpsk-llr-shift-3":
+        model.QPSK_LLR_SHIFT = 3
+    elif fault == "qam-llr-shift-5":
+        model.QAM_LLR_SHIFT = 5
 
 
 # Checks
@@ -218,6 +222,23 @@ def check_error_rise():
     return passed
 
 
+def check_llr_scale():
+
+    # Take each rounding step and both ends of the range, QPSK at t = 32 where a point lies at 128
+    steps = [(False, 128, 4), (False, 15, 0), (False, 16, 1), (False, -16, 0), (False, -17, -1),
+             (False, 207, 6), (False, 208, 7), (False, -240, -7), (False, -241, -8),
+             (True, 3, 0), (True, 4, 1), (True, -4, 0), (True, -5, -1), (True, 51, 6), (True, 52, 7),
+             (True, -60, -7), (True, -61, -8)]
+    passed = True
+    for qam, q, expected in steps:
+        value = model.axis_llrs(q, 32, qam)[0]
+        passed = passed and value == expected
+        if value != expected:
+            print("  %s la of %d: %d, expected %d" % ("64-QAM" if qam else "QPSK", q, value, expected))
+    print("  %d axis values, QPSK la of 128 is %d" % (len(steps), model.axis_llrs(128, 32, False)[0]))
+    return passed
+
+
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("--fault", choices=FAULTS, help="inject a known fault to see the checks fail")
@@ -232,7 +253,8 @@ def main():
               ("error sums fall", check_error_sums),
               ("host window phase", check_window),
               ("tracker skip and hold", check_skip_hold),
-              ("error rise status", check_error_rise)]
+              ("error rise status", check_error_rise),
+              ("LLR scale", check_llr_scale)]
     failures = 0
     for name, check in checks:
         print("check %s" % name)
diff --git a/model/demod_model.py b/model/demod_model.py
index e9d7f6c..6287bf9 100644
--- a/model/demod_model.py
+++ b/model/demod_model.py
@@ -15,6 +15,8 @@ WINDOW_GAIN = 2260
 ESTIMATE_ONE = 64
 QPSK_LEVEL = 128
 QAM_UNIT = 32
+QAM_LLR_SHIFT = 3
+QPSK_LLR_SHIFT = 5
 TRACKER_SHIFT = 12
 SKIP_LIMIT = 24
 SKIP_QAM_UNITS = 8
@@ -183,14 +185,14 @@ def slice_axis(q, t, qam):
     return (2 * level - 7) * QAM_UNIT
 
 
-def llr(x):
-    return sat4((x + 4) >> 3)
+def llr(x, shift):
+    return sat4((x + (1 << (shift - 1))) >> shift)
 
 
 def axis_llrs(q, t, qam):
     if not qam:
-        return [llr(q)]
-    return [llr(q), llr(4 * t - abs(q)), llr(2 * t - abs(abs(q) - 4 * t))]
+        return [llr(q, QPSK_LLR_SHIFT)]
+    return [llr(q, QAM_LLR_SHIFT), llr(4 * t - abs(q), QAM_LLR_SHIFT), llr(2 * t - abs(abs(q) - 4 * t), QAM_LLR_SHIFT)]
 
 
 def pack_llrs(u, t, qam):
diff --git a/model/gen_cases.py b/model/gen_cases.py
index b448d7b..6baa923 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -214,8 +214,9 @@ def summarize(case, results, drops):
               % (index, slot, errors, model.SUBCARRIERS, sums, result["skips"], held))
     rate = total_errors / float(model.SUBCARRIERS * len(results))
     qpsk, qam = llr_saturation(results)
-    print("  symbol error rate %.4f, saturated LLRs: QPSK %.2f, 64-QAM %.2f"
-          % (rate, qpsk[0] / float(qpsk[1]), qam[0] / float(qam[1])))
+    shares = [tally[0] / float(tally[1]) for tally, _ in (llr_saturation([result]) for result in results)]
+    print("  symbol error rate %.4f, saturated LLRs: QPSK %.3f (%.3f to %.3f a symbol), 64-QAM %.2f"
+          % (rate, qpsk[0] / float(qpsk[1]), min(shares), max(shares), qam[0] / float(qam[1])))
 
     # Check the case against its purpose, where a rising case lies outside the limits of operation
     rising = [index for index, result in enumerate(results) if model.error_rises(result["sums"])]
diff --git a/model/llr_scale.py b/model/llr_scale.py
new file mode 100755
index 0000000..a230247
--- /dev/null
+++ b/model/llr_scale.py
@@ -0,0 +1,55 @@
+#!/usr/bin/env python3
+# QPSK LLR scale report
+
+import collections
+import sys
+
+import demod_model as model
+import gen_cases
+
+CASES = {"workload": gen_cases.workload_case, "nominal": gen_cases.nominal_case,
+         "malformed": gen_cases.malformed_case, "restart": gen_cases.restart_case}
+
+
+def qpsk_values(result):
+    values = []
+    for beat in result["beats"]:
+        if not beat["qam"]:
+            for position in range(2):
+                nibble = (beat["data"] >> (4 * position)) & 0xF
+                values.append(nibble - 16 if nibble & 0x8 else nibble)
+    return values
+
+
+def report(name, shift):
+    model.QPSK_LLR_SHIFT = shift
+    results, _ = gen_cases.run_case(CASES[name]())
+    symbols = [qpsk_values(result) for result in results]
+    shares = [sum(1 for value in values if value in (7, -8)) / float(len(values)) for values in symbols]
+    values = [value for symbol in symbols for value in symbol]
+    full = sum(1 for value in values if value in (7, -8))
+    print("  shift %d: %d of %d at full scale (%.1f%%), %.1f%% to %.1f%% a symbol"
+          % (shift, full, len(values), 100.0 * full / len(values), 100.0 * min(shares), 100.0 * max(shares)))
+    print("    by symbol: %s" % " ".join("%.1f" % (100.0 * share) for share in shares))
+    counts = collections.Counter(values)
+    print("    by value: %s" % " ".join("%d:%d" % (value, counts[value]) for value in range(-8, 8)))
+
+
+def main():
+    names = sys.argv[1:] or ["workload"]
+    for name in names:
+        if name not in CASES:
+            print("llr_scale: no case %s, choose from %s" % (name, " ".join(CASES)))
+            return 2
+
+    # Run each case at the 64-QAM shift and at the QPSK shift
+    shifts = (model.QAM_LLR_SHIFT, model.QPSK_LLR_SHIFT)
+    for name in names:
+        print("case %s: QPSK LLRs at 7 or -8" % name)
+        for shift in shifts:
+            report(name, shift)
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
