import json

import pya

# no write time in the library and cell records, so that one layout always streams to the same bytes
unstamped = pya.SaveLayoutOptions()
unstamped.gds2_write_timestamps = False

# Fill shapes go flat into the top cell, inside the seal ring, on a grid fixed to the die so that tiles
# meet cleanly. Keep-outs are those of the kit's own filler scripts, but the shapes are the widest that
# the filler rules allow, because the kit's sizes leave gate poly and Metal2 under their global
# densities here. Each of several processes fills every few columns of tiles into a file of its own,
# and a last call merges those files into the layout.
layout = pya.Layout()
layout.read(input_file)
top_cell = layout.cell(top)
um = 1.0 / layout.dbu
tile = int(250 * um)
margin = int(5 * um)
metal_spacing = 1.2
fill_width = 1.0
fill_space = 0.42
cell_pitch = {10: 6.0, 30: 6.5, 50: 6.5, 67: 6.5}
metals = (8, 10, 30, 50, 67)
top_metals = (126, 134)
fill_layers = [1, 5, *metals, *top_metals]


def layer(number, datatype=0):
    return layout.layer(number, datatype)


if "pieces" in globals():
    filled = dict.fromkeys(map(str, fill_layers), 0.0)
    drawn = dict(filled)
    chip = 0.0
    for piece in pieces.split():
        layout.read(piece)
        with open(piece + ".json") as channel:
            sums = json.load(channel)
        chip = sums["chip"]
        for number in filled:
            filled[number] += sums["filled"][number]
            drawn[number] += sums["drawn"][number]
    for number in filled:
        print(f"layer {int(number):3d}: drawn {100 * drawn[number] / chip:5.1f}%, fill {100 * filled[number] / chip:5.1f}%, "
              f"together {100 * (drawn[number] + filled[number]) / chip:5.1f}% of the core and ring, banks and pads aside")
    layout.write(output_file, unstamped)
    raise SystemExit(0)

# Banks and pad cells are dense and full already, so they are kept out whole and never opened.
closed_cells = ["RM_IHPSG13_*", "sg13g2_IOPad*", "sg13g2_Corner", "sg13g2_Filler*"]


def shapes(number, datatype, box):
    """A flat copy, so that the fill inserted meanwhile leaves it alone."""
    shapes_touching = top_cell.begin_shapes_rec_touching(layer(number, datatype), box.enlarged(margin))
    for pattern in closed_cells:
        shapes_touching.unselect_cells(pattern)
    region = pya.Region()
    region.insert(shapes_touching)
    return region.merged()


def band(region, distance):
    return region.sized(distance * um) - region.sized(-distance * um)


scratch = layout.layer(pya.LayerInfo(1000, 0))


def place(area, width, height, pitch_x, pitch_y):
    """Boxes of one size on the die's grid, each with its pitch inside area."""
    # slivers narrower than a box hold none, and would only slow the fill down
    half = min(width, height) // 2
    area = area.sized(-half).sized(half)
    if area.is_empty():
        return pya.Region()
    shape = layout.create_cell("fill_shape")
    shape.shapes(scratch).insert(pya.Box(0, 0, width, height))
    holder = layout.create_cell("fill_holder")
    holder.fill_region(area, shape.cell_index(), pya.Box(0, 0, pitch_x, pitch_y), pya.Point(0, 0))
    boxes = pya.Region()
    boxes.insert(holder.begin_shapes_rec(scratch))
    holder.delete()
    shape.delete()
    return boxes


def legal(region):
    """Pieces that a cut left too narrow, or too close to a neighbour, are dropped whole."""
    bad = region.width_check(int(fill_width * um)).polygons(1) + region.space_check(int(fill_space * um)).polygons(1)
    return region - region.interacting(bad)


seal = pya.Region()
seal.insert(top_cell.begin_shapes_rec(layer(39, 0)))
seal.merge()
inside = seal.holes()
if inside.is_empty():
    raise SystemExit("no seal ring in the layout, so there is nothing to fill inside")

# Cell outlines keep the front-end fill off every instance, and the closed cells keep every fill off.
# The seal ring and the vias are instances too, and are left out of both.
outlines = pya.Region()
closed = pya.Region()
for instance in top_cell.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_") or name.startswith("sealring"):
        continue
    outlines.insert(instance.bbox())
    if any(pya.GlobPattern(pattern).match(name) is not None for pattern in closed_cells):
        closed.insert(instance.bbox())
outlines.merge()
closed = closed.merged().sized(int(3.0 * um))

x1, y1, x2, y2 = (float(value) for value in core_box.split())
die = top_cell.bbox()
corners = pya.Region(die) - pya.Region(pya.Box(int(x1 * um), die.bottom, int(x2 * um), die.top)) \
    - pya.Region(pya.Box(die.left, int(y1 * um), die.right, int(y2 * um)))
