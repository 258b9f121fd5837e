#!/usr/bin/env python3
"""Hand-off views held against the routed layout."""

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter, defaultdict

CORNERS = ("fast", "typ", "slow")
DESIGN = "wabash_corr"

# Masters that the netlist leaves out, as write_verilog -remove_cells is given them
REMOVED_MASTERS = ("bondpad_70x70", "sg13g2_Corner", "sg13g2_Filler*")

ORDERED_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
DELAY_TYPES = ("rising_edge", "falling_edge", "combinational", "combinational_rise",
               "combinational_fall", "three_state_enable", "three_state_disable",
               "min_clock_tree_path", "max_clock_tree_path")
EXAMPLE_ARCS = (("spi_io[0]", "spi_sclk", "falling_edge"), ("irq", "clk", "rising_edge"),
                ("clk", "-", "max_clock_tree_path"))


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def bits(name, msb, lsb):
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# Routed DEF

def def_statements(lines, section, path):
    """Statements of one DEF section, from its '- name' to its ';'."""
    statement = []
    for line in lines:
        text = line.strip()
        if text.startswith("END " + section):
            if statement:
                raise InputError(f"{path}: {section} ends inside a statement")
            return
        if not text:
            continue
        if not statement and not text.startswith("- "):
            raise InputError(f"{path}: unparsed line in {section}: {text[:80]}")
        statement.append(text)
        if text.endswith(";"):
            yield " ".join(statement)
            statement = []
    raise InputError(f"{path}: {section} has no END")


def read_def(path):
    design = {"pins": {}, "components": {}, "nets": {}, "special_nets": {}, "connections": {}}
    declared = {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words[1:] if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise InputError(f"{path}: DIEAREA is not one rectangle: {line.strip()}")
                design["die"] = numbers
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) == 3:
                section = words[0]
                declared[section] = int(words[1])
                for statement in def_statements(lines, section, path):
                    read_def_statement(design, section, statement, path)
    for key in ("name", "units", "die"):
        if key not in design:
            raise InputError(f"{path}: no {key.upper()} line")
    counted = {"COMPONENTS": "components", "PINS": "pins", "NETS": "nets", "SPECIALNETS": "special_nets"}
    for section, key in counted.items():
        if section not in declared:
            raise InputError(f"{path}: no {section} section")
        if declared[section] != len(design[key]):
            raise InputError(f"{path}: {section} declares {declared[section]} and holds {len(design[key])}")
    return design


def read_def_statement(design, section, statement, path):
    words = statement.split()
    name = plain(words[1])
    if section == "COMPONENTS":
        design["components"][name] = words[2]
    elif section == "PINS":
        fields = dict(zip(words, words[1:]))
        if "DIRECTION" not in fields:
            raise InputError(f"{path}: pin {name} has no DIRECTION")
        design["pins"][name] = (fields["DIRECTION"], fields.get("USE", "SIGNAL"))
    else:
        fields = dict(zip(words, words[1:]))
        routed = any(word in ("ROUTED", "FIXED", "COVER") for word in words)
        key = "nets" if section == "NETS" else "special_nets"
        design[key][name] = (fields.get("USE", "SIGNAL"), routed)
        if section == "NETS":
            design["connections"][name] = def_connections(words, name, path)


def def_connections(words, name, path):
    """The net's ( instance pin ) and ( PIN port ) pairs, up to its first '+'."""
    connections = set()
    position = 2
    while position < len(words) and words[position] not in ("+", ";"):
        if words[position] != "(" or position + 2 >= len(words):
            raise InputError(f"{path}: unparsed connection of net {name} near {words[position]}")
        connections.add((plain(words[position + 1]), plain(words[position + 2])))
        position = words.index(")", position) + 1
    return frozenset(connections)


# Kit LEF

def read_kit_classes(folder):
    classes = {}
    paths = sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".lef"))
    if not paths:
        raise InputError(f"{folder}: no LEF files")
    for path in paths:
        macro = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                classes[macro] = None
            elif words[:1] == ["CLASS"] and macro and classes[macro] is None:
                classes[macro] = " ".join(words[1:3])
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                if classes[macro] is None:
                    raise InputError(f"{path}: macro {macro} has no CLASS")
                macro = None
    return classes


# Abstract LEF

