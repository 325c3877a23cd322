#!/usr/bin/env python3

import argparse
import concurrent.futures
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_timing import mended_libs  # noqa: E402

LEVELS = ("rpe_bank", "rpe_top")
MODES = ("func", "bist", "shift")
CORNERS = ("SS", "FF")
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "timing_reports.tcl")
FIELDS = {"unannotated": 2, "setup": 3, "hold": 3, "paths": 1, "ports": 6,
          "slew": None, "capacitance": None, "fanout": None, "done": 0}
ESTIMATE = ("The register files have a typical view alone, derated by 10% early and late at both corners, "
            "so every figure on a path through a register file is an estimate.")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:16]


def job_setup(options, level, mode, corner, libs):
    bank_spef = options.bank_spef.format(corner=corner)
    environment = dict(os.environ)
    environment.pop("RPE_SDC_VIEWS", None)
    environment.update({
        "SIGNOFF_MODE": mode,
        "REPORT_LEVEL": level,
        "REPORT_CORNER": corner,
        "REPORT_LIBS": " ".join(os.path.abspath(path) for path in libs[corner]),
        "REPORT_PATHS": str(options.paths),
        "REPORT_LISTED": str(options.listed),
        "REPORT_SDC_ON_WIRES": "1" if options.sdc_on_wires else "0",
        "REPORT_FOLDER": os.path.abspath(os.path.join(options.out, level, f"{mode}_{corner}")),
    })
    pins = options.through_bank if level == "rpe_bank" else options.through_top
    if pins:
        environment["REPORT_THROUGH"] = " ".join(pins)
    if level == "rpe_bank":
        environment.update({
            "REPORT_NETLISTS": os.path.abspath(options.bank_netlist),
            "REPORT_SDC": os.path.abspath(options.bank_sdc),
            "REPORT_SPEF": os.path.abspath(bank_spef),
            "REPORT_BLOCK": "",
            "REPORT_BLOCK_SPEF": "",
            "REPORT_COPIES": "0",
        })
    else:
        environment.update({
            "REPORT_NETLISTS": f"{os.path.abspath(options.top_netlist)} {os.path.abspath(options.bank_netlist)}",
            "REPORT_SDC": os.path.abspath(options.top_sdc),
            "REPORT_SPEF": os.path.abspath(options.top_spef.format(corner=corner)),
            "REPORT_BLOCK": "rpe_bank",
            "REPORT_BLOCK_SPEF": os.path.abspath(bank_spef),
            "REPORT_COPIES": str(options.copies),
        })
    return environment


