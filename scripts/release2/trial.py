#!/usr/bin/env python3
# ============================================================================
# trial.py               Judging a release 2.0 trial at global routing
# ============================================================================
"""Figures of a release 2.0 trial database at global routing.

    scripts/release2/trial.py --odb DB --out FOLDER [--jobs N]
        [--signoff CONFIG --define NAME=VALUE ... --reference FOLDER]

1. Activity: sign-off's power check on the trial database (-D stage=STAGE
   of signoff/hawkweed_csu_release2.toml) runs the workload on the trial's
   own netlist and writes activity/activity.tcl. --signoff and --define
   name another configuration and its variables (release 1.5's trials:
   signoff/hawkweed_csu_lean.toml, variant=lean, stage=5_1_grt). The check itself then
   fails on extraction, since the database has no detailed routes; only
   its activity file is used, and the run must say BENCH PASS.
2. Power: scripts/power/clock_power.tcl with that activity and parasitics
   from a global routing of the trial in its own session, the method that
   was calibrated once on release 1.2 (CALIBRATION below), by part of the
   clock network.
3. Timing: scripts/release2/trial_timing.tcl in func and shift at ss, tt
   and ff on the estimate of the flow's own global routes: slack, clock-pin
   slew, insertion and skew, gate delays.

Writes FOLDER/summary.txt. Any step that fails, a missing file or an
unparsed figure ends with exit 1.
"""

import argparse
import concurrent.futures
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
MODES = {"func": "constraints/func.sdc", "shift": "constraints/shift.sdc"}
SIGNOFF = "signoff/hawkweed_csu_release2.toml"
# Release 1.2's macro views and port loads for the power check; the ports
# and macros are the same in release 2.0.
REFERENCE = "build/signoff/hawkweed_csu_qualify"

# Calibration (R27): release 1.2's final database, its wires dropped and
# routed globally in the session as here, with its own activity from sign-off:
# 45.8661 mW of standard cells, against sign-off's 43.18416881 mW.
CALIBRATION_ESTIMATE = 45.8661
CALIBRATION_SIGNOFF = 43.18416881
GOAL = 38.86575193


def run(command, log, env=None):
    with open(log, "w") as stream:
        done = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                              env={**os.environ, **(env or {})})
    return done.returncode


def fail(message):
    print(f"trial: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="trial database (global routing)")
    parser.add_argument("--stage", default="5_1_grt", help="stage name of the database in the release2 variant")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--activity", help="activity.tcl of an earlier run on this same database, in place of step 1")
    parser.add_argument("--signoff", default=SIGNOFF, help="sign-off configuration of the activity run")
    parser.add_argument("--define", action="append", default=[],
                        help="NAME=VALUE for the activity run (default: stage=STAGE)")
    parser.add_argument("--reference", default=REFERENCE,
                        help="sign-off run folder whose power check gives the macro views and port loads")
    options = parser.parse_args()
    out = os.path.abspath(options.out)
    os.makedirs(out, exist_ok=True)
    logs = os.path.join(out, "logs")
    os.makedirs(logs, exist_ok=True)
    odb = os.path.abspath(options.odb)
    if not os.path.isfile(odb):
        fail(f"no database {odb}")

    def activity():
        if options.activity:
            if not os.path.isfile(options.activity):
                fail(f"no activity file {options.activity}")
            return os.path.abspath(options.activity)
        folder = os.path.join(out, "signoff")
        defines = options.define or [f"stage={options.stage}"]
        run(["signoff", "run", options.signoff, "--only", "power",
             *[item for define in defines for item in ("-D", define)],
             "--out", folder, "-j", "2"], os.path.join(logs, "activity.log"))
        path = os.path.join(folder, "activity", "activity.tcl")
        bench = os.path.join(folder, "activity", "run.log")
        if not os.path.isfile(path) or not os.path.isfile(bench) or "BENCH PASS" not in open(bench).read():
            fail(f"the workload gave no activity of the trial netlist (see {logs}/activity.log)")
        return path

    with concurrent.futures.ThreadPoolExecutor(max_workers=1) as pool:
        activity_job = pool.submit(activity)

        def timing(mode, corner):
            log = os.path.join(logs, f"timing_{mode}_{corner}.log")
            code = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2",
                        "scripts/release2/trial_timing.tcl"], log,
                       {"CSU_ODB": odb, "CSU_CORNER": corner, "CSU_SDC": MODES[mode]})
            lines = [line.strip() for line in open(log) if line.startswith("trial: ")]
            if code != 0 or "trial: done" not in lines:
                fail(f"timing {mode} {corner} failed (see {log})")
            return mode, corner, lines

        with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as timing_pool:
            timing_jobs = [timing_pool.submit(timing, mode, corner) for mode in MODES for corner in CORNERS]
            timings = [job.result() for job in timing_jobs]
        activity_path = activity_job.result()

    power_out = os.path.join(out, "power")
    if run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", "scripts/power/clock_power.tcl"],
           os.path.join(logs, "power.log"),
           {"CSU_ODB": odb, "CSU_SIGNOFF": os.path.join(ROOT, options.reference), "CSU_ACTIVITY": activity_path,
            "CSU_PARASITICS": "route", "CSU_THREADS": "4", "CSU_OUT": power_out}) != 0:
        fail(f"power failed (see {logs}/power.log)")
    figures = dict(line.rstrip("\n").split("\t") for line in open(os.path.join(power_out, "summary.txt")))
    estimate = float(figures["standard_cell_mw"])
    calibrated = estimate * CALIBRATION_SIGNOFF / CALIBRATION_ESTIMATE

    summary = [f"database {odb}",
               f"power estimate {estimate:.3f} mW, calibrated {calibrated:.3f} mW "
               f"(x {CALIBRATION_SIGNOFF:.3f}/{CALIBRATION_ESTIMATE:.3f}), goal {GOAL:.3f} mW, "
               f"margin {GOAL - calibrated:+.3f} mW"]
    summary.append("parts (count, internal mW, switching mW):")
    for line in list(open(os.path.join(power_out, "parts.tsv")))[1:]:
        part, count, internal, switching, _ = line.rstrip("\n").split("\t")
        summary.append(f"  {part:20s} {count:>6s} {float(internal):8.3f} {float(switching):8.3f}")
    summary.append("gates (copies, registers, open share):")
    for line in list(open(os.path.join(power_out, "gates.tsv")))[1:]:
        gate, copies, registers, low, high = line.rstrip("\n").split("\t")
        summary.append(f"  {gate:24s} {copies:>4s} {registers:>5s} {float(low):.4f}")
    for mode, corner, lines in sorted(timings):
        for line in lines:
            if line != "trial: done":
                summary.append(f"{mode:5s} {corner:13s} {line[len('trial: '):]}")
    with open(os.path.join(out, "summary.txt"), "w") as stream:
        stream.write("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
