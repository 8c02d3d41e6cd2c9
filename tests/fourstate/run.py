#!/usr/bin/env python3
# ============================================================================
# run.py                 Four-state reset simulation in Icarus
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "tests" / "fourstate" / "hawkweed_csu_x_tb.sv"
BUILD_TIMEOUT = 20
RUN_TIMEOUT = 30


def finish(reason=None):
    print("fourstate: PASS" if reason is None else f"fourstate: FAIL {reason}")
    return 0 if reason is None else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder with the RTL files")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "fourstate", help="output folder")
    parser.add_argument("--reset-ns", type=float, default=None, help="reset pulse length")
    options = parser.parse_args()
    work = options.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Tools
    for tool in ["iverilog", "vvp"]:
        if shutil.which(tool) is None:
            return finish(f"{tool} not found")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.split("\n")[0]
    match = re.match(r"Icarus Verilog version (\d+)", version)
    if match is None or int(match.group(1)) < 13:
        return finish(f"Icarus Verilog 13 or later needed, found '{version}'")

    # Sources
    # unitsim reads UNIT_BUILD at import, so it is set first to place the SRAM
    # model copies in build/fourstate/models.
    os.environ["UNIT_BUILD"] = str(ROOT / "build" / "fourstate")
    sys.path.insert(0, str(ROOT / "tests" / "unit"))
    try:
        import unitsim
        sources = [Path(model) for model in unitsim.KIT_MODELS] + unitsim.sram_models()
    except (ImportError, OSError, RuntimeError) as error:
        return finish(f"kit models: {error}")
    try:
        files = json.loads((ROOT / "design.json").read_text())["files"]
    except (OSError, ValueError, KeyError) as error:
        return finish(f"design.json: {error}")
    sources += [options.rtl.resolve() / Path(name).name for name in files]
    sources.append(BENCH)
    missing = [str(source) for source in sources if not source.is_file()]
    if missing:
        return finish(f"missing {' '.join(missing)}")

    # Build
    image = work / "sim.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#0", "-s", "hawkweed_csu_x_tb",
               "-o", str(image)] + [str(source) for source in sources]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=BUILD_TIMEOUT)
    except subprocess.TimeoutExpired:
        return finish(f"iverilog time-out after {BUILD_TIMEOUT} s")
    (work / "build.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout + result.stderr, end="")
        return finish(f"iverilog exit code {result.returncode}, see {work / 'build.log'}")

    # Simulation
    command = ["vvp", "-n", str(image)]
    if options.reset_ns is not None:
        command.append(f"+reset_ns={options.reset_ns}")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        return finish(f"vvp time-out after {RUN_TIMEOUT} s")
    output = result.stdout + result.stderr
    (work / "run.log").write_text(output)
    lines = output.splitlines()
    verdicts = [line for line in lines if line.startswith("fourstate: ")]
    for line in lines:
        if line not in verdicts:
            print(line)

    if result.returncode != 0:
        return finish(f"vvp exit code {result.returncode}, see {work / 'run.log'}")
    if len(verdicts) != 1:
        return finish(f"{len(verdicts)} verdict lines from the testbench, see {work / 'run.log'}")
    if verdicts[0] != "fourstate: PASS":
        return finish(verdicts[0][len("fourstate: FAIL "):])
    return finish()


if __name__ == "__main__":
    sys.exit(main())
