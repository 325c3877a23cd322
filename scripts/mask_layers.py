#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

SHAPE_KINDS = ("polygon", "box", "path", "text", "edge", "edge_pair")
LIST_LIMIT = 20


class LayerError(Exception):
    pass


def find_upward(start, relative):
    # kit paths in the technology file count from the flow's root, so every
    # folder above the file is tried in turn
    folder = os.path.dirname(os.path.abspath(start))
    while True:
        candidate = os.path.normpath(os.path.join(folder, relative))
        if os.path.isfile(candidate):
            return candidate
        parent = os.path.dirname(folder)
        if parent == folder:
            return None
        folder = parent


def map_entries(text):
    return [(name, int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"([A-Za-z_][\w.]*)\s*:?\s*(\d+)/(\d+)", text)]


def read_properties_names(path, names):
    for element in ElementTree.parse(path).getroot().iter():
        source = element.findtext("source") or ""
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source.strip())
        if not match:
            continue
        key = (int(match.group(1)), int(match.group(2)))
        text = (element.findtext("name") or "").strip()
        if not text or key in names:
            continue
        words = re.fullmatch(r"\d+\s*/\s*\d+\s+(\S+)\s*(.*)", text)
        if words:
            base, purpose = words.group(1), words.group(2).strip()
            names[key] = base if purpose.lower() in ("", "drawing") else base + "." + purpose.upper().replace(" ", "_")
        else:
            names[key] = text.replace(" ", "_")


def read_layer_names(path, tech_lef):
    names = {}
    if path.endswith(".lyt"):
        root = ElementTree.parse(path).getroot()

        # stream names of the DEF reader take precedence over the display names
        for name, layer, datatype in map_entries(root.findtext("reader-options/lefdef/layer-map") or ""):
            names.setdefault((layer, datatype), name)
        properties = root.findtext("layer-properties_file")
        if properties:
            properties_path = os.path.join(os.path.dirname(os.path.abspath(path)), properties.strip())
            if not os.path.isfile(properties_path):
                raise LayerError(f"{path} names {properties_path}, which does not exist")
            read_properties_names(properties_path, names)
        if not tech_lef:
            for element in root.iter("lef-files"):
                found = find_upward(path, (element.text or "").strip())
                if found and read_stack(found):
                    tech_lef = found
                    break
    elif path.endswith(".lyp"):
        read_properties_names(path, names)
    else:
        for line in open(path):
            for name, layer, datatype in map_entries(line.split("#")[0]):
                names.setdefault((layer, datatype), name)
    if not names:
        raise LayerError(f"{path} names no layer")
    if not tech_lef:
        raise LayerError(f"no technology LEF with the layer stack for {path}; give --tech-lef")
    stack = read_stack(tech_lef)
    if not stack:
        raise LayerError(f"{tech_lef} has no routing or cut layer")
    return names, stack, tech_lef


def read_stack(path):
    stack = []
    current = None
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER" and not line[0].isspace():
            current = words[1]
        elif current and words[:1] == ["TYPE"]:
            if words[1] in ("ROUTING", "CUT"):
                stack.append(current)
            current = None
    return stack


def read_site_width(path):
    site = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["SITE"] and len(words) == 2:
            site = {}
        elif site is not None and words[:1] == ["CLASS"]:
            site["class"] = words[1]
        elif site is not None and words[:1] == ["SIZE"]:
            site["width"] = float(words[1])
        elif site is not None and words[:1] == ["END"]:
            if site.get("class") == "CORE" and "width" in site:
                return site["width"]
            site = None
    raise LayerError(f"{path} has no core site")


class Stack:
    def __init__(self, names, stack):
        self.names = names
        self.order = {name.upper(): position + 1 for position, name in enumerate(stack)}
        self.stack_names = {name.upper(): name for name in stack}

    def level(self, key):
        name = self.names.get(key)
        if name is None:
            return None
        return self.stack_names.get(name.split(".")[0].upper())

    def rank(self, key):
        level = self.level(key)
        return self.order[level.upper()] if level else 0

    def rank_of_name(self, name):
        return self.order.get(name.upper())


