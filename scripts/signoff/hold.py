#!/usr/bin/env python3
# ============================================================================
# hold.py                Hold slack by corner and mode, hold-buffer area
# ============================================================================

import argparse
import sys

import sessions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=str(sessions.RESULTS / "6_final.odb"), help="routed database")
    parser.add_argument("--spef", default=str(sessions.PARASITICS), help="folder of sign-off's CORNER.spef files")
    parser.add_argument("--estimate", action="store_true", help="placement parasitics in place of the SPEF files")
    parser.add_argument("--corner", action="append", dest="corners", help="corner name (default: all three)")
    parser.add_argument("--mode", action="append", dest="modes", type=sessions.mode_option,
                        help="NAME=SDC[,SDC] (default: func and shift)")
    parser.add_argument("--logs", default=str(sessions.ROOT / "build" / "signoff" / "own" / "hold"), help="session logs")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    options = parser.parse_args()
    corners = options.corners or sessions.CORNERS
    modes = dict(options.modes) if options.modes else sessions.MODES

    # One session per corner and mode
    # The buffer area needs the clock network, so the first session measures it.
    runs = []
    for corner in corners:
        for mode, files in modes.items():
            settings = {"CSU_ODB": options.odb, "CSU_CORNER": corner, "CSU_MODE": mode, "CSU_SDC": " ".join(files),
                        "CSU_SPEF": sessions.spef_for(None if options.estimate else options.spef, corner),
                        "CSU_HOLD_AREA": "0" if runs else "1"}
            runs.append((f"{mode}_{corner}", settings))
    done = sessions.run_all("hold.tcl", runs, options.logs, options.threads, options.jobs)

    # Summary
    print("parasitics: estimated from placement, not extracted" if options.estimate else f"parasitics: {options.spef}")
    failed = sessions.summary(done)
    print(f"logs: {options.logs}")
    print("hold: PASS" if failed == 0 else f"hold: FAIL ({failed})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
