# ----------------------------------------------------------------------------
# design_files.py
# Source list of the design
# ----------------------------------------------------------------------------

import json
import sys
from pathlib import Path

design, rtl = Path(sys.argv[1]), Path(sys.argv[2])
if design.exists():
    files = json.loads(design.read_text())['files']
else:
    files = sorted(str(path) for path in rtl.glob('*.sv'))
print(' '.join(files))
