#!/usr/bin/env python3

import argparse
import collections
import gzip
import json
import math
import re
import statistics
import sys
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|FILL|ENDCAP|WELLTAP)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
ENABLE_PIN = re.compile(r"^(ce|we|ren|wen|re|rce|wce)(_in)?$")
MW = 1e3


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def need(path, what):
    path = Path(path)
    if not path.is_file():
        fail(f"{what} not found: {path}")
    return path


def base_cell(cell):
    return VT_SUFFIX.sub("", cell)


def vt_of(cell):
    found = VT_SUFFIX.search(cell)
    return VT_NAMES[found.group(1)] if found else None


# liberty: pin directions, clock pins, registers, clock gates, buffers
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.clock_pins = set()
        self.buses = set()
        self.functions = {}
        self.register = False
        self.gate = False
        self.macro = False
        self.memory = False

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def buffer_input(self):
        outputs, inputs = self.outputs(), self.inputs()
        if len(outputs) != 1 or len(inputs) != 1 or self.register or self.gate or self.macro:
            return None
        function = re.sub(r"[\s()]", "", self.functions.get(outputs[0], ""))
        return inputs[0] if function in (inputs[0], "!" + inputs[0]) else None

    def inverting(self):
        return self.functions.get(self.outputs()[0], "").lstrip("( ").startswith("!")


LIBERTY_TOKEN = re.compile(
    r'\b(cell|pin|bus)\s*\(\s*"?([^"\s)]+)"?\s*\)'
    r'|\bdirection\s*:\s*"?(\w+)'
    r'|\bclock\s*:\s*"?(true)'
    r'|\b(clock_gating_integrated_cell)\s*:'
    r'|\b(ff|latch|ff_bank|latch_bank)\s*\('
    r'|\bis_macro_cell\s*:\s*"?(true)'
    r'|\b(memory)\s*\('
    r'|\bfunction\s*:\s*"([^"]*)"'
    r'|([{}])')


LIBERTY_CACHE = {}


def read_liberty(paths):
    cells = {}
    for path in paths:
        if path in LIBERTY_CACHE:
            cells.update(LIBERTY_CACHE[path])
            continue
        own = LIBERTY_CACHE[path] = {}
        path = need(path, "Liberty file")
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        cell = pin = None
        depth = 0
        bus_depth = None
        for match in LIBERTY_TOKEN.finditer(text):
            kind, name, direction, clock, gate, register, macro, memory, function, brace = match.groups()
            if brace:
                depth += 1 if brace == "{" else -1
                if bus_depth is not None and depth <= bus_depth:
                    bus_depth = None
                continue
            if kind == "cell":
                cell = own.setdefault(name, Cell(name))
                pin = None
            elif cell is None:
                continue
            elif kind in ("pin", "bus"):
                # a bus's bit pins take the bus's direction
                if kind == "pin" and bus_depth is not None:
                    continue
                pin = name
                cell.pins.setdefault(pin, None)
                if kind == "bus":
                    cell.buses.add(pin)
                    bus_depth = depth
            elif direction and pin is not None:
                cell.pins[pin] = direction
            elif clock and pin is not None:
                cell.clock_pins.add(pin)
            elif gate:
                cell.gate = True
            elif register:
                cell.register = True
            elif macro or memory:
                cell.macro = True
                cell.memory = cell.memory or bool(memory)
            elif function is not None and pin is not None:
                cell.functions[pin] = function
        cells.update(own)
    for cell in cells.values():
        if cell.gate:
            cell.register = False
    return cells


def liberty_paths(folder):
    script = need(folder / "power" / "power.tcl", "power script")
    found = re.search(r"set ::so::libs \[list (.*)\]", script.read_text())
    if not found:
        fail(f"{script}: no list of Liberty files")
    return re.findall(r'"([^"]+)"', found.group(1))


