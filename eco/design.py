#!/usr/bin/env python3
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True, help="folder holding the patched rtl/ and tb/")
parser.add_argument("--design", required=True, help="the released design description")
parser.add_argument("--out", required=True)
parser.add_argument("--plusargs", nargs="*", default=[], help="bench runs added to the released list")
parser.add_argument("--drop", nargs="*", default=[], help="bench runs taken off the released list")
args = parser.parse_args()


# every path into rtl/ or tb/ moves to the patched copy
def moved(value):
    if isinstance(value, str) and value.split("/")[0] in ("rtl", "tb"):
        path = os.path.join(args.source, value)
        if not os.path.exists(path):
            raise SystemExit(f"design.py: {path} is missing from the patched copy")
        return path
    if isinstance(value, list):
        return [moved(item) for item in value]
    if isinstance(value, dict):
        return {key: moved(item) for key, item in value.items()}
    return value


with open(args.design) as handle:
    design = json.load(handle)
design = moved(design)
runs = design["bench"]["plusargs"]
for run in args.drop:
    if run not in runs:
        raise SystemExit(f"design.py: no bench run '{run}' to drop")
    runs.remove(run)
runs += [run for run in args.plusargs if run not in runs]
with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
