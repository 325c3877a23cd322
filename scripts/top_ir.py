#!/usr/bin/env python3
import argparse
import csv
import os
import re
import struct
import sys
import zlib

import numpy

SUPPLY = 0.7
TOP_LIMIT_PCT = 1.6
TOTAL_LIMIT_PCT = 3.0
PEAK_SCALE = 1.25


def drops(path, net):
    """Per instance, the worst drop in volts of a solver's voltage file."""
    worst = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = SUPPLY - volts if net == "VDD" else volts
            name = row["Instance"].replace("\\", "")
            worst[name] = max(worst.get(name, 0.0), drop)
    if not worst:
        raise ValueError(f"{path} holds no voltages")
    return worst


def points(path, net):
    """Every pin of a solver's voltage file: name, x and y in um, drop in volts."""
    found = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = SUPPLY - volts if net == "VDD" else volts
            found.append((row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]), drop))
    return found


def bank_places(def_path):
    """Origin in um and orientation of every bank copy in the top's DEF."""
    places = {}
    units = 1000.0
    pattern = re.compile(r"-\s+(\S*g_bank\S*)\s+rpe_bank\s+\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.search(line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(2)) / units, int(match.group(3)) / units, match.group(4))
    return places


def bank_size(lef_path):
    with open(lef_path) as handle:
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
    return float(match.group(1)), float(match.group(2))


def colour(share):
    """Blue for no drop through green and yellow to red at the limit."""
    stops = numpy.array([[0, 0, 160], [0, 160, 255], [0, 220, 120], [255, 230, 0], [230, 0, 0]], dtype=float)
    position = numpy.clip(share, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    fraction = (position - low)[..., None]
    return (stops[low] * (1 - fraction) + stops[low + 1] * fraction).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_copies(args, folder):
    """One map per bank copy, as it is placed, north up, at 2 pixels a micron:
    at each of the bank's own cells, the larger of the VDD drop and the VSS
    rise, the bank's own drop added to the top's at the nearest supply pin
    of that copy, at 1.25 times peak. The scale runs from no drop (blue) to
    the limit of 3% (red); the strip below shows it, and grey is no cell."""
    width, height = bank_size(args.bank_lef)
    places = bank_places(args.def_file)
    columns, rows = int(width), int(height)
    maps = {name: numpy.zeros((rows, columns)) for name in places}
    covered = {name: numpy.zeros((rows, columns), dtype=bool) for name in places}
    for net in ("VDD", "VSS"):
        folder_name, name = os.path.split(args.bank_voltages)
        inside = points(os.path.join(folder_name, name.replace("VDD", net)), net)
        top = points(os.path.join(args.top, f"{net}.voltage.csv"), net)
        for copy, (x0, y0, orientation) in places.items():
            pins = numpy.array([(x, y, drop) for name, x, y, drop in top if name == copy])
            if not len(pins):
                raise ValueError(f"{net}: no supply pins of {copy} in the top's voltages")
            cells = numpy.array([(x, y, drop) for _, x, y, drop in inside])
            top_x = x0 + cells[:, 0]
            top_y = y0 + (height - cells[:, 1] if orientation in ("FS", "MX") else cells[:, 1])
            nearest = numpy.concatenate([
                numpy.argmin((pins[None, :, 0] - top_x[start:start + 2000, None]) ** 2
                             + (pins[None, :, 1] - top_y[start:start + 2000, None]) ** 2, axis=1)
                for start in range(0, len(cells), 2000)])
            total = 100 * PEAK_SCALE * (cells[:, 2] + pins[nearest, 2]) / SUPPLY
            column = numpy.minimum((top_x - x0).astype(int), columns - 1)
            row = numpy.minimum((top_y - y0).astype(int), rows - 1)
            numpy.maximum.at(maps[copy], (row, column), total)
            covered[copy][row, column] = True
    os.makedirs(folder, exist_ok=True)
    legend = numpy.tile(colour(numpy.linspace(0.0, 1.0, columns))[None, :, :], (4, 1, 1))
    for copy, values in maps.items():
        image = colour(values / TOTAL_LIMIT_PCT)
        image[~covered[copy]] = (128, 128, 128)
        image = numpy.concatenate([image[::-1], numpy.full((4, columns, 3), 255, numpy.uint8), legend])
        image = image.repeat(2, axis=0).repeat(2, axis=1)
        index = re.search(r"\[(\d+)\]", copy).group(1)
        write_png(os.path.join(folder, f"ir_bank{index}.png"), image)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="folder of the top's VDD and VSS voltage files")
    parser.add_argument("--bank-voltages", required=True,
                        help="the bank's own VDD voltage file; the VSS one is taken beside it")
    parser.add_argument("--report", required=True)
    parser.add_argument("--pictures", help="folder for one map a bank copy, ir_bankN.png")
    parser.add_argument("--def", dest="def_file", help="the top's DEF, for the copies' places")
    parser.add_argument("--bank-lef", help="the bank's LEF, for its size")
    args = parser.parse_args()

    lines = []
    failed = False
    for net in ("VDD", "VSS"):
        top = drops(os.path.join(args.top, f"{net}.voltage.csv"), net)
        banks = {name: drop for name, drop in top.items() if re.fullmatch(r"g_bank\[\d\]\.u_bank", name)}
        if len(banks) != 8:
            raise ValueError(f"{net}: found {len(banks)} bank copies in the top's voltages, not 8")
        cells = max(drop for name, drop in top.items() if name not in banks)

        # The bank's own map counts from ideal M6 pins, so its worst cell is
        # added to the top's drop at each copy's pins.
        folder, name = os.path.split(args.bank_voltages)
        bank_file = os.path.join(folder, name.replace("VDD", net))
        inside = None
        if os.path.exists(bank_file):
            inside = max(drops(bank_file, net).values())
        else:
            lines.append(f"{net}: the bank's own drop is missing ({bank_file}), so the total is not judged")
            failed = True

        lines.append(f"{net}: worst top cell {100 * cells / SUPPLY:.2f}% at peak (limit {TOP_LIMIT_PCT}%)")
        if 100 * cells / SUPPLY > TOP_LIMIT_PCT:
            failed = True
        lines.append(f"{net}: bank    top at peak   bank at peak   total at {PEAK_SCALE} x peak")
        for name in sorted(banks):
            top_pct = 100 * banks[name] / SUPPLY
            verdict = "ok" if top_pct <= TOP_LIMIT_PCT else "OVER"
            if inside is None:
                lines.append(f"{net}: {name:15s} {top_pct:6.2f}% {verdict:4s}        -              -")
                failed |= verdict != "ok"
                continue
            inside_pct = 100 * inside / SUPPLY
            total_pct = PEAK_SCALE * (top_pct + inside_pct)
            total_verdict = "ok" if total_pct <= TOTAL_LIMIT_PCT else "OVER"
            lines.append(f"{net}: {name:15s} {top_pct:6.2f}% {verdict:4s} {inside_pct:10.2f}% "
                         f"{total_pct:11.2f}% {total_verdict}")
            failed |= verdict != "ok" or total_verdict != "ok"

    if args.pictures:
        draw_copies(args, args.pictures)
        lines.append(f"maps of the eight copies in {args.pictures}")

    lines.append("FAIL" if failed else "PASS")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(args.report, "w") as handle:
        handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"top_ir: {error}", file=sys.stderr)
        sys.exit(1)
