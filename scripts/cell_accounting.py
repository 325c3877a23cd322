#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys

import netlist

STAGES = {
    "bank": ["2_floorplan", "4_scan", "5_gpl", "6_place", "7_cts", "8_grt", "9_route", "10_eco", "final"],
    "top": ["2_floorplan", "4_scan", "5_place", "6_cts", "7_groute", "8_route", "9_eco", "final"],
}
MODULES = {"bank": "rpe_bank", "top": "rpe_top"}
PURPOSES = ["synthesis", "macro", "hold", "repeater", "remap", "merge", "scan", "clock", "tie",
            "tap", "fill", "decap", "spare", "other"]
NOT_FUNCTION = {"tap", "fill", "decap", "spare"}

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
REPEATER = re.compile(r"^(rebuffer|split|wire|max_|load|input|output)")
# the top's return merge rebuilt as chains of OR2 along the spine
MERGE = re.compile(r"_(chain|pair)\d+$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")


class Failure(Exception):
    pass


def purpose(name, master, synthesized=()):
    if master.startswith("FILLER"):
        return "fill"
    if master.startswith("DECAP"):
        return "decap"
    if "TAP" in master:
        return "tap"
    if not STANDARD_CELL.search(master):
        return "macro"
    if name.startswith("spare_"):
        return "spare"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie"
    if name in synthesized:
        return "synthesis"
    if name.startswith("hold"):
        return "hold"
    if name.startswith("clkbuf"):
        return "clock"
    if REPEATER.match(name):
        return "repeater"
    if name.startswith("remap"):
        return "remap"
    if name.startswith("scan_lockup"):
        return "scan"
    if MERGE.search(name):
        return "merge"
    return "other"


def prefix(name):
    return re.sub(r"\d.*$", "", name) or name


