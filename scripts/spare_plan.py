#!/usr/bin/env python3
"""Spare-cell groups of a routed layout: sites, cells and ties"""

import argparse
import bisect
import math
import re
import sys
from collections import defaultdict

# layers and rules that the footprint check reads
M1_SPACING = 0.22
M2_SPACING = 0.24
VIA1_SPACING = 0.22
VIA1_M1_HALVES = ((0.105, 0.145), (0.145, 0.105))
VIA1_M2_HALF = (0.1, 0.145)
RESERVED_HALF = (0.1, 0.35)
VIA2_M3_HALF = (0.145, 0.1)
M3_SPACING = 0.24
RAIL_HEIGHT = 0.22
BIN = 10.0


def log(text):
    print(f"spare_plan: {text}", flush=True)


# read the cells' shapes from LEF
def read_lef(paths):
    masters = {}
    vias = {}
    for path in paths:
        lines = open(path).read().splitlines()
        i = 0
        while i < len(lines):
            words = lines[i].split()
            if not words:
                i += 1
                continue
            if words[0] == "MACRO" and lines[i].startswith("MACRO"):
                name = words[1]
                master = {"size": (0.0, 0.0), "pins": {}, "obs": [], "dirs": {}}
                i += 1
                pin = None
                layer = None
                in_obs = False
                while i < len(lines):
                    w = lines[i].split()
                    if not w:
                        i += 1
                        continue
                    if w[0] == "END" and len(w) > 1 and w[1] == name:
                        break
                    if w[0] == "SIZE":
                        master["size"] = (float(w[1]), float(w[3]))
                    elif w[0] == "PIN":
                        pin = w[1]
                        master["pins"][pin] = []
                        in_obs = False
                    elif w[0] == "DIRECTION" and pin:
                        master["dirs"][pin] = w[1]
                    elif w[0] == "USE" and pin and w[1] in ("POWER", "GROUND"):
                        master["dirs"][pin] = w[1]
                    elif w[0] == "END" and pin and len(w) > 1 and w[1] == pin:
                        pin = None
                    elif w[0] == "OBS":
                        in_obs = True
                    elif w[0] == "LAYER":
                        layer = w[1]
                    elif w[0] == "RECT":
                        box = tuple(float(v) for v in w[1:5])
                        if in_obs:
                            master["obs"].append((layer, box))
                        elif pin:
                            master["pins"][pin].append((layer, box))
                    elif w[0] == "POLYGON":
                        values = [float(v) for v in w[1:] if v != ";"]
                        xs = values[0::2]
                        ys = values[1::2]
                        box = (min(xs), min(ys), max(xs), max(ys))
                        if in_obs:
                            master["obs"].append((layer, box))
                        elif pin:
                            master["pins"][pin].append((layer, box))
                    i += 1
                masters[name] = master
            elif words[0].lower() == "via" and len(words) >= 2 and not lines[i].startswith(" "):
                name = words[1]
                shapes = []
                layer = None
                i += 1
                while i < len(lines):
                    w = lines[i].split()
                    if w and w[0] == "END" and len(w) > 1 and w[1] == name:
                        break
                    if w and w[0] == "LAYER":
                        layer = w[1]
                    elif w and w[0] == "RECT":
                        shapes.append((layer, tuple(float(v) for v in w[1:5])))
                    i += 1
                vias[name] = shapes
            i += 1
    return masters, vias


# orient a cell's box in its row
def place_box(box, size, orient, x, y):
    lx, ly, ux, uy = box
    width, height = size
    if orient == "N":
        return (x + lx, y + ly, x + ux, y + uy)
    if orient == "FS":
        return (x + lx, y + height - uy, x + ux, y + height - ly)
    if orient == "FN":
        return (x + width - ux, y + ly, x + width - lx, y + uy)
    if orient == "S":
        return (x + width - ux, y + height - uy, x + width - lx, y + height - ly)
    raise ValueError(f"orientation {orient}")


