#!/usr/bin/env python3
"""Writes the design files of a speed grade from those of the 1.1 GHz grade.

The grade's file differs only in the clock's period and target, the flow's constraints (the grade's own) and the
bench's runs, each of which gets +period_ns so that the bench clocks the design at the grade's period. Run from the project's root:

    python3 scripts/grade_designs.py g1250 0.800          # writes designs/*_g1250.json
    python3 scripts/grade_designs.py g1250 0.800 --check  # exit 1 if a written file is out of date
"""
import argparse
import json
import sys

BASES = {"rdo_lane": "designs/rdo_lane.json", "orford_rdo": "design.json"}


def grade_design(base, level, grade, period_ns):
    design = json.loads(json.dumps(base))
    design["flow"]["sdc"] = [sdc.replace(f"constraints/{level}.", f"constraints/{level}_{grade}.") for sdc in design["flow"]["sdc"]]
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        raise SystemExit("grade_designs: the base design has no single clock 'clk'")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    runs = design["bench"]["plusargs"]
    if any("+period_ns=" in run for run in runs):
        raise SystemExit("grade_designs: a base run already sets +period_ns")
    design["bench"]["plusargs"] = [f"{run} +period_ns={period_ns:.3f}" for run in runs]
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("grade")
    parser.add_argument("period_ns", type=float)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    stale = 0
    for level, path in BASES.items():
        with open(path) as handle:
            base = json.load(handle)
        text = json.dumps(grade_design(base, level, args.grade, args.period_ns), indent=2) + "\n"
        out = f"designs/{level}_{args.grade}.json"
        if args.check:
            try:
                with open(out) as handle:
                    same = handle.read() == text
            except FileNotFoundError:
                same = False
            if not same:
                print(f"grade_designs: {out} is not what {path} gives; run scripts/grade_designs.py")
                stale += 1
        else:
            with open(out, "w") as handle:
                handle.write(text)
            print(f"grade_designs: wrote {out}")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