def components(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    found = {}
    declared = None
    ended = False
    try:
        with open(path) as handle:
            for line in handle:
                if declared is None:
                    match = re.match(r"COMPONENTS (\d+) ;", line)
                    if match:
                        declared = int(match.group(1))
                    continue
                line = line.strip()
                if line == "END COMPONENTS":
                    ended = True
                    break
                if line.startswith("-"):
                    match = COMPONENT.match(line)
                    if not match:
                        raise Failure(f"{path}: cannot read component '{line[:60]}'")
                    # names are kept as the netlist spells them, without the escapes
                    found[match.group(1).replace("\\", "")] = match.group(2)
                elif line and not line.startswith("+") and not line.endswith(";"):
                    raise Failure(f"{path}: cannot read '{line[:60]}' in COMPONENTS")
            closed = any(line.strip() == "END DESIGN" for line in handle)
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")
    if declared is None:
        raise Failure(f"{path}: no COMPONENTS section")
    if not ended:
        raise Failure(f"{path}: COMPONENTS section has no end")
    if len(found) != declared:
        raise Failure(f"{path}: COMPONENTS declares {declared}, {len(found)} entries read")
    if not closed:
        raise Failure(f"{path}: no END DESIGN, the file is cut short")
    return found


def synthesis_cells(path, module):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    try:
        modules = netlist.read(path)
    except (OSError, netlist.NetlistError) as error:
        raise Failure(f"cannot read {path}: {error}")
    if module not in modules:
        raise Failure(f"{path}: no module {module}")
    cells = {}
    for instance in modules[module].instances:
        if instance.cell in modules:
            raise Failure(f"{path}: {instance.name} is a module of the file, the netlist is not flat")
        cells[instance.name.lstrip("\\")] = instance.cell
    return cells


# a cell that keeps its name but changes purpose (a filler made a decap) is counted as
# removed from the old purpose and new in the other, so every row adds up
def compare(before, after, synthesized):
    rows = {name: {"cells": 0, "new": 0, "removed": 0, "new_master": 0} for name in PURPOSES}
    prefixes = {}
    for name, master in after.items():
        kind = purpose(name, master, synthesized)
        rows[kind]["cells"] += 1
        if name not in before or purpose(name, before[name], synthesized) != kind:
            rows[kind]["new"] += 1
            key = f"{kind} {prefix(name)}"
            prefixes[key] = prefixes.get(key, 0) + 1
        elif before[name] != master:
            rows[kind]["new_master"] += 1
    for name, master in before.items():
        kind = purpose(name, master, synthesized)
        if name not in after or purpose(name, after[name], synthesized) != kind:
            rows[kind]["removed"] += 1
    return rows, prefixes


def function_cells(cells, synthesized):
    kinds = [purpose(name, master, synthesized) for name, master in cells.items()]
    return sum(kind not in NOT_FUNCTION for kind in kinds), kinds.count("macro")


def table(title, rows, prefixes):
    print(title)
    changed = [kind for kind in PURPOSES if rows[kind]["new"] or rows[kind]["removed"] or rows[kind]["new_master"]]
    if not changed:
        print("  no cell added, removed or given a new master")
        return
    print(f"  {'purpose':<9} {'cells':>8} {'new':>8} {'removed':>8} {'new master':>11}  new by prefix")
    for kind in changed:
        row = rows[kind]
        found = sorted(((count, key.split(" ", 1)[1]) for key, count in prefixes.items() if key.split(" ", 1)[0] == kind),
                       reverse=True)
        names = ", ".join(f"{name} {count:,}" for count, name in found[:6])
        if len(found) > 6:
            names += f", {len(found) - 6} more"
        print(f"  {kind:<9} {row['cells']:>8,} {row['new']:>8,} {row['removed']:>8,} {row['new_master']:>11,}  {names}".rstrip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(STAGES))
    parser.add_argument("--build", required=True, help="folder of the stage DEFs")
    parser.add_argument("--spare", help="folder of the spare stage, whose final.def is read last")
    parser.add_argument("--synth", required=True, help="synthesis netlist")
    parser.add_argument("--json")
    options = parser.parse_args()

    stages = [(stage, os.path.join(options.build, f"{stage}.def")) for stage in STAGES[options.level]]
    if options.spare:
        stages.append(("spare", os.path.join(options.spare, "final.def")))

    try:
        before = synthesis_cells(options.synth, MODULES[options.level])
        synthesized = set(before)
        print(f"{options.level} synthesis: {len(before):,} cells in {options.synth}")
        results = []
        totals = {name: {"new": 0, "removed": 0} for name in PURPOSES}
        for stage, path in stages:
            after = components(path)
            rows, prefixes = compare(before, after, synthesized)
            function, macros = function_cells(after, synthesized)
            table(f"\n{options.level} {stage}: {len(after):,} cells, {function:,} function cells "
                  f"({macros} macros)", rows, prefixes)
            for kind in PURPOSES:
                totals[kind]["new"] += rows[kind]["new"]
                totals[kind]["removed"] += rows[kind]["removed"]
            others = {key.split(" ", 1)[1]: count for key, count in prefixes.items() if key.startswith("other ")}
            if others:
                print("  other prefixes: " + ", ".join(f"{name} {count}" for name, count in sorted(others.items())))
            results.append({"stage": stage, "def": path, "cells": len(after), "function_cells": function,
                            "macros": macros, "purposes": rows, "new_by_prefix": prefixes})
            before = after
    except Failure as error:
        print(f"cell_accounting: {error}", file=sys.stderr)
        return 1

    print(f"\n{options.level} from synthesis to {stages[-1][0]}")
    print(f"  {'purpose':<9} {'added':>8} {'removed':>8} {'cells':>8}")
    for kind in PURPOSES:
        cells = results[-1]["purposes"][kind]["cells"]
        if totals[kind]["new"] or totals[kind]["removed"] or cells:
            print(f"  {kind:<9} {totals[kind]['new']:>8,} {totals[kind]['removed']:>8,} {cells:>8,}")
    function = results[-1]["function_cells"]
    macros = results[-1]["macros"]
    print(f"function cells: {function:,} ({macros} macros, {function - macros:,} standard cells)")

    if options.json:
        with open(options.json, "w") as handle:
            json.dump({"level": options.level, "synthesis": {"netlist": options.synth, "cells": len(synthesized)},
                       "stages": results, "totals": totals, "function_cells": function, "macros": macros},
                      handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
