#!/usr/bin/env python3

import argparse
import csv
import json
import math
import re
import sys

HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
          "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
CAP_UNITS = {"PF": 1000.0, "FF": 1.0, "NF": 1e6}
DIRECTIONS = {"I", "O", "B"}
CONN_EXTRAS = {"*C": 2, "*L": 1, "*S": 2, "*D": 1}
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
BUFFERS = re.compile(r"^(BUF|INV|HB)")
FLOPS = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
GATES = re.compile(r"^(OR|AND|NOR|NAND)2x")
RESET_PORTS = ("rst_n", "hresetn", "trst_n")
RESET_REGISTERS = re.compile(r"\bu_reset_sync\.(u_sync\.stage|stage|bank_rst_n)")
SPINE_REGISTERS = re.compile(r"^u_(request|return)_spine\.")


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# parasitics

class Parasitics:
    def __init__(self):
        self.design = ""
        self.names = {}
        self.nets = {}
        self.pin_net = {}
        self.coupling_entries = 0


def read_spef(path):
    result = Parasitics()
    scale = None
    section = "header"
    net = None
    pending = []
    with open(path) as spef:
        for number, raw in enumerate(spef, 1):
            line = raw.split("//")[0].strip()
            if not line:
                continue
            words = line.split()
            head = words[0]
            where = f"{path}:{number}"

            if head in HEADER:
                if section != "header":
                    raise Failure(f"{where}: header line after the header: {line}")
                if head == "*DESIGN":
                    result.design = words[1].strip('"')
                if head == "*C_UNIT":
                    if len(words) != 3 or words[2].upper() not in CAP_UNITS:
                        raise Failure(f"{where}: cannot parse '{line}'")
                    scale = float(words[1]) * CAP_UNITS[words[2].upper()]
                continue
            if head == "*NAME_MAP":
                section = "names"
                continue
            if head in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = head
                continue
            if head == "*D_NET":
                if net is not None or len(words) != 3 or not re.fullmatch(NUMBER, words[2]):
                    raise Failure(f"{where}: cannot parse '{line}'")
                name = plain(result.names.get(words[1], words[1]))
                net = {"name": name, "total": float(words[2]) * scale, "ground": 0.0, "couplings": [],
                       "pins": [], "driver": None, "driver_cell": None}
                result.nets[name] = net
                section = "net"
                continue
            if head in ("*CONN", "*CAP", "*RES", "*INDUC") and net is not None and len(words) == 1:
                section = head
                continue
            if head == "*END" and net is not None and len(words) == 1:
                listed = net["ground"] + sum(value for _, value in net["couplings"])
                if abs(listed - net["total"]) > 1e-6 + 1e-3 * net["total"]:
                    raise Failure(f"{where}: net {net['name']} totals {net['total']:.6f} fF, its caps {listed:.6f} fF")
                net = None
                section = "between"
                continue

            if section == "names" and len(words) == 2 and re.fullmatch(r"\*\d+", head):
                result.names[head] = words[1]
                continue
            if section == "*PORTS" and len(words) >= 2 and words[1] in DIRECTIONS:
                continue
            if section in ("*POWER_NETS", "*GROUND_NETS") and len(words) >= 1:
                continue
            if section == "*CONN" and head in ("*P", "*I") and len(words) >= 3 and words[2] in DIRECTIONS:
                extras = words[3:]
                cell = None
                while extras:
                    key = extras[0]
                    if key not in CONN_EXTRAS or len(extras) <= CONN_EXTRAS[key]:
                        raise Failure(f"{where}: cannot parse '{line}'")
                    if key == "*D":
                        cell = extras[1]
                    extras = extras[1 + CONN_EXTRAS[key]:]
                pin = expand(result.names, words[1])
                net["pins"].append((pin, words[2], cell))
                result.pin_net[pin] = net["name"]
                if (head == "*P" and words[2] == "I") or (head == "*I" and words[2] == "O"):
                    net["driver"], net["driver_cell"] = pin, cell
                continue
            if section == "*CAP" and len(words) == 3 and re.fullmatch(NUMBER, words[2]):
                net["ground"] += float(words[2]) * scale
                continue
            if section == "*CAP" and len(words) == 4 and re.fullmatch(NUMBER, words[3]):
                net["couplings"].append(((words[1], words[2]), float(words[3]) * scale))
                result.coupling_entries += 1
                continue
            if section in ("*RES", "*INDUC") and len(words) == 4 and re.fullmatch(NUMBER, words[3]):
                continue
            raise Failure(f"{where}: cannot parse '{line}'")

    if net is not None:
        raise Failure(f"{path}: net {net['name']} has no *END")
    if scale is None or not result.nets:
        raise Failure(f"{path}: no *C_UNIT or no *D_NET")
    if result.coupling_entries == 0:
        raise Failure(f"{path}: no coupling capacitance at all ({len(result.nets)} nets, every *CAP to ground)")
    return result