def read_abstract_lef(path):
    macros = {}
    macro = pin = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = macros[words[1]] = {"pins": {}}
        elif macro is None:
            continue
        elif words[0] == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise InputError(f"{path}: unparsed SIZE line: {line.strip()}")
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = plain(words[1])
            macro["pins"][pin] = {}
        elif pin and words[0] in ("DIRECTION", "USE"):
            macro["pins"][pin][words[0]] = words[1]
        elif pin and words == ["END", pin]:
            pin = None
    if DESIGN not in macros:
        raise InputError(f"{path}: no MACRO {DESIGN}")
    lef = macros[DESIGN]
    if "size" not in lef:
        raise InputError(f"{path}: MACRO {DESIGN} has no SIZE")
    for name, fields in lef["pins"].items():
        if "DIRECTION" not in fields:
            raise InputError(f"{path}: pin {name} has no DIRECTION")
    return lef


# Netlist

VERILOG_TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg")


def read_netlist(path):
    tokens = [token for token in VERILOG_TOKEN.findall(open(path).read())
              if not token.startswith(("//", "/*"))]
    try:
        return parse_netlist(tokens, path)
    except (ValueError, IndexError):
        raise InputError(f"{path}: ends inside a statement or has no endmodule")


def parse_netlist(tokens, path):
    modules = [index for index, token in enumerate(tokens) if token == "module"]
    if len(modules) != 1:
        raise InputError(f"{path}: {len(modules)} modules, one flat module expected")
    position = modules[0] + 1
    name = plain(tokens[position])
    position = tokens.index(";", position) + 1
    ports = {}
    instances = {}
    assigns = 0
    while tokens[position] != "endmodule":
        statement_end = tokens.index(";", position)
        head = tokens[position]
        if head in DECLARATIONS:
            declare(tokens[position + 1:statement_end], head, ports, path)
            position = statement_end + 1
        elif head == "assign":
            assigns += 1
            position = statement_end + 1
        else:
            position = instance(tokens, position, instances, path)
    return {"name": name, "ports": ports, "instances": instances, "assigns": assigns}


def declare(words, kind, ports, path):
    msb = lsb = None
    if words and words[0] == "[":
        if len(words) < 5 or words[2] != ":" or words[4] != "]":
            raise InputError(f"{path}: unparsed range in a {kind} declaration")
        msb, lsb = int(words[1]), int(words[3])
        words = words[5:]
    if kind not in ("input", "output", "inout"):
        return
    for word in words:
        if word == ",":
            continue
        if not re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", word):
            raise InputError(f"{path}: unparsed {kind} declaration near {word}")
        names = [plain(word)] if msb is None else bits(plain(word), msb, lsb)
        for port in names:
            ports[port] = kind.upper()


def instance(tokens, position, instances, path):
    cell = plain(tokens[position])
    position += 1
    if tokens[position] == "#":
        position = skip_parentheses(tokens, position + 1, path)
    name = plain(tokens[position])
    if tokens[position + 1] != "(":
        raise InputError(f"{path}: unparsed statement at {cell} {name}")
    position = skip_parentheses(tokens, position + 1, path)
    if tokens[position] != ";":
        raise InputError(f"{path}: instance {name} does not end with ';'")
    if name in instances:
        raise InputError(f"{path}: instance {name} appears twice")
    instances[name] = cell
    return position + 1


def skip_parentheses(tokens, position, path):
    if tokens[position] != "(":
        raise InputError(f"{path}: '(' expected near {tokens[position]}")
    depth = 0
    while True:
        token = tokens[position]
        depth += token == "("
        depth -= token == ")"
        position += 1
        if depth == 0:
            return position


# SPEF

SPEF_UNITS = {"*C_UNIT": {"FF": 1e-15, "PF": 1e-12}, "*R_UNIT": {"OHM": 1.0, "KOHM": 1e3}}


