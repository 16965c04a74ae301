#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_layout import Def, Lef, kit_lef_paths
from gate_netlist import CheckError

SPARE_MIX = [
    "INVx2_ASAP7_75t_R", "INVx4_ASAP7_75t_R", "BUFx2_ASAP7_75t_R", "BUFx4f_ASAP7_75t_R",
    "NAND2x1_ASAP7_75t_R", "NOR2x1_ASAP7_75t_R", "AND2x2_ASAP7_75t_R", "OR2x2_ASAP7_75t_R",
    "XOR2x1_ASAP7_75t_R", "AO22x1_ASAP7_75t_R", "AOI22x1_ASAP7_75t_R", "OAI21x1_ASAP7_75t_R",
    "AOI21x1_ASAP7_75t_R", "SDFHx2_ASAP7_75t_R", "DFFASRHQNx1_ASAP7_75t_R",
    "TIEHIx1_ASAP7_75t_R", "TIELOx1_ASAP7_75t_R",
]
SPARE_HEADER = ["island", "instance", "master", "x_um", "y_um"]
FILL_CELL = re.compile(r"^(FILLER|DECAP)")
TAP_CELL = re.compile(r"^TAPCELL")
BIN_UM = 10.0
PIXELS_PER_UM = 2


def read_spares(path):
    path = Path(path)
    if not path.exists():
        raise CheckError(f"spare list {path} not found")
    spares = []
    names = set()
    header = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if not header:
            if fields != SPARE_HEADER:
                raise CheckError(f"unparsed line {number} of {path}, expected the header "
                                 f"{' '.join(SPARE_HEADER)}: {line[:80]}")
            header = True
            continue
        try:
            island, instance, master, x, y = fields
            x, y = float(x), float(y)
        except ValueError:
            raise CheckError(f"unparsed line {number} of {path}: {line[:80]}")
        if not instance.startswith(f"spare_{island}_"):
            raise CheckError(f"unparsed line {number} of {path}: {instance} is not named for island {island}")
        if instance in names:
            raise CheckError(f"line {number} of {path} lists {instance} a second time")
        names.add(instance)
        spares.append({"island": island, "instance": instance, "master": master, "x": x, "y": y})
    if not header:
        raise CheckError(f"spare list {path} has no header line")
    return spares


def row_sites(layout):
    rows = {}
    for tokens in layout.rows:
        try:
            x, y, orient = int(tokens[3]), int(tokens[4]), tokens[5]
            count, step = int(tokens[7]), int(tokens[11])
        except (IndexError, ValueError):
            raise CheckError(f"unparsed row in {layout.path}: {' '.join(tokens)}")
        rows.setdefault(y, []).append((x, x + count * step, step, orient))
    return rows


def on_row(rows, box, orient):
    # a cell may be mirrored about its vertical axis, never flipped against its row
    upright = orient in ("N", "FN")
    for start, end, step, row_orient in rows.get(box[1], []):
        if start <= box[0] and box[2] <= end and (box[0] - start) % step == 0 and upright == (row_orient in ("N", "FN")):
            return True
    return False


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def nearest(grid, point, reach):
    column, row = int(point[0] // reach), int(point[1] // reach)
    best = None
    ring = 0
    while True:
        for index in range(column - ring, column + ring + 1):
            for other in range(row - ring, row + ring + 1):
                if max(abs(index - column), abs(other - row)) != ring:
                    continue
                for candidate in grid.get((index, other), []):
                    distance = math.dist(point, candidate[0])
                    if best is None or distance < best[0]:
                        best = (distance, candidate[1])
        # a bin one ring further out is at least this far away
        if best is not None and best[0] <= ring * reach:
            break
        ring += 1
    return best


def draw_map(path, die, boxes, spare_boxes, islands, outside, reach):
    from layout_maps import write_png

    width = int(math.ceil(die[2] * PIXELS_PER_UM)) + 1
    height = int(math.ceil(die[3] * PIXELS_PER_UM)) + 1
    pixels = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]

    def paint(box, colour):
        left = max(0, int(box[0] * PIXELS_PER_UM))
        right = min(width - 1, int(box[2] * PIXELS_PER_UM))
        bottom = max(0, int(box[1] * PIXELS_PER_UM))
        top = min(height - 1, int(box[3] * PIXELS_PER_UM))
        for row in range(bottom, top + 1):
            line = pixels[height - 1 - row]
            for column in range(left, right + 1):
                line[3 * column:3 * column + 3] = colour

    for kind, box in boxes:
        paint(box, {"macro": b"\x50\x6e\xb4", "standard": b"\xb4\xb4\xb4"}[kind])
    for box in outside:
        paint(box, b"\xd2\x1e\xc8")
    for box in spare_boxes:
        paint(box, b"\xdc\x14\x14")

    # reach circles around each island's centre
    for island_centre in islands:
        steps = int(2 * math.pi * reach * PIXELS_PER_UM * 2)
        for step in range(steps):
            angle = 2 * math.pi * step / steps
            x = island_centre[0] + reach * math.cos(angle)
            y = island_centre[1] + reach * math.sin(angle)
            paint((x, y, x, y), b"\xf0\x8c\x00")
    write_png(path, pixels)


