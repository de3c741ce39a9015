#!/usr/bin/env python3
import argparse
import collections
import glob
import json
import multiprocessing
import math
import os
import re
import sys

import klayout.db as db


def grid_of(layout, top, pitch):
    # The drc check cuts the die into equal windows of about the pitch, so the die's outline
    # gives the grid
    die = top.dbbox()
    columns = math.ceil(round(die.width() / pitch, 6))
    rows = math.ceil(round(die.height() / pitch, 6))
    return die, columns, rows


class WindowError(Exception):
    pass


def window_cell(job):
    # A window holds the cells and long wires that it cuts whole, so some layers reach far past
    # it, most of all beside a macro, which has no layout. Every shape smaller than a window
    # votes for the grid cell under its centre, and most of them lie inside the window.
    path, pitch = job
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die, columns, rows = grid_of(layout, top, pitch)
    width = die.width() / columns
    height = die.height() / rows
    votes = collections.Counter()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            if box.width() > width or box.height() > height:
                continue
            column = int((box.center().x - die.left) // width)
            row = int((box.center().y - die.bottom) // height)
            votes[(min(column, columns - 1), min(row, rows - 1))] += 1
    if not votes:
        raise WindowError(f"drc-windows: {path} holds no shapes")
    cell, count = votes.most_common(1)[0]
    if 2 * count <= sum(votes.values()):
        raise WindowError(f"drc-windows: {path}: no grid cell holds most shapes ({votes.most_common(3)})")
    return (die.left, die.bottom, width, height, columns, rows), cell


def markers(path):
    with open(path) as report:
        text = report.read()
    if "</report-database>" not in text:
        sys.exit(f"drc-windows: {path} is cut short")
    return len(re.findall(r"<item>", text))


def stated_windows(folder):
    # The check's own note gives the size of the die's grid
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        sys.exit(f"drc-windows: no {path}")
    with open(path) as report:
        notes = json.load(report).get("checks", {}).get("drc", {}).get("notes", [])
    for note in notes:
        found = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if found:
            return int(found.group(1)), int(found.group(2))
    sys.exit(f"drc-windows: {path} has no note on the windows")


def table(out, rows):
    widths = [max(len(row[k]) for row in rows) for k in range(len(rows[0]))]
    rule = "   " + "  ".join("=" * w for w in widths) + "\n"
    out.write(rule)
    out.write("   " + "  ".join(rows[0][k].ljust(widths[k]) for k in range(len(widths))).rstrip() + "\n")
    out.write(rule)
    for row in rows[1:]:
        out.write("   " + "  ".join(row[k].ljust(widths[k]) for k in range(len(widths))).rstrip() + "\n")
    out.write(rule + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, help="NAME=FOLDER of a sign-off run")
    parser.add_argument("--pitch", type=float, default=10.0, help="the drc check's window size in um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--text", required=True, help="the sentence that names the layout")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    # READ EACH RUN
    runs = []
    grid = None
    for entry in args.run:
        name, _, folder = entry.partition("=")
        drc = os.path.join(folder, "drc")
        windows = sorted(glob.glob(os.path.join(drc, "window*.gds")),
                         key=lambda p: int(re.search(r"window(\d+)\.gds$", p).group(1)))
        if not windows:
            sys.exit(f"drc-windows: no window in {drc}")
        if not os.path.exists(os.path.join(drc, "violations.txt")):
            sys.exit(f"drc-windows: no {os.path.join(drc, 'violations.txt')}")
        read, total = stated_windows(folder)
        if read != len(windows):
            sys.exit(f"drc-windows: {name} reports {read} windows and its folder holds {len(windows)}")
        # A worker that can't place its window raises, and the map ends with that error
        try:
            with multiprocessing.Pool(args.jobs) as pool:
                placed = pool.map(window_cell, [(gds, args.pitch) for gds in windows])
        except WindowError as error:
            sys.exit(str(error))
        found = {}
        for gds, (run_grid, cell) in zip(windows, placed):
            report = gds[:-len(".gds")] + ".lyrdb"
            if not os.path.exists(report):
                sys.exit(f"drc-windows: {gds} has no report")
            if grid is None:
                grid = run_grid
            elif run_grid != grid:
                sys.exit(f"drc-windows: {gds} lies on another die")
            if grid[4] * grid[5] != total:
                sys.exit(f"drc-windows: a grid of {grid[4]} x {grid[5]} against the {total} windows of {name}")
            if cell in found:
                sys.exit(f"drc-windows: {gds} falls in window {cell} of {name} twice")
            found[cell] = markers(report)
        runs.append((name, found))
        print(f"drc-windows: {name}: {len(found)} windows, {sum(found.values())} markers")

    left, bottom, width, height, columns, rows = grid
    reads = collections.Counter(cell for _, found in runs for cell in found)
    never = [(c, r) for r in range(rows) for c in range(columns) if (c, r) not in reads]

    def centre(cell):
        return f"({left + (cell[0] + 0.5) * width:.1f}, {bottom + (cell[1] + 0.5) * height:.1f})"

    with open(args.out, "w") as out:
        out.write(".. Generated by flow/drc_windows.py (make record-drc); edit the script, not this file.\n\n")
        out.write(f"Generated by ``flow/drc_windows.py`` from the drc folders of {args.text}. The drc check\n"
                  f"cuts the die into {columns} x {rows} equal windows of {width:.2f} x {height:.2f} um. Each\n"
                  "window's GDS is placed on that grid by the cell that holds most of its shapes. Markers are all\n"
                  "that the deck reported in the window, stock classes included.\n\n")

        # RUNS
        out.write(".. table:: DRC windows by run\n\n")
        rows_out = [("run", "windows", "markers", "windows no other run saw")]
        for name, found in runs:
            alone = sum(1 for cell in found if reads[cell] == 1)
            rows_out.append((name, str(len(found)), f"{sum(found.values()):,}", str(alone)))
        share = 100.0 * len(reads) / (columns * rows)
        rows_out.append(("all runs", f"{len(reads)} of {columns * rows} ({share:.0f}%)", "", ""))
        rows_out.append(("never read", str(len(never)), "", ""))
        table(out, rows_out)

        # MAP
        out.write("Runs that read each window, north at the top and west at the left (a dot for none)::\n\n")
        for r in reversed(range(rows)):
            line = "".join(str(min(reads[(c, r)], 9)) if reads[(c, r)] else "." for c in range(columns))
            out.write(f"    {r:2d}  {line}\n")
        out.write("\n")

        # NEVER READ
        out.write(f"Windows that no run read (column, row: centre x, y in um)::\n\n")
        cells = [f"{c:2d}, {r:2d}: {centre((c, r))}" for c, r in never]
        for start in range(0, len(cells), 4):
            out.write("    " + "   ".join(cells[start:start + 4]) + "\n")
        out.write("\n")

        # EACH RUN
        for name, found in runs:
            out.write(f"Windows of {name} (column, row: markers)::\n\n")
            cells = [f"{c:2d}, {r:2d}: {found[(c, r)]:5d}" for c, r in sorted(found, key=lambda k: (k[1], k[0]))]
            for start in range(0, len(cells), 6):
                out.write("    " + "   ".join(cells[start:start + 6]) + "\n")
            out.write("\n")
    print(f"drc-windows: {len(reads)} of {columns * rows} windows read, {len(never)} never, written to {args.out}")


if __name__ == "__main__":
    main()
