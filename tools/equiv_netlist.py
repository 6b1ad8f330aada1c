#!/usr/bin/env python3
# Netlist copy for the equivalence check

import argparse
import re
import sys


def fail(message):
    print(f"check_equiv: FAIL {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--top", required=True)
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--change-gate", action="store_true")
parser.add_argument("--liberty", help="library of the standard cells, whose pins tell spare cells apart")
parser.add_argument("--spare-registers", help="file that takes the number of spare registers")
parser.add_argument("--gate-names", help="netlist whose names the copy's clock gates take, matched by the registers they clock")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

# find the top module
header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    fail(f"no module {args.top} in {args.netlist}")
body_end = text.find("endmodule", header.end())
if body_end < 0:
    fail(f"module {args.top} has no end in {args.netlist}")
ports = [port.strip() for port in header.group(1).split(",")]
body = text[header.end():body_end]


# pins and registers of the library's cells
def read_library(path):
    with open(path) as library:
        text = library.read()
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)]
    cells = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        group = text[start:end]
        directions = dict(re.findall(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?\bdirection\s*:\s*"?(\w+)"?', group))
        cells[name] = {
            "inputs": [pin for pin, direction in directions.items() if direction == "input"],
            "outputs": [pin for pin, direction in directions.items() if direction == "output"],
            "register": bool(re.search(r'^\s*(ff|latch|statetable)\s*\(|clock_gating_integrated_cell', group, re.M)),
        }
    return cells


# Spare cells: named spare_, every input on a net of spare tie cells alone, every output unloaded. The
# checker passes a register that it cannot pair and that nothing reads without a word, so the number of
# spare registers is handed on, for the unpaired registers to be matched against it.
def check_spares(body, library):
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)", re.S)
    instances = {}
    on_net = {}
    for match in instance.finditer(body):
        name = match.group(2).strip()
        pins = dict(pin.findall(match.group(3)))
        instances[name] = (match.group(1), pins)
        for pin_name, net in pins.items():
            if net:
                on_net.setdefault(net, []).append((name, pin_name))
    read_elsewhere = set(re.findall(r"^\s*assign\s+.+?=\s*(.+?)\s*;", body, re.M))
    output_ports = set(re.findall(r"^\s*output\s*(?:\[[^\]]*\])?\s*(\S+?)\s*;", body, re.M))
    read_elsewhere |= {net for net in on_net if re.sub(r"\[\d+\]$", "", net) in output_ports}

    def is_tie(cell):
        return cell in library and not library[cell]["inputs"] and len(library[cell]["outputs"]) == 1

    named = sorted(name for name in instances if name.startswith("spare_"))
    problems = []
    ties = set()
    for name in named:
        cell, pins = instances[name]
        if not is_tie(cell):
            continue
        net = pins.get(library[cell]["outputs"][0], "")
        others = [inst for inst, _ in on_net.get(net, []) if inst != name]
        stranger = next((inst for inst in others if not inst.startswith("spare_") or is_tie(instances[inst][0])), None)
        if stranger or net in read_elsewhere:
            problems.append(f"{name} drives {stranger or 'a port or assignment'}, which is no spare cell")
        else:
            ties.add(name)
    cells = []
    for name in named:
        cell, pins = instances[name]
        if is_tie(cell):
            continue
        if cell not in library:
            problems.append(f"{name} is a {cell}, which the library lacks")
            continue
        fault = None
        for pin_name in library[cell]["inputs"]:
            net = pins.get(pin_name, "")
            drivers = [inst for inst, driving in on_net.get(net, [])
                       if instances[inst][0] in library and driving in library[instances[inst][0]]["outputs"]]
            if not net or drivers == [] or drivers[0] not in ties or len(drivers) > 1:
                fault = f"input {pin_name} is on {('net ' + net) if net else 'no net'}, not on a spare tie"
                break
        for pin_name in library[cell]["outputs"]:
            net = pins.get(pin_name, "")
            if not fault and net and (len(on_net.get(net, [])) > 1 or net in read_elsewhere):
                fault = f"output {pin_name} is loaded"
        if fault:
            problems.append(f"{name} is named as a spare, but its {fault}")
        else:
            cells.append(cell)
    if problems:
        fail(f"{len(problems)} cells named as spares are not, first: {problems[0]}")
    registers = sum(library[cell]["register"] for cell in cells)
    if named:
        print(f"check_equiv: {len(cells)} spare cells and {len(ties)} ties, each input tied and each output unloaded, "
              f"{registers} of them registers")
    return registers


if args.liberty:
    spare_registers = check_spares(body, read_library(args.liberty))
    if args.spare_registers:
        with open(args.spare_registers, "w") as count:
            count.write(f"{spare_registers}\n")

# Name each clock gate as the other netlist names the gate that clocks the same registers, so that the registers'
# clocks pair: synthesis numbers its inferred gates afresh for a changed RTL, while a change made on a layout keeps
# the release's numbers.
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)", re.S)


