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

With --groups it also lists the root nets of SPAN um or more by the register
group, memory or port that drives them. A root that is a logic gate is named
by the groups at the start of its cone, traced back through logic cells, and
every root net is traced forward through logic cells to the registers,
memories and ports that it reaches. Registers and memories are told apart from
logic by the LEF alone (a pin of USE CLOCK, or CLASS BLOCK), and the tracing
reads only the DEF's nets.

Every point is a cell's origin. A macro pin can lie far from the macro's
origin, so --macro-pins takes the pins of CLASS BLOCK macros at their first
LEF shape instead, for the counts and the groups alike.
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


def read_lef(paths):
    """output pins by master, the masters that hold state, and macro pin shapes"""
    outputs = defaultdict(set)
    masters, clocked = set(), set()
    sizes, blocks, shapes = {}, set(), {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                masters.add(macro)
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "CLASS" and macro and pin is None and words[1].rstrip(";") == "BLOCK":
                clocked.add(macro)
                blocks.add(macro)
            elif words[0] == "SIZE" and macro and pin is None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "RECT" and macro in blocks and pin and (macro, pin) not in shapes:
                left, bottom, right, top = (float(word) for word in words[1:5])
                shapes[(macro, pin)] = ((left + right) / 2, (bottom + top) / 2)
            elif words[0] == "USE" and macro and pin and words[1].rstrip(";") == "CLOCK":
                clocked.add(macro)
            elif words[0] == "DIRECTION" and macro and pin and words[1] in ("OUTPUT", "INOUT"):
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    if not outputs:
        fail("no output pins read from the LEF files")
    if not clocked:
        fail("no register or macro read from the LEF files")
    for macro in blocks:
        if macro not in sizes:
            fail(f"macro {macro} has no SIZE")
    return outputs, masters, clocked, {macro: sizes[macro] for macro in blocks}, shapes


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


def endpoint_name(node, pin, master_of, clocked):
    """the group of a register, memory or port, or None for a logic cell"""
    if node.startswith("PIN "):
        return "port " + base_name(node[4:])
    if master_of[node] not in clocked:
        return None
    if pin is None:
        return base_name(node)
    # scan stitching puts a chain neighbour on every register output
    if pin == "SI":
        return "(scan in)"
    if pin == "SE":
        return "(scan enable)"
    if pin == "D":
        return base_name(node)
    bus = re.sub(r"\[\d+\]$", "", pin)
    return f"{base_name(node)} {bus}"


def cone_sources(root, inputs_of, driver_of, driver_pin, master_of, clocked):
    """distinct start points by group, behind a logic cell"""
    found = defaultdict(set)
    seen = set()
    stack = [net for _, net in inputs_of.get(root, [])]
    if not stack:
        found["(constant)"].add((root, None))
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = driver_of.get(net)
        if driver is None:
            found["(undriven)"].add((net, None))
            continue
        group = endpoint_name(driver, None, master_of, clocked)
        if group:
            found[group].add((driver, driver_pin[net]))
        elif not inputs_of.get(driver):
            found["(constant)"].add((driver, None))
        else:
            stack.extend(input_net for _, input_net in inputs_of[driver])
    return found


def cone_ends(net, load_pins, outputs_of, master_of, clocked):
    """distinct end points by group, reached from a net"""
    found = defaultdict(set)
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for node, pin in load_pins.get(current, []):
            group = endpoint_name(node, pin, master_of, clocked)
            if group:
                found[group].add((node, pin))
            elif outputs_of.get(node):
                stack.extend(outputs_of[node])
            else:
                found["(unconnected output)"].add((node, pin))
    return found


def most_common(found):
    return sorted(found.items(), key=lambda item: (-len(item[1]), item[0]))


def leading_name(found):
    """the most common group, or the tied groups joined"""
    ranked = most_common(found)
    tied = [name for name, pins in ranked if len(pins) == len(ranked[0][1])]
    if len(tied) > 3:
        return " + ".join(tied[:2]) + f" + {len(tied) - 2} more"
    return " + ".join(tied)


def where(pins, point):
    points = [point(node, pin) for node, pin in pins]
    points = [position for position in points if position]
    if not points:
        return "(not placed)"
    xs, ys = [p[0] for p in points], [p[1] for p in points]
    return f"({sum(xs) / len(xs):.0f}, {sum(ys) / len(ys):.0f}) x {min(xs):.0f}-{max(xs):.0f}"


def print_groups(long_roots, arguments, master_of, point, clocked, inputs_of, outputs_of, driver_of, driver_pin,
                 load_pins):
    groups = defaultdict(lambda: {"nets": 0, "traced": 0, "kinds": defaultdict(int), "loads": 0, "spans": [],
                                  "drivers": set(), "sources": defaultdict(set), "ends": defaultdict(set)})
    for root, net, span, kinds, loads in long_roots:
        name = endpoint_name(root, None, master_of, clocked)
        group_sources = None
        if name is None:
            group_sources = cone_sources(root, inputs_of, driver_of, driver_pin, master_of, clocked)
            name = leading_name(group_sources)
        group = groups[name]
        group["nets"] += 1
        group["loads"] += loads
        group["spans"].append(span)
        group["drivers"].add((root, driver_pin[net]))
        for kind, number in kinds.items():
            group["kinds"][kind] += number
        if group_sources is not None:
            group["traced"] += 1
            for source, nodes in group_sources.items():
                group["sources"][source] |= nodes
        for end, nodes in cone_ends(net, load_pins, outputs_of, master_of, clocked).items():
            group["ends"][end] |= nodes

    unresolved = defaultdict(int)
    for group in groups.values():
        for found in (group["sources"], group["ends"]):
            for name, pins in found.items():
                if name.startswith("(un"):
                    unresolved[name] += len(pins)
    ordered = sorted(groups.items(), key=lambda item: (-sum(item[1]["kinds"].values()), item[0]))
    print()
    print(f"long root nets by driving group: {len(long_roots):,d} nets of {arguments.span:g} um or more, "
          f"{len(groups):,d} groups (first {arguments.top})")
    print("a logic root is named by the most common group at the start of its cone (ties joined by +); "
          "consumers are the ends of the net's fanout cone, counted by pin")
    anchor = "cells, macros at their pins" if arguments.macro_pins else "cell origins"
    print(f"positions are the mean and x range of the {anchor}, in um")
    print(f"{'buffers':>8s} {'setup/slew/hold':16s} {'nets':>6s} {'traced':>7s} {'loads':>7s} "
          f"{'median':>7s} {'max':>6s}  driver")
    for name, group in ordered[:arguments.top]:
        kinds = group["kinds"]
        spans = sorted(group["spans"])
        split = f"{kinds['setup']}/{kinds['slew']}/{kinds['hold']}"
        print(f"{sum(kinds.values()):8,d} {split:16s} {group['nets']:6,d} {group['traced']:7,d} {group['loads']:7,d} "
              f"{spans[len(spans) // 2]:7.1f} {spans[-1]:6.1f}  {name} at {where(group['drivers'], point)}")
        if group["traced"]:
            cone = most_common(group["sources"])
            listed = ", ".join(f"{source} {len(nodes):,d}" for source, nodes in cone[:3])
            more = f", {len(cone) - 3} more" if len(cone) > 3 else ""
            print(f"{'':9s}cone: {listed}{more}")
        ends = most_common(group["ends"])
        for end, nodes in ends[:arguments.consumers]:
            print(f"{'':9s}-> {end} {len(nodes):,d} at {where(nodes, point)}")
        if len(ends) > arguments.consumers:
            rest = sum(len(nodes) for _, nodes in ends[arguments.consumers:])
            print(f"{'':9s}-> {len(ends) - arguments.consumers} more groups, {rest:,d} loads")
    print(f"undriven nets in the cones: {unresolved['(undriven)']:,d}; "
          f"logic cells with no output net: {unresolved['(unconnected output)']:,d}")


def pin_point(origin, size, orientation, offset):
    width, height = size
    x, y = offset
    flipped = {"N": (x, y), "FN": (width - x, y), "S": (width - x, height - y), "FS": (x, height - y)}
    if orientation not in flipped:
        fail(f"macro orientation {orientation} is not handled")
    return origin[0] + flipped[orientation][0], origin[1] + flipped[orientation][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--fanout", type=int, default=16)
    parser.add_argument("--span", type=float, default=25.0, help="um")
    parser.add_argument("--top", type=int, default=25)
    parser.add_argument("--groups", action="store_true",
                        help="list the root nets of SPAN um or more by driving group and consumers")
    parser.add_argument("--consumers", type=int, default=5, help="consumer groups listed for each driving group")
    parser.add_argument("--macro-pins", action="store_true",
                        help="measure spans to macro pins rather than to the macros' origins")
    arguments = parser.parse_args()

    outputs, masters, clocked, macro_sizes, macro_shapes = read_lef(arguments.lef)
    text = Path(arguments.def_file).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail("no UNITS line")
    scale = float(units.group(1))

    declared, items = statements(text, "COMPONENTS")
    if len(items) != declared:
        fail(f"{len(items)} components read, {declared} declared")
    master_of, place, orientation_of = {}, {}, {}
    for item in items:
        match = re.match(r"-\s+(\S+)\s+(\S+)", item)
        if not match:
            fail(f"unparsed component: {item[:80]}")
        name, master = clean(match.group(1)), match.group(2)
        master_of[name] = master
        position = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", item)
        if not position:
            fail(f"unplaced component {name}")
        place[name] = (int(position.group(1)) / scale, int(position.group(2)) / scale)
        orientation_of[name] = position.group(3)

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
    load_pins, inputs_of, outputs_of, driver_pin = defaultdict(list), defaultdict(list), defaultdict(list), {}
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
                    driver_pin[net] = None
                else:
                    loads_of[net].append(node)
                    load_pins[net].append((node, None))
                continue
            if inst not in master_of:
                fail(f"net {net} names unknown instance {inst}")
            if master_of[inst] not in masters:
                fail(f"master {master_of[inst]} of {inst} is in no LEF file")
            if pin in outputs.get(master_of[inst], ()):
                driver_of[net] = inst
                driver_pin[net] = pin
                outputs_of[inst].append(net)
            else:
                loads_of[net].append(inst)
                load_pins[net].append((inst, pin))
                inputs_of[inst].append((pin, net))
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

    def point(node, pin):
        master = master_of.get(node)
        if not arguments.macro_pins or master not in macro_sizes:
            return place.get(node)
        if (master, pin) not in macro_shapes:
            fail(f"pin {pin} of macro {master} has no shape in the LEF")
        return pin_point(place[node], macro_sizes[master], orientation_of[node], macro_shapes[(master, pin)])

    def real_load_pins(net):
        found, stack = [], [net]
        while stack:
            current = stack.pop()
            for load, pin in load_pins.get(current, []):
                if load in buffers and load in output_net:
                    stack.append(output_net[load])
                else:
                    found.append((load, pin))
        return found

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
    rows, long_roots = [], []
    for (root, net), kinds in root_buffers.items():
        loads = real_loads(net)
        if arguments.macro_pins:
            points = [point(node, pin) for node, pin in [(root, driver_pin[net])] + real_load_pins(net)]
            points = [position for position in points if position]
        else:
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
        if span >= arguments.span:
            long_roots.append((root, net, span, kinds, len(loads)))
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

    if arguments.groups:
        print_groups(long_roots, arguments, master_of, point, clocked, inputs_of, outputs_of, driver_of, driver_pin,
                     load_pins)


if __name__ == "__main__":
    main()
