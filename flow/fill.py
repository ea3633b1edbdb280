# Activ and GatPoly fill in the die's empty places, in the top cell

import pya

FILL_DATATYPE = 22
ACTIV = 1
GATPOLY = 5
SEAL = (39, 0)
# Activ, GatPoly, Cont, nSD, pSD, TRANS, NWell, nBuLay, ThickGateOx, PWell, and the pad
# openings in Passiv, under which nothing is filled
FRONT_END = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (26, 0), (31, 0), (32, 0), (44, 0), (46, 0), (9, 0)]

# A cell's outline here is the extent of its layout, wells included, so this margin
# covers the 1.0 um (Activ) and 1.1 um (GatPoly) that fill keeps from a well
cell_margin = 1.2
seal_margin = 2.0

# Each tile holds an Activ square with a GatPoly bar beside it. Cell rows already carry
# about 32% Activ and 11% GatPoly over the die, against the kit's global minima of 35% and
# 15%, so the bar is wider than the square. Both keep 1.2 um from each other.
activ_size = 4.0
activ_space = 1.0
poly_width = 5.0
poly_gap = 1.2

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
die_area = top.bbox().area() * dbu * dbu


def um(value):
    return int(round(value / dbu))


def layer_area(layer):
    region = pya.Region()
    for datatype in (0, FILL_DATATYPE):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region += pya.Region(top.begin_shapes_rec(index))
    region.merge()
    return region.area() * dbu * dbu


# Empty places: inside the seal ring, outside every cell with devices, wells or a pad
# opening. Vias and the metal fill come as cells too, and are left out.
seal = pya.Region(top.begin_shapes_rec(layout.find_layer(*SEAL)))
seal.merge()
frame = seal.holes().sized(-um(seal_margin))
front_layers = [layout.find_layer(*pair) for pair in FRONT_END]
front_layers = [index for index in front_layers if index is not None]
has_devices = {}
outlines = pya.Region()
for inst in top.each_inst():
    cell = layout.cell(inst.cell_index)
    if cell.name == "sealring":
        continue
    if inst.cell_index not in has_devices:
        has_devices[inst.cell_index] = any(not cell.bbox(index).empty() for index in front_layers)
    if has_devices[inst.cell_index]:
        outlines.insert(inst.bbox())
outlines.merge()
free = frame - outlines.sized(um(cell_margin))
free_area = free.area() * dbu * dbu

tile_width = activ_size + poly_gap + poly_width + poly_gap
tile_height = activ_size + activ_space
activ_fill = pya.Region()
poly_fill = pya.Region()
for polygon in free.each():
    area = pya.Region(polygon)
    bounds = polygon.bbox()
    squares = pya.Region()
    bars = pya.Region()
    y = bounds.bottom
    while y + um(activ_size) <= bounds.top:
        x = bounds.left
        while x + um(activ_size) <= bounds.right:
            squares.insert(pya.Box(x, y, x + um(activ_size), y + um(activ_size)))
            bar_x = x + um(activ_size + poly_gap)
            bars.insert(pya.Box(bar_x, y, bar_x + um(poly_width), y + um(activ_size)))
            x += um(tile_width)
        y += um(tile_height)
    activ_fill += squares.inside(area)
    poly_fill += bars.inside(area)
print(f"fill: {free_area / 1e6:.3f} mm2 free")

for layer, shapes in ((ACTIV, activ_fill), (GATPOLY, poly_fill)):
    top.shapes(layout.layer(layer, FILL_DATATYPE)).insert(shapes)
    print(f"fill: layer {layer}/{FILL_DATATYPE} {shapes.count()} shapes, "
          f"{100 * layer_area(layer) / die_area:.1f}% of the die")

layout.write(output)
