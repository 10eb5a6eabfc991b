# ----------------------------------------------------------------------------
# dbe_model.py  Bit-exact reference model of the channel datapath
# ----------------------------------------------------------------------------

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

PHASES = 8
PRBS_BITS = 23
PRBS_MASK = (1 << PRBS_BITS) - 1
PRBS_PERIOD = PRBS_MASK
PRBS_BASE = PRBS_MASK
MAX_CHANNELS = 5

WEIGHT_RESET = 256
WEIGHT_MAX = 4095
CAL_PERIOD = 1 << 16

CIC_WIDTH = 28
CIC_ORDER = 4
CIC_DECIMATION = 8
HALFBAND_TAPS = 31
HALFBAND_CENTER = 1 << 16
HALFBAND_SHIFT = 29
LEVEL_SHIFT = 19

LEVEL_LATENCY = 9
SAMPLE_LATENCY = 14


# ----------------------------------------------------------------------------
# PRBS-23 dither
# ----------------------------------------------------------------------------

def prbs_step(state):
    bit = ((state >> 22) ^ (state >> 17)) & 1
    return ((state << 1) & PRBS_MASK) | bit


def prbs_matrix_power(steps):
    # The step is linear over GF(2); column k is the image of state bit k.
    columns = [1 << k for k in range(PRBS_BITS)]
    result = list(columns)
    base = [prbs_step(c) for c in columns]

    def apply(matrix, state):
        out = 0
        for k in range(PRBS_BITS):
            if (state >> k) & 1:
                out ^= matrix[k]
        return out

    while steps:
        if steps & 1:
            result = [apply(base, c) for c in result]
        base = [apply(base, c) for c in base]
        steps >>= 1
    return lambda state: apply(result, state)


def prbs_seeds(count=MAX_CHANNELS):
    spacing = PRBS_PERIOD // count
    jump = prbs_matrix_power(spacing)
    seeds = [PRBS_BASE]
    for _ in range(count - 1):
        seeds.append(jump(seeds[-1]))
    return seeds


def dither_bits(seed, cycles):
    # Bit n is phase n % 8 of the word presented after edge e(3 + n // 8).
    total = cycles * PHASES
    history = [(seed >> (PRBS_BITS - 1 - k)) & 1 for k in range(PRBS_BITS)]
    out = np.zeros(total + PRBS_BITS, dtype=np.uint8)
    out[:PRBS_BITS] = history
    for start in range(PRBS_BITS, total + PRBS_BITS, 18):
        stop = min(start + 18, total + PRBS_BITS)
        index = np.arange(start, stop)
        out[index] = out[index - 23] ^ out[index - 18]
    return out[PRBS_BITS:]


def dither_words(seed, cycles):
    bits = dither_bits(seed, cycles).reshape(cycles, PHASES).astype(np.int64)
    return (bits << np.arange(PHASES)).sum(axis=1)


# ----------------------------------------------------------------------------
# Behavioural SMASH modulator
# ----------------------------------------------------------------------------

UNIT = 1 << 20


