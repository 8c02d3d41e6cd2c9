#!/usr/bin/env python3
# ============================================================================
# compare_rule_nets.py   Trunk-rule wires of a result against a reference
# ============================================================================
"""Compares the wires, rule and pins of every net with a non-default rule.

Each input is a database (.odb), dumped by rule_nets.tcl, or such a dump.
Exit status 0 means every net is the same and both sides hold the expected
number of nets, 1 a difference, 2 a failure of the tool or its input.

    scripts/power/compare_rule_nets.py REFERENCE.odb RESULT.odb
    scripts/power/compare_rule_nets.py --selftest REFERENCE.odb
"""

import argparse
import collections
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
DUMP_SCRIPT = os.path.join(HERE, "rule_nets.tcl")
ALTER_SCRIPT = os.path.join(HERE, "rule_net_alter.tcl")

# Fields after "<net> <rule> <kind>"
FIELDS = {"pin": 1, "seg": 5, "via": 3, "nowire": 0, "special": 0, "sseg": 5, "svia": 3}
NUMERIC = {"seg": (1, 5), "sseg": (1, 5), "via": (1, 3), "svia": (1, 3)}


class ToolError(Exception):
    pass


# ----------------------------------------------------------------------------
# Dump
# ----------------------------------------------------------------------------

def openroad(script, environment, label, args):
    command = [args.openroad, "-no_init", "-no_splash", "-exit", "-threads", "1", script]
    start = time.monotonic()
    try:
        done = subprocess.run(command, env=dict(os.environ, **environment), capture_output=True,
                              text=True, timeout=args.timeout)
    except FileNotFoundError:
        raise ToolError(f"{label}: {args.openroad} not found")
    except subprocess.TimeoutExpired:
        raise ToolError(f"{label}: no result after {args.timeout} s")
    seconds = time.monotonic() - start
    if done.returncode != 0:
        tail = (done.stdout + done.stderr).strip().splitlines()[-5:]
        raise ToolError(f"{label}: openroad exit {done.returncode}: " + " | ".join(tail))
    return done.stdout, seconds


def dump(source, name, args):
    """Dump file of source, written under the work folder for a database."""
    if not os.path.isfile(source):
        raise ToolError(f"{source}: no such file")
    if not source.endswith(".odb"):
        return source
    target = os.path.join(args.work, f"rule_nets_{name}.txt")
    if os.path.exists(target):
        os.remove(target)
    _, seconds = openroad(DUMP_SCRIPT, {"CSU_ODB": source, "CSU_OUT": target}, f"dump of {source}", args)
    print(f"dump {name:9s} {source} -> {target} ({seconds:.1f} s)")
    return target


def read_dump(path):
    """{net: {"rules": set, "records": Counter}}, DBU per micron and net count."""
    nets = {}
    dbu = count = None
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines:
        raise ToolError(f"{path}: empty dump")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        where = f"{path}:{number}"
        if count is not None:
            raise ToolError(f"{where}: line after the count")
        if len(fields) == 2 and fields[0] in ("dbu", "count"):
            if not fields[1].isdigit():
                raise ToolError(f"{where}: unparsed line: {line}")
            if fields[0] == "dbu":
                dbu = int(fields[1])
            else:
                count = int(fields[1])
            continue
        if dbu is not None or len(fields) < 3 or fields[2] not in FIELDS \
                or len(fields) != 3 + FIELDS[fields[2]]:
            raise ToolError(f"{where}: unparsed line: {line}")
        net, rule, kind = fields[:3]
        values = fields[3:]
        if kind in NUMERIC:
            first, last = NUMERIC[kind]
            if not all(value.lstrip("-").isdigit() for value in values[first:last]):
                raise ToolError(f"{where}: unparsed line: {line}")
        entry = nets.setdefault(net, {"rules": set(), "records": collections.Counter()})
        entry["rules"].add(rule)
        entry["records"][(kind, *values)] += 1
    if count is None or dbu is None:
        raise ToolError(f"{path}: no dbu and count lines, the dump is incomplete")
    if count != len(nets):
        raise ToolError(f"{path}: count {count} against {len(nets)} nets listed")
    if not nets:
        raise ToolError(f"{path}: no net with a non-default rule")
    return nets, dbu, count


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def summary(entry, dbu):
    lengths = collections.Counter()
    counts = collections.Counter()
    pins = set()
    for (kind, *values), number in entry["records"].items():
        counts[kind] += number
        if kind in ("seg", "sseg"):
            x0, y0, x1, y1 = map(int, values[1:])
            lengths[values[0]] += number * max(x1 - x0, y1 - y0) / dbu
        elif kind == "pin":
            pins.add(values[0])
    return lengths, counts, pins


