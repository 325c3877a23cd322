#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_timing import mended_libs  # noqa: E402

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "file_clock.tcl")
# two clock pins a file, seven files a two-way bank
FILE_CLOCK_PINS = 14


def measure(options, mode, corner, libs):
    folder = os.path.join(options.out, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    environment = dict(os.environ)
    environment.update({
        "SIGNOFF_MODE": mode,
        "FILE_CLOCK_LIBS": " ".join(os.path.abspath(path) for path in libs),
        "FILE_CLOCK_NETLIST": os.path.abspath(options.netlist),
        "FILE_CLOCK_SDC": os.path.abspath(options.sdc),
        "FILE_CLOCK_SPEF": os.path.abspath(options.spef.format(corner=corner)),
    })
    log_path = os.path.join(folder, "sta.log")
    with open(log_path, "w") as log:
        result = subprocess.run(shlex.split(options.timer) + [SCRIPT], stdout=log, stderr=subprocess.STDOUT,
                                env=environment, timeout=900)
    with open(log_path) as log:
        lines = [line.split()[1:] for line in log if line.startswith("file_clock: ")]
    if result.returncode or ["done"] not in lines:
        sys.exit(f"file clock FAIL: the {mode} {corner} run did not finish, see {log_path}")
    mean = None
    pins = {}
    paths = {}
    for words in lines:
        if words[0] == "mean":
            mean = float(words[1])
        elif words[0] == "pin":
            pins[words[1]] = float(words[2])
        elif words[0] == "path":
            paths[words[1]] = (float(words[2]), words[3])
        elif words != ["done"]:
            sys.exit(f"file clock FAIL: unread line {' '.join(words)} in {log_path}")
    expected = 2 * options.files
    if mean is None or len(pins) != expected or len(paths) != 4:
        sys.exit(f"file clock FAIL: {mode} {corner} gave {len(pins)} file clock pins (expected {expected}), "
                 f"{len(paths)} of 4 paths, mean {'missing' if mean is None else 'read'}")
    return mean, pins, paths


def main():
    parser = argparse.ArgumentParser(description="clock lead of the register files over the bank's registers")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="path with {corner}")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--libs-ss", nargs="+", required=True)
    parser.add_argument("--libs-ff", nargs="+", required=True)
    parser.add_argument("--register-files", nargs="+", required=True)
    parser.add_argument("--window-ss", nargs=2, type=float, required=True, metavar=("LOW", "HIGH"))
    parser.add_argument("--window-ff", nargs=2, type=float, required=True, metavar=("LOW", "HIGH"))
    parser.add_argument("--modes", nargs="+", default=["func", "bist", "shift"])
    parser.add_argument("--files", type=int, default=FILE_CLOCK_PINS // 2, help="register files in the bank")
    parser.add_argument("--timer", default="sta -no_init -no_splash -threads 1 -exit")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    windows = {"SS": options.window_ss, "FF": options.window_ff}
    libs = {"SS": options.libs_ss, "FF": options.libs_ff}
    failed = []
    print("register-file clock lead over the mean arrival at the registers, and the worst paths at the files' pins")
    print(f"{'mode':6} {'corner':6} {'mean ps':>8} {'lead min':>9} {'lead max':>9} {'window':>12}  "
          f"{'write setup':>11} {'write hold':>10} {'read setup':>10} {'read hold':>9}")
    for corner in ("SS", "FF"):
        mended = mended_libs(libs[corner], os.path.join(options.out, "libs", corner))
        for mode in options.modes:
            mean, pins, paths = measure(options, mode, corner, mended + options.register_files)
            leads = {pin: mean - arrival for pin, arrival in pins.items()}
            low, high = windows[corner]
            outside = {pin: lead for pin, lead in leads.items() if not low <= lead <= high}
            print(f"{mode:6} {corner:6} {mean:8.1f} {min(leads.values()):9.1f} {max(leads.values()):9.1f} "
                  f"{f'{low:g} to {high:g}':>12}  {paths['write_setup'][0]:11.1f} {paths['write_hold'][0]:10.1f} "
                  f"{paths['read_setup'][0]:10.1f} {paths['read_hold'][0]:9.1f}")
            for pin, lead in sorted(outside.items()):
                failed.append(f"{mode} {corner} {pin} leads by {lead:.1f} ps, outside {low:g} to {high:g}")
            for kind, (slack, endpoint) in sorted(paths.items()):
                if slack < 0:
                    failed.append(f"{mode} {corner} {kind} misses by {-slack:.1f} ps at {endpoint}")
    for line in failed:
        print(line)
    if failed:
        print(f"file clock FAIL: {len(failed)} register-file clock pins outside the window or paths missed")
        return 1
    print("file clock PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
