#!/usr/bin/env python3
"""Writes the top's [frozen] table for sign-off from the metal-only ECO's report.

The start is the base's final DEF, and except names only the spare cells that the patch used, by their
names in the base, and the names that the new registers took. Run from the project's root:

    python3 scripts/frozen_config.py REPORT START OUT          # writes OUT
    python3 scripts/frozen_config.py REPORT START OUT --check  # exit 1 if OUT differs
"""
import argparse
import re
import sys

KEEP = ["base_layers", "ports", "pins", "outline", "placement", "clock_tree"]
REASON = ("the spare flip-flops that the metal-only ECO made into the STATUS.drained registers, under their "
          "base names and the registers' names: renamed in place, and joined to clock leaves")


def used_spares(report):
    names = []
    with open(report) as handle:
        lines = handle.read().splitlines()
    heading = [index for index, line in enumerate(lines) if line.startswith("patch cell -> spare")]
    if not heading:
        raise SystemExit(f"frozen_config: {report} has no patch cell table")
    for line in lines[heading[0] + 1:]:
        if not line.strip():
            break
        match = re.fullmatch(r"\s+(\S+)\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)(?:\s+(\S+))?", line)
        if not match:
            raise SystemExit(f"frozen_config: unparsed line in {report}: {line!r}")
        patch, spare, instance = match.group(1), match.group(2), match.group(5)
        if not spare.startswith("spare"):
            raise SystemExit(f"frozen_config: {patch} took {spare}, which is not a spare cell")
        # a spare gate keeps its name and place, so only the flops that became registers are changes
        if instance:
            names += [spare, instance]
    if not names:
        raise SystemExit(f"frozen_config: {report} lists no spare flop that became a register")
    return sorted(set(names))


def text(report, start):
    # literal strings, since DEF names escape their brackets
    names = ", ".join(f"'{name}'" for name in used_spares(report))
    keep = ", ".join(f'"{item}"' for item in KEEP)
    return (f"# written by scripts/frozen_config.py from the metal-only ECO's report\n"
            f"[frozen]\nstart = \"{start}\"\nkeep = [{keep}]\nexcept = [{names}]\nreason = \"{REASON}\"\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("start")
    parser.add_argument("out")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    wanted = text(args.report, args.start)
    if args.check:
        try:
            with open(args.out) as handle:
                current = handle.read()
        except OSError:
            current = None
        if current != wanted:
            print(f"frozen_config: {args.out} does not match {args.report}")
            return 1
        print(f"frozen_config: {args.out} matches {args.report}")
        return 0
    with open(args.out, "w") as handle:
        handle.write(wanted)
    return 0


if __name__ == "__main__":
    sys.exit(main())
