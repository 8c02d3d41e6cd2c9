# ============================================================================
# sessions.py            OpenROAD sessions by corner and mode
# ============================================================================

import os
import subprocess
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = {"func": ["constraints/func.sdc"], "shift": ["constraints/shift.sdc"]}
RESULTS = ROOT / "build" / "flow" / "results" / "sky130hd" / "hawkweed_csu" / "base"
PARASITICS = ROOT / "build" / "signoff" / "hawkweed_csu" / "parasitics"
TIMEOUT = 3600


def mode_option(text):
    """NAME=SDC[,SDC...] from the command line."""
    name, _, files = text.partition("=")
    if not name or not files:
        raise ValueError(f"mode '{text}' is not NAME=SDC[,SDC]")
    return name, files.split(",")


def spef_for(folder, corner):
    """The corner's SPEF in a folder of sign-off's parasitics, or 'estimate' when folder is None."""
    return "estimate" if folder is None else str(Path(folder) / f"{corner}.spef")


def run(script, settings, log, threads):
    """One openroad session. Returns (exit code, output); a time-out or a missing tool gives code -1."""
    env = dict(os.environ, **settings)
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), str(HERE / script)]
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        done = subprocess.run(command, cwd=ROOT, env=env, capture_output=True, text=True, timeout=TIMEOUT)
        code, output = done.returncode, done.stdout + done.stderr
    except subprocess.TimeoutExpired as error:
        code, output = -1, f"{error.stdout or ''}\ntimed out after {TIMEOUT} s\n"
    except OSError as error:
        code, output = -1, f"cannot start openroad: {error}\n"
    log.write_text(output)
    return code, output


def run_all(script, sessions, folder, threads, jobs):
    """Sessions as (name, settings), at most jobs at a time. Returns {name: (code, output)}."""
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {name: pool.submit(run, script, settings, Path(folder) / f"{name}.log", threads)
                   for name, settings in sessions}
        return {name: future.result() for name, future in futures.items()}


def summary(done):
    """Prints the PASS and FAIL lines and figures of each session. Returns the number of misses."""
    failed = 0
    for name, (code, output) in done.items():
        lines = [line for line in output.splitlines() if line.startswith(("PASS  ", "FAIL  ", "      "))]
        for line in lines:
            print(line)
        misses = sum(line.startswith("FAIL") for line in lines)
        if code != 0 and misses == 0:
            last = output.strip().splitlines()[-1] if output.strip() else "no output"
            print(f"FAIL  {name:26s} session ended with code {code}: {last}")
            misses = 1
        failed += misses
    return failed
