import math
import re
import textwrap


class LayoutError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def micron_text(value, units):
    return f"{value / units:.{max(0, math.ceil(math.log10(units)))}f}"


# DEF
# Statements of the wanted sections are read in one pass. With heads_only, a statement is cut
# at its first "+", which keeps a net's connections and drops its routing.
def read_def(path, wanted, heads_only=()):
    units = None
    die = None
    sections = {name: [] for name in wanted}
    declared = {}
    section = None
    statement = []
    cut = False
    try:
        handle = open(path)
    except OSError as error:
        raise LayoutError(f"cannot read the DEF: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                words = text.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", text)
                    if not match:
                        raise LayoutError(f"{path}:{number}: unreadable UNITS line")
                    units = int(match.group(1))
                elif words[0] == "DIEAREA":
                    die = read_die_area(text, path, number)
                elif words[0] in wanted and len(words) == 3 and words[2] == ";":
                    section = words[0]
                    declared[section] = int(words[1])
                    statement = []
                elif words[0] == "END" and words[1:] == ["DESIGN"]:
                    break
                continue
            if text == f"END {section}":
                if statement:
                    raise LayoutError(f"{path}:{number}: unfinished statement in {section}")
                if len(sections[section]) != declared[section]:
                    raise LayoutError(f"{path}: {section} declares {declared[section]} statements, "
                                      f"{len(sections[section])} were read")
                section = None
                if all(name in declared for name in wanted):
                    break
                continue
            if not statement:
                if not text:
                    continue
                if not text.startswith("- "):
                    raise LayoutError(f"{path}:{number}: expected a statement in {section}: {text[:60]}")
                cut = False
            if not cut:
                statement.append(text)
                if section in heads_only and "+" in re.sub(r"\([^()]*\)", "", text).split():
                    cut = True
            if text.endswith(";"):
                sections[section].append(" ".join(statement))
                statement = []
    if units is None:
        raise LayoutError(f"{path}: no UNITS DISTANCE MICRONS line")
    if die is None:
        raise LayoutError(f"{path}: no DIEAREA line")
    missing = [name for name in wanted if name not in declared]
    if missing:
        raise LayoutError(f"{path}: no {', '.join(missing)} section")
    if section is not None:
        raise LayoutError(f"{path}: {section} section has no end")
    return units, die, sections


def read_die_area(text, path, number):
    points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", text)]
    if not re.fullmatch(r"DIEAREA( \( -?\d+ -?\d+ \))+ ;", text) or len(points) < 2:
        raise LayoutError(f"{path}:{number}: unreadable DIEAREA line")
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) == 2 or (len(points) == 4 and len(xs) == 2 and len(ys) == 2):
        return xs[0], ys[0], xs[-1], ys[-1]
    raise LayoutError(f"{path}:{number}: the die is not a rectangle")


def read_component(statement):
    match = re.match(r"- (\S+) (\S+)", statement)
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (F?[NSEW])\b", statement)
    location = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None
    return plain(match.group(1)), match.group(2), location


def read_net(statement):
    match = re.match(r"- (\S+)", statement)
    head = statement.split(" + ")[0]
    connections = [(plain(a), b) for a, b in re.findall(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", head)]
    return plain(match.group(1)), connections


# LEF
def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        skipping = False
        try:
            handle = open(path)
        except OSError as error:
            raise LayoutError(f"cannot read a LEF: {error}")
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    skipping = True
                elif skipping:
                    skipping = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    macros[name] = {"class": None, "size": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "END" and words[1:] == [name]:
                    name = None
                elif words[0] == "CLASS":
                    macros[name]["class"] = words[1]
                elif words[0] == "SIZE" and len(words) >= 4:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    macros[name]["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    macros[name]["pins"][pin] = words[1]
                elif words[0] == "END" and words[1:] == [pin]:
                    pin = None
    return macros


# RST
def table(widths, header, rows):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        for position, cell in enumerate(row):
            lines.append(f"   {'*' if position == 0 else ' '} - {cell}".rstrip())
    return lines + [""]


def paragraph(text):
    return textwrap.fill(text, width=79).split("\n") + [""]
