#!/usr/bin/env python3
"""Outline, pins, macros and pads of an ECO layout against the frozen layout it started from."""

import argparse
import re
import sys

FIXED_MASTERS = re.compile(r"^(RM_IHPSG13_|sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad_)")
FILL_MASTERS = re.compile(r"^sg13g2_(fill|decap)_")


class InputError(Exception):
    pass


def read_def(path):
    """DIEAREA, component places and pin shapes of a DEF."""
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    if not die:
        raise InputError(f"{path}: no DIEAREA")
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path}: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not match:
            raise InputError(f"{path}: component {words[1]} has no place")
        components[words[1]] = (words[2], int(match.group(2)), int(match.group(3)), match.group(4))
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not pins:
        raise InputError(f"{path}: no PINS section")
    pin_text = {}
    for entry in pins.group(1).split(";\n"):
        words = entry.split()
        if len(words) >= 2 and words[0] == "-":
            pin_text[words[1]] = " ".join(words)
    return die.group(1).split(), components, pin_text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="routed DEF of the frozen chip")
    parser.add_argument("--eco", required=True, help="routed DEF after the ECO")
    arguments = parser.parse_args()

    failures = 0

    def check(passed, text):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} {text}")
        failures += 0 if passed else 1

    try:
        frozen_die, frozen, frozen_pins = read_def(arguments.frozen)
        eco_die, eco, eco_pins = read_def(arguments.eco)
    except InputError as error:
        print(f"ECO places: FAIL, {error}")
        return 1

    check(frozen_die == eco_die, f"die area {' '.join(eco_die)} (frozen {' '.join(frozen_die)})")

    fixed = {name: place for name, place in frozen.items() if FIXED_MASTERS.match(place[0])}
    moved = [name for name, place in fixed.items() if eco.get(name) != place]
    kinds = {}
    for place in fixed.values():
        kind = "SRAM" if place[0].startswith("RM_") else "pad ring"
        kinds[kind] = kinds.get(kind, 0) + 1
    check(not moved and len(fixed) > 0,
          f"macros and pad-ring cells in their frozen place and orientation: {len(fixed) - len(moved)} of "
          f"{len(fixed)} ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})"
          + (f"; moved or missing: {', '.join(sorted(moved)[:10])}" if moved else ""))
    added_fixed = [name for name, place in eco.items() if FIXED_MASTERS.match(place[0]) and name not in fixed]
    check(not added_fixed, f"no macro or pad-ring cell added ({len(added_fixed)})")

    changed_pins = sorted(name for name in set(frozen_pins) | set(eco_pins) if frozen_pins.get(name) != eco_pins.get(name))
    check(not changed_pins, f"pins with their frozen shapes and places: {len(frozen_pins) - len(changed_pins)} of "
          f"{len(frozen_pins)}" + (f"; changed: {', '.join(changed_pins[:10])}" if changed_pins else ""))

    cells = {name for name, place in frozen.items() if not FIXED_MASTERS.match(place[0]) and not FILL_MASTERS.match(place[0])}
    eco_cells = {name for name, place in eco.items() if not FIXED_MASTERS.match(place[0]) and not FILL_MASTERS.match(place[0])}
    kept = cells & eco_cells
    moved_cells = sum(1 for name in kept if frozen[name][1:] != eco[name][1:])
    resized = sum(1 for name in kept if frozen[name][0] != eco[name][0])
    print(f"cells (fill aside): {len(cells & eco_cells)} kept, {len(eco_cells - cells)} added, "
          f"{len(cells - eco_cells)} removed, {moved_cells} moved, {resized} resized")

    if failures:
        print(f"ECO places: FAIL, {failures} checks failed")
        return 1
    print("ECO places: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
