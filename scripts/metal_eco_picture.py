#!/usr/bin/env python3
"""Picture of a metal-only change over the whole die"""

import argparse
import re
import sys

import numpy as np

from eco_picture import cell_sizes, components, write_png

COLOURS = {
    "cells": (215, 215, 215),
    "macro": (150, 150, 185),
    "wire": (220, 40, 40),
    "spare": (30, 70, 230),
    "tie": (20, 150, 60),
}


def say(text):
    print(f"metal_eco_picture: {text}", flush=True)


def net_wires(def_path, names):
    """Segments of the named nets' routed wiring, in um"""
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    block = text[text.index("\nNETS"):text.index("END NETS")]
    segments = {}
    for entry in block.split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        if name not in names:
            continue
        found = []
        for part in re.split(r"\+ ROUTED|NEW", entry)[1:]:
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                last = points[-1] if points else (None, None)
                px = last[0] if x == "*" else int(x) / units
                py = last[1] if y == "*" else int(y) / units
                points.append((px, py))
            found.extend(zip(points, points[1:]))
        segments[name] = found
    return segments


def main():
    parser = argparse.ArgumentParser(description="Picture of a metal-only change")
    parser.add_argument("--final", required=True, help="DEF of the changed layout")
    parser.add_argument("--cells", required=True, help="the change's cell report: spares taken and reset pins tied")
    parser.add_argument("--nets", required=True, help="nets of the change, one a line")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1200, help="pixels across the die")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    final = components(args.final)
    text = open(args.final).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    scale = args.width / (die[2] - die[0])
    width, height = args.width, int((die[3] - die[1]) * scale)
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    def pixel(x, y):
        return int((x - die[0]) * scale), int((die[3] - y) * scale)

    # read the spares taken and the ties that pins moved to
    spares, ties = [], set()
    for line in open(args.cells):
        fields = line.split()
        if len(fields) != 4:
            say(f"FAIL unparsed line in {args.cells}: {line.strip()}")
            sys.exit(1)
        if fields[0] in ("high", "low"):
            ties.add(fields[2].replace("\\", ""))
        else:
            name = fields[0].replace("\\", "")
            spares.append(name if name in final else f"{name}_cell")
    missing = [name for name in spares + sorted(ties) if name not in final]
    if missing:
        say(f"FAIL {len(missing)} cells of the change are not in the layout, such as {missing[0]}")
        sys.exit(1)

    # draw placed cells and macros
    for name, (master, x, y, orient) in final.items():
        if master.startswith("sg13g2_fill"):
            continue
        w, h = sizes.get(master, (0.48, 3.78))
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        left, top = pixel(x, y + h)
        right, bottom = pixel(x + w, y)
        colour = COLOURS["macro"] if master.startswith("RM_") else COLOURS["cells"]
        image[max(top, 0):max(bottom, top + 1), max(left, 0):max(right, left + 1)] = colour

    # draw the change's wires
    names = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()}
    segments = net_wires(args.final, names)
    unrouted = sorted(names - set(segments))
    if unrouted:
        say(f"FAIL {len(unrouted)} nets of the change have no wiring in the layout, such as {unrouted[0]}")
        sys.exit(1)
    count = 0
    for found in segments.values():
        for (x0, y0), (x1, y1) in found:
            steps = max(abs(x1 - x0), abs(y1 - y0)) * scale * 2 + 1
            for t in np.linspace(0.0, 1.0, int(steps) + 1):
                px, py = pixel(x0 + (x1 - x0) * t, y0 + (y1 - y0) * t)
                image[max(py - 1, 0):py + 1, max(px - 1, 0):px + 1] = COLOURS["wire"]
            count += 1

    # mark the spares and ties, larger than their size at this scale
    for kind, group in (("tie", sorted(ties)), ("spare", spares)):
        for name in group:
            px, py = pixel(final[name][1], final[name][2])
            image[max(py - 4, 0):py + 4, max(px - 4, 0):px + 4] = COLOURS[kind]
    write_png(args.out, image)
    say(f"{len(spares)} spares, {len(ties)} ties, {len(segments)} nets of {count} segments, "
        f"{width} x {height} pixels, wrote {args.out}")


if __name__ == "__main__":
    main()
