#!/usr/bin/env python3

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_timing import mended_libs  # noqa: E402
import timing_reports  # noqa: E402

MODES = ("func", "bist", "shift")
CORNERS = ("SS", "FF")
RUNS = ("bank", "top", "flat")
HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "path_classes.tcl")
LOADER = os.path.join(HERE, "timing_reports.tcl")

# path classes, first match wins
# Each class names a pattern on the start pin, the end pin, or either.
# Pins inside a bank copy of the flat run start with the copy's name, and
# paths that start and end in the same copy take the bank's classes.
# In the top alone a bank is a timing view, so its pins are the boundary.
BANK = r"g_bank\[\d\]\.u_bank/"
CLASSES = {
    "bank": [
        ("clock gates", "end", r"_gate\.u_cell/ENA$"),
        ("BIST", "either", r"(^|/)u_bist\.|^bist_"),
        ("forwarding and add", "end", r"u_level(8|16|24)\.(update_scores|update_way|g_way_choice\.)"),
        ("register file pipes", "either", r"u_sram\.u_macro/"),
        ("bank ports", "start", r"^(req_|cfg_|bist_start)|(^|/)u_request\."),
        ("bank ports", "end", r"^rsp_|(^|/)u_request\.|u_level(8|16|24)\.rsp_"),
    ],
    "top": [
        ("clock gates", "end", r"_gate\.u_cell/ENA$"),
        ("descriptor ports", "start", r"^desc_"),
        ("descriptor ports", "end", r"^engine_ready$"),
        ("verdict ports", "end", r"^verdict_"),
        ("AHB ports", "start", r"^h(resetn|sel|addr|trans|write|size|wdata|ready)\b"),
        ("AHB ports", "end", r"^h(rdata|readyout|resp)\b"),
        ("TAP and BIST", "either", r"^(tms|tdi|tdo|trst_n)\b|u_ctrl\.u_tap\.|u_ctrl\.u_bist_sequencer\.|"
                                   + BANK + r"(bist_|u_bist\.)"),
        ("crossings", "clocks", None),
        ("score returns", "start", BANK + r"(rsp_|u_level(8|16|24)\.rsp_)"),
        ("score returns", "end", r"^u_(return_spine|east)\."),
        ("request spine", "end", BANK + r"(req_|u_request\.)|^u_request_spine\."),
    ],
}
OTHER = "other"
FIELDS = 13


class ReportError(Exception):
    pass


def same_bank(start, end):
    first = re.match(BANK, start)
    second = re.match(BANK, end)
    return bool(first and second and first.group(0) == second.group(0))


def classify(kind, path):
    start, end = path["start"], path["end"]
    if kind == "flat" and same_bank(start, end):
        start = re.sub("^" + BANK, "", start)
        end = re.sub("^" + BANK, "", end)
        rules = CLASSES["bank"]
        prefix = "bank/"
    else:
        rules = CLASSES["bank" if kind == "bank" else "top"]
        prefix = ""
    for name, side, pattern in rules:
        if side == "clocks":
            found = "-" not in (path["launch_clock"], path["capture_clock"]) and \
                path["launch_clock"] != path["capture_clock"]
        elif side == "start":
            found = re.search(pattern, start)
        elif side == "end":
            found = re.search(pattern, end)
        else:
            found = re.search(pattern, start) or re.search(pattern, end)
        if found:
            return prefix + name
    return prefix + OTHER


def number(text, source, line):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{source}:{line}: '{text}' is not a number")


def read_endpoints(path, log_path, margin=0.0):
    if not os.path.isfile(path):
        raise ReportError(f"no endpoint list {path}")
    paths = []
    counts = {"setup": 0, "hold": 0}
    with open(path) as handle:
        for index, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != FIELDS or words[0] not in counts:
                raise ReportError(f"{path}:{index}: unparsed line: {line.rstrip()}")
            slack = number(words[1], path, index)
            limit = margin if words[0] == "setup" else 0.0
            if slack is None or slack >= limit:
                raise ReportError(f"{path}:{index}: slack {words[1]} is not below {limit} ps")
            if not words[6].isdigit():
                raise ReportError(f"{path}:{index}: cell count '{words[6]}' is not a number")
            counts[words[0]] += 1
            paths.append({
                "check": words[0], "slack": slack, "start": words[2], "end": words[3],
                "launch_clock": words[4], "capture_clock": words[5], "cells": int(words[6]),
                "cell_delay": number(words[7], path, index), "wire_delay": number(words[8], path, index),
                "launch": number(words[9], path, index), "capture": number(words[10], path, index),
                "first_arc": number(words[11], path, index), "margin": number(words[12], path, index),
            })
    if log_path is not None:
        if not os.path.isfile(log_path):
            raise ReportError(f"no timing log {log_path}")
        text = open(log_path, errors="replace").read()
        if not re.search(r"^classes: done$", text, re.M):
            raise ReportError(f"{log_path} does not end in a finished listing")
        for check in counts:
            match = re.search(rf"^classes: {check} (\d+)$", text, re.M)
            if not match or int(match.group(1)) != counts[check]:
                raise ReportError(f"{path} holds {counts[check]} {check} endpoints, the log another count")
    return paths


