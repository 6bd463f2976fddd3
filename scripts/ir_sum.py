#!/usr/bin/env python3

import argparse
import gzip
import json
import os
import re
import sys

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")


class Failure(Exception):
    pass


def typical_liberty():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    return os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz")


def supply_volts(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        for line in handle:
            match = re.match(r"\s*voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)", line)
            if match:
                return float(match.group(1))
    raise Failure(f"{path}: no voltage_map of VDD")


# the drop of each rail in mV; a report that gives only the worst rail gives it for both
def level_drops(path, volts):
    with open(path) as handle:
        report = json.load(handle)
    if "ir" in report.get("not_run", []):
        raise Failure(f"{path}: the ir check was not run")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise Failure(f"{path}: no ir check")
    if check.get("status") not in ("pass", "fail"):
        raise Failure(f"{path}: the ir check ended as {check.get('status')!r}")
    figures = {key: value for key, value in check.get("figures", {}).items() if isinstance(value, (int, float))}
    figures.update(report.get("figures", {}))
    if figures.get("ir_drop_pct") and "ir_drop_mv" in figures:
        implied = float(figures["ir_drop_mv"]) / float(figures["ir_drop_pct"]) / 10.0
        if abs(implied - volts) > 0.01 * volts:
            raise Failure(f"{path}: its drop was taken at {implied:.3f} V, not at {volts:.3f} V")
    drops = {}
    for rail in RAILS:
        for key in (f"ir_drop_{rail}_mv", f"ir_drop_{rail.lower()}_mv"):
            if key in figures:
                drops[rail] = float(figures[key])
    if len(drops) < len(RAILS):
        if "ir_drop_mv" not in figures:
            raise Failure(f"{path}: no ir_drop_mv figure")
        worst = float(figures["ir_drop_mv"])
        for rail in RAILS:
            drops.setdefault(rail, worst)
        return drops, "worst rail"
    return drops, "per rail"


def main():
    parser = argparse.ArgumentParser(description="static IR drop of the lane and the top per rail")
    parser.add_argument("--lane", required=True, help="the lane's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--liberty", default=typical_liberty(), help="Liberty of the corner that power is taken at")
    arguments = parser.parse_args()

    try:
        volts = supply_volts(arguments.liberty)
        lane, lane_kind = level_drops(arguments.lane, volts)
        top, top_kind = level_drops(arguments.top, volts)
    except (OSError, ValueError, KeyError, TypeError, Failure) as error:
        print(f"ir_sum: cannot run: {error}", file=sys.stderr)
        return 2

    limit_mv = LIMIT_PCT / 100.0 * volts * 1000.0
    print(f"supply {volts:.3f} V from {os.path.basename(arguments.liberty)}, limit {limit_mv:.1f} mV")
    print(f"lane drops by {lane_kind}, top drops by {top_kind}")
    worst = 0.0
    for rail in RAILS:
        total = lane[rail] + top[rail]
        worst = max(worst, total)
        print(f"{rail}: lane {lane[rail]:.2f} mV + top {top[rail]:.2f} mV = {total:.2f} mV, {100.0 * total / (volts * 1000.0):.2f}%")
    share = 100.0 * worst / (volts * 1000.0)
    ok = share <= LIMIT_PCT
    print(f"FIGURE ir_drop_sum_pct {share:.2f}")
    print(f"ir_sum: worst rail {worst:.2f} mV, {share:.2f}% against {LIMIT_PCT:.0f}%: {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
