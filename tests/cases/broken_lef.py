# ----------------------------------------------------------------------------
# broken_lef.py
# Block LEF copy with one pin moved or flipped
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# me_out_data[5] moves half a pin pitch along the east edge, and tu_epoch
# becomes an output
MOVED = 'me_out_data[5]'
FLIPPED = 'tu_epoch'
SHIFT = 1.36

parser = argparse.ArgumentParser()
parser.add_argument('--case', choices=['moved', 'flipped'], required=True)
parser.add_argument('--lef', type=Path, required=True)
parser.add_argument('--out', type=Path, required=True)
args = parser.parse_args()

text = args.lef.read_text()
name = MOVED if args.case == 'moved' else FLIPPED
pin = re.search(rf'^\s*PIN\s+{re.escape(name)}\s*$.*?^\s*END\s+{re.escape(name)}\s*$', text, re.M | re.S)
if not pin:
    sys.exit(f'broken_lef: no pin {name} in {args.lef}')


def moved(match):
    x1, y1, x2, y2 = (float(value) for value in match.groups())
    return f'RECT  {x1:g} {y1 + SHIFT:g} {x2:g} {y2 + SHIFT:g} ;'


if args.case == 'moved':
    changed = re.sub(r'RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;', moved, pin.group(0))
else:
    changed = pin.group(0).replace('DIRECTION INPUT', 'DIRECTION OUTPUT')
if changed == pin.group(0):
    sys.exit(f'broken_lef: {args.case} changed nothing in {name}')
args.out.write_text(text[:pin.start()] + changed + text[pin.end():])
print(f'{args.out}: {name} {args.case}')
