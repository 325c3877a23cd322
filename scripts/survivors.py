#!/usr/bin/env python3

import argparse
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

UNITS = {
    "bank": {
        "top": "rpe_bank",
        "rtl": ["rpe_pkg.sv", "rpe_clock_gate.sv", "rpe_bank_request.sv", "rpe_bank_window.sv",
                "rpe_bank_direct.sv", "rpe_bank_bist.sv", "rpe_bank.sv"],
        "cuts": ["clock_gate_enable.sv", "sram_cut.sv", "assoc_cut.sv"],
        "miter": "bank_miter.sv",
    },
    "direct": {
        "top": "rpe_bank_direct",
        "rtl": ["rpe_pkg.sv", "rpe_clock_gate.sv", "rpe_bank_window.sv", "rpe_bank_direct.sv"],
        "cuts": ["clock_gate_enable.sv"],
        "miter": "direct_miter.sv",
    },
    "bist": {
        "top": "rpe_bank_bist",
        "rtl": ["rpe_clock_gate.sv", "rpe_bank_bist.sv"],
        "cuts": ["clock_gate_enable.sv"],
        "miter": "bist_miter.sv",
    },
    "receiver": {
        "top": "rpe_config_receiver",
        "rtl": ["rpe_pkg.sv", "rpe_sync.sv", "rpe_clock_gate.sv", "rpe_config_receiver.sv"],
        "cuts": ["clock_gate_enable.sv"],
        "miter": "receiver_miter.sv",
    },
}

STATUS = re.compile(r"^SBY\s.*DONE \((\w+), rc=(\d+)\)")


def run(command, log, cwd):
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"{command[0]} failed, see {log}")


def read_cases(path):
    cases = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        name, unit, patch, expect = fields[:4]
        parameters = dict(field.split("=", 1) for field in fields[4:])
        cases.append((name, unit, patch, expect, parameters))
    return cases


# both halves start from one power-up state, and the cuts are tied across the halves
def join_halves(source, target, initial_high, differing, same_when, probes):
    # the reader drives the open ends of the cuts with x, which would clash with the ties
    lines = []
    block = []
    for line in source.read_text().splitlines():
        if block or re.match(r"\s*cell \$buf ", line):
            block.append(line)
            if line.strip() == "end":
                tied = any(re.match(r"\s*connect \\A \d+'x+$", item) for item in block) and any(
                    re.match(r"\s*connect \\Y \\\S+\.cut_(observe_peer|read_peer|shared|own)$", item) for item in block)
                if not tied:
                    lines += block
                block = []
            continue
        lines.append(line)
    module_end = max(index for index, line in enumerate(lines) if line.strip() == "end")
    wires = {}
    for line in lines:
        match = re.match(r"\s*wire (?:width (\d+) )?(?:\w+ \d+ )*(\S+)$", line)
        if match:
            wires[match.group(2)] = int(match.group(1) or 1)

    added = []
    for name in sorted(wires):
        for suffix in ("cut_observe", "cut_read"):
            if name.startswith("\\gold.") and name.endswith("." + suffix):
                peer = "\\gate." + name[len("\\gold."):]
                if peer not in wires:
                    sys.exit(f"no counterpart for {name}")
                added.append(f"  connect {name}_peer {peer}")
                added.append(f"  connect {peer}_peer {name}")
        if name.startswith("\\gold.") and name.endswith(".cut_shared"):
            added.append(f"  connect \\gate.{name[len(chr(92) + 'gold.'):]} {name}")

    gold_state = []
    gate_state = []
    width = 0
    gold_kept = []
    gate_kept = []
    kept_width = 0
    unmatched = []
    cell = None
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("cell "):
            cell = {"width": 1, "q": None}
        elif cell is not None and stripped.startswith("parameter \\WIDTH "):
            cell["width"] = int(stripped.split()[-1])
        elif cell is not None and stripped.startswith("connect \\Q "):
            cell["q"] = stripped[len("connect \\Q "):]
        elif cell is not None and stripped == "end":
            signal = cell["q"]
            if signal and "\\gold." in signal:
                peer = signal.replace("\\gold.", "\\gate.")
                names = re.findall(r"\\gate\.\S+", peer)
                if all(item in wires for item in names):
                    gold_state.append(signal)
                    gate_state.append(peer)
                    width += cell["width"]
                    if differing is not None and not any(item[len("\\gate."):] in differing for item in names):
                        gold_kept.append(signal)
                        gate_kept.append(peer)
                        kept_width += cell["width"]
                else:
                    unmatched.append(signal)
            cell = None
    if unmatched:
        sys.exit("registers without a counterpart: " + ", ".join(unmatched[:10]))

    added += [
        "  wire \\survivors_initial",
        f"  wire width {width} \\survivors_gold_state",
        f"  wire width {width} \\survivors_gate_state",
        "  wire \\survivors_same_state",
        "  connect \\survivors_gold_state { " + " ".join(gold_state) + " }",
        "  connect \\survivors_gate_state { " + " ".join(gate_state) + " }",
        "  cell $initstate \\survivors_initstate",
        "    connect \\Y \\survivors_initial",
        "  end",
        "  cell $eq \\survivors_state_eq",
        "    parameter \\A_SIGNED 0",
        "    parameter \\B_SIGNED 0",
        f"    parameter \\A_WIDTH {width}",
        f"    parameter \\B_WIDTH {width}",
        "    parameter \\Y_WIDTH 1",
        "    connect \\A \\survivors_gold_state",
        "    connect \\B \\survivors_gate_state",
        "    connect \\Y \\survivors_same_state",
        "  end",
    ] + [line for index, name in enumerate(initial_high) for line in (
        f"  cell $assume \\survivors_initial_{index}",
        f"    connect \\A \\gold.{name}",
        "    connect \\EN \\survivors_initial",
        "  end",
    )] + [
        "  cell $assume \\survivors_state_assume",
        "    connect \\A \\survivors_same_state",
        "    connect \\EN \\survivors_initial",
        "  end",
    ]
    # helper invariant, proved with the ports: registers outside the given list never differ
    if differing is not None:
        added += [
            f"  wire width {kept_width} \\survivors_gold_kept",
            f"  wire width {kept_width} \\survivors_gate_kept",
            "  wire \\survivors_same_kept",
            "  connect \\survivors_gold_kept { " + " ".join(gold_kept) + " }",
            "  connect \\survivors_gate_kept { " + " ".join(gate_kept) + " }",
            "  cell $eq \\survivors_kept_eq",
            "    parameter \\A_SIGNED 0",
            "    parameter \\B_SIGNED 0",
            f"    parameter \\A_WIDTH {kept_width}",
            f"    parameter \\B_WIDTH {kept_width}",
            "    parameter \\Y_WIDTH 1",
            "    connect \\A \\survivors_gold_kept",
            "    connect \\B \\survivors_gate_kept",
            "    connect \\Y \\survivors_same_kept",
            "  end",
            "  cell $assert \\survivors_kept_assert",
            "    connect \\A \\survivors_same_kept",
            "    connect \\EN 1'1",
            "  end",
        ]
    # probes hand internal registers of both halves to the miter's helper assertions
    for name in probes:
        for half in ("gold", "gate"):
            if f"\\{half}.{name}" not in wires or f"\\probe_{half}_{name}" not in wires:
                sys.exit(f"no probe for {half}.{name}")
            added.append(f"  connect \\probe_{half}_{name} \\{half}.{name}")

    # and none differ while the given miter signal is high
    if same_when:
        added += [
            "  cell $assert \\survivors_same_when_assert",
            "    connect \\A \\survivors_same_state",
            f"    connect \\EN \\{same_when}",
            "  end",
        ]
    target.write_text("\n".join(lines[:module_end] + added + lines[module_end:]) + "\n")
    return width, len(gold_state)


