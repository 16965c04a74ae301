#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import CheckError, Netlist

# a shape counts as on an edge within this distance of it
EDGE_TOLERANCE_UM = 0.001

SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
SUPPLY_LAYERS = ["M9"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# pin groups in order, the first match decides
EDGES = [
    (r"in_", "west"),
    (r"out_", "east"),
    (r"h", "north"),
    (r"(core_clk|hclk)$", "north"),
    (r"(core_rst_n|hresetn)$", "north"),
    (r"test_mode$", "north"),
    (r"scan_", "north"),
]

PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA",
                  "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA", "ANTENNAGATEAREA", "ANTENNAMODEL", "ANTENNAMAXAREACAR",
                  "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR", "PROPERTY", "TAPERRULE", "NETEXPR", "MUSTJOIN"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE"}


def tokens(path):
    if not Path(path).exists():
        raise CheckError(f"LEF {path} not found")
    text = re.sub(r"#[^\n]*", " ", Path(path).read_text())
    return text.replace(";", " ; ").split()


def statement(words, index):
    if ";" not in words[index:]:
        raise CheckError(f"statement {' '.join(words[index:index + 4])} has no end")
    end = words.index(";", index)
    return words[index:end], end + 1


def read_port(words, index, path):
    shapes = []
    layer = None
    while True:
        if index >= len(words):
            raise CheckError(f"{path}: PORT without END")
        word = words[index]
        if word == "END":
            return shapes, index + 1
        if word == "LAYER":
            parts, index = statement(words, index)
            layer = parts[1]
        elif word in ("RECT", "POLYGON"):
            parts, index = statement(words, index)
            numbers = parts[1:]
            if numbers[:1] == ["MASK"]:
                numbers = numbers[2:]
            try:
                values = [float(number) for number in numbers]
            except ValueError:
                raise CheckError(f"{path}: unparsed shape {' '.join(parts)}")
            if layer is None or len(values) < 4 or len(values) % 2:
                raise CheckError(f"{path}: unparsed shape {' '.join(parts)}")
            xs, ys = values[0::2], values[1::2]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif word == "CLASS":
            parts, index = statement(words, index)
        else:
            raise CheckError(f"{path}: unparsed statement in a PORT at '{word}'")


def read_macro(path, name=None):
    words = tokens(path)
    index = 0
    macro = None
    while index < len(words):
        word = words[index]
        if word == "MACRO":
            if macro is not None:
                raise CheckError(f"{path}: more than one MACRO")
            macro, index = read_macro_body(words, index + 1, path)
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            parts, index = statement(words, index)
        elif word == "UNITS":
            end = words.index("END", index) if "END" in words[index:] else len(words) - 1
            if words[end + 1:end + 2] != ["UNITS"]:
                raise CheckError(f"{path}: UNITS without END UNITS")
            index = end + 2
        elif words[index:index + 2] == ["END", "LIBRARY"]:
            index += 2
        else:
            raise CheckError(f"{path}: unparsed statement at '{word}'")
    if macro is None:
        raise CheckError(f"{path}: no MACRO")
    if name is not None and macro["name"] != name:
        raise CheckError(f"{path}: MACRO {macro['name']}, expected {name}")
    if macro["size"] is None:
        raise CheckError(f"{path}: MACRO {macro['name']} has no SIZE")
    return macro


def read_macro_body(words, index, path):
    macro = {"name": words[index], "size": None, "pins": {}}
    index += 1
    while True:
        if index >= len(words):
            raise CheckError(f"{path}: MACRO {macro['name']} without END")
        word = words[index]
        if word == "END" and words[index + 1] == macro["name"]:
            return macro, index + 2
        if word == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            name = words[index + 1]
            index += 2
            while not (words[index] == "END" and words[index + 1] == name):
                if words[index] == "PORT":
                    shapes, index = read_port(words, index + 1, path)
                    pin["shapes"].extend(shapes)
                elif words[index] in PIN_STATEMENTS:
                    parts, index = statement(words, index)
                    if parts[0] == "DIRECTION":
                        pin["direction"] = parts[1]
                    elif parts[0] == "USE":
                        pin["use"] = parts[1]
                else:
                    raise CheckError(f"{path}: unparsed statement in PIN {name} at '{words[index]}'")
                if index >= len(words):
                    raise CheckError(f"{path}: PIN {name} without END")
            if name in macro["pins"]:
                raise CheckError(f"{path}: PIN {name} given twice")
            macro["pins"][name] = pin
            index += 2
        elif word == "OBS":
            if "END" not in words[index:]:
                raise CheckError(f"{path}: OBS without END")
            index = words.index("END", index) + 1
        elif word in MACRO_STATEMENTS:
            parts, index = statement(words, index)
            try:
                if parts[0] == "SIZE" and len(parts) == 4 and parts[2] == "BY":
                    macro["size"] = (float(parts[1]), float(parts[3]))
                elif parts[0] == "ORIGIN" and (float(parts[1]), float(parts[2])) != (0.0, 0.0):
                    raise CheckError(f"{path}: ORIGIN {parts[1]} {parts[2]}, only 0 0 is read")
            except ValueError:
                raise CheckError(f"{path}: unparsed {' '.join(parts)}")
        else:
            raise CheckError(f"{path}: unparsed statement in MACRO {macro['name']} at '{word}'")


def wanted_edge(name):
    for pattern, edge in EDGES:
        if re.match(pattern, name):
            return edge
    return None


def shape_edges(shape, width, height):
    layer, x1, y1, x2, y2 = shape
    edges = set()
    if x1 <= EDGE_TOLERANCE_UM:
        edges.add("west")
    if x2 >= width - EDGE_TOLERANCE_UM:
        edges.add("east")
    if y1 <= EDGE_TOLERANCE_UM:
        edges.add("south")
    if y2 >= height - EDGE_TOLERANCE_UM:
        edges.add("north")
    return edges


def main():
    parser = argparse.ArgumentParser(description="edges and layers of the pins of a block's LEF abstract")
    parser.add_argument("lef")
    parser.add_argument("--macro", default="channelizer")
    parser.add_argument("--netlist", help="netlist whose ports the LEF must have, exactly")
    parser.add_argument("--list", type=int, default=12, help="faults listed of each kind")
    arguments = parser.parse_args()

    macro = read_macro(arguments.lef, arguments.macro)
    width, height = macro["size"]
    pins = macro["pins"]
    faults = {}

    def fault(kind, text):
        faults.setdefault(kind, []).append(text)

    # ports against the netlist
    if arguments.netlist:
        netlist = Netlist(arguments.netlist, arguments.macro)
        ports = {bit for port in netlist.ports for bit in netlist.port_bits(port)} | set(SUPPLIES)
        for name in sorted(ports - set(pins)):
            fault("missing", f"{name} has no pin")
        for name in sorted(set(pins) - ports):
            fault("extra", f"{name} is no port of the netlist")

    # supplies
    for name, use in SUPPLIES.items():
        if name not in pins:
            fault("supply", f"{name} has no pin")
        elif pins[name]["use"] != use:
            fault("supply", f"{name} has USE {pins[name]['use']}, expected {use}")

    counts = {}
    layer_counts = {}
    for name, pin in sorted(pins.items()):
        shapes = pin["shapes"]
        if not shapes:
            fault("shape", f"{name} has no shape")
            continue
        supply = name in SUPPLIES or pin["use"] in ("POWER", "GROUND")
        layers = SUPPLY_LAYERS if supply else SIGNAL_LAYERS
        for layer in {shape[0] for shape in shapes}:
            key = ("supply" if supply else "signal", layer)
            layer_counts[key] = layer_counts.get(key, 0) + 1
        off = sorted({shape[0] for shape in shapes if shape[0] not in layers})
        if off:
            fault("layer", f"{name} on {', '.join(off)}")
        if supply:
            if name not in SUPPLIES:
                fault("supply", f"{name} is a supply pin other than {' and '.join(SUPPLIES)}")
            continue
        edge = wanted_edge(name)
        if edge is None:
            fault("group", f"{name} is in no pin group")
            continue
        found = [shape_edges(shape, width, height) for shape in shapes]
        if not all(edge in edges for edges in found):
            seen = sorted(set().union(*found)) or ["no"]
            fault("edge", f"{name} on the {' and '.join(seen)} edge, wanted {edge}")
            continue
        counts[edge] = counts.get(edge, 0) + 1

    print(f"lef_pins: {arguments.lef}")
    print(f"lef_pins: MACRO {macro['name']} {width:g} x {height:g} um, {len(pins)} pins")
    for edge in ("west", "east", "north", "south"):
        print(f"lef_pins: {edge:5s} {counts.get(edge, 0):4d} signal pins in place")
    for (kind, layer), count in sorted(layer_counts.items()):
        print(f"lef_pins: {kind:6s} pins on {layer}: {count}")
    if not counts:
        fault("shape", "no signal pin")
    for kind, texts in faults.items():
        print(f"lef_pins: {len(texts)} {kind} faults")
        for text in texts[:arguments.list]:
            print(f"lef_pins:   {text}")
    if faults:
        print("lef_pins: FAIL")
        return 1
    print("lef_pins: PASS, in_* west, out_* east, bus, clocks, resets and test pins north, "
          f"signals on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}, supplies on {', '.join(SUPPLY_LAYERS)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"lef_pins: {error}")
        print("lef_pins: FAIL")
        sys.exit(1)
