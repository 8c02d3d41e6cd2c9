#!/usr/bin/env python3
# ============================================================================
# gen_cases.py           Test vectors of the reference model
# ============================================================================

import argparse
import filecmp
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from csu_model import GAIN_NAMES, Csu, default_table, field, split_word, wrap  # noqa: E402
from stimulus import Partner, Receiver, TAU_SCALE, mid_chirp_frequency, tone_phases  # noqa: E402

COMMAND = "python3 model/gen_cases.py"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")

BIN = 2.0 ** 26
CHIRP_RATE = 0x2C5A1F37
INTERVAL = 1280

REG_FE_CONFIG = 0x003
REG_CHIRP_RATE = 0x004
REG_TAU_TARGET = 0x00B
REG_GAIN = {"tf": 0x005, "tp": 0x006, "sf": 0x007, "sp": 0x008, "nf": 0x009, "np": 0x00A}
REG_STATE = {"tau": 0x00C, "sigma": 0x00D, "nu": 0x00E}
REG_CTRL = 0x000
REG_TABLE = 0x200


# ============================================================================
# Steady-state gains
# ============================================================================

def multiply(a, b):
    return [[sum(a[i][k] * b[k][j] for k in range(len(b))) for j in range(len(b[0]))]
            for i in range(len(a))]


def transpose(a):
    return [list(row) for row in zip(*a)]


def add(a, b):
    return [[a[i][j] + b[i][j] for j in range(len(a[0]))] for i in range(len(a))]


def invert2(m):
    det = m[0][0] * m[1][1] - m[0][1] * m[1][0]
    return [[m[1][1] / det, -m[0][1] / det], [-m[1][0] / det, m[0][0] / det]]


def diagonal(values):
    return [[values[i] if i == j else 0.0 for j in range(len(values))] for i in range(len(values))]


# Noise model per chirp, in tracker LSBs: random walk of tau, sigma and nu,
# and the errors of the frequency (e_f LSB) and phase (z_p LSB) measurements.
PROCESS_NOISE = (0.003 * TAU_SCALE, 2000.0, 0.0005 * BIN)
MEASUREMENT_NOISE = (0.02 * BIN, 30.0)


def kalman_gains(chirp_rate=CHIRP_RATE, interval=INTERVAL, iterations=400):
    """Iterate the Riccati equation and quantize the gains to their registers.

    tau and sigma enter e_f only through -A tau + 511.5 sigma, so their
    difference is not observed and its variance grows without bound. The
    gains still settle, because that direction carries no weight in H.
    """
    measure = [[-chirp_rate / TAU_SCALE, 511.5, 1.0], [0.0, 0.0, interval / 2.0 ** 20]]
    process = diagonal([value ** 2 for value in PROCESS_NOISE])
    noise = diagonal([value ** 2 for value in MEASUREMENT_NOISE])
    covariance = diagonal([(10 * value) ** 2 for value in PROCESS_NOISE])
    for _ in range(iterations):
        predicted = add(covariance, process)
        innovation = add(multiply(multiply(measure, predicted), transpose(measure)), noise)
        gain = multiply(multiply(predicted, transpose(measure)), invert2(innovation))
        reduction = multiply(gain, measure)
        keep = [[(1.0 if i == j else 0.0) - reduction[i][j] for j in range(3)] for i in range(3)]
        covariance = multiply(keep, predicted)

    quantized = {}
    for row, state in enumerate("tsn"):
        quantized[state + "f"] = int(round(gain[row][0] * 2.0 ** 31))
        quantized[state + "p"] = int(round(gain[row][1] * 2.0 ** 15))
    return quantized


# ============================================================================
# Cases
# ============================================================================

TRUTH = (-8.7 * TAU_SCALE, 12000.0, 0.0555 * BIN)


def tau_for_bins(bins):
    return -bins * BIN * TAU_SCALE / CHIRP_RATE


