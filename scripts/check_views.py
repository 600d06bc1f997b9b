# ----------------------------------------------------------------------------
# check_views.py
# Hand-off views checked against each other
# ----------------------------------------------------------------------------

import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / 'flow'))
from block_views import (ViewError, area, bounding_box, in_outline, liberty_cell, liberty_pins,  # noqa: E402
                         outline_boxes, overlap, read_def_pins, read_lef_macro, read_liberty, sdc_commands,
                         table_at, table_lookup)

DIRECTIONS = {'INPUT': 'input', 'OUTPUT': 'output', 'INOUT': 'inout', 'I': 'input', 'O': 'output', 'B': 'inout'}
SUPPLIES = {'POWER', 'GROUND'}


class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0
        self.count = 0

    def result(self, name, problems, summary):
        self.count += 1
        if problems:
            self.failed += 1
            self.lines.append(f'FAIL {name}: {len(problems)} problems, {summary}')
            self.lines += [f'  {problem}' for problem in problems[:20]]
            if len(problems) > 20:
                self.lines.append(f'  and {len(problems) - 20} more')
        else:
            self.lines.append(f'PASS {name}: {summary}')


# ----------------------------------------------------------------------------
# Readers of the other views
# ----------------------------------------------------------------------------

def verilog_ports(path, top):
    """Ports of the top module and their directions, bus bits expanded."""
    ports = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if re.match(rf'\s*module\s+{re.escape(top)}\b', line):
                inside = True
                continue
            if not inside:
                continue
            declaration = re.match(r'\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;', line)
            if declaration:
                direction, high, low, name = declaration.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f'{name}[{bit}]'] = direction
            elif re.match(r'\s*(wire|reg|assign|endmodule)\b', line) or re.match(r'\s*\w+\s+\S+\s*\(', line):
                break
    if not ports:
        raise ViewError(f'{path}: no ports of module {top}')
    return ports


def spef_ports(path, top):
    ports = {}
    nets = 0
    design = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('*DESIGN '):
                design = line.split()[1].strip('"')
            elif line.startswith('*PORTS'):
                section = 'ports'
            elif line.startswith('*D_NET'):
                section = None
                nets += 1
            elif section == 'ports':
                words = line.split()
                if len(words) >= 2 and words[1] in DIRECTIONS:
                    ports[words[0].replace('\\', '')] = DIRECTIONS[words[1]]
                elif words and words[0].startswith('*') and not words[0][1:].isdigit():
                    section = None
    if design != top or not ports or not nets:
        raise ViewError(f'{path}: design {design}, {len(ports)} ports, {nets} nets')
    return ports, nets


def gds_has_cell(path, name):
    data = Path(path).read_bytes()
    record = name.encode()
    if len(record) % 2:
        record += b'\0'
    header = (len(record) + 4).to_bytes(2, 'big') + b'\x06\x06' + record
    return data[2:4] == b'\x00\x02' and header in data


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_files(views, top, corners, shift_corners, grades, report):
    files = {
        'lef': views / f'{top}.lef',
        'gds': views / f'{top}.gds',
        'netlist': views / f'{top}.v',
        'netlist_pg': views / f'{top}_pg.v',
        'sdc': views / f'{top}.sdc',
        'sdc_shift': views / f'{top}_shift.sdc',
    }
    for grade in grades:
        files[f'sdc_{grade}'] = views / f'{top}_{grade}.sdc'
    for corner in corners:
        files[f'lib_{corner}'] = views / f'{top}_{corner}.lib'
        files[f'spef_{corner}'] = views / f'{top}_{corner}.spef'
    for corner in shift_corners:
        files[f'lib_shift_{corner}'] = views / f'{top}_shift_{corner}.lib'
    missing = [f'{path} is missing or empty' for path in files.values() if not path.is_file() or not path.stat().st_size]
    report.result('files', missing, f'{len(files)} views')
    return files, not missing


