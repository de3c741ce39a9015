#!/usr/bin/env python3
"""List the DRC windows that an ECO changed: those under its new or removed cells, and those
that the old or new wires of a rerouted net cross."""

import argparse
import hashlib
import math
import re
import sys

POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)')


def read_def(path):
    units = None
    die = None
    cells = {}
    nets = {}
    section = None
    current = None
    text = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == 'UNITS':
                units = float(words[3])
            elif words[0] == 'DIEAREA':
                numbers = [int(value) for value in re.findall(r'-?\d+', line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ('COMPONENTS', 'NETS'):
                section = words[0]
            elif words[0] == 'END' and len(words) > 1 and words[1] == section:
                section = None
            elif section == 'COMPONENTS' and words[0] == '-':
                found = re.search(r'\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                cells[words[1]] = (words[2], (int(found.group(1)), int(found.group(2))) if found else None)
            elif section == 'NETS':
                if words[0] == '-':
                    current = words[1]
                    text = [line]
                else:
                    text.append(line)
                if line.rstrip().endswith(';') and current is not None:
                    nets[current] = ''.join(text)
                    current = None
    if units is None or die is None:
        sys.exit(f'eco_windows: {path} has no UNITS or DIEAREA')
    return units, die, cells, nets


def wire_points(route):
    # Each wire is a run of points, where * repeats the coordinate before it
    for statement in re.split(r'\b(?:ROUTED|NEW)\b', route)[1:]:
        last = None
        for x, y in POINT.findall(statement):
            x = last[0] if x == '*' else int(x)
            y = last[1] if y == '*' else int(y)
            if last is not None:
                yield last, (x, y)
            else:
                yield (x, y), (x, y)
            last = (x, y)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='DEF of the start')
    parser.add_argument('--final', required=True, help='DEF of the ECO')
    parser.add_argument('--columns', type=int, required=True)
    parser.add_argument('--rows', type=int, required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    units, die, start_cells, start_nets = read_def(args.start)
    _, final_die, final_cells, final_nets = read_def(args.final)
    if die != final_die:
        sys.exit('eco_windows: the two DEFs have different dies')
    width = (die[2] - die[0]) / args.columns
    height = (die[3] - die[1]) / args.rows

    def cell_of(point):
        column = min(args.columns - 1, max(0, int((point[0] - die[0]) // width)))
        row = min(args.rows - 1, max(0, int((point[1] - die[1]) // height)))
        return column, row

    windows = {}

    def mark(a, b, why):
        first, last = cell_of(a), cell_of(b)
        for column in range(min(first[0], last[0]), max(first[0], last[0]) + 1):
            for row in range(min(first[1], last[1]), max(first[1], last[1]) + 1):
                windows.setdefault((column, row), set()).add(why)

    physical = ('FILLER', 'DECAP', 'TAPCELL')
    for name, (master, place) in final_cells.items():
        if place and not master.startswith(physical) and start_cells.get(name) != (master, place):
            mark(place, place, 'cell')
    for name, (master, place) in start_cells.items():
        if place and not master.startswith(physical) and final_cells.get(name) != (master, place):
            mark(place, place, 'cell')

    def digest(text):
        return hashlib.sha256(text.encode()).hexdigest()

    rerouted = 0
    for name in set(start_nets) | set(final_nets):
        old = start_nets.get(name, '')
        new = final_nets.get(name, '')
        if digest(old) == digest(new):
            continue
        rerouted += 1
        for route in (old, new):
            for a, b in wire_points(route):
                mark(a, b, 'net')
    if not windows:
        sys.exit('eco_windows: the two layouts are the same')

    with open(args.out, 'w') as out:
        out.write('column\trow\tholds\n')
        for (column, row), why in sorted(windows.items()):
            out.write(f'{column}\t{row}\t{",".join(sorted(why))}\n')
    cells = sum(1 for why in windows.values() if 'cell' in why)
    print(f'eco_windows: {len(windows)} of {args.columns * args.rows} windows changed, {cells} under cells; '
          f'{rerouted} nets differ')


if __name__ == '__main__':
    main()
