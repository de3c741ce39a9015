#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
import tomllib

from raster import heat_map

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BINS_ACROSS = 300


class MapFailed(Exception):
    pass


# INPUTS
def read_rail_log(path):
    with open(path) as log:
        text = log.read()
    net = re.search(r"^Net\s*:\s*(\S+)", text, re.M)
    supply = re.search(r"^Supply voltage\s*:\s*([-+0-9.eE]+)\s*V", text, re.M)
    if not net or not supply:
        raise MapFailed(f"{path}: no net or supply voltage line")
    return net.group(1), float(supply.group(1))


def read_limit(path, key):
    with open(path, "rb") as limits:
        table = tomllib.load(limits)
    for part in key.split("."):
        if not isinstance(table, dict) or part not in table:
            raise MapFailed(f"{path}: no {key}")
        table = table[part]
    return float(table)


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        raise MapFailed("no macro size in the LEF files")
    return sizes


def read_def(path, sizes):
    units = die = None
    macros = {}
    in_components = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                die = [value / units for value in numbers[:4]]
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif in_components and words[0] == "-" and words[2] in sizes:
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    raise MapFailed(f"{path}: macro {words[1]} has no placement")
                x, y = int(match.group(1)) / units, int(match.group(2)) / units
                width, height = sizes[words[2]]
                if match.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros[words[1]] = (x, y, x + width, y + height)
    if units is None or die is None:
        raise MapFailed(f"{path}: no UNITS or DIEAREA")
    if not macros:
        raise MapFailed(f"{path}: no macro of the LEF files is placed")
    return die, macros


def read_voltages(path, net):
    points = []
    with open(path, newline="") as table:
        rows = csv.reader(table)
        header = next(rows, None)
        if header != COLUMNS:
            raise MapFailed(f"{path}: columns {header}, not {COLUMNS}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(COLUMNS):
                raise MapFailed(f"{path}:{number}: {len(row)} fields")
            if row[1] != net:
                raise MapFailed(f"{path}:{number}: terminal {row[1]}, not {net}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise MapFailed(f"{path}:{number}: not a number in {row[3:]}")
            points.append((row[0], x, y, volts))
    if not points:
        raise MapFailed(f"{path}: no points")
    return points


# MAP
def bin_drops(points, die, rail_volts, supply, macros):
    x0, y0, x1, y1 = die
    size = (x1 - x0) / BINS_ACROSS
    across, down = BINS_ACROSS, math.ceil((y1 - y0) / size)
    grid = [[None] * across for _ in range(down)]
    by_name = {}
    for name, x, y, volts in points:
        if not (x0 <= x <= x1 and y0 <= y <= y1):
            raise MapFailed(f"{name} at ({x}, {y}) lies outside the die")
        drop = abs(volts - rail_volts) / supply * 100
        by_name[name] = drop
        column = min(int((x - x0) / size), across - 1)
        row = min(int((y - y0) / size), down - 1)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop

    # Macros take the drop at their own supply point
    for name, (mx0, my0, mx1, my1) in macros.items():
        if name not in by_name:
            raise MapFailed(f"macro {name} has no point in the drop table")
        for row in range(int((my0 - y0) / size), min(math.ceil((my1 - y0) / size), down)):
            for column in range(int((mx0 - x0) / size), min(math.ceil((mx1 - x0) / size), across)):
                grid[row][column] = by_name[name]

    # Gaps between cells take the worst of their neighbours
    for _ in range(2):
        filled = [row[:] for row in grid]
        for row in range(down):
            for column in range(across):
                if grid[row][column] is not None:
                    continue
                near = [grid[r][c] for r in range(row - 1, row + 2) for c in range(column - 1, column + 2)
                        if 0 <= r < down and 0 <= c < across and grid[r][c] is not None]
                if near:
                    filled[row][column] = max(near)
        grid = filled
    return grid, size


def draw(grid, size, points, die, macros, net, rail_volts, supply, limit, run, out):
    worst = max(points, key=lambda point: abs(point[3] - rail_volts))
    worst_volts = abs(worst[3] - rail_volts)
    worst_drop = worst_volts / supply * 100
    worst_name = worst[0].replace("\\", "")
    cells = [(die[0] + column * size, die[1] + row * size, die[0] + (column + 1) * size,
              min(die[1] + (row + 1) * size, die[3]), drop)
             for row, values in enumerate(grid) for column, drop in enumerate(values) if drop is not None]
    title = f"{net} static IR drop in % of {supply:.3f} V" + (f", {run}" if run else "")
    lines = [f"worst {worst_drop:.2f} % ({worst_volts * 1000:.1f} mV) at {worst_name} "
             f"({worst[1]:.1f}, {worst[2]:.1f}) um",
             f"limit {limit:g} % (white bar on the scale), {len(points)} points in {size:.2f} um bins, "
             f"each bin at its worst point, macros outlined"]
    mark = (worst[1], worst[2], worst_drop, f"worst {worst_drop:.2f} %")
    heat_map(cells, die, macros.values(), limit, mark, title, lines).save(out)
    return worst_drop, worst_name, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", required=True)
    parser.add_argument("--rail-log", required=True)
    parser.add_argument("--supply-log", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--limit-key", default="limits.ir_drop_pct")
    parser.add_argument("--run", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        net, rail_volts = read_rail_log(args.rail_log)
        _, supply = read_rail_log(args.supply_log)
        if supply <= 0:
            raise MapFailed(f"{args.supply_log}: supply {supply} V is not a power rail")
        limit = read_limit(args.limits, args.limit_key)
        die, macros = read_def(args.layout, read_macro_sizes(args.lef))
        points = read_voltages(args.voltages, net)
        grid, size = bin_drops(points, die, rail_volts, supply, macros)
        worst_drop, worst_name, worst = draw(grid, size, points, die, macros, net, rail_volts, supply, limit,
                                             args.run, args.out)
    except (MapFailed, OSError, tomllib.TOMLDecodeError) as error:
        print(f"drop map: FAIL {error}")
        return 1
    print(f"drop map: {net} worst {worst_drop:.2f} % at {worst_name} ({worst[1]}, {worst[2]}), "
          f"{len(points)} points, {len(macros)} macros, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
