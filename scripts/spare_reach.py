#!/usr/bin/env python3

import argparse
import re
import sys

import numpy

FUNCTION = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}
SPARE = re.compile(r"spare_(\d+)_(\w+)$")
TIE = re.compile(r"tie_(lo|hi)\d+$")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|LOCKED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
TURNED = {"W", "E", "FW", "FE"}
UPRIGHT = {"N", "S", "FN", "FS"}


class Failure(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def read_lefs(paths):
    macros = {}
    for path in paths:
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", read(path), re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+([^;]*?)\s*;", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not kind or not size:
                raise Failure(f"{path}: macro {name} has no CLASS or SIZE")
            macros[name] = (" ".join(kind.group(1).split()), float(size.group(1)), float(size.group(2)))
    return macros


def read_def(path, macros):
    text = read(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise Failure(f"{path}: no UNITS DISTANCE MICRONS or no COMPONENTS section")
    scale = float(units.group(1))

    components = []
    for statement in section.group(2).split(";")[:-1]:
        words = statement.split()
        placement = PLACEMENT.search(statement)
        if len(words) < 3 or words[0] != "-" or not placement or placement.group(3) not in TURNED | UPRIGHT:
            raise Failure(f"{path}: unparsed component: {' '.join(words)[:120]}")
        name, master = words[1], words[2]
        if master not in macros:
            raise Failure(f"{path}: {name} is a {master}, which no LEF holds")
        kind, width, height = macros[master]
        if placement.group(3) in TURNED:
            width, height = height, width
        x = int(placement.group(1)) / scale + width / 2
        y = int(placement.group(2)) / scale + height / 2
        components.append((name, master, kind, x, y))
    if section.group(2).split(";")[-1].strip():
        raise Failure(f"{path}: text after the last component")
    if len(components) != int(section.group(1)):
        raise Failure(f"{path}: COMPONENTS says {section.group(1)}, the section holds {len(components)}")
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bound", type=float, required=True, help="um")
    parser.add_argument("--kinds", nargs="+", required=True, help="lower-case short names, such as nand2x1")
    parser.add_argument("--used", nargs="*", default=[], help="spares that a change has taken")
    options = parser.parse_args()
    used = set(options.used)

    components = read_def(options.design, read_lefs(options.lef))

    # sort components
    cells, spares, groups, unlisted, taken = [], {}, {}, set(), {}
    for name, master, kind, x, y in components:
        if not name.startswith("spare_"):
            if kind in FUNCTION:
                cells.append((name, x, y))
            continue
        match = SPARE.match(name)
        if not match:
            raise Failure(f"{options.design}: spare name {name} has no group and kind")
        group, spare_kind = int(match.group(1)), match.group(2)
        groups.setdefault(group, set())
        if TIE.match(spare_kind):
            continue
        if name in used:
            used.discard(name)
            groups[group].add(spare_kind)
            taken.setdefault(spare_kind, []).append(group)
            continue
        if not master.lower().startswith(spare_kind + "_"):
            raise Failure(f"{options.design}: {name} is a {master}")
        groups[group].add(spare_kind)
        spares.setdefault(spare_kind, []).append((x, y))
        if spare_kind not in options.kinds:
            unlisted.add(spare_kind)
    if not cells:
        raise Failure(f"{options.design}: no function cell")
    if used:
        raise Failure(f"{options.design}: no spare {' '.join(sorted(used))}")

    print(f"design {options.design}")
    print(f"function cells {len(cells)}")
    print(f"groups {len(groups)}")
    if unlisted:
        print(f"kinds not listed, not measured: {' '.join(sorted(unlisted))}")
    for spare_kind, taken_groups in sorted(taken.items()):
        print(f"taken {spare_kind} of group {' '.join(str(group) for group in sorted(taken_groups))}, not measured")
    print(f"{'kind':12} {'spares':>6} {'reach um':>9} {'bound um':>9}  result  at cell (x, y um)")

    # nearest spare of each kind, in slices to bound the memory
    centres = numpy.array([(x, y) for _, x, y in cells])
    misses = holes = 0
    for spare_kind in options.kinds:
        points = numpy.array(spares.get(spare_kind, []), dtype=float).reshape(-1, 2)
        if not len(points):
            print(f"{spare_kind:12} {0:6d} {'-':>9} {options.bound:9.2f}  fail    no spare of this kind")
            misses += 1
            continue
        nearest = numpy.empty(len(centres))
        for start in range(0, len(centres), 4096):
            block = centres[start:start + 4096]
            distance = numpy.abs(block[:, None, 0] - points[None, :, 0]) + numpy.abs(block[:, None, 1] - points[None, :, 1])
            nearest[start:start + 4096] = distance.min(axis=1)
        worst = int(nearest.argmax())
        reach = float(nearest[worst])
        # A kind that a change has taken leaves a hole, which is listed
        # with its reach; any other kind must stay within the bound.
        verdict = "pass" if reach <= options.bound else "hole" if spare_kind in taken else "fail"
        if verdict == "fail":
            misses += 1
        if verdict == "hole":
            holes += 1
        name, x, y = cells[worst]
        print(f"{spare_kind:12} {len(points):6d} {reach:9.2f} {options.bound:9.2f}  {verdict:6}  {name} ({x:.2f}, {y:.2f})")

    incomplete = 0
    for group in sorted(groups):
        missing = [spare_kind for spare_kind in options.kinds if spare_kind not in groups[group]]
        if missing:
            print(f"incomplete group {group}: no {' '.join(missing)}")
            incomplete += 1

    if misses or incomplete:
        print(f"spare reach FAIL: {misses} of {len(options.kinds)} kinds missed, {incomplete} of {len(groups)} groups incomplete")
        return 1
    print(f"spare reach PASS: {len(options.kinds) - holes} kinds within {options.bound:g} um"
          + (f", {holes} taken kinds beyond it" if holes else "") + f", {len(groups)} groups complete")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"spare_reach: {error}", file=sys.stderr)
        print("spare reach FAIL: input problem")
        sys.exit(2)