def read_spef(path):
    """Design name, and each net's total capacitance (F), summed resistance (ohm) and connections."""
    names = {}
    nets = {}
    units = {}
    design = None
    delimiter = ":"
    section = "header"
    open_net = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]
            if keyword == "*DESIGN":
                design = words[1].strip('"')
            elif keyword == "*DELIMITER":
                delimiter = words[1]
            elif keyword in SPEF_UNITS:
                scale = SPEF_UNITS[keyword].get(words[2].upper()) if len(words) == 3 else None
                if scale is None:
                    raise InputError(f"{path}:{number}: unparsed unit: {line.strip()}")
                units[keyword] = float(words[1]) * scale
            elif keyword == "*NAME_MAP":
                section = "names"
            elif keyword in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = "ports"
            elif keyword == "*D_NET":
                if open_net:
                    raise InputError(f"{path}:{number}: *D_NET {open_net} has no *END")
                if len(units) != len(SPEF_UNITS):
                    raise InputError(f"{path}:{number}: *D_NET before *C_UNIT and *R_UNIT")
                open_net = words[1]
                name = plain(names.get(open_net, open_net))
                if name in nets:
                    raise InputError(f"{path}:{number}: net {name} appears twice")
                net = {"cap": float(words[2]) * units["*C_UNIT"], "res": 0.0, "conn": set()}
                nets[name] = net
                section = "net"
            elif keyword == "*END":
                if not open_net:
                    raise InputError(f"{path}:{number}: *END outside a net")
                net["conn"] = frozenset(net["conn"])
                open_net = None
            elif keyword in ("*CONN", "*CAP", "*RES") and open_net:
                section = keyword
            elif open_net and section == "*CONN" and keyword == "*P" and len(words) >= 3:
                net["conn"].add(("PIN", plain(names.get(words[1], words[1]))))
            elif open_net and section == "*CONN" and keyword == "*I" and delimiter in words[1]:
                instance, _, pin = words[1].rpartition(delimiter)
                net["conn"].add((plain(names.get(instance, instance)), plain(pin)))
            elif open_net and section == "*RES" and len(words) == 4:
                net["res"] += float(words[3]) * units["*R_UNIT"]
            elif open_net and section == "*CAP" and len(words) in (3, 4):
                continue
            elif section == "names" and keyword.startswith("*") and len(words) == 2:
                names[keyword] = words[1]
            elif section == "header" and keyword.startswith("*"):
                continue
            elif section == "ports" and len(words) >= 2:
                continue
            else:
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if open_net:
        raise InputError(f"{path}: *D_NET {open_net} has no *END")
    if design is None:
        raise InputError(f"{path}: no *DESIGN line")
    return design, nets


# Liberty

# A character outside these forms becomes a token of its own, so that the parser stops on it
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"\\]+|\S', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    tokens = [token for token in LIBERTY_TOKEN.findall(open(path).read())
              if not token.startswith("/*") and token != "\\\n"]
    try:
        return parse_liberty(tokens, path)
    except (ValueError, IndexError):
        raise InputError(f"{path}: ends inside a statement")


def parse_liberty(tokens, path):
    stack = [Group("file", [])]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            if len(stack) < 2:
                raise InputError(f"{path}: unbalanced '}}'")
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            arguments = [word.strip('"') for word in tokens[position + 2:close] if word != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else None
            if after == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].complex[token].append(arguments)
                position = close + (2 if after == ";" else 1)
        else:
            raise InputError(f"{path}: unparsed Liberty near '{token}' (token {position})")
    if len(stack) != 1:
        raise InputError(f"{path}: {len(stack) - 1} groups not closed")
    libraries = stack[0].find("library")
    if len(libraries) != 1:
        raise InputError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(word) for word in text.replace("\\", " ").replace(",", " ").split()]


def liberty_cell(library, path):
    cells = [cell for cell in library.find("cell") if cell.arguments == [DESIGN]]
    if len(cells) != 1:
        raise InputError(f"{path}: {len(cells)} cells named {DESIGN}")
    return cells[0]


def liberty_pins(library, cell, path):
    """Pin name to direction, buses expanded, and pg_pin name to type."""
    types = {group.arguments[0]: group for group in library.find("type")}
    pins = {}
    for pin in cell.find("pin"):
        pins[plain(pin.arguments[0])] = pin.attributes.get("direction")
    for bus in cell.find("bus"):
        kind = types.get(bus.attributes.get("bus_type"))
        if kind is None:
            raise InputError(f"{path}: bus {bus.arguments[0]} has no type")
        width = bits(bus.arguments[0], int(kind.attributes["bit_from"]), int(kind.attributes["bit_to"]))
        inner = {plain(pin.arguments[0]): pin.attributes.get("direction", bus.attributes.get("direction"))
                 for pin in bus.find("pin")}
        for name in width:
            pins[name] = inner.get(name, bus.attributes.get("direction"))
    missing = [name for name, direction in pins.items() if direction is None]
    if missing:
        raise InputError(f"{path}: pins without direction: {missing}")
    supplies = {pin.arguments[0]: pin.attributes.get("pg_type") for pin in cell.find("pg_pin")}
    return pins, supplies


