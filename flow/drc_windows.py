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


def macro_boxes(def_path, lef_paths):
    # Macro outlines from the placed components, in um
    sizes = {}
    for lef in lef_paths:
        with open(lef) as text:
            name = None
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        sys.exit("drc-windows: no macro size in " + " ".join(lef_paths))
    boxes = []
    scale = None
    placed = re.compile(r"^\s*-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as text:
        for line in text:
            if scale is None:
                units = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if units:
                    scale = float(units.group(1))
                continue
            found = placed.match(line)
            if found and found.group(1) in sizes:
                width, height = sizes[found.group(1)]
                if found.group(4) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x = int(found.group(2)) / scale
                y = int(found.group(3)) / scale
                boxes.append(db.DBox(x, y, x + width, y + height))
            if line.startswith("END COMPONENTS"):
                break
    if not boxes:
        sys.exit(f"drc-windows: no placed macro in {def_path}")
    return boxes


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
    parser.add_argument("--def", dest="def_path", required=True, help="the final DEF, for the macros")
    parser.add_argument("--lef", nargs="+", required=True, help="the macros' LEF files")
    parser.add_argument("--changed", help="an ECO's changed windows (flow/eco_windows.py)")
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

    # Windows more than half covered by macros
    macros = macro_boxes(args.def_path, args.lef)
    over_macros = set()
    for r in range(rows):
        for c in range(columns):
            window = db.DBox(left + c * width, bottom + r * height, left + (c + 1) * width, bottom + (r + 1) * height)
            covered = sum((window & box).area() for box in macros if window.overlaps(box))
            if 2 * covered > window.area():
                over_macros.add((c, r))
    draws_macro = sum(n for cell, n in reads.items() if cell in over_macros)
    draws_other = sum(n for cell, n in reads.items() if cell not in over_macros)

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

        # OVER THE MACROS
        others = columns * rows - len(over_macros)
        out.write(".. table:: Windows over the macros and elsewhere\n\n")
        table(out, [("windows", "count", "read", "never read", "reads in all runs", "reads a window"),
                    ("more than half over macros", str(len(over_macros)),
                     str(sum(1 for cell in reads if cell in over_macros)),
                     str(sum(1 for cell in never if cell in over_macros)),
                     str(draws_macro), f"{draws_macro / max(len(over_macros), 1):.2f}"),
                    ("the others", str(others),
                     str(sum(1 for cell in reads if cell not in over_macros)),
                     str(sum(1 for cell in never if cell not in over_macros)),
                     str(draws_other), f"{draws_other / max(others, 1):.2f}")])

        # MAP
        out.write("Runs that read each window, north at the top and west at the left (a dot for none)::\n\n")
        for r in reversed(range(rows)):
            line = "".join(str(min(reads[(c, r)], 9)) if reads[(c, r)] else "." for c in range(columns))
            out.write(f"    {r:2d}  {line}\n")
        out.write("\n")
        out.write("Windows more than half over macros (M)::\n\n")
        for r in reversed(range(rows)):
            line = "".join("M" if (c, r) in over_macros else "." for c in range(columns))
            out.write(f"    {r:2d}  {line}\n")
        out.write("\n")

        # NEVER READ
        out.write(f"Windows that no run read (column, row: centre x, y in um)::\n\n")
        cells = [f"{c:2d}, {r:2d}: {centre((c, r))}" for c, r in never]
        for start in range(0, len(cells), 4):
            out.write("    " + "   ".join(cells[start:start + 4]) + "\n")
        out.write("\n")

        # CHANGED BY AN ECO
        if args.changed:
            changed = {}
            with open(args.changed) as rows_in:
                header = rows_in.readline().split()
                if header != ["column", "row", "holds"]:
                    sys.exit(f"drc-windows: {args.changed} is not a table of changed windows")
                for line in rows_in:
                    column, row, holds = line.split()
                    if not (0 <= int(column) < columns and 0 <= int(row) < rows):
                        sys.exit(f"drc-windows: window {column}, {row} of {args.changed} lies off the grid")
                    changed[(int(column), int(row))] = holds
            unread = sorted(cell for cell in changed if cell not in reads)
            under_cells = [cell for cell in changed if "cell" in changed[cell]]
            out.write(".. table:: Windows that the ECO changed\n\n")
            table(out, [("windows", "count", "read", "never read"),
                        ("under a new or removed cell", str(len(under_cells)),
                         str(sum(1 for cell in under_cells if cell in reads)),
                         str(sum(1 for cell in under_cells if cell not in reads))),
                        ("crossed by a rerouted wire only", str(len(changed) - len(under_cells)),
                         str(sum(1 for cell in changed if cell not in under_cells and cell in reads)),
                         str(sum(1 for cell in changed if cell not in under_cells and cell not in reads)))])
            for title, group in (("under a new or removed cell", [cell for cell in unread if cell in under_cells]),
                                 ("crossed by a rerouted wire only", [cell for cell in unread if cell not in under_cells])):
                out.write(f"Changed windows {title} that no run read (column, row: centre x, y in um)::\n\n")
                cells = [f"{c:2d}, {r:2d}: {centre((c, r))}" for c, r in group] or ["none"]
                for start in range(0, len(cells), 4):
                    out.write("    " + "   ".join(cells[start:start + 4]) + "\n")
                out.write("\n")
            print(f"drc-windows: {len(changed) - len(unread)} of {len(changed)} changed windows read")

    print(f"drc-windows: {len(reads)} of {columns * rows} windows read, {len(never)} never, written to {args.out}")


if __name__ == "__main__":
    main()
