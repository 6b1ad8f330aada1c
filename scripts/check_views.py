#!/usr/bin/env python3
# Hand-off views against the final layout

import argparse
import bisect
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_order import edge_of, offset_of, read_def  # noqa: E402

OBSTRUCTED = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
SUPPLIES = ("POWER", "GROUND")
GRID = 0.0005
failures = []


def say(text):
    print(f"check_views: {text}", flush=True)


def fail(text):
    failures.append(text)
    say(f"FAIL {text}")


def same(a, b):
    return abs(a - b) < GRID


def same_rects(first, second):
    key = lambda rect: tuple(round(value / GRID) for value in rect)  # noqa: E731
    return sorted(map(key, first)) == sorted(map(key, second))


# LEF abstract

def read_lef(path):
    """The one macro of a LEF: name, origin, size, pins {name: (direction, use, [(layer, rect)])} and obstructions {layer: [rect]}."""
    with open(path) as file:
        text = file.read()
    macros = re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        raise ValueError(f"{path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    if not size:
        raise ValueError(f"macro {name} in {path} has no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", pin_body)
        use = re.search(r"USE (\w+) ;", pin_body)
        pins[pin] = (direction[1] if direction else "INPUT", use[1] if use else "SIGNAL", shapes(pin_body))
    obstructions = {}
    block = re.search(r"^  OBS\s*$(.*?)^  END\s*$", body, re.M | re.S)
    for layer, rect in shapes(block[1] if block else ""):
        obstructions.setdefault(layer, []).append(rect)
    return name, tuple(map(float, origin.groups())) if origin else (0.0, 0.0), (float(size[1]), float(size[2])), pins, obstructions


def shapes(text):
    """(layer, rect) of each RECT under a LAYER statement."""
    found, layer = [], None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, tuple(float(value) for value in words[-4:])))
    return found


# Liberty

