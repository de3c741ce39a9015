#!/usr/bin/env python3
"""Write the frozen check's exceptions of an ECO: the cells of the start that its patch removed."""

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--removed', required=True, help="the patch stage's list of removed cells")
parser.add_argument('--reason', required=True)
parser.add_argument('--out', required=True)
args = parser.parse_args()

# Names go in as TOML literal strings, since some hold escaped brackets
names = sorted({line.strip() for line in open(args.removed) if line.strip()})
if not names:
    sys.exit('eco_except: the patch removed no cell')
for name in names:
    if "'" in name or '*' in name:
        sys.exit(f'eco_except: a name that TOML or the check cannot take as it is: {name}')

with open(args.out, 'w') as out:
    out.write('# Written by make eco-except (flow/eco_except.py) from the patch stage\'s list of removed cells\n')
    out.write('[frozen]\n')
    out.write(f'reason = "{args.reason}"\n')
    out.write('except = [\n')
    for name in names:
        out.write(f"    '{name}',\n")
    out.write(']\n')
print(f'eco_except: {len(names)} removed cells')
