# ----------------------------------------------------------------------------
# interface_sdc.py
# Self-contained interface constraints of one mode
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys
import tkinter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from block_views import ViewError, read_def_pins  # noqa: E402

PORT_QUERIES = ['get_ports', 'all_inputs', 'all_outputs']
OTHER_QUERIES = ['get_clocks', 'get_cells', 'get_pins', 'get_nets', 'get_lib_cells', 'all_clocks', 'all_registers',
                 'current_design']

COMMANDS = ['create_clock', 'create_generated_clock', 'set_clock_uncertainty', 'set_propagated_clock',
            'set_clock_latency', 'set_clock_transition', 'set_clock_groups', 'set_case_analysis',
            'set_driving_cell', 'set_input_transition', 'set_load', 'set_max_transition', 'set_max_fanout',
            'set_max_capacitance', 'set_timing_derate', 'set_input_delay', 'set_output_delay',
            'set_max_delay', 'set_min_delay', 'set_false_path', 'set_multicycle_path', 'set_disable_timing',
            'group_path']

EXCEPTIONS = {'set_max_delay', 'set_min_delay', 'set_false_path', 'set_multicycle_path'}

SECTIONS = [
    ('Clocks', {'create_clock', 'create_generated_clock', 'set_clock_uncertainty'}),
    ('Mode', {'set_case_analysis'}),
    ('Electrical environment', {'set_driving_cell', 'set_input_transition', 'set_load'}),
    ('Port delays', {'set_input_delay', 'set_output_delay'}),
    ('Exceptions at the ports', EXCEPTIONS),
]

MARK = '\x01'
MARKED = re.compile(f'{MARK}(\\d+)(?::([^{MARK}]*))?{MARK}')


def port_pattern(pattern):
    """A port pattern as a glob in which bus brackets stand for themselves."""
    return pattern.replace('[', '\x02').replace(']', '[]]').replace('\x02', '[[]')


# ----------------------------------------------------------------------------
# Reading the constraints
# ----------------------------------------------------------------------------

class Constraints:
    """The files evaluated with every query and command recorded.

    A port query returns one marked word for each port that it finds, so
    the files can loop over ports. Other queries return one marked word that
    stands for the query as written. Commands are recorded with their words
    after substitution, so the files' variables and expressions come out as
    numbers."""

    def __init__(self, ports, procedure_dir):
        self.ports = ports
        self.procedure_dir = procedure_dir
        self.queries = []
        self.recorded = []
        self.clock_ports = set()
        self.errors = []
        self.interpreter = tkinter.Tcl()
        for name in PORT_QUERIES:
            self.interpreter.createcommand(name, self.port_query(name))
        for name in OTHER_QUERIES:
            self.interpreter.createcommand(name, self.other_query(name))
        for name in COMMANDS:
            self.interpreter.createcommand(name, self.command(name))
        self.interpreter.createcommand('object_name', self.object_name)
        self.interpreter.createcommand('procedure_file', self.procedure_file)
        self.interpreter.eval('rename source ::read_file')
        self.interpreter.eval('proc source {path args} { if {![procedure_file $path]} { error "source of $path is not read" } }')
        self.interpreter.eval('proc get_name {object} { object_name $object }')
        self.interpreter.eval('proc get_full_name {object} { object_name $object }')

        # The procedures give the core port delays against the mean clock
        # arrival at the registers once the tree is built. Before it they give
        # the clock alone, which is what a top level that balances its own
        # tree reads.
        self.interpreter.eval('proc at_mean_arrival {clock} { list -clock $clock }')
        self.interpreter.eval('proc mean_clock_arrival {clock {corner {}}} { return 0.0 }')
        self.interpreter.eval('set ::clock_tree_built 0')

    def procedure_file(self, path):
        folder = Path(path).resolve().parent
        return '1' if self.procedure_dir and folder == Path(self.procedure_dir).resolve() else '0'

    def port_query(self, name):
        def run(*words):
            options = [word for word in words if word.startswith('-')]
            patterns = [item for word in words if not word.startswith('-')
                        for item in self.interpreter.splitlist(word)]
            if name == 'get_ports':
                found = [port for port in self.ports for pattern in patterns
                         if fnmatch.fnmatchcase(port, port_pattern(pattern))]
                missing = [pattern for pattern in patterns
                           if not any(fnmatch.fnmatchcase(port, port_pattern(pattern)) for port in self.ports)]
                if missing:
                    self.errors.append(f'get_ports finds nothing for {" ".join(missing)}')
                    raise tkinter.TclError(self.errors[-1])
            else:
                direction = 'input' if name == 'all_inputs' else 'output'
                found = [port for port, kind in self.ports.items() if kind == direction]
                if '-no_clocks' in options:
                    found = [port for port in found if port not in self.clock_ports]
            found = list(dict.fromkeys(found))
            self.queries.append((name, list(words), found))
            number = len(self.queries) - 1
            return ' '.join(f'{MARK}{number}:{port}{MARK}' for port in found)
        return run

    def other_query(self, name):
        def run(*words):
            self.queries.append((name, list(words), None))
            return f'{MARK}{len(self.queries) - 1}{MARK}'
        return run

    def command(self, name):
        def run(*words):
            self.recorded.append((name, list(words)))
            if name == 'create_clock':
                self.clock_ports.update(port for word in words for _, port in MARKED.findall(word) if port)
            return ''
        return run

    def object_name(self, word):
        found = MARKED.fullmatch(word)
        if not found or not found.group(2):
            self.errors.append(f'no name for {word!r}')
            raise tkinter.TclError(self.errors[-1])
        return found.group(2)

    def read(self, path):
        self.interpreter.eval(f'::read_file {{{path}}}')


# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------

def number(word):
    if re.fullmatch(r'-?\d+\.\d+(e-?\d+)?', word):
        text = f'{float(word):.6f}'.rstrip('0')
        return text + '0' if text.endswith('.') else text
    return word


def compressed(names, ports):
    """Port names with every whole bus written as one pattern."""
    buses = {}
    for port in ports:
        bus = re.fullmatch(r'(.+)\[\d+\]', port)
        if bus:
            buses.setdefault(bus.group(1), set()).add(port)
    chosen = set(names)
    words = []
    for name in names:
        bus = re.fullmatch(r'(.+)\[\d+\]', name)
        if bus and buses[bus.group(1)] <= chosen:
            word = f'{bus.group(1)}[*]'
        else:
            word = name
        if word not in words:
            words.append(word)
    return words


def render(word, constraints):
    marks = MARKED.findall(word)
    if not marks:
        return number(word) if ' ' not in word else '{' + word + '}'
    parts = []
    port_marks = [(int(query), port) for query, port in marks if port]
    queries = {query for query, _ in port_marks}
    if len(queries) == 1 and [port for _, port in port_marks] == constraints.queries[queries.pop()][2]:
        parts.append(render_query(constraints.queries[port_marks[0][0]], constraints))
    elif port_marks:
        names = list(dict.fromkeys(port for _, port in port_marks))
        parts.append('[get_ports {' + ' '.join(compressed(names, constraints.ports)) + '}]')
    for query, port in marks:
        if not port:
            parts.append(render_query(constraints.queries[int(query)], constraints))
    return ' '.join(parts)


def render_query(entry, constraints):
    name, words, _ = entry
    options = []
    patterns = []
    index = 0
    while index < len(words):
        word = words[index]
        if word.startswith('-') and not re.fullmatch(r'-?\d+(\.\d+)?', word):
            if word in ('-filter', '-of_objects', '-pin') and index + 1 < len(words):
                value = words[index + 1]
                value = render(value, constraints) if MARK in value else ('"' + value + '"' if ' ' in value else value)
                options.append(f'{word} {value}')
                index += 2
                continue
            options.append(word)
        else:
            patterns += constraints.interpreter.splitlist(word)
        index += 1
    text = ' '.join([name] + options)
    if patterns:
        text += ' {' + ' '.join(patterns) + '}'
    return f'[{text}]'


def kinds(words, constraints):
    found = []
    for word in words:
        for query, port in MARKED.findall(word):
            found.append('port' if port else constraints.queries[int(query)][0])
    return found


def interface(name, words, constraints):
    """Whether a command belongs to the interface, judged by what it names."""
    named = kinds(words, constraints)
    if name in ('create_clock', 'create_generated_clock', 'set_input_delay', 'set_output_delay'):
        return True
    if name == 'set_clock_uncertainty':
        return bool(named) and all(kind in ('get_clocks', 'all_clocks') for kind in named)
    if name in ('set_case_analysis', 'set_driving_cell', 'set_input_transition', 'set_load'):
        return bool(named) and all(kind == 'port' for kind in named)
    if name in EXCEPTIONS:
        return 'port' in named
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('files', nargs='+', help='constraint files of the mode, in reading order')
    parser.add_argument('--mode', required=True)
    parser.add_argument('--def', dest='def_file', type=Path, required=True, help='layout whose ports the files name')
    parser.add_argument('--procedures', help='folder of the sign-off procedures that the files source')
    parser.add_argument('--out', type=Path, required=True)
    args = parser.parse_args()

    try:
        pins = read_def_pins(args.def_file)['pins']
    except (ViewError, OSError) as error:
        sys.exit(f'interface_sdc: {error}')
    ports = {name: pin['direction'].lower() for name, pin in pins.items() if pin['use'] not in ('POWER', 'GROUND')}

    constraints = Constraints(ports, args.procedures)
    for path in args.files:
        try:
            constraints.read(path)
        except tkinter.TclError as error:
            message = str(error) or (constraints.errors or ['no message'])[-1]
            sys.exit(f'interface_sdc: {path}: {message}')

    kept = [(name, words) for name, words in constraints.recorded if interface(name, words, constraints)]
    dropped = {}
    for name, words in constraints.recorded:
        if not interface(name, words, constraints):
            dropped[name] = dropped.get(name, 0) + 1
    if not any(name == 'create_clock' for name, _ in kept):
        sys.exit(f'interface_sdc: no clock in {" ".join(args.files)}')

    lines = [
        f'# Generated by flow/interface_sdc.py from {", ".join(args.files)}, mode {args.mode}'
        + (f', core period {os.environ["CORE_PERIOD"]} ns.' if args.mode == 'func' else '.'),
        '# Every value is resolved, and nothing is sourced. Delays on core_clk count from the',
        '# mean arrival of core_clk at the block\'s registers, which a top level with an ideal',
        '# or balanced clock sees as the clock edge itself.',
    ]
    for title, names in SECTIONS:
        section = [(name, words) for name, words in kept if name in names]
        if not section:
            continue
        lines += ['', '# ' + '-' * 76, f'# {title}', '# ' + '-' * 76, '']
        for name, words in section:
            lines.append(' '.join([name] + [render(word, constraints) for word in words]))
    lines.append('')
    args.out.write_text('\n'.join(lines))

    print(f'{args.out}: {len(kept)} interface commands of mode {args.mode}, left out: '
          + ', '.join(f'{count} {name}' for name, count in sorted(dropped.items())))


if __name__ == '__main__':
    main()