def expand(names, node):
    base, colon, rest = node.partition(":")
    return plain(names.get(base, base)) + colon + rest


# net of a node: an internal node NET:N, an instance pin INST:PIN or a port
def node_net(parasitics, node):
    name = expand(parasitics.names, node)
    if name in parasitics.pin_net:
        return parasitics.pin_net[name]
    base = name.rsplit(":", 1)[0] if ":" in name else name
    if base in parasitics.nets:
        return base
    raise Failure(f"coupling node {node} ({name}) belongs to no net")


def summarize(parasitics, name):
    net = parasitics.nets[name]
    aggressors = {}
    for (first, second), value in net["couplings"]:
        nets = (node_net(parasitics, first), node_net(parasitics, second))
        if name not in nets:
            raise Failure(f"net {name}: coupling {first} {second} touches neither end of it")
        other = nets[1] if nets[0] == name else nets[0]
        aggressors[other] = aggressors.get(other, 0.0) + value
    coupling = sum(aggressors.values())
    return {"net": name, "ground": net["ground"], "coupling": coupling, "aggressors": aggressors,
            "driver": net["driver"], "driver_cell": net["driver_cell"]}


# routed lengths

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
ROUTE_WORDS = re.compile(r"\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)(?:\s+-?\d+)?\s*\)|RECT\s*\((?:\s*-?\d+){4}\s*\)|"
                         r"VIRTUAL\s*\(\s*-?\d+\s+-?\d+\s*\)|TAPERRULE\s+\S+|STYLE\s+\d+|MASK\s+\d+|TAPER|\S+")


def read_def(path):
    text = open(path).read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not units or not section:
        raise Failure(f"{path}: no UNITS or no NETS section")
    scale = float(units.group(1))
    nets = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise Failure(f"{path}: cannot parse net statement '{statement.strip()[:80]}'")
        name = plain(words[1])
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        length = 0.0
        for segment in re.split(r"\+\s*ROUTED\b|\bNEW\b", statement)[1:]:
            segment = re.split(r"\+\s*(?!ROUTED)[A-Z]", segment)[0]
            tokens = ROUTE_WORDS.findall(segment)
            if not tokens:
                raise Failure(f"{path}: net {name} has an empty wire segment")
            points = []
            for token in tokens[1:]:
                match = POINT.fullmatch(token)
                if match:
                    x, y = match.groups()
                    last = points[-1] if points else (None, None)
                    if (x == "*" or y == "*") and not points:
                        raise Failure(f"{path}: net {name} starts a segment with '*'")
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                elif not re.fullmatch(r"RECT.*|VIRTUAL.*|TAPER.*|STYLE.*|MASK.*|[A-Za-z_][\w\-]*", token, re.S):
                    raise Failure(f"{path}: net {name}: cannot parse '{token}'")
            for first, second in zip(points, points[1:]):
                length += (abs(first[0] - second[0]) + abs(first[1] - second[1])) / scale
        nets[name] = {"use": use.group(1) if use else "SIGNAL", "length": length}
    return nets


# netlist

def read_netlist(path):
    text = re.sub(r"//.*?$|/\*.*?\*/", "", open(path).read(), flags=re.M | re.S)
    instances = {}
    outputs = set()
    for statement in text.split(";"):
        statement = statement.strip()
        port = re.match(r"output\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$", statement)
        if port:
            high, low, name = port.groups()
            if high is None:
                outputs.add(name)
            else:
                first, last = sorted((int(high), int(low)))
                outputs.update(f"{name}[{bit}]" for bit in range(first, last + 1))
            continue
        match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        cell, name, body = match.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S):
            if expression:
                pins[pin] = plain(expression.split()[0] if expression.startswith("\\") else expression)
        instances[plain(name)] = {"cell": cell, "pins": pins}
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances, outputs


