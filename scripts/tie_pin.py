# ----------------------------------------------------------------------------
# tie_pin.py
# Netlist copy with one cell input tied to a constant
# ----------------------------------------------------------------------------

import argparse
import re
from pathlib import Path


def tie_pin(text, instance, pin, value):
    match = re.search(r'\s\\?' + re.escape(instance) + r'\s*\(', text)
    if match is None:
        raise SystemExit(f'tie_pin: instance {instance} not found')
    end = text.index(');', match.end())
    body = text[match.end():end]
    connection = re.search(r'\.' + re.escape(pin) + r'\s*\(\s*([^()]*?)\s*\)', body)
    if connection is None:
        raise SystemExit(f'tie_pin: instance {instance} has no pin {pin}')
    print(f'tie_pin: {pin} of {instance} was {connection.group(1)}, now {value}')
    body = body[:connection.start(1)] + value + body[connection.end(1):]
    return text[:match.end()] + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--instance', required=True)
    parser.add_argument('--pin', required=True)
    parser.add_argument('--value', default="1'b0")
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    text = Path(args.netlist).read_text()
    Path(args.out).write_text(tie_pin(text, args.instance, args.pin, args.value))


if __name__ == '__main__':
    main()
