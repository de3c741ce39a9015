#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^(SDF|DFF)")
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^D[HL]Lx")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP_OUTPUTS = ("QN", "Q")


class CheckFailed(Exception):
    pass


# LEF
def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "outputs": set(), "class": None}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    macro["outputs"].add(re.sub(r"\[\d+\]$", "", pin))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not macros:
        raise CheckFailed("no macro in the LEF files")
    return macros


# NETLIST
# A flat netlist: ports, declared vectors and one record per instance. Nets are single bits,
# named as in the source without the escape character.
TOKEN = re.compile(r"\\(\S+)|//[^\n]*|/\*.*?\*/|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|([A-Za-z_][\w$]*)|(\d+)|(\S)", re.S)


def tokens_of(text):
    for match in TOKEN.finditer(text):
        escaped, constant, name, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif constant is not None:
            yield ("constant", constant)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        elif symbol is not None:
            yield ("symbol", symbol)


def read_netlist(path, lef):
    with open(path) as source:
        tokens = list(tokens_of(source.read()))
    position = 0
    vectors = {}
    ports = {}
    cells = {}
    loads = defaultdict(list)
    drivers = defaultdict(list)

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckFailed(f"{path}: unexpected end of file")
        token = tokens[position]
        position += 1
        if expected is not None and token[1] != expected:
            raise CheckFailed(f"{path}: expected {expected!r}, read {token[1]!r}")
        return token

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def bit_range():
        take("[")
        high = int(take()[1])
        take(":")
        low = int(take()[1])
        take("]")
        return range(high, low - 1, -1) if high >= low else range(high, low + 1)

    def expression():
        if peek() == "{":
            take("{")
            bits = []
            while peek() != "}":
                bits += expression()
                if peek() == ",":
                    take(",")
            take("}")
            return bits
        kind, value = take()
        if kind == "constant":
            size = value.split("'")[0]
            return ["constant"] * (int(size) if size else 1)
        if kind != "name":
            raise CheckFailed(f"{path}: unexpected {value!r} in a connection")
        if peek() == "[":
            take("[")
            high = int(take()[1])
            if peek() == ":":
                take(":")
                low = int(take()[1])
                take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{i}]" for i in range(high, low + step, step)]
            take("]")
            return [f"{value}[{high}]"]
        if value in vectors:
            return [f"{value}[{i}]" for i in vectors[value]]
        return [value]

    while peek() != "module":
        take()
    take("module")
    take()
    while peek() != ";":
        take()
    take(";")

    while peek() != "endmodule":
        keyword = take()[1]
        if keyword in ("input", "output", "inout", "wire"):
            span = bit_range() if peek() == "[" else None
            while True:
                name = take()[1]
                if span is not None:
                    vectors[name] = span
                if keyword in ("input", "output"):
                    for bit in ([f"{name}[{i}]" for i in span] if span is not None else [name]):
                        ports[bit] = keyword
                if take()[1] == ";":
                    break
        elif keyword == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise CheckFailed(f"{path}: assign of unequal widths")
            for target, source in zip(left, right):
                name = f"assign {target}"
                cells[name] = ("assign", {"A": source, "Y": target})
                loads[source].append((name, "A"))
                drivers[target].append((name, "Y"))
        else:
            master = keyword
            if peek() == "#":
                raise CheckFailed(f"{path}: parameters on instance of {master}")
            name = take()[1]
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = take()[1]
                take("(")
                bits = expression() if peek() != ")" else []
                take(")")
                if peek() == ",":
                    take(",")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            take(")")
            take(";")
            if master not in lef:
                raise CheckFailed(f"{path}: {name} is a {master}, which no LEF has")
            outputs = lef[master]["outputs"]
            cells[name] = (master, pins)
            for pin, net in pins.items():
                if net == "constant":
                    continue
                if re.sub(r"\[\d+\]$", "", pin) in outputs:
                    drivers[net].append((name, pin))
                else:
                    loads[net].append((name, pin))
    return {"ports": ports, "cells": cells, "loads": loads, "drivers": drivers}


