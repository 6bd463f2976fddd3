#!/usr/bin/env python3

import argparse
import json
import re
import sys

LIMIT_PCT = 15.0
GROUPS = ("sequential", "combinational", "clock", "macro", "pad")
LAYOUT_SUFFIXES = (".def", ".gds", ".odb")


class Failure(Exception):
    pass


class Run:
    def __init__(self, path, name, powers, layout=None):
        self.path = path
        self.name = name
        self.powers = powers
        self.layout = layout

    @property
    def standard_cells(self):
        return self.powers["power"] - self.powers["macro_power"] - self.powers["pad_power"]


# group powers in mW from a sign-off report.json
def from_report(path, report):
    if "power" in report.get("not_run", []):
        raise Failure(f"{path}: the power check was not run")
    check = report.get("checks", {}).get("power")
    if check is None or check.get("status") not in ("pass", "fail"):
        raise Failure(f"{path}: no finished power check")
    figures = {}
    for key, value in check.get("figures", {}).items():
        if isinstance(value, dict):
            value = value.get("value")
        if isinstance(value, (int, float)):
            figures[key] = value
    figures.update({key: value for key, value in report.get("figures", {}).items() if isinstance(value, (int, float))})
    powers = {}
    for key in ("power_mw",) + tuple(f"{group}_power_mw" for group in GROUPS):
        if key not in figures:
            raise Failure(f"{path}: no figure {key}")
        powers[key[:-3]] = float(figures[key])

    # the run and its window as the check states them
    name = report.get("name", "?")
    for item in check.get("items", []):
        found = re.search(r"on the run (\S+?),", item.get("text", ""))
        if item.get("name") == "total" and found:
            name += f", run {found.group(1)}"
    if "workload_ns" in figures:
        name += f", {figures['workload_ns']:.0f} ns"
    layout = {file: digest for file, digest in report.get("inputs", {}).items() if file.endswith(LAYOUT_SUFFIXES)}
    return Run(path, name, powers, layout)


# group powers in mW from the timer's report_power -format json, which is in W
def from_timer(path, report):
    powers = {}
    for group in GROUPS + ("total",):
        entry = report.get(group.capitalize())
        if not isinstance(entry, dict) or not isinstance(entry.get("total"), (int, float)):
            raise Failure(f"{path}: no {group.capitalize()} group")
        name = "power" if group == "total" else f"{group}_power"
        powers[name] = float(entry["total"]) * 1000.0
    return Run(path, "timer window", powers)


def read_run(path):
    with open(path) as handle:
        report = json.load(handle)
    if not isinstance(report, dict):
        raise Failure(f"{path}: not a power report")
    if "Total" in report:
        return from_timer(path, report)
    return from_report(path, report)


# the workload and the idle window of one level must come from the same layout
def read_pair(workload_path, idle_path):
    workload = read_run(workload_path)
    idle = read_run(idle_path)
    if workload.layout and idle.layout:
        for file in sorted(set(workload.layout) & set(idle.layout)):
            if workload.layout[file] != idle.layout[file]:
                raise Failure(f"{idle_path}: {file} differs from the one of {workload_path}")
    if workload.standard_cells <= 0:
        raise Failure(f"{workload_path}: no standard-cell power")
    if idle.standard_cells < 0:
        raise Failure(f"{idle_path}: negative standard-cell power")
    return workload, idle


def describe(label, run):
    powers = run.powers
    print(f"{label}: {run.name} ({run.path}): total {powers['power']:.3f} mW, macros {powers['macro_power']:.3f} mW, "
          f"standard cells {run.standard_cells:.3f} mW (sequential {powers['sequential_power']:.3f}, "
          f"combinational {powers['combinational_power']:.3f}, clock {powers['clock_power']:.3f})")


def main():
    parser = argparse.ArgumentParser(description="idle standard-cell power as a share of the workload's")
    parser.add_argument("--workload", required=True, help="the top's power over the workload: a sign-off report.json, "
                        "where the lanes count as macros, or with --flat the timer's power report in JSON")
    parser.add_argument("--idle", required=True, help="the top's power over the idle stretch, in the same form")
    parser.add_argument("--lane-workload", help="the lane's sign-off report.json over its workload run")
    parser.add_argument("--lane-idle", help="the lane's sign-off report.json over the idle stretch of that run")
    parser.add_argument("--lanes", type=int, default=4, help="copies of the lane in the top")
    parser.add_argument("--flat", action="store_true", help="the top's reports hold the lanes' cells, so no lane report is given")
    arguments = parser.parse_args()

    try:
        if arguments.lanes < 1:
            raise Failure("--lanes must be at least 1")
        top_workload, top_idle = read_pair(arguments.workload, arguments.idle)
        flat_form = top_workload.layout is None and top_idle.layout is None
        if arguments.flat:
            if not flat_form:
                raise Failure("--flat needs the timer's reports of the flat design, not sign-off reports")
            if arguments.lane_workload or arguments.lane_idle:
                raise Failure("--flat takes no lane report, since the flat design holds the lanes")
            lane_workload = lane_idle = None
        else:
            if top_workload.layout is None or top_idle.layout is None:
                raise Failure("the timer's reports hold the flat design with its lanes, so they need --flat")
            if not (arguments.lane_workload and arguments.lane_idle):
                raise Failure("the lane's workload and idle reports are both needed")
            lane_workload, lane_idle = read_pair(arguments.lane_workload, arguments.lane_idle)
    except (OSError, ValueError, TypeError, Failure) as error:
        print(f"idle_power: cannot run: {error}", file=sys.stderr)
        return 2

    if arguments.flat:
        describe("flat workload", top_workload)
        describe("flat idle", top_idle)
        busy = top_workload.standard_cells
        idle = top_idle.standard_cells
        whole = f"whole design, flat ({top_idle.path} over {top_workload.path})"
        print("idle_power: the top's own share is not printed, since the flat reports do not separate the lanes")
    else:
        describe("top workload", top_workload)
        describe("top idle", top_idle)
        describe("lane workload", lane_workload)
        describe("lane idle", lane_idle)
        top_share = 100.0 * top_idle.standard_cells / top_workload.standard_cells
        lane_share = 100.0 * lane_idle.standard_cells / lane_workload.standard_cells
        print(f"FIGURE idle_power_top_pct {top_share:.1f}")
        print(f"FIGURE idle_power_lane_pct {lane_share:.1f}")
        print(f"idle_power: top's own standard cells {top_idle.standard_cells:.3f} of {top_workload.standard_cells:.3f} mW, "
              f"{top_share:.1f}% ({top_idle.name} over {top_workload.name}), not judged")
        print(f"idle_power: one lane's standard cells {lane_idle.standard_cells:.3f} of {lane_workload.standard_cells:.3f} mW, "
              f"{lane_share:.1f}% ({lane_idle.name} over {lane_workload.name}), not judged")
        busy = top_workload.standard_cells + arguments.lanes * lane_workload.standard_cells
        idle = top_idle.standard_cells + arguments.lanes * lane_idle.standard_cells
        whole = f"whole design, the top's own cells and {arguments.lanes} lanes"

    share = 100.0 * idle / busy
    ok = share <= LIMIT_PCT
    print(f"FIGURE idle_power_pct {share:.1f}")
    print(f"idle_power: {whole}: idle {idle:.3f} of {busy:.3f} mW, {share:.1f}% against {LIMIT_PCT:.0f}%: "
          f"{'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
