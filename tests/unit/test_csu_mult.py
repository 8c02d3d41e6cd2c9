#!/usr/bin/env python3
# ============================================================================
# test_csu_mult.py       Booth multiplier against the native product
# ============================================================================

import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "unit", "csu_mult")
SOURCES = ["rtl/csu_mult.sv", "tests/unit/csu_mult_tb.sv"]


def run():
    if os.path.isdir(BUILD):
        shutil.rmtree(BUILD)
    os.makedirs(BUILD)
    command = ["verilator", "--binary", "-j", "4", "-Wno-fatal", "-Wno-lint",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "csu_mult_tb", "-Mdir", BUILD, "-o", "csu_mult_tb"] + SOURCES
    subprocess.run(command, cwd=ROOT, check=True, stdout=subprocess.DEVNULL,
                   stderr=subprocess.STDOUT)
    binary = os.path.join(BUILD, "csu_mult_tb")
    result = subprocess.run([binary, "+verilator+rand+reset+2"], cwd=ROOT, capture_output=True,
                            text=True, timeout=60)
    print(result.stdout)
    return "PASS csu_mult" in result.stdout and "MISMATCH" not in result.stdout


def test_csu_mult():
    assert run()


if __name__ == "__main__":
    outcome = run()
    print("%d passed, %d failed" % (int(outcome), int(not outcome)))
    sys.exit(0 if outcome else 1)
