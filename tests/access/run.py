#!/usr/bin/env python3
# ============================================================================
# run.py                 Register port access times under chirp load
# ============================================================================

import argparse
import csv
import fcntl
import json
import os
import re
import shutil
import subprocess
import sys
import time
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "tests" / "access" / "access_tb.sv"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
KIT_MODELS = [KIT / "primitives.v", KIT / "sky130_fd_sc_hd.v"]
CASE_FILES = ["meta.hex", "setup.hex", "adc.hex"]

CORE_PERIOD_PS = 12500
SAMPLE_PERIOD_PS = 50000
PHASE_BINS = 125
BUILD_TIMEOUT = 900
RUN_TIMEOUT = 300
MAX_JOBS = 3

# Campaign
# Aimed runs use a fixed chirp interval, chosen so that the clk_host edges
# slip 0.08 ns against the chirp from one chirp to the next. Their chirp
# count is derived from the slip, so that the slip adds up to a whole
# clk_host period and the aimed reads land in every 0.1 ns phase bin.
RUNS = [
    # name       traffic   clk_host ns  interval  chirps  stopped  seed
    ("aimed_a",  "aimed",  20.08,       1355,     None,   0,       11),
    ("aimed_b",  "aimed",  19.92,       1345,     None,   0,       12),
    ("mixed_a",  "mixed",  20.08,       0,        60,     12000,   21),
    ("mixed_b",  "mixed",  19.92,       0,        60,     12000,   22),
]
LEARNING_CHIRPS = 3

# Expected figures
# Longest time in clk_host cycles from the edge that takes host_req to the
# edge that raises host_ack, and longest wait of a history read in clk_core
# cycles. The next request row gives the clk_host edge after the one raising
# host_ack at which a request held from the second edge is taken.
KINDS = [
    "register read",
    "register write",
    "table read",
    "table write",
    "history read",
    "history read behind a pass dump",
    "history read behind a peak search",
    "next request",
]
WAITING = ["history read behind a pass dump", "history read behind a peak search"]
EXPECTED = {
    3: {
        "register read":                     (6, None),
        "register write":                    (6, None),
        "table read":                        (7, None),
        "table write":                       (6, None),
        "history read":                      (7, 0),
        "history read behind a pass dump":   (9, 3),
        "history read behind a peak search": (14, 12),
        "next request":                      (4, None),
    },
    4: {
        "register read":                     (6, None),
        "register write":                    (6, None),
        "table read":                        (7, None),
        "table write":                       (6, None),
        "history read":                      (7, 0),
        "history read behind a pass dump":   (9, 4),
        "history read behind a peak search": (17, 16),
        "next request":                      (4, None),
    },
}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Sources and build
# ----------------------------------------------------------------------------

def check_verilator():
    if shutil.which("verilator") is None:
        raise CheckError("verilator not found")
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
    match = re.match(r"Verilator (\d+)\.", version)
    if match is None or int(match.group(1)) < 5:
        raise CheckError(f"Verilator 5 or later needed for --timing, found '{version}'")
    return version


def design_files(source):
    try:
        files = json.loads((source / "design.json").read_text())["files"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"design.json of {source}: {error}")
    paths = [source / name for name in files]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise CheckError(f"missing {' '.join(missing)}")
    return paths


def workload(source):
    folder = source / "tests" / "cases" / "workload"
    missing = [str(folder / name) for name in CASE_FILES if not (folder / name).is_file()]
    if missing:
        raise CheckError(f"missing {' '.join(missing)}")
    return folder


# unitsim reads UNIT_BUILD at import, so it is set first to place the SRAM
# model copies in the output folder.
def sram_models(work):
    os.environ["UNIT_BUILD"] = str(work)
    sys.path.insert(0, str(ROOT / "tests" / "unit"))
    try:
        import unitsim
        return unitsim.sram_models()
    except (ImportError, OSError, RuntimeError) as error:
        raise CheckError(f"SRAM models: {error}")


def build_bench(sources, lanes, folder, jobs):
    folder.mkdir(parents=True, exist_ok=True)
    image = folder / "obj" / "sim"
    if image.exists():
        image.unlink()
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--x-initial", "unique", "--x-assign", "unique",
               f"-GLANES={lanes}", "--top-module", "access_tb",
               "--Mdir", str(folder / "obj"), "-o", "sim"] + [str(source) for source in sources]
    log = folder / "build.log"
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=BUILD_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"LANES {lanes}: verilator time-out after {BUILD_TIMEOUT} s")
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not image.is_file():
        raise CheckError(f"LANES {lanes}: verilator exit code {result.returncode}, see {log}")
    return image


# ----------------------------------------------------------------------------
# Campaign
# ----------------------------------------------------------------------------

def slip_ps(period_ns, interval):
    period = round(period_ns * 1000)
    slip = interval * SAMPLE_PERIOD_PS % period
    return min(slip, period - slip)


