#!/usr/bin/env python3

import argparse
import gzip
import json
import math
import os
import re
import subprocess
import sys

SUFFIX = "_ASAP7_75t_L"
CORNERS = ("SS", "TT", "FF")
DECAPS = ["DECAPx10", "DECAPx6", "DECAPx4", "DECAPx2", "DECAPx1"]
FREQUENCY = 1e6

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
PREFIX = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}
CELL = re.compile(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{')
GROUP = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{")
BRACE = re.compile(r"[{}]")


class Failure(Exception):
    pass


def number(text, what):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise Failure(f"cannot read {what} from {text!r}")


def search(pattern, text, what):
    match = re.search(pattern, text, re.M | re.S)
    if not match:
        raise Failure(f"no {what}")
    return match


# liberty

def block(text, start):
    depth = 0
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[start + 1:match.start()], match.end()
    raise Failure("unbalanced braces in a Liberty group")


def children(body):
    position = 0
    while match := GROUP.search(body, position):
        inner, position = block(body, match.end() - 1)
        yield match.group(1), match.group(2).strip().strip('"'), inner


def attribute(body, name):
    pieces, position = [], 0
    while match := GROUP.search(body, position):
        pieces.append(body[position:match.start()])
        _, position = block(body, match.end() - 1)
    match = re.search(rf'(?<!\w){name}\s*:\s*"?([^";]*)"?\s*;', "".join(pieces) + body[position:])
    return match.group(1).strip() if match else None


def read_library(path, wanted):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    first = CELL.search(text)
    head = text[:first.start() if first else len(text)]

    match = search(rf'leakage_power_unit\s*:\s*"?({NUMBER})\s*([munpf]?)W"?\s*;', head, f"leakage_power_unit in {path}")
    leakage_scale = number(match.group(1), "leakage_power_unit") * PREFIX[match.group(2)] / 1e-9
    match = search(rf'capacitive_load_unit\s*\(\s*({NUMBER})\s*,\s*"?(ff|pf)"?\s*\)', head, f"capacitive_load_unit in {path}")
    capacitance_scale = number(match.group(1), "capacitive_load_unit") * {"ff": 1.0, "pf": 1e3}[match.group(2)]
    voltage = number(search(rf"nom_voltage\s*:\s*({NUMBER})", head, f"nom_voltage in {path}").group(1), "nom_voltage")
    temperature = number(search(rf"nom_temperature\s*:\s*({NUMBER})", head, f"nom_temperature in {path}").group(1), "nom_temperature")

    cells = {}
    for match in CELL.finditer(text):
        if match.group(1) in wanted:
            cells[match.group(1)], _ = block(text, match.end() - 1)
    return (voltage, temperature), leakage_scale, capacitance_scale, cells


def cell_leakage(name, body, scale):
    total = attribute(body, "cell_leakage_power")
    if total is not None:
        return number(total, f"cell_leakage_power of {name}") * scale, "cell_leakage_power"
    states = {}
    for group, _, inner in children(body):
        if group == "leakage_power":
            value = number(attribute(inner, "value"), f"a leakage value of {name}")
            when = attribute(inner, "when") or ""
            states[when] = states.get(when, 0.0) + value
    if "" in states:
        return states[""] * scale, "state-independent"
    if not states:
        raise Failure(f"{name} has no leakage in the Liberty file")
    return sum(states.values()) / len(states) * scale, f"mean of {len(states)} states"


def pin_capacitance(name, body, pin, scale):
    for group, argument, inner in children(body):
        if group == "pin" and argument == pin:
            return number(attribute(inner, "capacitance"), f"the capacitance of {name}/{pin}") * scale
    raise Failure(f"{name} has no pin {pin}")


def read_corner(corner, paths, names):
    paths = [path for path in paths if "_LVT_" in os.path.basename(path)]
    if not paths:
        raise Failure(f"no LVT Liberty file among the {corner} libraries")
    bodies, conditions = {}, set()
    for path in paths:
        condition, leakage_scale, capacitance_scale, cells = read_library(path, names)
        conditions.add(condition)
        for name, body in cells.items():
            if name in bodies:
                raise Failure(f"{name} is in both {bodies[name][0]} and {path}")
            bodies[name] = (path, body, leakage_scale, capacitance_scale)
    if len(conditions) != 1:
        raise Failure(f"the {corner} libraries differ in voltage and temperature: {sorted(conditions)}")
    missing = [name for name in names if name not in bodies]
    if missing:
        raise Failure(f"not in the {corner} LVT libraries: {' '.join(missing)}")
    voltage, temperature = conditions.pop()

    leakage = {name: cell_leakage(name, body, scale) for name, (_, body, scale, _) in bodies.items()}
    _, body, _, scale = bodies["INVx1" + SUFFIX]
    return {"voltage": voltage, "temperature": temperature, "files": paths,
            "leakage": leakage, "inverter_input": pin_capacitance("INVx1" + SUFFIX, body, "A", scale)}


# netlist and lef

def read_subcircuits(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    text = re.sub(r"\n\+", " ", re.sub(r"[ \t]\$[^\n]*", "", text))
    subcircuits, name = {}, None
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        keyword = words[0].upper()
        if keyword == ".SUBCKT":
            name, pins, elements = words[1], words[2:], []
        elif keyword == ".ENDS" and name:
            subcircuits[name] = (pins, elements)
            name = None
        elif name:
            if keyword.startswith("M") and len(words) < 6:
                raise Failure(f"cannot read the device line in {name}: {line}")
            elements.append(words)
    return subcircuits


def devices(subcircuit):
    return [words for words in subcircuit[1] if words[0].upper().startswith("M")]


def fins(name, transistors):
    total = 0
    for words in transistors:
        match = re.search(r"\bnfin=(\d+)", " ".join(words[6:]), re.I)
        if not match:
            raise Failure(f"{name}: device {words[0]} has no nfin")
        total += int(match.group(1))
    return total


def read_widths(paths, names):
    text = ""
    for path in paths:
        try:
            with open(path) as handle:
                text += handle.read()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error}")
    path = " ".join(paths)
    widths = {}
    for name in names:
        macro = search(rf"^MACRO {name}\s*$(.*?)^END {name}\s*$", text, f"macro {name} in {path}")
        match = search(rf"^\s*SIZE\s+({NUMBER})\s+BY", macro.group(1), f"SIZE of {name} in {path}")
        widths[name] = number(match.group(1), f"the width of {name}")
    return widths


# simulation

def write_subcircuit(name, subcircuits, models, written=None):
    written = set() if written is None else written
    if name not in subcircuits:
        raise Failure(f"{name} is not in the netlist")
    written.add(name)
    pins, elements = subcircuits[name]
    lines, body = [], [f".subckt {name} {' '.join(pins)}"]
    for words in elements:
        kind = words[0][0].upper()
        if kind == "X":
            child = [word for word in words[1:] if "=" not in word][-1]
            if child not in written:
                lines += write_subcircuit(child, subcircuits, models, written)
        if kind != "M":
            body.append(" ".join(words))
            continue
        if words[5] not in models:
            raise Failure(f"{name}: model {words[5]} is not in every corner's model file")
        # BSIM-CMG takes fins and no width, and ngspice reads osdi devices only under names starting with N
        parameters = [word for word in words[6:] if not word.lower().startswith("w=")]
        body.append(" ".join(["N" + words[0][1:], *words[1:6], *parameters]))
    return lines + body + [".ends"]


def simulate(folder, name, corner, lines):
    deck = os.path.join(folder, f"{name}_{corner}.sp")
    with open(deck, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    try:
        run = subprocess.run(["ngspice", "-b", os.path.basename(deck)], cwd=folder, capture_output=True, text=True,
                             timeout=120, env={**os.environ, "OMP_NUM_THREADS": "1"})
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"ngspice did not run on {deck}: {error}")
    output = run.stdout + run.stderr
    with open(deck[:-3] + ".log", "w") as handle:
        handle.write(output)
    if run.returncode or re.search(r"^\s*error|simulation interrupted|fatal", output, re.I | re.M):
        raise Failure(f"ngspice failed on {deck}, see {deck[:-3]}.log")
    return dict(re.findall(rf"^(\S+) = ({NUMBER})\s*$", output, re.M))


def result(values, key, deck):
    if key not in values:
        raise Failure(f"ngspice printed no {key} for {deck}")
    return number(values[key], key)


def header(name, corner, condition, model_file):
    # klu, because the default solver finds no operating point for some extracted decks at SS
    return [f"{name} at {corner}, {condition['voltage']:g} V, {condition['temperature']:g} C",
            f".include {model_file}", f".temp {condition['temperature']:g}", ".option klu"]


def simulate_decap(folder, name, subcircuit, corner, condition, model_file):
    pins, elements, lines = subcircuit
    if sorted(pins) != ["VDD", "VSS"]:
        raise Failure(f"{name} has pins {' '.join(pins)}, not VDD and VSS alone")
    voltage = condition["voltage"]
    gates = {words[2].lower(): words[5] for words in devices((pins, elements)) if words[2] not in pins}
    deck = [*header(name, corner, condition, model_file), *lines,
            f"vdd vdd 0 dc {voltage:g} ac 1",
            f"x1 {' '.join('vdd' if pin == 'VDD' else '0' for pin in pins)} {name}",
            ".control", "op", *[f"print v(x1.{gate})" for gate in gates],
            f"let leakage = -i(vdd) * {voltage:g}", "print leakage",
            f"ac lin 1 {FREQUENCY:g} {FREQUENCY:g}", "let susceptance = imag(-i(vdd))", "print susceptance",
            ".endc", ".end"]
    values = simulate(folder, name, corner, deck)

    # the cross-coupled pair also has a floating state, in which both figures would be wrong
    for gate, model in gates.items():
        level = result(values, f"v(x1.{gate})", name) / voltage
        if (model.startswith("nmos") and level < 0.9) or (model.startswith("pmos") and level > 0.1):
            raise Failure(f"{name} at {corner}: gate node {gate} of the {model} device settled at {level:.2f} of VDD")
    leakage = result(values, "leakage", name) * 1e9
    capacitance = result(values, "susceptance", name) / (2 * math.pi * FREQUENCY) * 1e15
    if leakage <= 0 or capacitance <= 0:
        raise Failure(f"{name} at {corner}: leakage {leakage:g} nW and capacitance {capacitance:g} fF must be positive")
    return leakage, capacitance


def simulate_inverter(folder, name, subcircuit, corner, condition, model_file):
    pins, _, lines = subcircuit
    voltage = condition["voltage"]
    nodes = {"VDD": "vdd", "VSS": "0"}
    deck = [*header(name, corner, condition, model_file), *lines,
            f"vdd vdd 0 dc {voltage:g}", "vin a 0 dc 0",
            f"x1 {' '.join(nodes.get(pin, pin.lower()) for pin in pins)} {name}",
            ".control", "op", f"let low = -i(vdd) * {voltage:g}", "print low",
            f"alter vin dc={voltage:g}", "op", f"let high = -i(vdd) * {voltage:g}", "print high",
            ".endc", ".end"]
    values = simulate(folder, name, corner, deck)
    return (result(values, "low", name) + result(values, "high", name)) / 2 * 1e9


# report

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", nargs="+", required=True, help="short names, such as INVx1")
    for corner in CORNERS:
        parser.add_argument(f"--libs-{corner.lower()}", nargs="+", required=True, help=f"{corner} Liberty files")
    parser.add_argument("--decaps", nargs="+", default=DECAPS, help="short names, or whole names of another flavour")
    parser.add_argument("--netlist", nargs="+", required=True, help="the kit's transistor netlists of the cells")
    parser.add_argument("--models", required=True, help="the kit's transistor models")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--work", default="build/cells", help="folder for the decks and their logs")
    parser.add_argument("--json")
    options = parser.parse_args()

    spares = [name + SUFFIX for name in options.cells]
    decaps = [name if "_ASAP7_" in name else name + SUFFIX for name in options.decaps]
    inverter = "INVx1" + SUFFIX
    corners = {corner: read_corner(corner, getattr(options, f"libs_{corner.lower()}"), set(spares) | {inverter})
               for corner in CORNERS}
    widths = read_widths(options.lef, spares + decaps)

    subcircuits = {}
    for path in options.netlist:
        subcircuits.update(read_subcircuits(path))
    missing = [name for name in decaps + [inverter] if name not in subcircuits]
    if missing:
        raise Failure(f"not in {' '.join(options.netlist)}: {' '.join(missing)}")
    osdi = os.path.join(options.models, "osdi/bsimcmg.osdi")
    model_files = {corner: os.path.abspath(os.path.join(options.models, f"ngspice/7nm_{corner}.pm")) for corner in CORNERS}
    for path in [osdi, *model_files.values()]:
        if not os.path.isfile(path):
            raise Failure(f"missing model file {path}")
    models = None
    for path in model_files.values():
        with open(path) as handle:
            names = set(re.findall(r"^\.model\s+(\S+)", handle.read(), re.M | re.I))
        models = names if models is None else models & names

    os.makedirs(options.work, exist_ok=True)
    with open(os.path.join(options.work, ".spiceinit"), "w") as handle:
        handle.write(f"osdi {os.path.abspath(osdi)}\n")
    prepared = {name: (*subcircuits[name], write_subcircuit(name, subcircuits, models))
                for name in decaps + [inverter]}

    per_fin = {corner: condition["inverter_input"] / fins(inverter, devices(subcircuits[inverter]))
               for corner, condition in corners.items()}
    decap_figures = {}
    for name in decaps:
        figures = {"width_um": widths[name], "gate_fins": fins(name, devices(subcircuits[name])),
                   "leakage_nw": {}, "capacitance_ff": {}, "capacitance_estimate_ff": {}, "ff_per_um": {}}
        for corner, condition in corners.items():
            leakage, capacitance = simulate_decap(options.work, name, prepared[name], corner, condition, model_files[corner])
            figures["leakage_nw"][corner] = leakage
            figures["capacitance_ff"][corner] = capacitance
            figures["capacitance_estimate_ff"][corner] = per_fin[corner] * figures["gate_fins"]
            figures["ff_per_um"][corner] = capacitance / widths[name]
        decap_figures[name] = figures
    inverter_check = {corner: {"simulated_nw": simulate_inverter(options.work, inverter, prepared[inverter], corner,
                                                                 condition, model_files[corner]),
                               "liberty_nw": condition["leakage"][inverter][0]}
                      for corner, condition in corners.items()}

    print("corners: " + ", ".join(f"{corner} {c['voltage']:g} V {c['temperature']:g} C" for corner, c in corners.items()))
    print()
    print("spare cells, leakage from the LVT Liberty files (nW)")
    print(f"{'cell':24} {'width um':>8} {'SS':>10} {'TT':>10} {'FF':>10}  taken as")
    for name in spares:
        sources = sorted({corners[corner]["leakage"][name][1] for corner in CORNERS})
        print(f"{name:24} {widths[name]:8.3f} "
              + " ".join(f"{corners[corner]['leakage'][name][0]:10.4g}" for corner in CORNERS)
              + "  " + ", ".join(sources))
    print()
    print(f"decap cells, ngspice on {' '.join(options.netlist)} with {options.models}/ngspice/7nm_{{SS,TT,FF}}.pm")
    print(f"{'cell':24} {'width um':>8} {'leakage SS':>10} {'TT':>8} {'FF':>8} {'fF SS':>7} {'TT':>7} {'FF':>7}"
          f" {'fF/um SS':>8} {'TT':>6} {'FF':>6}")
    for name, figures in decap_figures.items():
        print(f"{name:24} {figures['width_um']:8.3f} {figures['leakage_nw']['SS']:10.4g} {figures['leakage_nw']['TT']:8.4g}"
              f" {figures['leakage_nw']['FF']:8.4g} "
              + " ".join(f"{figures['capacitance_ff'][corner]:7.3f}" for corner in CORNERS) + " "
              + f"{figures['ff_per_um']['SS']:8.3f} {figures['ff_per_um']['TT']:6.3f} {figures['ff_per_um']['FF']:6.3f}")
    print()
    print("decap capacitance (fF), simulated against the Liberty input capacitance of INVx1 per fin times the gate fins")
    print(f"{'cell':24} {'fins':>4} " + " ".join(f"{corner + ' sim':>7} {'est':>6}" for corner in CORNERS))
    for name, figures in decap_figures.items():
        print(f"{name:24} {figures['gate_fins']:4d} " + " ".join(
            f"{figures['capacitance_ff'][corner]:7.3f} {figures['capacitance_estimate_ff'][corner]:6.3f}" for corner in CORNERS))
    print("per fin: " + ", ".join(f"{corner} {per_fin[corner]:.4f} fF" for corner in CORNERS))
    print()
    print("model check, INVx1 leakage (nW), simulated mean of input low and high against the Liberty file")
    print(", ".join(f"{corner} {check['simulated_nw']:.4g} against {check['liberty_nw']:.4g}"
                    for corner, check in inverter_check.items()))

    if options.json:
        report = {"corners": {corner: {"voltage_v": c["voltage"], "temperature_c": c["temperature"], "liberty": c["files"]}
                              for corner, c in corners.items()},
                  "spare_cells": {name: {"width_um": widths[name],
                                         "leakage_nw": {corner: corners[corner]["leakage"][name][0] for corner in CORNERS},
                                         "leakage_taken_as": {corner: corners[corner]["leakage"][name][1] for corner in CORNERS}}
                                  for name in spares},
                  "decap_cells": decap_figures,
                  "decap_source": {"netlist": options.netlist, "models": model_files, "osdi": osdi,
                                   "frequency_hz": FREQUENCY, "capacitance_per_fin_ff": per_fin},
                  "inverter_leakage_check": inverter_check,
                  "lef": options.lef}
        os.makedirs(os.path.dirname(os.path.abspath(options.json)), exist_ok=True)
        with open(options.json, "w") as handle:
            json.dump(report, handle, indent=2)
            handle.write("\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        sys.exit(f"spare_cells: {error}")