# With one clock, a gated flop loads at an edge exactly when the gate's enable was high
# before it, so each flop behind a gate cell becomes an enable flop on the free clock.
def enable_gates(path):
    lines = path.read_text().splitlines()
    output = []
    gates = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("attribute \\blackbox") or (line.startswith("module ") and "ICGx1" in line):
            while output and output[-1].startswith("attribute "):
                output.pop()
            while lines[index] != "end":
                index += 1
            index += 1
            continue
        if re.match(r"\s*cell \\ICGx1_ASAP7_75t_R ", line):
            while output and output[-1].strip().startswith("attribute "):
                output.pop()
            ports = {}
            index += 1
            while lines[index].strip() != "end":
                port, signal = lines[index].strip()[len("connect \\"):].split(" ", 1)
                ports[port] = signal
                index += 1
            index += 1
            gates[ports["GCLK"]] = ports
            continue
        output.append(line)
        index += 1

    wires = []
    added = []
    enables = {}
    for number, (gated, ports) in enumerate(sorted(gates.items())):
        enables[gated] = (ports["CLK"], f"\\survivors_enable_{number}")
        wires.append(f"  wire \\survivors_enable_{number}")
        added += [f"  cell $or \\survivors_enable_or_{number}",
                  "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0", "    parameter \\A_WIDTH 1",
                  "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
                  f"    connect \\A {ports['ENA']}", f"    connect \\B {ports['SE']}",
                  f"    connect \\Y \\survivors_enable_{number}", "  end"]

    result = []
    cell = None
    converted = 0
    for line in output:
        stripped = line.strip()
        if stripped.startswith("cell "):
            cell = [line]
            continue
        if cell is not None:
            cell.append(line)
            if stripped != "end":
                continue
            kind = cell[0].split()[1]
            clock = [item.strip()[len("connect \\CLK "):] for item in cell if item.strip().startswith("connect \\CLK ")]
            used = [item for item in cell if item.strip().startswith("connect ")
                    and item.split(None, 2)[2] in gates and not item.strip().startswith("connect \\CLK ")]
            if used or (clock and clock[0] in gates and kind != "$dff"):
                sys.exit(f"gated clock used outside a flop clock: {cell[0].strip()}")
            if clock and clock[0] in gates:
                free, enable = enables[clock[0]]
                cell[0] = cell[0].replace("cell $dff ", "cell $dffe ", 1)
                cell = [item.replace(f"connect \\CLK {clock[0]}", f"connect \\CLK {free}") for item in cell]
                cell[1:1] = ["    parameter \\EN_POLARITY 1"]
                cell[-1:-1] = [f"    connect \\EN {enable}"]
                converted += 1
            result += cell
            cell = None
            continue
        result.append(line)
    # the reader wants a wire declared before its first use
    module_start = next(number for number, line in enumerate(result) if line.startswith("module ")) + 1
    module_end = max(number for number, line in enumerate(result) if line == "end")
    path.write_text("\n".join(result[:module_start] + wires + result[module_start:module_end] + added
                              + result[module_end:]) + "\n")
    return converted


