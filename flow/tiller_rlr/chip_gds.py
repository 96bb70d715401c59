import os
import sys

import klayout.db as db

# SETTINGS
# Fill goes on each layer's filler datatype, as plain shapes in the top
# cell. Squares keep at least the kit's spacing to drawn shapes,
# and stay inside the seal ring. Activ and GatPoly fill stay clear of every
# cell, so no device layer lies over one.
FILLER = 22
SEAL_MARGIN = 5.0               # Seal.b: Activ at least 4.9 um from the seal ring
CELL_MARGIN = 1.2               # AFil.c, GFil.d: 1.1 um from a cell's Activ, GatPoly and wells

# layer: (square, spacing, gap to drawn metal) in um, then the same for
# smaller squares in what the first leave. The core has to reach a quarter
# on every layer in any window of 800 um, and between the pairs' routes only
# the smallest squares at the least gap (MFil.c) fit. Metal2, which the pad
# ring lacks, reaches it over the pairs only with every gap at its least.
METAL_FILL = {
    8: [(2.0, 1.0, 0.8), (1.0, 0.8, 0.6)],                      # Metal1
    10: [(4.0, 0.42, 0.42), (2.0, 0.42, 0.42), (1.0, 0.42, 0.42)],   # Metal2: M2Fil.h over the pairs
    30: [(2.0, 0.8, 0.8), (1.0, 0.6, 0.42)],                    # Metal3
    50: [(2.0, 1.0, 0.8), (1.0, 0.6, 0.42)],                    # Metal4
    67: [(2.0, 1.0, 0.8), (1.0, 0.6, 0.42)],                    # Metal5
    126: [(8.0, 3.0, 3.0), (5.0, 3.0, 3.0)],                    # TopMetal1: TM1Fil.a and .c, 5 to 10 um wide
    134: [(8.0, 3.0, 3.0), (5.0, 3.0, 3.0)],                    # TopMetal2: TM2Fil.a and .c
}
# Last come strips along each routing layer's direction, which fit between
# the pairs' wires where no square does. Metal fill is at least 1 um wide
# (MxFil.a1), so a strip takes a gap of three free tracks. Metal fill
# follows each free piece's own grid, which fits such narrow channels far
# better than one grid for the die.
STRIPS = {
    10: [("upright", 2.5, 1.0, 0.42)],      # Metal2
    30: [("across", 2.5, 1.0, 0.42)],       # Metal3
    50: [("upright", 2.5, 1.0, 0.42)],      # Metal4
}
ACTIV = 1
GATPOLY = 5
ACTIV_FILL = (3.4, 1.6)         # the kit's own pattern
GATPOLY_CAP = 0.2               # GFil.j: GatPoly fill covers each Activ square with 0.18 um to spare

# The kit's macros and pads are final, so metal fill keeps out of them on
# every layer that they use. The I/O fillers and corners draw no Metal2.
CLOSED_CELLS = ("RM_IHPSG13_", "sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad_")


def um(value):
    return int(round(value / layout.dbu))


def layer_region(number):
    """Every drawn datatype of a layer, through the whole hierarchy, but fill."""
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype != FILLER:
            region.insert(top.begin_shapes_rec(index))
    return region.merged()


def fill(region, width, height, step_x, step_y, target, aligned=True):
    """Shapes on a grid, each wholly inside region. The grid starts at the
    die's corner, or where it fits each piece of the region best."""
    holder = layout.create_cell("FILL_HOLDER")
    pattern = layout.create_cell("FILL_SQUARE")
    pattern.shapes(target).insert(db.Box(0, 0, um(width), um(height)))
    box = db.Box(0, 0, um(step_x), um(step_y))
    holder.fill_region(region, pattern.cell_index(), box, db.Point(0, 0) if aligned else None)
    squares = db.Region(holder.begin_shapes_rec(target))
    top.shapes(target).insert(squares)
    added = squares.area()
    pattern_index = pattern.cell_index()
    layout.delete_cell_rec(holder.cell_index())
    if layout.is_valid_cell_index(pattern_index):
        layout.delete_cell(pattern_index)
    return added