def read_gds(path):
    if not os.path.isfile(path):
        raise OSError(f"{path} does not exist")
    layout = kdb.Layout()
    layout.read(path)
    return layout


class Contents:
    def __init__(self, layout):
        self.layout = layout
        self.memo = {}

    def counts(self, cell_index):
        if cell_index in self.memo:
            return self.memo[cell_index]
        cell = self.layout.cell(cell_index)
        counts = collections.Counter()
        for index in self.layout.layer_indexes():
            size = cell.shapes(index).size()
            if size:
                info = self.layout.get_info(index)
                counts[(info.layer, info.datatype)] += size
        children = collections.Counter()
        for instance in cell.each_inst():
            children[instance.cell_index] += instance.cell_inst.size()
        for child, placements in children.items():
            for key, size in self.counts(child).items():
                counts[key] += size * placements
        self.memo[cell_index] = counts
        return counts


class Comparison:
    def __init__(self, before, after, stack):
        self.layouts = {"before": before, "after": after}
        self.contents = {"before": Contents(before), "after": Contents(after)}
        self.stack = stack
        self.shapes = collections.Counter()
        self.placed = collections.Counter()
        self.placements = []
        self.only = {"before": [], "after": []}
        self.cell = None
        self.layer = None

    def begin_cell(self, cell_before, cell_after):
        self.cell = (cell_before or cell_after).name

    def begin_layer(self, info, index_before, index_after):
        self.layer = (info.layer, info.datatype)

    def shape(self, *arguments):
        self.shapes[self.layer] += 1

    def instance(self, side):
        def record(array, property_id):
            counts = self.contents[side].counts(array.cell_index)
            for key, size in counts.items():
                self.placed[key] += size * array.size()
            # the array is gone after the event, so keep what the report needs
            if any(self.stack.rank(key) == 0 for key in counts):
                master = self.layouts[side].cell(array.cell_index).name
                place = array.trans.to_dtype(self.layouts[side].dbu)
                self.placements.append((side, self.cell, master, place, str(array)))
        return record

    def cell_only(self, side):
        def record(cell):
            counts = self.contents[side].counts(cell.cell_index())
            base = any(self.stack.rank(key) == 0 for key in counts)
            self.only[side].append((cell.name, base))
        return record

    def run(self, top):
        diff = kdb.LayoutDiff()
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        for kind in SHAPE_KINDS:
            setattr(diff, f"on_{kind}_in_a_only", self.shape)
            setattr(diff, f"on_{kind}_in_b_only", self.shape)
        diff.on_instance_in_a_only = self.instance("before")
        diff.on_instance_in_b_only = self.instance("after")
        diff.on_cell_in_a_only = self.cell_only("before")
        diff.on_cell_in_b_only = self.cell_only("after")

        # properties hold net and instance names, which are not mask data
        flags = (kdb.LayoutDiff.Verbose | kdb.LayoutDiff.NoLayerNames | kdb.LayoutDiff.NoProperties
                 | kdb.LayoutDiff.FlattenArrayInsts | kdb.LayoutDiff.DontSummarizeMissingLayers)
        return diff.compare(self.layouts["before"].cell(top), self.layouts["after"].cell(top), flags, 0)

    def instance_names(self, side, parent):
        layout = self.layouts[side]
        names = {}
        for instance in layout.cell(parent).each_inst():
            name = instance.property(1)
            if name is not None:
                names[str(instance.cell_inst)] = str(name)
        return names

    def placement_changes(self):
        found = collections.defaultdict(dict)
        anonymous = []
        names = {}
        for side, parent, master, where, text in self.placements:
            if (side, parent) not in names:
                names[(side, parent)] = self.instance_names(side, parent)
            name = names[(side, parent)].get(text)
            if name is None:
                anonymous.append((side, parent, master, where))
            else:
                found[(parent, name)][side] = (master, where)
        changes = []
        for (parent, name), sides in found.items():
            before, after = sides.get("before"), sides.get("after")
            if before and after and before[0] == after[0]:
                changes.append(("moved", f"{name} ({before[0]}) in {parent} from {point(before[1])} "
                                         f"to {point(after[1])}"))
            elif before and after:
                changes.append(("replaced", f"{name} in {parent}: {before[0]} at {point(before[1])} "
                                            f"by {after[0]} at {point(after[1])}"))
            elif before:
                changes.append(("removed", f"{name} ({before[0]}) in {parent} at {point(before[1])}"))
            else:
                changes.append(("added", f"{name} ({after[0]}) in {parent} at {point(after[1])}"))
        for side, parent, master, where in anonymous:
            kind = "removed" if side == "before" else "added"
            changes.append((kind, f"unnamed {master} in {parent} at {point(where)}"))
        order = ("moved", "replaced", "removed", "added")
        return sorted(changes, key=lambda change: (order.index(change[0]), change[1]))


