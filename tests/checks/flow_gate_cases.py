#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
GATE = REPOSITORY / "scripts" / "flow_gate.py"
CASES = REPOSITORY / "tests" / "cases" / "flow_gate"
sys.path.insert(0, str(GATE.parent))
from flow_gate import LAYOUT_CHECKS

TITLES = dict(LAYOUT_CHECKS)
KEYS = ["unmatched_constraints", "unconstrained", "macros", "supplies", "unrouted", "routing", "slack"]

# gate cases: report, metrics folder, pending list, expected exit code, expected line
GATE_CASES = [
    ("clean", "clean", "clean_metrics", "empty_pending", 0, r"^flow gate: pass$"),
    ("listed_miss", "unrouted", "clean_metrics", "listed_pending", 0, r"^flow gate: pass$"),
    ("unmatched_constraints", "unmatched_constraints", "clean_metrics", "empty_pending", 1,
     r"^FAIL 1 constraints that match nothing, .*'in_frame' not found"),
    ("unconstrained", "unconstrained", "clean_metrics", "empty_pending", 1, r"^FAIL 1 unconstrained endpoints, .*out_start"),
    ("macro_not_fixed", "macro_not_fixed", "clean_metrics", "empty_pending", 1,
     r"^FAIL 1 illegal macros or cell placement, .*not fixed"),
    ("cell_placement", "cell_placement", "clean_metrics", "empty_pending", 1,
     r"^FAIL 1 illegal macros or cell placement, .*Site aligned check failed"),
    ("supplies", "supplies", "clean_metrics", "empty_pending", 1, r"^FAIL 1 supply pins off their nets, .*/VDD is unconnected"),
    ("unrouted", "unrouted", "clean_metrics", "empty_pending", 1, r"^FAIL 1 unrouted nets, .*_000005_"),
    ("routing_report", "routing", "clean_metrics", "empty_pending", 1, r"^FAIL 3 router violations in the layout report"),
    ("routing_metrics", "clean", "routing_metrics", "empty_pending", 1, r"^FAIL 3 router violations, not listed"),
    ("slack", "clean", "slack_metrics", "empty_pending", 1, r"^FAIL setup slack -12\.50 ps"),
    ("section_missing", "section_missing", "clean_metrics", "empty_pending", 1, r"^FAIL unrouted: no section"),
    ("section_error", "section_error", "clean_metrics", "empty_pending", 1, r"^FAIL routing: could not be computed"),
    ("count_not_number", "count_not_number", "clean_metrics", "empty_pending", 1, r"^FAIL supplies: count '0' .* is not a count"),
    ("report_missing", None, "clean_metrics", "empty_pending", 1, r"^FAIL .*: no layout check report"),
]

# layout cases, each a report of flow/route_checks.tcl on an edited routed
# layout: the section that must show the edit, and the text it must hold
# ({edit} stands for the object that the edit names in its log)
LAYOUT_CASES = [
    ("unmatched", "unmatched_constraints", r"port 'in_frame' not found"),
    ("unconstrained", "unconstrained", r"^out_start$"),
    ("macro_off_grid", "macros", r"^u_framer\.u_overlap\.u_macro at \(\d+ \d+\) is off the macro grid$"),
    ("macro_overlap", "macros", r"^u_bank_crossbar\.u_buffer_a0\.u_macro overlaps u_bank_crossbar\.u_buffer_b0\.u_macro$"),
    ("macro_outside_core", "macros", r"^u_framer\.u_overlap\.u_macro lies outside the core$"),
    ("cell_off_site", "macros", r"Site aligned check failed"),
    ("supply_unconnected", "supplies", r"^{edit}/VDD is unconnected$"),
    ("net_unrouted", "unrouted", r"^{edit}$"),
    ("metrics_missing", "routing", None),
]


def run_gate(report, metrics, pending):
    command = [sys.executable, str(GATE), "--metrics", str(metrics), "--pending", str(pending), "--last-stage", "5_2_route"]
    if report is not None:
        command += ["--layout-checks", str(report)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=REPOSITORY)
    return result.returncode, result.stdout + result.stderr


def gate_case(name, report, metrics, pending, code, marker, work):
    report_path = CASES / "reports" / f"{report}.json" if report else work / "absent.json"
    actual, output = run_gate(report_path, CASES / metrics, CASES / pending)
    (work / f"{name}.log").write_text(output)
    if actual != code:
        return False, f"exit {actual}, expected {code}"
    if not re.search(marker, output, flags=re.M):
        return False, f"no line matches '{marker}'"
    failures = [line for line in output.splitlines() if line.startswith("FAIL")]
    if len(failures) != (1 if code else 0):
        return False, f"{len(failures)} failures, expected {1 if code else 0}"
    return True, output.strip().splitlines()[-1]


def layout_case(name, section, marker, results, work):
    report_path = results / f"{name}.json"
    if not report_path.exists():
        return False, f"{report_path} not found"
    report = json.loads(report_path.read_text())
    part = report.get(section, {})
    if marker is None:
        if "error" not in part:
            return False, f"{section} has no error"
        found = part["error"]
    else:
        if "{edit}" in marker:
            log = (results / f"{name}.log").read_text()
            edit = re.search(r"^edit: (\S+?)(?:/\S+)? \S+", log, flags=re.M)
            if edit is None:
                return False, f"no edit line in {name}.log"
            marker = marker.replace("{edit}", re.escape(edit.group(1)))
        found = next((line for line in part.get("first", []) if re.search(marker, line)), None)
        if found is None:
            return False, f"{section} holds nothing that matches '{marker}'"

    # every other key listed, so the gate must fail on this section alone
    pending = work / f"{name}.pending"
    pending.write_text("".join(f"{key} listed for the case\n" for key in KEYS if key != section))
    code, output = run_gate(report_path, CASES / "clean_metrics", pending)
    (work / f"{name}.log").write_text(output)
    failures = [line for line in output.splitlines() if line.startswith("FAIL")]
    if code != 1 or not failures or not all(line.startswith(f"FAIL {section}") or TITLES[section] in line for line in failures):
        return False, f"the gate gave exit {code} with {failures}"
    return True, f"{found} | {failures[0]}"


def main():
    parser = argparse.ArgumentParser(description="the flow gate on its bad inputs, each of which must fail")
    parser.add_argument("--layout-results", help="folder of the reports on the edited routed layouts")
    parser.add_argument("--work", default=str(REPOSITORY / "build" / "checks" / "flow_gate"))
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    results = []
    for name, *case in GATE_CASES:
        results.append((f"gate {name}", *gate_case(name, *case, work)))
    if arguments.layout_results:
        folder = Path(arguments.layout_results)
        for name, section, marker in LAYOUT_CASES:
            results.append((f"layout {name}", *layout_case(name, section, marker, folder, work)))

    for name, ok, text in results:
        print(f"{'pass' if ok else 'FAIL'} {name}: {text}")
    failed = sum(1 for _, ok, _ in results if not ok)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