def check_outline(design, lef, report):
    box = bounding_box(design['die'])
    size = (round(box[2] - box[0], 3), round(box[3] - box[1], 3))
    problems = []
    if tuple(round(value, 3) for value in lef['size']) != size:
        problems.append(f'LEF SIZE {lef["size"][0]} x {lef["size"][1]}, DEF bounding box {size[0]} x {size[1]}')
    if box[:2] != (0.0, 0.0):
        problems.append(f'DEF outline starts at {box[:2]}, not at the origin')
    if (lef['class'] or '').split()[:1] != ['BLOCK']:
        problems.append(f'LEF class {lef["class"]}')
    report.result('lef outline', problems, f'SIZE {lef["size"][0]} x {lef["size"][1]}, {len(design["die"])} corners')


def check_pin_shapes(design, lef, supply_layer, report):
    problems = []
    for name, pin in sorted(design['pins'].items()):
        if name not in lef['pins']:
            problems.append(f'{name}: not in the LEF')
            continue
        expected = sorted(pin['shapes'])
        found = sorted(lef['pins'][name]['shapes'])
        if expected != found:
            problems.append(f'{name}: LEF {found[:2]}{" ..." if len(found) > 2 else ""}, '
                            f'DEF {expected[:2]}{" ..." if len(expected) > 2 else ""}')
        if pin['use'] in SUPPLIES and any(layer != supply_layer for layer, _ in found):
            problems.append(f'{name}: supply shapes off {supply_layer}')
        if lef['pins'][name]['use'] != pin['use']:
            problems.append(f'{name}: use {lef["pins"][name]["use"]} in the LEF, {pin["use"]} in the DEF')
    for name in sorted(set(lef['pins']) - set(design['pins'])):
        problems.append(f'{name}: in the LEF only')
    supplies = [name for name, pin in design['pins'].items() if pin['use'] in SUPPLIES]
    if not supplies:
        problems.append('no supply pins')
    shapes = sum(len(pin['shapes']) for pin in design['pins'].values())
    report.result('lef pin shapes', problems, f'{len(design["pins"])} pins, {shapes} shapes, supplies '
                  f'{" ".join(sorted(supplies))} on {supply_layer}')


def facing_strip(box, points):
    """The strip between a pin and the nearest outline edge that it faces."""
    best = None
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 == x2 and box[1] < max(y1, y2) and box[3] > min(y1, y2):
            if x1 >= box[2]:
                candidate = (x1 - box[2], (box[2], box[1], x1, box[3]))
            elif x1 <= box[0]:
                candidate = (box[0] - x1, (x1, box[1], box[0], box[3]))
            else:
                continue
        elif y1 == y2 and box[0] < max(x1, x2) and box[2] > min(x1, x2):
            if y1 >= box[3]:
                candidate = (y1 - box[3], (box[0], box[3], box[2], y1))
            elif y1 <= box[1]:
                candidate = (box[1] - y1, (box[0], y1, box[2], box[1]))
            else:
                continue
        else:
            continue
        if best is None or candidate[0] < best[0]:
            best = candidate
    return best


def check_obstructions(design, lef, layers, report):
    problems = []
    outline = outline_boxes(design['die'])
    obstructions = lef['obstructions']
    by_layer = {}
    for layer, box in obstructions:
        by_layer.setdefault(layer, []).append(box)
        if not in_outline(box, outline):
            problems.append(f'{layer} {box} leaves the outline')
    for layer in sorted(set(by_layer) - set(layers)):
        problems.append(f'obstruction on {layer}')

    # Every layer covered over the outline, less the room round the pins
    points = design['die']
    outline_area = abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))) / 2
    shares = []
    for layer in layers:
        boxes = by_layer.get(layer, [])
        share = sum(area(box) for box in boxes) / outline_area
        shares.append(f'{layer} {100 * share:.2f}%')
        if share < 0.99 or share > 1.0 + 1e-6:
            problems.append(f'{layer} covers {100 * share:.3f}% of the outline')

    # Pins and their way out free
    free = 0
    for name, pin in sorted(design['pins'].items()):
        if pin['use'] in SUPPLIES:
            continue
        for layer, box in pin['shapes']:
            blocked = [other for other in by_layer.get(layer, []) if overlap(other, box)]
            if blocked:
                problems.append(f'{name}: {layer} obstruction {blocked[0]} over the pin')
            strip = facing_strip(box, design['die'])
            if strip is None:
                problems.append(f'{name}: faces no edge of the outline')
                continue
            gap, region = strip
            if gap > 1e-6:
                free += 1
                blocked = [other for other in by_layer.get(layer, []) if overlap(other, region)]
                if blocked:
                    problems.append(f'{name}: {layer} obstruction {blocked[0]} between the pin and the edge, '
                                    f'{gap:.3f} um away')
    report.result('lef obstructions', problems, f'{", ".join(shares)} of the outline, {len(obstructions)} rectangles, '
                  f'{free} pins inside the edge with their way out free')


