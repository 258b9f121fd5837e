# GDS steps in the layout tool's batch mode: klayout -zz -r flow/gds.py -rd step=STEP ...
#   merge:   -rd def_file= -rd lef_files= -rd gds_files= -rd tech_file= -rd output=
#   fill:    -rd gds_file= -rd output= [-rd m1_in_fillers=1]
#   picture: -rd gds_file= -rd layer_file= -rd output=
# Lists are separated by spaces.

import os
import sys

import klayout.db as db


def fail(message):
    print(f"GDS: FAIL, {message}")
    sys.exit(1)


def merge():
    """Stream the routed DEF with the cells' own layout in place of their abstracts."""
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lef_files.split()]
    config.read_lef_with_def = False
    # The map file is named relative to the technology file, which lies outside this folder.
    config.map_file = os.path.join(os.path.dirname(tech_file), config.map_file)

    # Every macro takes its cell from the GDS libraries, never from its LEF geometry.
    libraries = []
    for path in gds_files.split():
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_layouts = libraries
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # A cell left empty means a master without layout.
    used = set()
    for instance in top.each_inst():
        used.add(instance.cell.name)
    empty = sorted(name for name in used if layout.cell(name).bbox().empty())
    if empty:
        fail(f"cells without layout: {', '.join(empty)}")

    # Pin shapes on datatype 16 would be missed by the decks, which read pins on datatype 2.
    stray = [info for info in (layout.get_info(index) for index in layout.layer_indexes())
             if info.datatype == 16]
    if stray:
        fail(f"pin shapes on datatype 16: {stray}")

    layout.write(output)
    print(f"GDS: {output}, top cell {top.name}, {len(used)} masters, "
          f"{top.bbox().width() * layout.dbu:.1f} x {top.bbox().height() * layout.dbu:.1f} um")