class Modulator:
    """Second-order loop with a 4-bit first stage and a 3-bit second stage.

    The loop has the noise transfer (1 - z^-1)^2 of the MASH-1-1 modulator in
    "A 21-GS/s Single-Bit Second-Order Delta-Sigma Modulator for FPGAs"
    (sections II and III). It is built in error-feedback form, where each
    sample's error enters the next two samples with weights -2 and 1, as the
    paper's correction vector [1 -2 1] does, so the last two samples of one
    cycle's vector correct the first two of the next. A cascaded first-order
    second stage would need more range than its three bits give.

    Both codes return into the loop, so the analog output c1 + gamma_p * c2 / 8
    carries the noise transfer. The second stage spans gamma_p first-stage
    steps (gamma_p > 1), which leaves room for the dither that moves the
    first-stage decision. A first-stage code out of range counts as an
    overload, a clipped second-stage code only as a clip, which the loop
    absorbs.
    """

    def __init__(self, gains, round_trip=19, dither_size=UNIT // 16,
                 inject_sign=1, noise_seed=1):
        assert len(gains) == PHASES
        self.step2 = [int(round(UNIT * g / 8)) for g in gains]
        self.offset = -int(round(UNIT * np.mean(gains) / 16))
        self.round_trip = round_trip
        self.dither_size = dither_size
        self.inject_sign = inject_sign
        self.noise_seed = noise_seed
        self.error1 = 0
        self.error2 = 0
        self.sample = 0
        self.overloads = 0
        self.clips = 0

    def true_weights(self):
        return [s * 2048 / UNIT for s in self.step2]

    def run(self, signal, dither):
        """Code vectors for signal (cycles x 8, in UNIT); dither is the bit list."""
        cycles = signal.shape[0]
        self.noise = comparator_noise(self.noise_seed, self.sample, cycles * PHASES)
        code1 = np.zeros((cycles, PHASES), dtype=np.int64)
        code2 = np.zeros((cycles, PHASES), dtype=np.int64)
        for cycle in range(cycles):
            noise = self.noise[cycle * PHASES:(cycle + 1) * PHASES]
            c1, c2 = self.vector(signal[cycle], dither, noise)
            code1[cycle] = c1
            code2[cycle] = c2
        return code1, code2

    def vector(self, values, dither, noise):
        # The loop state e[n-1], e[n-2] crosses into the next cycle's vector,
        # and dither index n - R falls in an earlier vector for most phases.
        c1_out = []
        c2_out = []
        error1 = self.error1
        error2 = self.error2
        for phase in range(PHASES):
            n = self.sample + phase
            index = n - self.round_trip
            level = 1 if index >= 0 and dither[index] else -1
            loop = int(values[phase]) - 2 * error1 + error2
            decision = loop - self.inject_sign * self.dither_size * level
            decision -= self.offset
            c1 = (2 * decision + UNIT) // (2 * UNIT)
            if c1 < -8 or c1 > 7:
                self.overloads += 1
                c1 = min(max(c1, -8), 7)
            step2 = self.step2[phase]
            residue = loop - c1 * UNIT
            # Comparator noise of one second-stage step keeps the fine error's
            # mean independent of the dither, or the weights settle biased.
            decision2 = 2 * residue + int(noise[phase]) * step2 // (1 << 16)
            c2 = (decision2 + step2) // (2 * step2)
            if c2 < -4 or c2 > 3:
                self.clips += 1
                c2 = min(max(c2, -4), 3)
            error2 = error1
            error1 = c1 * UNIT + c2 * step2 - loop
            c1_out.append(c1)
            c2_out.append(c2)
        self.error1 = error1
        self.error2 = error2
        self.sample += PHASES
        return c1_out, c2_out


def comparator_noise(seed, start, count):
    """Uniform in -2^16..2^16 - 1 per sample, a hash of the sample index."""
    index = np.arange(start, start + count, dtype=np.uint64)
    with np.errstate(over="ignore"):
        z = index * np.uint64(0x9E3779B97F4A7C15) + np.uint64(seed)
        z = (z ^ (z >> np.uint64(30))) * np.uint64(0xBF58476D1CE4E5B9)
        z = (z ^ (z >> np.uint64(27))) * np.uint64(0x94D049BB133111EB)
        z = z ^ (z >> np.uint64(31))
    return (z >> np.uint64(47)).astype(np.int64) - (1 << 16)


# ----------------------------------------------------------------------------
# Recombination and correlator
# ----------------------------------------------------------------------------

def recombine(code1, code2, weights):
    w = np.asarray(weights, dtype=np.int64)
    return (code1 * 2048 + w[None, :] * code2).reshape(-1)


def correlate(x, dither, align, start):
    """Accumulators of one period of 2^16 cycles starting at cycle start."""
    acc = np.zeros(PHASES, dtype=np.int64)
    block = x[start * PHASES:(start + CAL_PERIOD) * PHASES]
    index = np.arange(start * PHASES, (start + CAL_PERIOD) * PHASES) - align
    bits = np.where(index >= 0, dither[np.maximum(index, 0)], 0)
    signed = np.where(bits == 1, block, -block).reshape(-1, PHASES)
    acc[:] = signed.sum(axis=0)
    return acc


def weight_step(weights, acc, step):
    out = []
    for w, a in zip(weights, acc):
        if a > 0:
            w -= step
        elif a < 0:
            w += step
        out.append(min(max(w, 0), WEIGHT_MAX))
    return out


# ----------------------------------------------------------------------------
# Comb-integrator decimator
# ----------------------------------------------------------------------------

def cic_coefficients():
    h = np.array([1], dtype=np.int64)
    for _ in range(CIC_ORDER):
        h = np.convolve(h, np.ones(CIC_DECIMATION, dtype=np.int64))
    return h


def wrap(value, width):
    value = np.asarray(value, dtype=np.int64) & ((1 << width) - 1)
    return np.where(value >= 1 << (width - 1), value - (1 << width), value)


def cic_fir(x):
    y = np.convolve(x, cic_coefficients())[:len(x)]
    return y[CIC_DECIMATION - 1::CIC_DECIMATION]


