#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

PORT_GROUPS = ("desc_", "rep_", "pt_", "reg_", "scan_")
ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}


class CheckFailed(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckFailed(f"no input {path}")
    return path


# LEF ABSTRACT
def read_abstract(path):
    macro = None
    pins = {}
    pin = None
    layer = None
    with open(need(path)) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                if macro is not None:
                    raise CheckFailed(f"{path}: more than one macro")
                macro = {"name": words[1], "size": None}
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "shapes": []}
                pins[words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in pins:
                pin = None
            elif words[0] == "OBS":
                pin = None
    if macro is None or macro["size"] is None:
        raise CheckFailed(f"{path}: no macro with a SIZE")
    macro["pins"] = pins
    return macro


# DEF DIE AND PORTS
# Only the header and the PINS section are read; the rest of a routed DEF is skipped.
def read_def_ports(path):
    units = None
    die = None
    pins = {}
    pin = None
    shapes = []
    done = False
    with open(need(path)) as layout:
        section = False
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                points = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if len(points) != 4:
                    raise CheckFailed(f"{path}: the die is not a rectangle")
                die = points
            elif words[0] == "PINS":
                section = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "PINS":
                done = True
                break
            elif section:
                text = " ".join(words)
                if words[0] == "-":
                    pin = {"direction": None, "shapes": []}
                    pins[words[1]] = pin
                    shapes = []
                if pin is None:
                    raise CheckFailed(f"{path}: a PINS line outside a pin: {text}")
                match = re.search(r"\+ DIRECTION (\w+)", text)
                if match:
                    pin["direction"] = match.group(1)
                for layer, box in re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \S+)? ((?:\( -?\d+ -?\d+ \) ?){2})", text):
                    shapes.append((layer, [float(value) for value in re.findall(r"-?\d+", box)]))
                match = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if match:
                    x, y = float(match.group(1)), float(match.group(2))
                    a, b, c, d = ORIENTATIONS[match.group(3)]
                    for layer, (x1, y1, x2, y2) in shapes:
                        corners = [(x + a * px + b * py, y + c * px + d * py) for px, py in ((x1, y1), (x2, y2))]
                        xs, ys = sorted(p[0] for p in corners), sorted(p[1] for p in corners)
                        pin["shapes"].append((layer, (xs[0], ys[0], xs[1], ys[1])))
                    shapes = []
    if units is None or die is None:
        raise CheckFailed(f"{path}: no UNITS or DIEAREA line")
    if not done:
        raise CheckFailed(f"{path}: no END PINS, the file is cut short")
    scale = 1.0 / units
    for pin in pins.values():
        pin["shapes"] = [(layer, tuple(value * scale for value in box)) for layer, box in pin["shapes"]]
    x1, y1, x2, y2 = (value * scale for value in die)
    return {"size": (x2 - x1, y2 - y1), "origin": (x1, y1), "pins": pins}


def edges(shapes, origin, size, slack=0.001):
    width, height = size
    found = set()
    for _, (x1, y1, x2, y2) in shapes:
        x1, x2 = x1 - origin[0], x2 - origin[0]
        y1, y2 = y1 - origin[1], y2 - origin[1]
        if x1 <= slack:
            found.add("west")
        if x2 >= width - slack:
            found.add("east")
        if y1 <= slack:
            found.add("south")
        if y2 >= height - slack:
            found.add("north")
    return ",".join(sorted(found)) or "inside"


def run_abstract(args):
    abstract = read_abstract(args.lef)
    layout = read_def_ports(args.layout)
    problems = []
    if any(abs(a - b) > 0.0005 for a, b in zip(abstract["size"], layout["size"])):
        problems.append("SIZE {:.3f} x {:.3f} um, the DEF's die {:.3f} x {:.3f} um".format(
            *abstract["size"], *layout["size"]))
    for name in sorted(set(layout["pins"]) - set(abstract["pins"])):
        problems.append(f"{name}: a DEF port with no LEF pin")
    for name in sorted(set(abstract["pins"]) - set(layout["pins"])):
        problems.append(f"{name}: a LEF pin with no DEF port")
    counts = {}
    for name in sorted(set(abstract["pins"]) & set(layout["pins"])):
        ours, theirs = abstract["pins"][name], layout["pins"][name]
        if not ours["shapes"] or not theirs["shapes"]:
            problems.append(f"{name}: no shape in the {'LEF' if not ours['shapes'] else 'DEF'}")
            continue
        if ours["direction"] != theirs["direction"]:
            problems.append(f"{name}: direction {ours['direction']} in the LEF, {theirs['direction']} in the DEF")
        lef_layers = sorted({layer for layer, _ in ours["shapes"]})
        def_layers = sorted({layer for layer, _ in theirs["shapes"]})
        if lef_layers != def_layers:
            problems.append(f"{name}: layer {','.join(lef_layers)} in the LEF, {','.join(def_layers)} in the DEF")
        lef_boxes = sorted((layer, tuple(round(value, 4) for value in box)) for layer, box in ours["shapes"])
        def_boxes = sorted((layer, tuple(round(value - layout["origin"][index % 2], 4) for index, value in enumerate(box)))
                           for layer, box in theirs["shapes"])
        if lef_layers == def_layers and lef_boxes != def_boxes:
            problems.append(f"{name}: the LEF's {len(lef_boxes)} rectangles differ from the DEF's {len(def_boxes)}")
        lef_edge = edges(ours["shapes"], (0.0, 0.0), abstract["size"])
        def_edge = edges(theirs["shapes"], layout["origin"], layout["size"])
        if lef_edge != def_edge:
            problems.append(f"{name}: {lef_edge} edge in the LEF, {def_edge} in the DEF")
        counts[def_edge] = counts.get(def_edge, 0) + 1
    print("abstract {}: {} pins, SIZE {:.3f} x {:.3f} um".format(
        args.lef, len(abstract["pins"]), *abstract["size"]))
    print("DEF {}: {} ports, die {:.3f} x {:.3f} um".format(args.layout, len(layout["pins"]), *layout["size"]))
    print("ports by edge: " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))
    return problems


