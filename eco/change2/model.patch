diff --git a/model/README.rst b/model/README.rst
index 0101290..a24a920 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -62,6 +62,10 @@ Checks
        partner 25 and every later subcarrier are held, and with the 24th at 25, subcarrier 24
        still moves.
      - 162, 139, 1 and 2 estimates move
+   * - error rise status
+     - Equal and falling sums leave ``ERR_RISE`` at 0, the first rising slot is kept until a
+       clear, and a rise in the cycle of a clear sets the bit with its own slot.
+     - 8 steps as specified
 
 You can see each check fail with ``--fault NAME``. Each fault below was run and
 made its check fail as shown.
@@ -86,6 +90,8 @@ made its check fail as shown.
    * - ``hold-by-word``
      - The tracker holds from the word after the 24th skip. With the 24th skip at subcarrier
        24, subcarrier 25 still moves.
+   * - ``rise-on-equal``
+     - Equal sums set ``ERR_RISE``. Slot 3 is flagged by its equal sums.
 
 The generator's own checks were also seen to fail, each on one bad input: a
 channel of gain 0.5 at 40 degrees on every subcarrier (29% wrong decisions), a
@@ -227,8 +233,20 @@ comment lines of ``meta.hex`` describe the case and give the framing drop count.
      - 1
      - 162
      - as above at bins 5 and 251
+   * - error_rise
+     - 0
+     - 810
+     - 3
+     - 486
+     - slots 8, 6 and 13, the last two with rising error sums
+
+The error_rise case lies outside the limits of operation on purpose, so that
+``ERR_RISE`` is set. Slot 6 has a steady carrier from its first symbol and slot
+13 a 1 kHz tone, so 6 of its 486 decisions are wrong, and their pass 3 sums exceed
+pass 0 (552,588 against 524,864 and 782,267 against 582,135). Slot 8 falls, and
+``ERR_RISE_SLOT`` shows 6.
 
-Every case decides all transmitted points correctly in its final pass. The error
+Every other case decides all transmitted points correctly in its final pass. The error
 sums fall from pass 0 to pass 1, and passes 1 to 3 are equal when the decisions
 no longer change. Across the repeats of a slot they fall as the tracker follows
 the channel (slot 2 of the workload: 365,272, 345,030 and 331,623 in pass 3).
diff --git a/model/check_model.py b/model/check_model.py
index c6b11ff..4255676 100755
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -11,7 +11,7 @@ import demod_model as model
 import station
 
 FAULTS = ("forward-twiddle-conjugate", "inverse-scaled", "window-late", "hold-from-23", "skip-at-equal",
-          "hold-by-word")
+          "hold-by-word", "rise-on-equal")
 
 
 # Injected faults
@@ -67,6 +67,8 @@ def inject(fault):
         model.skipped = skipped_at_equal
     elif fault == "hold-by-word":
         model.track_symbol = word_held_track
+    elif fault == "rise-on-equal":
+        model.error_rises = lambda sums: sums[model.PASSES - 1] >= sums[0]
 
 
 # Checks
@@ -196,6 +198,26 @@ def check_skip_hold():
     return passed
 
 
+def check_error_rise():
+    demodulator = model.Demodulator()
+    steps = [("equal sums, slot 3", lambda: demodulator.note_error_rise(3, [500, 400, 400, 500]), 0x00000000),
+             ("falling sums, slot 4", lambda: demodulator.note_error_rise(4, [500, 400, 400, 499]), 0x00000000),
+             ("rising sums, slot 7", lambda: demodulator.note_error_rise(7, [500, 400, 400, 501]), 0x00070100),
+             ("rising sums, slot 9", lambda: demodulator.note_error_rise(9, [500, 600, 600, 900]), 0x00070100),
+             ("clearing write", demodulator.clear_error_rise, 0x00000000),
+             ("equal sums after the clear, slot 5", lambda: demodulator.note_error_rise(5, [7, 7, 7, 7]), 0x00000000),
+             ("rising sums, slot 1", lambda: demodulator.note_error_rise(1, [0, 0, 0, 1]), 0x00010100),
+             ("clearing write with a rise of slot 12 in the same cycle",
+              lambda: demodulator.note_error_rise(12, [10, 9, 9, 11], cleared=True), 0x000C0100)]
+    passed = True
+    for name, step, expected in steps:
+        step()
+        bits = demodulator.status_rise_bits()
+        print("  %s: STATUS bits %08x, expected %08x" % (name, bits, expected))
+        passed = passed and bits == expected
+    return passed
+
+
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("--fault", choices=FAULTS, help="inject a known fault to see the checks fail")
@@ -209,7 +231,8 @@ def main():
               ("inverse amplitude", check_amplitude),
               ("error sums fall", check_error_sums),
               ("host window phase", check_window),
-              ("tracker skip and hold", check_skip_hold)]
+              ("tracker skip and hold", check_skip_hold),
+              ("error rise status", check_error_rise)]
     failures = 0
     for name, check in checks:
         print("check %s" % name)
