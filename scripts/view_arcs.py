#!/usr/bin/env python3
import argparse
import bisect
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import CheckError

TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.02

CHECK_TYPES = {"setup_rising", "hold_rising", "recovery_rising", "removal_rising"}
EDGE_TYPES = {"rising_edge"}
PASS_TYPES = {"combinational"}
DERATE_OPTIONS = {"-early", "-late", "-rise", "-fall", "-clock", "-data", "-cell_delay", "-net_delay", "-cell_check"}
UNMATCHED_HEADER = ["port", "arcs", "reason"]
TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+))', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text, path):
    # comments and continuations keep their line breaks, so messages can name lines
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None or match.end() == position:
            if text[position:].strip() == "":
                break
            raise CheckError(f"{path}: unparsed text at line {line + text.count(chr(10), position, position + 1)}")
        line += text.count("\n", position, match.start(match.lastindex))
        position = match.end()
        if match.group(1) is not None:
            tokens.append(("string", match.group(1)[1:-1], line))
            line += match.group(1).count("\n")
        elif match.group(2) is not None:
            tokens.append(("mark", match.group(2), line))
        else:
            tokens.append(("word", match.group(3), line))
    return tokens


def parse_liberty(path):
    if not Path(path).exists():
        raise CheckError(f"Liberty {path} not found")
    tokens = tokenize(Path(path).read_text(), path)
    index = 0

    def at(position):
        return tokens[position][:2] if position < len(tokens) else ("end", "")

    def where():
        return f"line {tokens[index][2]}" if index < len(tokens) else "the end"

    def expect(mark):
        nonlocal index
        if at(index) != ("mark", mark):
            raise CheckError(f"{path}: expected '{mark}' at '{at(index)[1]}', {where()}")
        index += 1

    def statements(parent):
        nonlocal index
        while index < len(tokens) and at(index) != ("mark", "}"):
            kind, name = at(index)
            if kind != "word":
                raise CheckError(f"{path}: unparsed statement at '{name}', {where()}")
            index += 1
            if at(index) == ("mark", ":"):
                index += 1
                if at(index)[0] not in ("word", "string"):
                    raise CheckError(f"{path}: attribute {name} has no value, {where()}")
                parent.attributes[name] = tokens[index][1]
                index += 1
                expect(";")
                continue
            expect("(")
            arguments = []
            while index < len(tokens) and at(index) != ("mark", ")"):
                if at(index) != ("mark", ","):
                    arguments.append(tokens[index][1])
                index += 1
            expect(")")
            if at(index) == ("mark", "{"):
                index += 1
                group = Group(name, arguments)
                statements(group)
                expect("}")
                parent.groups.append(group)
            else:
                expect(";")
                parent.complex.setdefault(name, []).append(arguments)

    root = Group("file", [])
    statements(root)
    if index != len(tokens):
        raise CheckError(f"{path}: unparsed text at {where()}")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: {len(libraries)} library groups, expected one")
    return libraries[0]


