#!/usr/bin/env python3

import argparse
import re
import sys

GROUPS = ("feed_*", "rst_n", "rec_*", "ring_in_*", "ring_rst_n", "ring_out_*", "scan_in*", "scan_out*")
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")


class Failure(Exception):
    pass


def group_of(port):
    for group in GROUPS:
        if re.fullmatch(group.replace("*", ".*"), port):
            return group
    raise Failure(f"port {port} is in no group")


def number(text):
    return None if text == "-" else float(text)


def read_rows(path):
    rows = {}
    header = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:3] == ["lane", "port", "dir"]:
                header = True
                continue
            if not header or len(fields) < 8 or fields[0] not in LANES:
                continue
            if header and fields[0] in LANES and fields[2] not in ("inp", "out"):
                raise Failure(f"{path}: line not understood: {line.rstrip()}")
            lane, port = fields[0], fields[1]
            setup, hold, top, inside = (number(value) for value in fields[3:7])
            rows.setdefault((group_of(port), lane), []).append((setup, hold, top, inside))
    if not rows:
        raise Failure(f"{path}: no port rows")
    return rows


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def cell(entries):
    setup = worst(entry[0] for entry in entries)
    hold = worst(entry[1] for entry in entries)
    top = worst(entry[2] for entry in entries)
    inside = worst(entry[3] for entry in entries)
    if setup is None and hold is None:
        raise Failure("a port group has no timed path")
    text = f"{setup:.1f} / {hold:.1f}"
    if top is not None:
        text += f" ({top:.0f}, {inside:.0f})"
    return text


def main():
    parser = argparse.ArgumentParser(description="per-port slack of the lane ports as a table")
    parser.add_argument("ports", help="flat timing's port report")
    parser.add_argument("--title", required=True, help="the caption, naming the run")
    args = parser.parse_args()
    try:
        rows = read_rows(args.ports)
        lines = [f".. list-table:: {args.title}", "   :header-rows: 1", "", "   * - ports"]
        lines += [f"     - lane {index}" for index in range(len(LANES))]
        for group in GROUPS:
            if not any((group, lane) in rows for lane in LANES):
                continue
            lines.append(f"   * - `{group}`")
            for lane in LANES:
                entries = rows.get((group, lane))
                lines.append(f"     - {cell(entries) if entries else '-'}")
        print("\n".join(lines))
    except Failure as failure:
        print(f"port_table: {failure}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
