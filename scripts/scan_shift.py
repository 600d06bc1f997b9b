# ----------------------------------------------------------------------------
# scan_shift.py
# Scan chain order, shift latency and a broken netlist copy
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

CELL_PREFIX  = 'sky130_fd_sc_hd__'
SHIFT_INPUTS = {'test_mode': 1, 'scan_en': 1}
CLOCK_ROOT   = 'core_clk'
OUTPUT_PINS  = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'HI', 'LO', 'SUM', 'COUT', 'dout0', 'dout1'}

BUFFERS   = {'buf', 'clkbuf', 'bufbuf', 'clkdlybuf4s15', 'clkdlybuf4s18', 'clkdlybuf4s25', 'clkdlybuf4s50',
             'dlygate4sd1', 'dlygate4sd2', 'dlygate4sd3', 'dlymetal6s2s', 'dlymetal6s4s', 'dlymetal6s6s'}
INVERTERS = {'inv', 'clkinv', 'clkinvlp', 'bufinv'}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def base_cell(cell):
    if not cell.startswith(CELL_PREFIX):
        return cell
    return re.sub(r'_\d+$', '', cell[len(CELL_PREFIX):])


def plain_name(name):
    return name.replace('\\', '').strip()


class Netlist:
    def __init__(self, path):
        self.cells   = {}
        self.pins    = {}
        self.drivers = {}
        self.loads   = {}
        self.inputs  = set()
        self.outputs = set()
        self.read(Path(path).read_text())

    def read(self, text):
        text   = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text   = re.sub(r'//[^\n]*', '', text)
        tokens = TOKEN.findall(text)
        position = tokens.index('module')
        position = tokens.index(';', position) + 1
        while tokens[position] != 'endmodule':
            end = position
            while tokens[end] != ';':
                end += 1
            self.statement(tokens[position:end])
            position = end + 1

    def statement(self, words):
        if words[0] == 'assign':
            raise SystemExit('scan_shift: assign statements are not read')
        if words[0] in ('input', 'output'):
            self.declare(words)
        elif words[0] not in ('wire', 'supply0', 'supply1'):
            self.instance(words)

    def declare(self, words):
        names = [word for word in words[1:] if word not in (',', '[', ']', ':') and not word.isdigit()]
        width = None
        if words[1] == '[':
            width = (int(words[2]), int(words[4]))
        ports = self.inputs if words[0] == 'input' else self.outputs
        for name in names:
            if width is None:
                ports.add(name)
            else:
                for bit in range(min(width), max(width) + 1):
                    ports.add(f'{name}[{bit}]')

    def instance(self, words):
        cell, name = words[0], words[1]
        self.cells[name] = cell
        self.pins[name] = {}
        position = 3
        while position < len(words) - 1:
            if words[position] != '.':
                position += 1
                continue
            pin = words[position + 1]
            depth = 0
            start = position + 2
            end = start
            while True:
                if words[end] == '(':
                    depth += 1
                elif words[end] == ')':
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            nets = self.expression(words[start + 1:end])
            self.pins[name][pin] = nets
            for net in nets:
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            position = end + 1

    @staticmethod
    def expression(words):
        words = [word for word in words if word not in ('{', '}')]
        nets = []
        position = 0
        while position < len(words):
            word = words[position]
            if word == ',':
                position += 1
                continue
            if position + 3 < len(words) and words[position + 1] == '[' and words[position + 3] == ']':
                nets.append(f'{word}[{words[position + 2]}]')
                position += 4
            else:
                nets.append(word)
                position += 1
        return nets

    def net(self, name, pin):
        nets = self.pins[name].get(pin, [])
        return nets[0] if len(nets) == 1 else None


# ----------------------------------------------------------------------------
# Constants in shift mode
# ----------------------------------------------------------------------------

def gate_value(kind, inputs):
    values = [1 - value if value is not None and pin.endswith('_N') else value for pin, value in inputs.items()]
    if kind in ('and', 'nand'):
        result = 0 if 0 in values else (None if None in values else 1)
    elif kind in ('or', 'nor'):
        result = 1 if 1 in values else (None if None in values else 0)
    else:
        return None
    if result is not None and kind in ('nand', 'nor'):
        result = 1 - result
    return result


