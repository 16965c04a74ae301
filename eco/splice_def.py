#!/usr/bin/env python3
"""Splice the wiring of routed nets into a DEF and keep every other line."""

import argparse
import re
import sys

ROUTING_KEYWORDS = {b"ROUTED", b"FIXED", b"COVER", b"NOSHIELD"}


class SpliceError(Exception):
    pass


def plain_name(name):
    # escaped and plain spellings of a name match
    return re.sub(rb"\\(.)", rb"\1", name)


def read_lines(path):
    with open(path, "rb") as handle:
        return handle.read().splitlines(keepends=True)


def section(lines, name):
    start = None
    for index, line in enumerate(lines):
        words = line.split()
        if start is None and words[:1] == [name]:
            start = index
        elif start is not None and words[:2] == [b"END", name]:
            return start, index
    return None


def net_entries(lines, bounds):
    entries = {}
    order = []
    first, last = bounds
    index = first + 1
    while index < last:
        words = lines[index].split()
        if words[:1] != [b"-"] or len(words) < 2:
            raise SpliceError(f"line {index + 1}: expected a net entry, read {lines[index][:80]!r}")
        name = plain_name(words[1])
        end = index
        while not lines[end].rstrip().endswith(b";"):
            end += 1
            if end >= last:
                raise SpliceError(f"net {name.decode()}: entry has no end")
        if name in entries:
            raise SpliceError(f"net {name.decode()} is listed twice")
        entries[name] = (index, end)
        order.append(name)
        index = end + 1
    return entries, order


def entry_words(lines, bounds):
    return b" ".join(lines[bounds[0]:bounds[1] + 1]).split()


def without_routing(words):
    kept = []
    skipping = False
    for index, word in enumerate(words):
        if word == b"+":
            following = words[index + 1] if index + 1 < len(words) else b""
            skipping = following in ROUTING_KEYWORDS
        if word == b";" and index == len(words) - 1:
            skipping = False
        if not skipping:
            kept.append(word)
    return kept


def has_routing(words):
    return any(word == b"+" and following == b"ROUTED" for word, following in zip(words, words[1:]))


def check_entry(name, source_words, routed_words, where):
    if not has_routing(routed_words):
        raise SpliceError(f"net {name.decode()} is not routed in {where}")
    if without_routing(source_words) != without_routing(routed_words):
        raise SpliceError(f"net {name.decode()}: pins or properties in {where} differ from the input")


def splice(input_path, routing_path, output_path, names):
    source = read_lines(input_path)
    routing = read_lines(routing_path)
    source_nets = section(source, b"NETS")
    routing_nets = section(routing, b"NETS")
    if source_nets is None or routing_nets is None:
        raise SpliceError("a DEF has no NETS section")
    source_entries, _ = net_entries(source, source_nets)
    routing_entries, _ = net_entries(routing, routing_nets)

    # new via definitions would need a VIAS section of their own
    source_vias = section(source, b"VIAS")
    routing_vias = section(routing, b"VIAS")
    source_via_lines = source[source_vias[0]:source_vias[1] + 1] if source_vias else []
    routing_via_lines = routing[routing_vias[0]:routing_vias[1] + 1] if routing_vias else []
    if source_via_lines != routing_via_lines:
        raise SpliceError("the routing uses via definitions that the input DEF lacks")

    replacements = {}
    for name in names:
        if name not in source_entries:
            raise SpliceError(f"no net {name.decode()} in {input_path}")
        if name not in routing_entries:
            raise SpliceError(f"no net {name.decode()} in {routing_path}")
        check_entry(name, entry_words(source, source_entries[name]),
                    entry_words(routing, routing_entries[name]), routing_path)
        first, last = routing_entries[name]
        replacements[source_entries[name][0]] = (source_entries[name][1], routing[first:last + 1])

    output = []
    index = 0
    while index < len(source):
        if index in replacements:
            last, lines = replacements[index]
            output.extend(lines)
            index = last + 1
        else:
            output.append(source[index])
            index += 1
    with open(output_path, "wb") as handle:
        handle.writelines(output)


def compare(input_path, output_path, names):
    source = read_lines(input_path)
    result = read_lines(output_path)
    source_nets = section(source, b"NETS")
    result_nets = section(result, b"NETS")
    if source_nets is None or result_nets is None:
        raise SpliceError("a DEF has no NETS section")
    if source[:source_nets[0] + 1] != result[:result_nets[0] + 1]:
        raise SpliceError("lines ahead of the NETS entries differ")
    if source[source_nets[1]:] != result[result_nets[1]:]:
        raise SpliceError("lines after the NETS entries differ")
    source_entries, source_order = net_entries(source, source_nets)
    result_entries, result_order = net_entries(result, result_nets)
    if source_order != result_order:
        raise SpliceError("nets differ in name or order")
    missing = names.difference(source_order)
    if missing:
        raise SpliceError(f"no net {sorted(missing)[0].decode()} in {input_path}")

    held = 0
    for name in source_order:
        first, last = source_entries[name]
        result_first, result_last = result_entries[name]
        if name in names:
            check_entry(name, entry_words(source, source_entries[name]),
                        entry_words(result, result_entries[name]), output_path)
        elif source[first:last + 1] != result[result_first:result_last + 1]:
            raise SpliceError(f"held net {name.decode()} differs from the input")
        else:
            held += 1
    return held


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--routing", help="DEF with the routed nets; without it OUTPUT is only compared")
    parser.add_argument("input", help="DEF whose other nets are kept")
    parser.add_argument("output", help="DEF to write")
    arguments = parser.parse_args()

    with open(arguments.nets, "rb") as handle:
        names = [plain_name(line.strip()) for line in handle if line.strip()]
    try:
        if arguments.routing:
            splice(arguments.input, arguments.routing, arguments.output, names)
        held = compare(arguments.input, arguments.output, set(names))
    except SpliceError as error:
        print(f"splice: {error}", file=sys.stderr)
        return 1
    print(f"splice: {len(names)} nets routed in {arguments.output}, "
          f"{held} held nets and all other lines as in {arguments.input}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
