#!/usr/bin/env python3

import argparse
import concurrent.futures
import gzip
import json
import math
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_timing import mended_libs  # noqa: E402

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "spare_plan.tcl")
TIMER = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit"]
LEVELS = ("rpe_bank", "rpe_top")
LAYERS = ("M2", "M3", "M4", "M5")
DRIVER = "NAND2x1_ASAP7_75t_L"
DERATE = 1.05
SPARE_BUFFER = "BUFx4_ASAP7_75t_L"
SPARE_GATE = "NAND2x1_ASAP7_75t_L"
DISTANCES = range(5, 61, 5)
SHARES = (0.10, 0.25, 0.50)


class PlanError(Exception):
    pass


def percentile(values, share):
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    lower = math.floor(position)
    upper = min(lower + 1, len(ordered) - 1)
    return ordered[lower] + (ordered[upper] - ordered[lower]) * (position - lower)


# endpoint slacks

def endpoint_slacks(level, netlist, sdc, spef, libs, folder, timeout):
    os.makedirs(folder, exist_ok=True)
    environment = dict(os.environ, SIGNOFF_MODE="func", PLAN_LEVEL=level,
                       PLAN_LIBS=" ".join(os.path.abspath(path) for path in libs),
                       PLAN_NETLIST=os.path.abspath(netlist), PLAN_SDC=os.path.abspath(sdc),
                       PLAN_SPEF=os.path.abspath(spef))
    environment.pop("RPE_SDC_VIEWS", None)
    log_path = os.path.join(folder, "sta.log")
    try:
        with open(log_path, "w") as log:
            code = subprocess.run(TIMER + [SCRIPT], stdout=log, stderr=subprocess.STDOUT, env=environment,
                                  timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise PlanError(f"{level}: the timer ran past {timeout} s, log {log_path}")
    text = open(log_path, errors="replace").read()
    lines = text.splitlines()
    if code != 0 or "plan: done" not in lines:
        errors = [line for line in lines if line.startswith("Error")] or lines[-1:] or ["empty log"]
        raise PlanError(f"{level}: the timer failed (exit {code}): {errors[0]}, log {log_path}")

    unannotated = re.search(r"^plan: unannotated (\d+)$", text, re.M)
    strays = re.findall(r"^Warning \d+: \S+\.spef line \d+.*$", text, re.M)
    if not unannotated or int(unannotated.group(1)) or strays:
        raise PlanError(f"{level}: parasitics incomplete or not matching the netlist, log {log_path}")

    # Setup checks alone count, so the lockup latches of the scan chains
    # (latch setup) and the reset pins (recovery) are left out.
    slacks = {}
    kinds = {}
    for line in lines:
        if not line.startswith("plan: end "):
            continue
        words = line.split(maxsplit=6)
        try:
            role, clock, cell, slack, pin = words[2], words[3], words[4], float(words[5]), words[6]
        except (IndexError, ValueError):
            raise PlanError(f"{level}: unparsed line in {log_path}: {line}")
        if role != "setup" or clock != "clk" or cell == "port":
            continue
        slacks[pin] = min(slack, slacks.get(pin, slack))
        if not re.search(r"_ASAP7_75t_(L|SL|R)$", cell):
            kinds[pin] = "macro pins"
        elif cell.startswith("ICG"):
            kinds[pin] = "clock gates"
        else:
            kinds[pin] = "registers"
    if not slacks:
        raise PlanError(f"{level}: no register or macro endpoint clocked by clk, log {log_path}")
    cell_slacks = []
    for line in lines:
        if line.startswith("plan: cell "):
            try:
                cell_slacks.append(float(line.split()[2]))
            except (IndexError, ValueError):
                raise PlanError(f"{level}: unparsed line in {log_path}: {line}")
    if not cell_slacks:
        raise PlanError(f"{level}: no cell with a timed output, log {log_path}")
    values = list(slacks.values())
    counts = {kind: list(kinds.values()).count(kind) for kind in ("registers", "clock gates", "macro pins")}
    return {"endpoints": len(values), "kinds": counts, "worst": min(values),
            "percentiles": {f"p{round(share * 100)}": percentile(values, share) for share in SHARES},
            "cells": len(cell_slacks),
            "cell_percentiles": {f"p{round(share * 100)}": percentile(cell_slacks, share) for share in SHARES}}


# layer RC

def layer_rc(path):
    found = {}
    for line in open(path):
        words = line.split()
        if not words or words[0] != "set_layer_rc" or "-layer" not in words:
            continue
        options = dict(zip(words[1::2], words[2::2]))
        try:
            found[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
        except (KeyError, ValueError):
            raise PlanError(f"unparsed line in {path}: {line.strip()}")
    missing = [layer for layer in LAYERS if layer not in found]
    if missing:
        raise PlanError(f"no set_layer_rc line with resistance and capacitance for {' '.join(missing)} in {path}")
    return {layer: found[layer] for layer in LAYERS}


# Liberty cells

def group_body(text, start):
    depth = 0
    for brace in re.finditer(r"[{}]", text[start:]):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return text[start:start + brace.end()]
    raise PlanError("unbalanced braces in a Liberty group")


def groups(text, kind):
    return [(match.group(1), group_body(text, match.end() - 1))
            for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{{", text)]


def attribute(text, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^;\"]+)\"?\s*;", text)
    return match.group(1).strip() if match else None


def numbers(text, name):
    match = re.search(rf"\b{name}\s*\(([^)]*)\)", text)
    if not match:
        raise PlanError(f"no {name} in a Liberty table")
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", match.group(1))]


class Library:
    def __init__(self, paths):
        self.paths = paths
        self.texts = {}

    def cell(self, name):
        for path in self.paths:
            if path not in self.texts:
                opener = gzip.open if path.endswith(".gz") else open
                with opener(path, "rt", errors="replace") as handle:
                    self.texts[path] = handle.read()
            text = self.texts[path]
            match = re.search(rf"\bcell\s*\(\s*\"?{re.escape(name)}\"?\s*\)\s*\{{", text)
            if match:
                units = {"time_unit": "1ps", "pulling_resistance_unit": "1kohm"}
                if any(attribute(text, key) != value for key, value in units.items()) or \
                        not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)", text):
                    raise PlanError(f"{path} is not in ps, kOhm and fF")
                return group_body(text, match.end() - 1), path
        raise PlanError(f"{name} is in none of the libraries")

    # Every output arc's rise and fall table at the middle input slew,
    # as (slew, loads, delays).
    def arcs(self, name):
        body, path = self.cell(name)
        found = []
        for pin, pin_body in groups(body, "pin"):
            if attribute(pin_body, "direction") != "output":
                continue
            for _, timing in groups(pin_body, "timing"):
                for edge in ("cell_rise", "cell_fall"):
                    for _, table in groups(timing, edge):
                        slews, loads = numbers(table, "index_1"), numbers(table, "index_2")
                        values = numbers(table, "values")
                        if len(values) != len(slews) * len(loads):
                            raise PlanError(f"{name}: malformed {edge} table in {path}")
                        row = len(slews) // 2
                        found.append((slews[row], loads, values[row * len(loads):(row + 1) * len(loads)]))
        if not found:
            raise PlanError(f"{name}: no delay table in {path}")
        return found

    # The worse of rise and fall, by a least-squares line through the table.
    def drive_resistance(self, name):
        slopes = []
        for _, loads, delays in self.arcs(name):
            mean_load = sum(loads) / len(loads)
            mean_delay = sum(delays) / len(delays)
            slopes.append(sum((load - mean_load) * (delay - mean_delay) for load, delay in zip(loads, delays))
                          / sum((load - mean_load) ** 2 for load in loads))
        return max(slopes)

    def delay(self, name, load):
        worst = None
        for slew, loads, delays in self.arcs(name):
            segment = min(max(sum(1 for point in loads if point <= load) - 1, 0), len(loads) - 2)
            low, high = loads[segment], loads[segment + 1]
            value = delays[segment] + (delays[segment + 1] - delays[segment]) * (load - low) / (high - low)
            worst = value if worst is None else max(worst, value)
        return worst, slew

    def input_capacitance(self, name):
        body, path = self.cell(name)
        values = [float(attribute(pin_body, "capacitance")) for _, pin_body in groups(body, "pin")
                  if attribute(pin_body, "direction") == "input" and attribute(pin_body, "capacitance")]
        if not values:
            raise PlanError(f"{name}: no input capacitance in {path}")
        return max(values)


# added delay of a spare gate in a path

def fix_delay(distance, wire, cells):
    resistance, capacitance = wire
    load = cells["nand_input_capacitance"]

    def segment(drive):
        return drive * (capacitance * distance + load) + resistance * distance * (capacitance * distance / 2 + load)

    first = segment(cells["driver_resistance"])
    second = segment(cells["nand_resistance"])
    return {"distance": distance, "first_segment": first, "nand": cells["nand_delay"], "second_segment": second,
            "total": DERATE * (first + cells["nand_delay"] + second)}


def largest_distance(budget, wire, cells):
    if fix_delay(0, wire, cells)["total"] > budget:
        return None
    low, high = 0.0, 1.0
    while fix_delay(high, wire, cells)["total"] <= budget:
        high *= 2
    for _ in range(60):
        middle = (low + high) / 2
        low, high = (middle, high) if fix_delay(middle, wire, cells)["total"] <= budget else (low, middle)
    return math.floor(low * 10) / 10


def run(options):
    start = time.time()
    inputs = [options.bank_netlist, options.top_netlist, options.bank_spef, options.top_spef, options.bank_sdc,
              options.top_sdc, options.bank_abstract, options.rc] + options.libs_ss + options.register_files
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        raise PlanError("missing file: " + ", ".join(missing))

    layers = layer_rc(options.rc)
    wire = tuple(sum(values[index] for values in layers.values()) / len(layers) for index in (0, 1))

    library = Library(options.libs_ss)
    nand_input = library.input_capacitance(SPARE_GATE)
    nand_delay, slew = library.delay(SPARE_GATE, 2 * nand_input)
    cells = {"input_slew": slew,
             "spare_buffer_resistance": library.drive_resistance(SPARE_BUFFER),
             "driver_resistance": library.drive_resistance(DRIVER),
             "nand_resistance": library.drive_resistance(SPARE_GATE),
             "nand_input_capacitance": nand_input,
             "nand_delay": nand_delay}
    table = [fix_delay(distance, wire, cells) for distance in DISTANCES]

    libs = [os.path.abspath(path) for path in mended_libs(options.libs_ss, os.path.join(options.out, "liberty"))]
    jobs = {"rpe_bank": (options.bank_netlist, options.bank_sdc, options.bank_spef, libs + options.register_files),
            "rpe_top": (options.top_netlist, options.top_sdc, options.top_spef, libs + [options.bank_abstract])}
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(LEVELS)) as pool:
        futures = {level: pool.submit(endpoint_slacks, level, *job, os.path.join(options.out, level), options.timeout)
                   for level, job in jobs.items()}
        timing = {level: future.result() for level, future in futures.items()}

    for figures in timing.values():
        shares = figures["cell_percentiles"]
        budgets = {"p10": shares["p10"], "p25": shares["p25"], "p50": shares["p50"]}
        figures["budgets"] = {key: {"budget": value, "distance": largest_distance(value, wire, cells)}
                              for key, value in budgets.items()}

    report(timing, layers, wire, cells, table)
    print(f"\nrun time: {time.time() - start:.0f} s")
    if options.json:
        result = {"mode": "func", "corner": "SS", "clock": "clk", "levels": timing,
                  "layers": {layer: {"resistance": values[0], "capacitance": values[1]}
                             for layer, values in layers.items()},
                  "wire": {"resistance": wire[0], "capacitance": wire[1]}, "cells": cells, "fix_delay": table,
                  "units": {"time": "ps", "resistance": "kOhm", "capacitance": "fF", "length": "um"}}
        with open(options.json, "w") as handle:
            json.dump(result, handle, indent=2)
            handle.write("\n")


def report(timing, layers, wire, cells, table):
    print("setup slack at SS, mode func, endpoints clocked by clk (registers, clock gates and macro pins)")
    print(f"{'level':<9} {'endpoints':>9} {'registers':>9} {'gates':>5} {'macro':>5} "
          f"{'p10 ps':>8} {'p25 ps':>8} {'p50 ps':>8} {'worst ps':>8}")
    for level, figures in timing.items():
        kinds, shares = figures["kinds"], figures["percentiles"]
        print(f"{level:<9} {figures['endpoints']:>9} {kinds['registers']:>9} {kinds['clock gates']:>5} "
              f"{kinds['macro pins']:>5} {shares['p10']:>8.1f} {shares['p25']:>8.1f} {shares['p50']:>8.1f} "
              f"{figures['worst']:>8.1f}")

    print("\nworst setup slack through each standard cell at SS, mode func")
    print(f"{'level':<9} {'cells':>9} {'p10 ps':>8} {'p25 ps':>8} {'p50 ps':>8}")
    for level, figures in timing.items():
        shares = figures["cell_percentiles"]
        print(f"{level:<9} {figures['cells']:>9} {shares['p10']:>8.1f} {shares['p25']:>8.1f} {shares['p50']:>8.1f}")

    print("\nwire RC of the flow")
    for layer, (resistance, capacitance) in layers.items():
        print(f"  {layer}    r {resistance * 1000:6.2f} Ohm/um   c {capacitance:.4f} fF/um")
    print(f"  mean  r {wire[0] * 1000:6.2f} Ohm/um   c {wire[1]:.4f} fF/um")

    print(f"\ncells at SS, LVT, input slew {cells['input_slew']:g} ps, worse of rise and fall")
    print(f"  drive resistance {SPARE_BUFFER}   {cells['spare_buffer_resistance']:.3f} kOhm")
    print(f"  drive resistance {DRIVER}   {cells['driver_resistance']:.3f} kOhm (driver of the first segment)")
    print(f"  drive resistance {SPARE_GATE} {cells['nand_resistance']:.3f} kOhm")
    print(f"  input capacitance {SPARE_GATE} {cells['nand_input_capacitance']:.3f} fF")
    print(f"  delay {SPARE_GATE} into {2 * cells['nand_input_capacitance']:.3f} fF   {cells['nand_delay']:.1f} ps")

    print(f"\nadded delay of one spare NAND2x1 at distance d from its driver and its load, derated by {DERATE:g}")
    print(f"{'d um':>5} {'segment 1 ps':>12} {'NAND2x1 ps':>10} {'segment 2 ps':>12} {'total ps':>8}")
    for row in table:
        print(f"{row['distance']:>5} {row['first_segment']:>12.1f} {row['nand']:>10.1f} "
              f"{row['second_segment']:>12.1f} {row['total']:>8.1f}")

    print(f"\nlargest d whose added delay, derated by {DERATE:g}, fits the slack through a cell")
    labels = {"p10": "10th percentile", "p25": "25th percentile", "p50": "median"}
    for level, figures in timing.items():
        for key, entry in figures["budgets"].items():
            distance = entry["distance"]
            fit = "none fits" if distance is None else f"reach {distance:5.1f} um"
            print(f"  {level:<9} {labels[key]:<16} {entry['budget']:6.1f} ps   {fit}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank-netlist", default="build/signoff/rpe_bank_eco/layout/final.v")
    parser.add_argument("--top-netlist", default="build/signoff/rpe_top_eco/layout/final.v")
    parser.add_argument("--bank-spef", default="build/signoff/rpe_bank_eco/parasitics/SS.spef")
    parser.add_argument("--top-spef", default="build/signoff/rpe_top_eco/parasitics/SS.spef")
    parser.add_argument("--bank-sdc", default="constraints/rpe_bank.sdc")
    parser.add_argument("--top-sdc", default="constraints/rpe_top.sdc")
    parser.add_argument("--bank-abstract", default="build/eco/rpe_bank/abstract/rpe_bank_slow.lib")
    parser.add_argument("--register-files", nargs="+", default=["build/rpe_bank/views/fakeregfile_128x64.lib",
                                                                "build/rpe_bank/views/fakeregfile_32x46.lib"])
    parser.add_argument("--libs-ss", nargs="+", required=True)
    parser.add_argument("--rc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--json")
    parser.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()
    try:
        run(options)
    except PlanError as error:
        print(f"spare_plan: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
