#!/usr/bin/env python3

import argparse
import json
import os
import sys


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(args):
    folder = os.path.dirname(os.path.abspath(args.out))
    libs = [os.path.realpath(lib) for lib in args.libs.split()]
    lines = [
        "input_paths:",
        f"  - ['{os.path.relpath(args.golden, folder)}']",
        f"  - ['{os.path.relpath(args.candidate, folder)}']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libs)}",
        "registers: paired" if args.mode == "paired" else f"mode: {args.mode}",
        f"clock: {quoted(args.clock)}",
    ]
    if args.hold:
        held = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.hold))
        lines.append(f"constants: {{{held}}}")
    lines += [
        "max_reported_differences: 100000",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# A register's point is NAME:PIN, where the pin is the checker's word for it.
REGISTER_PINS = {"data": "D"}


def write_points(args):
    with open(args.report) as handle:
        report = json.load(handle)
    comparison = report.get("comparison", {})
    if report.get("exit_code") not in (0, 1):
        sys.exit(f"eco_diff.py: the comparison ended {report.get('verdict')}: {report.get('why')}")
    if comparison.get("differences_truncated") or \
            comparison.get("compare_points_compared") != comparison.get("compare_points_comparable"):
        sys.exit("eco_diff.py: not every point was compared")
    lines = []
    for difference in comparison.get("differences", []):
        point = difference["candidate"]
        if ":" in point:
            register, pin = point.rsplit(":", 1)
            if pin not in REGISTER_PINS:
                sys.exit(f"eco_diff.py: {register} differs at its {pin} pin, which the ECO does not rewire")
            lines.append(f"register {register} {REGISTER_PINS[pin]}")
        else:
            lines.append(f"point {point}")
    with open(args.out, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))
    print(f"eco_diff.py: {len(lines)} points differ")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
job = commands.add_parser("job", help="write the job that compares two netlists register by register")
job.add_argument("--out", required=True)
job.add_argument("--golden", required=True)
job.add_argument("--candidate", required=True)
job.add_argument("--top", required=True)
job.add_argument("--libs", required=True)
job.add_argument("--clock", nargs="+", required=True)
job.add_argument("--hold", nargs="*", default=[], help="inputs held, as NAME=VALUE")
job.add_argument("--mode", choices=["paired", "replace"], default="paired",
                 help="registers paired by name, or the layout's power-up taken as one of the golden's")
job.add_argument("--threads", type=int, default=4)
job.add_argument("--wall", type=int, default=1800)
points = commands.add_parser("points", help="list the points that differ, from the report")
points.add_argument("--report", required=True)
points.add_argument("--out", required=True)
arguments = parser.parse_args()
{"job": write_job, "points": write_points}[arguments.command](arguments)
