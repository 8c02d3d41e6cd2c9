#!/usr/bin/env python3
# ============================================================================
# csu_tracker_vectors.py Tracker reference and unit vectors for csu_tracker
# ============================================================================

import argparse
import os
import random

OP_CONFIG = 0
OP_WRITE = 1
OP_CLEAR = 2
OP_PREPARE = 3
OP_UPDATE = 4


def wrap(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

class Tracker:
    def __init__(self):
        self.tau = 0
        self.sigma = 0
        self.nu = 0
        self.have_prev = False
        self.z_prev = 0
        self.ts_prev = 0
        self.interval = 0
        self.lanes = 4
        self.rate = 0
        self.gains = [0] * 6
        self.nco = (0, 0, 0)

    def write(self, enables, data):
        if enables & 1:
            self.tau = wrap(data, 32)
        if enables & 2:
            self.sigma = wrap(data, 32)
        if enables & 4:
            self.nu = wrap(data, 32)

    def prepare(self, applied):
        nu_a, sigma_a, tau_a = applied
        f0 = wrap(wrap(self.nu - nu_a, 32) - ((self.rate * wrap(self.tau - tau_a, 32)) >> 16), 36)
        g = wrap(self.sigma - sigma_a, 32)
        phi0 = wrap(-((f0 << 9) + (g << 17) - (g << 8)), 36)
        self.nco = (phi0, f0, g)

    def update(self, applied, k_p, d, z_p, stamp):
        nu_a = applied[0]
        gain_tf, gain_tp, gain_sf, gain_sp, gain_nf, gain_np = self.gains
        e_f = wrap(((k_p - 2 * self.lanes) << 26) + (wrap(d, 16) << 11), 32)
        if self.have_prev:
            self.interval = wrap(stamp - self.ts_prev, 32)
            prediction = (wrap(self.nu - nu_a, 32) * self.interval) >> 20
            e_p = wrap(z_p - self.z_prev - prediction, 16)
        else:
            e_p = 0
        self.tau = wrap(self.tau + wrap((gain_tf * e_f) >> 31, 32) + wrap((gain_tp * e_p) >> 15, 32), 32)
        self.sigma = wrap(self.sigma + wrap((gain_sf * e_f) >> 31, 32) + wrap((gain_sp * e_p) >> 15, 32), 32)
        self.nu = wrap(self.nu + wrap((gain_nf * e_f) >> 31, 32) + wrap((gain_np * e_p) >> 15, 32), 32)
        self.z_prev = z_p & 0xFFFF
        self.ts_prev = stamp & 0xFFFFFFFF
        self.have_prev = True


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def signed32(rng):
    style = rng.randrange(4)
    if style == 0:
        return rng.randrange(-2 ** 31, 2 ** 31)
    if style == 1:
        return rng.randrange(-2 ** 16, 2 ** 16)
    if style == 2:
        return rng.choice([-2 ** 31, 2 ** 31 - 1, -1, 0, 1])
    return rng.randrange(-2 ** 24, 2 ** 24)


def gain(rng):
    if rng.random() < 0.2:
        return signed32(rng)
    return rng.randrange(-2 ** 30, 2 ** 30)


class Recorder:
    def __init__(self):
        self.model = Tracker()
        self.op_lines = []
        self.expect_lines = []
        self.applied = (0, 0, 0)

    def emit(self, op, enables=0, data=0, k_p=0, d=0, z_p=0, stamp=0):
        m = self.model
        fields = [
            (op, 4), (enables, 4), (m.lanes, 4), (0, 4),
            (k_p, 8), (d, 16), (z_p, 16), (stamp, 32), (data, 32), (m.rate, 32),
        ] + [(g, 32) for g in m.gains] + [(self.applied[0], 32), (self.applied[1], 32), (self.applied[2], 32)]
        self.op_lines.append(pack(fields))
        phi0, f0, g = m.nco
        self.expect_lines.append(pack([
            (0, 16), (phi0, 36), (f0, 36), (g, 36), (int(m.have_prev), 4),
            (m.interval, 32), (m.nu, 32), (m.sigma, 32), (m.tau, 32),
        ]))

    def config(self, rng):
        self.model.lanes = rng.choice([3, 4, 5])
        self.model.rate = signed32(rng)
        self.model.gains = [gain(rng) for _ in range(6)]
        self.emit(OP_CONFIG)

    def write(self, enables, data):
        self.model.write(enables, data)
        self.emit(OP_WRITE, enables=enables, data=data)

    def clear(self):
        self.model.have_prev = False
        self.emit(OP_CLEAR)

    def chirp(self, applied, k_p, d, z_p, stamp):
        self.applied = applied
        self.model.prepare(applied)
        self.emit(OP_PREPARE)
        self.model.update(applied, k_p, d, z_p, stamp)
        self.emit(OP_UPDATE, k_p=k_p, d=d, z_p=z_p, stamp=stamp)


def pack(fields):
    value = 0
    width = 0
    for field, bits in fields:
        value = (value << bits) | (field & ((1 << bits) - 1))
        width += bits
    return "%0*x" % (width // 4, value)


def run(rng, recorder, runs):
    for _ in range(runs):
        recorder.config(rng)
        if rng.random() < 0.7:
            recorder.write(rng.randrange(1, 8), signed32(rng))
        if rng.random() < 0.3:
            recorder.write(rng.randrange(1, 8), signed32(rng))
        recorder.clear()
        stamp = rng.choice([rng.randrange(2 ** 32), 2 ** 32 - rng.randrange(1, 5000)])
        interval = rng.choice([1280, 1500, 5000, rng.randrange(2 ** 32)])
        loop = rng.random() < 0.5
        words = [(0, 0, 0), (0, 0, 0)]
        bin_count = 4 * recorder.model.lanes
        for _ in range(rng.randrange(1, 12)):
            applied = words[-2] if loop else (0, 0, 0)
            if rng.random() < 0.1:
                applied = (signed32(rng), signed32(rng), signed32(rng))
            k_p = rng.randrange(bin_count)
            d = rng.randrange(-16384, 16385) if 0 < k_p < bin_count - 1 else 0
            if rng.random() < 0.1:
                d = rng.choice([-32768, 32767, rng.randrange(-32768, 32768)])
            z_p = rng.randrange(2 ** 16)
            recorder.chirp(applied, k_p, d, z_p, stamp)
            m = recorder.model
            words.append((m.nu, m.sigma, m.tau))
            stamp = (stamp + interval + rng.randrange(-3, 4)) & 0xFFFFFFFF
            if rng.random() < 0.05:
                recorder.clear()


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def write_hex(path, header, lines):
    with open(path, "w") as handle:
        for text in header:
            handle.write("// " + text + "\n")
        for line in lines:
            handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "cases", "unit_tracker"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--runs", type=int, default=120)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    recorder = Recorder()
    run(rng, recorder, args.runs)

    os.makedirs(args.out, exist_ok=True)
    command = "generated by tests/unit/csu_tracker_vectors.py --seed %d --runs %d" % (args.seed, args.runs)
    write_hex(os.path.join(args.out, "meta.hex"), [command, "number of operations"],
              ["%08x" % len(recorder.op_lines)])
    write_hex(os.path.join(args.out, "ops.hex"), [
        command,
        "{op, state_we, lanes, 0, k_p (8), d, z_p, stamp, state_wdata, A, G_tf, G_tp, G_sf, G_sp, G_nf, G_np, nu_a, sigma_a, tau_a}",
        "op: 0 configure, 1 state write, 2 clear_prev, 3 prepare, 4 update",
    ], recorder.op_lines)
    write_hex(os.path.join(args.out, "expect.hex"), [
        command,
        "{0 (16), phi0 (36), f0 (36), g (36), have_prev (4), interval, nu, sigma, tau} after each operation",
    ], recorder.expect_lines)


if __name__ == "__main__":
    main()