def campaign():
    runs = []
    for name, traffic, period, interval, chirps, stopped, seed in RUNS:
        if traffic == "aimed":
            slip = slip_ps(period, interval)
            if not 0 < slip < 100:
                raise CheckError(f"run {name}: clk_host slips {slip} ps per chirp, not between 0 and 100 ps")
            chirps = -(-round(period * 1000) // slip) + LEARNING_CHIRPS
        runs.append({"name": name, "traffic": traffic, "period": period, "interval": interval,
                     "chirps": chirps, "stopped": stopped, "seed": seed})
    return runs


def simulate(image, folder, cases, run):
    name = run["name"]
    table = folder / f"{name}.csv"
    log = folder / f"{name}.log"
    for path in (table, log):
        if path.exists():
            path.unlink()
    command = [str(image), "+verilator+rand+reset+2", f"+out={table}", f"+cases={cases}/",
               f"+traffic={run['traffic']}", f"+host_period_ns={run['period']}",
               f"+interval={run['interval']}", f"+chirps={run['chirps']}",
               f"+stopped={run['stopped']}", f"+seed={run['seed']}"]
    begin = time.monotonic()
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        log.write_text(" ".join(command) + f"\ntime-out after {RUN_TIMEOUT} s\n")
        return None, f"time-out after {RUN_TIMEOUT} s", RUN_TIMEOUT
    seconds = time.monotonic() - begin
    output = result.stdout + result.stderr
    log.write_text(" ".join(command) + "\n" + output)
    errors = [line for line in output.splitlines() if line.startswith("ERROR")]
    if errors:
        return None, f"{errors[0]} (see {log})", seconds
    if result.returncode != 0 or "RUN DONE" not in output:
        return None, f"exit code {result.returncode} without RUN DONE, see {log}", seconds
    try:
        with open(table) as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        return None, f"{error}", seconds
    if not rows:
        return None, f"no accesses in {table}", seconds
    return rows, None, seconds


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def classify(row):
    kind = int(row["kind"])
    direction = "write" if row["write"] == "1" else "read"
    if kind == 0:
        return f"register {direction}"
    if kind == 1:
        return f"table {direction}"
    if kind == 2 and direction == "read":
        if int(row["peak"]) > 0:
            return "history read behind a peak search"
        if int(row["dump"]) > 0:
            return "history read behind a pass dump"
        return "history read"
    return f"unexpected {direction} of 0x{row['address']}"


def phase_bin(row):
    return int(float(row["phase"]) * PHASE_BINS * 1000 / CORE_PERIOD_PS) % PHASE_BINS


def figures(rows):
    """One entry per table row: accesses, phase bins, longest and wait."""
    groups = defaultdict(list)
    for row in rows:
        groups[classify(row)].append(row)
        if row["gap"] == "0" and int(row["edge_after_ack"]) >= 0:
            groups["next request"].append(row)

    result = {}
    for kind, selection in groups.items():
        if kind == "next request":
            values = Counter(int(row["edge_after_ack"]) for row in selection)
        else:
            values = Counter(int(row["cycles"]) for row in selection)
        wait = max(int(row["wait"]) for row in selection)
        result[kind] = {"accesses": len(selection), "bins": len({phase_bin(row) for row in selection}),
                        "shortest": min(values), "longest": max(values), "wait": wait}
        if kind in WAITING:
            worst = [row for row in selection if int(row["wait"]) == wait]
            result[kind + ", longest wait"] = {
                "accesses": len(worst), "bins": len({phase_bin(row) for row in worst}),
                "shortest": min(int(row["cycles"]) for row in worst),
                "longest": max(int(row["cycles"]) for row in worst), "wait": wait}
    return result


def judge(lanes, measured):
    problems = []
    expected = EXPECTED.get(lanes)
    if expected is None:
        return []
    for kind, found in measured.items():
        if kind.startswith("unexpected"):
            problems.append(f"LANES {lanes}: {found['accesses']} accesses of kind '{kind}'")
    for kind in KINDS:
        if kind not in measured:
            problems.append(f"LANES {lanes}: no {kind} measured")
            continue
        longest, wait = expected[kind]
        found = measured[kind]
        if kind == "next request" and found["shortest"] != longest:
            problems.append(f"LANES {lanes}: {kind} taken at edge {found['shortest']}, expected {longest}")
        if found["longest"] != longest:
            problems.append(f"LANES {lanes}: {kind} longest {found['longest']}, expected {longest}")
        if wait is not None and found["wait"] != wait:
            problems.append(f"LANES {lanes}: {kind} wait {found['wait']}, expected {wait}")

        # Coverage of the next request row is shown but not required. Its
        # phase follows from the phase and length of the access before it,
        # so a fixed clk_host period never reaches some bins.
        if kind == "next request":
            continue
        for row in [kind] + ([kind + ", longest wait"] if kind in WAITING else []):
            if measured[row]["bins"] < PHASE_BINS:
                problems.append(f"LANES {lanes}: {row} covers {measured[row]['bins']} of {PHASE_BINS} phase bins")
    return problems


def print_table(results):
    print(f"access: {'LANES':>5s}  {'kind':48s} {'accesses':>9s} {'bins':>5s} {'longest':>8s} "
          f"{'expected':>9s} {'wait':>5s} {'expected':>9s}")
    for lanes, measured in results:
        expected = EXPECTED.get(lanes, {})
        order = []
        for kind in KINDS:
            order += [kind, kind + ", longest wait"] if kind in WAITING else [kind]
        order += sorted(kind for kind in measured if kind.startswith("unexpected"))
        for kind in order:
            if kind not in measured:
                continue
            found = measured[kind]
            longest, wait = expected.get(kind.replace(", longest wait", ""), (None, None))
            shown = str(found["longest"])
            if kind == "next request" and found["shortest"] != found["longest"]:
                shown = f"{found['shortest']}-{found['longest']}"
            seen_wait = str(found["wait"]) if kind.startswith("history") else "-"
            print(f"access: {lanes:5d}  {kind:48s} {found['accesses']:9d} {found['bins']:5d} {shown:>8s} "
                  f"{'-' if longest is None else longest:>9} {seen_wait:>5s} {'-' if wait is None else wait:>9}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", type=Path, default=ROOT / "build" / "mend" / "src",
                        help="source tree with design.json, rtl/ and tests/cases/workload")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "access", help="output folder")
    parser.add_argument("--lanes", type=int, nargs="+", default=[3, 4], help="lane counts to build")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS, help=f"simulations at a time, at most {MAX_JOBS}")
    options = parser.parse_args()
    source = options.source.absolute()
    work = options.out.absolute()
    work.mkdir(parents=True, exist_ok=True)
    jobs = max(1, min(options.jobs, MAX_JOBS))
    lanes_list = list(dict.fromkeys(options.lanes))
    begin = time.monotonic()

    # Two runs in one folder would overwrite each other's tables.
    lock = open(work / "run.lock", "w")
    try:
        fcntl.flock(lock, fcntl.LOCK_EX | fcntl.LOCK_NB)
    except OSError:
        print(f"access: FAIL another run is using {work}")
        return 1

    problems = []
    for lanes in lanes_list:
        if lanes not in EXPECTED:
            print(f"access: LANES {lanes} has no expected figures, so it fails")
            problems.append(f"LANES {lanes}: no expected figures")
    try:
        version = check_verilator()
        missing = [str(model) for model in KIT_MODELS + [BENCH] if not model.is_file()]
        if missing:
            raise CheckError(f"missing {' '.join(missing)}")
        sources = KIT_MODELS + sram_models(work) + design_files(source) + [BENCH]
        cases = workload(source)
        runs = campaign()
        print(f"access: {version}, source {source}")

        # Build
        images = {}
        for lanes in lanes_list:
            started = time.monotonic()
            images[lanes] = build_bench(sources, lanes, work / f"lanes{lanes}", jobs)
            print(f"access: LANES {lanes} built in {time.monotonic() - started:.0f} s")

        # Simulation
        tasks = [(lanes, run) for lanes in lanes_list for run in runs]
        with ThreadPoolExecutor(max_workers=jobs) as pool:
            futures = [pool.submit(simulate, images[lanes], work / f"lanes{lanes}", cases, run)
                       for lanes, run in tasks]
            outcomes = [future.result() for future in futures]
    except (CheckError, OSError, ValueError) as error:
        print(f"access: FAIL {error}")
        return 1

    # Runs
    rows_by_lanes = defaultdict(list)
    for (lanes, run), (rows, problem, seconds) in zip(tasks, outcomes):
        label = (f"access: LANES {lanes} run {run['name']:8s} clk_host {run['period']:.2f} ns  "
                 f"{run['traffic']:5s}  {run['chirps']:3d} chirps  {seconds:4.0f} s")
        if problem is not None:
            print(f"{label}  FAIL {problem}")
            problems.append(f"LANES {lanes} run {run['name']}: {problem}")
            continue
        print(f"{label}  {len(rows)} accesses")
        rows_by_lanes[lanes] += rows

    # Figures
    results = []
    for lanes in lanes_list:
        if not rows_by_lanes[lanes]:
            problems.append(f"LANES {lanes}: no access measured")
            continue
        try:
            measured = figures(rows_by_lanes[lanes])
        except (KeyError, TypeError, ValueError) as error:
            problems.append(f"LANES {lanes}: unreadable access table ({error})")
            continue
        results.append((lanes, measured))
        problems += judge(lanes, measured)
    print_table(results)

    # Verdict
    elapsed = time.monotonic() - begin
    for problem in problems:
        print(f"access: FAIL {problem}")
    if problems:
        print(f"access: FAIL {len(problems)} problems, {elapsed:.0f} s")
        return 1
    print(f"access: PASS LANES {', '.join(str(lanes) for lanes in lanes_list)}, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