def flop_output(pins):
    for pin in FLOP_OUTPUTS:
        if pin in pins:
            return pin, pins[pin]
    return None, None


def transparent(master):
    """Output pin and inversion of a cell that passes its input A through."""
    if master == "assign" or BUFFER.match(master):
        return "Y", 0
    if INVERTER.match(master):
        return "Y", 1
    return None, None


# PASS-THROUGH
def clock_source(netlist, net):
    while True:
        if netlist["ports"].get(net) == "input":
            return net
        drivers = netlist["drivers"].get(net, [])
        if len(drivers) != 1:
            return None
        master, pins = netlist["cells"][drivers[0][0]]
        if transparent(master)[0] is None:
            return master
        net = pins["A"]


def check_pass_through(netlist, width, stages, clock):
    problems = []
    ends_total = 0
    for i in range(width):
        start = f"pt_in[{i}]"
        if start not in netlist["ports"]:
            problems.append(f"no port {start}")
            continue
        ends = []
        seen = set()
        pending = [(start, 0, 0)]
        while pending:
            net, stage, inversions = pending.pop()
            if (net, stage, inversions) in seen:
                continue
            seen.add((net, stage, inversions))
            # A chain's tail flop also drives its scan output, which is no part of the bus.
            if netlist["ports"].get(net) == "output" and not net.startswith("scan_out["):
                ends.append((net, stage, inversions))
            for name, pin in netlist["loads"].get(net, []):
                master, pins = netlist["cells"][name]
                output, inverts = transparent(master)
                if output is not None and pin == "A":
                    pending.append((pins[output], stage, inversions + inverts))
                elif FLOP.match(master) and pin == "D":
                    if stage >= stages:
                        problems.append(f"{start} reaches a flop beyond stage {stages} ({name})")
                        continue
                    source = clock_source(netlist, pins.get("CLK"))
                    if source != clock:
                        problems.append(f"{start}: stage {stage + 1} flop {name} is clocked from {source}, "
                                        f"not straight from {clock}")
                    output_pin, output_net = flop_output(pins)
                    if output_net is None:
                        problems.append(f"{start}: stage {stage + 1} flop {name} drives nothing")
                        continue
                    pending.append((output_net, stage + 1, inversions + (output_pin == "QN")))
                elif SCAN_FLOP.match(master) and pin in ("SI", "SE"):
                    continue
                else:
                    problems.append(f"{start} reaches {master} {name} pin {pin} after {stage} flop stages")
        if not ends:
            problems.append(f"{start} reaches no output port")
        for net, stage, inversions in ends:
            ends_total += 1
            if net != f"pt_out[{i}]":
                problems.append(f"{start} reaches {net}")
            elif stage != stages:
                problems.append(f"{start} reaches {net} through {stage} flop stages")
            elif inversions % 2:
                problems.append(f"{start} reaches {net} inverted")
    return problems, ends_total


# SCAN CHAINS
def chain_step(netlist, net):
    """Scan inputs and scan ports reached from net through buffers, inverters and latches."""
    ends = []
    latches = []
    seen = set()
    pending = [net]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if netlist["ports"].get(net) == "output" and net.startswith("scan_out["):
            ends.append(("port", net))
        for name, pin in netlist["loads"].get(net, []):
            master, pins = netlist["cells"][name]
            output = transparent(master)[0]
            if output is not None and pin == "A":
                pending.append(pins[output])
            elif LATCH.match(master) and pin == "D":
                latches.append(name)
                pending.append(pins["Q"])
            elif SCAN_FLOP.match(master) and pin == "SI":
                ends.append(("flop", name))
    return ends, latches


