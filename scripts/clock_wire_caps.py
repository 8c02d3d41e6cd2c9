#!/usr/bin/env python3
# ============================================================================
# clock_wire_caps.py     Clock wire capacitance per layer from extraction
# ============================================================================
"""Fits the extracted capacitance of the clock nets to their routed length.

The routed lengths per layer come from the final DEF, the capacitance from a
SPEF of the same layout. Nets with the trunk rule and the other clock nets are
fitted apart, each as a capacitance per um on met1 to met4 plus a constant
per net, by least squares.

    scripts/clock_wire_caps.py 6_final.def ss_100C_1v60.spef
"""

import re
import sys

LAYERS = ("met1", "met2", "met3", "met4")
PLATFORM = {"met1": 0.172375, "met2": 0.136233, "met3": 0.214962, "met4": 0.148128}


def routed_lengths(def_path):
    """Per clock net: (has a non-default rule, {layer: um})."""
    nets = {}
    inside = False
    name = None
    text = []
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                text = []
                if not name.startswith("clk_"):
                    name = None
            if name is None:
                continue
            text.append(line)
            if stripped.endswith(";"):
                nets[name] = parse_routes("".join(text))
                name = None
    return nets


def parse_routes(text):
    lengths = {}
    for segment in re.split(r"(?=\bNEW\b|\bROUTED\b)", text):
        match = re.match(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", segment, re.S)
        if not match:
            continue
        layer = match.group(1)
        rest = re.sub(r"^\d+\s+", "", match.group(2).strip())
        x = y = None
        length = 0
        for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest):
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                length += abs(nx - x) + abs(ny - y)
            x, y = nx, ny
        lengths[layer] = lengths.get(layer, 0.0) + length / 1000.0
    return "NONDEFAULTRULE" in text, lengths


def extracted_caps(spef_path):
    """Total capacitance (pF) of every clk_* net in a SPEF with a name map."""
    names = {}
    caps = {}
    with open(spef_path) as stream:
        section = None
        for line in stream:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line[:1] == "*" and line[1:2].isdigit():
                    index, name = line.split(None, 1)
                    if name.startswith("clk_"):
                        names[index] = name.strip()
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                _, index, cap = line.split()[:3]
                if index in names:
                    caps[names[index]] = float(cap)
    return caps


def least_squares(rows, values):
    """Solves the normal equations by Gauss-Jordan elimination."""
    size = len(rows[0])
    matrix = [[sum(r[i] * r[j] for r in rows) for j in range(size)]
              + [sum(r[i] * v for r, v in zip(rows, values))] for i in range(size)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda r: abs(matrix[r][col]))
        if abs(matrix[pivot][col]) < 1e-12:
            raise ValueError("singular fit: a layer carries no clock wire")
        matrix[col], matrix[pivot] = matrix[pivot], matrix[col]
        for row in range(size):
            if row != col:
                factor = matrix[row][col] / matrix[col][col]
                matrix[row] = [a - factor * b for a, b in zip(matrix[row], matrix[col])]
    return [matrix[i][size] / matrix[i][i] for i in range(size)]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lengths = routed_lengths(sys.argv[1])
    caps = extracted_caps(sys.argv[2])
    matched = [name for name in lengths if name in caps]
    if not matched:
        sys.exit("clock_wire_caps: no clock net of the DEF is in the SPEF")

    print(f"{'Nets':<12} {'Count':>5} " + " ".join(f"{layer:>7}" for layer in LAYERS)
          + f" {'per net':>8}  (fF/um, fF)")
    print(f"{'platform':<12} {'':>5} " + " ".join(f"{PLATFORM[l]:7.3f}" for l in LAYERS))
    for label, rule in (("trunk rule", True), ("other clock", False)):
        names = [n for n in matched if lengths[n][0] == rule]
        rows = [[lengths[n][1].get(layer, 0.0) for layer in LAYERS] + [1.0] for n in names]
        values = [caps[n] * 1000.0 for n in names]
        fit = least_squares(rows, values)
        total = [sum(r[i] for r in rows) for i in range(len(LAYERS))]
        print(f"{label:<12} {len(names):5d} " + " ".join(f"{v:7.3f}" for v in fit[:-1])
              + f" {fit[-1]:8.2f}")
        print(f"{'  length um':<12} {'':>5} " + " ".join(f"{v:7.0f}" for v in total))


if __name__ == "__main__":
    main()
