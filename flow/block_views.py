# ----------------------------------------------------------------------------
# block_views.py
# Readers of the block's DEF pins, LEF, Liberty and SDC
# ----------------------------------------------------------------------------

import re
from pathlib import Path

# Shape of a pin placed in each DEF orientation, about its placement point
ORIENTATIONS = {
    'N': lambda x, y: (x, y),
    'S': lambda x, y: (-x, -y),
    'W': lambda x, y: (-y, x),
    'E': lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y),
    'FS': lambda x, y: (x, -y),
    'FW': lambda x, y: (y, x),
    'FE': lambda x, y: (-y, -x),
}

ROUTING_LAYERS = ['met1', 'met2', 'met3', 'met4', 'met5']


class ViewError(Exception):
    pass


# ----------------------------------------------------------------------------
# Boxes and the outline
# ----------------------------------------------------------------------------

def rounded(box):
    return tuple(round(value, 4) for value in box)


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def inside(box, outer, tolerance=1e-6):
    return (box[0] >= outer[0] - tolerance and box[1] >= outer[1] - tolerance
            and box[2] <= outer[2] + tolerance and box[3] <= outer[3] + tolerance)


def grown(box, amount):
    return (box[0] - amount, box[1] - amount, box[2] + amount, box[3] + amount)


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def bounding_box(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def notch_of(points):
    """The corner of the bounding box that an L leaves out, or None for a rectangle."""
    box = bounding_box(points)
    if len(points) == 4:
        return None
    inner = [(x, y) for x, y in points if x not in (box[0], box[2]) and y not in (box[1], box[3])]
    missing = [(x, y) for x in (box[0], box[2]) for y in (box[1], box[3]) if (x, y) not in points]
    if len(points) != 6 or len(inner) != 1 or len(missing) != 1:
        raise ViewError(f'outline {points} is neither a rectangle nor an L')
    (inner_x, inner_y), (corner_x, corner_y) = inner[0], missing[0]
    return (min(inner_x, corner_x), min(inner_y, corner_y), max(inner_x, corner_x), max(inner_y, corner_y))


def outline_boxes(points):
    """Boxes whose union is the outline, two overlapping ones for an L."""
    box = bounding_box(points)
    notch = notch_of(points)
    if notch is None:
        return [box]
    across = (box[0], box[1], box[2], notch[1]) if notch[3] == box[3] else (box[0], notch[3], box[2], box[3])
    upright = (box[0], box[1], notch[0], box[3]) if notch[2] == box[2] else (notch[2], box[1], box[2], box[3])
    return [across, upright]


def in_outline(box, boxes):
    return any(inside(box, outer) for outer in boxes)


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_def_pins(path):
    """Die outline and pins of a DEF, in microns."""
    text = Path(path).read_text()
    units_match = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    die_match = re.search(r'^DIEAREA(.*?);', text, re.M)
    pins_match = re.search(r'^PINS\s+(\d+)\s*;(.*?)^END PINS', text, re.M | re.S)
    if not (units_match and die_match and pins_match):
        raise ViewError(f'{path}: no units, die area or pins')
    units = int(units_match.group(1))
    values = [int(value) / units for value in re.findall(r'-?\d+', die_match.group(1))]
    die = list(zip(values[0::2], values[1::2]))
    if len(die) == 2:
        (x1, y1), (x2, y2) = die
        die = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]

    pins = {}
    for entry in re.split(r'\n\s*-\s+', '\n' + pins_match.group(2))[1:]:
        name = entry.split()[0].replace('\\', '')
        direction = re.search(r'\+\s*DIRECTION\s+(\w+)', entry)
        use = re.search(r'\+\s*USE\s+(\w+)', entry)
        shapes = []
        for port in re.split(r'\+\s*PORT\b', entry)[1:] or [entry]:
            place = re.search(r'\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)', port)
            if not place:
                raise ViewError(f'{path}: pin {name} is not placed')
            origin_x, origin_y = int(place.group(1)), int(place.group(2))
            turn = ORIENTATIONS[place.group(3)]
            for layer, x1, y1, x2, y2 in re.findall(
                    r'\+\s*LAYER\s+(\w+)(?:\s+\+\s*\w+\s+\S+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', port):
                corners = [turn(int(x1), int(y1)), turn(int(x2), int(y2))]
                xs = [origin_x + x for x, _ in corners]
                ys = [origin_y + y for _, y in corners]
                shapes.append((layer, rounded((min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units))))
        pins[name] = {
            'direction': direction.group(1) if direction else None,
            'use': use.group(1) if use else 'SIGNAL',
            'shapes': shapes,
        }
    if len(pins) != int(pins_match.group(1)):
        raise ViewError(f'{path}: {len(pins)} pins read, {pins_match.group(1)} declared')
    return {'die': die, 'pins': pins}


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef_macro(path, name):
    text = Path(path).read_text()
    macro = re.search(rf'^MACRO\s+{re.escape(name)}\s*$(.*?)^END\s+{re.escape(name)}\s*$', text, re.M | re.S)
    if not macro:
        raise ViewError(f'{path}: no macro {name}')
    body = macro.group(1)
    size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', body, re.M)
    if not size:
        raise ViewError(f'{path}: no SIZE')

    pins = {}
    for pin_name, pin_body in re.findall(r'^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', body, re.M | re.S):
        direction = re.search(r'^\s*DIRECTION\s+(\w+)', pin_body, re.M)
        use = re.search(r'^\s*USE\s+(\w+)', pin_body, re.M)
        shapes = []
        for port in re.findall(r'^\s*PORT\s*$(.*?)^\s*END\s*$', pin_body, re.M | re.S):
            shapes += layer_shapes(port, f'{path}: pin {pin_name}')
        pins[pin_name] = {
            'direction': direction.group(1) if direction else None,
            'use': use.group(1) if use else 'SIGNAL',
            'shapes': shapes,
        }

    obstructions = []
    for block in re.findall(r'^\s*OBS\s*$(.*?)^\s*END\s*$', body, re.M | re.S):
        obstructions += layer_shapes(block, f'{path}: OBS')
    return {'size': (float(size.group(1)), float(size.group(2))), 'pins': pins, 'obstructions': obstructions,
            'class': (re.search(r'^\s*CLASS\s+(.*?)\s*;', body, re.M) or [None, None])[1]}


