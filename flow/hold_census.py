#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import re
import sys
import textwrap

TOOL = "flow/hold_census.py"
CLASSES = ["scan link", "macro input", "functional", "mixed", "no load"]
FUNCTIONAL_CAUSES = ["input port", "pass-through stage", "output port", "register to register"]

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--prefix", default="hold", help="instance name of a hold buffer, before its number")
parser.add_argument("--delay-cells", default="HB*", help="masters counted as delay cells")
parser.add_argument("--buffers", default="BUF*", help="masters followed to the end of a chain")
parser.add_argument("--lockup-cell", required=True)
parser.add_argument("--scan-out", default="scan_out")
parser.add_argument("--pass-through", default="u_pass_through.", help="instance path of the pass-through stages")
parser.add_argument("--tap-cell", required=True)
parser.add_argument("--fill-cells", nargs="+", required=True)
parser.add_argument("--run", required=True, help="the layout, as the record names it")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"hold-census: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {error.filename}: {error.strerror}")


# LIBRARY
directions = {}
blocks = set()
for path in args.lef:
    master = pin = None
    for line in read(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master, pin = words[1], None
            directions[master] = {}
        elif words[0] == "END" and len(words) > 1 and words[1] == master:
            master = None
        elif master and words[0] == "CLASS" and words[1] == "BLOCK":
            blocks.add(master)
        elif master and words[0] == "PIN":
            pin = words[1]
        elif master and pin and words[0] == "DIRECTION":
            directions[master][pin] = words[1]
if not directions:
    fail("the LEF files define no cell")

# NETLIST
text = read(args.netlist)
module = re.search(r"\bmodule\s+\w+\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
if not module:
    fail(f"{args.netlist} holds no module")
outputs = set()
input_ports = set()
vectors = set()
instances = {}
for statement in module.group(2).split(";"):
    statement = " ".join(statement.split())
    if not statement:
        continue
    kind = statement.split()[0]
    if kind in ("input", "output", "inout", "wire"):
        match = re.match(r"(\w+)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$", statement)
        if not match:
            fail(f"unparsed declaration '{statement[:80]}'")
        names = [name.strip() for name in match.group(5).split(",")]
        for name in names:
            if match.group(2):
                vectors.add(name)
                low, high = sorted((int(match.group(3)), int(match.group(4))))
                bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                bits = [name]
            if kind == "output":
                outputs.update(bits)
            elif kind == "input":
                input_ports.update(bits)
        continue
    if kind == "assign":
        fail(f"assign statements are not read: '{statement[:80]}'")
    match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
    if not match:
        fail(f"unparsed statement '{statement[:80]}'")
    master, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
    if master not in directions:
        fail(f"master {master} of {name} is in no LEF")
    connections = {}
    for pin_match in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
        pin, net = pin_match.groups()
        if net.startswith("{"):
            parts = [part.strip() for part in net[1:-1].split(",")]
            for index, part in enumerate(parts):
                connections[f"{pin}[{len(parts) - 1 - index}]"] = part
        elif net:
            connections[pin] = net
    for pin, net in connections.items():
        if net in vectors:
            fail(f"whole bus {net} on {name}/{pin} is not read")
        if pin not in directions[master]:
            fail(f"{name}: pin {pin} is not in the LEF of {master}")
    instances[name] = (master, connections)

loads = collections.defaultdict(list)
drivers = {}
for name, (master, connections) in instances.items():
    for pin, net in connections.items():
        if directions[master][pin] == "OUTPUT":
            drivers[net] = name
        else:
            loads[net].append((name, master, pin))

# CHAINS
hold_pattern = re.compile(rf"{re.escape(args.prefix)}\d+$")
holds = sorted(name for name in instances if hold_pattern.match(name))


def output_net(name):
    master, connections = instances[name]
    nets = [net for pin, net in connections.items() if directions[master][pin] == "OUTPUT"]
    if len(nets) != 1:
        fail(f"{name} ({master}) has {len(nets)} outputs; a buffer has one")
    return nets[0]


def ends(name):
    kinds = set()
    places = set()
    stack, seen = [output_net(name)], set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            kinds.add("scan link" if net.startswith(args.scan_out) else "functional")
            places.add("output port")
        for load, master, pin in loads.get(net, []):
            if fnmatch.fnmatchcase(master, args.buffers):
                stack.append(output_net(load))
            elif pin == "SI" or (master == args.lockup_cell and pin == "D"):
                kinds.add("scan link")
            elif master in blocks:
                kinds.add("macro input")
            else:
                kinds.add("functional")
                places.add("pass-through stage" if load.startswith(args.pass_through) else "register")
    if not kinds:
        return "no load", None
    if len(kinds) > 1:
        return "mixed", None
    return kinds.pop(), places


# A functional chain is put down to its cause: an input port whose zero minimum delay counts from
# the mean clock arrival, a pass-through stage, an output port, or a path between registers.
def start_is_port(name):
    master, connections = instances[name]
    nets = [net for pin, net in connections.items() if directions[master][pin] == "INPUT"]
    for _ in range(64):
        if len(nets) != 1:
            return False
        net = nets[0]
        if net in input_ports:
            return True
        driver = drivers.get(net)
        if driver is None or not (hold_pattern.match(driver)
                                  or fnmatch.fnmatchcase(instances[driver][0], args.buffers)):
            return False
        master, connections = instances[driver]
        nets = [net for pin, net in connections.items() if directions[master][pin] == "INPUT"]
    return False


def cause(name, places):
    if start_is_port(name):
        return "input port"
    if places == {"pass-through stage"}:
        return "pass-through stage"
    if places == {"output port"}:
        return "output port"
    return "register to register"


census = collections.Counter()
by_master = collections.Counter()
chains = collections.Counter()
causes = collections.Counter()
for name in holds:
    kind, places = ends(name)
    census[kind] += 1
    if kind == "functional":
        causes[cause(name, places)] += 1
    by_master[(instances[name][0], kind)] += 1
    master, connections = instances[name]
    inputs = [net for pin, net in connections.items() if directions[master][pin] == "INPUT"]
    if not any(hold_pattern.match(drivers.get(net, "")) for net in inputs):
        chains[kind] += 1
delay_cells = collections.Counter(master for master, _ in instances.values()
                                  if fnmatch.fnmatchcase(master, args.delay_cells))

# PLACED CELLS
components = collections.Counter()
declared = None
inside = False
for line in read(args.def_file).splitlines():
    if not inside:
        match = re.match(r"COMPONENTS (\d+) ;", line)
        if match:
            declared, inside = int(match.group(1)), True
        continue
    if line.startswith("END COMPONENTS"):
        break
    match = re.match(r"\s*- (\S+) (\S+)", line)
    if match:
        components[match.group(2)] += 1
if declared is None or sum(components.values()) != declared:
    fail(f"{args.def_file}: COMPONENTS section missing or short of its {declared} entries")
fill = sum(count for master, count in components.items()
           if any(fnmatch.fnmatchcase(master, pattern) for pattern in args.fill_cells))
taps = components[args.tap_cell]
macros = sum(count for master, count in components.items() if master in blocks)
netlist_cells = sum(1 for master, _ in instances.values() if master not in blocks)


# RECORD
def paragraph(words):
    return textwrap.wrap(" ".join(words.split()), 100, break_on_hyphens=False) + [""]


def table(caption, heads, rows):
    cells = [heads] + rows
    widths = [max(len(row[i]) for row in cells) for i in range(len(heads))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {caption}", "", rule]
    lines.append("   " + "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines + [rule, ""]


def count(value):
    return f"{value:,}"


out = [f".. Generated by {TOOL} (make record-hold); edit the script, not this file.", ""]
out += paragraph(f"""
    Generated by ``{TOOL}`` (``make record-hold``) from ``final.v`` and ``final.def`` of {args.run}.
    A hold buffer is an instance named ``{args.prefix}`` and a number. Its chain is followed
    through every buffer it drives to the pins where the chain ends. A scan link ends only on scan
    inputs (SI), the lockup latch's D or a scan output, a macro input only on macro pins, a functional
    chain only elsewhere, and a mixed chain on more than one of these. A chain starts at a hold
    buffer that no other hold buffer drives.""")
rows = [[kind, count(census[kind]), count(chains[kind])] for kind in CLASSES]
rows.append(["total", count(sum(census.values())), count(sum(chains.values()))])
out += table("Hold buffers by where their chain ends", ["class", "buffers", "chains"], rows)

out += paragraph("""
    A functional buffer is put down to an input port when its chain starts, through buffers and hold
    buffers alone, at an input, to a pass-through stage or an output port when every end of its chain is one, and
    else to a path between registers.""")
rows = [[kind, count(causes[kind])] for kind in FUNCTIONAL_CAUSES]
rows.append(["functional", count(sum(causes.values()))])
out += table("Functional hold buffers by cause", ["cause", "buffers"], rows)

masters = sorted({master for master, _ in by_master})
rows = [[master] + [count(by_master[(master, kind)]) for kind in CLASSES]
        + [count(sum(by_master[(master, kind)] for kind in CLASSES))] for master in masters]
out += table("Hold buffers by master", ["master"] + CLASSES + ["total"], rows)

delays = ", ".join(f"{count(number)} {master}" for master, number in sorted(delay_cells.items())) or "none"
out += paragraph(f"Delay cells ({args.delay_cells}) in the netlist: {delays}.")

rows = [["components in the DEF", count(declared)], ["fill and decap cells", count(fill)],
        ["tap cells", count(taps)], ["macros", count(macros)],
        ["standard cells without fill and taps", count(declared - fill - taps - macros)],
        ["hold buffers among them", f"{count(len(holds))} ({len(holds) / (declared - fill - taps - macros):.1%})"],
        ["netlist instances other than macros", count(netlist_cells)]]
out += table("Placed cells", ["item", "count"], rows)
out += paragraph("""
    The standard cells without fill and taps are what the README and the run table count as cells,
    and what sign-off reports as placed_cells.""")

with open(args.out, "w") as handle:
    handle.write("\n".join(out))
print(f"hold-census: {sum(census.values())} hold buffers: "
      + ", ".join(f"{census[kind]} {kind}" for kind in CLASSES))
print("hold-census: functional by cause: " + ", ".join(f"{causes[kind]} {kind}" for kind in FUNCTIONAL_CAUSES))
print(f"hold-census: wrote {args.out}")
