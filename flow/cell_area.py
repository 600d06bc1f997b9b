# ----------------------------------------------------------------------------
# cell_area.py
# Cell count and area of a netlist
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from outline import lef_areas, netlist_masters  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument('--netlist', required=True)
parser.add_argument('--lef', nargs='+', required=True)
parser.add_argument('--macro', required=True)
parser.add_argument('--spare-prefix', default='spare_')
args = parser.parse_args()

areas = lef_areas(args.lef)
instances = netlist_masters(args.netlist)
masters = [m for name, m in instances.items() if not name.startswith(args.spare_prefix)]
spares = [m for name, m in instances.items() if name.startswith(args.spare_prefix)]
macros = [m for m in masters if m == args.macro]
cells = [m for m in masters if m != args.macro and 'tapvpwrvgnd' not in m]
flops = [m for m in cells if '__df' in m or '__sdf' in m]
ties = [m for m in spares if '__conb' in m]
print(f'standard cells {len(cells)}, of them {len(flops)} flops, area {sum(areas[m] for m in cells):.0f} um2; '
      f'macros {len(macros)}, area {sum(areas[m] for m in macros):.0f} um2')
if spares:
    print(f'spare cells {len(spares)}, of them {len(ties)} ties, area {sum(areas[m] for m in spares):.0f} um2, '
          f'not counted above')
