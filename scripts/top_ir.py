#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

SUPPLY = 0.7
TOP_LIMIT_PCT = 1.6
TOTAL_LIMIT_PCT = 3.0
PEAK_SCALE = 1.25


def drops(path, net):
    """Per instance, the worst drop in volts of a solver's voltage file."""
    worst = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = SUPPLY - volts if net == "VDD" else volts
            name = row["Instance"].replace("\\", "")
            worst[name] = max(worst.get(name, 0.0), drop)
    if not worst:
        raise ValueError(f"{path} holds no voltages")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="folder of the top's VDD and VSS voltage files")
    parser.add_argument("--bank-voltages", required=True,
                        help="the bank's own VDD voltage file; the VSS one is taken beside it")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failed = False
    for net in ("VDD", "VSS"):
        top = drops(os.path.join(args.top, f"{net}.voltage.csv"), net)
        banks = {name: drop for name, drop in top.items() if re.fullmatch(r"g_bank\[\d\]\.u_bank", name)}
        if len(banks) != 8:
            raise ValueError(f"{net}: found {len(banks)} bank copies in the top's voltages, not 8")
        cells = max(drop for name, drop in top.items() if name not in banks)

        # The bank's own map counts from ideal M6 pins, so its worst cell is
        # added to the top's drop at each copy's pins.
        folder, name = os.path.split(args.bank_voltages)
        bank_file = os.path.join(folder, name.replace("VDD", net))
        inside = None
        if os.path.exists(bank_file):
            inside = max(drops(bank_file, net).values())
        else:
            lines.append(f"{net}: the bank's own drop is missing ({bank_file}), so the total is not judged")
            failed = True

        lines.append(f"{net}: worst top cell {100 * cells / SUPPLY:.2f}% at peak (limit {TOP_LIMIT_PCT}%)")
        if 100 * cells / SUPPLY > TOP_LIMIT_PCT:
            failed = True
        lines.append(f"{net}: bank    top at peak   bank at peak   total at {PEAK_SCALE} x peak")
        for name in sorted(banks):
            top_pct = 100 * banks[name] / SUPPLY
            verdict = "ok" if top_pct <= TOP_LIMIT_PCT else "OVER"
            if inside is None:
                lines.append(f"{net}: {name:15s} {top_pct:6.2f}% {verdict:4s}        -              -")
                failed |= verdict != "ok"
                continue
            inside_pct = 100 * inside / SUPPLY
            total_pct = PEAK_SCALE * (top_pct + inside_pct)
            total_verdict = "ok" if total_pct <= TOTAL_LIMIT_PCT else "OVER"
            lines.append(f"{net}: {name:15s} {top_pct:6.2f}% {verdict:4s} {inside_pct:10.2f}% "
                         f"{total_pct:11.2f}% {total_verdict}")
            failed |= verdict != "ok" or total_verdict != "ok"

    lines.append("FAIL" if failed else "PASS")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(args.report, "w") as handle:
        handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"top_ir: {error}", file=sys.stderr)
        sys.exit(1)
