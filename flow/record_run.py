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


def slacks(path):
    """Worst setup and hold slack over the scenes of a stage's slack report."""
    file = build / path
    if not file.exists():
        return '-', '-', '-'
    rows = [line.split() for line in file.read_text().splitlines()[1:] if line.strip()]
    setup = min(float(r[1]) for r in rows)
    total = min(float(r[2]) for r in rows)
    hold = min(float(r[3]) for r in rows)
    return f'{setup:.2f}', f'{total:.2f}', f'{hold:.2f}'


stages = ['synth', 'floorplan', 'global', 'scan', 'place', 'cts', 'route', 'eco']
reached = [s for s in stages if any((build / s).glob('csi_aggregator.*'))]
last = reached[-1] if reached else 'none'
if last in ('cts', 'route', 'eco'):
    wns, tns, hold = slacks(f'{last}/slack.rpt')
    route_log = build / 'route/route.log'
    overflow = '-'
    if route_log.exists() and re.search(r'global route: no overflow', route_log.read_text()):
        overflow = '0'
    drc_report = build / f'{last}/drc.rpt'
    drc = '-'
    if drc_report.exists():
        drc = str(len(re.findall(r'^\s*violation type:', drc_report.read_text(), re.M)))
else:
    wns = number('place/wns.rpt', r'worst slack max (-?[\d.]+)')
    tns = number('place/tns.rpt', r'tns max (-?[\d.]+)')
    hold = number('place/hold_wns.rpt', r'worst slack min (-?[\d.]+)')
    overflow = number('place/place.log', r'GPL-1019\] Final overflow: ([\d.]+)')
    drc = '-'
row = {
    'run': args.run,
    'stage': last,
    'wns_ns': wns,
    'tns_ns': tns,
    'hold_ns': hold,
    'overflow': overflow,
    'drc': drc,
    'area_um2': number(f'{last}/cells.txt', r'area (\d+) um2;'),
    'cells': number(f'{last}/cells.txt', r'standard cells (\d+)'),
}

table = Path(args.table)
rows = list(csv.DictReader(table.open())) if table.exists() else []
rows = [r for r in rows if r['run'] != args.run] + [row]
with table.open('w', newline='') as handle:
    writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator='\n')
    writer.writeheader()
    writer.writerows(rows)
print(', '.join(f'{k} {v}' for k, v in row.items()))
