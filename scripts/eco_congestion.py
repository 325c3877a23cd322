#!/usr/bin/env python3

import argparse
import re
from collections import defaultdict

LAYERS = ["M2", "M3", "M4", "M5", "M6"]


def read_tech(path):
    """Preferred direction and pitch of each routing layer."""
    layers = {}
    name = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            name = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif name and words[0] == "DIRECTION":
            layers.setdefault(name, {})["direction"] = words[1]
        elif name and words[0] == "PITCH":
            layers.setdefault(name, {})["pitch"] = float(words[1])
    return layers


def read_macros(paths):
    """Size, pin boxes and obstructions of each block in the LEF files."""
    macros = {}
    for path in paths:
        macro = None
        section = None
        layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {"size": None, "pins": [], "obs": []})
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] in ("PIN", "OBS"):
                section = words[0]
            elif words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                section = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if section == "OBS":
                    macro["obs"].append((layer, box))
                elif section == "PIN" and layer == "M4":
                    macro["pins"].append(box)
    return macros


def read_def(path):
    """Units, placed blocks and the supply stripes of a DEF file."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = re.findall(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
    stripes = []
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    for layer, width, x1, y1, x2, y2 in re.findall(
            r"(?:ROUTED|NEW)\s+(M\d)\s+(\d+)(?:\s+\+\s+SHAPE\s+\w+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", special):
        half = int(width) / 2
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        stripes.append((layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))
    return units, components, stripes


def read_guides(path):
    guides = defaultdict(list)
    net = None
    for line in open(path):
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
        elif len(words) == 5:
            guides[net].append((words[4], tuple(int(value) for value in words[:4])))
    return guides


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


def transformed(box, origin, orient, size, units):
    """A LEF box in database units after the macro's orientation (N or FN)."""
    x1, y1, x2, y2 = box
    if orient in ("FN", "MY"):
        x1, x2 = size[0] - x2, size[0] - x1
    elif orient not in ("N", "R0"):
        raise SystemExit(f"eco_congestion.py: orientation {orient} is not handled")
    return (origin[0] + x1 * units, origin[1] + y1 * units, origin[0] + x2 * units, origin[1] + y2 * units)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the register files' LEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guides", nargs="+", required=True, help="LABEL=FILE for each global route")
    parser.add_argument("--channel", type=float, default=4.0, help="width of the strip beside the pins, in um")
    parser.add_argument("--nets", default="eco_", help="start of the names of the new nets")
    args = parser.parse_args()

    tech = read_tech(args.tech)
    macros = read_macros(args.lef)
    units, components, stripes = read_def(args.def_file)

    # strips beside the pin edges, and the blockages of the blocks
    strips = []
    blockages = list(stripes)
    for name, master, x, y, orient in components:
        if master not in macros:
            continue
        macro = macros[master]
        origin = (int(x), int(y))
        pins = [transformed(box, origin, orient, macro["size"], units) for box in macro["pins"]]
        left = min(box[0] for box in pins)
        right = max(box[2] for box in pins)
        bottom = origin[1]
        top = origin[1] + macro["size"][1] * units
        middle = origin[0] + macro["size"][0] * units / 2
        width = args.channel * units
        strip = (left - width, bottom, left, top) if right < middle else (right, bottom, right + width, top)
        strips.append((name.replace("\\", ""), strip))
        for layer, box in macro["obs"]:
            blockages.append((layer, transformed(box, origin, orient, macro["size"], units)))

    # free tracks of each gcell in the strips, on each layer
    runs = [(label, read_guides(path), path) for label, path in (item.split("=", 1) for item in args.guides)]
    size = min(min(box[2] - box[0], box[3] - box[1]) for _, guides, _ in runs for boxes in guides.values() for _, box in boxes)
    cells = set()
    for _, strip in strips:
        for column in range(int(strip[0]) // size, (int(strip[2]) - 1) // size + 1):
            for row in range(int(strip[1]) // size, (int(strip[3]) - 1) // size + 1):
                cells.add((column, row))
    tracks = {}
    for layer in LAYERS:
        near = [box for blocked_layer, box in blockages if blocked_layer == layer and
                any(overlap(box, (strip[0] - size, strip[1] - size, strip[2] + size, strip[3] + size)) for _, strip in strips)]
        pitch = tech[layer]["pitch"] * units
        for column, row in cells:
            gcell = (column * size, row * size, (column + 1) * size, (row + 1) * size)
            blocked = sum(overlap(gcell, box) for box in near)
            tracks[(layer, column, row)] = size / pitch * max(0.0, 1.0 - blocked / (size * size))

    for label, guides, path in runs:
        # nets on each gcell and layer of the strips
        demand = defaultdict(set)
        for net, boxes in guides.items():
            for layer, box in boxes:
                if layer not in LAYERS:
                    continue
                for column in range(box[0] // size, (box[2] - 1) // size + 1):
                    for row in range(box[1] // size, (box[3] - 1) // size + 1):
                        if (column, row) in cells:
                            demand[(layer, column, row)].add(net)
        print(f"{label}: {path}, gcells of {size / units:.3f} um, strips of {args.channel:.1f} um beside the pins of "
              + ", ".join(f"{name} ({strip[0] / units:.1f} to {strip[2] / units:.1f} um)" for name, strip in strips))
        print(f"{'layer':6} {'demand':>7} {'tracks':>7} {'usage':>7} {'new':>5} {'worst':>6} {'over':>5}")
        for layer in LAYERS:
            total_demand = 0
            total_tracks = 0.0
            new = 0
            worst = 0.0
            over = 0
            for column, row in cells:
                free = tracks[(layer, column, row)]
                nets = demand.get((layer, column, row), set())
                total_demand += len(nets)
                total_tracks += free
                new += sum(1 for net in nets if net.startswith(args.nets))
                if free > 0:
                    worst = max(worst, len(nets) / free)
                if len(nets) > free:
                    over += 1
            usage = 100.0 * total_demand / total_tracks if total_tracks else 0.0
            print(f"{layer:6} {total_demand:7d} {total_tracks:7.0f} {usage:6.1f}% {new:5d} {100 * worst:5.0f}% {over:5d}")
        print()


main()
