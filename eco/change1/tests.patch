--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -244,4 +244,8 @@
 
 
 if __name__ == "__main__":
-    sys.exit(main())
+    import eco_cases
+
+    # Write the cases of the late changes after the others
+    status = main()
+    sys.exit(eco_cases.main() or status)
--- /dev/null
+++ b/model/eco_cases.py
@@ -0,0 +1,375 @@
+# ECO test vector generator
+
+import math
+import sys
+
+import numpy
+
+import demod_model as model
+import gen_cases
+import station
+from gen_cases import Case
+
+
+# Tracker skip and hold
+
+def skip_channel(qpsk_gain):
+    channel = numpy.zeros(model.POINTS, dtype=complex)
+    for k in model.DIGITAL_BINS:
+        if model.is_qam(k):
+            angle = math.radians(station.bin_frequency(k) / 81.0)
+            channel[k] = complex(math.cos(angle), math.sin(angle))
+        else:
+            channel[k] = qpsk_gain
+    return channel
+
+
+def skipping_points(source, skips):
+    points = station.random_points(source.rng)
+    sent = dict(points)
+    for s in skips:
+        k = model.bin_of_subcarrier(s)
+        pr, pi = points[k]
+
+        # Move the point off the grid without changing its decision
+        if model.is_qam(k):
+            sent[k] = (pr + (24 if pr > 0 else -24), pi)
+        else:
+            sent[k] = (pr * 3 // 2, pi * 3 // 2)
+    return sent, points
+
+
+def on_circle(power):
+    points = []
+    for a in range(-math.isqrt(power), math.isqrt(power) + 1):
+        b = math.isqrt(power - a * a)
+        if a * a + b * b == power:
+            points += [(a, b), (a, -b)]
+    return points
+
+
+def exact_errors(source, sent, state, powers):
+    noise_state = source.rng.bit_generator.state
+    index = source.index
+    for attempt in range(40):
+        source.rng.bit_generator.state = noise_state
+        source.index = index
+        samples, _ = source.symbol(sent)
+        final = contract_passes(samples, state.estimates, state.history)[2]
+        misses = {}
+        for s, power in powers.items():
+            qam, g, e, p = final[s]
+
+            # Aim at the error of that power nearest to the present one
+            targets = on_circle(power)
+            if not targets:
+                raise SystemExit("eco_cases: %d on subcarrier %d is no sum of two squares" % (power, s))
+            target = min(targets, key=lambda point: (point[0] - e[0]) ** 2 + (point[1] - e[1]) ** 2)
+            if e != target:
+                misses[s] = (target[0] - e[0], target[1] - e[1])
+        if not misses:
+            return samples
+
+        # Move the sent point by the miss, with a small step that changes on every attempt to leave a rounding cycle
+        for s, (dr, di) in misses.items():
+            k = model.bin_of_subcarrier(s)
+            nudge = 0.25 * (attempt % 3)
+            sent[k] = (sent[k][0] + dr + nudge, sent[k][1] + di + nudge)
+    raise SystemExit("eco_cases: no exact error on subcarriers %s" % sorted(misses))
+
+
+def tracker_hold_case():
+    case = Case("tracker_hold", 0, ["slots 6, 13 and 27 reach 24, 23 and 24 tracker skips in their second symbol,",
+                                    "slot 6 on the first half of word 61 and slot 27 on both halves of word 60"])
+
+    # Skip the even subcarriers of words 15 to 27 alone, two 64-QAM subcarriers, and the upper QPSK words
+    lower = list(range(30, 55, 2))
+    upper = list(range(106, 121, 2))
+    plans = {6: lower + [60, 95] + upper + [122],
+             13: lower + [60] + upper + [122],
+             27: lower + [60, 95] + upper[:-1] + [120, 121]}
+    sources = {slot: station.Station(600 + slot, carrier=10000.0, tones=((100.0, 800.0, 0.3),),
+                                     channel=skip_channel(1.2), noise=6.0, ramp=True) for slot in plans}
+    order = ((6, False), (13, False), (27, False), (13, True), (6, True), (6, False), (27, True), (13, False),
+             (6, False), (27, False))
+    demodulator = model.Demodulator()
+    for slot, skipping in order:
+        sent, points = skipping_points(sources[slot], plans[slot] if skipping else [])
+
+        # Put two errors of slot 13 exactly on the limit, so that a skip at equal error makes 25 skips
+        # Slot 6 takes its 24th skip with an error whose power equals the estimate's, just above the
+        # limit of 128 units, so that a limit taken from the estimate's power holds nothing.
+        estimates = demodulator.slots[slot].estimates
+        if slot == 13 and skipping:
+            powers = {s: skip_limit(model.is_qam(model.bin_of_subcarrier(s)), estimates[s], CONTRACT) for s in (26, 70)}
+            samples = exact_errors(sources[slot], sent, demodulator.slots[slot], powers)
+        elif slot == 6 and skipping:
+            g = estimates[122]
+            power = g[0] * g[0] + g[1] * g[1]
+            if power <= skip_limit(False, g, CONTRACT):
+                raise SystemExit("tracker_hold: estimate %s of subcarrier 122 has its power within the limit" % (g,))
+            samples = exact_errors(sources[slot], sent, demodulator.slots[slot], {122: power})
+        else:
+            samples, _ = sources[slot].symbol(sent)
+        demodulator.process_symbol(slot, samples)
+        case.add_symbol(slot, samples, points)
+    case.tracking = [(0, None)] * 3 + [(23, None), (24, 123), (0, None), (24, 122)] + [(0, None)] * 3
+    case.check = check_tracker_case
+    return case
+
+
+def tracker_partner_case():
+    case = Case("tracker_partner", 0, ["slot 19 takes its 24th tracker skip at subcarrier 76 in its second symbol",
+                                       "and at 79 in its third, with 77 and 78 within the limit and updated"])
+    slot = 19
+    source = station.Station(619, carrier=10000.0, tones=((100.0, 800.0, 0.3),), channel=skip_channel(1.2), noise=6.0,
+                             ramp=True)
+
+    # Skip 23 QPSK subcarriers, then the even or the odd half of a 64-QAM word
+    lower = list(range(10, 56, 2))
+    plans = (([], None), (lower + [76], 77), (lower + [79], 78), ([], None))
+    demodulator = model.Demodulator()
+    state = demodulator.slots[slot]
+    watch = None
+    for skips, partner in plans:
+        index = source.index
+        for attempt in range(20):
+            source.index = index
+            sent, points = skipping_points(source, skips)
+            if partner is None:
+                samples, _ = source.symbol(sent)
+            else:
+
+                # Send the partner on a corner, so that any error of power 250, within the limit of 256, moves it
+                k = model.bin_of_subcarrier(partner)
+                points[k] = (7 * model.QAM_UNIT, 7 * model.QAM_UNIT)
+                sent[k] = points[k]
+                samples = exact_errors(source, sent, state, {partner: 250})
+
+            # Draw again until the partner of the symbol before shows its estimate in its own LLR
+            if watch is None or llr_changes(samples, state, *watch):
+                break
+        else:
+            raise SystemExit("tracker_partner: no symbol shows the estimate of subcarrier %d in its LLR" % watch[0])
+        if partner is not None:
+            qam, g, e, p = contract_passes(samples, state.estimates, state.history)[2][partner]
+            moved = model.track(g, e, p)
+            if moved == g:
+                raise SystemExit("tracker_partner: the update of subcarrier %d leaves %s" % (partner, g))
+        demodulator.process_symbol(slot, samples)
+        case.add_symbol(slot, samples, points)
+
+        # Keep the partner's coefficient under the other reading of the hold
+        watch = None if partner is None else (partner, moved if state.estimates[partner] == g else g)
+    case.tracking = [(0, None), (24, 77), (24, 80), (0, None)]
+    case.check = check_partner_case
+    return case
+
+
+def llr_changes(samples, state, s, coefficient):
+    estimates = list(state.estimates)
+    estimates[s] = coefficient
+    return (contract_passes(samples, state.estimates, state.history)[1][s]
+            != contract_passes(samples, estimates, state.history)[1][s])
+
+
+# Tracker rules read from the change, and wrong readings that the tracker case must tell apart
+
+CONTRACT = {"skip": True, "hold": True, "limit": 24, "qam_units": 8, "qpsk_units": 128, "hold_reaching_word": False,
+            "hold_by_word": False, "whole_word": False, "carry_count": False, "hold_history": False,
+            "skip_at_equal": False, "power_limit": False}
+
+WRONG_RULES = (("no skip and no hold", {"skip": False, "hold": False}),
+               ("skip without hold", {"hold": False}),
+               ("hold without skip", {"skip": False}),
+               ("hold from 23 skips", {"limit": 23}),
+               ("hold from 25 skips", {"limit": 25}),
+               ("hold from the word after the 24th skip", {"hold_by_word": True}),
+               ("QPSK threshold on 64-QAM", {"qam_units": 128}),
+               ("64-QAM threshold on QPSK", {"qpsk_units": 8}),
+               ("skip both halves of a word", {"whole_word": True}),
+               ("count kept from symbol to symbol", {"carry_count": True}),
+               ("history held after a held symbol", {"hold_history": True}),
+               ("skip at an error on the limit", {"skip_at_equal": True}),
+               ("limit from the estimate's power in place of the unit", {"power_limit": True}))
+
+
+# Wrong readings at the word of the 24th skip, and the symbol of the partner case from which each must show
+PARTNER_RULES = (("hold from the word after the 24th skip", {"hold_by_word": True}, 2, 77),
+                 ("hold the word that reaches 24", {"hold_reaching_word": True}, 3, 78))
+
+
+def contract_passes(samples, estimates, history):
+    spectrum = model.forward_transform(model.receive_place(samples))
+    digital_time = None
+    sums = []
+    for pass_index in range(model.PASSES):
+        host, new_history = model.host_estimate(samples, digital_time, history)
+        host_spectrum = model.forward_transform(host)
+        digital = [(0, 0)] * model.POINTS
+        total = 0
+        beats = []
+        final = [None] * model.SUBCARRIERS
+        for k in model.DIGITAL_BINS:
+            s = model.subcarrier_of_bin(k)
+            qam = model.is_qam(k)
+            g = estimates[s]
+            yh, u = model.equalize_bin(spectrum[k], host_spectrum[k], g)
+            t = model.constellation_unit(g)
+            p = (model.slice_axis(u[0], t, qam), model.slice_axis(u[1], t, qam))
+            r = model.reencode(g, p)
+            e = (model.sat16(yh[0] - r[0]), model.sat16(yh[1] - r[1]))
+            total = model.sat32u(total + e[0] * e[0] + e[1] * e[1])
+            digital[model.bitrev(k)] = r
+            beats.append(model.pack_llrs(u, t, qam))
+            final[s] = (qam, g, e, p)
+        sums.append(total)
+        if pass_index < model.PASSES - 1:
+            digital_time = model.inverse_transform(digital)
+    return sums, beats, final, new_history
+
+
+def skip_limit(qam, g, rule):
+    power = g[0] * g[0] + g[1] * g[1]
+    if rule["power_limit"]:
+        return power >> 4 if qam else power
+    return (rule["qam_units"] if qam else rule["qpsk_units"]) * ((power + 64) >> 7)
+
+
+def exceeds(qam, g, e, p, rule):
+    error_power = e[0] * e[0] + e[1] * e[1]
+    if rule["skip_at_equal"]:
+        return error_power >= skip_limit(qam, g, rule)
+    return error_power > skip_limit(qam, g, rule)
+
+
+def contract_track(estimates, final, rule, count):
+    updated = list(estimates)
+    skips = 0
+    held_from = None
+    for w in range(model.ESTIMATE_WORDS):
+        halves = (2 * w, 2 * w + 1)
+        over = [exceeds(*final[s], rule) for s in halves]
+        word_count = count
+        for s, skip in zip(halves, over):
+            held = rule["hold"] and (word_count if rule["hold_by_word"] else count) >= rule["limit"]
+            if rule["hold"] and rule["hold_reaching_word"] and word_count + sum(over) >= rule["limit"]:
+                held = True
+            if held and held_from is None:
+                held_from = s
+            count += int(skip)
+            skips += int(skip)
+            if rule["whole_word"]:
+                skip = any(over)
+            qam, g, e, p = final[s]
+            if not held and not (rule["skip"] and skip):
+                updated[s] = model.track(g, e, p)
+    return updated, count, skips, held_from
+
+
+def contract_run(case, changes=None):
+    rule = dict(CONTRACT, **(changes or {}))
+    symbols, _ = model.frame(case.stream)
+    estimates = {}
+    histories = {}
+    count = 0
+    outputs = []
+    for slot, samples in symbols:
+        estimate = estimates.get(slot, model.initial_estimates())
+        history = histories.get(slot, [0] * model.HISTORY_SAMPLES)
+        sums, beats, final, new_history = contract_passes(samples, estimate, history)
+
+        # The history is written in pass 3 before the tracker starts its count
+        held_history = rule["hold_history"] and count >= rule["limit"]
+        histories[slot] = history if held_history else new_history
+        if not rule["carry_count"]:
+            count = 0
+        estimates[slot], count, skips, held_from = contract_track(estimate, final, rule, count)
+        outputs.append({"sums": sums, "beats": beats, "skips": skips, "held_from": held_from})
+    return outputs
+
+
+def first_difference(first, second):
+    for index, (a, b) in enumerate(zip(first, second)):
+        if a["sums"] != b["sums"] or a["beats"] != b["beats"]:
+            return index
+    return None
+
+
+def check_tracker_case(case, results):
+    failures = 0
+    expected = contract_run(case)
+    model_outputs = [{"sums": result["sums"], "beats": [beat["data"] for beat in result["beats"]]}
+                     for result in results]
+    index = first_difference(expected, model_outputs)
+    if index is not None:
+        print("  FAIL: the model and the change's rules differ from symbol %d" % index)
+        failures += 1
+    tracking = [(output["skips"], output["held_from"]) for output in expected]
+    if tracking != case.tracking:
+        print("  FAIL: skips and held words %s, planned %s" % (tracking, case.tracking))
+        failures += 1
+
+    # Check that every wrong reading of the change shows in the outputs
+    for name, changes in WRONG_RULES:
+        index = first_difference(expected, contract_run(case, changes))
+        if index is None:
+            print("  FAIL: %s gives the same outputs" % name)
+            failures += 1
+        else:
+            print("  %s shows from symbol %d" % (name, index))
+    return failures
+
+
+def check_partner_case(case, results):
+    failures = 0
+    expected = contract_run(case)
+    model_outputs = [{"sums": result["sums"], "beats": [beat["data"] for beat in result["beats"]]}
+                     for result in results]
+    index = first_difference(expected, model_outputs)
+    if index is not None:
+        print("  FAIL: the model and the change's rules differ from symbol %d" % index)
+        failures += 1
+    tracking = [(output["skips"], output["held_from"]) for output in expected]
+    if tracking != case.tracking:
+        print("  FAIL: skips and held subcarriers %s, planned %s" % (tracking, case.tracking))
+        failures += 1
+
+    # Check that each wrong reading shows in the LLRs of the symbol after its skip
+    for name, changes, symbol, partner in PARTNER_RULES:
+        wrong = contract_run(case, changes)
+        index = first_difference(expected, wrong)
+        beats = [s for s in range(model.SUBCARRIERS) if expected[symbol]["beats"][s] != wrong[symbol]["beats"][s]]
+        print("  %s shows from symbol %s: LLRs of subcarriers %s (%s in place of %s), pass 3 sum %d in place of %d"
+              % (name, index, beats, " ".join("%06x" % expected[symbol]["beats"][s] for s in beats),
+                 " ".join("%06x" % wrong[symbol]["beats"][s] for s in beats), expected[symbol]["sums"][3],
+                 wrong[symbol]["sums"][3]))
+        if index != symbol or partner not in beats:
+            print("  FAIL: %s must change the LLR of subcarrier %d in symbol %d first" % (name, partner, symbol))
+            failures += 1
+    return failures
+
+
+# Writing the cases
+
+def main():
+    cases = [tracker_hold_case(), tracker_partner_case()]
+    failures = 0
+    for case in cases:
+        print("case %s" % case.name)
+        results, drops = gen_cases.run_case(case)
+        beat_count = gen_cases.write_case(case, results, drops)
+        print("  wrote %d samples, %d symbols, %d LLR beats, %d error-sum records, drops %d"
+              % (len(case.stream), len(results), beat_count, len(results), drops))
+        failures += gen_cases.summarize(case, results, drops)
+        failures += case.check(case, results)
+
+    if failures:
+        print("eco_cases: %d failures" % failures)
+        return 1
+    print("eco_cases: all cases written")
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