def differences(reference, result, dbu):
    notes = []
    if reference["rules"] != result["rules"]:
        notes.append(f"rule {','.join(sorted(reference['rules']))} -> {','.join(sorted(result['rules']))}")
    ref_lengths, ref_counts, ref_pins = summary(reference, dbu)
    res_lengths, res_counts, res_pins = summary(result, dbu)
    for pin in sorted(ref_pins - res_pins):
        notes.append(f"pin {pin} removed")
    for pin in sorted(res_pins - ref_pins):
        notes.append(f"pin {pin} added")
    for layer in sorted(set(ref_lengths) | set(res_lengths)):
        if abs(ref_lengths[layer] - res_lengths[layer]) > 1e-9:
            notes.append(f"{layer} {ref_lengths[layer]:.2f} -> {res_lengths[layer]:.2f} um")
    for kind, label in (("seg", "segments"), ("via", "vias"), ("nowire", "no wire"),
                        ("special", "special flag"), ("sseg", "special segments"), ("svia", "special vias")):
        if ref_counts[kind] != res_counts[kind]:
            notes.append(f"{label} {ref_counts[kind]} -> {res_counts[kind]}")
    removed = sum((reference["records"] - result["records"]).values())
    added = sum((result["records"] - reference["records"]).values())
    if removed or added:
        notes.append(f"{removed} shapes or pins only in reference, {added} only in result")
    return notes


def compare(reference_path, result_path, args):
    """Prints the comparison; returns the names of the changed nets and the failures."""
    reference, ref_dbu, ref_count = read_dump(reference_path)
    result, res_dbu, res_count = read_dump(result_path)
    if ref_dbu != res_dbu:
        raise ToolError(f"DBU per micron differ: {ref_dbu} against {res_dbu}")

    status = collections.Counter()
    changed = []
    for net in sorted(set(reference) | set(result)):
        if net not in result:
            status["only in reference"] += 1
            print(f"MISSING  {net} (only in reference)")
            continue
        if net not in reference:
            status["only in result"] += 1
            print(f"EXTRA    {net} (only in result)")
            continue
        notes = differences(reference[net], result[net], ref_dbu)
        if notes:
            status["changed"] += 1
            changed.append(net)
            print(f"CHANGED  {net}: " + "; ".join(notes))
        else:
            status["same"] += 1
            print(f"SAME     {net}")

    print()
    print(f"nets with a non-default rule: reference {ref_count}, result {res_count}, expected {args.expected}")
    print(", ".join(f"{key} {status[key]}" for key in ("same", "changed", "only in reference", "only in result")))

    failures = []
    if status["changed"]:
        failures.append(f"{status['changed']} changed")
    if status["only in reference"] or status["only in result"]:
        failures.append("the sets of nets differ")
    for label, count in (("reference", ref_count), ("result", res_count)):
        if count != args.expected:
            failures.append(f"{label} holds {count} nets, {args.expected} expected")
    return changed, failures


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def selftest(reference, args):
    """Changes one rule net's wire in a copy of reference; the comparison must fail on it."""
    altered = os.path.join(args.work, "rule_net_altered.odb")
    if os.path.exists(altered):
        os.remove(altered)
    output, seconds = openroad(ALTER_SCRIPT, {"CSU_ODB": reference, "CSU_OUT": altered},
                               "change of one wire", args)
    lines = [line for line in output.splitlines() if line.startswith("altered ")]
    if len(lines) != 1 or not os.path.isfile(altered):
        raise ToolError("change of one wire: no altered database reported")
    net = lines[0].split()[1]
    print(f"{lines[0]} in {altered} ({seconds:.1f} s)")

    changed, failures = compare(dump(reference, "reference", args), dump(altered, "altered", args), args)
    print()
    if changed == [net] and len(failures) == 1:
        print(f"SELFTEST PASS: the comparison fails on {net} alone, as it must")
        return 0
    print(f"SELFTEST FAIL: expected {net} alone as changed, got changed {changed}, failures {failures}")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference", help="reference database (.odb) or dump")
    parser.add_argument("result", nargs="?", help="result database (.odb) or dump")
    parser.add_argument("--expected", type=int, default=94, help="nets with a non-default rule (94)")
    parser.add_argument("--work", default="build/rn", help="folder for dumps and the selftest database")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds per OpenROAD run")
    parser.add_argument("--selftest", action="store_true",
                        help="change one wire in a copy of the reference and expect the comparison to fail")
    args = parser.parse_args()
    if args.selftest == (args.result is not None):
        parser.error("give a result, or --selftest with the reference alone")
    os.makedirs(args.work, exist_ok=True)

    try:
        if args.selftest:
            return selftest(args.reference, args)
        reference = dump(args.reference, "reference", args)
        result = dump(args.result, "result", args)
        _, failures = compare(reference, result, args)
    except (ToolError, OSError) as error:
        print(f"RULE NETS ERROR: {error}")
        return 2

    if failures:
        print("RULE NETS FAIL: " + "; ".join(failures))
        return 1
    print(f"RULE NETS PASS: all {args.expected} nets with a non-default rule unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
