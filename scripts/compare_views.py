#!/usr/bin/env python3
# Hand-off views of two releases

import argparse
import itertools
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import GRID, groups, interpolate, liberty_cell, read_lef  # noqa: E402

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance")
SHOWN = 5
failures = []


class Unreadable(Exception):
    pass


def say(text):
    print(f"compare_views: {text}", flush=True)


def fail(text):
    failures.append(text)
    say(f"FAIL {text}")


def first(names):
    names = sorted(names)
    return ", ".join(names[:SHOWN]) + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")


def grid_key(values):
    return tuple(round(value / GRID) for value in values)


def um(rect):
    return "(" + ", ".join(f"{value:g}" for value in rect) + ")"


# abstract

def read_abstract(path):
    try:
        name, origin, size, pins, obstructions = read_lef(path)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    if not pins:
        raise Unreadable(f"{path} has no pins")
    if not obstructions:
        raise Unreadable(f"{path} has no OBS section")
    return name, origin, size, pins, obstructions


def compare_abstracts(old_path, new_path, same_layers=()):
    old_name, old_origin, old_size, old_pins, old_obstructions = read_abstract(old_path)
    new_name, new_origin, new_size, new_pins, new_obstructions = read_abstract(new_path)
    say(f"abstracts read: {len(old_pins)} pins in the old, {len(new_pins)} in the new")

    # macro, size and origin
    if old_name != new_name:
        fail(f"the old abstract holds the macro {old_name}, the new one {new_name}")
    if grid_key(old_size) != grid_key(new_size):
        fail(f"SIZE is {old_size[0]:g} x {old_size[1]:g} um in the old abstract and {new_size[0]:g} x {new_size[1]:g} um in the new")
    if grid_key(old_origin) != grid_key(new_origin):
        fail(f"ORIGIN is {um(old_origin)} in the old abstract and {um(new_origin)} in the new")
    if old_name == new_name and grid_key(old_size + old_origin) == grid_key(new_size + new_origin):
        say(f"macro {new_name}: SIZE {new_size[0]:g} x {new_size[1]:g} um and ORIGIN {um(new_origin)} in both")

    # pin names
    only_old, only_new = old_pins.keys() - new_pins.keys(), new_pins.keys() - old_pins.keys()
    if only_old:
        fail(f"{len(only_old)} pins of the old abstract are missing in the new: {first(only_old)}")
    if only_new:
        fail(f"{len(only_new)} pins of the new abstract are not in the old: {first(only_new)}")

    # direction, use and shapes of each pin
    changed_kind, changed_shapes, shape_count = [], [], 0
    for pin in sorted(old_pins.keys() & new_pins.keys()):
        old_direction, old_use, old_ports = old_pins[pin]
        new_direction, new_use, new_ports = new_pins[pin]
        if (old_direction, old_use) != (new_direction, new_use):
            changed_kind.append(f"{pin} ({old_direction} {old_use} to {new_direction} {new_use})")
        old_shapes = sorted((layer, grid_key(rect)) for layer, rect in old_ports)
        new_shapes = sorted((layer, grid_key(rect)) for layer, rect in new_ports)
        if old_shapes != new_shapes:
            changed_shapes.append(pin)
            if len(changed_shapes) <= SHOWN:
                fail(f"pin {pin} has other shapes: " + ", ".join(f"{layer} {um(rect)}" for layer, rect in old_ports)
                     + " in the old abstract, " + ", ".join(f"{layer} {um(rect)}" for layer, rect in new_ports) + " in the new")
        shape_count += len(old_ports)
    if changed_kind:
        fail(f"{len(changed_kind)} pins changed direction or use: {first(changed_kind)}")
    if len(changed_shapes) > SHOWN:
        fail(f"{len(changed_shapes)} pins have other shapes in all: {first(changed_shapes)}")
    if not (only_old or only_new or changed_kind or changed_shapes):
        say(f"all {len(old_pins)} pins equal in name, direction, use and their {shape_count} shapes (layer and rectangle within 0.5 nm)")

    compare_obstructions(old_obstructions, new_obstructions, same_layers)


