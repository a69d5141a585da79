diff --git a/model/README.rst b/model/README.rst
index 04f5062..0101290 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -27,8 +27,9 @@ You need Python 3 and numpy. Run both scripts from the repository root:
 ``check_model.py`` prints each check with its figures and ends with a non-zero
 exit status if any check fails. ``gen_cases.py`` rewrites every folder in
 ``tests/cases/``. The seeds are fixed, so two runs give identical files. It prints,
-for each case, the sizes it wrote and the decision quality of every symbol, and
-it fails if a case does not meet its purpose.
+for each case, the sizes it wrote and the decision quality of every symbol, with
+the tracker's skipped subcarriers and the first held subcarrier, and it fails if a
+case does not meet its purpose.
 
 Checks
 ------
@@ -55,6 +56,12 @@ Checks
      - A 1 kHz tone through the host estimator matches the tone scaled by the window's real gain,
        so the window has no delay.
      - 72.4 dB below the tone
+   * - tracker skip and hold
+     - Errors exactly on the skip limit update every estimate, one step above it they skip. With
+       23 skips at subcarriers 0 to 22 nothing is held. With the 24th skip at subcarrier 24, its
+       partner 25 and every later subcarrier are held, and with the 24th at 25, subcarrier 24
+       still moves.
+     - 162, 139, 1 and 2 estimates move
 
 You can see each check fail with ``--fault NAME``. Each fault below was run and
 made its check fail as shown.
@@ -72,6 +79,13 @@ made its check fail as shown.
        of 0.005 to 0.010, and the error sums stay flat (1045, 1043, 1043, 1043).
    * - ``window-late``
      - The window sum lags by one sample. The tone is matched only to 17.4 dB.
+   * - ``hold-from-23``
+     - The tracker holds from 23 skips. With 23 skips no estimate moves.
+   * - ``skip-at-equal``
+     - An error on the limit is skipped. No estimate moves.
+   * - ``hold-by-word``
+     - The tracker holds from the word after the 24th skip. With the 24th skip at subcarrier
+       24, subcarrier 25 still moves.
 
 The generator's own checks were also seen to fail, each on one bad input: a
 channel of gain 0.5 at 40 degrees on every subcarrier (29% wrong decisions), a
@@ -217,7 +231,13 @@ comment lines of ``meta.hex`` describe the case and give the framing drop count.
 Every case decides all transmitted points correctly in its final pass. The error
 sums fall from pass 0 to pass 1, and passes 1 to 3 are equal when the decisions
 no longer change. Across the repeats of a slot they fall as the tracker follows
-the channel (slot 2 of the workload: 365,272, 277,914 and 214,948 in pass 3).
+the channel (slot 2 of the workload: 365,272, 345,030 and 331,623 in pass 3).
+The tracker's skip rule slows that. Slot 17 of the workload and the restart
+case's third symbol skip 55 or 56 subcarriers and are held from subcarrier 24.
+Slot 2 of the workload and the first two symbols of the restart case skip 34 to
+44 and are held from subcarriers 142 to 148. Slot 30 skips 14 or 21 and is never
+held, and neither are the nominal, malformed and amplitude cases, which skip at
+most 15.
 
 The amplitude cases show the inverse transform's gain at the ports. Their
 in-phase pair reaches the host estimate in pass 0 and is removed from it by the
@@ -227,8 +247,8 @@ leave the sums near their pass 0 value.
 
 In the restart case the third symbol comes from a new station on slot 11, whose
 carrier rises from zero. Without the restart the slot's old history and
-estimates would change 62 of its 162 LLR beats and raise its pass 3 error sum
-from 433,994 to 1,087,495.
+estimates would change 61 of its 162 LLR beats and raise its pass 3 error sum
+from 433,994 to 972,780.
 
 Framing
 -------
diff --git a/model/check_model.py b/model/check_model.py
index 69b87e9..c6b11ff 100755
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -10,7 +10,8 @@ import numpy
 import demod_model as model
 import station
 
-FAULTS = ("forward-twiddle-conjugate", "inverse-scaled", "window-late")
+FAULTS = ("forward-twiddle-conjugate", "inverse-scaled", "window-late", "hold-from-23", "skip-at-equal",
+          "hold-by-word")
 
 
 # Injected faults
@@ -33,6 +34,26 @@ def late_window_sums(residual):
     return [sum(residual[n - 1:n + 2 * model.WINDOW_HALF]) if n else sum(residual[0:28]) for n in range(model.POINTS)]
 
 
