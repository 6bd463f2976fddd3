#!/usr/bin/env python3
"""Writes the top's design files of the metal-only ECO from those of its base.

The ECO's RTL and bench are the base's, patched by eco/*.patch into build/eco/src (make eco-sources), so each
file of rtl/ and tb/ is read from there. Files that the patches add are listed in eco/design.json under
"files_after" (the base file they follow), and its "runs" are the bench's new runs, each given the grade's
+period_ns where the grade's runs carry one. Run from the project's root:

    python3 scripts/eco_designs.py          # writes designs/orford_rdo_eco.json and designs/orford_rdo_g1250_eco.json
    python3 scripts/eco_designs.py --check  # exit 1 if a written file is out of date
"""
import argparse
import json
import re
import sys

SOURCE = "build/eco/src"
BASES = {"designs/orford_rdo_eco.json": "design.json", "designs/orford_rdo_g1250_eco.json": "designs/orford_rdo_g1250.json"}


def moved(path):
    return f"{SOURCE}/{path}" if path.startswith(("rtl/", "tb/")) else path


def eco_design(base, overlay):
    design = json.loads(json.dumps(base))
    files = []
    for path in base["files"]:
        files.append(moved(path))
        files += [moved(added) for added in overlay.get("files_after", {}).get(path, [])]
    design["files"] = files
    design["bench"]["files"] = [moved(path) for path in base["bench"]["files"]]
    runs = base["bench"]["plusargs"]
    period = re.search(r" \+period_ns=\S+$", runs[0]) if runs else None
    suffix = period.group(0) if period else ""
    design["bench"]["plusargs"] = runs + [run + suffix for run in overlay.get("runs", [])]
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    with open("eco/design.json") as handle:
        overlay = json.load(handle)
    unknown = set(overlay) - {"files_after", "runs"}
    if unknown:
        print(f"eco_designs: eco/design.json has unknown keys {sorted(unknown)}")
        return 2
    stale = 0
    for out, path in BASES.items():
        with open(path) as handle:
            base = json.load(handle)
        missing = [file for file in overlay.get("files_after", {}) if file not in base["files"]]
        if missing:
            print(f"eco_designs: {path} has no file {missing[0]} to follow")
            return 2
        text = json.dumps(eco_design(base, overlay), indent=2) + "\n"
        if args.check:
            try:
                with open(out) as handle:
                    same = handle.read() == text
            except FileNotFoundError:
                same = False
            if not same:
                print(f"eco_designs: {out} is not what {path} and eco/design.json give; run scripts/eco_designs.py")
                stale += 1
        else:
            with open(out, "w") as handle:
                handle.write(text)
            print(f"eco_designs: wrote {out}")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
