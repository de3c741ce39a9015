#!/usr/bin/env python3
import argparse
import random
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # CHAINS
    flops = defaultdict(list)
    lockups = defaultdict(list)
    with open(args.table) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[2] not in ("flop", "lockup"):
                sys.exit(f"scan_patterns: {args.table}:{number}: unparsed line {line.strip()!r}")
            chain, position, kind, name = fields
            (flops if kind == "flop" else lockups)[int(chain)].append(int(position))
    if sorted(flops) != list(range(args.chains)):
        sys.exit(f"scan_patterns: {args.table} lists chains {sorted(flops)}, expected 0 to {args.chains - 1}")

    # Every flop inverts, because the scan flop has only QN. A lockup latch passes its input
    # unchanged and, being open in the low phase, adds no cycle.
    lengths = [len(flops[chain]) for chain in range(args.chains)]
    inverted = [length % 2 for length in lengths]

    # PATTERNS
    # Each chain starts with 0011 for transitions and stuck bits, then random bits of its own, so
    # that two chains with crossed links cannot give each other's output.
    cycles = 2 * max(lengths) + 16
    patterns = []
    for chain in range(args.chains):
        generator = random.Random(1000 + chain)
        patterns.append([(k // 2) % 2 if k < 32 else generator.getrandbits(1) for k in range(cycles)])

    # Before the edge of cycle k the chain's output shows the bit it took at cycle k - length.
    with open(args.out, "w") as out:
        for k in range(cycles):
            scan_in = expected = mask = 0
            for chain in range(args.chains):
                scan_in |= patterns[chain][k] << chain
                if k >= lengths[chain]:
                    expected |= (patterns[chain][k - lengths[chain]] ^ inverted[chain]) << chain
                    mask |= 1 << chain
            out.write(f"{scan_in:04x} {expected:04x} {mask:04x}\n")

    for chain in range(args.chains):
        note = f", lockup at position {', '.join(map(str, lockups[chain]))}" if lockups[chain] else ""
        print(f"chain {chain:2d}: {lengths[chain]} flops, output {'inverted' if inverted[chain] else 'true'}, "
              f"{cycles - lengths[chain]} bits checked{note}")
    print(f"scan_patterns: {cycles} shift cycles into {args.out}")


if __name__ == "__main__":
    main()
