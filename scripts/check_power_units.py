# Power by unit and group

import csv
import json
import re
from collections import defaultdict
from pathlib import Path

GROUPS = ("clock", "sequential", "combinational", "macro")
GROUP_TITLES = {"clock": "clock tree", "sequential": "sequential", "combinational": "combinational",
                "macro": "SRAM macros"}
TIMER_GROUPS = {"clock": "Clock", "sequential": "Sequential", "combinational": "Combinational", "macro": "Macro"}
PARTS = ("internal", "switching", "leakage", "total")
TRUNK = "(clock trunk)"
TOP = "(top)"
CLOCK_PORTS = ("clk", "reg_clk", "tck")

# registers of the notice compare bus, whose fan-out is the compare against the table and the parent rows
COMPARE_SOURCES = re.compile(r"^u_notice_in\.cmp_(valid|region|level|aligned|mask)\b")


class Cell:
    __slots__ = ("inputs", "outputs", "clocks", "sequential", "gate")

    def __init__(self):
        self.inputs = set()
        self.outputs = set()
        self.clocks = set()
        self.sequential = False
        self.gate = False


# pins, directions and kinds of the cells, from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            line = line.strip()
            found = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                cell = cells.setdefault(found.group(1), Cell())
                pin = None
                continue
            if cell is None:
                continue
            found = re.match(r"(pin|bus)\s*\(\s*\"?([\w$\[\]:]+)\"?\s*\)", line)
            if found:
                pin = re.sub(r"\[.*$", "", found.group(2))
                continue
            if re.match(r"(ff|latch|ff_bank|latch_bank)\s*\(", line):
                cell.sequential = True
            elif line.startswith("clock_gating_integrated_cell"):
                cell.gate = True
            elif pin and re.match(r"direction\s*:\s*\"?output", line):
                cell.outputs.add(pin)
            elif pin and re.match(r"direction\s*:\s*\"?(input|inout)", line):
                cell.inputs.add(pin)
            elif pin and re.match(r"clock\s*:\s*true", line):
                cell.clocks.add(pin)
    return cells


def plain(name):
    return name.replace("\\", "").strip()


