#!/usr/bin/env python3
# ============================================================================
# test_csu_frontend.py   Front end unit test against the Python model
# ============================================================================

import sys

import unitsim
from csu_frontend_ref import vectors

CASES = [(1, 20000), (2, 20000), (3, 20000), (4, 20000), (5, 60000)]
TOOLS = ["verilator", "icarus"]


def main():
    sources = unitsim.rtl("csu_frontend") + [unitsim.ROOT / "tests" / "unit" / "csu_frontend_tb.sv"]
    results = []
    for tool in TOOLS:
        folder, built = unitsim.build(tool, "csu_frontend", "csu_frontend_tb", sources)
        if not built:
            results.append((f"csu_frontend {tool} build", False, folder / "build.log"))
            continue
        for seed, cycles in CASES:
            stimulus, expected = vectors(seed, cycles)
            stimulus_file = folder / f"stimulus_{seed}.hex"
            expected_file = folder / f"expected_{seed}.hex"
            stimulus_file.write_text("".join(f"{line:032x}\n" for line in stimulus))
            expected_file.write_text("".join(f"{line:032x}\n" for line in expected))
            plusargs = [f"+cycles={cycles}", f"+stimulus={stimulus_file}", f"+expected={expected_file}"]
            passed, log = unitsim.run(tool, folder, plusargs, f"seed{seed}")
            results.append((f"csu_frontend {tool} seed {seed}", passed, log))
    return unitsim.report(results)


if __name__ == "__main__":
    sys.exit(main())
