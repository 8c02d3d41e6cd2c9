#!/usr/bin/env python3
# ============================================================================
# test_csu_lane.py       Lane bins against the lane formulas
# ============================================================================

import math
import os
import random
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "unit", "csu_lane")
SOURCES = ["rtl/csu_mult.sv", "rtl/csu_lane_rom.sv", "rtl/csu_lane.sv",
           "tests/unit/csu_lane_tb.sv"]


# ============================================================================
# Reference
# ============================================================================

def round_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


QUARTER = [(round_away(32767 * math.sin(2 * math.pi * i / 1024)),
            round_away(32767 * math.cos(2 * math.pi * i / 1024)))
           for i in range(256)]


def cos_sin(phase):
    sine, cosine = QUARTER[phase & 255]
    quadrant = (phase >> 8) & 3
    return [(cosine, sine), (-sine, cosine),
            (-cosine, -sine), (sine, -cosine)][quadrant]


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def lane_bin(samples, k):
    acc_i = 0
    acc_q = 0
    for n, (x_i, x_q) in enumerate(samples):
        c, s = cos_sin((k * (n - 512)) % 1024)
        acc_i = wrap(acc_i + (wrap(x_i * c + x_q * s, 33) >> 7), 36)
        acc_q = wrap(acc_q + (wrap(x_q * c - x_i * s, 33) >> 7), 36)
    return wrap(acc_i >> 4, 32), wrap(acc_q >> 4, 32)


# ============================================================================
# Stimulus
# ============================================================================

def tone(frequency, amplitude, phase):
    samples = []
    for n in range(1024):
        angle = 2 * math.pi * frequency * n / 1024 + phase
        samples.append((wrap(round(amplitude * math.cos(angle)), 16),
                        wrap(round(amplitude * math.sin(angle)), 16)))
    return samples


def passes(rng):
    # Pure tones on and between bins, then full-scale patterns
    cases = [
        (tone(3.0, 20000, 0.3), 3),
        (tone(3.0, 20000, 0.3), 2),
        (tone(-5.25, 32000, 1.1), -5),
        (tone(-5.25, 32000, 1.1), -6),
        (tone(0.4, 12000, -2.0), 0),
        (tone(7.5, 30000, 0.0), 7),
        (tone(-8.0, 32767, 2.5), -8),
        (tone(100.0, 25000, 0.7), 100),
    ]
    extreme = [(-32768, -32768)] * 1024
    cases.append((extreme, 0))
    cases.append((extreme, 1))
    cases.append(([(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
                   for _ in range(1024)], rng.randrange(1024)))
    cases.append(([(32767 if n % 2 else -32768, -32768 if n % 3 else 32767)
                   for n in range(1024)], 511))
    return cases


def stimulus(rng, cases):
    lines = []
    for number, (samples, k) in enumerate(cases):
        gap_rate = 0.0 if number % 3 == 0 else 0.2
        if number % 4 == 3:
            lines += [(0, 0, 0, rng.randrange(1024), rng.randrange(1 << 16),
                       rng.randrange(1 << 16))] * rng.randrange(1, 6)
        for n, (x_i, x_q) in enumerate(samples):
            while rng.random() < gap_rate:
                lines.append((0, 0, 0, rng.randrange(1024), rng.randrange(1 << 16),
                              rng.randrange(1 << 16)))
            offset = k % 1024 if n == 0 else rng.randrange(1024)
            lines.append((1, int(n == 0), int(n == 1023), offset,
                          x_i & 0xFFFF, x_q & 0xFFFF))
    return ["%012x" % ((v << 44) | (f << 43) | (l << 42) | (o << 32) | (i << 16) | q)
            for v, f, l, o, i, q in lines]


# ============================================================================
# Run
# ============================================================================

BINARIES = {}


def build(stages):
    if stages in BINARIES:
        return BINARIES[stages]
    directory = os.path.join(BUILD, "stages%d" % stages)
    if os.path.isdir(directory):
        shutil.rmtree(directory)
    os.makedirs(directory)
    command = ["verilator", "--binary", "-j", "4", "-Wno-fatal", "-Wno-lint",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "csu_lane_tb", "-DMULT_STAGES=%d" % stages,
               "-Mdir", directory, "-o", "csu_lane_tb"] + SOURCES
    subprocess.run(command, cwd=ROOT, check=True, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    BINARIES[stages] = os.path.join(directory, "csu_lane_tb")
    return BINARIES[stages]


def run(stages, seed=1):
    rng = random.Random(seed)
    cases = passes(rng)
    lines = stimulus(rng, cases)
    bins = [lane_bin(samples, k) for samples, k in cases]
    os.makedirs(BUILD, exist_ok=True)
    stimulus_file = os.path.join(BUILD, "stimulus.hex")
    expected_file = os.path.join(BUILD, "expected.hex")
    with open(stimulus_file, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(expected_file, "w") as handle:
        handle.writelines("%08x%08x\n" % (i & 0xFFFFFFFF, q & 0xFFFFFFFF) for i, q in bins)
    binary = build(stages)
    arguments = ["+verilator+rand+reset+2", "+stimulus=" + stimulus_file,
                 "+expected=" + expected_file, "+cycles=%d" % len(lines), "+bins=%d" % len(bins)]
    result = subprocess.run([binary] + arguments, cwd=ROOT, capture_output=True, text=True,
                            timeout=60)
    print(result.stdout)
    return "PASS csu_lane" in result.stdout and "ERROR" not in result.stdout


def test_csu_lane_one_stage():
    assert run(1)


def test_csu_lane_two_stages():
    assert run(2)


if __name__ == "__main__":
    outcomes = [run(1), run(2)]
    print("%d passed, %d failed" % (outcomes.count(True), outcomes.count(False)))
    sys.exit(0 if all(outcomes) else 1)
