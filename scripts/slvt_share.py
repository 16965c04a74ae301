#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_layout import Def, Lef, kit_lef_paths
from gate_netlist import CheckError, Netlist

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells in a netlist or DEF")
    parser.add_argument("design", help="a Verilog netlist or a DEF")
    parser.add_argument("--top", default="channelizer")
    parser.add_argument("--limit", type=float, default=32.0, help="percent of the standard cells")
    arguments = parser.parse_args()

    path = Path(arguments.design)
    if path.suffix == ".def":
        layout = Def(path, Lef(kit_lef_paths()))
        masters = [component["master"] for component in layout.components.values()]
    else:
        masters = [cell for cell, name, pins in Netlist(path, arguments.top).instances]

    counts = Counter()
    others = Counter()
    physical = 0
    for master in masters:
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if match is None:
            others[master] += 1
        elif PHYSICAL_CELL.match(master):
            physical += 1
        else:
            counts[FLAVORS[match.group(1)]] += 1
    total = sum(counts.values())
    if total == 0:
        raise CheckError(f"no standard cell in {path}")
    unknown = [master for master in others if not master.startswith("fakeram")]
    if unknown:
        raise CheckError(f"cells of no known threshold flavor in {path}: {', '.join(sorted(unknown)[:5])}")

    print(f"slvt_share: {path}")
    for flavor in ("RVT", "LVT", "SLVT"):
        print(f"slvt_share: {flavor:5s} {counts[flavor]:8d} cells {100.0 * counts[flavor] / total:6.2f} %")
    print(f"slvt_share: {total} standard cells counted; {physical} tap, filler and decap cells "
          f"and {sum(others.values())} macros left out")
    share = 100.0 * counts["SLVT"] / total
    if share > arguments.limit:
        print(f"slvt_share: FAIL, SLVT {share:.2f} % of cells, limit {arguments.limit:g} %")
        return 1
    print(f"slvt_share: PASS, SLVT {share:.2f} % of cells, limit {arguments.limit:g} %")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"slvt_share: {error}")
        print("slvt_share: FAIL")
        sys.exit(1)
