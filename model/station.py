# Hybrid AM station signal

import math

import numpy

import demod_model as model

SAMPLE_RATE = 46511.6
INNER_LIMIT = 56


def bin_frequency(k):
    return k if k < model.POINTS // 2 else k - model.POINTS


def random_points(rng, in_phase_bin=None):
    points = {}
    for k in model.DIGITAL_BINS:
        if model.is_qam(k):
            levels = rng.integers(0, 8, size=2)
            points[k] = (int(2 * levels[0] - 7) * model.QAM_UNIT, int(2 * levels[1] - 7) * model.QAM_UNIT)
    for k in range(1, INNER_LIMIT + 1):
        signs = rng.choice([-1, 1], size=2)
        pr, pi = int(signs[0]) * model.QPSK_LEVEL, int(signs[1]) * model.QPSK_LEVEL

        # Send inner pairs as X[-k] = -conj(X[k]) to keep them out of the in-phase part
        points[k] = (pr, pi)
        points[model.POINTS - k] = (-pr, pi)

        # Send the amplitude test pair in phase instead
        if k == in_phase_bin:
            points[model.POINTS - k] = (pr, -pi)
    return points


def smooth_channel(inner_gain, inner_rotation_degrees, ripple, tilt_degrees):
    channel = numpy.zeros(model.POINTS, dtype=complex)
    for k in model.DIGITAL_BINS:
        f = bin_frequency(k)

        # Keep the 64-QAM band within reach of the initial estimate of 1 + 0j
        bump = math.cos(math.pi * f / 114.0) ** 2 if abs(f) < 57 else 0.0

        # Make gain even and rotation odd in frequency, as a real passband channel does
        gain = 1.0 + (inner_gain - 1.0) * bump + ripple * math.cos(math.pi * f / 81.0)
        rotation = inner_rotation_degrees * bump * math.sin(math.pi * f / 57.0) + tilt_degrees * f / 81.0
        angle = math.radians(rotation)
        channel[k] = gain * complex(math.cos(angle), math.sin(angle))
    return channel


class Station:
    def __init__(self, seed, carrier=10000.0, tones=(), channel=None, noise=0.0, ramp=False, in_phase_bin=None):
        self.rng = numpy.random.default_rng(seed)
        self.carrier = carrier
        self.tones = tones
        if channel is None:
            channel = numpy.ones(model.POINTS, dtype=complex)
        self.channel = channel
        self.noise = noise
        self.ramp = ramp
        self.in_phase_bin = in_phase_bin
        self.index = 0

    def host(self, times):
        envelope = numpy.full(times.shape, self.carrier)

        # Raise the carrier over the first symbol, because the slot's history starts at zero
        if self.ramp:
            rise = numpy.clip((times + model.GUARD) / float(model.SYMBOL_SAMPLES), 0.0, 1.0)
            envelope = envelope * (0.5 - 0.5 * numpy.cos(math.pi * rise))
        for frequency, amplitude, phase in self.tones:
            envelope = envelope + amplitude * numpy.cos(2.0 * math.pi * frequency * times / SAMPLE_RATE + phase)
        return envelope

    def symbol(self, points=None):
        if points is None:
            points = random_points(self.rng, self.in_phase_bin)
        spectrum = numpy.zeros(model.POINTS, dtype=complex)
        for k, (pr, pi) in points.items():
            spectrum[k] = self.channel[k] * complex(pr, pi)

        # Place the cyclic prefix ahead of the 256 useful samples
        useful = numpy.fft.ifft(spectrum) * model.POINTS
        digital = numpy.concatenate([useful[model.POINTS - model.GUARD:], useful])

        times = numpy.arange(model.SYMBOL_SAMPLES) + self.index * model.SYMBOL_SAMPLES
        in_phase = digital.real + self.host(times)
        quadrature = digital.imag.copy()
        if self.noise > 0.0:
            in_phase = in_phase + self.rng.normal(0.0, self.noise, model.SYMBOL_SAMPLES)
            quadrature = quadrature + self.rng.normal(0.0, self.noise, model.SYMBOL_SAMPLES)
        self.index += 1

        samples = []
        for i, q in zip(in_phase, quadrature):
            samples.append((model.sat16(int(math.floor(i + 0.5))), model.sat16(int(math.floor(q + 0.5)))))
        return samples, points
