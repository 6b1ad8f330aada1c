#!/usr/bin/env python3
"""Design description of patched sources"""

import argparse
import json
import os
import sys

MOVED = ("rtl", "tb")


def say(text):
    print(f"eco_design: {text}", flush=True)


# point a path under rtl/ or tb/ at the patched copy
def moved(path, source):
    parts = os.path.normpath(path).split(os.sep)
    return os.path.join(source, *parts) if parts[0] in MOVED else path


def main():
    parser = argparse.ArgumentParser(description="Design description of patched sources")
    parser.add_argument("design", help="the patched design.json in the copy of the sources")
    parser.add_argument("source", help="folder of the copy, from the project root")
    parser.add_argument("out", help="design.json to write")
    args = parser.parse_args()
    design = json.load(open(args.design))

    # the RTL and bench lists
    lists = [(design, "files"), (design, "inc"), (design["bench"], "files"), (design["bench"], "inc")]
    count = 0
    for table, key in lists:
        paths = table.get(key, [])
        table[key] = [moved(path, args.source) for path in paths]
        count += sum(new != old for new, old in zip(table[key], paths))

    # every listed file and folder must be there
    missing = [path for table, key in lists for path in table.get(key, []) if not os.path.exists(path)]
    missing += [path for path in design["bench"].get("data", []) if not os.path.exists(path)]
    if missing:
        say(f"FAIL {len(missing)} listed paths are missing, the first {missing[0]}")
        return 1

    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    say(f"{count} paths point into {args.source}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