def point(place):
    orientation = str(place).split()[0]
    return f"({place.disp.x:.3f}, {place.disp.y:.3f}) {orientation}"


def move_one(args, stack, site_width):
    layout = read_gds(args.before)
    top = layout.cell(args.top)
    if top is None:
        raise OSError(f"{args.before} has no cell {args.top}")
    contents = Contents(layout)
    candidates = []
    for instance in top.each_inst():
        name = instance.property(1)
        if name is None:
            continue
        if args.instance and str(name) != args.instance:
            continue
        if any(stack.rank(key) == 0 for key in contents.counts(instance.cell_index)):
            candidates.append((str(name), instance))
    if not candidates:
        raise OSError(f"{args.top} in {args.before} has no named standard-cell instance to move")
    name, instance = min(candidates, key=lambda pair: pair[0])
    step = round(site_width / layout.dbu)
    start = instance.trans.to_dtype(layout.dbu)
    instance.transform(kdb.Trans(step, 0))
    layout.write(args.out)
    print(f"mask_layers.py: moved {name} ({instance.cell.name}) in {args.top} from {point(start)} "
          f"by one site ({site_width} um) into {args.out}")


def layer_label(stack, key):
    return stack.names.get(key, "(unnamed)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="KLayout technology file or layer map with the kit's names")
    parser.add_argument("--tech-lef", help="technology LEF with the layer stack, if not the one named by --layers")
    parser.add_argument("--lowest", help="lowest layer that may change, for example V1")
    parser.add_argument("--out", required=True)
    parser.add_argument("--move-one", action="store_true",
                        help="write a copy of --before with one standard cell moved by one site to --out")
    parser.add_argument("--instance", help="instance that --move-one moves instead of the first by name")
    parser.add_argument("--cell-lef", help="cell library LEF with the core site, for --move-one")
    args = parser.parse_args()

    started = time.time()
    try:
        names, stack_layers, tech_lef = read_layer_names(args.layers, args.tech_lef)
    except (OSError, ElementTree.ParseError, LayerError) as error:
        print(f"mask_layers.py: cannot read the layer names: {error}")
        return 1
    stack = Stack(names, stack_layers)

    if args.move_one:
        if not args.cell_lef:
            parser.error("--move-one needs --cell-lef")
        try:
            move_one(args, stack, read_site_width(args.cell_lef))
        except (OSError, RuntimeError, LayerError) as error:
            print(f"mask_layers.py: {error}")
            return 1
        return 0

    if not args.after or not args.lowest:
        parser.error("--after and --lowest are needed for a comparison")
    lowest = stack.rank_of_name(args.lowest)
    if lowest is None:
        print(f"mask_layers.py: {args.lowest} is not a routing or cut layer of {tech_lef}")
        return 1

    # read
    layouts = {}
    for side, path in (("before", args.before), ("after", args.after)):
        try:
            layouts[side] = read_gds(path)
        except (OSError, RuntimeError) as error:
            print(f"mask_layers.py: cannot read {path}: {str(error).splitlines()[0]}")
            return 1
        if layouts[side].cell(args.top) is None:
            print(f"mask_layers.py: {path} has no cell {args.top}")
            return 1
    read_time = time.time() - started

    # compare
    failures = []
    if abs(layouts["before"].dbu - layouts["after"].dbu) > 1e-12:
        failures.append(f"database units differ ({layouts['before'].dbu} and {layouts['after'].dbu} um)")
        comparison = None
    else:
        comparison = Comparison(layouts["before"], layouts["after"], stack)
        comparison.run(args.top)
    compare_time = time.time() - started - read_time

    # layers
    present = set()
    for layout in layouts.values():
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            present.add((info.layer, info.datatype))
    # A layer whose shapes differ is a changed mask only where its merged
    # geometry differs. A via's pad that lies inside a pin, say, is written
    # as a new shape but leaves the mask as it was.
    store = kdb.DeepShapeStore()

    def merged(side, key):
        layout = layouts[side]
        index = layout.find_layer(key[0], key[1])
        if index is None:
            return kdb.Region()
        return kdb.Region(layout.cell(args.top).begin_shapes_rec(index), store)

    rows = []
    changed_levels = []
    below = []
    for key in sorted(present, key=lambda key: (stack.rank(key), key)):
        own = comparison.shapes[key] if comparison else 0
        placed = comparison.placed[key] if comparison else 0
        area = 0.0
        if own + placed > 0 and comparison:
            area = (merged("before", key) ^ merged("after", key)).area() * layouts["before"].dbu ** 2
        changed = area > 0 or (own + placed > 0 and not comparison)
        level = stack.level(key) or "base"
        rows.append((layer_label(stack, key), f"{key[0]}/{key[1]}", level, "yes" if changed else "no",
                     own + placed, placed, f"{area:.4f}"))
        if changed and stack.rank(key) < lowest:
            below.append(layer_label(stack, key))
        mask = stack.level(key) or layer_label(stack, key).split(".")[0]
        if changed and mask not in changed_levels:
            changed_levels.append(mask)
    unnamed = [f"{key[0]}/{key[1]}" for key in sorted(present) if key not in names]

    if unnamed:
        failures.append("layers that the layer map does not name: " + ", ".join(unnamed))
    if below:
        failures.append(f"layers below {args.lowest} changed: " + ", ".join(below))
    changes = comparison.placement_changes() if comparison else []
    if changes:
        kinds = collections.Counter(kind for kind, _ in changes)
        failures.append(f"{len(changes)} cell placements changed ("
                        + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) + ")")
    for side in ("before", "after"):
        base_cells = [name for name, base in comparison.only[side] if base] if comparison else []
        if base_cells:
            failures.append(f"{len(base_cells)} cells with base layers only {side}")

    # report
    lines = [f"mask layers of {args.top}: {args.before} against {args.after}",
             f"layer names from {args.layers}, stack from {tech_lef}",
             f"lowest layer that may change: {args.lowest}", ""]
    header = ("layer", "gds", "stack", "changed", "shapes", "in placements", "mask um2")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        lines.append("  ".join(str(value).ljust(width) if column < 4 else str(value).rjust(width)
                               for column, (value, width) in enumerate(zip(row, widths))).rstrip())
    lines.append("")
    lines.append(f"cell placements changed: {len(changes)}")
    for kind, text in changes[:LIST_LIMIT]:
        lines.append(f"  {kind} {text}")
    if len(changes) > LIST_LIMIT:
        lines.append(f"  and {len(changes) - LIST_LIMIT} more")
    if comparison:
        for side in ("before", "after"):
            cells = comparison.only[side]
            listed = ", ".join(name + ("" if base else " (routing layers only)") for name, base in cells[:LIST_LIMIT])
            more = f" and {len(cells) - LIST_LIMIT} more" if len(cells) > LIST_LIMIT else ""
            lines.append(f"cells only {side}: {len(cells)}" + (f" ({listed}{more})" if cells else ""))
    lines.append("changed mask layers: " + (" ".join(changed_levels) if changed_levels else "none"))
    if failures:
        lines.append("verdict: FAIL, " + "; ".join(failures))
    else:
        lines.append("verdict: PASS, " + (f"only {' '.join(changed_levels)} changed" if changed_levels
                                          else "no mask layer changed"))
    lines.append(f"run time {time.time() - started:.1f} s (read {read_time:.1f} s, compare {compare_time:.1f} s)")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
