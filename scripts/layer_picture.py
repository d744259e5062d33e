# Picture of a few layers of a GDS in a small window, such as a metal and its fill
#
# klayout -zz -r scripts/layer_picture.py -rd input=CHIP.gds -rd output=PICTURE.png \
#   -rd box="X1 Y1 X2 Y2" -rd layers="10/0 10/22" [-rd size=600]
#
# Each layer is drawn in its own colour, in the order given, with a solid fill; the box is in um.

import sys
import pya

corners = [float(value) for value in box.split()]
if len(corners) != 4:
    print("FAIL box must be X1 Y1 X2 Y2 in um")
    sys.exit(1)
pixels = int(size) if "size" in globals() else 600
colours = (0x3050d0, 0xe08020, 0x30a040, 0xc03050, 0x808080)

view = pya.LayoutView()
view.load_layout(input, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for position, name in enumerate(layers.split()):
    number, datatype = (int(value) for value in name.split("/"))
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d@1" % (number, datatype)
    properties.fill_color = colours[position % len(colours)]
    properties.frame_color = colours[position % len(colours)]
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(*corners))
view.save_image(output, pixels, pixels)
print("wrote %s: %s of %s, layers %s" % (output, pya.DBox(*corners), input, layers))