def main():
    parser = argparse.ArgumentParser(description="spare cell islands of a placed DEF against their list")
    parser.add_argument("def_file")
    parser.add_argument("spares", help="spare list of the spare step")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files beyond the kit's")
    parser.add_argument("--area-range", nargs=2, type=float, default=[1.0, 2.0], metavar=("LOW", "HIGH"),
                        help="percent of the standard-cell area")
    parser.add_argument("--max-distance", type=float, default=20.0, help="um from a cell centre to a spare centre")
    parser.add_argument("--pending", help="list of open items; a row spare_reach leaves a distance miss open")
    parser.add_argument("--png")
    parser.add_argument("--json")
    arguments = parser.parse_args()

    lef = Lef(kit_lef_paths(arguments.lef))
    spares = read_spares(arguments.spares)
    if not spares:
        raise CheckError(f"no spare cell in {arguments.spares}")
    layout = Def(arguments.def_file, lef)
    units = layout.units
    rows = row_sites(layout)
    listed = {spare["instance"]: spare for spare in spares}
    failures = []
    reach_miss = None

    # cells by kind
    boxes = {}
    kinds = Counter()
    areas = Counter()
    unplaced = []
    for name, component in layout.components.items():
        master = component["master"]
        if master not in lef.sizes:
            raise CheckError(f"no LEF size for {master} ({name})")
        if name in listed:
            kind = "spare"
        elif lef.classes.get(master) == "BLOCK":
            kind = "macro"
        elif FILL_CELL.match(master):
            kind = "fill"
        elif TAP_CELL.match(master):
            kind = "tap"
        else:
            kind = "standard"
        kinds[kind] += 1
        if component["location"] is None:
            unplaced.append(name)
            continue
        if kind != "spare":
            boxes[name] = (kind, layout.box(name))
            areas[kind] += layout.cell_area(name)
    if unplaced:
        failures.append(f"{len(unplaced)} components are not placed, such as {unplaced[0]}")
    unlisted = sorted(name for name, component in layout.components.items()
                      if name.startswith("spare_") and name not in listed and not FILL_CELL.match(component["master"]))
    if unlisted:
        failures.append(f"{len(unlisted)} cells named as spares are not in the list, such as {unlisted[0]}")
    if kinds["standard"] == 0:
        raise CheckError(f"no standard cell in {arguments.def_file}")

    # listed spares against the DEF
    spare_boxes = {}
    for spare in spares:
        name = spare["instance"]
        component = layout.components.get(name)
        if component is None:
            failures.append(f"{name} is not in the DEF")
            continue
        if component["master"] != spare["master"]:
            failures.append(f"{name} is a {component['master']} in the DEF, listed as {spare['master']}")
            continue
        if component["location"] is None:
            failures.append(f"{name} is not placed in the DEF")
            continue
        x, y = component["location"]
        if abs(x - spare["x"] * units) > 0.5 or abs(y - spare["y"] * units) > 0.5:
            failures.append(f"{name} is at ({x / units:.3f}, {y / units:.3f}) in the DEF, "
                            f"listed at ({spare['x']:.3f}, {spare['y']:.3f})")
            continue
        box = layout.box(name)
        if not on_row(rows, box, component["orient"]):
            failures.append(f"{name} at ({x / units:.3f}, {y / units:.3f}) {component['orient']} is on no row site")
        spare_boxes[name] = box

    # overlaps where spares are
    spare_bins = {}
    for name, box in spare_boxes.items():
        for column in range(int(box[0] // (BIN_UM * units)), int(box[2] // (BIN_UM * units)) + 1):
            for row in range(int(box[1] // (BIN_UM * units)), int(box[3] // (BIN_UM * units)) + 1):
                spare_bins.setdefault((column, row), []).append(name)
    overlaps = set()
    others = [(name, box) for name, (kind, box) in boxes.items()]
    for name, box in others + list(spare_boxes.items()):
        for column in range(int(box[0] // (BIN_UM * units)), int(box[2] // (BIN_UM * units)) + 1):
            for row in range(int(box[1] // (BIN_UM * units)), int(box[3] // (BIN_UM * units)) + 1):
                for spare in spare_bins.get((column, row), []):
                    other = spare_boxes[spare]
                    if spare != name and min(box[2], other[2]) > max(box[0], other[0]) \
                            and min(box[3], other[3]) > max(box[1], other[1]):
                        overlaps.add(tuple(sorted((spare, name))))
    for pair in sorted(overlaps)[:10]:
        failures.append(f"{pair[0]} overlaps {pair[1]}")
    if len(overlaps) > 10:
        failures.append(f"{len(overlaps) - 10} more overlapping pairs")

    # area
    masters = Counter(spare["master"] for spare in spares if spare["instance"] in spare_boxes)
    spare_area = sum(lef.sizes[master][0] * lef.sizes[master][1] * count for master, count in masters.items())
    standard_area = areas["standard"]
    share = 100.0 * spare_area / standard_area
    low, high = arguments.area_range
    print(f"spare_map: {arguments.def_file}")
    print(f"spare_map: {len(spares)} spare cells listed, {len(spare_boxes)} found in place, "
          f"{len({spare['island'] for spare in spares})} islands")
    for master in sorted(masters):
        print(f"spare_map:   {master:26s} {masters[master]:5d}")
    print(f"spare_map: spare area {spare_area:.3f} um2, {share:.2f} % of the standard-cell area of "
          f"{standard_area:.3f} um2 ({kinds['standard']} placed cells without fill, decap, taps, macros and spares)")
    if not low <= share <= high:
        failures.append(f"spare area {share:.2f} % of the standard-cell area, outside {low:g} to {high:g} %")

    # island mix
    islands = {}
    for spare in spares:
        islands.setdefault(spare["island"], []).append(spare)
    island_figures = {}
    island_centres = []
    for island in sorted(islands):
        members = islands[island]
        counts = Counter(spare["master"] for spare in members)
        lacking = [master for master in SPARE_MIX if counts[master] == 0]
        extra = sorted(master for master in counts if master not in SPARE_MIX)
        placed = [spare_boxes[spare["instance"]] for spare in members if spare["instance"] in spare_boxes]
        middle = None
        if placed:
            middle = (sum(centre(box)[0] for box in placed) / len(placed) / units,
                      sum(centre(box)[1] for box in placed) / len(placed) / units)
            island_centres.append(middle)
        status = "mix complete" if not lacking else f"lacks {', '.join(lacking)}"
        if extra:
            status += f", beyond the mix {', '.join(extra)}"
        where = f"({middle[0]:.2f}, {middle[1]:.2f})" if middle else "(not placed)"
        print(f"spare_map: island {island:6s} {len(members):3d} cells at {where}, {status}")
        if lacking:
            failures.append(f"island {island} lacks {', '.join(lacking)}")
        island_figures[island] = {"cells": len(members), "centre_um": middle, "lacking": lacking, "extra": extra}

    # distance from every standard cell to the nearest spare
    spare_grid = {}
    for name, box in spare_boxes.items():
        point = tuple(value / units for value in centre(box))
        spare_grid.setdefault((int(point[0] // BIN_UM), int(point[1] // BIN_UM)), []).append((point, name))
    largest = None
    outside = []
    if spare_grid:
        for name, (kind, box) in boxes.items():
            if kind != "standard":
                continue
            point = tuple(value / units for value in centre(box))
            distance, spare = nearest(spare_grid, point, BIN_UM)
            if largest is None or distance > largest[0]:
                largest = (distance, name, point, spare)
            if distance > arguments.max_distance:
                outside.append(tuple(value / units for value in box))
        print(f"spare_map: largest distance {largest[0]:.2f} um, from {largest[1]} at "
              f"({largest[2][0]:.2f}, {largest[2][1]:.2f}) to {largest[3]} of island {listed[largest[3]]['island']}")
        print(f"spare_map: {len(outside)} standard cells beyond {arguments.max_distance:g} um")
        if largest[0] > arguments.max_distance:
            reach_miss = f"largest distance {largest[0]:.2f} um, limit {arguments.max_distance:g} um"
    else:
        failures.append("no listed spare is in place, so no distance was measured")

    if arguments.png:
        draw_map(arguments.png, [value / units for value in layout.die],
                 [(kind, tuple(value / units for value in box)) for kind, box in boxes.values()
                  if kind in ("standard", "macro")],
                 [tuple(value / units for value in box) for box in spare_boxes.values()],
                 island_centres, outside, arguments.max_distance)
        print(f"spare_map: map written to {arguments.png} (grey cells, blue macros, red spares, "
              f"orange {arguments.max_distance:g} um circles round the island centres, "
              f"magenta cells farther than that from every spare)")

    if arguments.json:
        figures = {
            "def": str(arguments.def_file),
            "spares": str(arguments.spares),
            "islands": len(islands),
            "spare_cells": len(spares),
            "spare_cells_placed": len(spare_boxes),
            "spare_masters": dict(sorted(masters.items())),
            "spare_area_um2": round(spare_area, 4),
            "standard_cell_area_um2": round(standard_area, 4),
            "standard_cell_area_holds": "placed cells without fill, decap, taps, macros and spares",
            "spare_share_percent": round(share, 3),
            "area_range_percent": [low, high],
            "max_distance_um": arguments.max_distance,
            "largest_distance_um": round(largest[0], 3) if largest else None,
            "largest_distance_cell": largest[1] if largest else None,
            "largest_distance_at_um": [round(value, 3) for value in largest[2]] if largest else None,
            "largest_distance_spare": largest[3] if largest else None,
            "cells_beyond_limit": len(outside),
            "island_mix": island_figures,
            "failures": failures,
            "reach_miss": reach_miss,
        }
        Path(arguments.json).write_text(json.dumps(figures, indent=2) + "\n")

    # a reach miss that the open list names stays open; any other failure fails
    if reach_miss:
        listed_open = False
        if arguments.pending:
            if not Path(arguments.pending).exists():
                raise CheckError(f"pending list {arguments.pending} not found")
            listed_open = any(line.split()[:1] == ["spare_reach"] for line in Path(arguments.pending).read_text().splitlines())
        if listed_open:
            print(f"spare_map: OPEN, {reach_miss}, listed as spare_reach in {arguments.pending}")
        else:
            failures.append(reach_miss)

    for failure in failures[:20]:
        print(f"spare_map: {failure}")
    if len(failures) > 20:
        print(f"spare_map: {len(failures) - 20} more failures")
    if failures:
        print("spare_map: FAIL")
        return 1
    verdict = "OPEN" if reach_miss else "PASS"
    print(f"spare_map: {verdict}, {len(islands)} islands, {share:.2f} % of the standard-cell area, "
          f"largest distance {largest[0]:.2f} um")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"spare_map: {error}")
        print("spare_map: FAIL")
        sys.exit(1)
