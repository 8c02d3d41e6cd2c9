#!/usr/bin/env python3
# ============================================================================
# test_csu_center.py     Center stage against the window and NCO formulas
# ============================================================================

import math
import os
import random
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "unit", "csu_center")
SOURCES = ["rtl/csu_mult.sv", "rtl/csu_center.sv", "tests/unit/csu_center_sram_model.sv",
           "tests/unit/csu_center_tb.sv"]
MASK36 = (1 << 36) - 1


# ============================================================================
# Reference
# ============================================================================

def round_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def default_table():
    words = []
    for i in range(256):
        sine = round_away(32767 * math.sin(2 * math.pi * i / 1024))
        cosine = round_away(32767 * math.cos(2 * math.pi * i / 1024))
        words.append(((cosine & 0xFFFF) << 16) | (sine & 0xFFFF))
    window = [round_away(32767 * 0.5 * (1 - math.cos(2 * math.pi * (j + 0.5) / 1024)))
              for j in range(512)]
    for h in range(256):
        words.append(((window[2 * h + 1] & 0xFFFF) << 16) | (window[2 * h] & 0xFFFF))
    return words


def half(word, upper):
    return wrap(word >> 16 if upper else word, 16)


def center_pass(buffers, table, bank, phase0, freq0, slope):
    outputs = []
    phase = phase0
    frequency = freq0
    for n in range(1024):
        word = buffers[2 * bank + (n >> 9)][n & 511]
        sample_i = half(word, False)
        sample_q = half(word, True)
        j = n if n < 512 else 1023 - n
        w = half(table[256 + (j >> 1)], j & 1)
        a_i = wrap((sample_i * w) >> 15, 16)
        a_q = wrap((sample_q * w) >> 15, 16)

        p = phase >> 26
        sine = half(table[p & 255], False)
        cosine = half(table[p & 255], True)
        c, s = [(cosine, sine), (-sine, cosine), (-cosine, -sine), (sine, -cosine)][p >> 8]
        c = wrap(c, 16)
        s = wrap(s, 16)
        x_i = wrap((a_i * c + a_q * s) >> 16, 16)
        x_q = wrap((a_q * c - a_i * s) >> 16, 16)
        outputs.append((x_i, x_q))

        phase = (phase + frequency) & MASK36
        frequency = (frequency + slope) & MASK36
    return outputs


# ============================================================================
# Stimulus
# ============================================================================

def buffers_for(rng):
    buffers = []
    for macro in range(4):
        words = []
        for k in range(512):
            n = 512 * (macro & 1) + k
            if macro < 2:
                angle = 2 * math.pi * 37.3 * n / 1024
                sample_i = round(30000 * math.cos(angle))
                sample_q = round(30000 * math.sin(angle))
            else:
                sample_i = rng.choice([-32768, 32767, rng.randrange(-32768, 32768)])
                sample_q = rng.choice([-32768, 32767, rng.randrange(-32768, 32768)])
            words.append(((sample_q & 0xFFFF) << 16) | (sample_i & 0xFFFF))
        buffers.append(words)
    return buffers


def passes_for(rng):
    # Frequency 37.3 bins mixes the tone of bank 0 down to 0.3 bins
    f_tone = round(37.3 / 1024 * 2 ** 36)
    return [
        (0, 0, (-(f_tone << 9)) & MASK36, f_tone, 0),
        (0, 0, rng.randrange(1 << 36), f_tone, 0),
        (3, 1, rng.randrange(1 << 36), rng.randrange(1 << 36), rng.randrange(1 << 36)),
        (0, 1, 0, 0, rng.randrange(1 << 36)),
        (7, 0, rng.randrange(1 << 36), (-f_tone) & MASK36, (1 << 36) - 12345),
    ]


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
               "--top-module", "csu_center_tb", "-DMULT_STAGES=%d" % stages,
               "-Mdir", directory, "-o", "csu_center_tb"] + SOURCES
    subprocess.run(command, cwd=ROOT, check=True, stdout=subprocess.DEVNULL,
                   stderr=subprocess.STDOUT)
    BINARIES[stages] = os.path.join(directory, "csu_center_tb")
    return BINARIES[stages]


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(stages, random_table=False, seed=2):
    rng = random.Random(seed)
    table = default_table()
    if random_table:
        table = [rng.choice([0x80008000, 0x7FFF8000, rng.randrange(1 << 32)]) for _ in range(512)]
    buffers = buffers_for(rng)
    passes = passes_for(rng)
    expected = []
    for gap, bank, phase0, freq0, slope in passes:
        expected += center_pass(buffers, table, bank, phase0, freq0, slope)

    directory = os.path.join(BUILD, "case%d%s" % (stages, "r" if random_table else ""))
    os.makedirs(directory, exist_ok=True)
    files = {}
    for macro in range(4):
        files["sb%d" % macro] = os.path.join(directory, "sb%d.hex" % macro)
        write(files["sb%d" % macro], ["%08x" % word for word in buffers[macro]])
    files["table"] = os.path.join(directory, "table.hex")
    write(files["table"], ["%08x" % word for word in table])
    files["passes"] = os.path.join(directory, "passes.hex")
    write(files["passes"], ["%04x%x%09x%09x%09x" % fields for fields in passes])
    files["expected"] = os.path.join(directory, "expected.hex")
    write(files["expected"], ["%04x%04x" % (i & 0xFFFF, q & 0xFFFF) for i, q in expected])

    binary = build(stages)
    arguments = ["+%s=%s" % item for item in files.items()] + ["+count=%d" % len(passes)]
    result = subprocess.run([binary, "+verilator+rand+reset+2"] + arguments, cwd=ROOT,
                            capture_output=True, text=True, timeout=60)
    print(result.stdout)
    return "PASS csu_center" in result.stdout and "ERROR" not in result.stdout


def test_csu_center_one_stage():
    assert run(1)


def test_csu_center_two_stages():
    assert run(2)


def test_csu_center_two_stages_random_table():
    assert run(2, random_table=True)


if __name__ == "__main__":
    outcomes = [run(1), run(2), run(2, random_table=True)]
    print("%d passed, %d failed" % (outcomes.count(True), outcomes.count(False)))
    sys.exit(0 if all(outcomes) else 1)