def layer_shapes(text, where):
    shapes = []
    layer = None
    for statement in text.split(';'):
        words = statement.split()
        if not words:
            continue
        if words[0] == 'LAYER':
            layer = words[1]
        elif words[0] == 'RECT':
            values = [float(value) for value in words[1:] if value != 'MASK']
            if layer is None or len(values) != 4:
                raise ViewError(f'{where}: unread shape "{statement.strip()}"')
            shapes.append((layer, rounded(values)))
        elif words[0] in ('POLYGON', 'PATH', 'VIA'):
            raise ViewError(f'{where}: unread shape "{words[0]}"')
    return shapes


def read_layer_spacing(path):
    """Widest spacing of each routing layer of a technology LEF, wide-metal rows included."""
    spacing = {}
    text = re.sub(r'#.*', '', Path(path).read_text())
    for name, body in re.findall(r'^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$', text, re.M | re.S):
        if name not in ROUTING_LAYERS:
            continue
        values = [float(value) for value in re.findall(r'^\s*SPACING\s+([\d.]+)', body, re.M)]
        table = re.search(r'SPACINGTABLE\s+PARALLELRUNLENGTH(.*?);', body, re.S)
        if table:
            rows = re.findall(r'WIDTH\s+([\d.]+)((?:\s+[\d.]+)+)', table.group(1))
            values += [float(value) for _, row in rows for value in row.split()]
        if values:
            spacing[name] = max(values)
    return spacing


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+|\s+', re.S)


class Group:
    def __init__(self, kind, args, start):
        self.kind = kind
        self.args = args
        self.start = start
        self.end = None
        self.attributes = []
        self.groups = []

    def attribute(self, name, default=None):
        for key, value, _ in self.attributes:
            if key == name:
                return value
        return default

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(value):
    return value[1:-1] if value.startswith('"') and value.endswith('"') else value