def run_job(options, level, mode, corner, libs):
    environment = job_setup(options, level, mode, corner, libs)
    folder = environment["REPORT_FOLDER"]
    os.makedirs(folder, exist_ok=True)
    log_path = os.path.join(folder, "sta.log")
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(shlex.split(options.timer) + [SCRIPT], stdout=log, stderr=subprocess.STDOUT,
                                    cwd=options.root, env=environment, timeout=options.timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = f"timeout after {options.timeout} s"
    return level, mode, corner, code, log_path, time.time() - start


def parse(options, level, mode, corner, code, log_path):
    name = f"{level} {mode} {corner}"
    text = open(log_path, errors="replace").read()
    results = {}
    latency = {}
    through = {}
    for line in text.splitlines():
        if not line.startswith("report: "):
            continue
        words = line.split()[1:]
        if words[0] == "latency":
            latency[words[1]] = words[2:]
        elif words[0] == "through":
            through[words[1]] = words[2:]
        else:
            results[words[0]] = words[1:]
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if code != 0 or "done" not in results:
        reason = errors[0] if errors else (text.strip().splitlines() or ["empty log"])[-1]
        return None, f"{name}: no result (exit {code}): {reason}; log {log_path}"
    for key, size in FIELDS.items():
        if key not in results or (size is not None and len(results[key]) != size):
            return None, f"{name}: result '{key}' missing or malformed in {log_path}"
    try:
        figures = {key: [float(value) for value in results[key]] for key in ("unannotated", "setup", "hold", "paths", "ports")}
        for key in ("slew", "capacitance", "fanout"):
            values = results[key]
            if values == ["none", "0"]:
                figures[key] = None
            elif len(values) == 3:
                figures[key] = [float(value) for value in values]
            else:
                raise ValueError(key)
        figures["latency"] = {clock: [float(value) for value in values] for clock, values in latency.items()}
    except ValueError as error:
        return None, f"{name}: unparsed result ({error}) in {log_path}"
    if level == "rpe_top":
        if len(results.get("edge", [])) != 2:
            return None, f"{name}: no slack through the banks' ports in {log_path}"
        try:
            figures["edge"] = [float(value) for value in results["edge"]]
        except ValueError:
            return None, f"{name}: unparsed slack through the banks' ports in {log_path}"
    pins = options.through_bank if level == "rpe_bank" else options.through_top
    absent = [pin for pin in pins if through.get(pin, ["missing"])[0] == "missing"]
    if absent:
        return None, f"{name}: no pin {absent[0]} for the slack through it, log {log_path}"
    figures["through"] = through
    if figures["paths"][0] < 1:
        return None, f"{name}: no constrained path in {log_path}"
    if "clk" not in figures["latency"]:
        return None, f"{name}: no clock latency of clk in {log_path}"
    missing = int(figures["unannotated"][0])
    strays = re.findall(r"^Warning \d+: \S+\.spef line \d+.*$", text, re.M)
    if missing or strays:
        first = re.search(r"^timing_reports: no parasitics at (\S+)", text, re.M)
        return None, (f"{name}: {missing} loaded drivers without parasitics"
                      f"{' (such as ' + first.group(1) + ')' if first else ''}, "
                      f"{len(strays)} parasitic lines that match nothing; log {log_path}")
    return figures, None


def limit_cell(figures):
    return "-" if figures is None else f"{int(figures[2])}"


def table(rows):
    head = ["level", "mode", "corner", "setup WNS", "setup TNS", "setup viol", "hold WNS", "hold TNS",
            "hold viol", "slew viol", "cap viol", "fanout viol", "clk latency", "clk skew", "port skew"]
    widths = [max(len(head[index]), *(len(row[index]) for row in rows)) for index in range(len(head))]
    lines = ["| " + " | ".join(cell.ljust(widths[index]) for index, cell in enumerate(head)) + " |",
             "|" + "|".join("-" * (width + 2) for width in widths) + "|"]
    for row in rows:
        lines.append("| " + " | ".join(cell.rjust(widths[index]) if index > 2 else cell.ljust(widths[index])
                                       for index, cell in enumerate(row)) + " |")
    return lines


def pin_list(path):
    if not path:
        return []
    with open(path) as handle:
        pins = handle.read().split()
    if not pins:
        raise SystemExit(f"timing_reports: {path} names no pin")
    return pins


def run(options):
    start = time.time()
    options.through_bank = pin_list(options.through_bank)
    options.through_top = pin_list(options.through_top)
    report = ["timing reports of every level, mode and corner, written by make timing-reports"]
    report.append("constraints: " + ("read after the parasitics" if options.sdc_on_wires else "read before the parasitics"))
    inputs = [options.bank_netlist] + [options.bank_spef.format(corner=corner) for corner in CORNERS]
    if "rpe_bank" in options.levels:
        inputs.append(options.bank_sdc)
    if "rpe_top" in options.levels:
        inputs += [options.top_netlist, options.top_sdc]
        inputs += [options.top_spef.format(corner=corner) for corner in CORNERS]
    inputs += options.register_files
    libraries = {"SS": options.libs_ss + options.register_files, "FF": options.libs_ff + options.register_files}
    missing = [path for path in inputs + libraries["SS"] + libraries["FF"] if not os.path.isfile(path)]

    def finish(passed, notes):
        report.extend(notes)
        report.append(f"time: {time.time() - start:.0f} s")
        report.append(f"timing reports: {'PASS' if passed else 'FAIL'}")
        os.makedirs(options.out, exist_ok=True)
        with open(os.path.join(options.out, "summary.txt"), "w") as handle:
            handle.write("\n".join(report) + "\n")
        print("\n".join(report))
        return 0 if passed else 1

    if missing:
        return finish(False, [f"missing file: {path}" for path in missing])

    report.append("")
    report.append("inputs (sha256, first 16 digits):")
    report += [f"  {digest(path)}  {path}" for path in inputs]
    libs = {corner: mended_libs(paths, os.path.join(options.out, "liberty", corner))
            for corner, paths in libraries.items()}

    jobs = [(level, mode, corner) for level in ("rpe_top", "rpe_bank")
            if level in options.levels for mode in MODES for corner in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(run_job, options, *job, libs) for job in jobs]
        results = {future.result()[:3]: future.result() for future in futures}

    passed = True
    rows = []
    notes = []
    for level in [level for level in LEVELS if level in options.levels]:
        for mode in MODES:
            for corner in CORNERS:
                _, _, _, code, log_path, seconds = results[(level, mode, corner)]
                figures, note = parse(options, level, mode, corner, code, log_path)
                if figures is None:
                    passed = False
                    notes.append(note)
                    rows.append([level, mode, corner] + ["-"] * 12)
                    continue
                setup, hold, clock, ports = figures["setup"], figures["hold"], figures["latency"]["clk"], figures["ports"]
                rows.append([level, mode, corner, f"{setup[0]:.1f}", f"{setup[1]:.1f}", f"{int(setup[2])}",
                             f"{hold[0]:.1f}", f"{hold[1]:.1f}", f"{int(hold[2])}",
                             limit_cell(figures["slew"]), limit_cell(figures["capacitance"]),
                             limit_cell(figures["fanout"]), f"{clock[3]:.1f}-{clock[4]:.1f}",
                             f"{clock[5]:.1f}", f"{ports[5]:.1f}"])
                limits = []
                if "edge" in figures:
                    limits.append(f"through the banks' ports setup {figures['edge'][0]:.1f} hold {figures['edge'][1]:.1f}")
                for key, unit in (("slew", "ps"), ("capacitance", "fF"), ("fanout", "")):
                    values = figures[key]
                    limits.append(f"{key} no limit" if values is None else
                                  f"worst {key} {values[0]:.1f} of {values[1]:.1f}{' ' + unit if unit else ''}")
                limits += [f"{name} latency {values[3]:.1f}-{values[4]:.1f} skew {values[5]:.1f}"
                           for name, values in figures["latency"].items() if name != "clk"]
                notes.append(f"{level} {mode} {corner}: {', '.join(limits)}")
                for pin, values in figures["through"].items():
                    notes.append(f"{level} {mode} {corner}: through {pin} setup {values[0]} hold {values[1]}")
                notes.append(f"{level} {mode} {corner}: {seconds:.0f} s")

    report.append("")
    report += ["Times are in ps. WNS is the worst slack, positive where every path meets. Latency and skew give",
               "the range and spread of the clock arrival at the register clock pins, taken midway between early",
               "and late. Port skew is that spread over the bank's port registers, of all eight copies in rpe_top.",
               "A limit column counts violations and shows '-' where no limit is set. The worst slew and",
               "capacitance and their limits follow the table."]
    report.append(ESTIMATE)
    report.append("")
    report += table(rows)
    report.append("")
    report.append(f"reports: {options.out}/LEVEL/MODE_CORNER/")
    return finish(passed, notes)


def excerpt(options):
    summary = os.path.join(options.out, "summary.txt")
    if not os.path.isfile(summary):
        print(f"missing file: {summary}")
        return 1
    text = open(summary).read()
    if not text.rstrip().endswith("timing reports: PASS"):
        print(f"{summary} does not end in a pass, so nothing is copied")
        return 1
    rows = re.findall(r"^\| rpe_\S+ +\| \S+ +\| \S+ +\| +-?\d", text, re.M)
    if len(rows) != len(LEVELS) * len(MODES) * len(CORNERS):
        print(f"{summary} has {len(rows)} results, not one for every level, mode and corner")
        return 1
    os.makedirs(options.excerpts, exist_ok=True)
    source = "written by make timing-excerpts from the output of make timing-reports"
    with open(os.path.join(options.excerpts, "summary.txt"), "w") as handle:
        lines = [line for line in text.splitlines()
                 if not re.match(r"^(\S+ \S+ \S+: \d+ s|reports: .*|time: \d+ s)$", line)]
        handle.write(source + "\n" + "\n".join(lines[1:]) + "\n")
    for level in LEVELS:
        lines = [f"{level}: worst paths of each clock pair and path group, {source}", ""]
        seen = {}
        for mode in MODES:
            for corner in CORNERS:
                path = os.path.join(options.out, level, f"{mode}_{corner}", "worst.txt")
                if not os.path.isfile(path):
                    print(f"missing file: {path}")
                    return 1
                kept = []
                count = {}
                paths = set()
                for line in open(path).read().splitlines():
                    words = line.split()
                    if len(words) < 6:
                        print(f"unparsed line in {path}: {line}")
                        return 1
                    check, group = words[0], words[1]
                    key = (check, re.sub(r"\[\d+\]\.u_bank/", "[*].u_bank/", " ".join(words[3:])))
                    if key in paths or count.get((check, group), 0) >= options.per_group:
                        continue
                    paths.add(key)
                    count[(check, group)] = count.get((check, group), 0) + 1
                    kept.append(line)
                twin = next((name for name, block in seen.items() if block == kept and name[1] == corner), None)
                if twin:
                    lines.append(f"{mode} {corner}: the same paths and slacks as {twin[0]} {twin[1]}")
                    lines.append("")
                    continue
                seen[(mode, corner)] = kept
                lines.append(f"{mode} {corner}")
                lines += kept
                lines.append("")
        with open(os.path.join(options.excerpts, f"{level}.txt"), "w") as handle:
            handle.write("\n".join(lines).rstrip() + "\n")
    print(f"excerpts in {options.excerpts}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    runner = commands.add_parser("run")
    runner.add_argument("--root", default=".")
    runner.add_argument("--bank-netlist", required=True)
    runner.add_argument("--top-netlist", required=True)
    runner.add_argument("--bank-spef", required=True, help="path with {corner}")
    runner.add_argument("--top-spef", required=True, help="path with {corner}")
    runner.add_argument("--bank-sdc", required=True)
    runner.add_argument("--top-sdc", required=True)
    runner.add_argument("--libs-ss", nargs="+", required=True)
    runner.add_argument("--libs-ff", nargs="+", required=True)
    runner.add_argument("--register-files", nargs="+", required=True)
    runner.add_argument("--levels", nargs="+", choices=LEVELS, default=list(LEVELS))
    runner.add_argument("--copies", type=int, default=8)
    runner.add_argument("--paths", type=int, default=3)
    runner.add_argument("--listed", type=int, default=10)
    runner.add_argument("--timer", required=True)
    runner.add_argument("--sdc-on-wires", action="store_true",
                        help="read the constraints after the parasitics, as sign-off does")
    runner.add_argument("--jobs", type=int, default=3)
    runner.add_argument("--timeout", type=int, default=900)
    runner.add_argument("--through-bank", help="file of pins whose worst slack is reported, one a line")
    runner.add_argument("--through-top", help="file of pins whose worst slack is reported, one a line")
    runner.add_argument("--out", required=True)
    copier = commands.add_parser("excerpt")
    copier.add_argument("--out", required=True)
    copier.add_argument("--excerpts", required=True)
    copier.add_argument("--per-group", type=int, default=2)
    options = parser.parse_args()
    return run(options) if options.command == "run" else excerpt(options)


if __name__ == "__main__":
    sys.exit(main())
