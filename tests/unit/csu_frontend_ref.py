# ============================================================================
# csu_frontend_ref.py    Cycle model of the sample front end
# ============================================================================

import random


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ----------------------------------------------------------------------------
# Sample arithmetic
# ----------------------------------------------------------------------------

def centered(sample, estimate):
    return wrap(sample - (estimate >> 12), 13)


def estimate_next(estimate, y, shift):
    return wrap(estimate + (wrap(y << 12, 25) >> shift), 25)


def rotated(y_i, y_q, r):
    return [(y_i, y_q), (-y_q, y_i), (-y_i, -y_q), (y_q, -y_i)][r]


def channel_sum(ys, rotate):
    total_i = 0
    total_q = 0
    for c in range(4):
        u, v = rotated(ys[2 * c], ys[2 * c + 1], (rotate >> (2 * c)) & 3)
        total_i += wrap(u, 14)
        total_q += wrap(v, 14)
    return (wrap(total_q, 16) & 0xFFFF) << 16 | (wrap(total_i, 16) & 0xFFFF)


# ----------------------------------------------------------------------------
# Pipeline
# ----------------------------------------------------------------------------

class FrontEnd:
    """Register state after each rising edge of clk_smp.

    The pin values of cycle n reach the port registers at edge n, the
    centered components at edge n + 1 and the outputs at edge n + 2. A
    sample or strobe is taken only if rst_n is high in its own cycle and in
    the next one.
    """

    def __init__(self):
        self.port = dict(rst_n=0, valid=0, start=0, index=0, adc=[0] * 8)
        self.shift = 8
        self.rotate = 0
        self.estimate = [0] * 8
        self.y = [0] * 8
        self.valid_centered = 0
        self.strobe_centered = 0
        self.index_hold = None
        self.stamp_count = 0
        self.toggle = 0
        self.valid = 0
        self.strobe = 0
        self.word = 0
        self.index = None
        self.stamp = None

    def edge(self, rst_n, core_in_reset, dc_shift, rotate, valid, start, index, adc):
        port = self.port
        take = port["valid"] and port["rst_n"]
        strobe_take = port["start"] and port["rst_n"]
        ys = [centered(port["adc"][k], self.estimate[k]) for k in range(8)]

        if self.strobe_centered:
            self.index = self.index_hold
            self.stamp = self.stamp_count
        self.word = channel_sum(self.y, self.rotate)
        self.valid = self.valid_centered if rst_n else 0
        self.strobe = self.strobe_centered if rst_n else 0
        self.toggle = (1 - self.toggle) if rst_n else 0
        self.stamp_count = (self.stamp_count + 1) & 0xFFFFFFFF if rst_n else 0

        if strobe_take:
            self.index_hold = port["index"]
        self.valid_centered = take if rst_n else 0
        self.strobe_centered = strobe_take if rst_n else 0
        for k in range(8):
            if not rst_n:
                self.estimate[k] = 0
            elif take:
                self.estimate[k] = estimate_next(self.estimate[k], ys[k], self.shift)
        self.y = ys

        self.shift, self.rotate = (8, 0) if core_in_reset else (dc_shift, rotate)
        components = [wrap(adc >> (12 * k), 12) for k in range(8)]
        self.port = dict(rst_n=rst_n, valid=valid, start=start, index=index, adc=components)


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def stimulus(seed, cycles):
    """Random ADC traffic with strobes, gaps, configuration changes and resets."""
    rng = random.Random(seed)
    offsets = [rng.randint(-1500, 1500) for _ in range(8)]
    swing = rng.choice([50, 400, 2047])
    dc_shift = rng.choice([0, 3, 8, 15, rng.randint(0, 15)])
    rotate = rng.randint(0, 255)
    rst_n = 0
    core_in_reset = 1
    rows = []
    for n in range(cycles):
        if n == 3:
            rst_n = 1
        if n == 6:
            core_in_reset = 0
        if n > 20 and rng.random() < 0.002:
            rst_n = 0
        elif rst_n == 0 and n > 3 and rng.random() < 0.2:
            rst_n = 1
        if n > 20 and rng.random() < 0.002:
            core_in_reset = 1
        elif core_in_reset and n > 6 and rng.random() < 0.1:
            core_in_reset = 0
        if rng.random() < 0.004:
            dc_shift = rng.randint(0, 15)
            rotate = rng.randint(0, 255)
        valid = 1 if rng.random() < 0.9 else 0
        start = 1 if rng.random() < 0.01 else 0
        if rst_n == 0 and rng.random() < 0.3:
            start = 1
        index = rng.randint(0, 0xFFFF)
        adc = 0
        for k in range(8):
            if rng.random() < 0.02:
                component = rng.choice([-2048, 2047])
            else:
                component = max(-2048, min(2047, offsets[k] + rng.randint(-swing, swing)))
            adc |= (component & 0xFFF) << (12 * k)
        rows.append((rst_n, core_in_reset, dc_shift, rotate, valid, start, index, adc))
    return rows


def vectors(seed, cycles):
    """Packed stimulus and expected rows for csu_frontend_tb."""
    model = FrontEnd()
    stimulus_lines = []
    expected_lines = []
    for n, row in enumerate(stimulus(seed, cycles)):
        rst_n, core_in_reset, dc_shift, rotate, valid, start, index, adc = row
        stimulus_lines.append(rst_n << 127 | core_in_reset << 126 | dc_shift << 122 | rotate << 114
                              | valid << 113 | start << 112 | index << 96 | adc)
        model.edge(*row)
        check = 1 if n >= 4 else 0
        tagged = model.index is not None
        expected_lines.append(check << 84 | int(tagged) << 83 | model.toggle << 82 | model.valid << 81
                              | model.strobe << 80 | (model.stamp or 0) << 48
                              | (model.index or 0) << 32 | model.word)
    return stimulus_lines, expected_lines