# the band west of the core also takes gate poly alone, since the cells alone leave gate poly at its global minimum
corners += pya.Region(pya.Box(die.left, int(y1 * um), int(x1 * um), int(y2 * um)))

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
filled = dict.fromkeys(fill_layers, 0.0)
drawn = dict(filled)
part = int(globals().get("part", 0))
parts = int(globals().get("parts", 1))
for column, x in enumerate(range(die.left, die.right, tile)):
    if column % parts != part:
        continue
    print(f"filling the column at x = {x * layout.dbu:.0f} um", flush=True)
    for y in range(die.bottom, die.top, tile):
        box = pya.Box(x, y, min(x + tile, die.right), min(y + tile, die.top))
        area = (inside & pya.Region(box)) - closed
        if area.is_empty():
            continue
        trans = shapes(26, 0, box)
        nofill = shapes(160, 0, box)

        def keep(number, region):
            result_top.shapes(result.layer(number, 22)).insert(region)
            filled[number] += region.area()

        # Metal1: squares of the largest filler width where they fit, then small ones. Metal2 to Metal5
        # carry the routing, which leaves too little room for squares, so there the free space itself,
        # cut into cells of the largest filler width and cleared of slivers, is the fill.
        # Pieces stay half the filler spacing inside their tile, so that those of two tiles keep apart.
        spacing = int(metal_spacing * um)
        tile_area = area & pya.Region(box.enlarged(-int(fill_space * um / 2), -int(fill_space * um / 2)))
        for number in metals:
            metal = shapes(number, 0, box) + shapes(number, 2, box)
            keep_out = metal.sized(0.42 * um) + trans.sized(1.0 * um) + shapes(number, 23, box) \
                + shapes(number, 24, box) + nofill
            free = tile_area - keep_out
            large = int(5.0 * um)
            if number == 8:
                squares = place(free, large, large, large + spacing, large + spacing)
                free -= squares.sized(spacing)
                small = int(2.0 * um)
                squares += place(free, small, small, small + spacing, small + spacing)
                free -= squares.sized(spacing)
                least = int(1.0 * um)
                squares += place(free, least, least, least + spacing, least + spacing)
            else:
                half = int(0.5 * um)
                pitch = int(cell_pitch[number] * um)
                cells = pya.Region()
                for cell_x in range(box.left - box.left % pitch, box.right, pitch):
                    for cell_y in range(box.bottom - box.bottom % pitch, box.top, pitch):
                        cells.insert(pya.Box(cell_x, cell_y, cell_x + large, cell_y + large))
                squares = (free & cells).sized(-half).sized(half) & free
            keep(number, legal(squares))
            drawn[number] += (metal & area).area()

        # TopMetal1 and TopMetal2
        for number in top_metals:
            metal = shapes(number, 0, box) + shapes(number, 2, box)
            keep_out = metal.sized(3.0 * um) + trans.sized(4.9 * um) + shapes(number, 23, box) \
                + shapes(number, 24, box) + nofill
            keep(number, place(area - keep_out, int(5.0 * um), int(10.0 * um), int(8.05 * um), int(13.05 * um)))
            drawn[number] += (metal & area).area()

        # Gate poly alone in the die's corners, beyond the core's rows and columns, and in the band west of
        # the core, because the cells leave it no other room; elsewhere Activ first with gate poly clear of it;
        # both off every cell.
        activ = shapes(1, 0, box)
        poly = shapes(5, 0, box)
        contact = shapes(6, 0, box)
        nwell = shapes(31, 0, box)
        cells = outlines & pya.Region(box.enlarged(margin))
        corner_area = area & corners
        keep_out = poly.sized(1.1 * um) + contact.sized(1.1 * um) + activ.sized(0.42 * um) \
            + trans.sized(1.0 * um) + band(nwell, 1.0) + band(shapes(46, 21, box), 1.5) + shapes(1, 23, box) + cells
        squares = place(area - corner_area - keep_out, int(5.0 * um), int(5.0 * um), int(6.0 * um), int(6.0 * um))
        keep(1, squares)
        drawn[1] += (activ & area).area()

        keep_out = (activ + squares).sized(1.1 * um) + poly.sized(1.1 * um) + contact.sized(1.1 * um) \
            + shapes(14, 0, box).sized(1.1 * um) + shapes(7, 21, box).sized(1.1 * um) \
            + shapes(28, 0, box).sized(1.1 * um) + trans.sized(1.1 * um) + band(nwell, 1.1) \
            + shapes(5, 23, box) + cells
        keep(5, place(area - keep_out, int(5.0 * um), int(2.0 * um), int(5.8 * um), int(2.8 * um)))
        drawn[5] += (poly & area).area()

result.write(output_file, unstamped)
with open(output_file + ".json", "w") as channel:
    json.dump({"chip": (inside - closed).area(), "filled": filled, "drawn": drawn}, channel)
