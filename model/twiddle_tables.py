#!/usr/bin/env python3
"""Write the coarse and fine twiddle tables as ROM data files.

Each line holds one address, MSB first: bits 31:16 are the sine and bits
15:0 the cosine, both Q2.14 two's complement.
"""

import argparse
import math
import pathlib
import sys

WIDTH = 32
TABLE_BIT_LIMIT = 2000
COARSE_ENTRIES = 17
FINE_ENTRIES = 32
COARSE_STEP = 32


def quantize(value):
    return math.floor(16384 * value + 0.5)


def table_entry(angle_index):
    angle = 2 * math.pi * angle_index / 4096
    return quantize(math.cos(angle)), quantize(math.sin(angle))


def coarse_table():
    return [table_entry(COARSE_STEP * a) for a in range(COARSE_ENTRIES)]


def fine_table():
    return [table_entry(b) for b in range(FINE_ENTRIES)]


def encode(cosine, sine):
    word = ((sine & 0xFFFF) << 16) | (cosine & 0xFFFF)
    return format(word, "032b")


def write_table(path, entries):
    bits = len(entries) * WIDTH
    if bits >= TABLE_BIT_LIMIT:
        sys.exit(f"error: {path} would hold {bits} bits, limit {TABLE_BIT_LIMIT}")
    lines = [encode(cosine, sine) for cosine, sine in entries]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--coarse", default="rtl/tables/twiddle_coarse.bin")
    parser.add_argument("--fine", default="rtl/tables/twiddle_fine.bin")
    arguments = parser.parse_args()
    write_table(arguments.coarse, coarse_table())
    write_table(arguments.fine, fine_table())


if __name__ == "__main__":
    main()
