#!/usr/bin/env python3
# ============================================================================
# test_csu_tracker.py    Tracker unit test against its reference vectors
# ============================================================================

import sys

import unitsim

CASES = unitsim.ROOT / "tests" / "cases" / "unit_tracker"

# Icarus evaluates the multiplier tree slowly, so it runs the first
# operations only.
RUNS = [("verilator", None), ("icarus", 24)]


def main():
    sources = unitsim.rtl("csu_tracker", "csu_mult")
    sources.append(unitsim.ROOT / "tests" / "unit" / "csu_tracker_tb.sv")
    results = []
    for tool, limit in RUNS:
        folder, built = unitsim.build(tool, "csu_tracker", "csu_tracker_tb", sources)
        if not built:
            results.append((f"csu_tracker {tool} build", False, folder / "build.log"))
            continue
        plusargs = [f"+cases={CASES}"]
        if limit is not None:
            plusargs.append(f"+limit={limit}")
        passed, log = unitsim.run(tool, folder, plusargs, "vectors")
        results.append((f"csu_tracker {tool}", passed, log))
    return unitsim.report(results)


if __name__ == "__main__":
    sys.exit(main())
