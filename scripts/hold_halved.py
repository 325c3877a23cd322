#!/usr/bin/env python3

import json
import os
import sys


def held(path):
    try:
        with open(path) as handle:
            accounting = json.load(handle)
        hold = accounting["totals"]["hold"]
        return hold["new"] - hold["removed"], accounting["function_cells"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"hold cells FAIL: cannot read {path}: {error}")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: hold_halved.py ACCOUNTING_FOLDER")
    folder = sys.argv[1]
    failed = 0
    print(f"{'level':6} {'hold 1.4':>9} {'hold 1.5':>9} {'bound':>6} {'cells 1.4':>10} {'cells 1.5':>10}")
    for level in ("bank", "top"):
        before, cells_before = held(os.path.join(folder, f"grade_{level}.json"))
        after, cells_after = held(os.path.join(folder, f"recovery_{level}.json"))
        bound = before // 2
        verdict = "ok" if after <= bound else "over half"
        failed += after > bound
        print(f"{level:6} {before:9d} {after:9d} {bound:6d} {cells_before:10d} {cells_after:10d}  {verdict}")
    if failed:
        print(f"hold cells FAIL: {failed} level(s) keep more than half of the hold cells of 1.4")
        return 1
    print("hold cells PASS: both levels at most half of 1.4")
    return 0


if __name__ == "__main__":
    sys.exit(main())