def clocked_sets(body, library):
    instances = {}
    loads = {}
    for match in INSTANCE.finditer(body):
        name = match.group(2).strip().lstrip("\\")
        pins = dict(PIN.findall(match.group(3)))
        instances[name] = (match.group(1), pins)
        for pin_name, net in pins.items():
            if net and match.group(1) in library and pin_name in library[match.group(1)]["inputs"]:
                loads.setdefault(net, []).append((name, pin_name))
    sets = {}
    for name, (cell, pins) in instances.items():
        if cell not in library or "GCLK" not in library[cell]["outputs"]:
            continue
        seen = set()
        registers = set()
        stack = [pins.get("GCLK")]
        while stack:
            net = stack.pop()
            if not net or net in seen:
                continue
            seen.add(net)
            for load, pin_name in loads.get(net, []):
                kind, load_pins = instances[load]
                info = library.get(kind)
                if info and not info["register"] and len(info["inputs"]) == 1 and len(info["outputs"]) == 1:
                    stack.append(load_pins.get(info["outputs"][0]))
                elif info and "GCLK" in info["outputs"]:
                    registers.add("gate")
                else:
                    registers.add(re.sub(r"\$_[A-Z0-9_]+_$", "", load) + "/" + pin_name)
        sets[name] = frozenset(registers)
    return sets


if args.gate_names:
    library = read_library(args.liberty)
    with open(args.gate_names) as source:
        other = source.read()
    other_header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", other, re.S)
    other_body = other[other_header.end():other.find("endmodule", other_header.end())]
    named_by_set = {}
    for name, registers in clocked_sets(other_body, library).items():
        named_by_set.setdefault(registers, []).append(name)
    renames = {}
    for name, registers in clocked_sets(body, library).items():
        names = named_by_set.get(registers, [])
        if len(names) == 1 and names[0] != name and registers:
            renames[name] = names[0]
    targets = set(renames.values())

    def rename(match):
        name = match.group(2).strip().lstrip("\\")
        if name in renames:
            return match.group(0).replace(match.group(2), f"\\{renames[name]} ", 1)
        if name in targets:
            return match.group(0).replace(match.group(2), f"\\{name}_unpaired ", 1)
        return match.group(0)
    body = INSTANCE.sub(rename, body)
    print(f"check_equiv: {len(renames)} clock gates named as in {args.gate_names}")

# take the ports off the port list, and keep each as a wire that nothing reads
for port in args.remove_port:
    if port not in ports:
        fail(f"{args.top} has no port {port}")
    ports.remove(port)
    declaration = re.compile(r"^(\s*)output(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
    found = declaration.findall(body)
    if len(found) != 1:
        fail(f"{len(found)} output declarations of {port} in {args.top}")
    body = declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", body)
    print(f"check_equiv: output {port} taken off the copy")

# change one AND gate that drives a register's D pin into an OR gate
if args.change_gate:
    cell = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|[^\s(]+)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)", re.S)
    instances = []
    data_nets = {}
    for match in cell.finditer(body):
        pins = dict(pin.findall(match.group(3)))
        instances.append((match, pins))
        if re.match(r"sg13g2_s?dfrbpq?_\d", match.group(1)) and "D" in pins:
            data_nets.setdefault(pins["D"], match.group(2).strip())
    changed = None
    for match, pins in instances:
        gate = re.fullmatch(r"sg13g2_and2_(\d+)", match.group(1))
        if gate and pins.get("X") in data_nets:
            changed = match, pins, f"sg13g2_or2_{gate.group(1)}"
            break
    if not changed:
        fail("no AND gate drives the D pin of a register")
    match, pins, replacement = changed
    start, end = match.span(1)
    body = body[:start] + replacement + body[end:]
    print(f"check_equiv: gate {match.group(2).strip()} changed from {match.group(1)} to {replacement}, "
          f"before register {data_nets[pins['X']]}")

with open(args.copy, "w") as copy:
    copy.write(text[:header.start()])
    copy.write(f"module {args.top}(" + ",\n    ".join(ports) + ");")
    copy.write(body)
    copy.write(text[body_end:])
