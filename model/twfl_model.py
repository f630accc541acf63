# ==============================================================================
# twfl_model.py : bit-exact reference model of the fault locator
# ==============================================================================

from dataclasses import dataclass, field

import numpy

# ------------------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------------------

MODES = ("alpha", "beta", "zero")
ALPHA, BETA, ZERO = 0, 1, 2

RING_SAMPLES = 4096
TEMPLATE_LENGTH = 32
TEMPLATE_LEAD = 8
FIRST_LAG = 32
LAST_LAG = 3103
PRETRIGGER_MIN = 8
PRETRIGGER_MAX = 969

CLARKE_THIRD = 21845
CLARKE_BETA = 37837
HIGHPASS = (-33, -57, 214, -124)
SAMPLE_NS = 250
DELTA_LIMIT = 1 << 40

NONE_INDEX = 0xFFFF
FAULT_RECORD_TYPE = 0x01
DE_RECORD_TYPE = 0x02

MASK64 = (1 << 64) - 1


# ------------------------------------------------------------------------------
# Rounding and saturation
# ------------------------------------------------------------------------------

def rnd(x, k):
    negative = 1 if x < 0 else 0
    return (x + (1 << (k - 1)) - negative) >> k


def sat16(x):
    return max(-32768, min(32767, x))


def rdiv(numerator, denominator):
    assert denominator > 0
    magnitude = (2 * abs(numerator) + denominator) // (2 * denominator)
    return -magnitude if numerator < 0 else magnitude


def clamp(x, low, high):
    return max(low, min(high, x))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ------------------------------------------------------------------------------
# Clarke transform
# ------------------------------------------------------------------------------

def clarke(ia, ib, ic):
    alpha = sat16(rnd((2 * ia - ib - ic) * CLARKE_THIRD, 16))
    beta = sat16(rnd((ib - ic) * CLARKE_BETA, 16))
    zero = sat16(rnd((ia + ib + ic) * CLARKE_THIRD, 16))
    return alpha, beta, zero


# ------------------------------------------------------------------------------
# High-pass stage
# ------------------------------------------------------------------------------

def highpass(samples):
    # The history before sample set 0 is taken as zero. It only reaches y[0]
    # to y[2], which neither a counted crossing nor a fit can use, because
    # both start at PRETRIGGER (8 or more) minus one.
    history = [0, 0, 0]
    magnitudes = []
    for x in samples:
        taps = [x] + history
        detail = sum(coefficient * value for coefficient, value in zip(HIGHPASS, taps))
        magnitudes.append(abs(sat16(rnd(detail, 8))))
        history = taps[:3]
    return magnitudes


# ------------------------------------------------------------------------------
# Counted crossings and common trigger
# ------------------------------------------------------------------------------

def first_crossing(magnitudes, threshold, pretrigger, last_armed):
    for n in range(pretrigger, min(last_armed + 1, len(magnitudes))):
        if magnitudes[n] >= threshold:
            return n
    return None


def counted_crossings(magnitudes, thresholds, enables, pretrigger):
    # The block stays armed up to and including the sample set that completes
    # the records (F). Later sample sets are seen by the detectors but count
    # for nothing, because capture has stopped.
    candidates = [
        first_crossing(magnitudes[m], thresholds[m], pretrigger, len(magnitudes[m]) - 1)
        if enables[m] else None
        for m in range(3)
    ]
    trigger, trigger_mode = common_trigger(candidates)
    if trigger is None:
        return candidates, None, None, None

    freeze = trigger - pretrigger + RING_SAMPLES - 1
    crossings = [n if n is not None and n <= freeze else None for n in candidates]
    return crossings, trigger, trigger_mode, freeze


def common_trigger(crossings):
    counted = [(n, m) for m, n in enumerate(crossings) if n is not None]
    if not counted:
        return None, None
    n, m = min(counted)
    return n, m


# ------------------------------------------------------------------------------
# Arrival fit
# ------------------------------------------------------------------------------

def parabolic_fit(magnitudes, crossing):
    p = crossing + 1 if magnitudes[crossing + 1] > magnitudes[crossing] else crossing
    a, b, c = magnitudes[p - 1], magnitudes[p], magnitudes[p + 1]
    curvature = 2 * b - a - c
    if curvature <= 0:
        return p, 0
    return p, clamp(rdiv(128 * (c - a), curvature), -128, 128)


def local_arrival(tod, frac):
    return (tod * 256 + frac * SAMPLE_NS) & MASK64


# ------------------------------------------------------------------------------
# Record and template
# ------------------------------------------------------------------------------

def top12(sample):
    return sample >> 4


def template_start(trigger):
    return trigger - TEMPLATE_LEAD


def template(mode_samples, trigger):
    start = template_start(trigger)
    return [top12(s) for s in mode_samples[start:start + TEMPLATE_LENGTH]]


