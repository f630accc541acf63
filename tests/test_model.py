# ==============================================================================
# test_model.py : hand-computed checks of the reference model
# ==============================================================================

import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import twfl_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"


# ------------------------------------------------------------------------------
# Rounding
# ------------------------------------------------------------------------------

@pytest.mark.parametrize("x, k, expected", [
    (3, 1, 2), (-3, 1, -2), (1, 1, 1), (-1, 1, -1),
    (5, 2, 1), (-5, 2, -1), (6, 2, 2), (-6, 2, -2), (-7, 2, -2), (0, 4, 0),
])
def test_rnd_ties_away_from_zero(x, k, expected):
    assert model.rnd(x, k) == expected


@pytest.mark.parametrize("n, d, expected", [
    (3, 2, 2), (-3, 2, -2), (5, 4, 1), (-5, 4, -1), (7, 4, 2), (0, 7, 0),
])
def test_rdiv(n, d, expected):
    assert model.rdiv(n, d) == expected


def test_sat16():
    assert model.sat16(40000) == 32767
    assert model.sat16(-40000) == -32768
    assert model.sat16(-32768) == -32768


# ------------------------------------------------------------------------------
# Clarke transform
# ------------------------------------------------------------------------------

@pytest.mark.parametrize("phases, expected", [
    ((100, -50, -50), (100, 0, 0)),
    ((0, 1000, -1000), (0, 1155, 0)),
    ((16384, 0, 0), (10923, 0, 5461)),            # alpha 10,922.5, zero 5,461.25
    ((-16384, 0, 0), (-10923, 0, -5461)),
    ((0, 16384, -16384), (0, 18919, 0)),           # beta 18,918.5
    ((0, -16384, 16384), (0, -18919, 0)),
    ((0, 32767, -32768), (0, 32767, 0)),           # beta 37,836.4 saturates
    ((0, -32768, 32767), (0, -32768, 0)),
    ((32767, -32768, -32768), (32767, 0, -10923)),  # alpha 43,689.3 saturates
])
def test_clarke(phases, expected):
    assert model.clarke(*phases) == expected


# ------------------------------------------------------------------------------
# High-pass stage
# ------------------------------------------------------------------------------

def test_highpass_step():
    # d = -33000, -90000, 124000, 0 after the step
    assert model.highpass([0, 0, 0, 1000, 1000, 1000, 1000]) == [0, 0, 0, 129, 352, 484, 0]


def test_highpass_impulse_ties():
    # 128 * (-33, -57, 214, -124) / 256 = -16.5, -28.5, 107, -62
    assert model.highpass([128, 0, 0, 0, 0]) == [17, 29, 107, 62, 0]


def test_highpass_saturates():
    # d = -11,861,835, which is -46,335.3 after the shift
    assert model.highpass([32767, -32768, 32767, -32768])[3] == 32768


# ------------------------------------------------------------------------------
# Crossing rules
# ------------------------------------------------------------------------------

def quiet_magnitudes(length=5000):
    return [[0] * length for _ in range(3)]


def test_crossings_pretrigger_and_first_only():
    magnitudes = quiet_magnitudes()
    magnitudes[0][5] = 900          # before PRETRIGGER
    magnitudes[0][10] = 500         # equal to the threshold
    magnitudes[0][20] = 900         # second crossing
    magnitudes[1][9] = 900          # disabled mode
    magnitudes[2][12] = 300
    crossings, trigger, mode, freeze = model.counted_crossings(
        magnitudes, (500, 500, 300), [True, False, True], 8)
    assert crossings == [10, None, 12]
    assert (trigger, mode, freeze) == (10, 0, 10 - 8 + 4095)


def test_same_sample_goes_to_lowest_mode():
    magnitudes = quiet_magnitudes()
    magnitudes[1][40] = 600
    magnitudes[2][40] = 600
    _, trigger, mode, _ = model.counted_crossings(
        magnitudes, (500, 500, 500), [True, True, True], 8)
    assert (trigger, mode) == (40, 1)


