#!/usr/bin/env python3

import argparse
import csv
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from spare_plan import Library, PlanError, layer_rc, DERATE, LAYERS  # noqa: E402
from spare_reach import read_def, read_lefs, Failure  # noqa: E402

SPARE = re.compile(r"spare_(\d+)_(\w+)$")
GROUP_TIE = re.compile(r"spare_\d+_tie_(lo|hi)\d+$")
TIE_MASTER = {0: "TIELOx1_ASAP7_75t_L", 1: "TIEHIx1_ASAP7_75t_L"}
SPARE_GATE = {"or": "OR2x2_ASAP7_75t_L", "and": "AND2x2_ASAP7_75t_L"}


class DeriveError(Exception):
    pass


# cell functions from Liberty

def read_functions(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            if pins:
                cells.setdefault(name, pins)
    return cells


def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*&+|^']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == "!":
            value = unary()
            result = None if value is None else 1 - value
        elif token == "(":
            result = disjunction()
            if take() != ")":
                raise DeriveError(f"unbalanced function: {expression}")
        else:
            result = values[token]
        while peek() == "'":
            take()
            result = None if result is None else 1 - result
        return result

    def conjunction():
        result = unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in (")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            other = unary()
            result = 0 if 0 in (result, other) else None if None in (result, other) else 1
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            other = conjunction()
            result = None if None in (result, other) else result ^ other
        return result

    def disjunction():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            other = exclusive()
            result = 1 if 1 in (result, other) else None if None in (result, other) else 0
        return result

    value = disjunction()
    if peek() is not None:
        raise DeriveError(f"unparsed function: {expression}")
    return value


# the level's netlist, with drivers, loads and places

class Design:
    def __init__(self, path, top, functions, places):
        module = netlist.read(path)[top]
        self.functions = functions
        self.places = places
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.ports = {bit: direction for name, direction in module.directions.items() for bit in module.bits(name)}
        for inst in module.instances:
            self.cells[inst.name] = inst
            pins = functions.get(inst.cell)
            for pin, nets in inst.pins.items():
                if len(nets) != 1:
                    if pins:
                        raise DeriveError(f"{inst.name}/{pin} holds {len(nets)} bits")
                    continue
                direction = pins[pin][0] if pins and pin in pins else ("input" if pin != "Y" else "output")
                if direction == "output":
                    self.drivers[nets[0]] = (inst.name, pin)
                else:
                    self.loads.setdefault(nets[0], []).append((inst.name, pin))

    def net(self, name, pin):
        return self.cells[name].pins[pin][0]

    def master(self, name):
        return self.cells[name].cell

    def function(self, name, pin):
        pins = self.functions.get(self.master(name))
        return pins[pin][1] if pins and pin in pins else None

    def inputs(self, name):
        pins = self.functions.get(self.master(name), {})
        return [pin for pin in self.cells[name].pins if pins.get(pin, ("input",))[0] == "input"]

    def is_register(self, name):
        return re.match(r"(S?DFF|SDF|DFF|DHL|DLL)", self.master(name)) is not None

    def is_standard(self, name):
        return "_ASAP7_75t_" in self.master(name)

    # one-input cells that pass or invert their input
    def follower(self, name):
        pins = self.functions.get(self.master(name), {})
        outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
        inputs = self.inputs(name)
        if len(outputs) != 1 or len(inputs) != 1:
            return None
        function = pins[outputs[0]][1]
        if function is None:
            return None
        if evaluate(function, {inputs[0]: 1}) == 1 and evaluate(function, {inputs[0]: 0}) == 0:
            return outputs[0], 0
        if evaluate(function, {inputs[0]: 1}) == 0 and evaluate(function, {inputs[0]: 0}) == 1:
            return outputs[0], 1
        return None

    def place(self, name):
        if name not in self.places:
            raise DeriveError(f"{name} is in the netlist but not in the DEF")
        return self.places[name]

    # the net behind a chain of passing cells
    def root(self, net):
        while True:
            driver = self.drivers.get(net)
            follow = self.follower(driver[0]) if driver and self.is_standard(driver[0]) else None
            if follow is None or follow[1]:
                return net
            net = self.net(driver[0], self.inputs(driver[0])[0])

    def cone(self, net, seen=None):
        seen = set() if seen is None else seen
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None or self.is_register(driver[0]) or not self.is_standard(driver[0]):
                continue
            stack += [self.net(driver[0], pin) for pin in self.inputs(driver[0])]
        return seen

    # value of a net with some registers set and every other one unknown
    def value(self, net, registers, memo=None):
        memo = {} if memo is None else memo
        if net in memo:
            return memo[net]
        if net in ("1'b0", "1'b1"):
            return int(net[-1])
        driver = self.drivers.get(net)
        result = None
        if driver is not None:
            name, pin = driver
            if self.is_register(name):
                stored = registers.get(name)
                result = None if stored is None else stored ^ (1 if pin.startswith("QN") else 0)
            elif self.is_standard(name):
                values = {input_pin: self.value(self.net(name, input_pin), registers, memo)
                          for input_pin in self.inputs(name)}
                result = evaluate(self.function(name, pin), values)
        memo[net] = result
        return result


def register_bits(design, prefix):
    found = {}
    pattern = re.compile(re.escape(prefix) + r"\[(\d+)\]")
    for name in design.cells:
        match = pattern.match(plain(name))
        if match and design.is_register(name):
            found[int(match.group(1))] = name
    return found


def register_values(design, selection):
    values = {}
    for item in selection:
        prefix, value = item.split("=")
        bits = register_bits(design, prefix)
        if not bits:
            raise DeriveError(f"no register matches {prefix}")
        for bit, name in bits.items():
            values[name] = (int(value, 0) >> bit) & 1
    return values


def output_pin(design, name):
    pins = [pin for pin in design.cells[name].pins if pin not in design.inputs(name)]
    if len(pins) != 1:
        raise DeriveError(f"{name} has {len(pins)} outputs")
    return pins[0]


# hold buffers that lead only to scan inputs
def scan_only(design, net):
    for name, pin in design.loads.get(net, []):
        if pin == "SI":
            continue
        follow = design.follower(name)
        if follow is None or not scan_only(design, design.net(name, follow[0])):
            return False
    return True


def functional_loads(design, net):
    loads = []
    for name, pin in design.loads.get(net, []):
        if pin == "SI":
            continue
        follow = design.follower(name)
        if follow is not None and scan_only(design, design.net(name, follow[0])):
            continue
        loads.append((name, pin))
    return loads


def reaches_scan_input(design, name):
    follow = design.follower(name)
    if follow is None:
        return False
    for load, pin in design.loads.get(design.net(name, follow[0]), []):
        if pin == "SI" or reaches_scan_input(design, load):
            return True
    return False


# leaf pins behind passing and inverting cells, with their parity
def leaves(design, net, parity=0, passed=None):
    found = []
    for name, pin in functional_loads(design, net):
        follow = design.follower(name)
        if follow is None:
            found.append((name, pin, parity))
        else:
            if passed is not None:
                passed.append(name)
            found += leaves(design, design.net(name, follow[0]), parity ^ follow[1], passed)
    return found


# spares and free tie cells, nearest first

class Spares:
    def __init__(self, design):
        self.design = design
        self.added = {}
        self.free = {}
        for name in design.places:
            match = SPARE.match(plain(name))
            if match and not GROUP_TIE.match(plain(name)) and name in design.cells and self.is_free(name):
                self.free.setdefault(design.master(name), []).append(name)

    # A spare is free while its inputs sit on tie nets of its own group and
    # its output drives nothing, so that a later change never takes a spare
    # that an earlier one wired.
    def is_free(self, name):
        group = SPARE.match(plain(name)).group(1)
        for pin in self.design.inputs(name):
            driver = self.design.drivers.get(self.design.net(name, pin))
            if driver is None or not re.match(rf"spare_{group}_tie_(lo|hi)\d+$", plain(driver[0])):
                return False
        outputs = [pin for pin in self.design.cells[name].pins if pin not in self.design.inputs(name)]
        return all(not self.design.loads.get(self.design.net(name, pin)) for pin in outputs)

    # A constant comes from a group's own tie net, which keeps its tie
    # cell within the fanout that the groups were built with.
    def tie_net(self, value, near, count, fanout):
        kind = "hi" if value else "lo"
        choices = []
        for net, (driver, _) in self.design.drivers.items():
            match = GROUP_TIE.match(plain(driver))
            if match and match.group(1) == kind:
                loads = len(self.design.loads.get(net, [])) + self.added.get(net, 0)
                if loads + count <= fanout:
                    choices.append(net)
        if not choices:
            raise DeriveError(f"no tie-{kind} net of a group has room for {count} more loads")
        best = min(choices, key=lambda net: distance(self.design.place(self.design.drivers[net][0]), near))
        self.added[best] = self.added.get(best, 0) + count
        return best

    def take(self, master, near):
        choices = self.free.get(master, [])
        if not choices:
            raise DeriveError(f"no free spare {master} is left")
        best = min(choices, key=lambda name: distance(self.design.place(name), near))
        choices.remove(best)
        return best


def plain(name):
    return re.sub(r"\\(.)", r"\1", name.lstrip("\\"))


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def group_of(name):
    match = SPARE.match(name)
    return match.group(1) if match else ""


# the rules of revision 2

def shift_down(design, spares, prefix, actions, fanout):
    bits = register_bits(design, prefix)
    width = len(bits)
    if sorted(bits) != list(range(width)):
        raise DeriveError(f"{prefix} has bits {sorted(bits)}")
    nets = {bit: design.net(bits[bit], output_pin(design, bits[bit])) for bit in bits}
    pins = {bit: output_pin(design, bits[bit]) for bit in bits}
    if len(set(pins.values())) != 1:
        raise DeriveError(f"{prefix}: the bits drive from different pins {pins}")

    # Each bit's loads take the next bit up. A reader that also leads to a
    # scan input would carry the chain along, so it stops the derivation.
    for bit in range(width):
        for name, pin in functional_loads(design, nets[bit]):
            if reaches_scan_input(design, name):
                raise DeriveError(f"{prefix}[{bit}]: reader {name} also feeds a scan input")
    for bit in range(width - 1):
        for name, pin in functional_loads(design, nets[bit]):
            actions.append(dict(kind="move", instance=name, pin=pin, source=nets[bit], target=nets[bit + 1],
                                reason=f"{prefix}[{bit}] reader takes bit {bit + 1}"))

    # the top bit's readers see a zero
    passed = []
    tops = leaves(design, nets[width - 1], 0, passed)
    inverted = 1 if pins[width - 1].startswith("QN") else 0
    by_tie = {}
    for name, pin, parity in tops:
        value = inverted ^ parity
        by_tie.setdefault(value, []).append((name, pin))
    for value, loads in sorted(by_tie.items()):
        tie_net = spares.tie_net(value, centroid([design.place(name) for name, _ in loads]), len(loads), fanout)
        for name, pin in loads:
            source = design.net(name, pin)
            actions.append(dict(kind="move", instance=name, pin=pin, source=source, target=tie_net,
                                reason=f"{prefix}[{width - 1}] reader sees {value} for a zero bit"))
    for name in passed:
        actions.append(dict(kind="unloaded", instance=name, pin="", source="", target="",
                            reason="buffer of the top bit left without a load"))


def endpoints(design, kind, prefix, width):
    found = {}
    if kind == "register":
        bits = register_bits(design, prefix)
        for bit in range(width):
            if bit not in bits:
                raise DeriveError(f"no register {prefix}[{bit}]")
            found[bit] = (bits[bit], "D", design.net(bits[bit], "D"))
    else:
        for bit in range(width):
            found[bit] = (None, f"{prefix}[{bit}]", f"{prefix}[{bit}]")
    return found


def move_term(design, spares, kind, prefix, old, new, selection, actions, fanout):
    width = 32
    ends = endpoints(design, kind, prefix, width)
    cones = {bit: design.cone(ends[bit][2]) for bit in ends}
    selected = register_values(design, selection)
    ones = [bit for bit in range(width) if old >> bit & 1]
    zeros = [bit for bit in range(width) if not old >> bit & 1]
    roots = {bit: {design.root(net) for net in cones[bit]} for bit in cones}
    shared = {}
    for bit in ones:
        for net in roots[bit]:
            shared[net] = shared.get(net, 0) + 1
    outside = set().union(*(roots[bit] for bit in zeros))
    terms = {net for net in set().union(*cones.values())
             if shared.get(design.root(net), 0) >= 2 and design.root(net) not in outside}
    # a term reads the selecting registers alone
    active = {}
    for net in terms:
        sources = {design.drivers[leaf][0] for leaf in design.cone(net) if leaf in design.drivers}
        registers = {name for name in sources if design.is_register(name)}
        if registers <= set(selected) and all(leaf in design.drivers for leaf in design.cone(net)):
            active[net] = design.value(net, selected)
        if active.get(net, 0) is None:
            raise DeriveError(f"{net} reads the selecting registers alone, yet has no value")
    terms = set(active)
    if not terms:
        raise DeriveError(f"{prefix}: no net selects the identifier in the cones of its one bits")

    # a bit that loses the term: its gate input goes to the term's idle value
    for bit in range(width):
        if not (old >> bit & 1 and not new >> bit & 1):
            continue
        frontier = []
        for net in cones[bit] & terms:
            for name, pin in design.loads.get(net, []):
                output = design.net(name, output_pin(design, name)) if design.is_standard(name) else None
                if output in cones[bit] and output not in terms:
                    frontier.append((name, pin, net))
        if len(frontier) != 1:
            raise DeriveError(f"{prefix}[{bit}]: {len(frontier)} places where the term enters, {frontier}")
        name, pin, net = frontier[0]
        idle = 1 - active[net]
        tie_net = spares.tie_net(idle, design.place(name), 1, fanout)
        actions.append(dict(kind="move", instance=name, pin=pin, source=net, target=tie_net,
                            reason=f"{prefix}[{bit}] loses the identifier term ({net} idle at {idle})"))

    # a bit that gains the term: an OR of the term ahead of the endpoint
    for bit in range(width):
        if not (new >> bit & 1 and not old >> bit & 1):
            continue
        register, end_pin, net = ends[bit]
        chain = [(register, end_pin, net, 0)]
        while True:
            driver = design.drivers.get(net)
            follow = design.follower(driver[0]) if driver else None
            if follow is None or len(design.loads.get(net, [])) + (net in design.ports) != 1:
                break
            net = design.net(driver[0], design.inputs(driver[0])[0])
            chain.append((driver[0], design.inputs(driver[0])[0], net, chain[-1][3] ^ follow[1]))
        choice = None
        for load_name, load_pin, chain_net, chain_parity in chain:
            if load_name is None or len(design.loads.get(chain_net, [])) != 1:
                continue
            for term, value in sorted(active.items()):
                gate = "or" if value == 1 and chain_parity == 0 else "and" if value == 0 and chain_parity == 1 else None
                if gate:
                    choice = (load_name, load_pin, chain_net, term, gate)
                    break
            if choice:
                break
        if choice is None:
            raise DeriveError(f"{prefix}[{bit}]: no place on the way to the endpoint takes an OR of the term")
        load_name, load_pin, chain_net, _, gate = choice
        driver_name = design.drivers[chain_net][0]
        near = centroid([design.place(driver_name), design.place(load_name)])
        spare = spares.take(SPARE_GATE[gate], near)
        copies = [net for net, value in active.items() if value == active[choice[3]]]
        term = min(copies, key=lambda net: distance(design.place(design.drivers[net][0]), design.place(spare)))
        new_net = f"rev2_{spare}"
        if new_net in design.drivers or new_net in design.loads:
            raise DeriveError(f"{new_net} exists already")
        for spare_pin in design.inputs(spare):
            actions.append(dict(kind="cut", instance=spare, pin=spare_pin, source=design.net(spare, spare_pin),
                                target="", reason=f"input of spare {gate.upper()}2 of group {group_of(spare)} "
                                                  "leaves its tie net"))
        spare_inputs = design.inputs(spare)
        actions.append(dict(kind="move", instance=spare, pin=spare_inputs[0], source="", target=chain_net,
                            reason=f"{prefix}[{bit}] as it was"))
        actions.append(dict(kind="move", instance=spare, pin=spare_inputs[1], source="", target=term,
                            reason=f"identifier term ({term}, active at {active[term]})"))
        actions.append(dict(kind="spare", instance=spare, pin="Y", source="", target=new_net,
                            reason=f"spare of group {group_of(spare)} gives {prefix}[{bit}] with the term"))
        actions.append(dict(kind="move", instance=load_name, pin=load_pin, source=chain_net, target=new_net,
                            reason=f"{prefix}[{bit}] reader takes the new value"))


# distances and delays of the new connections

def estimate(design, actions, library, wire, reach):
    resistance, capacitance = wire
    results = []
    driven = {}
    for action in actions:
        if action["kind"] == "spare":
            driven[action["target"]] = action["instance"]
    for action in actions:
        if action["kind"] != "move":
            continue
        target = action["target"]
        driver = driven.get(target) or design.drivers.get(target, (None,))[0]
        if driver is None:
            raise DeriveError(f"{target} has no driver")
        others = [name for name, _ in design.loads.get(target, []) if name != action["instance"]]
        points = [design.place(driver)] + [design.place(name) for name in others]
        here = design.place(action["instance"])
        length = min(distance(here, point) for point in points)
        # The driver's arc into its loads and the new wire, both at SS. The
        # driver's other loads are counted, so the figure covers the stage.
        if design.master(driver) in TIE_MASTER.values():
            delay = None
        else:
            load = library.input_capacitance(design.master(action["instance"]))
            others_load = sum(library.input_capacitance(design.master(name)) for name in others
                              if design.is_standard(name))
            cell_delay, _ = library.delay(design.master(driver), others_load + load + capacitance * length)
            delay = DERATE * (cell_delay + resistance * length * (capacitance * length / 2 + load))
        results.append(dict(action, driver=driver, driver_cell=design.master(driver), length=length,
                            delay=delay, within=length <= reach))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the level's 1.2 final netlist")
    parser.add_argument("--synth", required=True, help="synthesis of revision 2")
    parser.add_argument("--released-synth", required=True, help="synthesis of revision 1")
    parser.add_argument("--def", dest="design", required=True, help="the level's 1.2 final DEF")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="slow-corner Liberty of the cells")
    parser.add_argument("--rc", required=True, help="the flow's layer RC")
    parser.add_argument("--reach", type=float, required=True, help="reach of the plan, um")
    parser.add_argument("--shift", action="append", default=[], metavar="REGISTER",
                        help="a register whose readers take the next bit up, the top bit's a zero")
    parser.add_argument("--identifier", action="append", default=[], metavar="KIND:NAME:OLD:NEW:REG=VALUE,...",
                        help="a 32-bit identifier captured into registers or driven on ports")
    parser.add_argument("--tie-fanout", type=int, required=True, help="loads of a group's tie cell at most")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        functions = read_functions(options.libs)
        places = {name: (x, y) for name, _, _, x, y in read_def(options.design, read_lefs(options.lef))}
        places = {plain(name): place for name, place in places.items()}
        design = Design(options.netlist, options.top, functions, {})
        for name in design.cells:
            if plain(name) in places:
                design.places[name] = places[plain(name)]
        spares = Spares(design)
        actions = []
        for prefix in options.shift:
            shift_down(design, spares, prefix, actions, options.tie_fanout)
        for item in options.identifier:
            kind, prefix, old, new, selection = item.split(":")
            move_term(design, spares, kind, prefix, int(old, 16), int(new, 16), selection.split(","), actions,
                      options.tie_fanout)
        if not actions:
            raise DeriveError("no change was derived")

        # registers that revision 2 no longer reads
        def synth_registers(path):
            return {re.sub(r"\$.*", "", plain(inst.name)) for inst in netlist.read(path)[options.top].instances
                    if re.match(r"(S?DFF|SDF|DFF)", inst.cell)}
        dropped = synth_registers(options.released_synth) - synth_registers(options.synth)
        for name in sorted(design.cells):
            if design.is_register(name) and re.sub(r"\$.*", "", plain(name)) in dropped:
                actions.append(dict(kind="unloaded", instance=name, pin="", source="", target="",
                                    reason="register that revision 2 does not hold; kept in place and in its chain"))

        library = Library(options.libs)
        wire = tuple(sum(values[index] for values in layer_rc(options.rc).values()) / len(LAYERS) for index in (0, 1))
        wire = (wire[0] / 1000.0, wire[1])
        rows = estimate(design, actions, library, wire, options.reach)
    except (DeriveError, Failure, PlanError, netlist.NetlistError, OSError, KeyError) as error:
        print(f"rev2_table: FAIL {error}")
        return 1

    by_key = {(row["instance"], row["pin"], row["target"]): row for row in rows}
    with open(options.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["action", "instance", "cell", "pin", "from_net", "to_net", "driver", "length_um",
                         "stage_delay_ps", "within_reach", "reason"])
        for action in actions:
            row = by_key.get((action["instance"], action["pin"], action["target"]))
            cell = design.master(action["instance"])
            writer.writerow([action["kind"], action["instance"].lstrip("\\"), cell, action["pin"], action["source"],
                             action["target"], row["driver"].lstrip("\\") if row else "",
                             f"{row['length']:.1f}" if row else "", f"{row['delay']:.1f}" if row and row["delay"] is not None else "constant" if row else "",
                             ("yes" if row["within"] else "no") if row else "", action["reason"]])

    counts = {}
    for action in actions:
        counts[action["kind"]] = counts.get(action["kind"], 0) + 1
    print(f"rev2_table: {options.top}: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
    for row in rows:
        print(f"  {row['instance'].lstrip(chr(92)):40s} {row['pin']:3s} -> {row['target']:28s} "
              f"{row['driver_cell']:22s} {row['length']:6.1f} um "
              f"{'constant' if row['delay'] is None else format(row['delay'], '6.1f') + ' ps'}"
              f"{'' if row['within'] else '  beyond the reach of ' + str(options.reach) + ' um'}")
    longest = max(row["length"] for row in rows)
    print(f"rev2_table: longest new wire {longest:.1f} um against a reach of {options.reach} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
