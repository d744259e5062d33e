# Cut a window out of a chip's GDS, so that the kit's DRC decks can run on a part of a large
# layout in minutes instead of on the whole die
#
# klayout -b -r scripts/cut_gds.py -rd input=CHIP.gds -rd output=CUT.gds -rd box="X1 Y1 X2 Y2"
#   [-rd add="LAYER DATATYPE X1 Y1 X2 Y2"]
#
# The box is in um. The cut keeps whole every shape of the top cell and every instance that touches
# the box, so that no wire, via or cell is cut into slivers that break rules the layout keeps. A
# rule that needs a neighbour outside the cut, such as a well's tap or a layer's density over the
# die, may then mark a place that is clean in the whole layout. add draws one more box into the cut,
# for a bad input of a check that runs on it.

import sys
import pya

try:
    corners = [float(value) for value in box.split()]
except (NameError, ValueError):
    corners = []
if len(corners) != 4 or corners[0] >= corners[2] or corners[1] >= corners[3]:
    print("FAIL box must be four numbers X1 Y1 X2 Y2 in um, X1 < X2 and Y1 < Y2")
    sys.exit(1)

layout = pya.Layout()
layout.read(input)
tops = layout.top_cells()
if len(tops) != 1:
    print("FAIL %s has %d top cells, not one" % (input, len(tops)))
    sys.exit(1)
top = tops[0]
name = top.name
window = pya.DBox(*corners).to_itype(layout.dbu)
if not window.overlaps(top.bbox()):
    print("FAIL the box %s lies outside the layout %s" % (pya.DBox(*corners), top.dbbox()))
    sys.exit(1)

cut_cell = layout.create_cell(name + "_cut")
for index in layout.layer_indexes():
    for shape in top.shapes(index).each_touching(window):
        cut_cell.shapes(index).insert(shape)
instances = 0
for instance in top.each_touching_inst(window):
    cut_cell.insert(instance.cell_inst)
    instances += 1
cut = cut_cell.cell_index()
if "add" in globals() and add.strip():
    fields = add.split()
    if len(fields) != 6:
        print("FAIL add must be LAYER DATATYPE X1 Y1 X2 Y2")
        sys.exit(1)
    extra = pya.DBox(*[float(value) for value in fields[2:]])
    layout.cell(cut).shapes(layout.layer(int(fields[0]), int(fields[1]))).insert(extra)
    print("added %s on %s/%s" % (extra, fields[0], fields[1]))
options = pya.SaveLayoutOptions()
options.write_context_info = False
options.select_cell(cut)
layout.write(output, options)

check = pya.Layout()
check.read(output)
shapes = sum(check.top_cell().begin_shapes_rec(index).at_end() is False for index in check.layer_indexes())
print("cut %s of %s into %s: %d instances, %d layers with shapes" % (pya.DBox(*corners), name, output, instances, shapes))
if shapes == 0:
    print("FAIL the cut holds no shape")
    sys.exit(1)