def check_directions(design, lef, libraries, netlists, spefs, report):
    sources = {'DEF': {name: DIRECTIONS[pin['direction']] for name, pin in design['pins'].items()},
               'LEF': {name: DIRECTIONS.get(pin['direction']) for name, pin in lef['pins'].items()}}
    supplies = {name for name, pin in design['pins'].items() if pin['use'] in SUPPLIES}
    for label, (_, library, cell) in libraries.items():
        pins = {name: pin.attribute('direction') for name, pin in liberty_pins(cell).items()}
        pins.update({group.args[0]: 'inout' for group in cell.all('pg_pin')})
        sources[f'Liberty {label}'] = pins
    for label, ports in netlists.items():
        sources[label] = ports
    for corner, ports in spefs.items():
        sources[f'SPEF {corner}'] = ports

    # Supply pins stand in the netlist with supplies only, and in no SPEF
    problems = []
    names = set().union(*[set(pins) for pins in sources.values()])
    for name in sorted(names):
        seen = {}
        for label, pins in sources.items():
            if name in supplies and (label.startswith('SPEF') or label == 'netlist'):
                continue
            if name not in pins:
                problems.append(f'{name}: missing in {label}')
                continue
            seen.setdefault(pins[name], []).append(label)
        if len(seen) > 1:
            problems.append(f'{name}: ' + ', '.join(f'{direction} in {" ".join(labels)}' for direction, labels in seen.items()))
    report.result('directions', problems, f'{len(names)} pins in {len(sources)} views')


def check_constraints(files, design, report):
    problems = []
    clocks = {'sdc': {}, 'sdc_shift': {}}
    for key in clocks:
        for command in sdc_commands(files[key]):
            if re.match(r'(source|set|proc|if|foreach|expr)\b', command) or '$' in command or '[expr' in command:
                problems.append(f'{files[key].name}: not plain: {command[:80]}')
            for patterns in re.findall(r'\[get_ports\s+\{([^}]*)\}\]', command):
                for pattern in patterns.split():
                    if not fnmatch.filter(design['pins'], pattern.replace('[', '[[]')):
                        problems.append(f'{files[key].name}: no port matches {pattern}')
            clock = re.match(r'create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)', command)
            if clock:
                clocks[key][clock.group(1)] = float(clock.group(2))
    for key, found in clocks.items():
        if not found:
            problems.append(f'{files[key].name}: no clock')
    summary = '; '.join(f'{mode} ' + ', '.join(f'{name} {period:g} ns' for name, period in clocks[key].items())
                        for mode, key in (('clocks', 'sdc'), ('shift', 'sdc_shift')))
    report.result('constraints', problems, summary)
    return clocks['sdc'], clocks['sdc_shift']


NUMBER = re.compile(r'-?\d+(?:\.\d+)?(?:e-?\d+)?')


