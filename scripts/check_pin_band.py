#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Failure, read_settings  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
EPSILON = 1e-4


def read_pin_table(path):
    pins = {}
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(",")
            if header is None:
                header = fields
                if header != ["name", "edge", "layer", "x", "y", "width", "height"]:
                    raise Failure("%s:%d: header %s" % (path, number, line))
                continue
            if len(fields) != 7:
                raise Failure("%s:%d: cannot read '%s'" % (path, number, line))
            name, edge, layer = fields[:3]
            x, y, width, height = (float(value) for value in fields[3:])
            if edge not in ("north", "south", "west", "east"):
                raise Failure("%s:%d: edge %s" % (path, number, edge))
            if name in pins:
                raise Failure("%s:%d: %s listed twice" % (path, number, name))
            pins[name] = {"edge": edge, "layer": layer, "rect": (x, y, x + width, y + height)}
    if not pins:
        raise Failure("%s lists no pins" % path)
    return pins


# pins and obstructions of one macro
def read_abstract(path, macro_name):
    macro = None
    size = None
    pins = {}
    obstructions = []
    section = None
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                continue
            if macro != macro_name:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                section, pin = "pin", words[1]
                pins[pin] = {"use": "SIGNAL", "rects": []}
            elif words[0] == "USE" and section == "pin":
                pins[pin]["use"] = words[1]
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = tuple(float(value) for value in words[1:5])
                if section == "pin":
                    pins[pin]["rects"].append((layer, rect))
                elif section == "obs":
                    obstructions.append((layer, rect))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro_name:
                macro = None
    if size is None:
        raise Failure("%s has no macro %s" % (path, macro_name))
    return size, pins, obstructions


# the largest spacing of a layer's spacing table in the technology LEF
def widest_spacing(path, layer_name):
    text = open(path).read()
    match = re.search(r"^LAYER %s\b(.*?)^END %s\b" % (layer_name, layer_name), text, re.S | re.M)
    if match is None:
        raise Failure("%s has no layer %s" % (path, layer_name))
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^;]*;", match.group(1))
    if table is None:
        raise Failure("layer %s has no spacing table" % layer_name)
    values = [float(value) for value in re.findall(r"WIDTH\s+\S+\s+(\S+)", table.group(0))]
    return max(values)


def distance(first, second):
    dx = max(0.0, max(first[0], second[0]) - min(first[2], second[2]))
    dy = max(0.0, max(first[1], second[1]) - min(first[3], second[3]))
    return math.hypot(dx, dy)


# a pin's own stub lies on its track, touches the pin and runs through the whole band
def is_stub(rect, pin, depth, size):
    x0, y0, x1, y1 = pin["rect"]
    width, height = size
    if pin["edge"] in ("north", "south"):
        on_track = abs(rect[0] - x0) < EPSILON and abs(rect[2] - x1) < EPSILON
        inner = height - depth if pin["edge"] == "north" else depth
        through = rect[1] <= inner + EPSILON if pin["edge"] == "north" else rect[3] >= inner - EPSILON
        touches = rect[3] >= y0 - EPSILON and rect[1] <= y1 + EPSILON
    else:
        on_track = abs(rect[1] - y0) < EPSILON and abs(rect[3] - y1) < EPSILON
        inner = depth if pin["edge"] == "west" else width - depth
        through = rect[2] >= inner - EPSILON if pin["edge"] == "west" else rect[0] <= inner + EPSILON
        touches = rect[2] >= x0 - EPSILON and rect[0] <= x1 + EPSILON
    return on_track and through and touches


def check(abstract, table, depth, clearance, tech_lef, edge_detail, macro="rdo_lane"):
    failures = []
    figures = []
    if depth < edge_detail - EPSILON:
        failures.append("band depth %.3f um is less than the abstract's edge detail %.3f um" % (depth, edge_detail))
    for layer, gap in sorted(clearance.items()):
        rule = widest_spacing(tech_lef, layer)
        if gap < rule - EPSILON:
            failures.append("clearance on %s is %.3f um, less than the layer's %.3f um" % (layer, gap, rule))
    size, pins, obstructions = read_abstract(abstract, macro)

    # the abstract's pins are the table's
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(table) - set(signal)):
        failures.append("pin %s of the table is not in the abstract" % name)
    for name in sorted(set(signal) - set(table)):
        failures.append("pin %s of the abstract is not in the table" % name)
    for name in sorted(set(table) & set(signal)):
        wanted = table[name]
        shapes = signal[name]["rects"]
        if len(shapes) != 1 or shapes[0][0] != wanted["layer"] or any(
                abs(a - b) > EPSILON for a, b in zip(shapes[0][1], wanted["rect"])):
            failures.append("pin %s is %s in the abstract, %s %s in the table" % (name, shapes, wanted["layer"], wanted["rect"]))

    # every other shape on a pin's layer keeps the clearance from that pin
    near = 0
    for name, pin in sorted(table.items()):
        layer = pin["layer"]
        if layer not in clearance:
            failures.append("pin %s is on %s, which has no clearance" % (name, layer))
            continue
        gap = clearance[layer]
        stubs = 0
        for shape_layer, rect in obstructions:
            if shape_layer != layer:
                continue
            if is_stub(rect, pin, depth, size):
                stubs += 1
                continue
            spacing = distance(rect, pin["rect"])
            if spacing < gap - EPSILON:
                near += 1
                failures.append("pin %s: %s obstruction (%.3f %.3f %.3f %.3f) lies %.3f um from the pin, under %.3f"
                                % (name, layer, *rect, spacing, gap))
        if stubs != 1:
            failures.append("pin %s has %d stubs through the %.3f um band" % (name, stubs, depth))
    figures.append("%d pins, %d obstruction shapes, %d too near a pin" % (len(table), len(obstructions), near))
    return figures, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract", help="the lane's abstract LEF")
    parser.add_argument("--table", default=os.path.join(ROOT, "flow", "rdo_lane", "pins.csv"))
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "rdo_lane", "settings.tcl"))
    arguments = parser.parse_args()
    try:
        platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
        tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
        settings = read_settings(arguments.settings)
        depth = float(settings["pin_band_depth"][0])
        edge_detail = float(settings["abstract_edge_detail"][0])
        words = " ".join(settings["pin_band_clearance"]).split()
        clearance = {words[index]: float(words[index + 1]) for index in range(0, len(words), 2)}
        table = read_pin_table(arguments.table)
        figures, failures = check(arguments.abstract, table, depth, clearance, tech_lef, edge_detail)
    except (Failure, OSError, KeyError, ValueError, IndexError) as error:
        print("check_pin_band: cannot run: %s: %s" % (type(error).__name__, error))
        return 2
    for line in figures:
        print("check_pin_band: %s" % line)
    for line in failures[:40]:
        print("check_pin_band: FAIL %s" % line)
    if len(failures) > 40:
        print("check_pin_band: FAIL and %d more" % (len(failures) - 40))
    print("check_pin_band: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
