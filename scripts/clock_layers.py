#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_layout import Def, Lef, kit_lef_paths
from gate_netlist import BUFFER_CELL, CLOCK_GATE_CELL, INVERTER_CELL, CheckError

# a wire below the trunk layers still counts as the pin's access while it stays this close to a cell of its net
PIN_ACCESS_MARGIN_UM = 0.2


def tree_node(master, pin):
    if (BUFFER_CELL.match(master) or INVERTER_CELL.match(master)) and pin == "A":
        return "Y"
    if CLOCK_GATE_CELL.match(master) and pin == "CLK":
        return "GCLK"
    return None


def driver_pin(master, pin):
    if BUFFER_CELL.match(master) or INVERTER_CELL.match(master):
        return pin == "Y"
    if CLOCK_GATE_CELL.match(master):
        return pin == "GCLK"
    return False


def main():
    parser = argparse.ArgumentParser(description="layers of the clock trunk wires in a routed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "hclk"])
    parser.add_argument("--lowest", default="M5")
    parser.add_argument("--highest", default="M7")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files beyond the kit's")
    parser.add_argument("--list", type=int, default=20, help="wires listed below the trunk layers")
    arguments = parser.parse_args()

    lef = Lef(kit_lef_paths(arguments.lef))
    layout = Def(arguments.def_file, lef, routing=True)
    layers = lef.routing_layers()
    for layer in (arguments.lowest, arguments.highest):
        if layer not in layers:
            raise CheckError(f"layer {layer} is not a routing layer of the LEF")
    allowed = layers[layers.index(arguments.lowest):layers.index(arguments.highest) + 1]

    # nets of each clock tree
    pin_nets = {}
    for net, data in layout.nets.items():
        for instance, pin in data["connections"]:
            pin_nets[(instance, pin)] = net
    trunk = []
    leaf = []
    visited = set()
    for clock in arguments.clocks:
        if ("PIN", clock) not in pin_nets:
            raise CheckError(f"clock port {clock} has no net in {arguments.def_file}")
        pending = [pin_nets[("PIN", clock)]]
        while pending:
            net = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            # A net is a trunk net when any of its sinks is a buffer, an
            # inverter or a clock gate's clock pin, as flow/clock_trunk_nets.tcl
            # classes it for the router; a leaf net drives registers and other
            # sinks alone.
            is_trunk = False
            for instance, pin in layout.nets[net]["connections"]:
                if instance == "PIN":
                    continue
                if instance not in layout.components:
                    raise CheckError(f"net {net} names {instance}, which is not a component")
                master = layout.components[instance]["master"]
                if driver_pin(master, pin):
                    continue
                output = tree_node(master, pin)
                if output is None:
                    continue
                is_trunk = True
                if (instance, output) in pin_nets:
                    pending.append(pin_nets[(instance, output)])
            (trunk if is_trunk else leaf).append(net)
    if not trunk:
        raise CheckError(f"no clock net above the leaf buffers in {arguments.def_file}")

    # wires by layer
    trunk_length = {layer: 0.0 for layer in layers}
    trunk_segments = {layer: 0 for layer in layers}
    leaf_length = {layer: 0.0 for layer in layers}
    outside = []
    unrouted = []
    margin = PIN_ACCESS_MARGIN_UM * layout.units
    leaf_set = set(leaf)
    for net in trunk + leaf:
        segments = layout.wires.get(net, [])
        if not segments:
            unrouted.append(net)
            continue
        boxes = [layout.box(instance) for instance, pin in layout.nets[net]["connections"] if instance != "PIN"]
        boxes = [box for box in boxes if box is not None]
        for layer, start, end in segments:
            if layer not in trunk_length:
                raise CheckError(f"net {net} has a wire on {layer}, which is not a routing layer")
            if start is None:
                continue
            length = layout.micron(abs(end[0] - start[0]) + abs(end[1] - start[1]))
            if net in leaf_set:
                leaf_length[layer] += length
                continue
            trunk_length[layer] += length
            trunk_segments[layer] += 1
            if layer in allowed:
                continue
            both = any(all(box[0] - margin <= point[0] <= box[2] + margin and box[1] - margin <= point[1] <= box[3] + margin
                           for point in (start, end)) for box in boxes)
            if not both:
                outside.append((net, layer, length, start, end))

    print(f"clock_layers: {arguments.def_file}")
    print(f"clock_layers: {len(trunk)} trunk nets and {len(leaf)} leaf nets of {', '.join(arguments.clocks)}")
    print(f"clock_layers: {'layer':6s} {'trunk um':>10s} {'segments':>9s} {'leaf um':>10s}")
    for layer in layers:
        if trunk_length[layer] or leaf_length[layer]:
            print(f"clock_layers: {layer:6s} {trunk_length[layer]:10.1f} {trunk_segments[layer]:9d} {leaf_length[layer]:10.1f}")
    failed = False
    if unrouted:
        print(f"clock_layers: {len(unrouted)} clock nets have no wires, such as {unrouted[0]}")
        failed = True
    if outside:
        total = sum(item[2] for item in outside)
        print(f"clock_layers: {len(outside)} trunk wires off {arguments.lowest} to {arguments.highest}, "
              f"{total:.2f} um, beyond {PIN_ACCESS_MARGIN_UM} um of their cells")
        for net, layer, length, start, end in sorted(outside, key=lambda item: -item[2])[:arguments.list]:
            print(f"clock_layers:   {net} {layer} {length:.3f} um from ({layout.micron(start[0]):.3f}, "
                  f"{layout.micron(start[1]):.3f}) to ({layout.micron(end[0]):.3f}, {layout.micron(end[1]):.3f})")
        failed = True
    if failed:
        print("clock_layers: FAIL")
        return 1
    print(f"clock_layers: PASS, every trunk wire is on {arguments.lowest} to {arguments.highest} or within its pin access")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"clock_layers: {error}")
        print("clock_layers: FAIL")
        sys.exit(1)
