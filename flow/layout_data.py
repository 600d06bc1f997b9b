# ----------------------------------------------------------------------------
# layout_data.py
# DEF and LEF reading for checks and pictures
# ----------------------------------------------------------------------------

import re
from pathlib import Path

SWAPPED = {'N', 'S', 'FN', 'FS'}


def plain(name):
    return name.replace('\\', '')


def section(text, name):
    match = re.search(rf'^{name}\s+\d+\s*;(.*?)^END\s+{name}', text, re.M | re.S)
    return match.group(1) if match else ''


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(v) / units for v in re.findall(r'-?\d+', re.search(r'DIEAREA(.*?);', text).group(1))]

    components = {}
    for entry in section(text, 'COMPONENTS').split(';'):
        fields = entry.split()
        if len(fields) < 3 or fields[0] != '-':
            continue
        place = re.search(r'\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)', entry)
        components[plain(fields[1])] = {
            'master': fields[2],
            'status': place.group(1) if place else 'UNPLACED',
            'x': int(place.group(2)) / units if place else None,
            'y': int(place.group(3)) / units if place else None,
            'orient': place.group(4) if place else None,
        }

    pins = {}
    for entry in section(text, 'PINS').split(';'):
        name = re.match(r'\s*-\s+(\S+)', entry)
        place = re.search(r'\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', entry)
        layer = re.search(r'\+\s*LAYER\s+(\w+)', entry)
        use = re.search(r'\+\s*USE\s+(\w+)', entry)
        if name:
            pins.setdefault(plain(name.group(1)), []).append({
                'x': int(place.group(1)) / units if place else None,
                'y': int(place.group(2)) / units if place else None,
                'layer': layer.group(1) if layer else None,
                'use': use.group(1) if use else 'SIGNAL',
            })

    nets = {}
    high_nets = set()
    for entry in section(text, 'NETS').split(';'):
        name = re.match(r'\s*-\s+(\S+)', entry)
        if name:
            head, _, rest = entry.partition('+')
            nets[plain(name.group(1))] = [(plain(a), b) for a, b in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)]
            if re.search(r'\bmet5\b', rest):
                high_nets.add(plain(name.group(1)))

    blockages = []
    for entry in section(text, 'BLOCKAGES').split(';'):
        if 'PLACEMENT' in entry:
            box = [int(v) / units for v in re.findall(r'-?\d+', entry.split('RECT')[-1])[:4]]
            blockages.append({'soft': '+ SOFT' in entry, 'box': box})

    special = section(text, 'SPECIALNETS')
    special_layers = set(re.findall(r'\b(met\d|li1)\b', special))
    connections = {member: net for net, members in nets.items() for member in members}
    return {'die': die, 'components': components, 'pins': pins, 'nets': nets, 'high_nets': high_nets, 'connections': connections,
            'blockages': blockages, 'special_layers': special_layers}


def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r'^MACRO\s+(\S+)(.*?)^END\s+\1', text, re.M | re.S):
            size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', body)
            cell_class = re.search(r'CLASS\s+(\w+)(\s+\w+)?\s*;', body)
            kind = (cell_class.group(2) or cell_class.group(1)).strip() if cell_class else 'CORE'
            sizes[name] = (float(size.group(1)), float(size.group(2)), kind)
            pins[name] = set(re.findall(r'^\s*PIN\s+(\S+)', body, re.M))
    return sizes, pins


def polygon_area(points):
    total = 0.0
    for i, (x0, y0) in enumerate(points):
        x1, y1 = points[(i + 1) % len(points)]
        total += x0 * y1 - x1 * y0
    return abs(total) / 2.0


def box_of(component, sizes):
    width, height, _ = sizes[component['master']]
    if component['orient'] not in SWAPPED:
        width, height = height, width
    return (component['x'], component['y'], component['x'] + width, component['y'] + height)
