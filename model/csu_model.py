# ============================================================================
# csu_model.py           Bit-exact model of the Hawkweed-CSU datapath
# ============================================================================

import math

SAMPLES = 1024
PASSES = 4
CHANNELS = 4

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)


# ============================================================================
# Widths
# ============================================================================

def field(value, bits):
    return value & ((1 << bits) - 1)


def wrap(value, bits):
    value = field(value, bits)
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sext(value, bits):
    return wrap(value, bits)


def round_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


# ============================================================================
# Table contents
# ============================================================================

def quarter_wave():
    sine = [round_away(32767 * math.sin(2 * math.pi * i / 1024)) for i in range(256)]
    cosine = [round_away(32767 * math.cos(2 * math.pi * i / 1024)) for i in range(256)]
    return sine, cosine


def hann_window():
    return [round_away(32767 * 0.5 * (1 - math.cos(2 * math.pi * (j + 0.5) / 1024)))
            for j in range(SAMPLES)]


def default_table():
    sine, cosine = quarter_wave()
    window = hann_window()
    words = [field(cosine[i], 16) << 16 | field(sine[i], 16) for i in range(256)]
    words += [field(window[2 * h + 1], 16) << 16 | field(window[2 * h], 16) for h in range(256)]
    return words


def split_table(table):
    sine = [sext(table[i], 16) for i in range(256)]
    cosine = [sext(table[i] >> 16, 16) for i in range(256)]
    window = []
    for j in range(SAMPLES):
        half = j if j < 512 else SAMPLES - 1 - j
        window.append(sext(table[256 + half // 2] >> (16 * (half & 1)), 16))
    return sine, cosine, window


def cos_sin(phase, sine, cosine):
    quadrant = field(phase, 10) >> 8
    i = field(phase, 8)
    c = cosine[i]
    s = sine[i]
    if quadrant == 0:
        return c, s
    if quadrant == 1:
        return wrap(-s, 16), c
    if quadrant == 2:
        return wrap(-c, 16), wrap(-s, 16)
    return s, wrap(-c, 16)


LANE_SINE, LANE_COSINE = quarter_wave()


# ============================================================================
# Sample front end
# ============================================================================

def rotate(y_i, y_q, quarter_turns):
    if quarter_turns == 0:
        u, v = y_i, y_q
    elif quarter_turns == 1:
        u, v = -y_q, y_i
    elif quarter_turns == 2:
        u, v = -y_i, -y_q
    else:
        u, v = y_q, -y_i
    return wrap(u, 14), wrap(v, 14)


class FrontEnd:
    def __init__(self, config=8):
        self.configure(config)
        self.estimate = [0] * (2 * CHANNELS)

    def configure(self, config):
        self.dc_shift = field(config, 4)
        self.rotation = [field(config >> (4 + 2 * c), 2) for c in range(CHANNELS)]

    def sample(self, adc_word):
        total_i = 0
        total_q = 0
        for channel in range(CHANNELS):
            removed = []
            for part in range(2):
                x = sext(adc_word >> (24 * channel + 12 * part), 12)
                index = 2 * channel + part
                dc = self.estimate[index]
                y = wrap(x - (dc >> 12), 13)
                self.estimate[index] = wrap(dc + ((y << 12) >> self.dc_shift), 25)
                removed.append(y)
            u, v = rotate(removed[0], removed[1], self.rotation[channel])
            total_i += u
            total_q += v
        return wrap(total_i, 16), wrap(total_q, 16)


def buffer_word(sample):
    return field(sample[1], 16) << 16 | field(sample[0], 16)


# ============================================================================
# Center stage
# ============================================================================

def nco_phase(phase0, freq0, slope, n):
    return field(phase0 + n * freq0 + slope * (n * (n - 1) // 2), 36)


def nco_sequence(phase0, freq0, slope, count=SAMPLES):
    phase = field(phase0, 36)
    freq = wrap(freq0, 36)
    slope = wrap(slope, 36)
    phases = []
    for _ in range(count):
        phases.append(phase)
        phase = field(phase + freq, 36)
        freq = wrap(freq + slope, 36)
    return phases


def center_pass(samples, table, phase0, freq0, slope):
    sine, cosine, window = split_table(table)
    phases = nco_sequence(phase0, freq0, slope, len(samples))
    mixed = []
    for n, (s_i, s_q) in enumerate(samples):
        w = window[n]
        a_i = wrap((s_i * w) >> 15, 16)
        a_q = wrap((s_q * w) >> 15, 16)

        c, s = cos_sin(phases[n] >> 26, sine, cosine)
        x_i = wrap((a_i * c + a_q * s) >> 16, 16)
        x_q = wrap((a_q * c - a_i * s) >> 16, 16)
        mixed.append((x_i, x_q))
    return mixed


# ============================================================================
# Zoom lanes
# ============================================================================

def lane_bin(mixed, offset):
    acc_i = 0
    acc_q = 0
    for n, (x_i, x_q) in enumerate(mixed):
        c, s = cos_sin(field(offset * (n - 512), 10), LANE_SINE, LANE_COSINE)
        acc_i = wrap(acc_i + (wrap(x_i * c + x_q * s, 33) >> 7), 36)
        acc_q = wrap(acc_q + (wrap(x_q * c - x_i * s, 33) >> 7), 36)
    return wrap(acc_i >> 4, 32), wrap(acc_q >> 4, 32)


def bin_offset(bin_number, lanes):
    return bin_number - 2 * lanes


def chirp_bins(samples, table, nco, lanes):
    # Every pass reloads the NCO and reads the same bank, so the mixed stream
    # is computed once and shared by the four passes.
    mixed = center_pass(samples, table, *nco)
    bins = []
    for pass_number in range(PASSES):
        for lane in range(lanes):
            bins.append(lane_bin(mixed, bin_offset(lanes * pass_number + lane, lanes)))
    return bins


# ============================================================================
# History
# ============================================================================

def history_words(bins, slot, lanes):
    """Return ({address: word} of hist_i, of hist_q, block shift) for one chirp."""
    hist_i = {}
    hist_q = {}
    if lanes < 5:
        for b, (i, q) in enumerate(bins):
            hist_i[16 * slot + b] = field(i, 32)
            hist_q[16 * slot + b] = field(q, 32)
        return hist_i, hist_q, 0

    shift = 0
    while shift < 16 and any(not -32768 <= (value >> shift) <= 32767
                             for pair in bins for value in pair):
        shift += 1
    for b, (i, q) in enumerate(bins):
        word = field(q >> shift, 16) << 16 | field(i >> shift, 16)
        address = 20 * slot + b
        if address < 256:
            hist_i[address] = word
        else:
            hist_q[address - 256] = word
    return hist_i, hist_q, shift


# ============================================================================
# Peak and phase
# ============================================================================

def magnitude(i, q):
    large = max(abs(i), abs(q))
    small = min(abs(i), abs(q))
    return field(large + (small >> 2) + (small >> 3), 34)


def peak_search(magnitudes):
    best = 0
    for b in range(1, len(magnitudes)):
        if magnitudes[b] > magnitudes[best]:
            best = b
    return best


def interpolate(magnitudes, peak):
    if peak == 0 or peak == len(magnitudes) - 1:
        return 0
    below = magnitudes[peak - 1]
    above = magnitudes[peak + 1]
    u = above - below
    v = 2 * (2 * magnitudes[peak] - below - above)
    if v == 0:
        return 0
    fraction = (abs(u) << 15) // v
    if u < 0:
        fraction = -fraction
    return max(-16384, min(16384, fraction))


def cordic_phase(i, q):
    x = wrap(i, 35)
    y = wrap(q, 35)
    z = 0
    if x < 0:
        x = wrap(-x, 35)
        y = wrap(-y, 35)
        z = 0x8000
    for step, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = wrap(x + (y >> step), 35), wrap(y - (x >> step), 35), field(z + angle, 16)
        else:
            x, y, z = wrap(x - (y >> step), 35), wrap(y + (x >> step), 35), field(z - angle, 16)
    return z


def peak_and_phase(bins):
    magnitudes = [magnitude(i, q) for i, q in bins]
    peak = peak_search(magnitudes)
    fraction = interpolate(magnitudes, peak)
    phase = cordic_phase(*bins[peak])
    return peak, fraction, phase


# ============================================================================
# Tracker
# ============================================================================

GAIN_NAMES = ("tf", "tp", "sf", "sp", "nf", "np")


class Tracker:
    def __init__(self, lanes, chirp_rate, gains, tau=0, sigma=0, nu=0, tau_target=0):
        self.lanes = lanes
        self.tau_target = wrap(tau_target, 32)
        self.chirp_rate = wrap(chirp_rate, 32)
        self.gains = {name: wrap(gains[name], 32) for name in GAIN_NAMES}
        self.tau = wrap(tau, 32)
        self.sigma = wrap(sigma, 32)
        self.nu = wrap(nu, 32)
        self.have_prev = False
        self.z_prev = 0
        self.ts_prev = 0
        self.interval = 0

    def prepare(self, applied):
        tau_a, sigma_a, nu_a = applied
        offset = wrap(self.chirp_rate * wrap(self.tau - tau_a, 32), 64) >> 16
        freq0 = wrap(wrap(self.nu - nu_a, 32) - offset, 36)
        slope = wrap(self.sigma - sigma_a, 32)
        phase0 = wrap(-((freq0 << 9) + (slope << 17) - (slope << 8)), 36)
        return phase0, freq0, slope

    def errors(self, peak, fraction, phase, stamp, applied):
        error_freq = wrap(((peak - 2 * self.lanes) << 26) + (sext(fraction, 16) << 11), 32)
        if not self.have_prev:
            return error_freq, 0
        nu_a = applied[2]
        self.interval = wrap(stamp - self.ts_prev, 32)
        advance = field(wrap(wrap(self.nu - nu_a, 32) * self.interval, 64) >> 20, 16)
        error_phase = wrap(phase - self.z_prev - advance, 16)
        return error_freq, error_phase

    def correction(self, gain_freq, gain_phase, error_freq, error_phase):
        from_freq = wrap(wrap(self.gains[gain_freq] * error_freq, 64) >> 31, 32)
        from_phase = wrap(wrap(self.gains[gain_phase] * error_phase, 64) >> 15, 32)
        return wrap(from_freq + from_phase, 32)

    def update(self, peak, fraction, phase, stamp, applied):
        error_freq, error_phase = self.errors(peak, fraction, phase, stamp, applied)

        step_tau = self.correction("tf", "tp", error_freq, error_phase)
        step_sigma = self.correction("sf", "sp", error_freq, error_phase)
        step_nu = self.correction("nf", "np", error_freq, error_phase)
        self.tau = wrap(self.tau + step_tau, 32)
        self.sigma = wrap(self.sigma + step_sigma, 32)
        self.nu = wrap(self.nu + step_nu, 32)

        self.z_prev = phase
        self.ts_prev = field(stamp, 32)
        self.have_prev = True
        return error_freq, error_phase

    def word(self):
        tau_word = wrap(self.tau - self.tau_target, 32)
        return field(self.nu, 32) << 64 | field(self.sigma, 32) << 32 | field(tau_word, 32)


def split_word(word):
    return sext(word, 32), sext(word >> 32, 32), sext(word >> 64, 32)


# ============================================================================
# Whole block
# ============================================================================

class ChirpResult:
    def __init__(self, **values):
        self.__dict__.update(values)


class Csu:
    def __init__(self, lanes=4, table=None, fe_config=8, chirp_rate=0, gains=None,
                 tau=0, sigma=0, nu=0, tau_target=0):
        if lanes not in (3, 4, 5):
            raise ValueError("LANES must be 3, 4 or 5")
        self.lanes = lanes
        self.bins_per_chirp = 4 * lanes
        self.table = list(table) if table is not None else default_table()
        self.front_end = FrontEnd(fe_config)
        gains = gains or {name: 0 for name in GAIN_NAMES}
        self.tracker = Tracker(lanes, chirp_rate, gains, tau, sigma, nu, tau_target)
        self.chirps = 0

    def capture(self, adc_words):
        return [self.front_end.sample(word) for word in adc_words]

    def process(self, adc_words, stamp, applied=(0, 0, 0)):
        """Run one chirp of 1,024 ADC words; applied is (tau_a, sigma_a, nu_a)."""
        samples = self.capture(adc_words)
        nco = self.tracker.prepare(applied)
        bins = chirp_bins(samples, self.table, nco, self.lanes)
        slot = self.chirps % 16
        peak, fraction, phase = peak_and_phase(bins)
        error_freq, error_phase = self.tracker.update(peak, fraction, phase, stamp, applied)
        self.chirps += 1
        return ChirpResult(samples=samples, nco=nco, bins=bins, slot=slot, peak=peak,
                           fraction=fraction, phase=phase, error_freq=error_freq,
                           error_phase=error_phase, word=self.tracker.word())
