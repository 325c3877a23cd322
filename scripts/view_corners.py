#!/usr/bin/env python3

import argparse
import itertools
import re
import sys

from port_arcs import look_up, read_liberty


EDGES = ("rising_edge", "falling_edge")


# Clock-to-output arcs, and the minimum period of each clock pin, which a
# view written with several corners loaded also takes from the slow one.
def corner_arcs(path):
    templates, pins = read_liberty(path)
    arcs = {}
    for pin, timings in pins.items():
        for arc in timings:
            if arc["type"] not in EDGES + ("minimum_period",):
                continue
            for table in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                if table in arc["tables"]:
                    key = (pin, arc["related"], arc["type"], "early" if arc["early"] else "late", table)
                    arcs[key] = arc["tables"][table]
    return templates, arcs


# The slower view's own index points, as variable name and value.
def grid(templates, template):
    if template == "scalar":
        return [{}]
    axes = templates[template]
    return [dict(zip([name for name, _ in axes], values))
            for values in itertools.product(*[values for _, values in axes])]


def value(view, key, point):
    templates, arcs = view
    template, rows = arcs[key]
    return look_up(templates, template, rows, point)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--typical")
    parser.add_argument("--fast", required=True)
    parser.add_argument("--margin", type=float, default=0.01, help="least lead of a faster view, as a fraction")
    parser.add_argument("--show", help="list the clock-to-output of the ports that match this expression")
    parser.add_argument("--sdc", help="constraints whose port loads the listing reads at")
    parser.add_argument("--clock-slew", type=float, default=10.0, help="clock transition of the listing, ps")
    options = parser.parse_args()

    names = ["slow", "typical", "fast"] if options.typical else ["slow", "fast"]
    views = {name: corner_arcs(getattr(options, name)) for name in names}
    slow = views["slow"]
    if not any(key[2] in EDGES for key in slow[1]):
        print(f"view corners: FAIL: no clock-to-output arc in {options.slow}")
        return 1

    # Every arc of the slow view, at every index point of its table, in
    # each faster view. A margin, not a plain comparison, because a view
    # that took another corner's delays can still differ in the last digit.
    faults = []
    points = 0
    for key in sorted(slow[1]):
        pin, related, kind, delay, table = key
        for slower, faster in itertools.combinations(names, 2):
            if key not in views[faster][1]:
                faults.append(f"{pin} {kind} {related} {table} {delay}: no arc in the {faster} view")
                continue
            for point in grid(slow[0], slow[1][key][0]):
                points += 1
                ahead, behind = value(views[faster], key, point), value(views[slower], key, point)
                if ahead > behind * (1 - options.margin):
                    where = ", ".join(f"{name} {number:g}" for name, number in point.items())
                    faults.append(f"{pin} {kind} {related} {table} {delay}: {faster} {ahead:.1f} ps, "
                                  f"not below {slower} {behind:.1f} ps by {options.margin:.0%}" + (f" ({where})" if where else ""))
                    break

    out = [f"clock-to-output of {', '.join(getattr(options, name) for name in names)}"]
    if options.show:
        loads = {}
        if options.sdc:
            loads = {port: float(load) for load, port in
                     re.findall(r"set_load -pin_load ([\d.]+) \[get_ports \{([^}]+)\}\]", open(options.sdc).read())}
        out.append(f"late arcs, worst edge, at {options.clock_slew:g} ps of clock transition and the port's stated load, ps")
        out.append(f"{'port':20} {'load fF':>7} " + " ".join(f"{name:>8}" for name in names))
        shown = sorted({key[0] for key in slow[1] if re.search(options.show, key[0])},
                       key=lambda pin: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", pin)])
        spans = {}
        for pin in shown:
            point = {"input_net_transition": options.clock_slew, "total_output_net_capacitance": loads.get(pin, 0.0)}
            row = []
            for name in names:
                found = [value(views[name], key, point) for key in views[name][1]
                         if key[0] == pin and key[2] in EDGES and key[3] == "late"]
                row.append(f"{max(found):8.1f}" if found else f"{'-':>8}")
            out.append(f"{pin:20} {loads.get(pin, 0.0):7.2f} " + " ".join(row))
            for name, text in zip(names, row):
                if text.strip() != "-":
                    spans.setdefault(name, []).append(float(text))
        if shown and len(spans) == len(names):
            out.append("range: " + ", ".join(f"{name} {min(spans[name]):.1f} to {max(spans[name]):.1f}" for name in names))
        if not shown:
            faults.append(f"no output matches {options.show}")
    periods = sum(key[2] == "minimum_period" for key in slow[1])
    out.append(f"{len(slow[1]) - periods} clock-to-output and {periods} minimum-period arcs, {points} table points compared")
    out += faults[:20]
    if len(faults) > 20:
        out.append(f"and {len(faults) - 20} more")
    out.append(f"view corners: {'FAIL' if faults else 'PASS'}")
    print("\n".join(out))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
