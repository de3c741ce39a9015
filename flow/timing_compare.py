#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import sys
import textwrap

TOOL = "flow/timing_compare.py"
MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
CHECKS = ["setup", "hold"]
CORNER_NAMES = {"SS": "SS", "TT": "TT", "FF": "FF", "slow": "SS", "typical": "TT", "fast": "FF"}

parser = argparse.ArgumentParser()
parser.add_argument("--layout", required=True, help="layout folder with final.def and reports/")
parser.add_argument("--signoff", required=True, help="output folder of a whole sign-off run")
parser.add_argument("--limit", type=float, default=2.0, help="difference in ps that is flagged")
parser.add_argument("--run", required=True, help="the layout and sign-off run, as the record names them")
parser.add_argument("--flow-table", default="final_timing.tsv", help="the flow's table under reports/")
parser.add_argument("--grade", default="", help="the speed grade, where the flow's sessions timed another")
parser.add_argument("--title", default="Flow against sign-off")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"timing-compare: {message}")


# FLOW FIGURES
# The flow's figures come from make final-timing, which times each mode and corner in a session of
# its own as sign-off does. The final stage's own table, with every corner in one session of the
# layout tool, is shown beside them.
def read_table(name):
    path = os.path.join(args.layout, "reports", name)
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    names = [name.strip() for name in rows[0]] if rows else []
    wanted = ["mode", "corner", "check", "worst_ps"]
    if not set(wanted) <= set(names):
        fail(f"{path} has no header naming the columns {', '.join(wanted)}")
    columns = [names.index(name) for name in wanted]
    found = {}
    for number, row in enumerate(rows[1:], 2):
        if not row:
            continue
        if len(row) != len(names):
            fail(f"{path}:{number}: unparsed row {row}")
        mode, corner, check, slack = (row[column].strip() for column in columns)
        if mode not in MODES or corner not in CORNER_NAMES or check not in CHECKS:
            fail(f"{path}:{number}: unparsed row {row}")
        key = (mode, CORNER_NAMES[corner], check)
        if key in found:
            fail(f"{path}:{number}: {check} of {mode} at {corner} is given twice")
        try:
            found[key] = float(slack)
        except ValueError:
            fail(f"{path}:{number}: slack '{slack}' is not a number")
    if not found:
        fail(f"{path} holds no slack")
    return found


# The final stage times the layout at the grade it was built for, so another grade gets no
# final stage column.
flow = read_table(args.flow_table)
stage = {} if args.grade else read_table("final_slack.tsv")
missing = [key for key in stage if key not in flow]
if missing:
    fail(f"reports/{args.flow_table} has no {missing[0][2]} of {missing[0][0]} at {missing[0][1]}")

# SIGN-OFF FIGURES
try:
    with open(os.path.join(args.signoff, "report.json")) as handle:
        summary = json.load(handle)
except (OSError, ValueError) as error:
    fail(f"no readable report.json in {args.signoff}: {error}")
figures = summary.get("figures")
if not isinstance(figures, dict):
    fail("report.json has no figures section")
signoff = {}
for mode in MODES:
    for corner in CORNERS:
        for check in CHECKS:
            value = figures.get(f"{check}_slack_{mode}_{corner}_ns")
            if value is not None:
                signoff[(mode, corner, check)] = value * 1000
for key in flow:
    if key not in signoff:
        fail(f"report.json has no {key[2]}_slack_{key[0]}_{key[1]}_ns for the flow's figure")

# SAME LAYOUT
digest = hashlib.sha256()
try:
    with open(os.path.join(args.layout, "final.def"), "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
except OSError as error:
    fail(f"cannot read {error.filename}: {error.strerror}")
read_hash = next((value for key, value in summary.get("inputs", {}).items() if key.endswith("final.def")), None)
if read_hash != digest.hexdigest():
    fail(f"the sign-off run read another final.def ({read_hash}) than {args.layout}/final.def "
         f"({digest.hexdigest()})")

# RECORD
rows = []
flagged = 0
for mode in MODES:
    for corner in CORNERS:
        for check in CHECKS:
            key = (mode, corner, check)
            if key not in flow and key not in signoff:
                continue
            ours = f"{flow[key]:+.1f}" if key in flow else "not timed"
            own = f"{stage[key]:+.1f}" if key in stage else "not timed"
            theirs = f"{signoff[key]:+.1f}" if key in signoff else "not timed"
            difference, note = "", ""
            if key in flow and key in signoff:
                delta = signoff[key] - flow[key]
                difference = f"{delta:+.1f}"
                if abs(delta) > args.limit:
                    note = f"over {args.limit:g} ps"
                    flagged += 1
            rows.append([mode, corner, check, own, ours, theirs, difference, note])

compared = sum(1 for row in rows if row[6])
heads = ["mode", "corner", "check", "final stage", "flow", "sign-off", "difference", "note"]
widths = [max(len(row[i]) for row in [heads] + rows) for i in range(len(heads))]
rule = "   " + "  ".join("=" * width for width in widths)

stage_text = (f"the flow's ``reports/{args.flow_table}`` and ``reports/final_slack.tsv``" if not args.grade
              else f"the flow's ``reports/{args.flow_table}``, timed with the constraints of speed grade "
                   f"{args.grade},")
column_text = ("; the final stage column is the final stage's own table, with every corner in one session "
               "of the layout tool" if not args.grade else
               "; the final stage timed the layout at the grade it was built for, and its column is empty")
out = [f".. Generated by {TOOL} (make record-timing); edit the script, not this file.", "",
       args.title, "~" * len(args.title), ""]
out += textwrap.wrap(" ".join(f"""
    Generated by ``{TOOL}`` (``make record-timing``) from {stage_text} and the sign-off figures of
    {args.run}. All read ``final.def`` with SHA-256 ``{digest.hexdigest()[:12]}``. Slack is the worst
    of each mode and corner in ps. The flow column is ``make final-timing``, which times each mode
    and corner in an OpenROAD session of its own with the parasitics read before the constraints, as
    sign-off does{column_text}. The difference is sign-off less the flow column. The flow gives
    slack to 0.1 ps. {flagged} of the {compared} differences {"is" if flagged == 1 else "are"} over
    {args.limit:g} ps and flagged in the note column.""".split()), 100, break_on_hyphens=False) + [""]
out += [".. table:: Worst slack, flow against sign-off", "", rule]
out.append("   " + "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip())
out.append(rule)
for row in rows:
    out.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
out += [rule, ""]

with open(args.out, "w") as handle:
    handle.write("\n".join(out))
print(f"timing-compare: differences over {args.limit:g} ps: {flagged}")
print(f"timing-compare: wrote {args.out}")
