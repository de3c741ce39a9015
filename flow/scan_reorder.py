#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict


def distance(a, b):
    return abs(a["x"] - b["x"]) + abs(a["y"] - b["y"])


def wire(elements):
    return sum(distance(a, b) for a, b in zip(elements, elements[1:]))


def hold_risk(elements, allowance):
    # A link whose capture leaf is clocked later than its launch leaf by more than the allowance
    return sum(1 for a, b in zip(elements, elements[1:]) if b["arrival"] - a["arrival"] > allowance)


def nearest_first(members, start):
    ordered = []
    left = list(members)
    here = start
    while left:
        step = min(left, key=lambda e: distance(here, e))
        left.remove(step)
        ordered.append(step)
        here = step
    return ordered


def order_segment(elements, penalty, allowance):
    # The first and last elements stay; the rest are taken a leaf at a time. The next leaf is the
    # one nearest the last element placed, and a leaf clocked later than the present one by more
    # than the allowance counts as farther by the penalty for each picosecond beyond it.
    if len(elements) < 3:
        return elements
    first, middle, last = elements[0], elements[1:-1], elements[-1]
    leaves = defaultdict(list)
    for element in middle:
        leaves[element["leaf"]].append(element)
    closing = leaves.pop(last["leaf"], [])

    ordered = [first]
    here = first
    if first["leaf"] in leaves and first["leaf"] != last["leaf"]:
        group = nearest_first(leaves.pop(first["leaf"]), here)
        ordered += group
        here = group[-1]
    while leaves:
        def cost(leaf):
            members = leaves[leaf]
            late = max(0.0, members[0]["arrival"] - here["arrival"] - allowance)
            return min(distance(here, e) for e in members) + penalty * late
        leaf = min(leaves, key=cost)
        group = nearest_first(leaves.pop(leaf), here)
        ordered += group
        here = group[-1]
    ordered += nearest_first(closing, here)
    ordered.append(last)
    return ordered


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--links", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--penalty", type=float, required=True)
    parser.add_argument("--allowance", type=float, required=True)
    args = parser.parse_args()

    chains = defaultdict(lambda: defaultdict(list))
    with open(args.links) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 9 or fields[3] not in ("flop", "lockup"):
                sys.exit(f"scan_reorder: {args.links}:{number}: unparsed line {line.strip()!r}")
            chain, segment, position, kind, name, x, y, leaf, arrival = fields
            chains[int(chain)][int(segment)].append({"kind": kind, "name": name, "x": float(x), "y": float(y),
                                                     "leaf": leaf, "arrival": float(arrival)})
    if not chains:
        sys.exit(f"scan_reorder: {args.links} holds no chain")

    totals = defaultdict(float)
    with open(args.out, "w") as out:
        for chain in sorted(chains):
            before, after = [], []
            for segment in sorted(chains[chain]):
                elements = chains[chain][segment]
                before += elements
                after += elements if elements[0]["kind"] == "lockup" else \
                    order_segment(elements, args.penalty, args.allowance)
            if sorted(e["name"] for e in before) != sorted(e["name"] for e in after):
                sys.exit(f"scan_reorder: chain {chain} lost or gained an element")
            for position, element in enumerate(after):
                out.write(f"{chain}\t{position}\t{element['kind']}\t{element['name']}\n")
            flops = [e for e in after if e["kind"] == "flop"]
            leaves = len({e["leaf"] for e in flops})
            print(f"chain {chain:2d}: {len(flops)} flops on {leaves} leaves, "
                  f"{wire(before):.0f} um and {hold_risk(before, args.allowance)} late links as stitched, "
                  f"{wire(after):.0f} um and {hold_risk(after, args.allowance)} late links reordered")
            totals["wire_before"] += wire(before)
            totals["wire_after"] += wire(after)
            totals["late_before"] += hold_risk(before, args.allowance)
            totals["late_after"] += hold_risk(after, args.allowance)
    print(f"scan reorder: {totals['wire_before']:.0f} um and {totals['late_before']:.0f} late links as stitched, "
          f"{totals['wire_after']:.0f} um and {totals['late_after']:.0f} late links reordered")


if __name__ == "__main__":
    main()
