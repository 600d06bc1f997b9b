# ----------------------------------------------------------------------------
# broken_shift_lib.py
# Shift timing view copy with one arc, pin or table broken
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / 'flow'))
from block_views import ViewError, liberty_cell, liberty_pins, read_liberty  # noqa: E402

# scan_out[2] loses its clock-to-output arcs, scan_in[0] becomes an output,
# and the setup tables of scan_en are raised by 50 ps
ARC_PIN = 'scan_out[2]'
FLIPPED_PIN = 'scan_in[0]'
LATE_PIN = 'scan_en'
LATE_BY = 0.05

parser = argparse.ArgumentParser()
parser.add_argument('--case', choices=['arc', 'pin', 'setup'], required=True)
parser.add_argument('--lib', type=Path, required=True)
parser.add_argument('--top', required=True)
parser.add_argument('--out', type=Path, required=True)
args = parser.parse_args()

try:
    text, library = read_liberty(args.lib)
    pins = liberty_pins(liberty_cell(library, args.top))
except (ViewError, OSError) as error:
    sys.exit(f'broken_shift_lib: {error}')

edits = []
if args.case == 'arc':
    name = ARC_PIN
    for timing in pins[name].all('timing'):
        if timing.attribute('timing_type', '').endswith('_edge'):
            edits.append((timing.start, timing.end, ''))
elif args.case == 'pin':
    name = FLIPPED_PIN
    for key, value, (start, end) in pins[name].attributes:
        if key == 'direction' and value == 'input':
            edits.append((start, end, 'direction : output'))
else:
    name = LATE_PIN
    for timing in pins[name].all('timing'):
        if not timing.attribute('timing_type', '').startswith('setup_'):
            continue
        for table in timing.groups:
            for key, rows, (start, end) in table.attributes:
                if key != 'values':
                    continue
                raised = ['"' + ','.join(f'{float(value) + LATE_BY:g}' for value in row.split(',')) + '"'
                          for row in rows]
                edits.append((start, end, 'values(' + ', '.join(raised) + ');'))

if not edits:
    sys.exit(f'broken_shift_lib: case {args.case} changed nothing in {name}')
for start, end, replacement in sorted(edits, reverse=True):
    text = text[:start] + replacement + text[end:]
args.out.write_text(text)
print(f'{args.out}: {name} {args.case}, {len(edits)} edits')