def prove(case, rtl, inputs, work, engine, timeout):
    name, unit_name, patch, expect, parameters = case
    unit = UNITS[unit_name]
    folder = work / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    start = time.monotonic()

    for half in ("gold", "gate"):
        copy = folder / half / "rtl"
        shutil.copytree(rtl, copy)
        if half == "gate" and patch != "-":
            run(["patch", "-p0", "-i", str((inputs / patch).resolve())], folder / "patch.log", folder / half)
        files = [str(copy / item) for item in unit["rtl"]] + [str((inputs / item).resolve()) for item in unit["cuts"]]
        script = (f"read_slang --top {unit['top']} --single-unit {' '.join(files)}; hierarchy -top {unit['top']}; "
                  f"proc; flatten; opt_clean; rename {unit['top']} {half}_unit; write_rtlil {half}.il")
        run(["yosys", "-q", "-l", f"{half}.log", "-p", script], folder / f"{half}.out", folder)
        enable_gates(folder / f"{half}.il")

    options = {key: value for key, value in parameters.items() if key.islower()}
    miter_file = options.get("miter", unit["miter"])
    miter = Path(miter_file).stem
    settings = "".join(f"chparam -set {key} {value} {miter}; " for key, value in parameters.items() if not key.islower())
    mode = options.get("mode", "prove")
    depth = f"depth {options['depth']}\n" if "depth" in options else ""
    engine = options.get("engine", engine).replace("_", " ")
    script = (f"read_rtlil gold.il; read_rtlil gate.il; read_verilog -sv -formal {(inputs / miter_file).resolve()}; "
              f"{settings}hierarchy -top {miter}; proc; flatten; write_rtlil miter.il")
    run(["yosys", "-q", "-l", "miter.log", "-p", script], folder / "miter.out", folder)
    initial_high = [item for item in options.get("initial", "").split(",") if item]
    differing = options["differing"].split(",") if "differing" in options else None
    width, registers = join_halves(folder / "miter.il", folder / "joined.il", initial_high, differing,
                                   options.get("same_when", ""),
                                   [item for item in options.get("probes", "").split(",") if item])

    (folder / "proof.sby").write_text(
        f"[options]\nmode {mode}\n{depth}"
        f"[engines]\n{engine}\n"
        "[script]\nread_rtlil joined.il\nsetundef -undriven -anyseq\nprep -top " + miter + "\n"
        f"[files]\n{folder / 'joined.il'}\n")
    result = subprocess.run(["timeout", str(timeout), "sby", "-f", "proof.sby"], cwd=folder,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (folder / "sby.out").write_text(result.stdout)
    verdict = "UNDECIDED"
    for line in result.stdout.splitlines():
        match = STATUS.match(line)
        if match:
            verdict = match.group(1)
    seconds = time.monotonic() - start
    wanted = {"pass": "PASS", "fail": "FAIL"}[expect]
    outcome = "ok" if verdict == wanted else "MISMATCH"
    return (f"{name:<22} {unit_name:<9} {' '.join(f'{k}={v}' for k, v in parameters.items()) or '-':<30} "
            f"state {width:>5} bits in {registers:>4} registers  {verdict:<9} expected {wanted:<5} "
            f"{seconds:6.1f} s  {outcome}"), outcome == "ok"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--inputs", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--only", default="")
    parser.add_argument("--engine", default="abc pdr")
    parser.add_argument("--timeout", type=int, default=240)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--report", default="")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    inputs = Path(arguments.inputs)
    cases = [case for case in read_cases(arguments.cases) if not arguments.only or case[0] == arguments.only]
    if not cases:
        sys.exit("no cases")
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda case: prove(case, Path(arguments.rtl), inputs, work, arguments.engine,
                                                   arguments.timeout), cases))
    lines = [line for line, _ in results]
    passed = all(good for _, good in results)
    lines.append("survivors: " + ("PASS" if passed else "FAIL"))
    print("\n".join(lines))
    if arguments.report:
        Path(arguments.report).write_text("\n".join(lines) + "\n")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
