# Density fill of the chip's GDS, inside the seal ring
#
# klayout -b -r flow/fill.py -rd input=SEALED.gds -rd output=FILLED.gds

import math
import sys
import time
import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()
die_area = die.area()


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


def drawn(number, datatype=0):
    index = layout.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    region = pya.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


def density(region):
    return region.area() / die_area


started = time.time()

# The seal ring's EdgeSeal outline encloses the area that may be filled.
seal = drawn(39, 0)
if seal.is_empty():
    print("FAIL no seal ring in %s" % input)
    sys.exit(1)
inside = seal.holes()
inside.merge()
inside = inside.sized(-um(5.0))
if inside.is_empty():
    print("FAIL the seal ring encloses nothing")
    sys.exit(1)

# The fill places each unit where it fits best, off the 5 nm manufacturing grid, so every unit is
# moved to the nearest grid point afterwards.
grid = um(0.005)


def snap(cell):
    moved = 0
    for instance in list(top.each_inst()):
        if instance.cell_index != cell.cell_index():
            continue
        displacement = instance.trans.disp
        x = int(round(displacement.x / grid)) * grid
        y = int(round(displacement.y / grid)) * grid
        if x != displacement.x or y != displacement.y:
            instance.trans = pya.Trans(x, y)
            moved += 1
    return moved


# Activ and GatPoly fill stays off every instance, so that no device layer lies over a cell.
# The 2 um margin covers their spacing rules to wells, contacts, gates and PWell blocks.
instances = pya.Region()
for instance in top.each_inst():
    if instance.cell.name == "sealring":
        continue
    instances.insert(instance.bbox())
instances.merge()
front_region = inside - instances.sized(um(2.0))

# A unit is an Activ tile crossed by a GatPoly tile, which overhangs it by 0.2 um at both ends as
# the GatPoly filler end cap asks. Large units go first, small ones into what they leave.
# Sizes and pitches keep the filler widths and spaces (Activ 0.42 um, GatPoly 0.8 um) with 0.1 um
# to spare, which the snap to the grid below may take.
units = (
    ("large", 5.8, (0.7, 0.4, 5.1, 5.4), (0.45, 0.9, 5.35, 4.9)),
    ("small", 3.2, (0.7, 0.3, 2.5, 2.9), (0.45, 0.8, 2.75, 2.4)),
)
free = front_region
free.merge()
for name, pitch, activ, poly in units:
    unit = layout.create_cell("maewo_fill_front_" + name)
    unit.shapes(layer(1, 22)).insert(pya.Box(*[um(value) for value in activ]))
    unit.shapes(layer(5, 22)).insert(pya.Box(*[um(value) for value in poly]))
    remaining = pya.Region()
    top.fill_region(free, unit.cell_index(), pya.Box(0, 0, um(pitch), um(pitch)), None, remaining, pya.Vector(0, 0), None)
    snap(unit)
    free = remaining
print("front fill: %.3f mm2 of free area, %.1f s" % (front_region.area() * dbu * dbu / 1e6, time.time() - started))

# Metal1 to Metal5 get squares wherever they fit, large ones first and then smaller ones between
# the wires. The small squares stand as close as the rules allow, so that the routed core reaches
# the 25% that every 800 um window needs. The cover of the large ones follows each layer's own
# density, to bring it near 48% of the die and keep it under the 60% limit. Fill keeps 0.5 um
# from drawn metal (filler space to metal, 0.42 um) and squares at least 0.45 um from each other
# (filler space, 0.42 um). No square is narrower than the filler's minimum width of 1.0 um; the
# smallest, of 1.0 um on a 1.45 um pitch, fill the gaps between the close Metal2 wires of
# maewo_ocr14's logic.
target = 0.48
pitches = (5.0, 2.5, 1.7, 1.45)
minimum_width = 1.0
for name, number in (("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)):
    metal = drawn(number, 0)
    present = density(metal)
    free = inside - metal.sized(um(0.5)) - drawn(number, 23) - drawn(160, 0)
    free.merge()
    cover = min(max((target - present) / (free.area() / die_area), 0.25), 0.64)
    sizes = [(pitches[0], max(minimum_width, min(pitches[0] - 0.5, round(pitches[0] * math.sqrt(cover), 2))))]
    sizes += [(pitch, max(minimum_width, pitch - 0.5)) for pitch in pitches[1:]]
    for pitch, side in sizes:
        cell = layout.create_cell("maewo_fill_%s_%d" % (name.lower(), int(round(pitch * 10))))
        margin = (pitch - side) / 2
        cell.shapes(layer(number, 22)).insert(pya.Box(um(margin), um(margin), um(margin + side), um(margin + side)))
        remaining = pya.Region()
        top.fill_region(free, cell.cell_index(), pya.Box(0, 0, um(pitch), um(pitch)), None, remaining, pya.Vector(0, 0), None)
        snap(cell)
        free = remaining
    fill = drawn(number, 22)
    total = present + density(fill)
    print("%s: %.1f%% drawn, %.1f%% with fill, %.1f s" % (name, 100 * present, 100 * total, time.time() - started))
    if total < 0.35 or total > 0.60:
        print("FAIL %s density %.1f%% outside 35 to 60%%" % (name, 100 * total))
        sys.exit(1)

# Activ and GatPoly against their global minimums
for name, number, low in (("Activ", 1, 0.35), ("GatPoly", 5, 0.15)):
    total = drawn(number, 0)
    total += drawn(number, 22)
    total.merge()
    print("%s: %.1f%% with fill" % (name, 100 * density(total)))
    if density(total) < low:
        print("FAIL %s density under %.0f%%" % (name, 100 * low))
        sys.exit(1)

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print("wrote %s in %.1f s" % (output, time.time() - started))