def liberty_tables(library, cell, path):
    """Every table of every timing group, keyed by pin, related pin, type, side and table."""
    templates = {}
    for template in library.find("lu_table_template"):
        templates[template.arguments[0]] = [numbers(template.complex[axis][0][0])
                                            for axis in ("index_1", "index_2") if axis in template.complex]
    tables = {}
    owners = [(pin.arguments[0], pin) for pin in cell.find("pin")]
    for bus in cell.find("bus"):
        owners.append((bus.arguments[0], bus))
        owners.extend((pin.arguments[0], pin) for pin in bus.find("pin"))
    for owner, group in owners:
        seen = Counter()
        for timing in group.find("timing"):
            side = "early" if "sdf_cond" in timing.attributes else "late"
            base = (plain(owner), timing.attributes.get("related_pin", "-"),
                    timing.attributes.get("timing_type", "combinational"),
                    timing.attributes.get("timing_sense", "-"), side)
            for table in timing.groups:
                key = base + (table.kind,)
                seen[key] += 1
                template = table.arguments[0] if table.arguments else "scalar"
                axes = [numbers(table.complex[axis][0][0]) for axis in ("index_1", "index_2")
                        if axis in table.complex]
                if not axes and template != "scalar":
                    if template not in templates:
                        raise InputError(f"{path}: table template {template} is not defined")
                    axes = templates[template]
                if "values" not in table.complex:
                    raise InputError(f"{path}: {key} has no values")
                values = [numbers(row) for row in table.complex["values"][0]]
                if len(axes) == 2:
                    shape = [len(axes[1])] * len(axes[0])
                else:
                    shape = [len(axes[0]) if axes else 1]
                if [len(row) for row in values] != shape:
                    raise InputError(f"{path}: {key} does not fit its template")
                tables[key + (seen[key],)] = (axes, values)
    return tables


def interpolate(axis, point):
    """Index of the segment that holds the point, and the weight of its upper end."""
    if len(axis) == 1:
        return 0, 0.0
    for index in range(len(axis) - 1):
        if axis[index] <= point <= axis[index + 1]:
            span = axis[index + 1] - axis[index]
            return index, 0.0 if span == 0 else (point - axis[index]) / span
    raise InputError(f"point {point} outside the index {axis}")


def value_at(table, point):
    axes, values = table
    if not axes:
        return values[0][0]
    if len(axes) == 1:
        index, weight = interpolate(axes[0], point[0])
        row = values[0]
        return row[index] if weight == 0 else row[index] * (1 - weight) + row[index + 1] * weight
    first, first_weight = interpolate(axes[0], point[0])
    second, second_weight = interpolate(axes[1], point[1])

    def along_second(row):
        line = values[row]
        return line[second] if second_weight == 0 else \
            line[second] * (1 - second_weight) + line[second + 1] * second_weight

    if first_weight == 0:
        return along_second(first)
    return along_second(first) * (1 - first_weight) + along_second(first + 1) * first_weight


def common_points(tables):
    """Breakpoints of all corners inside the range that every corner covers."""
    # The model writer turns a table that hardly changes with load into a scalar at some corners
    # and not at others. A scalar holds at every point, so it is compared at the others' points.
    indexed = [table for table in tables if table[0]]
    dimensions = len(indexed[0][0]) if indexed else 0
    if any(len(table[0]) != dimensions for table in indexed):
        return None
    tables = indexed
    grids = []
    for axis in range(dimensions):
        low = max(table[0][axis][0] for table in tables)
        high = min(table[0][axis][-1] for table in tables)
        grid = sorted({point for table in tables for point in table[0][axis] if low <= point <= high})
        if not grid:
            return None
        grids.append(grid)
    if dimensions == 0:
        return [()]
    if dimensions == 1:
        return [(point,) for point in grids[0]]
    return [(first, second) for first in grids[0] for second in grids[1]]


# Report

