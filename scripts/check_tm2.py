#!/usr/bin/env python3
# TopMetal2 wide-line spacing

import argparse
import sys

import klayout.db as db

# TopMetal2 drawing, pin and fill shapes, by the kit's KLayout layer map
TOP_METAL2 = [(134, 0), (134, 2), (134, 22)]
WIDE = 5.0
SPACE = 5.0
RUN = 50.0
SEARCH = 40.0


def say(text):
    print(f"check_tm2: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--plant-pair", metavar="COPY",
                    help="write a copy with two wide lines 4 um apart for 60 um, and check that copy")
arguments = parser.parse_args()

# read only the TopMetal2 layers
options = db.LoadLayoutOptions()
options.layer_map = db.LayerMap()
for index, (number, datatype) in enumerate(TOP_METAL2):
    options.layer_map.map(db.LayerInfo(number, datatype), index)
options.create_other_layers = False
layout = db.Layout()
try:
    layout.read(arguments.gds, options)
except RuntimeError as error:
    fail(f"cannot read {arguments.gds}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{arguments.gds} has {len(tops)} top cells")
top = tops[0]
dbu = layout.dbu
say(f"read {arguments.gds}, top cell {top.name}, {dbu * 1000:g} nm grid")

# plant two wide lines in the north-east corner, 4 um apart over 60 um
if arguments.plant_pair:
    full = db.Layout()
    full.read(arguments.gds)
    full_top = full.top_cells()[0]
    box = full_top.bbox()
    metal = full.layer(134, 0)
    x = box.right - int(200 / full.dbu)
    y = box.top - int(200 / full.dbu)
    full_top.shapes(metal).insert(db.Box(x, y, x + int(60 / full.dbu), y + int(6 / full.dbu)))
    y += int(10 / full.dbu)
    full_top.shapes(metal).insert(db.Box(x, y, x + int(60 / full.dbu), y + int(6 / full.dbu)))
    full.write(arguments.plant_pair)
    say(f"planted two 6 um lines 4 um apart over 60 um at ({x * full.dbu:.1f}, {(y - int(10 / full.dbu)) * full.dbu:.1f}) um "
        f"in {arguments.plant_pair}")
    layout = db.Layout()
    layout.read(arguments.plant_pair, options)
    top = layout.top_cells()[0]

# merged TopMetal2, and the parts of it wider than 5 um
metal = db.Region()
for index in layout.layer_indexes():
    metal.insert(db.Region(top.begin_shapes_rec(index)))
metal.merge()
if metal.is_empty():
    fail(f"no TopMetal2 in {arguments.gds}")
half = int(round(WIDE / 2 / dbu)) + 1
wide = metal.sized(-half).sized(half) & metal
wide_edges = wide.edges()
say(f"{metal.count()} TopMetal2 polygons, {wide.count()} of them wider than {WIDE:g} um")

# pairs of facing edges that project onto each other over more than 50 um
pairs = metal.space_check(int(round(SEARCH / dbu)), False, db.Metrics.Projection, None,
                          int(round(RUN / dbu)) + 1, None)
qualifying = []
for pair in pairs.each():
    on_wide = max((db.Edges([edge]) & wide_edges).length() for edge in (pair.first, pair.second))
    if on_wide * dbu > RUN:
        qualifying.append(pair)
say(f"{pairs.count()} facing pairs closer than {SEARCH:g} um over {RUN:g} um, {len(qualifying)} with a wide line")

# smallest spacing and the pairs under 5 um
if not qualifying:
    say(f"PASS no wide TopMetal2 lines run side by side within {SEARCH:g} um")
    sys.exit(0)
qualifying.sort(key=lambda pair: pair.distance())
close = [pair for pair in qualifying if pair.distance() * dbu < SPACE]
for pair in close[:10]:
    centre = pair.bbox().center()
    run = min(pair.first.length(), pair.second.length()) * dbu
    say(f"  {pair.distance() * dbu:.3f} um over {run:.1f} um at ({centre.x * dbu:.1f}, {centre.y * dbu:.1f}) um")
smallest = qualifying[0].distance() * dbu
centre = qualifying[0].bbox().center()
where = f"({centre.x * dbu:.1f}, {centre.y * dbu:.1f}) um"
if close:
    fail(f"{len(close)} pairs under {SPACE:g} um, smallest spacing {smallest:.3f} um at {where} (TM2.bR)")
say(f"PASS smallest spacing {smallest:.3f} um at {where}, at least {SPACE:g} um (TM2.bR)")