class Shapes:
    """Boxes by layer in bins, for near queries"""

    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, layer, box):
        for bx in range(int(box[0] // BIN), int(box[2] // BIN) + 1):
            for by in range(int(box[1] // BIN), int(box[3] // BIN) + 1):
                self.bins[(layer, bx, by)].append(box)

    def remove(self, layer, box):
        for bx in range(int(box[0] // BIN), int(box[2] // BIN) + 1):
            for by in range(int(box[1] // BIN), int(box[3] // BIN) + 1):
                self.bins[(layer, bx, by)].remove(box)

    def near(self, layer, box, gap):
        found = []
        seen = set()
        for bx in range(int((box[0] - gap) // BIN), int((box[2] + gap) // BIN) + 1):
            for by in range(int((box[1] - gap) // BIN), int((box[3] + gap) // BIN) + 1):
                for other in self.bins.get((layer, bx, by), ()):
                    if id(other) in seen:
                        continue
                    seen.add(id(other))
                    if (other[0] < box[2] + gap and other[2] > box[0] - gap
                            and other[1] < box[3] + gap and other[3] > box[1] - gap):
                        found.append(other)
        return found


def box_gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0.0)
    dy = max(a[1] - b[3], b[1] - a[3], 0.0)
    return math.hypot(dx, dy)


# read rows, cells, fences, blockages and the routing near the cells from the DEF
def read_def(path, vias, widths):
    dbu = 1000.0
    rows = []
    components = []
    regions = {}
    blockages = []
    tracks = {}
    def_vias = {}
    ndr_widths = defaultdict(dict)
    shapes = Shapes()
    section = None
    net_rule = None
    layer = None
    last = None
    entry = []

    def via_shapes(name, x, y):
        if name in def_vias:
            return [(l, (x + b[0], y + b[1], x + b[2], y + b[3])) for l, b in def_vias[name]]
        if name in vias:
            return [(l, (x + b[0], y + b[1], x + b[2], y + b[3])) for l, b in vias[name]]
        raise KeyError(f"via {name} is neither in the LEF nor in the DEF")

    # supply shapes on Metal1 are the rails and their via pads, of the spares' own supply nets
    def keep(layer, special):
        return layer in ("Metal2", "Via2", "Metal3") or (not special and layer in ("Metal1", "Via1"))

    def add_wire(layer, width, a, b, ext_a, ext_b):
        (x1, y1), (x2, y2) = a, b
        half = width / 2
        if x1 == x2:
            lo, hi = sorted((y1, y2))
            ea, eb = (ext_a, ext_b) if y1 <= y2 else (ext_b, ext_a)
            box = (x1 - half, lo - ea, x1 + half, hi + eb)
        else:
            lo, hi = sorted((x1, x2))
            ea, eb = (ext_a, ext_b) if x1 <= x2 else (ext_b, ext_a)
            box = (lo - ea, y1 - half, hi + eb, y1 + half)
        shapes.add(layer, box)

    # one routing statement of a net: points, vias and patches after a layer name
    def route(text, special):
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        k = 0
        layer = None
        width = None
        points = []
        while k < len(words):
            w = words[k]
            if w in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = words[k + 1]
                k += 2
                points = []
                if special:
                    width = float(words[k]) / dbu
                    k += 1
                else:
                    width = ndr_widths.get(net_rule, {}).get(layer, widths.get(layer, 0.2))
                continue
            if w == "+":
                k += 1 if k + 1 < len(words) and words[k + 1] in ("ROUTED", "FIXED", "COVER") else 2
                continue
            if w == "(":
                x = words[k + 1]
                y = words[k + 2]
                ext = None
                k += 3
                if words[k] != ")":
                    ext = float(words[k]) / dbu
                    k += 1
                k += 1
                px = points[-1][0] if x == "*" else float(x) / dbu
                py = points[-1][1] if y == "*" else float(y) / dbu
                default_ext = 0.0 if special else width / 2
                points.append((px, py, default_ext if ext is None else ext))
                if len(points) >= 2 and keep(layer, special):
                    a, b = points[-2], points[-1]
                    if (a[0], a[1]) != (b[0], b[1]):
                        add_wire(layer, width, a[:2], b[:2], a[2], b[2])
                continue
            if w == "RECT":
                p = points[-1]
                dx1, dy1, dx2, dy2 = (float(v) / dbu for v in words[k + 2:k + 6])
                if keep(layer, special):
                    shapes.add(layer, (p[0] + dx1, p[1] + dy1, p[0] + dx2, p[1] + dy2))
                k += 7
                continue
            if w == "MASK":
                k += 2
                continue
            if w in ("VIRTUAL",):
                k += 1
                continue
            if re.match(r"^[A-Za-z]", w) and points and w not in ("SHAPE",):
                p = points[-1]
                for l, b in via_shapes(w, p[0], p[1]):
                    if keep(l, special):
                        shapes.add(l, b)
                k += 1
                continue
            k += 1

    with open(path) as f:
        for line in f:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                dbu = float(words[3])
                continue
            if head == "ROW":
                rows.append({"name": words[1], "x": float(words[3]) / dbu, "y": float(words[4]) / dbu,
                             "orient": words[5], "count": int(words[7]), "step": float(words[11]) / dbu})
                continue
            if head == "TRACKS":
                tracks.setdefault((words[8], words[1]), (float(words[2]) / dbu, int(words[4]), float(words[6]) / dbu))
                continue
            if head in ("VIAS", "COMPONENTS", "REGIONS", "BLOCKAGES", "SPECIALNETS", "NETS", "NONDEFAULTRULES"):
                section = head
                entry = []
                continue
            if head == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "VIAS":
                if head == "-":
                    entry = [line]
                else:
                    entry.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(entry)
                    name = text.split()[1]
                    m = re.search(r"CUTSIZE (\d+) (\d+).*LAYERS (\S+) (\S+) (\S+).*CUTSPACING (\d+) (\d+).*"
                                  r"ENCLOSURE (\d+) (\d+) (\d+) (\d+).*ROWCOL (\d+) (\d+)", text)
                    if not m:
                        raise ValueError(f"via {name}: unread definition")
                    cw, ch = int(m[1]) / dbu, int(m[2]) / dbu
                    bottom, cut, top = m[3], m[4], m[5]
                    sx, sy = int(m[6]) / dbu, int(m[7]) / dbu
                    bx, by, tx, ty = (int(m[i]) / dbu for i in (8, 9, 10, 11))
                    nr, nc = int(m[12]), int(m[13])
                    aw = nc * cw + (nc - 1) * sx
                    ah = nr * ch + (nr - 1) * sy
                    def_vias[name] = [(bottom, (-aw / 2 - bx, -ah / 2 - by, aw / 2 + bx, ah / 2 + by)),
                                      (cut, (-aw / 2, -ah / 2, aw / 2, ah / 2)),
                                      (top, (-aw / 2 - tx, -ah / 2 - ty, aw / 2 + tx, ah / 2 + ty))]
                continue
            if section == "NONDEFAULTRULES":
                if head == "-":
                    net_rule = words[1]
                elif head == "+" and words[1] == "LAYER":
                    ndr_widths[net_rule][words[2]] = float(words[4]) / dbu
                continue
            if section == "REGIONS" and head == "-":
                m = re.findall(r"\( (-?\d+) (-?\d+) \)", line)
                regions[words[1]] = tuple(float(v) / dbu for v in m[0] + m[1])
                continue
            if section == "BLOCKAGES" and head == "-" and words[1] == "PLACEMENT":
                m = re.findall(r"\( (-?\d+) (-?\d+) \)", line)
                blockages.append(tuple(float(v) / dbu for v in m[0] + m[1]))
                continue
            if section == "COMPONENTS":
                if head == "-":
                    entry = [line]
                else:
                    entry.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(entry)
                    w = text.split()
                    m = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                    if m:
                        components.append({"name": w[1], "master": w[2], "status": m[1],
                                           "x": int(m[2]) / dbu, "y": int(m[3]) / dbu, "orient": m[4]})
                continue
            if section in ("NETS", "SPECIALNETS"):
                if head == "-":
                    entry = [line]
                    net_rule = None
                else:
                    entry.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(entry)
                    m = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
                    net_rule = m[1] if m else None
                    start = text.find("+ ROUTED")
                    if start >= 0:
                        route(text[start:], section == "SPECIALNETS")
                    entry = []
                continue
    return {"dbu": dbu, "rows": rows, "components": components, "regions": regions,
            "blockages": blockages, "tracks": tracks, "shapes": shapes}


# free runs of sites in each row: the sites that only fillers hold
def free_runs(layout, masters, filler_pattern):
    rows = sorted(layout["rows"], key=lambda r: (r["y"], r["x"]))
    by_y = defaultdict(list)
    for row in rows:
        by_y[round(row["y"], 3)].append(row)
    taken = defaultdict(list)
    for comp in layout["components"]:
        if re.match(filler_pattern, comp["master"]):
            continue
        width, height = masters[comp["master"]]["size"]
        y = round(comp["y"], 3)
        rows_spanned = int(round(height / 3.78))
        for k in range(rows_spanned):
            taken[round(y + k * 3.78, 3)].append((comp["x"], comp["x"] + width))
    runs = []
    for y, row_list in by_y.items():
        spans = sorted(taken.get(y, []))
        for row in row_list:
            lx = row["x"]
            ux = row["x"] + row["count"] * row["step"]
            cursor = lx
            for a, b in spans:
                if b <= lx or a >= ux:
                    continue
                if a > cursor + 1e-6:
                    runs.append([y, cursor, min(a, ux), row["orient"], row["step"], row["x"]])
                cursor = max(cursor, b)
            if cursor < ux - 1e-6:
                runs.append([y, cursor, ux, row["orient"], row["step"], row["x"]])
    # drop what placement blockages cover
    kept = []
    for run in runs:
        pieces = [(run[1], run[2])]
        for bl in layout["blockages"]:
            if bl[1] < run[0] + 3.78 and run[0] < bl[3]:
                new = []
                for a, b in pieces:
                    if b <= bl[0] or a >= bl[2]:
                        new.append((a, b))
                        continue
                    if a < bl[0]:
                        new.append((a, bl[0]))
                    if b > bl[2]:
                        new.append((bl[2], b))
                pieces = new
        for a, b in pieces:
            if b - a > 1e-6:
                kept.append([run[0], a, b, run[3], run[4], run[5]])
    return kept


class Planner:
    def __init__(self, layout, masters, args):
        self.layout = layout
        self.masters = masters
        self.args = args
        self.shapes = layout["shapes"]
        self.runs = free_runs(layout, masters, args.filler)
        self.rows = defaultdict(list)
        for run in self.runs:
            self.rows[run[0]].append(run)
        self.row_heights = sorted(self.rows)
        self.band = None
        self.taken = defaultdict(list)
        self.excluded = []
        self.m2_tracks = layout["tracks"].get(("Metal2", "X"))
        if args.exclude:
            for line in open(args.exclude):
                w = line.split()
                if len(w) >= 4 and not line.startswith("#"):
                    self.excluded.append(tuple(float(v) for v in w[:4]))

    def zone_of(self, x_lo, x_hi, y):
        for name, box in self.layout["regions"].items():
            if box[0] <= x_lo and x_hi <= box[2] and box[1] <= y < box[3]:
                return name
            if x_lo < box[2] and x_hi > box[0] and box[1] <= y < box[3]:
                return "across"
        if self.band and x_lo < self.band[1] and x_hi > self.band[0]:
            return "between"
        return "grid"

    # the spare's Metal1 against the release's, and a free way down from Metal2 to each pin
    def footprint_clear(self, master_name, x, y, orient):
        master = self.masters[master_name]
        size = master["size"]
        body = (x, y, x + size[0], y + size[1])
        for ex in self.excluded:
            if ex[0] < body[2] and ex[2] > body[0] and ex[1] < body[3] and ex[3] > body[1]:
                return False
        metal1 = []
        for pin, ports in master["pins"].items():
            for layer, box in ports:
                if layer == "Metal1":
                    metal1.append((pin, place_box(box, size, orient, x, y)))
        for layer, box in master["obs"]:
            if layer == "Metal1":
                metal1.append((None, place_box(box, size, orient, x, y)))
        for pin, box in metal1:
            full_rail = box[2] - box[0] >= size[0] - 1e-6 and box[3] - box[1] <= 2 * RAIL_HEIGHT + 1e-6
            if full_rail:
                continue
            for other in self.shapes.near("Metal1", box, M1_SPACING):
                if box_gap(box, other) < M1_SPACING - 1e-6:
                    return False
            for other in self.shapes.near("Via1", box, 0.0):
                return False
        for pin, ports in master["pins"].items():
            if master["dirs"].get(pin) in ("POWER", "GROUND"):
                continue
            if not self.pin_reachable(master, pin, size, orient, x, y):
                return False
        return True

    # vias into one of the pin's rectangles, on a Metal2 track or at the rectangle's middle, whose Metal2
    # pad and cut keep clear of the release
    def pin_places(self, master, pin, size, orient, x, y):
        offset, count, step = self.m2_tracks
        for layer, box in master["pins"][pin]:
            if layer != "Metal1":
                continue
            lx, ly, ux, uy = place_box(box, size, orient, x, y)
            for half_x, half_y in VIA1_M1_HALVES:
                if ux - lx < 2 * half_x - 1e-6 or uy - ly < 2 * half_y - 1e-6:
                    continue
                first = math.ceil((lx + half_x - offset) / step - 1e-6)
                last = math.floor((ux - half_x - offset) / step + 1e-6)
                xs = [offset + k * step for k in range(first, last + 1)] + [(lx + ux) / 2]
                for tx in xs:
                    column = (tx - VIA1_M2_HALF[0], ly, tx + VIA1_M2_HALF[0], uy)
                    metal2 = self.shapes.near("Metal2", column, M2_SPACING + VIA1_M2_HALF[1])
                    vias = self.shapes.near("Via1", column, VIA1_SPACING)
                    ty = ly + half_y
                    while ty <= uy - half_y + 1e-6:
                        pad = (tx - VIA1_M2_HALF[0], ty - VIA1_M2_HALF[1], tx + VIA1_M2_HALF[0], ty + VIA1_M2_HALF[1])
                        cut = (tx - 0.095, ty - 0.095, tx + 0.095, ty + 0.095)
                        if not any(box_gap(pad, other) < M2_SPACING - 1e-6 for other in metal2) and \
                                not any(box_gap(cut, other) < VIA1_SPACING - 1e-6 for other in vias):
                            yield (tx, ty)
                        ty += 0.05

    def pin_reachable(self, master, pin, size, orient, x, y):
        return next(self.pin_places(master, pin, size, orient, x, y), None)

    # nearest legal site of a cell to a point, within a zone
    def find_site(self, master_name, cx, cy, zone, reach):
        width = self.masters[master_name]["size"][0]
        best = None
        first_row = bisect.bisect_left(self.row_heights, cy - 1.89 - reach)
        last_row = bisect.bisect_right(self.row_heights, cy - 1.89 + reach)
        candidates = [run for y in self.row_heights[first_row:last_row] for run in self.rows[y]
                      if run[2] > cx - reach - width and run[1] < cx + reach + width]
        for run in candidates:
            y, lo, hi, orient, step, origin = run
            if abs(y + 1.89 - cy) > reach:
                continue
            if hi - lo < width - 1e-6:
                continue
            spans = sorted(self.taken[(y, lo)])
            cursor = lo
            gaps = []
            for a, b in spans:
                if a > cursor:
                    gaps.append((cursor, a))
                cursor = max(cursor, b)
            gaps.append((cursor, hi))
            for a, b in gaps:
                if b - a < width - 1e-6:
                    continue
                # sites on the row's grid, nearest the point first
                first = origin + math.ceil((a - origin) / step - 1e-6) * step
                last = origin + math.floor((b - width - origin) / step + 1e-6) * step
                if last < first - 1e-6:
                    continue
                want = cx - width / 2
                xs = [min(max(origin + round((want - origin) / step) * step, first), last)]
                tries = 0
                for xx in self.spiral(xs[0], first, last, step):
                    tries += 1
                    if tries > 60:
                        break
                    d = math.hypot(xx + width / 2 - cx, y + 1.89 - cy)
                    if d > reach or (best and d >= best[0]):
                        continue
                    if self.zone_of(xx, xx + width, y) != zone:
                        continue
                    if not self.footprint_clear(master_name, xx, y, orient):
                        continue
                    best = (d, xx, y, orient, (y, lo))
                    break
        return best

    @staticmethod
    def spiral(start, first, last, step):
        yield start
        k = 1
        while True:
            moved = False
            for xx in (start - k * step, start + k * step):
                if first - 1e-6 <= xx <= last + 1e-6:
                    moved = True
                    yield xx
            if not moved:
                return
            k += 1

    def take(self, site, width):
        d, x, y, orient, key = site
        self.taken[key].append((x, x + width))

    def release(self, site, width):
        d, x, y, orient, key = site
        self.taken[key].remove((x, x + width))


# least-leakage input values of each spare master at the typical corner
def tie_values(liberty_path, masters_used, held):
    text = open(liberty_path).read()
    values = {}
    for master in masters_used:
        m = re.search(r'cell\s*\(\s*"?%s"?\s*\)' % re.escape(master), text)
        if not m:
            raise KeyError(f"{master} is not in {liberty_path}")
        end = text.find("\n  cell (", m.end())
        body = text[m.start():end if end > 0 else len(text)]
        inputs = [p for p in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*[^}]*?direction\s*:\s*"?input', body)]
        states = []
        for group in re.findall(r"leakage_power\s*\(\)\s*\{(.*?)\}", body, re.S):
            when = re.search(r'when\s*:\s*"([^"]*)"', group)
            value = float(re.search(r'value\s*:\s*"?([-\d.eE+]+)', group)[1])
            if not when:
                continue
            literals = {}
            for term in re.split(r"[&*]", when[1].replace(" ", "")):
                name = term.lstrip("!")
                literals[name] = 0 if term.startswith("!") else 1
            states.append((value, literals))
        best = None
        for value, literals in sorted(states, key=lambda s: s[0]):
            if any(p not in literals for p in inputs):
                continue
            if any(literals.get(p) != v for (c, p), v in held.items() if c == master):
                continue
            best = (value, {p: literals[p] for p in inputs})
            break
        if best is None:
            raise ValueError(f"{master}: no leakage state fits the held pins")
        values[master] = best
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True, help="typical corner, for the tie values")
    parser.add_argument("--mix", nargs="+", required=True, help="ROLE:MASTER:COUNT")
    parser.add_argument("--held", nargs="*", default=[], help="MASTER:PIN=VALUE")
    parser.add_argument("--tie-low", required=True)
    parser.add_argument("--tie-high", required=True)
    parser.add_argument("--tie-fanout", type=int, default=8)
    parser.add_argument("--pitch", type=float, default=200.0)
    parser.add_argument("--reach", type=float, default=20.0, help="largest distance of a cell from its group's site")
    parser.add_argument("--apart", type=float, default=100.0,
                        help="a moved grid group that lands nearer another group than this is dropped")
    parser.add_argument("--site-reach", type=float, nargs="+", default=[20.0],
                        help="reaches tried in turn at a group's own site, before the group moves")
    parser.add_argument("--fences", nargs="*", default=[], help="fenced regions that get a column of their own")
    parser.add_argument("--filler", default=r"sg13g2_fill_")
    parser.add_argument("--exclude", help="boxes, one a line in um, that no spare may touch")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters, vias = read_lef(args.lef)
    widths = {"Metal1": 0.16, "Metal2": 0.2, "Metal3": 0.2}
    log(f"reading {args.def_path}")
    layout = read_def(args.def_path, vias, widths)
    log(f"{len(layout['components'])} cells, {len(layout['rows'])} rows, fences {', '.join(layout['regions'])}")
    planner = Planner(layout, masters, args)
    log(f"{len(planner.runs)} runs of free sites, {sum(r[2] - r[1] for r in planner.runs):.0f} um")

    # the mix, and the value of each tied input
    mix = []
    for item in args.mix:
        role, master, count = item.split(":")
        for k in range(int(count)):
            mix.append((role if int(count) == 1 else f"{role}{k}", master))
    held = {}
    for item in args.held:
        master, assignment = item.split(":")
        pin, value = assignment.split("=")
        held[(master, pin)] = int(value)
    values = tie_values(args.liberty, sorted({m for _, m in mix}), held)
    for master, (leak, pins) in values.items():
        log(f"ties of {master}: " + " ".join(f"{p}={v}" for p, v in pins.items()) + f", {leak:.1f} pW")

    # grid sites outside the fences and their gaps, and a column in each fence
    rows = layout["rows"]
    core = (min(r["x"] for r in rows), min(r["y"] for r in rows),
            max(r["x"] + r["count"] * r["step"] for r in rows), max(r["y"] for r in rows) + 3.78)
    fences = [layout["regions"][f] for f in args.fences]
    band = (min(f[0] for f in fences), max(f[2] for f in fences)) if fences else None
    planner.band = band
    spans = [(core[0], band[0]), (band[1], core[2])] if band else [(core[0], core[2])]
    ny = math.ceil((core[3] - core[1]) / args.pitch)
    pitch_y = (core[3] - core[1]) / ny
    heights = [core[1] + (j + 0.5) * pitch_y for j in range(ny)]
    sites = []
    for lo, hi in spans:
        nx = math.ceil((hi - lo) / args.pitch)
        pitch_x = (hi - lo) / nx
        for i in range(nx):
            for y in heights:
                sites.append(("grid", lo + (i + 0.5) * pitch_x, y))
    log(f"grid of {len(sites)} sites, {len(heights)} rows {pitch_y:.1f} um apart, columns in {len(spans)} spans")
    for c, name in enumerate(args.fences):
        box = layout["regions"][name]
        for y in heights:
            sites.append((name, (box[0] + box[2]) / 2, y))

    # names by site: grid groups in column order, then each fence's column from the south
    names = []
    grid_index = 0
    fence_rows = defaultdict(int)
    for zone, gx, gy in sites:
        if zone == "grid":
            names.append(f"g{grid_index:03d}")
            grid_index += 1
        else:
            names.append(f"r{args.fences.index(zone)}_{fence_rows[zone]:02d}")
            fence_rows[zone] += 1

    # groups at their sites first, fence columns ahead of the grid, each cell at the nearest clear site
    groups = {}
    moved = []
    dropped = []
    order = sorted(range(len(sites)), key=lambda k: (sites[k][0] == "grid", k))
    # where rows are full a group may spread wider about its site before it moves
    for k in order:
        zone, gx, gy = sites[k]
        for reach in args.site_reach:
            result = place_group(planner, masters, mix, values, args, names[k], zone, gx, gy, reach)
            if result:
                cells, ties, site = result
                groups[k] = {"name": names[k], "zone": zone, "grid": (gx, gy), "site": site, "cells": cells, "ties": ties}
                break

    # then the others move to the nearest clear place, on rings 10 um apart, the shortest moves first
    waiting = [k for k in order if k not in groups]
    for radius in [10.0 * step for step in range(1, 31)]:
        for k in list(waiting):
            zone, gx, gy = sites[k]
            result = None
            for angle in range(8):
                cx = gx + radius * math.cos(angle * math.pi / 4)
                cy = gy + radius * math.sin(angle * math.pi / 4)
                if core[0] <= cx <= core[2] and core[1] <= cy <= core[3]:
                    result = place_group(planner, masters, mix, values, args, names[k], zone, cx, cy)
                    if result:
                        break
            if not result:
                continue
            waiting.remove(k)
            cells, ties, (cx, cy) = result
            # a moved grid group that lands beside another group serves nothing new
            near = [g for g in groups.values()
                    if g["zone"] == zone and math.hypot(g["site"][0] - cx, g["site"][1] - cy) < args.apart]
            if zone == "grid" and near:
                for cell in cells + ties:
                    planner.release(cell["site"], masters[cell["master"]]["size"][0])
                    for pin, place in cell.get("access", []):
                        planner.shapes.remove("Metal2", reserved_pad(place))
                        planner.shapes.remove("Metal3", reserved_pad3(place))
                dropped.append((names[k], zone, gx, gy, f"moved {radius:.0f} um to within {args.apart:.0f} um of {near[0]['name']}"))
                log(f"group {names[k]} at {gx:.0f} {gy:.0f}: dropped, its nearest clear place is beside {near[0]['name']}")
                continue
            moved.append((names[k], zone, gx, gy, cx, cy, radius))
            groups[k] = {"name": names[k], "zone": zone, "grid": (gx, gy), "site": (cx, cy), "cells": cells, "ties": ties}
    for k in waiting:
        zone, gx, gy = sites[k]
        dropped.append((names[k], zone, gx, gy, "no clear sites within 300 um"))
        log(f"group {names[k]} at {gx:.0f} {gy:.0f}: dropped, no clear sites near")
    groups = [groups[k] for k in sorted(groups)]

    # the plan: one line a cell, then the tie connections
    with open(args.out, "w") as out:
        out.write("# group zone grid_x grid_y site_x site_y instance master x y orient\n")
        for g in groups:
            for cell in g["cells"] + g["ties"]:
                d, x, y, orient, key = cell["site"]
                out.write(f"cell {g['name']} {g['zone']} {g['grid'][0]:.2f} {g['grid'][1]:.2f} {g['site'][0]:.2f} "
                          f"{g['site'][1]:.2f} {cell['name']} {cell['master']} {x:.3f} {y:.3f} {orient}\n")
        for g in groups:
            for tie in g["ties"]:
                pins = " ".join(f"{i}/{p}" for i, p in tie["loads"])
                out.write(f"tie {g['name']} {tie['net']} {tie['name']} {tie['pin']} {pins}\n")
        for g in groups:
            for cell in g["cells"]:
                for pin, place in cell["access"]:
                    out.write(f"access {g['name']} {cell['name']} {pin} {place[0]:.3f} {place[1]:.3f} {place[2]:.3f}\n")
        for name, zone, gx, gy, cx, cy, shift in moved:
            out.write(f"moved {name} {zone} {gx:.2f} {gy:.2f} {cx:.2f} {cy:.2f} {shift:.1f}\n")
        for name, zone, gx, gy, reason in dropped:
            out.write(f"dropped {name} {zone} {gx:.2f} {gy:.2f} {reason}\n")
    cells = sum(len(g["cells"]) + len(g["ties"]) for g in groups)
    ties = sum(len(g["ties"]) for g in groups)
    log(f"{len(groups)} groups ({sum(g['zone'] == 'grid' for g in groups)} on the grid), {cells} cells with "
        f"{ties} ties, {len(moved)} moved, {len(dropped)} dropped; plan in {args.out}")


# the Metal2 kept free at an output's via place while the ties are routed: the via's pad and room above and
# below it for the wire that leaves it
def reserved_pad(place):
    return (place[0] - RESERVED_HALF[0], place[1] - RESERVED_HALF[1], place[0] + RESERVED_HALF[0], place[1] + RESERVED_HALF[1])


# and the Metal3 pad of a via up from it
def reserved_pad3(place):
    y = place[2] if len(place) > 2 else place[1]
    return (place[0] - VIA2_M3_HALF[0], y - VIA2_M3_HALF[1], place[0] + VIA2_M3_HALF[0], y + VIA2_M3_HALF[1])


# a via place for each output whose kept pad leaves every input of the cell a way in; the pads join the
# shapes that later cells keep clear of
def reserve_outputs(planner, master, x, y, orient):
    size = master["size"]
    inputs = [p for p, d in master["dirs"].items() if d == "INPUT"]
    access = []
    for pin in [p for p, d in master["dirs"].items() if d == "OUTPUT"]:
        chosen = None
        for tried, place in enumerate(planner.pin_places(master, pin, size, orient, x, y)):
            if tried >= 40:
                break
            pad = reserved_pad(place)
            if any(box_gap(pad, other) < M2_SPACING - 1e-6 for other in planner.shapes.near("Metal2", pad, M2_SPACING)):
                continue
            # a via up to Metal3 somewhere along the kept Metal2
            landing = None
            for dy in (0.0, 0.15, -0.15, 0.25, -0.25):
                up = (place[0], place[1] + dy)
                pad3 = reserved_pad3(up)
                cut2 = (up[0] - 0.095, up[1] - 0.095, up[0] + 0.095, up[1] + 0.095)
                if any(box_gap(pad3, other) < M3_SPACING - 1e-6 for other in planner.shapes.near("Metal3", pad3, M3_SPACING)):
                    continue
                if any(box_gap(cut2, other) < VIA1_SPACING - 1e-6 for other in planner.shapes.near("Via2", cut2, VIA1_SPACING)):
                    continue
                landing = up
                break
            if landing is None:
                continue
            pad3 = reserved_pad3(landing)
            place = (place[0], place[1], landing[1])
            planner.shapes.add("Metal2", pad)
            planner.shapes.add("Metal3", pad3)
            if all(planner.pin_reachable(master, p, size, orient, x, y) for p in inputs):
                chosen = place
                break
            planner.shapes.remove("Metal2", pad)
            planner.shapes.remove("Metal3", pad3)
        if chosen is None:
            for p, place in access:
                planner.shapes.remove("Metal2", reserved_pad(place))
                planner.shapes.remove("Metal3", reserved_pad3(place))
            return None
        access.append((pin, chosen))
    return access


def place_group(planner, masters, mix, values, args, name, zone, cx, cy, reach=None):
    reach = reach or args.reach
    placed = []

    def undo():
        for cell in placed:
            planner.release(cell["site"], masters[cell["master"]]["size"][0])
            for pin, place in cell["access"]:
                planner.shapes.remove("Metal2", reserved_pad(place))
                planner.shapes.remove("Metal3", reserved_pad3(place))

    for role, master in sorted(mix, key=lambda rm: -masters[rm[1]]["size"][0]):
        site = planner.find_site(master, cx, cy, zone, reach)
        if not site:
            undo()
            return None
        planner.take(site, masters[master]["size"][0])
        d, x, y, orient, key = site
        access = reserve_outputs(planner, masters[master], x, y, orient)
        if access is None:
            planner.release(site, masters[master]["size"][0])
            undo()
            return None
        placed.append({"name": f"spare_{name}_{role}", "master": master, "site": site, "role": role,
                       "access": access})

    # inputs by value, split into ties of at most tie_fanout, each tie beside its loads
    loads = {0: [], 1: []}
    for cell in placed:
        d, x, y, orient, key = cell["site"]
        for pin, value in values[cell["master"]][1].items():
            loads[value].append((x, y, cell["name"], pin))
    ties = []
    for value, tie_master, pin, label in ((0, args.tie_low, "L_LO", "lo"), (1, args.tie_high, "L_HI", "hi")):
        pins = sorted(loads[value])
        count = math.ceil(len(pins) / args.tie_fanout)
        for t in range(count):
            share = pins[t * len(pins) // count:(t + 1) * len(pins) // count]
            tx = sum(p[0] for p in share) / len(share)
            ty = sum(p[1] for p in share) / len(share) + 1.89
            site = planner.find_site(tie_master, tx, ty, zone, reach)
            if not site:
                site = planner.find_site(tie_master, cx, cy, zone, reach)
            if not site:
                for tie in ties:
                    planner.release(tie["site"], masters[tie["master"]]["size"][0])
                undo()
                return None
            planner.take(site, masters[tie_master]["size"][0])
            ties.append({"name": f"spare_{name}_tie{label}{t}", "master": tie_master, "site": site, "pin": pin,
                         "net": f"spare_{name}_{label}{t}", "loads": [(p[2], p[3]) for p in share]})
    return placed, ties, (cx, cy)


if __name__ == "__main__":
    sys.exit(main())
