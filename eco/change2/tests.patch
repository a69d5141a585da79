diff --git a/model/eco_cases.py b/model/eco_cases.py
index 46a5e65..d178d42 100644
--- a/model/eco_cases.py
+++ b/model/eco_cases.py
@@ -118,6 +118,68 @@ def tracker_hold_case():
     return case
 
 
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
@@ -263,7 +325,7 @@ def check_tracker_case(case, results):
 # Writing the cases
 
 def main():
-    cases = [tracker_hold_case()]
+    cases = [tracker_hold_case(), err_rise_case()]
     failures = 0
     for case in cases:
         print("case %s" % case.name)
