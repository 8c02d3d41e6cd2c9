#!/usr/bin/env python3
# ============================================================================
# test_csu_wrappers.py   Wrapper unit test with the kit and macro models
# ============================================================================

import sys

import unitsim

TOOLS = ["icarus", "verilator"]


def main():
    sources = unitsim.sram_models()
    sources += unitsim.rtl("csu_sram_512x32", "csu_sram_256x32", "csu_reset_sync", "csu_sync",
                           "csu_clock_gate", "csu_clock_mux")
    sources.append(unitsim.ROOT / "tests" / "unit" / "csu_wrappers_tb.sv")
    results = []
    for tool in TOOLS:
        folder, built = unitsim.build(tool, "csu_wrappers", "csu_wrappers_tb", sources, kit=True)
        if not built:
            results.append((f"csu_wrappers {tool} build", False, folder / "build.log"))
            continue
        passed, log = unitsim.run(tool, folder, [], "wrappers")
        results.append((f"csu_wrappers {tool}", passed, log))
    return unitsim.report(results)


if __name__ == "__main__":
    sys.exit(main())
