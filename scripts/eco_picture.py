#!/usr/bin/env python3
"""Picture of the cells that a change added, beside the released layout"""

import argparse
import re
import struct
import sys
import zlib

import numpy as np

COLOURS = {
    "released": (200, 200, 200),
    "macro": (120, 120, 160),
    "taken": (60, 170, 60),
    "patch": (220, 40, 40),
    "clock": (40, 80, 230),
    "repair": (240, 150, 20),
}


def say(text):
    print(f"eco_picture: {text}", flush=True)


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def components(def_path):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    block = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", block, re.M):
        found[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    return found


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Picture of a change's cells")
    parser.add_argument("--start", required=True, help="DEF of the released layout")
    parser.add_argument("--final", required=True, help="DEF of the changed layout")
    parser.add_argument("--patch-cells", required=True, help="cells of the patch, one name and master a line")
    parser.add_argument("--taken", default=None, help="Tcl file of the patch, whose moved loads are drawn too")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--margin", type=float, default=30.0, help="um around the new cells")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    start = components(args.start)
    final = components(args.final)
    patch = {line.split()[0].replace("\\", "") for line in open(args.patch_cells) if line.strip()}
    taken = set()
    if args.taken:
        for cell in re.findall(r"^\s*\{\{([^}]*)\}\s+\S+\s+\{", open(args.taken).read(), re.M):
            taken.add(cell.replace("\\", ""))
    added = [name for name in final if name not in start and not final[name][0].startswith("sg13g2_fill")]
    missing = [name for name in patch if name not in final]
    if missing:
        say(f"FAIL {len(missing)} cells of the patch are not in the layout, such as {missing[0]}")
        sys.exit(1)
    repair = [name for name in added if name not in patch]
    say(f"{len(added)} cells added: {len(patch)} of the patch and {len(repair)} of repair")

    # the box around every added cell
    xs = [final[name][1] for name in added]
    ys = [final[name][2] for name in added]
    x0, y0 = min(xs) - args.margin, min(ys) - args.margin
    x1, y1 = max(xs) + args.margin, max(ys) + args.margin
    width = int((x1 - x0) * args.scale)
    height = int((y1 - y0) * args.scale)
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    def draw(name, colour, outline=False):
        master, x, y, orient = final[name]
        w, h = sizes.get(master, (0.48, 3.78))
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        left = int((x - x0) * args.scale)
        right = int((x + w - x0) * args.scale)
        top = int((y1 - y - h) * args.scale)
        bottom = int((y1 - y) * args.scale)
        left, right = max(left, 0), min(right, width)
        top, bottom = max(top, 0), min(bottom, height)
        if left >= right or top >= bottom:
            return
        if outline:
            image[top:bottom, left] = colour
            image[top:bottom, right - 1] = colour
            image[top, left:right] = colour
            image[bottom - 1, left:right] = colour
        else:
            image[top:bottom, left:right] = colour
            image[top:bottom, right - 1] = (255, 255, 255)

    for name, (master, x, y, orient) in final.items():
        if master.startswith("sg13g2_fill") or x > x1 or y > y1:
            continue
        if master.startswith("RM_"):
            draw(name, COLOURS["macro"])
        elif name in taken:
            draw(name, COLOURS["taken"])
        elif name not in patch and name not in repair:
            draw(name, COLOURS["released"])
    for name in repair:
        draw(name, COLOURS["repair"])
    for name in patch:
        colour = COLOURS["clock"] if re.search(r"clock_leaf|u_gate", name) else COLOURS["patch"]
        draw(name, colour)
    write_png(args.out, image)
    say(f"area {x0:.1f} {y0:.1f} {x1:.1f} {y1:.1f} um, {width} x {height} pixels, wrote {args.out}")


if __name__ == "__main__":
    main()
