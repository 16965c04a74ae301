#!/usr/bin/env python3
import argparse
import pathlib
import re
import struct
import sys
import zlib

BIN_UM = 2.0
SCALE = 4


def read_lef_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def read_def(path, sizes):
    text = pathlib.Path(path).read_text()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / unit for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    component = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)[^;]*;")
    cells = []
    for match in component.finditer(section):
        name, master, x, y, orientation = match.groups()
        if master not in sizes:
            sys.exit(f"layout_maps: no LEF size for {master}")
        width, height = sizes[master]
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        cells.append((name, master, int(x) / unit, int(y) / unit, width, height))
    if not cells:
        sys.exit(f"layout_maps: no placed components in {path}")
    return die, cells


def read_congestion(path):
    bbox = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    comment = re.compile(r"capacity:(\d+) usage:(\d+) congestion:(\d+)")
    edges = []
    overflow = None
    for line in pathlib.Path(path).read_text().splitlines():
        found = comment.search(line)
        if found:
            overflow = int(found.group(3))
            continue
        found = bbox.search(line)
        if found:
            if overflow is None:
                sys.exit(f"layout_maps: box without a congestion figure in {path}")
            edges.append(tuple(float(v) for v in found.groups()) + (overflow,))
            overflow = None
    return edges


def write_png(path, rows):
    height = len(rows)
    width = len(rows[0]) // 3
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    pathlib.Path(path).write_bytes(png)


def colour(value):
    # black through red and yellow to white
    value = max(0.0, min(1.0, value))
    red = min(1.0, value * 3)
    green = min(1.0, max(0.0, value * 3 - 1))
    blue = min(1.0, max(0.0, value * 3 - 2))
    return [int(255 * red), int(255 * green), int(255 * blue)]


def render(grid, macro_mask, full_scale, path):
    rows = []
    for row_index in reversed(range(len(grid))):
        row = []
        for column, value in enumerate(grid[row_index]):
            pixel = [40, 60, 140] if macro_mask[row_index][column] else colour(value / full_scale)
            row.extend(pixel * SCALE)
        for _ in range(SCALE):
            rows.append(row)
    write_png(path, rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--congestion")
    parser.add_argument("--density-png", required=True)
    parser.add_argument("--congestion-png")
    parser.add_argument("--bands", action="append", default=[],
                        help="NAME=XLOW:XHIGH, reports the cell area in each band")
    arguments = parser.parse_args()

    sizes = read_lef_sizes(arguments.lef)
    die, cells = read_def(arguments.def_path, sizes)
    columns = int(die[2] / BIN_UM) + 1
    rows = int(die[3] / BIN_UM) + 1
    density = [[0.0] * columns for _ in range(rows)]
    macros = [[False] * columns for _ in range(rows)]
    band_area = {}
    bands = []
    for band in arguments.bands:
        name, span = band.split("=")
        low, high = (float(v) for v in span.split(":"))
        bands.append((name, low, high))
        band_area[name] = 0.0
    for name, master, x, y, width, height in cells:
        is_macro = master.startswith("fakeram")
        is_physical = master.startswith(("TAPCELL", "FILLER", "DECAP"))
        if is_physical:
            continue
        if not is_macro:
            centre = x + width / 2
            for band, low, high in bands:
                if low <= centre < high:
                    band_area[band] += width * height
        for row in range(int(y / BIN_UM), min(rows, int((y + height) / BIN_UM) + 1)):
            for column in range(int(x / BIN_UM), min(columns, int((x + width) / BIN_UM) + 1)):
                x_low = max(x, column * BIN_UM)
                x_high = min(x + width, (column + 1) * BIN_UM)
                y_low = max(y, row * BIN_UM)
                y_high = min(y + height, (row + 1) * BIN_UM)
                if x_high <= x_low or y_high <= y_low:
                    continue
                if is_macro:
                    macros[row][column] = True
                else:
                    density[row][column] += (x_high - x_low) * (y_high - y_low) / (BIN_UM * BIN_UM)
    render(density, macros, 1.0, arguments.density_png)
    print(f"density map: {arguments.density_png}, {len(cells)} components, bins of {BIN_UM} um")
    for band, low, high in bands:
        free = (high - low) * (die[3])
        print(f"band {band}: x {low:.1f} to {high:.1f} um, cell area {band_area[band]:.0f} um2")

    if arguments.congestion:
        if not arguments.congestion_png:
            sys.exit("layout_maps: --congestion needs --congestion-png")
        edges = read_congestion(arguments.congestion)
        overflow = [[0.0] * columns for _ in range(rows)]
        total = 0
        for x_low, y_low, x_high, y_high, value in edges:
            column = min(columns - 1, int((x_low + x_high) / 2 / BIN_UM))
            row = min(rows - 1, int((y_low + y_high) / 2 / BIN_UM))
            overflow[row][column] += value
            total += value
        render(overflow, macros, max(1.0, max(max(r) for r in overflow)), arguments.congestion_png)
        print(f"congestion map: {arguments.congestion_png}, {len(edges)} congested edges, overflow {total}")
        for band, low, high in bands:
            in_band = sum(value for x_low, y_low, x_high, y_high, value in edges if low <= (x_low + x_high) / 2 < high)
            print(f"band {band}: overflow {in_band}")


if __name__ == "__main__":
    main()
