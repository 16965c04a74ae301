#!/usr/bin/env python3
import argparse
import filecmp
import json
import sys
from pathlib import Path


def moved(path, root):
    # only the RTL, the testbench and its cases are patched
    if path.startswith(("rtl/", "tb/", "tests/cases")):
        return f"{root}/{path}"
    return path


def differs(comparison):
    if comparison.left_only or comparison.right_only or comparison.diff_files or comparison.funny_files:
        return True
    return any(differs(sub) for sub in comparison.subdirs.values())


def main():
    parser = argparse.ArgumentParser(description="design file of the patched copy of the RTL and testbench")
    parser.add_argument("design")
    parser.add_argument("--root", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    root = arguments.root.rstrip("/")
    for key in ("files", "inc"):
        design[key] = [moved(path, root) for path in design.get(key, [])]
    bench = design["bench"]
    for key in ("files", "inc"):
        bench[key] = [moved(path, root) for path in bench.get(key, [])]
    # The bench finds its cases under tests/cases from where it runs, so a
    # patch may not change them, and the design file keeps the project's.
    for path in bench.get("data", []):
        if differs(filecmp.dircmp(path, f"{root}/{path}")):
            print(f"eco_design: the patches change {path}, which the bench reads in place")
            return 1
    for path in design["files"] + bench["files"] + bench["data"]:
        if not Path(path).exists():
            print(f"eco_design: {path} not found")
            return 1
    Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
