import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--checks", required=True)
parser.add_argument("--pending", required=True)
parser.add_argument("--design", required=True)
args = parser.parse_args()

# PENDING ROWS
pending = []
with open(args.pending) as rows:
    for row in rows:
        if row.strip() and not row.startswith("#"):
            pending.append(row.split()[0])


def listed(item):
    keys = [f"{args.design}:slack", f"{args.design}:slack:{item}"]
    return any(fnmatch.fnmatchcase(key, row) for row in pending for key in keys)


# FLOW REPORT
counts = {}
slacks = []
try:
    with open(args.checks) as report:
        for line in report:
            words = line.split()
            if not words:
                continue
            if words[0] == "slack":
                match = re.match(r"slack (setup|hold)\s+(\w+)\s+(\w+)\s+worst\s+(-?[\d.]+) ps.*failing ends (\d+)", line)
                if not match:
                    sys.exit(f"route-check: unreadable line in {args.checks}: {line.strip()}")
                slacks.append(match.groups())
            else:
                counts[words[0]] = int(words[1])
except OSError as error:
    sys.exit(f"route-check: no flow report: {error}")

# CHECKS
failures = 0


def judge(name, value, good, note=""):
    global failures
    result = "pass" if good else "FAIL"
    if not good:
        failures += 1
    print(f"{result:4}  {name:34} {value}{note}")


required = ["router_violations", "unrouted_nets", "placement_faults", "illegal_macros",
            "unconnected_supply_pins", "unconstrained_endpoints_func", "unconstrained_endpoints_shift"]
for name in required:
    if name not in counts:
        judge(name, "missing", False)
    else:
        judge(name, counts[name], counts[name] == 0)
grids = [name for name in counts if name.startswith("power_grid_faults_")]
if not grids:
    judge("power_grid_faults", "missing", False)
for name in grids:
    judge(name, counts[name], counts[name] == 0)

if len(slacks) < 8:
    judge("slack", f"{len(slacks)} of 8 mode and corner lines", False)
for side, mode, corner, worst, ends in slacks:
    item = f"{side}/{mode}/{corner}"
    negative = float(worst) < 0
    open_item = negative and (listed(item) or side == "hold" and listed(f"output_hold/{mode}/{corner}"))
    note = ", listed in pending" if open_item else ""
    judge(f"slack {item}", f"{worst} ps, {ends} failing ends", not negative or open_item, note)

if failures:
    sys.exit(f"route-check: {failures} checks fail")
print("route-check: all checks pass")
