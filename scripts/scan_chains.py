#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
PORT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")
# repair can string a dozen buffers along a long scan route
DEPTH = 16


class Failure(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def statements(path, section):
    inside = False
    words = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                if stripped.startswith(section + " "):
                    inside = True
                continue
            if stripped.startswith("END " + section):
                return
            for word in stripped.split():
                if word == ";":
                    if words:
                        yield words
                    words = []
                else:
                    words.append(word)
    if not inside:
        raise Failure(f"{path}: no {section} section")
    raise Failure(f"{path}: {section} section does not end")


class Design:
    def __init__(self, path):
        self.path = path
        self.masters = {}
        for words in statements(path, "COMPONENTS"):
            if words[0] != "-" or len(words) < 3:
                raise Failure(f"{path}: unparsed component {' '.join(words[:6])}")
            self.masters[unescape(words[1])] = words[2]
        self.net_of = {}
        self.members = defaultdict(list)
        for words in statements(path, "NETS"):
            if words[0] != "-" or len(words) < 2:
                raise Failure(f"{path}: unparsed net {' '.join(words[:6])}")
            net = unescape(words[1])
            index = 2
            while index < len(words) and words[index] == "(":
                if index + 3 >= len(words) or words[index + 3] != ")":
                    raise Failure(f"{path}: unparsed connection in net {net}")
                instance = unescape(words[index + 1])
                pin = unescape(words[index + 2])
                if instance != "PIN" and instance not in self.masters:
                    raise Failure(f"{path}: net {net} names no component {instance}")
                self.net_of[(instance, pin)] = net
                self.members[net].append((instance, pin))
                index += 4
        self.inputs = {}
        self.outputs = {}
        for (instance, pin) in self.net_of:
            match = PORT.match(pin) if instance == "PIN" else None
            if match:
                ports = self.inputs if match.group(1) == "scan_in" else self.outputs
                ports[int(match.group(2))] = pin

    # the next element of a chain from a net: a scan input, a block's scan port or the chain's output
    def continuations(self, net, scan_out, depth=0):
        found = []
        for instance, pin in self.members[net]:
            if instance == "PIN":
                if pin == scan_out:
                    found.append(("end", None, 0, []))
                continue
            master = self.masters[instance]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", instance, 0, []))
            elif PORT.match(pin) and pin.startswith("scan_in") and not SCAN_FLOP.match(master):
                found.append(("block", instance, 0, [pin]))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A" and depth < DEPTH:
                output = self.net_of.get((instance, "Y"))
                if output is None:
                    continue
                inverts = 1 if INVERTER.match(master) else 0
                for kind, target, parity, extra in self.continuations(output, scan_out, depth + 1):
                    found.append((kind, target, parity ^ inverts, extra))
        return found


def walk(design, blocks, bit, limit):
    scan_in = design.inputs.get(bit)
    scan_out = design.outputs.get(bit)
    if scan_in is None or scan_out is None:
        raise Failure(f"chain {bit}: scan_in[{bit}] or scan_out[{bit}] has no net")
    net = design.net_of[("PIN", scan_in)]
    length = 0
    parity = 0
    seen = set()
    while True:
        found = design.continuations(net, scan_out)
        if len(found) != 1:
            what = "nothing" if not found else ", ".join(f"{k} {t}" for k, t, _, _ in found)
            raise Failure(f"chain {bit} broken after {length} flops at net {net}: continues to {what}")
        kind, target, inverts, extra = found[0]
        parity ^= inverts
        if kind == "end":
            return length, parity
        if target in seen:
            raise Failure(f"chain {bit} loops at {target}")
        seen.add(target)
        if kind == "flop":
            length += 1
            parity ^= 1
            net = design.net_of.get((target, "QN"))
            if net is None:
                raise Failure(f"chain {bit}: {target} drives no net from QN")
        else:
            master = design.masters[target]
            if master not in blocks:
                raise Failure(f"chain {bit}: block {target} ({master}) has no DEF given")
            inner_bit = int(PORT.match(extra[0]).group(2))
            inner_length, inner_parity = walk(blocks[master], {}, inner_bit, limit)
            length += inner_length
            parity ^= inner_parity
            net = design.net_of.get((target, f"scan_out[{inner_bit}]"))
            if net is None:
                raise Failure(f"chain {bit}: {target}/scan_out[{inner_bit}] drives no net")
        if length > 4 * limit:
            raise Failure(f"chain {bit} runs past {4 * limit} flops")


def main():
    parser = argparse.ArgumentParser(description="scan chains of a placed or routed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF",
                        help="DEF of a hardened block whose chains pass through")
    parser.add_argument("--limit", type=int, default=600, help="longest chain of one level")
    parser.add_argument("--chains", type=int, help="number of chains the specification gives")
    parser.add_argument("--table", help="file for the chain table of the shift simulation")
    arguments = parser.parse_args()

    try:
        design = Design(arguments.def_file)
        blocks = {}
        for entry in arguments.block:
            master, _, path = entry.partition("=")
            if not path:
                raise Failure(f"--block {entry}: expected MASTER=DEF")
            blocks[master] = Design(path)
        if not design.inputs:
            raise Failure("no scan_in ports")
        if sorted(design.inputs) != list(range(len(design.inputs))) or sorted(design.outputs) != sorted(design.inputs):
            raise Failure("scan_in and scan_out ports do not pair up from bit 0")
        chains = {}
        for bit in sorted(design.inputs):
            chains[bit] = walk(design, blocks, bit, arguments.limit)
    except (OSError, Failure) as error:
        print(f"scan_chains: FAIL: {error}", file=sys.stderr)
        return 1

    for bit, (length, parity) in chains.items():
        print(f"chain {bit:3d} {length:6d} flops {'inverting' if parity else 'straight'}")
    lengths = [length for length, _ in chains.values()]
    print(f"chains {len(chains)}, {sum(lengths)} flops, shortest {min(lengths)}, longest {max(lengths)}")
    if arguments.table:
        with open(arguments.table, "w") as handle:
            for bit, (length, parity) in chains.items():
                handle.write(f"{length * 2 + parity:05x}\n")
    if min(lengths) == 0:
        print("scan_chains: FAIL: a chain holds no flop", file=sys.stderr)
        return 1
    if arguments.chains is not None and len(chains) != arguments.chains:
        print(f"scan_chains: FAIL: {len(chains)} chains, the specification gives {arguments.chains}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
