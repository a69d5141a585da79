--- a/model/eco_cases.py
+++ b/model/eco_cases.py
@@ -1,6 +1,7 @@
 # ECO test vector generator
 
 import math
+import os
 import sys
 
 import numpy
@@ -235,6 +236,133 @@
     return 0
 
 
+# QPSK LLR scale
+
+LLR_SCALE_SLOT = 14
+
+# Soft values of chosen QPSK bins (real, imaginary) at the rounding and saturation edges of
+# sat4((x + 16) >>> 5), and of chosen 64-QAM bins at the edges of la, lb and lc with t = 32.
+# Each bin k <= 128 is sent with its mirror 256 - k, which takes the negated real part.
+LLR_SCALE_QPSK = ((128, -128), (16, 128), (15, 16), (17, 15), (240, -16), (239, -17), (272, 240), (273, 239),
+                  (48, -272), (49, -273), (208, 47), (207, -49), (60, 1000), (4000, -4000))
+LLR_SCALE_QAM = ((124, -125), (68, 69), (4, -5), (3, -4), (60, 59), (197, -196), (264, -61), (121, -60))
+LLR_SCALE_EDGES = (128, -128, 16, 15, -16, -17, 240, 239, -272, -273, 32767, -32768)
+
+# Full-scale soft values, one bin a symbol of its own slot, because a second tone at that level would clip
+LLR_SCALE_FULL = ((35, (32767, -256)), (35, (-256, 32767)), (35, (-32768, 256)), (35, (256, -32768)), (62, (-32768, 300)),
+                  (62, (300, 32767)))
+
+
+def llr_scale_goals():
+    goals = {}
+    for n, (real, imaginary) in enumerate(LLR_SCALE_QPSK):
+        goals[3 + 4 * n] = (real, imaginary)
+    for n, (real, imaginary) in enumerate(LLR_SCALE_QAM):
+        goals[58 + 3 * n] = (real, imaginary)
+    for k in list(goals):
+        goals[model.POINTS - k] = (-goals[k][0], goals[k][1])
+    return goals
+
+
+def final_soft(samples, state):
+    spectrum = model.forward_transform(model.receive_place(samples))
+    digital_time = None
+    for pass_index in range(model.PASSES):
+        host, _ = model.host_estimate(samples, digital_time, state.history)
+        host_spectrum = model.forward_transform(host)
+        if pass_index == model.PASSES - 1:
+            break
+        result = model.equalize(spectrum, host_spectrum, state.estimates, pass_index, 0)
+        digital_time = model.inverse_transform(result["digital"])
+    soft = {}
+    for k in model.DIGITAL_BINS:
+        g = state.estimates[model.subcarrier_of_bin(k)]
+        soft[k] = (model.equalize_bin(spectrum[k], host_spectrum[k], g)[1], model.constellation_unit(g))
+    return soft
+
+
+def aimed_symbol(source, state, sent, goals):
+    sent = {k: complex(*point) for k, point in sent.items()}
+    first_index = source.index
+    for attempt in range(40):
+        source.index = first_index
+        samples, _ = source.symbol({k: (point.real, point.imag) for k, point in sent.items()})
+        soft = final_soft(samples, state)
+        misses = [k for k in goals if soft[k][0] != goals[k]]
+        if not misses:
+            return samples, soft
+
+        # Move a bin by its whole miss, and by half once it is close, since a whole step can swap two rounding errors
+        for k in misses:
+            miss = complex(goals[k][0] - soft[k][0][0], goals[k][1] - soft[k][0][1])
+            sent[k] += miss if abs(miss) > 4 else 0.5 * miss
+    raise SystemExit("llr_scale: bins %s miss their soft values after 40 attempts" % misses)
+
+
+def spec_llr(x, shift):
+    return max(-8, min(7, (x + (1 << (shift - 1))) >> shift))
+
+
+def spec_llr_data(u, t, qam):
+    if qam:
+        nibbles = []
+        for q in u:
+            nibbles += [spec_llr(q, 3), spec_llr(4 * t - abs(q), 3), spec_llr(2 * t - abs(abs(q) - 4 * t), 3)]
+    else:
+        nibbles = [spec_llr(u[0], 5), spec_llr(u[1], 5)]
+    return sum((value & 0xF) << (4 * position) for position, value in enumerate(nibbles))
+
+
+def llr_scale_case():
+    case = Case("llr_scale", 0, ["QPSK and 64-QAM soft values at the rounding and saturation edges of the LLRs:",
+                                 "mirrored pairs without a host or noise on slot 14, then one full-scale bin a slot"])
+    source = station.Station(903, carrier=0.0)
+    sent, _ = mirrored_points(source.rng)
+    sent.update(llr_scale_goals())
+    symbols = [(LLR_SCALE_SLOT, sent, llr_scale_goals())]
+    for n, (k, goal) in enumerate(LLR_SCALE_FULL):
+        symbols.append((LLR_SCALE_SLOT + 1 + n, {k: goal}, {k: goal}))
+    case.soft = []
+    for slot, sent, goals in symbols:
+        samples, soft = aimed_symbol(source, model.SlotState(), sent, goals)
+        decided = {}
+        for k, (u, t) in soft.items():
+            decided[k] = (model.slice_axis(u[0], t, model.is_qam(k)), model.slice_axis(u[1], t, model.is_qam(k)))
+        case.add_symbol(slot, samples, decided)
+        case.soft += [soft[k] for k in model.DIGITAL_BINS]
+    case.check = check_llr_scale_case
+    return case
+
+
+def check_llr_scale_case(case, results):
+    beats = [beat for result in results for beat in result["beats"]]
+    disagree = [n for n, (beat, (u, t)) in enumerate(zip(beats, case.soft))
+                if beat["data"] != spec_llr_data(u, t, beat["qam"])]
+
+    # Count the QPSK values that saturate at shift 3 and not at shift 5, and the edges reached, per axis
+    for axis, name in enumerate(("real", "imaginary")):
+        values = [u[axis] for beat, (u, t) in zip(beats, case.soft) if not beat["qam"]]
+        rescaled = sum(1 for x in values if not -8 <= (x + 4) >> 3 <= 7 and -8 <= (x + 16) >> 5 <= 7)
+        missing = [x for x in LLR_SCALE_EDGES if x not in values]
+        full = [u[axis] for beat, (u, t) in zip(beats, case.soft) if beat["qam"] and abs(u[axis]) >= 32767]
+        print("  %s parts: %d QPSK values saturate at shift 3 and not at shift 5, edges missing %s, %d full-scale 64-QAM"
+              % (name, rescaled, missing or "none", len(full)))
+        if rescaled == 0 or missing or not full:
+            print("  FAIL: the %s parts miss the edges of the LLRs" % name)
+            return 1
+    print("  %d of %d beats differ from the specification's LLRs" % (len(disagree), len(beats)))
+    if disagree or len(beats) != len(case.soft):
+        print("  FAIL: the model's LLRs differ from sat4((x + 16) >>> 5) on QPSK or sat4((x + 4) >>> 3) on 64-QAM")
+        return 1
+    return 0
+
+
+def write_soft(case):
+    path = os.path.join(gen_cases.CASES_DIRECTORY, case.name, "soft.hex")
+    lines = ["%04x%04x%04x" % (t, u[0] & 0xFFFF, u[1] & 0xFFFF) for u, t in case.soft]
+    gen_cases.write_lines(path, lines, ["t, real and imaginary soft value of each beat's final pass"])
+
+
 # Tracker rules read from the change, and wrong readings that the tracker case must tell apart
 
 CONTRACT = {"skip": True, "hold": True, "limit": 24, "qam_units": 8, "qpsk_units": 128, "hold_reaching_word": False,
@@ -415,12 +543,14 @@
 # Writing the cases
 
 def main():
-    cases = [tracker_hold_case(), tracker_partner_case(), err_rise_case()]
+    cases = [tracker_hold_case(), tracker_partner_case(), err_rise_case(), llr_scale_case()]
     failures = 0
     for case in cases:
         print("case %s" % case.name)
         results, drops = gen_cases.run_case(case)
         beat_count = gen_cases.write_case(case, results, drops)
+        if hasattr(case, "soft"):
+            write_soft(case)
         print("  wrote %d samples, %d symbols, %d LLR beats, %d error-sum records, drops %d"
               % (len(case.stream), len(results), beat_count, len(results), drops))
         failures += gen_cases.summarize(case, results, drops)
