#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ECO = Path(__file__).resolve().parent
SHUT = re.compile(r"No access point for (\S+)/\S+ ")


def run(command, log, environment):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode


def main():
    parser = argparse.ArgumentParser(description="spare cells in the fill of a routed layout, with their tie nets routed")
    parser.add_argument("def_file", help="DEF of the routed layout")
    parser.add_argument("database", help="its database")
    parser.add_argument("--layout", required=True, help="command that runs a layout script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--list", required=True, help="spare list to write")
    parser.add_argument("--out", required=True, help="routed DEF to write")
    parser.add_argument("--rounds", type=int, default=8)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    blocked_fill = work / "blocked_fill.txt"
    blocked_fill.write_text("")
    layout = shlex.split(arguments.layout)
    environment = dict(os.environ)
    environment.update({
        "SPARE_DB_IN": arguments.database, "SPARE_PLAN": str(work / "spare_plan.tsv"), "SPARE_LIST": arguments.list,
        "SPARE_NETS": str(work / "changed_nets.txt"), "SPARE_DB_OUT": str(work / "5_4_patched.odb"),
        "SPARE_DEF_OUT": str(work / "5_4_patched.def"), "ROUTE_DEF_IN": str(work / "5_4_patched.def"),
        "ROUTE_NETS": str(work / "changed_nets.txt"), "ROUTE_DEF_OUT": arguments.out,
    })

    # A spare whose pin the router cannot reach under the held wires gives up
    # its sites, and the islands are planned again without them.
    for number in range(1, arguments.rounds + 1):
        plan = [sys.executable, str(ECO / "spare_plan.py"), arguments.def_file, "--out", environment["SPARE_PLAN"],
                "--blocked", str(blocked_fill)]
        if run(plan, work / f"plan_{number}.log", environment) != 0:
            print((work / f"plan_{number}.log").read_text())
            return 1
        if run(layout + [str(ECO / "spares.tcl")], work / f"spares_{number}.log", environment) != 0:
            print((work / f"spares_{number}.log").read_text()[-2000:])
            return 1
        route_log = work / f"route_nets_{number}.log"
        if run(layout + [str(ECO / "route_nets.tcl")], route_log, environment) == 0:
            print(f"spare step: round {number}: {(work / f'plan_{number}.log').read_text().strip()}")
            print(f"spare step: round {number}: every tie net routed")
            return 0
        shut = set(SHUT.findall(route_log.read_text()))
        if not shut:
            print(route_log.read_text()[-3000:])
            print(f"spare step: round {number}: routing failed for another reason than pin access")
            return 1
        fillers = set(blocked_fill.read_text().split())
        for line in Path(environment["SPARE_PLAN"]).read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "cell" and fields[2] in shut:
                fillers.update(fields[7].split())
        blocked_fill.write_text("".join(f"{name}\n" for name in sorted(fillers)))
        print(f"spare step: round {number}: {len(shut)} spares without pin access, {len(fillers)} fillers blocked")
    print(f"spare step: pin access still short after {arguments.rounds} rounds")
    return 1


if __name__ == "__main__":
    sys.exit(main())
