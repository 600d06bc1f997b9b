# ----------------------------------------------------------------------------
# synchronizers.py
# Instance paths of the synchronizer wrappers
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from settings import read_settings  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument('--hierarchy', required=True)
parser.add_argument('--top', required=True)
parser.add_argument('--settings', required=True)
parser.add_argument('--out', required=True)
args = parser.parse_args()

text = Path(args.hierarchy).read_text()
modules = {}
for match in re.finditer(r'^module\s+(\w+)(.*?)^endmodule', text, re.M | re.S):
    children = re.findall(r'^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?\\?([\w.\[\]$]+)\s*\(', match.group(2), re.M | re.S)
    modules[match.group(1)] = [(module, name) for module, name in children if module not in ('module', 'assign')]

wrappers = read_settings(args.settings)['synchronizer_cells']


def is_wrapper(module):
    return any(module == name or module.startswith(name + '_') or module.startswith(name + '__') for name in wrappers)


paths = []


def walk(module, prefix):
    for child, name in modules.get(module, []):
        path = f'{prefix}{name}'
        if is_wrapper(child):
            paths.append(path)
        elif child in modules:
            walk(child, path + '.')


walk(args.top, '')
Path(args.out).write_text(''.join(p + '\n' for p in sorted(paths)))
print(f'{len(paths)} synchronizer instances')