CASES = {
    "workload": dict(
        chirps=8, loop=1, dc_shift=8, first_index=0x0100, seed=11,
        truth=TRUTH, drift=(0.002 * TAU_SCALE, 40.0, 0.0), walk=(60.0, 200.0, 0.0002 * BIN),
        start=(TRUTH[0] + tau_for_bins(-3.3), 0.0, TRUTH[2] - 0.05 * BIN),
        offsets=((3, -2), (-4, 1), (2, 5), (-1, -3)), frequency_gains=True),
    "drift": dict(
        chirps=8, loop=0, dc_shift=8, first_index=0x2A00, seed=23,
        truth=TRUTH, drift=(tau_for_bins(0.15), 0.0, 0.0), walk=(0.0, 0.0, 0.0),
        start=(TRUTH[0] + tau_for_bins(-0.21), TRUTH[1], TRUTH[2]),
        offsets=((40, -25), (-33, 18), (21, 37), (-12, -45)), frequency_gains=False),
    "history": dict(
        chirps=18, loop=1, dc_shift=8, first_index=0xFFF8, seed=37,
        truth=TRUTH, drift=(-0.0015 * TAU_SCALE, -30.0, 0.0), walk=(60.0, 200.0, 0.0002 * BIN),
        start=(TRUTH[0] + tau_for_bins(2.6), -3000.0, TRUTH[2] + 0.04 * BIN),
        offsets=((5, 2), (-3, -4), (1, 6), (-2, 3)), frequency_gains=True),
    "short": dict(
        chirps=3, loop=0, dc_shift=8, first_index=0x7FFE, seed=41,
        truth=TRUTH, drift=(0.002 * TAU_SCALE, 40.0, 0.0), walk=(60.0, 200.0, 0.0002 * BIN),
        start=(TRUTH[0] + tau_for_bins(-1.6), 0.0, TRUTH[2] + 0.03 * BIN),
        offsets=((40, -25), (-33, 18), (21, 37), (-12, -45)), frequency_gains=True,
        amplitude=0.06),
}

AMPLITUDE = (480, 455, 500, 470)
ROTATION = (0, 1, 3, 2)
SKEW = (0.004, -0.007, 0.002, -0.003)
NOISE = 3
FIRST_STAMP = 1000


def run_case(name, lanes, verbose):
    case = CASES[name]
    gains = kalman_gains()
    if not case["frequency_gains"]:
        for state in "tsn":
            gains[state + "f"] = 0

    partner = Partner(*case["truth"], drift=case["drift"], walk=case["walk"],
                      carrier_phase=0.3, seed=case["seed"])
    amplitude = [round(a * case.get("amplitude", 1.0)) for a in AMPLITUDE]
    receiver = Receiver(amplitude, ROTATION, SKEW, case["offsets"], NOISE, seed=case["seed"] + 1)
    fe_config = receiver.fe_rotate_field() << 4 | case["dc_shift"]
    start = [wrap(int(round(value)), 32) for value in case["start"]]
    table = default_table()
    tau_target = wrap(int(round(case["truth"][0])), 32)
    csu = Csu(lanes=lanes, table=table, fe_config=fe_config, chirp_rate=CHIRP_RATE,
              gains=gains, tau=start[0], sigma=start[1], nu=start[2], tau_target=tau_target)

    setup = [(REG_TABLE + i, word) for i, word in enumerate(table)]
    setup.append((REG_FE_CONFIG, fe_config))
    setup.append((REG_CHIRP_RATE, CHIRP_RATE))
    setup.append((REG_TAU_TARGET, field(tau_target, 32)))
    setup += [(REG_GAIN[g], field(gains[g], 32)) for g in GAIN_NAMES]
    setup += [(REG_STATE[s], field(v, 32)) for s, v in zip(("tau", "sigma", "nu"), start)]
    setup.append((REG_CTRL, 1 | case["loop"] << 1))

    words = []
    adc = []
    results = []
    rows = []
    for chirp in range(case["chirps"]):
        # At the shortest interval the word of chirp k is applied from the
        # strobe of chirp k + 2.
        applied = (0, 0, 0)
        if case["loop"] and chirp >= 2:
            applied = split_word(words[chirp - 2])
        residual = partner.next_chirp(applied, INTERVAL)
        chirp_words = receiver.adc_words(tone_phases(residual, CHIRP_RATE, partner.carrier_phase))
        adc += chirp_words

        truth = list(partner.state)
        predicted = mid_chirp_frequency([csu.tracker.tau, csu.tracker.sigma, csu.tracker.nu], CHIRP_RATE)
        result = csu.process(chirp_words, FIRST_STAMP + INTERVAL * chirp, applied)
        results.append(result)
        words.append(result.word)

        rows.append((chirp, result.peak, wrap(result.fraction, 16) / 32768.0, result.phase,
                     result.error_freq / BIN, result.error_phase / 65536.0,
                     (mid_chirp_frequency(truth, CHIRP_RATE) - predicted) / BIN,
                     mid_chirp_frequency(residual, CHIRP_RATE) / BIN))

    if verbose:
        print_table(name, case, gains, rows)
    return dict(case=case, lanes=lanes, setup=setup, adc=adc, results=results)


