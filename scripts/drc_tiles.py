"""The kit's DRC decks on tiles cut out of a chip's GDS.

Sign-off runs the kit's main deck on the whole chip but leaves the extra rules out on a die of
this size, where they would take over an hour. This script cuts the chip into square tiles on
whole micrometres, each with a margin on every side, flattens each tile, and runs the kit's DRC
runner on it with both decks, its density rules left out (sign-off runs them on the whole chip).
Each marker counts once: in the tile whose own square holds the centre of the marker's box. A
cut can leave a sliver that breaks a width or an enclosure rule, or open a ring; such a marker
lies in the margin, outside every tile's own square, unless the cut is the die's edge, where
nothing is cut. A marker wholly inside one of the kit's SRAMs, on a layer that the power grid
does not draw over it (all but Metal5 and above), is the SRAM's own layout: it is listed and not
counted, as sign-off takes the kit's macros as right.

    python3 scripts/drc_tiles.py --gds G --top T --out DIR [--tile UM] [--margin UM] [--jobs N]
        [--only X1,Y1,X2,Y2 ...] [--sample] [--extra-only] [--add-faults]

--only keeps the tiles whose own square meets one of the boxes (um), and --sample adds the tiles
of sample_points() below; without either, every tile of the chip runs. --extra-only leaves out
the main deck's front- and back-end tables, which sign-off runs on the whole chip. --add-faults
draws two faults into the chip's middle first, for the check's bad-input test. Every marker
counted is listed in DIR/markers.csv and summed by rule; the exit code is 1 if any marker is
counted, and also if a tile's run fails, leaves no report, or a report can't be read.
"""

import argparse
import concurrent.futures
import csv
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

RUNNER = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"


SUPPLY_PADS = ("sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss")


def sample_points(top, um, x0, y0, x1, y1):
    """Places whose tiles --sample checks: where each supply pad meets the core ring, the
    die's corners inside the seal ring, the core ring's corners, and nine points of the core."""
    points = []
    for instance in top.each_inst():
        if instance.cell.name not in SUPPLY_PADS:
            continue
        box = instance.bbox()
        bx1, by1, bx2, by2 = box.left / um, box.bottom / um, box.right / um, box.top / um
        cx, cy = (bx1 + bx2) / 2, (by1 + by2) / 2
        # The pad's inner edge faces the die's middle; the ring lies just beyond it
        if bx2 - bx1 < by2 - by1:
            points.append((cx, by1 - 20 if cy > (y0 + y1) / 2 else by2 + 20))
        else:
            points.append((bx1 - 20 if cx > (x0 + x1) / 2 else bx2 + 20, cy))
    for fx in (0, 1):
        for fy in (0, 1):
            points.append((x0 + 60 + fx * (x1 - x0 - 120), y0 + 60 + fy * (y1 - y0 - 120)))
            points.append((x0 + 345 + fx * (x1 - x0 - 690), y0 + 345 + fy * (y1 - y0 - 690)))
    for fx in (1, 2, 3):
        for fy in (1, 2, 3):
            points.append((x0 + fx * (x1 - x0) / 4, y0 + fy * (y1 - y0) / 4))
    return [(x, y, x, y) for x, y in points]


