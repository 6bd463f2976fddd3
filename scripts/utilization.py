#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

from slvt_share import read_modules

TARGET_PCT = 54.0
TOLERANCE_PCT = 2.0
PLACED_LIMIT_PCT = 60.0
CHANNEL_LIMIT_UM = 12.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Failure(Exception):
    pass


def kit_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    files = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    files += sorted(glob.glob(os.path.join(platform, "fake*.lef")))
    return files


# size and class of every macro in the LEF files
def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        kind = None
        size = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" or (words[0] == "SITE" and name is None):
                    name = words[1]
                    kind = words[0]
                    size = None
                elif name and words[0] == "CLASS":
                    kind = words[1].rstrip(";")
                elif name and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    if size:
                        sizes[name] = (size[0], size[1], kind)
                    name = None
    if not sizes:
        raise Failure("no macro sizes in the LEF files")
    return sizes


def read_def(path):
    design = {"rows": [], "components": {}, "units": None, "die": None}
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"^-?\d+(\.\d+)?$", word)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append(words)
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                section = None
            elif section == "components" and words[0] == "-":
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                design["components"][words[1]] = {
                    "master": words[2],
                    "x": float(place.group(2)) if place else None,
                    "y": float(place.group(3)) if place else None,
                    "orient": place.group(4) if place else None,
                }
    if design["units"] is None or design["die"] is None:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    if not design["components"]:
        raise Failure(f"{path}: no components")
    return design


# the rows' bounding box, which is the core
def core_area(design, sizes):
    units = design["units"]
    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    for words in design["rows"]:
        site = words[2]
        if site not in sizes:
            raise Failure(f"row site {site} has no size in the LEF files")
        width, height, _ = sizes[site]
        x, y, count, step = float(words[3]) / units, float(words[4]) / units, int(words[7]), float(words[11]) / units
        x0, y0 = min(x0, x), min(y0, y)
        x1, y1 = max(x1, x + (count - 1) * step + width), max(y1, y + height)
    if not design["rows"]:
        raise Failure("no rows")
    return (x1 - x0) * (y1 - y0)


def netlist_area(modules, top, sizes, totals=None):
    totals = totals if totals is not None else {"cells": 0.0, "macros": 0.0}
    for cell, instance in modules[top]:
        if cell in modules:
            netlist_area(modules, cell, sizes, totals)
            continue
        if cell not in sizes:
            raise Failure(f"{instance}: cell {cell} has no size in the LEF files")
        width, height, kind = sizes[cell]
        totals["macros" if kind == "BLOCK" else "cells"] += width * height
    return totals


def placed_area(design, sizes):
    totals = {"cells": 0.0, "macros": 0.0, "physical": 0.0}
    for name, item in design["components"].items():
        master = item["master"]
        if master not in sizes:
            raise Failure(f"{name}: cell {master} has no size in the LEF files")
        if item["x"] is None:
            raise Failure(f"{name} is not placed")
        width, height, kind = sizes[master]
        if kind == "BLOCK":
            totals["macros"] += width * height
        elif PHYSICAL.match(master):
            if master.startswith("TAPCELL"):
                totals["physical"] += width * height
        else:
            totals["cells"] += width * height
    return totals


def channels(design, sizes, block):
    units = design["units"]
    lanes = []
    for name, item in design["components"].items():
        if item["master"] != block:
            continue
        if item["x"] is None:
            raise Failure(f"{name} is not placed")
        if item["orient"] not in ("N", "S", "FN", "FS"):
            raise Failure(f"{name} is turned ({item['orient']}), its width is not along x")
        lanes.append((item["x"] / units, item["y"] / units, name))
    if len(lanes) < 2:
        raise Failure(f"{len(lanes)} instances of {block} in the top")
    width = sizes[block][0]
    lanes.sort()
    gaps = []
    for (x_west, y_west, west), (x_east, y_east, east) in zip(lanes, lanes[1:]):
        if abs(y_west - y_east) > 1e-3:
            raise Failure(f"{west} and {east} do not stand in one row")
        gaps.append((x_east - x_west - width, west, east))
    return gaps


def verdict(ok):
    return "PASS" if ok else "FAIL"


def main():
    parser = argparse.ArgumentParser(description="lane utilization and the channels between the lanes")
    parser.add_argument("--lane-netlist", required=True, help="synthesized lane netlist")
    parser.add_argument("--lane-def", required=True, help="placed lane DEF")
    parser.add_argument("--top-def", required=True, help="placed top DEF")
    parser.add_argument("--lane-lef", required=True, help="the lane's abstract")
    parser.add_argument("--block", default="rdo_lane")
    arguments = parser.parse_args()

    try:
        sizes = read_sizes(kit_lefs() + [arguments.lane_lef])
        if arguments.block not in sizes:
            raise Failure(f"{arguments.lane_lef} has no macro {arguments.block}")
        modules = read_modules(arguments.lane_netlist)
        if arguments.block not in modules:
            raise Failure(f"{arguments.lane_netlist} has no module {arguments.block}")
        synthesized = netlist_area(modules, arguments.block, sizes)
        lane = read_def(arguments.lane_def)
        core = core_area(lane, sizes)
        placed = placed_area(lane, sizes)
        gaps = channels(read_def(arguments.top_def), sizes, arguments.block)
    except (OSError, ValueError, Failure) as error:
        print(f"utilization: cannot run: {error}", file=sys.stderr)
        return 2

    failed = False
    share = 100.0 * (synthesized["cells"] + synthesized["macros"]) / core
    ok = abs(share - TARGET_PCT) <= TOLERANCE_PCT
    failed |= not ok
    print(f"lane core {core:.1f} um2, synthesized cells {synthesized['cells']:.1f} um2, macros {synthesized['macros']:.1f} um2")
    print(f"FIGURE lane_utilization_pct {share:.1f}")
    print(f"lane utilization (synthesized cells and macros over core) {share:.1f}% against {TARGET_PCT:.0f} +- {TOLERANCE_PCT:.0f}%: {verdict(ok)}")

    share = 100.0 * (placed["cells"] + placed["macros"]) / core
    ok = share <= PLACED_LIMIT_PCT
    failed |= not ok
    print(f"lane placed cells {placed['cells']:.1f} um2, macros {placed['macros']:.1f} um2, taps {placed['physical']:.1f} um2")
    print(f"FIGURE lane_placed_utilization_pct {share:.1f}")
    print(f"lane utilization (placed cells and macros over core) {share:.1f}% against at most {PLACED_LIMIT_PCT:.0f}%: {verdict(ok)}")

    for gap, west, east in gaps:
        print(f"channel {west} to {east} {gap:.3f} um")
    widest = max(gap for gap, _, _ in gaps)
    narrowest = min(gap for gap, _, _ in gaps)
    ok = widest <= CHANNEL_LIMIT_UM + 1e-6 and narrowest >= 0
    failed |= not ok
    print(f"FIGURE lane_channel_max_um {widest:.3f}")
    print(f"channels between lanes {narrowest:.3f} to {widest:.3f} um against at most {CHANNEL_LIMIT_UM:.0f} um: {verdict(ok)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
