#!/usr/bin/env python3
import argparse
import csv
import os
import struct
import sys
import zlib

import numpy

SUPPLY = 0.7
NETS = ("VDD", "VSS")
PIXELS_PER_UM = 3

GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    "%": "11000 11001 00010 00100 01000 10011 00011",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11110 10001 10001 10001 10001 10001 11110",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "b": "10000 10000 10110 11001 10001 10001 11110",
    "a": "00000 00000 01110 00001 01111 10001 01111",
    "n": "00000 00000 10110 11001 10001 10001 10001",
    "k": "10000 10000 10010 10100 11000 10100 10010",
    " ": "00000 00000 00000 00000 00000 00000 00000",
}


def rows(path, delimiter="\t"):
    with open(path, newline="") as handle:
        found = list(csv.DictReader(handle, delimiter=delimiter))
    if not found:
        raise ValueError(f"{path} holds no rows")
    return found


def bank_points(path, net):
    """Every supply pin of the bank's own voltage file: x and y in um inside
    the bank, drop in volts, and the instance."""
    found = rows(path, ",")
    drops = numpy.array([float(row["Voltage"]) for row in found])
    if net == "VDD":
        drops = SUPPLY - drops
    places = numpy.array([(float(row["X location"]), float(row["Y location"])) for row in found])
    names = [row["Instance"].replace("\\", "") for row in found]
    return places, drops, names


def to_top(places, copy):
    """Bank coordinates of points into the top's, by the copy's orientation."""
    x, y = places[:, 0], places[:, 1]
    width, height = copy["width"], copy["height"]
    orient = copy["orient"]
    if orient in ("MY", "FN", "R180", "S"):
        x = width - x
    if orient in ("MX", "FS", "R180", "S"):
        y = height - y
    return numpy.stack([copy["x"] + x, copy["y"] + y], axis=1)


