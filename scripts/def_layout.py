import glob
import re
from pathlib import Path

from gate_netlist import CheckError, platform_directory


def unescape(name):
    return name.replace("\\", "")


def statements(text):
    for statement in text.split(";"):
        tokens = statement.split()
        if tokens:
            yield tokens


class Lef:
    def __init__(self, paths):
        self.sizes = {}
        self.classes = {}
        self.vias = {}
        self.layer_types = {}
        self.layer_order = []
        for path in paths:
            if not Path(path).exists():
                raise CheckError(f"LEF {path} not found")
            self.read(Path(path).read_text())

    def read(self, text):
        lines = iter(text.splitlines())
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2:
                name = words[1]
                for inner in lines:
                    inner_words = inner.split()
                    if inner_words[:1] == ["SIZE"]:
                        self.sizes[name] = (float(inner_words[1]), float(inner_words[3]))
                    elif inner_words[:2] == ["END", name]:
                        break
            elif words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                for inner in lines:
                    inner_words = inner.split()
                    if not inner_words:
                        continue
                    if inner_words[0] == "CLASS":
                        self.classes[name] = inner_words[1].rstrip(";")
                    elif inner_words[0] == "SIZE":
                        self.sizes[name] = (float(inner_words[1]), float(inner_words[3]))
                    elif inner_words[0] == "END" and len(inner_words) > 1 and inner_words[1] == name:
                        break
            elif words[0] == "LAYER" and len(words) > 1 and len(words) == 2:
                name = words[1]
                for inner in lines:
                    inner_words = inner.split()
                    if inner_words[:1] == ["TYPE"]:
                        self.layer_types[name] = inner_words[1].rstrip(";")
                    elif inner_words[:2] == ["END", name]:
                        break
                if name not in self.layer_order:
                    self.layer_order.append(name)
            elif words[0] == "VIA" and len(words) > 1:
                name = words[1]
                layers = []
                for inner in lines:
                    inner_words = inner.split()
                    if inner_words[:1] == ["LAYER"]:
                        layers.append(inner_words[1].rstrip(";"))
                    elif inner_words[:2] == ["END", name]:
                        break
                self.vias[name] = [layer for layer in layers if self.layer_types.get(layer) == "ROUTING"]

    def routing_layers(self):
        return [layer for layer in self.layer_order if self.layer_types.get(layer) == "ROUTING"]


