# Demodulator reference model

import math

POINTS = 256
GUARD = 14
SYMBOL_SAMPLES = POINTS + GUARD
SLOTS = 32
SUBCARRIERS = 162
ESTIMATE_WORDS = 81
HISTORY_SAMPLES = 30
HISTORY_USED_FROM = 16
WINDOW_HALF = 14
WINDOW_GAIN = 2260
ESTIMATE_ONE = 64
QPSK_LEVEL = 128
QAM_UNIT = 32
TRACKER_SHIFT = 12
PASSES = 4


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def sat16(value):
    return saturate(value, 16)


def sat8(value):
    return saturate(value, 8)


def sat4(value):
    return saturate(value, 4)


def sat32u(value):
    return max(0, min((1 << 32) - 1, value))


def bitrev(index):
    result = 0
    for bit in range(8):
        result = (result << 1) | ((index >> bit) & 1)
    return result


def twiddle_rom():
    rom = []
    for k in range(POINTS // 2):
        angle = 2.0 * math.pi * k / POINTS
        rom.append((math.floor(32767.0 * math.cos(angle) + 0.5),
                    math.floor(-32767.0 * math.sin(angle) + 0.5)))
    return rom


TWIDDLES = twiddle_rom()


# Bins and subcarriers

def is_digital(k):
    return 1 <= k <= 81 or 175 <= k <= 255


def is_qam(k):
    return 57 <= k <= 81 or 175 <= k <= 199


def subcarrier_of_bin(k):
    return k - 1 if k <= 81 else k - 94


def bin_of_subcarrier(s):
    return s + 1 if s <= 80 else s + 94


DIGITAL_BINS = [k for k in range(POINTS) if is_digital(k)]


# Transforms

def butterfly(a, b, w, inverse):
    ar, ai = a
    br, bi = b
    wr, wi = w
    tr = br * wr - bi * wi
    ti = br * wi + bi * wr
    if inverse:
        shift = 15
    else:
        shift = 16
    half = 1 << (shift - 1)
    upper = (sat16((ar * 32768 + tr + half) >> shift), sat16((ai * 32768 + ti + half) >> shift))
    lower = (sat16((ar * 32768 - tr + half) >> shift), sat16((ai * 32768 - ti + half) >> shift))
    return upper, lower


def transform(data, inverse=False):
    values = list(data)
    for stage in range(8):
        span = 1 << stage
        for i in range(POINTS):
            if (i >> stage) & 1:
                continue
            k = (i % span) << (7 - stage)
            wr, wi = TWIDDLES[k]
            if inverse:
                wi = -wi
            values[i], values[i + span] = butterfly(values[i], values[i + span], (wr, wi), inverse)
    return values


def forward_transform(data):
    return transform(data, inverse=False)


def inverse_transform(data):
    return transform(data, inverse=True)


# Receive placement

def receive_place(samples):
    buffer = [(0, 0)] * POINTS
    for m in range(POINTS):
        buffer[bitrev((m - GUARD) % POINTS)] = samples[m]
    return buffer


# Host estimator

def residual_stream(samples, digital_time, history):
    residual = [history[HISTORY_SAMPLES + m] for m in range(-WINDOW_HALF, 0)]
    for m in range(SYMBOL_SAMPLES):
        replica = 0
        if digital_time is not None:
            replica = digital_time[(m - GUARD) % POINTS][0]
        residual.append(sat16(samples[m][0] - replica))
    return residual


def window_sums(residual):
    sums = []
    for n in range(POINTS):
        sums.append(sum(residual[n:n + 2 * WINDOW_HALF + 1]))
    return sums


def host_estimate(samples, digital_time, history):
    residual = residual_stream(samples, digital_time, history)
    host = [(0, 0)] * POINTS
    for n, total in enumerate(window_sums(residual)):
        host[bitrev((n - GUARD) % POINTS)] = (sat16((total * WINDOW_GAIN + 32768) >> 16), 0)
    new_history = residual[WINDOW_HALF + 240:WINDOW_HALF + SYMBOL_SAMPLES]
    return host, new_history


# Equalizer, slicer and re-encoder

def equalize_bin(y, h, g):
    yr = sat16(y[0] - h[0])
    yi = sat16(y[1] - h[1])
    gr, gi = g
    ur = yr * gr + yi * gi
    ui = yi * gr - yr * gi
    return (yr, yi), (sat16((ur + 32) >> 6), sat16((ui + 32) >> 6))


def constellation_unit(g):
    return (g[0] * g[0] + g[1] * g[1] + 64) >> 7


def slice_axis(q, t, qam):
    if not qam:
        return QPSK_LEVEL if q >= 0 else -QPSK_LEVEL
    level = sum(1 for j in range(-3, 4) if q >= 2 * j * t)
    return (2 * level - 7) * QAM_UNIT


def llr(x):
    return sat4((x + 4) >> 3)


def axis_llrs(q, t, qam):
    if not qam:
        return [llr(q)]
    return [llr(q), llr(4 * t - abs(q)), llr(2 * t - abs(abs(q) - 4 * t))]


def pack_llrs(u, t, qam):
    nibbles = axis_llrs(u[0], t, qam) + axis_llrs(u[1], t, qam)
    data = 0
    for position, value in enumerate(nibbles):
        data |= (value & 0xF) << (4 * position)
    return data


def reencode(g, p):
    gr, gi = g
    pr, pi = p
    return (sat16((gr * pr - gi * pi + 32) >> 6), sat16((gr * pi + gi * pr + 32) >> 6))


def track(g, e, p):
    er, ei = e
    pr, pi = p
    dr = er * pr + ei * pi
    di = ei * pr - er * pi
    return (sat8(g[0] + ((dr + 2048) >> TRACKER_SHIFT)), sat8(g[1] + ((di + 2048) >> TRACKER_SHIFT)))


def equalize(spectrum, host_spectrum, estimates, pass_index, slot):
    final = pass_index == PASSES - 1
    digital = [(0, 0)] * POINTS
    total = 0
    beats = []
    decisions = []
    updated = list(estimates)
    for k in DIGITAL_BINS:
        s = subcarrier_of_bin(k)
        qam = is_qam(k)
        g = estimates[s]
        yh, u = equalize_bin(spectrum[k], host_spectrum[k], g)
        t = constellation_unit(g)
        p = (slice_axis(u[0], t, qam), slice_axis(u[1], t, qam))
        r = reencode(g, p)

        # Accumulate squared error
        e = (sat16(yh[0] - r[0]), sat16(yh[1] - r[1]))
        total = sat32u(total + e[0] * e[0] + e[1] * e[1])
        decisions.append(p)

        if final:
            beats.append({"first": int(s == 0), "last": int(s == SUBCARRIERS - 1), "qam": int(qam),
                          "slot": slot, "data": pack_llrs(u, t, qam)})
            updated[s] = track(g, e, p)
        else:
            digital[bitrev(k)] = r
    return {"sum": total, "digital": digital, "beats": beats, "decisions": decisions, "estimates": updated}


# Per-slot state

def initial_estimates():
    return [(ESTIMATE_ONE, 0)] * SUBCARRIERS


def estimate_half(g):
    return ((g[0] & 0xFF) << 8) | (g[1] & 0xFF)


def slot_words(estimates, history):
    words = []
    for w in range(ESTIMATE_WORDS):
        words.append((estimate_half(estimates[2 * w + 1]) << 16) | estimate_half(estimates[2 * w]))
    for j in range(0, HISTORY_SAMPLES, 2):
        words.append(((history[j + 1] & 0xFFFF) << 16) | (history[j] & 0xFFFF))
    return words


class SlotState:
    def __init__(self):
        self.estimates = initial_estimates()
        self.history = [0] * HISTORY_SAMPLES


class Demodulator:
    def __init__(self):
        self.slots = [SlotState() for _ in range(SLOTS)]

    def restart(self, slot):
        self.slots[slot] = SlotState()

    def process_symbol(self, slot, samples):
        state = self.slots[slot]
        spectrum = forward_transform(receive_place(samples))
        digital_time = None
        sums = []
        passes = []
        for pass_index in range(PASSES):
            host, new_history = host_estimate(samples, digital_time, state.history)
            host_spectrum = forward_transform(host)
            result = equalize(spectrum, host_spectrum, state.estimates, pass_index, slot)
            sums.append(result["sum"])
            passes.append(result)
            if pass_index < PASSES - 1:
                digital_time = inverse_transform(result["digital"])

        # Update slot state after the last pass
        state.history = new_history
        state.estimates = passes[-1]["estimates"]
        return {"slot": slot, "sums": sums, "beats": passes[-1]["beats"],
                "decisions": [result["decisions"] for result in passes]}


# Sample framing

def frame(stream):
    symbols = []
    drops = 0
    current = None
    slot = 0
    stray = False
    discarding = False
    for sos, sample_slot, i, q in stream:
        if sos:
            if current is not None:
                drops += 1
            current = [(i, q)]
            slot = sample_slot
            stray = False
            discarding = False
        elif current is None:

            # Count a stray run once, and nothing after a slot change
            if not stray and not discarding:
                drops += 1
                stray = True
            continue
        elif sample_slot != slot:
            drops += 1
            current = None
            discarding = True
            continue
        else:
            current.append((i, q))

        if len(current) == SYMBOL_SAMPLES:
            symbols.append((slot, current))
            current = None
    return symbols, drops


# Vector formats

def stimulus_word(sos, slot, i, q):
    return (int(sos) << 37) | ((slot & 0x1F) << 32) | ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def beat_word(beat):
    return (beat["first"] << 31) | (beat["last"] << 30) | (beat["qam"] << 29) | ((beat["slot"] & 0x1F) << 24) | beat["data"]
