#!/usr/bin/env python3
import argparse
import os
import re
import sys


def read_header(handle, top_scope, block_pattern):
    """Signals of the top's scope and of each block copy's scope, by their
    identifier code: a list of (table, net name) for each code."""
    path = []
    signals = {}
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == b"$scope":
            path.append(words[2].decode().replace("\\", ""))
            continue
        if words[0] == b"$upscope":
            path.pop()
            continue
        if words[0] == b"$enddefinitions":
            return signals
        if words[0] != b"$var":
            continue
        scope = ".".join(path)
        if scope == top_scope:
            table = "top"
        elif scope.startswith(top_scope + ".") and block_pattern.fullmatch(scope[len(top_scope) + 1:]):
            table = block_pattern.fullmatch(scope[len(top_scope) + 1:]).group(1)
        else:
            continue
        width = int(words[2])
        code = words[3]
        name = words[4].decode().replace("\\", "")
        bits = [name]
        if len(words) > 6 and words[5].startswith(b"["):
            select = words[5].decode().strip("[]")
            if ":" in select:
                high, low = (int(value) for value in select.split(":"))
                step = -1 if high >= low else 1
                bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
            else:
                bits = [f"{name}[{select}]"]
        if len(bits) != width:
            raise ValueError(f"signal {name} has {width} bits but its range gives {len(bits)}")
        signals.setdefault(code, []).append((table, bits))
    raise ValueError("the dump ends inside its header")


def count(handle, signals):
    """Toggles and time high of every bit, from the first time step to the
    dump's $dumpoff. A bit is held as [value, time of its last change,
    toggles, time high]; x and z count no toggle and no time high."""
    state = {code: [[None, 0, 0, 0] for _ in entries[0][1]] for code, entries in signals.items()}
    zero, one = ord("0"), ord("1")
    start = None
    now = None
    for line in handle:
        head = line[0]
        if head == 35:
            now = int(line[1:])
            if start is None:
                start = now
            continue
        if head == zero or head == one or line[:1] in (b"x", b"z", b"X", b"Z"):
            bits = state.get(line[1:].rstrip())
            if bits is None:
                continue
            values = (head,)
        elif line[:1] in (b"b", b"B"):
            text, code = line[1:].split()
            bits = state.get(code)
            if bits is None:
                continue
            text = text.lower()
            text = text.rjust(len(bits), b"x" if text[:1] in (b"x", b"z") else b"0")[-len(bits):]
            values = tuple(text)
        elif line.startswith(b"$dumpoff"):
            break
        else:
            continue
        for bit, after in zip(bits, values):
            before = bit[0]
            if before == after:
                continue
            if before == one:
                bit[3] += now - bit[1]
            if (before == zero or before == one) and (after == zero or after == one):
                bit[2] += 1
            bit[0] = after
            bit[1] = now
    else:
        raise ValueError("the dump has no $dumpoff, so the end of the flood is unknown")
    if start is None or now is None or now <= start:
        raise ValueError("the dump holds no time")
    for bits in state.values():
        for bit in bits:
            if bit[0] == one:
                bit[3] += now - bit[1]
    return start, now, state


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", required=True, help="VCD of the workload's flood")
    parser.add_argument("--top-scope", required=True)
    parser.add_argument("--block", default=r"g_bank\[(\d+)\]\.u_bank", help="scope of a block copy, index in group 1")
    parser.add_argument("--clock", default="clk", help="the top's clock port, whose cycles activity counts in")
    parser.add_argument("--out", required=True, help="folder for top.tsv, bankN.tsv and window.txt")
    args = parser.parse_args()

    with open(args.dump, "rb") as handle:
        signals = read_header(handle, args.top_scope, re.compile(args.block))
        start, end, state = count(handle, signals)

    clock = [code for code, entries in signals.items() if ("top", [args.clock]) in entries]
    if not clock:
        raise ValueError(f"no clock {args.clock} in {args.top_scope}")
    cycles = state[clock[0]][0][2] / 2
    if cycles < 100:
        raise ValueError(f"only {cycles} cycles of {args.clock} in the dump")
    span_ps = end - start

    os.makedirs(args.out, exist_ok=True)
    tables = {}
    for code, entries in signals.items():
        for table, bits in entries:
            rows = tables.setdefault(table, {})
            for name, bit in zip(bits, state[code]):
                if bit[0] is None:
                    continue
                rows[name] = (bit[2] / cycles, bit[3] / span_ps)
    if "top" not in tables:
        raise ValueError(f"no signals under {args.top_scope}")
    for table, rows in tables.items():
        name = "top" if table == "top" else f"bank{table}"
        with open(os.path.join(args.out, f"{name}.tsv"), "w") as handle:
            handle.write("net\tactivity\tduty\n")
            for net in sorted(rows):
                handle.write(f"{net}\t{rows[net][0]:.6g}\t{rows[net][1]:.6g}\n")
    with open(os.path.join(args.out, "window.txt"), "w") as handle:
        handle.write(f"start_ns {start / 1000:.3f}\nend_ns {end / 1000:.3f}\ncycles {cycles:.0f}\n"
                     f"period_ns {span_ps / cycles / 1000:.4f}\n")
        for table in sorted(tables):
            handle.write(f"nets_{'top' if table == 'top' else 'bank' + table} {len(tables[table])}\n")
    print(f"activity: {cycles:.0f} cycles from {start / 1000:.1f} to {end / 1000:.1f} ns, "
          f"{len(tables) - 1} block copies, written to {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"drop_activity: {error}", file=sys.stderr)
        sys.exit(1)