def cut_tiles(gds, top_name, out, tile, margin, only, sample, add_faults):
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"DRC tiles: FAIL, no cell {top_name} in {gds}")
    um = 1 / layout.dbu
    die = top.bbox()
    x0, y0, x1, y1 = die.left / um, die.bottom / um, die.right / um, die.top / um
    if sample:
        only = only + sample_points(top, um, x0, y0, x1, y1)
    if add_faults:
        # Two faults just above and right of the die's middle, for the check's bad-input test: a Metal1 filler bar
        # 0.6 um wide (M1Fil.a1) and a TopMetal2 square 40 um wide (Slt.c.TM2)
        cx, cy = round((x0 + x1) / 2), round((y0 + y1) / 2)
        top.shapes(layout.layer(8, 22)).insert(db.DBox(cx + 10, cy + 10, cx + 13, cy + 10.6))
        top.shapes(layout.layer(134, 0)).insert(db.DBox(cx + 20, cy + 20, cx + 60, cy + 60))
    columns = max(1, round((x1 - x0) / tile))
    rows = max(1, round((y1 - y0) / tile))
    # Cut lines on whole micrometres, so that a cut leaves no vertex off the manufacturing grid
    xs = [x0 + round(column * (x1 - x0) / columns) for column in range(columns)] + [x1]
    ys = [y0 + round(row * (y1 - y0) / rows) for row in range(rows)] + [y1]
    # The kit's SRAMs, whose own layout is the kit's (sign-off takes it as right, too)
    srams = [(i.bbox().left / um, i.bbox().bottom / um, i.bbox().right / um, i.bbox().top / um)
             for i in top.each_inst() if i.cell.name.startswith("RM_IHPSG13_")]
    tiles = []
    for column in range(columns):
        for row in range(rows):
            own = (xs[column], ys[row], xs[column + 1], ys[row + 1])
            if only and not any(own[0] <= b[2] and b[0] < own[2] and own[1] <= b[3] and b[1] < own[3] for b in only):
                continue
            window = (max(x0, own[0] - margin), max(y0, own[1] - margin),
                      min(x1, own[2] + margin), min(y1, own[3] + margin))
            name = f"tile_{column}_{row}"
            clip = layout.cell(layout.clip(top.cell_index(), db.DBox(*window)))
            clip.name = name
            # Flat, so that the decks report every marker where it lies on the chip rather than
            # once in a cell's own coordinates
            clip.flatten(True)
            options = db.SaveLayoutOptions()
            options.clear_cells()
            options.add_cell(clip.cell_index())
            path = out / f"{name}.gds"
            layout.write(str(path), options)
            tiles.append({"name": name, "own": own, "gds": path})
    return tiles, srams


# Rules on the layers that the power grid draws over the SRAMs; every other layer inside an
# SRAM's outline is the SRAM's own layout
GRID_LAYERS = re.compile(r"^(M5|TM1|TM2|V4|TV1|TV2)[.F]|^(metal5|topmetal1|topmetal2|via4|topvia1|topvia2)_|\.(M5|TM1|TM2)$")


def in_sram(marker, srams):
    rule, x1, y1, x2, y2 = marker
    return not GRID_LAYERS.search(rule) and any(
        b[0] <= x1 and x2 <= b[2] and b[1] <= y1 and y2 <= b[3] for b in srams)


def run_tile(tile, out, extra_only):
    run_dir = out / tile["name"]
    run_dir.mkdir(exist_ok=True)
    for old in run_dir.glob("*.lyrdb"):
        old.unlink()
    start = time.time()
    command = [sys.executable, str(RUNNER), f"--path={tile['gds']}", f"--topcell={tile['name']}",
               f"--run_dir={run_dir}", "--no_density", "--mp=1", "--density_thr=1"]
    if extra_only:
        # The main deck's front- and back-end tables, which sign-off runs on the whole chip, are
        # left out; its grid, angle, pin and forbidden-layer tables still run
        command += ["--no_feol", "--no_beol"]
    with open(out / f"{tile['name']}.log", "w") as log:
        code = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    return code, time.time() - start, sorted(run_dir.glob("*.lyrdb"))


