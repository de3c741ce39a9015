#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from structure import FLOP, LATCH, CheckFailed, read_lef, read_netlist, transparent

GATE = re.compile(r"^ICG")
CLOCK_PINS = ("CLK", "clk")


# UNGATED LIST
# Patterns name RTL registers: * is any text, {a,b} either word, and brackets stand for themselves.
SYNTHESIS_SUFFIX = re.compile(r"\$_\w+_$")


def pattern_regex(pattern):
    regex = ""
    depth = 0
    for char in pattern:
        if char == "*":
            regex += ".*"
        elif char == "{":
            depth += 1
            regex += "(?:"
        elif char == "}" and depth:
            depth -= 1
            regex += ")"
        elif char == "," and depth:
            regex += "|"
        else:
            regex += re.escape(char)
    if depth:
        return None
    return re.compile(regex + "$")


def read_list(path):
    entries = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split(None, 1)
            if len(words) < 2:
                raise CheckFailed(f"{path}:{number}: no reason given for {words[0]!r}")
            regex = pattern_regex(words[0])
            if regex is None:
                raise CheckFailed(f"{path}:{number}: unbalanced braces in {words[0]!r}")
            entries.append({"line": number, "pattern": words[0], "regex": regex,
                            "reason": words[1], "registers": []})
    if not entries:
        raise CheckFailed(f"{path}: no pattern")
    return entries


# CLOCK TRACE
def unit_of(name):
    """The top instance a register belongs to, with generate indices folded."""
    scopes = name.split(".")
    for depth, scope in enumerate(scopes[:-1]):
        if scope.startswith("u_"):
            return re.sub(r"\[\d+\]", "[*]", ".".join(scopes[:depth + 1]))
    return "(top)"


def clock_pin(pins):
    for pin in CLOCK_PINS:
        if pin in pins:
            return pins[pin]
    return None


def trace_clock(netlist, net):
    """Nearest clock gate and the root port, or raise on anything but buffers, inverters and gates."""
    gate = None
    start = net
    visited = set()
    while netlist["ports"].get(net) != "input":
        if net in visited:
            raise CheckFailed(f"clock of {start} runs in a loop through {net}")
        visited.add(net)
        drivers = netlist["drivers"].get(net, [])
        if len(drivers) != 1:
            raise CheckFailed(f"clock net {net} from {start} has {len(drivers)} drivers")
        name, pin = drivers[0]
        master, pins = netlist["cells"][name]
        if GATE.match(master) and pin == "GCLK":
            gate = gate or name
            net = pins.get("CLK")
        elif transparent(master)[0] == pin:
            net = pins.get("A")
        else:
            raise CheckFailed(f"clock of {start} reaches {master} {name} pin {pin}")
        if net is None or net == "constant":
            raise CheckFailed(f"clock of {start} stops at {name}, whose input is not connected")
    return gate, net


# COMMAND
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--exclude-unit", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        problems = run(args)
    except (CheckFailed, OSError, ValueError, KeyError, IndexError) as error:
        problems = [f"could not run: {error}"]
    for problem in problems[:40]:
        print(f"  {problem}")
    if len(problems) > 40:
        print(f"  ... {len(problems) - 40} more")
    print(f"clock-gating: {'FAIL' if problems else 'PASS'}")
    sys.exit(1 if problems else 0)


def run(args):
    entries = read_list(args.list)
    lef = read_lef(args.lef)
    netlist = read_netlist(args.netlist, lef)
    problems = []

    # Trace every flop, latch and macro
    registers = {}
    others = []
    for name, (master, pins) in netlist["cells"].items():
        is_macro = master in lef and lef[master]["class"] == "BLOCK"
        if not (FLOP.match(master) or LATCH.match(master) or is_macro):
            continue
        net = clock_pin(pins)
        if net is None or net == "constant":
            problems.append(f"{master} {name} has no clock connection")
            continue
        try:
            gate, root = trace_clock(netlist, net)
        except CheckFailed as error:
            problems.append(str(error))
            continue
        if root not in args.clocks:
            problems.append(f"{name} is clocked from input {root}, not from {' or '.join(args.clocks)}")
        if FLOP.match(master):
            registers[name] = (gate, root)
        else:
            others.append((name, master, gate, root))
    if not registers:
        raise CheckFailed(f"{args.netlist}: no register")

    # Share by unit
    units = defaultdict(lambda: [0, 0])
    for name, (gate, _) in registers.items():
        units[unit_of(name)][0] += 1
        units[unit_of(name)][1] += gate is not None
    units["all"] = [len(registers), sum(gated for _, gated in units.values())]
    print(f"registers in {args.netlist}")
    print(f"{'unit':34s} {'registers':>9s} {'gated':>7s} {'share':>7s}")
    for unit in sorted(units, key=lambda unit: (unit == "all", unit)):
        total, gated = units[unit]
        print(f"{unit:34s} {total:9d} {gated:7d} {100.0 * gated / total:6.1f}%")

    total, gated = units["all"]
    print(f"behind a clock gate: {gated} of {total} registers, {100.0 * gated / total:.2f}%")
    if args.exclude_unit not in units:
        problems.append(f"no register in {args.exclude_unit}")
    else:
        total -= units[args.exclude_unit][0]
        gated -= units[args.exclude_unit][1]
        print(f"behind a clock gate without {args.exclude_unit}: {gated} of {total} registers, "
              f"{100.0 * gated / total:.2f}%")

    # Macros and the lockup latch are traced but not counted
    sources = defaultdict(list)
    for name, master, gate, root in others:
        sources[(master, gate or root)].append(name)
    for (master, source), names in sorted(sources.items()):
        print(f"not counted: {len(names)} {master} ({names[0]}{', ...' if len(names) > 1 else ''}), "
              f"clocked from {source}")

    # Ungated registers against the list
    ungated = sorted(name for name, (gate, _) in registers.items() if gate is None)
    unlisted = []
    for name in ungated:
        register = SYNTHESIS_SUFFIX.sub("", name)
        entry = next((entry for entry in entries if entry["regex"].match(register)), None)
        if entry is None:
            unlisted.append(name)
        else:
            entry["registers"].append(name)
    print(f"ungated registers: {len(ungated)}, {len(ungated) - len(unlisted)} listed in {args.list}")
    for entry in entries:
        print(f"  {len(entry['registers']):5d}  {entry['pattern']}\n         {entry['reason']}")
        if not entry["registers"]:
            problems.append(f"{args.list}:{entry['line']}: {entry['pattern']} matches no ungated register")
    for name in unlisted:
        problems.append(f"ungated register {name} ({registers[name][1]}) is not in {args.list}")

    if args.out:
        with open(args.out, "w") as out:
            for entry in entries:
                for name in entry["registers"]:
                    out.write(f"{name}\t{entry['pattern']}\n")
            for name in unlisted:
                out.write(f"{name}\tunlisted\n")
    return problems


if __name__ == "__main__":
    main()