def test_crossing_at_freeze_counts_and_after_does_not():
    magnitudes = quiet_magnitudes()
    magnitudes[0][100] = 600
    magnitudes[1][100 - 64 + 4095] = 600
    magnitudes[2][100 - 64 + 4096] = 600
    crossings, _, _, freeze = model.counted_crossings(
        magnitudes, (500, 500, 500), [True, True, True], 64)
    assert freeze == 4131
    assert crossings == [100, 4131, None]


def test_ctrl_enable_bits():
    config = model.Config(0x50, (0, 0, 0), 64, 0, 0)
    assert config.enables() == [True, False, True]


# ------------------------------------------------------------------------------
# Arrival fit
# ------------------------------------------------------------------------------

@pytest.mark.parametrize("magnitudes, expected", [
    ([0, 300, 500, 400], (2, 43)),      # 12,800 / 300 = 42.7
    ([200, 600, 500, 0], (1, 77)),      # 38,400 / 500 = 76.8
    ([100, 357, 102, 0], (1, 1)),       # 256 / 512, a tie
    ([102, 357, 100, 0], (1, -1)),
    ([500, 400, 300, 0], (1, 0)),       # no curvature
    ([0, 100, 200, 290], (2, 128)),     # 2,432 clamped
    ([290, 200, 100, 0], (1, -128)),
])
def test_parabolic_fit(magnitudes, expected):
    assert model.parabolic_fit(magnitudes, 1) == expected


def test_local_arrival():
    assert model.local_arrival(1000, -3) == 255250
    assert model.local_arrival(0, -1) == (1 << 64) - 250
    assert model.local_arrival((1 << 56) + 5, 0) == 1280


# ------------------------------------------------------------------------------
# Record, correlation, score and ties
# ------------------------------------------------------------------------------

def test_top12():
    assert [model.top12(s) for s in (15, 16, -1, -16, -17, 32767, -32768)] == \
        [0, 1, -1, -1, -2, 2047, -2048]


def test_template_and_record_indexing():
    samples = [16 * n for n in range(4000)]
    assert model.template(samples, 100)[:2] == [92, 93]
    record = model.search_record(samples, 100)
    assert len(record) == 3135 and record[-1] == 92 + 3134


def small_search(record_values):
    template_values = [2, -1] + [0] * 30
    record = [0] * 3135
    for index, value in record_values.items():
        record[index] = value
    correlations, energies = model.correlation_energy(template_values, record)
    return correlations, energies, model.best_lag(correlations, energies)


def test_correlation_and_energy_by_hand():
    correlations, energies, best = small_search({100: 3})
    lag = lambda k: k - model.FIRST_LAG
    assert correlations[lag(100)] == 6
    assert correlations[lag(99)] == -3
    assert energies[lag(69)] == 9 and energies[lag(68)] == 0
    assert best == (True, 100, 6, 9)


def test_equal_score_goes_to_smaller_lag():
    # 6^2 / 9 and 8^2 / 16 and (-6)^2 / 9 are all 4
    assert small_search({100: 3, 500: 4})[2] == (True, 100, 6, 9)
    assert small_search({100: 4, 500: 3})[2] == (True, 100, 8, 16)
    assert small_search({100: -3, 500: 3})[2] == (True, 100, -6, 9)


def test_better_later_lag_wins():
    # 5^2 / 5 at lag 500 beats 6^2 / 9 at lag 100 (225 against 180)
    assert small_search({100: 3, 500: 2, 501: -1})[2] == (True, 500, 5, 5)


def test_beats_is_strict_and_exact():
    assert not model.beats(6, 9, 8, 16)
    assert not model.beats(8, 16, 6, 9)
    large = (1 << 27) - 1
    assert model.beats(large, (1 << 27) - 1, large, 1 << 27)


def test_no_candidate():
    correlations, energies, best = small_search({})
    assert set(energies) == {0}
    assert best == (False, 0, 0, 0)


