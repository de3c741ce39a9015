#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
ROW = 0.27


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def plain(name):
    return name.replace("\\", "")


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if not start:
        return ""
    return text[start.end():text.index(f"END {name}", start.end())]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / unit for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(v) for v in match.groups())
        rows.append((x / unit, y / unit, (x + count * step) / unit))
    components = {}
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        location = None
        if place:
            location = (int(place.group(2)) / unit, int(place.group(3)) / unit, place.group(4))
        components[plain(name)] = (master, location)
    pins = {}
    for match in re.finditer(r"- (\S+) \+ NET (\S+)(.*?)(?=\n\s*- |\Z)", section(text, "PINS"), re.S):
        name, _, rest = match.groups()
        layer = re.search(r"LAYER (\S+)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        direction = re.search(r"DIRECTION (\w+)", rest)
        if layer and place:
            pins[plain(name)] = (layer.group(1), int(place.group(1)) / unit, int(place.group(2)) / unit,
                                 direction.group(1) if direction else None)
        else:
            pins[plain(name)] = None
    nets = {}
    for match in re.finditer(r"- (\S+)(.*?);", section(text, "NETS"), re.S):
        name, rest = match.groups()
        nets[plain(name)] = [(plain(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", rest)]
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


class Check:
    def __init__(self):
        self.faults = []
        self.notes = []

    def fail(self, text):
        self.faults.append(text)

    def note(self, text):
        self.notes.append(text)


def overlaps(a, b):
    # Shapes that only abut do not overlap; DEF coordinates are whole nanometres.
    return a[0] < b[2] - 5e-4 and b[0] < a[2] - 5e-4 and a[1] < b[3] - 5e-4 and b[1] < a[3] - 5e-4


def box_of(location, size):
    x, y, orient = location
    w, h = size
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    return (x, y, x + w, y + h)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--floorplan-def")
    parser.add_argument("--config", default=os.path.join(os.path.dirname(__file__), "config.mk"))
    parser.add_argument("--lef-dir")
    args = parser.parse_args()

    settings = read_settings(args.config)
    with open(args.plan) as handle:
        plan = json.load(handle)
    lef_dir = args.lef_dir or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                           "platforms", "asap7", "lef")
    sizes = read_lef_sizes(lef_dir)
    if not sizes:
        sys.exit(f"check_floorplan: no LEF macros under {lef_dir}")
    design = read_def(args.def_path)
    floorplan_def = args.floorplan_def or os.path.join(os.path.dirname(args.def_path),
                                                       "1_floorplan.def")
    check = Check()
    components, pins, nets = design["components"], design["pins"], design["nets"]
    if not components or not pins or not nets or not design["rows"]:
        sys.exit("check_floorplan: the DEF lacks components, pins, nets or rows")
    for name, (master, location) in components.items():
        if master not in sizes:
            check.fail(f"{name}: no LEF size for {master}")
        elif location is None:
            check.fail(f"{name} is not placed")
    if check.faults:
        report(check)

    # OUTLINE AND UTILISATION
    margin = float(settings["CORE_MARGIN"])
    x0, y0, x1, y1 = design["die"]
    core = (x0 + 2 * margin, y0 + margin, x1 - 2 * margin, y1 - margin)
    for label, (w, h) in (("die", (x1 - x0, y1 - y0)), ("core", (core[2] - core[0], core[3] - core[1]))):
        if abs(w / h - float(settings["CORE_ASPECT"])) > 1e-3:
            check.fail(f"{label} is {w:.3f} x {h:.3f} um, not {settings['CORE_ASPECT']}:1")
    if [round(v, 3) for v in core] != plan["core"]:
        check.fail(f"core {core} differs from the plan's {plan['core']}")
    target = float(settings["CORE_UTILIZATION"])
    floorplan = read_def(floorplan_def)
    used = sum(sizes[m][0] * sizes[m][1] for m, _ in floorplan["components"].values())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilisation = used / core_area
    if abs(utilisation - target) > 0.01:
        check.fail(f"utilisation at the floorplan is {100 * utilisation:.1f}%, target {100 * target:.0f}%")
    check.note(f"utilisation at the floorplan {100 * utilisation:.2f}% (cells and macros over "
               f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um of core)")

    # MACROS
    halo = float(settings["MACRO_HALO"])
    macros = {n: (m, loc) for n, (m, loc) in components.items() if m.startswith("fakeram")}
    if len(macros) != 24:
        check.fail(f"{len(macros)} macros, the floorplan has 24")
    boxes = {}
    for name, (master, location) in macros.items():
        box = box_of(location, sizes[master])
        boxes[name] = box
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            check.fail(f"{name} lies outside the core")
        entry = re.match(r"^g_bank\[(\d)\]\.u_entry_bank\.u_sram_sub([01])\.u_macro$", name)
        head = re.match(r"^u_head_table\.g_head\[(\d)\]\.u_sram\.u_macro$", name)
        if entry:
            facing_east = entry.group(2) == "0"
            key = f"entry {entry.group(1)} {entry.group(2)}"
        elif head:
            facing_east = int(head.group(1)) % 2 == 0
            key = f"head {head.group(1)}"
        else:
            check.fail(f"{name} is no macro of the floorplan")
            continue
        orient = location[2]
        if orient != ("FN" if facing_east else "N"):
            side = "east" if facing_east else "west"
            check.fail(f"{name} is {orient}, its pins must face {side} ({'FN' if facing_east else 'N'})")
        expected = plan["macros"][key]
        if abs(location[0] - expected[2]) > 1e-3 or abs(location[1] - expected[3]) > 1e-3:
            check.fail(f"{name} at ({location[0]}, {location[1]}), the plan has ({expected[2]}, {expected[3]})")
    names = sorted(boxes)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            if overlaps(boxes[a], boxes[b]):
                check.fail(f"{a} overlaps {b}")
    band_y0 = plan["regions"]["north_band"][0][1]
    tops = [box[3] for box in boxes.values()]
    if boxes and max(abs(top - band_y0) for top in sorted(tops)[-12:]) > 0.05:
        check.fail("the top macro row does not meet the north band")
    if boxes and (min(b[0] for b in boxes.values()) > core[0] + 1e-3 or max(b[2] for b in boxes.values()) < core[2] - 1e-3):
        check.fail("the outer macros are not flush with the west and east core edges")

    # KEEP-OUTS
    intruders = 0
    for name, (master, location) in components.items():
        if master.startswith("fakeram"):
            continue
        box = box_of(location, sizes[master])
        for macro, mbox in boxes.items():
            ring = (mbox[0] - halo + 1e-3, mbox[1] - halo + 1e-3, mbox[2] + halo - 1e-3, mbox[3] + halo - 1e-3)
            if overlaps(box, ring):
                intruders += 1
                if intruders <= 5:
                    check.fail(f"{name} lies within {halo} um of {macro}")
    for row in design["rows"]:
        for macro, mbox in boxes.items():
            ring = (mbox[0] - halo + 1e-3, mbox[1] - halo + 1e-3, mbox[2] + halo - 1e-3, mbox[3] + halo - 1e-3)
            if overlaps((row[0], row[1], row[2], row[1] + ROW), ring):
                check.fail(f"a row at y {row[1]} reaches into the keep-out of {macro}")
                break
    if intruders > 5:
        check.fail(f"{intruders} cells in macro keep-outs in all")

    # TAPS
    tap = settings["TAP_CELL"]
    taps = [loc for m, loc in components.values() if m == tap]
    channels = list(plan["channels"].values())
    bare = 0
    channel_rows = 0
    for row in design["rows"]:
        count = sum(1 for x, y, _ in taps if abs(y - row[1]) < 1e-3 and row[0] <= x < row[2])
        in_channel = any(c[0] <= row[0] and row[2] <= c[2] and c[1] <= row[1] < c[3] for c in channels)
        channel_rows += in_channel
        if count == 0:
            bare += 1
            if bare <= 5:
                check.fail(f"row piece {row[0]:.3f}..{row[2]:.3f} at y {row[1]:.3f} has no tap")
    if bare > 5:
        check.fail(f"{bare} row pieces without a tap in all")
    check.note(f"{len(taps)} taps, every one of {len(design['rows'])} row pieces has one, "
               f"{channel_rows} of those pieces in macro channels" if bare == 0 else f"{bare} bare row pieces")

    # PINS
    width, height = x1 - x0, y1 - y0
    sides = {}
    for name, place in pins.items():
        if name in ("VDD", "VSS"):
            if place is None or place[0] != "M9":
                check.fail(f"supply pin {name} is not on M9")
            continue
        if place is None:
            check.fail(f"pin {name} is not placed")
            continue
        layer, x, y, _ = place
        side = ("west" if x < 1.0 else "east" if x > width - 1.0 else
                "south" if y < 1.0 else "north" if y > height - 1.0 else "inside")
        sides[name] = side
        base = name.split("[")[0]
        expected = ("west" if base == "pt_in" else "east" if base == "pt_out" else
                    "south" if base.startswith("rep_") else "north")
        if side != expected:
            check.fail(f"pin {name} is on the {side} side, the port table puts it {expected}")
        if base in ("pt_in", "pt_out"):
            if layer not in ("M4", "M6"):
                check.fail(f"pin {name} is on {layer}, not M4 or M6")
            if not band_y0 <= y <= core[3]:
                check.fail(f"pin {name} at y {y} lies outside the north band")
    for bit in range(576):
        a, b = pins.get(f"pt_in[{bit}]"), pins.get(f"pt_out[{bit}]")
        if a and b and (a[0] != b[0] or abs(a[2] - b[2]) > 1e-3):
            check.fail(f"pt_in[{bit}] and pt_out[{bit}] are not on one track")
    pitch = {"M4": 0.048, "M6": 0.064}
    step = int(settings["BAND_TRACK_STEP"])
    for layer in ("M4", "M6"):
        ys = sorted(p[2] for n, p in pins.items() if n.startswith("pt_in[") and p and p[0] == layer)
        gaps = [b - a for a, b in zip(ys, ys[1:])]
        if gaps and min(gaps) < step * pitch[layer] - 1e-3:
            check.fail(f"pass-through pins on {layer} are closer than every {step} tracks")
    middle = width / 2
    desc = [pins[n][1] for n in pins if n.startswith("desc_") and pins[n]]
    if desc and not min(desc) < middle < max(desc):
        check.fail("the desc_ pins are not at the north middle")
    for name in ("clk", "rst_n"):
        if pins.get(name) and abs(pins[name][1] - middle) > 5.0:
            check.fail(f"{name} is {pins[name][1] - middle:.1f} um from the north middle")
    reg = [pins[n][1] for n in pins if n.startswith("reg_") and pins[n]]
    if reg and min(reg) < middle:
        check.fail("the reg_ pins are not in the north east")
    for name in ("mgmt_clk", "mgmt_rst_n"):
        if reg and pins.get(name) and not min(reg) - 2.0 < pins[name][1] < max(reg) + 2.0:
            check.fail(f"{name} is not beside the register port")
    rep = [pins[n][1] for n in pins if n.startswith("rep_") and pins[n]]
    if rep and not min(rep) < middle < max(rep):
        check.fail("the rep_ pins are not at the south middle")

    # ROUTING LAYERS
    layers = [f"M{i}" for i in range(1, 10)]
    for key in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
        low, high = settings[key].split("-")
        if low not in layers[:7] or high not in layers[:7]:
            check.fail(f"{key} = {settings[key]} reaches beyond M1 to M7")
    for name, place in pins.items():
        if place and name not in ("VDD", "VSS") and place[0] not in layers[:7]:
            check.fail(f"signal pin {name} is on {place[0]}")

    # SCAN
    driver = {}
    loads = {}
    port_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[pin] = net
                if pins.get(pin) and pins[pin][3] == "INPUT":
                    driver[net] = ("PIN", pin)
            elif pin in OUTPUTS:
                driver[net] = (inst, pin)
            else:
                loads[(inst, pin)] = net
    masters = {n: m for n, (m, _) in components.items()}

    def source(inst, pin):
        # Walks back from an input pin through buffers and inverters to its first real driver.
        net = loads.get((inst, pin))
        while net in driver:
            cell, out = driver[net]
            if cell == "PIN" or not re.match(r"^(BUF|INV|HB)", masters[cell]):
                return cell, out
            net = loads.get((cell, "A"))
        return None, None

    def clock_port(inst):
        cell, out = source(inst, "CLK")
        while cell and cell != "PIN" and masters[cell].startswith("ICG"):
            cell, out = source(cell, "CLK")
        return out if cell == "PIN" else None

    flops = [n for n, m in masters.items() if m.startswith("SDFH")]
    plain_flops = [n for n, m in masters.items() if re.match(r"^DFF", m)]
    if plain_flops:
        check.fail(f"{len(plain_flops)} flops not swapped to scan, such as {plain_flops[0]}")
    no_enable = [f for f in flops if source(f, "SE") != ("PIN", settings["SCAN_ENABLE"])]
    if no_enable:
        check.fail(f"{len(no_enable)} scan flops without SE on {settings['SCAN_ENABLE']}, such as {no_enable[0]}")
    check.note(f"{len(flops)} scan flops")

    chains = int(settings["SCAN_CHAINS"])
    mgmt_chain = int(settings["SCAN_MGMT_CHAIN"])
    domain = {f: {settings["SCAN_CORE_CLOCK"]: "core", settings["SCAN_MGMT_CLOCK"]: "mgmt"}.get(clock_port(f))
              for f in flops}
    unclocked = [f for f in flops if domain[f] is None]
    if unclocked:
        check.fail(f"{len(unclocked)} scan flops reached from neither clock port, such as {unclocked[0]}")
    seen = set()
    lengths = []
    for chain in range(chains):
        cell, pin = driver.get(port_net.get(f"scan_out[{chain}]"), (None, None))
        while cell and cell != "PIN" and re.match(r"^(BUF|INV|HB)", masters[cell]):
            cell, pin = driver.get(loads.get((cell, "A")), (None, None))
        order = []
        while cell and cell != "PIN" and not masters[cell].startswith("TIE"):
            if cell in seen:
                check.fail(f"chain {chain} passes {cell} twice")
                break
            seen.add(cell)
            order.append(cell)
            cell, pin = source(cell, "SI" if cell in domain else "D")
        if cell != "PIN" or pin != f"scan_in[{chain}]":
            check.fail(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        order.reverse()
        cells = [c for c in order if c in domain]
        lengths.append(len(cells))
        kinds = [domain.get(c, "lockup") for c in order]
        text = "".join({"core": "c", "mgmt": "m", "lockup": "l"}[k] for k in kinds)
        if chain == mgmt_chain:
            if not re.fullmatch(r"m+lc+", text):
                check.fail(f"chain {chain} is not management flops, a lockup latch, then core flops")
            elif not masters[order[text.index("l")]].startswith("DLL"):
                check.fail(f"chain {chain} changes clock without a lockup latch")
        elif not re.fullmatch(r"c+", text):
            check.fail(f"chain {chain} holds cells other than core flops")
        if order:
            tail = order[-1]
            cell, pin = source(tail, "D")
            crossing = (cell == "PIN" and pin in settings["SCAN_RESETS"].split()) or (
                cell in domain and domain[cell] != domain.get(tail))
            if crossing:
                check.fail(f"chain {chain} ends on the synchroniser first stage {tail}")
    missing = len(flops) - len(seen & set(flops))
    if missing:
        check.fail(f"{missing} scan flops on no chain")
    if lengths and (max(lengths) - min(lengths)) > float(settings["SCAN_BALANCE"]) * max(lengths):
        check.fail(f"chains of {min(lengths)} to {max(lengths)} flops are not balanced within "
                   f"{100 * float(settings['SCAN_BALANCE']):.0f}%")
    check.note(f"{chains} chains of {min(lengths)} to {max(lengths)} flops")

    report(check)


def report(check):
    for note in check.notes:
        print(f"note: {note}")
    for fault in check.faults:
        print(f"FAIL: {fault}")
    print(f"check_floorplan: {'FAIL' if check.faults else 'PASS'}, {len(check.faults)} faults")
    sys.exit(1 if check.faults else 0)


if __name__ == "__main__":
    main()
