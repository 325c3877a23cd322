#!/usr/bin/env python3

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_timing import mended_libs  # noqa: E402

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "port_timing.tcl")
VIEWS = ("top", "flat")
ROLES = {"SS": "slow", "FF": "fast", "TT": "typical"}
GROUPS = {
    "descriptor": ("clk", "desc_valid desc_data[*] engine_ready"),
    "verdict": ("clk", "verdict_valid verdict_data[*]"),
    "ahb": ("hclk", "h*"),
    "tap": ("tck", "tms tdi tdo trst_n"),
}
CHECKS = ("setup", "hold")

LINE_FORMS = {
    "slack": re.compile(r"^port\tslack\t(\w+)\t(input|output)\t(setup|hold)\t(?:none|(-?[\d.]+)\t(\S+)\t(\S+)\t(\S+)\t(-?[\d.]+))$"),
    "reference": re.compile(r"^port\treference\t(\w+)\t(\S+)\t(-?[\d.]+)\t(-?[\d.]+)\t(-?[\d.]+)$"),
    "mean": re.compile(r"^port\tmean\t(\w+)\t(\w+)\t(\d+)\t(-?[\d.]+)$"),
    "output": re.compile(r"^port\toutput\t(\w+)\t(\S+)\t(late|early)\t(\S+)\t(-?[\d.]+)$"),
    "end": re.compile(r"^port\tend$"),
}


def cell_names(path):
    with open(path, errors="replace") as handle:
        return re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', handle.read(), re.M)


def run_session(options, mode, corner, view, libs):
    work = os.path.join(options.work, f"{mode}_{corner}_{view}")
    os.makedirs(work, exist_ok=True)
    netlists = [options.top_netlist] + ([options.block_netlist] if view == "flat" else [])
    macros = libs["macros"] + ([libs["views"][corner]] if view == "top" else [])
    environment = dict(os.environ)
    environment.update({
        "PORT_VIEW": view,
        "PORT_TOP": options.top,
        "PORT_BLOCK": options.block,
        "PORT_COPIES": str(options.copies),
        "PORT_LIBS": " ".join(os.path.abspath(path) for path in libs["cells"][corner] + macros),
        # flat, the register files' clock pins count as in flat timing's check
        "PORT_MACROS": " ".join(name for path in macros for name in cell_names(path)) if view == "top" else "",
        "PORT_NETLISTS": " ".join(os.path.abspath(path) for path in netlists),
        "PORT_TOP_SPEF": os.path.abspath(options.top_spef.format(corner=corner)),
        "PORT_BLOCK_SPEF": os.path.abspath(options.block_spef.format(corner=corner)),
        "PORT_SDC": os.path.abspath(options.sdc),
        "PORT_EFFECTIVE_SDC": os.path.abspath(os.path.join(work, "effective.sdc")),
        "PORT_GROUPS": " ".join(f"{group} {{{patterns}}}" for group, (_, patterns) in GROUPS.items()),
        "PORT_FIXED_LOAD": str(options.fixed_load),
        "SIGNOFF_MODE": mode,
        "SIGNOFF_CORNER": corner,
        "SIGNOFF_ROLE": ROLES[corner],
    })
    log_path = os.path.join(work, "sta.log")
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", SCRIPT]
    started = time.time()
    try:
        with open(log_path, "w") as log:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=options.root,
                                  env=environment, timeout=options.timeout).returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    return (mode, corner, view), code, log_path, time.time() - started


def parse_session(key, code, log_path):
    """The facts of one session, or the reason that it has none."""
    text = open(log_path).read()
    facts = {"slack": {}, "reference": {}, "mean": {}, "output": {}}
    problems = []
    ended = False
    for line in text.splitlines():
        if not line.startswith("port\t"):
            continue
        kind = line.split("\t")[1]
        match = LINE_FORMS.get(kind, re.compile("^$")).match(line)
        if not match:
            problems.append(f"unparsed line: {line!r}")
            continue
        values = match.groups()
        if kind == "slack":
            group, direction, check = values[:3]
            facts["slack"][(group, direction, check)] = None if values[3] is None else {
                "slack": float(values[3]), "start": values[4], "end": values[5], "clock": values[6],
                "from_edge": float(values[7])}
        elif kind == "reference":
            facts["reference"][values[0]] = (values[1], float(values[2]), float(values[3]), float(values[4]))
        elif kind == "mean":
            facts["mean"][(values[0], values[1])] = (int(values[2]), float(values[3]))
        elif kind == "output":
            facts["output"][(values[0], values[1], values[2])] = (values[3], float(values[4]))
        else:
            ended = True
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    label = " ".join(key)
    if code != 0 or not ended:
        reason = errors[0] if errors else (text.strip().splitlines() or ["empty log"])[-1]
        problems.insert(0, f"{label}: no result (exit {code}): {reason}; log {log_path}")
    return facts, [f"{label}: {problem}" if not problem.startswith(label) else problem for problem in problems]


