#!/usr/bin/env python3
"""Repair buffers of a DEF traced back to the cells that drive them.

Every setup, slew and hold buffer (named as scripts/instance_classes.py names
them) is followed upstream through other repair buffers to its root driver, a
logic cell, register, memory or port. The root's net, with the buffers taken
out, has the root's real loads; their number and the half perimeter of the box
around driver and loads give each buffer its cause:

  hold         a hold buffer
  fanout tree  the root's net has more than FANOUT loads
  long net     the root's net spans more than SPAN um (and has FANOUT loads or fewer)
  local        the rest: a short net with few loads, buffered for setup or slew

The report gives counts by class and cause, by the root driver's module, and
the largest trees by root driver and by register name (bit indices dropped).
"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

BUFFER_CLASSES = [
    ("hold", re.compile(r"^hold\d")),
    ("slew", re.compile(r"^load_slew\d")),
    ("setup", re.compile(r"^(rebuffer|split|wire)\d")),
]


def fail(message):
    sys.exit(f"buffer_report: {message}")


def read_lef_outputs(paths):
    """output pins by master"""
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] in ("OUTPUT", "INOUT"):
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not outputs:
        fail("no output pins read from the LEF files")
    return outputs


def statements(text, section):
    start = text.find(f"\n{section} ")
    end = text.find(f"\nEND {section}")
    if start < 0 or end < 0:
        fail(f"no {section} section")
    declared = int(re.match(rf"\n{section} (\d+)", text[start:]).group(1))
    body = text[text.find("\n", start + 1):end]
    items = [item.strip() for item in body.split(";") if item.strip()]
    return declared, items


def clean(name):
    return name.replace("\\", "")


def classify(name):
    for label, pattern in BUFFER_CLASSES:
        if pattern.match(name):
            return label
    return None


def module_of(name, depth):
    parts = name.split(".")
    return ".".join(parts[:depth]) if len(parts) > depth else "(top)"


def base_name(name):
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"_reg$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--fanout", type=int, default=16)
    parser.add_argument("--span", type=float, default=25.0, help="um")
    parser.add_argument("--top", type=int, default=25)
    arguments = parser.parse_args()

    outputs = read_lef_outputs(arguments.lef)
    text = Path(arguments.def_file).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail("no UNITS line")
    scale = float(units.group(1))

    declared, items = statements(text, "COMPONENTS")
    if len(items) != declared:
        fail(f"{len(items)} components read, {declared} declared")
    master_of, place = {}, {}
    for item in items:
        match = re.match(r"-\s+(\S+)\s+(\S+)", item)
        if not match:
            fail(f"unparsed component: {item[:80]}")
        name, master = clean(match.group(1)), match.group(2)
        master_of[name] = master
        position = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if not position:
            fail(f"unplaced component {name}")
        place[name] = (int(position.group(1)) / scale, int(position.group(2)) / scale)

    declared, items = statements(text, "PINS")
    port_input = {}
    for item in items:
        match = re.match(r"-\s+(\S+)", item)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", item)
        if match and direction:
            port_input[clean(match.group(1))] = direction.group(1) == "INPUT"
        position = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if match and position:
            place["PIN " + clean(match.group(1))] = (int(position.group(1)) / scale, int(position.group(2)) / scale)

    declared, items = statements(text, "NETS")
    if len(items) != declared:
        fail(f"{len(items)} nets read, {declared} declared")
    driver_of, loads_of, net_of_input = {}, defaultdict(list), {}
    for item in items:
        head = item.split("+", 1)[0]
        match = re.match(r"-\s+(\S+)", head)
        if not match:
            fail(f"unparsed net: {item[:80]}")
        net = clean(match.group(1))
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            inst = clean(inst)
            if inst == "PIN":
                node = "PIN " + clean(pin)
                if clean(pin) not in port_input:
                    fail(f"port {pin} has no direction")
                if port_input[clean(pin)]:
                    driver_of[net] = node
                else:
                    loads_of[net].append(node)
                continue
            if inst not in master_of:
                fail(f"net {net} names unknown instance {inst}")
            if pin in outputs.get(master_of[inst], ()):
                driver_of[net] = inst
            else:
                loads_of[net].append(inst)
                if classify(inst):
                    net_of_input[inst] = net

    output_net = {driver: net for net, driver in driver_of.items()}
    buffers = {name: classify(name) for name in master_of if classify(name)}

    def root_of(buffer):
        seen = set()
        node = buffer
        net = None
        while node in buffers:
            if node in seen:
                fail(f"buffer loop at {node}")
            seen.add(node)
            net = net_of_input.get(node)
            if net is None or net not in driver_of:
                return None, None
            node = driver_of[net]
        return node, net

    def real_loads(net):
        found, stack = [], [net]
        while stack:
            current = stack.pop()
            for load in loads_of.get(current, []):
                if load in buffers and load in output_net:
                    stack.append(output_net[load])
                else:
                    found.append(load)
        return found

    tree = {}
    root_buffers = defaultdict(lambda: defaultdict(int))
    unrooted = 0
    for buffer, kind in buffers.items():
        root, net = root_of(buffer)
        if root is None:
            unrooted += 1
            continue
        root_buffers[(root, net)][kind] += 1

    causes = defaultdict(lambda: defaultdict(int))
    module_counts = defaultdict(lambda: defaultdict(int))
    base_counts = defaultdict(lambda: {"drivers": 0, "loads": 0, "buffers": 0, "span": 0.0})
    rows = []
    for (root, net), kinds in root_buffers.items():
        loads = real_loads(net)
        points = [place[node] for node in [root] + loads if node in place]
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        span = (max(xs) - min(xs)) + (max(ys) - min(ys)) if points else 0.0
        count = sum(kinds.values())
        for kind, number in kinds.items():
            if kind == "hold":
                cause = "hold"
            elif len(loads) > arguments.fanout:
                cause = "fanout tree"
            elif span > arguments.span:
                cause = "long net"
            else:
                cause = "local"
            causes[cause][kind] += number
            module_counts[module_of(root, 1)][cause] += number
        rows.append((count, root, master_of.get(root, "port"), len(loads), span, dict(kinds)))
        base = base_counts[base_name(root)]
        base["drivers"] += 1
        base["loads"] += len(loads)
        base["buffers"] += count
        base["span"] = max(base["span"], span)

    total = len(buffers)
    print(f"buffer report of {arguments.def_file}")
    print(f"fanout tree: more than {arguments.fanout} loads; long net: half perimeter over {arguments.span:g} um")
    print()
    print(f"{'cause':14s} {'setup':>8s} {'slew':>8s} {'hold':>8s} {'total':>8s}")
    for cause in ["fanout tree", "long net", "local", "hold"]:
        counts = causes[cause]
        print(f"{cause:14s} {counts['setup']:8,d} {counts['slew']:8,d} {counts['hold']:8,d} {sum(counts.values()):8,d}")
    summed = {kind: sum(causes[c][kind] for c in causes) for kind in ("setup", "slew", "hold")}
    print(f"{'all':14s} {summed['setup']:8,d} {summed['slew']:8,d} {summed['hold']:8,d} {sum(summed.values()):8,d}")
    if unrooted:
        print(f"{'no driver':14s} {unrooted:8,d}")
    if sum(summed.values()) + unrooted != total:
        fail("counts do not add up")
    print()
    print("by the root driver's module")
    print(f"{'module':40s} {'fanout':>8s} {'long':>8s} {'local':>8s} {'hold':>8s} {'total':>8s}")
    for module, counts in sorted(module_counts.items(), key=lambda item: -sum(item[1].values())):
        print(f"{module:40s} {counts['fanout tree']:8,d} {counts['long net']:8,d} {counts['local']:8,d} "
              f"{counts['hold']:8,d} {sum(counts.values()):8,d}")
    print()
    print(f"largest trees by root driver (first {arguments.top})")
    print(f"{'buffers':>8s} {'loads':>7s} {'span um':>8s}  {'setup/slew/hold':16s} driver")
    for count, root, master, loads, span, kinds in sorted(rows, key=lambda row: -row[0])[:arguments.top]:
        split = f"{kinds.get('setup', 0)}/{kinds.get('slew', 0)}/{kinds.get('hold', 0)}"
        print(f"{count:8,d} {loads:7,d} {span:8.1f}  {split:16s} {root} ({master})")
    print()
    print(f"largest by register or cell name, bit indices dropped (first {arguments.top})")
    print(f"{'buffers':>8s} {'drivers':>8s} {'loads':>7s} {'max span':>9s}  name")
    for name, base in sorted(base_counts.items(), key=lambda item: -item[1]["buffers"])[:arguments.top]:
        print(f"{base['buffers']:8,d} {base['drivers']:8,d} {base['loads']:7,d} {base['span']:9.1f}  {name}")


if __name__ == "__main__":
    main()
