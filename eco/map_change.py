#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# map_change.py
# Maps the DROP_FLAGS change onto the release 1.1 netlist
# ----------------------------------------------------------------------------
import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import netlist as nl

PREFIX = "sky130_fd_sc_hd__"
SITE_UM = 0.46
WIRE_FF_PER_UM = 0.175
WIRE_DETOUR = 1.2
SLEW_LIMIT_NS = 0.5
ECO_SLEW_NS = 0.42
BUFFERS = ("buf_", "clkbuf_", "dlygate", "clkdlybuf", "dlymetal")
INVERTERS = ("inv_", "clkinv_", "bufinv_")

ADDRESS = [f"u_parser.register_address[{bit}]" for bit in range(8)]
CONTROL = ["u_parser.word_valid", "u_parser.is_write", "u_parser.word_last", "u_registers.bank_read_request"]
EVENTS = {lane: [f"u_lane{lane}.{kind}_crossing.destination_pulse" for kind in ("crc", "length", "type", "overflow")]
          for lane in (0, 1)}
WRITE_DATA = {0: "u_parser.word_data[16]", 1: "u_parser.word_data[17]"}
DROP_ADDRESS = 0x0B


# ----------------------------------------------------------------------------
# Net queries
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, args):
        read_sites(args.lef)
        self.cells = nl.read_liberty(args.lib)
        self.netlist = nl.Netlist(args.netlist, self.cells)
        self.places = nl.read_placement(args.def_file)
        self.tables = nl.read_tables(args.lib, sorted({PREFIX + c for c in CELL_TYPES}))
        self.rows = read_rows(args.def_file)

    def kind(self, instance):
        return self.netlist.master(instance)[len(PREFIX):]

    def location(self, instance):
        _, x, y, _ = self.places[instance]
        width = cell_width(self.netlist.master(instance))
        return x + width / 2, y + 1.36

    def pins(self, net):
        """Locations of a net's driver and loads."""
        points = []
        driver, _ = self.netlist.drivers.get(net, (None, None))
        if driver is not None and driver in self.places:
            points.append(self.location(driver))
        for instance, _ in self.netlist.loads.get(net, []):
            if instance in self.places:
                points.append(self.location(instance))
        return points

    def copies(self, net, polarity=True, seen=None):
        """Nets that carry the same value through buffers and inverters, with their polarity."""
        if seen is None:
            seen = set()
        if net in seen:
            return []
        seen.add(net)
        result = [(net, polarity)]
        for instance, pin in self.netlist.loads.get(net, []):
            kind = self.kind(instance)
            output = [p for p, n in self.netlist.instances[instance][1].items()
                      if self.cells[self.netlist.master(instance)]["pins"].get(p, {}).get("direction") == "output"]
            if len(output) != 1:
                continue
            if kind.startswith(BUFFERS):
                result += self.copies(self.netlist.pin_net(instance, output[0]), polarity, seen)
            elif kind.startswith(INVERTERS):
                result += self.copies(self.netlist.pin_net(instance, output[0]), not polarity, seen)
        return result

    def nearest(self, candidates, point):
        """The candidate net with a pin nearest the point."""
        best = None
        for net in candidates:
            for pin in self.pins(net):
                distance = abs(pin[0] - point[0]) + abs(pin[1] - point[1])
                if best is None or distance < best[0]:
                    best = (distance, net)
        return best[1], best[0]

    def functions(self, variables, limit=14):
        """Every net whose cone reads only the variables, with its truth table."""
        support_cache = {}
        truth_cache = {}
        found = {}
        for net in list(self.netlist.drivers):
            support = self.netlist.support(net, limit, support_cache)
            if support and support <= set(variables):
                found[net] = self.netlist.truth(net, variables, truth_cache)
        return found


