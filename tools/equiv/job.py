#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import sys
from pathlib import Path

OUTCOMES = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "the netlist was refused",
    4: "the job, a library or the reference was refused",
    5: "the checker could not run",
}


class JobError(Exception):
    pass


def real_folder(path):
    # eqcheck refuses a path through a symbolic link
    folder = Path(os.path.abspath(path))
    if Path(os.path.realpath(folder)) != folder:
        raise JobError(f"{folder} goes through a symbolic link; give its real path {os.path.realpath(folder)}")
    return folder


def remove_port(text, top, port):
    header = re.search(r"^\s*module\s+\\?" + re.escape(top) + r"\s*\((.*?)\);", text, flags=re.M | re.S)
    if header is None:
        raise JobError(f"module {top} not found in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        raise JobError(f"port {port} not in the port list of {top}")
    names.remove(port)
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", flags=re.M)
    match = declaration.search(text)
    if match is None:
        raise JobError(f"no output declaration of {port}")
    wire = re.search(r"^\s*wire\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;", text, flags=re.M)
    if wire:
        text = text[:match.start()] + text[match.end():]
    else:
        kept = match.group(2).replace("wire", "").strip()
        text = text[:match.start()] + f"{match.group(1)}wire {kept + ' ' if kept else ''}{port};" + text[match.end():]
    return text


def prepare(arguments):
    folder = real_folder(arguments.folder)
    inputs = folder / "input"
    reference = inputs / "reference.v"
    boxes = inputs / "reference.v.boxes"
    for path in (reference, boxes):
        if not path.is_file():
            raise JobError(f"reference file {path} not found")
    netlist = Path(arguments.netlist)
    if not netlist.is_file():
        raise JobError(f"netlist {netlist} not found")

    text = netlist.read_text()
    for port in arguments.remove_port:
        text = remove_port(text, arguments.top, port)

    # Tap, filler and decap cells have no pin connected and no Liberty
    # entry, so they are dropped from the copy.
    text, unconnected = re.subn(r"^[ \t]*[A-Za-z_]\w*[ \t]+\\?\S+[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n", "", text, flags=re.M)
    (inputs / "netlist.v").write_text(text)

    lines = [
        "input_paths:",
        "  - ['input/reference.v', 'input/reference.v.boxes']",
        "  - ['input/netlist.v', 'input/reference.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        "liberty_files: [" + ", ".join(f"'{library}'" for library in arguments.lib) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in arguments.clock) + "]",
    ]
    if len(arguments.clock) > 1:
        lines.append("control_rule: off")
    if arguments.constant:
        pairs = [item.split("=", 1) for item in arguments.constant]
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in pairs) + "}")
    if arguments.hints:
        stages = Path(arguments.hints)
        if not (stages / "hints.lec").is_file():
            raise JobError(f"no hints.lec in {stages}")
        # hints must lie below the working folder, so the stages are copied
        shutil.copytree(stages, inputs / "stages", copy_function=os.link if same_device(stages, inputs) else shutil.copy2)
        lines.append("hints: ['input/stages']")
    lines += [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"job: {folder / 'job.yaml'}, {len(arguments.remove_port)} ports removed, {unconnected} unconnected cells dropped")


