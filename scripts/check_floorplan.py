# ----------------------------------------------------------------------------
# check_floorplan.py
# Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / 'flow'))
from layout_data import box_of, polygon_area, read_def, read_lef_sizes  # noqa: E402
from settings import read_settings  # noqa: E402


SPARE_PREFIX = 'spare_'
FILLERS      = re.compile(r'__(tap|tapvpwrvgnd|fill|decap)_\d+$')
REPEATERS    = re.compile(r'__(clk)?(buf|inv|dlygate|dlymetal|dlybuf)')


def overlaps(a, b, tolerance=1e-6):
    return a[0] < b[2] - tolerance and b[0] < a[2] - tolerance and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, ok, detail):
        self.failed += not ok
        print(f'{"PASS" if ok else "FAIL"}  {name:<14} {detail}')


def check_outline(design, outline, report):
    die = design['die']
    points = list(zip(die[0::2], die[1::2]))
    expected = [tuple(p) for p in outline['die']]
    same = len(points) == len(expected) and set(points) == set(expected)
    report.result('outline', same, f'die {outline["width"]} x {outline["height"]} um, notch above ({outline["notch_x"]}, {outline["notch_y"]})')


def is_filler(master, cell_class):
    return cell_class in ('WELLTAP', 'SPACER') or FILLERS.search(master) is not None


# Taps, fill and decap cells only occupy rows that logic leaves free, and
# spare cells wait for a later change, so neither enters the figure.
def check_utilization(design, outline, settings, sizes, report):
    cells = 0.0
    macros = 0.0
    fillers = 0.0
    spares = 0.0
    spare_count = 0
    for name, component in design['components'].items():
        width, height, cell_class = sizes[component['master']]
        if cell_class == 'BLOCK':
            macros += width * height
        elif name.startswith(SPARE_PREFIX):
            spares += width * height
            spare_count += 1
        elif is_filler(component['master'], cell_class):
            fillers += width * height
        else:
            cells += width * height
    core = polygon_area(outline['core'])
    utilization = (cells + macros) / core
    low, high = settings['utilization_band']
    report.result('utilization', low <= utilization <= high,
                  f'{utilization:.3f} over the L core of {core / 1e6:.3f} mm2 (band {low} to {high}), '
                  f'cells {cells / 1e6:.3f} mm2, macros {macros / 1e6:.3f} mm2, left out taps, fill and decap '
                  f'{fillers / 1e6:.3f} mm2 and {spare_count} spare cells {spares / 1e6:.3f} mm2')


def check_keepouts(design, outline, settings, sizes, lef_pins, report):
    notch = (outline['notch_x'], outline['notch_y'], outline['width'], outline['height'])
    halo = settings['macro_halo']
    keepouts = []
    for name, component in design['components'].items():
        if sizes[component['master']][2] == 'BLOCK':
            x0, y0, x1, y1 = box_of(component, sizes)
            keepouts.append((f'halo of {name}', (x0 - halo, y0 - halo, x1 + halo, y1 + halo)))
    for blockage in design['blockages']:
        keepouts.append(('soft blockage' if blockage['soft'] else 'blockage', tuple(blockage['box'])))
    keepouts.append(('notch', notch))

    # A soft blockage keeps only the placer out. The ECO puts buffers for
    # the SRAM pins into the channels, and fill and the router's diodes go
    # there as well, so only other cells count in one. Spare buffers relay
    # across the bank rows in the channels, each beside its own tie cell.
    def spare_relay_tie(name):
        gate = design['components'].get(name[:-len('_tie')]) if name.endswith('_tie') else None
        return name.startswith(SPARE_PREFIX) and gate is not None and REPEATERS.search(gate['master']) is not None

    faults = []
    for name, component in design['components'].items():
        cell_class = sizes[component['master']][2]
        if cell_class == 'BLOCK' or component['x'] is None:
            continue
        box = box_of(component, sizes)
        for label, area in keepouts:
            if 'blockage' in label and cell_class == 'WELLTAP':
                continue
            if label == 'soft blockage' and (is_filler(component['master'], cell_class) or cell_class == 'ANTENNACELL'
                                             or REPEATERS.search(component['master']) or spare_relay_tie(name)):
                continue
            if overlaps(box, area):
                faults.append(f'{name} in {label}')
                break
    report.result('keep-outs', not faults, f'{len(faults)} standard cells in the notch, halos or blockages'
                  + (f', first {faults[:3]}' if faults else ''))


