#!/usr/bin/env python3
# ============================================================================
# test_csu_control.py    Control unit tests: writer, history, sequencer, regs
# ============================================================================

import subprocess
import sys

import pytest

import unitsim

TESTS = unitsim.ROOT / "tests" / "unit"


def simulate(name, top, sources, parameters=()):
    """Build one testbench with Verilator and run it; True when it passes."""
    folder = unitsim.BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", top, "--Mdir", str(folder), "-o", "sim"]
    command += [f"-G{parameter}" for parameter in parameters]
    command += [str(source) for source in sources]
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(f"FAIL  {name} build ({folder / 'build.log'})")
        return False
    passed, log = unitsim.run("verilator", folder, [], name)
    print(f"{'PASS' if passed else 'FAIL'}  {name}  ({log})")
    return passed


def writer():
    return simulate("csu_sample_writer", "csu_sample_writer_tb",
                    unitsim.rtl("csu_sample_writer") + [TESTS / "csu_sample_writer_tb.sv"])


def history(lanes):
    sources = unitsim.sram_models() + unitsim.rtl("csu_sram_256x32", "csu_history")
    return simulate(f"csu_history_{lanes}", "csu_history_tb",
                    sources + [TESTS / "csu_history_tb.sv"], [f"LANES={lanes}"])


def sequencer(lanes):
    return simulate(f"csu_sequencer_{lanes}", "csu_sequencer_tb",
                    unitsim.rtl("csu_sequencer") + [TESTS / "csu_sequencer_tb.sv"],
                    [f"LANES={lanes}"])


def regs():
    sources = unitsim.sram_models() + unitsim.rtl("csu_sram_512x32", "csu_regs")
    return simulate("csu_regs", "csu_regs_tb", sources + [TESTS / "csu_regs_tb.sv"])


def test_sample_writer():
    assert writer()


@pytest.mark.parametrize("lanes", [3, 4])
def test_history(lanes):
    assert history(lanes)


@pytest.mark.parametrize("lanes", [3, 4])
def test_sequencer(lanes):
    assert sequencer(lanes)


def test_regs():
    assert regs()


def main():
    outcomes = [writer(), history(3), history(4), sequencer(3), sequencer(4), regs()]
    failed = outcomes.count(False)
    print(f"{len(outcomes) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
