# ----------------------------------------------------------------------------
# reset_check.py
# Netlist copy with chosen register resets tied inactive
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

RESET_PINS = {'RESET_B': "1'b1", 'SET_B': "1'b1"}


def tie_reset(text, register):
    match = re.search(r'\s\\?' + re.escape(register) + r'\s*\(', text)
    if match is None:
        raise SystemExit(f'reset_check: register {register} not found')
    end = text.index(');', match.end())
    body = text[match.end():end]
    for pin, inactive in RESET_PINS.items():
        connection = re.search(r'\.' + pin + r'\s*\(\s*([^()]*?)\s*\)', body)
        if connection:
            body = body[:connection.start(1)] + inactive + body[connection.end(1):]
            print(f'reset_check: {pin} of {register} was {connection.group(1)}, now {inactive}')
            return text[:match.end()] + body + text[end:]
    raise SystemExit(f'reset_check: register {register} has no reset pin')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--register', action='append', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    for register in arguments.register:
        text = tie_reset(text, register)
    Path(arguments.out).write_text(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
