# ----------------------------------------------------------------------------
# patched_design.py
# Design description of the patched source copy
# ----------------------------------------------------------------------------

import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument('--design', required=True)
parser.add_argument('--source', required=True)
parser.add_argument('--copied', nargs='+', required=True)
parser.add_argument('--run', action='append', default=[])
parser.add_argument('--out', required=True)
args = parser.parse_args()

design = json.loads(Path(args.design).read_text())
source = Path(args.source)
copied = set(args.copied)


# Paths into the copied folders move to the copy, every other entry stays
def moved(path):
    if Path(path).parts[0] not in copied:
        return path
    target = source / path
    if not target.is_file():
        raise SystemExit(f'patched_design: {target} is missing from the copy')
    return str(target)


design['files'] = [moved(path) for path in design['files']]
design['inc'] = [moved(path) for path in design['inc']]
design['model'] = moved(design['model'])
bench = design['bench']
for key in ('files', 'inc', 'data'):
    bench[key] = [moved(path) for path in bench[key]]
for run in args.run:
    if run in bench['plusargs']:
        raise SystemExit(f'patched_design: run {run} is already in {args.design}')
    bench['plusargs'].append(run)

Path(args.out).write_text(json.dumps(design, indent=2) + '\n')
print(f'patched_design: {len(design["files"])} design and {len(bench["files"])} bench files in {source}, '
      f'{len(bench["plusargs"])} runs')
