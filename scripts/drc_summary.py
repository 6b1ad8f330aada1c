#!/usr/bin/env python3
"""DRC result summary"""

import argparse
import collections
import glob
import os
import re
import sys
import xml.etree.ElementTree as ET


def macro_boxes(def_path, lef_paths):
    """Return (name, master, x0, y0, x1, y1) in microns for every fixed SRAM macro of a DEF."""
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    units = None
    boxes = []
    with open(def_path) as stream:
        for line in stream:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            match = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not match or match.group(2) not in sizes:
                continue
            width, height = sizes[match.group(2)]
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x = int(match.group(3)) / units
            y = int(match.group(4)) / units
            boxes.append((match.group(1), match.group(2), x, y, x + width, y + height))
    if units is None:
        sys.exit(f"error: no UNITS line in {def_path}")
    return boxes


def first_point(value):
    match = re.search(r"\(\s*(-?[\d.]+)\s*,\s*(-?[\d.]+)", value)
    if not match:
        return None
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description="Count the markers of a KLayout DRC run by table, rule and cell.")
    parser.add_argument("run_dir")
    parser.add_argument("--top", default="its_scrubber", help="top cell of the run")
    parser.add_argument("--def", dest="def_path", help="placed DEF, to tell markers inside SRAM macros")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files of the macros")
    args = parser.parse_args()

    # find the parts and their result databases
    # Each part appends to its log while it runs and writes its database at the end.
    logs = sorted(glob.glob(os.path.join(args.run_dir, f"*_{args.top}_*.log")))
    databases = sorted(glob.glob(os.path.join(args.run_dir, f"*_{args.top}_*.lyrdb")))
    if not logs or not databases:
        sys.exit(f"error: no part of a DRC run of {args.top} in {args.run_dir}")
    failed = False
    for log in logs:
        database = log[:-len(".log")] + ".lyrdb"
        if not os.path.exists(database) or os.path.getmtime(database) < os.path.getmtime(log) - 60:
            print(f"NOT ENDED  {os.path.basename(log)}: no result database written after its log")
            failed = True

    boxes = macro_boxes(args.def_path, args.lef) if args.def_path else []
    if args.def_path and not boxes:
        sys.exit(f"error: no SRAM macro found in {args.def_path}")

    # count markers of each database
    total = 0
    for database in databases:
        try:
            root = ET.parse(database).getroot()
        except ET.ParseError as error:
            print(f"UNREADABLE {database}: {error}")
            failed = True
            continue
        part = os.path.basename(database)[:-len(".lyrdb")]
        by_rule = collections.Counter()
        by_cell = collections.Counter()
        in_macro = 0
        items = root.find("items")
        for item in items if items is not None else []:
            rule = (item.findtext("category") or "?").strip("'")
            cell = item.findtext("cell") or "?"
            by_rule[rule] += 1
            by_cell[cell] += 1
            value = item.findtext("values/value") or ""
            point = first_point(value)
            if cell.startswith("RM_IHPSG13"):
                in_macro += 1
            elif point and any(x0 <= point[0] <= x1 and y0 <= point[1] <= y1 for _, _, x0, y0, x1, y1 in boxes):
                in_macro += 1
        count = sum(by_rule.values())
        total += count
        print(f"{part}: {count} markers")
        for rule, number in by_rule.most_common():
            print(f"  rule {rule}: {number}")
        if count:
            for cell, number in by_cell.most_common():
                print(f"  cell {cell}: {number}")
            if boxes:
                print(f"  inside an SRAM macro: {in_macro} of {count}")
    print(f"{len(databases)} result databases, {total} markers")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
