import argparse
import math
import subprocess
import sys
from pathlib import Path

# The package figures below, in mm, are assumptions to be confirmed against the package drawing of the
# previous device, whose 100-pin TQFP Lena-ADM takes over. The die is taken as centred on the die-attach pad.
BODY_SIDE = 14.0
LEAD_PITCH = 0.5
LEAD_WIDTH = 0.22
LEAD_LENGTH = 1.0
LEADS_PER_SIDE = 25
TIP_RING_SIDE = 6.0
TIP_PITCH = 0.22
DIE_ATTACH_SIDE = 4.0

SIDES = ("west", "south", "east", "north")
NORMALS = {"west": (-1.0, 0.0), "south": (0.0, -1.0), "east": (1.0, 0.0), "north": (0.0, 1.0)}
POWER = {"VDD", "IOVDD"}
GROUND = {"VSS", "IOVSS"}


class InputError(Exception):
    pass


def fail(text):
    print(f"FAIL bonding: {text}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# lead table of doc/pads.rst
def read_pad_list(path):
    tables = []
    for line in read_text(path).splitlines():
        stripped = line.strip()
        if stripped.startswith(".. list-table::"):
            tables.append([])
        elif tables and stripped.startswith("* - "):
            tables[-1].append([stripped[4:]])
        elif tables and tables[-1] and stripped.startswith("-"):
            tables[-1][-1].append(stripped[1:].strip())
    leads = [table for table in tables if table and table[0][:3] == ["Lead", "Side", "Signal"]]
    if len(leads) != 1:
        raise InputError(f"{path} has no lead table")

    assignment = {}
    for row in leads[0][1:]:
        try:
            lead = int(row[0])
        except (IndexError, ValueError):
            raise InputError(f"{path}: a row of the lead table has no lead number")
        side, signal = row[1], row[2].strip("`")
        if lead in assignment or not 1 <= lead <= 4 * LEADS_PER_SIDE:
            raise InputError(f"{path}: lead {lead} is out of range or listed twice")
        if side != SIDES[(lead - 1) // LEADS_PER_SIDE]:
            raise InputError(f"{path}: lead {lead} is on the {side} side, which does not hold it")
        assignment[lead] = (side, None if signal == "not connected" else signal)
    if len(assignment) != 4 * LEADS_PER_SIDE:
        raise InputError(f"{path} lists {len(assignment)} leads, not {4 * LEADS_PER_SIDE}")
    return assignment


# bond-pad centres written by scripts/bond_pads.tcl
def read_bond_pads(path):
    design, die, pads = None, None, {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            if fields[0] == "design":
                design = fields[1]
            elif fields[0] == "die":
                die = tuple(float(value) for value in fields[1:5])
            elif fields[0] == "pad":
                edge, signal = fields[1], fields[2]
                if edge not in SIDES or (edge, signal) in pads:
                    raise ValueError
                pads[(edge, signal)] = (float(fields[3]), float(fields[4]), float(fields[5]))
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise InputError(f"{path}, line {number}: {line.strip()}")
    if design is None or die is None or not pads:
        raise InputError(f"{path} has no design, die or bond pads")
    return design, die, pads


def read_case(path):
    swaps = []
    for line in read_text(path).splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] != "swap" or len(fields) != 3 or not all(field.isdigit() for field in fields[1:]):
            raise InputError(f"{path}: {line.strip()}")
        swaps.append((int(fields[1]), int(fields[2])))
    return swaps


# package positions in mm from the body centre
def along_side(lead, pitch, half_side):
    side = SIDES[(lead - 1) // LEADS_PER_SIDE]
    offset = ((lead - 1) % LEADS_PER_SIDE - (LEADS_PER_SIDE - 1) / 2) * pitch
    return {
        "west": (-half_side, -offset),
        "south": (offset, -half_side),
        "east": (half_side, offset),
        "north": (-offset, half_side),
    }[side]


def lead_tip(lead):
    return along_side(lead, TIP_PITCH, TIP_RING_SIDE / 2)


def lead_root(lead):
    return along_side(lead, LEAD_PITCH, BODY_SIDE / 2)


def make_wires(assignment, die, pads, swaps):
    centre_x, centre_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
    wires = {}
    unused = set(pads)
    for lead, (side, signal) in sorted(assignment.items()):
        if signal is None:
            continue
        if (side, signal) not in pads:
            raise InputError(f"lead {lead}: no bond pad for {signal} on the {side} edge of the die")
        unused.discard((side, signal))
        x, y, size = pads[(side, signal)]
        wires[lead] = {
            "signal": signal, "edge": side, "size": size / 1000,
            "pad": ((x - centre_x) / 1000, (y - centre_y) / 1000),
        }
    if unused:
        edge, signal = sorted(unused)[0]
        raise InputError(f"{len(unused)} bond pads have no lead, {signal} on the {edge} edge among them")

    for first, second in swaps:
        if first not in wires or second not in wires:
            raise InputError(f"the case swaps lead {first} and lead {second}, which are not both bonded")
        wires[first], wires[second] = wires[second], wires[first]

    for lead, wire in wires.items():
        wire["tip"] = lead_tip(lead)
        dx = wire["tip"][0] - wire["pad"][0]
        dy = wire["tip"][1] - wire["pad"][1]
        normal_x, normal_y = NORMALS[wire["edge"]]
        wire["length"] = math.hypot(dx, dy)
        wire["angle"] = math.degrees(math.atan2(abs(normal_x * dy - normal_y * dx), normal_x * dx + normal_y * dy))
    return wires


def orientation(a, b, c):
    return (b[0] - a[0]) * (c[1] - a[1]) - (b[1] - a[1]) * (c[0] - a[0])


def on_segment(a, b, point):
    return min(a[0], b[0]) <= point[0] <= max(a[0], b[0]) and min(a[1], b[1]) <= point[1] <= max(a[1], b[1])


def segments_cross(p1, p2, q1, q2):
    tolerance = 1e-12
    d1, d2 = orientation(q1, q2, p1), orientation(q1, q2, p2)
    d3, d4 = orientation(p1, p2, q1), orientation(p1, p2, q2)
    if d1 * d2 < -tolerance and d3 * d4 < -tolerance:
        return True
    return any(abs(d) <= tolerance and on_segment(a, b, point) for d, a, b, point in (
        (d1, q1, q2, p1), (d2, q1, q2, p2), (d3, p1, p2, q1), (d4, p1, p2, q2)))


def crossings(wires):
    leads = sorted(wires)
    found = []
    for index, first in enumerate(leads):
        for second in leads[index + 1:]:
            if segments_cross(wires[first]["pad"], wires[first]["tip"], wires[second]["pad"], wires[second]["tip"]):
                found.append((first, second))
    return found


def wire_colour(signal):
    if signal in POWER:
        return "#c0392b"
    if signal in GROUND:
        return "#1f5fbf"
    return "#303030"


def clip_segment(a, b, window):
    if window is None:
        return a, b
    low, high = 0.0, 1.0
    dx, dy = b[0] - a[0], b[1] - a[1]
    x1, y1, x2, y2 = window
    for p, q in ((-dx, a[0] - x1), (dx, x2 - a[0]), (-dy, a[1] - y1), (dy, y2 - a[1])):
        if p == 0:
            if q < 0:
                return None
            continue
        t = q / p
        if p < 0:
            low = max(low, t)
        else:
            high = min(high, t)
    if low > high:
        return None
    return (a[0] + low * dx, a[1] + low * dy), (a[0] + high * dx, a[1] + high * dy)


# ImageMagick's own SVG renderer ignores stroke colour and width on lines, so the picture is drawn
# in its native MVG instead.
class Drawing:
    def __init__(self, width, height):
        self.commands = [f"viewbox 0 0 {width} {height}", "fill #ffffff", f"rectangle 0 0 {width} {height}"]
        self.view(1.0, 0.0, 0.0)

    def view(self, scale, origin_x, origin_y, centre=(0.0, 0.0), window=None):
        self.scale, self.origin, self.centre, self.window = scale, (origin_x, origin_y), centre, window

    def point(self, x, y):
        return (self.origin[0] + (x - self.centre[0]) * self.scale, self.origin[1] - (y - self.centre[1]) * self.scale)

    def box(self, x1, y1, x2, y2, fill, stroke="none", width=1.0):
        if self.window is not None:
            x1, y1 = max(x1, self.window[0]), max(y1, self.window[1])
            x2, y2 = min(x2, self.window[2]), min(y2, self.window[3])
            if x1 >= x2 or y1 >= y2:
                return
        (left, bottom), (right, top) = self.point(x1, y1), self.point(x2, y2)
        self.commands += [f"fill {fill}", f"stroke {stroke}", f"stroke-width {width:.2f}",
                          f"rectangle {left:.2f} {top:.2f} {right:.2f} {bottom:.2f}"]

    def square(self, x, y, side, fill, stroke="none", width=1.0):
        self.box(x - side / 2, y - side / 2, x + side / 2, y + side / 2, fill, stroke, width)

    def segment(self, a, b, colour, width):
        clipped = clip_segment(a, b, self.window)
        if clipped is None:
            return
        (x1, y1), (x2, y2) = self.point(*clipped[0]), self.point(*clipped[1])
        self.commands += ["fill none", f"stroke {colour}", f"stroke-width {width:.2f}",
                          f"line {x1:.2f} {y1:.2f} {x2:.2f} {y2:.2f}"]

    def dot(self, x, y, radius, fill):
        x, y = self.point(x, y)
        self.commands += [f"fill {fill}", "stroke none", f"circle {x:.2f} {y:.2f} {x + radius:.2f} {y:.2f}"]

    def text(self, x, y, words, size=12, bold=False, anchor="middle"):
        self.commands += ["stroke none", "fill #000000", f"font DejaVu-Sans{'-Bold' if bold else ''}",
                          f"font-size {size}", f"text-anchor {anchor}", f"text {x:.1f} {y:.1f} '{words}'"]

    def mvg(self):
        return "\n".join(self.commands) + "\n"


def draw_package(drawing):
    drawing.box(-BODY_SIDE / 2, -BODY_SIDE / 2, BODY_SIDE / 2, BODY_SIDE / 2, "#f3f3f3", "#606060", 1.5)
    for lead in range(1, 4 * LEADS_PER_SIDE + 1):
        normal = NORMALS[SIDES[(lead - 1) // LEADS_PER_SIDE]]
        root, tip = lead_root(lead), lead_tip(lead)
        end = (root[0] + normal[0] * LEAD_LENGTH, root[1] + normal[1] * LEAD_LENGTH)
        drawing.segment(root, end, "#707070", LEAD_WIDTH * drawing.scale)
        tip_end = (tip[0] + normal[0] * 0.35, tip[1] + normal[1] * 0.35)
        drawing.segment(tip, tip_end, "#8a8a8a", 0.12 * drawing.scale)
    drawing.dot(-BODY_SIDE / 2 + 0.9, BODY_SIDE / 2 - 0.9, 0.3 * drawing.scale, "#000000")


def draw_die(drawing, die, wires):
    die_width, die_height = (die[2] - die[0]) / 1000, (die[3] - die[1]) / 1000
    drawing.box(-DIE_ATTACH_SIDE / 2, -DIE_ATTACH_SIDE / 2, DIE_ATTACH_SIDE / 2, DIE_ATTACH_SIDE / 2,
                "#e2e2e2", "#a0a0a0")
    drawing.box(-die_width / 2, -die_height / 2, die_width / 2, die_height / 2, "#fbf3d5", "#000000")
    for wire in wires.values():
        drawing.square(*wire["pad"], wire["size"], "#b07a10")
    for wire in wires.values():
        drawing.segment(wire["pad"], wire["tip"], wire_colour(wire["signal"]), 1.0)


def picture(design, die, wires, longest, widest):
    width = height = 800
    top, bottom = 36, 44
    scale = (height - top - bottom) / (BODY_SIDE + 2 * LEAD_LENGTH + 0.6)
    drawing = Drawing(width, height)
    drawing.text(width / 2, 24, f"{design} in the 100-pin TQFP, die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um",
                 size=17, bold=True)

    # whole package
    drawing.view(scale, width / 2, top + (height - top - bottom) / 2)
    draw_package(drawing)
    draw_die(drawing, die, wires)
    labels = {1: (0, 1), 25: (0, -1), 26: (-1, 0), 50: (1, 0), 51: (0, -1), 75: (0, 1), 76: (1, 0), 100: (-1, 0)}
    for lead, (along_x, along_y) in labels.items():
        root = lead_root(lead)
        normal = NORMALS[SIDES[(lead - 1) // LEADS_PER_SIDE]]
        x, y = drawing.point(root[0] + normal[0] * LEAD_LENGTH / 2 + along_x * 0.55,
                             root[1] + normal[1] * LEAD_LENGTH / 2 + along_y * 0.55)
        drawing.text(x, y + 4, str(lead), size=13 if lead == 1 else 11, bold=lead == 1)

    # die corner at lead 1, enlarged in the body's south-east corner
    span = 0.8
    corner = (-(die[2] - die[0]) / 2000, (die[3] - die[1]) / 2000)
    window = (corner[0] - 0.05, corner[1] - span + 0.05, corner[0] - 0.05 + span, corner[1] + 0.05)
    drawing.box(*window, "none", "#000000", 0.8)
    inset = (3.45, -6.8, 6.8, -3.45)
    (left, bottom_px), (right, top_px) = drawing.point(inset[0], inset[1]), drawing.point(inset[2], inset[3])
    drawing.box(*inset, "#ffffff", "#000000", 1.0)
    drawing.view((right - left) / span, (left + right) / 2, (top_px + bottom_px) / 2,
                 ((window[0] + window[2]) / 2, (window[1] + window[3]) / 2), window)
    draw_die(drawing, die, wires)
    x, y = drawing.point(*wires[1]["pad"]) if 1 in wires else (left, top_px)
    drawing.text(x + 12, y + 5, "1", size=13, bold=True, anchor="start")
    drawing.text((left + right) / 2, top_px - 6, "die corner at lead 1", size=11)
    drawing.view(scale, width / 2, top + (height - top - bottom) / 2)

    # assumptions and figures
    drawing.text(width / 2, height - 24, f"assumed: {BODY_SIDE:g} mm body, {LEAD_PITCH:g} mm lead pitch, lead tips "
                 f"on a {TIP_RING_SIDE:g} mm square at {TIP_PITCH:g} mm, {DIE_ATTACH_SIDE:g} mm die-attach pad")
    drawing.text(width / 2, height - 8, f"longest wire {wires[longest]['length']:.2f} mm (lead {longest}), largest "
                 f"angle {wires[widest]['angle']:.1f} deg from the edge normal (lead {widest}), red power, blue ground")
    return drawing.mvg()


def write_wire_table(path, wires, assignment, longest, widest):
    lines = [
        "# written by scripts/bonding.py for scripts/pad_list.tcl, tab-separated",
        f"assumption\tBody\t{BODY_SIDE:.1f} x {BODY_SIDE:.1f} mm, {LEADS_PER_SIDE} leads a side",
        f"assumption\tLead pitch at the body\t{LEAD_PITCH:.2f} mm",
        f"assumption\tInner lead tips\ton a {TIP_RING_SIDE:.2f} mm square, {TIP_PITCH:.2f} mm apart",
        f"assumption\tLeads outside the body\t{LEAD_WIDTH:.2f} mm wide, {LEAD_LENGTH:.2f} mm long",
        f"assumption\tDie-attach pad\t{DIE_ATTACH_SIDE:.2f} x {DIE_ATTACH_SIDE:.2f} mm",
        f"longest\t{longest}\t{wires[longest]['signal']}\t{wires[longest]['length']:.3f}",
        f"widest\t{widest}\t{wires[widest]['signal']}\t{wires[widest]['angle']:.1f}",
    ]
    for lead in sorted(wires):
        wire = wires[lead]
        fields = [lead, assignment[lead][0], wire["signal"], f"{wire['length']:.3f}", f"{wire['angle']:.1f}"]
        lines.append("\t".join(["wire"] + [str(field) for field in fields]))
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pads", required=True)
    parser.add_argument("--pad-list", default="doc/pads.rst")
    parser.add_argument("--case")
    parser.add_argument("--mvg")
    parser.add_argument("--png")
    parser.add_argument("--wires")
    parser.add_argument("--convert", default="convert")
    arguments = parser.parse_args()

    try:
        design, die, pads = read_bond_pads(arguments.pads)
        assignment = read_pad_list(arguments.pad_list)
        swaps = read_case(arguments.case) if arguments.case else []
        if swaps:
            print(f"case {arguments.case}")
        wires = make_wires(assignment, die, pads, swaps)
    except InputError as error:
        fail(str(error))

    found = crossings(wires)
    for first, second in found:
        print(f"FAIL bonding: wire of lead {first} ({wires[first]['signal']}) crosses wire of lead {second} "
              f"({wires[second]['signal']})")
    if found:
        sys.exit(1)

    longest = max(wires, key=lambda lead: wires[lead]["length"])
    widest = max(wires, key=lambda lead: wires[lead]["angle"])

    if arguments.png:
        mvg = Path(arguments.mvg or Path(arguments.png).with_suffix(".mvg"))
        mvg.write_text(picture(design, die, wires, longest, widest))
        command = [arguments.convert, "-limit", "thread", "2", "-size", "800x800", f"mvg:{mvg}", "-strip",
                   "-colors", "64", f"png8:{arguments.png}"]
        try:
            result = subprocess.run(command, capture_output=True, text=True)
        except OSError as error:
            fail(f"cannot run {arguments.convert}: {error.strerror}")
        if result.returncode != 0 or not Path(arguments.png).is_file():
            fail(f"{arguments.convert} did not write {arguments.png}: {result.stderr.strip()}")
    if arguments.wires:
        write_wire_table(arguments.wires, wires, assignment, longest, widest)

    print(f"FIGURE bonding_wires {len(wires)}")
    print(f"FIGURE bonding_longest_wire_mm {wires[longest]['length']:.3f}")
    print(f"FIGURE bonding_largest_angle_deg {wires[widest]['angle']:.1f}")
    print(f"PASS bonding: {len(wires)} wires, none crossing, longest {wires[longest]['length']:.3f} mm "
          f"(lead {longest}, {wires[longest]['signal']}), largest angle {wires[widest]['angle']:.1f} deg from the "
          f"edge normal (lead {widest}, {wires[widest]['signal']})")


if __name__ == "__main__":
    main()