# READ
layout = db.Layout()
layout.read(gds_in)
top = layout.top_cell()
die = db.Region(top.bbox())

# SEAL RING
# The kit's ring is copied flat into the top cell. The fill area is the
# inside of its ring.
seal = db.Layout()
seal.read(seal_ring)
seal.flatten(seal.top_cell().cell_index(), -1, True)
ring = db.Region()
for index in seal.layer_indexes():
    info = seal.get_info(index)
    shapes = db.Region(seal.top_cell().begin_shapes_rec(index))
    top.shapes(layout.layer(info.layer, info.datatype)).insert(shapes)
    if info.datatype == 0:
        ring.insert(shapes)
centre = ring.bbox().center()
inside = db.Region()
for polygon in (db.Region(ring.bbox()) - ring.merged()).each():
    if polygon.inside(centre):
        inside.insert(polygon)
if inside.is_empty():
    sys.exit("chip: no inside found in the seal ring")

# CELL OUTLINES
cells = db.Region()
closed_instances = []
for instance in top.each_inst():
    cells.insert(instance.bbox())
    if instance.cell.name.startswith(CLOSED_CELLS):
        closed_instances.append(instance)
cells.merge()


def closed_on(number):
    """Outlines of the closed cells that draw on this layer."""
    indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer == number]
    uses = {}
    region = db.Region()
    for instance in closed_instances:
        cell = instance.cell_index
        if cell not in uses:
            uses[cell] = any(not layout.cell(cell).bbox_per_layer(index).empty() for index in indexes)
        if uses[cell]:
            region.insert(instance.bbox())
    return region.merged()


area = die.area()
report = []

# ACTIV AND GATPOLY
# Each Activ square gets a GatPoly square over it, wider on every side by
# the end cap, so GatPoly fill never ends across Activ fill. The Activ
# squares keep the cap further from the cells, which keeps the GatPoly
# squares at the cell margin.
device_room = inside.sized(-um(SEAL_MARGIN)) - cells.sized(um(CELL_MARGIN + GATPOLY_CAP))
size, space = ACTIV_FILL
activ = layout.layer(ACTIV, FILLER)
added = fill(device_room, size, size, size + space, size + space, activ)
report.append(("Activ", added))
gatpoly = db.Region(top.shapes(activ)).sized(um(GATPOLY_CAP))
top.shapes(layout.layer(GATPOLY, FILLER)).insert(gatpoly)
report.append(("GatPoly", gatpoly.area()))

# METALS
for number, passes in METAL_FILL.items():
    drawn = layer_region(number)
    closed = closed_on(number)
    target = layout.layer(number, FILLER)
    added = 0
    for size, space, gap in passes:
        placed = db.Region(top.shapes(target))
        room = inside.sized(-um(SEAL_MARGIN)) - drawn.sized(um(gap)) - closed.sized(um(gap)) - placed.sized(um(space))
        added += fill(room, size, size, size + space, size + space, target, aligned=False)
    for direction, long_side, short_side, space in STRIPS.get(number, []):
        gap = passes[-1][2]
        placed = db.Region(top.shapes(target))
        room = inside.sized(-um(SEAL_MARGIN)) - drawn.sized(um(gap)) - closed.sized(um(gap)) - placed.sized(um(space))
        width, height = (short_side, long_side) if direction == "upright" else (long_side, short_side)
        added += fill(room, width, height, width + space, height + space, target, aligned=False)
    report.append(("%d" % number, added + drawn.area()))

# WRITE
# Without time stamps the same input always gives the same file.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_out + ".new", save)
os.replace(gds_out + ".new", gds_out)
for name, value in report:
    print("chip: %-8s %5.1f%% of the die" % (name, 100.0 * value / area))
print("chip: %s, top cell %s" % (gds_out, top.name))
