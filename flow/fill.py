import os

import klayout.db as db

# SETTINGS
# Fill goes on each layer's filler datatype, as plain shapes in the top
# cell of the layout that it fills. Squares keep at least the kit's spacing
# to drawn shapes. Activ and GatPoly fill stay clear of every cell, so no
# device layer lies over one.
FILLER = 22
CELL_MARGIN = 1.2               # AFil.c, GFil.d: 1.1 um from a cell's Activ, GatPoly and wells

# layer: (square, spacing, gap to drawn metal) in um, then the same for
# smaller squares in what the first leave. Every layer has to reach a
# quarter in any window of 800 um. A partition checked alone is one window,
# in which Metal1 to Metal5 must reach the global 35%, and between the
# pairs' routes only the smallest squares at the least gap (MFil.c) fit.
METAL_FILL = {
    8: [(2.0, 1.0, 0.8), (1.0, 0.8, 0.6)],                      # Metal1
    10: [(4.0, 0.42, 0.42), (2.0, 0.42, 0.42), (1.0, 0.42, 0.42)],   # Metal2
    30: [(4.0, 0.42, 0.42), (2.0, 0.42, 0.42), (1.0, 0.42, 0.42)],   # Metal3
    50: [(4.0, 0.42, 0.42), (2.0, 0.42, 0.42), (1.0, 0.42, 0.42)],   # Metal4
    67: [(2.0, 1.0, 0.8), (1.0, 0.6, 0.42)],                    # Metal5
    126: [(8.0, 3.0, 3.0), (5.0, 3.0, 3.0)],                    # TopMetal1: TM1Fil.a and .c, 5 to 10 um wide
    134: [(8.0, 3.0, 3.0), (5.0, 3.0, 3.0)],                    # TopMetal2: TM2Fil.a and .c
}
# Last come strips along each routing layer's direction, which fit between
# the routes where no square does. Metal fill is at least 1 um wide
# (MxFil.a1), so a strip takes a gap of three free tracks. Metal fill
# follows each free piece's own grid, which fits such narrow channels far
# better than one grid for the die.
STRIPS = {
    10: [("upright", 2.5, 1.0, 0.42)],      # Metal2
    30: [("across", 2.5, 1.0, 0.42)],       # Metal3
    50: [("upright", 2.5, 1.0, 0.42)],      # Metal4
}
# Free pieces of Metal1 to Metal5: (largest piece, spacing, gap to drawn
# metal, least width) in um, within MFil.a2, MxFil.b, MFil.c and MxFil.a1.
FREE_PIECES = {number: (4.58, 0.42, 0.42, 1.0) for number in (8, 10, 30, 50, 67)}
ACTIV = 1
GATPOLY = 5
ACTIV_FILL = [(3.4, 1.6), (1.4, 1.2)]   # the kit's own pattern, then squares for narrow room
GATPOLY_CAP = 0.2               # GFil.j: GatPoly fill covers each Activ square with 0.18 um to spare
GATPOLY_PIECE = 4.5             # GFil.a: GatPoly fill at most 5 um wide, over Activ pieces
GATPOLY_SPACE = 0.8             # GFil.c

# The kit's macros and pads are final, so metal fill keeps out of them on
# every layer that they use. The I/O fillers and corners draw no Metal2.
CLOSED_CELLS = ("RM_IHPSG13_", "sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad_")


def um(layout, value):
    return int(round(value / layout.dbu))


def drawn(layout, cell, number):
    """Every drawn datatype of a layer, through the whole hierarchy, but fill."""
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype != FILLER:
            region.insert(cell.begin_shapes_rec(index))
    return region.merged()


def squares(layout, cell, region, width, height, step_x, step_y, target, aligned=True):
    """Shapes on a grid, each wholly inside region, added to the cell. The
    grid starts at the cell's origin, or where it fits each piece of the
    region best."""
    holder = layout.create_cell("FILL_HOLDER")
    pattern = layout.create_cell("FILL_SQUARE")
    pattern.shapes(target).insert(db.Box(0, 0, um(layout, width), um(layout, height)))
    box = db.Box(0, 0, um(layout, step_x), um(layout, step_y))
    holder.fill_region(region, pattern.cell_index(), box, db.Point(0, 0) if aligned else None)
    placed = db.Region(holder.begin_shapes_rec(target))
    added = placed.area()
    cell.shapes(target).insert(placed)
    pattern_index = pattern.cell_index()
    layout.delete_cell_rec(holder.cell_index())
    if layout.is_valid_cell_index(pattern_index):
        layout.delete_cell(pattern_index)
    return added


def closed_outlines(layout, cell, number):
    """Outlines of the closed cells placed in the cell that draw on this layer."""
    indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer == number]
    uses = {}
    region = db.Region()
    for instance in cell.each_inst():
        child = instance.cell_index
        if not instance.cell.name.startswith(CLOSED_CELLS):
            continue
        if child not in uses:
            uses[child] = any(not layout.cell(child).bbox_per_layer(index).empty() for index in indexes)
        if uses[child]:
            region.insert(instance.bbox())
    return region.merged()


