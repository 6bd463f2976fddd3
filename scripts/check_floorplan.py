#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# targets by level
TARGETS = {
    "rdo_lane": {
        "utilization": (0.52, 0.60),
        "aspect": 2.0,
        "sides": [("ring_in_*", "west"), ("ring_out_*", "east"), ("*", "north")],
        "macros": {"fakeregfile_128x64": 2, "fakeram_256x64": 2},
        "chains": 12,
        "chain_ports": 0,
        "chain_limit": 600,
        "scan_enable_fanout": 64,
        "unscanned": ["*reset_sync*", "spare*_dff*"],
    },
    "orford_rdo": {
        "utilization": (0.30, 0.75),
        "outline": ((370.0, 420.0), (180.0, 200.0)),
        "sides": [("in_*", "west"), ("out_*", "east"), ("*", "north")],
        "macros": {"fakeram_256x128": 4, "rdo_lane": 4},
        "chains": 20,
        "chain_ports": 0,
        "lane_chains": 12,
        "chain_limit": 600,
        "lane_gap": 12.0,
        "scan_enable_fanout": 64,
        "unscanned": ["*u_reset_sync*", "*u_ring_reset_sync*", "spare*_dff*"],
    },
}

FLOP_PATTERN = re.compile(r"^DFF|^DHL|^DLL|^ASYNC")
SCAN_PATTERN = re.compile(r"^SDF")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")


class Failure(Exception):
    pass


def fnmatch(pattern, name):
    regex = "^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$"
    return re.match(regex, name) is not None


# every global of the settings, as a list of words
def read_settings(path):
    script = (
        "source {%s}\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {[array exists ::$name] || [string match tcl* $name] || $name in {argv argv0 argc env auto_path errorInfo errorCode}} continue\n"
        "  puts \"$name\\t[join [string map {\\n { }} [set ::$name]] \\x1f]\"\n"
        "}\n" % path
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise Failure("settings %s: %s" % (path, result.stderr.strip()))
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.split("\x1f") if value else []
    return settings


def read_limits(level):
    path = os.path.join(ROOT, "signoff", level + ".limits.toml")
    limits = {}
    section = ""
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("["):
                section = line.strip("[]")
            elif "=" in line and section == "routing":
                key, value = [part.strip() for part in line.split("=", 1)]
                limits[key] = value.strip('"')
    for key in ("top_layer", "top_supply_layer"):
        if key not in limits:
            raise Failure("%s has no [routing] %s" % (path, key))
    return limits


def read_lef(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            macro = pin = None
            in_obs = False
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"pins": {}, "class": ""}
                    cells[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": "", "use": "SIGNAL", "rects": []}
                    macro["pins"][words[1]] = pin
                elif words[0] == "OBS":
                    in_obs = True
                elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif words[0] == "END" and len(words) == 1 and in_obs:
                    in_obs = False
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and words[0] == "RECT" and not in_obs:
                    pin["rects"].append(tuple(float(value) for value in words[1:5]))
    return cells


def def_statements(path):
    with open(path) as handle:
        text = handle.read()
    sections = {}
    header = {}
    for match in re.finditer(r"^(UNITS DISTANCE MICRONS|DIEAREA)\s+(.*?);", text, re.M):
        header[match.group(1)] = match.group(2)
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|REGIONS|GROUPS) \d+ ;\n(.*?)^END \1", text, re.M | re.S):
        statements = [part.strip() for part in re.split(r"^\s*- ", match.group(2), flags=re.M) if part.strip()]
        sections[match.group(1)] = statements
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)
    if "UNITS DISTANCE MICRONS" not in header or "DIEAREA" not in header:
        raise Failure("%s: no UNITS or DIEAREA" % path)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in sections:
            raise Failure("%s: no %s section" % (path, name))
    return header, sections, rows


