#!/usr/bin/env python3
import argparse
import csv
import sys

from raster import heat_map

GCELL_COLUMNS = ["x0", "y0", "x1", "y1", "h_capacity", "h_usage", "v_capacity", "v_usage"]
MACRO_COLUMNS = ["name", "x0", "y0", "x1", "y1"]
FULL = 100.0


class MapFailed(Exception):
    pass


def read_table(path, columns, first_number):
    rows = []
    with open(path, newline="") as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        if header != columns:
            raise MapFailed(f"{path}: columns {header}, not {columns}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(columns):
                raise MapFailed(f"{path}:{number}: {len(row)} fields")
            try:
                values = [float(value) for value in row[first_number:]]
            except ValueError:
                raise MapFailed(f"{path}:{number}: not a number in {row}")
            if any(value < 0 for value in values):
                raise MapFailed(f"{path}:{number}: negative value in {row}")
            rows.append(row[:first_number] + values)
    return rows


# The worse direction decides, as in the router's own congestion figure
def congestion(h_capacity, h_usage, v_capacity, v_usage):
    score = 0.0
    for capacity, usage in ((h_capacity, h_usage), (v_capacity, v_usage)):
        if capacity > 0:
            score = max(score, usage / capacity * 100)
        elif usage > 0:
            score = max(score, FULL)
    return score


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gcells", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--layers", required=True)
    parser.add_argument("--adjustment", type=float, required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        gcells = read_table(args.gcells, GCELL_COLUMNS, 0)
        macros = read_table(args.macros, MACRO_COLUMNS, 1)
        if not gcells:
            raise MapFailed(f"{args.gcells}: no gcells")
    except (MapFailed, OSError) as error:
        print(f"congestion map: FAIL {error}")
        return 1

    cells = [(x0, y0, x1, y1, congestion(*sums)) for x0, y0, x1, y1, *sums in gcells]
    die = (min(cell[0] for cell in cells), min(cell[1] for cell in cells),
           max(cell[2] for cell in cells), max(cell[3] for cell in cells))
    worst = max(cells, key=lambda cell: cell[4])
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    over = [cell for cell in cells if cell[4] > FULL]
    over_area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1, _ in over)
    centre = ((worst[0] + worst[2]) / 2, (worst[1] + worst[3]) / 2)

    title = f"Global route congestion on {args.layers}"
    if args.run:
        title += f", {args.run}"
    lines = [f"worst {worst[4]:.0f} % at ({centre[0]:.1f}, {centre[1]:.1f}) um, {len(over)} of {len(cells)} gcells "
             f"({over_area / die_area * 100:.1f} % of the die) above 100 %",
             f"usage over capacity, worse direction, with the {args.adjustment * 100:g} % reserve and blocked "
             f"tracks as used, macros outlined"]
    canvas = heat_map(cells, die, [box for _, *box in macros], FULL,
                      (centre[0], centre[1], worst[4], f"worst {worst[4]:.0f} %"), title, lines)
    canvas.save(args.out)
    print(f"congestion map: worst {worst[4]:.1f} % at ({centre[0]:.2f}, {centre[1]:.2f}), {len(over)} gcells "
          f"above 100 % ({over_area / die_area * 100:.2f} % of the die), {len(macros)} macros, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
