#!/usr/bin/env python3
"""Scan chains of a gate-level netlist, written as an include for the scan shift testbench."""

import argparse
import os
import re
import sys
from collections import defaultdict

CHAINS = 4
BUFFERS = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATES = re.compile(r"sg13g2_(s?lgcp)_\d+$")
MUXES = re.compile(r"sg13g2_mux2_\d+$")
TIES = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class TraceError(Exception):
    pass


# Netlist reading

def tokens(text):
    for token in TOKEN.findall(text):
        if not token.startswith(("//", "/*")):
            yield token


def net_name(items):
    """A connection's tokens as one net name: `\\a.b[3] `, `bus [3]` and `bus[3]` all map to one."""
    text = "".join(item[1:] if item.startswith("\\") else item for item in items)
    return text.replace(" ", "")


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.connections = {}

    @property
    def plain_name(self):
        return self.name[1:] if self.name.startswith("\\") else self.name

    def reference(self):
        """The instance as a hierarchical name below the testbench's dut."""
        return self.name + " " if self.name.startswith("\\") else self.name


def read_netlist(path, top):
    stream = list(tokens(open(path).read()))
    position = 0
    while position < len(stream) and not (stream[position] == "module" and stream[position + 1] == top):
        position += 1
    if position == len(stream):
        raise TraceError(f"{path}: no module {top}")
    while stream[position] != ";":
        position += 1
    position += 1

    instances = []
    aliases = {}
    while stream[position] != "endmodule":
        statement = []
        depth = 0
        while depth or stream[position] != ";":
            depth += {"(": 1, ")": -1}.get(stream[position], 0)
            statement.append(stream[position])
            position += 1
        position += 1
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire", "supply0", "supply1"):
            continue
        if keyword == "assign":
            equals = statement.index("=")
            aliases[net_name(statement[1:equals])] = net_name(statement[equals + 1:])
            continue
        instance = Instance(statement[0], statement[1])
        index = 2
        if statement[index] != "(":
            raise TraceError(f"{path}: cannot read the instance {instance.name}")
        index += 1
        while statement[index] != ")":
            if statement[index] == ",":
                index += 1
                continue
            if statement[index] != ".":
                raise TraceError(f"{path}: {instance.name} has a connection by order")
            pin = statement[index + 1]
            index += 3
            depth = 1
            start = index
            while depth:
                depth += {"(": 1, ")": -1}.get(statement[index], 0)
                index += 1
            connection = statement[start:index - 1]
            if connection and connection[0] != "{":
                instance.pins[pin] = net_name(connection)
                instance.connections[pin] = "".join(
                    item + " " if item.startswith("\\") else item for item in connection)
        instances.append(instance)
    return instances, aliases


def read_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        module = None
        for line in open(path, errors="replace"):
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                continue
            match = re.match(r"\s*(input|output|inout)\b(.*?);", line)
            if match and module:
                ports = re.sub(r"\[[^]]*\]", "", match.group(2))
                for port in re.split(r"[\s,]+", ports.strip()):
                    if port and port not in ("wire", "reg", "logic"):
                        directions[module][port] = match.group(1)
    return directions


# Tracing