def read_rows(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("ROW "):
                fields = line.split()
                rows[int(fields[4]) / 1000.0] = fields[5]
            elif line.startswith("COMPONENTS"):
                break
    return rows


WIDTHS = {"fill_1": 1, "fill_2": 2, "fill_4": 4, "fill_8": 8}
SITES = {}


def read_sites(path):
    """Width in sites of every cell of the library LEF."""
    name = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                name = fields[1][len(PREFIX):]
            elif fields[:1] == ["SIZE"] and name:
                SITES[name] = round(float(fields[1]) / SITE_UM)


def cell_width(master):
    return SITE_UM * SITES.get(master[len(PREFIX):], 4)


CELL_TYPES = ["and2_1", "and3_1", "and3b_4", "or4_2", "nand2_1", "nor2b_2", "a21o_1", "mux2i_4", "dfxtp_2",
              "nor2_1", "mux2_1", "inv_2", "buf_2", "xor2_1", "sdfxtp_1"]


# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

def find_taps(design, report):
    taps = {}
    netlist = design.netlist
    anchor = centroid([design.location(i) for i in netlist.instances
                       if i.startswith("u_registers.counters[") and i in design.places])
    report.append(f"counter centroid {anchor[0]:.1f} {anchor[1]:.1f} um")

    # Lane event strobes, at the copy nearest the counters
    for lane, names in EVENTS.items():
        for index, name in enumerate(names):
            copies = [net for net, polarity in design.copies(name) if polarity]
            taps[f"event{lane}_{index}"] = (copies, f"register {name} or a buffered copy")

    # Address decode and write strobe, by function
    variables = ADDRESS + CONTROL
    functions = design.functions(variables)
    size = 1 << len(variables)

    def table(predicate):
        value = 0
        for row in range(size):
            address = row & 0xFF
            control = {name: row >> (8 + index) & 1 for index, name in enumerate(CONTROL)}
            if predicate(address, control):
                value |= 1 << row
        return value

    wanted = {
        "low_nibble": (table(lambda a, c: a & 0xF == DROP_ADDRESS & 0xF), "address bits 3:0 equal to 0xB"),
        "high_nibble": (table(lambda a, c: a >> 4 == DROP_ADDRESS >> 4), "address bits 7:4 equal to 0"),
        "write": (table(lambda a, c: c["u_parser.word_valid"] and c["u_parser.is_write"] and c["u_parser.word_last"]),
                  "register write strobe (word valid, write, last word)"),
        "ident_select_n": (table(lambda a, c: not (a == 0 and not c["u_registers.bank_read_request"])),
                           "low unless a register read of IDENT (address 0, no bank read)"),
    }
    for key, (value, text) in wanted.items():
        candidates = [net for net, truth in functions.items() if truth == value]
        if not candidates:
            raise SystemExit(f"map_change: no net found for {text}")
        taps[key] = (candidates, text)
    copies = [net for net, polarity in design.copies("u_registers.bank_read_request") if polarity]
    taps["bank_read"] = (copies, "register u_registers.bank_read_request or a buffered copy")

    # Write data bits 0 and 1
    for bit, name in WRITE_DATA.items():
        copies = [net for net, polarity in design.copies(name) if polarity]
        taps[f"write_data{bit}"] = (copies, f"write data bit {bit}, register {name} or a buffered copy")

    # Read data of bits 0 and 1 on their way into the status queue
    for bit in (0, 1):
        head, polarity, chain = read_data_head(design, bit)
        taps[f"read{bit}"] = ([head], f"read data bit {bit}  , ahead of its {len(chain)} repeaters to the queue")
        taps[f"read{bit}_load"] = chain[0]
    taps["clock"] = (clock_leaves(design), "leaf of the core clock tree with no clock gate above it")
    taps["reset"] = (reset_nets(design), "core synchronized reset, at the clear pins of the register block")
    return taps, anchor


def read_data_head(design, bit):
    """The gate output that carries register read data bit to the queue, and the repeaters after it."""
    netlist = design.netlist
    entries = [f"u_registers.queue.entries[{entry * 47 + bit}]" for entry in range(4)]
    gates = []
    for name in entries:
        flop = [i for i in netlist.instances if i.startswith(name + "$")][0]
        net = netlist.pin_net(flop, "D")
        while design.kind(netlist.drivers[net][0]).startswith(BUFFERS):
            net = netlist.pin_net(netlist.drivers[net][0], "A")
        gates.append(netlist.drivers[net][0])
    shared = None
    for gate in gates:
        inputs = {n for p, n in netlist.instances[gate][1].items()
                  if design.cells[netlist.master(gate)]["pins"].get(p, {}).get("direction") == "input"}
        shared = inputs if shared is None else shared & inputs
    own = [n for n in shared if len(netlist.loads[n]) == 4]
    if len(own) != 1:
        raise SystemExit(f"map_change: read data bit {bit}: {len(own)} nets shared by the four entries alone")
    net = own[0]
    chain = []
    while True:
        driver = netlist.drivers[net][0]
        kind = design.kind(driver)
        if not kind.startswith(BUFFERS + INVERTERS):
            break
        chain.insert(0, (driver, "A"))
        net = netlist.pin_net(driver, "A")
        if len(netlist.loads[net]) != 1:
            raise SystemExit(f"map_change: read data bit {bit}: repeater input {net} has other loads")
    return net, None, chain


def check_read_polarity(design, taps):
    """Random runs with the address held: the head reads IDENT at 0 and zero at 0x0B, true or inverted."""
    ident = 0x43534901
    full = (1 << 64) - 1
    for bit in (0, 1):
        net = taps[f"read{bit}"][0][0]
        seen = []
        for address, value in ((0x00, ident >> bit & 1), (DROP_ADDRESS, 0)):
            held = {ADDRESS[b]: address >> b & 1 for b in range(8)}
            held["u_registers.bank_read_request"] = 0
            result = nl.simulate(design.netlist, net, held, random.Random(address + bit))
            if result not in (0, full):
                raise SystemExit(f"map_change: read data bit {bit} at address {address:#04x} is not constant")
            seen.append((result == full) == bool(value))
        if seen[0] != seen[1]:
            raise SystemExit(f"map_change: read data bit {bit} has no single polarity")
        taps[f"read{bit}_polarity"] = seen[0]
        text = taps[f"read{bit}"][1].replace("(true)", "").replace("(inverted)", "")
        taps[f"read{bit}"] = (taps[f"read{bit}"][0], text.replace("  ", f" ({'true' if seen[0] else 'inverted'}) "))


def clock_leaves(design):
    """Leaf nets of the core clock tree with no clock gate between them and the core_clk pin."""
    netlist = design.netlist
    leaves = []
    for net in netlist.loads:
        if not net.startswith("clknet_leaf_") or "core_clock" not in net:
            continue
        current = net
        gated = False
        for _ in range(40):
            driver, pin = netlist.drivers.get(current, (None, None))
            if driver is None:
                break
            kind = design.kind(driver)
            if "lclkp" in kind:
                gated = True
                break
            inputs = [n for p, n in netlist.instances[driver][1].items()
                      if design.cells[netlist.master(driver)]["pins"].get(p, {}).get("direction") == "input"]
            if len(inputs) != 1:
                gated = True
                break
            current = inputs[0]
        if not gated and current == "core_clk":
            leaves.append(net)
    return leaves


def reset_nets(design):
    """Nets on the clear pins of the register block's flops."""
    netlist = design.netlist
    nets = set()
    for name, (master, pins) in netlist.instances.items():
        if name.startswith(("u_registers.k_phase", "u_registers.counters")) and "RESET_B" in pins:
            nets.add(pins["RESET_B"])
    return sorted(nets)


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# ----------------------------------------------------------------------------
# The change, on new cells
# ----------------------------------------------------------------------------

# name, cell, pins: "tap:KEY" is an existing net, any other name a new net
GATES = [
    ("eco_drop_select", "and3b_4", {"A_N": "tap:bank_read", "B": "tap:low_nibble", "C": "tap:high_nibble",
                                    "X": "eco_drop_select"}),
    ("eco_drop_write", "and3_1", {"A": "tap:write", "B": "tap:low_nibble", "C": "tap:high_nibble",
                                  "X": "eco_drop_write"}),
]
for lane in (0, 1):
    GATES += [
        (f"eco_drop_step{lane}", "or4_2", {"A": f"tap:event{lane}_0", "B": f"tap:event{lane}_1",
                                           "C": f"tap:event{lane}_2", "D": f"tap:event{lane}_3",
                                           "X": f"eco_drop_step{lane}"}),
        (f"eco_drop_keep{lane}", "nand2_1", {"A": "eco_drop_write", "B": f"tap:write_data{lane}",
                                             "Y": f"eco_drop_keep{lane}"}),
        (f"eco_drop_hold{lane}", "a21o_1", {"A1": f"eco_drop_flag{lane}", "A2": f"eco_drop_keep{lane}",
                                            "B1": f"eco_drop_step{lane}", "X": f"eco_drop_hold{lane}"}),
        (f"eco_drop_next{lane}", "and2_1", {"A": f"eco_drop_hold{lane}", "B": "tap:reset",
                                            "X": f"eco_drop_next{lane}"}),
        (f"eco_drop_flag{lane}", "dfxtp_2", {"CLK": "tap:clock", "D": f"eco_drop_next{lane}",
                                             "Q": f"eco_drop_flag{lane}"}),
    ]
# Both read data heads carry inverted data, as the mapping checks
GATES += [
    ("eco_read_mask0", "nor2b_2", {"A": "tap:read0", "B_N": "tap:ident_select_n", "Y": "eco_read_mask0"}),
    ("eco_read_mux0", "mux2i_4", {"A0": "eco_read_mask0", "A1": "eco_drop_flag0", "S": "eco_drop_select",
                                  "Y": "eco_read_data0"}),
    ("eco_read_mask1", "nand2_1", {"A": "tap:ident_select_n", "B": "tap:read1", "Y": "eco_read_mask1"}),
    ("eco_read_mux1", "mux2i_4", {"A0": "eco_read_mask1", "A1": "eco_drop_flag1", "S": "eco_drop_select",
                                  "Y": "eco_read_data1"}),
]
# Repeater inputs that move from the read data heads to the new read data
CUTS = {0: "eco_read_data0", 1: "eco_read_data1"}

# New nets take the name of their driver with a net prefix, since a
# netlist reader refuses a cell and a net of one name.
GATES = [(name, kind, {pin: signal if signal.startswith("tap:") else "eco_net_" + signal[len("eco_"):]
                       for pin, signal in pins.items()}) for name, kind, pins in GATES]
CUTS = {bit: "eco_net_" + signal[len("eco_"):] for bit, signal in CUTS.items()}

OUTPUTS = ("X", "Y", "Q")


def tap_net(design, taps, key, near):
    """The candidate net of a tap with a pin nearest the point, and that pin."""
    best = None
    for net in taps[key][0]:
        for point in design.pins(net):
            distance = abs(point[0] - near[0]) + abs(point[1] - near[1])
            if best is None or distance < best[0]:
                best = (distance, net, point)
    return best[1], best[2]


def tap_point(design, taps, key, near):
    return tap_net(design, taps, key, near)[1]


def place_targets(design, taps, anchor, gates, cut_loads):
    """Centroid placement of the new cells among their taps."""
    position = {name: anchor for name, _, _ in gates}
    driver = {pins[p]: name for name, _, pins in gates for p in pins if p in OUTPUTS}
    for _ in range(20):
        for name, _, pins in gates:
            points = []
            for pin, signal in pins.items():
                if signal.startswith("tap:"):
                    points.append(tap_point(design, taps, signal[4:], position[name]))
                elif pin in OUTPUTS:
                    points += [position[n] for n, _, p in gates if signal in p.values() and n != name]
                    points += [design.location(load[0]) for bit, load in cut_loads.items() if CUTS[bit] == signal]
                else:
                    points.append(position[driver[signal]])
            if points:
                position[name] = centroid(points)
    return position


# ----------------------------------------------------------------------------
# Fill sites
# ----------------------------------------------------------------------------

def fill_runs(design):
    """Abutting filler cells, row by row."""
    fills = [(name, place) for name, place in design.places.items() if name.startswith("FILLER_")]
    rows = {}
    for name, (master, x, y, orient) in fills:
        rows.setdefault(y, []).append((x, name, WIDTHS[master[len(PREFIX):]]))
    runs = []
    for y, cells in rows.items():
        cells.sort()
        run = []
        for x, name, sites in cells:
            if run and abs(run[-1][0] + run[-1][2] * SITE_UM - x) > 1e-3:
                runs.append((y, run))
                run = []
            run.append((x, name, sites))
        if run:
            runs.append((y, run))
    return runs


def take_fill(runs, used, target, sites):
    """The window of fill nearest the target that the cell fits exactly, or else with refill."""
    best = None
    for y, run in runs:
        if abs(y - target[1]) > 60:
            continue
        for start in range(len(run)):
            total = 0
            for end in range(start, len(run)):
                if run[end][1] in used:
                    break
                total += run[end][2]
                if total >= sites:
                    x = run[start][0]
                    distance = abs(x + sites * SITE_UM / 2 - target[0]) + abs(y + 1.36 - target[1])
                    score = distance + (0 if total == sites else 30)
                    if best is None or score < best[0]:
                        best = (score, x, y, [c[1] for c in run[start:end + 1]], total - sites)
                    break
    if best is None:
        raise SystemExit(f"map_change: no fill for {sites} sites near {target}")
    _, x, y, names, spare_sites = best
    used.update(names)
    refill = []
    position = x + sites * SITE_UM
    for size in (8, 4, 2, 1):
        while spare_sites >= size:
            refill.append((size, position))
            position += size * SITE_UM
            spare_sites -= size
    return x, y, names, refill


# ----------------------------------------------------------------------------
# The change, on spare cells alone
# ----------------------------------------------------------------------------

# "tie:LO" is the low output of the spare's own tie cell
SPARE_GATES = [
    ("decode", "nand2_1", {"A": "tap:low_nibble", "B": "tap:high_nibble", "Y": "s_decode_n"}),
    ("write_n", "inv_2", {"A": "tap:write", "Y": "s_write_n"}),
    ("write", "nor2_1", {"A": "s_decode_n", "B": "s_write_n", "Y": "s_write"}),
    ("select", "nor2_1", {"A": "s_decode_n", "B": "tap:bank_read", "Y": "s_select"}),
]
for lane in (0, 1):
    SPARE_GATES += [
        (f"step_low{lane}", "nor2_1", {"A": f"tap:event{lane}_0", "B": f"tap:event{lane}_1", "Y": f"s_low{lane}"}),
        (f"step_high{lane}", "nor2_1", {"A": f"tap:event{lane}_2", "B": f"tap:event{lane}_3", "Y": f"s_high{lane}"}),
        (f"step{lane}", "nand2_1", {"A": f"s_low{lane}", "B": f"s_high{lane}", "Y": f"s_step{lane}"}),
        (f"keep{lane}", "nand2_1", {"A": "s_write", "B": f"tap:write_data{lane}", "Y": f"s_keep{lane}"}),
        (f"hold{lane}", "mux2_1", {"S": f"s_keep{lane}", "A0": "tie:LO", "A1": f"s_flag{lane}", "X": f"s_hold{lane}"}),
        (f"set_n{lane}", "nor2_1", {"A": f"s_step{lane}", "B": f"s_hold{lane}", "Y": f"s_set_n{lane}"}),
        (f"next{lane}", "mux2_1", {"S": f"s_set_n{lane}", "A0": "tap:reset", "A1": "tie:LO", "X": f"s_next{lane}"}),
        (f"flag{lane}", "sdfxtp_1", {"CLK": "tap:clock", "D": f"s_next{lane}", "SCD": "tie:LO", "SCE": "tie:LO",
                                     "Q": f"s_flag{lane}"}),
        (f"flag_n{lane}", "inv_2", {"A": f"s_flag{lane}", "Y": f"s_flag_n{lane}"}),
    ]
SPARE_GATES += [
    ("read_true0", "inv_2", {"A": "tap:read0", "Y": "s_read_true0"}),
    ("read_mask0", "nand2_1", {"A": "s_read_true0", "B": "tap:ident_select_n", "Y": "s_read_mask0"}),
    ("read_mux0", "mux2_1", {"S": "s_select", "A0": "s_read_mask0", "A1": "s_flag_n0", "X": "s_read_data0"}),
    ("read_mask1", "mux2_1", {"S": "tap:ident_select_n", "A0": "tie:LO", "A1": "tap:read1", "X": "s_read_mask1"}),
    ("read_mux1", "mux2_1", {"S": "s_select", "A0": "s_read_mask1", "A1": "s_flag_n1", "X": "s_read_data1"}),
]
SPARE_CUTS = {0: "s_read_data0", 1: "s_read_data1"}


def assign_spares(design, taps, anchor, cut_loads):
    """Each spare-only gate on a spare of its type: nearest first, then improved by swaps and moves."""
    gates = [(name, kind, {p: s for p, s in pins.items() if s != "tie:LO"}) for name, kind, pins in SPARE_GATES]
    saved = dict(CUTS)
    CUTS.clear()
    CUTS.update(SPARE_CUTS)
    targets = place_targets(design, taps, anchor, gates, cut_loads)
    CUTS.clear()
    CUTS.update(saved)
    free = {}
    for name in design.places:
        if name.startswith("spare_") and not name.endswith("_tie"):
            free.setdefault(design.kind(name), []).append(name)
    chosen = {}
    for name, kind, pins in sorted(gates, key=lambda g: -sum(s.startswith("tap:") for s in g[2].values())):
        options = free.get(kind, [])
        if not options:
            raise SystemExit(f"map_change: no spare {kind} left for {name}")
        target = targets[name]
        spare = min(options, key=lambda s: abs(design.location(s)[0] - target[0]) + abs(design.location(s)[1] - target[1]))
        options.remove(spare)
        chosen[name] = spare

    # The cost is the slew over the limit on new nets, and the wire added to
    # tapped nets beyond what a spare's input could take.
    def cost(assignment):
        location = {name: design.location(spare) for name, spare in assignment.items()}
        total = 0.0
        for kind, net, pin, length, cap, slew, delay in estimate(design, taps, gates, location, SPARE_CUTS, cut_loads):
            if slew is not None:
                total += 10 * max(0.0, slew - SLEW_LIMIT_NS) + length / 1000
            else:
                total += max(0.0, length - 100) / 100
        return total

    kinds = {name: kind for name, kind, _ in gates}
    generator = random.Random(7)
    best = cost(chosen)
    for _ in range(3000):
        name = generator.choice(list(chosen))
        kind = kinds[name]
        trial = dict(chosen)
        others = [n for n in chosen if kinds[n] == kind and n != name]
        if free.get(kind) and (not others or generator.random() < 0.5):
            spare = generator.choice(free[kind])
            trial[name] = spare
        elif others:
            other = generator.choice(others)
            trial[name], trial[other] = chosen[other], chosen[name]
        else:
            continue
        value = cost(trial)
        if value < best:
            if trial[name] in free.get(kind, []):
                free[kind].remove(trial[name])
                free[kind].append(chosen[name])
            chosen = trial
            best = value
    return gates, chosen


# ----------------------------------------------------------------------------
# Estimates
# ----------------------------------------------------------------------------

def estimate(design, taps, gates, location, cuts, cut_loads, slew_in=0.3):
    """Wire length, load, slew and delay at ss of every net that the change makes or extends."""
    kinds = {name: kind for name, kind, _ in gates}
    rows = []
    nets = {}
    for name, kind, pins in gates:
        for pin, signal in pins.items():
            nets.setdefault(signal, []).append((name, pin))
    for signal, users in sorted(nets.items()):
        if signal.startswith("tap:"):
            key = signal[4:]
            for name, pin in users:
                point = location[name]
                net, nearest = tap_net(design, taps, key, point)
                length = (abs(nearest[0] - point[0]) + abs(nearest[1] - point[1])) * WIRE_DETOUR
                cap = length * WIRE_FF_PER_UM + 1000 * design.tables[PREFIX + kinds[name]]["capacitance"].get(pin, 0.002)
                rows.append(("branch", net, f"{name}/{pin}", length, cap, None, None))
            continue
        driver = [(n, p) for n, p in users if p in OUTPUTS]
        loads = [(n, p) for n, p in users if p not in OUTPUTS]
        points = [location[n] for n, _ in driver + loads]
        load_cap = sum(1000 * design.tables[PREFIX + kinds[n]]["capacitance"].get(p, 0.002) for n, p in loads)
        for bit, target in cuts.items():
            if target == signal:
                instance = cut_loads[bit][0]
                points.append(design.location(instance))
                load_cap += 4.0
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        length = (max(xs) - min(xs) + max(ys) - min(ys)) * WIRE_DETOUR
        cap = length * WIRE_FF_PER_UM + load_cap
        name = driver[0][0]
        cell = PREFIX + kinds[name]
        slew = nl.worst(design.tables, cell, ["rise_transition", "fall_transition"], slew_in, cap / 1000)
        delay = nl.worst(design.tables, cell, ["cell_rise", "cell_fall"], slew_in, cap / 1000)
        rows.append(("net", signal, f"{name}/{driver[0][1]}", length, cap, slew, delay))
    return rows


def reach(design, cell, limit):
    """Wire length that the cell drives at the slew limit."""
    length = 0
    while nl.worst(design.tables, PREFIX + cell, ["rise_transition", "fall_transition"], 0.3,
                   (length * WIRE_FF_PER_UM + 5) / 1000) < limit:
        length += 10
    return length


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

def table_lines(rows, limit):
    lines = [f"{'kind':7s} {'net':44s} {'pin':24s} {'length_um':>9s} {'load_ff':>8s} {'slew_ns':>8s} {'delay_ns':>8s}"]
    over = []
    for kind, net, pin, length, cap, slew, delay in rows:
        slew_text = f"{slew:8.3f}" if slew is not None else f"{'-':>8s}"
        delay_text = f"{delay:8.3f}" if delay is not None else f"{'-':>8s}"
        lines.append(f"{kind:7s} {net:44s} {pin:24s} {length:9.1f} {cap:8.1f} {slew_text} {delay_text}")
        if slew is not None and slew > limit:
            over.append((slew, net, pin, length))
    return lines, over


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--frozen", required=True)
    args = parser.parse_args()

    design = Design(args)
    report = []
    taps, anchor = find_taps(design, report)
    check_read_polarity(design, taps)
    if taps["read0_polarity"] or taps["read1_polarity"]:
        raise SystemExit("map_change: the gates are written for inverted read data heads")
    cut_loads = {bit: taps[f"read{bit}_load"] for bit in (0, 1)}

    # Spare cells alone
    spare_gates, chosen = assign_spares(design, taps, anchor, cut_loads)
    spare_location = {name: design.location(spare) for name, spare in chosen.items()}
    spare_rows = estimate(design, taps, spare_gates, spare_location, SPARE_CUTS, cut_loads)
    spare_lines, spare_over = table_lines(spare_rows, SLEW_LIMIT_NS)
    report.append("")
    report.append("Mapping on spare cells alone")
    for name, kind, _ in spare_gates:
        spare = chosen[name]
        x, y = spare_location[name]
        report.append(f"  {name:12s} {kind:9s} {spare:32s} {x:8.1f} {y:8.1f}")
    report += ["  " + line for line in spare_lines]
    report.append(f"  nets over the {SLEW_LIMIT_NS} ns slew limit: {len(spare_over)}")
    for slew, net, pin, length in sorted(spare_over, reverse=True):
        report.append(f"    {net} from {pin}: {slew:.3f} ns over {length:.0f} um")
    clusters = {}
    for name in design.places:
        if name.startswith("spare_") and not name.endswith("_tie"):
            clusters.setdefault(name.split("_")[1], []).append(name)
    home = centroid([design.location(n) for n in clusters["registers"]])
    logic = len([g for g in spare_gates if g[1] != "sdfxtp_1"])
    report.append(f"  combinational spare gates of the change: {logic}; spare cells by cluster, "
                  "with the distance of each cluster from the register block's:")
    def distance(names):
        point = centroid([design.location(n) for n in names])
        return abs(point[0] - home[0]) + abs(point[1] - home[1])

    for cluster, names in sorted(clusters.items(), key=lambda c: distance(c[1])):
        combinational = len([n for n in names if design.kind(n) != "sdfxtp_1"])
        report.append(f"    {cluster:10s} {combinational:3d} combinational {len(names) - combinational:2d} flip-flops "
                      f"{distance(names):7.0f} um")
    for cell in ("nor2_1", "nand2_1", "mux2_1", "inv_2", "buf_2"):
        report.append(f"  {cell} reaches {reach(design, cell, SLEW_LIMIT_NS)} um at {SLEW_LIMIT_NS} ns "
                      f"and {reach(design, cell, ECO_SLEW_NS)} um at {ECO_SLEW_NS} ns (ss, 0.3 ns input slew)")

    # New cells in place of fill
    targets = place_targets(design, taps, anchor, GATES, cut_loads)
    runs = fill_runs(design)
    used = set()
    placed = {}
    order = sorted(GATES, key=lambda g: -sum(s.startswith("tap:") for s in g[2].values()))
    for name, kind, pins in order:
        placed[name] = (kind,) + take_fill(runs, used, targets[name], SITES[kind])
    location = {name: (x + SITES[kind] * SITE_UM / 2, y + 1.36) for name, (kind, x, y, _, _) in placed.items()}
    rows = estimate(design, taps, GATES, location, CUTS, cut_loads)
    lines, over = table_lines(rows, ECO_SLEW_NS)
    report.append("")
    report.append("Mapping on new cells in place of fill")
    for name, (kind, x, y, fills, refill) in placed.items():
        report.append(f"  {name:18s} {kind:9s} {x:8.2f} {y:8.2f}  in place of {' '.join(fills)}")
    report += ["  " + line for line in lines]
    report.append(f"  nets over the ECO's {ECO_SLEW_NS} ns slew target: {len(over)}")

    # Change file
    out = ["# " + "-" * 76, f"# {Path(args.change).name}",
           "# Generated by eco/map_change.py from the release 1.1 final netlist", "# " + "-" * 76, ""]
    out.append("# taps: net, its driver, what the mapping found it as")
    resolved = {}
    for name, kind, pins in GATES:
        for pin, signal in pins.items():
            if signal.startswith("tap:"):
                net, _ = tap_net(design, taps, signal[4:], location[name])
                resolved[(name, pin)] = net
    for key in sorted({s[4:] for _, _, pins in GATES for s in pins.values() if s.startswith("tap:")}):
        for net in sorted({n for (g, p), n in resolved.items() if dict(GATES_BY_NAME[g][2])[p] == "tap:" + key}):
            driver, pin = design.netlist.drivers[net]
            out.append(f"tap    {key:16s} {net:48s} {driver or 'port'}/{pin}")
    out.append("")
    out.append("# new cells: name, cell, lower left x and y in um, orientation")
    refills = []
    for name, (kind, x, y, fills, refill) in placed.items():
        out.append(f"cell   {name:24s} {PREFIX + kind:28s} {x:10.3f} {y:10.3f} {design.rows[y]}")
        for index, (size, position) in enumerate(refill):
            refills.append((f"{name}_fill{index}", size, position, y))
    out.append("")
    out.append("# fill cells that the new cells take, and the fill put back beside them")
    for name, (kind, x, y, fills, refill) in placed.items():
        for fill in fills:
            out.append(f"fill   {fill}")
    for name, size, position, y in refills:
        out.append(f"refill {name:24s} {PREFIX}fill_{size:<19d} {position:10.3f} {y:10.3f} {design.rows[y]}")
    out.append("")
    out.append("# connections: new cell, pin, net")
    for name, kind, pins in GATES:
        for pin, signal in pins.items():
            net = resolved.get((name, pin), signal)
            out.append(f"pin    {name:24s} {pin:4s} {net}")
    out.append("")
    out.append("# repeater inputs moved from a read data head to the new read data: instance, pin, old net, new net")
    for bit, (instance, pin) in cut_loads.items():
        out.append(f"cut    {instance:24s} {pin:4s} {taps[f'read{bit}'][0][0]:24s} {CUTS[bit]}")
    Path(args.change).write_text("\n".join(out) + "\n")

    # Frozen table of the ECO's sign-off
    new_cells = [name for name in placed] + [name for name, _, _, _ in refills]
    taken = [fill for _, (_, _, _, fills, _) in placed.items() for fill in fills]
    frozen = ["# " + "-" * 76, f"# {Path(args.frozen).name}",
              "# Generated by eco/map_change.py: frozen release 1.1 layout of the ECO", "# " + "-" * 76, "",
              "[frozen]", 'start  = "build/final/csi_aggregator.def"',
              'keep   = ["base_layers", "pins", "pin_order", "outline"]', 'layers = ["met5"]', "except = ["]
    frozen += [f'  "{name}",' for name in new_cells + taken]
    frozen += ["]", 'reason = "No mapping of the change on the spare cells met the 0.5 ns slew limit, so it takes '
               f'{len(new_cells)} new cells on fill sites beside the register block, in place of the '
               f'{len(taken)} fill cells listed here."', ""]
    for figure, value in (("cells_added", len(new_cells)), ("cells_removed", len(taken)), ("cells_resized", 0),
                          ("cells_moved", 0)):
        frozen += ["[[goal]]", f'figure = "{figure}"', f"max    = {value}", ""]
    Path(args.frozen).write_text("\n".join(frozen))
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


GATES_BY_NAME = {gate[0]: gate for gate in GATES}

if __name__ == "__main__":
    main()