+def skipped_at_equal(g, e, qam):
+    return e[0] * e[0] + e[1] * e[1] >= model.skip_limit(g, qam)
+
+
+def word_held_track(estimates, errors, points, qams):
+    updated = list(estimates)
+    skips = 0
+    held_from = None
+    for w in range(model.ESTIMATE_WORDS):
+        held = skips >= model.SKIP_LIMIT
+        if held and held_from is None:
+            held_from = 2 * w
+        for s in (2 * w, 2 * w + 1):
+            skip = model.skipped(estimates[s], errors[s], qams[s])
+            if not held and not skip:
+                updated[s] = model.track(estimates[s], errors[s], points[s])
+            skips += int(skip)
+    return updated, skips, held_from
+
+
 def inject(fault):
     if fault == "forward-twiddle-conjugate":
         model.forward_transform = conjugate_twiddle_forward
@@ -40,6 +61,12 @@ def inject(fault):
         model.inverse_transform = scaled_inverse
     elif fault == "window-late":
         model.window_sums = late_window_sums
+    elif fault == "hold-from-23":
+        model.SKIP_LIMIT = 23
+    elif fault == "skip-at-equal":
+        model.skipped = skipped_at_equal
+    elif fault == "hold-by-word":
+        model.track_symbol = word_held_track
 
 
 # Checks
@@ -128,6 +155,47 @@ def check_window():
     return aligned > 20.0
 
 
+def tracked_symbol(large_errors):
+    estimates = [(model.ESTIMATE_ONE, 0)] * model.SUBCARRIERS
+    qams = [56 <= s <= 105 for s in range(model.SUBCARRIERS)]
+    points = [(224, 224) if qam else (128, 128) for qam in qams]
+
+    # Put every other error exactly on the limit, t = 32 so e2 = 8t = 256 (64-QAM) or 128t = 4096 (QPSK)
+    errors = [(16, 0) if qam else (64, 0) for qam in qams]
+    for s, error in large_errors.items():
+        errors[s] = error
+    updated, skips, held_from = model.track_symbol(estimates, errors, points, qams)
+    moved = [s for s in range(model.SUBCARRIERS) if updated[s] != estimates[s]]
+    return moved, skips, held_from
+
+
+def check_skip_hold():
+    everyone = list(range(model.SUBCARRIERS))
+
+    # Check errors on the limit and one step above it
+    moved, skips, held_from = tracked_symbol({})
+    print("  errors on the limit: %d of %d estimates move, %d skips" % (len(moved), model.SUBCARRIERS, skips))
+    passed = moved == everyone and skips == 0
+    moved, skips, held_from = tracked_symbol({3: (64, 1), 60: (16, 1)})
+    print("  errors one above the limit on subcarriers 3 (QPSK) and 60 (64-QAM): %d skips, still %s"
+          % (skips, [s for s in (3, 60) if s not in moved]))
+    passed = passed and skips == 2 and moved == [s for s in everyone if s not in (3, 60)]
+
+    # Check 23 skips, then the 24th on the even and on the odd half of word 12
+    large = (200, 0)
+    moved, skips, held_from = tracked_symbol({s: large for s in range(23)})
+    print("  23 skips: %d estimates move, held from %s"
+          % (len(moved), "none" if held_from is None else "subcarrier %d" % held_from))
+    passed = passed and moved == everyone[23:] and held_from is None
+    moved, skips, held_from = tracked_symbol({s: large for s in list(range(23)) + [24]})
+    print("  24th skip at subcarrier 24: estimates %s move, held from subcarrier %s" % (moved, held_from))
+    passed = passed and moved == [23] and held_from == 25
+    moved, skips, held_from = tracked_symbol({s: large for s in list(range(23)) + [25]})
+    print("  24th skip at subcarrier 25: estimates %s move, held from subcarrier %s" % (moved, held_from))
+    passed = passed and moved == [23, 24] and held_from == 26
+    return passed
+
+
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("--fault", choices=FAULTS, help="inject a known fault to see the checks fail")
@@ -140,7 +208,8 @@ def main():
     checks = [("forward transform", lambda: check_forward(rng)),
               ("inverse amplitude", check_amplitude),
               ("error sums fall", check_error_sums),
-              ("host window phase", check_window)]
+              ("host window phase", check_window),
+              ("tracker skip and hold", check_skip_hold)]
     failures = 0
     for name, check in checks:
         print("check %s" % name)
