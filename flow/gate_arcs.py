#!/usr/bin/env python3
"""Writes copies of the kit's sequential Liberty files for the final timing sessions.

The kit's clock gates (ICG cells) give the gated clock two falling arcs from CLK to GCLK, one for
'(ENA) + (!ENA * SE)' and one for '(!ENA * !SE)'. In shift mode SE is held at 1, so the first
condition is always true, but the timer evaluates it with ENA unknown as unknown and drops the
arc; the second is false. No falling clock edge then passes a clock gate, and the paths that start
or end on one (the scan lockup latch, the macro inputs) are not timed. The gated clock falls with
the clock whenever it is high, so the copies drop the condition of the first arc. Nothing else in
the files changes. A file without such an arc stops the script, so a changed kit is noticed.
"""
import argparse
import gzip
import os
import re
import sys

CONDITION = "(ENA) + (!ENA * SE)"
GROUP = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--out", required=True, help="folder for the copies")
parser.add_argument("libs", nargs="+", help="sequential Liberty files of the kit")
args = parser.parse_args()


def fail(message):
    sys.exit(f"gate-arcs: {message}")


def rewrite(lines):
    """Returns the lines without the condition of each gated clock's first falling arc."""
    out, stack, dropped = [], [], 0
    timing = None  # lines of the open timing group under a clock gate's GCLK pin
    for line in lines:
        opened = GROUP.match(line)
        if "{" in line:
            if not opened or line.count("{") != 1:
                fail(f"unparsed group line {line.strip()!r}")
            stack.append((opened.group(1), opened.group(2).strip().strip('"')))
            if (opened.group(1) == "timing" and len(stack) >= 3 and stack[-2] == ("pin", "GCLK")
                    and stack[-3][0] == "cell" and stack[-3][1].startswith("ICG")):
                timing = [line]
                continue
        if timing is not None:
            timing.append(line)
        else:
            out.append(line)
        for _ in range(line.count("}")):
            if not stack:
                fail("a closing brace without an open group")
            group = stack.pop()
            if group[0] == "timing" and timing is not None and len(stack) >= 2 and stack[-1] == ("pin", "GCLK"):
                values = {}
                for entry in timing:
                    found = ATTRIBUTE.match(entry)
                    if found:
                        values[found.group(1)] = found.group(2).strip()
                if (values.get("related_pin") == "CLK" and values.get("timing_type") == "combinational_fall"
                        and values.get("when") == CONDITION):
                    timing = [entry for entry in timing
                              if not (ATTRIBUTE.match(entry) and ATTRIBUTE.match(entry).group(1) == "when")]
                    dropped += 1
                out.extend(timing)
                timing = None
    if stack:
        fail(f"{len(stack)} groups are not closed")
    return out, dropped


os.makedirs(args.out, exist_ok=True)
for lib in args.libs:
    opener = gzip.open if lib.endswith(".gz") else open
    try:
        with opener(lib, "rt") as handle:
            lines = handle.read().splitlines(keepends=True)
    except OSError as error:
        fail(f"cannot read {lib}: {error.strerror}")
    out, dropped = rewrite(lines)
    if dropped == 0:
        fail(f"{lib} has no clock gate arc with the condition {CONDITION}")
    name = os.path.join(args.out, os.path.basename(lib).removesuffix(".gz"))
    with open(name + ".new", "w") as handle:
        handle.writelines(out)
    os.replace(name + ".new", name)
    print(f"gate-arcs: {os.path.basename(lib)}: condition dropped from {dropped} arcs")