def module_ports(text, name):
    header = re.search(r"^\s*module\s+\\?" + re.escape(name) + r"\s*\((.*?)\);", text, flags=re.M | re.S)
    if header is None:
        raise JobError(f"module {name} not found")
    body = text[header.end():text.index("endmodule", header.end())]
    ports = {}
    for port in (item.strip() for item in header.group(1).split(",")):
        declaration = re.search(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?\\?" + re.escape(port) + r"\s*;", body, flags=re.M)
        if declaration is None:
            raise JobError(f"no declaration of port {port} of {name}")
        ports[port] = declaration.group(1)
    return ports


def tie_input(text, top, port, value):
    header = re.search(r"^\s*module\s+\\?" + re.escape(top) + r"\s*\((.*?)\);", text, flags=re.M | re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    names.remove(port)
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]
    declaration = re.compile(r"^([ \t]*)input\s+(?:wire\s+)?" + re.escape(port) + r"\s*;", flags=re.M)
    match = declaration.search(text)
    if match is None:
        raise JobError(f"no one-bit input declaration of {port}")
    wire = re.search(r"^\s*wire\s+" + re.escape(port) + r"\s*;", text, flags=re.M)
    text = text[:match.start()] + ("" if wire else f"{match.group(1)}wire {port};") + text[match.end():]
    end = text.index("endmodule", header.start())
    return text[:end] + f"  assign {port} = 1'h{value};\n" + text[end:]


def box_modules(text):
    pattern = r"^(?:\(\*[^\n]*\*\)\s*\n)?module\s+\\?(\S+?)\s*\(.*?^endmodule"
    return {match.group(1): match.group(0) for match in re.finditer(pattern, text, flags=re.M | re.S)}


def drop_connections(text, box, pins, held=None):
    # connections of every instance of the box, in either writer's layout
    instance = re.compile(r"^(\s*\\?" + re.escape(box) + r"\s+(?:#\(.*?\)\s*)?\\?\S+\s*\()(.*?)(^\s*\);)", flags=re.M | re.S)

    def strip(match):
        body = match.group(2)
        for pin in pins:
            connection = re.compile(r"^\s*\." + re.escape(pin) + r"\s*\(((?:[^()]|\([^()]*\))*)\)\s*,?[ \t]*\n", flags=re.M)
            found = connection.search(body)
            if found is None:
                raise JobError(f"pin {pin} of an instance of {box} not found")
            if held is not None and found.group(1).strip().lstrip("\\") not in held:
                raise JobError(f"pin {pin} of an instance of {box} is driven by {found.group(1).strip()}, which the job does not hold")
            body = body[:found.start()] + body[found.end():]
        return match.group(1) + re.sub(r",(\s*)$", r"\1", body) + match.group(3)

    text, instances = instance.subn(strip, text)
    if instances == 0:
        raise JobError(f"no instance of box {box}")
    return text


def pair(arguments):
    folder = real_folder(arguments.folder)
    inputs = folder / "input"
    golden_path = Path(arguments.golden)
    candidate_path = Path(arguments.candidate)
    for path in (golden_path, Path(f"{golden_path}.boxes"), candidate_path, Path(arguments.candidate_boxes)):
        if not path.is_file():
            raise JobError(f"{path} not found")
    golden = golden_path.read_text()
    candidate = candidate_path.read_text()
    constants = dict(item.split("=", 1) for item in arguments.constant)
    changes = []

    # ports of one side alone
    golden_ports = module_ports(golden, arguments.top)
    candidate_ports = module_ports(candidate, arguments.top)
    for port, direction in golden_ports.items():
        if port in candidate_ports:
            if candidate_ports[port] != direction:
                raise JobError(f"port {port} is {direction} in the base and {candidate_ports[port]} in the candidate")
        elif direction == "output":
            golden = remove_port(golden, arguments.top, port)
            changes.append(f"output {port} of the base alone, not compared")
        else:
            raise JobError(f"{direction} {port} of the base alone")
    for port, direction in candidate_ports.items():
        if port in golden_ports:
            continue
        if direction != "input" or port not in constants:
            raise JobError(f"{direction} {port} of the candidate alone, and not held by the job")
        candidate = tie_input(candidate, arguments.top, port, constants[port])
        changes.append(f"input {port} of the candidate alone, tied to {constants[port]}")
    constants = {name: value for name, value in constants.items() if name in golden_ports}

    # black boxes: pins of one side alone are cut off, others refused
    golden_boxes = box_modules(Path(f"{golden_path}.boxes").read_text())
    candidate_boxes = box_modules(Path(arguments.candidate_boxes).read_text())
    if set(golden_boxes) != set(candidate_boxes):
        raise JobError(f"boxes differ: {sorted(set(golden_boxes) ^ set(candidate_boxes))}")
    for box in sorted(golden_boxes):
        golden_pins = module_ports(golden_boxes[box], box)
        candidate_pins = module_ports(candidate_boxes[box], box)
        for pin in set(golden_pins) & set(candidate_pins):
            if golden_pins[pin] != candidate_pins[pin]:
                raise JobError(f"pin {pin} of box {box} changed direction")
        base_alone = sorted(set(golden_pins) - set(candidate_pins))
        if base_alone:
            golden = drop_connections(golden, box, base_alone)
            changes.append(f"pins of box {box} in the base alone, cut off: {', '.join(base_alone)}")
        candidate_alone = sorted(set(candidate_pins) - set(golden_pins))
        for pin in candidate_alone:
            if candidate_pins[pin] != "input":
                raise JobError(f"output {pin} of box {box} in the candidate alone")
        if candidate_alone:
            candidate = drop_connections(candidate, box, candidate_alone, held=constants)
            changes.append(f"inputs of box {box} in the candidate alone, held by the job and cut off: {', '.join(candidate_alone)}")
        golden_boxes[box] = drop_box_pins(golden_boxes[box], box, base_alone)

    inputs.mkdir(parents=True, exist_ok=True)
    (inputs / "base.v").write_text(golden)
    (inputs / "candidate.v").write_text(candidate)
    (inputs / "boxes.v").write_text("\n".join(golden_boxes[box] for box in sorted(golden_boxes)) + "\n")

    # the candidate is written with Yosys's gate cells
    lines = [
        "input_paths:",
        "  - ['input/base.v', 'input/boxes.v']",
        "  - ['input/candidate.v', 'input/boxes.v']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        "liberty_files: [" + ", ".join(f"'{library}'" for library in arguments.lib) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "fine_cells: both",
        "clock: [" + ", ".join(f"'{clock}'" for clock in arguments.clock) + "]",
    ]
    if len(arguments.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    lines += [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"job: {folder / 'job.yaml'}, {len(golden_boxes)} boxes")
    for change in changes:
        print(f"job: {change}")


def drop_box_pins(text, box, pins):
    for pin in pins:
        text = re.sub(r",\s*" + re.escape(pin) + r"\b(?=[,)])", "", text, count=1)
        text, count = re.subn(r"^\s*(?:input|output|inout)\s+(?:\[[^\]]+\]\s*)?" + re.escape(pin) + r"\s*;\n", "", text, flags=re.M)
        if count != 1:
            raise JobError(f"pin {pin} of box {box} not declared once")
    return text


def same_device(first, second):
    return os.stat(first).st_dev == os.stat(second).st_dev


def verdict(arguments):
    folder = real_folder(arguments.folder)
    status = arguments.status
    report = folder / "report.json"
    if status == 0:
        if not report.is_file():
            raise JobError(f"exit 0 but no report {report}")
        data = json.loads(report.read_text())
        if data.get("verdict") != "EQUIVALENT" or data.get("exit_code") != 0:
            raise JobError(f"exit 0 but the report gives {data.get('verdict')} with exit {data.get('exit_code')}")
        print(f"equivalence: PASS, {arguments.name} in {arguments.seconds} s: {data.get('claim')}")
        print(f"equivalence: hints {data.get('hints') or 'taken'}")
        return 0
    outcome = OUTCOMES.get(status, "unknown exit")
    detail = ""
    if report.is_file():
        try:
            data = json.loads(report.read_text())
            detail = f": {data.get('verdict')} {data.get('why') or ''}".rstrip()
        except json.JSONDecodeError:
            detail = ": the report is not readable"
    print(f"equivalence: FAIL, {arguments.name} {outcome} (exit {status}) after {arguments.seconds} s{detail}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="writes an eqcheck job and judges its outcome")
    commands = parser.add_subparsers(dest="command", required=True)
    job = commands.add_parser("prepare")
    job.add_argument("--folder", required=True)
    job.add_argument("--top", required=True)
    job.add_argument("--netlist", required=True)
    job.add_argument("--remove-port", action="append", default=[])
    job.add_argument("--lib", action="append", default=[])
    job.add_argument("--clock", action="append", default=[])
    job.add_argument("--constant", action="append", default=[])
    job.add_argument("--hints")
    job.add_argument("--threads", type=int, default=4)
    job.add_argument("--wall", type=int, default=3600)
    rtl = commands.add_parser("pair")
    rtl.add_argument("--folder", required=True)
    rtl.add_argument("--top", required=True)
    rtl.add_argument("--golden", required=True)
    rtl.add_argument("--candidate", required=True)
    rtl.add_argument("--candidate-boxes", required=True)
    rtl.add_argument("--lib", action="append", default=[])
    rtl.add_argument("--clock", action="append", default=[])
    rtl.add_argument("--constant", action="append", default=[])
    rtl.add_argument("--threads", type=int, default=4)
    rtl.add_argument("--wall", type=int, default=3600)
    judge = commands.add_parser("verdict")
    judge.add_argument("--folder", required=True)
    judge.add_argument("--name", required=True)
    judge.add_argument("--status", type=int, required=True)
    judge.add_argument("--seconds", default="?")
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            if not arguments.lib or not arguments.clock:
                raise JobError("a job needs its libraries and every clock")
            prepare(arguments)
            return 0
        if arguments.command == "pair":
            if not arguments.lib or not arguments.clock:
                raise JobError("a job needs its libraries and every clock")
            pair(arguments)
            return 0
        return verdict(arguments)
    except JobError as error:
        print(f"equivalence: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