class Design:
    def __init__(self, instances, aliases, directions):
        self.aliases = aliases
        self.by_name = {instance.plain_name: instance for instance in instances}
        self.drivers = {}
        for instance in instances:
            pins = directions.get(instance.cell)
            if pins is None:
                raise TraceError(f"no model gives the pins of {instance.cell}")
            for pin, net in instance.pins.items():
                if pins.get(pin) == "output":
                    self.drivers[net] = (instance, pin)
        self.scan_flops = [instance for instance in instances if "SCD" in instance.pins]

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def source(self, net):
        """The cell and pin that drive a net, through buffers and inverters, and the inversions."""
        inversions = 0
        for _ in range(1000):
            net = self.resolve(net)
            if net not in self.drivers:
                return None, None, inversions
            instance, pin = self.drivers[net]
            if BUFFERS.match(instance.cell):
                net = instance.pins["A"]
            elif INVERTERS.match(instance.cell):
                inversions += 1
                net = instance.pins["A"]
            else:
                return instance, pin, inversions
        raise TraceError(f"a loop of buffers drives {net}")

    def is_test_mode(self, net):
        instance, pin, inversions = self.source(net)
        return instance is not None and instance.plain_name == "u_pad_test_mode" and inversions % 2 == 0

    def clock(self, flop):
        """The clock gate behind a flop (or None) and whether it takes the falling edge in scan shift."""
        gate = None
        net = flop.pins["CLK"]
        inversions = 0
        for _ in range(100):
            instance, pin, more = self.source(net)
            inversions += more
            if instance is None:
                raise TraceError(f"the clock of {flop.plain_name} has no driver")
            if instance.cell.startswith("sg13g2_IOPad"):
                if instance.plain_name != "u_pad_clk":
                    raise TraceError(f"{flop.plain_name} is clocked from {instance.plain_name} in scan shift")
                return gate, inversions % 2 == 1
            if CLOCK_GATES.match(instance.cell):
                gate = gate or instance
                net = instance.pins["CLK"]
            elif MUXES.match(instance.cell):
                if not self.is_test_mode(instance.pins["S"]):
                    raise TraceError(f"the clock mux {instance.plain_name} is not selected by test_mode")
                net = instance.pins["A1"]
            else:
                raise TraceError(f"the clock of {flop.plain_name} passes {instance.cell} {instance.plain_name}")
        raise TraceError(f"the clock of {flop.plain_name} does not reach a pad")

    def constant(self, flop):
        instance, pin, inversions = self.source(flop.pins["D"])
        if instance is not None and instance.cell in TIES:
            return TIES[instance.cell] ^ (inversions % 2)
        return None

    def chain(self, index):
        """The flops of one chain, from its scan_in pad to its scan_out pad."""
        pad = self.by_name.get(f"u_pad_scan_out{index}")
        if pad is None:
            raise TraceError(f"no pad u_pad_scan_out{index}")
        gate, pin, inversions = self.source(pad.pins["c2p"])
        if gate is None or not gate.cell.startswith("sg13g2_and2_") or inversions % 2:
            raise TraceError(f"scan_out[{index}] is not driven by an AND gate")
        if self.is_test_mode(gate.pins["B"]):
            net = gate.pins["A"]
        elif self.is_test_mode(gate.pins["A"]):
            net = gate.pins["B"]
        else:
            raise TraceError(f"the gate of scan_out[{index}] is not enabled by test_mode")

        flops = []
        seen = set()
        while True:
            instance, pin, inversions = self.source(net)
            if instance is None:
                raise TraceError(f"chain {index} has an undriven net after {len(flops)} flops")
            if inversions % 2:
                raise TraceError(f"chain {index} inverts at {instance.plain_name}")
            if instance.plain_name == f"u_pad_scan_in{index}" and pin == "p2c":
                break
            if "SCD" not in instance.pins or pin != "Q":
                raise TraceError(f"chain {index} runs into {instance.cell} {instance.plain_name}.{pin}")
            if instance.plain_name in seen:
                raise TraceError(f"chain {index} loops at {instance.plain_name}")
            seen.add(instance.plain_name)
            flops.append(instance)
            net = instance.pins["SCD"]
        flops.reverse()
        return flops


def read_design(netlist, top, models):
    instances, aliases = read_netlist(netlist, top)
    return Design(instances, aliases, read_directions(models))


def trace(design):
    """Each chain as (flop, clock gate number, falling edge, constant D) from scan_in on, and the gates."""
    gate_numbers = {}
    gates = []
    chains = []
    for index in range(CHAINS):
        chain = []
        for flop in design.chain(index):
            gate, falling = design.clock(flop)
            number = None
            if gate is not None:
                if gate.plain_name not in gate_numbers:
                    gate_numbers[gate.plain_name] = len(gates)
                    gates.append((gate, falling))
                number = gate_numbers[gate.plain_name]
            chain.append((flop, number, falling, design.constant(flop)))
        chains.append(chain)
    return chains, gates


# Flow log

