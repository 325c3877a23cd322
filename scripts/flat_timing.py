#!/usr/bin/env python3

import argparse
import concurrent.futures
import gzip
import os
import re
import subprocess
import sys
import time

MODES = ("func", "bist", "shift")
CORNERS = ("slow", "fast")
SPEF_CORNERS = {"slow": "SS", "fast": "FF"}
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")


# The kit gives the clock gate's falling arc a condition on ENA and SE. With
# either held at 1 (test_mode in shift) the timer drops the default arc too,
# and the gated registers go untimed, so a copy without the condition is read.
def mended_libs(libs, folder):
    mended = []
    for path in libs:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        if "cell (ICG" not in text:
            mended.append(path)
            continue
        text, count = re.subn(r'(timing_type\s*:\s*combinational_fall\s*;\s*)when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;',
                              r"\1", text)
        if not count:
            mended.append(path)
            continue
        os.makedirs(folder, exist_ok=True)
        copy = os.path.join(folder, os.path.basename(path).removesuffix(".gz"))
        with open(copy, "w") as handle:
            handle.write(text)
        mended.append(copy)
    return mended


def has_clock_tree(path):
    with open(path) as handle:
        return any(re.search(r"\bclkbuf_", line) for line in handle)


def run_job(options, mode, corner, setup):
    work = os.path.join(options.work, f"{mode}_{corner}")
    os.makedirs(work, exist_ok=True)
    environment = dict(os.environ)
    environment.update({
        "SIGNOFF_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_LIBS": " ".join(os.path.abspath(path) for path in setup["libs"][corner]),
        "FLAT_NETLISTS": " ".join(os.path.abspath(path) for path in setup["netlists"]),
        "FLAT_TOP": options.top,
        "FLAT_BLOCK": options.block,
        "FLAT_COPIES": str(options.copies),
        "FLAT_SDC": os.path.abspath(options.sdc),
        "FLAT_PROPAGATED": "1" if setup["propagated"] else "0",
        "FLAT_TOP_SPEF": os.path.abspath(setup["top_spef"][corner]) if setup["parasitics"] else "",
        "FLAT_BLOCK_SPEF": os.path.abspath(setup["block_spef"][corner]) if setup["parasitics"] else "",
        "FLAT_REPORT": os.path.join(os.path.abspath(work), "paths.txt"),
        "FLAT_SDC_ON_WIRES": "1" if options.sdc_on_wires else "0",
    })
    log_path = os.path.join(work, "sta.log")
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", SCRIPT]
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=options.root,
                                    env=environment, timeout=options.timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    return mode, corner, code, log_path


def parse(mode, corner, code, log_path, parasitics):
    text = open(log_path).read()
    match = re.search(rf"^flat: {mode} {corner} setup (\S+) (\S+) hold (\S+) (\S+)$", text, re.M)
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if code != 0 or not match:
        reason = errors[0] if errors else (text.strip().splitlines() or ["empty log"])[-1]
        return None, f"{mode} {corner}: no result (exit {code}): {reason}; log {log_path}"
    values = [float(value) for value in match.groups()]
    edge = re.search(rf"^flat: {mode} {corner} across bank edges setup (\S+) hold (\S+)$", text, re.M)
    if not edge or "none" in edge.groups():
        return None, f"{mode} {corner}: no path across a bank's edge was timed; log {log_path}"
    values += [float(value) for value in edge.groups()]
    note = None
    if parasitics:
        annotation = re.search(r"^flat: parasitics missing on (\d+) loaded drivers, (\d+) drivers without loads", text, re.M)
        if not annotation:
            return None, f"{mode} {corner}: no parasitic annotation report in {log_path}"
        missing = int(annotation.group(1))
        strays = len(re.findall(r"^Warning \d+: \S+\.spef line \d+", text, re.M))
        if missing or strays:
            first = re.search(r"^flat: no parasitics at (\S+)", text, re.M)
            note = (f"{mode} {corner}: {missing} loaded drivers without full parasitics"
                    f"{' (such as ' + first.group(1) + ')' if first else ''}, "
                    f"{strays} parasitic lines that match nothing in the netlists")
    return values, note


