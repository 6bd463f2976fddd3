#!/usr/bin/env python3
"""Functional patch of a metal-only ECO, from a netlist of the new RTL mapped to the spare cells' types.

Every register of that netlist which the base netlist lacks, and every register named with --changed, gets
its data cone copied: the gates back to the first register, macro, port or constant. The cone's edge is named
by register and pin, which match in both netlists. The patch is written as Tcl lists for the layout's ECO
stage, which builds each gate from a spare cell of its type.
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}


class Failure(Exception):
    pass


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        raise Failure(f"{path}: no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    instances = {}
    assigns = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] in ("input", "output"):
            for name in re.sub(r"\[[^]]*\]", " ", " ".join(words[1:])).replace(",", " ").split():
                ports[plain(name)] = words[0]
            continue
        if words[0] in ("wire", "(") or statement.startswith("("):
            continue
        if words[0] == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            assigns[plain(left)] = plain(right)
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            continue
        cell, name, pins = match.group(1), plain(match.group(2)), match.group(3)
        instances[name] = {"cell": cell, "pins": {pin: plain(net) for pin, net in PIN.findall(pins) if net.strip()}}
    if not instances:
        raise Failure(f"{path}: no instances in {top}")
    return ports, instances, assigns


def is_register(cell):
    return bool(SEQUENTIAL.match(cell))


def drivers(instances):
    driver = {}
    for name, instance in instances.items():
        for pin, net in instance["pins"].items():
            if pin in OUTPUTS:
                driver[net] = (name, pin)
    return driver


def register_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spare_netlist", help="new RTL synthesized to the spare types")
    parser.add_argument("base_netlist", help="base RTL synthesized, whose registers the layout holds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--changed", action="append", default=[], help="a base register whose cone changed")
    parser.add_argument("--macro", action="append", default=[], help="a macro or block cell, an edge of the cones")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        ports, instances, assigns = read_netlist(arguments.spare_netlist, arguments.top)
        _, base_instances, _ = read_netlist(arguments.base_netlist, arguments.top)
    except (OSError, ValueError, Failure) as error:
        print(f"eco_patch: cannot run: {error}", file=sys.stderr)
        return 2

    base_registers = {register_name(n) for n, i in base_instances.items() if is_register(i["cell"])}
    registers = {register_name(n): n for n, i in instances.items() if is_register(i["cell"])}
    edges = set(arguments.macro)
    driver = drivers(instances)

    new = sorted(r for r in registers if r not in base_registers)
    missing = [r for r in arguments.changed if r not in registers or r not in base_registers]
    if missing:
        print(f"eco_patch: changed registers not in both netlists: {' '.join(missing)}", file=sys.stderr)
        return 1
    if not new and not arguments.changed:
        print("eco_patch: no new or changed register", file=sys.stderr)
        return 1

    gates = {}
    boundary = {}
    pending = []

    def resolve(net):
        seen = set()
        while net in assigns and net not in seen:
            seen.add(net)
            net = assigns[net]
        return net

    def signal(net):
        net = resolve(net)
        if net in ("1'b0", "1'h0", "0"):
            return "const0"
        if net in ("1'b1", "1'h1", "1"):
            return "const1"
        if net in ports or net.split("[")[0] in ports:
            boundary[net] = ("port", net, "")
            return net
        if net not in driver:
            raise Failure(f"net {net} has no driver")
        name, pin = driver[net]
        cell = instances[name]["cell"]
        if is_register(cell) or cell in edges:
            kept = register_name(name)
            if is_register(cell) and kept not in base_registers:
                return net
            boundary[net] = ("register" if is_register(cell) else "macro", kept, pin)
            return net
        if name not in gates:
            gates[name] = None
            pending.append(name)
        return net

    try:
        targets = []
        for register in new + arguments.changed:
            instance = instances[registers[register]]
            if "D" not in instance["pins"]:
                raise Failure(f"{register} ({instance['cell']}) has no D pin")
            clock = resolve(instance["pins"].get("CLK", ""))
            if clock not in ports:
                raise Failure(f"{register} is clocked by {clock}, not by a port")
            data = signal(instance["pins"]["D"])
            output = resolve(instance["pins"].get("QN", instance["pins"].get("Q", "")))
            targets.append((register, instance["cell"], clock, data, output, register in arguments.changed,
                            registers[register]))
        while pending:
            name = pending.pop()
            instance = instances[name]
            inputs = {}
            for pin, net in instance["pins"].items():
                if pin in OUTPUTS:
                    continue
                inputs[pin] = signal(net)
            outputs = {pin: resolve(net) for pin, net in instance["pins"].items() if pin in OUTPUTS}
            gates[name] = (instance["cell"], inputs, outputs)
    except Failure as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        return 1

    def tcl(text):
        return "{" + text + "}"

    with open(arguments.output, "w") as handle:
        handle.write(f"# generated by scripts/eco_patch.py from {arguments.spare_netlist} and {arguments.base_netlist}\n")
        handle.write("set patch_registers {\n")
        for register, cell, clock, data, output, changed, instance in targets:
            kind = "changed" if changed else "new"
            handle.write(f"  {{{kind} {tcl(register)} {cell} {clock} {tcl(data)} {tcl(output)} {tcl(instance)}}}\n")
        handle.write("}\nset patch_gates {\n")
        for name in sorted(gates):
            cell, inputs, outputs = gates[name]
            pins = " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(inputs.items()))
            outs = " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(outputs.items()))
            handle.write(f"  {{{tcl(name)} {cell} {{{pins}}} {{{outs}}}}}\n")
        handle.write("}\nset patch_edges {\n")
        for net in sorted(boundary):
            kind, name, pin = boundary[net]
            handle.write(f"  {{{tcl(net)} {kind} {tcl(name)} {pin}}}\n")
        handle.write("}\n")

    cells = {}
    for cell, _, _ in gates.values():
        cells[cell] = cells.get(cell, 0) + 1
    for _, cell, _, _, _, changed, _ in targets:
        if not changed:
            cells[cell] = cells.get(cell, 0) + 1
    print(f"eco_patch: {len(new)} new and {len(arguments.changed)} changed registers, {len(gates)} gates, "
          f"{len(boundary)} edge signals")
    for cell in sorted(cells):
        print(f"  {cell:24s} {cells[cell]:4d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