def test_zero_correlation_is_no_candidate():
    # A window with energy but no correlation is no reflection
    assert model.best_lag([0, 0, 0], [9, 4, 1]) == (False, 0, 0, 0)
    assert model.best_lag([0, -1, 0], [9, 4, 1]) == (True, model.FIRST_LAG + 1, -1, 4)
    correlations, energies = model.correlation_energy([0] * 32, [7] * 3135)
    assert set(correlations) == {0} and set(energies) == {32 * 49}
    assert model.best_lag(correlations, energies) == (False, 0, 0, 0)


def test_full_scale_sums_fit():
    correlations, energies = model.correlation_energy([-2048] * 32, [-2048] * 3135)
    assert correlations[0] == 1 << 27 and energies[0] == 1 << 27


def test_numpy_sums_match_plain_sums():
    generator = random.Random(7)
    template_values = [generator.randint(-2048, 2047) for _ in range(32)]
    record = [generator.randint(-2048, 2047) for _ in range(3135)]
    correlations, energies = model.correlation_energy(template_values, record)
    for k in (32, 1000, 3103):
        window = record[k:k + 32]
        assert correlations[k - 32] == sum(t * r for t, r in zip(template_values, window))
        assert energies[k - 32] == sum(r * r for r in window)


def test_stronger_mode_tie_is_alpha():
    assert model.stronger_mode([3, 4], [5, 0]) == 0
    assert model.stronger_mode([3, 4], [5, 1]) == 1


# ------------------------------------------------------------------------------
# Distances
# ------------------------------------------------------------------------------

@pytest.mark.parametrize("velocity, lag, expected", [
    (309330, 400, 14750),       # 14,750.004
    (309330, 3103, 114423),     # 114,423.15
    (524288, 1, 63),            # 62.5
    (524288, 3, 188),           # 187.5
    (524288, 2, 125),
])
def test_single_ended_distance(velocity, lag, expected):
    assert model.single_ended_distance(velocity, lag, True) == expected


def test_single_ended_distance_without_candidate():
    assert model.single_ended_distance(309330, 400, False) == 0


@pytest.mark.parametrize("line_length, t_local, t_remote, expected", [
    (60000, 1000, 1000, (30000, 0, 0)),
    (60001, 1000, 1000, (30001, 0, 0)),             # 30,000.5
    (1000, 1024, 0, (501, 0, 1024)),
    (1000, 512, 0, (501, 0, 512)),                  # 500.5
    (1000, 0, 512, (500, 0, -512)),                 # 499.5
    (1000, 512000, 0, (1000, 0, 512000)),           # exactly the line length
    (1000, 0, 512000, (0, 0, -512000)),             # exactly 0
    (1000, 614400, 0, (1000, 1, 614400)),           # 1,100 m
    (1000, 0, 614400, (0, 1, -614400)),             # -100 m
    (0, 0, 512, (0, 1, -512)),                      # -0.5 rounds to -1
    (1000, 5, (1 << 64) - 3, (500, 0, 8)),          # modulo 2^64
])
def test_double_ended_distance(line_length, t_local, t_remote, expected):
    # At 2^19 (0.5 m/ns) one meter is 1,024 units of 1/256 ns.
    assert model.double_ended_distance(line_length, 1 << 19, t_local, t_remote) == expected


def test_double_ended_delta_clamp():
    assert model.double_ended_distance(60000, 309330, 0, 1 << 41) == (0, 1, -(1 << 40))
    assert model.double_ended_distance(60000, 309330, 1 << 41, 0) == (60000, 1, 1 << 40)


# ------------------------------------------------------------------------------
# Record words
# ------------------------------------------------------------------------------

def test_fault_record_words():
    words = model.fault_record(0b101, 2, 1, True, 0x0123456789ABCDEF, -2, 3103, 0xABCDE,
                               -1, 0xFFFFFFF)
    assert words == [0x010000B600000000, 0x0123456789ABCDEF,
                     0xFF60FD5E6F000000, 0xFFFFFFFFFFFFFF80]
    assert model.fault_record(0, 0, 0, False, 0, 0, 0, 0, -(1 << 28), 1)[3] == \
        0x8000000000000080


