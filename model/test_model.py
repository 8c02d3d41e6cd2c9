# ============================================================================
# test_model.py          Checks of the bit-exact reference model
# ============================================================================

import math
import random

import pytest

import csu_model as model
import gen_cases


def tone(bins_from_center, phase=0.2, amplitude=8000):
    samples = []
    for n in range(model.SAMPLES):
        angle = 2 * math.pi * (phase + bins_from_center * (n - 512) / 1024)
        samples.append((model.round_away(amplitude * math.cos(angle)),
                        model.round_away(amplitude * math.sin(angle))))
    return samples


def measure(samples, lanes=4):
    bins = model.chirp_bins(samples, model.default_table(), (0, 0, 0), lanes)
    return bins, model.peak_and_phase(bins)


def measure_with_nco(samples, nco):
    bins = model.chirp_bins(samples, model.default_table(), nco, 4)
    return bins, model.peak_and_phase(bins)


def phase_error(z, reference_turns):
    return (z - reference_turns * 65536 + 32768) % 65536 - 32768


# ----------------------------------------------------------------------------
# Widths and tables
# ----------------------------------------------------------------------------

def test_wrap_and_field():
    assert model.wrap(0x800, 12) == -2048
    assert model.wrap(0x7FF, 12) == 2047
    assert model.wrap(-1, 36) == -1
    assert model.field(-1, 36) == 2 ** 36 - 1
    assert model.sext(0xFFFF, 16) == -1


def test_quarter_wave():
    sine, cosine = model.quarter_wave()
    assert len(sine) == len(cosine) == 256
    assert (sine[0], cosine[0]) == (0, 32767)
    assert sine[128] == cosine[128] == 23170
    assert sine[255] == 32766 and cosine[255] == 201


def test_default_table_layout():
    table = model.default_table()
    assert table[0] == 0x7FFF0000
    sine, cosine, window = model.split_table(table)
    assert window[:512] == window[:511:-1]
    assert window[511] == 32767
    assert window[0] == 0 and window[1] == 1
    assert sine == model.quarter_wave()[0]


def test_cos_sin_quadrants():
    sine, cosine = model.quarter_wave()
    for phase in range(0, 1024, 7):
        c, s = model.cos_sin(phase, sine, cosine)
        assert abs(c - 32767 * math.cos(2 * math.pi * phase / 1024)) <= 1
        assert abs(s - 32767 * math.sin(2 * math.pi * phase / 1024)) <= 1


# ----------------------------------------------------------------------------
# CORDIC
# ----------------------------------------------------------------------------

def test_cordic_known_vectors():
    radius = 1 << 28
    for eighth in range(8):
        angle = eighth / 8
        i = model.round_away(radius * math.cos(2 * math.pi * angle))
        q = model.round_away(radius * math.sin(2 * math.pi * angle))
        assert abs(phase_error(model.cordic_phase(i, q), angle)) <= 2, eighth


def test_cordic_extreme_values():
    assert model.cordic_phase(-2 ** 31, 0) == 0x8000
    assert abs(phase_error(model.cordic_phase(-2 ** 31, -2 ** 31), 0.625)) <= 2
    assert abs(phase_error(model.cordic_phase(2 ** 31 - 1, 2 ** 31 - 1), 0.125)) <= 2


def test_cordic_zero_y_rotates_down():
    # y stays -1 after the first step, so every later step subtracts its angle
    expected = model.field(8192 - sum(model.CORDIC_ANGLES[1:]), 16)
    assert model.cordic_phase(1, 0) == expected == 0xF8FA


def test_cordic_random_within_table_bound():
    # The rounded angle table alone allows this error, so atan2 is checked
    # against the bound of the table rather than a fixed margin.
    exact = [65536 * math.atan(2.0 ** -i) / (2 * math.pi) for i in range(16)]
    bound = sum(abs(t - e) for t, e in zip(model.CORDIC_ANGLES, exact)) + exact[15] + 0.5
    generator = random.Random(7)
    for _ in range(3000):
        angle = generator.random()
        radius = 2 ** generator.uniform(16, 30.9)
        i = model.round_away(radius * math.cos(2 * math.pi * angle))
        q = model.round_away(radius * math.sin(2 * math.pi * angle))
        error = phase_error(model.cordic_phase(i, q), math.atan2(q, i) / (2 * math.pi))
        assert abs(error) <= bound, (i, q, error)


