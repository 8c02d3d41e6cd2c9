#!/usr/bin/env python3
# ============================================================================
# driver_table.py        Input-pin loads and the driver delay in the models
# ============================================================================
"""Table of the input pins' loads and of the delay that the constraints'
driving cell adds to the timing model's input arcs.

The hand-off models are written from constraints that put a
sky130_fd_sc_hd__buf_4 on every data input, so each setup and hold arc at an
input holds that buffer's delay into the pin's load. This script writes a
second model of the same mode and corner from the same constraints without
the driving cell, in an OpenROAD session of its own
(scripts/views/timing_model.tcl), and compares the two arc by arc:

  setup arc:  with driver - without driver  (the driver adds to setup)
  hold arc:   without driver - with driver  (the driver takes off hold)

It writes one row per port or bus: clock, pin capacitance of the model (which
the model writer gives as the load that the pin puts on its driver) and the
range of the two differences over rise and fall. It fails on a model that
cannot be read, a pin that is in one model and not the other, an arc that is
in one and not the other, an arc that is not scalar, or constraints that do
not hold exactly one set_driving_cell line on [all_inputs].
"""

import argparse
import hashlib
import os
import re
import subprocess
import sys
from collections import OrderedDict
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent


def fail(message):
    print(f"driver_table: FAIL {message}")
    sys.exit(1)


