#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# classes by the names that the flow's steps give their cells, then by master
NAME_CLASSES = [
    ("taps", re.compile(r"^TAP_")),
    ("clock tree", re.compile(r"^clkbuf_")),
    ("scan enable tree", re.compile(r"^scan_enable_")),
    ("hold buffers", re.compile(r"^hold\d")),
    ("slew buffers", re.compile(r"^load_slew\d")),
    ("setup buffers", re.compile(r"^(rebuffer|split|wire)\d")),
    ("rebuilt logic", re.compile(r"^remap\d")),
    ("port buffers", re.compile(r"^(input|output)\d")),
]
MASTER_CLASSES = [
    ("macros", re.compile(r"^fakeram")),
    ("fill and decap", re.compile(r"^(FILLER|DECAP)")),
    ("clock gates", re.compile(r"^ICG")),
    ("registers", re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")),
]


def main():
    parser = argparse.ArgumentParser(description="instances of a DEF by the class of the step that made them")
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    text = Path(arguments.def_file).read_text()
    start = text.find("\nCOMPONENTS ")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"instance_classes: no COMPONENTS section in {arguments.def_file}")
    declared = int(re.match(r"\nCOMPONENTS (\d+)", text[start:]).group(1))
    counts = {}
    found = 0
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M):
        name, master = match.groups()
        name = name.replace("\\", "")
        found += 1
        kind = next((label for label, pattern in NAME_CLASSES if pattern.match(name)), None)
        if kind is None:
            kind = next((label for label, pattern in MASTER_CLASSES if pattern.match(master)), "logic")
        counts[kind] = counts.get(kind, 0) + 1
    if found != declared:
        sys.exit(f"instance_classes: {found} components read, {declared} declared")

    order = ["logic", "registers", "clock gates", "clock tree", "scan enable tree", "port buffers", "slew buffers",
             "setup buffers", "rebuilt logic", "hold buffers", "taps"]
    counted = 0
    for kind in order:
        print(f"{kind:18s} {counts.get(kind, 0):8,d}")
        counted += counts.get(kind, 0)
    print(f"{'instances':18s} {counted:8,d}")
    print(f"{'(macros)':18s} {counts.get('macros', 0):8,d}")
    print(f"{'(fill and decap)':18s} {counts.get('fill and decap', 0):8,d}")


if __name__ == "__main__":
    main()