# ----------------------------------------------------------------------------
# NCO
# ----------------------------------------------------------------------------

def test_nco_matches_closed_form():
    generator = random.Random(3)
    for _ in range(20):
        phase0 = generator.getrandbits(36)
        freq0 = model.wrap(generator.getrandbits(36), 36)
        slope = model.wrap(generator.getrandbits(24), 24)
        phases = model.nco_sequence(phase0, freq0, slope)
        for n in (0, 1, 2, 511, 512, 1023):
            assert phases[n] == model.nco_phase(phase0, freq0, slope, n)


def test_prepared_nco_is_zero_at_mid_chirp():
    generator = random.Random(4)
    for _ in range(50):
        states = [model.wrap(generator.getrandbits(32), 32) for _ in range(3)]
        applied = tuple(model.wrap(generator.getrandbits(32), 32) for _ in range(3))
        tracker = model.Tracker(4, generator.getrandbits(31), dict.fromkeys(model.GAIN_NAMES, 0),
                                *states)
        phase0, freq0, slope = tracker.prepare(applied)
        assert model.nco_sequence(phase0, freq0, slope, 513)[512] == 0


def test_nco_removes_predicted_tone():
    freq = model.round_away(37 / 1024 * 2 ** 36)
    phase0 = model.field(-(freq << 9), 36)
    samples = tone(37.25)
    bins, (peak, fraction, phase) = measure_with_nco(samples, (phase0, freq, 0))
    assert peak == 8
    assert abs(fraction - 0.25 * 32768) < 0.08 * 32768


# ----------------------------------------------------------------------------
# Lanes, peak and interpolation
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("lanes", [3, 4])
def test_pure_tone_peaks_on_its_bin(lanes):
    for offset in (-2 * lanes, -3, 0, 1, 2 * lanes - 1):
        bins, (peak, fraction, phase) = measure(tone(offset), lanes)
        assert peak == offset + 2 * lanes
        assert abs(model.sext(fraction, 16)) < 64
        assert abs(phase_error(phase, 0.2)) <= 8


def test_phase_continuous_across_bin_boundary():
    _, (peak_below, _, phase_below) = measure(tone(0.49))
    _, (peak_above, _, phase_above) = measure(tone(0.51))
    assert (peak_below, peak_above) == (8, 9)
    step = (phase_above - phase_below + 32768) % 65536 - 32768
    assert abs(step) <= 48


def test_interpolation_sign():
    _, (peak, fraction, _) = measure(tone(2.3))
    assert peak == 10 and 0 < fraction < 16384
    _, (peak, fraction, _) = measure(tone(-2.3))
    assert peak == 6 and -16384 < fraction < 0


def test_interpolation_arithmetic():
    assert model.interpolate([1, 4, 3], 1) == 8192
    assert model.interpolate([3, 4, 1], 1) == -8192
    assert model.interpolate([0, 5, 0], 1) == 0
    assert model.interpolate([7, 7, 7], 1) == 0
    assert model.interpolate([9, 1, 2], 0) == 0
    assert model.interpolate([1, 2, 9], 2) == 0
    assert model.interpolate([0, 3, 3], 1) == 16384
    assert model.interpolate([1, 10, 4], 1) == (3 << 15) // 30 == 3276


def test_peak_tie_takes_lowest_bin():
    assert model.peak_search([5, 9, 2, 9, 9]) == 1
    assert model.peak_search([4, 4, 4]) == 0


def test_magnitude():
    assert model.magnitude(3, -4) == 4
    assert model.magnitude(-8, 8) == 8 + 2 + 1
    big = 2 ** 31
    assert model.magnitude(-big, -big) == big + (big >> 2) + (big >> 3)


# ----------------------------------------------------------------------------
# Front end and history
# ----------------------------------------------------------------------------

def adc_word(pairs):
    word = 0
    for channel, (i, q) in enumerate(pairs):
        word |= model.field(i, 12) << (24 * channel) | model.field(q, 12) << (24 * channel + 12)
    return word


