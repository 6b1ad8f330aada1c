#!/usr/bin/env python3
"""Picture of where the inserted buffers of a layout sit, by the step that inserted them"""

import argparse
import csv
import re
import struct
import sys
import zlib

import numpy as np

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from cell_origin import read_def  # noqa: E402

# colour of each step's buffers, drawn in this order
STEPS = [
    ("stitch tree", (40, 90, 230)),
    ("port buffer", (30, 160, 60)),
    ("design repair", (200, 170, 0)),
    ("setup repair", (240, 120, 20)),
    ("hold repair", (220, 30, 30)),
]


def say(text):
    print(f"buffer_picture: {text}", flush=True)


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's DEF, for the die and macros")
    parser.add_argument("--buffers", required=True, help="the buffers file of cell_origin.py")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--um-per-pixel", type=float, default=2.0)
    args = parser.parse_args()

    sizes = {}
    for path in args.lef:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    die = None
    with open(args.def_path) as stream:
        for line in stream:
            if line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[2] / 1000.0, numbers[3] / 1000.0)
                break
    if die is None:
        say(f"FAIL no DIEAREA in {args.def_path}")
        return 1
    comps, _, _ = read_def(args.def_path, False)
    orients = {}
    with open(args.def_path) as stream:
        for line in stream:
            found = re.match(r"\s*-\s+(\S+)\s+(RM_\S+).*?\(\s*-?\d+\s+-?\d+\s*\)\s+(\S+)", line)
            if found:
                orients[found.group(1)] = found.group(3)

    scale = args.um_per_pixel
    width, height = int(die[0] / scale) + 1, int(die[1] / scale) + 1
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    # macros in grey
    macros = 0
    for name, (master, x, y) in comps.items():
        if not master.startswith("RM_") or x is None:
            continue
        w, h = sizes[master]
        if orients.get(name, "N") in ("E", "W", "FE", "FW"):
            w, h = h, w
        x0, y0 = int(x / 1000.0 / scale), int(y / 1000.0 / scale)
        x1, y1 = int((x / 1000.0 + w) / scale), int((y / 1000.0 + h) / scale)
        image[height - y1:height - y0, x0:x1] = (170, 170, 190)
        macros += 1

    # buffers, two pixels wide, by step
    counts = {step: 0 for step, _ in STEPS}
    rows = list(csv.DictReader(open(args.buffers), delimiter="\t"))
    for step, colour in STEPS:
        for row in rows:
            if not row["step"].startswith(step):
                continue
            px = int(float(row["x_um"]) / scale)
            py = height - 1 - int(float(row["y_um"]) / scale)
            image[max(py - 1, 0):py + 1, max(px - 1, 0):px + 1] = colour
            counts[step] += 1
    write_png(args.out, image)
    say(f"{args.out}: {macros} macros, " + ", ".join(f"{step} {count}" for step, count in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