def pin_edge(pin, outline):
    x, y = pin['x'], pin['y']
    if x < 1.0:
        return 'west'
    if x > outline['width'] - 1.0:
        return 'east'
    if y < 1.0:
        return 'south'
    if y > outline['height'] - 1.0:
        return 'north'
    if abs(x - outline['notch_x']) < 1.0 and y > outline['notch_y']:
        return 'notch'
    if abs(y - outline['notch_y']) < 1.0 and x > outline['notch_x']:
        return 'notch bottom'
    return 'inside'


def check_pins(design, outline, settings, report):
    macros = outline['macros']
    south = sorted(m['x'] for m in macros if m['row'] == 'south')
    width = settings['macro_width']
    channel = outline['read_channel']
    layers = {settings['pin_layer_vertical'], settings['pin_layer_horizontal']}
    rules = [
        ('rx_', lambda p, e: e == 'west' and abs(p['y'] - outline['notch_y']) < 200),
        ('me_', lambda p, e: e == 'east' and channel[0] <= p['y'] <= channel[1]),
        ('tu_', lambda p, e: e == 'notch' and p['y'] < outline['notch_y'] + 300),
        ('scan_', lambda p, e: e == 'south' and p['x'] < south[0]),
        ('test_mode', lambda p, e: e == 'south' and p['x'] < south[0]),
        ('core_rst_n', lambda p, e: e == 'south' and p['x'] < south[0]),
        ('core_clk', lambda p, e: e == 'south' and south[1] + width < p['x'] < south[2]),
    ]
    faults = []
    for name, shapes in design['pins'].items():
        for pin in shapes:
            if pin['use'] in ('POWER', 'GROUND'):
                continue
            rule = next((r for prefix, r in rules if name.startswith(prefix)), None)
            edge = pin_edge(pin, outline)
            if rule is None or not rule(pin, edge):
                faults.append(f'{name} on {edge}')
            if pin['layer'] not in layers:
                faults.append(f'{name} on {pin["layer"]}')

    # each lane clock between its data pins
    for lane in (0, 1):
        data = [design['pins'][f'rx_data{lane}[{i}]'][0]['y'] for i in range(8)]
        clock = design['pins'][f'rx_clk{lane}'][0]['y']
        below = sum(y < clock for y in data)
        if below != 4:
            faults.append(f'rx_clk{lane} has {below} of 8 data pins below it')
    signal_pins = sum(1 for shapes in design['pins'].values() for p in shapes if p['use'] not in ('POWER', 'GROUND'))
    report.result('pin sides', not faults, f'{signal_pins} signal pins checked' + (f', faults {faults[:4]}' if faults else ''))


def check_macros(design, outline, settings, sizes, report):
    planned = {m['name']: m for m in outline['macros']}
    faults = []
    found = 0
    for name, component in design['components'].items():
        if sizes[component['master']][2] != 'BLOCK':
            continue
        found += 1
        bank = name.split('.')[0]
        plan = planned.get(bank)
        if component['orient'] not in ('N', 'FS'):
            faults.append(f'{name} in {component["orient"]}')
        if component['status'] != 'FIXED':
            faults.append(f'{name} not fixed')
        if plan is None:
            faults.append(f'{name} not in the plan')
            continue
        orient = {'R0': 'N', 'MX': 'FS'}[plan['orient']]
        if component['orient'] != orient or abs(component['x'] - plan['x']) > 0.01 or abs(component['y'] - plan['y']) > 0.01:
            faults.append(f'{name} off its planned place {plan["row"]} row')
    rows = {}
    for plan in planned.values():
        rows.setdefault(plan['row'], []).append(plan['name'])
    report.result('macros', not faults and found == len(planned),
                  f'{found} macros, R0 and MX only, rows ' + ', '.join(f'{r}: {" ".join(sorted(n))}' for r, n in sorted(rows.items()))
                  + (f', faults {faults[:4]}' if faults else ''))