def test_front_end_rotation():
    front_end = model.FrontEnd(0b11100100 << 4 | 8)
    word = adc_word([(100, 7), (0, 0), (0, 0), (0, 0)])
    assert front_end.sample(word) == (100, 7)
    for rotation, expected in ((1, (-7, 100)), (2, (-100, -7)), (3, (7, -100))):
        front_end = model.FrontEnd(rotation << 4 | 8)
        assert front_end.sample(word) == expected


def test_front_end_removes_dc():
    front_end = model.FrontEnd(4)
    word = adc_word([(300, -200), (-50, 20), (2047, -2048), (0, 1)])
    first = front_end.sample(word)
    assert first == (300 - 50 + 2047, -200 + 20 - 2048 + 1)
    for _ in range(400):
        last = front_end.sample(word)
    assert abs(last[0]) <= 4 and abs(last[1]) <= 4


def test_history_layout():
    bins = [(b, -b) for b in range(16)]
    hist_i, hist_q, shift = model.history_words(bins, 5, 4)
    assert shift == 0
    assert sorted(hist_i) == list(range(80, 96))
    assert hist_i[83] == 3 and hist_q[83] == model.field(-3, 32)
    hist_i, _, _ = model.history_words(bins[:12], 15, 3)
    assert sorted(hist_i) == list(range(240, 252))


def test_packed_history_shift():
    bins = [(32767, -32768)] * 20
    hist_i, hist_q, shift = model.history_words(bins, 0, 5)
    assert shift == 0 and hist_i[0] == 0x80007FFF
    bins[7] = (40000, 0)
    _, _, shift = model.history_words(bins, 0, 5)
    assert shift == 1
    bins[3] = (0, -2 ** 31)
    hist_i, hist_q, shift = model.history_words(bins, 12, 5)
    assert shift == 16
    assert sorted(hist_i) == list(range(240, 256))
    assert sorted(hist_q) == list(range(0, 4))
    assert hist_i[243] == 0x80000000 and hist_i[244] == 0xFFFF0000


# ----------------------------------------------------------------------------
# Tracker
# ----------------------------------------------------------------------------

def test_tracker_update_by_hand():
    gains = {"tf": 1 << 30, "tp": -(1 << 15), "sf": 0, "sp": 3 << 14, "nf": -1, "np": 1 << 14}
    tracker = model.Tracker(4, 0, gains, tau=10, sigma=20, nu=1 << 20)
    tracker.update(9, 0, 1000, 5000, (0, 0, 0))
    assert tracker.tau == 10 + (1 << 25)
    assert tracker.sigma == 20
    assert tracker.nu == (1 << 20) - 1

    # advance = ((2**20 - 1) * 1280) >> 20 = 1279, so e_p = 900 - 1000 - 1279
    tracker.update(8, 0, 900, 6280, (0, 0, 0))
    assert tracker.interval == 1280
    assert tracker.tau == 10 + (1 << 25) + 1379
    assert tracker.sigma == 20 - 2069
    assert tracker.nu == (1 << 20) - 1 - 690


def test_phase_error_wraps():
    gains = dict.fromkeys(model.GAIN_NAMES, 0)
    tracker = model.Tracker(3, 0, gains)
    tracker.update(6, 0, 0xFFF0, 0, (0, 0, 0))
    _, error_phase = tracker.errors(6, 0, 0x0010, 100, (0, 0, 0))
    assert error_phase == 0x20


def test_correction_word_order():
    tracker = model.Tracker(4, 0, dict.fromkeys(model.GAIN_NAMES, 0), tau=-1, sigma=2, nu=-3)
    assert tracker.word() == 0xFFFFFFFD_00000002_FFFFFFFF
    assert model.split_word(tracker.word()) == (-1, 2, -3)


# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------

def test_gains_settle_and_loop_converges():
    run = gen_cases.run_case("short", 4, verbose=False)
    errors = [abs(result.error_freq) for result in run["results"]]
    assert errors[0] > errors[1] > errors[2]
    assert all(abs(result.peak - 8) <= 2 for result in run["results"])


def test_vectors_are_current():
    assert gen_cases.check(list(gen_cases.CASES), 3) == 0
