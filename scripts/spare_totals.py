#!/usr/bin/env python3

import argparse
import json
import re
import sys

CORNERS = ("SS", "TT", "FF")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


class Failure(Exception):
    pass


def components(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Failure(f"no COMPONENTS section in {path}")
    found = [COMPONENT.match(line).groups() for line in section.group(2).splitlines() if COMPONENT.match(line)]
    if len(found) != int(section.group(1)):
        raise Failure(f"{path}: {len(found)} components read, {section.group(1)} declared")
    return found


# routed length of the tie nets on each layer
def tie_wires(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not section or not units:
        raise Failure(f"no NETS section or units in {path}")
    lengths = {}
    nets = 0
    for net in section.group(1).split(";"):
        if not re.match(r"\s*-\s+spare_", net):
            continue
        nets += 1
        for layer, x1, y1, x2, y2 in re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)", net):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if "*" in (x1, y1) or not x2.lstrip("-").isdigit() or not y2.lstrip("-").isdigit():
                continue
            length = abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
            lengths[layer] = lengths.get(layer, 0.0) + length / int(units.group(1))
    return nets, lengths


def totals(path, cells):
    counts = {"spare": 0, "tie": 0, "decap": 0, "fill": 0, "other": 0}
    leakage = {"spare": dict.fromkeys(CORNERS, 0.0), "decap": dict.fromkeys(CORNERS, 0.0)}
    capacitance = dict.fromkeys(CORNERS, 0.0)
    for name, master in components(path):
        if name.startswith("spare_"):
            kind = "tie" if "_tie_" in name else "spare"
            if master not in cells["spare_cells"]:
                raise Failure(f"{path}: no leakage for {master} of {name}")
            for corner in CORNERS:
                leakage["spare"][corner] += cells["spare_cells"][master]["leakage_nw"][corner]
        elif master.startswith("DECAP"):
            kind = "decap"
            if master not in cells["decap_cells"]:
                raise Failure(f"{path}: no figures for {master}")
            for corner in CORNERS:
                leakage["decap"][corner] += cells["decap_cells"][master]["leakage_nw"][corner]
                capacitance[corner] += cells["decap_cells"][master]["capacitance_ff"][corner]
        elif master.startswith("FILLER"):
            kind = "fill"
        else:
            kind = "other"
        counts[kind] += 1
    return counts, leakage, capacitance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="figures of scripts/spare_cells.py --json")
    parser.add_argument("--level", nargs="+", required=True, help="NAME=DEF")
    options = parser.parse_args()
    try:
        with open(options.cells) as handle:
            cells = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"spare_totals: cannot read {options.cells}: {error}")
        return 1

    print("level      spare   tie   decap    fill | spare leakage nW SS/TT/FF | "
          "decap leakage nW SS/TT/FF | decap pF SS/TT/FF")
    for item in options.level:
        level, _, path = item.partition("=")
        try:
            counts, leakage, capacitance = totals(path, cells)
        except Failure as error:
            print(f"spare_totals: {error}")
            return 1
        if not counts["spare"] or not counts["decap"]:
            print(f"spare_totals: {path} holds no spare or no decap cell")
            return 1
        print(f"{level:<9} {counts['spare']:>6} {counts['tie']:>5} {counts['decap']:>7} {counts['fill']:>7} | "
              + " / ".join(f"{leakage['spare'][c]:.0f}" for c in CORNERS) + " | "
              + " / ".join(f"{leakage['decap'][c]:.1f}" for c in CORNERS) + " | "
              + " / ".join(f"{capacitance[c] / 1000:.1f}" for c in CORNERS))
    for item in options.level:
        level, _, path = item.partition("=")
        try:
            nets, lengths = tie_wires(path)
        except Failure as error:
            print(f"spare_totals: {error}")
            return 1
        layers = ", ".join(f"{layer} {length:.0f} um" for layer, length in sorted(lengths.items()))
        print(f"{level}: {nets} tie nets, routed on {layers or 'no layer'}")
    print("decap figures are estimates from the kit's transistor netlists, see the cells' table")
    return 0


if __name__ == "__main__":
    sys.exit(main())
