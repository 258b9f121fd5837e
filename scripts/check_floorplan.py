#!/usr/bin/env python3
"""Floorplan and scan targets, held against the placed design and the flow's settings."""

import argparse
import os
import re
import sys
from collections import defaultdict

ROW_HEIGHT = 3.78
ORIENTATIONS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S", "R90": "W", "R270": "E"}
SIDES = ("north", "west", "east", "south")


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# Settings

def read_settings(paths):
    """Top-level `set name value` and `set name {...}` lines of the flow's Tcl files."""
    settings = {}
    commands = []
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^set (\w+) \{(.*?)^\}", text, re.M | re.S):
            settings[match.group(1)] = match.group(2).split()
        for match in re.finditer(r"^set (\w+) ([^\s{\[]+)\s*$", text, re.M):
            settings[match.group(1)] = match.group(2)
        commands += re.findall(r"^\s*(set_routing_layers .*)$", text, re.M)
    return settings, commands


def setting(settings, name):
    if name not in settings:
        raise InputError(f"setting {name} not found in the flow's scripts")
    return settings[name]


# LEF and DEF

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.exists(path):
            raise InputError(f"LEF {path} not found")
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                sizes[macro] = {"class": None, "size": None}
            elif macro and words[0] == "CLASS" and sizes[macro]["class"] is None:
                sizes[macro]["class"] = words[1].rstrip(";")
            elif macro and words[0] == "SIZE":
                sizes[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def read_lef_layers(path):
    """Routing layers of the technology LEF, lowest first, and the row height of CoreSite."""
    layers = []
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and words[:2] == ["TYPE", "ROUTING"]:
            layers.append(layer)
        elif words[:1] == ["END"]:
            layer = None
    return layers


def read_row_height(path):
    match = re.search(r"SITE\s+CoreSite.*?SIZE\s+\S+\s+BY\s+(\S+)", open(path).read(), re.S)
    if not match:
        raise InputError(f"{path} has no CoreSite")
    return float(match.group(1))


def read_def(path):
    if not os.path.exists(path):
        raise InputError(f"DEF {path} not found")
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path} has no COMPONENTS section")
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name] = {
            "master": master,
            "location": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "orientation": place.group(4) if place else None,
        }
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path} has no NETS section")
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*- (\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, rest = match.groups()
        body = rest.split("+")[0]
        nets[name] = {
            "pins": re.findall(r"\( (\S+) (\S+) \)", body),
            "layers": set(re.findall(r"(?:ROUTED|NEW) (\S+)", rest)),
        }
    return {"die": die, "rows": rows, "components": components, "nets": nets}


def box_of(component, sizes):
    width, height = sizes[component["master"]]["size"]
    if component["orientation"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def core_box(design):
    if not design["rows"]:
        raise InputError("the DEF has no rows")
    left = min(row[0] for row in design["rows"])
    bottom = min(row[1] for row in design["rows"])
    right = max(row[0] + row[2] for row in design["rows"])
    top = max(row[1] for row in design["rows"]) + ROW_HEIGHT
    return (left, bottom, right, top)


def area_by_class(design, sizes):
    cells = 0.0
    macros = 0.0
    for name, component in design["components"].items():
        info = sizes.get(component["master"])
        if info is None:
            raise InputError(f"no LEF for {component['master']} of {name}")
        width, height = info["size"]
        if info["class"] == "CORE":
            cells += width * height
        elif info["class"] == "BLOCK":
            macros += width * height
    return cells, macros


# Checks

class Report:
    def __init__(self):
        self.failures = 0

    def info(self, text):
        print(f"  {text}")

    def check(self, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {text}")
        if not passed:
            self.failures += 1


def check_utilization(report, floorplan, placed, sizes, target, outline):
    core = core_box(floorplan)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells, macros = area_by_class(floorplan, sizes)
    start = (cells + macros) / core_area
    report.info(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {core_area:.0f} um2 "
                f"(die {floorplan['die'][2]:.0f} x {floorplan['die'][3]:.0f} um)")
    report.info(f"floorplan: cells {cells:.0f} um2, macros {macros:.0f} um2")
    if outline:
        # A frozen outline holds the core, so the logic may only fill it less
        report.check(abs(core[2] - core[0] - outline[0]) <= 0.005 and abs(core[3] - core[1] - outline[1]) <= 0.005,
                     f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, frozen outline "
                     f"{outline[0]:.2f} x {outline[1]:.2f} um")
        report.check(start <= target + 0.005,
                     f"starting utilization {100 * start:.1f} % of the frozen core, at most the "
                     f"{100 * target:.0f} % it was sized for ({100 * (start - target):+.1f} points)")
    else:
        report.check(abs(start - target) <= 0.005,
                     f"starting utilization {100 * start:.1f} % of the core, target {100 * target:.0f} %")
    cells, macros = area_by_class(placed, sizes)
    report.info(f"placed: cells {cells:.0f} um2, utilization {100 * (cells + macros) / core_area:.1f} % "
                f"of the core")
    width = core[2] - core[0]
    height = core[3] - core[1]
    report.check(abs(width - height) <= ROW_HEIGHT, f"square core ({width:.2f} x {height:.2f} um)")


def find_macros(placed, sizes, plan):
    macros = {}
    for name, component in placed["components"].items():
        if sizes[component["master"]]["class"] != "BLOCK":
            continue
        for instance in plan:
            if re.search(rf"(^|[./]){instance}[./]u_ram$", unescape(name)):
                macros.setdefault(instance, []).append(name)
    return macros


def check_macros(report, placed, sizes, plan, halo):
    core = core_box(placed)
    middle_x = (core[0] + core[2]) / 2
    middle_y = (core[1] + core[3]) / 2
    found = find_macros(placed, sizes, plan)
    boxes = {}
    for instance, (corner, orientation) in plan.items():
        names = found.get(instance, [])
        if len(names) != 1:
            report.check(False, f"{instance}: {len(names)} SRAM instances found")
            continue
        component = placed["components"][names[0]]
        box = box_of(component, sizes)
        boxes[instance] = box
        expected = ORIENTATIONS[orientation]
        report.check(component["orientation"] == expected,
                     f"{instance} orientation {component['orientation']}, planned {orientation} ({expected})")
        centre_x = (box[0] + box[2]) / 2
        centre_y = (box[1] + box[3]) / 2
        actual = ("north" if centre_y > middle_y else "south") + "_" + ("east" if centre_x > middle_x else "west")
        report.check(actual == corner, f"{instance} in the {actual} quarter, planned {corner}")
        inside = core[0] - 1e-3 <= box[0] and box[2] <= core[2] + 1e-3 and \
            core[1] - 1e-3 <= box[1] and box[3] <= core[3] + 1e-3
        report.check(inside, f"{instance} inside the core")
        x, y = component["location"]
        report.check(round(x * 1000) % 5 == 0 and round(y * 1000) % 5 == 0,
                     f"{instance} on the 0.005 um manufacturing grid")

    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            apart = a[2] <= b[0] or b[2] <= a[0] or a[3] <= b[1] or b[3] <= a[1]
            if not apart:
                report.check(False, f"{first} overlaps {second}")

    unplaced = [unescape(name) for name, component in placed["components"].items()
                if sizes[component["master"]]["class"] == "CORE" and component["location"] is None]
    report.check(not unplaced, f"every standard cell placed ({len(unplaced)} not"
                 f"{': ' + ', '.join(unplaced[:5]) if unplaced else ''})")

    violations = []
    for name, component in placed["components"].items():
        if sizes[component["master"]]["class"] != "CORE" or component["location"] is None:
            continue
        cell = box_of(component, sizes)
        for instance, box in boxes.items():
            if cell[0] < box[2] + halo - 1e-3 and cell[2] > box[0] - halo + 1e-3 and \
                    cell[1] < box[3] + halo - 1e-3 and cell[3] > box[1] - halo + 1e-3:
                violations.append(f"{unescape(name)} near {instance}")
    report.check(not violations, f"no standard cell within the {halo} um halo of a macro "
                 f"({len(violations)} found{': ' + ', '.join(violations[:5]) if violations else ''})")
    return boxes


def check_channels(report, placed, sizes, boxes, halo):
    pairs = {"north-west": ("u_sb1", "u_sb0"), "south-east": ("u_hist", "u_acc")}
    for channel, (lower, upper) in pairs.items():
        if lower not in boxes or upper not in boxes:
            report.check(False, f"{channel} pin channel: its macros are missing")
            continue
        left = max(boxes[lower][0], boxes[upper][0])
        right = min(boxes[lower][2], boxes[upper][2])
        bottom = boxes[lower][3] + halo
        top = boxes[upper][1] - halo
        if top <= bottom:
            report.check(False, f"{channel} pin channel has no room between its halos")
            continue
        cells = 0.0
        for component in placed["components"].values():
            if sizes[component["master"]]["class"] != "CORE" or component["location"] is None:
                continue
            box = box_of(component, sizes)
            overlap_x = min(box[2], right) - max(box[0], left)
            overlap_y = min(box[3], top) - max(box[1], bottom)
            if overlap_x > 0 and overlap_y > 0:
                cells += overlap_x * overlap_y
        width = boxes[upper][1] - boxes[lower][3]
        report.info(f"{channel} pin channel {width:.1f} um between macros: placed density "
                    f"{100 * cells / ((right - left) * (top - bottom)):.1f} % between the halos")


def planned_pads(rtl_path):
    if not os.path.exists(rtl_path):
        raise InputError(f"{rtl_path} not found")
    order = {}
    side = None
    for line in open(rtl_path):
        heading = re.match(r"\s*// (North|West|East|South) side", line)
        if heading:
            side = heading.group(1).lower()
            order[side] = []
            continue
        instance = re.search(r"\b(u_pad_\w+)\s*\(", line)
        if instance and side:
            order[side].append(instance.group(1))
    if sorted(order) != sorted(SIDES):
        raise InputError(f"{rtl_path}: pad sides not found")
    return order


def check_pads(report, placed, sizes, order):
    die = placed["die"]
    found = defaultdict(list)
    for name, component in placed["components"].items():
        if not component["master"].startswith("sg13g2_IOPad") or component["location"] is None:
            continue
        box = box_of(component, sizes)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        distance = {"west": centre[0] - die[0], "east": die[2] - centre[0],
                    "south": centre[1] - die[1], "north": die[3] - centre[1]}
        side = min(distance, key=distance.get)
        position = centre[0] if side in ("north", "south") else -centre[1]
        found[side].append((position, unescape(name)))
    for side in SIDES:
        actual = [name for _, name in sorted(found[side])]
        planned = order[side]
        report.check(actual == planned, f"{side} pads in the planned order ({len(actual)} of {len(planned)})")
        if actual != planned:
            report.info(f"placed: {' '.join(actual)}")
            report.info(f"planned: {' '.join(planned)}")


def check_layers(report, settings, commands, placed, layer_order, top_layer):
    if not commands:
        report.check(False, "no set_routing_layers in the flow's scripts")
    top_index = layer_order.index(top_layer)
    for command in commands:
        for option, value in re.findall(r"-(signal|clock) (\S+)", command):
            if value.startswith("$"):
                value = setting(settings, value[1:])
            highest = value.split("-")[-1]
            if highest not in layer_order:
                report.check(False, f"{option} layers {value}: unknown layer {highest}")
                continue
            report.check(layer_order.index(highest) <= top_index,
                         f"{option} routing layers {value} end at or below {top_layer}")
    routed = sorted({layer for net in placed["nets"].values() for layer in net["layers"]
                     if layer in layer_order and layer_order.index(layer) > top_index})
    report.check(not routed, f"no signal wire above {top_layer} in the placed DEF"
                 f"{' (found on ' + ', '.join(routed) + ')' if routed else ''}")


def is_first_sync_stage(name):
    return re.search(r"[./]stage1(\[\d+\])?(\$|_reg|$)", unescape(name)) is not None


def check_scan(report, placed, chains):
    components = placed["components"]
    loads = defaultdict(list)
    pin_net = {}
    for net, info in placed["nets"].items():
        for instance, pin in info["pins"]:
            loads[net].append((instance, pin))
            pin_net[(instance, pin)] = net
    scan_flops = {name for name, component in components.items()
                  if re.match(r"sg13g2_sdf", component["master"])}
    passing = re.compile(r"sg13g2_(buf|inv|dlygate)")
    lengths = []
    stitched = set()
    for chain in range(chains):
        start = pin_net.get((f"u_pad_scan_in{chain}", "p2c"))
        if start is None:
            report.check(False, f"chain {chain}: scan_in{chain} pad drives no net")
            lengths.append(0)
            continue
        net = start
        order = []
        problem = None
        while problem is None:
            frontier = [net]
            next_flops = []
            reached_out = False
            seen = set()
            while frontier:
                current = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                for instance, pin in loads[current]:
                    if instance in scan_flops and pin == "SCD":
                        next_flops.append(instance)
                    elif instance == f"u_pad_scan_out{chain}" and pin == "c2p":
                        reached_out = True
                    elif instance == f"scan_out_gate_{chain}" and pin == "A":
                        # the test_mode gate in front of the scan output pad
                        output = pin_net.get((instance, "X"))
                        if output:
                            frontier.append(output)
                    elif instance in components and passing.match(components[instance]["master"]):
                        output = pin_net.get((instance, "X")) or pin_net.get((instance, "Y"))
                        if output:
                            frontier.append(output)
            if reached_out and not next_flops:
                break
            if len(next_flops) != 1 or reached_out:
                problem = f"after {len(order)} flops the chain reaches {len(next_flops)} scan inputs" \
                          f"{' and the scan output' if reached_out else ''}"
                break
            flop = next_flops[0]
            if flop in stitched:
                problem = f"{unescape(flop)} is in a chain twice"
                break
            stitched.add(flop)
            order.append(flop)
            net = pin_net.get((flop, "Q"))
            if net is None:
                problem = f"{unescape(flop)} drives nothing from Q"
        if problem:
            report.check(False, f"chain {chain}: {problem}")
            lengths.append(len(order))
            continue
        lengths.append(len(order))
        report.check(bool(order) and not is_first_sync_stage(order[-1]),
                     f"chain {chain}: {len(order)} flops, ends on "
                     f"{unescape(order[-1]) if order else 'nothing'}, not a synchronizer's first stage")
    report.check(len(stitched) == len(scan_flops),
                 f"every scan flop in a chain ({len(stitched)} of {len(scan_flops)})")
    report.check(max(lengths) - min(lengths) <= 1 and min(lengths) > 0,
                 f"{chains} chains of balanced length ({', '.join(map(str, lengths))})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--rtl", default="rtl/wabash_corr.sv", help="top level, for the pad order")
    parser.add_argument("--flow", default="flow", help="folder of the flow's scripts")
    parser.add_argument("--top-layer", default="TopMetal1", help="highest signal layer")
    parser.add_argument("--core-outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="frozen core in um, which the floorplan keeps instead of sizing it")
    arguments = parser.parse_args()

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    tech_lef = os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
            os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef"),
            os.path.join(platform, "lef", "bondpad_70x70.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef")
             for size in ("1024x64", "512x64", "256x64")]

    try:
        scripts = [os.path.join(arguments.flow, name) for name in sorted(os.listdir(arguments.flow))
                   if name.endswith(".tcl")]
        settings, commands = read_settings(scripts)
        target = float(setting(settings, "core_utilization"))
        halo = float(setting(settings, "macro_halo"))
        chains = int(setting(settings, "scan_chains"))
        plan_words = setting(settings, "macro_plan")
        plan = {plan_words[i]: (plan_words[i + 1], plan_words[i + 2]) for i in range(0, len(plan_words), 3)}
        sizes = read_lef_sizes(lefs)
        layer_order = read_lef_layers(tech_lef)
        global ROW_HEIGHT
        ROW_HEIGHT = read_row_height(lefs[0])
        floorplan = read_def(arguments.floorplan)
        placed = read_def(arguments.placed)
        pads = planned_pads(arguments.rtl)

        report = Report()
        print(f"Floorplan check of {arguments.placed}")
        check_utilization(report, floorplan, placed, sizes, target, arguments.core_outline)
        boxes = check_macros(report, placed, sizes, plan, halo)
        check_channels(report, placed, sizes, boxes, halo)
        check_pads(report, placed, sizes, pads)
        check_layers(report, settings, commands, placed, layer_order, arguments.top_layer)
        check_scan(report, placed, chains)
    except (InputError, OSError, KeyError, ValueError, TypeError, AttributeError) as error:
        print(f"FAIL the check could not run: {error!r}")
        return 2

    if report.failures:
        print(f"Floorplan check: {report.failures} target(s) missed")
        return 1
    print("Floorplan check: all targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
