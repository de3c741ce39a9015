#!/usr/bin/env python3
"""Checks that the design file of a speed grade differs from the base design file only in the core
clock's period and target, and that these equal the grade's core period.

    grades.py --base design.json --grade design_1250.json --clock clk --period 0.800

Prints 'grades PASS' or 'grades FAIL' with each difference, and exits 1 on a failure or on a file
that can't be read.
"""
import argparse
import json
import sys


def walk(a, b, path, out):
    """Appends (path, a, b) for every leaf where a and b differ."""
    if isinstance(a, dict) and isinstance(b, dict):
        for key in sorted(set(a) | set(b)):
            walk(a.get(key, "<absent>"), b.get(key, "<absent>"), path + [str(key)], out)
    elif isinstance(a, list) and isinstance(b, list) and len(a) == len(b):
        for i, (x, y) in enumerate(zip(a, b)):
            walk(x, y, path + [str(i)], out)
    elif a != b or type(a) is not type(b):
        out.append(("/".join(path), a, b))


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--base", required=True)
    ap.add_argument("--grade", required=True)
    ap.add_argument("--clock", required=True, help="the core clock's port")
    ap.add_argument("--period", required=True, type=float, help="the grade's core period in ns")
    args = ap.parse_args()

    try:
        with open(args.base) as f:
            base = json.load(f)
        with open(args.grade) as f:
            grade = json.load(f)
    except (OSError, ValueError) as err:
        print(f"grades FAIL: {err}")
        return 1

    clocks = grade.get("clocks")
    index = [i for i, c in enumerate(clocks or []) if c.get("port") == args.clock]
    if len(index) != 1:
        print(f"grades FAIL: {args.grade} has {len(index)} clocks on port {args.clock}")
        return 1
    allowed = {f"clocks/{index[0]}/period_ns", f"clocks/{index[0]}/target_ns"}

    diffs = []
    walk(base, grade, [], diffs)
    bad = [d for d in diffs if d[0] not in allowed]
    for path, a, b in bad:
        print(f"  differs beyond the core clock: {path}: {a!r} -> {b!r}")
    for key in ("period_ns", "target_ns"):
        value = clocks[index[0]].get(key)
        if not isinstance(value, (int, float)) or abs(value - args.period) > 1e-9:
            bad.append((key, value, args.period))
            print(f"  {args.clock} {key} is {value!r}, the grade's period is {args.period}")
    if bad:
        print("grades FAIL")
        return 1
    print(f"grades: {args.grade} differs from {args.base} in {len(diffs)} values, "
          f"the core clock's period and target ({args.period} ns)")
    print("grades PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
