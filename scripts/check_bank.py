#!/usr/bin/env python3

import argparse
import re
import sys
import tomllib
from collections import defaultdict

TARGET_TOLERANCE = 1.0
HALO_UM = 2.0
SHORTEST_ROW_UM = 14.0
NARROWEST_CHANNEL_UM = 2.0
SLVT_SHARE = 0.32
HOLD_BUFFER = "BUFx2_ASAP7_75t_L"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def sections(text):
    found = {}
    for name in ("PINS", "COMPONENTS", "NETS", "SPECIALNETS", "BLOCKAGES"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


def statements(section):
    return [item.strip() for item in re.split(r";\s*\n", section) if item.strip().startswith("-")]


class Design:
    def __init__(self, path, sizes):
        text = open(path).read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = [v / self.dbu for v in die]
        part = sections(text)

        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) \S+ ;", text, re.M):
            x, y, count, step = (int(v) for v in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, count * step / self.dbu))
        self.row_height = 0.27

        self.components = {}
        for item in statements(part["COMPONENTS"]):
            match = re.match(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", item, re.S)
            if not match:
                self.components[item.split()[1]] = (item.split()[2], None, None, None)
                continue
            name, master, x, y, orient = match.groups()
            self.components[name] = (master, int(x) / self.dbu, int(y) / self.dbu, orient)
        self.sizes = sizes

        self.pins = {}
        for item in statements(part["PINS"]):
            name = item.split()[1]
            layers = re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", item)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", item)
            use = re.search(r"\+ USE (\S+)", item)
            self.pins[name] = {
                "layers": [layer[0] for layer in layers],
                "box": [int(v) / self.dbu for v in layers[0][1:]] if layers else None,
                "at": (int(placed.group(1)) / self.dbu, int(placed.group(2)) / self.dbu) if placed else None,
                "use": use.group(1) if use else "SIGNAL",
            }

        self.nets = {}
        self.net_layers = set()
        for item in statements(part["NETS"]):
            name = item.split()[1]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
            self.net_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", item))
        self.supply_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)", part["SPECIALNETS"]))

        self.blockages = []
        for match in re.finditer(r"PLACEMENT.*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", part["BLOCKAGES"]):
            self.blockages.append([int(v) / self.dbu for v in match.groups()])

    def box(self, name):
        master, x, y, orient = self.components[name]
        width, height = self.sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def macros(self):
        return sorted((n for n, c in self.components.items() if c[0].startswith("fakeregfile")),
                      key=lambda n: self.components[n][1])

    def core(self):
        west = min(r[0] for r in self.rows)
        east = max(r[0] + r[2] for r in self.rows)
        north = max(r[1] for r in self.rows) + self.row_height
        south = min([r[1] for r in self.rows] + [b[1] for b in self.blockages]
                    + [self.components[m][2] for m in self.macros()])
        return (west, south, east, north)


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:14s} {detail}")
        self.failed += not passed


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_outline(design, args, report):
    width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    report.item("outline", abs(width - args.width) < 1e-3 and abs(height - args.height) < 1e-3,
                f"die {width:.3f} x {height:.3f} um, the flow's {args.width} x {args.height} um")


def check_utilization(design, args, report):
    core = design.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    # The target holds for the function. Spare cells of a later release
    # are counted apart.
    used = 0.0
    spares = 0.0
    for name, (master, x, y, orient) in design.components.items():
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = design.sizes[master]
        if name.startswith("spare_"):
            spares += width * height
        else:
            used += width * height
    hold = args.hold_buffers * design.sizes[HOLD_BUFFER][0] * design.sizes[HOLD_BUFFER][1]
    share = 100.0 * (used + hold) / core_area
    with_spares = f", {100.0 * (used + spares) / core_area:.1f}% with the spare cells" if spares else ""
    detail = (f"{share:.1f}% of {core_area:.0f} um2 with {args.hold_buffers} hold buffers for the register"
              f" files ({100.0 * used / core_area:.1f}% placed{with_spares}), target {args.utilization}%")
    # A speed grade keeps the outline of the part it replaces, so the cells
    # that its sizing adds are reported against the target, not judged.
    if args.report_utilization:
        print(f"NOTE  {'utilization':14s} {detail}, {share - args.utilization:+.1f} points, reported")
        return
    report.item("utilization", abs(share - args.utilization) <= TARGET_TOLERANCE, detail)


