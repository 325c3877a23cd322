#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

ASPECT = (1.98, 2.02)
CHANNEL_MAX = 10.0
GAP = (5.0, 7.0)
STRIP_MIN = 20.0
TAP_DISTANCE = 30.0
SHORTEST_ROW = 14.0
SPINE_MASTERS = r"(DFFHQN|SDFH|DLLx1|OR\d|NOR\d|BUF|INV|HB\d|TIE|TAPCELL|FILLER|DECAP)"
RESET_GATE = r"AND2x"


def read_lefs(paths):
    masters = {}
    name = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = []
                elif name and words[0] == "RECT" and pin is not None:
                    masters[name]["pins"][pin].append(tuple(float(w) for w in words[1:5]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "OBS":
                    pin = None
    return masters


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, count, step = (float(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, _, x, y, orient = match.groups()
        cells.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if placed and "USE POWER" not in block and "USE GROUND" not in block:
            pins[name] = (float(placed.group(1)) / units, float(placed.group(2)) / units)
    blockages = []
    if "\nBLOCKAGES" in text:
        section = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
        for match in re.finditer(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section):
            blockages.append(tuple(float(v) / units for v in match.groups()))
    loads = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in section.split("\n    - ")[1:]:
        ends = re.findall(r"\( (\S+) (\S+) \)", block)
        for inst, pin in ends:
            loads.setdefault(inst.replace("\\", ""), []).append(
                [(i.replace("\\", ""), p) for i, p in ends])
    return die, rows, cells, pins, blockages, loads


def read_bumps(path):
    points = {"VDD": [], "VSS": []}
    with open(path) as handle:
        next(handle)
        for line in handle:
            net, _, _, layer, x, y = line.strip().split(",")
            points[net].append((layer, float(x), float(y)))
    return points


class Checks:
    def __init__(self):
        self.failed = 0

    def expect(self, good, what):
        print(("ok   " if good else "FAIL ") + what)
        if not good:
            self.failed += 1


# the [power] sources of a sign-off configuration, its included files too
def config_sources(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    sources = dict(config.get("power", {}).get("sources", {}))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        for net, points in config_sources(name).items():
            sources.setdefault(net, []).extend(points)
    return sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--bank-lef", required=True)
    parser.add_argument("--cell-lefs", required=True)
    parser.add_argument("--bumps", help="bump points of the grid stage, to compare with the sign-off sources")
    parser.add_argument("--chains", help="scan chain order of the placement stage, to hold to the scan targets")
    parser.add_argument("--config", default="signoff/rpe_top.toml")
    parser.add_argument("--aspect", type=float, nargs=2, default=ASPECT, help="least and largest width over height")
    parser.add_argument("--channel-max", type=float, default=CHANNEL_MAX, help="widest spine channel in um")
    parser.add_argument("--gap", type=float, nargs=2, default=GAP, help="least and widest gap between banks in um")
    parser.add_argument("--final", action="store_true",
                        help="a routed DEF, whose spine also holds the clock tree and the repair buffers")
    parser.add_argument("--print-sources", action="store_true",
                        help="print the bump points as the [power] sources of the sign-off configuration")
    args = parser.parse_args()

    if args.print_sources:
        for net, points in read_bumps(args.bumps).items():
            items = [f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points]
            print(f"sources.{net} = [")
            for first in range(0, len(items), 4):
                print("    " + ", ".join(items[first:first + 4]) + ",")
            print("]")
        return 0

    masters = read_lefs(args.cell_lefs.split() + [args.bank_lef])
    die, rows, cells, pins, blockages, loads = read_def(args.def_file)
    checks = Checks()
    width, height = die[2] - die[0], die[3] - die[1]

    # outline
    aspect = width / height
    checks.expect(args.aspect[0] <= aspect <= args.aspect[1], f"die {width:.3f} x {height:.3f} um, aspect {aspect:.4f}")

    # banks
    bank_size = masters["rpe_bank"]["size"]
    banks = sorted((c for c in cells if c[1] == "rpe_bank"), key=lambda c: (c[3], c[2]))
    checks.expect(len(banks) == 8, f"{len(banks)} banks")
    if len(banks) != 8:
        return 1
    lower, upper = banks[:4], banks[4:]
    checks.expect(all(b[4] == "N" for b in lower) and all(b[4] == "FS" for b in upper),
                  "lower row unmirrored, upper row mirrored about the x axis")
    signal_pins = [rects for pin, rects in masters["rpe_bank"]["pins"].items() if pin not in ("VDD", "VSS")]
    north = all(r[3] >= bank_size[1] - 1.0 for rects in signal_pins for r in rects)
    checks.expect(north, f"{len(signal_pins)} bank signal pins on the north edge of the master, facing the spine")
    checks.expect(len({b[3] for b in lower}) == 1 and len({b[3] for b in upper}) == 1, "rows of banks level")

    channel = upper[0][3] - (lower[0][3] + bank_size[1])
    checks.expect(0 < channel <= args.channel_max, f"spine channel {channel:.3f} um")
    for row in (lower, upper):
        for left, right in zip(row, row[1:]):
            gap = right[2] - (left[2] + bank_size[0])
            checks.expect(args.gap[0] <= gap <= args.gap[1], f"gap {left[0]} to {right[0]}: {gap:.3f} um")
            gap_box = (left[2] + bank_size[0], left[3], right[2], left[3] + bank_size[1])
            inside = [c[0] for c in cells if masters.get(c[1], {}).get("class", "").startswith("CORE")
                      and gap_box[0] <= c[2] < gap_box[2] and gap_box[1] <= c[3] < gap_box[3]]
            checks.expect(not inside, f"no cells in that gap ({len(inside)} found)")
            covered = any(b[0] <= gap_box[0] + 1e-3 and b[2] >= gap_box[2] - 1e-3 and b[1] <= gap_box[1] + 1e-3
                          and b[3] >= gap_box[3] - 1e-3 for b in blockages)
            checks.expect(covered, "that gap is under a placement blockage")

    west_strip = lower[0][2] - die[0]
    east_strip = die[2] - (lower[3][2] + bank_size[0])
    south_strip = lower[0][3] - die[1]
    checks.expect(west_strip >= STRIP_MIN, f"west strip {west_strip:.3f} um")
    checks.expect(east_strip >= STRIP_MIN, f"east strip {east_strip:.3f} um")
    checks.expect(south_strip > 0, f"south strip {south_strip:.3f} um")

    # rows and taps
    short = [r for r in rows if r[2] - r[0] < SHORTEST_ROW - 1e-6]
    checks.expect(not short, f"{len(rows)} rows, none under {SHORTEST_ROW} um ({len(short)} found)")
    row_height = 0.27
    taps = {}
    for name, master, x, y, _ in cells:
        if masters.get(master, {}).get("class") == "CORE WELLTAP":
            taps.setdefault(round(y / row_height), []).append(x + masters[master]["size"][0] / 2)
    far = []
    for name, master, x, y, _ in cells:
        kind = masters.get(master, {}).get("class", "")
        if not kind.startswith("CORE") or kind == "CORE WELLTAP":
            continue
        centre = x + masters[master]["size"][0] / 2
        row = round(y / row_height)

        def near(index):
            return any(abs(t - centre) <= TAP_DISTANCE for t in taps.get(index, []))
        if not (near(row) or (near(row - 1) and near(row + 1))):
            far.append(name)
    checks.expect(not far, f"every cell within {TAP_DISTANCE} um of a tap on both wells ({len(far)} beyond)")

    # pins
    sides = {"west": [], "east": [], "south": [], "other": []}
    for name, (x, y) in pins.items():
        if abs(x - die[0]) < 0.5:
            sides["west"].append(name)
        elif abs(x - die[2]) < 0.5:
            sides["east"].append(name)
        elif abs(y - die[1]) < 0.5:
            sides["south"].append(name)
        else:
            sides["other"].append(name)
    west_ok = all(re.match(r"(desc_|engine_ready)", n) for n in sides["west"])
    east_ok = all(re.match(r"verdict_", n) for n in sides["east"])
    south_ok = not any(re.match(r"(desc_|engine_ready|verdict_)", n) for n in sides["south"])
    checks.expect(west_ok and east_ok and south_ok and not sides["other"],
                  f"pins: {len(sides['west'])} west, {len(sides['east'])} east, {len(sides['south'])} south, "
                  f"{len(sides['other'])} elsewhere")

    # spine
    spine = (lower[0][2], lower[0][3] + bank_size[1], lower[3][2] + bank_size[0], upper[0][3])
    in_spine = [c for c in cells if spine[0] <= c[2] < spine[2] and spine[1] <= c[3] < spine[3]
                and masters.get(c[1], {}).get("class", "").startswith("CORE")]
    # A synchronous reset is an AND gate in front of a pipeline register,
    # with or without buffers between them.
    master_of = {c[0]: c[1] for c in cells}

    def feeds_registers(inst, depth=0):
        for net in loads.get(inst, []):
            if not any(i == inst and p in ("Y", "Z") for i, p in net):
                continue
            for other, pin in net:
                if other == inst or other == "PIN":
                    continue
                master = master_of.get(other, "")
                if re.match(r"(DFF|SDF)", master) and pin == "D":
                    continue
                if re.match(r"(BUF|INV|HB)", master) and depth < 4 and feeds_registers(other, depth + 1):
                    continue
                return False
            return True
        return False

    def reset_gate(cell):
        return bool(re.match(RESET_GATE, cell[1])) and feeds_registers(cell[0])
    # The placed spine's contents are a placement target. On a routed DEF
    # only the outline, the strips and the positions below are judged.
    if args.final:
        print(f"note {len(in_spine)} cells in the routed spine; its contents are judged on the placed DEF")
    else:
        strangers = sorted({c[1] for c in in_spine if not re.match(SPINE_MASTERS, c[1]) and not reset_gate(c)})
        checks.expect(not strangers,
                      f"{len(in_spine)} cells in the spine, only registers with their reset gates, OR gates, buffers and ties"
                      + (f" (also {', '.join(strangers[:6])})" if strangers else ""))
    middle = (spine[0] + spine[2]) / 2
    broadcast = [c[2] for c in cells if c[0].startswith("u_request_spine.")]
    merge = [c[2] for c in cells if c[0].startswith("u_return_spine.")]
    checks.expect(bool(broadcast) and all(abs(x - middle) <= 10.0 for x in broadcast),
                  f"request broadcast register within 10 um of the spine's middle ({len(broadcast)} cells)")
    checks.expect(bool(merge) and all(spine[2] - 10.0 <= x <= spine[2] for x in merge),
                  f"return merge register within 10 um of the spine's east end ({len(merge)} cells)")

    # scan chains
    # Chains 0 to 3 thread every bank's chain of the same number, each
    # entered through a lockup latch, and chain 4 holds the fabric clock's
    # flops. The test access port's flops are in no chain, and no chain
    # ends on a synchronizer's first stage.
    if args.chains:
        chains = {}
        with open(args.chains) as handle:
            next(handle)
            for line in handle:
                chain, _, name = line.strip().split(",", 2)
                chains.setdefault(int(chain), []).append(name)
        checks.expect(sorted(chains) == [0, 1, 2, 3, 4], f"{len(chains)} scan chains")
        for chain, names in sorted(chains.items()):
            entered = [n for n in names if re.fullmatch(r"g_bank\[\d\]\.u_bank", n)]
            latched = all(names[names.index(n) - 1].startswith("scan_lockup_") for n in entered)
            flops = len([n for n in names if not n.startswith("scan_lockup_") and n not in entered])
            wanted = 8 if chain < 4 else 0
            checks.expect(len(entered) == wanted and len(set(entered)) == wanted and latched,
                          f"chain {chain}: {flops} top flops, {len(entered)} banks, each behind a lockup latch")
            checks.expect(not re.search(r"sync\.stage\[0\]", names[-1]), f"chain {chain} ends on {names[-1]}")
            checks.expect(not any(n.startswith("u_ctrl.u_tap.") for n in names), f"chain {chain} holds no TAP flop")

    # supply sources
    if args.bumps:
        points = read_bumps(args.bumps)
        sources = config_sources(args.config)
        for net in ("VDD", "VSS"):
            given = sorted((s[0], round(s[1], 3), round(s[2], 3)) for s in sources.get(net, []))
            built = sorted((p[0], round(p[1], 3), round(p[2], 3)) for p in points[net])
            checks.expect(given == built, f"{net}: {len(given)} sign-off sources, {len(built)} bump points")

    print("FAIL" if checks.failed else "PASS")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"top_outline: {error}", file=sys.stderr)
        sys.exit(1)