def kit_lef_paths(extra=()):
    platform = platform_directory() / "lef"
    paths = [str(platform / "asap7_tech_1x_201209.lef")]
    for flavor in ("R", "L", "SL"):
        paths.append(str(platform / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef"))
    paths += sorted(glob.glob(str(platform / "fakeram*.lef")))
    paths += list(extra)
    return paths


class Def:
    def __init__(self, path, lef=None, routing=False):
        self.path = Path(path)
        if not self.path.exists():
            raise CheckError(f"DEF {path} not found")
        text = self.path.read_text()
        self.lef = lef
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.wires = {}
        self.vias = {}
        sections = {}
        for name in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
            match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, flags=re.S | re.M)
            if match:
                sections[name] = match.group(1)
                text = text[:match.start()] + text[match.end():]
        for tokens in statements(text):
            if tokens[0] == "UNITS":
                self.units = int(tokens[3])
            elif tokens[0] == "DIEAREA":
                numbers = [int(token) for token in tokens if re.fullmatch(r"-?\d+", token)]
                xs = numbers[0::2]
                ys = numbers[1::2]
                self.die = (min(xs), min(ys), max(xs), max(ys))
            elif tokens[0] == "ROW":
                self.rows.append(tokens)
        if self.units is None or self.die is None:
            raise CheckError(f"{path} has no UNITS or DIEAREA")
        if "COMPONENTS" not in sections:
            raise CheckError(f"{path} has no COMPONENTS section")
        self.read_vias(sections.get("VIAS", ""))
        self.read_components(sections["COMPONENTS"])
        self.read_pins(sections.get("PINS", ""))
        self.blockages = sections.get("BLOCKAGES", "")
        self.read_nets(sections.get("NETS", ""), routing)

    def micron(self, value):
        return value / self.units

    def read_vias(self, text):
        for tokens in statements(text):
            if tokens[0] != "-":
                continue
            layers = []
            for index, token in enumerate(tokens):
                if token in ("RECT", "POLYGON") and index + 1 < len(tokens):
                    layers.append(tokens[index + 1])
                elif token == "LAYERS":
                    layers += [tokens[index + 1], tokens[index + 3]]
            self.vias[tokens[1]] = layers

    def read_components(self, text):
        for tokens in statements(text):
            if tokens[0] != "-":
                continue
            component = {"master": tokens[2], "status": "UNPLACED", "location": None, "orient": None, "halo": None}
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER"):
                    component["status"] = token
                    component["location"] = (int(tokens[index + 2]), int(tokens[index + 3]))
                    component["orient"] = tokens[index + 5]
                elif token == "HALO":
                    offset = index + 1
                    if tokens[offset] == "SOFT":
                        offset += 1
                    component["halo"] = tuple(int(value) for value in tokens[offset:offset + 4])
            self.components[unescape(tokens[1])] = component

    def read_pins(self, text):
        for tokens in statements(text):
            if tokens[0] != "-":
                continue
            pin = {"net": None, "direction": None, "layer": None, "location": None, "use": None}
            for index, token in enumerate(tokens):
                if token == "NET":
                    pin["net"] = unescape(tokens[index + 1])
                elif token == "DIRECTION":
                    pin["direction"] = tokens[index + 1]
                elif token == "USE":
                    pin["use"] = tokens[index + 1]
                elif token == "LAYER" and pin["layer"] is None:
                    pin["layer"] = tokens[index + 1]
                elif token in ("PLACED", "FIXED", "COVER") and pin["location"] is None:
                    pin["location"] = (int(tokens[index + 2]), int(tokens[index + 3]))
            self.pins[unescape(tokens[1])] = pin

    def via_layers(self, name):
        if name in self.vias:
            layers = self.vias[name]
        elif self.lef is not None and name in self.lef.vias:
            layers = self.lef.vias[name]
        else:
            return None
        if self.lef is not None:
            layers = [layer for layer in layers if self.lef.layer_types.get(layer) == "ROUTING"]
        return layers

    def read_nets(self, text, routing):
        for tokens in statements(text):
            if tokens[0] != "-":
                continue
            name = unescape(tokens[1])
            connections = []
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                connections.append((unescape(tokens[index + 1]), tokens[index + 2]))
                index += 4
                while index < len(tokens) and tokens[index - 1] != ")":
                    index += 1
            use = None
            for position, token in enumerate(tokens):
                if token == "USE":
                    use = tokens[position + 1]
            self.nets[name] = {"connections": connections, "use": use}
            if routing:
                self.wires[name] = self.read_routing(name, tokens[index:])

    def read_routing(self, net, tokens):
        segments = []
        index = 0
        layer = None
        last = None
        routed = False
        while index < len(tokens):
            token = tokens[index]
            if token == "+":
                keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
                routed = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
                index += 2
                if routed:
                    layer = tokens[index]
                    last = None
                    index += 1
                continue
            if not routed:
                index += 1
                continue
            if token == "NEW":
                layer = tokens[index + 1]
                last = None
                index += 2
            elif token in ("TAPER",):
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = last[0] if values[0] == "*" and last else int(values[0]) if values[0] != "*" else None
                y = last[1] if values[1] == "*" and last else int(values[1]) if values[1] != "*" else None
                if x is None or y is None:
                    raise CheckError(f"net {net}: a point repeats a coordinate before any was given")
                if last is not None and (x, y) != last:
                    segments.append((layer, last, (x, y)))
                last = (x, y)
                index = end + 1
            elif token == "RECT":
                end = tokens.index(")", index)
                segments.append((layer, None, None))
                index = end + 1
            elif token == "VIRTUAL":
                end = tokens.index(")", index)
                values = tokens[index + 2:end]
                last = (int(values[0]) if values[0] != "*" else last[0], int(values[1]) if values[1] != "*" else last[1])
                index = end + 1
            elif re.fullmatch(r"[A-Za-z_][\w.\[\]$/-]*", token):
                layers = self.via_layers(token)
                if layers is None:
                    raise CheckError(f"net {net}: via {token} is not defined in the DEF or the LEF")
                if layer in layers and len(layers) == 2:
                    layer = layers[1] if layers[0] == layer else layers[0]
                index += 1
                if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    index += 1
            else:
                raise CheckError(f"net {net}: unparsed routing token {token}")
        return segments

    def cell_area(self, name):
        master = self.components[name]["master"]
        if self.lef is None or master not in self.lef.sizes:
            raise CheckError(f"no LEF size for {master}")
        width, height = self.lef.sizes[master]
        return width * height

    def box(self, name):
        component = self.components[name]
        if component["location"] is None:
            return None
        width, height = self.lef.sizes[component["master"]]
        width = int(round(width * self.units))
        height = int(round(height * self.units))
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["location"]
        return (x, y, x + width, y + height)
