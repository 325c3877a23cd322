#!/usr/bin/env python3

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


class Failure(Exception):
    pass


def net_statements(path, names):
    text = open(path).read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not units or not section:
        raise Failure(f"{path}: no UNITS or no NETS section")
    found = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) >= 2 and words[0] == "-" and words[1] in names:
            found[words[1]] = statement
    return found, float(units.group(1))


# wire length per layer, from the routed segments of one net
def lengths(statement, scale):
    found = {}
    vias = {}
    for segment in re.split(r"\+\s*ROUTED|\bNEW\b", statement)[1:]:
        layer = segment.split()[0]
        points = []
        for x, y in POINT.findall(segment):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for first, second in zip(points, points[1:]):
            found[layer] = found.get(layer, 0.0) + (abs(first[0] - second[0]) + abs(first[1] - second[1])) / scale
        after = POINT.split(segment)[-1].split()
        if after and not after[0].startswith("+") and after[0] not in ("RECT", "VIRTUAL"):
            vias[after[0]] = vias.get(after[0], 0) + 1
    return found, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="DEF")
    parser.add_argument("--after", required=True, help="DEF")
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    options = parser.parse_args()

    try:
        names = set(open(options.nets).read().split())
        if not names:
            raise Failure(f"{options.nets} names no net")
        totals = {}
        for side, path in (("before", options.before), ("after", options.after)):
            statements, scale = net_statements(path, names)
            for name in statements:
                wires, vias = lengths(statements[name], scale)
                for layer, length in wires.items():
                    totals.setdefault(layer, {"before": 0.0, "after": 0.0})[side] += length
                for via, count in vias.items():
                    totals.setdefault(via, {"before": 0.0, "after": 0.0})[side] += count
            missing = [name for name in names if name not in statements and side == "after"]
            if missing:
                raise Failure(f"{path}: no net {missing[0]}")
    except (Failure, OSError) as error:
        print(f"net_wires: FAIL {error}")
        return 1

    print(f"wire of {len(names)} nets, {options.before} against {options.after}")
    print(f"{'layer':10} {'before':>10} {'after':>10} {'added':>10}")
    for layer in sorted(totals, key=lambda name: (not name.startswith("M"), name)):
        before, after = totals[layer]["before"], totals[layer]["after"]
        unit = "um" if layer.startswith("M") and "_" not in layer else "vias"
        print(f"{layer:10} {before:10.2f} {after:10.2f} {after - before:+10.2f} {unit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
