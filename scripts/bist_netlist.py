#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

RUN = re.compile(r"^(\w+):(\w+=[\w.]+(?:,\w+=[\w.]+)*)$")
KEY_LINES = re.compile(r"(ERROR|IDCODE|no fault|stuck-at|coupling|MBIST_STATUS|register files|cycles:|bist result:|bist netlist:)")


CLOCK_TOGGLE = re.compile(r"^\s*always\s+#([0-9.]+)\s+clk\s*=\s*~clk\s*;", re.M)


def parse_run(text):
    match = RUN.match(text)
    if not match:
        return None
    return match.group(1), [f"+{item}" for item in match.group(2).split(",")]


def simulate(name, plusargs, files, options):
    work = os.path.abspath(os.path.join(options.work, name))
    os.makedirs(work, exist_ok=True)
    files_path = os.path.join(work, "files.f")
    with open(files_path, "w") as handle:
        handle.write("\n".join(plusargs + [os.path.abspath(path) for path in files]) + "\n")
    command = shlex.split(options.simulator.format(files=files_path, top=options.bench_top))
    log_path = os.path.join(work, "bist.log")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work,
                                    timeout=options.timeout)
        except subprocess.TimeoutExpired:
            return False, [f"run {name}: the simulation ran past {options.timeout} s; log {log_path}"]
    seconds = time.time() - start
    log_text = open(log_path).read()

    lines = [f"run {name}: {' '.join(plusargs)}", f"  simulation: exit {result.returncode}, {seconds:.0f} s, log {log_path}"]
    lines += [f"  {line.strip()}" for line in log_text.splitlines() if KEY_LINES.search(line)][:40]
    verdicts = re.findall(r"^bist netlist: (PASS|FAIL)\s*$", log_text, re.M)
    errors = [line for line in log_text.splitlines() if re.search(r"\berror\b", line, re.I)]
    if len(verdicts) != 1:
        tail = "\n".join(f"  {line}" for line in log_text.splitlines()[-10:])
        lines.append(f"  no single verdict line in the log:\n{tail}")
        return False, lines
    passed = result.returncode == 0 and verdicts[0] == "PASS" and not errors
    lines.append(f"  run {name}: {'pass' if passed else 'FAIL'}")
    return passed, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, help="the top's netlist, then the bank's")
    parser.add_argument("--cells", required=True, help="cell models made by sim_cells.py")
    parser.add_argument("--models", nargs="*", default=[], help="register file models with their fault hooks")
    parser.add_argument("--bench", nargs="+", required=True, help="bench files, in order")
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--run", nargs="+", required=True, help="NAME:KEY=VALUE,... given to the bench as plusargs")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--clock-period", type=float, help="ns; runs a copy of the bench with clk at this period")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a run")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    start = time.time()
    report = ["memory BIST through the TAP on the netlists", f"netlists: {' '.join(options.netlist)}"]

    def finish(passed, reason=None):
        if reason:
            report.append(reason)
        report.append(f"time: {time.time() - start:.0f} s")
        report.append(f"bist netlist: {'PASS' if passed else 'FAIL'}")
        os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
        with open(options.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
        print("\n".join(report))
        return 0 if passed else 1

    files = options.models + [options.cells] + options.netlist + options.bench
    for path in files:
        if not os.path.isfile(path):
            return finish(False, f"missing file: {path}")

    # A speed grade runs the bench with its own core clock. Exactly one
    # bench line may toggle clk, or the copy would time something else.
    if options.clock_period:
        toggles = []
        for index, path in enumerate(options.bench):
            with open(path) as handle:
                text = handle.read()
            toggles += [(index, path, text, match) for match in CLOCK_TOGGLE.finditer(text)]
        if len(toggles) != 1:
            return finish(False, f"{len(toggles)} lines of the bench toggle clk, not one")
        index, path, text, match = toggles[0]
        copy = os.path.join(options.work, "clock", os.path.basename(path))
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        with open(copy, "w") as handle:
            handle.write(text[:match.start(1)] + f"{options.clock_period / 2:g}" + text[match.end(1):])
        files[files.index(path)] = copy
        report.append(f"clk: {options.clock_period:g} ns, from a copy of {path} whose clock line was #{match.group(1)}")
    runs = []
    for text in options.run:
        parsed = parse_run(text)
        if not parsed:
            return finish(False, f"cannot read the run {text}")
        runs.append(parsed)

    passed = True
    for name, plusargs in runs:
        run_passed, lines = simulate(name, plusargs, files, options)
        report += lines
        passed = passed and run_passed
    return finish(passed)


if __name__ == "__main__":
    sys.exit(main())
