#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

import netlist

PERIOD_NS = 10.0
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
FALLING_SCAN_FLOP = re.compile(r"^SDFL\w*_ASAP7_75t_\w+$")
LATCH = re.compile(r"^(DLL|DHL)\w*_ASAP7_75t_\w+$")
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")


class ChainError(Exception):
    pass


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inversions = 0
        self.lockups = 0
        self.flops = []


def cell_ports(paths):
    directions = netlist.read_ports(paths)
    if not directions:
        raise ChainError("no cell models found for pin directions")
    return directions


def ports_of(cell, cells, modules):
    if cell in modules:
        return modules[cell]
    if cell in cells:
        return cells[cell]
    plain = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
    if plain in cells:
        return cells[plain]
    raise ChainError(f"no model for cell {cell}")


class Tracer:
    def __init__(self, modules, cells, in_port, out_port):
        self.modules = modules
        self.cells = cells
        self.in_port = in_port
        self.out_port = out_port
        self.done = {}
        self.spares = {}

    def drivers(self, module):
        found = {}
        for instance in module.instances:
            ports = ports_of(instance.cell, self.cells, self.modules)
            for pin, bits in instance.pins.items():
                if pin not in ports.directions:
                    raise ChainError(f"{module.name}: {instance.cell} has no pin {pin}")
                if ports.directions[pin] != "output":
                    continue
                names = ports.bits(pin)
                if len(names) != len(bits):
                    raise ChainError(f"{module.name}: {instance.name}.{pin} connects {len(bits)} bits to {len(names)}")
                for name, bit in zip(names, bits):
                    if bit in found:
                        raise ChainError(f"{module.name}: net {bit} has two drivers")
                    found[bit] = (instance, name)
        return found

    def chains(self, name):
        """Chains of a module by index, traced from each scan output bit."""
        if name in self.done:
            return self.done[name]
        module = self.modules[name]
        if self.out_port not in module.directions or self.in_port not in module.directions:
            raise ChainError(f"{name} has no {self.in_port} or {self.out_port} port")
        drivers = self.drivers(module)
        aliases = dict(module.assigns)
        inputs = set()
        for port, direction in module.directions.items():
            if direction == "input":
                inputs.update(module.bits(port))

        chains = {}
        visited = set()
        for out_bit in module.bits(self.out_port):
            index = int(re.search(r"\[(\d+)\]$", out_bit).group(1)) if "[" in out_bit else 0
            chain = Chain(index)
            net = out_bit
            while True:
                if net in aliases:
                    net = aliases[net]
                    continue
                if net in inputs:
                    expected = f"{self.in_port}[{index}]" if "[" in out_bit else self.in_port
                    if net != expected:
                        raise ChainError(f"{name} chain {index} starts at {net}, not at {expected}")
                    break
                if net.startswith("1'b"):
                    raise ChainError(f"{name} chain {index} is tied to {net}, {len(chain.flops)} flops before its output")
                if net not in drivers:
                    raise ChainError(f"{name} chain {index}: net {net} has no driver")
                instance, pin = drivers[net]
                cell = instance.cell
                if BUFFER.match(cell):
                    net = single(instance, "A", name)
                elif INVERTER.match(cell):
                    chain.inversions += 1
                    net = single(instance, "A", name)
                elif SCAN_FLOP.match(cell) and pin == "QN":
                    if instance.name in visited:
                        raise ChainError(f"{name} chain {index} meets {instance.name} twice")
                    visited.add(instance.name)
                    chain.length += 1
                    chain.inversions += 1
                    chain.flops.append(instance.name)
                    net = single(instance, "SI", name)
                elif FALLING_SCAN_FLOP.match(cell):
                    raise ChainError(f"{name} chain {index} holds the falling-edge scan flop {instance.name}")
                elif LATCH.match(cell) and pin == "Q":
                    chain.lockups += 1
                    net = single(instance, "D", name)
                elif cell in self.modules:
                    inner = self.chains(cell)
                    position = re.search(r"\[(\d+)\]$", pin)
                    if not pin.startswith(self.out_port) or not position:
                        raise ChainError(f"{name} chain {index} enters {instance.name} at {pin}")
                    part = inner[int(position.group(1))]
                    chain.length += part.length
                    chain.inversions += part.inversions
                    chain.lockups += part.lockups
                    chain.flops.append(f"{instance.name} chain {part.index} ({part.length})")
                    sub = self.modules[cell]
                    bits = dict(zip(sub.bits(self.in_port), instance.pins.get(self.in_port, [])))
                    in_bit = f"{self.in_port}[{part.index}]"
                    if in_bit not in bits:
                        raise ChainError(f"{name}: {instance.name}.{in_bit} is not connected")
                    net = bits[in_bit]
                else:
                    raise ChainError(f"{name} chain {index} is broken: {net} is driven by "
                                     f"{cell} {instance.name} pin {pin}")
            chain.flops.reverse()
            chains[index] = chain

        # Spare flops stay off the chains, with their inputs tied.
        scan_flops = [i.name for i in module.instances if SCAN_FLOP.match(i.cell) or FALLING_SCAN_FLOP.match(i.cell)]
        spares = [flop for flop in scan_flops if flop.startswith("spare_")]
        chained = [flop for flop in spares if flop in visited]
        if chained:
            raise ChainError(f"{name}: the spare flop {chained[0]} is on a chain")
        self.spares[name] = len(spares)
        left_out = [flop for flop in scan_flops if flop not in visited and flop not in spares]
        if left_out:
            raise ChainError(f"{name}: {len(left_out)} of {len(scan_flops)} scan flops are on no chain, "
                             f"such as {left_out[0]}")
        self.done[name] = chains
        return chains


