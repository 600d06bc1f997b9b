# ----------------------------------------------------------------------------
# drop_port.py
# Netlist copy with one output port made internal
# ----------------------------------------------------------------------------

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument('--port', required=True)
parser.add_argument('netlist')
args = parser.parse_args()

text = Path(args.netlist).read_text()
port = re.escape(args.port)
text, listed = re.subn(rf'(\(|,)\s*{port}\s*(,|\))', lambda m: m.group(1) if m.group(2) == ',' else m.group(2), text, count=1)
text, declared = re.subn(rf'^(\s*)output(\s+(\[[^\]]*\]\s*)?{port}\s*;)', r'\1wire\2', text, count=1, flags=re.M)
if listed != 1 or declared != 1:
    raise SystemExit(f'port {args.port} not found')
print(text, end='')