diff --git a/model/demod_model.py b/model/demod_model.py
index d072992..11fd67e 100644
--- a/model/demod_model.py
+++ b/model/demod_model.py
@@ -16,6 +16,9 @@ ESTIMATE_ONE = 64
 QPSK_LEVEL = 128
 QAM_UNIT = 32
 TRACKER_SHIFT = 12
+SKIP_LIMIT = 24
+SKIP_QAM_UNITS = 8
+SKIP_QPSK_UNITS = 128
 PASSES = 4
 
 
@@ -212,13 +215,41 @@ def track(g, e, p):
     return (sat8(g[0] + ((dr + 2048) >> TRACKER_SHIFT)), sat8(g[1] + ((di + 2048) >> TRACKER_SHIFT)))
 
 
+def skip_limit(g, qam):
+    t = constellation_unit(g)
+    return SKIP_QAM_UNITS * t if qam else SKIP_QPSK_UNITS * t
+
+
+def skipped(g, e, qam):
+    return e[0] * e[0] + e[1] * e[1] > skip_limit(g, qam)
+
+
+def track_symbol(estimates, errors, points, qams):
+    updated = list(estimates)
+    skips = 0
+    held_from = None
+    for s in range(SUBCARRIERS):
+
+        # Hold every subcarrier after the SKIP_LIMIT-th skip, the odd half of its word included
+        held = skips >= SKIP_LIMIT
+        if held and held_from is None:
+            held_from = s
+        skip = skipped(estimates[s], errors[s], qams[s])
+        if not held and not skip:
+            updated[s] = track(estimates[s], errors[s], points[s])
+        skips += int(skip)
+    return updated, skips, held_from
+
+
 def equalize(spectrum, host_spectrum, estimates, pass_index, slot):
     final = pass_index == PASSES - 1
     digital = [(0, 0)] * POINTS
     total = 0
     beats = []
     decisions = []
-    updated = list(estimates)
+    errors = [None] * SUBCARRIERS
+    points = [None] * SUBCARRIERS
+    qams = [None] * SUBCARRIERS
     for k in DIGITAL_BINS:
         s = subcarrier_of_bin(k)
         qam = is_qam(k)
@@ -236,10 +267,18 @@ def equalize(spectrum, host_spectrum, estimates, pass_index, slot):
         if final:
             beats.append({"first": int(s == 0), "last": int(s == SUBCARRIERS - 1), "qam": int(qam),
                           "slot": slot, "data": pack_llrs(u, t, qam)})
-            updated[s] = track(g, e, p)
+            errors[s] = e
+            points[s] = p
+            qams[s] = qam
         else:
             digital[bitrev(k)] = r
-    return {"sum": total, "digital": digital, "beats": beats, "decisions": decisions, "estimates": updated}
+
+    # Update the estimates after the final pass
+    updated, skips, held_from = list(estimates), 0, None
+    if final:
+        updated, skips, held_from = track_symbol(estimates, errors, points, qams)
+    return {"sum": total, "digital": digital, "beats": beats, "decisions": decisions, "estimates": updated,
+            "skips": skips, "held_from": held_from}
 
 
 # Per-slot state
@@ -293,7 +332,8 @@ class Demodulator:
         state.history = new_history
         state.estimates = passes[-1]["estimates"]
         return {"slot": slot, "sums": sums, "beats": passes[-1]["beats"],
-                "decisions": [result["decisions"] for result in passes]}
+                "decisions": [result["decisions"] for result in passes],
+                "skips": passes[-1]["skips"], "held_from": passes[-1]["held_from"]}
 
 
 # Sample framing
diff --git a/model/gen_cases.py b/model/gen_cases.py
index ba7ad98..c3200e6 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -193,7 +193,9 @@ def summarize(case, results, drops):
         errors = decision_errors(result, points)
         total_errors += errors
         sums = " ".join("%9d" % total for total in result["sums"])
-        print("  symbol %d slot %2d  wrong %3d of %d  sums %s" % (index, slot, errors, model.SUBCARRIERS, sums))
+        held = "none" if result["held_from"] is None else "from subcarrier %d" % result["held_from"]
+        print("  symbol %d slot %2d  wrong %3d of %d  sums %s  skips %3d, held %s"
+              % (index, slot, errors, model.SUBCARRIERS, sums, result["skips"], held))
     rate = total_errors / float(model.SUBCARRIERS * len(results))
     qpsk, qam = llr_saturation(results)
     print("  symbol error rate %.4f, saturated LLRs: QPSK %.2f, 64-QAM %.2f"