def read_liberty(path):
    """The library group with the spans of every group and attribute."""
    text = Path(path).read_text()
    tokens = [(match.group(), match.start()) for match in TOKEN.finditer(text)
              if not match.group().isspace() and not match.group().startswith('/*') and match.group() != '\\\n']
    stack = []
    library = None
    index = 0
    while index < len(tokens):
        word, start = tokens[index]
        if word == '}':
            if not stack:
                raise ViewError(f'{path}: unbalanced braces at offset {start}')
            group = stack.pop()
            group.end = start + 1
            index += 1
            continue
        following = tokens[index + 1][0] if index + 1 < len(tokens) else None
        if following == ':':
            value, offset = tokens[index + 2]
            index += 3
            if index < len(tokens) and tokens[index][0] == ';':
                index += 1
            if stack:
                stack[-1].attributes.append((word, unquote(value), (start, offset + len(value))))
            continue
        if following == '(':
            close = index + 2
            args = []
            while close < len(tokens) and tokens[close][0] != ')':
                if tokens[close][0] != ',':
                    args.append(unquote(tokens[close][0]))
                close += 1
            if close >= len(tokens):
                raise ViewError(f'{path}: unclosed parenthesis at offset {start}')
            after = tokens[close + 1][0] if close + 1 < len(tokens) else None
            if after == '{':
                group = Group(word, args, start)
                if stack:
                    stack[-1].groups.append(group)
                elif library is None:
                    library = group
                stack.append(group)
                index = close + 2
            else:
                end = tokens[close][1] + 1
                if after == ';':
                    end = tokens[close + 1][1] + 1
                    close += 1
                if stack:
                    stack[-1].attributes.append((word, args, (start, end)))
                index = close + 1
            continue
        raise ViewError(f'{path}: unread token "{word}" at offset {start}')
    if stack or library is None:
        raise ViewError(f'{path}: unclosed group or no library')
    return text, library


def liberty_cell(library, name):
    cells = [cell for cell in library.all('cell') if cell.args == [name]]
    if len(cells) != 1:
        raise ViewError(f'library {library.args}: {len(cells)} cells named {name}')
    return cells[0]


def liberty_pins(cell):
    """Every pin of a cell, bus bits included, by name."""
    pins = {}
    for pin in cell.all('pin'):
        pins[pin.args[0]] = pin
    for bus in cell.all('bus'):
        for pin in bus.all('pin'):
            pins[pin.args[0]] = pin
    return pins


def table_values(group):
    values = group.attribute('values')
    if values is None:
        raise ViewError(f'{group.kind}: no values')
    return [[float(value) for value in row.split(',')] for row in values]


def template_indices(library, name):
    for template in library.all('lu_table_template'):
        if template.args == [name]:
            variables = [template.attribute(f'variable_{number}') for number in (1, 2)]
            indices = [template.attribute(f'index_{number}') for number in (1, 2)]
            return variables, [[float(value) for value in index[0].split(',')] if index else None
                               for index in indices]
    raise ViewError(f'no table template {name}')


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    for number in range(len(points) - 1):
        if x <= points[number + 1] or number == len(points) - 2:
            low, high = points[number], points[number + 1]
            share = (x - low) / (high - low)
            return values[number] + share * (values[number + 1] - values[number])


def table_lookup(library, group, points):
    """A table's value at the points given for its template's variables."""
    variables, (index_1, index_2) = template_indices(library, group.args[0])
    rows = table_values(group)
    missing = [variable for variable in variables if variable and variable not in points]
    if missing:
        raise ViewError(f'{group.kind}({group.args[0]}): no value for {" ".join(missing)}')
    first = points[variables[0]]
    if index_2 is None:
        return interpolate(index_1, rows[0], first)
    second = points[variables[1]]
    return interpolate(index_1, [interpolate(index_2, row, second) for row in rows], first)


def table_at(library, group, related_slew, constrained_slew):
    """A constraint table's value at the related and constrained pins' slews."""
    return table_lookup(library, group, {'related_pin_transition': related_slew,
                                         'constrained_pin_transition': constrained_slew})


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

def sdc_commands(path):
    """Commands of a plain SDC, one per logical line, comments left out."""
    commands = []
    for line in Path(path).read_text().replace('\\\n', ' ').splitlines():
        line = line.strip()
        if line and not line.startswith('#'):
            commands.append(line)
    return commands