def worst_paths(path):
    """The worst path of each path group and check, from a report_checks listing."""
    worst = {}
    start = end = group = kind = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("Startpoint:"):
                start = words[1]
            elif line.startswith("Endpoint:"):
                end = words[1]
            elif line.startswith("Path Group:"):
                group = line.split(":", 1)[1].strip()
            elif line.startswith("Path Type:"):
                kind = "setup" if words[2] == "max" else "hold"
            elif len(words) >= 2 and words[1] == "slack":
                slack = float(words[0])
                key = (group, kind)
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, start, end)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--top", default="rpe_top")
    parser.add_argument("--block", default="rpe_bank")
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="path with {corner}, which stands for SS or FF")
    parser.add_argument("--block-spef", required=True, help="path with {corner}, which stands for SS or FF")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--libs-slow", nargs="+", required=True)
    parser.add_argument("--libs-fast", nargs="+", required=True)
    parser.add_argument("--sdc-on-wires", action="store_true",
                        help="read the constraints after the parasitics, as sign-off does")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    start = time.time()
    report = ["flat timing of rpe_top with its bank copies"]

    def finish(passed, reason=None):
        if reason:
            report.append(reason)
        report.append(f"time: {time.time() - start:.0f} s")
        report.append(f"flat timing: {'PASS' if passed else 'FAIL'}")
        os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
        with open(options.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
        print("\n".join(report))
        return 0 if passed else 1

    for path in [options.sdc] + options.libs_slow + options.libs_fast:
        if not os.path.isfile(path):
            return finish(False, f"missing file: {path}")

    top_spef = {corner: options.top_spef.format(corner=SPEF_CORNERS[corner]) for corner in CORNERS}
    block_spef = {corner: options.block_spef.format(corner=SPEF_CORNERS[corner]) for corner in CORNERS}
    netlists = [options.top_netlist, options.block_netlist]
    missing = [path for path in netlists + list(top_spef.values()) + list(block_spef.values())
               if not os.path.isfile(path)]
    if missing:
        return finish(False, "missing: " + " ".join(missing))

    setup = {
        "libs": {corner: mended_libs(libs, os.path.join(options.work, "liberty", corner))
                 for corner, libs in (("slow", options.libs_slow), ("fast", options.libs_fast))},
        "netlists": netlists,
        "propagated": all(has_clock_tree(path) for path in netlists),
        "parasitics": True,
        "top_spef": top_spef,
        "block_spef": block_spef,
    }
    report.append(f"netlists: {' '.join(netlists)}")
    report.append("clocks: " + ("propagated" if setup["propagated"] else "ideal, a netlist has no clock tree"))
    report.append("constraints: " + ("read after the parasitics" if options.sdc_on_wires else "read before the parasitics"))
    report.append("parasitics: " + " ".join(list(top_spef.values()) + list(block_spef.values())))

    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(run_job, options, mode, corner, setup) for mode in MODES for corner in CORNERS]
        results = [future.result() for future in futures]

    passed = True
    rows = []
    notes = []
    for mode, corner, code, log_path in results:
        values, note = parse(mode, corner, code, log_path, setup["parasitics"])
        if values is None:
            passed = False
            notes.append(note)
            rows.append(f"| {mode:5} | {corner:6} | {'-':>12} | {'-':>12} | {'-':>11} | {'-':>11} | {'-':>10} | {'-':>9} |")
            continue
        if note:
            passed = False
            notes.append(note)
        setup_slack, setup_total, hold_slack, hold_total, edge_setup, edge_hold = values
        if setup_slack < 0 or hold_slack < 0:
            passed = False
        rows.append(f"| {mode:5} | {corner:6} | {setup_slack:12.1f} | {setup_total:12.1f} | {hold_slack:11.1f} "
                    f"| {hold_total:11.1f} | {edge_setup:10.1f} | {edge_hold:9.1f} |")

    report.append("")
    report.append("| mode  | corner | setup WNS ps | setup TNS ps | hold WNS ps | hold TNS ps | edge setup | edge hold |")
    report.append("|-------|--------|--------------|--------------|-------------|-------------|------------|-----------|")
    report += rows
    report.append("")
    report += notes
    report.append("worst path of each group:")
    for mode, corner, code, log_path in results:
        paths = os.path.join(os.path.dirname(log_path), "paths.txt")
        if not os.path.isfile(paths):
            continue
        for (group, kind), (slack, source, sink) in sorted(worst_paths(paths).items()):
            report.append(f"  {mode:5} {corner:4} {kind:5} {group:10} {slack:9.1f}  {source} -> {sink}")
    report.append(f"paths: {options.work}/MODE_CORNER/paths.txt")
    return finish(passed)


if __name__ == "__main__":
    sys.exit(main())
