# ============================================================================
# stimulus.py            ADC stream of the partner's direct-path tone
# ============================================================================

import math
import random

from csu_model import CHANNELS, SAMPLES, field, round_away

TURN = 2.0 ** 36
TAU_SCALE = 2.0 ** 16


class Partner:
    """True chirp parameters of the partner, in tracker LSBs (tau, sigma, nu)."""

    def __init__(self, tau, sigma, nu, drift=(0.0, 0.0, 0.0), walk=(0.0, 0.0, 0.0),
                 carrier_phase=0.0, seed=1):
        self.state = [float(tau), float(sigma), float(nu)]
        self.drift = drift
        self.walk = walk
        self.carrier_phase = carrier_phase
        self.random = random.Random(seed)
        self.started = False

    def uniform(self):
        return self.random.getrandbits(32) / 2.0 ** 31 - 1.0

    def next_chirp(self, applied, interval):
        """Advance to the next chirp and return its residual (tau, sigma, nu)."""
        if self.started:
            for index in range(3):
                self.state[index] += self.drift[index] + self.walk[index] * self.uniform()
        residual = [self.state[index] - applied[index] for index in range(3)]

        # The carrier advances by the residual offset of this chirp over the
        # whole interval, which is the prediction that the tracker makes.
        if self.started:
            self.carrier_phase += residual[2] * interval / TURN
        self.carrier_phase -= math.floor(self.carrier_phase)
        self.started = True
        return residual


class Receiver:
    """Four channels with gain, phase, DC offset and noise."""

    def __init__(self, amplitude, rotation, skew, offsets, noise, seed=2):
        self.amplitude = amplitude
        self.rotation = rotation
        self.skew = skew
        self.offsets = offsets
        self.noise = noise
        self.random = random.Random(seed)

    def fe_rotate_field(self):
        return sum(field(r, 2) << (2 * c) for c, r in enumerate(self.rotation))

    def noise_sample(self):
        if self.noise == 0:
            return 0
        bits = self.noise.bit_length()
        low = self.random.getrandbits(bits) % (self.noise + 1)
        high = self.random.getrandbits(bits) % (self.noise + 1)
        return low + high - self.noise

    def adc_words(self, phases):
        words = []
        for phase in phases:
            word = 0
            for channel in range(CHANNELS):
                # The front end turns channel c by rotation[c] quarter turns,
                # so the channel carries the opposite turn.
                angle = 2 * math.pi * (phase - self.rotation[channel] / 4 + self.skew[channel])
                amplitude = self.amplitude[channel]
                dc_i, dc_q = self.offsets[channel]
                value_i = round_away(amplitude * math.cos(angle) + dc_i) + self.noise_sample()
                value_q = round_away(amplitude * math.sin(angle) + dc_q) + self.noise_sample()
                if not (-2048 <= value_i <= 2047 and -2048 <= value_q <= 2047):
                    raise ValueError("ADC value outside 12 bits")
                word |= field(value_i, 12) << (24 * channel)
                word |= field(value_q, 12) << (24 * channel + 12)
            words.append(word)
        return words


def tone_phases(residual, chirp_rate, carrier_phase):
    """Phase in turns of each sample, zero reference at mid-chirp."""
    tau_r, sigma_r, nu_r = residual
    start_freq = (nu_r - chirp_rate * tau_r / TAU_SCALE) / TURN
    slope = sigma_r / TURN
    phases = []
    for n in range(SAMPLES):
        phase = carrier_phase + start_freq * (n - 512) + slope * (n * (n - 1) / 2 - 130816)
        phases.append(phase - math.floor(phase))
    return phases


def mid_chirp_frequency(residual, chirp_rate):
    """Beat frequency at mid-chirp in tracker LSBs (2**-36 turn per sample)."""
    tau_r, sigma_r, nu_r = residual
    return nu_r - chirp_rate * tau_r / TAU_SCALE + 511.5 * sigma_r
