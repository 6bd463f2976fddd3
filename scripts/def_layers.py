#!/usr/bin/env python3
"""Layers whose wires differ between two DEFs of one layout, net by net.

Each routed segment or via of the NETS section is taken with its net and layer; a net counts on a layer when
its set of segments there differs. SPECIALNETS are compared the same way.
"""
import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def wires(path):
    shapes = {}
    section = None
    net = None
    layer = None
    with open(path) as handle:
        text = handle.read()
    for block_name in ("NETS", "SPECIALNETS"):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (block_name, block_name), text, re.M | re.S)
        if not match:
            if block_name == "NETS":
                raise ValueError(f"{path}: no NETS section")
            continue
        for statement in match.group(1).split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            net = words[1]
            tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
            index = 0
            layer = None
            segment = []
            while index < len(tokens):
                token = tokens[index]
                if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(tokens):
                    if segment and layer:
                        shapes.setdefault((block_name, layer), set()).add((net, tuple(segment)))
                    step = 2 if token == "SHIELD" else 1
                    layer = tokens[index + step]
                    segment = []
                    index += step + 1
                    continue
                if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("USE", "SOURCE", "WEIGHT", "SHAPE"):
                    if segment and layer:
                        shapes.setdefault((block_name, layer), set()).add((net, tuple(segment)))
                    segment = []
                    layer = None
                    index += 2
                    continue
                if layer is not None:
                    segment.append(token)
                index += 1
            if segment and layer:
                shapes.setdefault((block_name, layer), set()).add((net, tuple(segment)))
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--held", nargs="*", default=[], help="layers that must not change")
    arguments = parser.parse_args()
    try:
        before = wires(arguments.before)
        after = wires(arguments.after)
    except (OSError, ValueError) as error:
        print(f"def_layers: cannot run: {error}", file=sys.stderr)
        return 2
    changed = {}
    for key in sorted(set(before) | set(after)):
        old = before.get(key, set())
        new = after.get(key, set())
        nets = {net for net, _ in old ^ new}
        if nets:
            changed[key] = nets
    for (section, layer), nets in sorted(changed.items(), key=lambda item: item[0][1]):
        print(f"{section:11s} {layer:6s} {len(nets):5d} nets changed: {' '.join(sorted(nets)[:6])}{' ...' if len(nets) > 6 else ''}")
    if not changed:
        print("no wire changed")
    held = [layer for (section, layer) in changed if layer in arguments.held]
    if held:
        print(f"def_layers: FAIL: wires changed on held layers {' '.join(sorted(set(held)))}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
