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
        return verdict(arguments)
    except JobError as error:
        print(f"equivalence: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
