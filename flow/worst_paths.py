#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import textwrap

TOOL = "flow/worst_paths.py"
MODES = ["func", "shift"]
ROWS = 10

# A setup path is put down to the first of these that holds.
SKEW_SHARE = 0.05
MACRO_SHARE = 0.30
WIRE_SHARE = 0.30

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="output folder of a whole sign-off run")
parser.add_argument("--run", required=True, help="the layout and sign-off run, as the record names them")
parser.add_argument("--setup-corner", default="SS")
parser.add_argument("--hold-corner", default="FF")
parser.add_argument("--hold-prefix", default="hold")
parser.add_argument("--title", default="Worst paths")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"worst-paths: {message}")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {error.filename}: {error.strerror}")


# SIGN-OFF SUMMARY
try:
    with open(os.path.join(args.signoff, "report.json")) as handle:
        summary = json.load(handle)
except (OSError, ValueError) as error:
    fail(f"no readable report.json in {args.signoff}: {error}")
for key in ("verdict", "figures", "inputs"):
    if key not in summary:
        fail(f"report.json has no '{key}' section")
period = summary["figures"].get("period_clk_ns")
if period is None:
    fail("report.json has no period_clk_ns figure")
period_ps = period * 1000
layout_hash = next((value for key, value in summary["inputs"].items() if key.endswith("final.def")), None)
if layout_hash is None:
    fail("report.json names no final.def among its inputs")


# ENDPOINT TABLE
def read_facts(path):
    ends = {"max": [], "min": []}
    domain = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ends:
                fail(f"{path}:{number}: unreadable slack record")
            try:
                slack = float(fields[4])
            except ValueError:
                fail(f"{path}:{number}: slack '{fields[4]}' is not a number")
            ends[fields[1]].append((slack, fields[5], fields[6]))
        elif fields[0] == "sink":
            if len(fields) != 4:
                fail(f"{path}:{number}: unreadable sink record")
            domain[instance(fields[2])] = fields[1]
    for side in ends:
        if not ends[side]:
            fail(f"{path} has no {side} slack records")
        ends[side].sort(key=lambda end: end[0])
    return ends, domain


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


# PATH REPORT
def read_report(path):
    lines = read_lines(path)
    paths = []
    index = 0
    while index < len(lines):
        if not lines[index].startswith("Startpoint:"):
            index += 1
            continue
        path_lines = []
        while index < len(lines):
            path_lines.append(lines[index])
            index += 1
            if re.search(r"\bslack \((MET|VIOLATED)\)", path_lines[-1]):
                break
        else:
            fail(f"{path}: a path that starts '{path_lines[0]}' has no slack line")
        paths.append(read_path(path, path_lines))
    return paths


def read_path(path, lines):
    head = " ".join(line.strip() for line in lines[:6])
    start = re.match(r"Startpoint: (\S+)", head)
    end = re.search(r"Endpoint: (\S+)", head)
    group = re.search(r"Path Group: (.+?) Path Type", head)
    if not (start and end and group):
        fail(f"{path}: unreadable path header '{head[:120]}'")
    header = next((line for line in lines if line.lstrip().startswith("Fanout")), None)
    if header is None or "Description" not in header:
        fail(f"{path}: path {start.group(1)} has no column header")
    columns = {name: header.index(name) + len(name) for name in ("Fanout", "Cap", "Slew", "Delay", "Time")}
    text_column = header.index("Description")
    rows = []
    for line in lines[lines.index(header) + 1:]:
        if not line.strip() or set(line.strip()) == {"-"}:
            continue
        row = {"text": line[text_column:].strip()}
        for match in re.finditer(r"\S+", line[:text_column - 2]):
            column = next((name for name, stop in columns.items() if stop == match.end()), None)
            if column is None:
                fail(f"{path}: unparsed line '{line.strip()}'")
            try:
                row[column] = float(match.group())
            except ValueError:
                fail(f"{path}: unparsed value '{match.group()}' in '{line.strip()}'")
        if "Time" not in row:
            fail(f"{path}: line without a time '{line.strip()}'")
        rows.append(row)
    if not re.search(r"slack \((MET|VIOLATED)\)", rows[-1]["text"]):
        fail(f"{path}: path {start.group(1)} does not end on its slack")
    return {"start": start.group(1), "end": end.group(1), "group": group.group(1), "rows": rows,
            "slack": rows[-1]["Time"]}


