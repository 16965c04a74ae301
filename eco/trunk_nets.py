#!/usr/bin/env python3
"""The clock trunk nets that the clock-layer check lists on a routed DEF, one
name a line, for routing again. A listed net is written once; a check that
fails without naming a net, or gives no verdict, stops the step."""
import argparse
import re
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).resolve().parents[1] / "scripts" / "clock_layers.py"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True, help="file of net names")
    parser.add_argument("--report", required=True, help="the check's output, kept")
    arguments = parser.parse_args()

    result = subprocess.run([sys.executable, str(CHECK), arguments.def_file, "--list", "100000"],
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    Path(arguments.report).write_text(output)
    verdicts = re.findall(r"^clock_layers: (PASS|FAIL)\b", output, flags=re.M)
    if len(verdicts) != 1:
        print(f"trunk nets: no single verdict from {CHECK.name}:\n{output}")
        return 1
    verdict = verdicts[0]
    nets = []
    for net in re.findall(r"^clock_layers:   (\S+) M\d+ [0-9.]+ um from ", output, flags=re.M):
        if net not in nets:
            nets.append(net)
    if verdict == "PASS" and (result.returncode != 0 or nets):
        print(f"trunk nets: the check passed with exit {result.returncode} and {len(nets)} nets listed")
        return 1
    if verdict == "FAIL" and not nets:
        print(f"trunk nets: the check failed without naming a net:\n{output}")
        return 1
    Path(arguments.out).write_text("".join(net + "\n" for net in nets))
    print(f"trunk nets: {len(nets)} trunk nets with wire off M5 to M7 in {arguments.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
