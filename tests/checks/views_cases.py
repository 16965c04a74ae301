#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
SCRIPTS = REPOSITORY / "scripts"
CASES = REPOSITORY / "tests" / "cases" / "views"

LEF_PINS = SCRIPTS / "lef_pins.py"
VIEW_ARCS = SCRIPTS / "view_arcs.py"
MANIFEST = SCRIPTS / "views_manifest.py"
VIEW_TIMING = SCRIPTS / "view_timing.tcl"
TIMER = "sta"

# the project's derates and list of ports without flat timing, which the clean figures assume
DERATES = REPOSITORY / "constraints" / "long_life.sdc"
UNMATCHED = REPOSITORY / "flow" / "views_unmatched_ports.tsv"
TABLES = ["--derates", DERATES, "--unmatched", UNMATCHED]

# name, command, expected exit code, line that the output must hold
CASES_RUN = [
    ("pins_clean", [LEF_PINS, "channelizer.lef", "--netlist", "ports.v"], 0, r"^lef_pins: PASS"),
    ("pins_wrong_edge", [LEF_PINS, "pin_wrong_edge.lef", "--netlist", "ports.v"], 1,
     r"^lef_pins:   in_data\[0\] on the north edge, wanted west$"),
    ("pins_signal_on_m8", [LEF_PINS, "signal_on_m8.lef", "--netlist", "ports.v"], 1, r"^lef_pins:   out_data\[0\] on M8$"),
    ("pins_supply_on_m7", [LEF_PINS, "supply_on_m7.lef", "--netlist", "ports.v"], 1, r"^lef_pins:   VSS on M7$"),
    ("pins_port_without_pin", [LEF_PINS, "channelizer.lef", "--netlist", "ports_extra.v"], 1, r"^lef_pins:   in_sob has no pin$"),
    ("pins_unparsed", [LEF_PINS, "unparsed.lef"], 1, r"^lef_pins: unparsed\.lef: unparsed statement in PIN hresetn"),
    ("pins_missing", [LEF_PINS, "absent.lef"], 1, r"^lef_pins: LEF absent\.lef not found$"),
    ("arcs_clean", [VIEW_ARCS, "model_slow.lib", "flat_slow.tsv", "--corner", "slow", *TABLES], 0,
     r"^view_arcs: PASS, 16 arcs .*, 3 arcs of listed ports without a flat path$"),
    ("arcs_clock_to_output_5pct", [VIEW_ARCS, "clock_to_output_5pct.lib", "flat_slow.tsv", "--corner", "slow", *TABLES], 1,
     r"^view_arcs:   out_valid rising_edge max rise from core_clk: model 651\.00 ps x 1\.113 = 724\.56 ps, flat 692\.00 ps"),
    ("arcs_hold_5pct", [VIEW_ARCS, "hold_5pct.lib", "flat_slow.tsv", "--corner", "slow", *TABLES], 1,
     r"^view_arcs:   in_data\[0\] hold_rising min rise from core_clk: model 307\.34 ps, flat 294\.00 ps"),
    ("arcs_missing_in_model", [VIEW_ARCS, "arc_missing.lib", "flat_slow.tsv", "--corner", "slow", *TABLES], 1,
     r"^view_arcs:   in_valid hold_rising min rise from core_clk: flat 5\.00 ps .*no arc in the model$"),
    ("arcs_missing_in_flat", [VIEW_ARCS, "model_slow.lib", "flat_missing_figure.tsv", "--corner", "slow", *TABLES], 1,
     r"^view_arcs:   out_data\[0\] rising_edge min fall from core_clk: model 310\.00 ps x 0\.95 = 294\.50 ps, "
     r"no flat path and no listed reason$"),
    ("arcs_unlisted_port", [VIEW_ARCS, "arc_unlisted.lib", "flat_slow.tsv", "--corner", "slow", *TABLES], 1,
     r"^view_arcs:   out_data\[0\] combinational from in_valid, no flat path and no listed reason$"),
    ("arcs_unlisted_type", [VIEW_ARCS, "arc_type_unlisted.lib", "flat_slow.tsv", "--corner", "slow", *TABLES], 1,
     r"^view_arcs:   core_rst_n hold_rising min rise from core_clk: model -40\.00 ps, no flat path and no listed reason$"),
    ("arcs_flat_through", [VIEW_ARCS, "model_slow.lib", "flat_through.tsv", "--corner", "slow", *TABLES], 1,
     r"^view_arcs:   out_data\[0\] from in_valid: flat path, no combinational arc in the model$"),
    ("arcs_empty_table", [VIEW_ARCS, "empty_table.lib", "flat_slow.tsv", "--corner", "slow", *TABLES], 1,
     r"^view_arcs: empty_table\.lib: values of fall_constraint of hold_rising in_valid is empty$"),
    ("arcs_unparsed", [VIEW_ARCS, "unparsed.lib", "flat_slow.tsv", "--corner", "slow", *TABLES], 1,
     r"^view_arcs: unparsed\.lib: expected '\(' at 'setup_rising', line 73$"),
    ("arcs_session_cut_off", [VIEW_ARCS, "model_slow.lib", "flat_truncated.tsv", "--corner", "slow", *TABLES], 1,
     r"^view_arcs: flat_truncated\.tsv: no end row"),
    ("arcs_other_corner", [VIEW_ARCS, "model_slow.lib", "flat_slow.tsv", "--corner", "fast", *TABLES], 1,
     r"^view_arcs: flat_slow\.tsv: corner slow, expected fast$"),
    ("arcs_model_missing", [VIEW_ARCS, "absent.lib", "flat_slow.tsv", "--corner", "slow", *TABLES], 1,
     r"^view_arcs: Liberty absent\.lib not found$"),
    ("arcs_derates_missing", [VIEW_ARCS, "model_slow.lib", "flat_slow.tsv", "--corner", "slow",
                              "--derates", "derates_missing.sdc", "--unmatched", UNMATCHED], 1,
     r"^view_arcs: derates_missing\.sdc: no set_timing_derate -late -cell_delay for every cell$"),
    ("arcs_derates_unparsed", [VIEW_ARCS, "model_slow.lib", "flat_slow.tsv", "--corner", "slow",
                               "--derates", "derates_unparsed.sdc", "--unmatched", UNMATCHED], 1,
     r"^view_arcs: derates_unparsed\.sdc: line 2 unparsed, derate \$late_cell_derate is not a number$"),
    ("arcs_derates_file_missing", [VIEW_ARCS, "model_slow.lib", "flat_slow.tsv", "--corner", "slow",
                                   "--derates", "absent.sdc", "--unmatched", UNMATCHED], 1,
     r"^view_arcs: derates absent\.sdc not found$"),
    ("arcs_list_without_reason", [VIEW_ARCS, "model_slow.lib", "flat_slow.tsv", "--corner", "slow",
                                  "--derates", DERATES, "--unmatched", "unmatched_no_reason.tsv"], 1,
     r"^view_arcs: unmatched_no_reason\.tsv: line 2 does not give a port, its arcs and a reason$"),
    ("arcs_list_missing", [VIEW_ARCS, "model_slow.lib", "flat_slow.tsv", "--corner", "slow",
                           "--derates", DERATES, "--unmatched", "absent.tsv"], 1,
     r"^view_arcs: list of ports without flat timing absent\.tsv not found$"),
    ("timing_spef_missing", [TIMER, "-no_init", "-exit", VIEW_TIMING], 1, r"view_timing: absent\.spef not found"),
    ("manifest_missing", [MANIFEST, ".", "--out", "{work}/manifest.sha256"], 1, r"^views_manifest: channelizer\.gds not found$"),
]


