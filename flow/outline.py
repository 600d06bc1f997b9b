# ----------------------------------------------------------------------------
# outline.py
# L outline, macro places and pin places
# ----------------------------------------------------------------------------

import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_data import polygon_area  # noqa: E402
from settings import read_settings  # noqa: E402


def lef_areas(paths):
    areas = {}
    pattern = re.compile(r'^MACRO\s+(\S+)(.*?)^END\s+\1', re.M | re.S)
    for path in paths:
        for name, body in pattern.findall(Path(path).read_text()):
            size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', body)
            if size:
                areas.setdefault(name, float(size.group(1)) * float(size.group(2)))
    return areas


def netlist_masters(path):
    masters = {}
    pattern = re.compile(r'^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(', re.M)
    for match in pattern.finditer(Path(path).read_text()):
        masters[match.group(2).lstrip('\\')] = match.group(1)
    return masters


def snap_down(value, step, offset=0.0):
    return round(math.floor((value - offset) / step + 1e-9) * step + offset, 4)


def snap_near(value, step, offset=0.0):
    return round(round((value - offset) / step) * step + offset, 4)


def l_polygon(width, height, notch_x, notch_y):
    return [(0.0, 0.0), (width, 0.0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0.0, height)]


def sram_bottom(top_target, settings):
    pitch = settings['sram_top_pitch']
    offset = settings['sram_top_offset']
    top = snap_near(top_target, pitch, offset)
    return round(top - settings['macro_height'], 3)


# ----------------------------------------------------------------------------
# Outline from utilization
# ----------------------------------------------------------------------------

def solve_outline(cell_area, tap_area, macro_area, settings):
    margin_x = settings['core_margin_x']
    margin_y = settings['core_margin_y']
    site = settings['site_width']
    row = settings['row_height']
    halo = settings['macro_halo']
    tap_pitch = 2 * settings['tap_distance']
    macro_count = len(settings['vector_banks']) + 1
    halo_area = macro_count * ((settings['macro_width'] + 2 * halo) * (settings['macro_height'] + 2 * halo)) - macro_area

    height = 1000.0
    for _ in range(60):
        width = settings['aspect_ratio'] * height
        core = l_polygon(width - 2 * margin_x, height - 2 * margin_y, width / 2 - 2 * margin_x, height / 2 - 2 * margin_y)
        core_area = polygon_area(core)
        row_length = (core_area - macro_area - halo_area) / row
        taps = row_length / tap_pitch * tap_area
        need = (cell_area + taps + macro_area) / settings['utilization']
        height *= math.sqrt(need / core_area)

    width = settings['aspect_ratio'] * height
    width = snap_near(width - 2 * margin_x, 2 * site) + 2 * margin_x
    height = snap_near(height - 2 * margin_y, 2 * row) + 2 * margin_y
    notch_x = snap_near(width / 2 - margin_x, site) + margin_x
    notch_y = snap_near(height / 2 - margin_y, row) + margin_y
    return round(width, 3), round(height, 3), round(notch_x, 3), round(notch_y, 3)


# ----------------------------------------------------------------------------
# Macro places
# ----------------------------------------------------------------------------