def repeater_output(master, lef_pins):
    """Output pin of a buffer, inverter or delay cell, which repair puts on any net."""
    if REPEATERS.search(master) is None:
        return None
    pins = lef_pins.get(master, set())
    return 'X' if 'X' in pins else 'Y' if 'Y' in pins else None


def driver_of(net, design, lef_pins):
    """Cell pin that drives a net, looking back through repeaters."""
    connections = design['connections']
    while net is not None:
        for inst, pin in design['nets'].get(net, []):
            if inst == 'PIN':
                continue
            master = design['components'][inst]['master']
            if pin not in ('Q', 'Q_N', 'X', 'Y', 'LO', 'HI', 'GCLK') and not pin.startswith('dout'):
                continue
            if pin == repeater_output(master, lef_pins):
                net = connections.get((inst, 'A'))
                break
            return inst, pin
        else:
            return None, None
    return None, None


def source_net(net, design, lef_pins):
    """Net that a net is buffered from, looking back through repeaters."""
    while net is not None:
        for inst, pin in design['nets'].get(net, []):
            if inst != 'PIN' and pin == repeater_output(design['components'][inst]['master'], lef_pins):
                net = design['connections'].get((inst, 'A'))
                break
        else:
            return net
    return None


def scan_loads(net, design, lef_pins):
    """Scan data pins that a net reaches, looking through repeaters."""
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        for inst, pin in design['nets'].get(current, []):
            if inst == 'PIN':
                continue
            master = design['components'][inst]['master']
            output = repeater_output(master, lef_pins)
            if pin == 'SCD':
                found.append(inst)
            elif pin == 'A' and output:
                pending.append(design['connections'].get((inst, output)))
    return found


def near_pin(component, pin, reach):
    return abs(component['x'] - pin['x']) + abs(component['y'] - pin['y']) <= reach


def falling_faults(index, chain, kinds, rule):
    if rule == 'head':
        if any(kinds[k] and not kinds[k - 1] for k in range(1, len(kinds))):
            return [f'chain {index} has a falling-edge flop behind a rising one']
        return []
    faults = []
    if kinds and kinds[0]:
        faults.append(f'chain {index} starts on the falling-edge flop {chain[0]}')
    if any(kinds[k] and kinds[k - 1] for k in range(1, len(kinds))):
        faults.append(f'chain {index} has a falling-edge flop behind another')
    return faults


def is_flop(pins):
    return 'Q' in pins and ('CLK' in pins or 'CLK_N' in pins)


