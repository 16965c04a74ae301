#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import CheckError

NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


def figures_of(data):
    # figures as name and value pairs, wherever the report holds them
    found = {}

    def add(name, value):
        if isinstance(value, (int, float)) and not isinstance(value, bool):
            if name in found and found[name] != value:
                raise CheckError(f"figure {name} appears twice, as {found[name]} and {value}")
            found[name] = float(value)

    def walk(node):
        if isinstance(node, dict):
            if "name" in node and "value" in node and isinstance(node["name"], str):
                add(node["name"], node["value"])
            for key, value in node.items():
                if key.endswith("_mw"):
                    add(key, value)
                walk(value)
        elif isinstance(node, list):
            for item in node:
                walk(item)

    walk(data)
    return found


def standard_cell_power(path):
    path = Path(path)
    if not path.exists():
        raise CheckError(f"power report {path} not found")
    text = path.read_text()

    # the sign-off report
    if path.suffix == ".json":
        figures = figures_of(json.loads(text))
        if "power_mw" not in figures:
            raise CheckError(f"{path} has no power_mw figure")
        total = float(figures["power_mw"])
        macro = float(figures.get("macro_power_mw", 0.0))
        pad = float(figures.get("pad_power_mw", 0.0))
        if "macro_power_mw" not in figures:
            raise CheckError(f"{path} has no macro_power_mw figure")
        return total - macro - pad, total, "report.json figures"

    # a report_power table, in watts
    rows = {}
    for line in text.splitlines():
        match = re.match(rf"^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})(?:\s+{NUMBER}%)?\s*$", line)
        if match:
            rows[match.group(1)] = float(match.group(5)) * 1000.0
    for group in ("Total", "Macro", "Pad"):
        if group not in rows:
            raise CheckError(f"{path} has no {group} row of a power table")
    return rows["Total"] - rows["Macro"] - rows["Pad"], rows["Total"], "report_power table"


def main():
    parser = argparse.ArgumentParser(description="idle standard-cell power over full-load standard-cell power")
    parser.add_argument("load", help="power report of the load window")
    parser.add_argument("idle", help="power report of the idle window")
    parser.add_argument("--limit", type=float, default=15.0, help="percent")
    arguments = parser.parse_args()

    load, load_total, load_kind = standard_cell_power(arguments.load)
    idle, idle_total, idle_kind = standard_cell_power(arguments.idle)
    print(f"idle_ratio: load {arguments.load} ({load_kind}): standard cells {load:.4f} mW of {load_total:.4f} mW")
    print(f"idle_ratio: idle {arguments.idle} ({idle_kind}): standard cells {idle:.4f} mW of {idle_total:.4f} mW")
    if load <= 0.0:
        raise CheckError("the load window has no standard-cell power")
    if idle < 0.0:
        raise CheckError("the idle window has negative standard-cell power")
    ratio = 100.0 * idle / load
    if ratio > arguments.limit:
        print(f"idle_ratio: FAIL, idle {ratio:.2f} % of load, limit {arguments.limit:g} %")
        return 1
    print(f"idle_ratio: PASS, idle {ratio:.2f} % of load, limit {arguments.limit:g} %")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, ValueError) as error:
        print(f"idle_ratio: {error}")
        print("idle_ratio: FAIL")
        sys.exit(1)
