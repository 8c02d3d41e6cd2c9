#!/usr/bin/env python3
# ============================================================================
# test_csu_peak.py       Peak unit test against its reference vectors
# ============================================================================

import sys

import unitsim

CASES = unitsim.ROOT / "tests" / "cases" / "unit_peak"
SEEDS = [1, 2]
TOOLS = ["verilator", "icarus"]


def main():
    sources = unitsim.rtl("csu_peak", "csu_peak_divider", "csu_peak_cordic")
    sources.append(unitsim.ROOT / "tests" / "unit" / "csu_peak_tb.sv")
    results = []
    for tool in TOOLS:
        folder, built = unitsim.build(tool, "csu_peak", "csu_peak_tb", sources)
        if not built:
            results.append((f"csu_peak {tool} build", False, folder / "build.log"))
            continue
        for seed in SEEDS:
            passed, log = unitsim.run(tool, folder, [f"+cases={CASES}", f"+seed={seed}"], f"seed{seed}")
            results.append((f"csu_peak {tool} seed {seed}", passed, log))
    return unitsim.report(results)


if __name__ == "__main__":
    sys.exit(main())
