# GDS of the final DEF, with the layouts of the kit's cells, pads, bond pads and SRAMs
#
# klayout -b -r flow/gds.py -rd design=DEF -rd output=GDS -rd map=LAYER_MAP -rd lefs="A.lef B.lef" -rd gds="A.gds B.gds"

import sys
import pya

layout_files = gds.split()
lef_files = lefs.split()

# cell layouts, handed to the DEF reader in place of the LEF views
libraries = []
for path in layout_files:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
library_cells = set()
for library in libraries:
    for cell in library.each_cell():
        library_cells.add(cell.name)

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.map_file = map
config.macro_layouts = libraries
config.macro_resolution_mode = 2
config.dbu = 0.001
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_via_geometry = True
config.produce_routing = True
config.produce_special_routing = True
config.produce_pins = True
config.produce_lef_pins = False
config.produce_labels = True
config.produce_lef_labels = False
config.produce_fills = True

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# Every placed master must come from a cell layout, none from its LEF abstract.
missing = set()
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith("VIA_") and name not in library_cells:
        missing.add(name)
if missing:
    print("FAIL masters without a layout: " + " ".join(sorted(missing)))
    sys.exit(1)

# die outline as the chip boundary, which the density rules count against
with open(design) as text:
    for line in text:
        if line.startswith("DIEAREA"):
            numbers = [int(word) for word in line.replace("(", " ").replace(")", " ").split()[1:-1]]
            break
die = pya.Box(numbers[0], numbers[1], numbers[2], numbers[3])
boundary = layout.layer(189, 0)
top.shapes(boundary).insert(die)

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print("wrote %s, top %s, die %.2f x %.2f um, %d masters" %
      (output, top.name, die.width() * layout.dbu, die.height() * layout.dbu, len(library_cells)))