def single(instance, pin, module):
    bits = instance.pins.get(pin)
    if not bits or len(bits) != 1:
        raise ChainError(f"{module}: {instance.name} pin {pin} is not connected")
    return bits[0]


def pattern(chain, length):
    """A walking one, alternating bits and a code of the chain's own, so
    that two chains swapped or joined differ."""
    bits = [0] * 8 + [1] + [0] * 8 + [1, 0] * 16 + [1] * 8 + [0] * 4
    code = [(chain >> bit) & 1 for bit in range(8)]
    bits += code + [1 - bit for bit in code]
    return (bits * (length // len(bits) + 1))[:length]


def bench(top, module, chains, clocks, holds, in_port, out_port, cycles, patterns):
    width = len(module.bits(in_port))
    lines = ["`timescale 1ns/1ps", "module scan_bench;"]
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        size = len(module.bits(port))
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} [{size - 1}:0] {port};" if port in module.widths else f"  {kind} {port};")
        connections.append(f".{port}({port})")
    lines.append(f"  logic shift_clock = 0;")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append(f"  always #{PERIOD_NS / 2} shift_clock = ~shift_clock;")
    for clock in clocks:
        lines.append(f"  assign {clock} = shift_clock;")
    for index in sorted(chains):
        text = "".join(str(bit) for bit in reversed(patterns[index]))
        lines.append(f"  localparam bit [{len(text) - 1}:0] PATTERN_{index} = {len(text)}'b{text};")
    lines.append("  initial begin")
    for port in module.ports:
        if module.directions[port] != "input" or port in clocks or port == in_port:
            continue
        value = holds.get(port, 0)
        lines.append(f"    {port} = '{value};")
    lines.append(f"    {in_port} = '0;")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    for index in sorted(chains):
        target = f"{in_port}[{index}]" if width > 1 or in_port in module.widths else in_port
        lines.append(f"      {target} = cycle < {len(patterns[index])} ? PATTERN_{index}[cycle] : 1'b0;")
    lines.append(f"      #{PERIOD_NS - 1};")
    lines.append(f"      $display(\"shift %0d %b\", cycle, {out_port});")
    lines.append(f"      @(negedge shift_clock);")
    lines.append("    end")
    lines.append(f"    $display(\"shift done %0d\", {cycles});")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def compare(chains, patterns, log_text, width, report):
    samples = {}
    for match in re.finditer(r"^shift (\d+) ([01xXzZ]+)\s*$", log_text, re.M):
        samples[int(match.group(1))] = match.group(2)
    done = re.search(r"^shift done (\d+)", log_text, re.M)
    if not done:
        report.append("the simulation ended before its last cycle")
        return False
    cycles = int(done.group(1))
    missing = [cycle for cycle in range(cycles) if cycle not in samples or len(samples[cycle]) != width]
    if missing:
        report.append(f"{len(missing)} cycles have no sample of {width} bits, the first {missing[0]}")
        return False

    passed = True
    for index in sorted(chains):
        chain = chains[index]
        polarity = chain.inversions % 2
        bits = patterns[index]
        observed = [samples[cycle][width - 1 - index] for cycle in range(cycles)]
        compared = 0
        wrong = []
        # the bit shifted in before edge c leaves after the chain's last flop takes it
        for offset, bit in enumerate(bits):
            cycle = offset + chain.length - 1
            if cycle >= cycles:
                break
            expected = str(bit ^ polarity)
            compared += 1
            if observed[cycle] != expected:
                wrong.append(cycle)
        found = measured(observed, bits)
        seen = f"; the pattern is seen after {found[0]} cycles, {'inverted' if found[1] else 'true'}" if found else ""
        if wrong or compared < len(bits):
            passed = False
            report.append(f"chain {index}: FAIL, {len(wrong)} of {compared} bits wrong (first at cycle {wrong[0] if wrong else '-'}), "
                          f"expected after {chain.length} cycles, {'inverted' if polarity else 'true'}{seen}")
        else:
            report.append(f"chain {index}: pass, {chain.length} flops, {chain.lockups} lockup latches, "
                          f"{'inverted' if polarity else 'true'}, {compared} bits compared")
    return passed


def measured(observed, bits):
    """Where the pattern really comes out, for the report of a failing chain."""
    for delay in range(1, len(observed) - len(bits) + 2):
        for polarity in (0, 1):
            window = observed[delay - 1:delay - 1 + len(bits)]
            if window == [str(bit ^ polarity) for bit in bits]:
                return delay, polarity
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then those of its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True, help="cell models made by sim_cells.py")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held through the shift")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    start = time.time()
    report = [f"scan shift of {options.top} at {1000 / PERIOD_NS:.0f} MHz", f"netlists: {' '.join(options.netlist)}"]

    def finish(passed, reason=None):
        if reason:
            report.append(reason)
        report.append(f"time: {time.time() - start:.0f} s")
        report.append(f"scan shift {options.top}: {'PASS' if passed else 'FAIL'}")
        os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
        with open(options.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
        print("\n".join(report))
        return 0 if passed else 1

    for path in options.netlist + [options.cells] + options.models:
        if not os.path.isfile(path):
            return finish(False, f"missing file: {path}")

    try:
        modules = {}
        for path in options.netlist:
            modules.update(netlist.read(path))
        if options.top not in modules:
            return finish(False, f"no module {options.top} in the netlists")
        cells = cell_ports([options.cells] + options.models)
        tracer = Tracer(modules, cells, options.scan_in, options.scan_out)
        chains = tracer.chains(options.top)
    except (netlist.NetlistError, ChainError) as error:
        return finish(False, f"chains: {error}")

    top = modules[options.top]
    holds = {}
    for item in options.hold:
        port, _, value = item.partition("=")
        if port not in top.directions or value not in ("0", "1"):
            return finish(False, f"cannot hold {item}")
        holds[port] = int(value)
    for clock in options.clocks:
        if top.directions.get(clock) != "input":
            return finish(False, f"no clock input {clock}")
    if not chains or min(chain.length for chain in chains.values()) == 0:
        return finish(False, "a chain holds no flop")

    for index in sorted(chains):
        chain = chains[index]
        report.append(f"traced chain {index}: {chain.length} flops, {chain.inversions} inversions, "
                      f"{chain.lockups} lockup latches, from {chain.flops[0]} to {chain.flops[-1]}")
    for name, count in sorted(tracer.spares.items()):
        if count:
            report.append(f"spare flops off the chains in {name}: {count}")
    longest = max(chain.length for chain in chains.values())
    patterns = {index: pattern(index, 64) for index in chains}
    cycles = longest + 64

    os.makedirs(options.work, exist_ok=True)
    bench_path = os.path.join(options.work, "scan_bench.sv")
    with open(bench_path, "w") as handle:
        handle.write(bench(options.top, top, chains, options.clocks, holds, options.scan_in,
                           options.scan_out, cycles, patterns))
    files_path = os.path.join(options.work, "files.f")
    with open(files_path, "w") as handle:
        for path in [options.cells] + options.models + options.netlist + [bench_path]:
            handle.write(os.path.abspath(path) + "\n")

    command = shlex.split(options.simulator.format(files=os.path.abspath(files_path), top="scan_bench"))
    log_path = os.path.join(options.work, "scan_bench.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=options.work,
                                    timeout=options.timeout)
        except subprocess.TimeoutExpired:
            return finish(False, f"the simulation ran past {options.timeout} s; log {log_path}")
    log_text = open(log_path).read()
    report.append(f"simulation: {cycles} cycles, exit {result.returncode}, log {log_path}")
    if result.returncode != 0:
        tail = "\n".join(log_text.splitlines()[-10:])
        return finish(False, f"the simulator failed:\n{tail}")

    width = len(top.bits(options.scan_out))
    passed = compare(chains, patterns, log_text, width, report)
    return finish(passed)


if __name__ == "__main__":
    sys.exit(main())