class Report:
    def __init__(self):
        self.failures = 0

    def info(self, text):
        print(f"  {text}")

    def check(self, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {text}")
        if not passed:
            self.failures += 1


def sample(names, count=3):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def compare_sets(report, expected, found, what, expected_label, found_label):
    missing = set(expected) - set(found)
    extra = set(found) - set(expected)
    report.check(not missing and not extra,
                 f"{what}: {len(found)} in {found_label}, {len(expected)} in {expected_label}"
                 + (f"; missing {len(missing)}: {sample(missing)}" if missing else "")
                 + (f"; extra {len(extra)}: {sample(extra)}" if extra else ""))


# Checks

def check_lef(report, layout, lef):
    units = layout["units"]
    x0, y0, x1, y1 = layout["die"]
    die = ((x1 - x0) / units, (y1 - y0) / units)
    report.check(lef["size"] == die and (x0, y0) == (0, 0),
                 f"LEF SIZE {lef['size'][0]:g} BY {lef['size'][1]:g} against DEF DIEAREA "
                 f"({x0} {y0}) ({x1} {y1}), {die[0]:g} by {die[1]:g} um")
    compare_sets(report, layout["pins"], lef["pins"], "LEF pins", "the DEF", "the LEF")
    wrong = [f"{name} {fields['DIRECTION']}/{layout['pins'][name][0]}"
             for name, fields in lef["pins"].items()
             if name in layout["pins"] and fields["DIRECTION"] != layout["pins"][name][0]]
    report.check(not wrong, f"LEF pin directions equal the DEF's ({len(lef['pins'])} pins)"
                 + (f"; differ: {sample(wrong)}" if wrong else ""))
    wrong = [name for name, fields in lef["pins"].items()
             if name in layout["pins"] and fields.get("USE", "SIGNAL") != layout["pins"][name][1]]
    report.check(not wrong, "LEF pin uses (signal, power, ground) equal the DEF's"
                 + (f"; differ: {sample(wrong)}" if wrong else ""))


def check_netlist(report, layout, netlist, classes):
    report.check(netlist["name"] == layout["name"],
                 f"netlist module {netlist['name']}, DEF design {layout['name']}")
    signal_pins = {name: fields[0] for name, fields in layout["pins"].items()
                   if fields[1] not in ("POWER", "GROUND")}
    supplies = sorted(set(layout["pins"]) - set(signal_pins))
    report.info(f"DEF supply pins {', '.join(supplies)} are not netlist ports (written without supplies)")
    compare_sets(report, signal_pins, netlist["ports"], "netlist ports", "the DEF's signal pins",
                 "the netlist")
    wrong = [f"{name} {direction}/{signal_pins[name]}" for name, direction in netlist["ports"].items()
             if name in signal_pins and direction != signal_pins[name]]
    report.check(not wrong, f"netlist port directions equal the DEF's"
                 + (f"; differ: {sample(wrong)}" if wrong else ""))

    unknown = sorted({master for master in layout["components"].values() if master not in classes})
    masters = set(layout["components"].values())
    report.check(not unknown, f"every DEF master has a kit LEF ({len(masters)} masters)"
                 + (f"; without: {sample(unknown)}" if unknown else ""))

    def removed(master):
        return any(fnmatch.fnmatchcase(master, pattern) for pattern in REMOVED_MASTERS)

    kept = {name: master for name, master in layout["components"].items() if not removed(master)}
    by_pattern = Counter(next(pattern for pattern in REMOVED_MASTERS if fnmatch.fnmatchcase(master, pattern))
                         for master in layout["components"].values() if removed(master))
    for pattern in REMOVED_MASTERS:
        in_netlist = sum(fnmatch.fnmatchcase(cell, pattern) for cell in netlist["instances"].values())
        report.check(in_netlist == 0, f"removed from the netlist: {pattern}, "
                     f"{by_pattern[pattern]} in the DEF, {in_netlist} in the netlist")
    layout_classes = Counter(classes.get(master, "unknown") for master in kept.values())
    netlist_classes = Counter(classes.get(cell, "unknown") for cell in netlist["instances"].values())
    taps = sum(kind == "CORE WELLTAP" for kind in classes.values())
    notes = {"CORE SPACER": "fill, physical only", "CORE ANTENNACELL": "antenna diodes, physical only",
             "CORE WELLTAP": f"taps, physical only, {taps} such masters in the kit"}
    for kind in sorted(set(layout_classes) | set(netlist_classes) | set(notes)):
        note = f" ({notes[kind]})" if kind in notes else ""
        report.info(f"class {kind}{note}: {layout_classes[kind]} in the DEF, "
                    f"{netlist_classes[kind]} in the netlist")
    compare_sets(report, kept, netlist["instances"], "netlist instances", "the DEF less the removed kinds",
                 "the netlist")
    wrong = [f"{name} {cell}/{kept[name]}" for name, cell in netlist["instances"].items()
             if name in kept and cell != kept[name]]
    report.check(not wrong, f"netlist masters equal the DEF's"
                 + (f"; differ: {sample(wrong)}" if wrong else ""))
    report.info(f"{netlist['assigns']} assign statements in the netlist")


def check_spef(report, layout, path, label):
    design, nets = read_spef(path)
    names = set(nets)
    report.check(design == layout["name"], f"SPEF {label}: *DESIGN {design}")
    routed = {name for name, (use, is_routed) in layout["nets"].items()
              if is_routed and use not in ("POWER", "GROUND")}
    unrouted = {name for name, (use, is_routed) in layout["nets"].items()
                if not is_routed and use not in ("POWER", "GROUND")}
    special = {name for name, (use, is_routed) in layout["special_nets"].items()
               if use not in ("POWER", "GROUND")}
    supplies = set(layout["nets"]) - routed - unrouted | set(layout["special_nets"]) - special
    report.info(f"DEF nets: {len(routed)} routed signal and clock, {len(unrouted)} unrouted, "
                f"{len(special)} special signal (pad to bond pad), {len(supplies)} supply")
    compare_sets(report, routed, names - unrouted - special, f"SPEF {label} *D_NET of routed signal nets",
                 "the DEF", "the SPEF")
    report.check(not names & supplies, f"SPEF {label} holds no supply net ({len(names & supplies)} found)")
    report.info(f"unrouted DEF nets with a *D_NET: {len(names & unrouted)} of {len(unrouted)}")
    report.info(f"special signal nets with a *D_NET: {len(names & special)} of {len(special)}"
                + ("" if names & special else ", so these carry pin loads only"))
    held = sorted(routed & names)
    wrong = [name for name in held if nets[name]["conn"] != layout["connections"][name]]
    report.check(not wrong, f"SPEF {label} connections equal the DEF's: {len(held) - len(wrong)} of "
                 f"{len(held)} routed nets" + (f"; differ: {sample(wrong)}" if wrong else ""))
    return nets


def check_corner_rc(report, spefs):
    """Capacitance and resistance of the corners' SPEFs, min RC at fast and max RC at slow."""
    nets = [set(spefs[corner]) for corner in CORNERS]
    common = set.intersection(*nets)
    report.check(all(names == common for names in nets),
                 f"SPEF corners hold the same nets: {len(common)} in all, "
                 f"{len(set.union(*nets) - common)} in some only")
    for quantity, label, unit, scale, strict in (("cap", "capacitance", "pF", 1e12, True),
                                                 ("res", "resistance", "kohm", 1e-3, False)):
        totals = [sum(spefs[corner][name][quantity] for name in common) for corner in CORNERS]
        ordered = totals[0] < totals[1] < totals[2] if strict else totals[0] <= totals[1] <= totals[2]
        relation = "<" if strict else "<="
        figures = ", ".join(f"{corner} {total * scale:.2f} {unit}" for corner, total in zip(CORNERS, totals))
        report.check(ordered, f"SPEF total {label} ordered fast {relation} typ {relation} slow: {figures}")
        if totals[1] > 0:
            report.info(f"total {label} against typ: fast {totals[0] / totals[1]:.3f}, "
                        f"slow {totals[2] / totals[1]:.3f}")
        fast, typ, slow = (spefs[corner] for corner in CORNERS)
        wrong = [name for name in common
                 if not fast[name][quantity] <= typ[name][quantity] <= slow[name][quantity]]
        report.check(not wrong, f"SPEF {label} of every net ordered fast <= typ <= slow: "
                     f"{len(common) - len(wrong)} of {len(common)} nets agree"
                     + (f"; disagree: {sample(wrong)}" if wrong else ""))
    for name in sorted(common, key=lambda name: -spefs["typ"][name]["cap"])[:3]:
        report.info(f"net {name}: " + ", ".join(
            f"{corner} {spefs[corner][name]['cap'] * 1e15:.2f} fF {spefs[corner][name]['res']:.1f} ohm"
            for corner in CORNERS))


def check_liberty(report, lef, paths):
    tables = {}
    for corner in CORNERS:
        path = paths[corner]
        library = read_liberty(path)
        cell = liberty_cell(library, path)
        pins, supplies = liberty_pins(library, cell, path)
        signal = {name: fields["DIRECTION"].lower() for name, fields in lef["pins"].items()
                  if fields.get("USE", "SIGNAL") not in ("POWER", "GROUND")}
        power = {name: {"POWER": "primary_power", "GROUND": "primary_ground"}[fields["USE"]]
                 for name, fields in lef["pins"].items() if fields.get("USE") in ("POWER", "GROUND")}
        compare_sets(report, signal, pins, f"Liberty {corner} pins", "the LEF", "the Liberty")
        wrong = [f"{name} {direction}/{signal[name]}" for name, direction in pins.items()
                 if name in signal and direction != signal[name]]
        report.check(not wrong, f"Liberty {corner} pin directions equal the LEF's"
                     + (f"; differ: {sample(wrong)}" if wrong else ""))
        wrong = sorted(set(power.items()) ^ set(supplies.items()))
        report.check(not wrong, f"Liberty {corner} pg_pins equal the LEF's supply pins ({len(supplies)})"
                     + (f"; differ: {wrong}" if wrong else ""))
        tables[corner] = liberty_tables(library, cell, path)
        report.info(f"Liberty {corner}: {os.path.basename(path)}, nom_voltage "
                    f"{library.attributes.get('nom_voltage')}, nom_temperature "
                    f"{library.attributes.get('nom_temperature')}, {len(tables[corner])} tables")

    keys = [set(tables[corner]) for corner in CORNERS]
    common = set.intersection(*keys)
    only = set.union(*keys) - common
    report.check(not only, f"Liberty tables common to all corners: {len(common)}"
                 + (f"; in some corners only: {len(only)}, {sample('/'.join(map(str, key)) for key in only)}"
                    if only else ""))
    ordered = sorted(key for key in common if in_corner_order(key))
    constraints = sorted(key for key in common if not in_corner_order(key))
    kinds = Counter(f"{key[2]} {key[5]}" for key in ordered)
    report.info("held to corner order: "
                + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    disordered, unmatched = corner_order(tables, ordered)
    report.check(not unmatched, f"tables with a common index range: {len(ordered) - len(unmatched)} "
                 f"of {len(ordered)}" + (f"; none for {sample('/'.join(map(str, key)) for key in unmatched)}"
                                         if unmatched else ""))
    report.check(ordered and not disordered,
                 "delays, slews and minimum periods ordered fast < typ < slow: "
                 f"{len(ordered) - len(disordered)} of {len(ordered)} tables agree, "
                 f"{len(disordered)} disagree")
    for key, point, values in disordered[:10]:
        report.info(f"{key[0]} from {key[1]} {key[2]} {key[4]} {key[5]} at {point}: "
                    + ", ".join(f"{corner} {value:.4f}" for corner, value in zip(CORNERS, values)))
    loose, unmatched = corner_order(tables, constraints)
    report.info(f"setup, hold and pulse-width tables, not held to corner order: {len(constraints)}, of which "
                f"{len(loose)} are out of order and {len(unmatched)} have no common index range. Each is a data "
                "delay less a clock latency, and both grow towards the slow corner.")
    for pin, related, kind in EXAMPLE_ARCS:
        for key in ordered:
            if key[:3] == (pin, related, kind) and key[4:6] == ("late", "cell_rise"):
                corner_tables = [tables[corner][key] for corner in CORNERS]
                point = common_points(corner_tables)[0]
                values = [value_at(table, point) for table in corner_tables]
                report.info(f"{pin} from {related} {kind} cell_rise at {point}: "
                            + ", ".join(f"{corner} {value:.3f}" for corner, value in zip(CORNERS, values)))
                break
        else:
            report.info(f"no late cell_rise table for {pin} from {related} {kind}")


VOLTAGE_MAP = re.compile(r"voltage_map\s*\(\s*(\w+)\s*,\s*([-0-9.eE+]+)\s*\)")


def check_supplies(report, models, pad_libraries):
    for corner in CORNERS:
        library = read_liberty(models[corner])
        cell = liberty_cell(library, models[corner])
        model_map = {arguments[0]: float(arguments[1]) for arguments in library.complex["voltage_map"]}
        pad_map = {name.lower(): float(volts)
                   for name, volts in VOLTAGE_MAP.findall(open(pad_libraries[corner]).read())}
        wrong = []
        found = []
        for pin in cell.find("pg_pin"):
            name = pin.arguments[0]
            rail = pin.attributes.get("voltage_name")
            if name.lower() not in pad_map:
                wrong.append(f"{name} has no rail in {os.path.basename(pad_libraries[corner])}")
            elif rail not in model_map:
                wrong.append(f"{name} has no voltage_map entry ({rail})")
            elif abs(model_map[rail] - pad_map[name.lower()]) > 1e-6:
                wrong.append(f"{name} {model_map[rail]:g} V, pad library {pad_map[name.lower()]:g} V")
            else:
                found.append(f"{name} {model_map[rail]:g} V")
        report.check(found and not wrong,
                     f"Liberty {corner} supplies at the {corner} pad library's voltages: "
                     + (", ".join(found) if found else "none")
                     + (f"; differ: {', '.join(wrong)}" if wrong else ""))


def in_corner_order(key):
    if key[2] in DELAY_TYPES:
        return key[5] in ORDERED_TABLES
    return key[2] == "minimum_period"


def corner_order(tables, keys):
    """Tables whose values break fast < typ < slow at some common index point, and tables with none."""
    disordered = []
    unmatched = []
    for key in keys:
        corner_tables = [tables[corner][key] for corner in CORNERS]
        points = common_points(corner_tables)
        if points is None:
            unmatched.append(key)
            continue
        for point in points:
            values = [value_at(table, point) for table in corner_tables]
            if not values[0] < values[1] < values[2]:
                disordered.append((key, point, values))
                break
    return disordered, unmatched


def check_sdc(report, handoff, model, source):
    original = open(source).read()
    report.check(open(handoff).read() == original, f"hand-off SDC {handoff} equals {source}")
    lines = original.split("\n")
    kept = [line for line in lines if not re.match(r"\s*set_driving_cell\s", line)]
    model_text = open(model).read()
    report.check(model_text == "\n".join(kept) and "set_driving_cell" not in model_text,
                 f"model SDC {model} equals {source} less its {len(lines) - len(kept)} "
                 "set_driving_cell lines")


def main():
    global DESIGN
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--kit-lef", required=True, help="folder of the kit's LEF files")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--sdc", required=True, help="the functional SDC that the views copy")
    parser.add_argument("--shift-sdc", required=True, help="the scan shift SDC that the views copy")
    parser.add_argument("--design", default=DESIGN, help="the top's name, which names the view files")
    parser.add_argument("--pad-liberty", nargs=3, required=True, metavar="CORNER=FILE",
                        help="the kit's pad library of each corner (fast, typ, slow), for the supplies")
    arguments = parser.parse_args()
    views = arguments.views
    DESIGN = arguments.design

    report = Report()
    try:
        print(f"Hand-off views in {views} against {arguments.def_file}")
        layout = read_def(arguments.def_file)
        classes = read_kit_classes(arguments.kit_lef)
        report.info(f"DEF: {len(layout['components'])} components, {len(layout['pins'])} pins, "
                    f"{len(layout['nets'])} nets, {len(layout['special_nets'])} special nets")

        lef = read_abstract_lef(os.path.join(views, f"{DESIGN}.lef"))
        check_lef(report, layout, lef)

        check_netlist(report, layout, read_netlist(os.path.join(views, f"{DESIGN}.v")), classes)

        single = os.path.join(views, f"{DESIGN}.spef")
        report.check(not os.path.exists(single), f"no SPEF for every corner at once ({single})")
        spefs = {corner: check_spef(report, layout, os.path.join(views, f"{DESIGN}_{corner}.spef"), corner)
                 for corner in CORNERS}
        check_corner_rc(report, spefs)

        models = {corner: os.path.join(views, f"{DESIGN}_{corner}.lib") for corner in CORNERS}
        check_liberty(report, lef, models)
        pad_libraries = dict(item.split("=", 1) for item in arguments.pad_liberty)
        if sorted(pad_libraries) != sorted(CORNERS):
            raise InputError(f"--pad-liberty names {sorted(pad_libraries)}, not {sorted(CORNERS)}")
        check_supplies(report, models, pad_libraries)

        check_sdc(report, os.path.join(views, f"{DESIGN}.sdc"), os.path.join(views, "func_model.sdc"),
                  arguments.sdc)
        shift = os.path.join(views, f"{DESIGN}_shift.sdc")
        report.check(open(shift).read() == open(arguments.shift_sdc).read(),
                     f"hand-off SDC {shift} equals {arguments.shift_sdc}")
    except (InputError, OSError, KeyError, ValueError, IndexError, TypeError) as error:
        print(f"FAIL the check could not run: {type(error).__name__}: {error}")
        return 1

    if report.failures:
        print(f"Views check: {report.failures} mismatch(es)")
        return 1
    print("Views check: the views match the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
