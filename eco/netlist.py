# ----------------------------------------------------------------------------
# netlist.py
# Gate-level netlist, cell functions and placement for ECO mapping
# ----------------------------------------------------------------------------
import re


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_liberty(path):
    """Pin directions and output functions of every cell."""
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', text)
            if match:
                cell = {"pins": {}, "sequential": False}
                cells[match.group(1)] = cell
                cell_depth = depth
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text)
            if match and cell is not None:
                pin = {"direction": None, "function": None}
                cell["pins"][match.group(1)] = pin
                pin_depth = depth
            if cell is not None and re.match(r'(ff|latch|statetable)\s*\(', text):
                cell["sequential"] = True
            if pin is not None:
                match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if match:
                    pin["direction"] = match.group(1)
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match:
                    pin["function"] = match.group(1)
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over integer bit masks."""
    expression = text.replace("!", " ~").replace("&", " & ").replace("|", " | ").replace("^", " ^ ")
    expression = expression.replace("+", " | ").replace("*", " & ")
    expression = re.sub(r"(\w+)\s+(?=[\w(~])", r"\1 & ", expression)
    expression = re.sub(r"\)\s+(?=[\w(~])", ") & ", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return expression, names


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.ports = {}
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = [int(value) for value in width[1:-1].split(":")]
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        pattern = re.compile(r"^\s*(sky130_\w+|\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for master, name, body in pattern.findall(text):
            if master in ("module", "input", "output", "wire"):
                continue
            name = name.lstrip("\\")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
                net = net.strip()
                if not net:
                    continue
                pins[pin] = net.lstrip("\\").strip()
            self.instances[name] = (master, pins)
            cell = self.cells.get(master)
            for pin, net in pins.items():
                direction = cell["pins"].get(pin, {}).get("direction") if cell else None
                if direction == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = (None, port)

    def master(self, instance):
        return self.instances[instance][0]

    def pin_net(self, instance, pin):
        return self.instances[instance][1].get(pin)

    def is_leaf(self, net):
        """A net driven by a port, a register, a macro or a constant."""
        instance, pin = self.drivers.get(net, (None, None))
        if instance is None:
            return True
        cell = self.cells.get(self.master(instance))
        if cell is None or cell["sequential"]:
            return True
        return False

    def fanin(self, net):
        instance, pin = self.drivers[net]
        master, pins = self.instances[instance]
        function = self.cells[master]["pins"][pin]["function"]
        expression, names = compile_function(function)
        return expression, {name: pins.get(name) for name in names}

    def support(self, net, limit=64, cache=None):
        """Leaf nets of a net's cone, or None beyond the limit."""
        if cache is None:
            cache = {}
        if net in cache:
            return cache[net]
        cache[net] = None
        if self.is_leaf(net):
            result = frozenset([net])
        else:
            _, inputs = self.fanin(net)
            result = frozenset()
            for source in inputs.values():
                if source is None:
                    continue
                part = self.support(source, limit, cache)
                if part is None:
                    return None
                result |= part
                if len(result) > limit:
                    cache[net] = None
                    return None
        cache[net] = result
        return result

    def truth(self, net, variables, cache=None):
        """The net's value over every assignment of the leaf variables, as a bit mask."""
        size = 1 << len(variables)
        full = (1 << size) - 1
        if cache is None:
            cache = {}
        if net in cache:
            return cache[net]
        if net in variables:
            index = variables.index(net)
            value = 0
            for row in range(size):
                if row >> index & 1:
                    value |= 1 << row
        elif net in ("1'b0", "1'h0"):
            value = 0
        elif net in ("1'b1", "1'h1"):
            value = full
        else:
            instance, pin = self.drivers[net]
            function = self.cells[self.master(instance)]["pins"][pin]["function"]
            if function == "0":
                value = 0
            elif function == "1":
                value = full
            else:
                expression, inputs = self.fanin(net)
                scope = {name: self.truth(source, variables, cache) for name, source in inputs.items()}
                value = eval(expression, {}, scope) & full
        cache[net] = value
        return value


# ----------------------------------------------------------------------------
# DEF placement
# ----------------------------------------------------------------------------

def read_placement(path, names=None):
    """Lower-left corner in um of each component, or of the named ones."""
    places = {}
    units = 1000.0
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    if names is None or name in names:
                        places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units,
                                        match.group(5))
    return places


# ----------------------------------------------------------------------------
# Liberty delay tables
# ----------------------------------------------------------------------------

def read_tables(path, names):
    """Worst delay and transition tables of each named cell's outputs, and its input pin caps."""
    tables = {}
    with open(path) as handle:
        text = handle.read()
    for name in names:
        start = text.index(f'cell ("{name}")')
        end = text.find('\n    cell (', start + 10)
        body = text[start:end]
        capacitance = {pin: float(value) for pin, value in
                       re.findall(r'pin \("(\w+)"\) \{[^{}]*?capacitance : ([\d.e+-]+)', body, re.S)}
        arcs = {}
        for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            for block in re.findall(kind + r' \("[^"]*"\) \{(.*?)\}', body, re.S):
                index_1 = [float(v) for v in re.search(r'index_1\s*\("([^"]*)"\)', block).group(1).split(",")]
                index_2 = [float(v) for v in re.search(r'index_2\s*\("([^"]*)"\)', block).group(1).split(",")]
                rows = re.findall(r'"([\d.,\se+-]+)"', re.search(r'values\s*\((.*?)\);', block, re.S).group(1))
                values = [[float(v) for v in row.split(",")] for row in rows]
                arcs.setdefault(kind, []).append((index_1, index_2, values))
        tables[name] = {"capacitance": capacitance, "arcs": arcs}
    return tables


def lookup(table, slew, load):
    """Bilinear interpolation in one NLDM table."""
    index_1, index_2, values = table

    def bracket(index, value):
        for position in range(len(index) - 2):
            if value < index[position + 1]:
                return position
        return len(index) - 2

    row = bracket(index_1, slew)
    column = bracket(index_2, load)
    x0, x1 = index_1[row], index_1[row + 1]
    y0, y1 = index_2[column], index_2[column + 1]
    u = (slew - x0) / (x1 - x0)
    v = (load - y0) / (y1 - y0)
    return ((1 - u) * (1 - v) * values[row][column] + u * (1 - v) * values[row + 1][column]
            + (1 - u) * v * values[row][column + 1] + u * v * values[row + 1][column + 1])


def worst(tables, cell, kinds, slew, load):
    return max(lookup(table, slew, load) for kind in kinds for table in tables[cell]["arcs"].get(kind, []))


# ----------------------------------------------------------------------------
# Random simulation
# ----------------------------------------------------------------------------

def simulate(netlist, net, fixed, random_bits, width=64, cache=None):
    """The net's value over random leaf values, with some leaves held."""
    full = (1 << width) - 1
    if cache is None:
        cache = {}
    if net in cache:
        return cache[net]
    if net in fixed:
        value = full if fixed[net] else 0
    elif net in ("1'b0", "1'h0"):
        value = 0
    elif net in ("1'b1", "1'h1"):
        value = full
    elif netlist.is_leaf(net):
        value = random_bits.getrandbits(width)
    else:
        instance, pin = netlist.drivers[net]
        function = netlist.cells[netlist.master(instance)]["pins"][pin]["function"]
        if function in ("0", "1"):
            value = full if function == "1" else 0
        else:
            expression, inputs = netlist.fanin(net)
            scope = {name: simulate(netlist, source, fixed, random_bits, width, cache)
                     for name, source in inputs.items()}
            value = eval(expression, {}, scope) & full
    cache[net] = value
    return value