def read_log(path):
    lengths = {}
    pattern = re.compile(r"Scan: chain (\d+) has (\d+) flops, (\d+) on the falling edge first")
    for line in open(path):
        match = pattern.search(line)
        if match:
            lengths[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    if sorted(lengths) != list(range(CHAINS)):
        raise TraceError(f"{path}: chain lengths found for {sorted(lengths)}, not for chains 0 to {CHAINS - 1}")
    return lengths


# Include for the testbench

def write_includes(sizes_path, map_path, design, chains, gates, log):
    longest = max(len(chain) for chain in chains)
    header = "// Written by tb/scan_chains.py from the netlist and the placement log"
    sizes = [
        header,
        f"localparam int SCAN_FLOPS = {len(design.scan_flops)};",
        f"localparam int MAX_LENGTH = {longest};",
        "localparam int EXPECTED_LENGTH [4] = '{" + ", ".join(str(log[c][0]) for c in range(CHAINS)) + "};",
        "localparam int EXPECTED_FALLING [4] = '{" + ", ".join(str(log[c][1]) for c in range(CHAINS)) + "};",
        "localparam int TRACED_LENGTH [4] = '{" + ", ".join(str(len(chain)) for chain in chains) + "};",
        f"localparam int CLOCK_GATES = {max(len(gates), 1)};",
    ]
    open(sizes_path, "w").write("\n".join(sizes) + "\n")

    lines = [header, ""]

    # A flop takes its D in the capture cycle if its clock runs, and keeps its Q if its gate is shut.
    def capture_task(name, falling_edge):
        lines.append(f"task automatic {name}();")
        for number, (gate, falling) in enumerate(gates):
            if falling == falling_edge:
                lines.append(f"  gate_open[{number}] = dut.{gate.reference()}.GATE;")
        for chain_index, chain in enumerate(chains):
            for position, (flop, gate, falling, constant) in enumerate(chain):
                if falling != falling_edge:
                    continue
                target = f"expected_capture[{chain_index}][{position}]"
                data = f"dut.{flop.reference()}.D" if constant is None else f"1'b{constant}"
                if gate is None:
                    lines.append(f"  {target} = {data};")
                else:
                    lines.append(f"  {target} = gate_open[{gate}] ? {data} : dut.{flop.reference()}.Q;")
                    lines.append(f"  clocked_flop[{chain_index}][{position}] = gate_open[{gate}];")
        lines.append("endtask")
        lines.append("")

    capture_task("expect_rising_capture", False)
    capture_task("expect_falling_capture", True)

    lines.append("task automatic mark_flops();")
    for chain_index, chain in enumerate(chains):
        for position, (flop, gate, falling, constant) in enumerate(chain):
            lines.append(f"  falling_flop[{chain_index}][{position}] = 1'b{int(falling)};")
            lines.append(f"  constant_flop[{chain_index}][{position}] = 1'b{int(constant is not None)};")
    lines.append("endtask")
    lines.append("")

    lines.append("function automatic string flop_name(int chain, int position);")
    lines.append("  case (chain)")
    for chain_index, chain in enumerate(chains):
        lines.append(f"    {chain_index}: case (position)")
        for position, (flop, gate, falling, constant) in enumerate(chain):
            text = flop.plain_name.replace("\\", "\\\\").replace('"', '\\"')
            lines.append(f'      {position}: return "{text}";')
        lines.append('      default: return "";')
        lines.append("    endcase")
    lines.append('    default: return "";')
    lines.append("  endcase")
    lines.append("endfunction")
    open(map_path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="wabash_corr")
    parser.add_argument("--log", required=True, help="the placement log with the chain lengths")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models that give the cells' pins")
    parser.add_argument("--out", required=True, help="folder for scan_chain_sizes.svh and scan_chain_map.svh")
    arguments = parser.parse_args()

    try:
        log = read_log(arguments.log)
        design = read_design(arguments.netlist, arguments.top, arguments.models)
        chains, gates = trace(design)
    except (TraceError, OSError, IndexError, KeyError) as error:
        print(f"Scan trace: FAIL: {error}")
        return 1

    chained = sum(len(chain) for chain in chains)
    for index, chain in enumerate(chains):
        falling = [position for position, entry in enumerate(chain) if entry[2]]
        constants = sum(entry[3] is not None for entry in chain)
        gated = sum(entry[1] is not None for entry in chain)
        print(f"Scan trace: chain {index} has {len(chain)} flops (log {log[index][0]}), "
              f"falling edge at positions {falling or 'none'} (log {log[index][1]} first), "
              f"{gated} behind clock gates, {constants} with a constant D")
    print(f"Scan trace: {chained} of {len(design.scan_flops)} scan flops on the chains, {len(gates)} clock gates")
    write_includes(os.path.join(arguments.out, "scan_chain_sizes.svh"),
                   os.path.join(arguments.out, "scan_chain_map.svh"), design, chains, gates, log)
    return 0


if __name__ == "__main__":
    sys.exit(main())