def loads_by_net(instances):
    found = {}
    for name, instance in instances.items():
        for pin, net in instance["pins"].items():
            found.setdefault(net, []).append((name, pin))
    return found


# A branch that only feeds scan inputs or an output port is the scan chain,
# not the tree, and is left out.
def buffered(instances, loads, root, ports=(), through=lambda name, pin: False):
    def tree_member(net):
        return net not in ports and any(pin not in ("Y", "SI") for _, pin in loads.get(net, []))

    tree = [root]
    seen = {root}
    for net in tree:
        for name, pin in loads.get(net, []):
            instance = instances[name]
            if pin == "Y":
                continue
            passes = BUFFERS.match(instance["cell"]) or (GATES.match(instance["cell"]) and through(name, pin))
            output = instance["pins"].get("Y")
            if passes and output and output not in seen and tree_member(output):
                seen.add(output)
                tree.append(output)
    return tree


def reset_nets(instances, outputs):
    loads = loads_by_net(instances)
    test_mode = set(buffered(instances, loads, "test_mode"))

    # a two-input gate passes a reset only where its other input is test_mode
    def with_test_mode(name, pin):
        others = [net for other, net in instances[name]["pins"].items() if other not in (pin, "Y")]
        return len(others) == 1 and others[0] in test_mode

    found = {}
    for port in RESET_PORTS:
        if port not in loads:
            raise Failure(f"reset port {port} reaches no cell")
        for net in buffered(instances, loads, port, outputs, with_test_mode):
            found.setdefault(net, f"{port} tree")
    registers = sorted(name for name in instances if RESET_REGISTERS.search(name) and FLOPS.match(instances[name]["cell"]))
    if not registers:
        raise Failure("no reset synchronizer register in the netlist")
    for register in registers:
        for pin in ("Q", "QN"):
            net = instances[register]["pins"].get(pin)
            if net:
                for member in buffered(instances, loads, net, outputs):
                    found.setdefault(member, f"{register.split('$')[0]} tree")
    return found


def spine_nets(instances):
    found = {}
    for name, instance in sorted(instances.items()):
        if SPINE_REGISTERS.match(name) and FLOPS.match(instance["cell"]):
            for pin in ("Q", "QN"):
                if pin in instance["pins"]:
                    found[instance["pins"][pin]] = name.split("$")[0]
    if not found:
        raise Failure("no u_request_spine or u_return_spine register in the netlist")
    return found


# selection

def select(options):
    parasitics = read_spef(options.spef)
    routes = read_def(options.def_file)
    instances, outputs = read_netlist(options.netlist)

    groups = {}
    signal = [name for name, route in routes.items() if route["use"] == "SIGNAL"]
    longest = sorted(signal, key=lambda name: -routes[name]["length"])[:options.longest]
    for rank, name in enumerate(longest, 1):
        groups.setdefault(name, []).append(f"longest {rank}")
    for name, register in spine_nets(instances).items():
        groups.setdefault(name, []).append(f"output of {register}")
    for name, tree in reset_nets(instances, outputs).items():
        groups.setdefault(name, []).append(f"reset, {tree}")

    missing = sorted(name for name in groups if name not in parasitics.nets or name not in routes)
    if missing:
        raise Failure(f"{len(missing)} nets to report are missing from the parasitics or the DEF: "
                      + " ".join(missing[:10]))

    victims = []
    aggressors = set()
    for name, reasons in groups.items():
        summary = summarize(parasitics, name)
        summary["length"] = routes[name]["length"]
        summary["reasons"] = reasons
        victims.append(summary)
        aggressors.update(summary["aggressors"])
    with open(options.out, "w") as out:
        json.dump({"spef": options.spef, "coupling_entries": parasitics.coupling_entries,
                   "nets": len(parasitics.nets), "victims": victims}, out)
    with open(options.nets, "w") as out:
        out.write("".join(f"{name}\n" for name in sorted(set(groups) | aggressors)))
    print(f"coupling: {len(victims)} nets to report, {len(aggressors)} aggressors, "
          f"{parasitics.coupling_entries} coupling entries in {options.spef}")