def cic_input_terms():
    """Constants of the four block-rate feed-forward terms, phase 0 first.

    The states are sigma_1 = I1, sigma_2 = I2 + 9 I1, sigma_3 = 2 I3 + 9 I2
    + 30 I1 and sigma_4 = I4, kept modulo 2^19, 2^22, 2^26 and 2^28, with
    the sample-rate integrators I_r taken at the last phase of each cycle.
    """
    from math import comb
    terms = []
    for q in range(PHASES):
        t1 = 1
        t2 = (8 - q) + 9
        t3 = 2 * comb(9 - q, 2) + 9 * (8 - q) + 30
        t4 = comb(10 - q, 3)
        terms.append((t1, t2, t3, t4))
    return np.array(terms, dtype=np.int64).T


CIC_STATE_WIDTHS = (19, 22, 26, 28)
CIC_STATE_SHIFTS = (3, 4, 2)


def cic_block(x):
    """Block update, eight samples a cycle, then four combs at the cycle rate."""
    terms = cic_input_terms()
    blocks = np.asarray(x, dtype=np.int64).reshape(-1, PHASES)
    feed = blocks @ terms.T
    sigma = [0, 0, 0, 0]
    history = [0, 0, 0, 0, 0]
    out = []
    for row in feed:
        new = [0, 0, 0, 0]
        new[0] = int(wrap(sigma[0] + row[0], 19))
        for r in range(1, 4):
            value = sigma[r] + (sigma[r - 1] << CIC_STATE_SHIFTS[r - 1]) + row[r]
            new[r] = int(wrap(value, CIC_STATE_WIDTHS[r]))
        sigma = new
        history = [sigma[3]] + history[:4]
        comb = history[0] - 4 * history[1] + 6 * history[2] - 4 * history[3] + history[4]
        out.append(int(wrap(comb, CIC_WIDTH)))
    return np.array(out, dtype=np.int64)


# ----------------------------------------------------------------------------
# Level detector
# ----------------------------------------------------------------------------

def level(u):
    magnitude = np.abs(np.asarray(u, dtype=np.int64))
    return np.where(magnitude >= 1 << 27, 255, (magnitude >> LEVEL_SHIFT) & 255)


# ----------------------------------------------------------------------------
# Half-band decimator
# ----------------------------------------------------------------------------

def halfband_design(passband=0.175, grid=2048):
    """Least-squares half-band design, quantized so that the taps sum to 2^17."""
    half = HALFBAND_TAPS // 2
    offsets = np.arange(1, half + 1, 2)
    f = np.linspace(0.0, passband, grid)
    basis = 2.0 * np.cos(2.0 * np.pi * np.outer(f, offsets))
    target = np.full(grid, 0.5)
    solution, *_ = np.linalg.lstsq(basis, target, rcond=None)
    scaled = np.round(solution * (1 << 17)).astype(np.int64)
    scaled[0] += (1 << 15) - scaled.sum()
    taps = np.zeros(HALFBAND_TAPS, dtype=np.int64)
    for value, offset in zip(scaled, offsets):
        taps[half - offset] = value
        taps[half + offset] = value
    taps[half] = HALFBAND_CENTER
    assert taps.sum() == 1 << 17
    assert np.all(np.abs(taps) < 1 << 17)
    return taps


def halfband(u, taps):
    y = np.convolve(np.asarray(u, dtype=np.int64), taps)[:len(u)]
    y = y[1::2]
    s = (y + (1 << (HALFBAND_SHIFT - 1))) >> HALFBAND_SHIFT
    return np.clip(s, -32768, 32767)


def halfband_response(taps, points=1024):
    f = np.linspace(0.0, 0.5, points)
    n = np.arange(HALFBAND_TAPS)
    response = np.abs(np.exp(-2j * np.pi * np.outer(f, n)) @ taps) / (1 << 17)
    return f, response


# ----------------------------------------------------------------------------
# Channel and stream
# ----------------------------------------------------------------------------

def channel(code1, code2, weights, taps):
    x = recombine(code1, code2, weights)
    u = cic_fir(x)
    return {"x": x, "u": u, "level": level(u), "sample": halfband(u, taps)}


def pack_words(samples):
    """The bb_out sample words: groups of four sample times in N words, in channel order."""
    count = min(len(s) for s in samples) // 4 * 4
    stream = [int(s[m]) & 0xFFFF for m in range(count) for s in samples]
    words = []
    for first in range(0, len(stream), 4):
        word = 0
        for lane, value in enumerate(stream[first:first + 4]):
            word |= value << (16 * lane)
        words.append(word)
    return words