def pin_of(row):
    return row["text"].split(" (")[0]


def measure(path, side, hold_prefix):
    rows = path["rows"]
    texts = [row["text"] for row in rows]
    if "data arrival time" not in texts or "data required time" not in texts:
        fail(f"path {path['start']} to {path['end']} lacks its arrival or required time")
    arrival_at = texts.index("data arrival time")
    launch, capture = rows[:arrival_at], rows[arrival_at + 1:]
    arrival = rows[arrival_at]["Time"]

    # Launch clock at the start's clock pin, or after a port's external delay
    start_rows = [i for i, row in enumerate(launch) if pin_of(row).startswith(path["start"] + "/")]
    port_rows = [i for i, row in enumerate(launch) if row["text"] == f"{path['start']} (in)"]
    macro_ps = None
    if len(start_rows) >= 2:
        clock_at, output_at = start_rows[0], start_rows[1]
        launch_clock = launch[clock_at]["Time"]
        if re.search(r"\(fakeram", launch[output_at]["text"]):
            macro_ps = launch[output_at]["Delay"] * 1000
    elif port_rows:
        output_at = port_rows[0]
        launch_clock = launch[output_at - 1]["Time"]
    else:
        fail(f"path {path['start']} to {path['end']}: start pin not found in the report")
    data = launch[output_at + 1:]
    data_ps = (arrival - launch_clock) * 1000

    cells = [row for row in data if "Fanout" in row]
    holds = [row for row in cells if re.match(rf"{hold_prefix}\d+/", pin_of(row))]
    repeaters = [row for row in cells if re.search(r"\((BUF|INV)\w*\)$", row["text"]) and row not in holds]
    nets = [row for row in data if "Fanout" not in row]
    wire_ps = sum(row["Delay"] for row in repeaters + nets) * 1000

    # Capture edge, clock pin and library check
    def edge_time(rows):
        return next((row["Time"] for row in rows if re.match(r"clock \S+ \((rise|fall) edge\)", row["text"])), None)

    launch_edge, edge = edge_time(launch), edge_time(capture)
    end_clock = next((row["Time"] for row in capture if pin_of(row).startswith(path["end"] + "/")), None)
    check = next((row["Delay"] for row in capture if row["text"].startswith("library")), None)
    skew_ps = None
    if None not in (launch_edge, edge, end_clock) and len(start_rows) >= 2:
        lead = ((launch_clock - launch_edge) - (end_clock - edge)) * 1000
        skew_ps = lead if side == "max" else -lead

    end_pin = pin_of(data[-1]) if data else path["end"]
    return {"end_pin": end_pin, "data_ps": data_ps, "macro_ps": macro_ps, "wire_ps": wire_ps,
            "cells": len(cells), "holds": len(holds), "skew_ps": skew_ps, "slack": path["slack"],
            "check_ps": None if check is None else check * 1000,
            "macro_end": bool(re.search(r"\(fakeram", data[-1]["text"])) if data else False}


def setup_limit(m):
    if m["skew_ps"] is not None and m["skew_ps"] >= SKEW_SHARE * period_ps:
        return "clock skew"
    if m["macro_ps"] is not None and m["macro_ps"] >= MACRO_SHARE * m["data_ps"]:
        return "macro access"
    if m["wire_ps"] >= WIRE_SHARE * m["data_ps"]:
        return "wire and buffers"
    if not m["cells"]:
        return "clock to output"
    return "logic depth"


def hold_limit(m):
    if m["skew_ps"] is not None and m["skew_ps"] > (m["check_ps"] or 0.0):
        return "clock skew"
    return "macro hold time" if m["macro_end"] else "hold time"


# STAGES
PORTS = [("desc_", "intake"), ("reg_", "register port"), ("rep_", "lanes"), ("pt_", "pass-through"),
         ("scan_in", "scan"), ("scan_out", "scan"), ("scan_en", "scan enable"), ("rst_n", "reset"),
         ("mgmt_rst_n", "reset")]
