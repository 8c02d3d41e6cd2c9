#!/usr/bin/env python3
# ============================================================================
# breakdown.py           Sign-off power by group, unit and cell class
# ============================================================================
"""Breaks sign-off's power down by group, by unit and by cell class.

Reads report.json and power/instances.tsv of a sign-off run folder and
prints reStructuredText tables, with --before and --after those of two runs
side by side. Any missing file, figure or unparsed line ends with exit 1.

    scripts/power/breakdown.py build/signoff/hawkweed_csu_qualify
    scripts/power/breakdown.py --before RUN_A --after RUN_B
"""

import argparse
import json
import math
import os
import re
import sys

FIGURES = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
           "combinational_power_mw", "leakage_power_mw", "internal_power_mw",
           "switching_power_mw", "pad_power_mw")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STANDARD_PREFIX = "sky130_fd_sc_hd__"
MACRO_PREFIX = "sky130_sram_"
DRIVE = re.compile(re.escape(STANDARD_PREFIX) + r"(\w+?)_(\d+)")
TOLERANCE = 0.001

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
LIBERTY = f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"

# Clock tree names, matched on the last level of the instance name
TREE_NAME = re.compile(r"^clk_(core|smp|host|scan)|_leaf|_tap|_trunk")
BUFFERS = {"buf", "bufbuf", "clkbuf", "lpflow_clkbufkapwr"}
INVERTERS = {"inv", "clkinv", "clkinvlp", "bufinv", "lpflow_clkinvkapwr"}
PHYSICAL = {"fill", "tapvpwrvgnd", "decap", "lpflow_decapkapwr"}

CLASSES = (
    ("registers", "registers and latches"),
    ("gates", "clock gates"),
    ("tree", "clock-tree buffers and inverters"),
    ("buffers", "data buffers"),
    ("delay", "delay cells"),
    ("logic", "logic"),
    ("tie", "tie cells and antenna diodes"),
    ("physical", "fill and tap cells"),
)

