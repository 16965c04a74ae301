#!/usr/bin/env python3
import argparse
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
SCRIPTS = REPOSITORY / "scripts"
CASES = REPOSITORY / "tests" / "cases" / "checks"
sys.path.insert(0, str(SCRIPTS))
from def_layout import Lef, kit_lef_paths
from gate_netlist import SCAN_FLOP_CELL, CheckError, Graph, Netlist, cell_models, platform_directory
from spare_map import read_spares

RESULTS = REPOSITORY / "build" / "channelizer" / "results" / "asap7" / "channelizer" / "base"
SPARES = REPOSITORY / "build" / "channelizer" / "spares"


class Missing(Exception):
    pass


def need(path):
    if path is None or not Path(path).exists():
        raise Missing(f"input {path} not found")
    return Path(path)


def run(command, work):
    result = subprocess.run([str(part) for part in command], capture_output=True, text=True, cwd=REPOSITORY)
    (work / "output.txt").write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def expect_failure(command, work, markers):
    code, output = run(command, work)
    if code == 0:
        return False, "the check passed"
    for marker in markers:
        if not re.search(marker, output):
            return False, f"the check failed without '{marker}'"
    return True, output.strip().splitlines()[-1]


def instance_statement(text, name):
    for form in ("\\" + name + " ", name + " "):
        start = re.search(r"(^|\s)" + re.escape(form) + r"\s*\(", text, flags=re.M)
        if start:
            begin = start.start() if start.group(1) == "" else start.start() + 1
            end = text.index(";", begin)
            return begin, end
    raise Missing(f"instance {name} not in the netlist")


def replace_pin(text, name, pin, net):
    begin, end = instance_statement(text, name)
    statement = text[begin:end]
    changed = re.sub(r"\.\s*" + pin + r"\s*\([^)]*\)", f".{pin}({net})", statement, count=1)
    if changed == statement:
        raise Missing(f"pin {pin} of {name} not found")
    return text[:begin] + changed + text[end:]


def first_flop(netlist, graph, port):
    # the first register behind an output port, searched back through its logic
    pending = [port]
    seen = set()
    while pending:
        net = pending.pop(0)
        if net in seen:
            continue
        seen.add(net)
        for name, pin in graph.drivers.get(net, []):
            if name in ("port", "assign"):
                if name == "assign":
                    pending.append(pin)
                continue
            cell = graph.cells[name]
            if re.match(r"^(DFF|SDF)", cell) and "D" in graph.pins[name]:
                # the reset synchronizer's flops reset asynchronously, so a cut on their input shows nothing
                if "RESETN" not in graph.pins[name]:
                    return name
                continue
            pending.extend(net for pin_name, net in graph.pins[name].items() if pin_name != pin)
    raise Missing(f"no register found behind {port}")