def place_macros(width, height, notch_x, notch_y, settings):
    margin_x = settings['core_margin_x']
    margin_y = settings['core_margin_y']
    site = settings['site_width']
    macro_w = settings['macro_width']
    macro_h = settings['macro_height']
    gap = settings['strip_edge_gap']
    core_notch_y = notch_y - margin_y

    south_y = sram_bottom(margin_y + gap + macro_h, settings)
    north_y = sram_bottom(core_notch_y - gap, settings)
    if north_y + macro_h > core_notch_y - gap + 0.01:
        north_y = round(north_y - settings['sram_top_pitch'], 3)

    places = []
    banks = settings['vector_banks']
    for column in range(len(banks) // 2):
        x = snap_down(margin_x + settings['strip_west_space'] + column * (macro_w + settings['column_gap']), site)
        places.append({'name': banks[2 * column], 'x': x, 'y': south_y, 'orient': 'R0', 'row': 'south', 'column': column})
        places.append({'name': banks[2 * column + 1], 'x': x, 'y': north_y, 'orient': 'MX', 'row': 'north', 'column': column})

    tracker_x = snap_down(notch_x - margin_x - settings['tracker_notch_gap'] - macro_w, site)
    tracker_y = sram_bottom(core_notch_y + settings['tracker_strip_gap'] + macro_h, settings)
    if tracker_y < core_notch_y + settings['tracker_strip_gap']:
        tracker_y = round(tracker_y + settings['sram_top_pitch'], 3)
    places.append({'name': settings['tracker_bank'], 'x': tracker_x, 'y': tracker_y, 'orient': 'MX', 'row': 'arm', 'column': -1})
    return places, south_y, north_y


# ----------------------------------------------------------------------------
# Pin places
# ----------------------------------------------------------------------------

def vertical_track(x):
    return snap_near(x, 0.46, 0.23)


def horizontal_track(y):
    return snap_near(y, 0.68, 0.34)


def column_of(names, start, pitch):
    return [(name, start + i * pitch) for i, name in enumerate(names)]


def bus(name, width, descending=False):
    bits = [f'{name}[{i}]' for i in range(width)]
    return bits[::-1] if descending else bits


def place_pins(width, height, notch_x, notch_y, macros, south_y, north_y, settings):
    pins = []
    horizontal = settings['pin_layer_horizontal']
    vertical = settings['pin_layer_vertical']
    inset_x = settings['pin_size_horizontal'][0] / 2
    inset_y = settings['pin_size_vertical'][1] / 2

    # lanes at the west edge, clock in the middle of the data pins
    pitch = settings['pin_pitch_lane']
    for lane, centre in ((0, notch_y - 80.0), (1, notch_y + 80.0)):
        names = [f'rx_rst{lane}_n', f'rx_frame{lane}'] + bus(f'rx_data{lane}', 4) + [f'rx_clk{lane}'] + [f'rx_data{lane}[{i}]' for i in range(4, 8)]
        start = centre - 6 * pitch
        for name, y in column_of(names, start, pitch):
            pins.append({'name': name, 'edge': 'west', 'layer': horizontal, 'x': inset_x, 'y': horizontal_track(y)})

    # matrix engine at the east end of the read channel
    pitch = settings['pin_pitch_engine']
    channel_low = south_y + settings['macro_height']
    channel_high = north_y
    names = ['me_req_valid'] + bus('me_req_tag', 7) + bus('me_req_user', 8)
    names += ['me_out_valid', 'me_out_last'] + bus('me_out_tag', 8) + bus('me_out_data', 64)
    start = (channel_low + channel_high) / 2 - (len(names) - 1) * pitch / 2
    for name, y in column_of(names, start, pitch):
        pins.append({'name': name, 'edge': 'east', 'layer': horizontal, 'x': round(width - inset_x, 3), 'y': horizontal_track(y)})

    # timing unit on the notch edge above the inside corner
    pitch = settings['pin_pitch_timing']
    names = ['tu_epoch'] + bus('tu_superframe', 16)
    for name, y in column_of(names, notch_y + 20.0, pitch):
        x = notch_x - settings['notch_pin_clearance'] - inset_x
        pins.append({'name': name, 'edge': 'notch', 'layer': horizontal, 'x': round(x, 3), 'y': horizontal_track(y)})

    # test pins on the south edge west of the banks
    pitch = settings['pin_pitch_test']
    names = ['core_rst_n', 'test_mode', 'scan_en'] + [n for i in range(8) for n in (f'scan_in[{i}]', f'scan_out[{i}]')]
    for name, x in column_of(names, 60.0, pitch):
        pins.append({'name': name, 'edge': 'south', 'layer': vertical, 'x': vertical_track(x), 'y': inset_y})

    # core clock in the channel between the second and third columns
    columns = sorted({m['x'] for m in macros if m['row'] == 'south'})
    clock_x = (columns[1] + settings['macro_width'] + columns[2]) / 2
    pins.append({'name': 'core_clk', 'edge': 'south', 'layer': vertical, 'x': vertical_track(clock_x), 'y': inset_y})
    return pins


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--settings', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    areas = lef_areas(args.lef)
    masters = netlist_masters(args.netlist)
    macro_names = [m for m in masters.values() if m == settings['macro_master']]
    cell_area = sum(areas[m] for m in masters.values() if m != settings['macro_master'])
    macro_area = len(macro_names) * settings['macro_width'] * settings['macro_height']
    tap_area = areas[settings['tap_master']]

    # The outline was fixed at RTL freeze, so a later netlist keeps it and
    # the utilization only reports what it gives.
    solved = solve_outline(cell_area, tap_area, macro_area, settings)
    width, height, notch_x, notch_y = settings['frozen_outline']
    if (width, height, notch_x, notch_y) != solved:
        print(f'outline frozen at {width} x {height} um, notch ({notch_x}, {notch_y}), where this netlist would '
              f'give {solved[0]} x {solved[1]} um')
    macros, south_y, north_y = place_macros(width, height, notch_x, notch_y, settings)
    pins = place_pins(width, height, notch_x, notch_y, macros, south_y, north_y, settings)

    margin_x = settings['core_margin_x']
    margin_y = settings['core_margin_y']
    die = l_polygon(width, height, notch_x, notch_y)
    core = [
        (margin_x, margin_y), (width - margin_x, margin_y), (width - margin_x, notch_y - margin_y),
        (notch_x - margin_x, notch_y - margin_y), (notch_x - margin_x, height - margin_y), (margin_x, height - margin_y),
    ]
    core = [(round(x, 3), round(y, 3)) for x, y in core]

    outline = {
        'width': width, 'height': height, 'notch_x': notch_x, 'notch_y': notch_y,
        'die': die, 'core': core, 'core_area': round(polygon_area(core), 1),
        'cell_area': round(cell_area, 1), 'macro_area': round(macro_area, 1), 'cells': len(masters) - len(macro_names),
        'macros': macros, 'pins': pins,
        'read_channel': [round(south_y + settings['macro_height'], 3), round(north_y, 3)],
    }
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / 'outline.json').write_text(json.dumps(outline, indent=1) + '\n')

    lines = [
        f'set die_polygon  {{{" ".join(f"{x} {y}" for x, y in die)}}}',
        f'set core_polygon {{{" ".join(f"{x} {y}" for x, y in core)}}}',
        f'set notch_box    {{{notch_x} {notch_y} {width} {height}}}',
        'set macro_places {',
    ]
    lines += [f'  {{{m["name"]} {m["x"]} {m["y"]} {m["orient"]}}}' for m in macros]
    lines += ['}', 'set pin_places {']
    lines += [f'  {{{p["name"]} {p["layer"]} {p["x"]} {p["y"]}}}' for p in pins]
    lines += ['}']
    (out / 'outline.tcl').write_text('\n'.join(lines) + '\n')

    print(f'outline {width} x {height} um, notch from ({notch_x}, {notch_y})')
    print(f'cell area {cell_area:.0f} um2, macro area {macro_area:.0f} um2, L core area {outline["core_area"]:.0f} um2')
    print(f'read channel {outline["read_channel"][1] - outline["read_channel"][0]:.1f} um high')


if __name__ == '__main__':
    main()
