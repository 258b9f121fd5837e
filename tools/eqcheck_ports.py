#!/usr/bin/env python3
"""Copy a Verilog file with the top module's ports adjusted for eqcheck.

gatesyn ref refuses a pad whose inout pin takes one bit of a multi-bit inout port, so both
designs get such a port as one scalar port per bit, named as the bits (\\spi_io[0] ). Scan
outputs that the RTL lacks are taken off the netlist with their pads, as gatesyn ref --remove-port
takes them off the reference. An input pad named with --wire-pad becomes a plain assignment in
both designs, so that a constant held on its port reaches the logic behind the pad (the pads are
otherwise compared as boxes, and their outputs are free).
"""

import argparse
import re
import sys


def find_module(text, top):
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not match:
        sys.exit(f"eqcheck_ports: no module {top}")
    end = re.search(r"\bendmodule\b", text[match.end():])
    if not end:
        sys.exit(f"eqcheck_ports: module {top} has no end")
    return match.start(), match.end() + end.end()


def closing(text, open_at):
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("eqcheck_ports: unbalanced parentheses")


def header_span(module):
    """The span of the port list, after the parameter list if there is one."""
    name = re.match(r"module\s+[\w$]+\s*", module)
    at = name.end()
    if module.startswith("#", at):
        at = closing(module, module.index("(", at))
    open_at = module.index("(", at)
    return open_at, closing(module, open_at)


def bit_names(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"\\{name}[{bit}] " for bit in range(msb, lsb + step, step)]


def split_port(module, name):
    declaration = re.compile(
        r"\binout\s+(?:wire\s+)?\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*" + re.escape(name) + r"\b")
    found = declaration.search(module)
    if not found:
        sys.exit(f"eqcheck_ports: no multi-bit inout port {name}")
    names = bit_names(name, int(found.group(1)), int(found.group(2)))
    ansi = found.start() < header_span(module)[1]
    if ansi:
        replacement = ", ".join(f"inout wire {bit}" for bit in names)
    else:
        replacement = "inout " + ", ".join(names)
    module = module[:found.start()] + replacement + module[found.end():]

    start, end = header_span(module)
    header = module[start:end]
    if not ansi:
        header, count = re.subn(r"(?<![\\\w])" + re.escape(name) + r"\b(?!\[)", lambda _: ", ".join(names), header)
        if count != 1:
            sys.exit(f"eqcheck_ports: port {name} is not in the port list once")
    body = re.sub(r"\bwire\s+\[\s*\d+\s*:\s*\d+\s*\]\s*" + re.escape(name) + r"\s*;", "", module[end:])
    body = re.sub(r"(?<![\\\w])" + re.escape(name) + r"\[(\d+)\]", lambda bit: f"\\{name}[{bit.group(1)}] ", body)
    left = re.search(r"(?<![\\\w.])" + re.escape(name) + r"\b(?![\[\w])", body)
    if left:
        sys.exit(f"eqcheck_ports: {name} is still used as a whole: ...{body[left.start() - 40:left.end() + 40]}...")
    return module[:start] + header + body


def remove_output(module, name):
    start, end = header_span(module)
    header = module[start:end]
    body = module[end:]
    ansi = re.compile(r"\boutput\s+(?:logic\s+|wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\]\s*)?" + re.escape(name)
                      + r"\b(?![\[\w])")
    found = ansi.search(header)
    if found:
        # An ANSI port list: the declaration goes with one of its commas, and the body declares
        # the net in its place
        width = found.group(1) or ""
        before = re.search(r",\s*$", header[:found.start()])
        after = re.match(r"\s*,", header[found.end():])
        if before:
            header = header[:before.start()] + header[found.end():]
        elif after:
            header = header[:found.start()] + header[found.end() + after.end():]
        else:
            header = header[:found.start()] + header[found.end():]
        semicolon = body.index(";") + 1
        body = body[:semicolon] + f"\n  wire {width}{name};" + body[semicolon:]
    else:
        header, count = re.subn(r",\s*" + re.escape(name) + r"\b(?![\[\w])|" + re.escape(name)
                                + r"\b(?![\[\w])\s*,", "", header)
        if count != 1:
            sys.exit(f"eqcheck_ports: output {name} is not in the port list once")
        declaration = re.compile(r"\boutput\s+(\[\s*\d+\s*:\s*\d+\s*\]\s*)?" + re.escape(name) + r"\s*;")
        found = declaration.search(body)
        if not found:
            sys.exit(f"eqcheck_ports: no output declaration of {name}")
        width = found.group(1) or ""
        has_wire = re.search(r"\bwire\s+(\[\s*\d+\s*:\s*\d+\s*\]\s*)?" + re.escape(name) + r"\s*;", body)
        body = body[:found.start()] + ("" if has_wire else f"wire {width}{name};") + body[found.end():]

    # The pads of the port go too, as the reference drops them with the port
    instance = re.compile(r"^[ \t]*[\w$]+\s+\\?[^\s(]+\s*\((?:(?!\);).)*?\(\s*" + re.escape(name)
                          + r"(?:\s*\[\d+\])?\s*\)(?:(?!\);).)*?\);[ \t]*\n?", re.M | re.S)
    body, count = instance.subn("", body)
    if not count:
        sys.exit(f"eqcheck_ports: no cell drives output {name}")
    return module[:start] + header + body


def wire_pad(module, name):
    instance = re.compile(r"^[ \t]*sg13g2_IOPadIn\s+\\?" + re.escape(name)
                          + r"\s*\((?P<pins>(?:(?!\);).)*?)\);[ \t]*\n?", re.M | re.S)
    found = instance.search(module)
    if not found:
        sys.exit(f"eqcheck_ports: no input pad {name}")
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", found.group("pins")))
    if "pad" not in pins or "p2c" not in pins:
        sys.exit(f"eqcheck_ports: pad {name} lacks a pad or p2c connection")
    return module[:found.start()] + f"  assign {pins['p2c']} = {pins['pad']};\n" + module[found.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--split", action="append", default=[], help="multi-bit inout port to split into bits")
    parser.add_argument("--remove", action="append", default=[], help="output port to turn into an inner net")
    parser.add_argument("--wire-pad", action="append", default=[], help="input pad to replace by an assignment")
    parser.add_argument("source")
    parser.add_argument("copy")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    start, end = find_module(text, args.top)
    module = text[start:end]
    for name in args.split:
        module = split_port(module, name)
    for name in args.remove:
        module = remove_output(module, name)
    for name in args.wire_pad:
        module = wire_pad(module, name)
    with open(args.copy, "w") as handle:
        handle.write(text[:start] + module + text[end:])


if __name__ == "__main__":
    main()