def check_grades(files, clocks, core_period, grades, shares, report):
    """Each grade's functional constraints equal the base grade's but for the values that are shares of the core
    period, which must follow it."""
    problems = []
    base = sdc_commands(files['sdc'])
    if clocks.get('core_clk') != core_period:
        problems.append(f'{files["sdc"].name}: core_clk {clocks.get("core_clk")} ns, not {core_period:g} ns')

    def share_of(value, period):
        return next((share for share in shares if abs(value - share * period) <= 1e-6 * period), None)

    for grade, period in grades.items():
        name = files[f'sdc_{grade}'].name
        other = sdc_commands(files[f'sdc_{grade}'])
        if len(other) != len(base):
            problems.append(f'{name}: {len(other)} commands against {len(base)}')
            continue
        for line, (first, second) in enumerate(zip(base, other), 1):
            if NUMBER.split(first) != NUMBER.split(second):
                problems.append(f'{name}: command {line} differs beyond its values: {second[:80]}')
                continue
            for value, scaled in zip(NUMBER.findall(first), NUMBER.findall(second)):
                share = share_of(float(value), core_period)
                if share is None and value != scaled:
                    problems.append(f'{name}: command {line} has {scaled} for {value}, which is no share of the '
                                    f'period: {second[:80]}')
                elif share is not None and share_of(float(scaled), period) != share:
                    problems.append(f'{name}: command {line} has {scaled} for {value}, not {share:g} of '
                                    f'{period:g} ns: {second[:80]}')
        found = re.search(r'create_clock\s+-name\s+core_clk\s+-period\s+([\d.]+)', '\n'.join(other))
        if not found or float(found.group(1)) != period:
            problems.append(f'{name}: core_clk period {found.group(1) if found else "missing"}, not {period:g} ns')
    summary = ', '.join([f'core_clk {core_period:g} ns'] + [f'{grade} {period:g} ns' for grade, period in grades.items()])
    report.result('grades', problems, f'{summary}, {len(base)} commands, only shares of the period '
                  f'({", ".join(f"{share:g}" for share in shares)}) differ')


def arcs(pin):
    return {(timing.attribute('related_pin'), timing.attribute('timing_type')): timing for timing in pin.all('timing')}


# The contents that the top level times the block by
def check_model(corner, library, cell, clocks, report):
    problems = []
    pins = liberty_pins(cell)
    lane_clock = {}
    for name in pins:
        lane = re.match(r'rx_(?:data|frame)(\d)', name)
        if lane:
            lane_clock[name] = f'rx_clk{lane.group(1)}'
    for name, pin in sorted(pins.items()):
        found = arcs(pin)
        if pin.attribute('capacitance') is None:
            problems.append(f'{name}: no capacitance')
        if name in lane_clock:
            wanted = [(lane_clock[name], f'{check}_{edge}') for check in ('setup', 'hold') for edge in ('rising', 'falling')]
        elif re.match(r'(me_req_|tu_)', name):
            wanted = [('core_clk', 'setup_rising'), ('core_clk', 'hold_rising')]
        elif name.startswith('me_out_'):
            wanted = [('core_clk', 'rising_edge')]
        elif name in clocks:
            wanted = [(name, 'minimum_period'), (name, 'min_pulse_width')]
        else:
            wanted = []
        for arc in wanted:
            if arc not in found:
                problems.append(f'{name}: no {arc[1]} against {arc[0]}')
        if name in clocks and (name, 'minimum_period') in found:
            for table in found[(name, 'minimum_period')].groups:
                period = float(table.attribute('values')[0])
                if period < clocks[name] - 1e-6:
                    problems.append(f'{name}: minimum period {period} ns under the timed {clocks[name]} ns')
    for name in clocks:
        if name not in pins:
            problems.append(f'clock {name}: no pin')
    report.result(f'liberty {corner}', problems, f'library {library.args[0]}, {len(pins)} pins, '
                  f'{len(lane_clock)} lane pins on both edges')


def check_lane_windows(margin, libraries, tolerance, report):
    problems = []
    compared = 0
    worst = 0.0
    with open(margin) as handle:
        rows = list(csv.DictReader(handle))
    corners = sorted({row['corner'] for row in rows})
    for row in rows:
        corner = row['corner']
        if corner not in libraries:
            problems.append(f'{corner}: no Liberty view')
            continue
        library, cell = libraries[corner][1:]
        name = f'rx_data{row["lane"]}[{row["bit"][4:]}]' if row['bit'].startswith('data') else f'rx_frame{row["lane"]}'
        pin = liberty_pins(cell).get(name)
        if pin is None:
            problems.append(f'{corner} {name}: not in the Liberty view')
            continue
        found = arcs(pin)
        edge = 'rising' if row['edge'] == 'rise' else 'falling'
        for check in ('setup', 'hold'):
            timing = found.get((f'rx_clk{row["lane"]}', f'{check}_{edge}'))
            if timing is None:
                problems.append(f'{corner} {name}: no {check}_{edge}')
                continue
            for transition, table_name in (('rise', 'rise_constraint'), ('fall', 'fall_constraint')):
                tables = timing.all(table_name)
                measured = row.get(f'{check}_{transition}_ns', '')
                if not tables or measured == '':
                    problems.append(f'{corner} {name} {check}_{edge} {transition}: no table or no measurement')
                    continue
                value = table_at(library, tables[0], float(row['clock_slew_ns']),
                                 float(row[f'data_slew_{transition}_ns']))
                difference = value - float(measured)
                compared += 1
                worst = max(worst, abs(difference))
                if abs(difference) > tolerance:
                    problems.append(f'{corner} {name} {check}_{edge} data {transition}: Liberty {value:.4f} ns, '
                                    f'table {float(measured):.4f} ns')
    if compared == 0:
        problems.append(f'{margin}: nothing compared')
    report.result('lane windows', problems, f'{compared} values at {" ".join(corners)}, largest difference '
                  f'{worst:.4f} ns against {tolerance} ns')


