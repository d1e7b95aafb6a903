#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db

parser = argparse.ArgumentParser(description="Check the abstract LEF of the block against its DEF and GDS.")
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--layer-map", required=True, help="KLayout technology file with the GDS layer map")
parser.add_argument("--obstructed", default="M1 M2 M3 M4 M5 M6 M7", help="layers that must be covered whole")
parser.add_argument("--supply-layer", default="M9")
parser.add_argument("--report", required=True)
args = parser.parse_args()

failures = []
lines = []


def fail(message):
    failures.append(message)


def note(message):
    lines.append(message)


# shapes are kept in nm, which both files resolve exactly
def nm(value):
    return round(float(value) * 1000)


# abstract
lef_pins = {}
obstructions = defaultdict(list)
macro = None
size = None
with open(args.lef) as lef:
    section = None
    pin = None
    layer = None
    for raw in lef:
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and section is None:
            size = (nm(words[1]), nm(words[3]))
        elif words[0] == "PIN":
            section = "pin"
            pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif words[0] == "USE" and section == "pin":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if len(words) != 5:
                sys.exit(f"unparsed LEF line: {line}")
            box = tuple(nm(value) for value in words[1:5])
            if section == "pin":
                pin["shapes"].append((layer, box))
            elif section == "obs":
                obstructions[layer].append(box)
        elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == pin["name"]:
            lef_pins[pin["name"]] = pin
            section = None
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
        elif words[0] in ("POLYGON", "PATH"):
            sys.exit(f"the check reads rectangles only: {line}")

if macro is None or size is None:
    sys.exit(f"no MACRO or SIZE in {args.lef}")

# layout: die area and pins, transformed to die coordinates
orientations = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
def_pins = {}
die = None
units = None
design = None
number = r"(-?[0-9]+)"
with open(args.def_file) as def_lines:
    in_pins = False
    text = ""
    for raw in def_lines:
        line = raw.strip()
        if line.startswith("DESIGN "):
            design = line.split()[1]
        elif line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            values = [int(value) for value in re.findall(number, line)]
            if len(values) != 4:
                sys.exit(f"the check reads a rectangular die only: {line}")
            die = tuple(values)
        elif line.startswith("PINS "):
            in_pins = True
        elif line.startswith("END PINS"):
            break
        elif in_pins:
            text += " " + line
    if units is None or die is None:
        sys.exit(f"no UNITS or DIEAREA in {args.def_file}")
    scale = 1000 / units

    for entry in text.split(" ;"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"- (\S+) ", entry)
        if not match:
            sys.exit(f"unparsed DEF pin: {entry[:80]}")
        name = match.group(1)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        shapes = []
        for port in entry.split("+ PORT")[1:] or [entry]:
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( " + number + " " + number + r" \) (\S+)", port)
            rects = re.findall(r"\+ LAYER (\S+) (?:\+ \S+ \S+ )?\( " + number + " " + number + r" \) \( "
                               + number + " " + number + r" \)", port)
            if placed is None or not rects:
                sys.exit(f"unparsed DEF pin {name}: {port[:80]}")
            x, y, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            turn = orientations[orientation]
            for layer, *corners in rects:
                x1, y1 = turn(int(corners[0]), int(corners[1]))
                x2, y2 = turn(int(corners[2]), int(corners[3]))
                box = (min(x1, x2) + x, min(y1, y2) + y, max(x1, x2) + x, max(y1, y2) + y)
                shapes.append((layer, tuple(round(value * scale) for value in box)))
        def_pins[name] = {"direction": direction.group(1) if direction else None,
                          "use": use.group(1) if use else None, "shapes": shapes}

die = tuple(round(value * scale) for value in die)
width, height = die[2] - die[0], die[3] - die[1]


def side(box):
    touches = []
    if box[1] == die[1]:
        touches.append("south")
    if box[3] == die[3]:
        touches.append("north")
    if box[0] == die[0]:
        touches.append("west")
    if box[2] == die[2]:
        touches.append("east")
    return "/".join(touches) if touches else "inside"


# size and name
note(f"abstract {args.lef}: macro {macro}, {size[0] / 1000} x {size[1] / 1000} um")
note(f"layout {args.def_file}: design {design}, die {width / 1000} x {height / 1000} um")
if macro != design:
    fail(f"macro {macro} against design {design}")
if die[:2] != (0, 0):
    fail(f"die origin {die[:2]} is not at 0 0, where the abstract starts")
if size != (width, height):
    fail(f"abstract size {size} against die {width} x {height} nm")

