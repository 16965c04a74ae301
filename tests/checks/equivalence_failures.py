#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
RESULTS = REPOSITORY / "build" / "channelizer" / "results" / "asap7" / "channelizer" / "base"
INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);", flags=re.M | re.S)
STAGES = Path(os.path.realpath(REPOSITORY / "build")) / "equiv" / "stages"
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


class Missing(Exception):
    pass


def need(path):
    if path is None or not Path(path).is_file():
        raise Missing(f"input {path} not found")
    return Path(path)


# gate kinds and a complement with the same pins, drive and flavour aside
COMPLEMENTS = {
    "AND2": "NAND2xp5", "OR2": "NOR2xp33", "XOR2": "XNOR2x2", "XNOR2": "XOR2x2",
    "AO21": "AOI21xp5", "AO22": "AOI22xp5", "AO32": "AOI32xp33", "AO33": "AOI33xp33",
    "OA21": "OAI21xp5", "OA22": "OAI22xp5", "OA211": "OAI211xp5",
    "AOI22": "AO22x1", "OAI22": "OA22x2", "NAND2": "AND2x2", "NOR2": "OR2x2",
    "INV": "BUFx2", "BUF": "INVx2",
}


def complemented(text, driver, load):
    cell = driver.group(1)
    kind = re.match(r"^([A-Z]+\d*?)(x\d+|xp\d+)_(ASAP7_75t_\w+)$", cell)
    if kind is None or kind.group(1) not in COMPLEMENTS:
        return None
    swapped = f"{COMPLEMENTS[kind.group(1)]}_{kind.group(3)}"
    edited = text[:driver.start(1)] + swapped + text[driver.end(1):]
    return edited, f"{driver.group(2)}: {cell} -> {swapped}, loading {load}"


def gate_complemented(text, register_pattern=None, port=None):
    # The gate that drives the D pin of the first matching register, or the
    # port, becomes its complement.
    instances = [(match, dict(PIN.findall(match.group(3)))) for match in INSTANCE.finditer(text)]
    drivers = {pins["Y"]: match for match, pins in instances if "Y" in pins}
    if port is not None:
        driver = drivers.get(port)
        change = driver and complemented(text, driver, port)
        if change:
            return change
        raise Missing(f"port {port} is not driven by a gate with a known complement")
    for match, pins in instances:
        register = match.group(2)
        if not match.group(1).startswith(("DFF", "SDF")) or not re.search(register_pattern, register):
            continue
        driver = drivers.get(pins.get("D"))
        change = driver and complemented(text, driver, register)
        if change:
            return change
    raise Missing(f"no register matching {register_pattern} is loaded by a gate with a known complement")


def run_make(target, work, settings):
    command = ["make", "--no-print-directory", "-f", "tools/equiv.mk", target,
               f"EQUIV_ROOT={work / 'jobs'}", f"EQUIV_STAGES_DIR={STAGES}"] + settings
    start = time.monotonic()
    result = subprocess.run(command, capture_output=True, text=True, cwd=REPOSITORY)
    output = result.stdout + result.stderr
    (work / "output.txt").write_text(" ".join(command) + "\n" + output)
    return result.returncode, output, time.monotonic() - start


def expect_failure(target, work, settings, markers):
    code, output, seconds = run_make(target, work, settings)
    if code == 0:
        return False, f"the check passed in {seconds:.0f} s"
    for marker in markers:
        if not re.search(marker, output):
            return False, f"the check failed without '{marker}' in {seconds:.0f} s"
    lines = [line for line in output.splitlines() if line.startswith("equivalence: FAIL")]
    return True, f"{lines[-1] if lines else output.strip().splitlines()[-1]} ({seconds:.0f} s in all)"


def gate_changed(arguments, work, target, netlist, **place):
    text, edit = gate_complemented(need(netlist).read_text(), **place)
    bad = work / "gate_changed.v"
    bad.write_text(text)
    (work / "edit.txt").write_text(edit + "\n")
    ok, message = expect_failure(target, work, arguments.settings + [f"NETLIST={bad}"],
                                 [r"equivalence: FAIL, \w+ not equivalent \(exit 1\)"])
    return ok, f"{edit}; {message}"


def synth_gate_changed(arguments, work):
    return gate_changed(arguments, work, "equiv-synth", arguments.synth_netlist, register_pattern=r"u_framer\.port_beat\[\d+\]")


def synth_port_gate_changed(arguments, work):
    return gate_changed(arguments, work, "equiv-synth", arguments.synth_netlist, port="out_valid")


def final_gate_changed(arguments, work):
    return gate_changed(arguments, work, "equiv-final", arguments.final_netlist, register_pattern=r"u_framer\.port_beat\[\d+\]")


def final_port_gate_changed(arguments, work):
    return gate_changed(arguments, work, "equiv-final", arguments.final_netlist, port="out_valid")


def final_scan_output_kept(arguments, work):
    # a scan output that the netlist lacks cannot be taken off it
    text = need(arguments.final_netlist).read_text()
    bad = work / "no_scan_out.v"
    bad.write_text(re.sub(r"\bscan_out\b", "scan_result", text))
    return expect_failure("equiv-final", work, arguments.settings + [f"NETLIST={bad}"],
                          [r"equivalence: FAIL, port scan_out not in the port list"])


def final_undecided(arguments, work):
    # a budget too short for any answer must end as a failure
    return expect_failure("equiv-final", work, arguments.settings + [f"NETLIST={need(arguments.final_netlist)}", "EQUIV_WALL_S=1"],
                          [r"equivalence: FAIL, final (no answer|.*exit [2-5])"])


def synth_netlist_missing(arguments, work):
    return expect_failure("equiv-synth", work, arguments.settings + [f"NETLIST={work / 'absent.v'}"],
                          [r"absent\.v"])


TESTS = [synth_gate_changed, synth_port_gate_changed, final_gate_changed, final_port_gate_changed, final_scan_output_kept, final_undecided, synth_netlist_missing]


def main():
    parser = argparse.ArgumentParser(description="equivalence checks on bad netlists, each of which must fail")
    parser.add_argument("--synth-netlist", default=str(REPOSITORY / "build" / "channelizer" / "synth" / "channelizer.v"))
    parser.add_argument("--final-netlist", default=str(RESULTS / "6_final.v"))
    parser.add_argument("--work", default=str(REPOSITORY / "build" / "equiv" / "checks"))
    parser.add_argument("--set", dest="settings", action="append", default=[], help="a make setting, such as BUILD=...")
    parser.add_argument("--only", nargs="*", default=None, help="names of the tests to run")
    arguments = parser.parse_args()

    # the checker refuses paths through a symbolic link, and build/ is one
    root = Path(os.path.realpath(arguments.work))
    passed = 0
    failed = 0
    for test in TESTS:
        if arguments.only and test.__name__ not in arguments.only:
            continue
        work = root / test.__name__
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        try:
            ok, text = test(arguments, work)
        except Missing as error:
            ok, text = False, f"could not run: {error}"
        print(f"{'pass' if ok else 'FAIL'} {test.__name__}: {text}", flush=True)
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
