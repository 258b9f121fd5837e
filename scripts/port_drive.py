#!/usr/bin/env python3
"""Board-side drive of the bidirectional pins against the pad views' table ranges.

The constraints model the host's driver on a port by set_driving_cell and its board load by
set_load. For every such port that has a pad, this check holds the load to the range of the
driver cell's delay tables and the driver's output transition at that load to the range of the
receiving pad's input tables, at each corner, so that no input delay is extrapolated.
"""

import argparse
import re
import sys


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


class Table:
    def __init__(self, body, where):
        index_1 = re.search(r"index_1\s*\(\s*\"([^\"]*)\"\s*\)", body)
        index_2 = re.search(r"index_2\s*\(\s*\"([^\"]*)\"\s*\)", body)
        values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
        if not (index_1 and index_2 and values):
            raise CheckError(f"{where}: table without index_1, index_2 or values")
        self.transitions = numbers(index_1.group(1))
        self.loads = numbers(index_2.group(1))
        rows = re.findall(r"\"([^\"]*)\"", values.group(1))
        self.values = [numbers(row) for row in rows]
        if len(self.values) != len(self.transitions) or any(len(row) != len(self.loads) for row in self.values):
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
        self.cells = dict(subgroups(group_body(self.text, library.end()), "cell"))
        units = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", self.text)
        time_unit = re.search(r"time_unit\s*:\s*\"([^\"]+)\"", self.text)
        if not units or not time_unit:
            raise CheckError(f"{path}: no capacitive_load_unit or time_unit")
        if (float(units.group(1)), units.group(2).lower()) != (1.0, "pf") or time_unit.group(1) != "1ns":
            raise CheckError(f"{path}: units {units.group(0)} and {time_unit.group(1)}, expected 1 pF and 1 ns")

    def pin(self, cell, pin):
        if cell not in self.cells:
            raise CheckError(f"{self.path}: no cell {cell}")
        pins = dict(subgroups(self.cells[cell], "pin"))
        if pin not in pins:
            raise CheckError(f"{self.path}: cell {cell} has no pin {pin}")
        return pins[pin]

    def arcs(self, cell, pin, related):
        tables = {}
        for _, timing in subgroups(self.pin(cell, pin), "timing"):
            related_pin = re.search(r"related_pin\s*:\s*\"?(\w+)\"?", timing)
            if not related_pin or related_pin.group(1) != related:
                continue
            for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                for _, body in subgroups(timing, kind):
                    tables[kind] = Table(body, f"{cell}/{pin} {kind}")
        missing = {"cell_rise", "cell_fall", "rise_transition", "fall_transition"} - set(tables)
        if missing:
            raise CheckError(f"{self.path}: {cell} {related} to {pin} lacks {', '.join(sorted(missing))}")
        return tables

    def optional(self, cell, pin, name):
        match = re.search(r"\b" + name + r"\s*:\s*([\d.eE+-]+)\s*;", self.pin(cell, pin))
        return float(match.group(1)) if match else None

    def default(self, name):
        match = re.search(r"\bdefault_" + name + r"\s*:\s*([\d.eE+-]+)\s*;", self.text)
        return float(match.group(1)) if match else None

    def attribute(self, cell, pin, name):
        match = re.search(r"\b" + name + r"\s*:\s*([\d.eE+-]+)\s*;", self.pin(cell, pin))
        if not match:
            raise CheckError(f"{self.path}: {cell}/{pin} has no {name}")
        return float(match.group(1))


def ports_of(text):
    """Expand a get_ports argument such as {spi_io[*]} into a pattern."""
    return [re.escape(name).replace(r"\*", ".*") for name in text.split()]


def read_constraints(path, pad_cells):
    """Driving cells and loads that the SDC gives the pins in pad_cells."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    drivers = {}
    load = None
    for number, line in enumerate(lines, 1):
        code = line.split("#", 1)[0].strip()
        if code.startswith("set_driving_cell") and "get_ports" in code:
            match = re.fullmatch(r"set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)\s+\[get_ports\s+(\{[^}]*\}|[^\s\]]+)\]", code)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed driving cell line: {code}")
            for pattern in ports_of(match.group(3).strip("{}")):
                drivers[pattern] = (match.group(1), match.group(2))
        elif code.startswith("set_load"):
            match = re.fullmatch(r"set_load\s+([\d.]+)\s+\[all_outputs\]", code)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed load line: {code}")
            load = float(match.group(1))
    if load is None:
        raise CheckError(f"{path}: no set_load on all_outputs")
    checked = {}
    for port in pad_cells:
        for pattern, driver in drivers.items():
            if re.fullmatch(pattern, port):
                checked[port] = driver
    if set(checked) != set(pad_cells):
        raise CheckError(f"{path}: no board driver for {', '.join(sorted(set(pad_cells) - set(checked)))}")
    return checked, load


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="the pad library at each corner")
    parser.add_argument("--port", nargs="+", required=True, help="PORT=PAD_CELL for each bidirectional pin")
    parser.add_argument("--extra-load", type=float, default=0.0,
                        help="load in pF added on top of the SDC's, to try a heavier board")
    arguments = parser.parse_args()

    failures = []
    try:
        pad_cells = dict(item.split("=", 1) for item in arguments.port)
        drivers, board_load = read_constraints(arguments.sdc, pad_cells)
        board_load += arguments.extra_load
        for path in arguments.lib:
            library = Library(path)
            corner = re.sub(r"^.*sg13g2_io_|\.lib$", "", path)
            for port, pad_cell in sorted(pad_cells.items()):
                driver, driver_pin = drivers[port]
                receiver_cap = library.attribute(pad_cell, "pad", "capacitance")
                load = board_load + receiver_cap
                related = "c2p"
                drive = library.arcs(driver, driver_pin, related)
                receive = library.arcs(pad_cell, "p2c", "pad")
                load_range = max(drive["rise_transition"].loads)
                input_transition = min(drive["rise_transition"].transitions)
                slew = max(drive[kind].at(input_transition, load) for kind in ("rise_transition", "fall_transition"))
                slew_range = max(receive["cell_rise"].transitions)
                pin_limit = library.optional(pad_cell, "pad", "max_transition") or library.default("max_transition")
                verdict = "ok"
                if load > load_range:
                    verdict = "FAIL, load beyond the driver's tables"
                elif slew > slew_range:
                    verdict = "FAIL, transition beyond the pad's input tables"
                if verdict != "ok":
                    failures.append(f"{corner} {port}")
                note = f" (over the pad pin's limit of {pin_limit:g} ns)" if pin_limit and slew > pin_limit else ""
                print(f"{corner:22s} {port:10s} {driver} into {pad_cell}: load {load:.3f} pF "
                      f"(tables to {load_range:g}), transition {slew:.3f} ns (tables to {slew_range:g}){note}: {verdict}")
    except CheckError as error:
        print(f"Port drive: FAIL, {error}")
        return 1
    if failures:
        print(f"Port drive: FAIL, {len(failures)} port and corner pairs outside the tables")
        return 1
    print("Port drive: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