# the timing session on inputs of which one is missing
TIMING_ENVIRONMENT = {"VIEW_LIBS": "model_slow.lib", "VIEW_NETLIST": "ports.v", "VIEW_TOP": "channelizer",
                      "VIEW_SPEF": "absent.spef", "VIEW_SDC": "absent.sdc", "VIEW_CORNER": "slow"}


def run_case(name, command, code, marker, work):
    arguments = [str(part).replace("{work}", str(work)) for part in command]
    environment = None
    if arguments[0] == TIMER:
        environment = dict(os.environ, VIEW_FIGURES=str(work / f"{name}.tsv"), **TIMING_ENVIRONMENT)
    else:
        arguments = [sys.executable] + arguments
    try:
        result = subprocess.run(arguments, capture_output=True, text=True, cwd=CASES, env=environment, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        return False, f"could not run: {error}"
    output = result.stdout + result.stderr
    (work / f"{name}.log").write_text(output)
    if result.returncode != code:
        return False, f"exit {result.returncode}, expected {code}"
    found = re.search(marker, output, flags=re.M)
    if found is None:
        return False, f"no line matches '{marker}'"
    if "Traceback" in output:
        return False, "the check crashed"
    return True, output[found.start():].splitlines()[0]


def manifest_written(work):
    # a manifest of a small views folder must pass sha256sum -c there
    views = work / "views"
    views.mkdir()
    for name in ("channelizer.gds", "channelizer.v", "channelizer_slow.spef", "channelizer_fast.spef"):
        (views / name).write_text(f"{name}\n")
    manifest = work / "manifest.sha256"
    result = subprocess.run([sys.executable, str(MANIFEST), str(views), "--out", str(manifest)], capture_output=True, text=True)
    if result.returncode != 0 or not manifest.exists():
        return False, f"exit {result.returncode}: {result.stdout.strip()[-200:]}"
    lines = manifest.read_text().splitlines()
    if not lines[0].startswith("# generated by make views-manifest") or len(lines) != 5:
        return False, f"manifest has {len(lines)} lines, expected a header and 4 files"
    check = subprocess.run(["sha256sum", "--strict", "-c", str(manifest)], capture_output=True, text=True, cwd=views)
    if check.returncode != 0:
        return False, f"sha256sum -c failed: {check.stdout.strip()} {check.stderr.strip()}"
    (views / "channelizer.v").write_text("changed\n")
    check = subprocess.run(["sha256sum", "--strict", "-c", str(manifest)], capture_output=True, text=True, cwd=views)
    if check.returncode == 0:
        return False, "sha256sum -c passed on a changed netlist"
    return True, "4 files, sha256sum -c passes and fails on a changed netlist"


def main():
    parser = argparse.ArgumentParser(description="the view checks on their bad inputs, each of which must fail")
    parser.add_argument("--work", default=str(REPOSITORY / "build" / "checks" / "views_cases"))
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    results = [(name, *run_case(name, *case, work)) for name, *case in CASES_RUN]
    manifest_work = work / "manifest_written"
    manifest_work.mkdir()
    results.append(("manifest_written", *manifest_written(manifest_work)))

    for name, ok, text in results:
        print(f"{'pass' if ok else 'FAIL'} {name}: {text}")
    failed = sum(1 for _, ok, _ in results if not ok)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
