#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
from def_layout import Lef, kit_lef_paths

# one island, widest first so the flops find their runs before the gates break them up
MIX = [
    ("sdfh", "SDFHx2_ASAP7_75t_R"),
    ("dffasr", "DFFASRHQNx1_ASAP7_75t_R"),
    ("xor2", "XOR2x1_ASAP7_75t_R"),
    ("aoi22", "AOI22x1_ASAP7_75t_R"),
    ("ao22", "AO22x1_ASAP7_75t_R"),
    ("oai21", "OAI21x1_ASAP7_75t_R"),
    ("aoi21", "AOI21x1_ASAP7_75t_R"),
    ("buf4", "BUFx4f_ASAP7_75t_R"),
    ("nand2", "NAND2x1_ASAP7_75t_R"),
    ("nor2", "NOR2x1_ASAP7_75t_R"),
    ("and2", "AND2x2_ASAP7_75t_R"),
    ("or2", "OR2x2_ASAP7_75t_R"),
    ("inv4", "INVx4_ASAP7_75t_R"),
    ("buf2", "BUFx2_ASAP7_75t_R"),
    ("inv2", "INVx2_ASAP7_75t_R"),
    ("tielo", "TIELOx1_ASAP7_75t_R"),
    ("tiehi", "TIEHIx1_ASAP7_75t_R"),
]

SITE = 54
REFILL = "FILLERxp5_ASAP7_75t_R"

# units where late fixes are likely, by the names of their registers
HOT_UNITS = {
    "u_control_registers": 2,
    "u_register_bridge": 2,
    "u_framer": 4,
    "u_output_drain": 3,
    "u_pass_sequencer": 2,
    "u_buffer_control": 2,
}

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", re.M)


