#!/usr/bin/env python3

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="label of the run, such as rpe_top-rtl")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--bench-top", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", help="design description whose RTL files are simulated")
    source.add_argument("--rtl", nargs="+", help="RTL files, in order")
    source.add_argument("--netlist", nargs="+", help="the level's netlist, then those of its blocks")
    parser.add_argument("--cells", help="cell models made by sim_cells.py, for netlists")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--define", nargs="*", default=[], help="NAME=VALUE macros for the bench")
    parser.add_argument("--require", nargs="*", default=[], help="COUNT=MINIMUM of the bench's summary")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    start = time.time()
    report = [f"four-state reset check {options.name}"]

    def finish(passed, reason=None):
        if reason:
            report.append(reason)
        report.append(f"time: {time.time() - start:.0f} s")
        report.append(f"reset check {options.name}: {'PASS' if passed else 'FAIL'}")
        os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
        with open(options.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
        print("\n".join(report))
        return 0 if passed else 1

    if options.design:
        if not os.path.isfile(options.design):
            return finish(False, f"missing file: {options.design}")
        try:
            design = json.load(open(options.design))
            sources = list(design["files"])
        except (ValueError, KeyError) as error:
            return finish(False, f"cannot read the RTL files of {options.design}: {error}")
        report.append(f"RTL of {design.get('top', '?')} from {options.design}")
    elif options.rtl:
        sources = options.rtl
        report.append(f"RTL: {' '.join(sources)}")
    else:
        if not options.cells:
            return finish(False, "a netlist needs --cells")
        sources = [options.cells] + options.netlist
        report.append(f"netlists: {' '.join(options.netlist)}")
    files = options.models + sources + [options.bench]
    for path in files:
        if not os.path.isfile(path):
            return finish(False, f"missing file: {path}")

    minimums = {}
    for item in options.require:
        key, _, value = item.partition("=")
        if not value.isdigit():
            return finish(False, f"cannot read the requirement {item}")
        minimums[key] = int(value)

    os.makedirs(options.work, exist_ok=True)
    files_path = os.path.abspath(os.path.join(options.work, "files.f"))
    with open(files_path, "w") as handle:
        handle.write("".join(f"+define+{define}\n" for define in options.define))
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    command = shlex.split(options.simulator.format(files=files_path, top=options.bench_top))
    log_path = os.path.join(options.work, "reset.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=options.work,
                                    timeout=options.timeout)
        except subprocess.TimeoutExpired:
            return finish(False, f"the simulation ran past {options.timeout} s; log {log_path}")
    log_text = open(log_path).read()
    report.append(f"simulation: exit {result.returncode}, log {log_path}")

    errors = [line for line in log_text.splitlines() if re.search(r"\berror\b", line, re.I)]
    report += errors[:20]
    summary = re.search(r"^reset check: (.*)$", log_text, re.M)
    if not summary:
        tail = "\n".join(log_text.splitlines()[-10:])
        return finish(False, f"no summary line in the log:\n{tail}")
    report.append(summary.group(0))
    counts = {word: int(number) for number, word in re.findall(r"(\d+) ([a-z_]+)", summary.group(1))}
    if "unknown" not in counts:
        return finish(False, "the summary has no count of unknown outputs")

    passed = result.returncode == 0 and counts["unknown"] == 0 and not errors
    for key, minimum in minimums.items():
        if key not in counts:
            return finish(False, f"the summary has no count '{key}'")
        if counts[key] < minimum:
            report.append(f"only {counts[key]} {key}, at least {minimum} needed")
            passed = False
    return finish(passed)


if __name__ == "__main__":
    sys.exit(main())
