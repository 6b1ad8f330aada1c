#!/usr/bin/env python3
"""Spare-cell report of a routed layout"""

import argparse
import csv
import math
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import numpy as np

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from spare_plan import place_box, read_lef  # noqa: E402

SPARE = re.compile(r"^spare_(g\d+|r\d+_\d+)_([A-Za-z]+)(\d*)$")
TRACK_LAYERS = {"Metal2": "X", "Metal3": "Y"}
PROOFS = {"tie_wire": "entered by their tie wire", "trial_route": "entered by the trial route",
          "trial_route_violation": "entered only with a rule violation", "no_access_point": "with no access point",
          "not_reached": "not reached"}
BIN = 20.0
ROW_HEIGHT = 3.78


def say(text):
    print(f"spare_report: {text}", flush=True)


# read everything but the routing from the DEF
def read_layout(path):
    layout = {"dbu": 1000.0, "die": None, "rows": [], "tracks": {}, "vias": {}, "regions": {}, "components": [],
              "blockages": [], "members": {}}
    section = None
    entry = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if section in ("NETS", "SPECIALNETS"):
                if head == "END" and words[1] == section:
                    section = None
                continue
            dbu = layout["dbu"]
            if head == "UNITS":
                layout["dbu"] = float(words[3])
            elif head == "DIEAREA":
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                layout["die"] = tuple(n / dbu for n in numbers[:4])
            elif head == "ROW":
                layout["rows"].append((float(words[3]) / dbu, float(words[4]) / dbu, int(words[7]),
                                       float(words[11]) / dbu))
            elif head == "TRACKS":
                layout["tracks"].setdefault((words[8], words[1]),
                                            (float(words[2]) / dbu, int(words[4]), float(words[6]) / dbu))
            elif head in ("VIAS", "REGIONS", "COMPONENTS", "BLOCKAGES", "GROUPS", "NETS", "SPECIALNETS"):
                section = head
                entry = []
            elif head == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section in ("VIAS", "REGIONS", "COMPONENTS", "BLOCKAGES", "GROUPS"):
                entry.append(line)
                if line.rstrip().endswith(";"):
                    read_entry(layout, section, " ".join(entry))
                    entry = []
    return layout


def read_entry(layout, section, text):
    dbu = layout["dbu"]
    words = text.split()
    if section == "COMPONENTS":
        found = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if found:
            layout["components"].append((words[1].replace("\\", ""), words[2], int(found[2]) / dbu,
                                         int(found[3]) / dbu, found[4]))
    elif section == "REGIONS":
        points = [int(v) / dbu for v in re.findall(r"-?\d+", text.split("+")[0].split(None, 2)[2])]
        layout["regions"][words[1]] = [tuple(points[k:k + 4]) for k in range(0, len(points) - 3, 4)]
    elif section == "BLOCKAGES" and words[1] == "PLACEMENT":
        points = [int(v) / dbu for v in re.findall(r"-?\d+", text)]
        layout["blockages"].append(tuple(points[:4]))
    elif section == "GROUPS":
        region = re.search(r"\+ REGION (\S+)", text)
        names = text.split("+")[0].split()[2:]
        layout["members"][region[1] if region else words[1]] = {name.replace("\\", "") for name in names}
    elif section == "VIAS":
        layout["vias"][words[1]] = via_shapes(text, dbu)


