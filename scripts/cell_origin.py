#!/usr/bin/env python3
"""Where the placed cells of a layout come from.

Reads the DEF that each layout stage saved, in flow order, and the final DEF. Each final cell is counted by
the stage that first holds it and by the step that inserted it, as the step's name prefix or the cell's kind
tells, and each inserted buffer or inverter by the class of net that its buffer tree serves. The stages are
given in order as NAME=DEF; the last is the layout counted.

    cell_origin.py --stage 3_scan=build/flow/3_scan.def ... --stage final=build/flow/final/its_scrubber.def
        --lef TECH.lef --lef CELLS.lef ... --out build/flow/reports/cell_origin
"""

import argparse
import collections
import json
import math
import re
import sys

# cells that the placed count leaves out
EXCLUDED = re.compile(r"^sg13g2_(fill|decap|tap|antennanp)")
# the kit's fanout limit
FANOUT = 8
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
GATE = re.compile(r"^sg13g2_(s?lgcp)")
FLOP = re.compile(r"^sg13g2_(s?dfr|dll|dlh|sdfb)")

# name prefixes of the steps that insert cells, as the tools name them
STEP_NAMES = [
    ("port buffer", re.compile(r"^(input|output)\d+$")),
    ("stitch tree", re.compile(r"^tree_")),
    ("design repair: slew", re.compile(r"^load_slew")),
    ("design repair: capacitance", re.compile(r"^max_cap")),
    ("design repair: fanout", re.compile(r"^fanout")),
    ("design repair: wire length", re.compile(r"^(max_length|wire)")),
    ("design repair: split", re.compile(r"^split")),
    ("setup repair", re.compile(r"^rebuffer")),
    ("hold repair", re.compile(r"^hold")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|delaybuf|cts_|.*_clock_(leaf|repeater))")),
]


def read_def(path, want_nets):
    """Components as name -> (master, x, y), and, if wanted, nets as name -> [(inst, pin)]."""
    comps = {}
    nets = {}
    pins = {}
    section = None
    current = None
    text = ""
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("COMPONENTS"):
                    section = "comp"
                elif want_nets and line.startswith("NETS"):
                    section = "nets"
                elif want_nets and line.startswith("PINS"):
                    section = "pins"
                elif line.startswith("DIEAREA"):
                    pass
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "comp":
                text += line
                if ";" not in line:
                    continue
                fields = text.split()
                text = ""
                if len(fields) < 3 or fields[0] != "-":
                    continue
                x = y = None
                if "(" in fields:
                    k = fields.index("(")
                    x, y = int(fields[k + 1]), int(fields[k + 2])
                comps[fields[1]] = (fields[2], x, y)
            elif section == "pins":
                text += line
                if ";" not in line:
                    continue
                fields = text.split()
                text = ""
                if fields and fields[0] == "-":
                    x = y = None
                    for k, f in enumerate(fields):
                        if f in ("PLACED", "FIXED") and fields[k + 1] == "(":
                            x, y = int(fields[k + 2]), int(fields[k + 3])
                    pins[fields[1]] = (x, y)
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    nets[current] = []
                    stripped = stripped[len(current) + 2:]
                if current is None:
                    continue
                if stripped.startswith("+") or stripped.startswith("NEW"):
                    if "ROUTED" in stripped or "NEW" in stripped or "FIXED" in stripped or "SHIELD" in stripped:
                        # routing starts: no more connections on this net
                        current = None if ";" not in stripped else None
                        continue
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped):
                    if nets.get(current) is not None and not inst.isdigit() and not inst.startswith("*"):
                        nets[current].append((inst, pin))
                if ";" in stripped:
                    current = None
    return comps, nets, pins


def routed_lengths(path, wanted):
    """Routed wire length in um of each wanted net, from the DEF's ROUTED and NEW segments"""
    lengths = {}
    units = 1000.0
    section = False
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS"):
                section = True
                continue
            if not section:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                current = name if name in wanted else None
                if current:
                    lengths[current] = 0.0
                continue
            if current is None or not ("ROUTED" in stripped or stripped.startswith("NEW")):
                continue
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", stripped)
            last = None
            for x, y in points:
                if last is None:
                    last = (float(x), float(y))
                    continue
                nx = last[0] if x == "*" else float(x)
                ny = last[1] if y == "*" else float(y)
                lengths[current] += (abs(nx - last[0]) + abs(ny - last[1])) / units
                last = (nx, ny)
    return lengths


