#!/usr/bin/env python3
import argparse
import math
import sys


def serpentine(flops, downward):
    if not flops:
        return []
    xs = [f["x"] for f in flops]
    ys = [f["y"] for f in flops]
    width = max(xs) - min(xs) + 1.0
    height = max(ys) - min(ys) + 1.0
    # A band of this height balances the sideways runs of the snake against the wander inside
    # each band.
    band = max(0.54, math.sqrt(3.0 * width * height / len(flops)))
    top, bottom = max(ys), min(ys)
    rows = {}
    for flop in flops:
        index = int((top - flop["y"]) / band) if downward else int((flop["y"] - bottom) / band)
        rows.setdefault(index, []).append(flop)
    ordered = []
    for index in sorted(rows):
        ordered += sorted(rows[index], key=lambda f: f["x"], reverse=index % 2 == 1)
    return ordered


def loop(flops):
    # Down the west half of the strip and back up the east half, so that the chain starts and
    # ends at the north edge beside its pins.
    middle = sorted(f["x"] for f in flops)[len(flops) // 2] if flops else 0.0
    west = [f for f in flops if f["x"] < middle]
    east = [f for f in flops if f["x"] >= middle]
    return serpentine(west, True) + serpentine(east, False)


def wire(chain):
    return sum(abs(a["x"] - b["x"]) + abs(a["y"] - b["y"]) for a, b in zip(chain, chain[1:]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flops", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--mgmt-chain", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flops = []
    with open(args.flops) as table:
        for line in table:
            name, x, y, domain, first = line.rstrip("\n").split("\t")
            flops.append({"name": name, "x": float(x), "y": float(y), "domain": domain,
                          "first": first == "1"})

    # LENGTHS
    total = len(flops)
    lengths = [total // args.chains + (1 if k < total % args.chains else 0)
               for k in range(args.chains)]
    mgmt = [f for f in flops if f["domain"] == "mgmt"]
    core = [f for f in flops if f["domain"] == "core"]
    if len(mgmt) + len(core) != total:
        sys.exit("scan_chains: flops outside both clock domains")
    if len(mgmt) >= lengths[args.mgmt_chain]:
        sys.exit(f"scan_chains: {len(mgmt)} management flops do not fit chain {args.mgmt_chain}")

    # STRIPS
    # Core flops are dealt west to east into one strip per chain; the management chain's strip
    # is short by the management flops, which lead that chain.
    core.sort(key=lambda f: (f["x"], f["y"]))
    chains = []
    start = 0
    for k in range(args.chains):
        count = lengths[k] - (len(mgmt) if k == args.mgmt_chain else 0)
        strip = loop(core[start:start + count])
        start += count
        if k == args.mgmt_chain:
            strip = serpentine(mgmt, True) + [None] + strip
        chains.append(strip)

    # TAILS
    # A chain must not end on a synchroniser's first stage, whose output would then reach a port.
    for chain in chains:
        position = len(chain) - 1
        while chain[position] is not None and chain[position]["first"] and position > 0:
            chain[position - 1], chain[position] = chain[position], chain[position - 1]
            position -= 1
        if chain[-1] is None or chain[-1]["first"]:
            sys.exit("scan_chains: no chain tail outside the synchronisers")

    with open(args.out, "w") as out:
        for k, chain in enumerate(chains):
            for position, flop in enumerate(chain):
                kind, name = ("lockup", "-") if flop is None else ("flop", flop["name"])
                out.write(f"{k}\t{position}\t{kind}\t{name}\n")

    for k, chain in enumerate(chains):
        cells = [f for f in chain if f is not None]
        print(f"chain {k}: {len(cells)} flops, {wire(cells):.0f} um from flop to flop")
    counts = [len([f for f in chain if f is not None]) for chain in chains]
    spread = (max(counts) - min(counts)) / max(counts)
    print(f"chains: {total} flops, {min(counts)} to {max(counts)} a chain ({100 * spread:.2f}% apart)")


if __name__ == "__main__":
    main()