def group_worst(facts, group, check):
    found = [(value, direction) for (name, direction, kind), value in facts["slack"].items()
             if name == group and kind == check and value is not None]
    return min(found, key=lambda item: item[0]["slack"]) if found else None


def port_regex(patterns):
    return re.compile("|".join(re.escape(pattern).replace(r"\*", ".*") for pattern in patterns.split()))


def output_loads(path, patterns):
    """The pin load on each matching output in a written SDC, in fF."""
    loads = {}
    regex = port_regex(patterns)
    line_form = re.compile(r"^set_load\s+-pin_load\s+(\S+)\s+\[get_ports\s+(?:\{([^}]+)\}|(\S+?))\]")
    with open(path) as handle:
        for line in handle:
            match = line_form.match(line)
            if not match:
                continue
            for port in (match.group(2) or match.group(3)).split():
                if regex.fullmatch(port):
                    loads[port] = float(match.group(1))
    return loads


def signoff_facts(folder):
    """Port slacks, references and register latencies from sign-off's own record of a corner."""
    path = os.path.join(folder, "sta.tsv")
    facts = {"ends": [], "reference": {}, "sinks": {}}
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] == "slack" and len(words) >= 7:
                facts["ends"].append((words[1], float(words[4]) * 1000, words[5], words[6]))
            elif words[0] == "reference" and len(words) >= 4:
                facts["reference"][words[1]] = (words[2], float(words[3]) * 1000)
            elif words[0] == "sink" and len(words) >= 4:
                facts["sinks"].setdefault(words[1], []).append(float(words[3]) * 1000)
    return facts


def signoff_group_worst(facts, patterns, check):
    side = "max" if check == "setup" else "min"
    regex = port_regex(patterns)
    slacks = [slack for kind, slack, end, start in facts["ends"]
              if kind == side and (regex.fullmatch(end) or regex.fullmatch(start)) and end != "hclk"]
    return min(slacks) if slacks else None


