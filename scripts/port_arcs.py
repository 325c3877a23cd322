#!/usr/bin/env python3

import argparse
import bisect
import re
import sys


def read_liberty(path):
    text = open(path).read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        variables = re.findall(r"variable_(\d)\s*:\s*(\w+)", body)
        indices = dict(re.findall(r'index_(\d)\s*\("([^"]*)"\)', body))
        templates[name] = [(variable, [float(value) for value in indices[number].split(",")])
                           for number, variable in sorted(variables)]
    pins = {}
    for chunk in re.split(r'\n\s*pin\("', text)[1:]:
        name = chunk.split('"')[0]
        arcs = []
        for group in re.split(r"\btiming\(\)\s*\{", chunk)[1:]:
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            if not related or not kind:
                continue
            tables = {}
            for table, template, values in re.findall(r"(\w+)\((\w+)\)\s*\{\s*values\(([^)]*)\)", group):
                rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
                tables[table] = (template, rows)
            arcs.append({"related": related.group(1), "type": kind.group(1),
                         "early": "sdf_cond" in group, "tables": tables})
        pins[name] = arcs
    return templates, pins


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def look_up(templates, template, rows, point):
    if template == "scalar":
        return rows[0][0]
    axes = templates[template]
    if len(axes) == 1:
        low, high, part = interpolate(axes[0][1], point[axes[0][0]])
        values = rows[0]
        return values[low] + (values[high] - values[low]) * part
    low1, high1, part1 = interpolate(axes[0][1], point[axes[0][0]])
    low2, high2, part2 = interpolate(axes[1][1], point[axes[1][0]])
    first = rows[low1][low2] + (rows[low1][high2] - rows[low1][low2]) * part2
    second = rows[high1][low2] + (rows[high1][high2] - rows[high1][low2]) * part2
    return first + (second - first) * part1


# A line of a path report holds cap, slew, delay and time, as far as they
# apply, then the edge, the pin and its cell or direction.
def path_line(line):
    words = line.split()
    edge = next((i for i, word in enumerate(words) if word in ("^", "v")), None)
    if edge is None or edge + 2 >= len(words) or edge < 2:
        return None
    try:
        numbers = [float(word) for word in words[:edge]]
    except ValueError:
        return None
    return {"time": numbers[-1], "slew": numbers[-3] if len(numbers) >= 3 else None,
            "edge": words[edge], "pin": words[edge + 1], "kind": words[edge + 2].strip("()")}


# The report names an inverted clock with a quote: its rise is the
# clock's fall.
def clock_of(match):
    name, edge = match.group(1), match.group(2)
    if name.endswith("'"):
        return {"clock": name[:-1], "clock_edge": "fall" if edge == "rise" else "rise"}
    return {"clock": name, "clock_edge": edge}