def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path, cells):
        self.path = path
        header, sections, rows = def_statements(path)
        self.scale = float(header["UNITS DISTANCE MICRONS"])
        numbers = [float(value) / self.scale for value in re.findall(r"-?\d+", header["DIEAREA"])]
        self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        self.rows = sorted({float(y) / self.scale for _, y in rows})
        self.components = {}
        for statement in sections["COMPONENTS"]:
            words = statement.split()
            name, master = unescape(words[0]), words[1]
            if master not in cells:
                raise Failure("component %s: cell %s is in no LEF given" % (name, master))
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if place is None:
                raise Failure("component %s is not placed" % name)
            x, y = float(place.group(2)) / self.scale, float(place.group(3)) / self.scale
            width, height = cells[master]["size"]
            if place.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.components[name] = {"master": master, "x": x, "y": y, "w": width, "h": height,
                                     "orient": place.group(4)}
        self.pins = {}
        for statement in sections["PINS"]:
            words = statement.split()
            name = unescape(words[0])
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            direction = re.search(r"\+ DIRECTION (\S+)", statement)
            self.pins[name] = {
                "direction": direction.group(1) if direction else "",
                "layer": layer.group(1) if layer else None,
                "x": float(place.group(2)) / self.scale if place else None,
                "y": float(place.group(3)) / self.scale if place else None,
                "use": use.group(1) if use else "SIGNAL",
                "net": unescape(re.search(r"\+ NET (\S+)", statement).group(1)),
            }
        self.nets = {}
        self.net_of = {}
        for statement in sections["NETS"]:
            name = unescape(statement.split()[0])
            members = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]
            self.nets[name] = members
            for inst, pin in members:
                if inst == "PIN":
                    self.net_of[("PIN", pin)] = name
                else:
                    self.net_of[(inst, pin)] = name
        self.regions = sections.get("REGIONS", [])

    def area(self):
        return (self.die[2] - self.die[0]) * (self.die[3] - self.die[1])


def edge_of(design, x, y):
    x0, y0, x1, y1 = design.die
    distances = {"west": abs(x - x0), "east": abs(x1 - x), "south": abs(y - y0), "north": abs(y1 - y)}
    return min(distances, key=distances.get)


# the side of a placed macro that its signal pins lie on
def pin_facing(cell, orient):
    width, height = cell["size"]
    xs, ys = [], []
    for pin in cell["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for rect in pin["rects"]:
            xs.append((rect[0] + rect[2]) / 2 - width / 2)
            ys.append((rect[1] + rect[3]) / 2 - height / 2)
    if not xs:
        raise Failure("macro has no signal pins in its LEF")
    dx, dy = sum(xs) / len(xs), sum(ys) / len(ys)
    flips = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}
    if orient not in flips:
        return "turned (%s)" % orient
    dx, dy = dx * flips[orient][0], dy * flips[orient][1]
    if abs(dx) >= abs(dy):
        return "east" if dx > 0 else "west"
    return "north" if dy > 0 else "south"