def compare_obstructions(old_obstructions, new_obstructions, same_layers=()):
    try:
        import klayout.db as db
    except ImportError:
        raise Unreadable("the klayout module is missing, so the obstructions cannot be compared")

    # Areas are exact, from polygon booleans of the merged rectangles on a 1 nm grid.
    region = lambda rects: db.Region([db.Box(*(round(value * 1000) for value in rect)) for rect in rects])  # noqa: E731
    say("obstructions by layer, merged areas and the area that lies in only one abstract, exact on a 1 nm grid:")
    for layer in sorted(old_obstructions.keys() | new_obstructions.keys()):
        old_rects, new_rects = old_obstructions.get(layer, []), new_obstructions.get(layer, [])
        old_region, new_region = region(old_rects), region(new_rects)
        only_old = (old_region - new_region).area() / 1e6
        only_new = (new_region - old_region).area() / 1e6
        say(f"  {layer}: old {len(old_rects)} rectangles {old_region.area() / 1e6:.2f} um2, "
            f"new {len(new_rects)} rectangles {new_region.area() / 1e6:.2f} um2, "
            f"only in old {only_old:.2f} um2, only in new {only_new:.2f} um2")
        if layer in same_layers and (only_old or only_new):
            fail(f"the obstructions on {layer} differ, and they must be equal")
    if same_layers:
        checked = [layer for layer in same_layers if layer in old_obstructions or layer in new_obstructions]
        say(f"obstructions held equal on {', '.join(checked) or 'no layer that either abstract has'}")


# pin order

def read_pin_rows(path):
    rows = []
    try:
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                edge, order, offset, pin, direction, layer, width, depth = words[:8]
                rows.append((edge, int(order), round(float(offset) / GRID), pin, direction, layer,
                             round(float(width) / GRID), round(float(depth) / GRID)))
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    if not rows:
        raise Unreadable(f"{path} lists no pin")
    return rows


def compare_pin_order(old_path, new_path):
    old_rows, new_rows = read_pin_rows(old_path), read_pin_rows(new_path)
    differing = [index for index, (old, new) in enumerate(zip(old_rows, new_rows)) if old != new]
    if len(old_rows) != len(new_rows):
        fail(f"the pin order lists {len(old_rows)} shapes in the old views and {len(new_rows)} in the new")
    if differing:
        fail(f"the pin order differs at {len(differing)} rows, the first old {old_rows[differing[0]][:6]} "
             f"and new {new_rows[differing[0]][:6]}")
    if len(old_rows) == len(new_rows) and not differing:
        say(f"pin order equal: {len(old_rows)} rows of edge, order, offset, pin, direction, layer, width and depth")


# timing models

def read_model(path):
    try:
        templates, cell, _, pins = liberty_cell(path)
    except (OSError, ValueError, KeyError, IndexError) as error:
        raise Unreadable(f"{path}: {error!r}")
    if not pins:
        raise Unreadable(f"{path} has no pins")
    arcs = {}
    for pin, group in pins.items():
        counts = {}
        for timing in groups(group, "timing"):
            attrs = timing["attrs"]
            arc = (attrs.get("related_pin", "-"), attrs.get("timing_type", "combinational"), attrs.get("timing_sense", "-"),
                   "early" if "sdf_cond" in attrs else "late")
            counts[arc] = counts.get(arc, 0) + 1
            if counts[arc] > 1:
                arc = arc + (f"#{counts[arc]}",)
            arcs[pin, arc] = timing
    if not arcs:
        raise Unreadable(f"{path} has no timing arcs")
    return templates, cell, pins, arcs


def table_axes(templates, table, path):
    """Variables, indices and values of a table, with its own indices over its template's."""
    variables, indices = templates.get(table["args"][0] if table["args"] else "scalar", ([], []))
    own = [[float(value) for value in table["attrs"][key][0][0].split(",")]
           for key in ("index_1", "index_2") if key in table["attrs"]]
    indices = own or indices
    try:
        values = [[float(value) for value in row.split(",")] for row in table["attrs"]["values"][0]]
    except (KeyError, IndexError, ValueError) as error:
        raise Unreadable(f"{path}: a {table['type']} table has no readable values ({error!r})")
    if not values or not values[0]:
        raise Unreadable(f"{path}: a {table['type']} table has no values")
    if len(indices) == 1 and len(values) > 1:
        values = [[row[0] for row in values]]
    shape = [len(index) for index in indices]
    if (len(indices) == 2 and [len(values), len(values[0])] != shape) or (len(indices) == 1 and len(values[0]) != shape[0]):
        raise Unreadable(f"{path}: a {table['type']} table has {len(values)} x {len(values[0])} values for indices of {shape}")
    return variables, indices, values


def value_at(axes, point):
    variables, indices, values = axes
    if not indices:
        return values[0][0]
    if len(indices) == 1:
        return interpolate(indices[0], values[0], point[variables[0]])
    row = [interpolate(indices[1], values[i], point[variables[1]]) for i in range(len(indices[0]))]
    return interpolate(indices[0], row, point[variables[0]])


def entry(values, position):
    return values[position[0]][position[1]] if len(position) == 2 else values[0][position[0] if position else 0]


