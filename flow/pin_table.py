import argparse
import collections
import re
import sys

from doc_tables import LayoutError, micron_text, paragraph, plain, read_def, table

EDGES = ["north", "south", "west", "east"]
SUPPLIES = {"POWER", "GROUND"}

# Shape corner (x, y) in a pin placed with each orientation
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


class TableError(Exception):
    pass


# RTL PORTS
def read_ports(paths, top):
    module = None
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise TableError(f"cannot read the RTL: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        module = re.search(rf"\bmodule\s+{top}\b(.*?)\);", text, re.S) or module
    if not module:
        raise TableError(f"no module {top} in the RTL")
    header = re.sub(r"#\s*\((?:[^()]|\([^()]*\))*\)", "", module.group(1), count=1)
    bits = set()
    for match in re.finditer(r"\b(?:input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)",
                             header):
        high, low, name = match.groups()
        if high is None:
            bits.add(name)
        else:
            bits.update(f"{name}[{index}]" for index in range(min(int(high), int(low)),
                                                               max(int(high), int(low)) + 1))
    if not bits:
        raise TableError(f"no ports in module {top}")
    return bits


# DEF PINS
def read_pin(statement):
    head = re.match(r"- (\S+) \+ NET (\S+)", statement)
    if not head:
        raise TableError(f"unreadable pin statement: {statement[:80]}")
    name = plain(head.group(1))
    use = re.search(r"\+ USE (\w+)", statement)
    if "+ POLYGON" in statement:
        raise TableError(f"pin {name} has a polygon, which is not read")
    ports = statement.split("+ PORT")[1:] or [statement]
    shapes = []
    for port in ports:
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (F?[NSEW])\b", port)
        rects = re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        if not place or not rects:
            raise TableError(f"pin {name} has a port without a placed shape")
        x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        for layer, *corners in rects:
            a = TURNS[orientation](int(corners[0]), int(corners[1]))
            b = TURNS[orientation](int(corners[2]), int(corners[3]))
            shapes.append((layer, x + min(a[0], b[0]), y + min(a[1], b[1]), x + max(a[0], b[0]),
                           y + max(a[1], b[1])))
    return name, use.group(1) if use else "SIGNAL", shapes


def edge_of(name, shapes, die):
    left, bottom, right, top = die
    touched = set()
    for _, x0, y0, x1, y1 in shapes:
        if x0 < left or y0 < bottom or x1 > right or y1 > top:
            raise TableError(f"pin {name} reaches outside the die")
        touched.update(edge for edge, hit in zip(EDGES, (y1 == top, y0 == bottom, x0 == left, x1 == right)) if hit)
    if len(touched) != 1:
        where = "no die edge" if not touched else "more than one die edge (" + ", ".join(sorted(touched)) + ")"
        raise TableError(f"pin {name} cannot be placed on an edge, it touches {where}")
    return touched.pop()


def split_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bit_ranges(indexes):
    if indexes == [None]:
        return ""
    runs = []
    for index in sorted(indexes, reverse=True):
        if runs and runs[-1][1] == index + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return ", ".join(f"[{high}:{low}]" if high != low else f"[{high}]" for high, low in runs)


def steps(positions):
    ordered = sorted(positions)
    return collections.Counter(b - a for a, b in zip(ordered, ordered[1:]))