# Flip-flops without a scan data pin are refused unless they are listed
# as added off the chains by a later change.
def check_chains(design, scan, synchronizers, lef_pins, rule, off_chain, report):
    components = design['components']
    connections = design['connections']
    scan_flops = {n for n, c in components.items() if 'SCD' in lef_pins.get(c['master'], set())}
    spares = {n for n in scan_flops if n.startswith(SPARE_PREFIX)}
    flops = scan_flops - spares
    plain_flops = {n for n, c in components.items()
                   if is_flop(lef_pins.get(c['master'], set())) and n not in scan_flops and not n.startswith(SPARE_PREFIX)}

    # The clock is followed up through the tree's buffers, inverters and
    # delay cells and through clock gates, which pass it unchanged.
    def falling(inst):
        pins = lef_pins[components[inst]['master']]
        inverted = 'CLK' not in pins
        net = connections.get((inst, 'CLK' if 'CLK' in pins else 'CLK_N'))
        while net is not None:
            drivers = [(i, p) for i, p in design['nets'].get(net, []) if i != 'PIN' and p in ('X', 'Y', 'GCLK')]
            if not drivers:
                break
            driver, pin = drivers[0]
            master = components[driver]['master']
            if pin == 'GCLK':
                net = connections.get((driver, 'CLK'))
            elif pin == repeater_output(master, lef_pins):
                inverted ^= pin == 'Y'
                net = connections.get((driver, 'A'))
            else:
                break
        return inverted

    def first_stage(inst):
        for prefix in synchronizers:
            if inst.startswith(prefix + '.'):
                source, _ = driver_of(connections.get((inst, 'D')), design, lef_pins)
                return not (source in flops and source.startswith(prefix + '.'))
        return False

    chains = []
    faults = []
    seen = set()
    test_net = connections.get(('PIN', scan['test_mode_port']))
    for i in range(scan['chain_count']):
        net = connections.get(('PIN', f'{scan["scan_in_port"]}[{i}]'))
        chain = []
        while True:
            following = scan_loads(net, design, lef_pins)
            if len(following) != 1:
                break
            inst = following[0]
            if inst in seen:
                faults.append(f'chain {i} loops at {inst}')
                break
            if inst in spares:
                faults.append(f'spare cell {inst} is in chain {i}')
            seen.add(inst)
            chain.append(inst)
            net = connections.get((inst, 'Q'))
        gate, _ = driver_of(connections.get(('PIN', f'{scan["scan_out_port"]}[{i}]')), design, lef_pins)
        gated = (gate is not None and components[gate]['master'] == scan['scan_out_gate']
                 and source_net(connections.get((gate, 'B')), design, lef_pins) == test_net)
        source, pin = driver_of(connections.get((gate, 'A')), design, lef_pins) if gated else (None, None)
        if not chain or source != chain[-1] or pin != 'Q':
            faults.append(f'chain {i} does not reach {scan["scan_out_port"]}[{i}] through a test-mode gate')
        elif not near_pin(components[gate], design['pins'][f'{scan["scan_out_port"]}[{i}]'][0], scan['scan_out_gate_reach']):
            faults.append(f'gate of chain {i} stands over {scan["scan_out_gate_reach"]} um from its pin')
        chains.append(chain)

    lengths = [len(c) for c in chains]
    if len(flops - seen) > 0:
        faults.append(f'{len(flops - seen)} scan flops on no chain')
    # A spare flop that a change takes is allowed by name, and keeps its
    # scan pins on its tie. Every other spare keeps its clock there too.
    taken = set(off_chain) & spares
    for name in sorted(spares):
        tie = f'{name}_low'
        pins = ('SCD', 'SCE') if name in taken else ('CLK', 'SCD', 'SCE')
        for pin in pins:
            if connections.get((name, pin)) != tie:
                faults.append(f'spare {name} has {pin} off its tie')
    for name in sorted(set(off_chain) - plain_flops - spares):
        faults.append(f'{name}, allowed off the chains, is neither a flop without scan data nor a spare')
    unlisted = sorted(plain_flops - set(off_chain))
    if unlisted:
        faults.append(f'{len(unlisted)} flops without scan data, first {unlisted[:3]}')
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f'lengths {min(lengths)} to {max(lengths)}')
    for i, chain in enumerate(chains):
        faults += falling_faults(i, chain, [falling(inst) for inst in chain], rule)
        if chain and first_stage(chain[-1]):
            faults.append(f'chain {i} ends on the synchronizer first stage {chain[-1]}')
    falls = sum(falling(inst) for inst in flops)
    placement = 'all due at the heads' if rule == 'head' else 'each due behind a rising one'
    report.result('scan chains', not faults and len(chains) == scan['chain_count'],
                  f'{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {falls} falling-edge flops, {placement}, '
                  f'{len(spares)} spare scan flops off the chains ({len(taken)} taken by a change)'
                  + (f', {len(plain_flops)} flops without scan data, {len(off_chain)} allowed' if plain_flops or off_chain else '')
                  + (f', faults {faults[:4]}' if faults else ''))


