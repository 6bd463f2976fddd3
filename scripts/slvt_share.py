#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*\)\s*)?\(", re.S)
DECLARATION = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "wand", "wor"}


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    # escaped names end at white space and may hold ';'
    words = re.split(r"(\\\S+\s)", text)
    current = []
    for part in words:
        if part.startswith("\\"):
            current.append(part)
            continue
        pieces = part.split(";")
        for index, piece in enumerate(pieces):
            current.append(piece)
            if index < len(pieces) - 1:
                yield "".join(current).strip()
                current = []
    rest = "".join(current).strip()
    if rest:
        yield rest


def read_modules(path):
    modules = {}
    name = None
    for statement in statements(open(path).read()):
        while statement.startswith("endmodule"):
            name = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        first = statement.split()[0]
        if first == "module":
            name = statement.split()[1].split("(")[0]
            modules[name] = []
            continue
        if name is None:
            raise ValueError(f"statement outside a module: {statement[:60]!r}")
        if first in DECLARATION or first.startswith("`"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"unparsed statement in {name}: {statement[:60]!r}")
        modules[name].append((match.group(1), match.group(2).lstrip("\\")))
    return modules


def unit_of(instance, prefix):
    name = prefix + instance
    return name.split(".")[0].split("[")[0] if "." in name else "(own logic)"


def count(modules, top, macros, prefix="", units=None):
    units = units if units is not None else {}
    for cell, instance in modules[top]:
        if cell in modules:
            count(modules, cell, macros, prefix + instance + ".", units)
            continue
        match = CELL.match(cell)
        unit = unit_of(instance, prefix)
        if not match and unit == "(own logic)":
            unit = instance
        tally = units.setdefault(unit, Counter())
        if match:
            tally["cells"] += 1
            tally["slvt"] += match.group(2) == "SL"
        elif cell in macros:
            tally["macros"] += 1
        else:
            raise ValueError(f"{instance}: cell {cell} is neither an ASAP7 cell nor a named macro")
    return units


def main():
    parser = argparse.ArgumentParser(description="cells and SLVT share per unit of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=[], help="a macro or hardened block cell")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    try:
        modules = read_modules(arguments.netlist)
        if arguments.top not in modules:
            raise ValueError(f"no module {arguments.top}")
        units = count(modules, arguments.top, set(arguments.macro))
    except (OSError, ValueError) as error:
        print(f"slvt_share: cannot run: {error}", file=sys.stderr)
        return 2

    total = sum(tally["cells"] for tally in units.values())
    slvt = sum(tally["slvt"] for tally in units.values())
    if total == 0:
        print("slvt_share: cannot run: no standard cells found", file=sys.stderr)
        return 2

    print(f"{'unit':24} {'cells':>8} {'slvt':>8} {'share':>7} {'macros':>6}")
    for unit in sorted(units):
        tally = units[unit]
        share = 100.0 * tally["slvt"] / tally["cells"] if tally["cells"] else 0.0
        print(f"{unit:24} {tally['cells']:8d} {tally['slvt']:8d} {share:6.1f}% {tally['macros']:6d}")
    share = 100.0 * slvt / total
    verdict = "pass" if share <= arguments.limit else "FAIL"
    print(f"{arguments.top}: {slvt} SLVT of {total} cells, {share:.1f}% against {arguments.limit:.0f}%: {verdict}")
    return 0 if share <= arguments.limit else 1


if __name__ == "__main__":
    sys.exit(main())
