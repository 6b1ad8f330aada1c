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