# shapes of a via that the DEF defines, by rule or by rectangles
def via_shapes(text, dbu):
    found = re.search(r"CUTSIZE (\d+) (\d+).*LAYERS (\S+) (\S+) (\S+).*CUTSPACING (\d+) (\d+).*"
                      r"ENCLOSURE (\d+) (\d+) (\d+) (\d+)(?:.*ROWCOL (\d+) (\d+))?", text)
    if found:
        cut_w, cut_h = int(found[1]) / dbu, int(found[2]) / dbu
        space_x, space_y = int(found[6]) / dbu, int(found[7]) / dbu
        bottom_x, bottom_y, top_x, top_y = (int(found[k]) / dbu for k in (8, 9, 10, 11))
        rows, columns = (int(found[12]), int(found[13])) if found[12] else (1, 1)
        width = columns * cut_w + (columns - 1) * space_x
        height = rows * cut_h + (rows - 1) * space_y
        return [(found[3], (-width / 2 - bottom_x, -height / 2 - bottom_y, width / 2 + bottom_x, height / 2 + bottom_y)),
                (found[4], (-width / 2, -height / 2, width / 2, height / 2)),
                (found[5], (-width / 2 - top_x, -height / 2 - top_y, width / 2 + top_x, height / 2 + top_y))]
    return [(layer, tuple(int(v) / dbu for v in box))
            for layer, *box in re.findall(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]


class BoxIndex:
    """Boxes in bins, to find those that a shape overlaps"""

    def __init__(self, boxes):
        self.boxes = boxes
        self.bins = defaultdict(list)
        for k, box in enumerate(boxes):
            for bx in range(int(box[0] // BIN), int(box[2] // BIN) + 1):
                for by in range(int(box[1] // BIN), int(box[3] // BIN) + 1):
                    self.bins[(bx, by)].append(k)

    def hits(self, shape):
        found = set()
        for bx in range(int(shape[0] // BIN), int(shape[2] // BIN) + 1):
            for by in range(int(shape[1] // BIN), int(shape[3] // BIN) + 1):
                for k in self.bins.get((bx, by), ()):
                    box = self.boxes[k]
                    if shape[0] <= box[2] and shape[2] >= box[0] and shape[1] <= box[3] and shape[3] >= box[1]:
                        found.add(k)
        return found


# Metal2 and Metal3 shapes of every net's wiring that fall on the given boxes
def read_wiring(path, dbu, lef_vias, def_vias, widths, index):
    shapes = defaultdict(list)
    section = None
    rule = None
    rules = defaultdict(dict)

    def keep(layer, box):
        if layer in TRACK_LAYERS:
            for k in index.hits(box):
                shapes[k].append((layer, box))

    with open(path) as stream:
        for line in stream:
            words = line.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            head = words[0]
            if head in ("NETS", "SPECIALNETS", "NONDEFAULTRULES"):
                section = head
                continue
            if head == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "NONDEFAULTRULES":
                if head == "-":
                    rule = words[1]
                elif head == "+" and words[1] == "LAYER":
                    rules[rule][words[2]] = float(words[4]) / dbu
                continue
            if section is None:
                continue
            special = section == "SPECIALNETS"
            if head == "-":
                rule = None
            if "NONDEFAULTRULE" in words:
                rule = words[words.index("NONDEFAULTRULE") + 1]
            k = 0
            layer = None
            width = 0.0
            points = []
            while k < len(words):
                word = words[k]
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and k + 1 < len(words):
                    layer = words[k + 1]
                    k += 2
                    if word == "SHIELD":
                        k += 1
                    points = []
                    if special:
                        width = float(words[k]) / dbu
                        k += 1
                    else:
                        width = rules.get(rule, {}).get(layer, widths.get(layer, 0.2))
                    continue
                if layer is None:
                    k += 1
                    continue
                if word == "(":
                    x = points[-1][0] if words[k + 1] == "*" else float(words[k + 1]) / dbu
                    y = points[-1][1] if words[k + 2] == "*" else float(words[k + 2]) / dbu
                    k += 3
                    extension = None
                    if words[k] != ")":
                        extension = float(words[k]) / dbu
                        k += 1
                    k += 1
                    if extension is None:
                        extension = 0.0 if special else width / 2
                    points.append((x, y, extension))
                    if len(points) >= 2:
                        (x1, y1, e1), (x2, y2, e2) = points[-2], points[-1]
                        half = width / 2
                        if x1 == x2 and y1 != y2:
                            low, high = (e1, e2) if y1 < y2 else (e2, e1)
                            keep(layer, (x1 - half, min(y1, y2) - low, x1 + half, max(y1, y2) + high))
                        elif y1 == y2 and x1 != x2:
                            low, high = (e1, e2) if x1 < x2 else (e2, e1)
                            keep(layer, (min(x1, x2) - low, y1 - half, max(x1, x2) + high, y1 + half))
                    continue
                if word == "RECT" and points:
                    x, y = points[-1][:2]
                    dx1, dy1, dx2, dy2 = (float(v) / dbu for v in words[k + 2:k + 6])
                    keep(layer, (x + dx1, y + dy1, x + dx2, y + dy2))
                    k += 7
                    continue
                if word in ("MASK", "SHAPE", "STYLE", "+"):
                    k += 1 if word == "+" else 2
                    continue
                if word == "VIRTUAL":
                    points = []
                    k += 1
                    continue
                via = def_vias.get(word) or lef_vias.get(word)
                if via and points:
                    x, y = points[-1][:2]
                    for via_layer, box in via:
                        keep(via_layer, (x + box[0], y + box[1], x + box[2], y + box[3]))
                k += 1
    return shapes


# tracks of a layer that cross a box, and those that no shape touches
def free_tracks(box, layer, direction, tracks, shapes):
    origin, count, step = tracks
    low, high = (box[0], box[2]) if direction == "X" else (box[1], box[3])
    first = max(math.ceil((low - origin) / step - 1e-9), 0)
    last = min(math.floor((high - origin) / step + 1e-9), count - 1)
    total = max(last - first + 1, 0)
    taken = set()
    for shape_layer, shape in shapes:
        if shape_layer != layer:
            continue
        if direction == "X":
            across, along = (shape[0], shape[2]), (shape[1], shape[3])
            span = (box[1], box[3])
        else:
            across, along = (shape[1], shape[3]), (shape[0], shape[2])
            span = (box[0], box[2])
        if along[0] >= span[1] or along[1] <= span[0]:
            continue
        for k in range(max(math.ceil((across[0] - origin) / step - 1e-9), first),
                       min(math.floor((across[1] - origin) / step + 1e-9), last) + 1):
            taken.add(k)
    return total, total - len(taken)


# largest distance from any point to the nearest of the spares, with the point
def farthest(points, spares):
    if len(points) == 0:
        return None
    if len(spares) == 0:
        return (math.inf, points[0][0], points[0][1])
    nearest = np.empty(len(points))
    for start in range(0, len(points), 4096):
        chunk = points[start:start + 4096]
        squares = ((chunk[:, None, :] - spares[None, :, :]) ** 2).sum(axis=2)
        nearest[start:start + 4096] = squares.min(axis=1)
    k = int(nearest.argmax())
    return (math.sqrt(nearest[k]), float(points[k][0]), float(points[k][1]))


# unit of a cell: the top-level instance, each engine's MAC engine apart
def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if re.fullmatch(r"g_engine\[\d+\]", parts[0]) and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


# digits and the unit for the scale's label, five by seven
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    "u": "00000 00000 10001 10001 10001 10011 01101", "m": "00000 00000 11010 10101 10101 10101 10101",
    " ": "00000 00000 00000 00000 00000 00000 00000",
}


def draw_text(image, text, left, top, colour, size=2):
    for character in text:
        for row, bits in enumerate(GLYPHS[character].split()):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[top + row * size:top + (row + 1) * size, left + column * size:left + (column + 1) * size] = colour
        left += 6 * size


def picture(path, layout, sizes, macros, groups, scale):
    die = layout["die"]
    width = int((die[2] - die[0]) / scale) + 1
    height = int((die[3] - die[1]) / scale) + 1
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    def pixels(box):
        x0 = int((box[0] - die[0]) / scale)
        x1 = max(int((box[2] - die[0]) / scale), x0 + 1)
        y0 = height - max(int((box[3] - die[1]) / scale), 1)
        y1 = height - int((box[1] - die[1]) / scale)
        return max(x0, 0), max(y0, 0), min(x1, width), min(y1, height)

    def outline(box, colour, thickness=1):
        x0, y0, x1, y1 = pixels(box)
        image[y0:y0 + thickness, x0:x1] = colour
        image[y1 - thickness:y1, x0:x1] = colour
        image[y0:y1, x0:x0 + thickness] = colour
        image[y0:y1, x1 - thickness:x1] = colour

    # rows faint
    for x, y, count, step in layout["rows"]:
        x0, y0, x1, y1 = pixels((x, y, x + count * step, y + ROW_HEIGHT))
        image[y0:y1, x0:x1] = (236, 236, 236)

    # macros, placement blockages and fences outlined
    for name, master, x, y, orient in macros:
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x0, y0, x1, y1 = pixels((x, y, x + w, y + h))
        image[y0:y1, x0:x1] = (250, 250, 250)
        outline((x, y, x + w, y + h), (110, 110, 130))
    for box in layout["blockages"]:
        x0, y0, x1, y1 = pixels(box)
        image[y0:y1, x0:x1] = (255, 255, 255)
        outline(box, (200, 60, 60))
    for name, boxes in layout["regions"].items():
        for box in boxes:
            outline(box, (40, 90, 230), 2)

    # groups, at least five pixels across
    colours = {"grid": (230, 110, 10), "fence": (20, 150, 60)}
    for group in groups.values():
        colour = colours["grid" if group["zone"] == "grid" else "fence"]
        x0, y0, x1, y1 = pixels(group["box"])
        cx, cy = (x0 + x1) // 2, (y0 + y1) // 2
        x0, x1 = min(x0, cx - 2), max(x1, cx + 3)
        y0, y1 = min(y0, cy - 2), max(y1, cy + 3)
        image[max(y0, 0):y1, max(x0, 0):x1] = colour

    # scale of 200 um
    length = int(200 / scale)
    left, base = 12, height - 12
    image[base - 2:base, left:left + length] = (0, 0, 0)
    image[base - 8:base, left:left + 2] = (0, 0, 0)
    image[base - 8:base, left + length - 2:left + length] = (0, 0, 0)
    draw_text(image, "200 um", left + length + 8, base - 14, (0, 0, 0))
    write_png(path, image)
    return width, height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the final layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--plan", required=True, help="the plan that was placed")
    parser.add_argument("--checked", help="groups that moved after the router's checks")
    parser.add_argument("--excluded", help="boxes in which a spare failed a check")
    parser.add_argument("--access", required=True, help="the access session's table")
    parser.add_argument("--fences", nargs="+", required=True)
    parser.add_argument("--sample", type=float, default=10.0, help="grid in um of the sampled sites")
    parser.add_argument("--thin", type=float, default=150.0, help="farthest distance in um of a region served well")
    parser.add_argument("--um-per-pixel", type=float, default=2.5)
    parser.add_argument("--out", required=True, help="prefix of the report's files")
    args = parser.parse_args()

    masters, lef_vias = read_lef(args.lef)
    sizes = {name: master["size"] for name, master in masters.items()}
    say(f"reading {args.def_path}")
    layout = read_layout(args.def_path)
    say(f"{len(layout['components'])} cells, {len(layout['rows'])} rows, regions {' '.join(layout['regions'])}")
    missing_fences = [fence for fence in args.fences if fence not in layout["regions"]]
    if missing_fences:
        say(f"FAIL the layout has no region {' '.join(missing_fences)}")
        return 1

    # spares by group, from the layout
    groups = {}
    macros = []
    for name, master, x, y, orient in layout["components"]:
        if master not in sizes:
            say(f"FAIL {name}: master {master} is in no LEF")
            return 1
        if not master.startswith("sg13g2_"):
            macros.append((name, master, x, y, orient))
        found = SPARE.match(name)
        if not found:
            continue
        w, h = sizes[master]
        group = groups.setdefault(found[1], {"cells": [], "zone": None})
        group["cells"].append({"name": name, "master": master, "role": found[2], "x": x, "y": y,
                               "centre": (x + w / 2, y + h / 2), "box": (x, y, x + w, y + h)})
    if not groups:
        say(f"FAIL no spare cells in {args.def_path}")
        return 1
    spare_names = {cell["name"] for group in groups.values() for cell in group["cells"]}
    for name, group in groups.items():
        boxes = [cell["box"] for cell in group["cells"]]
        group["box"] = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes),
                        max(b[3] for b in boxes))
        zones = {next((f for f in args.fences if cell["name"] in layout["members"].get(f, ())), "grid")
                 for cell in group["cells"]}
        group["zone"] = zones.pop() if len(zones) == 1 else "mixed"
    say(f"{len(groups)} groups, {len(spare_names)} spare cells")

    # the plan, against the layout
    plan_cells = {}
    plan_groups = {}
    moved = {}
    dropped = []
    for line in open(args.plan):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "cell":
            plan_cells[words[7]] = (words[8], float(words[9]), float(words[10]))
            plan_groups[words[1]] = {"zone": words[2], "grid": (float(words[3]), float(words[4])),
                                     "site": (float(words[5]), float(words[6]))}
        elif words[0] == "moved":
            moved[words[1]] = float(words[7])
        elif words[0] == "dropped":
            dropped.append(f"{words[1]} ({words[2]} at {float(words[3]):.0f}, {float(words[4]):.0f}): "
                           + " ".join(words[5:]))
    disagree = set()
    for group_name, group in groups.items():
        for cell in group["cells"]:
            placed = plan_cells.get(cell["name"])
            if not placed or placed[0] != cell["master"] or abs(placed[1] - cell["x"]) > 0.001 \
                    or abs(placed[2] - cell["y"]) > 0.001:
                disagree.add(group_name)
        plan = plan_groups.get(group_name)
        if plan and plan["zone"] != group["zone"]:
            disagree.add(group_name)
    unplaced = sorted(name for name in plan_cells if name not in spare_names)
    checked_moved = set()
    rounds = None
    if args.checked:
        for line in open(args.checked):
            words = line.split()
            if words and words[0] == "groups_moved":
                checked_moved.update(words[1:])
            elif words and words[0] == "rounds":
                rounds = words[1]
    failed_rounds = defaultdict(set)
    if args.excluded:
        for line in open(args.excluded):
            words = line.split()
            if len(words) >= 7 and not line.startswith("#"):
                found = SPARE.match(words[4])
                if found:
                    failed_rounds[found[1]].add(int(words[6]))
    say(f"plan {args.plan}: {len(plan_groups)} groups, {len(groups) - len(disagree)} agree with the layout, "
        f"{len(disagree)} differ, {len(unplaced)} planned cells not in the layout")

    # the mix and the spare types; the ties are counted but serve no change of their own
    roles = Counter()
    for group in groups.values():
        roles.update(Counter((cell["role"], cell["master"]) for cell in group["cells"]))
    tie_masters = {cell["master"] for g in groups.values() for cell in g["cells"] if cell["role"].startswith("tie")}
    types = sorted({cell["master"] for g in groups.values() for cell in g["cells"]} - tie_masters)
    zones = ["grid"] + args.fences
    counts = {zone: Counter() for zone in zones + ["mixed"]}
    for group in groups.values():
        counts[group["zone"]].update(cell["master"] for cell in group["cells"])
    full_mix = Counter()
    for group in groups.values():
        mix = Counter(cell["master"] for cell in group["cells"] if cell["master"] not in tie_masters)
        full_mix = mix if sum(mix.values()) > sum(full_mix.values()) else full_mix
        group["mix"] = mix
        group["ties"] = sum(cell["master"] in tie_masters for cell in group["cells"])

    # the regions: each unit's cells, each fence's cells, and the sampled sites of the whole area
    unit_points = defaultdict(list)
    fence_points = defaultdict(list)
    for name, master, x, y, orient in layout["components"]:
        if not master.startswith("sg13g2_") or name in spare_names:
            continue
        w, h = sizes[master]
        unit = unit_of(name)
        if unit:
            unit_points[unit].append((x + w / 2, y + h / 2))
        for fence in args.fences:
            if name in layout["members"].get(fence, ()):
                fence_points[fence].append((x + w / 2, y + h / 2))
    obstacles = list(layout["blockages"])
    for name, master, x, y, orient in macros:
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        obstacles.append((x, y, x + w, y + h))
    rows = sorted(layout["rows"], key=lambda row: row[1])
    samples = []
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[0] + r[2] * r[3] for r in rows),
            max(r[1] for r in rows) + ROW_HEIGHT)
    by_height = defaultdict(list)
    for row in rows:
        by_height[round(row[1] / ROW_HEIGHT)].append(row)
    y = core[1] + args.sample / 2
    while y < core[3]:
        for row in by_height.get(int((y - core[1]) // ROW_HEIGHT + round(core[1] / ROW_HEIGHT)), ()):
            x = core[0] + args.sample / 2
            while x < core[2]:
                if row[0] <= x < row[0] + row[2] * row[3]:
                    site_x = row[0] + (math.floor((x - row[0]) / row[3]) + 0.5) * row[3]
                    site_y = row[1] + ROW_HEIGHT / 2
                    if not any(o[0] <= site_x <= o[2] and o[1] <= site_y <= o[3] for o in obstacles):
                        samples.append((site_x, site_y))
                x += args.sample
        y += args.sample
    say(f"{len(unit_points)} units, {sum(len(p) for p in fence_points.values())} fence cells, "
        f"{len(samples)} sampled sites {args.sample:g} um apart")
    regions = [("unit", unit, np.array(points), None) for unit, points in sorted(unit_points.items())]
    regions += [("fence", fence, np.array(fence_points[fence]), fence) for fence in args.fences]
    regions.append(("area", "standard-cell area", np.array(samples), None))
    spares_of = {}
    for kind, name, points, own in regions:
        for master in types:
            key = (own, master)
            if key not in spares_of:
                spares_of[key] = np.array([cell["centre"] for g in groups.values() for cell in g["cells"]
                                           if cell["master"] == master and (own is None or g["zone"] == own)])
    reach = []
    for kind, name, points, own in regions:
        row = {"kind": kind, "name": name, "points": len(points), "by_type": {}}
        for master in types:
            row["by_type"][master] = farthest(points, spares_of[(own, master)]) if len(points) else None
        found = [v for v in row["by_type"].values() if v]
        row["worst"] = max(found) if found else None
        row["worst_type"] = max((v, m) for m, v in row["by_type"].items() if v)[1] if found else None
        reach.append(row)
    thin = [row for row in reach if row["worst"] and row["worst"][0] > args.thin]
    say(f"reach of {len(reach)} regions over {len(types)} spare types, {len(thin)} served thinly")

    # free tracks over each group
    names = sorted(groups)
    index = BoxIndex([groups[name]["box"] for name in names])
    say("reading the wiring on Metal2 and Metal3 over the groups")
    shapes = read_wiring(args.def_path, layout["dbu"], lef_vias, layout["vias"], {"Metal2": 0.2, "Metal3": 0.2},
                         index)
    layered = {name for name, master in masters.items()
               if any(layer in TRACK_LAYERS for pin in master["pins"].values() for layer, _ in pin)
               or any(layer in TRACK_LAYERS for layer, _ in master["obs"])}
    for name, master, x, y, orient in layout["components"]:
        if master not in layered or orient not in ("N", "S", "FN", "FS"):
            continue
        lef = masters[master]
        for layer, box in [s for pin in lef["pins"].values() for s in pin] + lef["obs"]:
            if layer in TRACK_LAYERS:
                placed = place_box(box, lef["size"], orient, x, y)
                for k in index.hits(placed):
                    shapes[k].append((layer, placed))
    for k, name in enumerate(names):
        group = groups[name]
        group["tracks"] = {}
        for layer, direction in TRACK_LAYERS.items():
            tracks = layout["tracks"].get((layer, direction))
            if not tracks:
                say(f"FAIL the layout has no {direction} tracks on {layer}")
                return 1
            group["tracks"][layer] = free_tracks(group["box"], layer, direction, tracks, shapes.get(k, []))

    # the access session's table, against the spares' signal pins
    access = {}
    try:
        with open(args.access) as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                access[row["pin"]] = row
    except OSError as error:
        say(f"FAIL no access table: {error}")
        return 1
    pin_failures = []
    master_of = {cell["name"]: cell["master"] for group in groups.values() for cell in group["cells"]}
    for name, master in sorted(master_of.items()):
        for pin, direction in masters[master]["dirs"].items():
            if direction in ("POWER", "GROUND"):
                continue
            row = access.get(f"{name}/{pin}")
            if row is None:
                pin_failures.append((f"{name}/{pin}", "not in the access table"))
            elif row["accessible"] != "yes":
                pin_failures.append((f"{name}/{pin}", row["proof"].replace("_", " ")))
    proofs = Counter(row["proof"] for row in access.values())
    lowest = {}
    for row in access.values():
        key = (row["master"], row["pin"].split("/")[1])
        lowest[key] = min(lowest.get(key, 10 ** 9), int(row["access_points"]))

    # tables
    prefix = args.out
    with open(f"{prefix}_groups.tsv", "w") as out:
        out.write("\t".join(["group", "zone", "grid_x", "grid_y", "site_x", "site_y", "box_x1", "box_y1", "box_x2",
                             "box_y2", "cells", "ties", "moved_um", "moved_after_check", "plan"]
                            + [m for m in sorted(set(types) | tie_masters)]
                            + ["metal2_free", "metal2_tracks", "metal3_free", "metal3_tracks"]) + "\n")
        for name in names:
            group = groups[name]
            plan = plan_groups.get(name)
            masters_here = Counter(cell["master"] for cell in group["cells"])
            fields = [name, group["zone"]]
            fields += [f"{v:.2f}" for v in plan["grid"] + plan["site"]] if plan else ["-"] * 4
            fields += [f"{v:.2f}" for v in group["box"]]
            fields += [str(len(group["cells"])), str(group["ties"]), f"{moved.get(name, 0.0):.1f}",
                       "yes" if name in checked_moved else "no", "differs" if name in disagree else "agrees"]
            fields += [str(masters_here[m]) for m in sorted(set(types) | tie_masters)]
            for layer in TRACK_LAYERS:
                total, free = group["tracks"][layer]
                fields += [str(free), str(total)]
            out.write("\t".join(fields) + "\n")
    with open(f"{prefix}_types.tsv", "w") as out:
        out.write("master\troles\ttotal\t" + "\t".join(zones) + "\n")
        for master in types + sorted(tie_masters):
            role_names = ",".join(sorted({r for (r, m) in roles if m == master}))
            out.write(f"{master}\t{role_names}\t{sum(counts[z][master] for z in counts)}\t"
                      + "\t".join(str(counts[z][master]) for z in zones) + "\n")
    with open(f"{prefix}_reach.tsv", "w") as out:
        out.write("kind\tregion\tpoints\tmaster\tfarthest_um\tat_x\tat_y\n")
        for row in reach:
            for master, value in row["by_type"].items():
                if value:
                    out.write(f"{row['kind']}\t{row['name']}\t{row['points']}\t{master}\t{value[0]:.1f}\t"
                              f"{value[1]:.2f}\t{value[2]:.2f}\n")

    # the text
    short = {m: m.replace("sg13g2_", "") for m in types}
    lines = []
    total_cells = len(spare_names)
    placed_cells = sum(1 for c in layout["components"] if c[1].startswith("sg13g2_")
                       and not re.match(r"sg13g2_(fill|decap)", c[1]))
    worst_area = next(row for row in reach if row["kind"] == "area")
    if not worst_area["worst"]:
        say("FAIL no row sites to sample")
        return 1
    summary = [
        f"Groups: {len(groups)} ({sum(g['zone'] == 'grid' for g in groups.values())} on the grid, "
        + ", ".join(f"{sum(g['zone'] == f for g in groups.values())} in {f}" for f in args.fences)
        + (f", {sum(g['zone'] == 'mixed' for g in groups.values())} across a fence edge" if counts["mixed"] else "")
        + ")",
        f"Cells: {total_cells} with {sum(g['ties'] for g in groups.values())} ties, "
        f"{100.0 * total_cells / placed_cells:.2f}% of the {placed_cells} placed cells without fill and decap",
        "Types: " + ", ".join(f"{sum(counts[z][m] for z in counts)} {short.get(m, m.replace('sg13g2_', ''))}"
                              for m in types + sorted(tie_masters)),
        f"Worst distance over the standard-cell area: {worst_area['worst'][0]:.0f} um to the nearest "
        f"{short[worst_area['worst_type']]}, at ({worst_area['worst'][1]:.0f}, {worst_area['worst'][2]:.0f})",
    ]
    for row in reach:
        if row["kind"] == "fence" and not row["worst"]:
            summary.append(f"Worst distance in {row['name']}: the fence has no member cells")
        elif row["kind"] == "fence" and math.isinf(row["worst"][0]):
            summary.append(f"Worst distance in {row['name']}: the fence has no spares of its own")
        elif row["kind"] == "fence":
            summary.append(f"Worst distance in {row['name']} to its own spares: {row['worst'][0]:.0f} um "
                           f"({short[row['worst_type']]})")
    summary.append(f"Regions served thinly (over {args.thin:.0f} um to some type): "
                   + (", ".join(f"{row['name']} {row['worst'][0]:.0f} um" for row in thin) if thin else "none"))
    summary.append(f"Spare signal pins: {len(access)}, "
                   + ", ".join(f"{proofs[proof]} {text}" for proof, text in PROOFS.items() if proofs[proof])
                   + f"; without access: {len(pin_failures)}"
                   + (" (" + " ".join(name for name, _ in pin_failures[:12])
                      + (" ..." if len(pin_failures) > 12 else "") + ")" if pin_failures else ""))
    if pin_failures:
        failed_pins = Counter(f"{short.get(m, m)}/{p}" for m, p in
                              ((access[n]["master"] if n in access else "?", n.split("/")[1]) for n, _ in pin_failures))
        summary.append("Without access by pin: " + ", ".join(f"{count} {pin}" for pin, count in failed_pins.most_common()))
    if disagree or unplaced:
        summary.append(f"Plan and layout differ in {len(disagree)} groups; {len(unplaced)} planned cells are "
                       f"not in the layout")

    lines += ["Spare cells of " + args.def_path, "", "Summary", ""] + [f"  {text}" for text in summary] + [""]
    lines += ["Groups", "",
              "Each group's cells are listed by master in the groups table. Boxes are the cells' bounding box in um.",
              "The full mix: " + ", ".join(f"{n} {short[m]}" for m, n in sorted(full_mix.items())) + ", with its ties.",
              ""]
    lines.append(f"  {'group':8} {'zone':12} {'site x':>8} {'site y':>8} {'box':>31} {'cells':>5} {'ties':>4} "
                 f"{'moved':>6}  note")
    for name in names:
        group = groups[name]
        plan = plan_groups.get(name)
        site = f"{plan['site'][0]:8.1f} {plan['site'][1]:8.1f}" if plan else f"{'-':>8} {'-':>8}"
        box = "{:7.1f} {:7.1f} {:7.1f} {:7.1f}".format(*group["box"])
        notes = []
        if group["mix"] != full_mix:
            short_of = full_mix - group["mix"]
            notes.append("lacks " + ", ".join(f"{n} {short[m]}" for m, n in short_of.items()) if short_of
                         else "other mix")
        if name in checked_moved:
            notes.append("moved after check round " + ",".join(str(r) for r in sorted(failed_rounds[name])))
        if name in disagree:
            notes.append("plan differs")
        lines.append(f"  {name:8} {group['zone']:12} {site} {box:>31} {len(group['cells']):5d} {group['ties']:4d} "
                     f"{moved.get(name, 0.0):6.1f}  {'; '.join(notes)}")
    if dropped:
        lines += ["", "Grid points left without a group:", ""] + [f"  {text}" for text in dropped]
    if rounds:
        lines += ["", f"The router's checks took {rounds} round{'' if rounds == '1' else 's'}, and "
                  f"{len(checked_moved)} groups moved after them."]

    lines += ["", "Spare types", "", f"  {'master':20} {'total':>6} " + " ".join(f"{z:>12}" for z in zones)]
    for master in types + sorted(tie_masters):
        lines.append(f"  {master:20} {sum(counts[z][master] for z in counts):6d} "
                     + " ".join(f"{counts[z][master]:12d}" for z in zones))

    lines += ["", "Reach",
              "",
              "Farthest distance in um from a point of the region to the nearest spare of each type, Euclidean between",
              "cell centres. A unit is measured over its placed cells and a fence over its member cells, against the",
              "fence's own spares. The standard-cell area is measured over row sites sampled every "
              f"{args.sample:g} um, away from",
              f"macros and placement blockages. A region over {args.thin:.0f} um to any type is served thinly (*).",
              ""]
    lines.append(f"  {'region':28} {'points':>7} " + " ".join(f"{short[m][:9]:>9}" for m in types))
    for row in reach:
        values = " ".join(f"{row['by_type'][m][0]:9.0f}" if row["by_type"][m] else f"{'-':>9}" for m in types)
        mark = " *" if row in thin else ""
        lines.append(f"  {row['name'][:28]:28} {row['points']:7d} {values}{mark}")

    lines += ["", "Free tracks over each group",
              "",
              "Tracks of the DEF that cross a group's box and that no wire or via shape of any net touches within it.",
              ""]
    free2 = [groups[n]["tracks"]["Metal2"] for n in names]
    free3 = [groups[n]["tracks"]["Metal3"] for n in names]
    lines.append(f"  Metal2 (vertical): {sum(f for _, f in free2)} of {sum(t for t, _ in free2)} free, "
                 f"fewest in a group {min(f for _, f in free2)} of {min(free2, key=lambda v: v[1])[0]}")
    lines.append(f"  Metal3 (horizontal): {sum(f for _, f in free3)} of {sum(t for t, _ in free3)} free, "
                 f"fewest in a group {min(f for _, f in free3)} of {min(free3, key=lambda v: v[1])[0]}")
    lines.append("")
    lines.append(f"  {'group':8} {'Metal2 free':>12} {'Metal3 free':>12}")
    for name in names:
        (t2, f2), (t3, f3) = groups[name]["tracks"]["Metal2"], groups[name]["tracks"]["Metal3"]
        lines.append(f"  {name:8} {f2:5d} of {t2:<4d} {f3:5d} of {t3:<4d}")

    lines += ["", "Pin access",
              "",
              "Tied pins are shown entered by their own routed wire, unloaded outputs by a trial route in a session",
              "that holds every wire of the layout. Access points are those that the router's pin access finds in",
              "each cell's own pattern, without the layout's wires, fewest over all instances of each pin.",
              ""]
    for proof, text in PROOFS.items():
        lines.append(f"  {text:36} {proofs[proof]:6d}")
    lines += ["", f"  {'master':20} {'pin':8} {'fewest points':>13}"]
    for (master, pin), value in sorted(lowest.items()):
        lines.append(f"  {master:20} {pin:8} {value:13d}")
    if pin_failures:
        lines += ["", "Pins without access:", ""] + [f"  {name} ({reason})" for name, reason in pin_failures]

    with open(f"{prefix}.txt", "w") as out:
        out.write("\n".join(lines) + "\n")
    width, height = picture(f"{prefix}.png", layout, sizes, macros, groups, args.um_per_pixel)
    say(f"wrote {prefix}.txt, {prefix}_groups.tsv, {prefix}_types.tsv, {prefix}_reach.tsv and {prefix}.png "
        f"({width} by {height})")
    for text in summary:
        say(text)
    for name, reason in pin_failures:
        say(f"FAIL {name} has no access ({reason})")
    return 1 if pin_failures else 0


if __name__ == "__main__":
    sys.exit(main())
