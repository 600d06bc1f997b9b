# ----------------------------------------------------------------------------
# scan_shift.py
# Scan chain trace, shift plan and broken netlist copies
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

CELL_PREFIX  = 'sky130_fd_sc_hd__'
SHIFT_INPUTS = {'test_mode': 1, 'scan_en': 1}
CLOCK_ROOT   = 'core_clk'
SPARE_PREFIX = 'spare_'
FLOP         = re.compile(r's?e?df')
SIMPLE_NAME  = re.compile(r'[A-Za-z_][\w$]*')

BUFFERS   = {'buf', 'clkbuf', 'bufbuf', 'clkdlybuf4s15', 'clkdlybuf4s18', 'clkdlybuf4s25', 'clkdlybuf4s50',
             'dlygate4sd1', 'dlygate4sd2', 'dlygate4sd3', 'dlymetal6s2s', 'dlymetal6s4s', 'dlymetal6s6s'}
INVERTERS = {'inv', 'clkinv', 'clkinvlp', 'bufinv'}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+|\S")
SIZED = re.compile(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-F_]+)")


class NetlistError(SystemExit):
    def __init__(self, message):
        super().__init__(f'scan_shift: {message}')


class ClockFault(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------------

def read_directions(paths):
    directions = {}
    for path in paths:
        text = Path(path).read_text()
        for cell, body in re.findall(r'^MACRO\s+(\S+)(.*?)^END\s+\1\b', text, re.M | re.S):
            pins = directions.setdefault(cell, {})
            for pin, block in re.findall(r'^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$', body, re.M | re.S):
                direction = re.search(r'DIRECTION\s+(\w+)', block)
                if direction:
                    pins[re.sub(r'\[\d+\]$', '', pin)] = direction.group(1)
    return directions


def base_cell(cell):
    if not cell.startswith(CELL_PREFIX):
        return cell
    return re.sub(r'_\d+$', '', cell[len(CELL_PREFIX):])


def plain_name(name):
    return name.replace('\\', '').strip()


def constant_bits(token):
    match = SIZED.fullmatch(token)
    if match is None:
        raise NetlistError(f'constant {token} is not read')
    width, base, digits = match.groups()
    try:
        value = int(digits.replace('_', ''), {'b': 2, 'o': 8, 'd': 10, 'h': 16}[base.lower()])
    except ValueError:
        raise NetlistError(f'constant {token} is not read') from None
    width = int(width) if width else 32
    return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Nets joined by assign statements, or tied to a constant by one, are kept
# as one net under a single name, with a constant as the name where there
# is one.
class Netlist:
    def __init__(self, path, directions):
        self.directions = directions
        self.cells      = {}
        self.pins       = {}
        self.vectors    = {}
        self.inputs     = []
        self.outputs    = []
        self.alias      = {}
        self.drivers    = {}
        self.loads      = {}
        self.ports      = {}
        self.tokens     = []
        self.position   = 0
        self.start      = 0
        self.read(Path(path).read_text())
        self.connect()

    # Tokens
    def peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError('netlist ends inside a statement')
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise NetlistError(f'statement {self.context()} is not read, {token!r} stands where {expected!r} belongs')
        self.position += 1
        return token

    def context(self):
        end = self.start
        while end < len(self.tokens) and end - self.start < 16 and self.tokens[end] != ';':
            end += 1
        return ' '.join(self.tokens[self.start:end])

    @staticmethod
    def identifier(token):
        if token.startswith('\\'):
            return token[1:] if SIMPLE_NAME.fullmatch(token[1:]) else token
        if SIMPLE_NAME.fullmatch(token):
            return token
        return None

    # Statements
    def read(self, text):
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        self.tokens = TOKEN.findall(text)
        self.take('module')
        self.take()
        self.take('(')
        while self.peek() != ')':
            self.take()
        self.take(')')
        self.take(';')
        while self.peek() != 'endmodule':
            self.statement()
        self.take('endmodule')
        if self.position != len(self.tokens):
            raise NetlistError('netlist holds more than one module')

    def statement(self):
        self.start = self.position
        keyword = self.peek()
        if keyword in ('input', 'output', 'wire'):
            self.declare()
        elif keyword in ('supply0', 'supply1'):
            self.take()
            for name in self.names():
                self.join(name, f"1'b{keyword[-1]}")
        elif keyword == 'assign':
            self.assign()
        elif self.identifier(keyword) and keyword not in ('inout', 'reg', 'tri', 'parameter', 'localparam'):
            self.instance()
        else:
            raise NetlistError(f'statement {self.context()} is not read')

    def names(self):
        names = []
        while True:
            name = self.identifier(self.take())
            if name is None:
                raise NetlistError(f'declaration {self.context()} is not read')
            names.append(name)
            if self.take() == ';':
                return names
            if self.tokens[self.position - 1] != ',':
                raise NetlistError(f'declaration {self.context()} is not read')

    def declare(self):
        kind = self.take()
        width = None
        if self.peek() == '[':
            self.take('[')
            first = self.take()
            self.take(':')
            second = self.take()
            self.take(']')
            if not (first.isdigit() and second.isdigit()):
                raise NetlistError(f'range {self.context()} is not read')
            width = (int(first), int(second))
        for name in self.names():
            bits = [name] if width is None else [f'{name}[{bit}]' for bit in range(min(width), max(width) + 1)]
            if width is not None:
                self.vectors[name] = width
            if kind == 'input':
                self.inputs += bits
            elif kind == 'output':
                self.outputs += bits

    def reference(self):
        token = self.take()
        if token[0].isdigit() or token[0] == "'":
            return constant_bits(token)
        name = self.identifier(token)
        if name is None:
            raise NetlistError(f'expression {self.context()} is not read')
        if self.peek() != '[':
            if name in self.vectors:
                raise NetlistError(f'whole vector {name} in {self.context()} is not read')
            return [name]
        self.take('[')
        bit = self.take()
        self.take(']')
        width = self.vectors.get(name)
        if not bit.isdigit() or width is None or not min(width) <= int(bit) <= max(width):
            raise NetlistError(f'bit select {self.context()} is not read')
        return [f'{name}[{bit}]']

    def expression(self):
        if self.peek() != '{':
            return self.reference()
        self.take('{')
        nets = self.reference()
        while self.take() == ',':
            nets += self.reference()
        if self.tokens[self.position - 1] != '}':
            raise NetlistError(f'concatenation {self.context()} is not read')
        return nets

    def assign(self):
        self.take('assign')
        target = self.reference()
        self.take('=')
        source = self.reference()
        if self.peek() != ';' or len(target) != 1 or len(source) != 1 or target[0].startswith("1'"):
            raise NetlistError(f'statement {self.context()} is not read')
        self.take(';')
        self.join(target[0], source[0])

    def instance(self):
        cell = self.take()
        name = self.identifier(self.take())
        if name is None:
            raise NetlistError(f'statement {self.context()} is not read')
        if cell not in self.directions:
            raise NetlistError(f'cell {cell} of {plain_name(name)} has no view')
        if name in self.cells:
            raise NetlistError(f'instance {plain_name(name)} appears twice')
        self.cells[name] = cell
        self.pins[name] = {}
        self.take('(')
        while self.peek() != ')':
            self.take('.')
            pin = self.take()
            if pin not in self.directions[cell] or pin in self.pins[name]:
                raise NetlistError(f'pin {pin} of {plain_name(name)} ({cell}) is not read')
            self.take('(')
            self.pins[name][pin] = [] if self.peek() == ')' else self.expression()
            self.take(')')
            if self.peek() == ',':
                self.take(',')
        self.take(')')
        self.take(';')

    # Nets
    def find(self, net):
        root = net
        while root in self.alias:
            root = self.alias[root]
        while net != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first.startswith("1'") and second.startswith("1'"):
            raise NetlistError(f'constants {first} and {second} are joined')
        if first.startswith("1'"):
            first, second = second, first
        self.alias[first] = second

    def connect(self):
        for port in self.inputs + self.outputs:
            self.ports.setdefault(self.find(port), []).append(port)
        driven = {}
        for port in self.inputs:
            if self.find(port) in driven:
                raise NetlistError(f'inputs {port} and {driven[self.find(port)]} are joined')
            driven[self.find(port)] = f'input {port}'
        for name, pins in self.pins.items():
            for pin, nets in pins.items():
                nets[:] = [self.find(net) for net in nets]
                for net in nets:
                    if self.directions[self.cells[name]][pin] != 'OUTPUT':
                        self.loads.setdefault(net, []).append((name, pin))
                        continue
                    if net.startswith("1'") or net in driven:
                        other = driven.get(net, f'constant {net}')
                        raise NetlistError(f'net {plain_name(net)} is driven by {plain_name(name)} {pin} and {plain_name(other)}')
                    driven[net] = f'{name} {pin}'
                    self.drivers[net] = (name, pin)

    def net(self, name, pin):
        nets = self.pins[name].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def output_net(self, name):
        outputs = [pin for pin in self.pins[name] if self.directions[self.cells[name]][pin] == 'OUTPUT']
        return self.net(name, outputs[0]) if len(outputs) == 1 else None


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
        if net is None:
            return None
        if net.startswith("1'"):
            return int(net[-1])
        for port in self.netlist.ports.get(net, []):
            if port in SHIFT_INPUTS:
                return SHIFT_INPUTS[port]
        if net not in self.netlist.drivers:
            return None
        name, pin = self.netlist.drivers[net]
        cell = base_cell(self.netlist.cells[name])
        if cell == 'conb':
            return 1 if pin == 'HI' else 0
        directions = self.netlist.directions[self.netlist.cells[name]]
        pins = {key: nets[0] for key, nets in self.netlist.pins[name].items()
                if directions[key] != 'OUTPUT' and len(nets) == 1}
        if cell in BUFFERS:
            return self.value(pins.get('A'))
        if cell in INVERTERS:
            value = self.value(pins.get('A'))
            return None if value is None else 1 - value
        if cell in ('mux2', 'mux2i'):
            select = self.value(pins.get('S'))
            if select is None:
                return None
            value = self.value(pins.get('A1' if select else 'A0'))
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
        if CLOCK_ROOT in netlist.ports.get(net, []):
            return 'fall' if inverted else 'rise'
        if net not in netlist.drivers:
            raise ClockFault(f'clock of {plain_name(flop)} comes from {plain_name(net or "no net")}, not {CLOCK_ROOT}')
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
                raise ClockFault(f'clock mux {plain_name(name)} has no fixed select in shift mode')
            net = netlist.net(name, 'A1' if select else 'A0')
            inverted ^= cell == 'mux2i'
        elif cell in ('sdlclkp', 'dlclkp'):
            enable = shift.value(netlist.net(name, 'SCE' if cell == 'sdlclkp' else 'GATE'))
            if enable != 1:
                raise ClockFault(f'clock gate {plain_name(name)} is not held open in shift mode')
            net = netlist.net(name, 'CLK')
        else:
            raise ClockFault(f'clock of {plain_name(flop)} passes {netlist.cells[name]} {plain_name(name)}')
    raise ClockFault(f'clock of {plain_name(flop)} is not traced within 64 cells')


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# A chain passes an AND gate whose other inputs are 1 in shift mode, such
# as the test-mode gate in front of each scan output.
def passes_gate(netlist, shift, name, pin):
    if re.fullmatch(r'and\d', base_cell(netlist.cells[name])) is None:
        return False
    directions = netlist.directions[netlist.cells[name]]
    others = [key for key in netlist.pins[name] if directions[key] != 'OUTPUT' and key != pin]
    return all(shift.value(netlist.net(name, key)) == 1 for key in others)


def next_stage(netlist, shift, net, scan_out):
    found = []
    pending = [(net, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for port in netlist.ports.get(net, []):
            if port.startswith(f'{scan_out}['):
                found.append(('port', port, inverted))
        for name, pin in netlist.loads.get(net, []):
            cell = base_cell(netlist.cells[name])
            if pin == 'SCD':
                found.append(('flop', name, inverted))
            elif cell in BUFFERS and pin == 'A':
                pending.append((netlist.output_net(name), inverted))
            elif cell in INVERTERS and pin == 'A':
                pending.append((netlist.output_net(name), not inverted))
            elif passes_gate(netlist, shift, name, pin):
                pending.append((netlist.output_net(name), inverted))
    return found


# Returns the flops in shift order, the inversion in front of each flop's
# scan data pin and at the scan output, and the fault that stopped the trace.
def trace_chain(netlist, shift, index, scan_in, scan_out):
    flops = []
    inversions = []
    inverted = False
    net = netlist.find(f'{scan_in}[{index}]')
    while True:
        found = next_stage(netlist, shift, net, scan_out)
        if len(found) != 1:
            names = ', '.join(plain_name(item[1]) for item in found) or 'nothing'
            return flops, inversions, inverted, f'chain {index} after {len(flops)} flops reaches {names}'
        kind, name, flip = found[0]
        inverted ^= flip
        if kind == 'port':
            if name != f'{scan_out}[{index}]':
                return flops, inversions, inverted, f'chain {index} ends at {name}'
            return flops, inversions, inverted, None
        if name in flops:
            return flops, inversions, inverted, f'chain {index} loops at {plain_name(name)}'
        flops.append(name)
        inversions.append(inverted)
        net = netlist.net(name, 'Q')
        if net is None:
            return flops, inversions, inverted, f'{plain_name(name)} has no Q net'


# Times count half periods from the rising edge that opens the cycle in
# which the bench drives a bit. The bench drives before the falling edge
# and reads after it. Each flop takes the bit at the first edge of its own
# kind after its predecessor took it, so a falling-edge flop between two
# rising ones holds the bit for half a period and adds no cycle.
def shift_times(edges):
    times = []
    time = 0
    for edge in edges:
        parity = 1 if edge == 'fall' else 0
        time += 1 if (time + 1) % 2 == parity else 2
        times.append(time)
    return times


def falling_faults(index, names, edges, rule):
    faults = []
    if rule == 'head':
        heads = 0
        while heads < len(edges) and edges[heads] == 'fall':
            heads += 1
        behind = edges[heads:].count('fall')
        if behind:
            faults.append(f'chain {index}: {behind} falling-edge flops stand behind the head')
        return faults
    for position, edge in enumerate(edges):
        if edge != 'fall':
            continue
        if position == 0:
            faults.append(f'chain {index} starts on the falling-edge flop {plain_name(names[0])}')
        elif edges[position - 1] != 'rise':
            faults.append(f'chain {index}: falling-edge flop {plain_name(names[position])} at {position} '
                          f'follows another falling-edge flop')
    return faults


def read_chain_list(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split()[:3] != ['chain', 'flops', 'falling']:
        raise NetlistError(f'{path} has no chain table')
    chains = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 5 or not all(field.isdigit() for field in fields[:3]) or int(fields[0]) != len(chains):
            raise NetlistError(f'{path} line {number} is not a chain row')
        chains.append({'length': int(fields[1]), 'falling': int(fields[2]),
                       'head': plain_name(fields[3]), 'tail': plain_name(fields[4])})
    return chains


def read_order(path):
    if not Path(path).is_file():
        raise NetlistError(f'chain order {path} not found')
    entries = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or fields[3] not in ('rise', 'fall'):
            raise NetlistError(f'{path} line {number} is not "<chain> <position> <instance> <rise|fall>"')
        key = (int(fields[0]), int(fields[1]))
        if key in entries:
            raise NetlistError(f'{path} line {number} repeats chain {key[0]} position {key[1]}')
        entries[key] = (plain_name(fields[2]), fields[3])
    chains = {}
    for (chain, position), entry in entries.items():
        chains.setdefault(chain, {})[position] = entry
    if sorted(chains) != list(range(len(chains))):
        raise NetlistError(f'{path} numbers its chains {sorted(chains)}')
    order = []
    for chain in range(len(chains)):
        positions = chains[chain]
        if sorted(positions) != list(range(len(positions))):
            raise NetlistError(f'{path} chain {chain} has gaps in its positions')
        order.append([positions[position] for position in range(len(positions))])
    return order


def order_faults(index, names, edges, listed):
    traced = [(plain_name(name), edge) for name, edge in zip(names, edges)]
    faults = []
    if len(traced) != len(listed):
        faults.append(f'chain {index}: {len(traced)} flops traced, {len(listed)} in the chain order')
    wrong = [position for position in range(min(len(traced), len(listed))) if traced[position] != listed[position]]
    for position in wrong[:3]:
        faults.append(f'chain {index} position {position}: traced {" ".join(traced[position])}, '
                      f'chain order {" ".join(listed[position])}')
    if len(wrong) > 3:
        faults.append(f'chain {index}: {len(wrong) - 3} more positions differ from the chain order')
    return faults


# ----------------------------------------------------------------------------
# Plan for the bench
# ----------------------------------------------------------------------------

def scope_path(scope, name):
    return f'{scope}.{name} ' if name.startswith('\\') else f'{scope}.{name}'


def sv_array(values, per_line=16):
    rows = [', '.join(values[start:start + per_line]) for start in range(0, len(values), per_line)]
    return "'{\n    " + ',\n    '.join(rows) + '\n  }'


def write_plan(path, netlist_path, scope, chains):
    flops = [(index, position, flop) for index, chain in enumerate(chains) for position, flop in enumerate(chain['flops'])]
    lines = [
        f'// Generated by scripts/scan_shift.py from {netlist_path}',
        'package scan_shift_plan;',
        f'  localparam int    CHAINS = {len(chains)};',
        f'  localparam int    FLOPS  = {len(flops)};',
        f'  localparam int    LATENCY [CHAINS] = {sv_array([str(chain["latency"]) for chain in chains])};',
        f'  localparam bit    INVERT  [CHAINS] = {sv_array([str(int(chain["inverted"])) for chain in chains])};',
        f'  localparam int    FLOP_CHAIN    [FLOPS] = {sv_array([str(index) for index, _, _ in flops])};',
        f'  localparam int    FLOP_POSITION [FLOPS] = {sv_array([str(position) for _, position, _ in flops])};',
        f'  localparam int    FLOP_DELAY    [FLOPS] = {sv_array([str(chains[index]["delays"][position]) for index, position, _ in flops])};',
        f'  localparam bit    FLOP_INVERT   [FLOPS] = {sv_array([str(int(chains[index]["inversions"][position])) for index, position, _ in flops])};',
        f'  localparam string FLOP_NAME     [FLOPS] = {sv_array([chr(34) + plain_name(flop) + chr(34) for _, _, flop in flops], 4)};',
        'endpackage',
        '',
        'module scan_shift_probes (output logic [scan_shift_plan::FLOPS-1:0] q);',
    ]
    lines += [f'  assign q[{number}] = {scope_path(scope, flop)}.Q;' for number, (_, _, flop) in enumerate(flops)]
    lines.append('endmodule')
    Path(path).write_text('\n'.join(lines) + '\n')


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def plan(arguments):
    netlist = Netlist(arguments.netlist, read_directions(arguments.lef))
    shift = ShiftMode(netlist)
    listed = read_chain_list(arguments.chains)
    order = read_order(arguments.order) if arguments.order else None
    problems = []
    chains = []

    if order is not None and len(order) != len(listed):
        problems.append(f'{len(order)} chains in the chain order, {len(listed)} in the chain list')

    for index, entry in enumerate(listed):
        flops, inversions, inverted, fault = trace_chain(netlist, shift, index, arguments.scan_in, arguments.scan_out)
        if fault:
            problems.append(fault)
        edges = []
        for flop in flops:
            try:
                edges.append(shift_edge(netlist, shift, flop))
            except ClockFault as fault:
                problems.append(f'chain {index}: {fault}')
                edges.append('none')
        times = shift_times(edges)
        falling = edges.count('fall')

        if len(flops) != entry['length']:
            problems.append(f'chain {index}: {len(flops)} flops traced, {entry["length"]} listed')
        if flops and plain_name(flops[0]) != entry['head']:
            problems.append(f'chain {index}: head {plain_name(flops[0])}, listed {entry["head"]}')
        if flops and plain_name(flops[-1]) != entry['tail']:
            problems.append(f'chain {index}: tail {plain_name(flops[-1])}, listed {entry["tail"]}')
        if falling != entry['falling']:
            problems.append(f'chain {index}: {falling} falling-edge flops traced, {entry["falling"]} listed')
        problems += falling_faults(index, flops, edges, arguments.falling)
        if order is not None and index < len(order):
            problems += order_faults(index, flops, edges, order[index])

        chains.append({'flops': flops, 'edges': edges, 'inversions': inversions, 'inverted': inverted,
                       'delays': [time // 2 for time in times], 'latency': times[-1] // 2 if times else 0})

    chained = {flop for chain in chains for flop in chain['flops']}
    spares = {name for name in netlist.cells if plain_name(name).startswith(SPARE_PREFIX)}
    flops = {name for name, cell in netlist.cells.items() if FLOP.match(base_cell(cell))}
    allowed = {name for name in flops if plain_name(name) in arguments.off_chain}
    for name in sorted(set(arguments.off_chain) - {plain_name(flop) for flop in allowed}):
        problems.append(f'{name}, allowed off the chains, is no flop of the netlist')
    for name in sorted(allowed & chained):
        problems.append(f'{plain_name(name)}, allowed off the chains, is in a chain')
    unchained = sorted(plain_name(name) for name in flops - chained - spares - allowed)
    if unchained:
        problems.append(f'{len(unchained)} flops in no chain, first {", ".join(unchained[:3])}')
    for name in sorted(spares & chained):
        problems.append(f'spare cell {plain_name(name)} is in a chain')

    print(f'{"chain":<6} {"flops":>6} {"falling":>8} {"inverted":>9} {"latency":>8}')
    for index, chain in enumerate(chains):
        print(f'{index:<6} {len(chain["flops"]):>6} {chain["edges"].count("fall"):>8} {int(chain["inverted"]):>9} '
              f'{chain["latency"]:>8}')
    print(f'scan_shift: {len(chained)} flops in {len(chains)} chains, {len(flops & spares)} spare flops '
          f'among {len(spares)} spare cells')
    if arguments.off_chain:
        print(f'scan_shift: {len(allowed)} flops allowed off the chains: '
              f'{" ".join(sorted(plain_name(name) for name in allowed))}')
    if order is not None:
        print(f'scan_shift: traced chains compared with {arguments.order}, falling-edge rule {arguments.falling}')
    for problem in problems:
        print(f'scan_shift: {problem}')
    if problems:
        print(f'scan_shift: {len(problems)} problems')
        return 1

    write_plan(arguments.plan, arguments.netlist, arguments.scope, chains)
    Path(arguments.plusargs).write_text(f'+margin={arguments.margin}\n+seed={arguments.seed}\n')
    if arguments.traced:
        with Path(arguments.traced).open('w') as stream:
            for index, chain in enumerate(chains):
                for position, (flop, edge) in enumerate(zip(chain['flops'], chain['edges'])):
                    stream.write(f'{index} {position} {plain_name(flop)} {edge}\n')
    return 0


# The two flops sit in different chains at different depths, so both chains
# change length and each carries the other's bits from there on.
def swap(arguments):
    order = read_order(arguments.order)
    first = order[arguments.first[0]][arguments.first[1]][0]
    second = order[arguments.second[0]][arguments.second[1]][0]

    text = Path(arguments.netlist).read_text()
    spans = {}
    for name in (first, second):
        match = re.search(r'\s\\?' + re.escape(name) + r'\s*\(', text)
        if match is None:
            raise NetlistError(f'{name} not found in {arguments.netlist}')
        end = text.index(');', match.end())
        pin = re.compile(r'\.SCD\s*\(\s*([^()]*)\)').search(text, match.end(), end)
        if pin is None:
            raise NetlistError(f'{name} has no SCD connection')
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
    plan_parser.add_argument('--lef', nargs='+', required=True)
    plan_parser.add_argument('--chains', required=True)
    plan_parser.add_argument('--order')
    plan_parser.add_argument('--falling', choices=('partner', 'head'), default='partner')
    plan_parser.add_argument('--off-chain', nargs='*', default=[], metavar='INSTANCE',
                             help='flops that a later change added without scan')
    plan_parser.add_argument('--plan', required=True)
    plan_parser.add_argument('--plusargs', required=True)
    plan_parser.add_argument('--traced')
    plan_parser.add_argument('--scope', default='scan_shift_tb.dut')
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