# ----------------------------------------------------------------------------
# Shift views
# ----------------------------------------------------------------------------

SCAN_INPUT = re.compile(r'scan_in\[\d+\]$|scan_en$')
SCAN_OUTPUT = re.compile(r'scan_out\[\d+\]$')
STATIC_INPUTS = ['test_mode']
SHIFT_CLOCK = 'core_clk'


def edges(found, kind):
    """Clock edges of the arcs of one kind against the shift clock."""
    return sorted(edge for related, timing_type in found for edge in ('rising', 'falling')
                  if related == SHIFT_CLOCK and timing_type == kind.format(edge=edge))


def check_shift_model(corner, top, library, cell, functional, clocks, report):
    problems = []
    if library.args[0] != f'{top}_shift_{corner}':
        problems.append(f'library {library.args[0]}, not {top}_shift_{corner}')
    pins = liberty_pins(cell)
    other = liberty_pins(functional)
    for name in sorted(set(other) - set(pins)):
        problems.append(f'{name}: in the functional view only')
    for name in sorted(set(pins) - set(other)):
        problems.append(f'{name}: in the shift view only')

    seen = {}
    for name, pin in sorted(pins.items()):
        found = arcs(pin)
        if pin.attribute('capacitance') is None:
            problems.append(f'{name}: no capacitance')
        if SCAN_INPUT.match(name):
            setup, hold = edges(found, 'setup_{edge}'), edges(found, 'hold_{edge}')
            if not setup or setup != hold:
                problems.append(f'{name}: setup on {" ".join(setup) or "no edge"}, hold on {" ".join(hold) or "no edge"} '
                                f'of {SHIFT_CLOCK}')
            seen.setdefault(name.split('[')[0], set()).update(setup)
        elif SCAN_OUTPUT.match(name):
            launch = [timing for timing in pin.all('timing') if timing.attribute('related_pin') == SHIFT_CLOCK
                      and timing.attribute('timing_type') in ('rising_edge', 'falling_edge')]
            early = [timing for timing in launch if timing.attribute('sdf_cond') is not None]
            if not launch or len(early) * 2 != len(launch):
                problems.append(f'{name}: {len(launch) - len(early)} late and {len(early)} early clock-to-output arcs '
                                f'against {SHIFT_CLOCK}')
            seen.setdefault(name.split('[')[0], set()).update(timing.attribute('timing_type').replace('_edge', '') for timing in launch)
        elif name in STATIC_INPUTS and pin.all('timing'):
            problems.append(f'{name}: {len(pin.all("timing"))} arcs on a static input')
    for clock, period in clocks.items():
        found = arcs(pins[clock]) if clock in pins else {}
        for kind in ('minimum_period', 'min_pulse_width'):
            if (clock, kind) not in found:
                problems.append(f'{clock}: no {kind}')
        if (clock, 'minimum_period') in found:
            for table in found[(clock, 'minimum_period')].groups:
                if float(table.attribute('values')[0]) < period - 1e-6:
                    problems.append(f'{clock}: minimum period {table.attribute("values")[0]} ns under the shift '
                                    f'period {period:g} ns')
    for name in ('scan_in', 'scan_en', 'scan_out'):
        if name not in seen:
            problems.append(f'no {name} pin')
    summary = ', '.join(f'{name} on {" ".join(sorted(found)) or "no edge"}' for name, found in sorted(seen.items()))
    periods = ' '.join(f'{clock} {period:g} ns' for clock, period in clocks.items())
    report.result(f'liberty shift {corner}', problems, f'library {library.args[0]}, {len(pins)} pins, {summary}, '
                  f'period {periods}')


