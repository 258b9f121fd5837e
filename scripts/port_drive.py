#!/usr/bin/env python3
"""Board drive of every port at every corner, held to the ranges of the driver's and the pad's timing tables."""

import argparse
import csv
import fnmatch
import os
import re
import sys
import tomllib

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")


class CheckError(Exception):
    pass


def group_body(text, start):
    """Text between the brace that follows start and its matching close."""
    open_at = text.find("{", start)
    if open_at < 0:
        raise CheckError(f"no group body after offset {start}")
    depth = 0
    for position in range(open_at, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:position]
    raise CheckError(f"unbalanced braces after offset {start}")


def subgroups(text, kind):
    """(name, body) of each direct subgroup of one kind."""
    found = []
    depth = 0
    position = 0
    pattern = re.compile(r"\b" + kind + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    while position < len(text):
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            match = pattern.match(text, position)
            if match and (position == 0 or not (text[position - 1].isalnum() or text[position - 1] == "_")):
                body = group_body(text, match.end() - 1)
                found.append((match.group(1), body))
                position = match.end() - 1 + len(body) + 2
                continue
        position += 1
    return found


def numbers(text):
    values = [float(value) for value in re.findall(r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]
    if not values:
        raise CheckError(f"no numbers in '{text[:60]}'")
    return values


def top_level(text, name):
    """A simple attribute at the top of a group, ignoring its subgroups."""
    depth = 0
    for line in text.splitlines():
        if depth == 0:
            match = re.match(r"\s*" + name + r"\s*:\s*\"?([^\";]+)\"?\s*;", line)
            if match:
                return match.group(1).strip()
        depth += line.count("{") - line.count("}")
    return None


class Table:
    """A delay or transition table, input edge by load."""

    def __init__(self, body, template, where):
        if template != ("input_net_transition", "total_output_net_capacitance"):
            raise CheckError(f"{where}: table axes {template}, expected input transition by load")
        index_1 = re.search(r"index_1\s*\(\s*\"([^\"]*)\"\s*\)", body)
        index_2 = re.search(r"index_2\s*\(\s*\"([^\"]*)\"\s*\)", body)
        values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
        if not (index_1 and index_2 and values):
            raise CheckError(f"{where}: table without index_1, index_2 or values")
        self.transitions = numbers(index_1.group(1))
        self.loads = numbers(index_2.group(1))
        rows = re.findall(r"\"([^\"]*)\"", values.group(1))
        self.values = [numbers(row) for row in rows]
        if (len(self.transitions) < 2 or len(self.loads) < 2 or len(self.values) != len(self.transitions)
                or any(len(row) != len(self.loads) for row in self.values)):
            raise CheckError(f"{where}: table size does not match its indices")

    def at(self, transition, load):
        def bracket(axis, value):
            for lower in range(len(axis) - 1):
                if value <= axis[lower + 1]:
                    return lower
            return len(axis) - 2

        row = bracket(self.transitions, transition)
        column = bracket(self.loads, load)
        t0, t1 = self.transitions[row], self.transitions[row + 1]
        l0, l1 = self.loads[column], self.loads[column + 1]
        u = (transition - t0) / (t1 - t0)
        v = (load - l0) / (l1 - l0)
        corners = self.values
        return ((1 - u) * (1 - v) * corners[row][column] + u * (1 - v) * corners[row + 1][column]
                + (1 - u) * v * corners[row][column + 1] + u * v * corners[row + 1][column + 1])


class Library:
    def __init__(self, path):
        try:
            with open(path) as handle:
                self.text = re.sub(r"\\\n", " ", handle.read())
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        self.path = path
        library = re.search(r"\blibrary\s*\(", self.text)
        if not library:
            raise CheckError(f"{path}: no library group")
        body = group_body(self.text, library.end())
        self.cells = dict(subgroups(body, "cell"))
        self.templates = {}
        for name, template in subgroups(body, "lu_table_template"):
            self.templates[name] = (top_level(template, "variable_1"), top_level(template, "variable_2"))
        units = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", self.text)
        time_unit = re.search(r"time_unit\s*:\s*\"([^\"]+)\"", self.text)
        if not units or not time_unit:
            raise CheckError(f"{path}: no capacitive_load_unit or time_unit")
        if (float(units.group(1)), units.group(2).lower()) != (1.0, "pf") or time_unit.group(1) != "1ns":
            raise CheckError(f"{path}: units {units.group(0)} and {time_unit.group(1)}, expected 1 pF and 1 ns")

        # Edges are compared in the full swing, since the kit's libraries measure them between different thresholds
        self.swing = {}
        for side in ("rise", "fall"):
            attributes = [top_level(body, f"slew_{level}_threshold_pct_{side}") for level in ("lower", "upper")]
            derate = top_level(body, "slew_derate_from_library")
            if None in attributes or derate is None:
                raise CheckError(f"{path}: no slew thresholds or slew_derate_from_library")
            self.swing[side] = float(derate) * 100.0 / (float(attributes[1]) - float(attributes[0]))

    def pin(self, cell, pin):
        pins = dict(subgroups(self.cells[cell], "pin"))
        if pin not in pins:
            raise CheckError(f"{self.path}: cell {cell} has no pin {pin}")
        return pins[pin]

    def direction(self, cell, pin):
        direction = top_level(self.pin(cell, pin), "direction")
        if direction is None:
            raise CheckError(f"{self.path}: {cell}/{pin} has no direction")
        return direction

    def capacitance(self, cell, pin):
        body = self.pin(cell, pin)
        values = [top_level(body, name) for name in ("capacitance", "rise_capacitance", "fall_capacitance")]
        values = [float(value) for value in values if value is not None]
        if not values:
            raise CheckError(f"{self.path}: {cell}/{pin} has no capacitance")
        return max(values)

    def arcs(self, cell, pin, related=None, exclude=None):
        """Delay arcs into pin, three-state arcs left out, from one related pin or from any but one."""
        arcs = []
        for _, timing in subgroups(self.pin(cell, pin), "timing"):
            related_pin = top_level(timing, "related_pin")
            timing_type = top_level(timing, "timing_type") or "combinational"
            if related_pin is None or "three_state" in timing_type:
                continue
            if (related is not None and related_pin != related) or related_pin == exclude:
                continue
            tables = {}
            for kind in TABLES:
                for template, body in subgroups(timing, kind):
                    if template not in self.templates:
                        raise CheckError(f"{self.path}: {cell}/{pin} {kind} uses unknown template {template}")
                    tables[kind] = Table(body, self.templates[template], f"{self.path}: {cell}/{pin} {kind}")
            missing = set(TABLES) - set(tables)
            if missing:
                raise CheckError(f"{self.path}: {cell} {related_pin} to {pin} lacks {', '.join(sorted(missing))}")
            arcs.append(tables)
        return arcs


def edge(arcs, load):
    """Worst output transition per edge, with the input edge at the fastest that the tables hold."""
    worst = {}
    for tables in arcs:
        fastest = min(value for table in tables.values() for value in table.transitions)
        for side in ("rise", "fall"):
            value = tables[f"{side}_transition"].at(fastest, load)
            worst[side] = max(worst.get(side, 0.0), value)
    return worst


class Corner:
    def __init__(self, text):
        name, _, paths = text.partition("=")
        if not name or not paths:
            raise CheckError(f"corner '{text}' is not NAME=LIB[,LIB...]")
        self.name = name
        self.libraries = [Library(path) for path in paths.split(",")]

    def library_of(self, cell):
        for library in self.libraries:
            if cell in library.cells:
                return library
        raise CheckError(f"corner {self.name}: no library has the cell {cell}")


def read_nets(path):
    """Direction, pad pin, pad cell and port-net capacitance per corner of each port."""
    try:
        with open(path) as handle:
            lines = [line for line in handle if not line.startswith("#")]
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    rows = list(csv.DictReader(lines))
    if not rows:
        raise CheckError(f"{path}: no ports")
    ports = {}
    for row in rows:
        if row.get("port") in ports:
            raise CheckError(f"{path}: {row['port']} listed twice")
        try:
            _, pad_pin = row["pad"].split("/")
            capacitance = {name: float(value) for name, value in row.items()
                           if name not in ("port", "direction", "pad", "cell")}
            ports[row["port"]] = (row["direction"], pad_pin, row["cell"], capacitance)
        except (KeyError, ValueError, AttributeError, TypeError):
            raise CheckError(f"{path}: unparsed row {row}")
        if row["direction"] not in ("input", "output", "inout"):
            raise CheckError(f"{path}: {row['port']} has direction {row['direction']}")
    return ports


def port_pattern(name):
    """get_ports takes * and ? as wildcards and brackets as part of a bus name."""
    return "^" + re.escape(name).replace(r"\*", ".*").replace(r"\?", ".") + "$"


class Constraints:
    """Clock ports, board drivers and loads that one SDC gives the ports."""

    def __init__(self, path, ports):
        try:
            with open(path) as handle:
                text = re.sub(r"\\\n", " ", handle.read())
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        self.path = path
        self.ports = ports
        self.clocks = set()
        self.drivers = {}
        self.loads = {}
        for number, line in enumerate(text.splitlines(), 1):
            code = line.strip()
            where = f"{path}:{number}"
            if code.startswith("create_clock"):
                source = re.search(r"\[get_ports\s+([^\]]+)\]\s*$", code)
                if source:
                    self.clocks.update(self.objects(f"[get_ports {source.group(1)}]", where))
            elif code.startswith("set_driving_cell"):
                match = re.fullmatch(r"set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)\s+(\[.*\])", code)
                if not match:
                    raise CheckError(f"{where}: unparsed driving cell line: {code}")
                for port in self.objects(match.group(3), where):
                    self.drivers[port] = (match.group(1), match.group(2))
            elif code.startswith("set_load"):
                match = re.fullmatch(r"set_load\s+([\d.]+)\s+(\[.*\])", code)
                if not match:
                    raise CheckError(f"{where}: unparsed load line: {code}")
                for port in self.objects(match.group(2), where):
                    self.loads[port] = float(match.group(1))

    def objects(self, text, where):
        directions = {"[all_inputs]": ("input", "inout"), "[all_outputs]": ("output", "inout")}
        if text in directions:
            return [port for port, (direction, *_) in self.ports.items() if direction in directions[text]]
        match = re.fullmatch(r"\[get_ports\s+(\{[^}]*\}|[^\s\]{}]+)\]", text)
        if not match:
            raise CheckError(f"{where}: unparsed object list {text}")
        found = []
        for name in match.group(1).strip("{}").split():
            matches = [port for port in self.ports if re.match(port_pattern(name), port)]
            if not matches:
                raise CheckError(f"{where}: {name} matches no port")
            found.extend(matches)
        return found


def config_value(entries, port, mode, key):
    """The first [[timing.port]] entry that matches the port and mode and sets the key binds."""
    for entry in entries:
        if "modes" in entry and mode not in entry["modes"]:
            continue
        names = entry.get("name", [])
        names = [names] if isinstance(names, str) else names
        if key in entry and any(fnmatch.fnmatchcase(port, name.replace("[", "[[]")) for name in names):
            return entry[key]
    return None


def read_config(path):
    """Modes and [[timing.port]] entries of a configuration, those of its included files first."""
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    modes = []
    entries = []
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        included_modes, included_entries = read_config(include)
        modes += included_modes
        entries += included_entries
    return modes + config.get("mode", []), entries + config.get("timing", {}).get("port", [])


def check_config(path, constraints):
    """Drivers and loads of each SDC against the configuration's entries for the modes that read it."""
    config_modes, entries = read_config(path)
    differences = []
    for sdc in constraints:
        modes = [mode["name"] for mode in config_modes
                 if os.path.normpath(sdc.path) in [os.path.normpath(file) for file in mode.get("sdc", [])]]
        if not modes:
            raise CheckError(f"{path}: no mode reads {sdc.path}")
        for mode in modes:
            for port, (cell, _) in sdc.drivers.items():
                driver = config_value(entries, port, mode, "driver")
                if driver != cell:
                    differences.append(f"{port} in {mode}: {cell} in the SDC, {driver} in the configuration")
            for port, load in sdc.loads.items():
                load_ff = config_value(entries, port, mode, "load_ff")
                if load_ff is None or abs(load_ff - load * 1000.0) > 1e-6:
                    differences.append(f"{port} in {mode}: load {load:g} pF in the SDC, {load_ff} fF in the configuration")
    if differences:
        raise CheckError(f"{path} and the SDCs disagree: " + "; ".join(differences))


def table_range(arcs, axis):
    values = [value for arc in arcs for table in arc.values() for value in getattr(table, axis)]
    return min(values), max(values)


def drive_in(corner, port, pad_pin, pad_cell, wire, board):
    """The board driver into the port net and the pad's input: a report line and the reasons it fails."""
    if port not in board.drivers:
        raise CheckError(f"{board.path}: no driving cell for {port}")
    cell, pin = board.drivers[port]
    library = corner.library_of(cell)
    pad_library = corner.library_of(pad_cell)
    load = wire + pad_library.capacitance(pad_cell, pad_pin) + board.loads.get(port, 0.0)
    driver_arcs = library.arcs(cell, pin)
    if not driver_arcs:
        raise CheckError(f"{library.path}: no delay arc into {cell}/{pin}")
    load_low, load_high = table_range(driver_arcs, "loads")
    edges = [value * library.swing[side] / pad_library.swing[side] for side, value in edge(driver_arcs, load).items()]
    pad_arcs = [arc for name, _ in subgroups(pad_library.cells[pad_cell], "pin") if name != pad_pin
                for arc in pad_library.arcs(pad_cell, name, related=pad_pin)]
    if not pad_arcs:
        raise CheckError(f"{pad_library.path}: no arc from {pad_cell}/{pad_pin} to the core")
    edge_low, edge_high = table_range(pad_arcs, "transitions")
    reasons = []
    if not load_low <= load <= load_high:
        reasons.append("load outside the driver's tables")
    if not edge_low <= min(edges) <= max(edges) <= edge_high:
        reasons.append("edge outside the pad's input tables")
    line = (f"in   {cell} into {load:6.3f} pF (tables {load_low:g} to {load_high:g}), edge {max(edges):.3f} ns "
            f"at {pad_cell} (tables {edge_low:g} to {edge_high:g})")
    return line, reasons


def drive_out(corner, port, pad_pin, pad_cell, wire, board):
    """The pad into the port net and the board's load: a report line and the reasons it fails."""
    if port not in board.loads:
        raise CheckError(f"{board.path}: no set_load on {port}")
    library = corner.library_of(pad_cell)
    own = library.capacitance(pad_cell, pad_pin) if library.direction(pad_cell, pad_pin) == "inout" else 0.0
    load = board.loads[port] + wire + own
    arcs = library.arcs(pad_cell, pad_pin, exclude=pad_pin)
    if not arcs:
        raise CheckError(f"{library.path}: no delay arc into {pad_cell}/{pad_pin}")
    low, high = table_range(arcs, "loads")
    reasons = [] if low <= load <= high else ["load outside the pad's output tables"]
    line = f"out  {pad_cell} into {load:6.3f} pF (tables {low:g} to {high:g}), edge {max(edge(arcs, load).values()):.3f} ns"
    return line, reasons


def read_pending(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "port-drive":
                rows[words[1].rstrip(":")] = line.strip()
    return rows


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="The port-net capacitance is read from the file that scripts/port_nets.py writes from the routed "
               "layout (make port-nets), never from a SPEF. An input passes when the load on its board driver "
               "(port net, pad pin and any set_load) lies within the driver's tables and the driver's edge, in "
               "the pad library's thresholds, within the range of input edges of the pad's tables. An output "
               "passes when the load on its pad (set_load, port net, and the pad pin itself if it is an inout) "
               "lies within the pad's output tables. Inouts are checked both ways. Each driver's own input edge "
               "is the fastest that its tables hold.")
    parser.add_argument("--sdc", nargs="+", required=True, help="every mode's SDC; they must agree on the board")
    parser.add_argument("--nets", required=True, help="port-net capacitance per corner, from scripts/port_nets.py")
    parser.add_argument("--corner", nargs="+", required=True, metavar="NAME=LIB[,LIB...]",
                        help="the standard-cell and pad libraries of each corner, named as in --nets")
    parser.add_argument("--config", help="sign-off configuration whose [[timing.port]] drivers and loads the SDCs must match")
    parser.add_argument("--pending", help="open-items list; a row 'port-drive PORT/SIDE/CORNER: reason' (globs allowed) names "
                        "known misses, which then leave the check OPEN instead of failed")
    arguments = parser.parse_args()

    misses = []
    checked = 0
    try:
        ports = read_nets(arguments.nets)
        constraints = [Constraints(path, ports) for path in arguments.sdc]
        board = constraints[0]
        for other in constraints[1:]:
            if other.drivers != board.drivers or other.loads != board.loads:
                raise CheckError(f"{other.path} and {board.path} give the ports different drivers or loads")
        if arguments.config:
            check_config(arguments.config, constraints)
        corners = [Corner(text) for text in arguments.corner]

        for corner in corners:
            for port, (direction, pad_pin, pad_cell, capacitance) in sorted(ports.items()):
                if corner.name not in capacitance:
                    raise CheckError(f"{arguments.nets}: no {corner.name} column for {port}")
                kind = "clock" if port in board.clocks else direction
                sides = {"input": [drive_in], "output": [drive_out], "inout": [drive_in, drive_out]}[direction]
                for side in sides:
                    line, reasons = side(corner, port, pad_pin, pad_cell, capacitance[corner.name], board)
                    verdict = "FAIL, " + " and ".join(reasons) if reasons else "ok"
                    print(f"{corner.name:16s} {port:11s} {kind:6s} {line}: {verdict}")
                    checked += 1
                    if reasons:
                        misses.append(f"{port}/{line.split()[0]}/{corner.name}")
    except CheckError as error:
        print(f"Port drive: FAIL, {error}")
        return 1
    rows = read_pending(arguments.pending) if arguments.pending else {}
    unlisted = [miss for miss in misses if not any(fnmatch.fnmatchcase(miss, row) for row in rows)]
    idle = [row for row in rows if not any(fnmatch.fnmatchcase(miss, row) for miss in misses)]
    if unlisted or idle:
        if unlisted:
            print(f"Port drive: FAIL, {len(unlisted)} of {checked} outside the tables: {', '.join(unlisted)}")
        if idle:
            print(f"Port drive: FAIL, pending rows with nothing under them: {', '.join(idle)}")
        return 1
    if misses:
        print(f"Port drive: OPEN, {len(misses)} of {checked} outside the tables, each under a row of "
              f"{arguments.pending}: {', '.join(misses)}")
        return 0
    print(f"Port drive: PASS, {checked} port directions at {len(corners)} corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
