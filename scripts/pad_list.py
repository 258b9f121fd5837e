#!/usr/bin/env python3
"""Pad list and bond diagram of the 48-lead QFN, from the bond pads of the GDS and the port nets of
the routed DEF that the GDS was merged from."""

import argparse
import re
import sys

LEADS_PER_SIDE = 12
BOND_PAD = "bondpad_70x70"
BOND_PAD_HALF = 35.0


def def_bond_pads(def_text):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text)
    if not units or not die:
        sys.exit("pad_list: the DEF has no units or die area")
    units = int(units.group(1))
    side = int(die.group(3)) / units
    pads = {}
    for name, x, y in re.findall(r"- IO_BOND_(u_pad_\S+) " + BOND_PAD + r" \+ \w+ \( (-?\d+) (-?\d+) \)", def_text):
        pads[name] = (int(x) / units + BOND_PAD_HALF, int(y) / units + BOND_PAD_HALF)
    return side, pads


# The merge keeps each DEF instance's name as property 1 of its GDS instance.
def gds_bond_pads(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    pads = {}
    for instance in top.each_inst():
        if instance.cell.name != BOND_PAD:
            continue
        name = instance.property(1)
        if not name or not str(name).startswith("IO_BOND_"):
            sys.exit(f"pad_list: a {BOND_PAD} instance at {instance.trans} in {path} has no DEF name")
        box = instance.bbox()
        pads[str(name)[len("IO_BOND_"):]] = (box.center().x * layout.dbu, box.center().y * layout.dbu)
    return pads


def signal_of(def_text, pad):
    found = re.search(r"^\s*- (\S+) \( PIN \S+ \) \( " + re.escape(pad) + r" pad \)", def_text, re.M)
    if found:
        return found.group(1)
    supply = re.search(r"u_pad_(iovdd|iovss|vdd|vss)_", pad)
    if supply:
        return supply.group(1).upper()
    return None


def read_rows(path):
    text = open(path).read()
    rows = re.findall(r"\* - (\d+)\n\s+- ``(\S+)``\n\s+- (\w+)\n\s+- ``(\S+)``\n\s+- (-?[\d.]+), (-?[\d.]+)", text)
    if len(rows) != 4 * LEADS_PER_SIDE:
        sys.exit(f"pad_list: {len(rows)} leads read from {path}, expected {4 * LEADS_PER_SIDE}")
    return [(int(lead), signal, side, pad, float(x), float(y)) for lead, signal, side, pad, x, y in rows]


def compare(rows, side, path):
    other = read_rows(path)
    other_side = float(re.search(r"die (\d+) x \d+ um", open(path).read()).group(1))
    same_leads = [row[:4] == old[:4] for row, old in zip(rows, other)]
    moved = [row[0] for row, old in zip(rows, other) if row[4:] != old[4:]]
    print(f"pad_list: against {path}: lead, signal, side and pad cell equal at "
          f"{sum(same_leads)} of {len(rows)} leads")
    if moved:
        print(f"pad_list: against {path}: bond pad centres differ at {len(moved)} of {len(rows)} leads "
              f"(die {side:.0f} um against {other_side:.0f} um)")
    else:
        print(f"pad_list: against {path}: bond pad centres equal at every lead")
    return all(same_leads)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the die and port nets")
    parser.add_argument("--gds", required=True, help="GDS merged from that DEF, for the bond pads")
    parser.add_argument("--out", required=True)
    parser.add_argument("--compare", help="another pad list; fails if a lead's signal, side or pad differs")
    args = parser.parse_args()
    text = open(args.def_file).read()
    side, def_pads = def_bond_pads(text)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not design:
        sys.exit(f"pad_list: no DESIGN line in {args.def_file}")
    design = design.group(1)
    pads = gds_bond_pads(args.gds)
    if len(pads) != 4 * LEADS_PER_SIDE:
        sys.exit(f"pad_list: {len(pads)} bond pads in {args.gds}, expected {4 * LEADS_PER_SIDE}")

    # The GDS must hold the DEF's bond pads where the DEF placed them
    for name in sorted(set(pads) | set(def_pads)):
        if name not in pads or name not in def_pads:
            sys.exit(f"pad_list: bond pad of {name} is in only one of {args.gds} and {args.def_file}")
        if any(abs(a - b) > 0.0005 for a, b in zip(pads[name], def_pads[name])):
            sys.exit(f"pad_list: bond pad of {name} at {pads[name]} in the GDS, {def_pads[name]} in the DEF")

    # Lead 1 is the north end of the west side; leads run counter-clockwise.
    sides = {"west": [], "south": [], "east": [], "north": []}
    for name, (x, y) in pads.items():
        distances = {"west": x, "east": side - x, "south": y, "north": side - y}
        sides[min(distances, key=distances.get)].append((name, x, y))
    order = [("west", lambda p: -p[2]), ("south", lambda p: p[1]), ("east", lambda p: p[2]), ("north", lambda p: -p[1])]
    rows = []
    lead = 1
    for name, key in order:
        if len(sides[name]) != LEADS_PER_SIDE:
            sys.exit(f"pad_list: {len(sides[name])} bond pads on the {name} side, expected {LEADS_PER_SIDE}")
        for pad, x, y in sorted(sides[name], key=key):
            signal = signal_of(text, pad)
            if signal is None:
                sys.exit(f"pad_list: no port or supply found for {pad}")
            rows.append((lead, signal, name, pad, round(x, 1), round(y, 1)))
            lead += 1

    with open(args.out, "w") as out:
        out.write("..\n   Generated by scripts/pad_list.py from the GDS and its routed DEF; do not edit.\n\n")
        out.write("Pad list and bond diagram\n=========================\n\n")
        out.write(f"``{design}`` in the 48-lead QFN, die {side:.0f} x {side:.0f} um. Lead 1 is the north end of the\n")
        out.write("west side, and the leads run counter-clockwise seen from the top. Each lead bonds to the centre\n")
        out.write("of its 70 um bond pad, given from the die's lower-left corner.\n\n")
        out.write(".. list-table::\n   :header-rows: 1\n\n")
        out.write("   * - Lead\n     - Signal\n     - Side\n     - Pad cell instance\n     - Bond pad centre (um)\n")
        for lead, signal, name, pad, x, y in rows:
            out.write(f"   * - {lead}\n     - ``{signal}``\n     - {name}\n     - ``{pad}``\n     - {x:.1f}, {y:.1f}\n")
    print(f"pad_list: {len(rows)} leads written to {args.out}")

    if args.compare and not compare(rows, side, args.compare):
        sys.exit(f"pad_list: the leads differ from {args.compare}")


if __name__ == "__main__":
    main()
