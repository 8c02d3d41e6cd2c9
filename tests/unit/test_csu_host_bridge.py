#!/usr/bin/env python3
# ============================================================================
# test_csu_host_bridge.py  Register port crossing unit test
# ============================================================================

import sys

import unitsim

RUNS = [[f"+sweep={kind}", f"+seed={seed}"] for kind in ("host", "core", "both") for seed in (11, 12)]
RUNS += [[f"+seed={seed}"] for seed in (1, 2, 3, 4)]
TOOLS = ["verilator", "icarus"]


def main():
    sources = unitsim.rtl("csu_sync", "csu_reset_sync", "csu_host_bridge")
    sources.append(unitsim.ROOT / "tests" / "unit" / "csu_host_bridge_tb.sv")
    results = []
    for tool in TOOLS:
        folder, built = unitsim.build(tool, "csu_host_bridge", "csu_host_bridge_tb", sources)
        if not built:
            results.append((f"csu_host_bridge {tool} build", False, folder / "build.log"))
            continue
        for plusargs in RUNS:
            label = "_".join(arg.lstrip("+").replace("=", "_") for arg in plusargs)
            passed, log = unitsim.run(tool, folder, plusargs, label)
            results.append((f"csu_host_bridge {tool} {label}", passed, log))
    return unitsim.report(results)


if __name__ == "__main__":
    sys.exit(main())
