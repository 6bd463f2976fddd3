#!/usr/bin/env python3

import argparse
import math
import re
import sys

from utilization import Failure, kit_lefs, read_def, read_sizes

SPARE = re.compile(r"^(spare(?:\d+|_[a-z]+))_(tie_low|tie_high|[a-z]+\d+)$")
TURNED = ("E", "W", "FE", "FW")


def read_nets(path):
    nets = {}
    section = False
    text = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["NETS"]:
                section = True
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if section:
                text.append(line)
    if not section:
        raise Failure(f"{path}: no NETS section")
    for statement in " ".join(text).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        nets[words[1]] = [(component.replace("\\", ""), pin) for component, pin in pins]
    return nets


def spare_cells(design, sizes):
    units = design["units"]
    cells = {}
    for name, item in design["components"].items():
        plain = name.replace("\\", "")
        match = SPARE.match(plain)
        if not match:
            continue
        if item["x"] is None:
            raise Failure(f"{plain} is not placed")
        if item["master"] not in sizes:
            raise Failure(f"{plain}: cell {item['master']} has no size in the LEF files")
        width, height, _ = sizes[item["master"]]
        cells[plain] = {
            "cluster": match.group(1),
            "master": item["master"],
            "x": item["x"] / units + width / 2,
            "y": item["y"] / units + height / 2,
            "area": width * height,
        }
    return cells


# spare flops that a metal-only ECO made into registers carry the registers' names, which its report gives
def renamed_spares(design, sizes, report):
    cells = {}
    with open(report) as handle:
        lines = handle.read().splitlines()
    heading = [index for index, line in enumerate(lines) if line.startswith("patch cell -> spare")]
    if not heading:
        raise Failure(f"{report} has no patch cell table")
    components = {name.replace("\\", ""): item for name, item in design["components"].items()}
    for line in lines[heading[0] + 1:]:
        if not line.strip():
            break
        words = line.split()
        if len(words) == 4:
            continue
        if len(words) != 5:
            raise Failure(f"{report}: unparsed line {line!r}")
        spare, instance = words[1], words[4].replace("\\", "")
        match = SPARE.match(spare)
        if not match or instance not in components:
            raise Failure(f"{report}: {spare} as {instance} is not a spare cell of the layout")
        item = components[instance]
        width, height, _ = sizes[item["master"]]
        cells[spare] = {"cluster": match.group(1), "master": item["master"], "x": item["x"] / design["units"] + width / 2,
                        "y": item["y"] / design["units"] + height / 2, "area": width * height, "register": instance}
    return cells


# a spare is in use once a pin reaches beyond its own cluster's tie cells
def usage(cells, nets):
    pins = {name: [] for name in cells}
    for net, members in nets.items():
        for component, pin in members:
            if component in pins:
                pins[component].append((net, pin))
    used = {}
    for name, cell in cells.items():
        ties = {f"{cell['cluster']}_tie_low", f"{cell['cluster']}_tie_high"}
        own = f"{cell['cluster']}_low"
        if name in ties:
            loads = [member for net, _ in pins[name] for member in nets[net] if member[0] != name]
            used[name] = any(member[0] not in cells or cells[member[0]]["cluster"] != cell["cluster"] for member in loads)
        else:
            used[name] = any(net != own for net, _ in pins[name])
    return used


def free_points(design, sizes, step):
    units = design["units"]
    blocks = []
    for name, item in design["components"].items():
        master = item["master"]
        if master in sizes and sizes[master][2] == "BLOCK":
            width, height, _ = sizes[master]
            if item["orient"] in TURNED:
                width, height = height, width
            x, y = item["x"] / units, item["y"] / units
            blocks.append((x, y, x + width, y + height))
    points = []
    for words in design["rows"]:
        site = words[2]
        if site not in sizes:
            raise Failure(f"row site {site} has no size in the LEF files")
        width, height, _ = sizes[site]
        x0, y = float(words[3]) / units, float(words[4]) / units + height / 2
        x1 = x0 + (int(words[7]) - 1) * float(words[11]) / units + width
        x = x0 + step / 2
        while x < x1:
            if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in blocks):
                points.append((x, y))
            x += step
    if not points:
        raise Failure("no free row area")
    return points


def main():
    parser = argparse.ArgumentParser(description="spare cells of a placed or routed DEF")
    parser.add_argument("def_file", help="DEF of the level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block in the level")
    parser.add_argument("--max-distance", type=float, required=True,
                        help="largest distance from a free row point to the nearest cluster, um")
    parser.add_argument("--step", type=float, default=2.0, help="sample step over the rows, um")
    parser.add_argument("--table", help="CSV of every spare cell, by cluster, type and place")
    parser.add_argument("--source", help="name of the DEF as the table should give it")
    parser.add_argument("--renamed", help="metal-only ECO report whose spare flops became registers")
    arguments = parser.parse_args()

    try:
        sizes = read_sizes(kit_lefs() + arguments.lef)
        design = read_def(arguments.def_file)
        cells = spare_cells(design, sizes)
        if not cells:
            raise Failure(f"{arguments.def_file}: no spare cells")
        used = usage(cells, read_nets(arguments.def_file))
        if arguments.renamed:
            renamed = renamed_spares(design, sizes, arguments.renamed)
            cells.update(renamed)
            used.update({name: True for name in renamed})
        points = free_points(design, sizes, arguments.step)
    except (OSError, ValueError, Failure) as error:
        print(f"spare_cells: cannot run: {error}", file=sys.stderr)
        return 2

    clusters = {}
    for name, cell in cells.items():
        clusters.setdefault(cell["cluster"], []).append(cell)
    centres = {cluster: (sum(c["x"] for c in members) / len(members), sum(c["y"] for c in members) / len(members))
               for cluster, members in clusters.items()}
    worst = max(min(math.hypot(x - cx, y - cy) for cx, cy in centres.values()) for x, y in points)

    types = {}
    for name, cell in cells.items():
        entry = types.setdefault(cell["master"], [0, 0])
        entry[0] += 1
        entry[1] += used[name]
    print(f"{arguments.level}: {len(clusters)} clusters, {len(cells)} spare cells, "
          f"{sum(c['area'] for c in cells.values()):.2f} um2, {sum(used.values())} in use")
    for master in sorted(types):
        print(f"  {master:24s} {types[master][0]:5d} cells, {types[master][1]:3d} in use")
    print(f"FIGURE spare_cells {len(cells)}")
    print(f"FIGURE spare_area_um2 {sum(c['area'] for c in cells.values()):.2f}")
    print(f"FIGURE spare_distance_um {worst:.1f}")

    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write(f"# generated by scripts/spare_cells.py from {arguments.source or arguments.def_file}\n")
            handle.write("level,cluster,instance,cell,x_um,y_um,state\n")
            for name in sorted(cells, key=lambda n: (cells[n]["cluster"], n)):
                cell = cells[name]
                state = f"used as {cell['register']}" if "register" in cell else "used" if used[name] else "free"
                handle.write(f"{arguments.level},{cell['cluster']},{name},{cell['master']},"
                             f"{cell['x']:.3f},{cell['y']:.3f},{state}\n")

    if worst > arguments.max_distance:
        print(f"spare_cells: FAIL: a free row point lies {worst:.1f} um from the nearest cluster, "
              f"over {arguments.max_distance:.1f} um", file=sys.stderr)
        return 1
    print(f"spare_cells: every free row point within {worst:.1f} um of a cluster "
          f"(bound {arguments.max_distance:.1f} um): PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