def check_keepouts(design, report):
    macros = [design.box(m) for m in design.macros()]
    short = [r for r in design.rows if r[2] < SHORTEST_ROW_UM - 1e-6]
    report.item("rows", not short, f"{len(design.rows)} rows, {len(short)} under {SHORTEST_ROW_UM} um")

    near = []
    for x, y, width in design.rows:
        row = (x, y, x + width, y + design.row_height)
        for box in macros:
            halo = (box[0] - HALO_UM + 1e-3, box[1] - HALO_UM + 1e-3, box[2] + HALO_UM - 1e-3, box[3] + HALO_UM - 1e-3)
            if overlap(row, halo):
                near.append(row)
    report.item("halos", not near, f"{len(near)} rows within {HALO_UM} um of a register file")

    stray = []
    for name, (master, x, y, orient) in design.components.items():
        if master.startswith("fakeregfile") or x is None:
            continue
        width, height = design.sizes[master]
        cx, cy = x + width / 2, y + height / 2
        if not any(rx <= cx <= rx + rw and ry <= cy <= ry + design.row_height for rx, ry, rw in design.rows):
            stray.append(name)
        elif any(b[0] < cx < b[2] and b[1] < cy < b[3] for b in design.blockages):
            stray.append(name)
    report.item("keep-outs", not stray,
                f"{len(stray)} cells off the rows or in a channel" + (f", such as {stray[0]}" if stray else ""))


def check_pins(design, report):
    top = design.die[3]
    wrong = []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            if set(pin["layers"]) != {"M6"}:
                wrong.append(f"{name} on {pin['layers']}")
            continue
        if pin["at"] is None or pin["layers"] != ["M5"]:
            wrong.append(f"{name} on {pin['layers']}")
        elif abs(pin["at"][1] + pin["box"][3] - top) > 1e-3:
            wrong.append(f"{name} off the north edge")
    signals = sum(1 for p in design.pins.values() if p["use"] not in ("POWER", "GROUND"))
    report.item("pins", not wrong, f"{signals} signal pins on M5 at the north edge, supplies on M6"
                + (f"; {len(wrong)} wrong, such as {wrong[0]}" if wrong else ""))


# the row of register files west to east, by the number of ways: the /8
# file and two /24 and one /16 pairs, or three /24 pairs, a /16 pair and
# the third /16 file paired with the /8 file
ROWS_OF_FILES = {
    2: {"files": ["fakeregfile_128x64"] * 6 + ["fakeregfile_32x46"],
        "orientations": ["FN", "FN", "N", "FN", "N", "FN", "N"], "pairs": 3},
    3: {"files": ["fakeregfile_128x64"] * 9 + ["fakeregfile_32x46"],
        "orientations": ["FN", "N"] * 5, "pairs": 5},
}


def check_macros(design, args, report):
    names = design.macros()
    core = design.core()
    boxes = [design.box(n) for n in names]
    row = ROWS_OF_FILES[args.ways]
    faults = []
    found = sorted(design.components[n][0] for n in names)
    if found != row["files"]:
        faults.append(f"{found.count('fakeregfile_128x64')} 128x64 and {found.count('fakeregfile_32x46')} 32x46 "
                      f"register files, not {len(row['files']) - 1} and 1")
    # Pins are on the west edge unmirrored (N) and on the east edge mirrored (FN).
    order = [design.components[n][3] for n in names]
    if order != row["orientations"]:
        faults.append(f"orientations {' '.join(order)} west to east, not {' '.join(row['orientations'])}")
    for name, box in zip(names, boxes):
        if box[1] - core[1] > design.row_height:
            faults.append(f"{name} is not at the south edge")
    shared = 0
    for index, name in enumerate(names):
        east = design.components[name][3] == "FN"
        if east:
            gap = (boxes[index + 1][0] if index + 1 < len(names) else core[2]) - boxes[index][2]
        else:
            gap = boxes[index][0] - (boxes[index - 1][2] if index else core[0])
        if gap < NARROWEST_CHANNEL_UM:
            faults.append(f"{name} faces a channel of {gap:.2f} um")
        if east and index + 1 < len(names) and design.components[names[index + 1]][3] == "N" \
                and design.components[name][0] == "fakeregfile_128x64":
            shared += 1
    if shared != row["pairs"]:
        faults.append(f"{shared} channels shared by a pair, not {row['pairs']}")
    report.item("macros", not faults, f"{len(names)} register files along the south edge, "
                f"{shared} pairs facing one channel" + (f"; {faults[0]}" if faults else ""))