UNITS = [
    (r"scan_lockup_", "scan"),
    (r"u_head_table\.g_head\[\d+\]\.u_sram\.u_macro$", "head macro"),
    (r"u_head_table\.(head_ret_|return_any)", "head return"),
    (r"u_head_table\.", "head read stage"),
    (r"u_intake\.stage2_", "head return"),
    (r"u_intake\.", "intake"),
    (r"g_bank\[\d+\]\.u_bank_arbiter\.", "arbiter"),
    (r"g_bank\[\d+\]\.u_entry_bank\.u_sram_sub\d\.u_macro$", "entry macro"),
    (r"g_bank\[\d+\]\.u_entry_bank\.ret_", "bank return"),
    (r"g_bank\[\d+\]\.u_entry_bank\.", "entry read stage"),
    (r"u_walker_pool\.g_walker\[\d+\]\.u_walker\.entry(_valid|_uncorrectable)?[\[$]", "walker entry"),
    (r"u_walker_pool\.", "walker state"),
    (r"g_lane\[\d+\]\.", "lanes"),
    (r"u_splice_engine\.", "splice"),
    (r"u_reg_port\.", "register port"),
    (r"u_pass_through\.", "pass-through"),
    (r"(u_stat_counters|u_entry_corrected_count|u_entry_uncorrectable_count|u_copies_count)\.", "statistics"),
    (r"(u_core_reset|u_mgmt_reset)\.", "reset"),
]


def unit(name):
    if "/" not in name and "." not in name:
        for prefix, label in PORTS:
            if name.startswith(prefix):
                return label
    base = instance(name)
    for pattern, label in UNITS:
        if re.match(pattern, base):
            return label
    return "other"


def stage(start, end, domain):
    begin, finish = unit(start), unit(end)
    pin = end.rsplit("/", 1)[1] if "/" in end else ""
    if pin == "SI" or "scan" in (begin, finish):
        return "scan link"
    if pin == "SE" or begin == "scan enable":
        return "scan enable"
    clocks = {domain.get(instance(start)), domain.get(instance(end))}
    if None not in clocks and len(clocks) > 1:
        return "crossing"
    pairs = {
        ("head macro", "head return"): "head read", ("head read stage", "head return"): "head read",
        ("head return", "walker state"): "head read", ("head return", "walker entry"): "head read",
        ("intake", "head macro"): "head read", ("intake", "head return"): "head read",
        ("head read stage", "head macro"): "head read", ("head read stage", "head read stage"): "head read",
        ("arbiter", "entry macro"): "H1 transport", ("arbiter", "entry read stage"): "H1 transport",
        ("entry macro", "bank return"): "H2 read", ("entry read stage", "bank return"): "H2 read",
        ("entry read stage", "entry read stage"): "H2 read",
        ("bank return", "walker entry"): "H3 return", ("bank return", "walker state"): "H3 return",
        ("walker entry", "lanes"): "H4 decide", ("walker entry", "walker state"): "H4 decide",
        ("walker entry", "walker entry"): "H4 decide", ("walker state", "lanes"): "H4 decide",
    }
    if (begin, finish) in pairs:
        return pairs[(begin, finish)]
    if finish == "arbiter" and begin in ("walker state", "walker entry", "head return", "arbiter", "splice"):
        return "H0 issue"
    for label in ("splice", "register port", "intake", "lanes", "pass-through", "statistics", "reset",
                  "walker state"):
        if label in (begin, finish):
            return label
    return f"other ({begin} to {finish})"


# NAMES
def short(name):
    base, _, pin = name.partition("/")
    base = re.sub(r"\$_\w+?_$", "", base)
    if pin and (pin not in ("D", "Q", "QN", "CLK") or "u_macro" in base):
        return f"{base}/{pin}"
    return base