diff --git a/model/demod_model.py b/model/demod_model.py
index 11fd67e..df259b8 100644
--- a/model/demod_model.py
+++ b/model/demod_model.py
@@ -306,9 +306,32 @@ class SlotState:
         self.history = [0] * HISTORY_SAMPLES
 
 
+def error_rises(sums):
+    return sums[PASSES - 1] > sums[0]
+
+
 class Demodulator:
     def __init__(self):
         self.slots = [SlotState() for _ in range(SLOTS)]
+        self.err_rise = False
+        self.err_rise_slot = 0
+
+    def clear_error_rise(self):
+        self.err_rise = False
+        self.err_rise_slot = 0
+
+    def note_error_rise(self, slot, sums, cleared=False):
+
+        # Clear first, so that a rise in the same cycle wins and loads its slot
+        if cleared:
+            self.clear_error_rise()
+        if error_rises(sums):
+            if not self.err_rise:
+                self.err_rise_slot = slot
+            self.err_rise = True
+
+    def status_rise_bits(self):
+        return (int(self.err_rise) << 8) | (self.err_rise_slot << 16)
 
     def restart(self, slot):
         self.slots[slot] = SlotState()
@@ -328,9 +351,10 @@ class Demodulator:
             if pass_index < PASSES - 1:
                 digital_time = inverse_transform(result["digital"])
 
-        # Update slot state after the last pass
+        # Update slot state and the error rise after the last pass
         state.history = new_history
         state.estimates = passes[-1]["estimates"]
+        self.note_error_rise(slot, sums)
         return {"slot": slot, "sums": sums, "beats": passes[-1]["beats"],
                 "decisions": [result["decisions"] for result in passes],
                 "skips": passes[-1]["skips"], "held_from": passes[-1]["held_from"]}
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 0155f31..b448d7b 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -21,6 +21,7 @@ class Case:
         self.restarts = {}
         self.expected_drops = 0
         self.required_fall = None
+        self.rises = False
 
     def add_symbol(self, slot, samples, points):
         self.add_samples(slot, samples, start=True)
@@ -122,6 +123,21 @@ def amplitude_case(k):
     return case
 
 
+def error_rise_case():
+    case = Case("error_rise", 0, ["slot 8 as usual, then slot 6 with a steady carrier and slot 13 with a 1 kHz tone,",
+                                  "whose pass 3 error sums exceed pass 0, so ERR_RISE_SLOT shows 6"])
+    stations = {
+        8: slot_station(8, 701, 0.9, 12.0, ((75.0, 900.0, 0.6),)),
+        6: slot_station(6, 702, 1.1, -8.0, ((105.0, 1100.0, 1.1),), ramp=False),
+        13: slot_station(13, 703, 1.0, 5.0, ((1000.0, 2500.0, 0.4),)),
+    }
+    for slot in (8, 6, 13):
+        samples, points = stations[slot].symbol()
+        case.add_symbol(slot, samples, points)
+    case.rises = True
+    return case
+
+
 # Running the model
 
 def run_case(case, apply_restarts=True):
@@ -201,13 +217,19 @@ def summarize(case, results, drops):
     print("  symbol error rate %.4f, saturated LLRs: QPSK %.2f, 64-QAM %.2f"
           % (rate, qpsk[0] / float(qpsk[1]), qam[0] / float(qam[1])))
 
-    # Check the case against its purpose
-    if rate > 0.01:
+    # Check the case against its purpose, where a rising case lies outside the limits of operation
+    rising = [index for index, result in enumerate(results) if model.error_rises(result["sums"])]
+    if rising:
+        print("  error sum rises from pass 0 to pass 3 on symbols %s" % " ".join("%d" % index for index in rising))
+    if rate > (0.05 if case.rises else 0.01):
         print("  FAIL: too many wrong decisions")
         failures += 1
-    if any(result["sums"][3] > result["sums"][0] for result in results):
+    if rising and not case.rises:
         print("  FAIL: an error sum rises from pass 0 to pass 3")
         failures += 1
+    if case.rises and (not rising or len(rising) == len(results)):
+        print("  FAIL: the case needs symbols with and without a rise")
+        failures += 1
     if case.required_fall and any(result["sums"][3] > case.required_fall * result["sums"][0] for result in results):
         print("  FAIL: the pass 3 error sum is not below %.2f of pass 0" % case.required_fall)
         failures += 1
@@ -226,7 +248,8 @@ def summarize(case, results, drops):
 
 
 def main():
-    cases = [workload_case(), nominal_case(), malformed_case(), restart_case(), amplitude_case(2), amplitude_case(5)]
+    cases = [workload_case(), nominal_case(), malformed_case(), restart_case(), amplitude_case(2), amplitude_case(5),
+             error_rise_case()]
     failures = 0
     for case in cases:
         print("case %s" % case.name)
