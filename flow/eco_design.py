#!/usr/bin/env python3
"""Write the design description of an ECO's patched copy, with paths from the project's root."""

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--source', required=True, help='folder of the patched copy, from the root')
parser.add_argument('--out', required=True)
args = parser.parse_args()

design = json.load(open(os.path.join(args.source, 'design.json')))


def moved(path):
    full = os.path.join(args.source, path)
    if not os.path.exists(full):
        sys.exit(f'eco_design: {full} does not exist')
    return full


design['files'] = [moved(path) for path in design['files']]
design['inc'] = [moved(path) for path in design['inc']]
design['model'] = moved(design['model'])
bench = design['bench']
bench['files'] = [moved(path) for path in bench['files']]
bench['inc'] = [moved(path) for path in bench['inc']]
bench['data'] = [moved(path) for path in bench['data']]

# The bench reads its cases from the root unless told where the patched ones are
cases = [path for path in bench['data'] if path.endswith('tests/cases')]
if len(cases) != 1:
    sys.exit('eco_design: the bench names no case folder')
bench['defines'] = bench.get('defines', []) + [f'CASES_DIR="{cases[0]}/"']

json.dump(design, open(args.out, 'w'), indent=2)
open(args.out, 'a').write('\n')
