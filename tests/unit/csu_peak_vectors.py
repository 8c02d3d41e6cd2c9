#!/usr/bin/env python3
# ============================================================================
# csu_peak_vectors.py    Peak reference and unit vectors for csu_peak
# ============================================================================

import argparse
import math
import os
import random

ATAN_TABLE = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]


def wrap(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

def magnitude(i, q):
    big = max(abs(i), abs(q))
    small = min(abs(i), abs(q))
    return big + (small >> 2) + (small >> 3)


def interpolate(mags, k):
    if k == 0 or k == len(mags) - 1:
        return 0
    u = mags[k + 1] - mags[k - 1]
    v = 2 * (2 * mags[k] - mags[k - 1] - mags[k + 1])
    if v == 0:
        return 0
    d = (abs(u) << 15) // v
    if u < 0:
        d = -d
    return max(-16384, min(16384, d))


def cordic(i, q):
    x = wrap(i, 35)
    y = wrap(q, 35)
    z = 0
    if x < 0:
        x, y, z = -x, -y, 0x8000
    for step in range(16):
        if y >= 0:
            x, y, z = wrap(x + (y >> step), 35), wrap(y - (x >> step), 35), z + ATAN_TABLE[step]
        else:
            x, y, z = wrap(x - (y >> step), 35), wrap(y + (x >> step), 35), z - ATAN_TABLE[step]
    return z & 0xFFFF


def peak(bins):
    mags = [magnitude(i, q) for i, q in bins]
    k = mags.index(max(mags))
    d = interpolate(mags, k)
    z = cordic(*bins[k])
    return k, d, z


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def tone_bins(rng, count):
    amplitude = rng.choice([2 ** 12, 2 ** 20, 2 ** 28, 2 ** 30])
    offset = rng.uniform(-count / 2, count / 2 - 1)
    phase = rng.uniform(0, 2 * math.pi)
    noise = amplitude * rng.choice([0.0, 0.01, 0.1])
    bins = []
    for b in range(count):
        k = b - count // 2
        delta = offset - k
        # Hann-windowed tone seen from bin k, normalized to 1 at delta = 0
        if abs(delta) < 1e-9:
            gain = 1.0
        elif abs(abs(delta) - 1.0) < 1e-9:
            gain = 0.5
        else:
            gain = math.sin(math.pi * delta) / (math.pi * delta * (1.0 - delta * delta))
        angle = phase + math.pi * delta
        re = amplitude * gain * math.cos(angle) + rng.gauss(0.0, noise)
        im = amplitude * gain * math.sin(angle) + rng.gauss(0.0, noise)
        bins.append((clamp32(re), clamp32(im)))
    return bins


def clamp32(value):
    return max(-2 ** 31, min(2 ** 31 - 1, int(round(value))))


def random_bins(rng, count):
    style = rng.randrange(6)
    if style == 0:
        return [(rng.randrange(-2 ** 31, 2 ** 31), rng.randrange(-2 ** 31, 2 ** 31)) for _ in range(count)]
    if style == 1:
        return [(rng.randrange(-64, 64), rng.randrange(-64, 64)) for _ in range(count)]
    if style == 2:
        # repeated magnitudes to exercise the lowest-bin rule
        pool = [(rng.randrange(-8, 8), rng.randrange(-8, 8)) for _ in range(3)]
        return [rng.choice(pool) for _ in range(count)]
    if style == 3:
        extremes = [-2 ** 31, 2 ** 31 - 1, 0, -1, 1, -2 ** 30]
        return [(rng.choice(extremes), rng.choice(extremes)) for _ in range(count)]
    if style == 4:
        bins = [(rng.randrange(-2 ** 20, 2 ** 20), rng.randrange(-2 ** 20, 2 ** 20)) for _ in range(count)]
        edge = rng.choice([0, count - 1])
        bins[edge] = (rng.choice([-1, 1]) * 2 ** 30, rng.randrange(-2 ** 29, 2 ** 29))
        return bins
    scale = 2 ** rng.randrange(1, 32)
    return [(rng.randrange(-scale, scale), rng.randrange(-scale, scale)) for _ in range(count)]


def fixed_cases():
    cases = []
    cases.append((16, [(0, 0)] * 16))
    cases.append((16, [(5, 0)] * 16))
    cases.append((12, [(-2 ** 31, -2 ** 31)] + [(0, 0)] * 11))
    cases.append((16, [(0, 0)] * 15 + [(-2 ** 31, 2 ** 31 - 1)]))
    cases.append((16, [(0, 0)] * 7 + [(-100, 0), (0, 0)] + [(0, 0)] * 7))
    cases.append((16, [(0, 0)] * 7 + [(0, -100), (-100, 0)] + [(0, 0)] * 7))
    cases.append((12, [(-1, 0), (0, -1), (1, 0), (0, 1)] * 3))
    cases.append((16, [(-(2 ** 31), 0), (-(2 ** 31), -(2 ** 31)), (2 ** 31 - 1, 2 ** 31 - 1)] + [(0, 0)] * 13))
    return cases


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
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "cases", "unit_peak"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=400)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = fixed_cases()
    while len(cases) < args.count:
        count = rng.choice([12, 16])
        if rng.random() < 0.5:
            cases.append((count, tone_bins(rng, count)))
        else:
            cases.append((count, random_bins(rng, count)))

    count_lines = []
    bin_lines = []
    peak_lines = []
    for count, bins in cases:
        k, d, z = peak(bins)
        count_lines.append("%02x" % count)
        for i, q in bins + [(0, 0)] * (16 - count):
            bin_lines.append("%08x%08x" % (q & 0xFFFFFFFF, i & 0xFFFFFFFF))
        peak_lines.append("%02x%04x%04x" % (k, d & 0xFFFF, z))

    os.makedirs(args.out, exist_ok=True)
    command = "generated by tests/unit/csu_peak_vectors.py --seed %d --count %d" % (args.seed, args.count)
    write_hex(os.path.join(args.out, "meta.hex"), [command, "number of cases"], ["%08x" % len(cases)])
    write_hex(os.path.join(args.out, "count.hex"), [command, "B of each case"], count_lines)
    write_hex(os.path.join(args.out, "bins.hex"), [command, "{Q, I} of bin b of case k at line 16 k + b"], bin_lines)
    write_hex(os.path.join(args.out, "peak.hex"), [command, "{k_p, d, z_p} of each case"], peak_lines)


if __name__ == "__main__":
    main()