# instances of a flat netlist: name, cell and the nets on each pin
def read_netlist(path):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    ports = set()
    for found in re.finditer(r"^\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        ports.update(plain(name) for name in found.group(3).split(","))
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
    for found in statement.finditer(text):
        cell, name, body = found.groups()
        if cell in ("module", "wire", "input", "output", "assign"):
            continue
        pins = {}
        for pin, nets in connection.findall(body):
            nets = nets.strip()
            if nets.startswith("{"):
                nets = [plain(net) for net in re.findall(r"\\\S+|[^\s,{}]+", nets)]
            else:
                nets = [plain(nets)] if nets else []
            pins[pin] = [net for net in nets if not re.match(r"^\d+'[bhd]", net)]
        instances[plain(name)] = (cell, pins)
    return instances, ports


def unit_of_name(name):
    return name.split(".", 1)[0] if "." in name else None


class Design:
    """Each instance of the layout netlist with its unit and group"""

    def __init__(self, netlist, liberty_files, macro_names):
        self.cells = read_liberty(liberty_files)
        self.instances, self.ports = read_netlist(netlist)
        self.macro_names = set(macro_names)
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    if self.is_output(cell, pin):
                        self.drivers[net] = name
                    else:
                        self.loads[net].append((name, pin))
        self.unit = {}
        self.group = {}
        self.classify()

    def is_output(self, cell, pin):
        if cell in self.macro_names:
            return pin.endswith("_DOUT")
        info = self.cells.get(cell)
        return bool(info and pin in info.outputs)

    def kind(self, name):
        cell = self.instances[name][0]
        if cell in self.macro_names:
            return "macro"
        info = self.cells.get(cell)
        if info is None:
            return "unknown"
        if info.gate:
            return "gate"
        return "sequential" if info.sequential else "combinational"

    def output_nets(self, name):
        cell, pins = self.instances[name]
        return [net for pin, nets in pins.items() if self.is_output(cell, pin) for net in nets]

    def input_nets(self, name, clocks=False):
        cell, pins = self.instances[name]
        info = self.cells.get(cell)
        clock_pins = info.clocks if info else {"A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK"}
        return [net for pin, nets in pins.items() if not self.is_output(cell, pin)
                and (clocks or pin not in clock_pins) for net in nets]

    def classify(self):
        # clock network: from the clock ports through every cell but registers, and through gates CLK to GCLK
        clock_cells = set()
        sinks = defaultdict(set)
        order = []
        frontier = [net for net in CLOCK_PORTS if net in self.loads]
        seen = set(frontier)
        while frontier:
            following = []
            for net in frontier:
                for name, pin in self.loads[net]:
                    kind = self.kind(name)
                    if kind in ("sequential", "macro", "unknown"):
                        continue
                    if kind == "gate" and pin != "CLK":
                        continue
                    if name not in clock_cells:
                        clock_cells.add(name)
                        order.append(name)
                        for out in self.output_nets(name):
                            if out not in seen:
                                seen.add(out)
                                following.append(out)
            frontier = following

        # named instances keep the unit of their name; registers at the top are the top's own
        # A clock gate counts with the clock as the timer counts it, also a spare one whose clock is tied.
        for name in self.instances:
            kind = self.kind(name)
            self.group[name] = "macro" if kind == "macro" else "clock" if name in clock_cells or kind == "gate" else \
                "sequential" if kind == "sequential" else "combinational"
            unit = unit_of_name(name)
            if unit and name not in clock_cells:
                self.unit[name] = unit
            elif kind in ("sequential", "macro"):
                self.unit[name] = unit or TOP

        # Clock cells take the unit of all their sinks, so that a unit's gates at the top count with it;
        # with sinks in several units a named cell keeps its own, and the others form the trunk.
        for name in reversed(order):
            units = set()
            for net in self.output_nets(name):
                for load, _ in self.loads[net]:
                    if load in clock_cells:
                        units |= sinks[load]
                    elif load in self.unit:
                        units.add(self.unit[load])
            sinks[name] = units
            self.unit[name] = next(iter(units)) if len(units) == 1 else unit_of_name(name) or TRUNK

        # other cells: the unit of the nearest registers that they feed, by most votes at the same depth
        frontier = [name for name in self.unit if name not in clock_cells]
        while frontier:
            votes = defaultdict(lambda: defaultdict(int))
            for name in frontier:
                for net in self.input_nets(name):
                    driver = self.drivers.get(net)
                    if driver and driver not in self.unit:
                        votes[driver][self.unit[name]] += 1
            for driver, counts in votes.items():
                self.unit[driver] = sorted(counts.items(), key=lambda item: (-item[1], item[0]))[0][0]
            frontier = list(votes)

        # cells that feed only ports or nothing: the unit of the cells that drive them
        frontier = [name for name in self.unit]
        while frontier:
            following = []
            for name in frontier:
                for net in self.output_nets(name):
                    for load, _ in self.loads[net]:
                        if load not in self.unit:
                            self.unit[load] = self.unit[name]
                            following.append(load)
            frontier = following
        for name in self.instances:
            self.unit.setdefault(name, TOP)

    # clock pins that see every edge of a clock port: flops, macros and the clock gates themselves
    def free_sinks(self, port="clk"):
        counts = defaultdict(lambda: defaultdict(int))
        frontier = [port]
        seen = set(frontier)
        while frontier:
            following = []
            for net in frontier:
                for name, pin in self.loads[net]:
                    kind = self.kind(name)
                    if kind == "combinational" and self.group[name] == "clock":
                        for out in self.output_nets(name):
                            if out not in seen:
                                seen.add(out)
                                following.append(out)
                    elif kind == "gate" and pin == "CLK":
                        counts[self.unit[name]]["gate"] += 1
                    elif kind in ("sequential", "macro"):
                        counts[self.unit[name]][kind] += 1
            frontier = following
        return counts

    # combinational cells in the fan-out of the notice compare registers, and the registers they reach
    def compare_cone(self):
        sources = [name for name in self.instances if COMPARE_SOURCES.match(name) and self.kind(name) == "sequential"]
        cone = set()
        ends = set()
        frontier = sources
        while frontier:
            following = []
            for name in frontier:
                for net in self.output_nets(name):
                    for load, pin in self.loads[net]:
                        if load in cone or load in ends:
                            continue
                        if self.kind(load) == "combinational" and self.group[load] != "clock":
                            cone.add(load)
                            following.append(load)
                        elif self.kind(load) in ("sequential", "macro"):
                            ends.add(load)
            frontier = following
        return sources, cone, ends


def read_instance_power(path):
    rows = json.loads(Path(path).read_text())
    return {plain(row["name"]): {part: float(row[part]) for part in PARTS} for row in rows}


def add(total, power):
    for part in PARTS:
        total[part] += power[part]


def empty():
    return {part: 0.0 for part in PARTS}


# sum the instances of one run by unit and group, and hold the sums to the timer's own groups
def breakdown(design, instance_power, timer_groups):
    table = defaultdict(empty)
    missing = [name for name in design.instances if name not in instance_power]
    if missing:
        raise ValueError(f"{len(missing)} instances of the netlist have no power, the first {missing[0]}")
    for name, power in instance_power.items():
        if name not in design.instances:
            raise ValueError(f"instance {name} of the power report is not in the netlist")
        add(table[(design.unit[name], design.group[name])], power)
    for group, title in TIMER_GROUPS.items():
        ours = sum(power["total"] for (unit, part), power in table.items() if part == group)
        theirs = timer_groups[title]["total"]
        if abs(ours - theirs) > 0.001 * max(abs(theirs), 1e-6) + 1e-7:
            raise ValueError(f"the {GROUP_TITLES[group]} group sums to {1000 * ours:.3f} mW by instance, "
                             f"but the timer gives {1000 * theirs:.3f} mW")
    return table


def cells_of(table, unit):
    return sum(table.get((unit, group), empty())["total"] for group in GROUPS[:3])


def unit_order(tables, reference):
    units = {unit for table in tables.values() for unit, _ in table}
    return sorted(units, key=lambda unit: (-cells_of(reference, unit), unit))


# the power of each unit and group that does not follow the walk, largest first
def independent(tables, rate):
    full, quarter = tables["workload"], tables["quarter"]
    rows = []
    for unit in unit_order(tables, full):
        parts = [(quarter.get((unit, group), empty())["total"] - rate * full.get((unit, group), empty())["total"])
                 / (1 - rate) for group in GROUPS[:3]]
        rows.append((sum(parts), unit, parts))
    return sorted(rows, key=lambda row: -row[0])


# the reports: tables by unit and group for every run, the walk-independent part, and the notice path
def write_reports(folder, design, tables, intervals, notice_parts):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    runs = list(tables)
    full_cells = None
    if "workload" in tables:
        full_cells = sum(power["total"] for (unit, group), power in tables["workload"].items() if group != "macro")
    reference = tables.get("workload") or tables[runs[0]]
    units = unit_order(tables, reference)
    lines = []

    def share(value):
        return f"{100 * value / full_cells:6.2f}" if full_cells else "     -"

    header = (f"{'unit':24} {'clock tree':>10} {'sequential':>10} {'combin.':>10} {'cells':>10} {'% full':>7} "
              f"{'macros':>9}")
    for run in runs:
        table = tables[run]
        lines += [f"Run {run}, mW, % of full-load standard-cell power", "", header, "-" * len(header)]
        for unit in units:
            values = [1000 * table.get((unit, group), empty())["total"] for group in GROUPS]
            if not any(values):
                continue
            cells = cells_of(table, unit)
            lines.append(f"{unit:24} {values[0]:10.3f} {values[1]:10.3f} {values[2]:10.3f} {1000 * cells:10.3f} "
                         f"{share(cells):>7} {values[3]:9.3f}")
        totals = [1000 * sum(power["total"] for (_, group), power in table.items() if group == name) for name in GROUPS]
        cells = sum(totals[:3]) / 1000
        lines.append("-" * len(header))
        lines.append(f"{'total':24} {totals[0]:10.3f} {totals[1]:10.3f} {totals[2]:10.3f} {1000 * cells:10.3f} "
                     f"{share(cells):>7} {totals[3]:9.3f}")
        lines.append("")

    # With W + I at full load and kW + I in the quarter run, I = (quarter - k full) / (1 - k) for each part.
    if "workload" in tables and "quarter" in tables and intervals.get("workload") and intervals.get("quarter"):
        rate = intervals["workload"] / intervals["quarter"]
        paused = tables.get("paused", {})
        lines += [f"Power that does not follow the walk, (quarter - {rate:.3f} workload) / {1 - rate:.3f}, mW", "",
                  f"{'unit':24} {'clock tree':>10} {'sequential':>10} {'combin.':>10} {'cells':>10} {'% full':>7} "
                  f"{'paused':>9}", "-" * len(header)]
        rows = independent(tables, rate)
        for total, unit, parts in rows:
            if abs(total) < 5e-6 and not any(abs(part) >= 5e-6 for part in parts):
                continue
            lines.append(f"{unit:24} " + " ".join(f"{1000 * part:10.3f}" for part in parts) +
                         f" {1000 * total:10.3f} {share(total):>7} {1000 * cells_of(paused, unit):9.3f}")
        total = sum(row[0] for row in rows)
        lines += ["-" * len(header), f"{'total':24} " + " ".join(
            f"{1000 * sum(row[2][index] for row in rows):10.3f}" for index in range(3)) +
            f" {1000 * total:10.3f} {share(total):>7}", ""]

    # clock pins on the free clock
    sinks = design.free_sinks()
    lines += ["Clock pins that see every edge of clk, by unit", "",
              f"{'unit':24} {'flops':>8} {'gates':>8} {'macros':>8}", "-" * 51]
    for unit, counts in sorted(sinks.items(), key=lambda item: -sum(item[1].values())):
        lines.append(f"{unit:24} {counts['sequential']:8d} {counts['gate']:8d} {counts['macro']:8d}")
    lines += ["-" * 51, f"{'total':24} " + " ".join(
        f"{sum(counts[kind] for counts in sinks.values()):8d}" for kind in ("sequential", "gate", "macro")), ""]

    # notice path
    if notice_parts:
        lines += ["Notice path, standard cells and macros, mW", "",
                  f"{'part':48} " + " ".join(f"{run:>10}" for run in runs), "-" * (49 + 11 * len(runs))]
        for title, values in notice_parts:
            lines.append(f"{title:48} " + " ".join(f"{1000 * values[run]:10.3f}" for run in runs))
        lines.append("")

    (folder / "power_units.txt").write_text("\n".join(lines) + "\n")
    with open(folder / "power_units.csv", "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["run", "unit", "group"] + [f"{part}_mw" for part in PARTS])
        for run in runs:
            for (unit, group), power in sorted(tables[run].items()):
                writer.writerow([run, unit, group] + [f"{1000 * power[part]:.6f}" for part in PARTS])
    return folder / "power_units.txt"


# the notice path in each run: input register and FIFO, compare cone by unit, epoch tracker
def notice_path(design, powers):
    sources, cone, ends = design.compare_cone()
    parts = []

    def total(names, run):
        return sum(powers[run][name]["total"] for name in names)

    def rows(title, names):
        parts.append((title, {run: total(names, run) for run in powers}))

    notice = [name for name in design.instances if design.unit[name] == "u_notice_in"]
    free = [name for name in notice if design.group[name] == "sequential" and not COMPARE_SOURCES.match(name)]
    rows("u_notice_in, all cells", notice)
    rows("  of which its registers but the compare bus", free)
    rows("  of which the compare bus registers", sources)
    for unit in sorted({design.unit[name] for name in cone}):
        names = [name for name in cone if design.unit[name] == unit]
        rows(f"compare logic in {unit} ({len(names)} cells)", names)
    for unit in sorted({design.unit[name] for name in ends}):
        names = [name for name in ends if design.unit[name] == unit and design.kind(name) == "sequential"]
        if names:
            rows(f"registers the compare reaches in {unit} ({len(names)})", names)
    epoch = [name for name in design.instances if design.unit[name] == "u_epoch"]
    rows("u_epoch, standard cells", [name for name in epoch if design.group[name] != "macro"])
    rows("u_epoch, SRAM macros", [name for name in epoch if design.group[name] == "macro"])
    return parts