def fill():
    """Activ and GatPoly tiles outside every cell, and Metal1 to Metal5 bars wherever the
    wires leave room, inside the seal ring.

    The kit's fill, run after this step, tops up every metal, but its 1 um squares need about
    2 um between wires, which left the logic at 13 % to 20 % of Metal2 to Metal5 against the
    25 % that each 800 um window needs. Its Activ and GatPoly fill works on the flat chip and takes far
    too long at this size."""
    layout = db.Layout()
    layout.read(gds_file)
    top = layout.top_cell()
    um = int(round(1 / layout.dbu))

    def box(x1, y1, x2, y2):
        return db.Box(int(round(x1 * um)), int(round(y1 * um)), int(round(x2 * um)), int(round(y2 * um)))

    def pattern(name, shapes):
        cell = layout.create_cell(name)
        for (layer, datatype), corners in shapes:
            cell.shapes(layout.layer(layer, datatype)).insert(box(*corners))
        return cell

    # Inside the seal ring (EdgeSeal, 39/0), whose corners are cut at 45 degrees, 5 um clear
    # of every drawn layer of the ring
    seal = layout.cell("sealring")
    edge_seal = layout.find_layer(39, 0)
    if seal is None or edge_seal is None:
        fail("no seal ring in the layout")
    ring = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype == 0:
            ring.insert(seal.begin_shapes_rec(index))
    inner = db.Region(seal.begin_shapes_rec(edge_seal)).holes() - ring.sized(5 * um)
    if inner.is_empty():
        fail("no room inside the seal ring")

    # Cells, macros and pads with their wells and implants: every instance but vias. With
    # m1_in_fillers=1 the core's filler cells, which hold Metal1 only in their supply rails, stay
    # open to Metal1 bars: a core with wide stretches of filler, as the grade's freeze core, left
    # an 800 um window 0.07 % short of Metal1's 25 % otherwise.
    cells = db.Region()
    logic = db.Region()
    blocks = db.Region()
    open_fillers = globals().get("m1_in_fillers", "0") == "1"
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA") or name == "sealring":
            continue
        cells.insert(instance.bbox())
        if not (open_fillers and name.startswith("sg13g2_fill_")):
            logic.insert(instance.bbox())
        if not name.startswith("sg13g2_") or name.startswith("sg13g2_IOPad") or name.startswith("sg13g2_Filler") \
                or name.startswith("sg13g2_Corner"):
            blocks.insert(instance.bbox())
    cells.merge()
    logic.merge()
    blocks.merge()

    # A 7 x 5 um tile: a 3.4 um Activ square and a 1.4 um GatPoly bar 1.1 um beside it
    # (AFil.c, GFil.d), with 1.6 um to the next tile's shapes. Cells stay 1.5 um away (AFil.d,
    # GFil.e: 1.0 and 1.1 um from their wells).
    front = pattern("wabash_fill_activ", [((1, 22), (0, 0, 3.4, 3.4)), ((5, 22), (4.5, 0, 5.9, 3.4))])
    top.fill_region(inner - cells.sized(int(1.5 * um)), front.cell_index(), box(0, 0, 7, 5), db.Point(0, 0))
    tiles = {front.name: front}

    # Metal1 to Metal5: bars 1.0 um wide (the kit's smallest filler width, MnFil.a1) and 3.0 um
    # long (at most 5 um, MnFil.a2) along each layer's routing direction, 0.5 um apart (MnFil.b
    # asks 0.42 um) and at least 0.45 um from the layer's wires and cell shapes (MnFil.c asks
    # 0.42 um). Macros and pads, dense already, are left out. Metal1 gets bars only 1 um clear
    # of every cell: a window holding SRAM edges and the core's margin came out 0.04 % short of
    # its 25 % with the kit's squares alone.
    for layer, upright in ((8, False), (10, True), (30, False), (50, True), (67, False)):
        metal = db.Region()
        for datatype in (0, 2):
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            shapes = top.begin_shapes_rec(index)
            for pattern_name in ("RM_IHPSG13_*", "sg13g2_IOPad*", "sg13g2_Filler*", "sg13g2_Corner", "bondpad_*"):
                shapes.unselect_cells(pattern_name)
            metal.insert(shapes)
        metal.merge()
        # Long bars as arrays first. Short bars then go into the rectangles of what is left,
        # cut whichever way holds more of them.
        room = inner - blocks.sized(int(1 * um)) - metal.sized(int(0.2 * um))
        if layer == 8:
            room -= logic.sized(int(1 * um))
        width, long, short = 1.0, 3.0, 1.0
        size = (width, long) if upright else (long, width)
        bar = pattern(f"wabash_fill_metal_{layer}", [((layer, 22), (0.25, 0.25, 0.25 + size[0], 0.25 + size[1]))])
        top.fill_region(room, bar.cell_index(), box(0, 0, size[0] + 0.5, size[1] + 0.5), None)
        tiles[bar.name] = bar

        room -= db.Region(top.begin_shapes_rec(layout.layer(layer, 22))).sized(int(0.25 * um))
        step_x, step_y = (int((width + 0.5) * um), int((short + 0.5) * um)) if upright \
            else (int((short + 0.5) * um), int((width + 0.5) * um))
        best = []
        for orientation in (db.Polygon.PO_horizontal, db.Polygon.PO_vertical):
            places = []
            for piece in room.decompose_convex(orientation).each():
                polygon = piece.polygon
                if polygon is None or not polygon.is_box():
                    continue
                rectangle = polygon.bbox()
                for column in range(rectangle.width() // step_x):
                    for row in range(rectangle.height() // step_y):
                        places.append((rectangle.left + column * step_x, rectangle.bottom + row * step_y))
            if len(places) > len(best):
                best = places
        shorts = layout.create_cell(f"wabash_fill_metal_{layer}_short")
        target = shorts.shapes(layout.layer(layer, 22))
        margin = int(0.25 * um)
        for x, y in best:
            target.insert(db.Box(x + margin, y + margin, x + step_x - margin, y + step_y - margin))
        top.insert(db.CellInstArray(shorts.cell_index(), db.Trans()))
        tiles[shorts.name] = shorts

    counts = {name: 0 for name in tiles}
    for instance in top.each_inst():
        if instance.cell.name in counts:
            counts[instance.cell.name] += instance.na * instance.nb if instance.is_regular_array() else 1
    for name, cell in tiles.items():
        if name.endswith("_short"):
            counts[name] = sum(cell.shapes(index).size() for index in layout.layer_indexes())
    layout.write(output)
    print(f"GDS: {output}, fill tiles {counts}")


def picture():
    """A small picture of the whole chip, fill left out."""
    import klayout.lay as lay

    view = lay.LayoutView()
    view.set_config("text-visible", "false")
    view.set_config("background-color", "#ffffff")
    view.load_layout(gds_file)
    view.max_hier()
    view.load_layer_props(layer_file)
    properties = view.begin_layers()
    while not properties.at_end():
        node = properties.current()
        if node.source_datatype in (22, 23, 4):
            node.visible = False
        properties.next()
    view.zoom_fit()
    view.save_image(output, 1000, 1000)
    print(f"GDS: picture {output}")


steps = {"merge": merge, "fill": fill, "picture": picture}
if "step" not in globals() or step not in steps:
    fail(f"unknown step; give -rd step= one of {', '.join(steps)}")
steps[step]()
