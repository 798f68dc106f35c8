import sys

import pya

# Metal fill keeps the kit's filler width (1.0 um) and spacing (0.42 um), measured on the merged fill of the
# whole die, so that pieces of neighbouring tiles count together.
fill_layers = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5"}
fill_datatype = 22
width = 1.0
space = 0.42

layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    print(f"FAIL fill-rules: {gds} cannot be read: {error}")
    sys.exit(1)
top = layout.top_cell()
um = 1.0 / layout.dbu

# a bad case: two fill squares of Metal2 closer than the filler spacing
if globals().get("case", "") == "close_squares":
    index = layout.layer(10, fill_datatype)
    top.shapes(index).insert(pya.Box(0, 0, int(2 * um), int(2 * um)))
    top.shapes(index).insert(pya.Box(int(2.3 * um), 0, int(4.3 * um), int(2 * um)))

markers = 0
for number, name in fill_layers.items():
    index = layout.find_layer(number, fill_datatype)
    if index is None:
        print(f"FAIL fill-rules: no {name} fill in {gds}")
        sys.exit(1)
    region = pya.Region(top.begin_shapes_rec(index))
    region.merge()
    narrow = region.width_check(int(width * um))
    close = region.space_check(int(space * um))
    print(f"{name:7s} {region.count():7d} pieces, {narrow.size()} narrower than {width} um, {close.size()} closer than {space} um")
    for pair in list(narrow.each())[:5] + list(close.each())[:5]:
        print(f"  at ({pair.first.p1.x / um:.3f}, {pair.first.p1.y / um:.3f})")
    markers += narrow.size() + close.size()

print(f"FIGURE fill_rule_markers {markers}")
print(f"{'PASS' if markers == 0 else 'FAIL'} fill-rules: {markers} fill pieces break the filler width or spacing")
sys.exit(0 if markers == 0 else 1)
