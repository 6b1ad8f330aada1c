#!/usr/bin/env python3
"""Netlist patch of a kept module, for a functional change on a routed layout"""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SCAN_PINS = {"SCD", "SCE"}
MADE_UP = re.compile(r"^_\d+_$")


def say(text):
    print(f"eco_netlist: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def plain(name):
    """Name as the netlist means it, without the escape of Verilog."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def database_name(name):
    """Name as the layout database stores it, brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def is_output_pin(master, pin):
    return pin in OUTPUT_PINS or (master.startswith("RM_") and "DOUT" in pin)


def split_list(text):
    """Bits of a port connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        return [plain(part) for part in text[1:-1].split(",")]
    return [plain(text)]


class Module:
    def __init__(self, name, ports, body):
        self.name = name
        self.ports = ports
        self.widths = {}
        self.directions = {}
        self.cells = {}
        for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for port in names.split(","):
                port = plain(port)
                self.directions[port] = direction
                self.widths[port] = width
        for master, name, pins in re.findall(r"^\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.M | re.S):
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            connections = {pin: text.strip() for pin, text in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", pins)}
            self.cells[plain(name)] = (master, connections)

    def bits(self, port):
        width = self.widths.get(port)
        if not width:
            return [port]
        high, low = (int(value) for value in width[1:-1].split(":"))
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]


def read_modules(path):
    text = open(path).read()
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
        modules[match.group(1)] = Module(match.group(1), match.group(2), match.group(3))
    return modules


class Flat:
    """A flat netlist: drivers and loads of each net."""

    def __init__(self, module, skip=()):
        self.module = module
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, connections) in module.cells.items():
            if master in skip:
                continue
            for pin, text in connections.items():
                bits = split_list(text)
                if len(bits) != 1:
                    continue
                net = bits[0]
                if is_output_pin(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, cell):
        return self.module.cells[cell][0]

    def is_buffer(self, cell):
        return re.match(r"sg13g2_buf_\d+$", self.master(cell)) is not None

    def is_inverter(self, cell):
        return re.match(r"sg13g2_inv_\d+$", self.master(cell)) is not None

    def is_combinational(self, cell):
        master = self.master(cell)
        return master.startswith("sg13g2_") and not re.search(r"df|dl|slgcp|lgcp|fill|decap|tie|antenna", master)

    def is_clock_gate(self, cell):
        return re.search(r"lgcp", self.master(cell)) is not None

    def output_net(self, cell):
        master, connections = self.module.cells[cell]
        for pin, text in connections.items():
            if is_output_pin(master, pin):
                return plain(text)
        return None

    def source(self, net):
        """The named driver behind buffers and inverter pairs: (cell, pin, inverted), or the port."""
        inverted = False
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            cell, pin = self.driver[net]
            if self.is_buffer(cell) or self.is_inverter(cell):
                inverted ^= self.is_inverter(cell)
                net = plain(self.module.cells[cell][1]["A"])
                continue
            return cell, pin, inverted
        return None, net, inverted

    def equivalents(self, net):
        """Nets that carry the same value through buffers and inverter pairs, the net first."""
        found = {net: False}
        queue = [net]
        while queue:
            current = queue.pop()
            for cell, pin in self.loads.get(current, []):
                if self.is_buffer(cell) or self.is_inverter(cell):
                    output = self.output_net(cell)
                    if output and output not in found:
                        found[output] = found[current] ^ self.is_inverter(cell)
                        queue.append(output)
        return [name for name, inverted in found.items() if not inverted]

    def endpoints(self, cell, pin):
        """Sequential cells, macros and ports that a load pin reaches through logic."""
        ends = set()
        stack = [(cell, pin)]
        seen = set()
        while stack:
            current, current_pin = stack.pop()
            if (current, current_pin) in seen:
                continue
            seen.add((current, current_pin))
            # a clock gate stands for the registers that it clocks, since synthesis numbers gates afresh
            if not self.is_combinational(current) and not self.is_clock_gate(current):
                if current_pin not in SCAN_PINS:
                    ends.add(current)
                continue
            output = self.output_net(current)
            if output is None:
                continue
            if output in self.module.directions:
                ends.add("port:" + output)
            for load in self.loads.get(output, []):
                stack.append(load)
        return ends


def main():
    parser = argparse.ArgumentParser(description="Patch of a kept module for a routed layout")
    parser.add_argument("--patched", required=True, help="hierarchical netlist of the changed RTL")
    parser.add_argument("--base", required=True, help="netlist of the routed layout")
    parser.add_argument("--module", required=True, help="the kept module that holds the change")
    parser.add_argument("--stands-for", action="append", default=[],
                        help="OUTPUT=INPUT: the output port takes over the nets of that input port")
    parser.add_argument("--clock", action="append", default=[], help="input port that is a clock")
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    args = parser.parse_args()

    patched_modules = read_modules(args.patched)
    base_modules = read_modules(args.base)
    if args.module not in patched_modules:
        fail(f"no module {args.module} in {args.patched}")
    kept = patched_modules[args.module]
    parents = [module for module in patched_modules.values()
               if any(master == args.module for master, _ in module.cells.values())]
    if len(parents) != 1 or len(base_modules) != 1:
        fail("the patched netlist needs one parent of the module, and the base netlist one module")
    parent = parents[0]
    instances = [name for name, (master, _) in parent.cells.items() if master == args.module]
    if len(instances) != 1:
        fail(f"{args.module} has {len(instances)} instances; one is needed")
    instance = instances[0]
    patched = Flat(parent, skip=(args.module,))
    base = Flat(next(iter(base_modules.values())))
    say(f"module {args.module} at {instance}: {len(kept.cells)} cells")

    # the parent's net on each bit of each port
    connections = parent.cells[instance][1]
    outside = {}
    for port in kept.directions:
        bits = kept.bits(port)
        nets = split_list(connections.get(port, ""))
        if len(nets) != len(bits):
            fail(f"port {port} has {len(bits)} bits but {len(nets)} nets at {instance}")
        outside.update(zip(bits, nets))

    # each input bit to the base's net that carries its value
    inputs = {}
    for port, direction in kept.directions.items():
        if direction != "input":
            continue
        for bit in kept.bits(port):
            net = outside[bit]
            cell, pin, inverted = patched.source(net)
            if inverted:
                fail(f"input {bit} is the inverse of its source")
            if cell is None:
                if pin not in parent.directions:
                    fail(f"input {bit} ({net}) has no named driver")
                base_net = pin
            else:
                if MADE_UP.match(cell.split(".")[-1]):
                    fail(f"input {bit} ({net}) comes from the unnamed cell {cell}")
                if cell not in base.module.cells:
                    fail(f"input {bit}: the driver {cell} is not in the base netlist")
                base_net = plain(base.module.cells[cell][1][pin])
            equivalents = base.equivalents(base_net)
            inputs[bit] = equivalents
            kind = "clock" if port in args.clock else "signal"
            say(f"input {bit}: {base_net} ({kind}, {len(equivalents)} nets of the same value)")

    # the cells, named by their path, and their nets
    prefix = instance + "."
    cells = []
    pins = []
    for name, (master, cell_connections) in sorted(kept.cells.items()):
        cells.append((prefix + name, master))
        for pin, text in sorted(cell_connections.items()):
            net = plain(text)
            if net in inputs:
                pins.append((prefix + name, pin, "input", net))
            else:
                pins.append((prefix + name, pin, "new", prefix + net))

    # each output takes over the loads of its input that reach only what the output reaches
    moves = []
    for rule in args.stands_for:
        output, _, input_port = rule.partition("=")
        if kept.directions.get(output) != "output" or kept.directions.get(input_port) != "input":
            fail(f"--stands-for {rule}: needs an output and an input of {args.module}")
        for output_bit, input_bit in zip(kept.bits(output), kept.bits(input_port)):
            reached = set()
            for load in patched.loads.get(outside[output_bit], []):
                reached |= patched.endpoints(*load)
            if not reached:
                fail(f"output {output_bit} reaches nothing in the patched netlist")
            taken = []
            for net in inputs[input_bit]:
                for cell, pin in base.loads.get(net, []):
                    if pin in SCAN_PINS or (base.is_buffer(cell) and base.output_net(cell) in inputs[input_bit]):
                        continue
                    ends = base.endpoints(cell, pin)
                    if ends and ends <= reached:
                        taken.append((cell, pin, net))
                    elif ends & reached:
                        fail(f"{cell}/{pin} on {net} reaches both what {output_bit} reaches and more: "
                             + ", ".join(sorted(ends - reached)[:4]))
            if not taken:
                fail(f"output {output_bit}: no load of {input_bit} reaches only {', '.join(sorted(reached)[:4])}")
            for cell, pin, net in taken:
                moves.append((cell, pin, net, prefix + output_bit))
            say(f"output {output_bit}: takes {len(taken)} loads of {input_bit}, reaching {len(reached)} endpoints")

    # every other output must reach nothing
    for port, direction in kept.directions.items():
        if direction == "output" and not any(rule.startswith(port + "=") for rule in args.stands_for):
            fail(f"output {port} has no --stands-for rule")

    with open(args.out, "w") as out:
        out.write(f"# generated by scripts/eco_netlist.py from {args.patched} and {args.base}\n")
        out.write(f"set eco_instance {{{database_name(instance)}}}\n")
        out.write("set eco_cells {\n")
        for name, master in cells:
            out.write(f"  {{{{{database_name(name)}}} {master}}}\n")
        out.write("}\n")
        out.write("set eco_pins {\n")
        for cell, pin, kind, net in pins:
            out.write(f"  {{{{{database_name(cell)}}} {pin} {kind} {{{database_name(net)}}}}}\n")
        out.write("}\n")
        out.write("set eco_inputs {\n")
        for bit, nets in inputs.items():
            port = bit.split("[")[0]
            kind = "clock" if port in args.clock else "signal"
            names = " ".join("{" + database_name(net) + "}" for net in nets)
            out.write(f"  {{{{{database_name(bit)}}} {kind} {{{names}}}}}\n")
        out.write("}\n")
        out.write("set eco_moves {\n")
        for cell, pin, net, new_net in moves:
            out.write(f"  {{{{{database_name(cell)}}} {pin} {{{database_name(net)}}} {{{database_name(new_net)}}}}}\n")
        out.write("}\n")
    say(f"{len(cells)} cells, {len(pins)} pins, {len(inputs)} input bits, {len(moves)} loads taken over; "
        f"wrote {args.out}")


if __name__ == "__main__":
    main()
