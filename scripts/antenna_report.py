# Verdict on the report of the strict antenna deck (scripts/antenna_strict.sh): klayout -b -r with -rd report=LYRDB,
# -rd gds=GDS, -rd top=its top cell, -rd rules=the kit's rule values (JSON). The deck marks a gate on each layer where its cumulative ratio
# reaches the rule, counting a layer's metal only while no driver or diode is joined to the gate through the layers
# up to it. A gate fails when its cumulative metal ratio is over the limit that the strict deck allows (220 against
# the rule's 200, since it counts a diode only from the layer that joins it), or its via ratio reaches the rule, or it
# carries any other antenna marker. Gates over the rule but within 220 are listed as standing. Every marker that the
# script cannot read is a failure.
import json
import re
import sys
import xml.etree.ElementTree as tree

import pya

STAND = 220.0
METALS = [("Metal1", "m1"), ("Metal2", "m2"), ("Metal3", "m3"), ("Metal4", "m4"), ("Metal5", "m5"),
          ("TopMetal1", "tm1"), ("TopMetal2", "tm2")]
VIAS = [("Via1", "v1"), ("Via2", "v2"), ("Via3", "v3"), ("Via4", "v4"), ("TopVia1", "tv1"), ("TopVia2", "tv2")]
REQUIRED = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
            + [f"Ant.{rule}_{name}" for name, _ in METALS for rule in "be"]
            + [f"Ant.{rule}_{name}" for name, _ in VIAS for rule in "df"])


def fail(message):
    print(f"FAIL antenna-strict: {message}")
    sys.exit(1)


try:
    with open(rules) as channel:
        values = json.load(channel)["drc_rules"]
    metal_rule = float(values["Ant_b"])
    via_rule = float(values["Ant_d"])
except (OSError, KeyError, ValueError) as error:
    fail(f"the rule values cannot be read from {rules}: {error}")

try:
    database = tree.parse(report).getroot()
except (OSError, tree.ParseError) as error:
    fail(f"the report {report} cannot be read: {error}")

categories = {element.findtext("name") for element in database.iter("category")}
missing = [name for name in REQUIRED if name not in categories]
if missing:
    fail(f"the report has no category {', '.join(missing)}")

# the worst marker of each gate: its cumulative metal and via ratios, and the rules that mark it
gates = {}
for item in database.find("items").iter("item"):
    category = item.findtext("category", "").strip("'")
    polygon = None
    ratios = {}
    for value in item.find("values").iter("value"):
        text = value.text or ""
        if text.startswith("polygon: "):
            polygon = text[len("polygon: "):]
            continue
        match = re.fullmatch(r"\[#(\w+)\] (?:float|int|double): ([-+0-9.eE]+)", text)
        if not match:
            fail(f"an unreadable value '{text}' in a marker of {category}")
        ratios[match.group(1)] = float(match.group(2))
    if polygon is None:
        fail(f"a marker of {category} has no polygon")
    gate = gates.setdefault(polygon, {"rules": set(), "metal": 0.0, "metal_layer": "", "via": 0.0, "via_layer": ""})
    gate["rules"].add(category)
    try:
        for kind, layers in (("metal", METALS), ("via", VIAS)):
            total = 0.0
            for name, short in layers:
                total += ratios[f"{short}_ratio"]
                if category.endswith("_" + name) and total > gate[kind]:
                    gate[kind] = total
                    gate[f"{kind}_layer"] = name
    except KeyError as error:
        fail(f"a marker of {category} carries no ratio {error}")

layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"{gds} cannot be read: {error}")
top = layout.cell(top)
if top is None:
    fail(f"{gds} has no cell named as its top")


def cells_at(polygon):
    points = [tuple(float(number) for number in point.split(",")) for point in polygon.strip("()").split(";")]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box = pya.DBox(min(xs), min(ys), max(xs), max(ys)).to_itype(layout.dbu)
    names = sorted({instance.cell.name for instance in top.each_overlapping_inst(box)
                    if "fill" not in instance.cell.name.lower() and not instance.cell.name.upper().startswith("VIA")})
    return f"({min(xs):.2f}, {min(ys):.2f})", ", ".join(names[:3]) or "the top cell"


failing = []
standing = []
for polygon, gate in gates.items():
    where, cells = cells_at(polygon)
    line = (f"gate at {where} in {cells}: metal ratio {gate['metal']:.1f} to {gate['metal_layer'] or '-'}, "
            f"via ratio {gate['via']:.1f} to {gate['via_layer'] or '-'}; {', '.join(sorted(gate['rules']))}")
    others = {rule for rule in gate["rules"] if not rule.startswith("Ant.b_")}
    if others or gate["metal"] > STAND:
        failing.append((gate["metal"], line))
    else:
        standing.append((gate["metal"], line))

for _, line in sorted(failing, reverse=True):
    print(f"over: {line}")
for _, line in sorted(standing, reverse=True):
    print(f"standing: {line}")
worst = max([gate["metal"] for gate in gates.values()], default=0.0)
print(f"FIGURE antenna_gates_over_limit {len(failing)}")
print(f"FIGURE antenna_gates_standing {len(standing)}")
print(f"FIGURE antenna_worst_metal_ratio {worst:.1f}")
print(f"{'PASS' if not failing else 'FAIL'} antenna-strict: {len(failing)} gates over the limit (metal ratio over "
      f"{STAND:.0f} against the rule's {metal_rule:.0f}, via ratio {via_rule:.0f} or more, or another antenna rule), "
      f"{len(standing)} between {metal_rule:.0f} and {STAND:.0f}")
sys.exit(1 if failing else 0)
