#!/usr/bin/env python3
"""Power that spare groups add: their leakage, and the switching of the coupling that their ties add"""

import argparse
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
import spare_plan  # noqa: E402


# total capacitance of each net, by name, in farads
def net_caps(path):
    names = {}
    caps = {}
    cap_scale = 1e-12
    with open(path) as f:
        in_map = False
        for line in f:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"PF": 1e-12, "FF": 1e-15, "NF": 1e-9}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET") and re.match(r"^\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                in_map = False
                _, key, cap = line.split()[:3]
                caps[names.get(key, key).replace("\\", "")] = float(cap) * cap_scale
    return caps


def clock_nets(def_path):
    nets = set()
    inside = False
    name = None
    with open(def_path) as f:
        for line in f:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                if line.startswith("    - "):
                    name = line.split()[1].replace("\\", "")
                if "+ USE CLOCK" in line and name:
                    nets.add(name)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="SPEF of the layout without spares")
    parser.add_argument("--after", required=True, help="SPEF of the layout with spares, same corner")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF with spares, for the clock nets")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--liberty", required=True, help="library of the power corner")
    parser.add_argument("--held", nargs="*", default=[])
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--prefix", default="spare_")
    args = parser.parse_args()

    # leakage of each spare in its tied state, and of the ties
    masters = {}
    for line in open(args.plan):
        w = line.split()
        if w and w[0] == "cell":
            masters[w[8]] = masters.get(w[8], 0) + 1
    held = {}
    for item in args.held:
        master, assignment = item.split(":")
        pin, value = assignment.split("=")
        held[(master, pin)] = int(value)
    text = open(args.liberty).read()
    unit = re.search(r'leakage_power_unit\s*:\s*"?1?(\w+)"?', text)[1].lower()
    scale = {"pw": 1e-12, "nw": 1e-9, "uw": 1e-6, "mw": 1e-3}[unit]
    logic = [m for m in masters if not re.search(r"tie(hi|lo)$", m)]
    values = spare_plan.tie_values(args.liberty, logic, held)
    leakage = 0.0
    for master, count in sorted(masters.items()):
        if master in values:
            each = values[master][0]
        else:
            m = re.search(r'cell\s*\(\s*"?%s"?\s*\)' % re.escape(master), text)
            each = float(re.search(r"cell_leakage_power\s*:\s*([-\d.eE+]+)", text[m.end():])[1])
        leakage += count * each * scale
        print(f"spare_power: {count} x {master}, {each:.1f} {unit} each")

    # capacitance that the release's nets gained
    before = net_caps(args.before)
    after = net_caps(args.after)
    clocks = clock_nets(args.def_path)
    frequency = 1e3 / args.period_ns * 1e6
    added = 0.0
    added_clock = 0.0
    switching = 0.0
    grown = 0
    missing = [n for n in before if n not in after]
    if missing:
        sys.exit(f"spare_power: {len(missing)} nets of the release are not in {args.after}, first {missing[0]}")
    for name, cap in before.items():
        delta = after[name] - cap
        if delta <= 0:
            continue
        grown += 1
        # every transition of a data net at most once a cycle, a clock twice
        transitions = 2 if name in clocks else 1
        switching += 0.5 * delta * args.volts ** 2 * frequency * transitions
        added += delta
        if name in clocks:
            added_clock += delta
    lost = sum(min(after[n] - c, 0) for n, c in before.items())
    print(f"spare_power: {grown} release nets gained {added * 1e15:.1f} fF ({added_clock * 1e15:.1f} fF on clock nets), "
          f"{-lost * 1e15:.1f} fF lost elsewhere")
    print(f"spare_power: leakage {leakage * 1e3:.6f} mW, switching of the added coupling at most "
          f"{switching * 1e3:.6f} mW at {args.volts} V and {args.period_ns} ns")
    print(f"spare_power: added power at most {(leakage + switching) * 1e3:.6f} mW")


if __name__ == "__main__":
    main()