def table(caption, heads, rows):
    cells = [heads] + rows
    widths = [max(len(row[i]) for row in cells) for i in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {caption}", ""]
    lines.append("   " + rule)
    lines.append("   " + "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip())
    lines.append("   " + rule)
    for row in rows:
        lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    return lines + [""]


# RECORD
def number(value, sign=False):
    if value is None:
        return ""
    return f"{value:+.1f}" if sign else f"{value:.1f}"


def paragraph(text):
    return textwrap.wrap(" ".join(text.split()), 100, break_on_hyphens=False) + [""]


sections = []
reported_counts = set()
for mode in MODES:
    for side, corner, word in (("max", args.setup_corner, "setup"), ("min", args.hold_corner, "hold")):
        folder = os.path.join(args.signoff, "timing", mode, corner)
        ends, domain = read_facts(os.path.join(folder, "sta.tsv"))
        reported = read_report(os.path.join(folder, f"{word}.rpt"))
        if not reported:
            fail(f"{folder}/{word}.rpt holds no path")
        details = {}
        groups = {}
        for path in reported:
            m = measure(path, side, args.hold_prefix)
            details[(m["end_pin"], path["start"])] = m
            groups[path["group"]] = groups.get(path["group"], 0) + 1
        reported_counts.update(groups.values())

        rows = []
        for rank, (slack, end, start) in enumerate(ends[side][:ROWS], 1):
            row = [str(rank), f"``{short(start)}``", f"``{short(end)}``", f"{slack * 1000:+.1f}",
                   stage(start, end, domain)]
            m = details.get((end, instance(start)))
            if m is not None and abs(m["slack"] - slack) > 1e-4:
                fail(f"{folder}: {word}.rpt gives {end} {m['slack']} ns against {slack} ns in sta.tsv")
            if m is None:
                row += [""] * (5 if side == "max" else 4) + ["not in the report"]
            elif side == "max":
                row += [str(m["cells"]), number(m["data_ps"]), number(m["macro_ps"]), number(m["wire_ps"]),
                        number(m["skew_ps"], True), setup_limit(m)]
            else:
                row += [f"{m['cells']} ({m['holds']})", number(m["data_ps"]), number(m["check_ps"], True),
                        number(m["skew_ps"], True), hold_limit(m)]
            rows.append(row)
        found = sum(row[-1] != "not in the report" for row in rows)
        heads = ["rank", "start", "end", "slack", "stage"]
        if side == "max":
            heads += ["cells", "data path", "macro", "wire", "skew", "limited by"]
        else:
            heads += ["cells (hold)", "data path", "hold time", "skew", "limited by"]
        caption = f"Worst {word} ends, {mode} mode, {corner} (increments for {found} of {ROWS})"
        sections += table(caption, heads, rows)

out = [f".. Generated by {TOOL} (make record-paths); edit the script, not this file.", "",
       args.title, "~" * len(args.title), ""]
out += paragraph(f"""
    These tables were generated by ``{TOOL}`` (``make record-paths``) from the timing reports of
    {args.run}. That run read ``final.def`` with SHA-256 ``{layout_hash[:12]}`` and gave
    SIGNOFF {summary['verdict']}.""")
out += paragraph(f"""
    Each table lists the ten worst ends at one corner from the run's endpoint table, which holds the
    worst path into every end. Increments come from the path report, which holds at most
    {max(reported_counts)} paths of each path group, so the other rows have a stage but no increments.
    Times are in ps. The stage follows the pipeline table of the specification (section Pipeline),
    and a link that ends on a scan input counts as a scan link in either mode.""")
out += paragraph(f"""
    The data path runs from the start's clock pin (or the port after its external delay) to the end.
    Skew is the launch clock's lateness against the capture clock for setup and its lead for hold,
    both from the clock pins. Macro is the macro's clock-to-output. The report shows driver pins only,
    so every increment carries the wire before it. Wire is therefore the last net plus all buffers and
    inverters other than hold buffers, and is a rough figure.""")
out += paragraph(f"""
    A setup path is limited by clock skew when skew is at least {SKEW_SHARE * period_ps:.0f} ps
    ({SKEW_SHARE:.0%} of the core clock period), else by macro access when the macro takes
    {MACRO_SHARE:.0%} or more of the data path, else by wire and buffers when they take {WIRE_SHARE:.0%}
    or more, else by logic depth, or by the start's clock to output where the path has no cell. A
    hold path is limited by clock skew when skew exceeds the end's
    hold time, and else by that hold time.""")
out += sections

with open(args.out, "w") as handle:
    handle.write("\n".join(out))
print(f"worst-paths: wrote {args.out}")
