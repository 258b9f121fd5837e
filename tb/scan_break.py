#!/usr/bin/env python3
"""A copy of a gate-level netlist with one scan fault, on which the scan shift testbench must fail."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import TraceError, read_design, trace  # noqa: E402

FAULTS = ("swapped-scan-data", "falling-edge-behind", "no-capture")


def statement_span(text, instance):
    name = re.escape(instance.name) + (r"\s+" if instance.name.startswith("\\") else r"\s*")
    matches = list(re.finditer(r"(?m)^\s*" + re.escape(instance.cell) + r"\s+" + name + r"\(", text))
    if len(matches) != 1:
        raise TraceError(f"{len(matches)} declarations of {instance.plain_name}")
    return matches[0].end(), text.index(";", matches[0].end())


def connect(text, instance, pin, connection):
    start, end = statement_span(text, instance)
    match = re.compile(r"\." + pin + r"\(\s*").search(text, start, end)
    if match is None:
        raise TraceError(f"{instance.plain_name} has no pin {pin}")
    position = match.end()
    if text[position] == "\\":
        position = re.compile(r"\S+\s").search(text, position).end()
    close = text.index(")", position)
    return text[:match.end()] + connection + text[close:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="wabash_corr")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--fault", choices=FAULTS, required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    design = read_design(arguments.netlist, arguments.top, arguments.models)
    chains, gates = trace(design)

    if arguments.fault == "swapped-scan-data":
        # Chain 2 then runs past three flops, which shift among themselves in a loop.
        first = chains[2][100][0]
        second = chains[2][103][0]
        text = connect(text, first, "SCD", second.connections["SCD"])
        text = connect(text, second, "SCD", first.connections["SCD"])
        summary = f"SCD of {first.plain_name} and {second.plain_name} swapped"
    elif arguments.fault == "falling-edge-behind":
        # The first rising-edge flop of chain 1 moves to the head, ahead of the falling-edge flops.
        chain = [entry[0] for entry in chains[1]]
        leading = next(position for position, entry in enumerate(chains[1]) if not entry[2])
        if leading == 0:
            raise TraceError("chain 1 has no falling-edge flops at its head")
        moved = chain[leading]
        text = connect(text, moved, "SCD", chain[0].connections["SCD"])
        text = connect(text, chain[0], "SCD", moved.connections["Q"])
        text = connect(text, chain[leading + 1], "SCD", chain[leading - 1].connections["Q"])
        summary = f"{moved.plain_name} moved ahead of {leading} falling-edge flops"
    else:
        # Flops whose D is a constant keep shifting in the capture cycle.
        tie = next(instance for instance in design.by_name.values() if instance.cell == "sg13g2_tiehi")
        flops = [entry[0] for chain in chains for entry in chain if entry[3] is not None]
        for flop in flops:
            text = connect(text, flop, "SCE", tie.connections["L_HI"])
        summary = f"SCE of {len(flops)} flops with a constant D tied high"

    open(arguments.output, "w").write(text)
    print(f"Scan fault: {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except TraceError as error:
        print(f"Scan fault: FAIL: {error}")
        sys.exit(1)
