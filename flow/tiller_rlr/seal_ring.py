import pya

# The kit's seal ring cell, with its boundary on the die's edge. The ring
# stands 2 um further out than the cell's default of 25 um, so that the
# bond pads' TopMetal2, 40 um inside the edge, keeps the 5 um that TM2.bR
# asks beside a wide line.
EDGE_BOX = 23.0

# Every error is raised. KLayout ends with status 0 when sys.exit is given a
# message, and make would then build the chip on a bad ring or none.
for name in ("width", "height", "output"):
    if name not in globals():
        raise RuntimeError("seal ring: no -rd %s given" % name)
die_width = float(width)
die_height = float(height)

# KIT CELL
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    raise RuntimeError("seal ring: the kit's SG13_dev library is not loaded")
declaration = library.layout().pcell_declaration("sealring")
if declaration is None:
    raise RuntimeError("seal ring: SG13_dev has no sealring cell")

defaults = {parameter.name: parameter.default for parameter in declaration.get_parameters()}
smallest_x = float(defaults["Lmin"].rstrip("u")) + 2 * EDGE_BOX
smallest_y = float(defaults["Wmin"].rstrip("u")) + 2 * EDGE_BOX
if die_width < smallest_x or die_height < smallest_y:
    raise RuntimeError("seal ring: a die of %g x %g um cannot hold the ring, which needs at least %g x %g um"
                       % (die_width, die_height, smallest_x, smallest_y))

# RING
# The cell's l runs along x and its w along y.
layout = pya.Layout()
layout.dbu = 0.001
top = layout.cell(layout.add_cell("sealring_top"))
parameters = {
    "l": "%gu" % (die_width - 2 * EDGE_BOX),
    "w": "%gu" % (die_height - 2 * EDGE_BOX),
    "edgeBox": "%gu" % EDGE_BOX,
}
ring = layout.add_pcell_variant(library, declaration.id(), parameters)
top.insert(pya.CellInstArray(ring, pya.Trans()))

# CHECKS
# An error inside the kit's cell code is only logged by KLayout, so the
# result is checked here. The ring must fill the die exactly, and on every
# drawn layer it must close round one inside, which the chip's fill takes as
# its area.
die = pya.Box(0, 0, round(die_width / layout.dbu), round(die_height / layout.dbu))
if top.bbox() != die:
    raise RuntimeError("seal ring: the ring covers %s, not the die %s" % (top.dbbox(), die.to_dtype(layout.dbu)))
drawn_layers = 0
for index in layout.layer_indexes():
    pieces = list(pya.Region(top.begin_shapes_rec(index)).merged().each())
    if layout.get_info(index).datatype != 0 or not pieces:
        continue
    drawn_layers += 1
    insides = sum(piece.holes() for piece in pieces)
    if len(pieces) != 1 or insides != 1:
        raise RuntimeError("seal ring: layer %s forms %d pieces round %d insides, not one closed ring"
                           % (layout.get_info(index), len(pieces), insides))
if drawn_layers == 0:
    raise RuntimeError("seal ring: the ring has no drawn shapes")

# The file keeps no PCell context, so later steps read plain shapes.
options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print("seal ring: %s, %g x %g um, edge box %g um" % (output, die_width, die_height, EDGE_BOX))