# flat verilog netlist as written by the router
class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.connections = {}
        self.ports = {}
        self.module = None
        text = need(path, "netlist").read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in self.statements(text):
            self.take(statement)
        if self.module is None:
            fail(f"{path}: no module")

    @staticmethod
    def statements(text):
        start = 0
        for match in re.finditer(r"\\\S+|;", text):
            if match.group() == ";":
                yield text[start:match.start()].strip()
                start = match.end()
        tail = text[start:].strip()
        if tail:
            yield tail

    def take(self, statement):
        words = statement.split(None, 1)
        if not words:
            return
        keyword = words[0]
        if keyword == "module":
            if self.module is not None:
                fail(f"{self.path}: more than one module; a flat netlist is needed")
            self.module = re.match(r"module\s+(\S+?)\s*\(", statement).group(1)
            return
        if keyword.startswith("endmodule"):
            return
        if keyword in ("input", "output", "inout"):
            declared = re.match(r"(\w+)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            names = [name.strip().lstrip("\\") for name in declared.group(4).split(",")]
            for name in names:
                if declared.group(2) is None:
                    self.ports[name] = keyword
                    continue
                high, low = int(declared.group(2)), int(declared.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = keyword
            return
        if keyword in ("wire", "supply0", "supply1", "tri"):
            return
        if keyword == "assign":
            fail(f"{self.path}: assign statements are not read ({statement[:60]})")
        found = re.match(r"(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            fail(f"{self.path}: statement not understood: {statement[:80]}")
        cell, name, body = found.group(1), found.group(2).lstrip("\\"), found.group(3)
        if name in self.cells:
            fail(f"{self.path}: instance {name} appears twice")
        self.cells[name] = cell
        pins = {}
        pin = None
        for token in re.finditer(r"\\\S+|\.(\w+)\s*\(|[(){},]|[^\s(){},\\]+", body):
            text = token.group()
            if token.group(1):
                pin = token.group(1)
                pins[pin] = []
            elif text in "(){},":
                continue
            elif pin is not None:
                pins[pin].append(text.lstrip("\\"))
        self.connections[name] = pins


def read_table(path):
    path = need(path, "power table")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}: columns are {header}, expected {COLUMNS}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{number}: {len(fields)} columns, expected {len(COLUMNS)}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: a power column is not a number: {fields[2:]}")
            # a cell's internal power may be slightly negative (Liberty's internal energy tables
            # hold negative entries); switching, leakage and the cell's total may not
            if not all(math.isfinite(value) for value in values) or min(values[1:]) < 0:
                fail(f"{path}:{number}: power out of range: {fields[2:]}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * values[3]:
                fail(f"{path}:{number}: total_w is not the sum of its parts")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_activity(path):
    path = need(path, "activity file")
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            # the file ends in the loop that applies the array
            if not line.startswith('set "::so::activity('):
                continue
            found = pattern.match(line)
            if not found:
                fail(f"{path}:{number}: line not understood: {line[:80]}")
            try:
                density, duty = float(found.group(2)), float(found.group(3))
            except ValueError:
                fail(f"{path}:{number}: density or duty is not a number")
            activity[re.sub(r"\\(.)", r"\1", found.group(1))] = (density, duty)
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        return None
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("power", {})
    figures = {key: value for key, value in report.get("figures", {}).items() if isinstance(value, (int, float))}
    return {"figures": figures, "notes": check.get("notes", []), "items": check.get("items", [])}


class Level:
    def __init__(self, folder, netlist_path, macro_mw, blocks):
        self.folder = Path(folder)
        self.rows = read_table(self.folder / "power" / "instances.tsv")
        self.activity = read_activity(self.folder / "activity" / "activity.tcl")
        self.library = read_liberty(liberty_paths(self.folder))
        self.netlist = Netlist(Path(netlist_path))
        self.report = read_report(self.folder)
        self.name = self.netlist.module
        self.blocks = blocks
        self.macro_mw = {cell: mw for cell, mw in macro_mw.items() if cell in {row[0] for row in self.rows.values()}}
        self.match_instances()
        self.connect()
        self.trace_clocks()
        self.classify()
        self.attribute_units()
        self.check_window()

    # every instance with power must be in the netlist, and the reverse
    def match_instances(self):
        def physical(cell):
            return PHYSICAL.match(cell) is not None
        table_only = [name for name, row in self.rows.items() if name not in self.netlist.cells]
        unexplained = [name for name in table_only if not (physical(self.rows[name][0]) and self.rows[name][4] == 0)]
        if unexplained:
            fail(f"{len(unexplained)} instances of the power table are not in {self.netlist.path}, "
                 f"e.g. {', '.join(unexplained[:3])}")
        netlist_only = [name for name, cell in self.netlist.cells.items() if name not in self.rows]
        unexplained = [name for name in netlist_only if not physical(self.netlist.cells[name])]
        if unexplained:
            fail(f"{len(unexplained)} instances of {self.netlist.path} are not in the power table, "
                 f"e.g. {', '.join(unexplained[:3])}")
        differ = [name for name, cell in self.netlist.cells.items() if name in self.rows and self.rows[name][0] != cell]
        if differ:
            name = differ[0]
            fail(f"{len(differ)} instances have another cell in the netlist than in the power table, "
                 f"e.g. {name}: {self.netlist.cells[name]} against {self.rows[name][0]}")
        self.physical = {name for name, row in self.rows.items() if physical(row[0])}
        self.physical |= {name for name in netlist_only}
        missing = sorted({cell for name, cell in self.netlist.cells.items()
                          if name not in self.physical and cell not in self.library})
        if missing:
            fail(f"no Liberty for {', '.join(missing[:5])}")

    def connect(self):
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for net, direction in self.netlist.ports.items():
            if direction == "input":
                self.driver[net] = (None, net)
        for name, pins in self.netlist.connections.items():
            if name in self.physical:
                continue
            cell = self.library[self.netlist.cells[name]]
            for pin, nets in pins.items():
                direction = cell.pins.get(pin)
                if direction is None:
                    fail(f"{name}: pin {pin} is not in the Liberty of {cell.name}")
                for net in nets:
                    if direction == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.sinks[net].append((name, pin))

    def cell(self, name):
        return self.library[self.netlist.cells[name]]

    def net_of(self, name, pin):
        nets = self.netlist.connections[name].get(pin) or []
        return nets[0] if len(nets) == 1 else None

    def density(self, name, pin):
        found = self.activity.get(f"{name}.{pin}")
        if found is None:
            net = self.net_of(name, pin)
            found = self.activity.get(net) if net else None
        return found

    # walk back from every clock pin to a port, through buffers, inverters and clock gates
    def trace_clocks(self):
        self.clock_cells = set()
        self.root = {}
        self.nearest_gate = {}
        sys.setrecursionlimit(100000)

        def walk(net):
            if net in self.root:
                return self.root[net], self.nearest_gate.get(net)
            self.root[net] = None
            driver = self.driver.get(net)
            result = (None, None)
            if driver is not None and driver[0] is None:
                result = (net, None)
            elif driver is not None:
                name = driver[0]
                cell = self.cell(name)
                if cell.gate:
                    clock_pin = next(iter(cell.clock_pins), None)
                    root, _ = walk(self.net_of(name, clock_pin)) if clock_pin else (None, None)
                    result = (root, name)
                elif cell.buffer_input():
                    result = walk(self.net_of(name, cell.buffer_input()))
                elif not cell.register and not cell.macro:
                    for pin in cell.inputs():
                        found = walk(self.net_of(name, pin)) if self.net_of(name, pin) else (None, None)
                        if found[0]:
                            result = found
                            break
                if result[0] and name:
                    self.clock_cells.add(name)
            self.root[net], self.nearest_gate[net] = result
            return result

        self.clock_pin_of = {}
        for name, cell_name in self.netlist.cells.items():
            if name in self.physical or name.startswith("spare"):
                continue
            cell = self.library[cell_name]
            for pin in sorted(cell.clock_pins):
                net = self.net_of(name, pin)
                if net:
                    walk(net)
                    self.clock_pin_of.setdefault(name, (pin, net))

    def classify(self):
        self.group = {}
        for name, row in self.rows.items():
            if name in self.physical:
                continue
            cell = self.cell(name)
            if row[0] in self.blocks:
                self.group[name] = "block"
            elif cell.macro or "_ASAP7_" not in row[0]:
                self.group[name] = "macro"
            elif cell.gate or name in self.clock_cells:
                self.group[name] = "clock"
            elif cell.register:
                self.group[name] = "sequential"
            else:
                self.group[name] = "combinational"
        self.registers = [name for name, group in self.group.items() if group == "sequential" and not name.startswith("spare")]
        self.gates = [name for name in self.group if self.cell(name).gate]
        self.clock_pin_energy()

    # energy per clock edge of each register type, from registers whose data stood still in the window
    def clock_pin_energy(self):
        samples = collections.defaultdict(list)
        self.clock_density = {}
        self.q_density = {}
        for name in self.registers:
            cell = self.cell(name)
            clock = self.clock_pin_of.get(name)
            found = self.density(name, clock[0]) if clock else None
            self.clock_density[name] = found[0] if found else 0.0
            others = [self.density(name, pin) for pin in cell.pins if pin not in cell.clock_pins]
            outputs = [self.density(name, pin) for pin in cell.outputs()]
            self.q_density[name] = max((found[0] for found in outputs if found), default=0.0)
            if self.clock_density[name] > 0 and all(found is not None and found[0] == 0 for found in others):
                samples[self.rows[name][0]].append(self.rows[name][1] / self.clock_density[name])
        self.edge_energy = {cell: statistics.median(values) for cell, values in samples.items()}
        self.edge_samples = {cell: len(values) for cell, values in samples.items()}
        self.clock_pin_w = {}
        for name in self.registers:
            energy = self.edge_energy.get(self.rows[name][0])
            if energy is not None:
                self.clock_pin_w[name] = min(self.rows[name][1], energy * self.clock_density[name])

    def unit_of_name(self, name):
        if name.startswith("spare"):
            return "(spare cells)"
        if "." in name:
            return name.split(".", 1)[0]
        if self.group.get(name) in ("block", "macro"):
            return f"{name} pins"
        return None

    # flat names (clock tree, hold, repair buffers) go to the units of the pins that they reach
    def attribute_units(self):
        reached = {}

        def reach(name):
            if name in reached:
                return reached[name]
            reached[name] = collections.Counter()
            found = collections.Counter()
            for pin in self.cell(name).outputs():
                for net in self.netlist.connections[name].get(pin, []):
                    if net in self.netlist.ports:
                        found["(ports)"] += 1
                    for sink, _ in self.sinks.get(net, []):
                        if sink in self.physical:
                            continue
                        unit = self.unit_of_name(sink)
                        if unit:
                            found[unit] += 1
                        else:
                            found.update(reach(sink))
            reached[name] = found
            return found

        self.share = {}
        for name in self.group:
            unit = self.unit_of_name(name)
            if unit and not unit.endswith(" pins"):
                self.share[name] = {unit: 1.0}
                continue
            if unit:
                self.share[name] = {name: 1.0}
                continue
            found = reach(name)
            total = sum(found.values())
            self.share[name] = {unit: count / total for unit, count in found.items()} if total else {"(unconnected)": 1.0}

    def check_window(self):
        roots = sorted({root for root in self.root.values() if root})
        self.clock_roots = roots
        running = [root for root in roots if self.activity.get(root, (0, 0))[0] > 0]
        if not running:
            fail(f"{self.folder}: empty window, no clock toggles in the activity ({', '.join(roots) or 'no clock found'})")
        if self.report and self.report["figures"].get("workload_ns", 1) <= 0:
            fail(f"{self.folder}: empty window, workload_ns is {self.report['figures']['workload_ns']}")
        dynamic = sum(row[1] + row[2] for row in self.rows.values())
        if dynamic <= 0:
            fail(f"{self.folder}: empty window, no dynamic power")

    def instances(self, group):
        return [name for name, found in self.group.items() if found == group]

    def parts(self, names):
        parts = [0.0, 0.0, 0.0, 0.0]
        for name in names:
            row = self.rows[name]
            for index in range(4):
                parts[index] += row[index + 1]
        return parts

    def added_mw(self, name):
        return self.macro_mw.get(self.rows[name][0], 0.0)

    def std_total_w(self):
        return sum(self.rows[name][4] for name, group in self.group.items() if group not in ("macro", "block"))

    def macro_total_w(self):
        return sum(self.rows[name][4] + self.added_mw(name) / MW for name in self.instances("macro"))

    def own_total_w(self):
        return self.std_total_w() + self.macro_total_w()


def table(title, headers, rows, note=None):
    text = [[str(cell) for cell in row] for row in rows]
    widths = [max([len(header)] + [len(row[index]) for row in text]) for index, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in text:
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    if note:
        lines += ["", note]
    print("\n".join(lines) + "\n")


def mw(watts):
    return f"{watts * MW:.3f}"


def pct(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def duty(found):
    return f"{found[1]:.3f}" if found else "-"


def by_class(level, block):
    total = level.own_total_w() + sum(block_total_w(block) for _ in level.instances("block")) if block else level.own_total_w()
    rows = []
    tree = level.instances("clock")
    clock_pins = sum(level.clock_pin_w.values())
    parts = level.parts(tree)
    rows.append(["clock tree and gates", len(tree), mw(parts[0]), mw(parts[1]), mw(parts[2]), mw(parts[3]), pct(parts[3], total)])
    rows.append(["register clock pins (estimate)", "-", mw(clock_pins), "-", "-", mw(clock_pins), pct(clock_pins, total)])
    sequential = level.instances("sequential")
    parts = level.parts(sequential)
    rest = parts[3] - clock_pins
    rows.append(["sequential, rest", len(sequential), mw(parts[0] - clock_pins), mw(parts[1]), mw(parts[2]), mw(rest), pct(rest, total)])
    combinational = level.instances("combinational")
    parts = level.parts(combinational)
    rows.append(["combinational", len(combinational), mw(parts[0]), mw(parts[1]), mw(parts[2]), mw(parts[3]), pct(parts[3], total)])
    macros = level.instances("macro")
    parts = level.parts(macros)
    rows.append(["macro, Liberty", len(macros), mw(parts[0]), mw(parts[1]), mw(parts[2]), mw(parts[3]), pct(parts[3], total)])
    added = sum(level.added_mw(name) for name in macros) / MW
    if added:
        rows.append(["macro, power.macro_mw", "-", "-", "-", "-", mw(added), pct(added, total)])
    if block:
        copies = len(level.instances("block"))
        parts = [copies * value for value in block.parts(list(block.group))]
        each = block_total_w(block)
        rows.append([f"macro, {block.name} x {copies} (own run)", copies, mw(parts[0]), mw(parts[1]), mw(parts[2]),
                     mw(copies * each), pct(copies * each, total)])
    rows.append(["total", "", "", "", "", mw(total), "100.0"])
    note = ("The clock tree and gates are the cells on the paths from the clock ports to the clock pins (buffers, inverters and "
            "clock gates). The register clock pins are estimated from registers whose data pins did not toggle in the window: "
            "their internal power per clock edge, by cell, times each register's clock pin density. The rest of the registers' "
            "internal power and all of their switching and leakage stay under sequential. A macro's own clock pin power cannot "
            "be separated from its access power and stays under macro.")
    if level.report:
        figures = level.report["figures"]
        note += (f"\n\nSign-off's groups for this run: clock {figures.get('clock_power_mw', 0):.3f}, sequential "
                 f"{figures.get('sequential_power_mw', 0):.3f}, combinational {figures.get('combinational_power_mw', 0):.3f}, "
                 f"macro {figures.get('macro_power_mw', 0):.3f}, total {figures.get('power_mw', 0):.3f} mW.")
    missing = [name for name in level.registers if name not in level.clock_pin_w]
    if missing:
        note += f" {len(missing)} registers are of a cell with no quiet sample, so their clock pins stay under sequential."
    table(f"Power by class ({level.name}, mW)", ["class", "cells", "internal", "switching", "leakage", "total", "share %"], rows, note)
    energy_rows = [[cell, level.edge_samples[cell], f"{energy * 1e15:.2f}"] for cell, energy in sorted(level.edge_energy.items())]
    table("Register clock pin energy (quiet registers)", ["cell", "samples", "fJ per clock toggle"], energy_rows)


def block_total_w(block):
    return block.own_total_w() if block else 0.0


def by_unit(level, block, count):
    total = level.own_total_w() + (len(level.instances("block")) * block_total_w(block) if block else 0.0)
    units = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0.0])
    for name, group in level.group.items():
        row = level.rows[name]
        added = level.added_mw(name) / MW
        if group == "block":
            added += block_total_w(block)
        for unit, weight in level.share[name].items():
            entry = units[unit]
            entry[0] += weight
            for index in range(3):
                entry[index + 1] += weight * row[index + 1]
            entry[4] += weight * (row[4] + added)
    ranked = sorted(units.items(), key=lambda item: -item[1][4])
    rows = []
    for unit, entry in ranked[:count]:
        rows.append([unit, f"{entry[0]:.0f}", mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(entry[4]), pct(entry[4], total)])
    rest = ranked[count:]
    if rest:
        sums = [sum(entry[index] for _, entry in rest) for index in range(5)]
        rows.append([f"other {len(rest)} units", f"{sums[0]:.0f}", mw(sums[1]), mw(sums[2]), mw(sums[3]), mw(sums[4]), pct(sums[4], total)])
    rows.append(["total", f"{sum(entry[0] for entry in units.values()):.0f}", "", "", "", mw(total), "100.0"])
    note = ("A unit is the first level of an instance's name. Cells with flat names (clock tree, hold and repair buffers) are "
            "shared out over the units whose cell pins they reach through other flat cells, in proportion to those pins, so "
            "cell counts can be fractions. '(ports)' is what drives output ports, 'NAME pins' what drives a macro's pins. "
            "Macro power includes power.macro_mw")
    note += f", and each {block.name} counts with its own run's {block_total_w(block) * MW:.3f} mW." if block else "."
    table(f"Power by unit ({level.name}, mW)", ["unit", "cells", "internal", "switching", "leakage", "total", "share %"], rows, note)


def clock_tree(level, block):
    total = level.own_total_w() + (len(level.instances("block")) * block_total_w(block) if block else 0.0)
    tree = level.instances("clock")
    kinds = collections.defaultdict(list)
    for name in tree:
        cell = level.cell(name)
        if cell.gate:
            kind = "clock gates"
        elif cell.buffer_input():
            kind = "inverters" if cell.inverting() else "buffers"
        else:
            kind = "other"
        kinds[kind].append(name)
    rows = []
    for kind in ("buffers", "inverters", "clock gates", "other"):
        if kinds[kind]:
            parts = level.parts(kinds[kind])
            rows.append([kind, len(kinds[kind]), mw(parts[0]), mw(parts[1]), mw(parts[2]), mw(parts[3]), pct(parts[3], total)])
    parts = level.parts(tree)
    rows.append(["clock tree", len(tree), mw(parts[0]), mw(parts[1]), mw(parts[2]), mw(parts[3]), pct(parts[3], total)])
    table(f"Clock tree cells ({level.name}, mW, share of the level's total)",
          ["kind", "count", "internal", "switching", "leakage", "total", "share %"], rows)
    cells = collections.defaultdict(list)
    for name in tree:
        cells[level.rows[name][0]].append(name)
    rows = []
    for cell, names in sorted(cells.items(), key=lambda item: -level.parts(item[1])[3]):
        parts = level.parts(names)
        rows.append([cell, len(names), mw(parts[3]), pct(parts[3], level.parts(tree)[3])])
    table(f"Clock tree cells by type ({level.name})", ["cell", "count", "total mW", "share of tree %"], rows)
    roots = collections.defaultdict(list)
    for name in tree:
        root = None
        for pin in level.cell(name).outputs():
            net = level.net_of(name, pin)
            root = level.root.get(net) or root
        roots[root or "?"].append(name)
    rows = []
    for root, names in sorted(roots.items()):
        parts = level.parts(names)
        found = level.activity.get(root)
        rows.append([root, len(names), mw(parts[3]), f"{found[0] / 2e6:.1f}" if found else "-"])
    table(f"Clock tree cells by clock ({level.name})", ["clock port", "cells", "total mW", "port MHz"], rows)


def hold_cells(level, block):
    total = level.own_total_w() + (len(level.instances("block")) * block_total_w(block) if block else 0.0)
    hold = [name for name in level.group if name.startswith("hold")]
    parts = level.parts(hold)
    rows = [["hold*", len(hold), mw(parts[0]), mw(parts[1]), mw(parts[2]), mw(parts[3]), pct(parts[3], total)]]
    cells = collections.Counter(level.rows[name][0] for name in hold)
    units = collections.defaultdict(float)
    counts = collections.defaultdict(float)
    for name in hold:
        for unit, weight in level.share[name].items():
            units[unit] += weight * level.rows[name][4]
            counts[unit] += weight
    for unit, watts in sorted(units.items(), key=lambda item: -item[1])[:8]:
        rows.append([f"  serving {unit}", f"{counts[unit]:.0f}", "", "", "", mw(watts), pct(watts, total)])
    note = "Cells: " + ", ".join(f"{cell} {count}" for cell, count in cells.most_common()) + "." if cells else None
    table(f"Hold cells ({level.name}, mW)", ["cells", "count", "internal", "switching", "leakage", "total", "share %"], rows, note)


def flat_cells(level, block):
    total = level.own_total_w() + (len(level.instances("block")) * block_total_w(block) if block else 0.0)
    kinds = collections.defaultdict(list)
    for name, group in level.group.items():
        if "." in name or group in ("macro", "block") or name.startswith("spare"):
            continue
        prefix = re.match(r"[A-Za-z]*(?:_[A-Za-z]+)*", name).group() or "_N_"
        kinds[prefix].append(name)
    rows = []
    for prefix, names in sorted(kinds.items(), key=lambda item: -level.parts(item[1])[3]):
        groups = collections.Counter(level.group[name] for name in names)
        parts = level.parts(names)
        rows.append([prefix, len(names), ", ".join(f"{group} {count}" for group, count in groups.most_common()),
                     mw(parts[0]), mw(parts[1]), mw(parts[2]), mw(parts[3]), pct(parts[3], total)])
    table(f"Cells with flat names ({level.name}, mW)", ["name", "count", "class", "internal", "switching", "leakage", "total",
                                                         "share %"], rows,
          "These are shared out over units in the table by unit. Clock tree buffers are named clkbuf, hold buffers hold, "
          "and the timing and slew repair buffers rebuffer, load_slew and split.")


def pattern_of(name):
    return re.sub(r"\d+", "#", name)


def clock_gates(level, each, count):
    behind = collections.defaultdict(list)
    for name in level.registers:
        clock = level.clock_pin_of.get(name)
        gate = level.nearest_gate.get(clock[1]) if clock else None
        behind[gate].append(name)
    parent = {}
    for gate in level.gates:
        clock = level.clock_pin_of.get(gate)
        parent[gate] = level.nearest_gate.get(clock[1]) if clock else None

    def all_behind(gate):
        found = len(behind.get(gate, []))
        for child, above in parent.items():
            if above == gate:
                found += all_behind(child)
        return found

    rows = []
    if each:
        for gate in sorted(level.gates):
            registers = behind.get(gate, [])
            rows.append([gate, parent.get(gate) or "-", len(registers), all_behind(gate), duty(level.density(gate, "ENA")),
                         mw(level.parts(registers)[3]), mw(sum(level.clock_pin_w.get(name, 0.0) for name in registers))])
        headers = ["clock gate", "gated by", "registers", "all below", "enable duty", "registers mW", "clock pins mW"]
    else:
        groups = collections.defaultdict(list)
        for gate in level.gates:
            groups[pattern_of(gate)].append(gate)
        for pattern, gates in sorted(groups.items()):
            registers = [name for gate in gates for name in behind.get(gate, [])]
            duties = [level.density(gate, "ENA") for gate in gates]
            duties = [found[1] for found in duties if found]
            spread = "-" if not duties else f"{duties[0]:.3f}" if len(duties) == 1 else \
                f"{min(duties):.3f} / {statistics.mean(duties):.3f} / {max(duties):.3f}"
            above = sorted({pattern_of(parent[gate]) for gate in gates if parent.get(gate)}) or ["-"]
            rows.append([pattern, len(gates), ", ".join(above), len(registers), spread,
                         mw(level.parts(registers)[3]), mw(sum(level.clock_pin_w.get(name, 0.0) for name in registers))])
        headers = ["clock gates", "count", "gated by", "registers", "enable duty (min / mean / max)", "registers mW",
                   "clock pins mW"]
    note = ("Registers are counted behind the nearest gate on their clock path, through buffers and inverters. The enable duty "
            "is the fraction of the window in which the gate's ENA pin was high.")
    table(f"Clock gates ({level.name})", headers, rows, note)

    ungated = behind.get(None, [])
    units = collections.defaultdict(list)
    for name in ungated:
        units[level.unit_of_name(name) or "(flat)"].append(name)
    rows = []
    for unit, names in sorted(units.items(), key=lambda item: -level.parts(item[1])[3]):
        rates = [change_rate(level, name) for name in names if level.clock_density[name] > 0]
        quiet = [name for name in names if level.clock_density[name] > 0 and change_rate(level, name) < 0.1]
        rows.append([unit, len(names), mw(level.parts(names)[3]), mw(sum(level.clock_pin_w.get(name, 0.0) for name in names)),
                     f"{statistics.mean(rates):.3f}" if rates else "-", len(quiet),
                     mw(sum(level.clock_pin_w.get(name, 0.0) for name in quiet))])
    parts = level.parts(ungated)
    quiet = [name for name in ungated if level.clock_density[name] > 0 and change_rate(level, name) < 0.1]
    rows.append(["total", len(ungated), mw(parts[3]), mw(sum(level.clock_pin_w.get(name, 0.0) for name in ungated)), "", len(quiet),
                 mw(sum(level.clock_pin_w.get(name, 0.0) for name in quiet))])
    note = (f"{len(ungated)} of {len(level.registers)} registers have no clock gate on their clock path. The output changes per "
            "clock cycle are the output pin's toggles over the rising clock edges in the window, which is a lower bound for "
            "the duty of any enable that could gate them. 'below 0.1' counts the registers whose output changed in fewer than "
            "one cycle in ten.")
    table(f"Registers behind no clock gate ({level.name}, by unit)",
          ["unit", "registers", "total mW", "clock pins mW", "output changes per cycle", "below 0.1", "their clock pins mW"], rows, note)
    idle_clocks(level, count)


def change_rate(level, name):
    delivered = level.clock_density[name] / 2
    return min(1.0, level.q_density[name] / delivered) if delivered else 0.0


# clock pin power spent on cycles in which a register kept its value
def idle_clocks(level, count):
    root_density = {}
    groups = collections.defaultdict(list)
    for name in level.registers:
        if name in level.clock_pin_w:
            groups[re.sub(r"\[\d+\]", "[#]", name)].append(name)
    rows = []
    for pattern, names in groups.items():
        pins = sum(level.clock_pin_w[name] for name in names)
        idle = sum(level.clock_pin_w[name] * (1 - change_rate(level, name)) for name in names)
        clock = level.clock_pin_of[names[0]]
        root = level.root.get(clock[1])
        root_density[root] = level.activity.get(root, (0, 0))[0]
        share = statistics.mean(level.clock_density[name] for name in names) / root_density[root] if root_density[root] else 0.0
        rows.append((idle, [pattern, len(names), f"{share:.3f}", f"{statistics.mean(change_rate(level, name) for name in names):.3f}",
                            mw(pins), mw(idle)]))
    rows.sort(key=lambda row: -row[0])
    shown = [row for _, row in rows[:count]]
    rest = rows[count:]
    if rest:
        shown.append([f"other {len(rest)} groups", sum(row[1] for _, row in rest), "", "",
                      mw(sum(float(row[4]) for _, row in rest) / MW), mw(sum(idle for idle, _ in rest))])
    shown.append(["total", sum(row[1] for _, row in rows), "", "", mw(sum(float(row[4]) for _, row in rows) / MW),
                  mw(sum(idle for idle, _ in rows))])
    note = ("A group is a register name with its indices taken out. Clock duty is the clock edges that reach the group over "
            "those of its clock port. Idle clock pins is the estimated clock pin power on the cycles in which the register's "
            "output did not change, which is what a perfect enable would save before the gate's own power.")
    table(f"Clock pin power on unchanged cycles ({level.name}, top {count} register groups, mW)",
          ["register group", "registers", "clock duty", "output changes per cycle", "clock pins", "idle clock pins"], shown, note)

    kinds = collections.defaultdict(list)
    for name in level.clock_pin_w:
        kinds["with an enable (DFFE)" if re.search(r"\$_S?DFFE_", name) else "without"].append(name)
    rows = []
    for kind, names in sorted(kinds.items()):
        rows.append([kind, len(names), mw(sum(level.clock_pin_w[name] for name in names)),
                     mw(sum(level.clock_pin_w[name] * (1 - change_rate(level, name)) for name in names))])
    table(f"Clock pin power on unchanged cycles by register kind ({level.name}, mW)",
          ["registers", "count", "clock pins", "idle clock pins"], rows,
          "Registers with an enable are those that synthesis named $_DFFE_ or $_SDFFE_ and built with a hold multiplexer.")


def threshold_voltage(level):
    cells = [name for name, group in level.group.items() if group not in ("macro", "block")]
    by_vt = collections.defaultdict(list)
    for name in cells:
        by_vt[vt_of(level.rows[name][0]) or "other"].append(name)
    rvt_mean = collections.defaultdict(list)
    for name in by_vt.get("RVT", []):
        rvt_mean[base_cell(level.rows[name][0])].append(level.rows[name][3])
    rvt_mean = {cell: statistics.mean(values) for cell, values in rvt_mean.items()}
    leakage = sum(level.rows[name][3] for name in cells)
    macro_leakage = sum(level.rows[name][3] for name in level.instances("macro"))
    rows = []
    for vt in ("RVT", "LVT", "SLVT", "other"):
        names = by_vt.get(vt, [])
        if not names:
            continue
        watts = sum(level.rows[name][3] for name in names)
        known = [name for name in names if base_cell(level.rows[name][0]) in rvt_mean]
        as_rvt = sum(rvt_mean[base_cell(level.rows[name][0])] for name in known)
        known_watts = sum(level.rows[name][3] for name in known)
        rows.append([vt, len(names), pct(len(names), len(cells)), mw(watts), pct(watts, leakage),
                     "-" if vt == "RVT" else f"{len(known)}", "-" if vt == "RVT" else mw(known_watts - as_rvt)])
    rows.append(["standard cells", len(cells), "100.0", mw(leakage), "100.0", "", ""])
    note = (f"Macros leak a further {mw(macro_leakage)} mW. The RVT saving is, for the LVT and SLVT cells whose cell type "
            "also appears as RVT in this level, their leakage less the mean leakage of that RVT type: the bound for swapping "
            "every such cell, whatever its slack.")
    table(f"Leakage by threshold voltage ({level.name}, standard cells, mW)",
          ["Vt", "cells", "cells %", "leakage", "leakage %", "cells with an RVT twin", "saving if RVT"], rows, note)


def macros(level):
    rows = []
    for name in sorted(level.instances("macro")):
        row = level.rows[name]
        cell = level.cell(name)
        enables = [f"{pin} {duty(level.density(name, pin))}" for pin in sorted(cell.inputs())
                   if pin not in cell.buses and pin not in cell.clock_pins and ENABLE_PIN.match(pin)]
        clocks = [level.density(name, pin) for pin in sorted(cell.clock_pins)]
        clock_mhz = max((found[0] for found in clocks if found), default=0.0) / 2e6
        rows.append([name, row[0], mw(row[1]), mw(row[2]), mw(row[3]), f"{level.added_mw(name):.3f}",
                     mw(row[4] + level.added_mw(name) / MW), f"{clock_mhz:.0f}", ", ".join(enables) or "-"])
    if rows:
        table(f"Macros ({level.name}, mW)", ["instance", "cell", "internal", "switching", "leakage", "macro_mw", "total",
                                              "clock MHz", "enable duty"], rows,
              "Clock MHz is rising edges per microsecond at the macro's clock pin in the window.")


def rollup(level, block):
    copies = len(level.instances("block"))
    rows = []
    total = level.own_total_w() + copies * block_total_w(block)

    def add(label, count, parts, added=0.0):
        rows.append([label, count, mw(parts[0]), mw(parts[1]), mw(parts[2]), mw(added), mw(parts[3] + added),
                     pct(parts[3] + added, total)])

    for owner, scale, source in ((level.name, 1, level), (f"{copies} x {block.name}", copies, block)):
        names = source.instances("clock")
        add(f"{owner} clock tree and gates", scale * len(names), [scale * value for value in source.parts(names)])
        clock_pins = scale * sum(source.clock_pin_w.values())
        add(f"{owner} register clock pins (estimate)", "-", [clock_pins, 0.0, 0.0, clock_pins])
        names = source.instances("sequential")
        parts = [scale * value for value in source.parts(names)]
        add(f"{owner} sequential, rest", scale * len(names), [parts[0] - clock_pins, parts[1], parts[2], parts[3] - clock_pins])
        names = source.instances("combinational")
        add(f"{owner} combinational", scale * len(names), [scale * value for value in source.parts(names)])
        names = source.instances("macro")
        kinds = collections.Counter(source.rows[name][0] for name in names)
        add(f"{owner} SRAMs ({', '.join(f'{count} {cell}' for cell, count in sorted(kinds.items()))})", scale * len(names),
            [scale * value for value in source.parts(names)], scale * sum(source.added_mw(name) for name in names) / MW)
    rows.append(["whole design", "", "", "", "", "", mw(total), "100.0"])
    standard = level.std_total_w() + copies * block.std_total_w()
    sram = total - standard
    note = (f"Standard cells {mw(standard)} mW ({pct(standard, total)}%), SRAMs {mw(sram)} mW ({pct(sram, total)}%). "
            f"{level.name}: {level.folder}; {block.name}: {block.folder}.")
    if level.report:
        note += f" Sign-off's total for {level.name} is {level.report['figures'].get('power_mw', 0):.3f} mW"
        counted = [re.search(r"each (\S+) counts with the ([\d.]+) mW", text) for text in level.report["notes"]]
        counted = [found for found in counted if found]
        note += f", with each {counted[0].group(1)} at {counted[0].group(2)} mW." if counted else "."
    table("Whole design (mW)", ["part", "cells", "internal", "switching", "leakage", "macro_mw", "total", "share %"], rows, note)


# the table, macro_mw and blocks must add up to sign-off's own total
def check_report(level, block):
    if not level.report or "power_mw" not in level.report["figures"]:
        return "no report.json, so the total is not compared with sign-off's"
    expected = level.report["figures"]["power_mw"]
    own = level.own_total_w() * MW
    counted = [re.search(r"each (\S+) counts with the ([\d.]+) mW", text) for text in level.report["notes"]]
    counted = {found.group(1): float(found.group(2)) for found in counted if found}
    blocks = 0.0
    tolerance = 1e-3 * expected
    for name in level.instances("block"):
        cell = level.rows[name][0]
        if cell not in counted:
            fail(f"{level.folder}/report.json states no power for the block {cell}")
        blocks += counted[cell]
        tolerance += 5e-4 * counted[cell]
    if abs(own + blocks - expected) > tolerance:
        fail(f"{level.folder}: the table with power.macro_mw gives {own + blocks:.3f} mW, sign-off's report {expected:.3f} mW; "
             "check the --macro-mw values")
    return f"the table with power.macro_mw gives {own + blocks:.3f} mW against sign-off's {expected:.3f} mW"


def header(level, block, checks):
    figures = level.report["figures"] if level.report else {}
    window = [text for text in (level.report or {}).get("notes", []) if "counted from" in text]
    run = [item.get("text", "") for item in (level.report or {}).get("items", []) if item.get("name") == "total"]
    print(f"{level.name}: {level.folder}")
    print(f"netlist {level.netlist.path}, {len(level.group)} cells with power, {len(level.physical)} fill and tap cells")
    if run:
        print(f"run: {run[0]}")
    if "workload_ns" in figures:
        print(f"window: {window[0] if window else 'the whole run'}, {figures['workload_ns']:.0f} ns")
    print("clocks: " + ", ".join(f"{root} {level.activity.get(root, (0, 0))[0] / 2e6:.1f} MHz" for root in level.clock_roots))
    for line in checks:
        print(f"check: {line}")
    print()


def main():
    parser = argparse.ArgumentParser(description="power of one level's sign-off run by class, unit, clock gate and Vt")
    parser.add_argument("folder", help="the level's sign-off folder (power/instances.tsv, power/power.tcl, activity/activity.tcl)")
    parser.add_argument("netlist", help="the level's final netlist")
    parser.add_argument("--block", nargs=2, metavar=("FOLDER", "NETLIST"),
                        help="sign-off folder and final netlist of the hardened block placed in this level")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="power.macro_mw of the sign-off configuration, added to each instance of CELL")
    parser.add_argument("--units", type=int, default=15, help="units listed before the rest")
    parser.add_argument("--each-gate", action="store_true", help="list every clock gate, not one row per name pattern")
    arguments = parser.parse_args()

    try:
        macro_mw = {}
        for entry in arguments.macro_mw:
            cell, _, value = entry.partition("=")
            try:
                macro_mw[cell] = float(value)
            except ValueError:
                fail(f"--macro-mw {entry}: expected CELL=MW")
        block = None
        if arguments.block:
            block = Level(arguments.block[0], arguments.block[1], macro_mw, set())
        level = Level(arguments.folder, arguments.netlist, macro_mw, {block.name} if block else set())
        if block and not level.instances("block"):
            fail(f"{arguments.netlist} has no instance of {block.name}")
        if not block and any(not level.cell(name).memory for name in level.instances("macro")):
            fail("this level holds hardened blocks, whose power is their own run's: give --block")
        used = {level.rows[name][0] for name in level.instances("macro")}
        if block:
            used |= {block.rows[name][0] for name in block.instances("macro")}
        if unknown := sorted(set(macro_mw) - used):
            fail(f"--macro-mw names {', '.join(unknown)}, which is no macro of the levels given")

        checks = [check_report(level, block)]
        if block:
            checks.append(f"{block.name}: {check_report(block, None)}")
        header(level, block, checks)
        by_class(level, block)
        by_unit(level, block, arguments.units)
        clock_tree(level, block)
        hold_cells(level, block)
        flat_cells(level, block)
        clock_gates(level, arguments.each_gate, arguments.units)
        threshold_voltage(level)
        macros(level)
        if block:
            rollup(level, block)
    except Failure as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