def print_table(name, case, gains, rows):
    print("case %s: %d chirps, loop %d, gains %s" % (
        name, case["chirps"], case["loop"], " ".join("%s=%d" % (g, gains[g]) for g in GAIN_NAMES)))
    print("  chirp  k_p        d    z_p     e_f/bin   e_p/turn   error/bin    tone/bin")
    for row in rows:
        print("  %5d  %3d  %+7.4f  %5d  %+10.4f  %+9.4f  %+10.4f  %+10.3f" % row)
    if name == "drift":
        print_drift(rows)


def print_drift(rows):
    advance = TRUTH[2] * INTERVAL / 2.0 ** 36
    print("  z_p step less the carrier advance of %.4f turn:" % (advance - int(advance)))
    for previous, current in zip(rows, rows[1:]):
        step = (current[3] - previous[3] - round(advance * 65536)) % 65536
        step = step - 65536 if step >= 32768 else step
        note = "  k_p %d -> %d" % (previous[1], current[1]) if current[1] != previous[1] else ""
        print("  %5d  %+6d LSB%s" % (current[0], step, note))
        if abs(step) > 2048:
            raise SystemExit("drift: z_p jumps by %d LSB at chirp %d" % (step, current[0]))


# ============================================================================
# Vector files
# ============================================================================

def write_hex(path, width, values, what):
    with open(path, "w") as handle:
        handle.write("// generated by %s, do not edit\n" % COMMAND)
        handle.write("// %s\n" % what)
        for value in values:
            handle.write("%0*x\n" % (width, value))


def write_case(name, run, folder):
    os.makedirs(folder, exist_ok=True)
    case = run["case"]
    lanes = run["lanes"]
    results = run["results"]
    chirps = case["chirps"]
    label = "case %s, " % name

    meta = [chirps, INTERVAL, lanes, case["loop"], len(run["setup"])]
    write_hex(os.path.join(folder, "meta.hex"), 8, meta,
              label + "chirps, interval, LANES, loop, setup writes")
    write_hex(os.path.join(folder, "setup.hex"), 11,
              [address << 32 | data for address, data in run["setup"]],
              label + "{address, data} written after reset")
    write_hex(os.path.join(folder, "adc.hex"), 24, run["adc"], label + "adc_data of each sample")
    write_hex(os.path.join(folder, "index.hex"), 4,
              [field(case["first_index"] + chirp, 16) for chirp in range(chirps)],
              label + "chirp_index of each chirp")
    write_hex(os.path.join(folder, "hist.hex"), 16,
              [field(q, 32) << 32 | field(i, 32) for result in results for i, q in result.bins],
              label + "{Q, I} of each bin")
    write_hex(os.path.join(folder, "peak.hex"), 10,
              [result.peak << 32 | field(result.fraction, 16) << 16 | result.phase
               for result in results],
              label + "{k_p, d, z_p} of each chirp")
    write_hex(os.path.join(folder, "corr.hex"), 24, [result.word for result in results],
              label + "corr_data {nu, sigma, tau} of each chirp")


def generate(folder, names, lanes, verbose):
    for name in names:
        run = run_case(name, lanes, verbose)
        write_case(name, run, os.path.join(folder, name))


def check(names, lanes):
    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch, names, lanes, verbose=False)
        failed = False
        for name in names:
            fresh = os.path.join(scratch, name)
            stored = os.path.join(CASES_DIR, name)
            for file_name in sorted(os.listdir(fresh)):
                stored_file = os.path.join(stored, file_name)
                if not os.path.isfile(stored_file) or not filecmp.cmp(
                        os.path.join(fresh, file_name), stored_file, shallow=False):
                    print("differs: tests/cases/%s/%s" % (name, file_name))
                    failed = True
    print("check: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Write the test vectors of tests/cases.")
    parser.add_argument("cases", nargs="*", default=list(CASES), help="cases to write")
    parser.add_argument("--lanes", type=int, default=3, choices=(3, 4))
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with tests/cases")
    arguments = parser.parse_args()
    for name in arguments.cases:
        if name not in CASES:
            parser.error("unknown case %s" % name)

    if arguments.check:
        return check(arguments.cases, arguments.lanes)
    generate(CASES_DIR, arguments.cases, arguments.lanes, verbose=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