def check_chains(design, args, report):
    pins_of = defaultdict(list)
    net_of = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            pins_of[net].append((inst, pin))
            net_of[(inst, pin)] = net
    # Spare flops stay off the chains, with their inputs tied.
    spares = {n for n, c in design.components.items() if re.match(r"(SDF|DFF)", c[0]) and n.startswith("spare_")}
    flops = {n for n, c in design.components.items() if re.match(r"(SDF|DFF)", c[0]) and n not in spares}
    plain = {n for n in flops if not design.components[n][0].startswith("SDFH")}
    repeaters = {n: c[0].startswith(("INV", "CKINV")) for n, c in design.components.items()
                 if c[0].startswith(("BUF", "INV", "CKINV"))}

    def through_repeaters(net):
        # the nets that one net reaches through buffers and inverters, each with its polarity
        reached, queue = [], [(net, 0)]
        while queue:
            current, inverted = queue.pop()
            reached.append((current, inverted))
            for inst, pin in pins_of[current]:
                if inst in repeaters and pin == "A" and (inst, "Y") in net_of:
                    queue.append((net_of[(inst, "Y")], inverted ^ repeaters[inst]))
        return reached

    lengths, seen, faults = [], set(), []
    for chain in range(args.chains):
        start = net_of.get(("PIN", f"scan_in[{chain}]"))
        end = f"scan_out[{chain}]"
        count = 0
        net = start
        while net is not None:
            nets = [n for n, inverted in through_repeaters(net)]
            if any(("PIN", end) in pins_of[n] for n in nets):
                break
            loads = [inst for n in nets for inst, pin in pins_of[n] if pin == "SI"]
            if len(loads) != 1 or loads[0] in seen:
                faults.append(f"chain {chain} breaks after {count} flops")
                break
            if loads[0] in spares:
                faults.append(f"chain {chain} runs through the spare flop {loads[0]}")
                break
            seen.add(loads[0])
            count += 1
            net = net_of.get((loads[0], "QN"))
        lengths.append(count)
    missing = flops - seen - plain
    if plain:
        faults.append(f"{len(plain)} flops without scan, such as {sorted(plain)[0]}")
    if missing:
        faults.append(f"{len(missing)} scan flops in no chain")
    if lengths and max(lengths) - min(lengths) > max(2, 0.01 * max(lengths)):
        faults.append(f"chains of {lengths} are not balanced")

    enable_nets = {n for n, inverted in through_repeaters(net_of.get(("PIN", "scan_en"))) if not inverted}
    loose = [n for n in flops - plain if net_of.get((n, "SE")) not in enable_nets]
    if loose:
        faults.append(f"{len(loose)} SE pins off the scan_en tree")
    held = f", {len(spares)} spare flops off them" if spares else ""
    report.item("chains", not faults, f"{args.chains} chains of {lengths} flops{held}"
                + (f"; {faults[0]}" if faults else ""))


def check_layers(design, args, report):
    limits = tomllib.load(open(args.limits, "rb"))
    top_signal = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    low, high = args.layers.split("-")
    faults = []
    if LAYER_ORDER.index(high) > LAYER_ORDER.index(top_signal):
        faults.append(f"the flow routes signals up to {high}, the limit is {top_signal}")
    pin_layers = {l for p in design.pins.values() if p["use"] not in ("POWER", "GROUND") for l in p["layers"]}
    for layer in pin_layers | (design.net_layers & set(LAYER_ORDER)):
        if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_signal):
            faults.append(f"a signal pin or wire on {layer}")
    for layer in design.supply_layers:
        if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_supply):
            faults.append(f"a supply wire on {layer}")
    report.item("layers", not faults, f"signals {args.layers} (limit {top_signal}), supplies up to "
                f"{max(design.supply_layers, key=LAYER_ORDER.index)} (limit {top_supply})"
                + (f"; {faults[0]}" if faults else ""))


def check_threshold_share(design, report):
    cells = [c[0] for c in design.components.values()
             if not c[0].startswith(("fakeregfile", "TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = slvt / len(cells)
    report.item("slvt", share <= SLVT_SHARE, f"{slvt} of {len(cells)} cells SLVT ({100 * share:.1f}%), "
                f"at most {100 * SLVT_SHARE:.0f}%")


def main():
    parser = argparse.ArgumentParser(
        description="Holds a placed bank and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--layers", required=True)
    parser.add_argument("--utilization", type=float, default=53.0)
    parser.add_argument("--report-utilization", action="store_true",
                        help="report the utilization against the target without judging it")
    parser.add_argument("--hold-buffers", type=int, default=2690)
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--ways", type=int, choices=sorted(ROWS_OF_FILES), default=2,
                        help="ways of the /24 and /16 tables, which set the row of register files")
    args = parser.parse_args()

    design = Design(args.def_file, read_sizes(args.lef))
    report = Report()
    check_outline(design, args, report)
    check_utilization(design, args, report)
    check_keepouts(design, report)
    check_pins(design, report)
    check_macros(design, args, report)
    check_chains(design, args, report)
    check_layers(design, args, report)
    check_threshold_share(design, report)
    if report.failed:
        print(f"FAIL: {report.failed} items missed their targets")
    else:
        print("PASS: the placed bank meets its floorplan and scan targets")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
