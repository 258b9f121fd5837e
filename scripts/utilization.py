#!/usr/bin/env python3
"""Utilization of a placed or routed DEF: standard cells and macros over the core area."""

import argparse
import os
import re
import sys

# Physical-only cells that take no logic area: fill, pad ring
FILL = re.compile(r"^sg13g2_(fill_\d+|decap_\d+)$")
PAD_RING = re.compile(r"^(sg13g2_IOPad\w+|sg13g2_Corner|sg13g2_Filler\d+|bondpad_\w+)$")


def read_lef(paths):
    """Class and size of every macro and size of every site in the LEF files."""
    macros = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and len(words) == 2:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"class": None, "size": None}
                elif macro and words[0] == "CLASS" and macros[macro]["class"] is None:
                    macros[macro]["class"] = words[1]
                elif macro and words[0] == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return macros, sites


def read_def(path):
    """Database units, the rows and the placed components of a DEF."""
    units = None
    rows = []
    components = []
    in_components = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "ROW":
                # ROW name site x y orient DO nx BY ny STEP sx sy
                x, y = int(words[3]), int(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x, step_y = int(words[11]), int(words[12])
                rows.append((words[2], x, y, count_x, count_y, step_x, step_y))
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                in_components = False
            elif in_components and words[0] == "-":
                if "PLACED" not in words and "FIXED" not in words:
                    raise ValueError(f"component {words[1]} is not placed")
                components.append(words[2])
    return units, rows, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, pad and macro LEF files")
    args = parser.parse_args()

    for path in [args.def_file] + args.lef:
        if not os.path.exists(path):
            print(f"Utilization: FAIL, {path} not found")
            return 1
    macros, sites = read_lef(args.lef)
    try:
        units, rows, components = read_def(args.def_file)
    except (ValueError, IndexError) as error:
        print(f"Utilization: FAIL, {args.def_file}: {error}")
        return 1
    if units is None or not rows or not components:
        print(f"Utilization: FAIL, {args.def_file} has no units, rows or components")
        return 1

    # The core is the box that the rows fill; rows cut around the macros still reach its edges.
    if rows[0][0] not in sites:
        print(f"Utilization: FAIL, no LEF size for site {rows[0][0]}")
        return 1
    row_height = sites[rows[0][0]][1]
    left = min(row[1] for row in rows) / units
    bottom = min(row[2] for row in rows) / units
    right = max(row[1] + row[3] * row[5] for row in rows) / units
    top = max(row[2] for row in rows) / units + row_height
    core_area = (right - left) * (top - bottom)

    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    fill = 0
    for master in components:
        if master not in macros or macros[master]["size"] is None:
            print(f"Utilization: FAIL, no LEF size for {master}")
            return 1
        width, height = macros[master]["size"]
        if FILL.match(master):
            fill += 1
        elif PAD_RING.match(master):
            continue
        elif macros[master]["class"] == "BLOCK":
            macro_area += width * height
        else:
            cell_area += width * height
            cells += 1

    print(f"Utilization: {args.def_file}")
    print(f"  core       {right - left:.2f} x {top - bottom:.2f} um, {core_area:.0f} um2")
    print(f"  cells      {cells} placed, {cell_area:.0f} um2 (fill cells left out: {fill})")
    print(f"  macros     {macro_area:.0f} um2")
    print(f"  utilization {100 * (cell_area + macro_area) / core_area:.1f} % of the core, "
          f"cells alone {100 * cell_area / (core_area - macro_area):.1f} % of the core outside the macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
