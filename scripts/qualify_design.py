#!/usr/bin/env python3
# ============================================================================
# qualify_design.py      design.json of the patched copy, seen from the root
# ============================================================================

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="patched copy, relative to the repository's root")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    root = args.source.rstrip("/")
    design = json.loads((Path(root) / "design.json").read_text())

    def moved(path):
        return f"{root}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]

    # The bench runs from the repository's root and reads its cases from the
    # copy, named by a plusarg.
    bench["plusargs"] = [f"{entry} +cases={root}/tests/cases/" for entry in bench["plusargs"]]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(design[key])
    design["flow"]["config"] = moved(design["flow"]["config"])
    design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

    args.out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