def fill_devices(layout, cell, room, cells, free_form=False):
    """Activ squares in room, away from the cells, each under a GatPoly
    square. Returns the areas of both."""
    # Each Activ square gets a GatPoly square over it, wider on every side by
    # the end cap, so GatPoly fill never ends across Activ fill. The Activ
    # squares keep the cap further from the cells, which keeps the GatPoly
    # squares at the cell margin.
    activ = layout.layer(ACTIV, FILLER)
    gatpoly = layout.layer(GATPOLY, FILLER)
    device_room = room - cells.sized(um(layout, CELL_MARGIN + GATPOLY_CAP))
    for size, space in ACTIV_FILL:
        placed = db.Region(cell.shapes(activ))
        free = device_room - placed.sized(um(layout, space))
        squares(layout, cell, free, size, size, size + space, size + space, activ, aligned=False)

    # Free pieces keep GatPoly's spacing between the squares over them. A
    # piece whose square comes nearer another one at a corner is taken out.
    if free_form:
        spacing = GATPOLY_SPACE + 2 * GATPOLY_CAP
        placed = db.Region(cell.shapes(activ))
        free = device_room - placed.sized(um(layout, spacing))
        pieces = fill_free(layout, cell, free, activ, GATPOLY_PIECE, spacing, 1.0)
        caps = db.Region(cell.shapes(activ)).sized(um(layout, GATPOLY_CAP))
        crowded = caps.space_check(um(layout, GATPOLY_SPACE)).polygons().sized(um(layout, GATPOLY_CAP))
        dropped = pieces.interacting(crowded)
        if not dropped.is_empty():
            kept = db.Region(cell.shapes(activ)) - dropped
            cell.shapes(activ).clear()
            cell.shapes(activ).insert(kept)
    caps = db.Region(cell.shapes(activ)).sized(um(layout, GATPOLY_CAP))
    cell.shapes(gatpoly).insert(caps)
    return db.Region(cell.shapes(activ)).area(), caps.area()


def fill_metals(layout, cell, room, blocked, numbers, least=None):
    """Metal fill of the given layers in room, kept from the drawn metal,
    from the closed cells and from the blocked region as from drawn metal.
    A layer that stays under the share least of the room after the grid
    passes gets free pieces too. Returns each layer's drawn and fill area."""
    report = []
    for number in numbers:
        passes = METAL_FILL[number]
        metal = drawn(layout, cell, number)
        keep = metal + closed_outlines(layout, cell, number) + blocked
        target = layout.layer(number, FILLER)
        added = 0
        for size, space, gap in passes:
            placed = db.Region(cell.shapes(target))
            free = room - keep.sized(um(layout, gap)) - placed.sized(um(layout, space))
            added += squares(layout, cell, free, size, size, size + space, size + space, target, aligned=False)
        for direction, long_side, short_side, space in STRIPS.get(number, []):
            gap = passes[-1][2]
            placed = db.Region(cell.shapes(target))
            free = room - keep.sized(um(layout, gap)) - placed.sized(um(layout, space))
            width, height = (short_side, long_side) if direction == "upright" else (long_side, short_side)
            added += squares(layout, cell, free, width, height, width + space, height + space, target, aligned=False)
        # The kit's density deck counts the drawn datatype alone, not pins.
        counted = db.Region(cell.begin_shapes_rec(layout.layer(number, 0))).area()
        if least is not None and number in FREE_PIECES and counted + added < least * room.area():
            piece, space, gap, width = FREE_PIECES[number]
            placed = db.Region(cell.shapes(target))
            free = room - keep.sized(um(layout, gap)) - placed.sized(um(layout, space))
            added += fill_free(layout, cell, free, target, piece, space, width).area()
        report.append((number, metal.area(), added))
    return report


def fill_free(layout, cell, free, target, piece, space, width):
    """Fill of any shape in free: cut into pieces of at most a square of
    piece, with space between them, and only what is at least width wide.
    Returns the pieces."""
    # The pieces follow the free room's own outline, which the grid passes
    # cannot. A piece that still has a neck under the least width, or a
    # corner nearer than the least space to other fill, is dropped whole.
    placed = db.Region(cell.shapes(target))
    box = free.bbox()
    pitch = um(layout, piece + space)
    cuts = db.Region()
    for x in range(box.left + um(layout, piece), box.right, pitch):
        cuts.insert(db.Box(x, box.bottom, x + um(layout, space), box.top))
    for y in range(box.bottom + um(layout, piece), box.top, pitch):
        cuts.insert(db.Box(box.left, y, box.right, y + um(layout, space)))
    half = um(layout, width / 2)
    pieces = (free - cuts).sized(-half).sized(half).merged()
    necks = pieces.width_check(um(layout, width)).polygons()
    crowded = (pieces + placed).space_check(um(layout, space)).polygons()
    pieces = pieces.not_interacting(necks + crowded)
    cell.shapes(target).insert(pieces)
    return pieces


def write(layout, path):
    """Without time stamps the same input always gives the same file."""
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(path + ".new", save)
    os.replace(path + ".new", path)
