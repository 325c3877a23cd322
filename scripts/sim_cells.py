#!/usr/bin/env python3

import argparse
import os
import re
import sys

# The kit models the RVT cells alone. The other flavours behave alike and
# get renamed copies.
FLAVORS = ("R", "L", "SL")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_TO_OUTPUT_NS = 0.05


def kit_files(kit):
    names = sorted(name for name in os.listdir(kit) if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    if not names:
        raise SystemExit(f"sim_cells: no asap7sc7p5t_*.v models in {kit}")
    return [os.path.join(kit, name) for name in names] + [os.path.join(kit, "empty.v")]


def split(text):
    primitives = re.findall(r"^primitive\b.*?^endprimitive\b", text, re.S | re.M)
    modules = re.findall(r"^module\s+(\w+).*?^endmodule\b", text, re.S | re.M)
    bodies = re.findall(r"^module\s+\w+.*?^endmodule\b", text, re.S | re.M)
    return primitives, list(zip(modules, bodies))


def build(kit):
    primitives = {}
    modules = {}
    for path in kit_files(kit):
        found_primitives, found_modules = split(open(path).read())
        for body in found_primitives:
            primitives.setdefault(re.match(r"primitive\s+(\w+)", body).group(1), body)
        for name, body in found_modules:
            modules[name] = body

    # The models have no delay with specify blocks off, so a flop behind a
    # deeper clock branch would take its neighbour's new value. A small
    # clock-to-output delay on every flop and latch keeps each capture clean.
    delayed = 0
    for name, body in modules.items():
        if SEQUENTIAL.match(name):
            body, count = re.subn(r"^(\s*)buf\s*\((QN?),", rf"\1buf #({CLOCK_TO_OUTPUT_NS}) (\2,", body, flags=re.M)
            if count != 1:
                raise SystemExit(f"sim_cells: no single output buffer in {name}")
            modules[name] = body
            delayed += 1
    if not delayed:
        raise SystemExit("sim_cells: no flop models found")

    lines = ["`timescale 1ns/10ps", "`celldefine"]
    lines += primitives.values()
    for flavor in FLAVORS:
        for name, body in modules.items():
            if not name.endswith("_ASAP7_75t_R"):
                continue
            lines.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", body))
    lines.append("`endcelldefine")
    return "\n".join(lines) + "\n", len(modules), delayed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    text, count, delayed = build(options.kit)
    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    with open(options.out, "w") as handle:
        handle.write(text)
    print(f"sim_cells: {count} cells in {len(FLAVORS)} flavours, {delayed} sequential, to {options.out}")


if __name__ == "__main__":
    sys.exit(main())