def read_def(path, lef):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = {}
    for match in ROW.finditer(text):
        x, y, orient, count, step = match.groups()
        rows.setdefault(int(y), orient)
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    fillers, cells, macros = [], [], []
    for statement in section.split(";")[1:]:
        match = COMPONENT.match(statement)
        if not match:
            if statement.strip():
                raise SystemExit(f"spare_plan: unparsed component {statement.strip()[:80]}")
            continue
        name, master, x, y, orient = match.groups()
        width, height = lef.sizes[master]
        box = (int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
        if name.startswith("FILLER_"):
            fillers.append((name, master, box))
        elif master.startswith("fakeram"):
            macros.append((name, box))
        else:
            cells.append((name, master, box))
    return units, rows, fillers, cells, macros


ROUTE = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+(.*)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
M2_CELLS = ("SDFH", "DFFASRHQN", "XOR2")


def m2_shapes(path, rows):
    # M2 wires and the M2 pads of V1 and V2 of the signal nets, by row, as x spans
    text = Path(path).read_text()
    section = text[text.index("\nNETS"):text.index("END NETS")]
    bottoms = numpy.array(sorted(rows))
    spans = {}

    def add(y, x_low, x_high):
        index = numpy.searchsorted(bottoms, y, side="right") - 1
        if index >= 0:
            spans.setdefault(int(bottoms[index]), []).append((x_low, x_high))
            if y - bottoms[index] < 30 and index > 0:
                spans.setdefault(int(bottoms[index - 1]), []).append((x_low, x_high))

    for line in section.splitlines():
        match = ROUTE.search(line)
        if not match:
            continue
        layer, rest = match.groups()
        points = POINT.findall(rest)
        if not points:
            continue
        x, y = int(points[0][0]), int(points[0][1])
        if layer == "M2" and len(points) == 2:
            x_end = x if points[1][0] == "*" else int(points[1][0])
            add(y, min(x, x_end) - 40, max(x, x_end) + 40)
        elif layer in ("M1", "M2") and ("VIA12" in rest or "VIA23" in rest):
            add(y, x - 40, x + 40)
    return {y: sorted(items) for y, items in spans.items()}


def coverage(spans, width):
    # prefix sums of the sites under signal M2, by row
    sums = {}
    for y, items in spans.items():
        covered = numpy.zeros(width // SITE + 2, dtype=numpy.int32)
        for x_low, x_high in items:
            covered[max(x_low // SITE, 0):max(x_high // SITE + 1, 0)] = 1
        sums[y] = numpy.concatenate(([0], numpy.cumsum(covered)))
    return sums


def overlap(sums, y, left, right):
    # sites under signal M2 in a cell's span of its row
    if y not in sums:
        return 0
    row = sums[y]
    low = min(max(left // SITE, 0), len(row) - 1)
    high = min(max(right // SITE + 1, 0), len(row) - 1)
    return int(row[high] - row[low]) * SITE


def filler_runs(fillers):
    by_row = {}
    for name, master, box in fillers:
        by_row.setdefault(box[1], []).append((box[0], box[2], name))
    for row in by_row.values():
        row.sort()
    return by_row


def place_cell(by_row, width, centre, reach, rows, exact, spans, clear):
    # exact fits leave the fill beside the new cell as it is; otherwise the rest of the
    # last filler is filled again site by site. Cells with M2 of their own need a row
    # span without signal M2 over it, and the others prefer one.
    best = None
    cx, cy = centre
    for y, row in by_row.items():
        if abs(y - cy) > reach:
            continue
        for start in range(len(row)):
            left = row[start][0]
            if abs(left - cx) > reach:
                continue
            end = start
            right = row[start][1]
            while right < left + width and end + 1 < len(row) and row[end + 1][0] == right:
                end += 1
                right = row[end][1]
            if right < left + width or (exact and right != left + width):
                continue
            covered = overlap(spans, y, left - 60, left + width + 60)
            if clear and covered > 0:
                continue
            cost = (left + width / 2 - cx) ** 2 + (y - cy) ** 2 + (4 * covered) ** 2
            if best is None or cost < best[0]:
                best = (cost, y, start, end)
    if best is None:
        return None
    cost, y, start, end = best
    row = by_row[y]
    removed = [item[2] for item in row[start:end + 1]]
    x = row[start][0]
    rest = (x + width, row[end][1])
    del row[start:end + 1]
    return x, y, rows[y], removed, rest


def main():
    parser = argparse.ArgumentParser(description="plan islands of spare cells in the fill of a routed layout")
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True, help="plan for eco/spares.tcl")
    parser.add_argument("--reach", type=float, default=18.0,
                        help="um from an island's centre within which every cell must lie")
    parser.add_argument("--island-radius", type=float, default=8.0, help="um around the centre for the island's cells")
    parser.add_argument("--grid", type=float, default=4.0, help="um between candidate centres")
    parser.add_argument("--blocked", help="fillers whose sites a spare may not take, one name a line")
    arguments = parser.parse_args()

    lef = Lef(kit_lef_paths())
    units, rows, fillers, cells, macros = read_def(arguments.def_file, lef)
    if arguments.blocked:
        # sites where a spare found no pin access under the held wires
        blocked = set(Path(arguments.blocked).read_text().split())
        fillers = [filler for filler in fillers if filler[0] not in blocked]
    by_row = filler_runs(fillers)
    die_width = int(re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( (\d+)", Path(arguments.def_file).read_text()).group(1))
    spans = coverage(m2_shapes(arguments.def_file, rows), die_width)
    island_width = sum(round(lef.sizes[master][0] * units) for kind, master in MIX)

    # candidate centres with enough fill around them for one island
    # taps carry no logic, so the reach is judged on the other cells
    cells = [cell for cell in cells if not cell[1].startswith("TAPCELL")]
    centres = numpy.array([((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for name, master, box in cells])
    radius = arguments.island_radius * units
    low_x, low_y = centres.min(axis=0)
    high_x, high_y = centres.max(axis=0)
    step = arguments.grid * units
    filler_boxes = numpy.array([box for name, master, box in fillers], dtype=float)
    filler_middles = numpy.column_stack(((filler_boxes[:, 0] + filler_boxes[:, 2]) / 2, (filler_boxes[:, 1] + filler_boxes[:, 3]) / 2))
    filler_widths = filler_boxes[:, 2] - filler_boxes[:, 0]
    candidates = []
    for x in numpy.arange(low_x, high_x + step, step):
        for y in numpy.arange(low_y, high_y + step, step):
            near = numpy.hypot(filler_middles[:, 0] - x, filler_middles[:, 1] - y) < radius
            if filler_widths[near].sum() >= 1.5 * island_width:
                candidates.append((x, y))
    candidates = numpy.array(candidates)

    # greedy cover of every standard cell
    reach = arguments.reach * units
    uncovered = numpy.ones(len(centres), dtype=bool)
    chosen = []
    cover = [numpy.nonzero(numpy.hypot(centres[:, 0] - x, centres[:, 1] - y) <= reach)[0] for x, y in candidates]
    while uncovered.any():
        gains = [int(uncovered[members].sum()) for members in cover]
        best = int(numpy.argmax(gains))
        if gains[best] == 0:
            # cells in full channels, where no fill lies within reach
            left = numpy.nonzero(uncovered)[0]
            print(f"spare_plan: {len(left)} cells lie beyond every candidate, such as {cells[left[0]][0]} "
                  f"at {centres[left[0]] / units} um")
            break
        chosen.append(("cover", candidates[best]))
        uncovered[cover[best]] = False

    # more islands among the registers of units that late fixes touch
    for unit, count in HOT_UNITS.items():
        members = numpy.array([centres[index] for index, (name, master, box) in enumerate(cells)
                               if name.startswith(unit + ".") and master.startswith(("SDFH", "DFF"))])
        if len(members) == 0:
            raise SystemExit(f"spare_plan: no register of {unit} in the layout")
        order = numpy.argsort(members[:, 1])
        for part in numpy.array_split(members[order], count):
            middle = numpy.median(part, axis=0)
            distance = numpy.hypot(candidates[:, 0] - middle[0], candidates[:, 1] - middle[1])
            chosen.append((unit, candidates[int(numpy.argmin(distance))]))

    # cells of each island in exact filler runs
    lines = [f"# spare plan written by eco/spare_plan.py from {Path(arguments.def_file).name}"]
    refills = 0
    for number, (reason, (x, y)) in enumerate(chosen):
        island = f"i{number:02d}"
        lines.append(f"island\t{island}\t{x / units:.3f}\t{y / units:.3f}\t{reason}")
        for kind, master in MIX:
            width = round(lef.sizes[master][0] * units)
            placed = None
            for widen, exact in ((1, True), (1.5, True), (1, False), (1.5, False), (2, False), (3, False), (4, False)):
                placed = place_cell(by_row, width, (x, y), radius * widen, rows, exact, spans, master.startswith(M2_CELLS))
                if placed:
                    break
            if placed is None:
                raise SystemExit(f"spare_plan: no fill run for {master} near island {island} ({reason}) at {x / units:.1f} {y / units:.1f} um")
            left, bottom, orient, removed, rest = placed
            lines.append(f"cell\t{island}\tspare_{island}_{kind}\t{master}\t{left}\t{bottom}\t{orient}\t{' '.join(removed)}")
            for site in range(rest[0], rest[1], SITE):
                refill = f"FILLER_spare_{island}_{refills}"
                refills += 1
                lines.append(f"fill\t{island}\t{refill}\t{REFILL}\t{site}\t{bottom}\t{orient}")
                by_row[bottom].append((site, site + SITE, refill))
            by_row[bottom].sort()
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    area = len(chosen) * island_width * 270 / units ** 2
    cell_area = sum((box[2] - box[0]) * (box[3] - box[1]) for name, master, box in cells) / units ** 2
    print(f"spare_plan: {len(chosen)} islands ({sum(1 for item in chosen if item[0] == 'cover')} for reach), "
          f"{len(chosen) * len(MIX)} cells, {refills} fill sites again, {area:.1f} um2 = {100 * area / cell_area:.2f}% of {cell_area:.0f} um2 of standard cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
