# ----------------------------------------------------------------------------
# broken_grade_sdc.py
# Grade constraints with one port budget changed
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# The matrix engine's output budget is a budget in ns, the same at every
# grade, so scaling it with the period must fail the grade check.
parser = argparse.ArgumentParser()
parser.add_argument('--sdc', type=Path, required=True)
parser.add_argument('--scale', type=float, required=True)
parser.add_argument('--out', type=Path, required=True)
args = parser.parse_args()

text = args.sdc.read_text()
pattern = r'(set_output_delay -clock core_clk -max )([\d.]+)( \[get_ports \{me_out_\*\}\])'
changed, count = re.subn(pattern, lambda found: f'{found.group(1)}{float(found.group(2)) * args.scale:g}{found.group(3)}',
                         text)
if count != 1:
    sys.exit(f'broken_grade_sdc: {count} me_out_* output budgets in {args.sdc}, expected one')
args.out.write_text(changed)