RULES = """\
Rules
-----

* Standard-cell power is ``power_mw - macro_power_mw`` of report.json. The
  rows of instances.tsv without the macros must sum to it within 0.1%, and
  the macros' rows plus the specification's {spec:g} mW per macro must sum to
  ``macro_power_mw`` within 0.1%. The macros' rows come from their typical
  views, so every figure that contains them is an estimate.
* The unit is the first level of the instance name, before the first ``/``.
  A flattened name counts its first dotted scope as that level, joined with
  the next one when it is a generate block (``lane[2].u_gate``). Cells named
  by synthesis or by the flow's repair and clock steps (``_22491_``,
  ``place8672``, ``clk_core_leaf_12``) carry no unit and count as top. Fill
  and tap cells are left out of the unit counts.
* The class follows the cell's family, which is its name without the drive
  suffix. Registers and latches are the families ``df*``, ``sdf*``,
  ``edf*``, ``sedf*``, ``dlx*`` and ``dlr*``. Clock gates are ``dlclkp`` and
  ``sdlclkp``, and delay cells ``dlygate*``, ``dlymetal*`` and
  ``clkdlybuf*``. ``conb`` and ``diode`` are tie cells and antenna diodes.
* A buffer or inverter is on a clock tree when the last level of its name
  matches ``clk_core*``, ``clk_smp*``, ``clk_host*``, ``clk_scan*``,
  ``*_leaf*``, ``*_tap*`` or ``*_trunk*``. Other buffers, ``clkbuf``
  included, are data buffers, and other inverters count as logic.
* A cell is above the smallest drive when its drive exceeds the smallest
  drive of its family in {liberty}.
"""


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_figures(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise InputError(f"{path}: no figures")
    values = {}
    for name in FIGURES:
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise InputError(f"{path}: figure {name} missing or not a number ({value!r})")
        values[name] = float(value)
    return values, report.get("name", os.path.basename(folder.rstrip("/")))


def read_drives(path):
    """{family: smallest drive} of the standard cells of a Liberty file."""
    smallest = {}
    pattern = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    try:
        with open(path) as stream:
            for line in stream:
                match = pattern.match(line)
                cell = match and DRIVE.fullmatch(match.group(1))
                if cell:
                    family, drive = cell.group(1), int(cell.group(2))
                    smallest[family] = min(drive, smallest.get(family, drive))
    except OSError as error:
        raise InputError(f"{path}: {error}")
    if not smallest:
        raise InputError(f"{path}: no standard cell found")
    return smallest


def split_cell(cell):
    match = DRIVE.fullmatch(cell)
    if not match:
        raise InputError(f"cell {cell} has no drive suffix")
    return match.group(1), int(match.group(2))


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    rows = []
    names = set()
    try:
        with open(path) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if header != COLUMNS:
                raise InputError(f"{path}: header {header} is not {COLUMNS}")
            for number, line in enumerate(stream, 2):
                fields = line.rstrip("\n").split("\t")
                try:
                    if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                        raise ValueError
                    values = [float(field) for field in fields[2:]]
                    if not all(math.isfinite(value) for value in values):
                        raise ValueError
                except ValueError:
                    raise InputError(f"{path}:{number}: unparsed line: {line.rstrip()}")
                if fields[0] in names:
                    raise InputError(f"{path}:{number}: instance {fields[0]} listed twice")
                names.add(fields[0])
                rows.append((fields[0], fields[1], *(value * 1e3 for value in values)))
    except OSError as error:
        raise InputError(f"{path}: {error}")
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


# ----------------------------------------------------------------------------
# Breakdown
# ----------------------------------------------------------------------------

def unit_of(instance):
    if "/" in instance:
        return instance.split("/", 1)[0]
    scopes = instance.split(".")
    if len(scopes) == 1:
        return "top"
    if len(scopes) > 2 and scopes[0].endswith("]"):
        return f"{scopes[0]}.{scopes[1]}"
    return scopes[0]


def class_of(instance, family):
    if family in PHYSICAL:
        return "physical"
    if re.fullmatch(r"s?dlclkp", family):
        return "gates"
    if re.match(r"dlygate|dlymetal|clkdlybuf", family):
        return "delay"
    if re.match(r"s?e?df|dl[xr]", family):
        return "registers"
    if family in BUFFERS or family in INVERTERS:
        if TREE_NAME.search(instance.rsplit("/", 1)[-1]):
            return "tree"
        return "buffers" if family in BUFFERS else "logic"
    if family in ("conb", "diode"):
        return "tie"
    return "logic"


def empty():
    return {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0,
            "cells_above": 0, "internal_above": 0.0, "switching_above": 0.0}


def breakdown(folder, args):
    figures, name = read_figures(folder)
    rows = read_instances(folder)

    units = {}
    classes = {key: empty() for key, _ in CLASSES}
    macros = {}
    macro_views = 0.0
    standard = 0.0
    for instance, cell, internal, switching, leakage, total in rows:
        if cell.startswith(MACRO_PREFIX):
            macros[cell] = macros.get(cell, 0) + 1
            macro_views += total
            continue
        if not cell.startswith(STANDARD_PREFIX):
            raise InputError(f"{instance}: cell {cell} is neither a standard cell nor a macro")
        standard += total
        family, drive = split_cell(cell)
        kind = class_of(instance, family)
        above = False
        if kind != "physical":
            if family not in args.drives:
                raise InputError(f"{instance}: family {family} of {cell} not in {args.liberty}")
            above = drive > args.drives[family]

        # Fill and tap cells count in their class only
        unit = units.setdefault(unit_of(instance), empty())
        unit["cells"] += kind != "physical"
        classes[kind]["cells"] += 1
        for entry in (unit, classes[kind]):
            entry["internal"] += internal
            entry["switching"] += switching
            entry["leakage"] += leakage
            entry["total"] += total
            if above:
                entry["cells_above"] += 1
                entry["internal_above"] += internal
                entry["switching_above"] += switching

    # Consistency of the two sources
    macro_count = sum(macros.values())
    derived = figures["power_mw"] - figures["macro_power_mw"]
    specified = args.macro_mw * macro_count
    failures = []
    if abs(standard - derived) > TOLERANCE * abs(derived):
        failures.append(f"{name}: standard cells in instances.tsv {standard:.4f} mW against "
                        f"power_mw - macro_power_mw {derived:.4f} mW (more than 0.1% apart)")
    if abs(macro_views + specified - figures["macro_power_mw"]) > TOLERANCE * figures["macro_power_mw"]:
        failures.append(f"{name}: macros' rows {macro_views:.4f} mW plus {macro_count} x {args.macro_mw:g} mW "
                        f"against macro_power_mw {figures['macro_power_mw']:.4f} mW (more than 0.1% apart)")

    groups = [
        ("Total", figures["power_mw"], "power_mw, estimate"),
        ("Clock network", figures["clock_power_mw"], "clock_power_mw"),
        ("Registers", figures["sequential_power_mw"], "sequential_power_mw"),
        ("Combinational", figures["combinational_power_mw"], "combinational_power_mw"),
        ("Macros", figures["macro_power_mw"], "macro_power_mw, estimate"),
        ("Pads", figures["pad_power_mw"], "pad_power_mw"),
        ("Standard cells", derived, "power_mw - macro_power_mw"),
        (f"Macros, specification ({macro_count} x {args.macro_mw:g} mW)", specified, "instances.tsv count"),
        ("Macros, views' own figure", macro_views, "instances.tsv, estimate"),
        ("Standard cells, instance sum", standard, "instances.tsv"),
        ("Internal", figures["internal_power_mw"], "internal_power_mw"),
        ("Switching", figures["switching_power_mw"], "switching_power_mw"),
        ("Leakage", figures["leakage_power_mw"], "leakage_power_mw"),
    ]
    return {"name": name, "folder": folder, "rows": len(rows), "groups": groups, "units": units,
            "classes": classes, "macros": macros, "standard": derived, "specified": specified,
            "failures": failures}


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(headers, rows, total=True):
    """Simple reStructuredText table; headers is a list of header rows."""
    width = [max(len(str(line[index])) for line in headers + rows) for index in range(len(headers[0]))]
    rule = "  ".join("=" * size for size in width)

    def line(cells, header=False):
        text = []
        for cell, size in zip(cells, width):
            cell = str(cell)
            numeric = not header and re.fullmatch(r"[-+]?[\d.]+|n/a", cell)
            text.append(cell.rjust(size) if numeric else cell.ljust(size))
        return "  ".join(text).rstrip()

    out = [rule] + [line(row, header=True) for row in headers] + [rule]
    if total:
        out += [line(row) for row in rows[:-1]] + [rule.replace("=", "-"), line(rows[-1]), rule]
    else:
        out += [line(row) for row in rows] + [rule]
    return "\n".join(out)


def mw(value):
    text = f"{value:.3f}"
    return "0.000" if text == "-0.000" else text


def uw(value):
    text = f"{1e3 * value:.2f}"
    return "0.00" if text == "-0.00" else text


def change(before, after):
    text = f"{after - before:+.3f}"
    return "+0.000" if text == "-0.000" else text


def percent(before, after):
    return f"{100 * (after - before) / before:+.1f}" if before else "n/a"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def total_of(entries):
    total = empty()
    for entry in entries:
        for key in total:
            total[key] += entry[key]
    return total


def single(run):
    print(heading(f"Power of {run['name']}", "="))
    print(f"Read from {run['folder']}/report.json and power/instances.tsv ({run['rows']} instances). "
          f"Standard-cell power is {run['standard']:.6f} mW. Macros: "
          + ", ".join(f"{count} x {cell}" for cell, count in sorted(run["macros"].items())) + ".\n")

    print(heading("Power by group", "-"))
    figures = {label: value for label, value, _ in run["groups"]}
    split = figures["Internal"] + figures["Switching"] + figures["Leakage"]
    print("The groups and the internal, switching and leakage split are sign-off's figures, in mW. "
          f"Internal, switching and leakage sum to {split:.3f} mW, {figures['Total'] - split:.3f} mW "
          f"below the total, and the specification's figure for the macros is "
          f"{run['specified']:.3f} mW.\n")
    print(table([["Figure", "mW", "Source"]],
                [[label, mw(value), source] for label, value, source in run["groups"]], total=False))
    print()

    print(heading("Power by unit", "-"))
    print("Standard cells only, by the first level of the instance name. Leakage is in uW, "
          "every other power in mW.\n")
    units = sorted(run["units"].items(), key=lambda item: -item[1]["total"])
    total = total_of(entry for _, entry in units)
    rows = [[unit, entry["cells"], mw(entry["internal"]), mw(entry["switching"]), uw(entry["leakage"]),
             mw(entry["total"]), f"{100 * entry['total'] / total['total']:.1f}"]
            for unit, entry in units + [("Total", total)]]
    print(table([["Unit", "Cells", "Internal", "Switching", "Leakage", "Total", "Share %"],
                 ["", "", "", "", "uW", "", ""]], rows))
    print()

    print(heading("Power by cell class", "-"))
    print("Standard cells only. Leakage is in uW, every other power in mW. The last three columns "
          "count the cells above the smallest drive of their family and give their internal and "
          "switching power.\n")
    classes = [(label, run["classes"][key]) for key, label in CLASSES]
    total = total_of(entry for _, entry in classes)
    rows = [[label, entry["cells"], mw(entry["internal"]), mw(entry["switching"]), uw(entry["leakage"]),
             mw(entry["total"]), entry["cells_above"], mw(entry["internal_above"]), mw(entry["switching_above"])]
            for label, entry in classes + [("Total", total)]]
    print(table([["Class", "Cells", "Internal", "Switching", "Leakage", "Total", "Cells", "Internal", "Switching"],
                 ["", "", "", "", "uW", "", "above", "above", "above"]], rows))
    print()


def paired(before, after):
    print(heading(f"Power of {after['name']} against {before['name']}", "="))
    print(f"Before: {before['folder']} ({before['rows']} instances), standard-cell power "
          f"{before['standard']:.6f} mW. After: {after['folder']} ({after['rows']} instances), "
          f"standard-cell power {after['standard']:.6f} mW, "
          f"{100 * after['standard'] / before['standard']:.2f}% of before.\n")

    print(heading("Power by group", "-"))
    print("Sign-off's figures and the derived ones, in mW.\n")
    rows = [[label, mw(value), mw(other), change(value, other), percent(value, other)]
            for (label, value, _), (_, other, _) in zip(before["groups"], after["groups"])]
    print(table([["Figure", "Before", "After", "Difference", "Change %"]], rows, total=False))
    print()

    print(heading("Power by unit", "-"))
    print("Standard cells only, total power in mW.\n")
    names = sorted(set(before["units"]) | set(after["units"]),
                   key=lambda unit: -before["units"].get(unit, empty())["total"])
    pairs = [(unit, before["units"].get(unit, empty()), after["units"].get(unit, empty())) for unit in names]
    pairs.append(("Total", total_of(entry for _, entry, _ in pairs), total_of(entry for _, _, entry in pairs)))
    rows = [[unit, first["cells"], second["cells"], mw(first["total"]), mw(second["total"]),
             change(first["total"], second["total"])] for unit, first, second in pairs]
    print(table([["Unit", "Cells", "Cells", "Total", "Total", "Total"],
                 ["", "before", "after", "before", "after", "difference"]], rows))
    print()

    print(heading("Power by cell class", "-"))
    print("Standard cells only, in mW. Above smallest drive is the internal and switching power "
          "of the cells above the smallest drive of their family.\n")
    pairs = [(label, before["classes"][key], after["classes"][key]) for key, label in CLASSES]
    pairs.append(("Total", total_of(entry for _, entry, _ in pairs), total_of(entry for _, _, entry in pairs)))
    rows = []
    for label, first, second in pairs:
        first_above = first["internal_above"] + first["switching_above"]
        second_above = second["internal_above"] + second["switching_above"]
        rows.append([label, first["cells"], second["cells"],
                     mw(first["internal"]), mw(second["internal"]), change(first["internal"], second["internal"]),
                     mw(first["switching"]), mw(second["switching"]), change(first["switching"], second["switching"]),
                     mw(first_above), mw(second_above), change(first_above, second_above)])
    print(table([["Class", "Cells", "Cells", "Internal", "Internal", "Internal", "Switching", "Switching",
                  "Switching", "Above", "Above", "Above"],
                 ["", "before", "after", "before", "after", "difference", "before", "after", "difference",
                  "before", "after", "difference"]], rows))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", nargs="?", help="sign-off run folder")
    parser.add_argument("--before", help="sign-off run folder before the change")
    parser.add_argument("--after", help="sign-off run folder after the change")
    parser.add_argument("--liberty", default=LIBERTY, help="standard-cell Liberty file for the drive families")
    parser.add_argument("--macro-mw", type=float, default=8.0, help="specification's power per macro (8 mW)")
    args = parser.parse_args()
    if bool(args.run) == bool(args.before or args.after) or bool(args.before) != bool(args.after):
        parser.error("give one run folder, or --before and --after")

    try:
        args.drives = read_drives(args.liberty)
        runs = [breakdown(folder, args) for folder in ([args.run] if args.run else [args.before, args.after])]
    except InputError as error:
        print(f"POWER BREAKDOWN ERROR: {error}")
        return 1

    if len(runs) == 1:
        single(runs[0])
    else:
        paired(*runs)
    print(RULES.format(spec=args.macro_mw, liberty=os.path.basename(args.liberty)))

    failures = [failure for run in runs for failure in run["failures"]]
    for failure in failures:
        print(f"POWER BREAKDOWN FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
