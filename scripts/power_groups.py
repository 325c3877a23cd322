#!/usr/bin/env python3

import argparse
import json
import math
import os
import re
import sys

from cell_accounting import REPEATER, STANDARD_CELL

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ["internal", "switching", "leakage", "total"]
GROUPS = ["register files", "clock tree", "registers", "hold cells", "repeaters", "other logic",
          "spare cells", "fill, decap, tap", "blocks"]
SEQUENTIAL = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
TOLERANCE = 0.005


class Failure(Exception):
    pass


def group(name, cell):
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "fill, decap, tap"
    if cell.startswith("fakeregfile"):
        return "register files"
    if not STANDARD_CELL.search(cell):
        return "blocks"
    if name.startswith("spare_"):
        return "spare cells"
    if name.startswith("clkbuf") or cell.startswith("ICG"):
        return "clock tree"
    if name.startswith("hold"):
        return "hold cells"
    if REPEATER.match(name):
        return "repeaters"
    if SEQUENTIAL.match(cell):
        return "registers"
    return "other logic"


def read_table(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    rows = {name: {"cells": 0, **dict.fromkeys(PARTS, 0.0)} for name in GROUPS}
    blocks = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise Failure(f"{path}: no column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        count = 0
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            name, cell, *values = [fields[i] for i in index]
            try:
                values = [float(value) * 1000 for value in values]
            except ValueError:
                raise Failure(f"{path}:{number}: cannot read the power of {name}")
            if not all(math.isfinite(value) for value in values):
                raise Failure(f"{path}:{number}: power of {name} is not a number")
            row = rows[group(name, cell)]
            row["cells"] += 1
            for part, value in zip(PARTS, values):
                row[part] += value
            if group(name, cell) == "blocks":
                blocks.append((name, cell, values[3]))
            count += 1
    if not count:
        raise Failure(f"{path}: no instance")
    return rows, blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder, such as build/signoff/rpe_bank_1250mhz")
    parser.add_argument("--json")
    options = parser.parse_args()

    table = os.path.join(options.run, "power", "instances.tsv")
    report = os.path.join(options.run, "report.json")
    try:
        rows, blocks = read_table(table)
        if not os.path.isfile(report):
            raise Failure(f"missing {report}")
        try:
            with open(report) as handle:
                content = json.load(handle)
            figures = content.get("figures", {})
            notes = content.get("checks", {}).get("power", {}).get("notes", [])
        except (OSError, ValueError) as error:
            raise Failure(f"cannot read {report}: {error}")
        if not isinstance(figures.get("power_mw"), (int, float)):
            raise Failure(f"{report} holds no power_mw figure")
        level = figures["power_mw"]
        if level <= 0:
            raise Failure(f"{report} gives {level} mW as power_mw")
        summed = {part: sum(row[part] for row in rows.values()) for part in PARTS}

        # the report adds what the run states for macros (the specification's register file
        # power, a bank's own run) on top of the cells' power, so only the parts compare
        errors = []
        for part in PARTS[:3]:
            key = f"{part}_power_mw"
            if not isinstance(figures.get(key), (int, float)):
                raise Failure(f"{report} holds no {key} figure")
            if abs(summed[part] - figures[key]) > TOLERANCE * max(abs(figures[key]), 1e-9):
                errors.append(f"{part} {summed[part]:.4f} mW in the table, {figures[key]:.4f} mW in the report")
        parts = sum(summed[part] for part in PARTS[:3])
        if abs(summed["total"] - parts) > TOLERANCE * parts:
            errors.append(f"total {summed['total']:.4f} mW in the table, {parts:.4f} mW as its parts")
        if level < summed["total"] * (1 - TOLERANCE):
            errors.append(f"power_mw {level:.4f} is below the table's {summed['total']:.4f} mW")
        if errors:
            raise Failure("table and report differ by more than 0.5%: " + "; ".join(errors))
        stated = level - summed["total"]
    except Failure as error:
        print(f"power_groups: {error}", file=sys.stderr)
        return 1

    print(f"{os.path.basename(os.path.normpath(options.run))} power by group (mW)")
    print(f"  {'group':<22} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>7}")
    for name in GROUPS:
        row = rows[name]
        if not row["cells"]:
            continue
        print(f"  {name:<22} {row['cells']:>7,} {row['internal']:>9.3f} {row['switching']:>9.3f} "
              f"{row['leakage']:>9.3f} {row['total']:>9.3f} {100 * row['total'] / level:>6.1f}%")
    print(f"  {'cells of the table':<22} {sum(row['cells'] for row in rows.values()):>7,} {summed['internal']:>9.3f} "
          f"{summed['switching']:>9.3f} {summed['leakage']:>9.3f} {summed['total']:>9.3f} "
          f"{100 * summed['total'] / level:>6.1f}%")
    print(f"  {'macros, stated power':<22} {'':>7} {'':>9} {'':>9} {'':>9} {stated:>9.3f} {100 * stated / level:>6.1f}%")
    print(f"  {'level (power_mw)':<22} {'':>7} {'':>9} {'':>9} {'':>9} {level:>9.3f} {100.0:>6.1f}%")
    print(f"the table's internal, switching and leakage sums are within 0.5% of {report}")
    if rows["fill, decap, tap"]["total"]:
        print(f"note: fill, decap and tap cells draw {rows['fill, decap, tap']['total']:.6f} mW")
    for cell in sorted({cell for _, cell, _ in blocks}):
        names = [name for name, other, _ in blocks if other == cell]
        total = sum(power for _, other, power in blocks if other == cell)
        print(f"{len(names)} blocks of {cell} ({names[0]} ...) hold {total:.3f} mW in the table")
    for note in notes:
        print(f"report: {note}")

    if options.json:
        with open(options.json, "w") as handle:
            json.dump({"run": options.run, "groups": rows, "table_mw": summed, "stated_macro_mw": stated,
                       "power_mw": level}, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
