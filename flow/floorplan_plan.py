#!/usr/bin/env python3
import argparse
import fnmatch
import json
import math
import os
import re
import sys

ROW = 0.27
SITE = 0.054
M4_PITCH, M4_OFFSET = 0.048, 0.012
M5_PITCH, M5_OFFSET = 0.048, 0.012
M6_PITCH, M6_OFFSET = 0.064, 0.016
M7_PITCH, M7_OFFSET = 0.064, 0.016

ENTRY_MACRO = "fakeram_256x64"
HEAD_MACRO = "fakeram7_256x32"
PT_WIDTH = 576


def setting(name, kind=float):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"floorplan_plan: setting {name} is not in the environment")
    return kind(value)


def snap_down(value, pitch, offset=0.0):
    return offset + math.floor((value - offset) / pitch + 1e-9) * pitch


def snap_up(value, pitch, offset=0.0):
    return offset + math.ceil((value - offset) / pitch - 1e-9) * pitch


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_netlist(path, top, sizes):
    ports = {}
    instances = []
    in_top = False
    declaration = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);")
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                in_top = line.split()[1].split("(")[0] == top
                continue
            if not in_top:
                continue
            match = declaration.match(line)
            if match:
                direction = match.group(1)
                msb = int(match.group(3)) if match.group(2) else None
                lsb = int(match.group(4)) if match.group(2) else None
                for name in match.group(5).split(","):
                    ports[name.strip()] = (direction, msb, lsb)
                continue
            match = instance.match(line)
            if match and match.group(1) in sizes:
                instances.append((match.group(1), match.group(2).lstrip("\\")))
    if not ports or not instances:
        sys.exit(f"floorplan_plan: no module {top} with ports and cells in {path}")
    return ports, instances