def numbers(text, path, what):
    try:
        values = [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        raise CheckError(f"{path}: {what} holds a value that is not a number")
    if not values:
        raise CheckError(f"{path}: {what} is empty")
    return values


class Table:
    def __init__(self, group, templates, path, what):
        self.what = what
        name = group.arguments[0] if group.arguments else "scalar"
        if name == "scalar":
            self.variables = []
            indices = []
        else:
            if name not in templates:
                raise CheckError(f"{path}: {what} uses template {name}, which is not defined")
            template = templates[name]
            self.variables = [template.attributes[key] for key in ("variable_1", "variable_2") if key in template.attributes]
            indices = []
            for number, variable in enumerate(self.variables, start=1):
                source = group.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
                if not source:
                    raise CheckError(f"{path}: {what} has no index_{number}")
                indices.append(numbers(" ".join(source[0]), path, f"index_{number} of {what}"))
        rows = group.complex.get("values")
        if not rows:
            raise CheckError(f"{path}: {what} has no values")
        self.values = [numbers(row, path, f"values of {what}") for row in rows[0]]
        self.indices = indices
        shape = [len(index) for index in indices]
        if len(shape) == 0:
            if len(self.values) != 1 or len(self.values[0]) != 1:
                raise CheckError(f"{path}: scalar {what} holds more than one value")
        elif len(shape) == 1:
            flat = [value for row in self.values for value in row]
            if len(flat) != shape[0]:
                raise CheckError(f"{path}: {what} has {len(flat)} values for {shape[0]} indices")
            self.values = [flat]
        else:
            if len(self.values) != shape[0] or any(len(row) != shape[1] for row in self.values):
                raise CheckError(f"{path}: {what} is not {shape[0]} x {shape[1]}")

    @staticmethod
    def weights(index, point):
        if len(index) == 1:
            return [(0, 1.0)]
        position = min(max(bisect.bisect_right(index, point) - 1, 0), len(index) - 2)
        low, high = index[position], index[position + 1]
        share = (point - low) / (high - low)
        return [(position, 1.0 - share), (position + 1, share)]

    def value(self, **points):
        for variable in self.variables:
            if variable not in points:
                raise CheckError(f"{self.what}: no value given for {variable}")
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            return sum(weight * self.values[0][column] for column, weight in self.weights(self.indices[0], points[self.variables[0]]))
        total = 0.0
        for row, row_weight in self.weights(self.indices[0], points[self.variables[0]]):
            for column, column_weight in self.weights(self.indices[1], points[self.variables[1]]):
                total += row_weight * column_weight * self.values[row][column]
        return total


def model_arcs(path, clock_ports, input_slews, output_loads):
    library = parse_liberty(path)
    units = library.attributes.get("time_unit")
    if units != "1ps":
        raise CheckError(f"{path}: time unit {units}, expected 1ps")
    templates = {group.arguments[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, expected one")
    arcs = {}
    passes = set()
    others = {}
    if cells[0].find("bundle"):
        raise CheckError(f"{path}: bundle groups are not read")
    pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    if not pins:
        raise CheckError(f"{path}: the cell has no pins")
    for pin in pins:
        name = pin.arguments[0]
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin")
            if kind in PASS_TYPES:
                if related not in input_slews or name not in output_loads:
                    raise CheckError(f"{path}: {kind} arc of {name} from {related}, which are no output and input "
                                     "of the flat timing")
                passes.add((name, kind, related))
                continue
            if kind not in CHECK_TYPES | EDGE_TYPES:
                others.setdefault(kind, []).append(f"{name} from {related}" if related else name)
                continue
            if related not in clock_ports:
                raise CheckError(f"{path}: {kind} arc of {name} is related to {related}, which is no clock port")
            clock_slew = clock_ports[related]["rise"]
            if kind in CHECK_TYPES:
                if name not in input_slews:
                    raise CheckError(f"{path}: {kind} arc on {name}, which is no input of the flat timing")
                for transition in ("rise", "fall"):
                    groups = timing.find(f"{transition}_constraint")
                    if len(groups) != 1:
                        raise CheckError(f"{path}: {kind} arc of {name} has {len(groups)} {transition}_constraint tables")
                    table = Table(groups[0], templates, path, f"{transition}_constraint of {kind} {name}")
                    value = table.value(related_pin_transition=clock_slew,
                                        constrained_pin_transition=input_slews[name][transition])
                    for delay in ("max", "min"):
                        if (kind.startswith("setup") or kind.startswith("recovery")) != (delay == "max"):
                            continue
                        key = (name, kind, delay, related, transition)
                        arcs[key] = max(arcs.get(key, value), value)
            else:
                if name not in output_loads:
                    raise CheckError(f"{path}: {kind} arc on {name}, which is no output of the flat timing")
                for transition in ("rise", "fall"):
                    groups = timing.find(f"cell_{transition}")
                    if len(groups) != 1:
                        raise CheckError(f"{path}: {kind} arc of {name} has {len(groups)} cell_{transition} tables")
                    table = Table(groups[0], templates, path, f"cell_{transition} of {kind} {name}")
                    value = table.value(input_net_transition=clock_slew, total_output_net_capacitance=output_loads[name])
                    # the early and the late times may stand in groups of their own
                    for delay, pick in (("max", max), ("min", min)):
                        key = (name, kind, delay, related, transition)
                        arcs[key] = pick(arcs.get(key, value), value)
    if not arcs:
        raise CheckError(f"{path}: no setup, hold or clock-to-output arc")
    return library.arguments[0] if library.arguments else "", arcs, passes, others


def tcl_words(line):
    words = []
    word = ""
    depth = 0
    for character in line:
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
        if character.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += character
    if depth != 0:
        raise ValueError("unbalanced brackets")
    if word:
        words.append(word)
    return words


def read_derates(path):
    # The top applies the derates of every cell delay to the block's model,
    # so only those are taken. Derates on named cells (the memories) do not
    # reach the block, and one limited to rise, fall, clock or data paths is
    # not read and fails.
    if not Path(path).exists():
        raise CheckError(f"derates {path} not found")
    statements = []
    pending = ""
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        statements.append((number, (pending + line).strip()))
        pending = ""
    derates = {}
    for number, line in statements:
        if line.startswith("#") or "set_timing_derate" not in line:
            continue
        try:
            words = tcl_words(line)
        except ValueError as error:
            raise CheckError(f"{path}: line {number} unparsed ({error}): {line[:100]}")
        if words[0] != "set_timing_derate":
            raise CheckError(f"{path}: line {number} unparsed: {line[:100]}")
        options = {word for word in words[1:] if word.startswith("-")}
        rest = [word for word in words[1:] if not word.startswith("-")]
        if options - DERATE_OPTIONS or not rest:
            raise CheckError(f"{path}: line {number} unparsed: {line[:100]}")
        try:
            value = float(rest[0])
        except ValueError:
            raise CheckError(f"{path}: line {number} unparsed, derate {rest[0]} is not a number")
        if len(rest) > 1:
            continue
        types = options & {"-cell_delay", "-net_delay", "-cell_check"} or {"-cell_delay", "-net_delay", "-cell_check"}
        if "-cell_delay" not in types:
            continue
        if options & {"-rise", "-fall", "-clock", "-data"}:
            raise CheckError(f"{path}: line {number} derates part of the cell delays only, which is not read")
        for edge in sorted(options & {"-early", "-late"} or {"-early", "-late"}):
            if edge[1:] in derates:
                raise CheckError(f"{path}: line {number} sets the {edge[1:]} cell delay derate a second time")
            derates[edge[1:]] = value
    for edge in ("late", "early"):
        if edge not in derates:
            raise CheckError(f"{path}: no set_timing_derate -{edge} -cell_delay for every cell")
    return derates


def read_unmatched(path):
    if not Path(path).exists():
        raise CheckError(f"list of ports without flat timing {path} not found")
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != UNMATCHED_HEADER:
        raise CheckError(f"{path}: first line is not {' '.join(UNMATCHED_HEADER)}, tab-separated")
    ports = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 3 or not all(field.strip() for field in fields):
            raise CheckError(f"{path}: line {number} does not give a port, its arcs and a reason")
        port, kinds, reason = (field.strip() for field in fields)
        kinds = set(kinds.split(","))
        unknown = kinds - CHECK_TYPES - EDGE_TYPES - PASS_TYPES
        if unknown:
            raise CheckError(f"{path}: line {number} names arc types {', '.join(sorted(unknown))}, which are not checked")
        if port in ports:
            raise CheckError(f"{path}: port {port} given twice")
        ports[port] = (kinds, reason)
    return ports


def read_figures(path, corner):
    if not Path(path).exists():
        raise CheckError(f"flat timing figures {path} not found")
    clocks = {}
    clock_ports = {}
    input_slews = {}
    output_loads = {}
    figures = {}
    throughs = set()
    others = {}
    ended = False
    seen_corner = None
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        fields = line.split("\t")
        try:
            if fields[0] == "corner" and len(fields) == 2:
                seen_corner = fields[1]
            elif fields[0] == "clock" and len(fields) == 5:
                clocks[fields[1]] = fields[2]
                clock_ports[fields[2]] = {"rise": float(fields[3]), "fall": float(fields[4])}
            elif fields[0] == "input" and len(fields) == 4:
                input_slews[fields[1]] = {"rise": float(fields[2]), "fall": float(fields[3])}
            elif fields[0] == "output" and len(fields) == 3:
                output_loads[fields[1]] = float(fields[2])
            elif fields[0] == "figure" and len(fields) == 9:
                pin, kind, delay, clock, transition, value, slack, other = fields[1:]
                if kind in CHECK_TYPES | EDGE_TYPES:
                    if clock not in clocks:
                        raise ValueError(f"clock {clock} not listed")
                    key = (pin, kind, delay, clocks[clock], transition)
                    if key in figures:
                        raise ValueError("figure given twice")
                    figures[key] = (float(value), float(slack), other)
                elif kind == "through":
                    throughs.add((pin, other))
                else:
                    others.setdefault(kind, []).append(f"{pin} {transition} {delay} to {other}")
            elif fields[0] == "end" and len(fields) == 1:
                ended = True
            else:
                raise ValueError("unknown row")
        except ValueError as error:
            raise CheckError(f"{path}: line {number} unparsed ({error}): {line[:100]}")
    if not ended:
        raise CheckError(f"{path}: no end row, the timing session did not finish")
    if seen_corner != corner:
        raise CheckError(f"{path}: corner {seen_corner}, expected {corner}")
    if not clocks or not figures:
        raise CheckError(f"{path}: no clock or no port figure")
    return clock_ports, input_slews, output_loads, figures, throughs, others


def main():
    parser = argparse.ArgumentParser(description="a block's Liberty model against its flat timing at one corner")
    parser.add_argument("liberty")
    parser.add_argument("figures", help="figures of the flat timing session (scripts/view_timing.tcl)")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--derates", required=True, help="constraints whose set_timing_derate lines the top applies to the model")
    parser.add_argument("--unmatched", required=True,
                        help="ports whose model arcs may have no flat path, with their arc types and reason (tab-separated)")
    parser.add_argument("--list", type=int, default=10, help="misses listed")
    arguments = parser.parse_args()

    derates = read_derates(arguments.derates)
    listed = read_unmatched(arguments.unmatched)
    clock_ports, input_slews, output_loads, figures, throughs, flat_others = read_figures(arguments.figures, arguments.corner)
    library, arcs, passes, model_others = model_arcs(arguments.liberty, clock_ports, input_slews, output_loads)
    if not library.endswith(arguments.corner):
        raise CheckError(f"{arguments.liberty}: library {library} is not of the {arguments.corner} corner")

    print(f"view_arcs: {arguments.liberty} ({library}) against {arguments.figures}")
    print(f"view_arcs: clock-to-output arcs derated by the cell delay derates of {arguments.derates} "
          f"(late {derates['late']:g}, early {derates['early']:g}), setup and hold arcs as written")
    misses = []
    unmatched = {}
    unlisted = []
    rows = {}

    # An arc without a flat path passes only on a listed port and arc type.
    def without_flat_path(port, kind, text):
        if port in listed and kind in listed[port][0]:
            unmatched.setdefault(port, []).append((kind, text))
        else:
            unlisted.append(text)
            misses.append((float("inf"), f"{text}, no flat path and no listed reason"))

    def compare(row, model, flat):
        difference = model - flat
        if abs(difference) > abs(row["worst"]):
            row["worst"] = difference
        if abs(flat) >= 20:
            row["ratios"].append(model / flat)
        missed = abs(difference) > max(TOLERANCE_PS, TOLERANCE_SHARE * abs(flat))
        row["missed"] += missed
        return missed

    for key in sorted(set(arcs) | set(figures)):
        pin, kind, delay, clock, transition = key
        name = f"{pin} {kind} {delay} {transition} from {clock}"
        derate = derates["late" if delay == "max" else "early"] if kind in EDGE_TYPES else None
        if key in arcs:
            written = arcs[key]
            model = written * derate if derate else written
            model_text = f"model {written:.2f} ps x {derate:g} = {model:.2f} ps" if derate else f"model {model:.2f} ps"
        if key not in figures:
            without_flat_path(pin, kind, f"{name}: {model_text}")
            continue
        flat, slack, other = figures[key]
        if key not in arcs:
            misses.append((float("inf"), f"{name}: flat {flat:.2f} ps (through {other}), no arc in the model"))
            continue
        label = f"{kind} {delay}"
        row = rows.setdefault(label, {"compared": 0, "derate": derate,
                                      "derated": {"missed": 0, "worst": 0.0, "ratios": []},
                                      "written": {"missed": 0, "worst": 0.0, "ratios": []}})
        row["compared"] += 1
        compare(row["written"], written, flat)
        if compare(row["derated"], model, flat):
            difference = model - flat
            allowed = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(flat))
            misses.append((abs(difference), f"{name}: {model_text}, flat {flat:.2f} ps (through {other}), "
                                            f"{difference:+.2f} ps, allowed {allowed:.2f}"))

    # combinational arcs, which flat timing gives only from an input with a clocked delay
    matched_passes = 0
    for pin, kind, related in sorted(passes):
        if (pin, related) in throughs:
            matched_passes += 1
        else:
            without_flat_path(related, kind, f"{pin} {kind} from {related}")
    for pin, start in sorted(throughs):
        if not any((pin, kind, start) in passes for kind in PASS_TYPES):
            misses.append((float("inf"), f"{pin} from {start}: flat path, no combinational arc in the model"))

    def figures_text(figures):
        ratio = f"{statistics.median(figures['ratios']):.3f}" if figures["ratios"] else "-"
        return f"{figures['missed']:7d} {figures['worst']:+9.2f} {ratio:>10s}"

    print(f"view_arcs: {'arc':18s} {'compared':>8s} {'derate':>7s} {'missed':>7s} {'worst ps':>9s} {'model/flat':>10s}"
          f"   as written: {'missed':>7s} {'worst ps':>9s} {'model/flat':>10s}")
    for label, row in sorted(rows.items()):
        derate = f"{row['derate']:g}" if row["derate"] else "-"
        print(f"view_arcs: {label:18s} {row['compared']:8d} {derate:>7s} {figures_text(row['derated'])}"
              f"               {figures_text(row['written'])}")
    if matched_passes:
        print(f"view_arcs: not compared, model combinational with a flat path: {matched_passes}")
    for kind, items in sorted(model_others.items()):
        print(f"view_arcs: not compared, model {kind}: {len(items)}, such as {items[0]}")
    for kind, items in sorted(flat_others.items()):
        print(f"view_arcs: not compared, flat {kind}: {len(items)}, such as {items[0]}")
    listed_count = sum(len(items) for items in unmatched.values())
    print(f"view_arcs: arcs without a flat path: {listed_count} on listed ports, {len(unlisted)} elsewhere")
    for port, items in sorted(unmatched.items()):
        kinds = sorted({kind for kind, text in items})
        print(f"view_arcs: no flat path, listed in {arguments.unmatched}: {len(items)} arcs of {port} ({', '.join(kinds)}), "
              f"{listed[port][1]}")
        for kind, text in items[:arguments.list]:
            print(f"view_arcs:   {text}")
    for port in sorted(set(listed) - set(unmatched)):
        print(f"view_arcs: listed port {port} has no arc without a flat path")
    if misses:
        print(f"view_arcs: {len(misses)} misses, beyond {TOLERANCE_PS:g} ps or {TOLERANCE_SHARE:.0%} or without a flat path, "
              "largest first")
        for size, text in sorted(misses, key=lambda item: -item[0])[:arguments.list]:
            print(f"view_arcs:   {text}")
        print("view_arcs: FAIL")
        return 1
    compared = sum(row["compared"] for row in rows.values())
    print(f"view_arcs: PASS, {compared} arcs within {TOLERANCE_PS:g} ps or {TOLERANCE_SHARE:.0%} with the clock-to-output arcs "
          f"derated, {listed_count} arcs of listed ports without a flat path")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"view_arcs: {error}")
        print("view_arcs: FAIL")
        sys.exit(1)
