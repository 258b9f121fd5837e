#!/usr/bin/env python3
"""Current density of the supply straps and vias against the DC limits of the technology LEF."""

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# Grid bins of the shape indexes, in database units
STRAP_BIN = 20000
CELL_BIN = 4000

# The solver merges nodes closer than its node pitch (10 um at most), so the end
# of a via row can sit up to half of that away from the via's own metal.
VIA_REACH_UM = 5.0

ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class CheckError(Exception):
    pass


# LEF

def tokenize(text):
    tokens = re.findall(r'"[^"]*"|#[^\n]*|[^\s;]+|;', text)
    return [token for token in tokens if not token.startswith("#")]


def statement_end(tokens, index):
    while tokens[index] != ";":
        index += 1
    return index + 1


def block_end(tokens, index, name):
    while not (tokens[index].upper() == "END" and tokens[index + 1] == name):
        index += 1
    return index + 2


class Technology:
    def __init__(self):
        self.layers = []
        self.kind = {}
        self.limit = {}
        self.vias = {}
        self.macros = {}

    def layer_index(self, layer):
        return self.layers.index(layer)

    def cut_between(self, bottom, top):
        lower, upper = sorted((self.layers.index(bottom), self.layers.index(top)))
        between = self.layers[lower + 1:upper]
        if len(between) != 1 or self.kind[between[0]] != "CUT":
            raise CheckError(f"{bottom} and {top} are not joined by one cut layer")
        return between[0]


def read_lef_layer(technology, tokens, index, name):
    end = block_end(tokens, index, name)
    body = tokens[index:end - 2]
    technology.layers.append(name)
    position = 0
    while position < len(body):
        stop = statement_end(body, position) if ";" in body[position:] else len(body)
        words = [word.upper() for word in body[position:stop - 1]]
        if words and words[0] == "TYPE":
            technology.kind[name] = words[1]
        elif words and words[0] == "DCCURRENTDENSITY":
            if len(words) != 3 or words[1] != "AVERAGE":
                raise CheckError(f"LEF layer {name}: DCCURRENTDENSITY form {' '.join(words)} is not supported")
            technology.limit[name] = float(words[2])
        position = stop
    return end