def port_bits(ports, name):
    direction, msb, lsb = ports[name]
    if msb is None:
        return [name]
    step = 1 if msb >= lsb else -1
    return [f"{name}[{bit}]" for bit in range(lsb, msb + step, step)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    top = os.environ.get("DESIGN_NAME", "grayling_mgt")
    utilization = setting("CORE_UTILIZATION")
    aspect = setting("CORE_ASPECT")
    margin = setting("CORE_MARGIN")
    halo = setting("MACRO_HALO")
    macro_gap = setting("MACRO_GAP")
    entry_channel = setting("ENTRY_CHANNEL")
    head_channel_min = setting("HEAD_CHANNEL_MIN")
    head_channel_max = setting("HEAD_CHANNEL_MAX")
    band_step = setting("BAND_TRACK_STEP", int)
    edge_step = setting("EDGE_TRACK_STEP", int)
    pt_columns = [float(word) for word in os.environ["PT_COLUMNS"].split()]
    pt_column_fill = setting("PT_COLUMN_FILL")
    reg_centre = setting("REG_PORT_CENTRE")

    lefs = os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
    sizes = read_lef_sizes(lefs)
    ports, instances = read_netlist(args.netlist, top, sizes)

    # AREA
    macro_names = {ENTRY_MACRO, HEAD_MACRO}
    cell_area = sum(sizes[m][0] * sizes[m][1] for m, _ in instances if m not in macro_names)
    macros = [(m, name) for m, name in instances if m in macro_names]
    macro_area = sum(sizes[m][0] * sizes[m][1] for m, _ in macros)
    entry_w, macro_h = sizes[ENTRY_MACRO]
    head_w, head_h = sizes[HEAD_MACRO]
    entries = [name for m, name in macros if m == ENTRY_MACRO]
    heads = [name for m, name in macros if m == HEAD_MACRO]
    if len(entries) != 16 or len(heads) != 8 or head_h != macro_h:
        sys.exit(f"floorplan_plan: expected 16 entry and 8 head macros, found {len(entries)} and {len(heads)}")

    # AREA BY REGION
    # Cells keep their instance path, so each is counted to the region that its unit is planned
    # for; the walker region takes every unit that no other region names.
    region_units = {region: os.environ[f"{region.upper()}_UNITS"].split()
                    for region in ("north_band", "macro_row", "head_area")}
    planned = {"north_band": 0.0, "macro_row": 0.0, "head_area": 0.0, "walker_region": 0.0}
    for master, name in instances:
        if master in macro_names:
            continue
        region = next((r for r, patterns in region_units.items()
                       if any(fnmatch.fnmatchcase(name, p) for p in patterns)), "walker_region")
        planned[region] += sizes[master][0] * sizes[master][1]

    # CORE AND DIE
    # The core height is a whole number of rows and the width twice that, which is also a whole
    # number of sites, so the outline stays exactly 2:1. The die adds the margin north and south
    # and twice the margin west and east to keep the die at 2:1 too.
    # A frozen outline gives its row count, so that a slightly larger netlist keeps the die and pins.
    core_area_target = (cell_area + macro_area) / utilization
    rows = round(math.sqrt(core_area_target / aspect) / ROW)
    if os.environ.get("CORE_ROWS"):
        rows = setting("CORE_ROWS", int)
    core_h = rows * ROW
    core_w = round(aspect * core_h / SITE) * SITE
    core_x0, core_y0 = 2 * margin, margin
    core_x1, core_y1 = core_x0 + core_w, core_y0 + core_h
    die = [0.0, 0.0, core_x1 + 2 * margin, core_y1 + margin]

    # NORTH BAND
    # 576 pins on every second M4 and M6 track need 576 / (1/0.096 + 1/0.128) = 31.6 um of edge.
    # The band is rounded up to the 2.16 um step on which macros sit on both rows and M4 tracks.
    pins_per_um = 1 / (band_step * M4_PITCH) + 1 / (band_step * M6_PITCH)
    band_needed = PT_WIDTH / pins_per_um
    band_h = snap_up(band_needed + 2 * M6_PITCH * band_step, 2.16)
    band_y0 = core_y1 - band_h

    # MACRO ROW
    # Macros sit on the M4 grid from the die origin, so their M4 pins are on track. The top row
    # ends at the band edge, less what that grid takes off.
    top_row_y = snap_down(band_y0 - macro_h, M4_PITCH)
    bottom_row_y = snap_down(top_row_y - macro_h - macro_gap, M4_PITCH)
    pair_w = 2 * entry_w + entry_channel
    wing_w = 2 * pair_w
    centre_x0, centre_x1 = core_x0 + wing_w, core_x1 - wing_w
    walker_h = bottom_row_y - halo - core_y0
    if walker_h < 10 * ROW:
        sys.exit(f"floorplan_plan: the walker region is only {walker_h:.1f} um tall")

    # ENTRY MACROS
    # Sub-bank 0 is mirrored so its pins face east into the channel, sub-bank 1 faces west.
    # Banks 0 to 3 fill the west wing and 4 to 7 the east wing, two pairs to a row.
    slots = {}
    for bank in range(8):
        wing_x0 = core_x0 if bank < 4 else centre_x1
        column = bank % 2
        row_y = top_row_y if bank % 4 < 2 else bottom_row_y
        pair_x = wing_x0 + column * pair_w
        slots[f"entry {bank} 0"] = (ENTRY_MACRO, "MY", pair_x, row_y)
        slots[f"entry {bank} 1"] = (ENTRY_MACRO, "R0", pair_x + entry_w + entry_channel, row_y)

    # HEAD MACROS
    # Four facing pairs placed back to back, centred between the wings; the channel takes what
    # the centre leaves, within its bounds.
    centre_w = centre_x1 - centre_x0
    head_channel = min(head_channel_max, (centre_w - 2 * macro_gap - 8 * head_w) / 4)
    if head_channel < head_channel_min:
        sys.exit(f"floorplan_plan: head channels of {head_channel:.2f} um, under {head_channel_min}")
    head_channel = math.floor(head_channel / SITE) * SITE
    head_pair_w = 2 * head_w + head_channel
    heads_x0 = centre_x0 + (centre_w - 4 * head_pair_w) / 2
    heads_x0 = round(heads_x0, 3)
    for head in range(8):
        pair_x = heads_x0 + (head // 2) * head_pair_w
        if head % 2 == 0:
            slots[f"head {head}"] = (HEAD_MACRO, "MY", pair_x, top_row_y)
        else:
            slots[f"head {head}"] = (HEAD_MACRO, "R0", pair_x + head_w + head_channel, top_row_y)

    # CHANNELS
    channels = {}
    for bank in range(8):
        _, _, x, y = slots[f"entry {bank} 0"]
        channels[f"bank{bank}"] = [x + entry_w, y, x + entry_w + entry_channel, y + macro_h]
    for pair in range(4):
        _, _, x, y = slots[f"head {2 * pair}"]
        channels[f"head{pair}"] = [x + head_w, y, x + head_w + head_channel, y + macro_h]

    # REGIONS
    regions = {
        "north_band": [[core_x0, band_y0, core_x1, core_y1]],
        "macro_row": [[core_x0, bottom_row_y, centre_x0, band_y0],
                      [centre_x1, bottom_row_y, core_x1, band_y0]],
        "head_area": [[centre_x0, top_row_y, centre_x1, band_y0]],
        "walker_region": [[core_x0, core_y0, core_x1, bottom_row_y],
                          [centre_x0, bottom_row_y, centre_x1, top_row_y]],
    }

    # Row area left to each region once the halos are cut out, row by row.
    def rows_in(boxes):
        total = 0.0
        for x0, y0, x1, y1 in boxes:
            y = core_y0 + math.ceil((y0 - core_y0) / ROW - 1e-6) * ROW
            while y + ROW <= y1 + 1e-6:
                free = [(x0, x1)]
                for master, _, mx, my in slots.values():
                    w, h = sizes[master]
                    if y < my + h + halo and my - halo < y + ROW:
                        free = [piece for a, b in free
                                for piece in ((a, min(b, mx - halo)), (max(a, mx + w + halo), b))
                                if piece[1] > piece[0]]
                total += sum(b - a for a, b in free) * ROW
                y += ROW
        return total

    region_rows = {region: rows_in(boxes) for region, boxes in regions.items()}
    fill_limit = setting("REGION_FILL_MAX")
    for region, area in planned.items():
        fill = area / region_rows[region]
        print(f"{region:14s} {area:9.1f} um2 of cells on {region_rows[region]:9.1f} um2 of rows, {100 * fill:5.1f}%")
        if fill > fill_limit:
            sys.exit(f"floorplan_plan: {region} would be {100 * fill:.0f}% full, over {100 * fill_limit:.0f}%")

    # PASS-THROUGH COLUMNS
    # Each stage is 576 scan flops of 0.3645 um2 (SDFHx1) plus an inverter each, spread over the
    # band at the given fill.
    stage_area = PT_WIDTH * (0.3645 + 0.044)
    column_w = snap_up(stage_area / (band_h * pt_column_fill), SITE)
    pt_boxes = []
    for share in pt_columns:
        centre = core_x0 + share * core_w
        x0 = snap_down(centre - column_w / 2, SITE, core_x0)
        x0 = min(max(x0, core_x0), core_x1 - column_w)
        pt_boxes.append([round(x0, 3), round(band_y0, 3), round(x0 + column_w, 3), round(core_y1, 3)])

    # PINS
    pins = []

    def north_south(names, centre_x, y, layer, pitch, offset, step):
        start = centre_x - (len(names) - 1) * pitch * step / 2
        x = snap_down(start, pitch * step, offset)
        for name in names:
            pins.append([name, layer, round(x, 3), y])
            x += pitch * step

    top_y, bottom_y = die[3], 0.0
    desc = port_bits(ports, "desc_data")
    north_middle = (["desc_valid", "desc_ready"] + desc[:32] + ["clk", "rst_n", "scan_en"]
                    + desc[32:])
    clk_index = north_middle.index("clk")
    shift = (len(north_middle) - 1) / 2 - clk_index
    north_south(north_middle, (core_x0 + core_x1) / 2 + shift * M5_PITCH * edge_step,
                top_y, "M5", M5_PITCH, M5_OFFSET, edge_step)

    register = (["mgmt_clk", "mgmt_rst_n", "reg_req", "reg_write"] + port_bits(ports, "reg_addr")
                + port_bits(ports, "reg_wdata") + ["reg_ack"] + port_bits(ports, "reg_rdata"))
    north_south(register, core_x0 + reg_centre * core_w, top_y, "M5", M5_PITCH, M5_OFFSET,
                edge_step)

    scan_in, scan_out = port_bits(ports, "scan_in"), port_bits(ports, "scan_out")
    chains = len(scan_in)
    for chain in range(chains):
        centre = core_x0 + (chain + 0.5) * core_w / chains
        north_south([scan_in[chain], scan_out[chain]], centre, top_y, "M7", M7_PITCH, M7_OFFSET,
                    4)

    lanes = []
    for lane in range(4):
        lanes += [f"rep_valid[{lane}]", f"rep_credit[{lane}]"]
        lanes += [f"rep_data[{72 * lane + bit}]" for bit in range(72)]
    north_south(lanes, (core_x0 + core_x1) / 2, bottom_y, "M5", M5_PITCH, M5_OFFSET, edge_step)

    # LANE REGISTERS
    # The lane registers stand in a strip under the rep_ pins, as wide as the pins and tall
    # enough for their scan flops at the given fill.
    lane_xs = [pin[2] for pin in pins if pin[0].split("[")[0] in ("rep_valid", "rep_credit", "rep_data")]
    lane_flops = sum(1 for master, name in instances
                     if master.startswith("DFF") and fnmatch.fnmatchcase(name, os.environ["LANE_UNITS"]))
    lane_x0 = snap_down(min(lane_xs) - 5.0, SITE, core_x0)
    lane_x1 = snap_up(max(lane_xs) + 5.0, SITE, core_x0)
    lane_h = max(5 * ROW, snap_up(lane_flops * 0.3645 / ((lane_x1 - lane_x0) * setting("LANE_FILL")), ROW))
    lane_box = [round(lane_x0, 3), core_y0, round(lane_x1, 3), round(core_y0 + lane_h, 3)]

    # Every second M4 and M6 track in the band, merged from the top down, carries one bit, and
    # pt_out[i] sits on the same track as pt_in[i] so each bit runs straight across.
    tracks = []
    for layer, pitch, offset in (("M4", M4_PITCH, M4_OFFSET), ("M6", M6_PITCH, M6_OFFSET)):
        y = snap_up(band_y0 + pitch, pitch * band_step, offset)
        while y <= core_y1 - pitch:
            tracks.append((round(y, 3), layer))
            y += pitch * band_step
    tracks.sort(reverse=True)
    if len(tracks) < PT_WIDTH:
        sys.exit(f"floorplan_plan: {len(tracks)} band tracks for {PT_WIDTH} pass-through bits")
    chosen = [tracks[round(i * (len(tracks) - 1) / (PT_WIDTH - 1))] for i in range(PT_WIDTH)]
    for bit, (y, layer) in enumerate(chosen):
        pins.append([f"pt_in[{bit}]", layer, die[0], y])
        pins.append([f"pt_out[{bit}]", layer, die[2], y])

    placed = {pin[0] for pin in pins}
    every_bit = {bit for name in ports for bit in port_bits(ports, name)}
    if placed != every_bit:
        missing = sorted(every_bit - placed)[:5]
        extra = sorted(placed - every_bit)[:5]
        sys.exit(f"floorplan_plan: ports without a place {missing}, places without a port {extra}")

    plan = {
        "cell_area_um2": round(cell_area, 2),
        "macro_area_um2": round(macro_area, 2),
        "utilization": round((cell_area + macro_area) / (core_w * core_h), 4),
        "die": [round(v, 3) for v in die],
        "core": [round(v, 3) for v in (core_x0, core_y0, core_x1, core_y1)],
        "band_height": round(band_h, 3),
        "band_needed": round(band_needed, 2),
        "walker_height": round(walker_h, 3),
        "head_channel": round(head_channel, 3),
        "halo": halo,
        "macros": {key: [m, o, round(x, 3), round(y, 3)] for key, (m, o, x, y) in slots.items()},
        "channels": {k: [round(v, 3) for v in box] for k, box in channels.items()},
        "regions": {k: [[round(v, 3) for v in box] for box in boxes] for k, boxes in regions.items()},
        "pt_columns": pt_boxes,
        "lane_registers": lane_box,
        "planned_area": {k: round(v, 1) for k, v in planned.items()},
        "region_rows": {k: round(v, 1) for k, v in region_rows.items()},
        "pins": pins,
    }
    with open(args.json, "w") as out:
        json.dump(plan, out, indent=1)

    with open(args.tcl, "w") as out:
        out.write(f"set plan_die {{{' '.join(str(v) for v in plan['die'])}}}\n")
        out.write(f"set plan_core {{{' '.join(str(v) for v in plan['core'])}}}\n")
        out.write(f"set plan_halo {halo}\n")
        for key, (master, orient, x, y) in plan["macros"].items():
            out.write(f"set plan_macro({key.replace(' ', ',')}) {{{master} {orient} {x} {y}}}\n")
        for key, box in plan["channels"].items():
            out.write(f"set plan_channel({key}) {{{' '.join(str(v) for v in box)}}}\n")
        for index, box in enumerate(pt_boxes):
            out.write(f"set plan_pt_column({index + 1}) {{{' '.join(str(v) for v in box)}}}\n")
        out.write(f"set plan_lanes {{{' '.join(str(v) for v in lane_box)}}}\n")
        for key, boxes in plan["regions"].items():
            flat = " ".join("{" + " ".join(str(v) for v in box) + "}" for box in boxes)
            out.write(f"set plan_region({key}) {{{flat}}}\n")
        out.write("set plan_pins {\n")
        for name, layer, x, y in pins:
            out.write(f"  {{{{{name}}} {layer} {x} {y}}}\n")
        out.write("}\n")

    print(f"cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, core {core_w:.3f} x {core_h:.3f} um, "
          f"utilisation {plan['utilization']:.3f}, band {band_h:.2f} um, walker region {walker_h:.2f} um, "
          f"head channel {head_channel:.3f} um")


if __name__ == "__main__":
    main()