# report

def read_drivers(path):
    drivers = {}
    with open(path) as table:
        rows = csv.reader(table, delimiter="\t")
        if next(rows, None) != ["net", "driver", "cell", "slew_rise", "slew_fall", "pin_cap", "wire_cap"]:
            raise Failure(f"{path}: not a driver table")
        for row in rows:
            if len(row) != 7:
                raise Failure(f"{path}: cannot parse {row}")
            net, driver, cell, rise, fall, pin_cap, wire_cap = row
            try:
                slew = max(float(rise), float(fall))
                drivers[net] = {"driver": driver, "cell": cell, "slew": slew,
                                "pin_cap": float(pin_cap), "wire_cap": float(wire_cap)}
            except ValueError:
                raise Failure(f"{path}: cannot parse {row}")
    return drivers


# Lumped estimate of the peak noise on a held victim: a ramp of T on the
# aggressor through Cc, the victim's driver holding with time constant tau.
# Slews are 10-90%, so tau is slew / 2.2 and the full ramp slew / 0.8.
def glitch(coupling, total, victim_slew, aggressor_slew):
    share = coupling / total
    tau = victim_slew / 2.2
    ramp = aggressor_slew / 0.8
    if tau <= 0 or ramp <= 0:
        return share
    return share * tau / ramp * (1.0 - math.exp(-ramp / tau))


def report(options):
    selection = json.load(open(options.selection))
    drivers = read_drivers(options.drivers)
    rows = []
    for victim in selection["victims"]:
        name = victim["net"]
        if name not in drivers:
            raise Failure(f"the timer gave no driver for {name}")
        driver = drivers[name]
        wire = victim["ground"] + victim["coupling"]
        if abs(wire - driver["wire_cap"]) > 0.02 + 0.01 * wire:
            raise Failure(f"{name}: the timer reads {driver['wire_cap']:.3f} fF of wire, the SPEF {wire:.3f} fF")
        total = wire + driver["pin_cap"]
        largest, largest_cap = max(victim["aggressors"].items(), key=lambda item: item[1], default=("-", 0.0))
        noise = 0.0
        for aggressor, value in victim["aggressors"].items():
            if aggressor not in drivers:
                raise Failure(f"the timer gave no driver for aggressor {aggressor} of {name}")
            noise += glitch(value, total, driver["slew"], drivers[aggressor]["slew"])
        rows.append({
            "net": name, "length": victim["length"], "ground": victim["ground"], "coupling": victim["coupling"],
            "pin": driver["pin_cap"], "total": total, "ratio": victim["coupling"] / total,
            "wire_ratio": victim["coupling"] / wire if wire else 0.0,
            "driver": driver["driver"], "cell": driver["cell"], "slew": driver["slew"],
            "aggressor": largest, "aggressor_cap": largest_cap,
            "aggressor_slew": drivers[largest]["slew"] if largest in drivers else 0.0,
            "aggressors": len(victim["aggressors"]), "glitch": min(noise, victim["coupling"] / total),
            "reasons": "; ".join(victim["reasons"])})
    rows.sort(key=lambda row: -row["ratio"])

    with open(options.csv, "w", newline="") as out:
        fields = ["net", "length", "ground", "coupling", "pin", "total", "ratio", "wire_ratio", "driver", "cell",
                  "slew", "aggressor", "aggressor_cap", "aggressor_slew", "aggressors", "glitch", "reasons"]
        writer = csv.DictWriter(out, fieldnames=fields)
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.4f}" if isinstance(value, float) else value for key, value in row.items()})

    bank = bank_ranking(options.bank_spef, options.bank_count, options.bank_floor) if options.bank_spef else []
    write_report(options, selection, rows, bank)
    over = [row for row in rows if row["ratio"] > options.threshold]
    print(f"coupling: {len(rows)} nets, {len(over)} over a ratio of {options.threshold}, "
          f"largest {rows[0]['ratio']:.3f} on {rows[0]['net']}; report in {options.report}")