def search_record(mode_samples, trigger):
    start = template_start(trigger)
    length = LAST_LAG + TEMPLATE_LENGTH
    return [top12(s) for s in mode_samples[start:start + length]]


def energy(values):
    return sum(v * v for v in values)


def stronger_mode(template_alpha, template_beta):
    return 1 if energy(template_beta) > energy(template_alpha) else 0


# ------------------------------------------------------------------------------
# Correlation and energy for every lag
# ------------------------------------------------------------------------------

def correlation_energy(template_values, record_values):
    # int64 is exact here, since |c| < 2^28 and E < 2^28.
    record_array = numpy.array(record_values, dtype=numpy.int64)
    template_array = numpy.array(template_values, dtype=numpy.int64)
    windows = numpy.lib.stride_tricks.sliding_window_view(record_array, TEMPLATE_LENGTH)
    windows = windows[FIRST_LAG:LAST_LAG + 1]
    correlations = windows @ template_array
    energies = (windows * windows).sum(axis=1)
    return [int(c) for c in correlations], [int(e) for e in energies]


# ------------------------------------------------------------------------------
# Score compare and peak
# ------------------------------------------------------------------------------

def beats(c1, e1, c2, e2):
    return c1 * c1 * e2 > c2 * c2 * e1


def best_lag(correlations, energies):
    best = None
    for index, (c, e) in enumerate(zip(correlations, energies)):
        # A zero correlation is no candidate, whatever the window's energy
        if c == 0:
            continue
        if best is None or beats(c, e, correlations[best], energies[best]):
            best = index
    # Without a candidate the lag, c and E all read 0.
    if best is None:
        return False, 0, 0, 0
    return True, FIRST_LAG + best, correlations[best], energies[best]


# ------------------------------------------------------------------------------
# Distances
# ------------------------------------------------------------------------------

def single_ended_distance(velocity, lag, found):
    if not found:
        return 0
    return rnd(velocity * lag * 125, 20)


def double_ended_distance(line_length, velocity, t_local, t_remote):
    delta = to_signed(t_local - t_remote, 64)
    delta = clamp(delta, -DELTA_LIMIT, DELTA_LIMIT)
    x = rnd(line_length * (1 << 28) + velocity * delta, 29)
    if x < 0:
        return 0, 1, delta
    if x > line_length:
        return line_length, 1, delta
    return x, 0, delta


# ------------------------------------------------------------------------------
# Event records
# ------------------------------------------------------------------------------

def fault_record(crossed, trigger_mode, stronger, found, tod, frac, lag, se_distance,
                 correlation, energy_value, sequence=0):
    word0 = (FAULT_RECORD_TYPE << 56) | (sequence << 40) | (crossed << 37)
    word0 |= (trigger_mode << 35) | (stronger << 34) | (int(found) << 33)
    word1 = tod & MASK64
    word2 = ((frac & 0x1FF) << 55) | (lag << 43) | (se_distance << 23)
    word3 = ((correlation & 0x1FFFFFFF) << 35) | (energy_value << 7)
    return [word0, word1, word2, word3]


def de_record(out_of_line, distance, delta, sequence=0):
    word0 = (DE_RECORD_TYPE << 56) | (sequence << 40) | (out_of_line << 32) | distance
    word1 = delta & MASK64
    return [word0, word1]


# ------------------------------------------------------------------------------
# Whole case
# ------------------------------------------------------------------------------

@dataclass
class Config:
    ctrl: int
    thresholds: tuple
    pretrigger: int
    line_length: int
    velocity: int
    remote: int = 0
    remote_write: bool = False
    flag_mask: int = 0

    def enables(self):
        # CTRL bit 4 is alpha, bit 5 beta and bit 6 zero, the same order as
        # trig_flag and the crossed-modes fields.
        return [bool((self.ctrl >> (4 + m)) & 1) for m in range(3)]


# ------------------------------------------------------------------------------
# Trip flag mask (release 1.2)
# ------------------------------------------------------------------------------

FLAG_MASK_BITS = 0x7


def flag_mask_write(value):
    # FLAG_MASK keeps bits [2:0] of a full-strobe write; reserved bits read 0.
    return value & FLAG_MASK_BITS


def port_flags(flags, flag_mask):
    # trig_flag: each mode's flag, bit 0 alpha, 1 beta, 2 zero, low while its
    # mask bit is set. Nothing else of a case depends on the mask.
    return flags & ~flag_mask & FLAG_MASK_BITS


@dataclass
class Arrival:
    crossing: int
    peak: int
    tod: int
    frac: int
    t_local: int


