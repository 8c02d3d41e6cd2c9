# ============================================================================
# unitsim.py             Build and run unit testbenches
# ============================================================================

import os
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = Path(os.environ.get("UNIT_BUILD", ROOT / "build" / "fe" / "unit"))
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
KIT_MODELS = [
    PDK / "sky130_fd_sc_hd" / "verilog" / "primitives.v",
    PDK / "sky130_fd_sc_hd" / "verilog" / "sky130_fd_sc_hd.v",
]
SRAM_MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]


def rtl(*names):
    return [ROOT / "rtl" / f"{name}.sv" for name in names]


# ----------------------------------------------------------------------------
# SRAM models
# ----------------------------------------------------------------------------

def sram_models():
    """Run-time copies of the OpenRAM models that Icarus can read.

    The PDK model indexes mem before declaring it, which Icarus rejects, and
    prints every access. The copies declare mem first and set VERBOSE to 0.
    """
    folder = BUILD / "models"
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for macro in SRAM_MACROS:
        text = (PDK / "sky130_sram_macros" / "verilog" / f"{macro}.v").read_text()
        declaration = re.search(r"^reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", text, re.M)
        if declaration is None or "parameter VERBOSE = 1" not in text:
            raise RuntimeError(f"unexpected form of the {macro} model")
        text = text.replace(declaration.group(0), "")
        text = text.replace("  reg  csb0_reg;\n", declaration.group(0) + "  reg  csb0_reg;\n", 1)
        text = text.replace("parameter VERBOSE = 1", "parameter VERBOSE = 0")
        copy = folder / f"{macro}.v"
        copy.write_text(text)
        copies.append(copy)
    return copies


# ----------------------------------------------------------------------------
# Simulators
# ----------------------------------------------------------------------------

def build(tool, name, top, sources, kit=False):
    folder = BUILD / f"{name}_{tool}"
    folder.mkdir(parents=True, exist_ok=True)
    sources = [str(source) for source in sources]
    if kit:
        sources = [str(model) for model in KIT_MODELS] + sources
    if tool == "verilator":
        command = ["verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
                   "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
                   "--x-initial", "unique", "--x-assign", "unique",
                   "--top-module", top, "--Mdir", str(folder), "-o", "sim"] + sources
    else:
        command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#0",
                   "-s", top, "-o", str(folder / "sim.vvp")] + sources
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    return folder, result.returncode == 0


def run(tool, folder, plusargs, label, timeout=600):
    if tool == "verilator":
        command = [str(folder / "sim"), "+verilator+rand+reset+2"] + plusargs
    else:
        command = ["vvp", "-n", str(folder / "sim.vvp")] + plusargs
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        output = "time-out"
        code = -1
    log = folder / f"run_{label}.log"
    log.write_text(output)
    passed = code == 0 and "TEST PASS" in output and "TEST FAIL" not in output and "ERROR" not in output
    return passed, log


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

def report(results):
    failed = 0
    for name, passed, log in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name}  ({log})")
        failed += 0 if passed else 1
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0
