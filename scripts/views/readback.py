#!/usr/bin/env python3
# ============================================================================
# readback.py            Read-back of the hand-off views, release draft
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
TOP = "hawkweed_csu"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "shift"]
TIMEOUT = 1800


def views(handoff):
    """Every hand-off file, by kind."""
    files = {
        "gds": [handoff / "gds" / f"{TOP}.gds"],
        "lef": [handoff / "lef" / f"{TOP}.lef"],
        "verilog": [handoff / "verilog" / f"{TOP}.v", handoff / "verilog" / f"{TOP}.pg.v"],
        "spef": [handoff / "spef" / f"{TOP}.{corner}.spef" for corner in CORNERS],
        "lib": [handoff / "lib" / f"{TOP}_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS],
        "sdc": [handoff / "sdc" / f"{TOP}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS],
    }
    return files


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run(name, command, log, settings=None):
    """One read-back. Returns (name, passed, output); a crash or time-out fails."""
    env = dict(os.environ, **(settings or {}))
    try:
        done = subprocess.run(command, cwd=ROOT, env=env, capture_output=True, text=True, timeout=TIMEOUT)
        code, output = done.returncode, done.stdout + done.stderr
    except subprocess.TimeoutExpired:
        code, output = -1, f"timed out after {TIMEOUT} s\n"
    except OSError as error:
        code, output = -1, f"cannot start {command[0]}: {error}\n"
    log.write_text(output)
    verdict = re.search(r"^readback_\w+: PASS$", output, re.M)
    return name, code == 0 and verdict is not None, output


def results(output):
    """The PASS and FAIL lines of a read-back, with the heading of a table."""
    return [line for line in output.splitlines() if re.match(r"^(PASS|FAIL)  |^ {6}Mode ", line)]


def port_timing(output):
    """{(port, arc, clock): (min, max)} from a Liberty read-back."""
    table = {}
    for line in output.splitlines():
        match = re.match(r"^(\S+)\s+(setup|hold|output)\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)$", line)
        if match:
            table[match.group(1, 2, 3)] = (float(match.group(4)), float(match.group(5)))
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--work", default="build/handoff_work")
    parser.add_argument("--database", required=True, help="final database the views are made from")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder of that database")
    parser.add_argument("--jobs", type=int, default=3)
    options = parser.parse_args()
    handoff = Path(options.handoff)
    work = Path(options.work) / "readback"
    work.mkdir(parents=True, exist_ok=True)
    files = views(handoff)
    failures = []

    # Files
    missing = [str(path) for paths in files.values() for path in paths if not path.is_file()]
    if missing:
        print("readback: FAIL missing " + ", ".join(missing))
        return 1

    # LEF with each netlist, then the Liberty models and the GDS
    openroad = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(HERE / "readback_lef.tcl")]
    lef = str(files["lef"][0])
    ports = work / "ports.txt"
    jobs = [
        ("lef+" + Path(netlist).name, openroad, work / f"lef_{Path(netlist).name}.log",
         {"CSU_LEF": lef, "CSU_NETLIST": str(netlist), "CSU_PORTS": str(work / f"ports_{Path(netlist).name}.txt")})
        for netlist in files["verilog"]
    ]
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        done = list(pool.map(lambda job: run(*job), jobs))
    pg_ports = work / f"ports_{files['verilog'][1].name}.txt"
    if pg_ports.is_file():
        ports.write_text(pg_ports.read_text())

    jobs = []
    for path in files["lib"]:
        mode = path.stem.split("_")[2]
        jobs.append((path.name, ["sta", "-no_init", "-no_splash", "-exit", str(HERE / "readback_lib.tcl")],
                     work / f"{path.stem}.log", {"CSU_LIB": str(path), "CSU_MODE": mode, "CSU_PORTS": str(ports)}))
    python = os.environ.get("PYTHON_EXE", "python3")
    jobs.append((files["gds"][0].name, [python, str(HERE / "readback_gds.py"), str(files["gds"][0]), "--ports", str(ports)],
                 work / "gds.log", None))
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        done += list(pool.map(lambda job: run(*job), jobs))

    # Stand-alone constraints on the netlist, after the others because it
    # runs its own sessions in parallel
    command = [python, str(HERE / "readback_sdc.py"), "--handoff", str(handoff), "--work", options.work,
               "--signoff", options.signoff, "--jobs", str(options.jobs)]
    done.append(run("sdc", command, work / "sdc.log"))

    # Corners in order
    # Each model is written in a session of its own. A model that took
    # another corner's delays shows as clock-to-output times out of order.
    timing = {name: port_timing(output) for name, passed, output in done if name.endswith(".lib")}
    order = []
    for mode in MODES:
        tables = [timing.get(f"{TOP}_{mode}_{corner}.lib", {}) for corner in CORNERS]
        outputs = [key for key in tables[0] if key[1] == "output"]
        wrong = [key[0] for key in outputs
                 if not all(key in table for table in tables)
                 or not tables[0][key][1] > tables[1][key][1] > tables[2][key][1]]
        order.append((mode, len(outputs), wrong))
        if not outputs or wrong:
            failures.append(f"corner order {mode}")

    # Parasitics and the sign-off report
    report = json.loads(Path(options.signoff, "report.json").read_text())
    inputs = set(report.get("inputs", {}).values())
    database_hash = sha256(options.database)
    gds_hash = sha256(files["gds"][0])
    annotation = {}
    for corner in CORNERS:
        log = Path(options.work) / "logs" / f"model_func_{corner}.log"
        text = log.read_text() if log.is_file() else ""
        found = re.search(r"Found (\d+) unannotated drivers", text)
        annotation[corner] = found.group(1) if found else "not read"
    for name, passed, output in done:
        if not passed:
            failures.append(name)
    if database_hash not in inputs:
        failures.append("database not in the sign-off report")
    if gds_hash not in inputs:
        failures.append("GDS not in the sign-off report")

    # Release draft
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                           capture_output=True, text=True).stdout.strip()
    lines = [
        ".. Release draft of the hand-off views, written by scripts/views/readback.py",
        "",
        "=====================================",
        "Hand-off views",
        "=====================================",
        "",
        "1 Source",
        "========",
        "",
        f"The views were made by ``make views`` on commit ``{head}``"
        + (" with uncommitted changes" if dirty else "") + f" from ``{options.database}``.",
        "",
        f"- Database: sha256 ``{database_hash}``, "
        + ("listed" if database_hash in inputs else "not listed") + f" among the inputs of ``{options.signoff}/report.json``.",
        f"- GDS: sha256 ``{gds_hash}``, " + ("listed" if gds_hash in inputs else "not listed") + " there.",
        f"- Sign-off verdict in that report: {report.get('verdict', 'not read')}.",
        "- SPEF: sign-off's extraction of that database, copied from its ``parasitics`` folder.",
        "",
        "2 Views",
        "=======",
        "",
        "The files are listed below.",
        "",
        ".. list-table:: Views",
        "   :header-rows: 1",
        "",
        "   * - File",
        "     - Bytes",
        "     - sha256",
    ]
    for paths in files.values():
        for path in paths:
            lines += [f"   * - ``{path.relative_to(handoff)}``", f"     - {path.stat().st_size:,}", f"     - ``{sha256(path)[:16]}``"]
    lines += ["", "3 Read-back", "===========", "",
              "Each view was read by the tool that consumes it. The lines of each tool are given below.", ""]
    for name, passed, output in done:
        lines += [f"``{name}``: {'PASS' if passed else 'FAIL'}", "", "::", ""]
        lines += ["   " + line for line in results(output) or output.splitlines()[-5:]]
        lines += [""]
    lines += ["The clock-to-output times of every output, compared across the corners, are given below.", ""]
    for mode, count, wrong in order:
        lines += [f"- {mode}: {count} output ports, {len(wrong)} not slower at ss than at tt and at tt than at ff {wrong[:5]}"]
    lines += ["", "The SPEF files were read by OpenROAD in the model sessions, with the final database.", ""]
    for corner in CORNERS:
        lines += [f"- {corner}: {annotation[corner]} drivers without parasitics"]
    lines += ["", "4 Port timing", "=============", "",
              "The arcs of each model, as OpenSTA reads them, are given below in ns: setup and hold against the clock "
              "edge at the block's clock pin, and the clock-to-output delay into 20 fF, each the smallest and "
              "largest over the bits and edges of the port.", ""]
    for mode in MODES:
        tables = [timing.get(f"{TOP}_{mode}_{corner}.lib", {}) for corner in CORNERS]
        keys = sorted(set().union(*tables), key=lambda key: (key[1] != "output", key[0], key[1], key[2]))
        lines += [f".. list-table:: Port timing, {mode}", "   :header-rows: 1", "",
                  "   * - Port", "     - Arc", "     - Clock"] + [f"     - {corner}" for corner in CORNERS]
        for key in keys:
            lines += [f"   * - ``{key[0]}``", f"     - {key[1]}", f"     - {key[2]}"]
            lines += [f"     - {table[key][0]:.3f} to {table[key][1]:.3f}" if key in table else "     - none" for table in tables]
        lines += [""]
    lines += [
        "", "5 Not read back", "===============", "",
        "- The SDC files were read only by OpenSTA, each on the netlist and SPEF of its corner, and compared with sign-off's worst "
        "setup and hold and with the slack through each data port under ``constraints/`` (section 3). No other tool read them.",
        "- The models carry no derate, and the data inputs' arcs include the ``buf_4`` driver that the constraints place at every input.",
        "- No model was compared with the flat timing of the block, and no view was read by a tool of the chip's own flow.",
        "- DRC and LVS of the GDS are the sign-off run's, and hold for this GDS only where its hash is listed above.",
        "",
    ]
    draft = handoff / "release.rst"
    draft.write_text("\n".join(lines))

    for name, passed, output in done:
        print(f"{'PASS' if passed else 'FAIL':4s}  {name}")
    for mode, count, wrong in order:
        print(f"{'PASS' if count and not wrong else 'FAIL':4s}  corner order {mode}: {count} output ports, {len(wrong)} out of order")
    print(f"{'PASS' if database_hash in inputs else 'FAIL':4s}  database listed in {options.signoff}/report.json")
    print(f"{'PASS' if gds_hash in inputs else 'FAIL':4s}  GDS listed in {options.signoff}/report.json")
    print(f"readback: {'FAIL ' + ', '.join(failures) if failures else 'PASS'}; draft {draft}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
