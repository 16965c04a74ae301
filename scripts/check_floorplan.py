#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_layout import Def, Lef, kit_lef_paths
from gate_netlist import BUFFER_CELL, INVERTER_CELL, REPOSITORY, CheckError

UTILIZATION_PCT = 62.0
UTILIZATION_TOLERANCE_PCT = 2.0
MAXIMUM_CHAIN_LENGTH = 1500
SIGNAL_LAYERS = ("M1", "M7")
# pin channels are about 8 um wide; 7 leaves room for the site grid
PIN_CHANNEL_UM = 7.0
EDGE_DISTANCE_UM = 1.0
ROW_GAP_UM = 1.0
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_settings(path, overrides):
    given = dict(item.split("=", 1) for item in overrides)
    settings = {"CURDIR": str(REPOSITORY), **given}
    read_make_file(Path(path), settings, given)
    return settings


def read_make_file(path, settings, given):
    if not path.exists():
        raise CheckError(f"flow settings {path} not found")
    text = path.read_text().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        line = re.sub(r"\$\((\w+)\)", lambda reference: settings.get(reference.group(1), ""), line)
        include = re.match(r"^(-?)include\s+(.+)$", line)
        if include:
            for name in include.group(2).split():
                target = Path(name)
                if not target.is_absolute():
                    target = REPOSITORY / target
                if target.exists() or not include.group(1):
                    read_make_file(target, settings, given)
            continue
        match = re.match(r"^(?:export\s+)?([A-Za-z_]\w*)\s*(\?=|:=|\+=|=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        if name in given or (operator == "?=" and name in settings):
            continue
        if operator == "+=" and name in settings:
            value = f"{settings[name]} {value}".strip()
        settings[name] = value.strip()


def synchronizer_patterns(rtl):
    patterns = {}
    for module in ("bit_synchronizer", "reset_synchronizer"):
        wrapper = rtl / f"{module}.sv"
        if not wrapper.exists():
            raise CheckError(f"{wrapper} not found")
        registers = sorted(set(re.findall(r"\b(\w+)(?=\s*<=)", wrapper.read_text())))
        instances = set()
        for source in rtl.glob("*.sv"):
            instances.update(re.findall(rf"\b{module}\b\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(", source.read_text()))
        if not instances or not registers:
            raise CheckError(f"no {module} instance found in {rtl}")
        patterns[module] = re.compile(rf"(^|[./])({'|'.join(sorted(instances))})[./]({'|'.join(registers)})([^A-Za-z0-9_]|$)")
    return patterns


def read_chains(path):
    path = Path(path)
    if not path.exists():
        raise CheckError(f"chain record {path} not found")
    chains = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "chain":
            chains[int(fields[1])] = {"domain": fields[2], "length": int(fields[3]), "order": []}
        elif fields[0] == "flop":
            chains[int(fields[1])]["order"].append(fields[3])
        elif line.strip() and not line.startswith("#"):
            raise CheckError(f"unparsed line of {path}: {line[:80]}")
    if not chains:
        raise CheckError(f"no chain in {path}")
    return chains


class Report:
    def __init__(self):
        self.failures = []

    def item(self, name, passed, text):
        print(f"check_floorplan: {'pass' if passed else 'FAIL'} {name}: {text}")
        if not passed:
            self.failures.append(name)


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed DEF and the flow's settings")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--floorplan", help="DEF at the floorplan, for the starting utilization; default: the placed DEF")
    parser.add_argument("--settings", required=True, help="the flow's configuration (make variables)")
    parser.add_argument("--set", nargs="*", default=[], help="settings given on make's command line, NAME=VALUE")
    parser.add_argument("--chains", required=True, help="chain record of the stitch")
    parser.add_argument("--rtl", default=str(REPOSITORY / "rtl"))
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files beyond the kit's")
    arguments = parser.parse_args()

    report = Report()
    lef = Lef(kit_lef_paths(arguments.lef))
    placed = Def(arguments.def_file, lef)
    settings = read_settings(arguments.settings, arguments.set)
    units = placed.units
    die = placed.die
    print(f"check_floorplan: {arguments.def_file}, settings {arguments.settings}")

    # core from the rows
    if not placed.rows:
        raise CheckError(f"{arguments.def_file} has no rows")
    row_boxes = []
    for tokens in placed.rows:
        x, y = int(tokens[3]), int(tokens[4])
        count_x = int(tokens[7])
        step_x = int(tokens[11]) if len(tokens) > 11 else 0
        site = tokens[2]
        if site not in lef.sizes:
            raise CheckError(f"site {site} not in the LEF")
        width, height = lef.sizes[site]
        row_boxes.append((x, y, x + max(count_x * step_x, int(round(width * units))), y + int(round(height * units))))
    core = (min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
            max(box[2] for box in row_boxes), max(box[3] for box in row_boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    center_x = (core[0] + core[2]) / 2

    # utilization
    floorplan = Def(arguments.floorplan, lef) if arguments.floorplan else placed
    standard = 0.0
    macro = 0.0
    for name, component in floorplan.components.items():
        master = component["master"]
        if master not in lef.sizes:
            raise CheckError(f"no LEF size for {master}")
        area = floorplan.cell_area(name)
        if lef.classes.get(master) == "BLOCK":
            macro += area
        elif not PHYSICAL_CELL.match(master):
            standard += area
    utilization = 100.0 * (standard + macro) / core_area
    free = 100.0 * standard / (core_area - macro)
    source = "floorplan DEF" if arguments.floorplan else "placed DEF"
    report.item("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                f"{utilization:.1f} % of the core ({standard:.0f} um2 of cells and {macro:.0f} um2 of macros in "
                f"{core_area:.0f} um2, from the {source}), {free:.1f} % of the area outside the macros; "
                f"target {UTILIZATION_PCT:g} % within {UTILIZATION_TOLERANCE_PCT:g}")
    if "CORE_UTILIZATION" in settings:
        report.item("utilization setting", abs(float(settings["CORE_UTILIZATION"]) - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                    f"CORE_UTILIZATION = {settings['CORE_UTILIZATION']}")
    width_um = (die[2] - die[0]) / units
    height_um = (die[3] - die[1]) / units
    print(f"check_floorplan: note: die {width_um:.2f} x {height_um:.2f} um, aspect {width_um / height_um:.3f}")

    # macros
    macros = {name: component for name, component in placed.components.items()
              if lef.classes.get(component["master"]) == "BLOCK"}
    boxes = {}
    for name, component in sorted(macros.items()):
        box = placed.box(name)
        if box is None or component["status"] not in ("PLACED", "FIXED"):
            report.item(f"macro {name}", False, "not placed")
            continue
        boxes[name] = box
        west = (box[0] + box[2]) / 2 < center_x
        wanted = "FN" if west else "N"
        report.item(f"orientation {name}", component["orient"] == wanted,
                    f"{component['orient']} at ({box[0] / units:.2f}, {box[1] / units:.2f}), "
                    f"{'west' if west else 'east'} half wants {'MY' if west else 'R0'} ({wanted})")
    if not macros:
        report.item("macros", False, "no macro in the DEF")

    # keep-outs
    for name, box in boxes.items():
        inside = box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3]
        report.item(f"inside core {name}", inside, "macro within the core rows' area")
        for other, other_box in boxes.items():
            if other <= name:
                continue
            overlap = box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]
            if overlap:
                report.item(f"overlap {name}", False, f"overlaps {other}")
    intruders = {}
    for name, component in placed.components.items():
        if name in macros or component["location"] is None:
            continue
        cell = placed.box(name)
        for macro_name, box in boxes.items():
            halo = macros[macro_name]["halo"] or (0, 0, 0, 0)
            keep = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])
            if cell[0] < keep[2] and keep[0] < cell[2] and cell[1] < keep[3] and keep[1] < cell[3]:
                intruders.setdefault(macro_name, []).append(name)
    for macro_name in boxes:
        found = intruders.get(macro_name, [])
        halo = macros[macro_name]["halo"]
        report.item(f"keep-out {macro_name}", not found,
                    f"{len(found)} cells inside the macro or its halo {halo if halo else 'none'}"
                    + (f", such as {found[0]}" if found else ""))

    # pin channels
    for name, box in boxes.items():
        orient = macros[name]["orient"]
        pins_east = orient in ("FN", "S")
        if pins_east:
            edge = box[2]
            limit = core[2]
            for other, other_box in boxes.items():
                if other != name and other_box[0] >= edge and other_box[1] < box[3] and box[1] < other_box[3]:
                    limit = min(limit, other_box[0])
        else:
            edge = box[0]
            limit = core[0]
            for other, other_box in boxes.items():
                if other != name and other_box[2] <= edge and other_box[1] < box[3] and box[1] < other_box[3]:
                    limit = max(limit, other_box[2])
        channel = abs(limit - edge) / units
        report.item(f"pin channel {name}", channel >= PIN_CHANNEL_UM,
                    f"{channel:.2f} um on its {'east' if pins_east else 'west'} pin side, at least {PIN_CHANNEL_UM:g}")

        # rows reach the pin side, with no halo there
        beside = [row for row in row_boxes if row[1] < box[3] and box[1] < row[3]]
        if pins_east:
            gaps = [row[0] - edge for row in beside if row[0] >= edge - units * ROW_GAP_UM and row[2] > edge]
        else:
            gaps = [edge - row[2] for row in beside if row[2] <= edge + units * ROW_GAP_UM and row[0] < edge]
        gap = min(gaps) / units if gaps else None
        report.item(f"pin side rows {name}", gap is not None and gap <= ROW_GAP_UM,
                    "no row beside the pin side" if gap is None else
                    f"rows start {gap:.3f} um from the pin side, at most {ROW_GAP_UM:g}")

    # pin sides
    misplaced = []
    for name, pin in sorted(placed.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        x, y = pin["location"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        wanted = "west" if name.startswith("in_") else "east" if name.startswith("out_") else "north"
        if side != wanted or distances[side] > EDGE_DISTANCE_UM * units:
            misplaced.append(f"{name} on the {side} edge")
    report.item("pin sides", not misplaced and bool(placed.pins),
                f"{len(placed.pins)} pins, in_* west, out_* east, the rest north; "
                + (f"{len(misplaced)} misplaced: {', '.join(misplaced[:12])}" if misplaced else "all in place"))

    # routing layers
    low, high = SIGNAL_LAYERS
    layers = lef.routing_layers()
    allowed = layers[layers.index(low):layers.index(high) + 1]
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if name not in settings:
            report.item(name, False, "not set in the flow's settings")
            continue
        report.item(name, settings[name] in allowed, f"{settings[name]}, signals on {low} to {high}")
    if "MAX_ROUTING_LAYER" in settings:
        report.item("top signal layer", settings["MAX_ROUTING_LAYER"] == high, f"{settings['MAX_ROUTING_LAYER']}, wanted {high}")
    high_pins = [name for name, pin in placed.pins.items() if pin["use"] not in ("POWER", "GROUND") and pin["layer"] not in allowed]
    report.item("pin layers", not high_pins, f"{len(high_pins)} signal pins off {low} to {high}"
                + (f", such as {high_pins[0]}" if high_pins else ""))

    # scan chains
    rtl = Path(arguments.rtl)
    package = rtl / "channelizer_pkg.sv"
    if not package.exists():
        raise CheckError(f"{package} not found")
    match = re.search(r"localparam\s+int\s+SCAN_CHAINS\s*=\s*(\d+)\s*;", package.read_text())
    if not match:
        raise CheckError(f"SCAN_CHAINS not found in {package}")
    chain_count = int(match.group(1))
    chains = read_chains(arguments.chains)
    report.item("chain count", len(chains) == chain_count and sorted(chains) == list(range(chain_count)),
                f"{len(chains)} chains recorded, SCAN_CHAINS = {chain_count}")
    longest = max(len(chain["order"]) for chain in chains.values())
    report.item("chain length", longest <= MAXIMUM_CHAIN_LENGTH, f"longest {longest} flops, at most {MAXIMUM_CHAIN_LENGTH}")
    scan_flops = {name for name, component in placed.components.items() if re.match(r"^SDF[HL]x\d", component["master"])}
    recorded = [name for chain in chains.values() for name in chain["order"]]
    missing = sorted(set(recorded) - scan_flops)
    unchained = sorted(scan_flops - set(recorded))
    report.item("chain members", not missing and not unchained and len(recorded) == len(set(recorded)),
                f"{len(recorded)} recorded, {len(scan_flops)} scan flops in the DEF, {len(missing)} recorded but absent, "
                f"{len(unchained)} in no chain")
    patterns = synchronizer_patterns(rtl)
    ending = [f"chain {index} ({chain['order'][-1]})" for index, chain in sorted(chains.items())
              if chain["order"] and any(pattern.search(chain["order"][-1]) for pattern in patterns.values())]
    report.item("chain ends", not ending, "no chain ends on a synchronizer stage"
                if not ending else f"{', '.join(ending)} end on a synchronizer stage")
    resets = [name for name in recorded if patterns["reset_synchronizer"].search(name)]
    report.item("reset synchronizers", not resets, "no reset synchronizer flop is in a chain"
                if not resets else f"{len(resets)} in chains, such as {resets[0]}")

    # chain ends in the DEF itself
    pin_nets = {}
    for net, data in placed.nets.items():
        for instance, pin in data["connections"]:
            pin_nets.setdefault((instance, pin), net)
    wrong = []
    for index, chain in sorted(chains.items()):
        net = pin_nets.get(("PIN", f"scan_out[{index}]"))
        driver = None
        for _ in range(64):
            if net is None:
                break
            candidates = [(instance, pin) for instance, pin in placed.nets[net]["connections"]
                          if instance != "PIN" and (pin in ("QN", "Y"))]
            if len(candidates) != 1:
                break
            instance, pin = candidates[0]
            if pin == "QN":
                driver = instance
                break
            master = placed.components[instance]["master"]
            if not (BUFFER_CELL.match(master) or INVERTER_CELL.match(master)):
                break
            net = pin_nets.get((instance, "A"))
        if driver != (chain["order"][-1] if chain["order"] else None):
            wrong.append(f"scan_out[{index}] from {driver}")
    report.item("scan outputs", not wrong, "every scan_out is driven by its chain's last flop"
                if not wrong else f"{', '.join(wrong[:4])}")

    if report.failures:
        print(f"check_floorplan: FAIL, {len(report.failures)} items")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"check_floorplan: {error}")
        print("check_floorplan: FAIL")
        sys.exit(1)