class ShiftMode:
    def __init__(self, netlist):
        self.netlist = netlist
        self.values  = {}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        self.values[net] = None
        result = self.evaluate(net)
        self.values[net] = result
        return result

    def evaluate(self, net):
        if net in SHIFT_INPUTS:
            return SHIFT_INPUTS[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return 1
        if net not in self.netlist.drivers:
            return None
        name, pin = self.netlist.drivers[net]
        cell = base_cell(self.netlist.cells[name])
        if cell == 'conb':
            return 1 if pin == 'HI' else 0
        pins = {key: nets[0] for key, nets in self.netlist.pins[name].items()
                if key not in OUTPUT_PINS and len(nets) == 1}
        if cell in BUFFERS:
            return self.value(pins['A'])
        if cell in INVERTERS:
            value = self.value(pins['A'])
            return None if value is None else 1 - value
        if cell in ('mux2', 'mux2i'):
            select = self.value(pins['S'])
            if select is None:
                return None
            value = self.value(pins['A1' if select else 'A0'])
            if value is None or cell == 'mux2':
                return value
            return 1 - value
        kind = re.match(r'(and|nand|or|nor)\d', cell)
        if kind:
            return gate_value(kind.group(1), {key: self.value(pin_net) for key, pin_net in pins.items()})
        return None


# ----------------------------------------------------------------------------
# Clock edge of each flop in shift mode
# ----------------------------------------------------------------------------

def shift_edge(netlist, shift, flop):
    inverted = 'CLK_N' in netlist.pins[flop]
    net = netlist.net(flop, 'CLK_N' if inverted else 'CLK')
    for _ in range(64):
        if net == CLOCK_ROOT:
            return 'fall' if inverted else 'rise'
        if net not in netlist.drivers:
            raise SystemExit(f'scan_shift: clock of {plain_name(flop)} comes from {net}, not {CLOCK_ROOT}')
        name, pin = netlist.drivers[net]
        cell = base_cell(netlist.cells[name])
        if cell in BUFFERS:
            net = netlist.net(name, 'A')
        elif cell in INVERTERS:
            net = netlist.net(name, 'A')
            inverted = not inverted
        elif cell in ('mux2', 'mux2i'):
            select = shift.value(netlist.net(name, 'S'))
            if select is None:
                raise SystemExit(f'scan_shift: clock mux {plain_name(name)} has no fixed select in shift mode')
            net = netlist.net(name, 'A1' if select else 'A0')
            inverted ^= cell == 'mux2i'
        elif cell in ('sdlclkp', 'dlclkp'):
            enable = shift.value(netlist.net(name, 'SCE' if cell == 'sdlclkp' else 'GATE'))
            if enable != 1:
                raise SystemExit(f'scan_shift: clock gate {plain_name(name)} is not held open in shift mode')
            net = netlist.net(name, 'CLK')
        else:
            raise SystemExit(f'scan_shift: clock of {plain_name(flop)} passes {netlist.cells[name]} {plain_name(name)}')
    raise SystemExit(f'scan_shift: clock of {plain_name(flop)} is not traced within 64 cells')


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# A chain passes an AND gate whose other inputs are 1 in shift mode, such
# as the test-mode gate in front of each scan output.
def passes_gate(netlist, shift, name, pin):
    if re.fullmatch(r'and\d', base_cell(netlist.cells[name])) is None:
        return False
    others = [key for key in netlist.pins[name] if key not in OUTPUT_PINS and key != pin]
    return all(shift.value(netlist.net(name, key)) == 1 for key in others)


def next_stage(netlist, shift, net, scan_out):
    found = []
    pending = [(net, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.outputs and net.startswith(f'{scan_out}['):
            found.append(('port', net, inverted))
        for name, pin in netlist.loads.get(net, []):
            cell = base_cell(netlist.cells[name])
            if pin == 'SCD':
                found.append(('flop', name, inverted))
            elif cell in BUFFERS and pin == 'A':
                pending.append((netlist.net(name, 'X'), inverted))
            elif cell in INVERTERS and pin == 'A':
                pending.append((netlist.net(name, 'Y'), not inverted))
            elif passes_gate(netlist, shift, name, pin):
                pending.append((netlist.net(name, 'X'), inverted))
    return found


def trace_chain(netlist, shift, index, scan_in, scan_out):
    flops = []
    inverted = False
    net = f'{scan_in}[{index}]'
    while True:
        found = next_stage(netlist, shift, net, scan_out)
        if len(found) != 1:
            names = ', '.join(plain_name(item[1]) for item in found) or 'nothing'
            raise SystemExit(f'scan_shift: chain {index} after {len(flops)} flops reaches {names}')
        kind, name, flip = found[0]
        inverted ^= flip
        if kind == 'port':
            if name != f'{scan_out}[{index}]':
                raise SystemExit(f'scan_shift: chain {index} ends at {name}')
            return flops, inverted
        if name in flops:
            raise SystemExit(f'scan_shift: chain {index} loops at {plain_name(name)}')
        flops.append(name)
        net = netlist.net(name, 'Q')
        if net is None:
            raise SystemExit(f'scan_shift: {plain_name(name)} has no Q net')


# Times count half periods from the rising edge that opens the cycle in
# which a bit is driven. The bench drives before the falling edge and reads
# after it, so falling-edge flops at the head take the bit within that cycle
# and add no cycle of latency.
def shift_latency(edges):
    time = 0
    for edge in edges:
        parity = 1 if edge == 'fall' else 0
        time += 1 if (time + 1) % 2 == parity else 2
    return time // 2


def read_chain_list(path):
    chains = []
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) >= 5:
            chains.append({'length': int(fields[1]), 'falling': int(fields[2]),
                           'head': plain_name(fields[3]), 'tail': plain_name(fields[4])})
    return chains


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def plan(arguments):
    netlist = Netlist(arguments.netlist)
    shift = ShiftMode(netlist)
    listed = read_chain_list(arguments.chains)
    problems = []
    plusargs = [f'+chains={len(listed)}', f'+margin={arguments.margin}', f'+seed={arguments.seed}']
    rows = []
    orders = []

    for index, entry in enumerate(listed):
        flops, inverted = trace_chain(netlist, shift, index, arguments.scan_in, arguments.scan_out)
        edges = [shift_edge(netlist, shift, flop) for flop in flops]
        falling = edges.count('fall')
        head_falling = 0
        while head_falling < len(edges) and edges[head_falling] == 'fall':
            head_falling += 1
        latency = shift_latency(edges)

        if len(flops) != entry['length']:
            problems.append(f'chain {index}: {len(flops)} flops traced, {entry["length"]} listed')
        if flops and plain_name(flops[0]) != entry['head']:
            problems.append(f'chain {index}: head {plain_name(flops[0])}, listed {entry["head"]}')
        if flops and plain_name(flops[-1]) != entry['tail']:
            problems.append(f'chain {index}: tail {plain_name(flops[-1])}, listed {entry["tail"]}')
        if falling != entry['falling']:
            problems.append(f'chain {index}: {falling} falling-edge flops traced, {entry["falling"]} listed')
        if falling != head_falling:
            problems.append(f'chain {index}: {falling - head_falling} falling-edge flops stand behind the head')

        orders.append(flops)
        rows.append((index, len(flops), falling, int(inverted), latency))
        plusargs += [f'+latency{index}={latency}', f'+invert{index}={int(inverted)}']

    print(f'{"chain":<6} {"flops":>6} {"falling":>8} {"inverted":>9} {"latency":>8}')
    for row in rows:
        print(f'{row[0]:<6} {row[1]:>6} {row[2]:>8} {row[3]:>9} {row[4]:>8}')
    for problem in problems:
        print(f'scan_shift: {problem}')
    if problems:
        return 1

    Path(arguments.plusargs).write_text('\n'.join(plusargs) + '\n')
    with Path(arguments.plusargs).with_name('chain_order.txt').open('w') as stream:
        for index, flops in enumerate(orders):
            for position, flop in enumerate(flops):
                stream.write(f'{index} {position} {plain_name(flop)}\n')
    return 0


# The two flops sit in different chains at different depths, so both chains
# change length and each carries the other's bits from there on.
def swap(arguments):
    order = {}
    for line in Path(arguments.order).read_text().splitlines():
        chain, position, name = line.split(maxsplit=2)
        order[(int(chain), int(position))] = name
    first = order[(arguments.first[0], arguments.first[1])]
    second = order[(arguments.second[0], arguments.second[1])]

    text = Path(arguments.netlist).read_text()
    spans = {}
    for name in (first, second):
        match = re.search(r'\s\\?' + re.escape(name) + r'\s*\(', text)
        if match is None:
            raise SystemExit(f'scan_shift: {name} not found in {arguments.netlist}')
        end = text.index(');', match.end())
        pin = re.compile(r'\.SCD\s*\(\s*([^()]*)\)').search(text, match.end(), end)
        if pin is None:
            raise SystemExit(f'scan_shift: {name} has no SCD connection')
        spans[name] = pin

    first_span, second_span = sorted((spans[first], spans[second]), key=lambda pin: pin.start())
    text = (text[:first_span.start(1)] + second_span.group(1) + text[first_span.end(1):second_span.start(1)]
            + first_span.group(1) + text[second_span.end(1):])
    Path(arguments.out).write_text(text)
    print(f'scan_shift: SCD of {first} and {second} swapped in {arguments.out}')
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)

    plan_parser = commands.add_parser('plan')
    plan_parser.add_argument('--netlist', required=True)
    plan_parser.add_argument('--chains', required=True)
    plan_parser.add_argument('--plusargs', required=True)
    plan_parser.add_argument('--margin', type=int, default=64)
    plan_parser.add_argument('--seed', type=int, default=1)
    plan_parser.add_argument('--scan-in', default='scan_in')
    plan_parser.add_argument('--scan-out', default='scan_out')

    swap_parser = commands.add_parser('swap')
    swap_parser.add_argument('--netlist', required=True)
    swap_parser.add_argument('--order', required=True)
    swap_parser.add_argument('--first', type=int, nargs=2, default=[2, 400])
    swap_parser.add_argument('--second', type=int, nargs=2, default=[5, 800])
    swap_parser.add_argument('--out', required=True)

    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)
    return plan(arguments) if arguments.command == 'plan' else swap(arguments)


if __name__ == '__main__':
    sys.exit(main())
