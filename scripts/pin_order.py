#!/usr/bin/env python3
# Pin order from the final DEF

import argparse
import re
import sys

EDGES = ("north", "east", "south", "west")
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def say(text):
    print(f"pin_order: {text}", flush=True)


def read_def(path):
    """Die box and pins of a DEF, in um: ((x0, y0, x1, y1), [(name, direction, use, layer, (x0, y0, x1, y1))])."""
    with open(path) as file:
        text = file.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise ValueError(f"{path} has no UNITS, rectangular DIEAREA or PINS section")
    scale = int(units[1])
    box = tuple(int(value) / scale for value in die.groups())
    pins = []
    for entry in section[1].split(";"):
        head = re.match(r"\s*- (\S+) \+ NET \S+(.*)", entry, re.S)
        if not head:
            continue
        name, rest = head[1], head[2]
        direction = re.search(r"\+ DIRECTION (\w+)", rest)
        use = re.search(r"\+ USE (\w+)", rest)
        # each port: a layer rectangle, then its placement
        ports = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
                           r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if not ports:
            raise ValueError(f"pin {name} in {path} has no placed shape")
        for layer, *numbers, orientation in ports:
            x0, y0, x1, y1, x, y = map(int, numbers)
            turn = ORIENTATIONS[orientation]
            corners = [turn(x0, y0), turn(x1, y1)]
            xs = sorted(x + corner[0] for corner in corners)
            ys = sorted(y + corner[1] for corner in corners)
            pins.append((name, direction[1] if direction else "INPUT", use[1] if use else "SIGNAL", layer,
                         (xs[0] / scale, ys[0] / scale, xs[1] / scale, ys[1] / scale)))
    return box, pins


def edge_of(rect, die):
    """The die edge that a shape touches, or None."""
    touching = [edge for edge, hit in zip(EDGES, (rect[3] == die[3], rect[2] == die[2], rect[1] == die[1], rect[0] == die[0])) if hit]
    return touching[0] if len(touching) == 1 else None


def offset_of(rect, edge, die):
    """Centre of a shape along its edge, from the die's south-west corner."""
    if edge in ("north", "south"):
        return (rect[0] + rect[2]) / 2 - die[0]
    return (rect[1] + rect[3]) / 2 - die[1]


def order(die, pins):
    """Rows (edge, order, offset, name, direction, layer, width, depth), each edge counted from its west or south end."""
    rows = []
    for name, direction, use, layer, rect in pins:
        edge = edge_of(rect, die)
        if edge is None:
            raise ValueError(f"pin {name} at {rect} lies on no single die edge")
        along, across = (rect[2] - rect[0], rect[3] - rect[1]) if edge in ("north", "south") else (rect[3] - rect[1], rect[2] - rect[0])
        rows.append([edge, 0, offset_of(rect, edge, die), name, direction, layer, along, across])
    rows.sort(key=lambda row: (EDGES.index(row[0]), row[2], row[3]))
    count = dict.fromkeys(EDGES, 0)
    for row in rows:
        count[row[0]] += 1
        row[1] = count[row[0]]
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    arguments = parser.parse_args()
    try:
        die, pins = read_def(arguments.def_file)
        rows = order(die, pins)
    except ValueError as error:
        say(f"FAIL {error}")
        return 1
    with open(arguments.output, "w") as file:
        file.write(f"# Pin order of the block, written by scripts/pin_order.py from {arguments.def_file}\n")
        file.write(f"# Die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um. Each edge is counted from its west end (north,\n")
        file.write("# south) or its south end (east, west), and the offset is the pin's centre along the edge from the die's\n")
        file.write("# south-west corner, in um. Width runs along the edge and depth into the die. Supply pins have a row\n")
        file.write("# for each of their shapes.\n")
        file.write(f"{'# edge':<8}{'order':>6}  {'offset':>10}  {'pin':<20}{'direction':<11}{'layer':<11}{'width':>7}{'depth':>8}\n")
        for edge, index, offset, name, direction, layer, along, across in rows:
            file.write(f"{edge:<8}{index:>6}  {offset:>10.3f}  {name:<20}{direction:<11}{layer:<11}{along:>7.3f}{across:>8.3f}\n")
    counts = {edge: sum(row[0] == edge for row in rows) for edge in EDGES}
    say(f"wrote {arguments.output}: {len(rows)} pin shapes, " + ", ".join(f"{counts[edge]} {edge}" for edge in EDGES))
    return 0


if __name__ == "__main__":
    sys.exit(main())
