#!/usr/bin/env python3
"""Tie nets' wiring from the routing session, joined into the placed layout's DEF"""

import argparse
import sys


def nets_of(path):
    entries = {}
    inside = False
    name = None
    lines = []
    with open(path) as f:
        for line in f:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.startswith("    - "):
                name = line.split()[1]
                lines = [line]
            else:
                lines.append(line)
            if line.rstrip().endswith(";"):
                entries[name] = "".join(lines)
    return entries


def connections(entry):
    head = entry.split("+", 1)[0]
    return sorted(head.replace("(", " ( ").replace(")", " ) ").split())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # take the routed entries of the new nets
    routed = {n: e for n, e in nets_of(args.routed).items() if n.startswith(args.prefix)}
    print(f"spare_join: {len(routed)} routed nets named {args.prefix}*", flush=True)
    joined = 0
    inside = False
    name = None
    lines = []
    with open(args.placed) as f, open(args.out, "w") as out:
        for line in f:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            if not inside or not (line.startswith("    - ") or name):
                out.write(line)
                continue
            if line.startswith("    - "):
                name = line.split()[1]
                lines = [line]
            else:
                lines.append(line)
            if not line.rstrip().endswith(";"):
                continue
            entry = "".join(lines)
            if name.startswith(args.prefix):
                if name not in routed:
                    sys.exit(f"spare_join: {name} has no wiring in {args.routed}")
                if connections(routed[name]) != connections(entry):
                    sys.exit(f"spare_join: {name} connects other pins in {args.routed}")
                if "+ ROUTED" in entry:
                    sys.exit(f"spare_join: {name} is already routed in {args.placed}")
                entry = routed.pop(name)
                joined += 1
            out.write(entry)
            name = None
    if routed:
        sys.exit(f"spare_join: {len(routed)} routed nets are not in {args.placed}, first {next(iter(routed))}")
    print(f"spare_join: {joined} nets joined into {args.out}")


if __name__ == "__main__":
    main()