# LIBERTY MODEL
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def read_liberty(path):
    """The top groups of a Liberty file, each {kind, names, attributes, groups}."""
    with open(need(path)) as source:
        tokens = [token for token in LIBERTY_TOKEN.findall(source.read())
                  if not token.startswith("/*") and token != "\\\n"]
    top = {"kind": "file", "names": [], "attributes": {}, "groups": []}
    stack = [top]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise CheckFailed(f"{path}: a closing brace too many")
            stack.pop()
            position += 1
        elif position + 1 < len(tokens) and tokens[position + 1] == "(":
            end = tokens.index(")", position)
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                names = [word.strip('"') for word in tokens[position + 2:end] if word != ","]
                group = {"kind": token, "names": names, "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position = end + 2
            else:
                position = end + 1
        elif position + 2 < len(tokens) and tokens[position + 1] == ":":
            stack[-1]["attributes"][token] = tokens[position + 2].strip('"')
            position += 3
        else:
            position += 1
    if len(stack) != 1:
        raise CheckFailed(f"{path}: unbalanced braces, the file is cut short")
    return top["groups"]


def walk(group):
    yield group
    for child in group["groups"]:
        yield from walk(child)


def liberty_cell(path):
    """The model's one cell: its name, pins {name: direction} and buses {name: (from, to, direction)}."""
    groups = [group for top in read_liberty(path) for group in walk(top)]
    types = {group["names"][0]: group["attributes"] for group in groups if group["kind"] == "type"}
    cells = [group for group in groups if group["kind"] == "cell"]
    if len(cells) != 1:
        raise CheckFailed(f"{path}: {len(cells)} cells, one expected")
    pins = {}
    buses = {}
    for group in cells[0]["groups"]:
        if group["kind"] == "pin":
            pins[group["names"][0]] = group["attributes"].get("direction")
        elif group["kind"] == "bus":
            bus_type = types.get(group["attributes"].get("bus_type"))
            if bus_type is None:
                raise CheckFailed(f"{path}: bus {group['names'][0]} has no type")
            buses[group["names"][0]] = (int(bus_type["bit_from"]), int(bus_type["bit_to"]),
                                        group["attributes"].get("direction"))
    return cells[0]["names"][0], pins, buses


def run_wrapper(args):
    cell, pins, buses = liberty_cell(args.liberty)
    declarations = []
    connections = []
    for name, direction in sorted(pins.items()):
        if direction not in ("input", "output", "inout"):
            raise CheckFailed(f"{args.liberty}: pin {name} has no direction")
        declarations.append(f"  {direction} {name}")
        connections.append(f"    .{name}({name})")
    for name, (first, last, direction) in sorted(buses.items()):
        if direction not in ("input", "output", "inout"):
            raise CheckFailed(f"{args.liberty}: bus {name} has no direction")
        declarations.append(f"  {direction} [{first}:{last}] {name}")
        connections.append(f"    .{name}({name})")
    with open(args.out, "w") as wrapper:
        wrapper.write(f"// The {cell} model alone, for timing its ports; written by checks/views.py\n")
        wrapper.write(f"module {args.top} (\n" + ",\n".join(declarations) + "\n);\n")
        wrapper.write(f"  {cell} u_block (\n" + ",\n".join(connections) + "\n  );\n")
        wrapper.write("endmodule\n")
    print(f"wrapper {args.out}: {args.top} around {cell}, {len(pins)} pins and {len(buses)} buses")
    return []


# TIMING THROUGH THE MODEL AGAINST THE NETLIST
def read_slacks(path):
    table = {"corner": None, "ports": {}, "references": {}, "clocks": {}}
    last = ""
    with open(need(path)) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            last = fields[0]
            if fields[0] == "corner" and len(fields) == 2:
                table["corner"] = fields[1]
            elif fields[0] == "reference" and len(fields) == 5:
                table["references"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
            elif fields[0] == "clock" and len(fields) == 4:
                table["clocks"][fields[1]] = (float(fields[2]), fields[3].split(","))
            elif fields[0] == "port" and len(fields) == 6:
                table["ports"][fields[1]] = {"direction": fields[2], "clock": fields[3],
                                             "setup": slack(fields[4]), "hold": slack(fields[5])}
            elif fields[0] != "end":
                raise CheckFailed(f"{path}:{number}: unread line: {line.strip()}")
    if last != "end":
        raise CheckFailed(f"{path}: no end line, the session stopped early")
    if table["corner"] is None or not table["ports"] or not table["clocks"]:
        raise CheckFailed(f"{path}: no corner, clock or port")
    return table


def slack(word):
    return None if word == "none" else float(word)


def group_of(name):
    return next((group for group in PORT_GROUPS if name.startswith(group)), None)


def show(value):
    return "none" if value is None else f"{value:.1f}"


def run_timing(args):
    problems = []
    rows = []
    over = []
    for netlist_path, model_path in zip(args.netlist, args.model):
        netlist, model = read_slacks(netlist_path), read_slacks(model_path)
        corner = netlist["corner"]
        if model["corner"] != corner:
            raise CheckFailed(f"{netlist_path} is corner {corner}, {model_path} is {model['corner']}")
        for name in sorted(set(netlist["ports"]) ^ set(model["ports"])):
            problems.append(f"{corner}: port {name} is only in the {'netlist' if name in netlist['ports'] else 'model'}")
        fastest = min(period for period, _ in model["clocks"].values())

        def tolerance(port):
            clock = model["ports"].get(port, {}).get("clock", "none")
            period = model["clocks"][clock][0] if clock in model["clocks"] else fastest
            return max(args.least, args.share * period)

        clock_ports = {source for _, sources in model["clocks"].values() for source in sources}
        for check in ("setup", "hold"):
            for group in PORT_GROUPS:
                worst = {}
                for side, table in (("netlist", netlist), ("model", model)):
                    timed = [(port[check], name) for name, port in table["ports"].items()
                             if group_of(name) == group and port[check] is not None]
                    worst[side] = min(timed) if timed else (None, "")
                (netlist_slack, netlist_port), (model_slack, model_port) = worst["netlist"], worst["model"]
                limit = tolerance(netlist_port or model_port)
                if netlist_slack is None and model_slack is None:
                    difference = None
                elif netlist_slack is None or model_slack is None:
                    difference = math.inf
                else:
                    difference = model_slack - netlist_slack
                verdict = "pass" if difference is None or abs(difference) <= limit else "FAIL"
                rows.append((corner, check, group, netlist_slack, netlist_port, model_slack, model_port,
                             difference, limit, verdict))
                if verdict == "FAIL":
                    problems.append(f"{corner} {check} {group}: netlist {show(netlist_slack)} ps at {netlist_port}, "
                                    f"model {show(model_slack)} ps at {model_port}, more than {limit:.1f} ps apart")
            for name in sorted((set(netlist["ports"]) & set(model["ports"])) - clock_ports):
                ours, theirs = model["ports"][name][check], netlist["ports"][name][check]
                if (ours is None) != (theirs is None):
                    problems.append(f"{corner} {check} {name}: timed only in the {'model' if theirs is None else 'netlist'}")
                elif ours is not None and abs(ours - theirs) > tolerance(name):
                    over.append((corner, check, name, theirs, ours, ours - theirs, tolerance(name)))
        for clock, (pin, early, late) in sorted(netlist["references"].items()):
            print(f"{corner}: budgets of {clock} count from {pin}, early {early:.1f} ps, late {late:.1f} ps")
        print(f"{corner}: clock ports {', '.join(sorted(clock_ports))} are left out of the port list, "
              "since their netlist slack is that of the internal paths")

    lines = ["corner\tcheck\tgroup\tnetlist_ps\tnetlist_port\tmodel_ps\tmodel_port\tdifference_ps\ttolerance_ps\tresult"]
    for corner, check, group, netlist_slack, netlist_port, model_slack, model_port, difference, limit, verdict in rows:
        shown = "" if difference is None else ("inf" if difference == math.inf else f"{difference:+.1f}")
        lines.append(f"{corner}\t{check}\t{group}\t{show(netlist_slack)}\t{netlist_port}\t{show(model_slack)}\t"
                     f"{model_port}\t{shown}\t{limit:.1f}\t{verdict}")
    lines.append("")
    lines.append(f"ports whose slack differs by more than the tolerance: {len(over)}")
    for corner, check, name, theirs, ours, difference, limit in sorted(over, key=lambda row: -abs(row[5])):
        lines.append(f"{corner}\t{check}\t{name}\tnetlist {theirs:.1f}\tmodel {ours:.1f}\t{difference:+.1f}\t"
                     f"tolerance {limit:.1f}")
    with open(args.out, "w") as table:
        table.write("\n".join(lines) + "\n")
    shown_lines = len(rows) + 3 + min(len(over), 40)
    print("\n".join(lines[:shown_lines]))
    if len(over) > 40:
        print(f"... {len(over) - 40} more in {args.out}")
    return problems


# COMMITTED AGAINST REBUILT
def body(path):
    with open(need(path)) as view:
        lines = view.read().splitlines()
    if lines and (lines[0].startswith("#") or lines[0].startswith("/*")):
        lines = lines[1:]
    if os.path.basename(path) == "manifest.tsv":
        lines = ["\t".join(line.split("\t")[:3]) for line in lines]
    return lines


def run_same(args):
    problems = []
    for name in args.files:
        committed, built = body(os.path.join(args.committed, name)), body(os.path.join(args.built, name))
        if committed == built:
            print(f"{name}: equal to the rebuilt view, {len(built)} lines")
            continue
        first = next((number for number, (a, b) in enumerate(zip(committed, built), 2) if a != b),
                     min(len(committed), len(built)) + 2)
        problems.append(f"{name}: differs from {os.path.join(args.built, name)} from line {first} "
                        f"({len(committed) + 1} lines committed, {len(built) + 1} rebuilt)")
    return problems


# PINS AGAINST A REFERENCE ABSTRACT
# The outline and every pin's direction, layers and shapes must equal the reference's, to the nm,
# so that the block drops into the same chip floorplan; the pin order along each edge follows.
def run_pins(args):
    reference = read_abstract(args.reference)
    new = read_abstract(args.lef)
    reference_pins, new_pins = reference["pins"], new["pins"]
    problems = []
    if reference["size"] != new["size"]:
        problems.append(f"SIZE {new['size'][0]} BY {new['size'][1]}, the reference's "
                        f"{reference['size'][0]} BY {reference['size'][1]}")
    for name in sorted(set(reference_pins) - set(new_pins)):
        problems.append(f"{name}: a reference pin missing from {args.lef}")
    for name in sorted(set(new_pins) - set(reference_pins)):
        problems.append(f"{name}: a pin that the reference does not have")

    def shapes(pin):
        return sorted((layer, tuple(round(value * 1000) for value in rect)) for layer, rect in pin["shapes"])

    same = 0
    for name in sorted(set(reference_pins) & set(new_pins)):
        old, now = reference_pins[name], new_pins[name]
        if old["direction"] != now["direction"]:
            problems.append(f"{name}: direction {now['direction']}, the reference's {old['direction']}")
        elif shapes(old) != shapes(now):
            problems.append(f"{name}: shapes {shapes(now)} in nm, the reference's {shapes(old)}")
        else:
            same += 1
    print(f"pins: {same} of {len(reference_pins)} reference pins equal in {args.lef}")
    return problems


# COMMANDS
def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("abstract")
    command.add_argument("--lef", required=True)
    command.add_argument("--def", dest="layout", required=True)

    command = commands.add_parser("wrapper")
    command.add_argument("--liberty", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("timing")
    command.add_argument("--netlist", nargs="+", required=True)
    command.add_argument("--model", nargs="+", required=True)
    command.add_argument("--least", type=float, required=True)
    command.add_argument("--share", type=float, required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("same")
    command.add_argument("--committed", required=True)
    command.add_argument("--built", required=True)
    command.add_argument("--files", nargs="+", required=True)

    command = commands.add_parser("pins")
    command.add_argument("--reference", required=True)
    command.add_argument("--lef", required=True)

    args = parser.parse_args()
    try:
        if args.command == "timing" and len(args.netlist) != len(args.model):
            raise CheckFailed("give one model table for each netlist table")
        run = {"abstract": run_abstract, "wrapper": run_wrapper, "timing": run_timing, "same": run_same,
               "pins": run_pins}[args.command]
        problems = run(args)
    except (CheckFailed, OSError, ValueError, KeyError, IndexError) as error:
        problems = [f"could not run: {error}"]
    for problem in problems[:40]:
        print(f"  {problem}")
    if len(problems) > 40:
        print(f"  ... {len(problems) - 40} more")
    print(f"views {args.command}: {'FAIL' if problems else 'PASS'}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