def read_liberty(path):
    """The groups of a Liberty file as nested dicts: {"type", "args", "attrs", "groups"}."""
    with open(path) as file:
        text = re.sub(r"/\*.*?\*/", " ", file.read(), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = {"type": "root", "args": [], "attrs": {}, "groups": []}
    stack, position = [root], 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
        elif tokens[position + 1] == ":":
            end = tokens.index(";", position) if ";" in tokens[position:position + 64] else position + 3
            stack[-1]["attrs"][token] = " ".join(value.strip('"') for value in tokens[position + 2:end])
            position = end + 1
        elif tokens[position + 1] == "(":
            close = tokens.index(")", position)
            args = [value.strip('"') for value in tokens[position + 2:close] if value != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = {"type": token, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1]["attrs"].setdefault(token, []).append(args)
                position = close + 1 + (close + 1 < len(tokens) and tokens[close + 1] == ";")
        else:
            position += 1
    return root


def groups(group, kind):
    return [inner for inner in group["groups"] if inner["type"] == kind]


def liberty_cell(path):
    """Templates, cell name, area and pins {name: pin group} of a one-cell timing model."""
    library = groups(read_liberty(path), "library")
    cells = groups(library[0], "cell") if library else []
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells, not one")
    templates = {}
    for template in groups(library[0], "lu_table_template"):
        indices = [[float(value) for value in template["attrs"][key][0][0].split(",")]
                   for key in ("index_1", "index_2") if key in template["attrs"]]
        variables = [template["attrs"].get(key) for key in ("variable_1", "variable_2") if key in template["attrs"]]
        templates[template["args"][0]] = (variables, indices)
    pins = {}
    for pin in groups(cells[0], "pin") + [inner for bus in groups(cells[0], "bus") for inner in groups(bus, "pin")]:
        pins[pin["args"][0]] = pin
    return templates, cells[0]["args"][0], float(cells[0]["attrs"].get("area", "0")), pins


# layout: abstract, pin order and models against the DEF

def check_layout(arguments):
    die, def_pins = read_def(arguments.def_file)
    name, origin, size, pins, obstructions = read_lef(arguments.lef)
    say(f"abstract {name}: {size[0]} x {size[1]} um, {len(pins)} pins, obstructions on {', '.join(obstructions)}")

    # size and origin
    if not (same(size[0], die[2] - die[0]) and same(size[1], die[3] - die[1])):
        fail(f"the abstract is {size[0]} x {size[1]} um and the die {die[2] - die[0]} x {die[3] - die[1]} um")
    if not (same(origin[0], -die[0]) and same(origin[1], -die[1])):
        fail(f"the abstract's origin {origin} does not put the die's corner at ({die[0]}, {die[1]})")
    shift = lambda rect: (rect[0] + die[0], rect[1] + die[1], rect[2] + die[0], rect[3] + die[1])  # noqa: E731

    # pins: name, direction, layer and shape
    from_def = {}
    for pin, direction, use, layer, rect in def_pins:
        entry = from_def.setdefault(pin, [direction, use, []])
        entry[2].append((layer, rect))
    for pin in sorted(from_def.keys() - pins.keys()):
        fail(f"pin {pin} of the DEF is missing in the abstract")
    for pin in sorted(pins.keys() - from_def.keys()):
        fail(f"pin {pin} of the abstract is not in the DEF")
    matched = 0
    for pin in sorted(pins.keys() & from_def.keys()):
        direction, use, ports = pins[pin]
        def_direction, def_use, def_ports = from_def[pin]
        if direction != def_direction or use != def_use:
            fail(f"pin {pin} is {direction} {use} in the abstract and {def_direction} {def_use} in the DEF")
        layers, def_layers = sorted({layer for layer, _ in ports}), sorted({layer for layer, _ in def_ports})
        if layers != def_layers:
            fail(f"pin {pin} is on {', '.join(layers)} in the abstract and on {', '.join(def_layers)} in the DEF")
        elif not same_rects([shift(rect) for _, rect in ports], [rect for _, rect in def_ports]):
            fail(f"pin {pin} has the shapes {[rect for _, rect in ports]} in the abstract and {[rect for _, rect in def_ports]} in the DEF")
        else:
            matched += 1
        for layer, rect in ports:
            if edge_of(shift(rect), die) is None:
                fail(f"pin {pin} at {rect} on {layer} lies on no single edge of the abstract")
    supplies = sorted(pin for pin in pins if pins[pin][1] in SUPPLIES)
    say(f"{matched} of {len(from_def)} pins match the DEF in direction, layer and shape, of which supplies "
        + ", ".join(f"{pin} ({len(pins[pin][2])} on {'/'.join(sorted({layer for layer, _ in pins[pin][2]}))})" for pin in supplies))
    if not supplies:
        fail("the abstract has no supply pin")

    # obstructions: every layer, the keep-out, and every shape of the layout
    for layer in OBSTRUCTED:
        if not obstructions.get(layer):
            fail(f"the abstract has no obstruction on {layer}")
    before = len(failures)
    covered = coverage(arguments, die, shift, pins, obstructions)
    if covered and len(failures) == before:
        say(covered)

    # pin order against the abstract
    listed = read_pin_order(arguments.pins)
    expected = []
    for pin, (direction, use, ports) in pins.items():
        for layer, rect in ports:
            edge = edge_of(shift(rect), die)
            if edge:
                expected.append((pin, edge, round(offset_of(shift(rect), edge, die) / GRID), layer))
    if sorted(expected) != sorted(listed):
        missing, extra = set(expected) - set(listed), set(listed) - set(expected)
        fail(f"the pin order differs from the abstract: {len(missing)} shapes not listed (first {sorted(missing)[:2]}), "
             f"{len(extra)} listed but not in the abstract (first {sorted(extra)[:2]})")
    else:
        say(f"pin order lists all {len(listed)} pin shapes of the abstract on their edges and offsets")

    # timing models: cell, pins and their directions
    signals = {pin: pins[pin][0].lower() for pin in pins if pins[pin][1] not in SUPPLIES}
    for path in arguments.lib:
        _, cell, area, model_pins = liberty_cell(path)
        directions = {pin: group["attrs"].get("direction") for pin, group in model_pins.items()}
        if cell != name:
            fail(f"{path} models the cell {cell}, the abstract {name}")
        if directions != signals:
            differing = sorted(pin for pin in signals.keys() | directions.keys() if signals.get(pin) != directions.get(pin))
            fail(f"{path} differs from the abstract's signal pins at {len(differing)} pins (first {differing[:3]})")
        else:
            say(f"{os.path.basename(path)}: cell {cell}, its {len(directions)} pins and directions as in the abstract, area {area:.0f} um2")


def read_pin_order(path):
    rows = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            edge, _, offset, pin, _, layer = words[:6]
            rows.append((pin, edge, round(float(offset) / GRID), layer))
    return rows


def coverage(arguments, die, shift, pins, obstructions):
    """Whether the obstructions and pins of each layer cover the keep-out and the layout's own shapes there."""
    try:
        import klayout.db as db
    except ImportError:
        fail("the klayout module is missing, so the obstructions cannot be held to the layout")
        return None
    scale = 1000
    box = lambda rect: db.Box(*(round(value * scale) for value in shift(rect)))  # noqa: E731
    size = arguments.keep_out * scale
    keep_out = db.Region(db.Box(round(die[2] * scale) - size, round(die[3] * scale) - size, round(die[2] * scale), round(die[3] * scale)))
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = arguments.cell_lef
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    if layout.dbu * scale != 1:
        fail(f"the DEF reads at {layout.dbu} um a unit, not 0.001")
        return None
    top = layout.top_cell()
    checked = []
    for layer in OBSTRUCTED:
        blocked = db.Region([box(rect) for rect in obstructions.get(layer, [])])
        allowed = blocked + db.Region([box(rect) for _, _, ports in pins.values() for pin_layer, rect in ports if pin_layer == layer])
        if not (keep_out - blocked).is_empty():
            fail(f"the obstructions on {layer} leave {(keep_out - blocked).area() / scale ** 2:.1f} um2 of the keep-out open")
        drawn = db.Region()
        for index in layout.layer_indexes():
            if layout.get_info(index).name in (layer, f"{layer}.PIN"):
                drawn += db.Region(top.begin_shapes_rec(index))
        if drawn.is_empty():
            fail(f"the DEF read with the cells' LEF shows nothing on {layer}")
            continue
        outside = drawn - allowed
        if not outside.is_empty():
            first = next(outside.each()).bbox()
            fail(f"{outside.count()} shapes of the layout on {layer} ({outside.area() / scale ** 2:.2f} um2) lie outside its obstructions "
                 f"and pins, the first at ({first.left / scale}, {first.bottom / scale})")
        checked.append(f"{layer} {drawn.count()}")
    return f"keep-out of {arguments.keep_out:g} um and the layout's shapes lie under the obstructions and pins: {', '.join(checked)}"


# timing: the models' arcs against the flat timing at the ports

def lookup(templates, table, point):
    """A Liberty table at a point {variable: value}, interpolated, and extrapolated linearly past its ends."""
    variables, indices = templates.get(table["args"][0], ([], []))
    values = [[float(value) for value in row.split(",")] for row in table["attrs"]["values"][0]]
    if not indices:
        return values[0][0]
    if len(indices) == 1:
        return interpolate(indices[0], values[0] if len(values) == 1 else [row[0] for row in values], point[variables[0]])
    row = [interpolate(indices[1], values[i], point[variables[1]]) for i in range(len(indices[0]))]
    return interpolate(indices[0], row, point[variables[0]])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    share = (x - index[at]) / (index[at + 1] - index[at])
    return values[at] + share * (values[at + 1] - values[at])


def arcs(templates, pin, clock, kinds, clock_slew, data_slew=None, load=None):
    """Values of a pin's arcs to the clock, {(early, "rise" or "fall"): [value of each matching group]}."""
    found = {}
    for timing in groups(pin, "timing"):
        attrs = timing["attrs"]
        if attrs.get("related_pin") != clock or attrs.get("timing_type") not in kinds:
            continue
        early = "sdf_cond" in attrs
        for table in timing["groups"]:
            name = table["type"]
            if name in ("rise_constraint", "fall_constraint"):
                value = lookup(templates, table, {"related_pin_transition": clock_slew,
                                                  "constrained_pin_transition": data_slew[name.startswith("fall")]})
            elif name in ("cell_rise", "cell_fall"):
                value = lookup(templates, table, {"input_net_transition": clock_slew, "total_output_net_capacitance": load})
            else:
                continue
            found.setdefault((early, "fall" if "fall" in name else "rise"), []).append(value)
    return found


def check_timing(arguments):
    with open(arguments.sdc) as file:
        loads = set(re.findall(r"^set_load -pin_load (\S+) ", file.read(), re.M))
    if len(loads) != 1:
        fail(f"{arguments.sdc} sets {len(loads)} different output loads, so the clock-to-output load is unclear")
        return
    load = float(loads.pop())
    rows = []
    for corner, lib, flat, model in arguments.corner:
        templates, _, _, pins = liberty_cell(lib)
        clocks, ports = {}, []
        with open(flat) as file:
            for line in file:
                words = line.rstrip("\n").split("\t")
                if words[0] == "clock":
                    clocks[words[1]] = (float(words[2]), float(words[3]), float(words[4]))
                elif words[0] == "port":
                    ports.append(words[1:])
        with open(model) as file:
            through_model = {words[2]: (float(words[3]), float(words[4]))
                             for words in (line.rstrip("\n").split("\t") for line in file) if words[0] == "port"}
        if not ports:
            fail(f"{flat} lists no port")
        for interface, port, direction, clock, edge, *numbers in ports:
            slew_rise, slew_fall, slack_max, slack_min = map(float, numbers[8:12])
            period, clock_rise, clock_fall = clocks[clock]
            clock_slew = clock_rise if edge == "rise" else clock_fall
            if port not in pins or port not in through_model:
                fail(f"{port} is missing in {lib} or {model}")
                continue
            model_max, model_min = through_model[port]
            if direction == "input":
                setup = arcs(templates, pins[port], clock, ("setup_rising", "setup_falling"), clock_slew, (slew_rise, slew_fall))
                hold = arcs(templates, pins[port], clock, ("hold_rising", "hold_falling"), clock_slew, (slew_rise, slew_fall))
                if not setup or not hold:
                    fail(f"{lib} has no setup or hold arc from {port} to {clock}")
                    continue
                rows.append((corner, interface, port, "setup", "setup", max(max(values) for values in setup.values()), slack_max, model_max))
                rows.append((corner, interface, port, "hold", "hold", max(max(values) for values in hold.values()), slack_min, model_min))
            else:
                kinds = ("rising_edge",) if edge == "rise" else ("falling_edge",)
                delays = arcs(templates, pins[port], clock, kinds, clock_slew, load=load)
                if not delays:
                    fail(f"{lib} has no clock-to-output arc from {clock} to {port}")
                    continue
                # With separate early groups the late ones give the latest delay, and the early ones the earliest.
                split = any(early for early, _ in delays) and any(not early for early, _ in delays)
                late = max(max(values) for (early, _), values in delays.items() if not (split and early))
                early = min(min(values) for (early, _), values in delays.items() if early or not split)
                rows.append((corner, interface, port, "setup", "clock to output", late, slack_max, model_max))
                rows.append((corner, interface, port, "hold", "clock to output", early, slack_min, model_min))
    if not rows:
        fail("no port was compared")
        return

    # table, and the largest difference of each corner and check
    worst = {}
    with open(arguments.out, "w") as file:
        file.write("# corner interface port check arc arc_ns flat_slack_ns model_slack_ns difference_ps\n")
        for corner, interface, port, check, arc, value, flat_slack, model_slack in rows:
            difference = (model_slack - flat_slack) * 1000
            file.write(f"{corner}\t{interface}\t{port}\t{check}\t{arc}\t{value:.4f}\t{flat_slack:.4f}\t{model_slack:.4f}\t{difference:+.1f}\n")
            low, high = worst.get((corner, check), (difference, difference))
            worst[corner, check] = (min(low, difference), max(high, difference))
            # A model is optimistic where its slack under the same budgets exceeds the flat slack.
            if difference > arguments.tolerance:
                fail(f"{corner} {port} {check}: the model gives {model_slack:.4f} ns of slack, the flat timing {flat_slack:.4f} ns")
    for (corner, check), (low, high) in sorted(worst.items()):
        say(f"{corner} {check}: model slack minus flat slack from {low:+.1f} to {high:+.1f} ps")
    say(f"{len(rows)} checks at {len({row[2] for row in rows})} ports compared in {arguments.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    layout = commands.add_parser("layout", help="the abstract, pin order and models against the final DEF")
    layout.add_argument("--lef", required=True)
    layout.add_argument("--def", dest="def_file", required=True)
    layout.add_argument("--pins", required=True)
    layout.add_argument("--lib", action="append", default=[])
    layout.add_argument("--cell-lef", action="append", default=[], help="technology, cell and macro LEF for reading the DEF")
    layout.add_argument("--keep-out", type=float, required=True, help="side of the keep-out square at the north-east corner, in um")
    timing = commands.add_parser("timing", help="the models' port arcs against the flat timing")
    timing.add_argument("--corner", nargs=4, action="append", required=True, metavar=("CORNER", "MODEL", "FLAT", "TOP"),
                        help="a corner's Liberty model, and its port tables from views_flat.tcl and views_top.tcl")
    timing.add_argument("--sdc", required=True, help="functional SDC view, for the output load")
    timing.add_argument("--tolerance", type=float, default=10.0, help="optimism allowed in a model's slack, in ps")
    timing.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        (check_layout if arguments.command == "layout" else check_timing)(arguments)
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail(f"cannot read the views: {error!r}")
    if failures:
        say(f"FAIL {len(failures)} mismatches")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
