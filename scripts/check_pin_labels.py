#!/usr/bin/env python3
# Supply pin labels in the GDS

import argparse
import sys

import klayout.db as db

# layers of the kit's KLayout layer map: TopMetal2 pins, every metal's labels, the die area
PIN = (134, 2)
LABEL_LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}
LABEL_DATATYPE = 25
DIE = (189, 4)
RAILS = ("VDD", "VSS")


def say(text):
    print(f"check_pin_labels: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--drop-label", nargs=2, metavar=("RAIL", "COPY"),
                    help="write a copy without the first TopMetal2 label of RAIL, and check that copy")
arguments = parser.parse_args()
path = arguments.gds

# drop one supply label from a copy
if arguments.drop_label:
    rail, path = arguments.drop_label
    full = db.Layout()
    full.read(arguments.gds)
    full_top = full.top_cells()[0]
    labels = full_top.shapes(full.layer(134, LABEL_DATATYPE))
    dropped = next((shape for shape in labels.each() if shape.is_text() and shape.text_string == rail), None)
    if dropped is None:
        fail(f"no {rail} label to drop in {arguments.gds}")
    say(f"dropped the {rail} label at ({dropped.text.x * full.dbu:.1f}, {dropped.text.y * full.dbu:.1f}) um in {path}")
    labels.erase(dropped)
    full.write(path)

# read only the pin, label and outline layers
options = db.LoadLayoutOptions()
options.layer_map = db.LayerMap()
for index, (number, datatype) in enumerate([PIN, DIE] + [(number, LABEL_DATATYPE) for number in LABEL_LAYERS]):
    options.layer_map.map(db.LayerInfo(number, datatype), index)
options.create_other_layers = False
layout = db.Layout()
try:
    layout.read(path, options)
except RuntimeError as error:
    fail(f"cannot read {path}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{path} has {len(tops)} top cells")
top = tops[0]
dbu = layout.dbu
say(f"read {path}, top cell {top.name}")

# die outline
die_index = layout.find_layer(*DIE)
die_shapes = [] if die_index is None else list(top.shapes(die_index).each())
if len(die_shapes) != 1:
    fail(f"{len(die_shapes)} die outlines on {DIE[0]}/{DIE[1]}, not one")
die = die_shapes[0].bbox()


def edge_of(box):
    if box.left == die.left:
        return "west"
    if box.right == die.right:
        return "east"
    if box.top == die.top:
        return "north"
    if box.bottom == die.bottom:
        return "south"
    return "inside"


# TopMetal2 pin shapes in the top cell
pin_index = layout.find_layer(*PIN)
pins = [] if pin_index is None else [shape.bbox() for shape in top.shapes(pin_index).each()]
say(f"{len(pins)} TopMetal2 pin shapes")

# supply labels on any metal, each on a TopMetal2 pin shape, counted by rail and edge
counts = {}
faults = []
labelled = set()
for number, name in LABEL_LAYERS.items():
    index = layout.find_layer(number, LABEL_DATATYPE)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if not shape.is_text() or shape.text_string not in RAILS:
            continue
        rail = shape.text_string
        point = db.Point(shape.text.x, shape.text.y)
        where = f"({point.x * dbu:.1f}, {point.y * dbu:.1f}) um"
        if name != "TopMetal2":
            faults.append(f"{rail} label on {name} at {where}")
            continue
        under = [i for i, box in enumerate(pins) if box.contains(point)]
        if not under:
            faults.append(f"{rail} label at {where} on no TopMetal2 pin")
            continue
        labelled.update(under)
        edge = edge_of(pins[under[0]])
        counts[(rail, edge)] = counts.get((rail, edge), 0) + 1

# exactly three a rail north and three south, nothing elsewhere
summary = []
for rail in RAILS:
    for edge in ("north", "south"):
        count = counts.get((rail, edge), 0)
        summary.append(f"{rail} {count} {edge}")
        if count != 3:
            faults.append(f"{rail} has {count} labelled TopMetal2 pins on the {edge} edge")
for (rail, edge), count in counts.items():
    if edge not in ("north", "south"):
        faults.append(f"{count} {rail} pins at the {edge} edge")
supply_pins = sum(counts.values())
unlabelled = len(pins) - len(labelled)
if unlabelled:
    faults.append(f"{unlabelled} TopMetal2 pin shapes without a supply label")
say(f"{', '.join(summary)}; {unlabelled} TopMetal2 pin shapes without a supply label")
for fault in faults[:10]:
    say(f"  {fault}")
if faults:
    fail(f"{len(faults)} faults in the supply pin labels, {', '.join(summary)}")
say(f"PASS {', '.join(summary)}, {supply_pins} labelled TopMetal2 supply pins")
