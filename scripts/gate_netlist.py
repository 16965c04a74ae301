import glob
import gzip
import os
import re
import subprocess
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
BUFFER_CELL = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
SCAN_FLOP_CELL = re.compile(r"^SDF([HL])x\d")


class CheckError(Exception):
    pass


def platform_directory():
    if os.environ.get("PLATFORM_DIR"):
        return Path(os.environ["PLATFORM_DIR"])
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return Path(flow_home) / "platforms" / "asap7"


def liberty_files():
    folder = platform_directory() / "lib" / "NLDM"
    files = []
    for flavor in ("R", "L", "SL"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(str(folder / f"asap7sc7p5t_{group}_{flavor}VT_SS_nldm_2*.lib*")))
            if not found:
                raise CheckError(f"no {group} {flavor}VT Liberty file in {folder}")
            files.append(found[0])
    return files


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def identifier(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].rstrip()
    return token


ESCAPED = re.compile(r"\\(\S+)\s")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\S+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
DECLARATION = re.compile(r"^(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$", re.S)


class Netlist:
    def __init__(self, path, top=None):
        self.path = Path(path)
        if not self.path.exists():
            raise CheckError(f"netlist {path} not found")
        text = strip_comments(self.path.read_text())
        # escaped names may hold brackets and dots, so they become plain tokens first
        names = []

        def protect(match):
            names.append(match.group(1))
            return f"__escaped_{len(names) - 1}__ "

        text = ESCAPED.sub(protect, text)
        modules = re.findall(r"\bmodule\s+(\S+?)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b", text, flags=re.S)
        if not modules:
            raise CheckError(f"no module in {path}")
        chosen = None
        for name, header, body in modules:
            name = self.restore_with(names, name)
            if top is None or name == top:
                chosen = (name, body)
        if chosen is None:
            raise CheckError(f"module {top} not found in {path}")
        self.top, body = chosen
        self.names = names
        self.ports = {}
        self.instances = []
        self.assigns = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                match = DECLARATION.match(statement)
                if not match:
                    raise CheckError(f"unparsed declaration in {path}: {statement[:80]}")
                direction, bus, msb, lsb, rest = match.groups()
                for port in rest.split(","):
                    port = self.restore(port.strip())
                    if bus:
                        self.ports[port] = (direction, int(msb), int(lsb))
                    else:
                        self.ports[port] = (direction, None, None)
            elif keyword in ("wire", "reg", "supply0", "supply1", "tri"):
                continue
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.assigns.append((self.net(left), self.net(right)))
            else:
                match = INSTANCE.match(statement)
                if not match:
                    raise CheckError(f"unparsed statement in {path}: {statement[:80]}")
                cell, name, connections = match.groups()
                pins = {}
                for pin, expression in CONNECTION.findall(connections.strip()):
                    if expression:
                        pins[pin] = self.net(expression)
                self.instances.append((self.restore(cell), self.restore(name), pins))

    @staticmethod
    def restore_with(names, token):
        return re.sub(r"__escaped_(\d+)__", lambda match: names[int(match.group(1))], token.strip())

    def restore(self, token):
        return self.restore_with(self.names, token)

    def net(self, expression):
        return re.sub(r"\s+", "", self.restore(expression))

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def cells(self):
        return sorted({cell for cell, name, pins in self.instances})


def module_directions(paths):
    directions = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            pins = {}
            for direction, names in re.findall(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[[^\]]*\])?\s*([\w\s,]*?)\s*[;,)]", body):
                for pin in names.split(","):
                    pin = pin.strip()
                    if pin:
                        pins[pin] = direction
            directions[name] = pins
    return directions


CLOCK_GATE_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg open_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      open_latch = ENA | SE;
  assign GCLK = CLK & open_latch;
endmodule
"""


def cell_models(work, netlist):
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    libraries = liberty_files()
    models = work / "cell_models.v"
    if not models.exists() or models.stat().st_mtime < max(os.path.getmtime(path) for path in libraries):
        commands = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
        result = subprocess.run(["yosys", "-q", "-p", f"{commands} write_verilog -noattr {models}.part"],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckError(f"cell models from Liberty failed: {result.stderr.strip()[-400:]}")
        os.replace(f"{models}.part", models)

    # clock gates, which Liberty gives as a state table only
    clock_gates = set()
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            clock_gates.update(re.findall(r"cell\s*\(\s*\"?(ICG\w+?)\"?\s*\)", handle.read()))
    gate_models = work / "clock_gate_models.v"
    gate_models.write_text("".join(CLOCK_GATE_MODEL.format(name=name) for name in sorted(clock_gates)))

    macro_models = sorted(glob.glob(str(REPOSITORY / "tb" / "models" / "fakeram*.sv")))
    files = [str(models), str(gate_models)] + macro_models
    directions = module_directions(files)

    # physical cells without pins
    empty = []
    for cell in netlist.cells():
        if cell in directions:
            continue
        used = [pins for kind, name, pins in netlist.instances if kind == cell]
        if any(used):
            raise CheckError(f"no simulation model for cell {cell}")
        empty.append(cell)
    physical = work / "physical_models.v"
    physical.write_text("".join(f"module {cell} ();\nendmodule\n" for cell in empty))
    files.append(str(physical))
    return files, directions


class Graph:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.drivers = {}
        self.loads = {}
        self.cells = {}
        self.pins = {}
        for cell, name, pins in netlist.instances:
            self.cells[name] = cell
            self.pins[name] = pins
            cell_pins = directions.get(cell, {})
            for pin, net in pins.items():
                direction = cell_pins.get(pin)
                if direction is None:
                    raise CheckError(f"pin {pin} of {cell} ({name}) is not in its model")
                if direction == "output":
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.aliases = {}
        for left, right in netlist.assigns:
            self.aliases.setdefault(right, []).append(left)
            self.drivers.setdefault(left, []).append(("assign", right))
        for port in netlist.ports:
            direction = netlist.ports[port][0]
            for bit in netlist.port_bits(port):
                if direction == "input":
                    self.drivers.setdefault(bit, []).append(("port", bit))
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))

    def forward(self, net):
        ends = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for alias in self.aliases.get(current, []):
                stack.append((alias, inverted))
            for name, pin in self.loads.get(current, []):
                if name == "port":
                    ends.append((name, pin, inverted))
                    continue
                cell = self.cells[name]
                if BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell):
                    output = self.pins[name].get("Y")
                    if output is not None:
                        stack.append((output, inverted ^ bool(INVERTER_CELL.match(cell))))
                    continue
                ends.append((name, pin, inverted))
        return ends

    def clock_source(self, net):
        inverted = 0
        for _ in range(10000):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                raise CheckError(f"clock net {net} has {len(drivers)} drivers")
            name, pin = drivers[0]
            if name == "port":
                return pin, inverted
            if name == "assign":
                net = pin
                continue
            cell = self.cells[name]
            if CLOCK_GATE_CELL.match(cell):
                net = self.pins[name].get("CLK")
            elif BUFFER_CELL.match(cell):
                net = self.pins[name].get("A")
            elif INVERTER_CELL.match(cell):
                net = self.pins[name].get("A")
                inverted ^= 1
            else:
                raise CheckError(f"clock net {net} is driven by {cell} {name}")
            if net is None:
                raise CheckError(f"{cell} {name} has no clock input")
        raise CheckError(f"clock net {net} loops")