def test_de_record_words():
    assert model.de_record(1, 0xFFFFF, -(1 << 40)) == [0x02000001000FFFFF, 0xFFFFFF0000000000]


def test_expected_word_layout():
    result = model.Result(modes=[], magnitudes=[], crossings=[10, None, 12])
    result.trigger, result.trigger_mode, result.freeze, result.crossed = 10, 0, 4097, 0b101
    result.arrivals = [model.Arrival(10, 11, 0x55, -2, 0), None,
                       model.Arrival(12, 12, 0x66, 128, 0)]
    result.found, result.stronger, result.lag = True, 1, 3103
    result.se_distance, result.de_distance, result.out_of_line = 0xABCDE, 0xFFFFF, 1
    result.best_correlation, result.best_energy = -1, 0xFFFFFFF
    words = model.expected_words(result)
    assert words[0] == 0x0000000C_FFFF000A
    assert words[1] == 0x00000014_1001000A
    assert words[8:11] == [0x55, 0, 0x66]
    assert words[11] == 0x00000080_000001FE
    assert words[12] == 0x007FFFFE_AF37B07F
    assert words[13] == 0x0FFFFFFF_1FFFFFFF


# ------------------------------------------------------------------------------
# Trip flag mask (release 1.2)
# ------------------------------------------------------------------------------

def test_flag_mask_register_keeps_three_bits():
    assert model.flag_mask_write(0xFFFFFFFF) == 0b111
    assert model.flag_mask_write(0b1010) == 0b010
    assert model.Config(0x70, (0, 0, 0), 64, 0, 0).flag_mask == 0


@pytest.mark.parametrize("flags, mask, expected", [
    (0b111, 0b000, 0b111),
    (0b111, 0b100, 0b011),
    (0b101, 0b001, 0b100),
    (0b010, 0b101, 0b010),
    (0b111, 0b111, 0b000),
    (0b000, 0b111, 0b000),
])
def test_port_flags(flags, mask, expected):
    assert model.port_flags(flags, mask) == expected


def test_mask_changes_only_the_port_flags():
    # Every mask value gives the records of the unmasked case; only the
    # flags at the port follow the mask.
    path = sorted(CASES.glob("*.cfg"))[0]
    words = read_words(path)
    samples = [(signed16(w >> 96), signed16(w >> 80), signed16(w >> 64), w & model.MASK64)
               for w in read_words(path.with_suffix(".stim"))]
    reference = None
    for mask in range(8):
        config = model.Config(words[0], tuple(words[1:4]), words[4], words[5], words[6],
                              words[7] | (words[8] << 32), bool(words[9] & 1), mask)
        result = model.run(config, samples)
        if reference is None:
            reference = result
        assert model.expected_words(result) == model.expected_words(reference)
        assert result.trip_flags == result.crossed & ~mask & 0b111


# ------------------------------------------------------------------------------
# Committed cases against the model
# ------------------------------------------------------------------------------

def read_words(path):
    lines = path.read_text().splitlines()
    assert lines[0] == "// generated by tests/cases/generate.py"
    return [int(line, 16) for line in lines[1:]]


def signed16(value):
    return model.to_signed(value, 16)


@pytest.mark.parametrize("name", sorted(p.stem for p in CASES.glob("*.cfg")))
def test_committed_case(name):
    words = read_words(CASES / f"{name}.cfg")
    config = model.Config(words[0], tuple(words[1:4]), words[4], words[5], words[6],
                          words[7] | (words[8] << 32), bool(words[9] & 1))
    samples = [(signed16(w >> 96), signed16(w >> 80), signed16(w >> 64), w & model.MASK64)
               for w in read_words(CASES / f"{name}.stim")]
    assert len(samples) == words[10]
    result = model.run(config, samples)
    assert read_words(CASES / f"{name}.exp") == model.expected_words(result)
    assert read_words(CASES / f"{name}.modes") == model.mode_words(result)
