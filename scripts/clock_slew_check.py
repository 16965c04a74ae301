#!/usr/bin/env python3
"""Clock-path slew of a routed netlist against the constraints' limit.

Every input pin of the clock network, from the clock ports through buffers,
inverters and the clock pins of clock gates, is held to the limit that the
constraints set with set_max_transition -clock_path, in each mode given, at
one corner a run. The timing runs in OpenSTA (scripts/clock_slew.tcl); the
limit is read from the constraint files and the files they source. A missing
file, tool, limit or figure fails the check.
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
LIMIT = re.compile(r"^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s", re.M)
SOURCE = re.compile(r"^\s*source\s+(.+)$", re.M)
PIN = re.compile(r"^clock_slew: pin (\S+) (\S+) ([0-9.]+)$")
COUNT = re.compile(r"^clock_slew: pins (\d+)$")


class CheckError(Exception):
    pass


def sdc_files(path, seen=None):
    """The file and the constraint files that it sources, by their names beside it."""
    seen = [] if seen is None else seen
    path = Path(path)
    if not path.exists():
        raise CheckError(f"constraint file {path} not found")
    if path.resolve() in seen:
        return seen
    seen.append(path.resolve())
    for line in SOURCE.findall(path.read_text()):
        name = re.search(r"([\w.-]+\.sdc)\]?\s*$", line.strip())
        if name:
            sdc_files(path.parent / name.group(1), seen)
    return seen


def clock_path_limit(sdc):
    limits = set()
    for path in sdc_files(sdc):
        limits.update(float(value) for value in LIMIT.findall(path.read_text()))
    if not limits:
        raise CheckError(f"{sdc} sets no clock-path transition limit")
    if len(limits) > 1:
        raise CheckError(f"{sdc} sets several clock-path transition limits: {sorted(limits)}")
    return limits.pop()


def run_mode(arguments, sdc, work):
    env = dict(os.environ)
    env.update({
        "SLEW_LIBS": " ".join(arguments.libs),
        "SLEW_NETLIST": str(arguments.netlist),
        "SLEW_TOP": arguments.top,
        "SLEW_SPEF": str(arguments.spef),
        "SLEW_SDC": str(Path(sdc).resolve()),
        "SLEW_PORTS": " ".join(arguments.ports),
    })
    log = work / f"{arguments.corner}_{Path(sdc).stem}.log"
    command = [arguments.sta, "-exit", str(HERE / "clock_slew.tcl")]
    try:
        result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=arguments.timeout)
    except FileNotFoundError:
        raise CheckError(f"{arguments.sta} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{arguments.sta} took over {arguments.timeout} s on {sdc}")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"{arguments.sta} exited with {result.returncode} on {sdc} (log {log})")
    pins = []
    counted = None
    for line in result.stdout.splitlines():
        if not line.startswith("clock_slew:"):
            continue
        match = PIN.match(line)
        if match:
            pins.append((match.group(1), match.group(2), float(match.group(3))))
            continue
        match = COUNT.match(line)
        if match:
            counted = int(match.group(1))
            continue
        raise CheckError(f"unparsed line in {log}: {line}")
    if counted is None or counted != len(pins) or counted == 0:
        raise CheckError(f"no complete pin list from {arguments.sta} on {sdc} (log {log})")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--spef", type=Path, required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, help="one constraint file a mode")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--ports", nargs="+", default=["core_clk", "hclk"])
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--list", type=int, default=10, help="pins listed, worst first")
    arguments = parser.parse_args()

    failed = False
    try:
        arguments.work.mkdir(parents=True, exist_ok=True)
        for path in [arguments.netlist, arguments.spef, *map(Path, arguments.libs)]:
            if not path.exists():
                raise CheckError(f"{path} not found")
        for sdc in arguments.sdc:
            limit = clock_path_limit(sdc)
            pins = sorted(run_mode(arguments, sdc, arguments.work), key=lambda pin: -pin[2])
            over = [pin for pin in pins if pin[2] > limit]
            mode = Path(sdc).stem
            print(f"clock_slew: {arguments.corner} {mode}: {len(pins)} clock pins, {len(over)} over {limit:g} ps, "
                  f"worst {pins[0][0]} ({pins[0][1]}) {pins[0][2]:.2f} ps")
            for name, cell, slew in (over or pins)[:arguments.list]:
                print(f"clock_slew:   {name} {cell} {slew:.2f} ps")
            failed = failed or bool(over)
    except CheckError as error:
        print(f"clock_slew: error: {error}")
        print("clock_slew: FAIL")
        return 1
    print(f"clock_slew: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