def cell_derates(path):
    """The constraints' early and late derates on cell delays, which must equal those on nets."""
    derates = {}
    for command in sdc_commands(path):
        found = re.fullmatch(r'set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-(cell|net)_delay', command)
        if found:
            derates[(found.group(1), found.group(3))] = float(found.group(2))
    if len(derates) != 4 or any(derates[(edge, 'cell')] != derates[(edge, 'net')] for edge in ('early', 'late')):
        raise ViewError(f'{path}: derates {derates}, not one early and one late value on cells and nets')
    return {'early': derates[('early', 'cell')], 'late': derates[('late', 'cell')]}


def check_shift_ports(tables, libraries, corners, derates, tolerance, report):
    problems = []
    rows = []
    for table in tables:
        with open(table) as handle:
            rows += list(csv.DictReader(handle))
    measured = sorted({row['corner'] for row in rows})
    for corner in sorted(set(corners) - set(measured)):
        problems.append(f'{corner}: no shift port timing')
    compared = 0
    worst = 0.0
    for row in rows:
        corner, name = row['corner'], row['port']
        if corner not in libraries:
            problems.append(f'{corner}: no shift view')
            continue
        library, cell = libraries[corner][1:]
        pin = liberty_pins(cell).get(name)
        if pin is None:
            problems.append(f'{corner} {name}: not in the shift view')
            continue
        edge = 'rising' if row['edge'] == 'rise' else 'falling'
        label = f'{corner} {name} {row["check"]} {edge} {row["transition"]}'
        timings = [timing for timing in pin.all('timing') if timing.attribute('related_pin') == SHIFT_CLOCK]
        if row['check'] in ('setup', 'hold'):
            timings = [timing for timing in timings if timing.attribute('timing_type') == f'{row["check"]}_{edge}']
            table_name = f'{row["transition"]}_constraint'
            scale = 1.0
        else:
            # The model's delays carry no derate. The top level derates the
            # block's cell as it does its own cells, with the same factors.
            early = row['check'] == 'early'
            timings = [timing for timing in timings if timing.attribute('timing_type') == f'{edge}_edge'
                       and (timing.attribute('sdf_cond') is not None) == early]
            table_name = f'cell_{row["transition"]}'
            scale = derates[row['check']]
        if row['value_ns'] == '':
            if timings:
                problems.append(f'{label}: arc in the view, no path in the run')
            continue
        if not timings:
            problems.append(f'{label}: path in the run, no arc in the view')
            continue
        if len(timings) != 1 or not timings[0].all(table_name):
            problems.append(f'{label}: {len(timings)} arcs in the view, {len(timings[0].all(table_name))} {table_name}')
            continue
        points = {'related_pin_transition': float(row['clock_slew_ns']),
                  'input_net_transition': float(row['clock_slew_ns'])}
        if row['port_slew_ns']:
            points['constrained_pin_transition'] = float(row['port_slew_ns'])
        if row['load_pf']:
            points['total_output_net_capacitance'] = float(row['load_pf'])
        value = scale * table_lookup(library, timings[0].all(table_name)[0], points)
        difference = value - float(row['value_ns'])
        compared += 1
        worst = max(worst, abs(difference))
        if abs(difference) > tolerance:
            problems.append(f'{label}: Liberty {value:.4f} ns, run {float(row["value_ns"]):.4f} ns')
    for corner in measured:
        if corner in libraries:
            wanted = {name for name in liberty_pins(libraries[corner][2]) if SCAN_INPUT.match(name) or SCAN_OUTPUT.match(name)}
            seen = {row['port'] for row in rows if row['corner'] == corner}
            problems += [f'{corner} {name}: not in the run' for name in sorted(wanted - seen)]
    if compared == 0:
        problems.append('nothing compared')
    report.result('shift ports', problems, f'{compared} values at {" ".join(measured)}, largest difference '
                  f'{worst:.4f} ns against {tolerance} ns, clock-to-output with derates {derates["early"]:g} '
                  f'and {derates["late"]:g}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--views', type=Path, required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--def', dest='def_file', type=Path, required=True)
    parser.add_argument('--corners', nargs='+', required=True)
    parser.add_argument('--margin', type=Path, required=True, help='capture-margin table of the same parasitics')
    parser.add_argument('--layers', nargs='+', required=True, help='layers that the obstructions cover')
    parser.add_argument('--supply-layer', required=True)
    # The model's tables are read between their slew points, and the model's
    # timer and the table's differ by up to 4 ps on the same parasitics.
    parser.add_argument('--tolerance', type=float, default=0.01, help='lane window rounding in ns')
    parser.add_argument('--shift-corners', nargs='+', required=True)
    parser.add_argument('--shift-ports', nargs='+', type=Path, required=True,
                        help='scan port timing of the shift mode on the same parasitics, one table a corner')
    parser.add_argument('--shift-constraints', type=Path, required=True, help='shift constraints with the derates')
    parser.add_argument('--core-period', type=float, required=True, help='core_clk period of the base grade in ns')
    parser.add_argument('--period-shares', nargs='+', type=float, required=True,
                        help='shares of the core period that the constraints give as values')
    parser.add_argument('--grade', nargs=2, action='append', default=[], metavar=('NAME', 'PERIOD'),
                        help='another speed grade, whose functional constraints are TOP_NAME.sdc')
    parser.add_argument('--shift-tolerance', type=float, default=0.01, help='shift port rounding in ns, as for the lanes')
    args = parser.parse_args()

    report = Report()
    grades = {name: float(period) for name, period in args.grade}
    files, complete = check_files(args.views, args.top, args.corners, args.shift_corners, grades, report)
    try:
        if not complete:
            raise ViewError('views missing')
        design = read_def_pins(args.def_file)
        lef = read_lef_macro(files['lef'], args.top)
        check_outline(design, lef, report)
        check_pin_shapes(design, lef, args.supply_layer, report)
        check_obstructions(design, lef, args.layers, report)

        libraries = {}
        for corner in args.corners:
            text, library = read_liberty(files[f'lib_{corner}'])
            libraries[corner] = (text, library, liberty_cell(library, args.top))
        shift_libraries = {}
        for corner in args.shift_corners:
            text, library = read_liberty(files[f'lib_shift_{corner}'])
            shift_libraries[corner] = (text, library, liberty_cell(library, args.top))
        netlists = {'netlist': verilog_ports(files['netlist'], args.top),
                    'netlist with supplies': verilog_ports(files['netlist_pg'], args.top)}
        spefs = {}
        counts = {}
        for corner in args.corners:
            spefs[corner], counts[corner] = spef_ports(files[f'spef_{corner}'], args.top)
        views = dict(libraries)
        views.update({f'shift {corner}': view for corner, view in shift_libraries.items()})
        check_directions(design, lef, views, netlists, spefs, report)
        report.result('parasitics', [] if len(set(counts.values())) == 1 else [f'net counts differ: {counts}'],
                      ', '.join(f'{corner} {count} nets' for corner, count in counts.items()))
        report.result('gds', [] if gds_has_cell(files['gds'], args.top) else [f'no cell {args.top}'],
                      f'{files["gds"].stat().st_size / 1e6:.1f} MB')

        clocks, shift_clocks = check_constraints(files, design, report)
        check_grades(files, clocks, args.core_period, grades, args.period_shares, report)
        for corner, (_, library, cell) in libraries.items():
            check_model(corner, library, cell, clocks, report)
        check_lane_windows(args.margin, libraries, args.tolerance, report)

        for corner, (_, library, cell) in shift_libraries.items():
            if corner not in libraries:
                raise ViewError(f'shift corner {corner} has no functional view')
            check_shift_model(corner, args.top, library, cell, libraries[corner][2], shift_clocks, report)
        check_shift_ports(args.shift_ports, shift_libraries, args.shift_corners, cell_derates(args.shift_constraints),
                          args.shift_tolerance, report)
    except (ViewError, OSError, ValueError, KeyError) as error:
        report.failed += 1
        report.lines.append(f'FAIL unread: {error}')

    print('\n'.join(report.lines))
    print(f'views: {report.count} checks, {report.failed} failed')
    return 1 if report.failed else 0


if __name__ == '__main__':
    sys.exit(main())