def read_markers(path):
    """(rule, x1, y1, x2, y2) in um for every item of a KLayout report database."""
    markers = []
    root = ElementTree.parse(path).getroot()
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip("'")
        numbers = []
        for value in item.iter("value"):
            text = value.text or ""
            kind, _, body = text.partition(":")
            for pair in body.replace("(", " ").replace(")", " ").replace(";", " ").replace("/", " ").split():
                if "," in pair:
                    x, y = pair.split(",")[:2]
                    numbers.append((float(x), float(y)))
        if not rule or not numbers:
            raise ValueError(f"{path}: an item without a rule or a place")
        xs, ys = [p[0] for p in numbers], [p[1] for p in numbers]
        markers.append((rule, min(xs), min(ys), max(xs), max(ys)))
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tile", type=float, default=460.0)
    parser.add_argument("--margin", type=float, default=40.0)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="*", default=[])
    parser.add_argument("--sample", action="store_true")
    parser.add_argument("--extra-only", action="store_true")
    parser.add_argument("--add-faults", action="store_true")
    args = parser.parse_args()
    if not RUNNER.is_file():
        sys.exit(f"DRC tiles: FAIL, no kit runner at {RUNNER}")
    only = [tuple(float(v) for v in box.split(",")) for box in args.only]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    start = time.time()
    tiles, srams = cut_tiles(args.gds, args.top, out, args.tile, args.margin, only, args.sample, args.add_faults)
    print(f"DRC tiles: {len(tiles)} tiles of about {args.tile:.0f} um with {args.margin:.0f} um margins "
          f"cut from {args.gds} in {time.time() - start:.0f} s")

    failures = []
    counted = []
    kit_markers = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = {pool.submit(run_tile, tile, out, args.extra_only): tile for tile in tiles}
        for future in concurrent.futures.as_completed(results):
            tile = results[future]
            code, seconds, reports = future.result()
            names = {report.name for report in reports}
            # The runner writes one report for each deck, and merges them into *_full.lyrdb
            if not any(name.endswith("_full.lyrdb") for name in names):
                failures.append(f"{tile['name']}: no merged report of both decks (runner exit {code})")
                continue
            if code not in (0, 1):
                failures.append(f"{tile['name']}: runner exit {code}")
                continue
            try:
                markers = [m for report in reports for m in read_markers(report)]
            except (ElementTree.ParseError, ValueError) as error:
                failures.append(f"{tile['name']}: {error}")
                continue
            ox1, oy1, ox2, oy2 = tile["own"]
            own = [m for m in markers if ox1 <= (m[1] + m[3]) / 2 < ox2 and oy1 <= (m[2] + m[4]) / 2 < oy2]
            kit = [m for m in own if in_sram(m, srams)]
            own = [m for m in own if not in_sram(m, srams)]
            kit_markers += [(tile["name"],) + m for m in kit]
            if code == 1 and not markers:
                failures.append(f"{tile['name']}: runner failed with no marker")
            counted += [(tile["name"],) + m for m in own]
            print(f"DRC tiles: {tile['name']} {seconds:.0f} s, {len(markers)} markers, {len(own)} in its own square"
                  + (f" and {len(kit)} in the SRAMs' own layout" if kit else ""))

    with open(out / "markers.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["tile", "rule", "x1_um", "y1_um", "x2_um", "y2_um", "counted"])
        writer.writerows(sorted(m + ("yes",) for m in counted))
        writer.writerows(sorted(m + ("no, the SRAM's own layout",) for m in kit_markers))
    kit_rules = sorted({m[1] for m in kit_markers})
    if kit_markers:
        print(f"DRC tiles: not counted, inside an SRAM's outline on its own layers: {len(kit_markers)} markers "
              f"({', '.join(kit_rules)})")
    by_rule = {}
    for marker in counted:
        by_rule.setdefault(marker[1], []).append(marker)
    for rule, markers in sorted(by_rule.items()):
        m = markers[0]
        print(f"DRC tiles: {rule}: {len(markers)} markers, first at ({(m[2] + m[4]) / 2:.3f}, {(m[3] + m[5]) / 2:.3f}) um")
    for failure in failures:
        print(f"DRC tiles: FAIL, {failure}")
    verdict = "PASS" if not counted and not failures and tiles else "FAIL"
    print(f"DRC tiles: {verdict}, {len(counted)} markers in {len(tiles)} tiles, "
          f"{len(failures)} tiles not judged, {time.time() - start:.0f} s")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
