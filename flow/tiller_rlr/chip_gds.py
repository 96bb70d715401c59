import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import fill  # noqa: E402

# The chip's fill is drawn as plain shapes in the top cell, inside the seal
# ring. Each hardened block (blocks, by cell name) carries its own fill,
# which its own sign-off checks, so the top's fill keeps out of every
# block's outline on every layer.
SEAL_MARGIN = 5.0               # Seal.b: Activ at least 4.9 um from the seal ring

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
    raise RuntimeError("chip: no inside found in the seal ring")
room = inside.sized(-fill.um(layout, SEAL_MARGIN))

# CELL AND BLOCK OUTLINES
# A block without fill of its own would leave its outline unfilled, so it
# stops the chip. The script raises an error to stop, because a plain
# exit ends the layout tool with status 0.
block_names = set(blocks.split())
fill_layers = [index for index in layout.layer_indexes() if layout.get_info(index).datatype == fill.FILLER]
cells = db.Region()
outlines = db.Region()
unfilled = set()
for instance in top.each_inst():
    cells.insert(instance.bbox())
    if instance.cell.name in block_names:
        outlines.insert(instance.bbox())
        if all(instance.cell.bbox_per_layer(index).empty() for index in fill_layers):
            unfilled.add(instance.cell.name)
cells.merge()
outlines.merge()
if unfilled:
    raise RuntimeError("chip: blocks without fill of their own: " + " ".join(sorted(unfilled)))
if block_names and outlines.is_empty():
    raise RuntimeError("chip: no instance of the blocks " + " ".join(sorted(block_names)))

# ACTIV, GATPOLY AND METALS
activ, gatpoly = fill.fill_devices(layout, top, room, cells)
metals = fill.fill_metals(layout, top, room, outlines, list(fill.METAL_FILL))

# The report counts the blocks' own fill with the top's.
block_fill = {}
for instance in top.each_inst():
    if instance.cell.name in block_names:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype == fill.FILLER:
                shapes = db.Region(instance.cell.begin_shapes_rec(index))
                block_fill[info.layer] = block_fill.get(info.layer, 0) + shapes.area()
area = die.area()
report = [
    ("Activ", fill.drawn(layout, top, fill.ACTIV).area() + activ + block_fill.get(fill.ACTIV, 0)),
    ("GatPoly", fill.drawn(layout, top, fill.GATPOLY).area() + gatpoly + block_fill.get(fill.GATPOLY, 0)),
]
for number, metal, added in metals:
    report.append(("%d" % number, metal + added + block_fill.get(number, 0)))

# WRITE
fill.write(layout, gds_out)
for name, value in report:
    print("chip: %-8s %5.1f%% of the die" % (name, 100.0 * value / area))
print("chip: %s, top cell %s" % (gds_out, top.name))
