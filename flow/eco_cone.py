#!/usr/bin/env python3
"""Cut the fan-in cones of an ECO's changed points out of the new netlist.

Reads the list of changed points, the new synthesized netlist and the cell LEFs,
and writes the cone as Tcl lists for the layout's patch stage, and a summary.
"""

import argparse
import collections
import fnmatch
import json
import re
import sys

INSTANCE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($')
CONNECTION = re.compile(r'^\s*\.([A-Za-z0-9_]+)\(\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)?\s*\)\s*,?$')
PORT = re.compile(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;')
BUS = re.compile(r'^\s*\.([A-Za-z0-9_]+)\(\{(.*)\}\)\s*,?$')
NET = re.compile(r'\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?')
POINT = re.compile(r'^differs (.+):data$')
SUFFIX = re.compile(r'\$_[A-Z0-9_]+_$')


def bare(name):
    return name[1:] if name.startswith('\\') else name


def register(name):
    return SUFFIX.sub('', name)


def read_lef_pins(paths):
    """Direction of every pin of every cell and macro"""
    pins = collections.defaultdict(dict)
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    master = words[1]
                elif words[0] == 'PIN' and master:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and master and pin:
                    pins[master][pin] = words[1]
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
    return pins


def read_netlist(path):
    cells = {}
    ports = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            if current is None:
                found = INSTANCE.match(line)
                if found:
                    current = (bare(found.group(2)), found.group(1), {})
                    continue
                found = PORT.match(line)
                if found:
                    direction, high, low, name = found.groups()
                    if high is None:
                        ports[name] = direction
                    else:
                        for bit in range(int(low), int(high) + 1):
                            ports[f'{name}[{bit}]'] = direction
                continue
            if line.strip() == ');':
                cells[current[0]] = (current[1], current[2])
                current = None
                continue
            found = CONNECTION.match(line)
            if found:
                if found.group(2):
                    current[2][found.group(1)] = bare(found.group(2))
                continue
            # A macro's bus is a concatenation, most significant bit first
            found = BUS.match(line)
            if not found:
                sys.exit(f'eco_cone: unparsed line in {current[0]}: {line.rstrip()}')
            items = [item.strip() for item in found.group(2).split(',')]
            for bit, item in enumerate(reversed(items)):
                if not NET.fullmatch(item):
                    sys.exit(f'eco_cone: unparsed bus bit in {current[0]}: {item}')
                current[2][f'{found.group(1)}[{bit}]'] = bare(item)
    if current is not None:
        sys.exit(f'eco_cone: {path} ends inside {current[0]}')
    return cells, ports


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--report', required=True, help="the equivalence run's report.json")
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--expect', required=True, help='count and pattern of the points the change names')
    parser.add_argument('--prefix', required=True, help='start of the new cell and net names')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--summary', required=True)
    args = parser.parse_args()

    # CHANGED POINTS
    # The run pairs registers by name and lists each compare point that differs. It passes only
    # when something differs and nothing is left undecided.
    report = json.load(open(args.report))
    if report.get('exit_code') == 0:
        sys.exit('eco_cone: the patched design equals the start, so there is nothing to change')
    reasons = [r for r in report.get('reasons', []) if r.get('code') == 'points-left']
    if len(reasons) != 1:
        sys.exit(f"eco_cone: no list of differing points in the report ({report.get('why')})")
    detail = reasons[0]['detail']
    found = re.search(r'(\d+) compare points seem to differ and (\d+) are not decided', detail)
    if not found or int(found.group(2)) != 0:
        sys.exit(f'eco_cone: the run left points undecided: {detail}')
    points = []
    for text in reasons[0]['objects']:
        match = POINT.match(text)
        if not match:
            sys.exit(f'eco_cone: a point that is not a register input: {text}')
        points.append(match.group(1))
    if len(points) != int(found.group(1)) or not points:
        sys.exit(f'eco_cone: {len(points)} points listed against {found.group(1)} counted')

    # The list must hold exactly the points that the change names
    expected = []
    for line in open(args.expect):
        if line.strip():
            count, pattern = line.split()
            expected.append((int(count), pattern))
    for count, pattern in expected:
        matched = [point for point in points if fnmatch.fnmatchcase(register(point), pattern)]
        if len(matched) != count:
            sys.exit(f'eco_cone: {len(matched)} points match {pattern}, against {count} expected')
    stray = [point for point in points
             if not any(fnmatch.fnmatchcase(register(point), pattern) for _, pattern in expected)]
    if stray:
        sys.exit(f'eco_cone: {len(stray)} points that the change does not name, such as {stray[0]}')

    pins = read_lef_pins(args.lef)
    cells, ports = read_netlist(args.netlist)

    def outputs(master):
        if master not in pins:
            sys.exit(f'eco_cone: no LEF view of {master}')
        return {pin for pin, direction in pins[master].items() if direction == 'OUTPUT'}

    def sequential(master):
        return master.startswith(('DFF', 'SDF', 'ICG', 'DHL', 'DLL')) or master.startswith('fakeram')

    driver = {}
    for name, (master, connections) in cells.items():
        for pin in outputs(master):
            if pin in connections:
                driver[connections[pin]] = (name, pin)

    # ROOTS
    # A flop's point is its D input, a clock gate's its enable
    roots = []
    for point in points:
        if point not in cells:
            sys.exit(f'eco_cone: point {point} is not a cell of the new netlist')
        master, connections = cells[point]
        pin = 'ENA' if master.startswith('ICG') else 'D'
        roots.append((point, pin, connections[pin]))

    # CONE
    # Walk back from the roots through logic, and stop at registers, clock gates, macros and ports.
    cone = []
    in_cone = set()
    boundary = {}
    seen_nets = set()
    stack = [net for _, _, net in roots]
    while stack:
        net = stack.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        if net in ports:
            if ports[net] != 'input':
                sys.exit(f'eco_cone: the cone reads output port {net}')
            boundary[net] = ('port', net, '')
            continue
        if net not in driver:
            sys.exit(f'eco_cone: net {net} has no driver')
        name, pin = driver[net]
        master, connections = cells[name]
        if sequential(master):
            boundary[net] = ('pin', name, pin)
            continue
        # A cell with two outputs (a full adder) is reached once for each
        if name in in_cone:
            continue
        in_cone.add(name)
        cone.append(name)
        for input_pin, input_net in connections.items():
            if input_pin not in outputs(master):
                stack.append(input_net)

    # NAMES
    # New cells keep their module's path, so that the unit queries of the floorplan still find them.
    cone.sort()
    new_net = {}
    for net in sorted(seen_nets - set(boundary)):
        new_net[net] = f'{args.prefix}_net_{len(new_net)}'

    def key(net):
        return new_net.get(net, net)

    with open(args.tcl, 'w') as tcl:
        tcl.write('set eco_boundary {\n')
        for net, (kind, name, pin) in sorted(boundary.items()):
            tcl.write(f'  {{{tcl_word(net)} {kind} {tcl_word(name)} {pin}}}\n')
        tcl.write('}\n')
        tcl.write('set eco_nets {\n')
        for net, name in new_net.items():
            tcl.write(f'  {tcl_word(name)}\n')
        tcl.write('}\n')
        tcl.write('set eco_cells {\n')
        for index, name in enumerate(cone):
            master, connections = cells[name]
            # The database holds a module path's brackets escaped, as the netlist's reader stored
            # them; a name with bare brackets reads as a bus bit, and the router left such cells'
            # nets open.
            module = name.rsplit('.', 1)[0] + '.' if '.' in name else ''
            module = module.replace('[', '\\[').replace(']', '\\]')
            new_name = f'{module}{args.prefix}_{index}'
            # An output that only logic outside the cone reads stays open in the copy
            terms = ' '.join(f'{pin} {tcl_word(key(net))}' for pin, net in sorted(connections.items())
                             if net in seen_nets)
            tcl.write(f'  {{{tcl_word(new_name)} {master} {{{terms}}}}}\n')
        tcl.write('}\n')
        tcl.write('set eco_roots {\n')
        for name, pin, net in roots:
            tcl.write(f'  {{{tcl_word(name)} {pin} {tcl_word(key(net))}}}\n')
        tcl.write('}\n')

    masters = collections.Counter(cells[name][0] for name in cone)
    kinds = collections.Counter(SUFFIX.sub('', re.sub(r'\[\d+\]', '[]', point)) for point in points)
    summary = {
        'points': len(points),
        'point_groups': dict(sorted(kinds.items())),
        'cone_cells': len(cone),
        'cone_nets': len(new_net),
        'boundary_nets': len(boundary),
        'boundary_ports': sorted(name for kind, name, _ in boundary.values() if kind == 'port'),
        'masters': dict(masters.most_common()),
    }
    json.dump(summary, open(args.summary, 'w'), indent=1)
    print(f"eco_cone: {len(points)} points, {len(cone)} cells, {len(new_net)} nets, "
          f"{len(boundary)} boundary nets")


if __name__ == '__main__':
    main()
