#!/usr/bin/env python3

import argparse
import re
import sys

import netlist

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_\w+$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_lef_pins(paths):
    """Pin directions and the class of every macro in the LEF files."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], {"class": None, "pins": {}})
            elif master is None:
                continue
            elif words[0] == "CLASS" and master["class"] is None:
                master["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


class Design:
    def __init__(self, module, masters):
        self.module = module
        self.masters = masters
        self.instances = {plain(instance.name): instance for instance in module.instances}
        self.alias = dict(module.assigns)
        self.drivers = {}
        self.pins = {}
        for name, direction in module.directions.items():
            if direction == "input":
                for bit in module.bits(name):
                    self.drivers[bit] = ("port", bit)
        for name, instance in self.instances.items():
            if instance.cell not in masters:
                sys.exit(f"eco_cones.py: no LEF for {instance.cell}")
            for pin, bits in instance.pins.items():
                for pin_bit, net in self.bit_pins(instance, pin, bits):
                    self.pins[(name, pin_bit)] = net
                    if masters[instance.cell]["pins"].get(pin_bit) == "OUTPUT":
                        self.drivers[net] = ("pin", name, pin_bit)

    def bit_pins(self, instance, pin, bits):
        known = self.masters[instance.cell]["pins"]
        if len(bits) == 1 and pin in known:
            return [(pin, bits[0])]
        width = len(bits)
        named = [(f"{pin}[{width - 1 - position}]", bit) for position, bit in enumerate(bits)]
        for pin_bit, _ in named:
            if pin_bit not in known:
                sys.exit(f"eco_cones.py: {instance.cell} has no pin {pin_bit}")
        return named

    def source(self, net):
        seen = set()
        while net in self.alias and net not in self.drivers:
            if net in seen:
                sys.exit(f"eco_cones.py: assignments loop at {net}")
            seen.add(net)
            net = self.alias[net]
        return net

    def is_leaf(self, instance):
        return SEQUENTIAL.match(instance.cell) or self.masters[instance.cell]["class"] == "BLOCK"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="the patched synthesis")
    parser.add_argument("--top", required=True)
    parser.add_argument("--roots", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = netlist.read(args.patched)
    design = Design(modules[args.top], read_lef_pins(args.lef))
    references = {}
    lines = []
    gates = 0

    # Each net of the cones gets a number. A leaf is a register's or a
    # register file's output, an input port or a constant. Every other
    # driver is a gate that is copied, after the gates that feed it.
    def reference(net):
        net = design.source(net)
        if net in references:
            return references[net]
        if re.match(r"1'b[01]$", net):
            number = len(references)
            references[net] = number
            lines.append(f"leaf {number} constant {net[-1]}")
            return number
        if net not in design.drivers:
            sys.exit(f"eco_cones.py: net {net} has no driver")
        driver = design.drivers[net]
        if driver[0] == "port":
            number = len(references)
            references[net] = number
            lines.append(f"leaf {number} port {driver[1]}")
            return number
        instance = design.instances[driver[1]]
        if design.is_leaf(instance):
            number = len(references)
            references[net] = number
            lines.append(f"leaf {number} pin {driver[1]} {driver[2]}")
            return number
        return copy_gate(net, driver[1], instance)

    def copy_gate(net, name, instance):
        nonlocal gates
        stack = [(net, name, instance)]
        while stack:
            top_net, top_name, top_instance = stack[-1]
            waiting = []
            inputs = []
            outputs = []
            for pin, bits in top_instance.pins.items():
                for pin_bit, bit in design.bit_pins(top_instance, pin, bits):
                    direction = design.masters[top_instance.cell]["pins"].get(pin_bit)
                    if direction == "OUTPUT":
                        outputs.append((pin_bit, bit))
                        continue
                    source = design.source(bit)
                    driver = design.drivers.get(source)
                    if source not in references and driver and driver[0] == "pin" and \
                            not design.is_leaf(design.instances[driver[1]]):
                        waiting.append((source, driver[1], design.instances[driver[1]]))
                    else:
                        inputs.append((pin_bit, bit))
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            if design.source(top_net) in references:
                continue
            connections = [f"{pin} {reference(bit)}" for pin, bit in sorted(inputs)]
            for pin_bit, bit in outputs:
                number = len(references)
                references[design.source(bit)] = number
                connections.append(f"{pin_bit} {number}")
            lines.append(f"gate {top_name} {top_instance.cell} " + " ".join(connections))
            gates += 1
        return references[design.source(net)]

    # the roots and the new registers' clocks
    roots = []
    for line in open(args.roots):
        words = line.split()
        kind = words[0]
        if kind in ("added", "removed"):
            lines.append(line.strip())
            if kind == "added":
                lines.append(f"clock {words[1]} " + clock_root(design, words[1]))
        elif kind == "register":
            roots.append(("register", words[1], words[2], design.pins.get((words[1], words[2]))))
        elif kind == "pin":
            roots.append(("pin", words[1], words[2], design.pins.get((words[1], words[2]))))
        elif kind == "port":
            roots.append(("port", words[1], "", words[1]))
        else:
            sys.exit(f"eco_cones.py: unknown root {line.strip()}")
    for kind, name, pin, net in roots:
        if net is None:
            sys.exit(f"eco_cones.py: {name} {pin} is not connected in {args.patched}")
        lines.append(f"root {reference(net)} {kind} {name} {pin}".rstrip())

    with open(args.out, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))
    leaves = sum(1 for line in lines if line.startswith("leaf "))
    print(f"eco_cones.py: {len(roots)} roots, {gates} gates to copy, {leaves} leaves")


def clock_root(design, name):
    """The clock gate output or the port behind a register's clock pin, past buffers."""
    net = design.pins.get((name, "CLK"))
    while net is not None:
        driver = design.drivers.get(design.source(net))
        if driver is None:
            break
        if driver[0] == "port":
            return f"port {driver[1]}"
        instance = design.instances[driver[1]]
        if not BUFFER.match(instance.cell):
            return f"pin {driver[1]} {driver[2]}"
        net = design.pins.get((driver[1], "A"))
    sys.exit(f"eco_cones.py: the clock of {name} has no source")


main()
