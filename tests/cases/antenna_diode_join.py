# A small layout for the strict antenna check's self-test (make antenna-strict-selftest), written to -rd out=GDS:
# one gate of 0.5 um2 whose poly carries a Metal1 plate of 150 um2 (a ratio of 300 on Metal1, against the rule's 200),
# and a diode of 1 um2 on the same net. With -rd join=metal2 the diode reaches the plate only through Via1 and Metal2,
# so the gate is unprotected on Metal1 and the check must fail it; with -rd join=metal1 the diode's own Metal1 touches
# the plate, and the check must pass it.
import pya

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("lena_adm")


def box(layer, x1, y1, x2, y2):
    top.shapes(layout.layer(*layer)).insert(pya.DBox(x1, y1, x2, y2))


# the gate, with a contact on its poly over field and the Metal1 plate
box(ACTIV, 0, 0, 2, 1)
box(GATPOLY, 0.75, -1, 1.25, 3)
box(CONT, 0.92, 2.42, 1.08, 2.58)
box(METAL1, 0.5, 2.2, 150.5, 3.2)
# the diode: active area beside the plate, with its contact and Metal1
box(ACTIV, 160, 0, 161, 1)
box(CONT, 160.42, 0.42, 160.58, 0.58)
box(METAL1, 160.2, 0.2, 160.8, 0.8)
if join == "metal1":
    box(METAL1, 150.5, 0.2, 160.8, 3.2)
elif join == "metal2":
    box(VIA1, 150.0, 2.55, 150.19, 2.74)
    box(VIA1, 160.4, 0.4, 160.59, 0.59)
    box(METAL2, 149.9, 0.3, 160.7, 2.84)
else:
    raise SystemExit(f"unknown join {join}")
layout.write(out)