def trace_chains(netlist, count):
    chains = []
    problems = []
    owner = {}
    for chain in range(count):
        flops = []
        latches = []
        net = f"scan_in[{chain}]"
        if net not in netlist["ports"]:
            problems.append(f"no port {net}")
            chains.append(flops)
            continue
        while True:
            ends, passed = chain_step(netlist, net)
            latches += passed
            flop_ends = [name for kind, name in ends if kind == "flop"]
            port_ends = [name for kind, name in ends if kind == "port"]
            where = f"chain {chain} after {flops[-1] if flops else net}"
            if len(ends) > 1:
                problems.append(f"{where}: branches to {', '.join(sorted(n for _, n in ends)[:4])}")
                break
            if not ends:
                problems.append(f"{where}: broken, reaches no scan input or scan output")
                break
            if port_ends:
                if port_ends[0] != f"scan_out[{chain}]":
                    problems.append(f"{where}: ends at {port_ends[0]}")
                break
            flop = flop_ends[0]
            if flop in owner:
                problems.append(f"{where}: reaches {flop} again, already in chain {owner[flop]}")
                break
            owner[flop] = chain
            flops.append(flop)
            net = flop_output(netlist["cells"][flop][1])[1]
            if net is None:
                problems.append(f"{where}: {flop} drives nothing")
                break
        chains.append(flops)
        print(f"chain {chain:2d}: {len(flops)} flops" + (f", lockup {', '.join(latches)}" if latches else ""))

    unchained = [name for name, (master, _) in netlist["cells"].items()
                 if FLOP.match(master) and name not in owner]
    if unchained:
        problems.append(f"{len(unchained)} flops on no chain, first {unchained[0]} "
                        f"({netlist['cells'][unchained[0]][0]})")
    return chains, problems


def read_chain_table(path):
    chains = defaultdict(list)
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise CheckFailed(f"{path}:{number}: unparsed line {line.strip()!r}")
            chain, position, kind, name = fields
            if kind == "flop":
                chains[int(chain)].append(name.replace("\\", ""))
            elif kind != "lockup":
                raise CheckFailed(f"{path}:{number}: unknown kind {kind!r}")
    if not chains:
        raise CheckFailed(f"{path}: no chain")
    return chains


# DEF
def def_components(path):
    components = []
    units = None
    rows = []
    complete = False
    with open(path) as source:
        section = None
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "ROW":
                rows.append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                             "count": int(words[7]), "step": int(words[11])})
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                section = None
                complete = True
            elif section == "components" and words[0] == "-":
                components.append((words[1], words[2]))
    if units is None:
        raise CheckFailed(f"{path}: no UNITS line")
    if not complete:
        raise CheckFailed(f"{path}: no END COMPONENTS, the file is cut short")
    if not components:
        raise CheckFailed(f"{path}: no component")
    return components, rows, units