def parse_model(path):
    """Return {pin: {"cap": pF, "clock": name, "arcs": {(type, edge): value}}}
    for every input pin of a model written by write_timing_model."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    pins = OrderedDict()
    starts = [m for m in re.finditer(r'^ {4}pin\("([^"]+)"\) \{$', text, re.M)]
    if not starts:
        fail(f"{path}: no pin groups")
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        direction = re.search(r"^ {6}direction : (\w+);$", body, re.M)
        if direction is None:
            fail(f"{path}: pin {match.group(1)} has no direction")
        if direction.group(1) != "input":
            continue
        cap = re.search(r"^ {6}capacitance : ([0-9.]+);$", body, re.M)
        if cap is None:
            fail(f"{path}: input {match.group(1)} has no capacitance")
        arcs = {}
        clocks = set()
        for timing in re.finditer(r"^ {6}timing\(\) \{\n(.*?)^ {6}\}$", body, re.M | re.S):
            group = timing.group(1)
            related = re.search(r'related_pin : "([^"]+)";', group)
            kind = re.search(r"timing_type : (\w+);", group)
            if kind is None:
                fail(f"{path}: arc of {match.group(1)} without a type")
            if kind.group(1).endswith("clock_tree_path"):
                # insertion delay of a clock port, compared between the models
                edges, related_name = ("cell_rise", "cell_fall"), ""
            elif related is None:
                fail(f"{path}: arc {kind.group(1)} of {match.group(1)} without a related pin")
            else:
                edges, related_name = ("rise_constraint", "fall_constraint"), related.group(1)
                clocks.add(related_name)
            for edge in edges:
                table = re.search(edge + r"\((\w+)\) \{\s*values\(\"([^\"]+)\"\);", group)
                if table is None:
                    fail(f"{path}: arc {kind.group(1)} of {match.group(1)} has no {edge}")
                if table.group(1) != "scalar":
                    fail(f"{path}: arc {kind.group(1)} of {match.group(1)} is a table, not scalar")
                try:
                    value = float(table.group(2))
                except ValueError:
                    fail(f"{path}: arc {kind.group(1)} of {match.group(1)}: cannot read {table.group(2)!r}")
                arcs[(related_name, kind.group(1), edge)] = value
        is_clock = re.search(r"^ {6}clock : true;$", body, re.M) is not None
        pins[match.group(1)] = {"cap": float(cap.group(1)), "clocks": clocks, "arcs": arcs,
                                "clock": is_clock}
    if not pins:
        fail(f"{path}: no input pins")
    return pins


def bus_of(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def no_driver_sdc(source, target):
    lines = Path(source).read_text().splitlines(keepends=True)
    hits = [n for n, line in enumerate(lines)
            if re.match(r"^set_driving_cell .* \[all_inputs\]\s*$", line)]
    if len(hits) != 1:
        fail(f"{source}: {len(hits)} set_driving_cell lines on [all_inputs], expected 1")
    del lines[hits[0]]
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("".join(lines))


def span(values, digits):
    low, high = min(values), max(values)
    if f"{low:.{digits}f}" == f"{high:.{digits}f}":
        return f"{low:.{digits}f}"
    return f"{low:.{digits}f} to {high:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="the mode's constraints, as sign-off reads them")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--model", required=True, help="the hand-off model of that mode and corner")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--nodriver", help="a model without driver already written (no session)")
    options = parser.parse_args()

    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    if options.nodriver:
        bare = Path(options.nodriver)
    else:
        sdc = work / f"{options.mode}_nodriver.sdc"
        no_driver_sdc(options.sdc, sdc)
        bare = work / f"hawkweed_csu_{options.mode}_{options.corner}_nodriver.lib"
        env = dict(os.environ, CSU_ODB=options.odb, CSU_CORNER=options.corner, CSU_SPEF=options.spef,
                   CSU_SDC=str(sdc.resolve()), CSU_MODE=options.mode, CSU_LIB=str(bare))
        log = work / f"model_{options.mode}_{options.corner}_nodriver.log"
        with open(log, "w") as stream:
            done = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                                   str(HERE / "timing_model.tcl")], env=env, stdout=stream,
                                  stderr=subprocess.STDOUT, timeout=1800)
        if done.returncode != 0 or not bare.exists():
            fail(f"model without driver not written, see {log}")

    driven = parse_model(options.model)
    free = parse_model(bare)
    if set(driven) != set(free):
        only = sorted(set(driven) ^ set(free))
        fail(f"input pins differ between the models: {', '.join(only[:5])}")

    rows = OrderedDict()
    for pin, entry in driven.items():
        other = free[pin]
        if set(entry["arcs"]) != set(other["arcs"]):
            fail(f"{pin}: arcs differ between the models")
        if abs(entry["cap"] - other["cap"]) > 1e-9:
            fail(f"{pin}: capacitance differs between the models")
        row = rows.setdefault(bus_of(pin), {"pins": 0, "clocks": set(), "cap": [], "setup": [], "hold": []})
        row["pins"] += 1
        row["clocks"] |= entry["clocks"]
        row["cap"].append(entry["cap"] * 1000.0)
        for key, value in entry["arcs"].items():
            kind = key[1]
            if kind.startswith("setup"):
                row["setup"].append(value - other["arcs"][key])
            elif kind.startswith("hold"):
                row["hold"].append(other["arcs"][key] - value)
            elif kind.endswith("clock_tree_path"):
                # No driver on the clock ports in either model. The models
                # print 5 decimals, and the two sessions can round one
                # clock path a unit apart (R31: 2.73836 against 2.73837).
                if abs(value - other["arcs"][key]) > 1.5e-5:
                    fail(f"{pin}: {kind} {key[2]} differs between the models")
            else:
                fail(f"{pin}: arc type {kind} not known to this table")
        if entry["clock"]:
            row["clocks"] = {"clock port"}

    digest = hashlib.sha256(Path(options.odb).read_bytes()).hexdigest()[:16]
    header = ["Port", "Clock", "Pins", "Load (fF)", "Setup arc + (ns)", "Hold arc - (ns)"]
    body = []
    for name, row in rows.items():
        clocks = ", ".join(sorted(row["clocks"])) or "none"
        setup = span(row["setup"], 3) if row["setup"] else "no arc"
        hold = span(row["hold"], 3) if row["hold"] else "no arc"
        body.append([name, clocks, str(row["pins"]), span(row["cap"], 1), setup, hold])
    widths = [max(len(header[i]), *(len(line[i]) for line in body)) for i in range(len(header))]
    rule = "   " + "  ".join("=" * w for w in widths)

    def line(cells):
        return "   " + "  ".join(cell.ljust(w) for cell, w in zip(cells, widths)).rstrip()

    setups = [v for row in rows.values() for v in row["setup"]]
    holds = [v for row in rows.values() for v in row["hold"]]
    caps = [v for row in rows.values() for v in row["cap"]]
    text = [
        ".. " + "=" * 76,
        ".. integration_drivers.rst  Input loads and driver delay, generated by",
        "..                          scripts/views/driver_table.py",
        ".. " + "=" * 76,
        "",
        f".. Written from 6_final.odb (sha256 {digest}) by make driver-table. Do not edit.",
        "",
        f".. table:: Input pins in mode {options.mode} at {options.corner}: load, and the",
        "   buf_4 driver's delay in the model's setup and hold arcs",
        "",
        rule, line(header), rule, *[line(cells) for cells in body], rule, "",
    ]
    Path(options.out).write_text("\n".join(text))
    print(f"driver_table: {len(driven)} input pins in {len(rows)} ports; load {min(caps):.1f} to {max(caps):.1f} fF; "
          f"setup arcs +{min(setups):.3f} to +{max(setups):.3f} ns, hold arcs -{min(holds):.3f} to -{max(holds):.3f} ns")
    print(f"driver_table: PASS wrote {options.out}")


if __name__ == "__main__":
    main()