def check_layers(design, settings, report):
    faults = []
    if settings['signal_layers'] != 'met1-met4':
        faults.append(f'signal layers {settings["signal_layers"]}')
    if settings['supply_layer'] != 'met5':
        faults.append(f'supply layer {settings["supply_layer"]}')
    supply_pins = [p for shapes in design['pins'].values() for p in shapes if p['use'] in ('POWER', 'GROUND')]
    if not supply_pins or any(p['layer'] != settings['supply_layer'] for p in supply_pins):
        faults.append('supply pins not on met5')
    if design['high_nets']:
        faults.append(f'{len(design["high_nets"])} signal nets on met5')
    if not {'met4', 'met5'} <= design['special_layers']:
        faults.append('grid lacks met4 or met5 straps')
    report.result('layers', not faults, f'signals {settings["signal_layers"]}, supply pins {len(supply_pins)} on {settings["supply_layer"]}'
                  + (f', faults {faults}' if faults else ''))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--settings', required=True)
    parser.add_argument('--outline', required=True)
    parser.add_argument('--synchronizers', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--falling', choices=('partner', 'head'), default='partner',
                        help='falling-edge flops each behind a rising one, or all at the chain heads')
    parser.add_argument('--turn-macro', nargs=2, metavar=('BANK', 'ORIENT'),
                        help='turn one macro before the checks, to see them fail')
    parser.add_argument('--disconnect', nargs=2, metavar=('INSTANCE', 'PIN'),
                        help='take one pin off its net before the checks, to see them fail')
    parser.add_argument('--move', nargs=3, metavar=('INSTANCE', 'X', 'Y'),
                        help='move one cell to a point in um before the checks, to see them fail')
    parser.add_argument('--off-chain', nargs='*', default=[], metavar='INSTANCE',
                        help='flip-flops that a later change added without scan')
    args = parser.parse_args()

    settings_dir = Path(args.settings)
    settings = read_settings(settings_dir / 'floorplan.tcl')
    scan = read_settings(settings_dir / 'scan.tcl')
    outline = json.loads(Path(args.outline).read_text())
    synchronizers = [s for s in Path(args.synchronizers).read_text().split() if s]
    sizes, lef_pins = read_lef_sizes(args.lef)
    design = read_def(args.def_file)

    if args.turn_macro:
        bank, orient = args.turn_macro
        macro = next(n for n in design['components'] if n.startswith(bank + '.') and sizes[design['components'][n]['master']][2] == 'BLOCK')
        design['components'][macro]['orient'] = {'R90': 'W', 'R180': 'S', 'R270': 'E', 'MY': 'FN'}.get(orient, orient)
    if args.move:
        name, x, y = args.move
        if name not in design['components']:
            sys.exit(f'check_floorplan: no cell {name} to move')
        design['components'][name].update(x=float(x), y=float(y))
    if args.disconnect:
        member = tuple(args.disconnect)
        if member not in design['connections']:
            sys.exit(f'check_floorplan: {member[0]} has no pin {member[1]} on a net')
        design['nets'][design['connections'].pop(member)].remove(member)

    report = Report()
    check_outline(design, outline, report)
    check_utilization(design, outline, settings, sizes, report)
    check_keepouts(design, outline, settings, sizes, lef_pins, report)
    check_pins(design, outline, settings, report)
    check_macros(design, outline, settings, sizes, report)
    check_chains(design, scan, synchronizers, lef_pins, args.falling, args.off_chain, report)
    check_layers(design, settings, report)
    print(f'{7 - report.failed} passed, {report.failed} failed')
    sys.exit(1 if report.failed else 0)


if __name__ == '__main__':
    main()