# COMMANDS
def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("pass-through")
    command.add_argument("--netlist", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--width", type=int, required=True)
    command.add_argument("--stages", type=int, required=True)
    command.add_argument("--clock", required=True)

    command = commands.add_parser("chains")
    command.add_argument("--netlist", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--table", required=True)
    command.add_argument("--chains", type=int, required=True)
    command.add_argument("--balance-pct", type=float, required=True)

    command = commands.add_parser("slvt")
    command.add_argument("--def", dest="layout", required=True)
    command.add_argument("--max-pct", type=float, required=True)

    command = commands.add_parser("utilisation")
    command.add_argument("--def", dest="layout", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--target-pct", type=float, required=True)
    command.add_argument("--tolerance-pct", type=float, required=True)

    args = parser.parse_args()
    try:
        run = {"pass-through": run_pass_through, "chains": run_chains, "slvt": run_slvt,
               "utilisation": run_utilisation}[args.command]
        problems = run(args)
    except (CheckFailed, OSError, ValueError, KeyError, IndexError) as error:
        problems = [f"could not run: {error}"]
    for problem in problems[:40]:
        print(f"  {problem}")
    if len(problems) > 40:
        print(f"  ... {len(problems) - 40} more")
    print(f"{args.command}: {'FAIL' if problems else 'PASS'}")
    sys.exit(1 if problems else 0)


def run_pass_through(args):
    netlist = read_netlist(args.netlist, read_lef(args.lef))
    problems, ends = check_pass_through(netlist, args.width, args.stages, args.clock)
    print(f"pass-through in {args.netlist}: {args.width} bits, {ends} paths to output ports traced, "
          f"{len(problems)} problems")
    return problems


def run_chains(args):
    netlist = read_netlist(args.netlist, read_lef(args.lef))
    chains, problems = trace_chains(netlist, args.chains)
    lengths = [len(chain) for chain in chains]
    if min(lengths) == 0:
        problems.append("a chain has no flop")
    else:
        spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
        print(f"chains in {args.netlist}: {sum(lengths)} flops in {len(chains)} chains, "
              f"{min(lengths)} to {max(lengths)} a chain ({spread:.2f}% apart, limit {args.balance_pct}%)")
        if spread > args.balance_pct:
            problems.append(f"chains {spread:.2f}% apart")

    # The flow's own table must describe the same chains in the same order.
    table = read_chain_table(args.table)
    if sorted(table) != list(range(args.chains)):
        problems.append(f"{args.table} lists chains {sorted(table)}")
    for chain, flops in enumerate(chains):
        listed = table.get(chain, [])
        if flops != listed:
            index = next((k for k, (a, b) in enumerate(zip(flops, listed)) if a != b), min(len(flops), len(listed)))
            problems.append(f"chain {chain} differs from {args.table} at position {index}: "
                            f"netlist {flops[index] if index < len(flops) else 'end'}, "
                            f"table {listed[index] if index < len(listed) else 'end'}")
    return problems


def run_slvt(args):
    components, _, _ = def_components(args.layout)
    counts = defaultdict(int)
    logic = defaultdict(int)
    for _, master in components:
        match = re.search(r"_ASAP7_75t_(\w+)$", master)
        flavour = match.group(1) if match else "other"
        counts[flavour] += 1
        if not PHYSICAL.match(master):
            logic[flavour] += 1
    print(f"instances in {args.layout}: {len(components)}, "
          + ", ".join(f"{flavour} {count}" for flavour, count in sorted(counts.items())))

    # Fill, decap and tap cells are instances too, but they would dilute the share, so the
    # share among the other instances must also stay under the limit.
    problems = []
    for label, table in (("all instances", counts), ("instances other than taps, fill and decaps", logic)):
        total = sum(table.values())
        share = 100.0 * table["SL"] / total if total else 100.0
        print(f"SLVT share {share:.2f}% of {label} ({table['SL']} of {total}, limit {args.max_pct}%)")
        if share > args.max_pct:
            problems.append(f"SLVT share {share:.2f}% of {label}, over {args.max_pct}%")
    return problems


def run_utilisation(args):
    lef = read_lef(args.lef)
    components, rows, units = def_components(args.layout)
    if not rows:
        raise CheckFailed(f"{args.layout}: no ROW")
    missing = sorted({master for _, master in components if master not in lef or not lef[master]["size"]})
    if missing:
        raise CheckFailed(f"no LEF size for {' '.join(missing[:5])}")
    cell_area = sum(lef[m]["size"][0] * lef[m]["size"][1] for _, m in components if lef[m]["class"] != "BLOCK")
    macro_area = sum(lef[m]["size"][0] * lef[m]["size"][1] for _, m in components if lef[m]["class"] == "BLOCK")

    # The core is the box around every row, each row running its site count times the step.
    heights = site_heights(args.lef)
    left = min(row["x"] for row in rows) / units
    bottom = min(row["y"] for row in rows) / units
    right = max(row["x"] + row["count"] * row["step"] for row in rows) / units
    top = max(row["y"] / units + heights[row["site"]] for row in rows)
    core_area = (right - left) * (top - bottom)
    utilisation = 100.0 * (cell_area + macro_area) / core_area
    print(f"floorplan {args.layout}: core {right - left:.2f} x {top - bottom:.2f} um = {core_area:.0f} um2, "
          f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2")
    print(f"starting utilisation {utilisation:.2f}% (target {args.target_pct}% within {args.tolerance_pct} points)")
    if abs(utilisation - args.target_pct) > args.tolerance_pct:
        return [f"utilisation {utilisation:.2f}%, target {args.target_pct}%"]
    return []


def site_heights(paths):
    heights = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for site, height in re.findall(r"^SITE\s+(\S+)\s.*?SIZE\s+\S+\s+BY\s+(\S+)\s*;", text, re.M | re.S):
            heights[site] = float(height)
    return heights


if __name__ == "__main__":
    main()