# pins
signal_pins = [name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")]
supply_pins = [name for name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND")]
note(f"pins in the layout: {len(signal_pins)} signal, {len(supply_pins)} supply ({' '.join(supply_pins)})")
note(f"pins in the abstract: {len(lef_pins)}")
for name in sorted(set(def_pins) - set(lef_pins)):
    fail(f"{name} is a pin of the layout and not of the abstract")
for name in sorted(set(lef_pins) - set(def_pins)):
    fail(f"{name} is a pin of the abstract and not of the layout")

sides = defaultdict(lambda: defaultdict(int))
for name in sorted(set(def_pins) & set(lef_pins)):
    layout_pin = def_pins[name]
    abstract_pin = lef_pins[name]
    for field in ("direction", "use"):
        if (layout_pin[field] or "SIGNAL") != (abstract_pin[field] or "SIGNAL"):
            fail(f"{name}: {field} {abstract_pin[field]} in the abstract, {layout_pin[field]} in the layout")
    if sorted(layout_pin["shapes"]) != sorted(abstract_pin["shapes"]):
        fail(f"{name}: shapes {sorted(abstract_pin['shapes'])[:2]} in the abstract, "
             f"{sorted(layout_pin['shapes'])[:2]} in the layout")
    if name in supply_pins:
        layers = {layer for layer, box in abstract_pin["shapes"]}
        if layers != {args.supply_layer}:
            fail(f"{name}: supply pin on {' '.join(sorted(layers))}, not {args.supply_layer}")
        continue
    for layer, box in abstract_pin["shapes"]:
        abstract_side = side(box)
        if abstract_side == "inside":
            fail(f"{name}: shape on {layer} does not reach the edge of the block")
        interface = re.match(r"(slc|axi|ring|scan)_", name)
        group = interface.group(1) if interface else name
        sides[group][(abstract_side, layer)] += 1

note("")
note("signal pins by interface, side and layer")
for group in sorted(sides):
    for (pin_side, layer), count in sorted(sides[group].items()):
        note(f"  {group:<12} {pin_side:<6} {layer:<4} {count}")

for name in supply_pins:
    boxes = sorted(box for layer, box in lef_pins.get(name, {"shapes": []})["shapes"])
    if boxes:
        xs = [box[0] for box in boxes]
        pitches = sorted({b - a for a, b in zip(xs, xs[1:])})
        note(f"  {name:<12} {len(boxes)} straps on {args.supply_layer}, "
             f"{(boxes[0][2] - boxes[0][0]) / 1000} um wide, first at x = {boxes[0][0] / 1000} um, "
             f"pitch {' '.join(str(pitch / 1000) for pitch in pitches)} um, "
             f"y {boxes[0][1] / 1000} to {boxes[0][3] / 1000} um")

# obstructions
note("")
note("obstructions")
die_region = db.Region(db.Box(*die))
for layer in args.obstructed.split():
    covered = db.Region()
    for box in obstructions.get(layer, []):
        covered.insert(db.Box(*box))
    gaps = die_region - covered.merged()
    if not gaps.is_empty():
        fail(f"{layer}: obstructions leave {gaps.area() / 1e6:.3f} um2 of the block open, "
             f"first at {gaps.bbox()}")
    note(f"  {layer:<6} {'whole block' if gaps.is_empty() else 'open'}")
for layer in sorted(set(obstructions) - set(args.obstructed.split())):
    covered = db.Region()
    for box in obstructions[layer]:
        covered.insert(db.Box(*box))
    share = (covered.merged() & die_region).area() / die_region.area()
    note(f"  {layer:<6} {100 * share:.1f}% of the block (not required)")

# GDS: top cell, outline and pin shapes with their labels
layer_map = {}
with open(args.layer_map) as technology:
    for name, number_pair in re.findall(r"'(\S+) : ([0-9]+/[0-9]+)'", technology.read()):
        layer_map[name] = tuple(int(value) for value in number_pair.split("/"))
if not layer_map:
    sys.exit(f"no layer map in {args.layer_map}")

layout = db.Layout()
layout.read(args.gds)
tops = layout.top_cells()
note("")
if len(tops) != 1 or tops[0].name != macro:
    fail(f"GDS top cells {[cell.name for cell in tops]}, expected {macro} alone")
else:
    top = tops[0]
    scale = layout.dbu * 1000
    outline = top.bbox()
    outline_nm = tuple(round(value * scale) for value in (outline.left, outline.bottom, outline.right, outline.top))
    note(f"GDS {args.gds}: top cell {top.name}, outline {outline_nm} nm")
    if outline_nm != die:
        fail(f"GDS outline {outline_nm} against die {die}")

    gds_pins = defaultdict(list)
    gds_labels = defaultdict(list)
    for name, (number_value, datatype) in layer_map.items():
        if name.endswith(".PIN"):
            for shape in top.shapes(layout.layer(number_value, datatype)).each():
                net = shape.property(1)
                box = shape.bbox()
                gds_pins[str(net)].append((name[:-4], tuple(round(value * scale) for value in
                                           (box.left, box.bottom, box.right, box.top))))
        elif name.endswith(".LABEL"):
            for shape in top.shapes(layout.layer(number_value, datatype)).each():
                if shape.is_text():
                    gds_labels[shape.text_string].append(
                        (name[:-6], round(shape.text_pos.x * scale), round(shape.text_pos.y * scale)))
    unlabelled = 0
    for name, pin in sorted(lef_pins.items()):
        if sorted(gds_pins.get(name, [])) != sorted(pin["shapes"]):
            fail(f"{name}: GDS pin shapes {sorted(gds_pins.get(name, []))[:2]} against the abstract's "
                 f"{sorted(pin['shapes'])[:2]}")
        inside = any(label_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                     for label_layer, x, y in gds_labels.get(name, []) for layer, box in pin["shapes"])
        if not inside:
            unlabelled += 1
            fail(f"{name}: no GDS label on one of its shapes")
    note(f"GDS pins: {sum(len(shapes) for shapes in gds_pins.values())} shapes of {len(gds_pins)} nets, "
         f"{len(lef_pins) - unlabelled} of {len(lef_pins)} pins labelled")

note("")
note(f"failures: {len(failures)}")
for message in failures[:50]:
    note(f"  {message}")
with open(args.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
print("abstract check: " + ("FAIL" if failures else "pass"))
sys.exit(1 if failures else 0)
