import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import fill  # noqa: E402

# READ
layout = db.Layout()
layout.read(gds_in)
top = layout.top_cell()
die = db.Region(top.bbox())
area = die.area()

# The outline's outside is taken as drawn metal, so every fill shape keeps
# its gap from whatever the top draws along the edge.
frame = db.Region(top.bbox().enlarged(fill.um(layout, 10.0), fill.um(layout, 10.0))) - die

# ACTIV AND GATPOLY
# The cells' margin also holds at the outline, where the top's own cells
# may stand.
cells = db.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA"):
        continue
    cells.insert(instance.bbox())
cells.merge()
room = die.sized(-fill.um(layout, fill.CELL_MARGIN + fill.GATPOLY_CAP))
activ, gatpoly = fill.fill_devices(layout, top, room, cells, free_form=True)
report = [("Activ", fill.drawn(layout, top, fill.ACTIV).area(), activ),
          ("GatPoly", fill.drawn(layout, top, fill.GATPOLY).area(), gatpoly)]

# METALS
# Only the layers that the partition draws are filled. TopMetal2 is the
# top's, whose straps cross the partition there. The partition checked
# alone is one density window, so each metal layer is brought to the kit's
# global least of 35%, with some to spare.
LEAST = 0.37
numbers = [number for number in fill.METAL_FILL if not fill.drawn(layout, top, number).is_empty()]
for number, metal, added in fill.fill_metals(layout, top, die, frame, numbers, LEAST):
    report.append(("%d" % number, metal, added))

# WRITE
fill.write(layout, gds_out)
for name, metal, added in report:
    print("pair fill: %-8s drawn %5.1f%%, fill %5.1f%% of the outline" % (name, 100.0 * metal / area, 100.0 * added / area))
print("pair fill: %s, top cell %s" % (gds_out, top.name))
