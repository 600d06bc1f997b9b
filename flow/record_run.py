# ----------------------------------------------------------------------------
# record_run.py
# One row of the run table from the build folders
# ----------------------------------------------------------------------------

import argparse
import csv
import re
from pathlib import Path

FIELDS = ['run', 'stage', 'wns_ns', 'tns_ns', 'hold_ns', 'overflow', 'drc', 'area_um2', 'cells']

parser = argparse.ArgumentParser()
parser.add_argument('--build', default='build')
parser.add_argument('--run', required=True)
parser.add_argument('--table', required=True)
args = parser.parse_args()
build = Path(args.build)


def number(path, pattern):
    file = build / path
    if not file.exists():
        return '-'
    match = re.search(pattern, file.read_text())
    return match.group(1) if match else '-'


stages = ['synth', 'floorplan', 'global', 'scan', 'place']
reached = [s for s in stages if any((build / s).glob('csi_aggregator.*'))]
row = {
    'run': args.run,
    'stage': reached[-1] if reached else 'none',
    'wns_ns': number('place/wns.rpt', r'worst slack max (-?[\d.]+)'),
    'tns_ns': number('place/tns.rpt', r'tns max (-?[\d.]+)'),
    'hold_ns': number('place/hold_wns.rpt', r'worst slack min (-?[\d.]+)'),
    'overflow': number('place/place.log', r'GPL-1019\] Final overflow: ([\d.]+)'),
    'drc': '-',
    'area_um2': number('place/cells.txt', r'area (\d+) um2;'),
    'cells': number('place/cells.txt', r'standard cells (\d+)'),
}

table = Path(args.table)
rows = list(csv.DictReader(table.open())) if table.exists() else []
rows = [r for r in rows if r['run'] != args.run] + [row]
with table.open('w', newline='') as handle:
    writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator='\n')
    writer.writeheader()
    writer.writerows(rows)
print(', '.join(f'{k} {v}' for k, v in row.items()))
