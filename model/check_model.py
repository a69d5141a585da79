#!/usr/bin/env python3
# Reference model checks

import argparse
import math
import sys

import numpy

import demod_model as model
import station

FAULTS = ("forward-twiddle-conjugate", "inverse-scaled", "window-late")


# Injected faults

def conjugate_twiddle_forward(data):
    original = model.TWIDDLES
    model.TWIDDLES = [(wr, -wi) for wr, wi in original]
    try:
        return model.transform(data, inverse=False)
    finally:
        model.TWIDDLES = original


def scaled_inverse(data):
    conjugate = [(re, -im) for re, im in data]
    return [(re, -im) for re, im in model.transform(conjugate, inverse=False)]


def late_window_sums(residual):
    return [sum(residual[n - 1:n + 2 * model.WINDOW_HALF]) if n else sum(residual[0:28]) for n in range(model.POINTS)]


def inject(fault):
    if fault == "forward-twiddle-conjugate":
        model.forward_transform = conjugate_twiddle_forward
    elif fault == "inverse-scaled":
        model.inverse_transform = scaled_inverse
    elif fault == "window-late":
        model.window_sums = late_window_sums


# Checks

def check_forward(rng):
    worst = 0.0
    for _ in range(20):
        signal = rng.integers(-16000, 16001, size=(model.POINTS, 2))
        buffer = [(0, 0)] * model.POINTS
        for a in range(model.POINTS):
            buffer[model.bitrev(a)] = (int(signal[a, 0]), int(signal[a, 1]))
        result = numpy.array([complex(re, im) for re, im in model.forward_transform(buffer)])
        expected = numpy.fft.fft(signal[:, 0] + 1j * signal[:, 1]) / model.POINTS
        worst = max(worst, float(numpy.max(numpy.abs(result - expected))))
    print("  forward transform against numpy.fft.fft / 256: worst error %.2f LSB over 20 random symbols" % worst)
    return worst <= 4.0


def check_amplitude():
    gain = (0, 32)
    channel = 0.5j
    passed = True
    for k, point in ((20, (128, -128)), (70, (224, -160)), (190, (-224, 224))):
        received = channel * complex(*point)
        phases = numpy.exp(2j * math.pi * k * numpy.arange(model.POINTS) / model.POINTS)
        time = received * phases
        buffer = [(0, 0)] * model.POINTS
        for a in range(model.POINTS):
            buffer[model.bitrev(a)] = (int(math.floor(time[a].real + 0.5)), int(math.floor(time[a].imag + 0.5)))
        spectrum = model.forward_transform(buffer)

        # Equalize, slice and re-encode the one subcarrier
        _, u = model.equalize_bin(spectrum[k], (0, 0), gain)
        t = model.constellation_unit(gain)
        qam = model.is_qam(k)
        decided = (model.slice_axis(u[0], t, qam), model.slice_axis(u[1], t, qam))
        replica = model.reencode(gain, decided)
        digital = [(0, 0)] * model.POINTS
        digital[model.bitrev(k)] = replica
        returned = numpy.array([complex(re, im) for re, im in model.inverse_transform(digital)])

        sent = float(numpy.sqrt(numpy.mean(numpy.abs(time) ** 2)))
        back = float(numpy.sqrt(numpy.mean(numpy.abs(returned) ** 2)))
        ratio = back / sent
        print("  bin %3d point %s: received amplitude %.1f, returned %.1f, ratio %.4f, decided %s"
              % (k, point, sent, back, ratio, decided))
        passed = passed and abs(ratio - 1.0) <= 0.01 and decided == point
    return passed


def check_error_sums():
    source = station.Station(11, tones=((90.0, 1200.0, 0.5),), noise=0.0, ramp=True)
    demodulator = model.Demodulator()
    passed = True
    for index in range(3):
        samples, _ = source.symbol()
        sums = demodulator.process_symbol(3, samples)["sums"]
        falls = all(sums[p + 1] <= sums[p] for p in range(3)) and 5 * sums[3] <= 4 * sums[0]
        print("  symbol %d error sums by pass: %s" % (index, " ".join("%d" % total for total in sums)))
        passed = passed and falls
    return passed


def check_window():
    frequency = 1000.0
    amplitude = 4000.0
    phase = 0.7
    times = numpy.arange(-model.HISTORY_SAMPLES, model.SYMBOL_SAMPLES)
    tone = amplitude * numpy.cos(2.0 * math.pi * frequency * times / station.SAMPLE_RATE + phase)
    quantized = [int(math.floor(value + 0.5)) for value in tone]
    history = quantized[:model.HISTORY_SAMPLES]
    samples = [(value, 0) for value in quantized[model.HISTORY_SAMPLES:]]

    host, _ = model.host_estimate(samples, None, history)
    estimate = numpy.array([host[model.bitrev((n - model.GUARD) % model.POINTS)][0] for n in range(model.POINTS)])
    actual = numpy.array(quantized[model.HISTORY_SAMPLES:model.HISTORY_SAMPLES + model.POINTS], dtype=float)

    # Scale by the window's real gain, so only a delay is left over
    offsets = numpy.arange(-model.WINDOW_HALF, model.WINDOW_HALF + 1)
    response = model.WINDOW_GAIN / 65536.0 * float(numpy.sum(numpy.cos(2.0 * math.pi * frequency * offsets / station.SAMPLE_RATE)))
    expected = actual * response
    aligned = 10.0 * math.log10(numpy.sum(expected ** 2) / numpy.sum((expected - estimate) ** 2))
    raw = 10.0 * math.log10(numpy.sum(actual ** 2) / numpy.sum((actual - estimate) ** 2))
    print("  1 kHz tone: window gain %.3f, cancelled by %.1f dB after the window gain, %.1f dB without"
          % (response, aligned, raw))
    return aligned > 20.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=FAULTS, help="inject a known fault to see the checks fail")
    arguments = parser.parse_args()
    if arguments.fault:
        print("injecting fault %s" % arguments.fault)
        inject(arguments.fault)

    rng = numpy.random.default_rng(20240)
    checks = [("forward transform", lambda: check_forward(rng)),
              ("inverse amplitude", check_amplitude),
              ("error sums fall", check_error_sums),
              ("host window phase", check_window)]
    failures = 0
    for name, check in checks:
        print("check %s" % name)
        passed = check()
        print("  %s" % ("PASS" if passed else "FAIL"))
        failures += 0 if passed else 1

    print("check_model: %d of %d checks failed" % (failures, len(checks)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