def bank_ranking(path, count, floor):
    parasitics = read_spef(path)
    ranked = []
    for name, net in parasitics.nets.items():
        if net["total"] < floor:
            continue
        summary = summarize(parasitics, name)
        largest = max(summary["aggressors"].items(), key=lambda item: item[1], default=("-", 0.0))
        ranked.append((summary["coupling"] / net["total"], name, net["total"], summary["coupling"],
                       net["driver_cell"] or "-", largest))
    ranked.sort(key=lambda item: (-item[0], item[1]))
    return ranked[:count]


def write_report(options, selection, rows, bank):
    lines = [
        f"Coupling on the top's long, spine and reset nets, {selection['spef']}",
        f"{selection['nets']} nets, {selection['coupling_entries']} coupling entries (each pair is listed at both of its nets).",
        "Total is ground + coupling wire capacitance from the SPEF plus the load pins' Liberty",
        "capacitance at SS as the timer reads it (larger of rise and fall). The driver's slew is",
        "the larger of rise and fall at SS in func mode. Glitch is the lumped estimate of the",
        "peak noise over VDD with every aggressor switching together against the held victim.",
        f"Threshold: a coupling ratio over {options.threshold}.",
        "",
    ]
    header = f"{'net':<50} {'um':>7} {'Cg fF':>7} {'Cc fF':>7} {'pin fF':>7} {'ratio':>6} {'glitch':>6} " \
             f"{'driver cell':<22} {'slew ps':>7}  {'largest aggressor':<50} {'fF':>6} {'ps':>6}  why"
    lines.append(header)
    for row in rows:
        mark = "*" if row["ratio"] > options.threshold else " "
        lines.append(
            f"{row['net']:<50} {row['length']:7.1f} {row['ground']:7.2f} {row['coupling']:7.2f} {row['pin']:7.2f} "
            f"{row['ratio']:6.3f}{mark}{row['glitch']:6.3f} {row['cell']:<22} {row['slew']:7.1f}  "
            f"{row['aggressor']:<50} {row['aggressor_cap']:6.2f} {row['aggressor_slew']:6.1f}  {row['reasons']}")
    over = [row for row in rows if row["ratio"] > options.threshold]
    lines += ["", f"{len(over)} of {len(rows)} nets over a coupling ratio of {options.threshold}:"]
    lines += [f"  {row['net']} ratio {row['ratio']:.3f}, glitch {row['glitch']:.3f}, {row['cell']}, "
              f"{row['slew']:.1f} ps, {row['length']:.1f} um" for row in over] or ["  none"]
    if bank:
        lines += ["", f"Bank, {options.bank_spef}, highest {len(bank)} by coupling over wire capacitance",
                  f"among nets of {options.bank_floor} fF of wire or more (no pin capacitance here; compare",
                  "with the top's wire_ratio column in the CSV)",
                  f"{'net':<50} {'wire fF':>8} {'Cc fF':>7} {'ratio':>6}  {'driver cell':<22} largest aggressor"]
        for ratio, name, total, coupling, cell, (aggressor, value) in bank:
            lines.append(f"{name:<50} {total:8.3f} {coupling:7.3f} {ratio:6.3f}  {cell:<22} {aggressor} {value:.3f}")
    with open(options.report, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("select", help="nets to report and their parasitics")
    step.add_argument("--spef", required=True)
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--netlist", required=True)
    step.add_argument("--longest", type=int, default=60)
    step.add_argument("--out", required=True, help="JSON of the selected nets")
    step.add_argument("--nets", required=True, help="net names for the timer, victims and aggressors")
    step = steps.add_parser("report", help="ratios, drivers and the list over the threshold")
    step.add_argument("--selection", required=True)
    step.add_argument("--drivers", required=True, help="table from scripts/coupling.tcl")
    step.add_argument("--threshold", type=float, required=True)
    step.add_argument("--bank-spef", default="")
    step.add_argument("--bank-count", type=int, default=20)
    step.add_argument("--bank-floor", type=float, default=1.0, help="least wire capacitance in fF of a bank net")
    step.add_argument("--report", required=True)
    step.add_argument("--csv", required=True)
    options = parser.parse_args()
    try:
        select(options) if options.step == "select" else report(options)
    except (Failure, OSError) as error:
        print(f"coupling: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