def pitch_text(counter, units):
    if not counter:
        return ""
    common = max(counter, key=lambda step: (counter[step], -step))
    widest = max(counter)
    text = micron_text(common, units)
    return text if widest == common else f"{text} (up to {micron_text(widest, units)})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not re.fullmatch(r"[0-9a-f]{7,40}", args.commit):
        sys.exit(f"pin-table: FAIL, '{args.commit}' is not a commit")

    try:
        ports = read_ports(args.rtl, args.top)
        units, die, sections = read_def(args.def_path, ["PINS"])
        signals = collections.defaultdict(lambda: collections.defaultdict(list))
        supplies = {}
        for statement in sections["PINS"]:
            name, use, shapes = read_pin(statement)
            if use in SUPPLIES:
                supplies[name] = shapes
                continue
            if name not in ports:
                raise TableError(f"pin {name} is not a port of {args.top}")
            edge = edge_of(name, shapes, die)
            base, index = split_bit(name)
            layer, x0, y0, x1, y1 = shapes[0]
            along = (x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2
            signals[edge][base].append((along, index, layer))
        placed = {f"{base}[{index}]" if index is not None else base
                  for edge in signals.values() for base, pins in edge.items() for _, index, _ in pins}
        missing = sorted(ports - placed)
        if missing:
            raise TableError(f"no pin in the DEF for {len(missing)} port bits of the RTL "
                             f"({', '.join(missing[:5])})")
    except (TableError, LayoutError) as error:
        sys.exit(f"pin-table: FAIL, {error}")

    left, bottom, right, top = die
    width, height = right - left, top - bottom
    lines = [".. Generated by flow/pin_table.py (make pin-table). Rewritten by make update-doc-tables.", ""]
    lines += paragraph(
        f"The pin tables are generated by ``flow/pin_table.py`` (``make pin-table``) from the final DEF of the "
        f"layout built at commit {args.commit}. In that DEF the die is {micron_text(width, units)} x "
        f"{micron_text(height, units)} um ({width * height / units ** 2:,.2f} um2), with its origin at the "
        f"south-west corner.")
    lines += paragraph(
        "Positions are pin centres in um, x along the north and south edges and y along the west and east "
        "edges. The pitch is the most common step between neighbouring pins of a port on one layer, and "
        "where the steps differ the widest is given in parentheses.")
    rows = []
    counts = {}
    for edge in EDGES:
        counts[edge] = 0
        for base, pins in sorted(signals[edge].items(), key=lambda item: min(p[0] for p in item[1])):
            layers = collections.Counter(layer for _, _, layer in pins)
            if len(layers) == 1:
                layer_text = next(iter(layers))
                pitch = pitch_text(steps([p for p, _, _ in pins]), units)
            else:
                layer_text = ", ".join(f"{layer} ({count})" for layer, count in sorted(layers.items()))
                pitch = ", ".join(
                    f"{layer} {pitch_text(steps([p for p, _, l in pins if l == layer]), units)}"
                    for layer in sorted(layers))
            positions = [p for p, _, _ in pins]
            rows.append([edge, f"``{base}``", bit_ranges([index for _, index, _ in pins]), str(len(pins)),
                         layer_text, micron_text(min(positions), units), micron_text(max(positions), units),
                         pitch])
            counts[edge] += len(pins)
    lines += table([8, 14, 14, 6, 14, 10, 10, 24],
                   ["edge", "port", "bits", "pins", "layer", "from", "to", "pitch"], rows)
    lines += paragraph(
        "The supply pins are straps over the core and lie on no edge. Positions are strap centres, x for "
        "vertical straps and y for horizontal ones.")
    rows = []
    for name in sorted(supplies):
        shapes = supplies[name]
        layers = sorted({shape[0] for shape in shapes})
        vertical = all(y1 - y0 > x1 - x0 for _, x0, y0, x1, y1 in shapes)
        centres = [(x0 + x1) / 2 if vertical else (y0 + y1) / 2 for _, x0, y0, x1, y1 in shapes]
        widths = sorted({(x1 - x0) if vertical else (y1 - y0) for _, x0, y0, x1, y1 in shapes})
        rows.append([name, ", ".join(layers), str(len(shapes)), "vertical" if vertical else "horizontal",
                     ", ".join(micron_text(w, units) for w in widths), pitch_text(steps(centres), units),
                     micron_text(min(centres), units), micron_text(max(centres), units)])
    lines += table([10, 10, 10, 14, 12, 16, 14, 14],
                   ["net", "layer", "straps", "direction", "width", "pitch", "from", "to"], rows)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    print(f"pin-table: {sum(counts.values())} signal pins placed on edges "
          f"({', '.join(f'{edge} {counts[edge]}' for edge in EDGES)}), {len(supplies)} supply pins, "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
