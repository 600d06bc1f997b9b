# ----------------------------------------------------------------------------
# case_compare.py
# Mutation of one case compare in a register's logic
# ----------------------------------------------------------------------------

import argparse
import json
import sys


def driver_map(cells):
    drivers = {}
    for name, cell in cells.items():
        for port, direction in cell['port_directions'].items():
            if direction == 'output':
                for bit in cell['connections'][port]:
                    if isinstance(bit, int):
                        drivers[bit] = name
    return drivers


# Compares reached from the register's data input without passing another
# register
def compares_in_cone(cells, drivers, register_bits):
    registers = {drivers[bit] for bit in register_bits if bit in drivers}
    if len(registers) != 1:
        raise SystemExit(f'case_compare: the register is driven by {len(registers)} cells')
    register = registers.pop()
    if 'dff' not in cells[register]['type']:
        raise SystemExit(f'case_compare: {register} is a {cells[register]["type"]}, not a register')

    stack = [bit for bit in cells[register]['connections']['D'] if isinstance(bit, int)]
    seen = set()
    compares = []
    while stack:
        bit = stack.pop()
        name = drivers.get(bit)
        if name is None or name in seen:
            continue
        seen.add(name)
        cell = cells[name]
        if 'dff' in cell['type']:
            continue
        if cell['type'] == '$eq':
            compares.append(name)
        for port, direction in cell['port_directions'].items():
            if direction == 'input':
                stack += [b for b in cell['connections'][port] if isinstance(b, int)]
    return compares


def constant_value(bits):
    if any(bit not in ('0', '1') for bit in bits):
        return None
    return sum(1 << i for i, bit in enumerate(bits) if bit == '1')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--design', required=True, help='design in Yosys JSON')
    parser.add_argument('--module', required=True)
    parser.add_argument('--register', required=True, help='register whose logic holds the compare')
    parser.add_argument('--state', required=True, help='state register that the compare decodes')
    parser.add_argument('--code', type=int, required=True, help='state code of the case arm')
    parser.add_argument('--bit', type=int, required=True, help='state bit inverted at the compare')
    args = parser.parse_args()

    module = json.load(open(args.design))['modules'][args.module]
    nets = module['netnames']
    cells = module['cells']
    state_bits = nets[args.state]['bits']
    drivers = driver_map(cells)

    found = []
    for name in compares_in_cone(cells, drivers, nets[args.register]['bits']):
        connections = cells[name]['connections']
        for port, other in (('A', 'B'), ('B', 'A')):
            if connections[port] == state_bits and constant_value(connections[other]) == args.code:
                found.append((name, port))
    if len(found) != 1:
        raise SystemExit(f'case_compare: {len(found)} compares of {args.state} with {args.code} '
                         f'in the logic of {args.register}')

    name, port = found[0]
    print(f'case_compare: {name}, pin {port}, bit {args.bit}', file=sys.stderr)
    print(f'select -assert-count 1 {args.module}/{name}')
    print(f'mutate -mode inv -module {args.module} -cell {name} -port {port} -portbit {args.bit}')


if __name__ == '__main__':
    main()