def read_outputs(lefs):
    """Output pins of every master, from the LEFs."""
    outputs = collections.defaultdict(set)
    macro = None
    pin = None
    for path in lefs:
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                elif fields[0] == "PIN" and macro:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and macro and pin and fields[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
    return outputs


def kind_of(master, macros):
    if master in macros:
        return "macro"
    if EXCLUDED.match(master):
        return "excluded"
    if TIE.match(master):
        return "tie"
    if GATE.match(master):
        return "gate"
    if FLOP.match(master):
        return "flop"
    if BUFFER.match(master):
        return "buffer"
    return "logic"


def step_of(name, master, kind):
    for step, pattern in STEP_NAMES:
        if pattern.match(name):
            return step
    if kind == "tie":
        return "tie insertion"
    if master.startswith("sg13g2_dlygate"):
        return "hold repair"
    return None


def unit_of(name):
    """The design unit of a cell or net: its first two levels where the first is a generate loop."""
    parts = re.split(r"(?<!\\)\.", name)
    if len(parts) < 2:
        return "top"
    unit = parts[0]
    if unit.startswith("g_") and len(parts) > 2:
        unit = parts[0] + "." + parts[1]
    return unit.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--stage", action="append", required=True, help="NAME=DEF, in flow order; the last is counted")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True, help="stem of the report files")
    parser.add_argument("--top", type=int, default=25, help="rows in the lists of nets and chains")
    args = parser.parse_args()

    outputs = read_outputs(args.lef)
    macros = set()
    for path in args.lef:
        with open(path) as stream:
            text = stream.read()
        for m in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            if re.search(r"CLASS\s+BLOCK", m.group(2)):
                macros.add(m.group(1))

    stages = [s.split("=", 1) for s in args.stage]
    first_stage = {}
    first_master = {}
    stage_names = [name for name, _ in stages]
    removed = collections.Counter()
    added = collections.Counter()
    previous = None
    comps = nets = pins = None
    churn = collections.defaultdict(collections.Counter)
    for index, (name, path) in enumerate(stages):
        last = index == len(stages) - 1
        comps, nets_here, pins_here = read_def(path, want_nets=last)
        if last:
            nets, pins = nets_here, pins_here
        here = {n for n, (m, _, _) in comps.items() if not EXCLUDED.match(m)}
        for n in here:
            if n not in first_stage:
                first_stage[n] = name
                first_master[n] = comps[n][0]
        if previous is not None:
            gone = previous - here
            new = here - previous
            removed[name] = len(gone)
            added[name] = len(new)
            for n in gone:
                churn[name][(first_stage[n], kind_of(first_master[n], macros))] += 1
        previous = here
        print(f"cell_origin: {name}: {len(here)} cells less fill, decap, tap and antenna", file=sys.stderr)

    # the counted layout
    placed = {n: v for n, v in comps.items() if not EXCLUDED.match(v[0]) and v[0] not in macros}
    base = stage_names[0]

    # nets: driver and loads
    driver = {}
    loads = collections.defaultdict(list)
    inst_out_net = {}
    inst_in_nets = collections.defaultdict(list)
    for net, conns in nets.items():
        for inst, pin in conns:
            if inst == "PIN":
                continue
            master = comps.get(inst, ("?",))[0]
            if pin in outputs.get(master, ()):
                driver[net] = (inst, pin)
                inst_out_net[inst] = net
            else:
                loads[net].append((inst, pin))
                inst_in_nets[inst].append(net)
    port_nets = set()
    for net, conns in nets.items():
        if any(inst == "PIN" for inst, _ in conns):
            port_nets.add(net)

    def is_buffer(inst):
        return inst in comps and kind_of(comps[inst][0], macros) == "buffer" and step_of(inst, comps[inst][0], "buffer") != "clock tree"

    # the root driver of each inserted buffer's tree: up through buffers to the first other cell or a port
    def root_of(inst):
        seen = set()
        while True:
            ins = inst_in_nets.get(inst, [])
            if not ins:
                return None, None
            net = ins[0]
            if net in port_nets and net not in driver:
                return "PORT", net
            d = driver.get(net)
            if d is None:
                return None, net
            if not is_buffer(d[0]) or d[0] in seen:
                return d[0], net
            seen.add(d[0])
            inst = d[0]

    def leaves_of(net, depth=0, path=None):
        """Loads below a net through buffers: (leaf inst, pin, buffers on the way)"""
        out = []
        stack = [(net, 0)]
        visited = set()
        while stack:
            n, d = stack.pop()
            if n in visited:
                continue
            visited.add(n)
            for inst, pin in loads.get(n, []):
                if is_buffer(inst) and inst in inst_out_net:
                    stack.append((inst_out_net[inst], d + 1))
                else:
                    out.append((inst, pin, d))
            if n in port_nets and n not in [x for x in ()]:
                if not loads.get(n) or driver.get(n):
                    out.append(("PORT", n, d))
        return out

    # classes of the counted layout, by kind, step and first stage
    table = collections.Counter()
    by_step = collections.Counter()
    by_stage_step = collections.Counter()
    for n, (master, _, _) in placed.items():
        kind = kind_of(master, macros)
        step = step_of(n, master, kind)
        stage = first_stage.get(n, "?")
        if step is None:
            if stage == base:
                step = "synthesis" if kind != "buffer" else "synthesis buffer"
            else:
                step = f"unnamed ({kind})"
        by_step[(step, kind)] += 1
        by_stage_step[(stage, step)] += 1

    # inserted buffers by the class of net that their tree serves
    roots = collections.defaultdict(list)
    for n, (master, _, _) in placed.items():
        kind = kind_of(master, macros)
        step = step_of(n, master, kind)
        if kind != "buffer" or step == "clock tree":
            continue
        if first_stage.get(n) == base and step is None:
            continue
        root, net = root_of(n)
        roots[(root, net)].append(n)

    def net_class(root, net, leaves):
        rmaster = comps.get(root, ("",))[0] if root and root != "PORT" else ""
        leaf_insts = [i for i, _, _ in leaves]
        leaf_units = collections.Counter(unit_of(i) for i in leaf_insts if i != "PORT")
        if root == "PORT" or any(i == "PORT" for i in leaf_insts):
            return "port wires"
        if root and (re.search(r"reset_sync|reset_to_|release_stage", root) or "tree_" in (net or "")):
            return "reset tree"
        if root and re.search(r"scan_guard|scan_cell", root):
            return "scan-enable tree"
        if rmaster in macros:
            return "SRAM read data"
        if any(comps.get(i, ("",))[0] in macros for i in leaf_insts):
            return "SRAM inputs"
        if root and TIE.match(rmaster):
            return "tie constants"
        runit = unit_of(root) if root else "?"
        others = sum(c for u, c in leaf_units.items() if u != runit)
        if others:
            return "between units"
        if len(leaf_insts) >= 16:
            return "fanout inside a unit"
        return "paths inside a unit"

    class_count = collections.Counter()
    class_step = collections.Counter()
    tree_rows = []
    for (root, net), members in roots.items():
        leaves = leaves_of(net) if net else []
        cls = net_class(root, net, leaves)
        for m in members:
            step = step_of(m, comps[m][0], "buffer") or f"unnamed ({first_stage.get(m)})"
            class_count[cls] += 1
            class_step[(cls, step)] += 1
        # span: bounding box of root and leaves
        xs, ys = [], []
        for i in [root] + [l[0] for l in leaves]:
            if i in comps and comps[i][1] is not None:
                xs.append(comps[i][1])
                ys.append(comps[i][2])
        span = ((max(xs) - min(xs)) + (max(ys) - min(ys))) / 1000.0 if xs else 0.0
        depth = max((l[2] for l in leaves), default=0)
        units = sorted({unit_of(l[0]) for l in leaves if l[0] != "PORT"})
        tree_nets = [net] + [inst_out_net[m] for m in members if m in inst_out_net]
        tree_rows.append({"root": root, "net": net, "nets": tree_nets, "class": cls, "buffers": len(members), "depth": depth,
                          "loads": len(leaves), "span_um": span, "units": units[:4], "root_unit": unit_of(root) if root else "?"})

    # routed wire of the trees listed below
    listed = sorted(tree_rows, key=lambda r: -r["buffers"])[: args.top] + sorted(tree_rows, key=lambda r: -r["depth"])[: args.top]
    wanted = {n for r in listed for n in r["nets"] if n}
    lengths = routed_lengths(stages[-1][1], wanted)
    for r in tree_rows:
        r["wire_um"] = sum(lengths.get(n, 0.0) for n in r["nets"] if n) if any(n in wanted for n in r["nets"] if n) else None
        del r["nets"]

    result = {
        "stages": stage_names,
        "added": dict(added), "removed": dict(removed),
        "churn": {s: {f"{a}/{b}": c for (a, b), c in v.items()} for s, v in churn.items()},
        "by_step": {f"{a}|{b}": c for (a, b), c in by_step.items()},
        "by_stage_step": {f"{a}|{b}": c for (a, b), c in by_stage_step.items()},
        "class_count": dict(class_count),
        "class_step": {f"{a}|{b}": c for (a, b), c in class_step.items()},
        "trees_by_buffers": sorted(tree_rows, key=lambda r: -r["buffers"])[: args.top],
        "trees_by_depth": sorted(tree_rows, key=lambda r: -r["depth"])[: args.top],
        "placed": len(placed),
        "floor": {},
    }
    # the fewest buffers that the fanout limit alone asks of each tree: a driver and each buffer take eight loads
    floor = collections.Counter()
    actual = collections.Counter()
    for row in tree_rows:
        need = max(0, math.ceil((row["loads"] - FANOUT) / (FANOUT - 1)))
        floor[row["class"]] += need
        actual[row["class"]] += row["buffers"]
    result["floor"] = {cls: [actual[cls], floor[cls]] for cls in actual}
    # the same by the tree's number of loads
    buckets = [(1, 8), (9, 16), (17, 32), (33, 64), (65, 128), (129, 399), (400, 10 ** 9)]
    result["by_loads"] = []
    for low, high in buckets:
        rows = [r for r in tree_rows if low <= r["loads"] <= high]
        result["by_loads"].append([low, high, len(rows), sum(r["buffers"] for r in rows),
                                   sum(max(0, math.ceil((r["loads"] - FANOUT) / (FANOUT - 1))) for r in rows),
                                   max((r["depth"] for r in rows), default=0)])
    with open(args.out + ".json", "w") as stream:
        json.dump(result, stream, indent=1)
    # every tree, for closer reading
    with open(args.out + "_trees.tsv", "w") as stream:
        stream.write("root\troot_unit\tnet\tclass\tbuffers\tdepth\tloads\tspan_um\tunits\n")
        for r in sorted(tree_rows, key=lambda r: -r["buffers"]):
            stream.write(f"{r['root']}\t{r['root_unit']}\t{r['net']}\t{r['class']}\t{r['buffers']}\t{r['depth']}\t{r['loads']}\t{r['span_um']:.0f}\t{','.join(r['units'])}\n")
    # buffer locations for the picture
    with open(args.out + "_buffers.tsv", "w") as stream:
        stream.write("name\tmaster\tx_um\ty_um\tstep\tclass\n")
        member_class = {}
        for row, ((root, net), members) in zip(tree_rows, roots.items()):
            for m in members:
                member_class[m] = row["class"]
        for n, (master, x, y) in placed.items():
            kind = kind_of(master, macros)
            step = step_of(n, master, kind)
            if kind != "buffer" or (first_stage.get(n) == base and step is None):
                continue
            stream.write(f"{n}\t{master}\t{x / 1000.0}\t{y / 1000.0}\t{step or 'unnamed'}\t{member_class.get(n, 'clock')}\n")

    print(f"cell_origin: {len(placed)} placed cells in {stage_names[-1]}")
    print("cell_origin: by step and kind")
    for (step, kind), c in sorted(by_step.items(), key=lambda kv: -kv[1]):
        print(f"  {c:7d}  {step:32s} {kind}")
    print("cell_origin: by first stage and step")
    for (stage, step), c in sorted(by_stage_step.items(), key=lambda kv: (stage_names.index(kv[0][0]) if kv[0][0] in stage_names else 99, -kv[1])):
        print(f"  {c:7d}  {stage:14s} {step}")
    print("cell_origin: cells added and removed at each stage, removed ones by the stage that first held them and kind")
    for name in stage_names[1:]:
        detail = ", ".join(f"{k}: {v}" for k, v in sorted(result['churn'].get(name, {}).items(), key=lambda kv: -kv[1])[:6])
        print(f"  {name:14s} +{added[name]:6d} -{removed[name]:6d}  {detail}")
    print("cell_origin: inserted buffers and inverters by the class of net that they serve")
    for cls, c in sorted(class_count.items(), key=lambda kv: -kv[1]):
        steps = ", ".join(f"{s}: {v}" for (k, s), v in sorted(class_step.items(), key=lambda kv: -kv[1]) if k == cls)
        print(f"  {c:7d}  {cls:24s} {steps}")
    print("cell_origin: inserted buffers of each class against the fewest that the fanout limit alone needs")
    for cls, (have, need) in sorted(result["floor"].items(), key=lambda kv: -kv[1][0]):
        print(f"  {cls:24s} {have:7d} inserted, {need:7d} needed for fanout, {have - need:7d} more")
    print("cell_origin: trees of inserted buffers by their number of loads")
    for low, high, trees, have, need, depth in result["by_loads"]:
        print(f"  {low:5d} to {high if high < 10 ** 9 else 'more':>5}: {trees:6d} trees, {have:6d} inserted, {need:6d} needed for fanout, deepest {depth}")
    print("cell_origin: trees with the most inserted buffers")
    for r in result["trees_by_buffers"]:
        print(f"  {r['buffers']:5d} buffers, depth {r['depth']:3d}, {r['loads']:5d} loads, span {r['span_um']:7.0f} um, wire {r['wire_um']:8.0f} um, {r['class']}: {r['root']} -> {r['net']} {r['units']}")
    print("cell_origin: deepest buffer chains")
    for r in result["trees_by_depth"]:
        print(f"  depth {r['depth']:3d}, {r['buffers']:5d} buffers, {r['loads']:5d} loads, span {r['span_um']:7.0f} um, wire {r['wire_um']:8.0f} um, {r['class']}: {r['root']} -> {r['net']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
