# Fill in the top cell, after the kit's metal fill: Activ and GatPoly in the die's empty
# places, then a second, finer metal fill on Metal2 to Metal5 in the core.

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

# Metal fill. The kit's tiles keep 1.5 to 2 um from every wire and sit on a fixed grid, which
# left the core's 800 um windows at 20 to 23% on Metal2 to Metal5 (runs/signoff_02), under the
# kit's 25% local minimum. These tiles go between the wires and the kit's tiles: 0.5 um from
# metal (the rule is 0.42), 0.6 um from other fill, 1.0 to 4.0 um wide (the rules are 1 and 5),
# the largest first, each size filling what the one before left, with the narrow ones long
# along the layer's routing direction. Macros and pad cells keep their own metal.
METALS = {"Metal2": (10, "V"), "Metal3": (30, "H"), "Metal4": (50, "V"), "Metal5": (67, "H")}
PIN_DATATYPE = 2
NOFILL_DATATYPE = 23
TRANS = (26, 0)
OWN_METAL_CELLS = ("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")
half_gap = 0.3
metal_keep = 0.2
fill_keep = 0.3
trans_keep = 0.8
macro_keep = 1.0
tile_sizes = {"V": [(4.0, 4.0), (2.0, 2.0), (1.0, 3.0)], "H": [(4.0, 4.0), (2.0, 2.0), (3.0, 1.0)]}

own_metal = set()
excluded = pya.Region()
for inst in top.each_inst():
    if layout.cell(inst.cell_index).name.startswith(OWN_METAL_CELLS):
        excluded.insert(inst.bbox())
        own_metal.add(inst.cell_index)
excluded.merge()


def shapes_outside_macros(layer, datatype):
    region = pya.Region()
    index = layout.find_layer(layer, datatype)
    if index is not None:
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells(list(own_metal))
        region.insert(shapes)
    region.merge()
    return region


metal_frame = frame - excluded.sized(um(macro_keep)) - shapes_outside_macros(*TRANS).sized(um(trans_keep))
for name, (layer, direction) in METALS.items():
    metal = shapes_outside_macros(layer, 0) + shapes_outside_macros(layer, PIN_DATATYPE)
    free = (metal_frame - metal.sized(um(metal_keep))
            - shapes_outside_macros(layer, FILL_DATATYPE).sized(um(fill_keep))
            - shapes_outside_macros(layer, NOFILL_DATATYPE))
    free_area = free.area() * dbu * dbu
    target = layout.layer(layer, FILL_DATATYPE)
    tiles = 0
    for size, (width, height) in enumerate(tile_sizes[direction]):
        cell = layout.create_cell(f"{name}_fill_{size}")
        cell.shapes(target).insert(pya.Box(0, 0, um(width), um(height)))
        footprint = pya.Box(-um(half_gap), -um(half_gap), um(width + half_gap), um(height + half_gap))
        before = top.child_instances()
        remaining = pya.Region()
        top.fill_region(free, cell.cell_index(), footprint, None, remaining, pya.Vector(0, 0), None)
        tiles += top.child_instances() - before
        free = remaining
    print(f"fill: {name} {free_area / 1e6:.3f} mm2 free in the core, {tiles} tiles")

layout.write(output)
