#!/usr/bin/env python3
# ============================================================================
# clock_slew.py          Clock-path slew against the SDC's own limit
# ============================================================================

import argparse
import re
import sys

import sessions


def commands(name, seen=None):
    """The Tcl commands of an SDC file and of the project files it sources, comments dropped."""
    seen = set() if seen is None else seen
    if name in seen:
        return []
    seen.add(name)
    text = (sessions.ROOT / name).read_text().replace("\\\n", " ")
    found = []
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        found.append((name, line))
        source = re.match(r"source\s+(\S+)", line)
        if source and not source.group(1).startswith(("/", "$")):
            found += commands(source.group(1), seen)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=str(sessions.RESULTS / "6_final.odb"), help="routed database")
    parser.add_argument("--spef", default=str(sessions.PARASITICS), help="folder of sign-off's CORNER.spef files")
    parser.add_argument("--estimate", action="store_true", help="placement parasitics in place of the SPEF files")
    parser.add_argument("--corner", action="append", dest="corners", help="corner name (default: all three)")
    parser.add_argument("--mode", action="append", dest="modes", type=sessions.mode_option,
                        help="NAME=SDC[,SDC] (default: func and shift)")
    parser.add_argument("--logs", default=str(sessions.ROOT / "build" / "signoff" / "own" / "clock_slew"), help="session logs")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    options = parser.parse_args()
    corners = options.corners or sessions.CORNERS
    modes = dict(options.modes) if options.modes else sessions.MODES

    # Limits in the constraints
    limited = {}
    for mode, files in modes.items():
        try:
            found = [(name, line) for file in files for name, line in commands(file)
                     if re.match(r"set_max_transition\b", line) and "-clock_path" in line]
        except OSError as error:
            print(f"clock_slew: FAIL cannot read the constraints of {mode}: {error}")
            return 1
        for name, line in found:
            print(f"      limit/{mode:17s} {name}: {line}")
        if found:
            limited[mode] = files
        else:
            print(f"      limit/{mode:17s} none: no set_max_transition -clock_path in {', '.join(files)}")
    if not limited:
        print("clock_slew: PASS (no SDC limits the clock-path slew, so nothing is measured)")
        return 0

    # Every clock pin at every corner of a limited mode
    runs = []
    for corner in corners:
        for mode, files in limited.items():
            settings = {"CSU_ODB": options.odb, "CSU_CORNER": corner, "CSU_MODE": mode, "CSU_SDC": " ".join(files),
                        "CSU_SPEF": sessions.spef_for(None if options.estimate else options.spef, corner)}
            runs.append((f"{mode}_{corner}", settings))
    done = sessions.run_all("clock_slew.tcl", runs, options.logs, options.threads, options.jobs)

    # Summary
    print("parasitics: estimated from placement, not extracted" if options.estimate else f"parasitics: {options.spef}")
    failed = sessions.summary(done)
    print(f"logs: {options.logs}")
    print("clock_slew: PASS" if failed == 0 else f"clock_slew: FAIL ({failed})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