def compare_table(old_axes, new_axes):
    """Largest change of a table as (change, position, old, new, interpolated), or None where the variables differ."""
    old_variables, old_indices, old_values = old_axes
    new_variables, new_indices, new_values = new_axes
    same_axes = old_variables == new_variables and len(old_indices) == len(new_indices) and all(
        len(a) == len(b) and all(abs(x - y) < 1e-9 for x, y in zip(a, b)) for a, b in zip(old_indices, new_indices))
    if sorted(old_variables) != sorted(new_variables):
        return None
    largest = None
    for position in itertools.product(*(range(len(index)) for index in old_indices)):
        old = entry(old_values, position)
        if same_axes:
            new = entry(new_values, position)
        else:
            new = value_at(new_axes, {variable: old_indices[axis][position[axis]] for axis, variable in enumerate(old_variables)})
        if largest is None or abs(new - old) > abs(largest[0]):
            largest = (new - old, position, old, new, not same_axes)
    return largest


def compare_models(corner, old_path, new_path, rows, tolerance=None):
    old_templates, old_cell, old_pins, old_arcs = read_model(old_path)
    new_templates, new_cell, new_pins, new_arcs = read_model(new_path)

    # cell and pins
    if old_cell != new_cell:
        fail(f"{corner}: the old model is of the cell {old_cell}, the new one of {new_cell}")
    only_old, only_new = old_pins.keys() - new_pins.keys(), new_pins.keys() - old_pins.keys()
    if only_old:
        fail(f"{corner}: {len(only_old)} pins of the old model are missing in the new: {first(only_old)}")
    if only_new:
        fail(f"{corner}: {len(only_new)} pins of the new model are not in the old: {first(only_new)}")
    turned = [pin for pin in old_pins.keys() & new_pins.keys()
              if old_pins[pin]["attrs"].get("direction") != new_pins[pin]["attrs"].get("direction")]
    if turned:
        fail(f"{corner}: {len(turned)} pins changed direction in the models: {first(turned)}")

    # arcs in one model only
    describe = lambda arc: " ".join(arc)  # noqa: E731
    for pin, arc in sorted(old_arcs.keys() - new_arcs.keys()):
        rows.append((corner, pin, describe(arc), "old only", "", "", "", "", "ns"))
    for pin, arc in sorted(new_arcs.keys() - old_arcs.keys()):
        rows.append((corner, pin, describe(arc), "new only", "", "", "", "", "ns"))

    # tables of the arcs in both
    largest, interpolated, unmatched = None, 0, []
    for pin, arc in sorted(old_arcs.keys() & new_arcs.keys()):
        old_tables = {table["type"]: table for table in old_arcs[pin, arc]["groups"] if table["type"] in TABLES}
        new_tables = {table["type"]: table for table in new_arcs[pin, arc]["groups"] if table["type"] in TABLES}
        arc_largest = None
        for kind in sorted(old_tables.keys() | new_tables.keys()):
            if kind not in old_tables or kind not in new_tables:
                unmatched.append(f"{pin} {describe(arc)} {kind}")
                rows.append((corner, pin, describe(arc), f"{kind} {'old' if kind in old_tables else 'new'} only", "", "", "", "", "ns"))
                continue
            change = compare_table(table_axes(old_templates, old_tables[kind], old_path), table_axes(new_templates, new_tables[kind], new_path))
            if change is None:
                unmatched.append(f"{pin} {describe(arc)} {kind}")
                rows.append((corner, pin, describe(arc), f"{kind} on other variables", "", "", "", "", "ns"))
                continue
            interpolated += change[4]
            if arc_largest is None or abs(change[0]) > abs(arc_largest[1][0]):
                arc_largest = (kind, change)
        if arc_largest:
            kind, (difference, position, old, new, shifted) = arc_largest
            rows.append((corner, pin, describe(arc), "both, new interpolated" if shifted else "both",
                         f"{kind}{list(position)}", f"{old:.5f}", f"{new:.5f}", f"{difference:+.5f}", "ns"))
            if largest is None or abs(difference) > abs(largest[0]):
                largest = (difference, f"{pin} {describe(arc)} {kind}{list(position)}")

    # pin capacitances
    largest_capacitance = None
    for pin in sorted(old_pins.keys() & new_pins.keys()):
        # Take the rise and fall values where both models give them, because the plain one is rounded to 0.1 fF.
        shared = [name for name in CAPACITANCES if name in old_pins[pin]["attrs"] and name in new_pins[pin]["attrs"]]
        pin_largest = None
        for name in [name for name in shared if name != "capacitance"] or shared:
            old, new = old_pins[pin]["attrs"][name], new_pins[pin]["attrs"][name]
            difference = float(new) - float(old)
            if pin_largest is None or abs(difference) > abs(pin_largest[0]):
                pin_largest = (difference, name, float(old), float(new))
        if pin_largest:
            difference, name, old, new = pin_largest
            rows.append((corner, pin, "pin", "both", name, f"{old:.6f}", f"{new:.6f}", f"{difference:+.6f}", "pF"))
            if largest_capacitance is None or abs(difference) > abs(largest_capacitance[0]):
                largest_capacitance = (difference, f"{pin} {name}")

    # corner summary
    listed = lambda arcs: f" ({first(f'{pin} {describe(arc)}' for pin, arc in arcs)})" if arcs else ""  # noqa: E731
    say(f"{corner}: {len(old_pins.keys() & new_pins.keys())} pins in both models; {len(old_arcs.keys() & new_arcs.keys())} arcs in both, "
        f"{len(old_arcs.keys() - new_arcs.keys())} only in the old{listed(old_arcs.keys() - new_arcs.keys())}, "
        f"{len(new_arcs.keys() - old_arcs.keys())} only in the new{listed(new_arcs.keys() - old_arcs.keys())}")
    say(f"{corner}: largest table change "
        + (f"{largest[0]:+.5f} ns at {largest[1]}" if largest and largest[0] else "none, every value as before")
        + f"; {interpolated} tables read on the old table's indices by interpolation; {len(unmatched)} tables in one model only "
        + "or on other variables" + (f" ({first(unmatched)})" if unmatched else ""))
    if tolerance is not None and largest and abs(largest[0]) > tolerance:
        fail(f"{corner}: the arc {largest[1]} changed by {largest[0]:+.5f} ns, over the tolerance of {tolerance:g} ns")
    say(f"{corner}: largest pin capacitance change "
        + (f"{largest_capacitance[0]:+.6f} pF at {largest_capacitance[1]}" if largest_capacitance and largest_capacitance[0]
           else "none, every value as before"))