def colour(share):
    """Blue for no drop through green and yellow to red at the top of the scale."""
    stops = numpy.array([[0, 0, 160], [0, 160, 255], [0, 220, 120], [255, 230, 0], [230, 0, 0]], dtype=float)
    position = numpy.clip(share, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    fraction = (position - low)[..., None]
    return (stops[low] * (1 - fraction) + stops[low + 1] * fraction).astype(numpy.uint8)


def text(image, x, y, words, size=2):
    for character in words:
        glyph = GLYPHS[character].split()
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    top, left = y + row * size, x + column * size
                    image[top:top + size, left:left + size] = (0, 0, 0)
        x += 6 * size


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Software\0scripts/top_ir.py, make check-drop"))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def panel(copy, places, totals, macros, bumps, net, full_scale):
    """One rail of one copy as placed, north up: the total drop in percent
    at every supply pin of the bank, each register file filled with the
    drop at its own pin, grey where there is no cell, and the pads of that
    rail's bumps outlined in black."""
    size = int(round(copy["width"] * PIXELS_PER_UM))
    values = numpy.full((size, size), -1.0)
    for corners, total in macros:
        low = ((corners.min(axis=0) - (copy["x"], copy["y"])) * PIXELS_PER_UM).astype(int).clip(0, size)
        high = ((corners.max(axis=0) - (copy["x"], copy["y"])) * PIXELS_PER_UM).astype(int).clip(0, size)
        values[low[1]:high[1], low[0]:high[0]] = total
    column = ((places[:, 0] - copy["x"]) * PIXELS_PER_UM).astype(int).clip(0, size - 1)
    row = ((places[:, 1] - copy["y"]) * PIXELS_PER_UM).astype(int).clip(0, size - 1)
    numpy.maximum.at(values, (row, column), totals)

    # Each rail's pins lie on every other row, so a pixel between two of
    # them takes the nearer value above or below.
    for shift in (1, 2):
        above = numpy.full_like(values, -1.0)
        below = numpy.full_like(values, -1.0)
        above[shift:] = values[:-shift]
        below[:-shift] = values[shift:]
        values = numpy.where(values < 0, numpy.maximum(above, below), values)
    image = colour(values / full_scale)
    image[values < 0] = (128, 128, 128)
    outline = numpy.zeros((size, size), dtype=bool)
    for bump_net, bump_x, bump_y in bumps:
        if bump_net != net:
            continue
        left = int((bump_x - 8 - copy["x"]) * PIXELS_PER_UM)
        bottom = int((bump_y - 8 - copy["y"]) * PIXELS_PER_UM)
        right, top = left + 16 * PIXELS_PER_UM, bottom + 16 * PIXELS_PER_UM
        pad = numpy.zeros((size + 64, size + 64), dtype=bool)
        inner = numpy.zeros_like(pad)
        pad[max(bottom, -32) + 32:max(top, -32) + 32, max(left, -32) + 32:max(right, -32) + 32] = True
        inner[max(bottom + 2, -32) + 32:max(top - 2, -32) + 32, max(left + 2, -32) + 32:max(right - 2, -32) + 32] = True
        outline |= (pad & ~inner)[32:32 + size, 32:32 + size]
    image[outline] = (0, 0, 0)
    return image[::-1]


def draw(path, index, panels, full_scale):
    size = panels[0].shape[0]
    gap = 12
    width = 2 * size + 3 * gap
    height = size + 110
    image = numpy.full((height, width, 3), 255, numpy.uint8)
    text(image, gap, 8, f"bank {index}")
    for number, (net, picture) in enumerate(zip(NETS, panels)):
        left = gap + number * (size + gap)
        image[30:30 + size, left:left + size] = picture
        text(image, left, 36 + size, net)
    bar_top = 64 + size
    bar = colour(numpy.linspace(0.0, 1.0, width - 2 * gap))
    image[bar_top:bar_top + 14, gap:width - gap] = bar[None, :, :]
    for step in range(5):
        value = full_scale * step / 4
        label = f"{value:.2f}%"
        x = gap + int((width - 2 * gap - 1) * step / 4) - (len(label) * 12 * step // 4)
        image[bar_top + 14:bar_top + 18, gap + int((width - 2 * gap - 1) * step / 4)] = (0, 0, 0)
        text(image, max(x, 0), bar_top + 22, label)
    write_png(path, image)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's drops.tsv, places.tsv and power.txt")
    parser.add_argument("--bank", required=True, help="the bank's voltage files, bank_cases.txt and bank_power.tsv")
    parser.add_argument("--bumps", required=True, help="bump list of the grid stage")
    parser.add_argument("--scale", type=float, required=True, help="power scale that the analyses used")
    parser.add_argument("--limit", type=float, required=True, help="limit in percent of the supply per rail")
    parser.add_argument("--report", required=True)
    parser.add_argument("--maps", help="folder for drop_bankN.png")
    args = parser.parse_args()

    cases = {}
    with open(os.path.join(args.bank, "bank_cases.txt")) as handle:
        for line in handle:
            case, copy, milliwatts = line.split()
            cases[case] = (int(copy), float(milliwatts))
    if set(cases) != {"flooded", "unflooded"}:
        raise ValueError("bank_cases.txt must name the flooded and the unflooded copy")
    power = dict(line.split() for line in open(os.path.join(args.top, "power.txt")))
    copies = {int(row["copy"]): {"x": float(row["x_um"]), "y": float(row["y_um"]), "orient": row["orient"],
                                 "width": float(row["width_um"]), "height": float(row["height_um"])}
              for row in rows(os.path.join(args.top, "places.tsv"))}
    if sorted(copies) != list(range(8)):
        raise ValueError(f"places.tsv holds copies {sorted(copies)}, not 0 to 7")
    bumps = {(row["net"], float(row["bump_x"]), float(row["bump_y"])) for row in rows(args.bumps, ",")}

    # the top's drop at each copy, and its worst own cell, in every run
    at_copy = {}
    top_cell = {}
    for row in rows(os.path.join(args.top, "drops.tsv")):
        run, net, name = int(row["flooded"]), row["net"], row["instance"]
        drop = float(row["drop_v"])
        if name.startswith("g_bank[") and name.endswith("].u_bank"):
            at_copy[run, net, int(name[7:name.index("]")])] = drop
        else:
            top_cell[run, net] = (drop, name, float(row["x_um"]), float(row["y_um"]))
    for run in range(8):
        for net in NETS:
            missing = [copy for copy in range(8) if (run, net, copy) not in at_copy]
            if missing or (run, net) not in top_cell:
                raise ValueError(f"drops.tsv lacks run {run} {net} (copies {missing})")

    # the bank's own drop, flooded and not
    own = {}
    for case in cases:
        for net in NETS:
            own[case, net] = bank_points(os.path.join(args.bank, f"bank_{case}_{net}.csv"), net)

    def pct(volts):
        return 100 * volts / SUPPLY

    lines = [f"static drop at {args.scale} x peak power, limit {args.limit}% of {SUPPLY} V per rail",
             f"power at peak: flooded copy {cases['flooded'][1]:.2f} mW (measured on copy {cases['flooded'][0]}), "
             f"unflooded copy {cases['unflooded'][1]:.2f} mW (highest other, copy {cases['unflooded'][0]}), "
             f"top cells {float(power['top_cells_mw']):.2f} mW",
             "",
             f"{'flooded':8s}{'rail':6s}{'top':>8s}{'bank':>8s}{'total':>8s}{'run':>8s}  {'verdict':9s}worst point of the run"]
    failed = False
    worst = None
    for run in range(8):
        for net in NETS:
            top = at_copy[run, net, run]
            places, drops, names = own["flooded", net]
            total = top + drops.max()
            candidates = [(total, f"g_bank[{run}] {names[int(drops.argmax())]}")]
            quiet = own["unflooded", net][1].max()
            for copy in range(8):
                if copy != run:
                    candidates.append((at_copy[run, net, copy] + quiet, f"g_bank[{copy}], unflooded"))
            cell_drop, cell_name, _, _ = top_cell[run, net]
            candidates.append((cell_drop, f"top cell {cell_name}"))
            run_worst = max(candidates)
            verdict = "ok" if pct(run_worst[0]) <= args.limit else "OVER"
            failed |= verdict != "ok"
            lines.append(f"{run:<8d}{net:6s}{pct(top):7.2f}%{pct(drops.max()):7.2f}%{pct(total):7.2f}%"
                         f"{pct(run_worst[0]):7.2f}%  {verdict:9s}{run_worst[1]}")
            if worst is None or run_worst[0] > worst[0]:
                index = int(drops.argmax())
                where = to_top(places[index:index + 1], copies[run])[0]
                worst = (run_worst[0], run, net, run_worst[1], where, pct(top), pct(drops.max()))

    value, run, net, name, where, top_pct, bank_pct = worst
    lines += ["", f"worst point: {pct(value):.2f}% on {net} with copy {run} flooded, at {name}"
              + (f" ({where[0]:.1f}, {where[1]:.1f}) um in the top, top {top_pct:.2f}% and bank {bank_pct:.2f}%"
                 if name.startswith(f"g_bank[{run}] ") else "")]
    lines.append(f"shares at peak: top at most {max(pct(v) for v in at_copy.values()) / args.scale:.2f}% "
                 f"at a copy and {max(pct(v[0]) for v in top_cell.values()) / args.scale:.2f}% at its own cells, "
                 f"bank {max(pct(own['flooded', n][1].max()) for n in NETS) / args.scale:.2f}% flooded")

    if args.maps:
        os.makedirs(args.maps, exist_ok=True)
        highest = max(pct(at_copy[run, net, run] + own["flooded", net][1].max()) for run in range(8) for net in NETS)
        top_pct = numpy.ceil(highest * 10) / 10
        outlines = rows(os.path.join(args.bank, "bank_macros.tsv"))
        for run in range(8):
            panels = []
            for net in NETS:
                places, drops, names = own["flooded", net]
                totals = pct(at_copy[run, net, run] + drops)
                macros = []
                for outline in outlines:
                    if outline["instance"] not in names:
                        raise ValueError(f"register file {outline['instance']} has no {net} pin in the bank's voltages")
                    corners = numpy.array([(float(outline["x0_um"]), float(outline["y0_um"])),
                                           (float(outline["x1_um"]), float(outline["y1_um"]))])
                    macros.append((to_top(corners, copies[run]), totals[names.index(outline["instance"])]))
                panels.append(panel(copies[run], to_top(places, copies[run]), totals, macros, bumps, net, top_pct))
            draw(os.path.join(args.maps, f"drop_bank{run}.png"), run, panels, top_pct)
        lines.append(f"maps of the eight flooded copies in {args.maps}, scale 0 to {top_pct:.1f}%")

    lines.append("FAIL" if failed else "PASS")
    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write(report)
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"top_ir: {error}", file=sys.stderr)
        sys.exit(1)