def cause(group, check, top, flat, reference_shift, output_shift):
    """The parts of a group's slack difference: the move of the reference register's clock arrival,
    late for setup and early for hold, which the port budgets count from, and for an output its
    clock to output."""
    (top_value, top_direction), (flat_value, flat_direction) = top, flat
    clock = GROUPS[group][0]
    if clock not in reference_shift:
        return f"no {clock} reference"
    _, early, late = reference_shift[clock]
    words = []
    if top_direction != flat_direction:
        words.append(f"worst at the {top_direction} alone, at the {flat_direction} flat")
    if flat_direction == "input" and check == "setup":
        expected = -late
        words.append(f"{clock} reference late {late:+.1f}")
    elif flat_direction == "input":
        expected = early
        words.append(f"{clock} reference early {early:+.1f}")
    elif check == "setup":
        output = output_shift.get((group, "late"), 0.0)
        expected = late - output
        words.append(f"{clock} reference late {late:+.1f}, clock to output late {output:+.1f}")
    else:
        output = output_shift.get((group, "early"), 0.0)
        expected = output - early
        words.append(f"{clock} reference early {early:+.1f}, clock to output early {output:+.1f}")
    rest = (flat_value["slack"] - top_value["slack"]) - expected
    if abs(rest) >= 0.5:
        words.append(f"path {rest:+.1f}")
    return ", ".join(words)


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
    parser.add_argument("--views", required=True, help="the bank's Liberty view, with {role} for slow or fast")
    parser.add_argument("--register-files", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--libs-ss", nargs="+", required=True)
    parser.add_argument("--libs-ff", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", default=["func"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--fixed-load", type=float, default=4.0)
    parser.add_argument("--signoff-timing", help="sign-off's timing folder of the top, with MODE/CORNER below")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    start = time.time()
    report = [f"port timing of {options.top}, alone with the bank's views and flat with its {options.copies} copies"]
    notes = []

    def finish(passed):
        report.append("")
        report.extend(notes)
        report.append(f"time: {time.time() - start:.0f} s")
        report.append(f"port timing: {'PASS' if passed else 'FAIL'}")
        os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
        with open(options.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
        print("\n".join(report))
        return 0 if passed else 1

    views = {corner: options.views.format(role=ROLES[corner]) for corner in options.corners}
    needed = [options.sdc, options.top_netlist, options.block_netlist] + options.register_files + list(views.values())
    for corner in options.corners:
        needed += [options.top_spef.format(corner=corner), options.block_spef.format(corner=corner)]
    needed += options.libs_ss + options.libs_ff
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        notes.append("missing: " + " ".join(missing))
        return finish(False)

    libs = {
        "cells": {corner: mended_libs(options.libs_ss if corner == "SS" else options.libs_ff,
                                      os.path.join(options.work, "liberty", corner)) for corner in options.corners},
        "macros": options.register_files,
        "views": views,
    }
    report.append(f"top netlist: {options.top_netlist}")
    report.append(f"bank netlist: {options.block_netlist}")
    report.append("parasitics: " + " ".join(
        path.format(corner=corner) for corner in options.corners for path in (options.top_spef, options.block_spef)))
    report.append("bank views: " + " ".join(views.values()))

    # the long flat sessions first
    keys = [(mode, corner, view) for view in reversed(VIEWS) for mode in options.modes for corner in options.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(lambda key: run_session(options, *key, libs), keys))

    passed = True
    sessions = {}
    for key, code, log_path, seconds in results:
        facts, problems = parse_session(key, code, log_path)
        notes.append(f"session {' '.join(key)}: {seconds:.0f} s, log {log_path}")
        if problems:
            passed = False
            notes.extend(problems)
            continue
        sessions[key] = facts
        for group in GROUPS:
            for check in CHECKS:
                if group_worst(facts, group, check) is None:
                    passed = False
                    notes.append(f"{' '.join(key)}: no {check} path from or to the {group} ports")

    table = ["| group      | mode  | corner | check | top alone | flat     | difference | cause |",
             "|------------|-------|--------|-------|-----------|----------|------------|-------|"]
    clocks = ["| mode  | corner | view     | clock | reference pin | mid ps | early ps | late ps |",
              "|-------|--------|----------|-------|---------------|--------|----------|---------|"]
    means = ["| mode  | corner | view | clock | all | top | u_west | u_east | banks |",
             "|-------|--------|------|-------|-----|-----|--------|--------|-------|"]
    outputs = ["| group      | mode  | corner | load | edge  | top alone | flat     | difference | port (top, flat) |",
               "|------------|-------|--------|------|-------|-----------|----------|------------|------------------|"]
    crosscheck = ["| group      | mode  | corner | check | top alone | sign-off | difference |",
                  "|------------|-------|--------|-------|-----------|----------|------------|"]
    for mode in options.modes:
        for corner in options.corners:
            top, flat = sessions.get((mode, corner, "top")), sessions.get((mode, corner, "flat"))
            for view, facts in (("top", top), ("flat", flat)):
                if facts is None:
                    continue
                for clock, (pin, mid, early, late) in sorted(facts["reference"].items()):
                    clocks.append(f"| {mode:5} | {corner:6} | {view:8} | {clock:5} | {pin} | {mid:6.1f} | "
                                  f"{early:8.1f} | {late:7.1f} |")
                for clock in ("clk", "hclk", "tck"):
                    cells = []
                    for subset in ("all", "top", "u_west", "u_east", "banks"):
                        count, mean = facts["mean"].get((clock, subset), (0, None))
                        cells.append("-" if mean is None else f"{mean:.1f} ({count})")
                    means.append(f"| {mode:5} | {corner:6} | {view:4} | {clock:5} | " + " | ".join(cells) + " |")
            if top is None or flat is None:
                continue

            reference_shift = {clock: [after - before for before, after in
                                       zip(top["reference"][clock][1:], flat["reference"][clock][1:])]
                               for clock in top["reference"] if clock in flat["reference"]}
            output_shift = {}
            order = list(GROUPS)
            for (group, load, edge), (port, value) in sorted(top["output"].items(),
                                                             key=lambda item: (order.index(item[0][0]), item[0][1] != "sdc",
                                                                               item[0][2] != "late")):
                if (group, load, edge) not in flat["output"]:
                    continue
                flat_port, flat_value = flat["output"][(group, load, edge)]
                if load == "sdc":
                    output_shift[(group, edge)] = flat_value - value
                outputs.append(f"| {group:10} | {mode:5} | {corner:6} | {load:4} | {edge:5} | {value:9.1f} | "
                               f"{flat_value:8.1f} | {flat_value - value:+10.1f} | {port}, {flat_port} |")

            loads = output_loads(os.path.join(options.work, f"{mode}_{corner}_top", "effective.sdc"),
                                 GROUPS["verdict"][1])
            if not loads:
                passed = False
                notes.append(f"{mode} {corner}: no load on the verdict outputs in the written SDC")
            else:
                notes.append(f"{mode} {corner}: verdict outputs' load in the SDC "
                             f"{min(loads.values()):g} to {max(loads.values()):g} fF on {len(loads)} ports; "
                             f"rows with load 'sdc' use it, the others {options.fixed_load:g} fF")

            signoff = None
            if options.signoff_timing:
                signoff = signoff_facts(os.path.join(options.signoff_timing, mode, corner))
                if signoff is None:
                    notes.append(f"{mode} {corner}: no sign-off record in {options.signoff_timing}/{mode}/{corner}")
                else:
                    for clock, (pin, arrival) in sorted(signoff["reference"].items()):
                        clocks.append(f"| {mode:5} | {corner:6} | sign-off | {clock:5} | {pin} | {arrival:6.1f} | "
                                      f"{'-':>8} | {'-':>7} |")
                        if top["reference"].get(clock, ("",))[0] != pin:
                            notes.append(f"{mode} {corner}: {clock} reference differs from sign-off's")
                    for clock, times in sorted(signoff["sinks"].items()):
                        notes.append(f"{mode} {corner}: sign-off's mean {clock} arrival {sum(times) / len(times):.1f} ps "
                                     f"over {len(times)} registers")

            for group, (_, patterns) in GROUPS.items():
                for check in CHECKS:
                    alone, together = group_worst(top, group, check), group_worst(flat, group, check)
                    if alone is None or together is None:
                        continue
                    difference = together[0]["slack"] - alone[0]["slack"]
                    table.append(f"| {group:10} | {mode:5} | {corner:6} | {check:5} | {alone[0]['slack']:9.1f} | "
                                 f"{together[0]['slack']:8.1f} | {difference:+10.1f} | "
                                 f"{cause(group, check, alone, together, reference_shift, output_shift)} |")
                    if signoff is not None:
                        figure = signoff_group_worst(signoff, patterns, check)
                        if figure is None:
                            crosscheck.append(f"| {group:10} | {mode:5} | {corner:6} | {check:5} | "
                                              f"{alone[0]['slack']:9.1f} | {'-':>8} | {'-':>10} |")
                            continue
                        crosscheck.append(f"| {group:10} | {mode:5} | {corner:6} | {check:5} | {alone[0]['slack']:9.1f} | "
                                          f"{figure:8.1f} | {alone[0]['slack'] - figure:+10.1f} |")

    report += ["", "worst slack in ps at the ports of each group", ""] + table
    report += ["", "reference register of each clock's port budgets, mid arrival in ps", ""] + clocks
    report += ["", "mean clock arrival in ps (registers)", ""] + means
    report += ["", "clock to output in ps, latest and earliest over the group's outputs", ""] + outputs
    if options.signoff_timing:
        report += ["", "top alone against sign-off's record (inputs only where an endpoint's worst path starts there)",
                   ""] + crosscheck
    report.append("")
    report.append("worst paths:")
    for key, facts in sorted(sessions.items()):
        for (group, direction, check), value in sorted(facts["slack"].items()):
            if value is not None:
                report.append(f"  {' '.join(key):17} {group:10} {direction:6} {check:5} {value['slack']:8.1f}  "
                              f"{value['start']} -> {value['end']} ({value['clock']}, {value['from_edge']:.1f} from edge)")
    return finish(passed)


if __name__ == "__main__":
    sys.exit(main())
