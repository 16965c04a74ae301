#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

STAGES = ["6_report", "5_3_fillcell", "5_2_route", "5_1_grt", "4_1_cts", "3_5_place_dp", "3_4_place_resized"]
ROUTED = ("6_report", "5_3_fillcell", "5_2_route")
LAYOUT_CHECKS = [
    ("unmatched_constraints", "constraints that match nothing"),
    ("unconstrained", "unconstrained endpoints"),
    ("macros", "illegal macros or cell placement"),
    ("supplies", "supply pins off their nets"),
    ("unrouted", "unrouted nets"),
    ("routing", "router violations in the layout report"),
]


class GateError(Exception):
    pass


def load(folder, stage):
    path = Path(folder) / f"{stage}.json"
    if not path.exists():
        return None
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise GateError(f"{path}: unreadable ({error})")


def pending_keys(path):
    keys = []
    if not Path(path).exists():
        return keys
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, check):
    return any(key == check or key.startswith(f"channelizer:{check}") for key in keys)


def latest(folder, suffix, last_stage):
    for stage in STAGES[STAGES.index(last_stage):]:
        metrics = load(folder, stage)
        if metrics is None:
            continue
        for key, value in metrics.items():
            if key.endswith(suffix) and isinstance(value, (int, float)):
                return stage, key, float(value)
    return None


def layout_checks(path, keys, pending):
    try:
        report = json.loads(Path(path).read_text())
    except FileNotFoundError:
        return [f"{path}: no layout check report"]
    except json.JSONDecodeError as error:
        return [f"{path}: unreadable ({error})"]
    if not isinstance(report, dict):
        return [f"{path}: not a report"]
    failures = []
    for check, title in LAYOUT_CHECKS:
        section = report.get(check)
        if not isinstance(section, dict):
            failures.append(f"{check}: no section in {path}")
            continue
        if "error" in section:
            failures.append(f"{check}: could not be computed ({section['error']})")
            continue
        count = section.get("count")
        if not isinstance(count, int) or isinstance(count, bool) or count < 0:
            failures.append(f"{check}: count {count!r} in {path} is not a count")
            continue
        print(f"{title}: {count}")
        if count and not listed(keys, check):
            first = "; ".join(section.get("first", [])[:5])
            failures.append(f"{count} {title}, not listed in {pending}" + (f" ({first})" if first else ""))
    return failures


def main():
    parser = argparse.ArgumentParser(description="hold the flow's last stage to its layout checks, router violations and slack")
    parser.add_argument("--metrics", required=True, help="folder of the flow's stage metrics")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--last-stage", default="5_2_route", choices=STAGES)
    parser.add_argument("--layout-checks", help="JSON report of flow/route_checks.tcl, needed from routing on")
    arguments = parser.parse_args()

    keys = pending_keys(arguments.pending)
    failures = []

    # routed layout
    if arguments.layout_checks:
        failures += layout_checks(arguments.layout_checks, keys, arguments.pending)
    elif arguments.last_stage in ROUTED:
        failures.append(f"no layout check report for {arguments.last_stage} (--layout-checks)")

    # router violations
    if arguments.last_stage in ROUTED:
        route = load(arguments.metrics, "5_2_route")
        if route is None or "detailedroute__route__drc_errors" not in route:
            raise GateError("no router violation count in 5_2_route.json")
        violations = int(route["detailedroute__route__drc_errors"])
        print(f"router violations: {violations}")
        if violations and not listed(keys, "routing"):
            failures.append(f"{violations} router violations, not listed in {arguments.pending}")

    # slack
    for kind, check in (("setup", "slack"), ("hold", "slack")):
        found = latest(arguments.metrics, f"timing__{kind}__ws", arguments.last_stage)
        if found is None:
            raise GateError(f"no {kind} slack in the stage metrics")
        stage, key, value = found
        print(f"{kind} slack: {value:.2f} ps ({stage}: {key})")
        if value < 0 and not listed(keys, check):
            failures.append(f"{kind} slack {value:.2f} ps, not listed in {arguments.pending}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("flow gate: pass")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except GateError as error:
        print(f"FAIL {error}")
        sys.exit(1)