def main():
    parser = argparse.ArgumentParser(description="Compare a release's abstract, pin order and timing models with an earlier release's.")
    parser.add_argument("--old", required=True, help="views folder of the earlier release")
    parser.add_argument("--new", required=True, help="views folder of the new release")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--design", default="its_scrubber")
    parser.add_argument("--out", help="table of the models' arcs and pin capacitances (TSV)")
    parser.add_argument("--same-obstructions", nargs="*", default=[], help="layers whose obstructions must be equal")
    parser.add_argument("--arc-tolerance", type=float, help="largest change of an arc's table, in ns, that passes")
    arguments = parser.parse_args()
    say(f"old {arguments.old}, new {arguments.new}, corners {' '.join(arguments.corners)}")

    # every view present in both folders
    names = [f"{arguments.design}.lef", f"{arguments.design}.pins"] + [f"{arguments.design}_{corner}.lib" for corner in arguments.corners]
    missing = [os.path.join(folder, name) for folder in (arguments.old, arguments.new) for name in names
               if not os.path.isfile(os.path.join(folder, name))]
    if missing:
        for path in missing:
            say(f"FAIL {path} is missing")
        say(f"FAIL {len(missing)} views missing, nothing compared")
        return 2

    rows = []
    try:
        compare_abstracts(*(os.path.join(folder, names[0]) for folder in (arguments.old, arguments.new)),
                          arguments.same_obstructions)
        compare_pin_order(*(os.path.join(folder, names[1]) for folder in (arguments.old, arguments.new)))
        for corner, name in zip(arguments.corners, names[2:]):
            compare_models(corner, *(os.path.join(folder, name) for folder in (arguments.old, arguments.new)), rows,
                           arguments.arc_tolerance)
    except Unreadable as error:
        say(f"FAIL cannot read the views: {error}")
        return 2

    # table of the models
    if arguments.out:
        with open(arguments.out, "w") as file:
            file.write("# corner\tpin\tarc\tstatus\tlargest_change_at\told\tnew\tchange\tunit\n")
            for row in rows:
                file.write("\t".join(row) + "\n")
        say(f"wrote {arguments.out}: {len(rows)} rows of arcs and pin capacitances")

    if failures:
        say(f"FAIL the abstract, pin order or models' pins differ ({len(failures)} found), the first: {failures[0]}")
        return 1
    say("PASS macro size, pins and pin shapes, pin order and the models' pins as in the old views; "
        "obstruction and arc changes are stated above")
    return 0


if __name__ == "__main__":
    sys.exit(main())