def cell(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def cause(path):
    total = (path["cell_delay"] or 0.0) + (path["wire_delay"] or 0.0)
    share = 100.0 * path["wire_delay"] / total if total > 0 else None
    skew = path["capture"] - path["launch"] if None not in (path["capture"], path["launch"]) else None
    access = path["first_arc"] if "u_macro/" in path["start"] else None
    margin = path["margin"] if "u_macro/" in path["end"] else None
    return [str(path["cells"]), cell(path["cell_delay"]), cell(path["wire_delay"]), cell(share, 0),
            cell(skew), cell(access), cell(margin)]


def text_table(head, rows):
    widths = [max(len(head[index]), *(len(row[index]) for row in rows)) for index in range(len(head))]
    lines = ["  ".join(value.ljust(widths[index]) if index == 0 else value.rjust(widths[index])
                       for index, value in enumerate(head)).rstrip()]
    for row in rows:
        lines.append("  ".join(value.ljust(widths[index]) if index == 0 else value.rjust(widths[index])
                               for index, value in enumerate(row)).rstrip())
    return lines


def class_report(kind, title, paths, margin=0.0):
    order = [name for name, _, _ in CLASSES["bank" if kind == "bank" else "top"]]
    if kind == "flat":
        order += ["bank/" + name for name, _, _ in CLASSES["bank"]] + ["bank/" + OTHER]
    order = list(dict.fromkeys(order + [OTHER]))
    lines = [title]
    others = []
    head = ["class", "endpoints", "worst", "cells", "cell ps", "wire ps", "wire %", "skew", "macro", "margin"]
    for check in ("setup", "hold"):
        chosen = [path for path in paths if path["check"] == check]
        listed = "failing endpoints" if check == "hold" or margin == 0 else f"endpoints under {margin:g} ps"
        if not chosen:
            lines.append(f"  {check}: no {listed[:-1]}")
            continue
        groups = {}
        for path in chosen:
            name = classify(kind, path)
            groups.setdefault(name, []).append(path)
            if name.endswith(OTHER):
                others.append(path)
        rows = []
        worst_lines = []
        for name in sorted(groups, key=order.index):
            members = groups[name]
            worst = min(members, key=lambda path: path["slack"])
            rows.append([name, str(len(members)), f"{worst['slack']:.1f}"] + cause(worst))
            worst_lines.append(f"    {name}: {worst['start']} -> {worst['end']}")
        lines.append(f"  {check}: {len(chosen)} {listed}")
        lines += ["    " + line for line in text_table(head, rows)]
        lines.append("    worst path of each class:")
        lines += ["  " + line for line in worst_lines]
    for path in others:
        lines.append(f"  unclassified {path['check']} {path['slack']:.1f}  {path['start']} -> {path['end']}")
    return lines


def job_environment(options, kind, mode, corner, libs):
    level = "rpe_bank" if kind == "bank" else "rpe_top"
    environment = timing_reports.job_setup(options, level, mode, corner, libs)
    folder = os.path.abspath(os.path.join(options.out, kind, f"{mode}_{corner}"))
    environment.update({
        "RPE_CORE_PERIOD": options.period,
        "CLASS_MARGIN": str(options.margin),
        "REPORT_FOLDER": folder,
        "CLASS_LOADER": LOADER,
        "CLASS_ENDPOINTS": os.path.join(folder, "endpoints.txt"),
    })
    if kind == "top":
        views = options.views_ss if corner == "SS" else options.views_ff
        environment.update({
            "REPORT_LIBS": environment["REPORT_LIBS"] + " " + os.path.abspath(views),
            "REPORT_NETLISTS": os.path.abspath(options.top_netlist),
            "CLASS_LOADER": "",
        })
    return environment


def run_job(options, kind, mode, corner, libs):
    environment = job_environment(options, kind, mode, corner, libs)
    folder = environment["REPORT_FOLDER"]
    os.makedirs(folder, exist_ok=True)
    log_path = os.path.join(folder, "sta.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(shlex.split(options.timer) + [SCRIPT], stdout=log, stderr=subprocess.STDOUT,
                                    cwd=options.root, env=environment, timeout=options.timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = f"timeout after {options.timeout} s"
    return kind, mode, corner, code, log_path


def check_job(options, kind, mode, corner, code, log_path):
    name = f"{kind} {mode} {corner}"
    if kind != "top":
        level = "rpe_bank" if kind == "bank" else "rpe_top"
        figures, note = timing_reports.parse(options, level, mode, corner, code, log_path)
        if figures is None:
            raise ReportError(note)
        return
    text = open(log_path, errors="replace").read()
    if code != 0:
        raise ReportError(f"{name}: exit {code}, log {log_path}")
    match = re.search(r"^classes: unannotated (\d+)$", text, re.M)
    if not match:
        raise ReportError(f"{name}: no annotation count in {log_path}")
    if int(match.group(1)) > options.unannotated:
        raise ReportError(f"{name}: {match.group(1)} drivers without parasitics, log {log_path}")
    strays = re.findall(r"^Warning \d+: \S+\.spef line \d+.*$", text, re.M)
    if strays:
        raise ReportError(f"{name}: {len(strays)} parasitic lines that match nothing, log {log_path}")


def run(options):
    start = time.time()
    options.through_bank = []
    options.through_top = []
    inputs = [options.bank_netlist, options.top_netlist, options.bank_sdc, options.top_sdc,
              options.views_ss, options.views_ff] + options.register_files
    inputs += [options.bank_spef.format(corner=corner) for corner in CORNERS]
    inputs += [options.top_spef.format(corner=corner) for corner in CORNERS]
    inputs += options.libs_ss + options.libs_ff
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"path_classes: missing file {path}")
        return 1

    libraries = {"SS": options.libs_ss + options.register_files, "FF": options.libs_ff + options.register_files}
    libs = {corner: mended_libs(paths, os.path.join(options.out, "liberty", corner))
            for corner, paths in libraries.items()}
    jobs = [(kind, mode, corner) for kind in ("flat", "top", "bank") if kind in options.runs
            for mode in MODES for corner in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(run_job, options, *job, libs) for job in jobs]
        results = {future.result()[:3]: future.result() for future in futures}

    below = "failing endpoints" if options.margin == 0 else \
        f"failing endpoints and setup endpoints with less than {options.margin:g} ps of slack"
    report = [f"{below} by path class at a core clock of {options.period} ps", "",
              "Times are in ps. Cells, their delay and the wires' delay are those of the worst path of",
              "each class. Skew is the capture clock's latency less the launch clock's, each midway",
              "between early and late. Macro is the register file's clock-to-output delay where it",
              "launches the worst path, margin its setup or hold requirement with the uncertainty where",
              "it captures it.",
              timing_reports.ESTIMATE, ""]
    failures = []
    for kind in RUNS:
        if kind not in options.runs:
            continue
        for mode in MODES:
            for corner in CORNERS:
                _, _, _, code, log_path = results[(kind, mode, corner)]
                title = f"{kind} {mode} {corner}"
                try:
                    check_job(options, kind, mode, corner, code, log_path)
                    paths = read_endpoints(os.path.join(os.path.dirname(log_path), "endpoints.txt"), log_path,
                                           options.margin)
                except ReportError as error:
                    failures.append(str(error))
                    report += [title, f"  no result: {error}", ""]
                    continue
                report += class_report(kind, title, paths, options.margin) + [""]
    report += failures
    report.append(f"time: {time.time() - start:.0f} s")
    report.append(f"path classes: {'FAIL' if failures else 'PASS'}")
    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, "classes.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failures else 0


def table(options):
    try:
        paths = read_endpoints(options.endpoints, options.log, options.margin)
    except ReportError as error:
        print(f"path_classes: {error}")
        return 1
    print("\n".join(class_report(options.kind, options.endpoints, paths, options.margin)))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    runner = commands.add_parser("run")
    runner.add_argument("--root", default=".")
    runner.add_argument("--period", required=True)
    runner.add_argument("--margin", type=float, default=0.0, help="ps; lists every endpoint below it")
    runner.add_argument("--bank-netlist", required=True)
    runner.add_argument("--top-netlist", required=True)
    runner.add_argument("--bank-spef", required=True, help="path with {corner}")
    runner.add_argument("--top-spef", required=True, help="path with {corner}")
    runner.add_argument("--bank-sdc", required=True)
    runner.add_argument("--top-sdc", required=True)
    runner.add_argument("--views-ss", required=True)
    runner.add_argument("--views-ff", required=True)
    runner.add_argument("--libs-ss", nargs="+", required=True)
    runner.add_argument("--libs-ff", nargs="+", required=True)
    runner.add_argument("--register-files", nargs="+", required=True)
    runner.add_argument("--runs", nargs="+", choices=RUNS, default=list(RUNS))
    runner.add_argument("--copies", type=int, default=8)
    runner.add_argument("--paths", type=int, default=3)
    runner.add_argument("--listed", type=int, default=10)
    runner.add_argument("--unannotated", type=int, default=0)
    runner.add_argument("--timer", required=True)
    runner.add_argument("--jobs", type=int, default=3)
    runner.add_argument("--timeout", type=int, default=1800)
    runner.add_argument("--out", required=True)
    reader = commands.add_parser("table")
    reader.add_argument("--kind", choices=RUNS, required=True)
    reader.add_argument("--endpoints", required=True)
    reader.add_argument("--log", required=True, help="the timing log, whose counts the list must match")
    reader.add_argument("--margin", type=float, default=0.0, help="ps; the margin of the run")
    options = parser.parse_args()
    return run(options) if options.command == "run" else table(options)


if __name__ == "__main__":
    sys.exit(main())