def flat_value(direction, text):
    """The view's quantity taken from one flat path report, or None."""
    lines = text.splitlines()
    end = next((i for i, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
    if end is None:
        return None
    arrival = float(lines[end].split()[0])
    edges = [(i, match) for i, line in enumerate(lines)
             if (match := re.search(r"clock (\S+) \((rise|fall) edge\)", line))]
    points = [(i, point) for i, line in enumerate(lines) if (point := path_line(line))]
    if direction == "output":
        edge = edges[0][1]
        clock_in = next(point for i, point in points if point["kind"] == "in")
        index, port = next((i, point) for i, point in points if i < end and point["kind"] == "out")
        net_load = float(lines[index - 1].split()[0])
        return {**clock_of(edge), "data_edge": port["edge"], "net_load": net_load,
                "clock_slew": clock_in["slew"], "value": port["time"] - clock_in["time"]}
    check = next((line for line in lines[end:] if re.search(r"library (setup|hold) time", line)), None)
    external = next((i for i, line in enumerate(lines) if "input external delay" in line), None)
    if check is None or external is None or re.search(r"^\s+[-\d.]+\s+[-\d.]+\s+(max|min)_delay$", text, re.M):
        return None
    port = next(point for i, point in points if i > external)
    edge = next(match for i, match in edges if i > end)
    target = [point for i, point in points if i > end]
    clock_in, register = target[0], target[-1]
    latency = register["time"] - clock_in["time"]
    margin = float(check.split()[0]) * (-1 if "setup" in check else 1)
    data = arrival - port["time"]
    value = data - latency + margin if "setup" in check else latency + margin - data
    return {**clock_of(edge), "data_edge": port["edge"],
            "clock_slew": clock_in["slew"], "data_slew": port["slew"], "value": value}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--flat", required=True, help="path reports of the flat design")
    parser.add_argument("--sdc", required=True, help="the constraints of the flat run")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--show", help="list every arc of the ports that match this expression")
    options = parser.parse_args()

    templates, pins = read_liberty(options.liberty)
    sdc = open(options.sdc).read()
    late = float(re.search(r"set_timing_derate -late ([\d.]+)\s*$", sdc, re.M).group(1))
    early = float(re.search(r"set_timing_derate -early ([\d.]+)\s*$", sdc, re.M).group(1))
    loads = {name: float(value) for value, name in re.findall(r"set_load -pin_load ([\d.]+) \[get_ports \{([^}]+)\}\]", sdc)}

    blocks = re.split(r"^@@ ", open(options.flat).read(), flags=re.M)[1:]
    if not blocks:
        sys.exit(f"port_arcs: no reports in {options.flat}")
    rows = []
    unmatched = []
    skipped = set()
    for block in blocks:
        header, _, text = block.partition("\n")
        port, direction, edge, delay = header.split()
        if "No paths found" in text or not text.strip():
            continue
        flat = flat_value(direction, text)
        if flat is None:
            skipped.add(port)
            continue
        if direction == "input":
            kind = "setup" if delay == "max" else "hold"
            wanted = f"{kind}_{'rising' if flat['clock_edge'] == 'rise' else 'falling'}"
            table = "rise_constraint" if flat["data_edge"] == "^" else "fall_constraint"
            point = {"related_pin_transition": flat["clock_slew"], "constrained_pin_transition": flat["data_slew"]}
            scale = 1.0
        else:
            kind = "clock to output, late" if delay == "max" else "clock to output, early"
            wanted = "rising_edge" if flat["clock_edge"] == "rise" else "falling_edge"
            table = "cell_rise" if flat["data_edge"] == "^" else "cell_fall"
            point = {"input_net_transition": flat["clock_slew"], "total_output_net_capacitance": loads.get(port, 0.0)}
            scale = late if delay == "max" else early
        arcs = [arc for arc in pins.get(port, []) if arc["related"] == flat["clock"] and arc["type"] == wanted
                and table in arc["tables"] and (direction == "input" or arc["early"] == (delay == "min"))]
        if not arcs:
            unmatched.append(f"{port} {kind} {edge}: flat {flat['value']:.1f} ps, no {wanted} arc to {flat['clock']}")
            continue
        template, values = arcs[0]["tables"][table]
        model = look_up(templates, template, values, point) * scale
        whole = model
        if direction == "output":
            whole = look_up(templates, template, values, {**point, "total_output_net_capacitance": flat["net_load"]}) * scale
        rows.append((kind, port, edge, flat["value"], model, model - flat["value"], whole - flat["value"]))

    out = [f"port arcs of {options.liberty} against flat timing, corner {options.corner}",
           f"delay arcs of the view scaled by the constraints' derate ({late} late, {early} early)", ""]
    out.append("view - flat in ps, the view read at the constraints' output load and at the flat net's whole load")
    out.append(f"{'arc':24} {'count':>5} {'at port load':>12} {'at net load':>11}  port")
    for kind in ("setup", "hold", "clock to output, late", "clock to output, early"):
        chosen = [row for row in rows if row[0] == kind]
        if not chosen:
            out.append(f"{kind:24} {0:5} {'-':>12} {'-':>11}")
            continue
        worst = max(chosen, key=lambda row: abs(row[5]))
        whole = max(chosen, key=lambda row: abs(row[6]))
        out.append(f"{kind:24} {len(chosen):5} {worst[5]:12.1f} {whole[6]:11.1f}  {worst[1]} ({worst[2]}, flat {worst[3]:.1f}, view {worst[4]:.1f})")
    out.append("")
    if options.show:
        out.append(f"{'arc':24} {'port':16} {'edge':4} {'flat':>8} {'view':>8} {'view - flat':>11}")
        for kind, port, edge, flat, model, difference, _ in sorted(rows, key=lambda row: (row[1], row[0], row[2])):
            if re.search(options.show, port):
                out.append(f"{kind:24} {port:16} {edge:4} {flat:8.1f} {model:8.1f} {difference:11.1f}")
        out.append("")
    if skipped:
        out.append("bounded by a path delay, not by a clock, so not compared: " + " ".join(sorted(skipped)))
    out += [f"no arc in the view: {line}" for line in unmatched]
    out.append(f"port arcs: {'PASS' if rows and not unmatched else 'FAIL'}")
    open(options.report, "w").write("\n".join(out) + "\n")
    print("\n".join(out))
    return 0 if rows and not unmatched else 1


if __name__ == "__main__":
    sys.exit(main())
