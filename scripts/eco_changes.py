#!/usr/bin/env python3

import argparse
import re
import sys

import netlist

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_\w+$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def top_module(path, top):
    modules = netlist.read(path)
    if top not in modules:
        sys.exit(f"eco_changes.py: no module {top} in {path}")
    return modules[top]


def registers(module):
    return {plain(instance.name): instance for instance in module.instances if FLOP.match(instance.cell)}


# A register that only one netlist holds becomes an input port of both, under
# the same name, so that every other register keeps its partner. Its output
# net is then driven by that port.
def cut(text, names, ports, path):
    for name in names:
        block = re.search(r"\n  \S+ " + re.escape("\\" + name) + r"\s+\((.*?)\n  \);", text, re.S) or \
            re.search(r"\n  \S+ " + re.escape(name) + r"\s+\((.*?)\n  \);", text, re.S)
        if not block:
            sys.exit(f"eco_changes.py: cannot find {name} in {path}")
        output = re.search(r"\.QN?\(([^()]*)\)", block.group(1))
        if not output:
            sys.exit(f"eco_changes.py: {name} in {path} has no output")
        text = text[:block.start()] + f"\n  assign {output.group(1).strip()} = {ports[name]};" + text[block.end():]
    header = re.search(r"module\s+\S+\s*\(", text)
    close = text.index(");", header.end())
    text = text[:close] + "".join(f", {port}" for port in ports.values()) + text[close:]
    first = re.search(r"\n  (input|output)\b", text)
    text = text[:first.start()] + "".join(f"\n  input {port};" for port in ports.values()) + text[first.start():]
    return text


def command_cut(args):
    old = top_module(args.released, args.top)
    new = top_module(args.patched, args.top)
    old_registers = registers(old)
    new_registers = registers(new)
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    taken = set(old.directions) | set(new.directions)
    ports = {}
    for index, name in enumerate(added + removed):
        port = f"eco_cut_{index}"
        if port in taken:
            sys.exit(f"eco_changes.py: the design already has a port {port}")
        ports[name] = port
    for source, names, target in ((args.released, removed, args.released_out), (args.patched, added, args.patched_out)):
        with open(source) as handle:
            text = cut(handle.read(), names, ports, source)
        with open(target, "w") as handle:
            handle.write(text)
    with open(args.registers, "w") as handle:
        for name in added:
            handle.write(f"added {name} {new_registers[name].cell}\n")
        for name in removed:
            handle.write(f"removed {name} {old_registers[name].cell}\n")
    print(f"eco_changes.py: {len(added)} registers added, {len(removed)} removed")


# Points are registers, register-file pins (INSTANCE.PIN) and output ports.
def command_roots(args):
    new = top_module(args.patched, args.top)
    instances = {plain(instance.name) for instance in new.instances}
    outputs = {bit for name, direction in new.directions.items() if direction == "output" for bit in new.bits(name)}
    roots = []
    with open(args.registers) as handle:
        for line in handle:
            kind, name, cell = line.split()
            roots.append(f"{kind} {name} {cell}")
            if kind == "added":
                roots.append(f"register {name} D")
    with open(args.points) as handle:
        for line in handle:
            kind, rest = line.split(None, 1)
            rest = rest.split()
            if kind == "register":
                roots.append(f"register {rest[0]} {rest[1]}")
                continue
            point = rest[0]
            if point in outputs:
                roots.append(f"port {point}")
                continue
            owner = None
            for cut_at in [match.start() for match in re.finditer(r"\.", point)]:
                if point[:cut_at] in instances:
                    owner = point[:cut_at]
            if owner is None:
                sys.exit(f"eco_changes.py: {point} is neither a port nor a pin of an instance")
            roots.append(f"pin {owner} {point[len(owner) + 1:]}")
    with open(args.out, "w") as handle:
        handle.write("".join(root + "\n" for root in roots))
    kinds = {}
    for root in roots:
        kinds[root.split()[0]] = kinds.get(root.split()[0], 0) + 1
    print("eco_changes.py: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
step = commands.add_parser("cut", help="copies of both netlists with the unpaired registers cut out")
step.add_argument("--released", required=True)
step.add_argument("--patched", required=True)
step.add_argument("--top", required=True)
step.add_argument("--released-out", required=True)
step.add_argument("--patched-out", required=True)
step.add_argument("--registers", required=True, help="the registers added and removed")
step = commands.add_parser("roots", help="the pins whose driving logic is to be replaced")
step.add_argument("--patched", required=True)
step.add_argument("--top", required=True)
step.add_argument("--registers", required=True)
step.add_argument("--points", required=True)
step.add_argument("--out", required=True)
arguments = parser.parse_args()
{"cut": command_cut, "roots": command_roots}[arguments.command](arguments)