def read_rects(words_list):
    """Layer rectangles of LAYER/RECT statements (microns)."""
    shapes = []
    layer = None
    for words in words_list:
        if not words:
            continue
        keyword = words[0].upper()
        if keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            values = words[1:]
            if values[0] == "MASK":
                values = values[2:]
            if "ITERATE" in values:
                raise CheckError("LEF RECT ITERATE is not supported")
            x1, y1, x2, y2 = (float(value) for value in values[:4])
            shapes.append((layer, ("rect", min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif keyword == "POLYGON":
            values = words[1:]
            if values[0] == "MASK":
                values = values[2:]
            if "ITERATE" in values:
                raise CheckError("LEF POLYGON ITERATE is not supported")
            points = [(float(values[i]), float(values[i + 1])) for i in range(0, len(values) - 1, 2)]
            shapes.append((layer, ("polygon", points)))
        elif keyword == "VIA":
            values = words[1:]
            if values[0] == "MASK":
                values = values[2:]
            if "ITERATE" in values:
                raise CheckError("LEF VIA ITERATE is not supported")
            shapes.append((None, ("via", float(values[0]), float(values[1]), values[2])))
    return shapes


def split_statements(tokens):
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    if current:
        statements.append(current)
    return statements


def read_lef_via(technology, tokens, index, name):
    end = block_end(tokens, index, name)
    statements = split_statements(tokens[index:end - 2])
    # A via given by rule parameters is left out, and a DEF that places one fails
    if not any(words and words[0].upper() == "VIARULE" for words in statements):
        technology.vias[name] = [(layer, shape) for layer, shape in read_rects(statements) if layer]
    return end


def read_lef_macro(technology, tokens, index, name):
    macro = {"size": (0.0, 0.0), "origin": (0.0, 0.0), "pins": {}}
    while not (tokens[index].upper() == "END" and tokens[index + 1] == name):
        word = tokens[index].upper()
        if word == "PIN":
            pin = tokens[index + 1]
            index += 2
            shapes = []
            while not (tokens[index].upper() == "END" and tokens[index + 1] == pin):
                if tokens[index].upper() == "PORT":
                    index += 1
                    port = []
                    while tokens[index].upper() != "END":
                        stop = statement_end(tokens, index)
                        port.append(tokens[index:stop - 1])
                        index = stop
                    index += 1
                    shapes.extend(read_rects(port))
                else:
                    index = statement_end(tokens, index)
            macro["pins"][pin] = shapes
            index += 2
        elif word == "OBS":
            index += 1
            while tokens[index].upper() != "END":
                index = statement_end(tokens, index)
            index += 1
        elif word == "SIZE":
            macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
            index = statement_end(tokens, index)
        elif word == "ORIGIN":
            macro["origin"] = (float(tokens[index + 1]), float(tokens[index + 2]))
            index = statement_end(tokens, index)
        else:
            index = statement_end(tokens, index)
    technology.macros[name] = macro
    return index + 2


NAMED_BLOCKS = ("VIARULE", "SITE", "NONDEFAULTRULE", "ARRAY")
PLAIN_BLOCKS = ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "IRDROP", "NOISETABLE",
                "CORRECTIONTABLE", "BEGINEXT")


def read_lef(technology, path):
    with open(path) as lef:
        tokens = tokenize(lef.read()) + ["END", "LIBRARY"]
    index = 0
    while index < len(tokens):
        word = tokens[index].upper()
        if word == "END" and tokens[index + 1].upper() == "LIBRARY":
            break
        if word == "LAYER":
            index = read_lef_layer(technology, tokens, index + 2, tokens[index + 1])
        elif word == "VIA":
            index = read_lef_via(technology, tokens, index + 2, tokens[index + 1])
        elif word == "MACRO":
            index = read_lef_macro(technology, tokens, index + 2, tokens[index + 1])
        elif word in NAMED_BLOCKS:
            index = block_end(tokens, index + 2, tokens[index + 1])
        elif word in PLAIN_BLOCKS:
            index = block_end(tokens, index + 1, "ENDEXT" if word == "BEGINEXT" else word)
        else:
            index = statement_end(tokens, index)


# DEF

def read_def_sections(path, wanted):
    sections = {name: [] for name in wanted}
    units = None
    section = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split(None, 2)
            if not words:
                continue
            if section:
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                else:
                    sections[section].append(line)
            elif words[0] == "UNITS":
                units = int(line.split()[3])
            elif words[0] in wanted:
                section = words[0]
    if units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    return units, {name: "".join(lines) for name, lines in sections.items()}


def def_statements(text):
    """Statements of a DEF section, without the mask numbers, which do not change the metal."""
    statements = []
    for words in split_statements(re.findall(r'"[^"]*"|[^\s;]+|;', text)):
        if not words or words[0] != "-":
            continue
        kept = []
        index = 0
        while index < len(words):
            if words[index] == "MASK":
                if kept and kept[-1] == "+":
                    kept.pop()
                index += 2
                continue
            kept.append(words[index])
            index += 1
        statements.append(kept)
    return statements


def points_in(words):
    points = []
    index = 0
    while index < len(words):
        if words[index] == "(":
            points.append((int(words[index + 1]), int(words[index + 2])))
            index = words.index(")", index) + 1
        else:
            index += 1
    return points


def box_of(first, second):
    return (min(first[0], second[0]), min(first[1], second[1]), max(first[0], second[0]), max(first[1], second[1]))


def options(words, start):
    """Option groups of a DEF statement, each a list beginning with its keyword."""
    groups = []
    for word in words[start:]:
        if word == "+":
            groups.append([])
        elif groups:
            groups[-1].append(word)
    return groups


def read_def_vias(technology, text):
    vias = {}
    for words in def_statements(text):
        name = words[1]
        params = {group[0]: group[1:] for group in options(words, 2) if group}
        if "VIARULE" in params:
            if "PATTERN" in params:
                raise CheckError(f"DEF via {name}: PATTERN is not supported")
            cut_width, cut_height = (int(value) for value in params["CUTSIZE"])
            bottom, cut, top = params["LAYERS"]
            space_x, space_y = (int(value) for value in params["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in params["ENCLOSURE"])
            rows, columns = (int(value) for value in params.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(value) for value in params.get("ORIGIN", ["0", "0"]))
            offsets = [int(value) for value in params.get("OFFSET", ["0", "0", "0", "0"])]
            half_x = (columns * cut_width + (columns - 1) * space_x) / 2
            half_y = (rows * cut_height + (rows - 1) * space_y) / 2
            vias[name] = {
                "bottom": bottom, "cut": cut, "top": top, "cuts": rows * columns,
                bottom: (origin_x + offsets[0] - half_x - bottom_x, origin_y + offsets[1] - half_y - bottom_y,
                         origin_x + offsets[0] + half_x + bottom_x, origin_y + offsets[1] + half_y + bottom_y),
                top: (origin_x + offsets[2] - half_x - top_x, origin_y + offsets[3] - half_y - top_y,
                      origin_x + offsets[2] + half_x + top_x, origin_y + offsets[3] + half_y + top_y),
            }
        else:
            shapes = []
            for group in options(words, 2):
                if group[0] == "RECT":
                    first, second = points_in(group)[:2]
                    shapes.append((group[1], ("rect",) + box_of(first, second)))
                elif group[0] == "POLYGON":
                    raise CheckError(f"DEF via {name}: POLYGON is not supported")
            vias[name] = via_from_shapes(technology, name, shapes)
    return vias


def via_from_shapes(technology, name, shapes):
    layers = {}
    cuts = 0
    for layer, shape in shapes:
        if technology.kind.get(layer) == "CUT":
            cut = layer
            cuts += 1
            continue
        box = layers.setdefault(layer, [shape[1], shape[2], shape[3], shape[4]])
        box[:] = [min(box[0], shape[1]), min(box[1], shape[2]), max(box[2], shape[3]), max(box[3], shape[4])]
    if cuts == 0 or len(layers) != 2:
        raise CheckError(f"via {name}: expected one cut layer and two metal layers")
    bottom, top = sorted(layers, key=technology.layer_index)
    return {"bottom": bottom, "cut": cut, "top": top, "cuts": cuts,
            bottom: tuple(layers[bottom]), top: tuple(layers[top])}


def lef_vias_in_units(technology, units):
    vias = {}
    for name, shapes in technology.vias.items():
        scaled = [(layer, ("rect",) + tuple(value * units for value in shape[1:]))
                  for layer, shape in shapes if shape[0] == "rect"]
        if len(scaled) != len(shapes):
            continue
        try:
            vias[name] = via_from_shapes(technology, name, scaled)
        except CheckError:
            continue
    return vias


def wire_box(start, end, width, start_extension, end_extension):
    half = width / 2
    (x1, y1), (x2, y2) = start, end
    if y1 == y2:
        if x1 > x2:
            x1, x2, start_extension, end_extension = x2, x1, end_extension, start_extension
        return (x1 - start_extension, y1 - half, x2 + end_extension, y1 + half)
    if x1 == x2:
        if y1 > y2:
            y1, y2, start_extension, end_extension = y2, y1, end_extension, start_extension
        return (x1 - half, y1 - start_extension, x1 + half, y2 + end_extension)
    raise CheckError(f"diagonal special wire from {start} to {end} is not supported")


def read_special_net(words, vias, technology):
    """Wires as (layer, box, width) and via placements as (name, x, y) of one SPECIALNETS statement."""
    wires = []
    placed = []
    index = 2
    count = len(words)
    while index < count:
        if words[index] != "+" or index + 1 >= count:
            index += 1
            continue
        keyword = words[index + 1]
        if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            index += 2
            if keyword == "SHIELD":
                index += 1
            while True:
                index = read_wire_path(words, index, vias, technology, wires, placed)
                if index < count and words[index] == "NEW":
                    index += 1
                    continue
                break
        elif keyword == "RECT":
            first, second = points_in(words[index + 3:index + 11])[:2]
            box = box_of(first, second)
            wires.append((words[index + 2], box, min(box[2] - box[0], box[3] - box[1])))
            index += 3
        elif keyword == "POLYGON":
            raise CheckError(f"special net {words[1]}: POLYGON is not supported")
        elif keyword == "VIA":
            name = words[index + 2]
            position = index + 3
            if words[position] in ORIENTATIONS:
                if words[position] != "N":
                    raise CheckError(f"special net {words[1]}: rotated via {name} is not supported")
                position += 1
            while position < count and words[position] == "(":
                placed.append((name, int(words[position + 1]), int(words[position + 2])))
                position += 4
            index = position
        else:
            index += 2
    return wires, placed


def read_wire_path(words, index, vias, technology, wires, placed):
    layer = words[index]
    width = int(words[index + 1])
    index += 2
    while index + 1 < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE"):
        index += 3
    previous = None
    previous_extension = 0
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else 0
            if previous is not None and width > 0 and (x, y) != previous:
                box = wire_box(previous, (x, y), width, previous_extension, extension)
                wires.append((layer, box, width))
            previous = (x, y)
            previous_extension = extension
            index = close + 1
        elif word in ("NEW", "+", ";"):
            return index
        else:
            if word not in vias:
                raise CheckError(f"via {word} is not defined in the DEF or the LEF in a form this check reads")
            if previous is None:
                raise CheckError(f"via {word} has no placement point")
            columns = rows = 1
            step_x = step_y = 0
            if index + 1 < len(words) and words[index + 1] == "DO":
                columns, rows = int(words[index + 2]), int(words[index + 4])
                step_x, step_y = int(words[index + 6]), int(words[index + 7])
                index += 7
            for column in range(columns):
                for row in range(rows):
                    placed.append((word, previous[0] + column * step_x, previous[1] + row * step_y))
            via = vias[word]
            if layer == via["bottom"]:
                layer = via["top"]
            elif layer == via["top"]:
                layer = via["bottom"]
            index += 1
    return index


def transform_macro(point, size, orientation):
    x, y = point
    width, height = size
    return {
        "N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
        "FN": (width - x, y), "FS": (x, height - y), "FW": (y, x), "FE": (height - y, width - x),
    }[orientation]


def transform_pin(point, orientation):
    x, y = point
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def on_die(point, placement):
    """A macro point in microns to database units on the die."""
    units, macro, orientation, x0, y0 = placement
    size = (macro["size"][0] * units, macro["size"][1] * units)
    local = ((point[0] + macro["origin"][0]) * units, (point[1] + macro["origin"][1]) * units)
    x, y = transform_macro(local, size, orientation)
    return (x + x0, y + y0)


def placed_shape(shape, placement):
    if shape[0] == "rect":
        return ("rect",) + box_of(on_die(shape[1:3], placement), on_die(shape[3:5], placement))
    return ("polygon", [on_die(point, placement) for point in shape[1]])


def read_cell_pins(technology, components_text, connections, units):
    """Pin shapes of the placed instances that the net's connection list names."""
    every_instance = set()
    by_instance = defaultdict(set)
    for instance, pin in connections:
        if instance == "*":
            every_instance.add(pin)
        else:
            by_instance[instance].add(pin)
    shapes = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S | re.M)
    placed = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    for match in pattern.finditer(components_text):
        instance, master, rest = match.groups()
        macro = technology.macros.get(master)
        if macro is None:
            continue
        wanted = set(by_instance.get(instance, ())) | (every_instance & set(macro["pins"]))
        if not wanted:
            continue
        where = placed.search(rest)
        if where is None:
            continue
        placement = (units, macro, where.group(3), int(where.group(1)), int(where.group(2)))
        for pin in wanted:
            if pin not in macro["pins"]:
                raise CheckError(f"instance {instance} ({master}) has no pin {pin}")
            for layer, shape in macro["pins"][pin]:
                if shape[0] == "via":
                    via = technology.vias.get(shape[3])
                    if via is None:
                        raise CheckError(f"pin via {shape[3]} of {master} is not in the LEF")
                    for via_layer, via_shape in via:
                        if technology.kind.get(via_layer) == "ROUTING":
                            moved = ("rect", via_shape[1] + shape[1], via_shape[2] + shape[2],
                                     via_shape[3] + shape[1], via_shape[4] + shape[2])
                            shapes.append((via_layer, placed_shape(moved, placement), f"{instance}/{pin}"))
                elif technology.kind.get(layer) == "ROUTING":
                    shapes.append((layer, placed_shape(shape, placement), f"{instance}/{pin}"))
    return shapes


def read_block_pins(pins_text, net):
    shapes = []
    for words in def_statements(pins_text):
        groups = options(words, 2)
        if not any(group[:2] == ["NET", net] for group in groups):
            continue
        ports = [[]]
        for group in groups:
            if group[0] == "PORT":
                ports.append([])
            else:
                ports[-1].append(group)
        for port in ports:
            layers = [group for group in port if group[0] == "LAYER"]
            places = [group for group in port if group[0] in ("PLACED", "FIXED", "COVER")]
            if any(group[0] in ("POLYGON", "VIA") for group in port):
                raise CheckError(f"pin {words[1]}: POLYGON or VIA ports are not supported")
            if not layers:
                continue
            if not places:
                raise CheckError(f"pin {words[1]} of {net} is not placed")
            place = places[0]
            x0, y0, orientation = int(place[2]), int(place[3]), place[5]
            for group in layers:
                first, second = (transform_pin(point, orientation) for point in points_in(group)[:2])
                box = box_of((first[0] + x0, first[1] + y0), (second[0] + x0, second[1] + y0))
                shapes.append((group[1], ("rect",) + box, f"pin {words[1]}"))
    return shapes


# Spatial index

class Grid:
    def __init__(self, step):
        self.step = step
        self.bins = defaultdict(list)
        self.items = []

    def add(self, box, item):
        number = len(self.items)
        self.items.append((box, item))
        step = self.step
        for column in range(int(box[0] // step), int(box[2] // step) + 1):
            for row in range(int(box[1] // step), int(box[3] // step) + 1):
                self.bins[(column, row)].append(number)

    def near(self, x, y):
        return self.bins.get((int(x // self.step), int(y // self.step)), ())


def inside(box, x, y, margin=1):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def inside_polygon(points, x, y):
    result = False
    count = len(points)
    for i in range(count):
        (x1, y1), (x2, y2) = points[i], points[(i + 1) % count]
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            result = not result
    return result


def box_distance(box, x, y):
    dx = max(box[0] - x, 0, x - box[2])
    dy = max(box[1] - y, 0, y - box[3])
    return math.hypot(dx, dy)


# Check

def net_of(path):
    name = os.path.basename(path)
    if not name.endswith(".current.csv"):
        raise CheckError(f"{path}: expected NET.current.csv")
    return name[:-len(".current.csv")]


def read_rows(path, technology, units):
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [field.strip() for field in header[:7]] != HEADER:
            raise CheckError(f"{path}: header is not {','.join(HEADER)}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != 7:
                raise CheckError(f"{path}:{number}: expected 7 fields, got {len(fields)}")
            try:
                values = [float(fields[i]) for i in (1, 2, 4, 5, 6)]
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed row {','.join(fields)}")
            if not all(math.isfinite(value) for value in values):
                raise CheckError(f"{path}:{number}: non-finite value in {','.join(fields)}")
            for layer in (fields[0], fields[3]):
                if technology.kind.get(layer) != "ROUTING":
                    raise CheckError(f"{path}:{number}: {layer} is not a routing layer of the LEF")
            x0, y0, x1, y1, current = values
            rows.append((fields[0], round(x0 * units), round(y0 * units),
                         fields[3], round(x1 * units), round(y1 * units), abs(current), number))
    if not rows:
        raise CheckError(f"{path}: no rows")
    return rows


def index_net(net, technology, def_data, units, use_cells):
    statement = def_data["nets"].get(net)
    if statement is None:
        raise CheckError(f"{net} is not a special net of the DEF")
    wires, placed = read_special_net(statement, def_data["vias"], technology)
    connections = []
    index = 2
    while index < len(statement) and statement[index] == "(":
        connections.append((statement[index + 1], statement[index + 2]))
        index = statement.index(")", index) + 1

    # Special wires and the metal of the special vias
    straps = defaultdict(lambda: Grid(STRAP_BIN))
    for layer, box, width in wires:
        straps[layer].add(box, width)
    vias = defaultdict(lambda: Grid(STRAP_BIN))
    reach = VIA_REACH_UM * units
    for name, x, y in placed:
        via = def_data["vias"][name]
        bottom_box = tuple(value + shift for value, shift in zip(via[via["bottom"]], (x, y, x, y)))
        top_box = tuple(value + shift for value, shift in zip(via[via["top"]], (x, y, x, y)))
        record = {"name": name, "x": x, "y": y, "cut": via["cut"], "cuts": via["cuts"],
                  "bottom": bottom_box, "top": top_box, "current": 0.0, "rows": 0}
        grown = (min(bottom_box[0], top_box[0]) - reach, min(bottom_box[1], top_box[1]) - reach,
                 max(bottom_box[2], top_box[2]) + reach, max(bottom_box[3], top_box[3]) + reach)
        vias[(via["bottom"], via["top"])].add(grown, record)
        for layer, box in ((via["bottom"], bottom_box), (via["top"], top_box)):
            straps[layer].add(box, min(box[2] - box[0], box[3] - box[1]))

    # Pins of the block and of the cells, pads and macros on the net
    cells = defaultdict(lambda: Grid(CELL_BIN))
    pin_shapes = read_block_pins(def_data["pins"], net)
    if use_cells:
        pin_shapes += read_cell_pins(technology, def_data["components"], connections, units)
    for layer, shape, owner in pin_shapes:
        if shape[0] == "rect":
            box = shape[1:]
        else:
            xs = [point[0] for point in shape[1]]
            ys = [point[1] for point in shape[1]]
            box = (min(xs), min(ys), max(xs), max(ys))
        cells[layer].add(box, (shape, min(box[2] - box[0], box[3] - box[1]), owner))
    return straps, vias, cells


def straps_at(straps, layer, x, y):
    grid = straps.get(layer)
    if grid is None:
        return []
    return [grid.items[number] for number in grid.near(x, y) if inside(grid.items[number][0], x, y)]


def cells_at(cells, layer, x, y):
    grid = cells.get(layer)
    if grid is None:
        return []
    found = []
    for number in grid.near(x, y):
        box, item = grid.items[number]
        if not inside(box, x, y):
            continue
        if item[0][0] == "polygon" and not inside_polygon(item[0][1], x, y):
            continue
        found.append(item)
    return found


def overlap(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def classify_segment(straps, cells, layer, start, end):
    """("strap", width) on special metal, ("cell", width, owner) through pin metal, or None."""
    at_start = straps_at(straps, layer, *start)
    at_end = straps_at(straps, layer, *end)
    common = [width for box, width in at_start if (box, width) in at_end]
    if common:
        return ("strap", max(common))
    if any(overlap(first[0], second[0]) for first in at_start for second in at_end):
        return ("strap", min(max(width for box, width in at_start), max(width for box, width in at_end)))

    # A row that leaves the special metal runs through the pin metal of a cell
    cells_start = cells_at(cells, layer, *start)
    cells_end = cells_at(cells, layer, *end)
    if not (cells_start or cells_end):
        return None
    if not (cells_start or at_start) or not (cells_end or at_end):
        return None
    widths = []
    for cell_side, strap_side in ((cells_start, at_start), (cells_end, at_end)):
        widths.append(max([item[1] for item in cell_side] + [width for box, width in strap_side]))
    owner = (cells_start or cells_end)[0][2]
    return ("cell", min(widths), owner)


def match_via(vias, units, bottom_point, bottom, top_point, top):
    grid = vias.get((bottom, top))
    if grid is None:
        return None
    best = None
    for number in set(grid.near(*bottom_point)) | set(grid.near(*top_point)):
        via = grid.items[number][1]
        distance = box_distance(via["bottom"], *bottom_point) + box_distance(via["top"], *top_point)
        if distance <= 2 * VIA_REACH_UM * units and (best is None or distance < best[0]):
            best = (distance, via)
    return best[1] if best else None


def check_net(net, rows, technology, def_data, units, use_cells):
    straps, vias, cells = index_net(net, technology, def_data, units, use_cells)
    worst = {}
    over = defaultdict(int)
    counts = defaultdict(int)
    in_cell = {}
    unmatched = []

    def judge(layer, ratio, where):
        counts[layer] += 1
        if ratio > 1.0:
            over[layer] += 1
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = (ratio, where)

    for row in rows:
        layer0, x0, y0, layer1, x1, y1, current, line = row
        if layer0 == layer1:
            found = classify_segment(straps, cells, layer0, (x0, y0), (x1, y1))
            if found is None:
                unmatched.append(row)
                continue
            ratio = current * 1e3 / (found[1] / units) / technology.limit[layer0]
            if found[0] == "strap":
                judge(layer0, ratio, (x0, y0, x1, y1, current, found[1] / units))
            else:
                count, largest, where = in_cell.get(layer0, (0, -1.0, None))
                if ratio > largest:
                    largest, where = ratio, (x0, y0, found[2])
                in_cell[layer0] = (count + 1, largest, where)
            continue

        bottom, top = sorted((layer0, layer1), key=technology.layer_index)
        points = {layer0: (x0, y0), layer1: (x1, y1)}
        via = match_via(vias, units, points[bottom], bottom, points[top], top)
        if via is None:
            unmatched.append(row)
            continue
        via["current"] += current
        via["rows"] += 1

    # The solver splits a wide via into groups of cuts with a row each: add them up
    via_count = 0
    for grid in vias.values():
        for box, via in grid.items:
            if not via["rows"]:
                continue
            via_count += 1
            ratio = via["current"] * 1e3 / via["cuts"] / technology.limit[via["cut"]]
            judge(via["cut"], ratio, (via["x"], via["y"], via["name"], via["current"], via["cuts"], via["rows"]))
    return worst, over, counts, in_cell, unmatched, via_count


def report_net(net, path, rows, result, technology, units):
    """Print one net's figures; return its worst (ratio, layer) and its failures."""
    worst, over, counts, in_cell, unmatched, via_count = result
    print(f"{net}: {len(rows)} rows, {via_count} vias matched")
    print(f"  {'layer':10} {'count':>7} {'J/Jmax':>7} {'over':>5} {'pin rows':>8} {'pin':>7}  worst strap or via")
    for layer in technology.layers:
        if layer not in worst and layer not in in_cell:
            continue
        ratio, where = worst.get(layer, (0.0, None))
        pin_rows, pin_ratio, pin_where = in_cell.get(layer, (0, 0.0, None))
        if where is None:
            text = ""
        elif technology.kind[layer] == "CUT":
            x, y, name, current, cuts, via_rows = where
            text = (f"{name} at ({x / units:.3f}, {y / units:.3f}): "
                    f"{current * 1e3:.4f} mA over {cuts} cuts ({via_rows} rows)")
        else:
            x0, y0, x1, y1, current, width = where
            text = (f"({x0 / units:.3f}, {y0 / units:.3f})-({x1 / units:.3f}, {y1 / units:.3f}): "
                    f"{current * 1e3:.4f} mA over {width:.3f} um")
        pins = f"{pin_rows:8d} {pin_ratio:7.4f}" if technology.kind[layer] == "ROUTING" else f"{'-':>8} {'-':>7}"
        print(f"  {layer:10} {counts[layer]:7d} {ratio:7.4f} {over[layer]:5d} {pins}  {text}")

    failures = []
    net_worst = max((worst[layer][0], layer) for layer in worst) if worst else (0.0, "none")
    net_over = sum(over.values())
    print(f"  {net} worst J/Jmax {net_worst[0]:.4f} on {net_worst[1]}, {net_over} over the limit")
    if net_over:
        failures.append(f"{net_over} over the limit on {net}")
    if in_cell:
        pin_ratio, layer = max((value[1], layer) for layer, value in in_cell.items())
        x, y, owner = in_cell[layer][2]
        print(f"  {net} rows through the pin metal of cells, pads, macros and block pins: "
              f"{sum(value[0] for value in in_cell.values())}, not judged; largest I/width over Jmax "
              f"{pin_ratio:.4f} on {layer} at ({x / units:.3f}, {y / units:.3f}) in {owner}")
    if unmatched:
        by_layer = defaultdict(int)
        for row in unmatched:
            by_layer[row[0] if row[0] == row[3] else f"{row[0]}-{row[3]}"] += 1
        print(f"  {net} unmatched rows: {len(unmatched)} ("
              + ", ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items())) + ")")
        for row in unmatched[:5]:
            print(f"    {path}:{row[7]}: {row[0]} ({row[1] / units:.4f}, {row[2] / units:.4f}) "
                  f"{row[3]} ({row[4] / units:.4f}, {row[5] / units:.4f}) {row[6]:.3e} A")
        failures.append(f"{len(unmatched)} unmatched rows on {net}")
    return net_worst, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF with the supply special nets")
    parser.add_argument("--lef", nargs="+", required=True,
                        help="technology LEF, then the LEFs of the cells, pads and macros on the nets")
    parser.add_argument("--current", nargs="+", required=True, help="NET.current.csv files of the IR analysis")
    arguments = parser.parse_args()

    failures = []
    overall = (0.0, "none", "none")
    try:
        for path in [arguments.def_path] + arguments.lef + arguments.current:
            if not os.path.isfile(path):
                raise CheckError(f"{path}: no such file")
        technology = Technology()
        for path in arguments.lef:
            read_lef(technology, path)
        units, sections = read_def_sections(arguments.def_path, ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"))
        vias = lef_vias_in_units(technology, units)
        vias.update(read_def_vias(technology, sections["VIAS"]))
        def_data = {
            "vias": vias,
            "nets": {words[1]: words for words in def_statements(sections["SPECIALNETS"])},
            "pins": sections["PINS"],
            "components": sections["COMPONENTS"],
        }

        for path in arguments.current:
            net = net_of(path)
            rows = read_rows(path, technology, units)
            for layer in {row[0] for row in rows if row[0] == row[3]}:
                if layer not in technology.limit:
                    raise CheckError(f"{layer} has no DCCURRENTDENSITY in the LEF")
            for layer in {technology.cut_between(row[0], row[3]) for row in rows if row[0] != row[3]}:
                if layer not in technology.limit:
                    raise CheckError(f"{layer} has no DCCURRENTDENSITY in the LEF")
            result = check_net(net, rows, technology, def_data, units, bool(technology.macros))
            net_worst, net_failures = report_net(net, path, rows, result, technology, units)
            failures += net_failures
            if net_worst[0] >= overall[0]:
                overall = (net_worst[0], net, net_worst[1])
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"error: {error}")
        print("strap current: FAIL (the check could not run)")
        return 2

    summary = f"worst J/Jmax {overall[0]:.4f} ({overall[1]} {overall[2]})"
    if failures:
        print(f"strap current: FAIL {summary}; " + "; ".join(failures))
        return 1
    print(f"strap current: PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
