# ----------------------------------------------------------------------------
# timing_summary.py
# Worst setup paths by group, with logic depth
# ----------------------------------------------------------------------------

import argparse
import re
from pathlib import Path

REPEATER = re.compile(r'__(clk)?(buf|inv|dlygate|dlymetal)')

parser = argparse.ArgumentParser()
parser.add_argument('report')
parser.add_argument('--paths', type=int, default=3)
args = parser.parse_args()

paths = []
for block in re.split(r'\n(?=Startpoint:)', Path(args.report).read_text()):
    start = re.search(r'Startpoint: (\S+)', block)
    end = re.search(r'Endpoint: (\S+)', block)
    group = re.search(r'Path Group: (.+)', block)
    slack = re.search(r'(-?[\d.]+)\s+slack \((MET|VIOLATED)\)', block)
    if not (start and end and group and slack):
        continue
    arrival = block.split('data arrival time')[0]
    stages = []
    for inst, master in re.findall(r'[\^v] (\S+)/\w+ \((sky130_\w+)\)', arrival):
        if inst not in (start.group(1), end.group(1).split('/')[0]) and (inst, master) not in stages:
            stages.append((inst, master))
    cells = [master for _, master in stages]
    logic = [c for c in cells if not REPEATER.search(c)]
    paths.append({'group': group.group(1).strip(), 'start': start.group(1), 'end': end.group(1),
                  'slack': float(slack.group(1)), 'cells': len(cells), 'logic': len(logic)})

groups = {}
for path in paths:
    groups.setdefault(path['group'], []).append(path)

print(f'{"group":<14} {"slack":>7} {"depth":>6} {"cells":>6}  start -> end')
for group, members in sorted(groups.items(), key=lambda item: min(p['slack'] for p in item[1])):
    for path in sorted(members, key=lambda p: p['slack'])[:args.paths]:
        print(f'{group:<14} {path["slack"]:7.2f} {path["logic"]:6d} {path["cells"]:6d}  {path["start"]} -> {path["end"]}')