class Checker:
    def __init__(self, level, design, cells, settings, limits):
        self.level = level
        self.design = design
        self.cells = cells
        self.settings = settings
        self.limits = limits
        self.target = TARGETS[level]
        self.failures = []
        self.figures = []

    def fail(self, text):
        self.failures.append(text)

    def figure(self, text):
        self.figures.append(text)

    def setting(self, name):
        if name not in self.settings:
            raise Failure("settings have no %s" % name)
        return self.settings[name]

    def macros(self):
        return {name: item for name, item in self.design.components.items()
                if self.cells[item["master"]]["class"] == "BLOCK"}

    def check_outline(self):
        x0, y0, x1, y1 = self.design.die
        width, height = x1 - x0, y1 - y0
        self.figure("outline %.3f x %.3f um" % (width, height))
        if "aspect" in self.target:
            aspect = height / width
            if abs(aspect - self.target["aspect"]) > 0.01 * self.target["aspect"]:
                self.fail("outline height over width is %.3f, not %.1f" % (aspect, self.target["aspect"]))
        if "outline" in self.target:
            (wide_low, wide_high), (tall_low, tall_high) = self.target["outline"]
            if not (wide_low <= width <= wide_high and tall_low <= height <= tall_high):
                self.fail("outline %.1f x %.1f um is outside %s" % (width, height, self.target["outline"]))
        used = 0.0
        for item in self.design.components.values():
            if re.match(r"^(FILLER|DECAP)", item["master"]):
                continue
            used += item["w"] * item["h"]
        utilization = used / self.design.area()
        self.figure("utilization %.1f%%" % (100 * utilization))
        low, high = self.target["utilization"]
        if not low <= utilization <= high:
            self.fail("utilization %.1f%% is outside %.0f%% to %.0f%%" % (100 * utilization, 100 * low, 100 * high))

    def check_layers(self):
        signal = self.setting("signal_layers")[0]
        top = signal.split("-")[-1]
        if top != self.limits["top_layer"]:
            self.fail("signal layers %s end on %s, the limit is %s" % (signal, top, self.limits["top_layer"]))
        supply = self.setting("supply_pin_layer")[0]
        if supply != self.limits["top_supply_layer"]:
            self.fail("supply pins on %s, the limit is %s" % (supply, self.limits["top_supply_layer"]))
        highest = int(self.limits["top_layer"].lstrip("M"))
        for name, pin in self.design.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                if pin["layer"] != supply:
                    self.fail("supply pin %s is on %s, not %s" % (name, pin["layer"], supply))
            elif pin["layer"] is None or int(pin["layer"].lstrip("M")) > highest:
                self.fail("pin %s is on layer %s, above %s" % (name, pin["layer"], self.limits["top_layer"]))
        for supply_net in ("VDD", "VSS"):
            if not any(pin["net"] == supply_net for pin in self.design.pins.values()):
                self.fail("no supply pin on %s" % supply_net)

    def check_pins(self):
        for name, pin in self.design.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["x"] is None:
                self.fail("pin %s is not placed" % name)
                continue
            side = edge_of(self.design, pin["x"], pin["y"])
            wanted = next(edge for pattern, edge in self.target["sides"] if fnmatch(pattern, name))
            if side != wanted:
                self.fail("pin %s is on the %s edge, not the %s edge" % (name, side, wanted))

    def check_macros(self):
        macros = self.macros()
        counts = {}
        for item in macros.values():
            counts[item["master"]] = counts.get(item["master"], 0) + 1
        if counts != self.target["macros"]:
            self.fail("macros %s, expected %s" % (counts, self.target["macros"]))
        halo = float(self.setting("macro_halo")[0])
        x0, y0, x1, y1 = self.design.die
        centre = (x0 + x1) / 2
        for name, item in sorted(macros.items()):
            if item["x"] < x0 or item["y"] < y0 or item["x"] + item["w"] > x1 + 1e-6 or item["y"] + item["h"] > y1 + 1e-6:
                self.fail("macro %s lies outside the die" % name)
        for cell_name, item in self.design.components.items():
            if cell_name in macros:
                continue
            for name, macro in macros.items():
                if (item["x"] < macro["x"] + macro["w"] + halo - 1e-6 and item["x"] + item["w"] > macro["x"] - halo + 1e-6
                        and item["y"] < macro["y"] + macro["h"] + halo - 1e-6 and item["y"] + item["h"] > macro["y"] - halo + 1e-6):
                    self.fail("cell %s lies in the %.1f um keep-out of %s" % (cell_name, halo, name))
        if self.level == "rdo_lane":
            for name, item in sorted(macros.items()):
                west = abs(item["x"] - x0) < 1e-3
                east = abs(item["x"] + item["w"] - x1) < 1e-3
                if not (west or east):
                    self.fail("macro %s is not flush with the west or east edge" % name)
                facing = pin_facing(self.cells[item["master"]], item["orient"])
                wanted = "east" if item["x"] + item["w"] / 2 < centre else "west"
                if facing != wanted:
                    self.fail("macro %s (%s) has its pins facing %s, not the centre (%s)" % (name, item["orient"], facing, wanted))
            self.check_macro_rows(macros)
        else:
            self.check_top_macros(macros)

    def check_macro_rows(self, macros):
        x0, y0, x1, y1 = self.design.die
        expected = {
            "fakeregfile_128x64": "north",
            "fakeram_256x64": "south",
        }
        for name, item in sorted(macros.items()):
            half = "north" if item["y"] + item["h"] / 2 > (y0 + y1) / 2 else "south"
            if half != expected[item["master"]]:
                self.fail("macro %s (%s) lies in the %s half" % (name, item["master"], half))
            flush = abs(item["y"] + item["h"] - y1) < 1e-3 if half == "north" else abs(item["y"] - y0) < 1e-3
            if not flush:
                self.fail("macro %s is not in the %s corner" % (name, half))

    def check_top_macros(self, macros):
        lanes = sorted((name for name, item in macros.items() if item["master"] == "rdo_lane"),
                       key=lambda name: macros[name]["x"])
        order = [re.sub(r".*u_lane(\d+).*", r"\1", name) for name in lanes]
        if order != ["0", "1", "2", "3"]:
            self.fail("lanes from west to east are %s, not u_lane0 to u_lane3" % lanes)
        x0, y0, x1, y1 = self.design.die
        for previous, name in zip(lanes, lanes[1:]):
            gap = macros[name]["x"] - macros[previous]["x"] - macros[previous]["w"]
            self.figure("channel %s to %s %.2f um" % (previous, name, gap))
            if gap > self.target["lane_gap"] + 1e-6 or gap < 0:
                self.fail("channel between %s and %s is %.2f um, the limit is %.0f" % (previous, name, gap, self.target["lane_gap"]))
        bottoms = {round(macros[name]["y"], 3) for name in lanes}
        if len(bottoms) != 1:
            self.fail("lanes do not stand in one row: %s" % sorted(bottoms))
        for name in lanes:
            if macros[name]["orient"] != "N":
                self.fail("lane %s is placed %s, not R0" % (name, macros[name]["orient"]))
            if macros[name]["y"] > y0 + (y1 - y0) / 4:
                self.fail("lane %s is not along the south edge" % name)
        srams = sorted((name for name, item in macros.items() if item["master"] == "fakeram_256x128"),
                       key=lambda name: (macros[name]["x"], macros[name]["y"]))
        if lanes and srams:
            west_lane = macros[lanes[0]]["x"]
            columns = sorted({round(macros[name]["x"], 3) for name in srams})
            if len(columns) != 2:
                self.fail("field SRAMs stand in %d columns, not 2" % len(columns))
            for name in srams:
                if macros[name]["x"] + macros[name]["w"] > west_lane:
                    self.fail("field SRAM %s is not west of lane 0" % name)
                column = "west" if round(macros[name]["x"], 3) == columns[0] else "east"
                facing = pin_facing(self.cells["fakeram_256x128"], macros[name]["orient"])
                if facing != column:
                    self.fail("field SRAM %s in the %s column faces %s" % (name, column, facing))
        self.check_columns(macros, lanes)

    def check_columns(self, macros, lanes):
        offsets = {}
        for index, lane in enumerate(lanes):
            column = macros[lane]
            members = [item for name, item in self.design.components.items()
                       if re.search(r"u_lane_feed%d[./]" % index, name)]
            if not members:
                self.fail("no cells of u_lane_feed%d" % index)
                continue
            outside = [item for item in members
                       if item["x"] < column["x"] - 1.0 or item["x"] + item["w"] > column["x"] + column["w"] + 1.0
                       or item["y"] < column["y"] + column["h"]]
            if outside:
                self.fail("%d cells of u_lane_feed%d lie outside the band above %s" % (len(outside), index, lane))
            offsets[index] = (sum(item["x"] for item in members) / len(members) - column["x"],
                              sum(item["y"] for item in members) / len(members) - column["y"])
        for index, offset in sorted(offsets.items()):
            self.figure("u_lane_feed%d mean offset from its lane %.1f, %.1f um" % (index, offset[0], offset[1]))

    def check_taps(self):
        reach = float(self.setting("tap_distance")[0])
        if reach > 30.0:
            self.fail("tap distance %.1f um is over the kit's 30 um" % reach)
        taps = {}
        for item in self.design.components.values():
            if item["master"].startswith("TAPCELL"):
                taps.setdefault(round(item["y"], 3), []).append(item["x"] + item["w"] / 2)
        far = 0
        for name, item in self.design.components.items():
            if self.cells[item["master"]]["class"] == "BLOCK" or item["master"].startswith("TAPCELL"):
                continue
            row = taps.get(round(item["y"], 3), [])
            middle = item["x"] + item["w"] / 2
            if not row or min(abs(middle - x) for x in row) > 30.0:
                far += 1
                if far <= 5:
                    self.fail("cell %s is over 30 um from a tap in its row" % name)
        if far > 5:
            self.fail("%d cells in all are over 30 um from a tap" % far)

    def driver(self, net):
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN":
                if self.design.pins[pin]["direction"] == "INPUT":
                    return ("PIN", pin)
                continue
            master = self.cells[self.design.components[inst]["master"]]
            if master["pins"][pin]["direction"] == "OUTPUT":
                return (inst, pin)
        return None

    def clock_root(self, inst):
        net = self.design.net_of.get((inst, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            source = self.driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = self.design.components[source[0]]["master"]
            if master.startswith("ICG"):
                net = self.design.net_of.get((source[0], "CLK"))
            elif PASS_THROUGH.match(master):
                net = self.design.net_of.get((source[0], "A"))
            else:
                return None
        return None

    def through_buffers(self, net):
        for _ in range(16):
            source = self.driver(net) if net else None
            if source is None or source[0] == "PIN":
                return source
            master = self.design.components[source[0]]["master"]
            if not PASS_THROUGH.match(master):
                return source
            net = self.design.net_of.get((source[0], "A"))
        return None

    def check_scan(self):
        target = self.target
        flops = {name: item for name, item in self.design.components.items()
                 if FLOP_PATTERN.match(item["master"]) or SCAN_PATTERN.match(item["master"])}
        unscanned_allowed = target.get("unscanned", [])
        for name, item in sorted(flops.items()):
            if not SCAN_PATTERN.match(item["master"]) and not any(fnmatch(pattern, name) for pattern in unscanned_allowed):
                self.fail("register %s (%s) is no scan cell" % (name, item["master"]))
        scan_cells = {name for name, item in flops.items() if SCAN_PATTERN.match(item["master"])}
        domain = {name: self.clock_root(name) for name in scan_cells}
        expected = []
        for entry in self.setting("scan_chains"):
            clock, count = entry.split()
            expected += [clock] * int(count)
        if len(expected) != target["chains"]:
            self.fail("settings plan %d chains, the target is %d" % (len(expected), target["chains"]))
        on_chain = set()
        lengths = []
        for bit in range(target["chain_ports"], target["chain_ports"] + target["chains"]):
            port_in, port_out = "scan_in[%d]" % bit, "scan_out[%d]" % bit
            if port_in not in self.design.pins or port_out not in self.design.pins:
                self.fail("no port %s or %s" % (port_in, port_out))
                continue
            net = self.design.net_of.get(("PIN", port_in))
            chain = []
            while True:
                if net is None:
                    self.fail("chain %s breaks after %d cells" % (port_in, len(chain)))
                    break
                nexts, ports = self.scan_loads(net)
                if port_out in ports:
                    if nexts:
                        self.fail("chain %s: net %s feeds %s as well as %s" % (port_in, net, nexts, port_out))
                    break
                if len(nexts) != 1:
                    self.fail("chain %s: net %s feeds %d scan inputs after %d cells" % (port_in, net, len(nexts), len(chain)))
                    break
                inst = nexts[0]
                if inst in on_chain:
                    self.fail("chain %s loops through %s" % (port_in, inst))
                    break
                chain.append(inst)
                on_chain.add(inst)
                net = self.design.net_of.get((inst, "QN"))
            lengths.append(len(chain))
            clocks = {domain.get(inst) for inst in chain}
            self.figure("chain %s: %d cells on %s" % (port_in, len(chain), ",".join(sorted(str(clock) for clock in clocks))))
            if len(clocks) > 1:
                self.fail("chain %s mixes clocks %s" % (port_in, sorted(str(clock) for clock in clocks)))
            elif chain and bit - target["chain_ports"] < len(expected) and clocks != {expected[bit - target["chain_ports"]]}:
                self.fail("chain %s runs on %s, the settings give %s" % (port_in, clocks.pop(), expected[bit - target["chain_ports"]]))
            if len(chain) > target["chain_limit"]:
                self.fail("chain %s holds %d cells, over %d" % (port_in, len(chain), target["chain_limit"]))
            if not chain:
                self.fail("chain %s is empty" % port_in)
            elif self.first_stage(chain[-1], domain):
                self.fail("chain %s ends on %s, the first stage of a synchronizer" % (port_in, chain[-1]))
        missing = scan_cells - on_chain
        if missing:
            self.fail("%d scan cells are on no chain, such as %s" % (len(missing), sorted(missing)[0]))
        self.figure("%d chains, longest %d" % (len(lengths), max(lengths) if lengths else 0))
        self.check_lane_chains()
        enable = self.setting("scan_enable")[0]
        net = self.design.net_of.get(("PIN", enable))
        fanout = len(self.design.nets.get(net, [])) - 1 if net else 0
        self.figure("%s port net fanout %d" % (enable, fanout))
        if fanout > target["scan_enable_fanout"]:
            self.fail("%s drives %d pins with no buffer tree" % (enable, fanout))

    # scan inputs and ports behind buffers and inverters
    def scan_loads(self, net):
        scan_inputs, ports = [], []
        todo, seen = [net], set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.design.nets.get(net, []):
                if inst == "PIN":
                    if self.design.pins[pin]["use"] == "SIGNAL" and self.driver(net) != ("PIN", pin):
                        ports.append(pin)
                elif pin == "SI":
                    scan_inputs.append(inst)
                elif pin == "A" and PASS_THROUGH.match(self.design.components[inst]["master"]):
                    output = self.design.net_of.get((inst, "Y"))
                    if output:
                        todo.append(output)
        return scan_inputs, ports

    # lane chains run straight between the lane's pins and the top's
    def check_lane_chains(self):
        lanes = sorted(name for name, item in self.design.components.items() if item["master"] == "rdo_lane")
        first = self.target["chain_ports"] + self.target["chains"]
        for name in lanes:
            index = int(re.sub(r".*u_lane(\d+).*", r"\1", name))
            width = self.target["lane_chains"]
            for chain in range(width):
                bit = first + width * index + chain
                net = self.design.net_of.get(("PIN", "scan_in[%d]" % bit))
                reached = self.reach_pins(net) if net else set()
                if (name, "scan_in[%d]" % chain) not in reached:
                    self.fail("scan_in[%d] does not reach %s/scan_in[%d]" % (bit, name, chain))
                net = self.design.net_of.get((name, "scan_out[%d]" % chain))
                reached = self.reach_pins(net) if net else set()
                if ("PIN", "scan_out[%d]" % bit) not in reached:
                    self.fail("%s/scan_out[%d] does not reach scan_out[%d]" % (name, chain, bit))

    def reach_pins(self, net):
        reached, todo, seen = set(), [net], set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.design.nets.get(net, []):
                reached.add((inst, pin))
                if inst != "PIN" and pin == "A" and PASS_THROUGH.match(self.design.components[inst]["master"]):
                    output = self.design.net_of.get((inst, "Y"))
                    if output:
                        todo.append(output)
        return reached

    # a register taken only under a synchronized qualifier is no synchronizer, where the sign-off
    # configuration lists its source as a qualified crossing
    # the crossings may stand in a file that the configuration includes
    def qualified_sources(self):
        patterns = []
        todo = [os.path.join("signoff", "%s.toml" % self.level)]
        seen = set()
        while todo:
            path = todo.pop()
            if path in seen:
                continue
            seen.add(path)
            with open(os.path.join(ROOT, path), "rb") as handle:
                configuration = tomllib.load(handle)
            included = configuration.get("include", [])
            todo.extend([included] if isinstance(included, str) else included)
            for crossing in configuration.get("crossing", []):
                if crossing.get("scheme") == "qualified":
                    patterns.extend(crossing.get("from", []))
        return patterns

    def first_stage(self, inst, domain):
        net = self.design.net_of.get((inst, "D"))
        source = self.through_buffers(net) if net else None
        if source is None or source[0] == "PIN":
            return False
        other = domain.get(source[0]) or self.clock_root(source[0])
        if other is None or other == domain.get(inst):
            return False
        return not any(fnmatch(pattern, source[0]) for pattern in self.qualified_sources())

    # the lane's pins as its committed table gives them, placed in the lane and drawn in its abstract
    def check_pin_table(self):
        from check_pin_band import read_abstract, read_pin_table
        from pin_table import read_pins
        table = read_pin_table(os.path.join(ROOT, "flow", "rdo_lane", "pins.csv"))
        if self.level == "rdo_lane":
            found = {name: (layer, (x, y, x + width, y + height))
                     for name, edge, layer, x, y, width, height in read_pins(self.design.path)}
        else:
            _, pins, _ = read_abstract(self.lane_lef, "rdo_lane")
            found = {name: pin["rects"][0] for name, pin in pins.items()
                     if pin["use"] not in ("POWER", "GROUND") and len(pin["rects"]) == 1}
        matched = 0
        for name, pin in sorted(table.items()):
            if name not in found:
                self.fail("lane pin %s of the pin table is missing" % name)
                continue
            layer, rect = found[name]
            if layer != pin["layer"] or any(abs(a - b) > 1e-4 for a, b in zip(rect, pin["rect"])):
                self.fail("lane pin %s is %s %s, the pin table gives %s %s" % (name, layer, rect, pin["layer"], pin["rect"]))
                continue
            matched += 1
        for name in sorted(set(found) - set(table)):
            self.fail("lane pin %s is not in the pin table" % name)
        self.figure("%d of %d lane pins as the pin table gives" % (matched, len(table)))

    def run(self):
        for check in (self.check_outline, self.check_layers, self.check_pins, self.check_pin_table, self.check_macros,
                      self.check_taps, self.check_scan):
            check()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("--settings")
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()
    try:
        platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
        settings_path = arguments.settings or os.path.join(ROOT, "flow", arguments.level, "settings.tcl")
        settings = read_settings(settings_path)
        limits = read_limits(arguments.level)
        lefs = [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
        lefs += [os.path.join(platform, "lef", cell + ".lef") for cell in settings.get("kit_macros", [])]
        views = os.environ.get("VIEWS", os.path.join(ROOT, "build", "rdo_lane", "views"))
        lefs += [os.path.join(views, cell + ".lef") for cell in settings.get("blocks", [])]
        lefs += arguments.lef
        for path in lefs:
            if not os.path.isfile(path):
                raise Failure("no file %s" % path)
        cells = read_lef(lefs)
        design = Design(arguments.def_file, cells)
        checker = Checker(arguments.level, design, cells, settings, limits)
        checker.lane_lef = os.path.join(views, "rdo_lane.lef")
        checker.run()
    except (Failure, OSError, subprocess.SubprocessError, KeyError, ValueError, IndexError) as error:
        print("check_floorplan %s: cannot run: %s: %s" % (arguments.level, type(error).__name__, error))
        return 2
    for line in checker.figures:
        print("%s: %s" % (arguments.level, line))
    for line in checker.failures:
        print("%s: FAIL %s" % (arguments.level, line))
    print("check_floorplan %s: %s" % (arguments.level, "FAIL" if checker.failures else "PASS"))
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
