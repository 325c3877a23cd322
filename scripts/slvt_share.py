#!/usr/bin/env python3

import argparse
import os
import re
import sys

import netlist

CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(path, top):
    modules = netlist.read(path)
    if top not in modules:
        raise netlist.NetlistError(f"{path}: no module {top}")
    flavors = {"R": 0, "L": 0, "SL": 0}
    for instance in modules[top].instances:
        match = CELL.search(instance.cell)
        if match and not PHYSICAL.match(instance.cell):
            flavors[match.group(1)] += 1
    return flavors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs="+", required=True, help="MODULE=NETLIST[:COPIES]")
    parser.add_argument("--fallback", nargs="*", default=[], help="MODULE=NETLIST timed while the final one is missing")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, such as 0.32")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    report = [f"SLVT share of cells, at most {100 * options.limit:.0f}% (taps, fillers, decaps and macros left out)"]
    passed = True
    complete = True
    fallbacks = dict(item.split("=", 1) for item in options.fallback if "=" in item)
    missing = []
    total = {"R": 0, "L": 0, "SL": 0}
    rows = []
    for item in options.level:
        match = re.match(r"^(\w+)=([^:]+)(?::(\d+))?$", item)
        if not match:
            report.append(f"cannot read the level {item}")
            passed = False
            complete = False
            continue
        top, path, copies = match.group(1), match.group(2), int(match.group(3) or 1)
        source = top
        if not os.path.isfile(path):
            missing.append(path)
            passed = False
            if not os.path.isfile(fallbacks.get(top, "")):
                report.append(f"missing file: {path}")
                complete = False
                continue
            path = fallbacks[top]
            source = f"{top} *"
        try:
            flavors = count(path, top)
        except netlist.NetlistError as error:
            report.append(str(error))
            passed = False
            complete = False
            continue
        cells = sum(flavors.values())
        if not cells:
            report.append(f"{top}: no standard cells in {path}")
            passed = False
            complete = False
            continue
        share = flavors["SL"] / cells
        over = share > options.limit
        passed &= not over
        rows.append(f"| {source:12} | {copies:6} | {cells:8} | {flavors['SL']:6} | {100 * share:6.1f}% | {'over' if over else 'met':4} |")
        for flavor in total:
            total[flavor] += copies * flavors[flavor]

    cells = sum(total.values())
    if cells and complete:
        share = total["SL"] / cells
        over = share > options.limit
        passed &= not over
        rows.append(f"| {'engine':12} | {'':6} | {cells:8} | {total['SL']:6} | {100 * share:6.1f}% | {'over' if over else 'met':4} |")

    report += ["", "| level        | copies |    cells |   SLVT |   share | goal |",
               "|--------------|--------|----------|--------|---------|------|"] + rows + [""]
    if missing:
        report.append("* counted on " + ", ".join(f"{top}: {path}" for top, path in fallbacks.items())
                      + ", so not a sign-off result; missing: " + " ".join(missing))
    report.append(f"slvt share: {'PASS' if passed else 'FAIL'}")
    os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
    with open(options.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