@dataclass
class Result:
    modes: list
    magnitudes: list
    crossings: list
    trigger: object = None
    trigger_mode: int = 0
    freeze: object = None
    crossed: int = 0
    trip_flags: int = 0
    arrivals: list = field(default_factory=lambda: [None, None, None])
    template_energies: tuple = (0, 0)
    stronger: int = 0
    correlations: list = field(default_factory=list)
    energies: list = field(default_factory=list)
    found: bool = False
    lag: int = 0
    best_correlation: int = 0
    best_energy: int = 0
    se_distance: int = 0
    de_distance: int = 0
    out_of_line: int = 0
    delta: int = 0
    fault_words: list = field(default_factory=lambda: [0, 0, 0, 0])
    de_words: list = field(default_factory=lambda: [0, 0])


def run(config, samples):
    assert PRETRIGGER_MIN <= config.pretrigger <= PRETRIGGER_MAX

    # Front end and detectors
    modes = [clarke(ia, ib, ic) for ia, ib, ic, _ in samples]
    tods = [tod for _, _, _, tod in samples]
    mode_samples = [[row[m] for row in modes] for m in range(3)]
    magnitudes = [highpass(mode_samples[m]) for m in range(3)]

    # Crossings and trigger
    crossings, trigger, trigger_mode, freeze = counted_crossings(
        magnitudes, config.thresholds, config.enables(), config.pretrigger)
    result = Result(modes=modes, magnitudes=magnitudes, crossings=crossings)
    if trigger is None:
        return result
    if freeze >= len(samples):
        raise ValueError(f"records need sample set {freeze}, only {len(samples)} given")
    result.trigger = trigger
    result.trigger_mode = trigger_mode
    result.freeze = freeze
    result.crossed = sum(1 << m for m in range(3) if crossings[m] is not None)
    result.trip_flags = port_flags(result.crossed, flag_mask_write(config.flag_mask))

    # Arrivals
    for m in range(3):
        if crossings[m] is None:
            continue
        if crossings[m] + 2 >= len(samples):
            raise ValueError(f"fit of {MODES[m]} needs sample set {crossings[m] + 2}")
        peak, frac = parabolic_fit(magnitudes[m], crossings[m])
        result.arrivals[m] = Arrival(crossings[m], peak, tods[peak], frac,
                                     local_arrival(tods[peak], frac))

    # Stronger mode and search
    template_alpha = template(mode_samples[ALPHA], trigger)
    template_beta = template(mode_samples[BETA], trigger)
    result.template_energies = (energy(template_alpha), energy(template_beta))
    result.stronger = stronger_mode(template_alpha, template_beta)
    searched = BETA if result.stronger else ALPHA
    searched_template = template_beta if result.stronger else template_alpha
    record = search_record(mode_samples[searched], trigger)
    result.correlations, result.energies = correlation_energy(searched_template, record)
    result.found, result.lag, result.best_correlation, result.best_energy = best_lag(
        result.correlations, result.energies)

    # Distances
    result.se_distance = single_ended_distance(config.velocity, result.lag, result.found)
    trigger_arrival = result.arrivals[trigger_mode]
    if config.remote_write:
        result.de_distance, result.out_of_line, result.delta = double_ended_distance(
            config.line_length, config.velocity, trigger_arrival.t_local, config.remote)
        result.de_words = de_record(result.out_of_line, result.de_distance, result.delta)

    # Fault record
    result.fault_words = fault_record(
        result.crossed, trigger_mode, result.stronger, result.found,
        trigger_arrival.tod, trigger_arrival.frac, result.lag, result.se_distance,
        result.best_correlation, result.best_energy)
    return result


# ------------------------------------------------------------------------------
# Expected words of a case
# ------------------------------------------------------------------------------

def expected_words(result):
    crossing_word = 0
    for m in range(3):
        n = result.crossings[m] if result.trigger is not None else None
        crossing_word |= (NONE_INDEX if n is None else n) << (16 * m)

    if result.trigger is None:
        return [crossing_word, NONE_INDEX | (NONE_INDEX << 16)] + [0] * 12

    trigger_word = result.trigger | (result.freeze << 16)
    trigger_word |= (result.trigger_mode << 32) | (result.crossed << 34)

    tod_words = []
    frac_word = 0
    for m in range(3):
        arrival = result.arrivals[m]
        tod_words.append(arrival.tod if arrival else 0)
        frac_word |= ((arrival.frac if arrival else 0) & 0x1FF) << (16 * m)

    search_word = int(result.found) | (result.stronger << 1) | (result.lag << 2)
    search_word |= (result.se_distance << 14) | (result.de_distance << 34)
    search_word |= result.out_of_line << 54

    best_word = (result.best_correlation & 0x1FFFFFFF) | (result.best_energy << 32)

    return ([crossing_word, trigger_word] + result.fault_words + result.de_words
            + tod_words + [frac_word, search_word, best_word])


def mode_words(result):
    return [(a & 0xFFFF) | ((b & 0xFFFF) << 16) | ((z & 0xFFFF) << 32)
            for a, b, z in result.modes]
