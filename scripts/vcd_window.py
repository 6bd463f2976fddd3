#!/usr/bin/env python3

import argparse
import re
import sys

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


class Failure(Exception):
    pass


def change_code(line):
    if line[0] in "01xXzZ":
        return line[1:].strip()
    if line[0] in "bBrR":
        parts = line.split()
        if len(parts) != 2:
            raise Failure(f"unparsed value change {line.strip()!r}")
        return parts[1]
    raise Failure(f"unparsed line {line.strip()!r}")


def cut(source, target, start_ns, end_ns):
    header = []
    for line in source:
        header.append(line)
        if "$enddefinitions" in line:
            break
    else:
        raise Failure("no $enddefinitions")
    text = "".join(header)
    match = re.search(r"\$timescale\s+(\d+)\s*([a-z]+)\s+\$end", text)
    if not match or match.group(2) not in UNITS:
        raise Failure("no $timescale that this script reads")
    scale = int(match.group(1)) * UNITS[match.group(2)]
    start = round(start_ns / scale)
    end = round(end_ns / scale)
    target.write(text)

    values = {}
    time = 0
    opened = False
    last = None
    for line in source:
        if not line.strip():
            continue
        if line[0] == "#":
            time = int(line[1:])
            last = time
            if time > end:
                break
            if time >= start and not opened:
                target.write("#0\n$dumpvars\n")
                for value in values.values():
                    target.write(value)
                target.write("$end\n")
                opened = True
            if opened and time > start:
                target.write(f"#{time - start}\n")
            continue
        if line.startswith("$"):
            continue
        code = change_code(line)
        if opened:
            target.write(line)
        else:
            values[code] = line if line.endswith("\n") else line + "\n"
    if not opened:
        raise Failure(f"the dump ends at {last} before the window starts at {start}")
    if last is None or last < end:
        raise Failure(f"the dump ends at {last} before the window ends at {end}")
    target.write(f"#{end - start}\n")


def main():
    parser = argparse.ArgumentParser(description="cut a time window out of a VCD file")
    parser.add_argument("vcd")
    parser.add_argument("window", help="the cut window")
    parser.add_argument("--start-ns", type=float, required=True)
    parser.add_argument("--end-ns", type=float, required=True)
    arguments = parser.parse_args()

    try:
        if arguments.end_ns <= arguments.start_ns:
            raise Failure("the window ends before it starts")
        with open(arguments.vcd) as source, open(arguments.window, "w") as target:
            cut(source, target, arguments.start_ns, arguments.end_ns)
    except (OSError, ValueError, Failure) as error:
        print(f"vcd_window: cannot run: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