# scan shift
def scan_cut_chain(arguments, work):
    netlist_path = need(arguments.final_netlist)
    chains = need(arguments.chains)
    flops = [line.split("\t") for line in chains.read_text().splitlines() if line.startswith("flop\t")]
    longest = max({int(fields[1]) for fields in flops}, key=lambda index: sum(1 for fields in flops if int(fields[1]) == index))
    members = [fields[3] for fields in flops if int(fields[1]) == longest]
    victim = members[len(members) // 2]
    text = replace_pin(netlist_path.read_text(), victim, "SI", "1'b0")
    bad = work / "cut_chain.v"
    bad.write_text(text)
    return expect_failure([SCAN_SHIFT, bad, chains, "--work", work / "run", "--jobs", arguments.jobs], work,
                          [r"scan_shift: FAIL", rf"chain {longest}: .* reaches 0 scan inputs"])


def scan_enable_tied(arguments, work):
    netlist_path = need(arguments.final_netlist)
    chains = need(arguments.chains)
    flops = [line.split("\t") for line in chains.read_text().splitlines() if line.startswith("flop\t")]
    victim = flops[len(flops) // 3][3]
    text = replace_pin(netlist_path.read_text(), victim, "SE", "1'b0")
    bad = work / "enable_tied.v"
    bad.write_text(text)
    return expect_failure([SCAN_SHIFT, bad, chains, "--work", work / "run", "--jobs", arguments.jobs], work,
                          [r"scan_shift: FAIL", r"do not take scan_en on SE"])


def scan_record_missing(arguments, work):
    netlist_path = need(arguments.final_netlist)
    command = [SCAN_SHIFT, netlist_path, work / "absent.tsv", "--work", work / "run", "--jobs", arguments.jobs]
    return expect_failure(command, work, [r"chain record .* not found"])


# spare flops in the scan shift check
def scan_spare_in_use(arguments, work):
    netlist_path = need(arguments.spare_netlist)
    chains = need(arguments.chains)
    spares = need(arguments.spare_list)
    victim = next((spare["instance"] for spare in read_spares(spares) if SCAN_FLOP_CELL.match(spare["master"])), None)
    if victim is None:
        raise Missing(f"no spare scan flop in {spares}")
    flop = next(line.split("\t")[3] for line in chains.read_text().splitlines() if line.startswith("flop\t"))
    text = netlist_path.read_text()
    begin, end = instance_statement(text, flop)
    live = re.search(r"\.D\(\s*([^)]*)\)", text[begin:end])
    if live is None:
        raise Missing(f"no D net on {flop}")
    bad = work / "spare_in_use.v"
    bad.write_text(replace_pin(text, victim, "D", live.group(1)))
    (work / "edit.txt").write_text(f"{victim}: D takes {live.group(1)}, the D net of {flop}\n")
    command = [SCAN_SHIFT, bad, chains, "--spares", spares, "--work", work / "run", "--jobs", arguments.jobs]
    return expect_failure(command, work, [rf"spare {re.escape(victim)} is in use without being listed as used: D on",
                                          r"scan_shift_check: FAIL"])


def scan_spare_missing(arguments, work):
    netlist_path = need(arguments.spare_netlist)
    spares = need(arguments.spare_list)
    island = read_spares(spares)[0]["island"]
    bad = work / "spares.tsv"
    bad.write_text(spares.read_text() + f"{island}\tspare_{island}_absent\tNAND2x1_ASAP7_75t_R\t0.000\t0.000\n")
    command = [SCAN_SHIFT, netlist_path, need(arguments.chains), "--spares", bad, "--work", work / "run", "--jobs", arguments.jobs]
    return expect_failure(command, work, [rf"not in the netlist, such as spare_{island}_absent", r"scan_shift_check: FAIL"])


# spare map
def spare_map_command(arguments, spares, *options):
    return [SCRIPTS / "spare_map.py", need(arguments.spare_def), spares,
            "--max-distance", str(arguments.spare_max_distance), *options]


def spare_lines(arguments):
    spares = need(arguments.spare_list)
    lines = spares.read_text().splitlines(keepends=True)
    first = read_spares(spares)[0]
    return lines, first


def spare_map_island_incomplete(arguments, work):
    lines, first = spare_lines(arguments)
    victim = next((line for line in lines if line.split()[:1] == [first["island"]] and line.split()[2].startswith("XOR2")), None)
    if victim is None:
        raise Missing(f"no XOR2 in island {first['island']}")
    bad = work / "spares.tsv"
    bad.write_text("".join(line for line in lines if line is not victim))
    return expect_failure(spare_map_command(arguments, bad), work,
                          [rf"island {first['island']} lacks XOR2x1_ASAP7_75t_R", r"spare_map: FAIL"])


def spare_map_moved(arguments, work):
    lines, first = spare_lines(arguments)
    index = next(index for index, line in enumerate(lines) if line.split()[1:2] == [first["instance"]])
    fields = lines[index].rstrip("\n").split("\t")
    fields[3] = f"{float(fields[3]) + 1.08:.3f}"
    lines[index] = "\t".join(fields) + "\n"
    bad = work / "spares.tsv"
    bad.write_text("".join(lines))
    return expect_failure(spare_map_command(arguments, bad), work,
                          [rf"{first['instance']} is at \(.*\) in the DEF, listed at", r"spare_map: FAIL"])


def spare_map_too_far(arguments, work):
    command = spare_map_command(arguments, need(arguments.spare_list))[:-2] + ["--max-distance", "5"]
    return expect_failure(command, work, [r"largest distance [\d.]+ um, limit 5 um", r"spare_map: FAIL"])


def spare_map_area_outside(arguments, work):
    command = spare_map_command(arguments, need(arguments.spare_list), "--area-range", "3", "4")
    return expect_failure(command, work, [r"outside 3 to 4 %", r"spare_map: FAIL"])


def spare_map_overlap(arguments, work):
    # a spare moves onto its neighbour in the same row, in the DEF and the list alike
    spares = read_spares(need(arguments.spare_list))
    pair = next(((one, other) for one in spares for other in spares
                 if one is not other and one["island"] == other["island"] and one["y"] == other["y"]), None)
    if pair is None:
        raise Missing("no two spares of one island share a row")
    moved, target = pair
    text = need(arguments.spare_def).read_text()
    match = re.search(r"^(\s*- " + re.escape(moved["instance"]) + r" \S+ .*?PLACED \( )(-?\d+) (-?\d+)( \))", text, flags=re.M)
    if match is None:
        raise Missing(f"{moved['instance']} is not placed in the DEF")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x, y = round(target["x"] * units), round(target["y"] * units)
    bad_def = work / "overlap.def"
    bad_def.write_text(text[:match.start(2)] + f"{x} {y}" + text[match.end(3):])
    lines = need(arguments.spare_list).read_text().splitlines(keepends=True)
    bad_list = work / "spares.tsv"
    bad_list.write_text("".join(line.replace(f"\t{moved['x']:.3f}\t", f"\t{target['x']:.3f}\t")
                                if line.split()[1:2] == [moved["instance"]] else line for line in lines))
    (work / "edit.txt").write_text(f"{moved['instance']} moved onto {target['instance']}\n")
    return expect_failure([SCRIPTS / "spare_map.py", bad_def, bad_list, "--max-distance", str(arguments.spare_max_distance)],
                          work, [r"overlaps", r"spare_map: FAIL"])


def spare_list_unparsed(arguments, work):
    lines, first = spare_lines(arguments)
    bad = work / "spares.tsv"
    bad.write_text("".join(lines) + f"{first['island']}\tspare_{first['island']}_nand2\t1.000\n")
    return expect_failure(spare_map_command(arguments, bad), work, [r"unparsed line \d+ of", r"spare_map: FAIL"])


# four-state
def synthesized(arguments, work):
    netlist_path = need(arguments.synth_netlist)
    netlist = Netlist(netlist_path, arguments.top)
    files, directions = cell_models(work / "models", netlist)
    return netlist_path, netlist, Graph(netlist, directions)


def four_state_unreset_flop(arguments, work):
    netlist_path, netlist, graph = synthesized(arguments, work)
    victim = first_flop(netlist, graph, "out_valid")
    output = graph.pins[victim].get("QN") or graph.pins[victim].get("Q")
    text = replace_pin(netlist_path.read_text(), victim, "D", output)
    bad = work / "unreset_flop.v"
    bad.write_text(text)
    (work / "edit.txt").write_text(f"{victim}: D takes its own output {output}\n")
    return expect_failure([FOUR_STATE, bad, "--work", work / "run"], work, [r"four_state: out_valid is", r"four_state: FAIL"])


def four_state_gate_without_reset(arguments, work):
    netlist_path, netlist, graph = synthesized(arguments, work)
    for port in ("out_valid", "in_ready", "out_start"):
        victim = first_flop(netlist, graph, port)
        clock = graph.pins[victim]["CLK"]
        drivers = graph.drivers.get(clock, [])
        while drivers and drivers[0][0] not in ("port", "assign") and re.match(r"^(BUF|HB|INV)", graph.cells[drivers[0][0]]):
            drivers = graph.drivers.get(graph.pins[drivers[0][0]]["A"], [])
        if drivers and drivers[0][0] not in ("port", "assign") and graph.cells[drivers[0][0]].startswith("ICG"):
            gate = drivers[0][0]
            break
    else:
        raise Missing("no clock gate found ahead of out_valid, in_ready or out_start")
    text = replace_pin(netlist_path.read_text(), gate, "ENA", "1'b0")
    bad = work / "gate_without_reset.v"
    bad.write_text(text)
    (work / "edit.txt").write_text(f"{gate}: ENA tied low, the clock of {victim}\n")
    return expect_failure([FOUR_STATE, bad, "--work", work / "run"], work, [rf"four_state: {port} is", r"four_state: FAIL"])


# slvt share
def slvt_share_over_limit(arguments, work):
    netlist_path = need(arguments.synth_netlist)
    text = netlist_path.read_text()
    generator = random.Random(1)

    def flavor(match):
        if generator.random() < 0.4:
            return match.group(1) + "_ASAP7_75t_SL "
        return match.group(0)

    bad = work / "slvt_over_limit.v"
    bad.write_text(re.sub(r"^(\s*[A-Za-z]\w*?)_ASAP7_75t_(?:R|L) ", flavor, text, flags=re.M))
    return expect_failure([SCRIPTS / "slvt_share.py", bad, "--top", arguments.top], work, [r"slvt_share: FAIL, SLVT"])


def slvt_share_missing(arguments, work):
    return expect_failure([SCRIPTS / "slvt_share.py", work / "absent.def"], work, [r"not found"])


# clock layers
def clock_trunk_on_low_layer(arguments, work):
    layout = need(arguments.routed_def)
    text = layout.read_text()
    # the longest M6 wire of the root net of core_clk, which drives no flop itself, moves to M3
    net = re.search(r"^\s*- clknet_0_core_clk\b[^;]*;", text, flags=re.M)
    if net is None:
        raise Missing(f"no net clknet_0_core_clk in {layout}")
    wires = []
    for match in re.finditer(r"(NEW|ROUTED) M6 \( (\d+) (\d+) \) \( ([\d*]+) ([\d*]+) \)", net.group(0)):
        x, y = int(match.group(2)), int(match.group(3))
        x_end = x if match.group(4) == "*" else int(match.group(4))
        y_end = y if match.group(5) == "*" else int(match.group(5))
        wires.append((abs(x_end - x) + abs(y_end - y), match.start(0), match.group(1)))
    if not wires:
        raise Missing("no M6 wire on clknet_0_core_clk")
    length, offset, keyword = max(wires)
    start = net.start() + offset
    bad = work / "trunk_on_m3.def"
    bad.write_text(text[:start] + f"{keyword} M3" + text[start + len(keyword) + 3:])
    (work / "edit.txt").write_text(f"clknet_0_core_clk: a wire of {length} database units moved from M6 to M3\n")
    return expect_failure([SCRIPTS / "clock_layers.py", bad], work, [r"clknet_0_core_clk M3", r"clock_layers: FAIL"])


def clock_gate_feed_on_low_layer(arguments, work):
    # a buffer drives only a clock gate's clock pin over 140 um of M3: the net
    # lies above the leaf buffers, so it is a trunk net
    layout = need(CASES / "clock_gate_feed" / "clock_gate_feed.def")
    return expect_failure([SCRIPTS / "clock_layers.py", layout, "--clocks", "core_clk"], work,
                          [r"clk_root M3 140\.000 um", r"clock_layers: FAIL"])


def clock_layers_unrouted(arguments, work):
    layout = need(arguments.placed_def)
    return expect_failure([SCRIPTS / "clock_layers.py", layout], work, [r"clock nets have no wires|no clock net above", r"clock_layers: FAIL"])


# clock-path slew
def clock_slew_command(work, sdc):
    folder = CASES / "clock_slew_over"
    libraries = platform_directory() / "lib" / "NLDM"
    return [SCRIPTS / "clock_slew_check.py", "--netlist", need(folder / "clock_slew_over.v"), "--top", "clock_slew_over",
            "--spef", need(folder / "clock_slew_over.spef"), "--corner", "SS", "--ports", "clk", "--work", work / "sta",
            "--sdc", need(sdc), "--libs", need(libraries / "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"),
            need(libraries / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")]


def clock_slew_over_limit(arguments, work):
    # a buffer drives a register's clock pin through 60 fF of wire
    sdc = CASES / "clock_slew_over" / "clock_slew_over.sdc"
    return expect_failure(clock_slew_command(work, sdc), work,
                          [r"1 over 40 ps", r"u_flop/CLK DFFHQNx2_ASAP7_75t_R \d+\.\d\d ps", r"clock_slew: FAIL"])


def clock_slew_no_limit(arguments, work):
    # the same constraints without the clock-path limit
    text = need(CASES / "clock_slew_over" / "clock_slew_over.sdc").read_text()
    sdc = work / "no_limit.sdc"
    sdc.write_text("\n".join(line for line in text.splitlines() if "-clock_path" not in line) + "\n")
    return expect_failure(clock_slew_command(work, sdc), work, [r"sets no clock-path transition limit", r"clock_slew: FAIL"])


# idle ratio
def idle_ratio_over_limit(arguments, work):
    folder = CASES / "idle_ratio_over_limit"
    return expect_failure([SCRIPTS / "idle_ratio.py", folder / "load.json", folder / "idle.json"], work,
                          [r"idle_ratio: FAIL, idle 18\.00 %"])


def idle_ratio_table_over_limit(arguments, work):
    folder = CASES / "idle_ratio_over_limit"
    return expect_failure([SCRIPTS / "idle_ratio.py", folder / "load.rpt", folder / "idle.rpt"], work,
                          [r"idle_ratio: FAIL, idle 16\.\d\d %"])


def idle_ratio_unparsed(arguments, work):
    folder = CASES / "idle_ratio_unparsed"
    return expect_failure([SCRIPTS / "idle_ratio.py", folder / "load.rpt", folder / "idle.rpt"], work,
                          [r"has no Total row", r"idle_ratio: FAIL"])


# floorplan
def floorplan_command(arguments, layout, settings=None, chains=None):
    command = [SCRIPTS / "check_floorplan.py", layout, "--settings", settings or need(arguments.settings),
               "--chains", chains or need(arguments.chains)]
    if arguments.floorplan_def:
        command += ["--floorplan", need(arguments.floorplan_def)]
    for item in arguments.set:
        command += ["--set", item]
    if arguments.rtl:
        command += ["--rtl", arguments.rtl]
    return command


def placed_text(arguments):
    return need(arguments.placed_def).read_text()


def edit_component(text, pattern, change):
    match = re.search(r"^\s*- (" + pattern + r") (\S+) (.*?);", text, flags=re.M)
    if match is None:
        raise Missing(f"no component matches {pattern}")
    begin, end = match.span()
    return text[:begin] + change(match.group(0)) + text[end:], match.group(1)


def floorplan_macro_turned(arguments, work):
    text, name = edit_component(placed_text(arguments), r"\S*u_buffer_a0\S*",
                                lambda statement: re.sub(r"\) (FN|N) ", ") N " if " FN " in statement else ") FN ", statement, count=1))
    bad = work / "macro_turned.def"
    bad.write_text(text)
    return expect_failure(floorplan_command(arguments, bad), work, [rf"FAIL orientation {re.escape(name)}"])


def floorplan_cell_in_macro(arguments, work):
    text = placed_text(arguments)
    macro = re.search(r"^\s*- (\S*u_buffer_b1\S*) \S+ .*?(?:PLACED|FIXED) \( (\d+) (\d+) \)", text, flags=re.M)
    if macro is None:
        raise Missing("no placed u_buffer_b1 macro")
    x, y = int(macro.group(2)) + 2000, int(macro.group(3)) + 2000
    for match in re.finditer(r"^(\s*- (\S+) (\S+_ASAP7_75t_\w+) .*?PLACED \( )(\d+) (\d+)( \))", text, flags=re.M):
        if not match.group(3).startswith(("TAPCELL", "FILLER", "DECAP")):
            text = text[:match.start(4)] + f"{x} {y}" + text[match.end(5):]
            break
    bad = work / "cell_in_macro.def"
    bad.write_text(text)
    return expect_failure(floorplan_command(arguments, bad), work, [r"FAIL keep-out \S*u_buffer_b1"])


def floorplan_row_halo(arguments, work):
    text = placed_text(arguments)
    macro = re.search(r"^\s*- (\S*u_buffer_b0\S*) \S+ .*?(?:PLACED|FIXED) \( (\d+) (\d+) \) FN", text, flags=re.M)
    if macro is None:
        raise Missing("no u_buffer_b0 macro placed FN")
    # the rows east of the macro, on its pin side, start 2 um later, as a halo would leave them
    width = Lef(kit_lef_paths()).sizes["fakeram_256x128"][0]
    edge = int(macro.group(2)) + int(round(width * 1000))
    moved = 0

    def shift(match):
        nonlocal moved
        x = int(match.group(2))
        if edge <= x <= edge + 1000:
            moved += 1
            return f"{match.group(1)}{x + 2160}{match.group(3)}"
        return match.group(0)

    text = re.sub(r"^(ROW \S+ \S+ )(\d+)( .*)$", shift, text, flags=re.M)
    if moved == 0:
        raise Missing("no row starts at the pin side of u_buffer_b0")
    bad = work / "row_halo.def"
    bad.write_text(text)
    (work / "edit.txt").write_text(f"{moved} rows beside {macro.group(1)} moved 2.16 um east\n")
    return expect_failure(floorplan_command(arguments, bad), work, [r"FAIL pin side rows \S*u_buffer_b0"])


def floorplan_pin_moved(arguments, work):
    text = placed_text(arguments)
    match = re.search(r"^(\s*- in_valid \+.*?(?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))", text, flags=re.M | re.S)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if match is None or die is None:
        raise Missing("no placed in_valid pin or no die area")
    text = text[:match.start(2)] + f"{(int(die.group(1)) + int(die.group(3))) // 2} {die.group(4)}" + text[match.end(3):]
    bad = work / "pin_moved.def"
    bad.write_text(text)
    return expect_failure(floorplan_command(arguments, bad), work, [r"FAIL pin sides: .*in_valid on the north edge"])


def floorplan_signal_layer(arguments, work):
    settings = need(arguments.settings)
    bad = work / "config.mk"
    bad.write_text(settings.read_text() + "\nexport MAX_ROUTING_LAYER = M8\n")
    return expect_failure(floorplan_command(arguments, need(arguments.placed_def), settings=bad), work,
                          [r"FAIL MAX_ROUTING_LAYER: M8"])


def floorplan_chain_ends_on_synchronizer(arguments, work):
    chains = need(arguments.chains)
    lines = chains.read_text().splitlines()
    flops = [index for index, line in enumerate(lines) if line.startswith("flop\t")]
    synchronizer = [index for index in flops if re.search(r"(^|[./])u_\w+[./]stage\[", lines[index].split("\t")[3])]
    if not synchronizer:
        raise Missing("no synchronizer flop in the chain record")
    chosen = lines[synchronizer[0]].split("\t")
    chain = chosen[1]
    last = max(index for index in flops if lines[index].split("\t")[1] == chain)
    chosen_name = chosen[3]
    last_fields = lines[last].split("\t")
    lines[synchronizer[0]] = "\t".join(chosen[:3] + [last_fields[3]])
    lines[last] = "\t".join(last_fields[:3] + [chosen_name])
    bad = work / "chains.tsv"
    bad.write_text("\n".join(lines) + "\n")
    return expect_failure(floorplan_command(arguments, need(arguments.placed_def), chains=bad), work,
                          [r"FAIL chain ends: chain " + chain + r" "])


SCAN_SHIFT = SCRIPTS / "scan_shift_check"
FOUR_STATE = SCRIPTS / "four_state_check"
TESTS = [
    scan_cut_chain, scan_enable_tied, scan_record_missing, scan_spare_in_use, scan_spare_missing,
    spare_map_island_incomplete, spare_map_moved, spare_map_too_far, spare_map_area_outside, spare_map_overlap,
    spare_list_unparsed,
    four_state_unreset_flop, four_state_gate_without_reset,
    slvt_share_over_limit, slvt_share_missing,
    clock_trunk_on_low_layer, clock_gate_feed_on_low_layer, clock_layers_unrouted,
    clock_slew_over_limit, clock_slew_no_limit,
    idle_ratio_over_limit, idle_ratio_table_over_limit, idle_ratio_unparsed,
    floorplan_macro_turned, floorplan_cell_in_macro, floorplan_row_halo, floorplan_pin_moved, floorplan_signal_layer,
    floorplan_chain_ends_on_synchronizer,
]


def main():
    parser = argparse.ArgumentParser(description="the project's own checks on bad inputs, each of which must fail")
    parser.add_argument("--synth-netlist", default=str(REPOSITORY / "build" / "channelizer" / "synth" / "channelizer.v"))
    parser.add_argument("--final-netlist", default=str(RESULTS / "6_final.v"))
    parser.add_argument("--chains", default=str(RESULTS / "scan_chains.tsv"))
    parser.add_argument("--floorplan-def", default=None)
    parser.add_argument("--placed-def", default=str(RESULTS / "3_place.def"))
    parser.add_argument("--routed-def", default=str(REPOSITORY / "build" / "channelizer" / "final" / "channelizer.def"))
    parser.add_argument("--settings", default=str(REPOSITORY / "flow" / "config.mk"))
    parser.add_argument("--spare-netlist", default=str(SPARES / "channelizer.v"))
    parser.add_argument("--spare-def", default=str(SPARES / "channelizer.def"))
    parser.add_argument("--spare-list", default=str(SPARES / "spares.tsv"))
    parser.add_argument("--spare-max-distance", type=float, default=20.0)
    parser.add_argument("--set", nargs="*", default=[])
    parser.add_argument("--top", default="channelizer")
    parser.add_argument("--rtl", default=None, help="RTL folder for the floorplan check; default: rtl")
    parser.add_argument("--work", default=str(REPOSITORY / "build" / "checks" / "bad_inputs"))
    parser.add_argument("--only", nargs="*", default=None, help="names of the tests to run")
    parser.add_argument("--jobs", type=int, default=4, help="build jobs of each scan shift simulation")
    arguments = parser.parse_args()

    # a name is a test or the start of tests' names; one that selects nothing fails
    if arguments.only is not None:
        names = [test.__name__ for test in TESTS]
        unmatched = [name for name in arguments.only if not any(test == name or test.startswith(name + "_") for test in names)]
        if unmatched or not arguments.only:
            print(f"no test is named {' '.join(unmatched) or '(nothing)'}")
            return 1

    passed = 0
    failed = 0
    for test in TESTS:
        if arguments.only and not any(test.__name__ == name or test.__name__.startswith(name + "_") for name in arguments.only):
            continue
        work = Path(arguments.work) / test.__name__
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        try:
            ok, text = test(arguments, work)
        except (Missing, CheckError) as error:
            ok, text = False, f"could not run: {error}"
        print(f"{'pass' if ok else 'FAIL'} {test.__name__}: {text}")
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
