import argparse
import itertools
import re
import sys

from doc_tables import (LayoutError, micron_text, paragraph, plain, read_component, read_def, read_lef, read_net,
                        table)

ENTRY_BANK = "entry_bank"
BANK_ARBITER = "bank_arbiter"
HEAD_TABLE = "head_table"
DIVIDER = "."
SWAPPED = {"E", "W", "FE", "FW"}


class MapError(Exception):
    pass


# RTL TEXT
def read_modules(paths):
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise MapError(f"cannot read the RTL: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, inside = match.groups()
            header_end = inside.find(");")
            if header_end < 0:
                raise MapError(f"{path}: no port list in module {name}")
            header = inside[:header_end]
            modules[name] = {
                "path": path,
                "header": header,
                "body": inside[header_end + 2:],
                "parameters": dict(re.findall(r"\bparameter\s+(?:int\s+)?(\w+)\s*=\s*(\d+)", header)),
            }
    return modules


TOKENS = re.compile(
    r"(?P<loop>\bfor\s*\(\s*genvar\s+(?P<var>\w+)\s*=\s*(?P<start>\w+)\s*;\s*(?P=var)\s*<\s*(?P<stop>\w+)\s*;"
    r"[^)]*\)\s*begin\s*:\s*(?P<label>\w+))"
    r"|(?P<begin>\bbegin\b)"
    r"|(?P<end>\bend\b)"
    r"|(?P<instance>\b(?P<type>\w+)\s*(?P<overrides>#\s*\((?:[^()]|\([^()]*\))*\))?\s*(?P<name>\w+)\s*"
    r"\((?P<connections>(?:[^()]|\((?:[^()]|\([^()]*\))*\))*)\)\s*;)")


def read_instances(module, known):
    instances = []
    frames = []
    for token in TOKENS.finditer(module["body"]):
        if token.group("loop"):
            frames.append((token.group("label"), token.group("var"), token.group("start"), token.group("stop")))
        elif token.group("begin"):
            frames.append(None)
        elif token.group("end"):
            if not frames:
                raise MapError(f"{module['path']}: unmatched end")
            frames.pop()
        elif token.group("type") in known:
            instances.append({
                "type": token.group("type"),
                "name": token.group("name"),
                "loops": [frame for frame in frames if frame],
                "overrides": dict(re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\)", token.group("overrides") or "")),
                "connections": dict(re.findall(r"\.(\w+)\s*\(\s*((?:[^()]|\([^()]*\))*?)\s*\)",
                                               token.group("connections"))),
            })
    if frames:
        raise MapError(f"{module['path']}: unmatched begin")
    return instances


def value(expression, scope, where):
    if re.fullmatch(r"\d+", expression):
        return int(expression)
    if expression in scope:
        return scope[expression]
    raise MapError(f"{where}: cannot evaluate '{expression}'")


def holds_macro(type_name, modules, instances, macros, seen=()):
    if type_name in macros:
        return True
    if type_name not in modules or type_name in seen:
        return False
    return any(holds_macro(child["type"], modules, instances, macros, seen + (type_name,))
               for child in instances[type_name])


# Every macro below the top, with its path and the chain of instances that leads to it.
def expand(type_name, scope, prefix, chain, modules, instances, macros):
    leaves = []
    where = modules[type_name]["path"]
    for child in instances[type_name]:
        if not holds_macro(child["type"], modules, instances, macros):
            continue
        ranges = [range(value(start, scope, where), value(stop, scope, where))
                  for _, _, start, stop in child["loops"]]
        for indexes in itertools.product(*ranges):
            local = dict(scope)
            scopes = []
            for (label, var, _, _), index in zip(child["loops"], indexes):
                local[var] = index
                scopes.append(f"{label}[{index}]")
            path = prefix + scopes + [child["name"]]
            link = {"module": type_name, "instance": child, "scope": local}
            if child["type"] in macros:
                leaves.append({"path": DIVIDER.join(path), "cell": child["type"], "chain": chain + [link]})
                continue
            inner = {name: int(default) for name, default in modules[child["type"]]["parameters"].items()}
            for name, expression in child["overrides"].items():
                inner[name] = value(expression, local, where)
            leaves += expand(child["type"], inner, path, chain + [link], modules, instances, macros)
    return leaves


def find(pattern, module, what):
    match = re.search(pattern, module["body"], re.S)
    if not match:
        raise MapError(f"{module['path']}: cannot find {what}")
    return match


def bits(text):
    high, low = (int(v) for v in text)
    return high, low


# SELECTION
# The entry arbiter compares the pointer's bank field with BANK, passes the rest as the bank index,
# enables one sub-bank by an index bit and addresses the row with the index bits above it.
def entry_selection(modules):
    arbiter = modules[BANK_ARBITER]
    compare = find(r"(\w+)\[(\d+):(\d+)\]\s*==\s*\d*'?\(?\s*BANK\s*\)?", arbiter, "the bank compare with BANK")
    pointer = compare.group(1)
    bank_bits = bits(compare.group(2, 3))
    index = find(rf"(\w+)\s*=\s*{pointer}\[(\d+):(\d+)\]\s*;", arbiter, f"the bank index taken from {pointer}")
    index_name = index.group(1)
    index_bits = bits(index.group(2, 3))
    if index_bits[1] != bank_bits[0] + 1:
        raise MapError(f"{arbiter['path']}: the bank index does not start above the bank field")
    enable = find(r"macro_enable\s*<=\s*\{([^};]*)\}\s*;", arbiter, "the sub-bank enables")
    terms = [term.strip() for term in enable.group(1).split(",")]
    enables = {}
    for position, term in enumerate(terms):
        match = re.fullmatch(rf"\w+\s*&\s*(~?)\s*{index_name}\[(\d+)\]", term)
        if not match:
            raise MapError(f"{arbiter['path']}: unreadable sub-bank enable '{term}'")
        enables[len(terms) - 1 - position] = (index_bits[1] + int(match.group(2)), 0 if match.group(1) else 1)
    if len({bit for bit, _ in enables.values()}) != 1:
        raise MapError(f"{arbiter['path']}: the sub-bank enables do not share one pointer bit")
    row = find(rf"macro_row\s*<=\s*{index_name}\[(\d+):(\d+)\]\s*;", arbiter, "the macro row")
    row_bits = tuple(index_bits[1] + bit for bit in bits(row.group(1, 2)))
    return {"pointer": pointer, "width": index_bits[0] + 1, "bank_bits": bank_bits, "enables": enables,
            "row_bits": row_bits}


# The head table enables one macro by the group's top bits and addresses the row with the rest.
def head_selection(modules):
    module = modules[HEAD_TABLE]
    find(r"macro_enable\s*=\s*\d*'b1\s*<<\s*macro_select\s*;", module, "the one-hot head macro enable")
    select = find(r"macro_select\s*=\s*\w+\s*\?\s*(\w+)\[(\d+):(\d+)\]\s*:\s*(\w+)\[(\d+):(\d+)\]\s*;",
                  module, "the head macro select")
    row = find(r"macro_row\s*=\s*\w+\s*\?\s*(\w+)\[(\d+):(\d+)\]\s*:\s*(\w+)\[(\d+):(\d+)\]\s*;",
               module, "the head macro row")
    for match, what in ((select, "select"), (row, "row")):
        if match.group(2, 3) != match.group(5, 6):
            raise MapError(f"{module['path']}: the head {what} takes different bits from its two sources")
    group = find(rf"\[(\d+):0\]\s*{select.group(4)}\b", {"path": module["path"], "body": module["header"]},
                 "the width of the group port")
    return {"width": int(group.group(1)) + 1, "select_bits": bits(select.group(2, 3)),
            "row_bits": bits(row.group(2, 3))}


def wrapper_link(leaf, what):
    for position, link in enumerate(leaf["chain"]):
        if link["instance"]["type"] == what:
            return position
    return None


def classify(leaves, modules):
    entry = entry_selection(modules)
    head = head_selection(modules)
    rows = {}
    for leaf in leaves:
        entry_at = wrapper_link(leaf, ENTRY_BANK)
        head_at = wrapper_link(leaf, HEAD_TABLE)
        if entry_at is not None:
            parent = leaf["chain"][entry_at]
            labels = [loop[0] for loop in parent["instance"]["loops"]]
            arbiters = [child for child in read_instances(modules[parent["module"]], {BANK_ARBITER})
                        if [loop[0] for loop in child["loops"]] == labels]
            if len(arbiters) != 1 or "BANK" not in arbiters[0]["overrides"]:
                raise MapError(f"{modules[parent['module']]['path']}: no {BANK_ARBITER} with BANK beside "
                               f"{parent['instance']['name']}")
            arbiter = arbiters[0]
            if arbiter["connections"].get("macro_enable") != parent["instance"]["connections"].get("macro_enable"):
                raise MapError(f"{modules[parent['module']]['path']}: the arbiter's macro_enable does not reach "
                               f"{parent['instance']['name']}")
            bank = value(arbiter["overrides"]["BANK"], parent["scope"], modules[parent["module"]]["path"])
            wrapper = leaf["chain"][entry_at + 1]["instance"]
            match = re.fullmatch(r"macro_enable\[(\d+)\]", wrapper["connections"].get("ce", ""))
            if not match or int(match.group(1)) not in entry["enables"]:
                raise MapError(f"{modules[ENTRY_BANK]['path']}: {wrapper['name']} has no sub-bank enable")
            if wrapper["connections"].get("addr") != "macro_row":
                raise MapError(f"{modules[ENTRY_BANK]['path']}: {wrapper['name']} is not addressed by macro_row")
            sub = int(match.group(1))
            bit, level = entry["enables"][sub]
            rows[leaf["path"]] = {"kind": "entry", "bank": bank, "sub": sub, "level": level, "sub_bit": bit}
        elif head_at is not None:
            link = leaf["chain"][head_at + 1]
            wrapper = link["instance"]
            match = re.fullmatch(r"macro_enable\[(\w+)\]", wrapper["connections"].get("ce", ""))
            if not match:
                raise MapError(f"{modules[HEAD_TABLE]['path']}: {wrapper['name']} has no head macro enable")
            if wrapper["connections"].get("addr") != "macro_row":
                raise MapError(f"{modules[HEAD_TABLE]['path']}: {wrapper['name']} is not addressed by macro_row")
            rows[leaf["path"]] = {"kind": "head",
                                  "head": value(match.group(1), link["scope"], modules[HEAD_TABLE]["path"])}
        else:
            raise MapError(f"the RTL places macro {leaf['path']} in neither the entry banks nor the head table")
    return entry, head, rows


def macro_pins(leaf, modules):
    wrapper = leaf["chain"][-1]["module"]
    connections = leaf["chain"][-1]["instance"]["connections"]
    clock = [pin for pin, net in connections.items() if net == "clk"]
    if len(clock) != 1:
        raise MapError(f"{modules[wrapper]['path']}: the macro in {wrapper} has no single pin on clk")
    address = [net for pin, net in connections.items() if pin.startswith("addr")]
    if len(address) != 1:
        raise MapError(f"{modules[wrapper]['path']}: the macro in {wrapper} has no single address pin")
    width = find(rf"\[(\d+):0\]\s*{address[0]}\b",
                 {"path": modules[wrapper]["path"], "body": modules[wrapper]["header"]},
                 "the address width of the macro")
    return clock[0], 2 ** (int(width.group(1)) + 1)


# LAYOUT
def read_layout(path, lefs, expected, clock_pins):
    units, die, sections = read_def(path, ["COMPONENTS", "PINS", "NETS"], heads_only=("NETS",))
    macro_cells = {name for name, macro in lefs.items() if macro["class"] == "BLOCK"}
    components = {}
    placed = {}
    for statement in sections["COMPONENTS"]:
        name, cell, location = read_component(statement)
        components[name] = cell
        if cell in macro_cells:
            placed[name] = (cell, location)
    inputs = set()
    for statement in sections["PINS"]:
        match = re.match(r"- (\S+) .*\+ DIRECTION INPUT\b", statement)
        if match:
            inputs.add(plain(match.group(1)))
    problems = []
    for name, cell in expected.items():
        if name not in placed:
            problems.append(f"macro {name} ({cell}) is missing from the DEF")
        elif placed[name][0] != cell:
            problems.append(f"macro {name} is a {placed[name][0]} in the DEF and a {cell} in the RTL")
        elif placed[name][1] is None:
            problems.append(f"macro {name} is not placed")
    for name, (cell, _) in sorted(placed.items()):
        if name not in expected:
            problems.append(f"macro {name} ({cell}) in the DEF is not in the RTL")
    clock_nets = {}
    for statement in sections["NETS"]:
        net, connections = read_net(statement)
        for connection in connections:
            if connection in clock_pins:
                clock_nets.setdefault(connection, []).append((net, connections))
    drivers = {}
    for connection in sorted(clock_pins):
        nets = clock_nets.get(connection, [])
        if len(nets) != 1:
            problems.append(f"pin {connection[1]} of {connection[0]} is on {len(nets)} nets")
            continue
        net, connections = nets[0]
        found = []
        for instance, pin in connections:
            if instance == "PIN":
                if pin in inputs:
                    found.append((f"port {pin}", ""))
            elif instance not in components:
                problems.append(f"net {net} names {instance}, which is not a component")
            elif components[instance] not in lefs or pin not in lefs[components[instance]]["pins"]:
                problems.append(f"net {net}: no LEF pin {pin} of {components[instance]}")
            elif lefs[components[instance]]["pins"][pin] == "OUTPUT":
                found.append((instance, components[instance]))
        if len(found) != 1:
            problems.append(f"net {net} on the clock pin of {connection[0]} has {len(found)} drivers")
            continue
        drivers[connection[0]] = found[0]
    if problems:
        raise MapError("the DEF and the RTL disagree:\n  " + "\n  ".join(problems))
    return units, placed, drivers


def box(location, size, units):
    x, y, orientation = location
    width, height = (round(v * units) for v in size)
    if orientation in SWAPPED:
        width, height = height, width
    return (f"{micron_text(x, units)}, {micron_text(y, units)}",
            f"{micron_text(x + width, units)}, {micron_text(y + height, units)}")


# DOCUMENT
def field(name, high, low):
    return f"{name}[{high}:{low}]" if high != low else f"{name}[{high}]"


def count_words(number):
    words = ["no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine"]
    return words[number] if number < len(words) else f"{number:,}"


def clock_sentence(what, paths, drivers):
    by_driver = {}
    for path in paths:
        by_driver.setdefault(drivers[path], []).append(path)
    cells = sorted({cell for _, cell in by_driver if cell})
    loads = sorted({len(group) for group in by_driver.values()})
    share = f"{count_words(loads[0])} each" if len(loads) == 1 else f"{loads[0]} to {loads[-1]} each"
    kind = f" ({', '.join(cells)})" if cells else ""
    return (f"The {len(paths)} {what} are clocked by {len(by_driver)} leaf buffers{kind}, {share}. "
            f"The buffer given for each macro is the instance that drives its clock pin in the final DEF.")


def write_map(out, commit, entry, head, rows, leaves, placed, drivers, lefs, units, rows_per_macro):
    entry_paths = sorted((p for p in rows if rows[p]["kind"] == "entry"),
                         key=lambda p: (rows[p]["bank"], rows[p]["sub"]))
    head_paths = sorted((p for p in rows if rows[p]["kind"] == "head"), key=lambda p: rows[p]["head"])
    cells = {leaf["path"]: leaf["cell"] for leaf in leaves}
    entry_cell = sorted({cells[p] for p in entry_paths})
    head_cell = sorted({cells[p] for p in head_paths})
    pointer = "p"
    bank_high, bank_low = entry["bank_bits"]
    sub_bit = rows[entry_paths[0]]["sub_bit"]
    row_high, row_low = entry["row_bits"]
    select_high, select_low = head["select_bits"]
    group_row_high, group_row_low = head["row_bits"]
    digits = (max(entry["width"], head["width"]) + 3) // 4

    lines = ["Grayling-MGT macro map", "======================", ""]
    lines += paragraph(f"This note is generated by ``flow/bank_map.py`` (``make bank-map``) from the RTL and "
                       f"from the final DEF of the layout built at commit {commit}. It is rewritten by "
                       f"``make update-doc-tables``, so changes belong in the script.")
    lines += paragraph("Coordinates are in um from the die's south-west corner. The corners are those of the "
                       "macro's outline, from its LEF size and its orientation in the DEF.")

    lines += ["Entry macros", "------------", ""]
    lines += paragraph(f"Logical bank b holds the entries whose pointer has {field(pointer, bank_high, bank_low)} "
                       f"= b, on two {' and '.join(entry_cell)} macros. Pointer bit {sub_bit} selects the "
                       f"sub-bank macro and {field(pointer, row_high, row_low)} the row, so each macro holds "
                       f"{rows_per_macro} entries (rows 0 to {rows_per_macro - 1}).")
    body = []
    for path in entry_paths:
        row = rows[path]
        first = row["bank"] << bank_low | row["level"] << sub_bit
        step = 1 << row_low
        last = first + (rows_per_macro - 1) * step
        lower, upper = box(placed[path][1], lefs[cells[path]]["size"], units)
        selection = f"{field(pointer, bank_high, bank_low)} = {row['bank']}, {pointer}[{sub_bit}] = {row['level']}"
        body.append([str(row["bank"]), str(row["sub"]),
                     f"{selection} (0x{first:0{digits}X}, 0x{first + step:0{digits}X} ... 0x{last:0{digits}X})",
                     f"``{path}``", lower, upper, placed[path][1][2], f"``{drivers[path][0]}``"])
    lines += table([6, 7, 21, 26, 10, 10, 6, 14],
                   ["bank", "sub-bank", "pointers", "instance", "lower left", "upper right", "orientation",
                    "clock leaf buffer"], body)
    lines += paragraph(clock_sentence("entry macros", entry_paths, drivers))

    lines += ["Head macros", "-----------", ""]
    per_head = 1 << select_low
    lines += paragraph(f"Head macro h holds the groups whose bits {select_high} to {select_low} equal h, on one "
                       f"{' and '.join(head_cell)} macro each. Group bits {group_row_high} to {group_row_low} "
                       f"give the row, so head macro h holds groups h*{per_head} to h*{per_head}+{per_head - 1}.")
    body = []
    for path in head_paths:
        number = rows[path]["head"]
        lower, upper = box(placed[path][1], lefs[cells[path]]["size"], units)
        body.append([str(number), f"{field('group', select_high, select_low)} = {number}",
                     f"{number * per_head:,} to {(number + 1) * per_head - 1:,}",
                     f"``{path}``", lower, upper, placed[path][1][2], f"``{drivers[path][0]}``"])
    lines += table([6, 12, 12, 26, 10, 10, 8, 16],
                   ["head", "select", "groups", "instance", "lower left", "upper right", "orientation",
                    "clock leaf buffer"], body)
    lines += paragraph(clock_sentence("head macros", head_paths, drivers))
    with open(out, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not re.fullmatch(r"[0-9a-f]{7,40}", args.commit):
        sys.exit(f"bank-map: FAIL, '{args.commit}' is not a commit")

    try:
        lefs = read_lef(args.lef)
        macros = {name for name, macro in lefs.items() if macro["class"] == "BLOCK"}
        modules = read_modules(args.rtl)
        for name in (args.top, ENTRY_BANK, BANK_ARBITER, HEAD_TABLE):
            if name not in modules:
                raise MapError(f"module {name} is not in the RTL")
        known = set(modules) | macros
        instances = {name: read_instances(module, known) for name, module in modules.items()}
        top_scope = {name: int(v) for name, v in modules[args.top]["parameters"].items()}
        leaves = expand(args.top, top_scope, [], [], modules, instances, macros)
        if not leaves:
            raise MapError(f"the RTL below {args.top} holds no macro of the LEF files")
        entry, head, rows = classify(leaves, modules)
        pins = {leaf["path"]: macro_pins(leaf, modules) for leaf in leaves}
        depths = {depth for _, depth in pins.values()}
        if len(depths) != 1:
            raise MapError("the macros differ in depth")
        rows_per_macro = depths.pop()
        if rows_per_macro != 1 << (entry["row_bits"][0] - entry["row_bits"][1] + 1) or \
                rows_per_macro != 1 << (head["row_bits"][0] - head["row_bits"][1] + 1):
            raise MapError("the row fields do not match the macro depth")
        banks = sorted((r["bank"], r["level"]) for r in rows.values() if r["kind"] == "entry")
        heads = sorted(r["head"] for r in rows.values() if r["kind"] == "head")
        bank_count = 1 << (entry["bank_bits"][0] - entry["bank_bits"][1] + 1)
        head_count = 1 << (head["select_bits"][0] - head["select_bits"][1] + 1)
        if banks != [(b, s) for b in range(bank_count) for s in (0, 1)]:
            raise MapError(f"the RTL does not give banks 0 to {bank_count - 1} one macro for each sub-bank bit, "
                           f"it gives {banks}")
        if heads != list(range(head_count)):
            raise MapError(f"the RTL's head macros do not cover heads 0 to {head_count - 1}: {heads}")
        expected = {leaf["path"]: leaf["cell"] for leaf in leaves}
        clock_pins = {(path, pin) for path, (pin, _) in pins.items()}
        units, placed, drivers = read_layout(args.def_path, lefs, expected, clock_pins)
        write_map(args.out, args.commit, entry, head, rows, leaves, placed, drivers, lefs, units, rows_per_macro)
    except (MapError, LayoutError) as error:
        sys.exit(f"bank-map: FAIL, {error}")
    print(f"bank-map: {len(banks)} entry and {len(heads)} head macros agree with the RTL, "
          f"{len(set(drivers.values()))} clock leaf buffers, written to {args.out}")


if __name__ == "__main__":
    main()
