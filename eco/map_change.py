#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# map_change.py
# Maps the READ_DROPPED change onto the spare cells
# ----------------------------------------------------------------------------
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import netlist as nl

PREFIX = "sky130_fd_sc_hd__"
SITE_UM = 0.46
ROW_UM = 2.72
WIRE_FF_PER_UM = 0.175
WIRE_DETOUR = 1.2
SLEW_LIMIT_NS = 0.5
ECO_SLEW_NS = 0.42
INPUT_SLEW_NS = 0.3
BUFFERS = ("buf_", "clkbuf_", "dlygate", "clkdlybuf", "dlymetal")
INVERTERS = ("inv_", "clkinv_", "bufinv_")
OUTPUTS = ("X", "Y", "Q")

ADDRESS = [f"u_parser.register_address[{bit}]" for bit in range(8)]
BANK_READ = "u_registers.bank_read_request"
STROBES = ["u_parser.word_valid", "u_parser.word_last", "u_parser.is_read", "u_parser.is_write"]
QUEUE_FULL = "u_registers.queue.occupied[3]"
WRITE_DATA2 = "u_parser.word_data[18]"
QUEUE_ENTRY_BITS = 47
QUEUE_DEPTH = 4
DROP_ADDRESS = 0x0B
IDENT_ADDRESS = 0x00
REQUEST_DROPPED_COUNTER = "u_registers.counters[13][0]"


# ----------------------------------------------------------------------------
# Netlist, placement and library
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, args):
        read_sites(args.lef)
        self.cells = nl.read_liberty(args.lib)
        self.netlist = nl.Netlist(args.netlist, self.cells)
        self.places = nl.read_placement(args.def_file)
        masters = {self.netlist.master(i) for i in self.netlist.instances}
        self.tables = nl.read_tables(args.lib, sorted(m for m in masters if m.startswith(PREFIX) and
                                                      self.has_arcs(m)))

    def has_arcs(self, master):
        cell = self.cells.get(master)
        return cell is not None and any(p.get("direction") == "output" for p in cell["pins"].values()) \
            and not any(word in master for word in ("conb", "fill", "tap", "decap", "diode"))

    def kind(self, instance):
        return self.netlist.master(instance)[len(PREFIX):]

    def location(self, instance):
        _, x, y, _ = self.places[instance]
        return x + cell_width(self.netlist.master(instance)) / 2, y + ROW_UM / 2

    def output_pin(self, instance):
        pins = self.cells[self.netlist.master(instance)]["pins"]
        outputs = [p for p in self.netlist.instances[instance][1] if pins.get(p, {}).get("direction") == "output"]
        return outputs[0] if len(outputs) == 1 else None

    def input_nets(self, instance):
        pins = self.cells[self.netlist.master(instance)]["pins"]
        return [n for p, n in self.netlist.instances[instance][1].items()
                if pins.get(p, {}).get("direction") == "input"]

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

    def pin_cap(self, instance, pin):
        master = self.netlist.master(instance)
        return 1000 * self.tables.get(master, {}).get("capacitance", {}).get(pin, 0.002)

    def copies(self, net, polarity=True, seen=None):
        """Nets that carry the same value through buffers and inverters, with their polarity."""
        if seen is None:
            seen = set()
        if net in seen:
            return []
        seen.add(net)
        result = [(net, polarity)]
        for instance, _ in self.netlist.loads.get(net, []):
            output = self.output_pin(instance)
            if output is None:
                continue
            if self.kind(instance).startswith(BUFFERS):
                result += self.copies(self.netlist.pin_net(instance, output), polarity, seen)
            elif self.kind(instance).startswith(INVERTERS):
                result += self.copies(self.netlist.pin_net(instance, output), not polarity, seen)
        return result

    def root(self, net):
        """The first net up a chain of buffers and inverters, and whether the chain inverts."""
        inverted = False
        while True:
            driver, _ = self.netlist.drivers.get(net, (None, None))
            if driver is None or not self.kind(driver).startswith(BUFFERS + INVERTERS):
                return net, inverted
            inverted ^= self.kind(driver).startswith(INVERTERS)
            net = self.input_nets(driver)[0]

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


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

def truth_table(variables, predicate):
    value = 0
    for row in range(1 << len(variables)):
        bits = {name: row >> index & 1 for index, name in enumerate(variables)}
        if predicate(bits):
            value |= 1 << row
    return value


def address_of(bits):
    return sum(bits[ADDRESS[b]] << b for b in range(8))


def find_taps(design):
    """Candidate nets of each tap, all of the wanted polarity, with what they were found as."""
    taps = {}

    # Strobes, by function of the parser's word state
    functions = design.functions(STROBES)
    strobes = {
        "read": (lambda b: b["u_parser.word_valid"] and b["u_parser.word_last"] and b["u_parser.is_read"],
                 "register read strobe (word valid, read, last word)"),
        "write": (lambda b: b["u_parser.word_valid"] and b["u_parser.word_last"] and b["u_parser.is_write"],
                  "register write strobe (word valid, write, last word)"),
    }
    for key, (predicate, text) in strobes.items():
        value = truth_table(STROBES, predicate)
        taps[key] = ([net for net, truth in functions.items() if truth == value], text)

    # Address decodes, by function of the address
    functions = design.functions(ADDRESS)
    decodes = {
        "drop_address_n": (lambda b: address_of(b) != DROP_ADDRESS, "address other than 0x0B (DROP_FLAGS)"),
        "ident_address_n": (lambda b: address_of(b) != IDENT_ADDRESS, "address other than 0x00 (IDENT)"),
    }
    for key, (predicate, text) in decodes.items():
        value = truth_table(ADDRESS, predicate)
        taps[key] = ([net for net, truth in functions.items() if truth == value], text)

    # Registers and their copies of the same polarity
    registers = {
        "full": (QUEUE_FULL, "status queue full, register or a copy"),
        "bank_read": (BANK_READ, "bank read under way, register or a copy"),
        "write_data2": (WRITE_DATA2, "write data bit 2, register or a copy"),
    }
    for key, (name, text) in registers.items():
        taps[key] = ([net for net, polarity in design.copies(name) if polarity], text)

    for bit in (0, 2):
        head, inverted, loads = read_data_head(design, bit)
        taps[f"read_data{bit}"] = ([head], f"read data bit {bit} into the status queue")
        taps[f"read_data{bit}_n"] = ([inverted], f"read data bit {bit} inverted, beside its gate")
        taps[f"read_data{bit}_n_loads"] = loads
    taps["clock"] = (clock_leaves(design), "leaf of the core clock tree with no clock gate above it")
    taps["reset"] = (reset_nets(design), "synchronized core reset at the clear pins of the register block")
    for key, value in taps.items():
        if not key.endswith("_loads") and not value[0]:
            raise SystemExit(f"map_change: no net found for {value[1]}")
    return taps


def read_data_head(design, bit):
    """The gate output that carries read data bit into every queue entry, its inverter's output and loads."""
    netlist = design.netlist
    shared = None
    for entry in range(QUEUE_DEPTH):
        name = f"u_registers.queue.entries[{entry * QUEUE_ENTRY_BITS + bit}]"
        flops = [i for i in netlist.instances if i.startswith(name + "$")]
        if len(flops) != 1:
            raise SystemExit(f"map_change: {len(flops)} flip-flops named {name}")
        gate, _ = design.root(netlist.pin_net(flops[0], "D"))
        gate = netlist.drivers[gate][0]
        roots = {design.root(net)[0] for net in design.input_nets(gate)}
        shared = roots if shared is None else shared & roots
    heads = [net for net in shared
             if f"u_bank_controller.bank_read_data[{bit}]" in (netlist.support(net, 64) or ())]
    if len(heads) != 1:
        raise SystemExit(f"map_change: read data bit {bit}: {len(heads)} nets reach every entry from the bank data")
    loads = netlist.loads[heads[0]]
    if len(loads) != 1 or not design.kind(loads[0][0]).startswith(INVERTERS):
        raise SystemExit(f"map_change: read data bit {bit}: {heads[0]} has loads other than one inverter")
    inverted = netlist.pin_net(loads[0][0], design.output_pin(loads[0][0]))
    return heads[0], inverted, list(netlist.loads[inverted])


def check_read_data(design, taps):
    """Random runs with the address held: the head reads IDENT and DROP_FLAGS as release 1.3 does."""
    full = (1 << 64) - 1
    ident = 0x43534902
    for bit, address, value in ((0, IDENT_ADDRESS, ident & 1), (2, DROP_ADDRESS, 0), (2, IDENT_ADDRESS, ident >> 2 & 1)):
        held = {ADDRESS[b]: address >> b & 1 for b in range(8)}
        held[BANK_READ] = 0
        result = nl.simulate(design.netlist, taps[f"read_data{bit}"][0][0], held, random.Random(address * 4 + bit))
        if result != (full if value else 0):
            raise SystemExit(f"map_change: read data bit {bit} at address {address:#04x} is not {value}")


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
            driver, _ = netlist.drivers.get(current, (None, None))
            if driver is None:
                break
            inputs = design.input_nets(driver)
            if "lclkp" in design.kind(driver) or len(inputs) != 1:
                gated = True
                break
            current = inputs[0]
        if not gated and current == "core_clk":
            leaves.append(net)
    return leaves


def reset_nets(design):
    """Nets on the clear pins of the register block's flops."""
    nets = set()
    for name, (master, pins) in design.netlist.instances.items():
        if name.startswith("u_registers.") and "RESET_B" in pins:
            nets.add(pins["RESET_B"])
    return sorted(nets)


# ----------------------------------------------------------------------------
# The change on spare cells
# ----------------------------------------------------------------------------

# name, spare cell, pins: "tap:KEY" is an existing net, any other name a new
# net. Pins left out stay on the low output of the spare's tie cell.
GATES = [
    ("full", "buf_8", {"A": "tap:full", "X": "full"}),
    ("write", "buf_8", {"A": "tap:write", "X": "write"}),
    ("event_n", "nand2_1", {"A": "tap:read", "B": "full", "Y": "event_n"}),
    ("write_select", "mux2_1", {"S": "tap:drop_address_n", "A0": "write", "X": "write_select"}),
    ("clear_n", "nand2_1", {"A": "write_select", "B": "tap:write_data2", "Y": "clear_n"}),
    ("keep_n", "nand2_1", {"A": "flag", "B": "clear_n", "Y": "keep_n"}),
    ("set", "nand2_1", {"A": "event_n", "B": "keep_n", "Y": "set"}),
    ("next", "mux2_1", {"S": "set", "A1": "tap:reset", "X": "next"}),
    ("flag", "sdfxtp_1", {"CLK": "tap:clock", "D": "next", "Q": "flag"}),
    ("read_select", "nor2_1", {"A": "tap:drop_address_n", "B": "tap:bank_read", "Y": "read_select"}),
    ("read_flag_n", "nand2_1", {"A": "read_select", "B": "flag", "Y": "read_flag_n"}),
    ("read_mask2", "mux2_1", {"S": "read_flag_n", "A1": "tap:read_data2_n", "X": "read_mask2"}),
    ("read_data2_n", "buf_8", {"A": "read_mask2", "X": "read_data2_n"}),
    ("ident_select", "nor2_1", {"A": "tap:ident_address_n", "B": "tap:bank_read", "Y": "ident_select"}),
    ("read_mask0", "mux2_1", {"S": "ident_select", "A0": "tap:read_data0_n", "X": "read_mask0"}),
    ("read_data0_n", "buf_8", {"A": "read_mask0", "X": "read_data0_n"}),
]
# The queue entries take each read data bit inverted, from an inverter
# beside the weak gate that makes it. Those inverters are tapped, and every
# load of theirs moves to the new read data.
CUTS = {"read_data0_n": "read_data0_n", "read_data2_n": "read_data2_n"}


def net_name(signal):
    return "eco_net_" + signal


def assign_spares(design, taps, cut_loads):
    """Each gate on a spare of its type: nearest the register block first, then improved by swaps and moves."""
    free = {}
    for name in design.places:
        if name.startswith("spare_") and not name.endswith("_tie"):
            free.setdefault(design.kind(name), []).append(name)
    home = centroid([design.location(n) for n in design.places if n.startswith("spare_registers_")])
    chosen = {}
    for name, kind, _ in GATES:
        options = free.get(kind, [])
        if not options:
            raise SystemExit(f"map_change: no spare {kind} left for {name}")
        spare = min(options, key=lambda s: distance(design.location(s), home))
        options.remove(spare)
        chosen[name] = spare

    def cost(assignment):
        rows = estimate(design, taps, assignment, cut_loads)
        total = 0.0
        for row in rows:
            total += 10 * max(0.0, row["slew"] - ECO_SLEW_NS) + row["added_um"] / 1000
        return total

    kinds = {name: kind for name, kind, _ in GATES}
    generator = random.Random(7)
    best = cost(chosen)
    for _ in range(2000):
        name = generator.choice(list(chosen))
        kind = kinds[name]
        trial = dict(chosen)
        others = [n for n in chosen if kinds[n] == kind and n != name]
        if free.get(kind) and (not others or generator.random() < 0.5):
            trial[name] = generator.choice(free[kind])
        elif others:
            other = generator.choice(others)
            trial[name], trial[other] = chosen[other], chosen[name]
        else:
            continue
        value = cost(trial)
        if value < best - 1e-9:
            if trial[name] in free.get(kind, []):
                free[kind].remove(trial[name])
                free[kind].append(chosen[name])
            chosen = trial
            best = value
    return chosen


# ----------------------------------------------------------------------------
# Estimates
# ----------------------------------------------------------------------------

def tap_choice(design, taps, key, point):
    """The candidate net of a tap with a pin nearest the point, and that distance."""
    best = None
    for net in taps[key][0]:
        for pin in design.pins(net):
            length = distance(pin, point)
            if best is None or length < best[0]:
                best = (length, net)
    return best[1], best[0]


def net_load(design, net, extra_points=(), extra_ff=0.0):
    """Wire length and load of a net from its pins' bounding box, with added pins."""
    points = design.pins(net) + list(extra_points)
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    length = (max(xs) - min(xs) + max(ys) - min(ys)) * WIRE_DETOUR
    pins = sum(design.pin_cap(i, p) for i, p in design.netlist.loads.get(net, []))
    return length, length * WIRE_FF_PER_UM + pins + extra_ff


def driver_slew(design, net, load_ff):
    driver, _ = design.netlist.drivers[net]
    master = design.netlist.master(driver)
    return nl.worst(design.tables, master, ["rise_transition", "fall_transition"], INPUT_SLEW_NS, load_ff / 1000)


def spare_pin_cap(design, spare, pin):
    return 1000 * design.tables[design.netlist.master(spare)]["capacitance"].get(pin, 0.002)


def estimate(design, taps, chosen, cut_loads):
    """Wire, load and slew at ss of every new net, and of every tapped net with its new branches."""
    location = {name: design.location(spare) for name, spare in chosen.items()}
    rows = []
    branches = {}
    for name, kind, pins in GATES:
        for pin, signal in pins.items():
            if signal.startswith("tap:") and pin not in OUTPUTS:
                net, length = tap_choice(design, taps, signal[4:], location[name])
                branches.setdefault(net, []).append((name, pin, length))
    for net, users in sorted(branches.items()):
        added = sum(length for _, _, length in users) * WIRE_DETOUR
        pins = sum(spare_pin_cap(design, chosen[name], pin) for name, pin, _ in users)
        _, before = net_load(design, net)
        after = before + added * WIRE_FF_PER_UM + pins
        driver, pin = design.netlist.drivers[net]
        rows.append({"kind": "tap", "net": net, "driver": f"{driver}/{pin} {design.kind(driver)}",
                     "users": ", ".join(f"{name}/{pin}" for name, pin, _ in users), "added_um": added,
                     "before_ff": before, "load_ff": after, "slew_before": driver_slew(design, net, before),
                     "slew": driver_slew(design, net, after)})
    for name, kind, pins in GATES:
        output = [(pin, signal) for pin, signal in pins.items() if pin in OUTPUTS][0]
        signal = output[1]
        users = [(n, p) for n, _, ps in GATES for p, s in ps.items() if s == signal and p not in OUTPUTS]
        points = [location[name]] + [location[n] for n, _ in users]
        load = sum(spare_pin_cap(design, chosen[n], p) for n, p in users)
        for instance, pin in cut_loads.get(signal, []):
            points.append(design.location(instance))
            load += design.pin_cap(instance, pin)
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        length = (max(xs) - min(xs) + max(ys) - min(ys)) * WIRE_DETOUR
        load += length * WIRE_FF_PER_UM
        master = design.netlist.master(chosen[name])
        rows.append({"kind": "new", "net": net_name(signal), "driver": f"{chosen[name]}/{output[0]} {kind}",
                     "users": ", ".join(f"{n}/{p}" for n, p in users + cut_loads.get(signal, [])),
                     "added_um": length, "before_ff": 0.0, "load_ff": load, "slew_before": 0.0,
                     "slew": nl.worst(design.tables, master, ["rise_transition", "fall_transition"],
                                      INPUT_SLEW_NS, load / 1000)})
    return rows


def count_text(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def cluster_count(design, cluster):
    counts = {}
    for name in design.places:
        if name.startswith(f"spare_{cluster}_") and not name.endswith("_tie"):
            counts[design.kind(name)] = counts.get(design.kind(name), 0) + 1
    return counts


def reach(design, cell, limit):
    """Wire length that the cell drives at the slew limit."""
    length = 0
    while nl.worst(design.tables, PREFIX + cell, ["rise_transition", "fall_transition"], INPUT_SLEW_NS,
                   (length * WIRE_FF_PER_UM + 5) / 1000) < limit:
        length += 10
    return length


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

def request_dropped_case(design, spares):
    """Driver of the request-dropped event, its nearest spare buffer and the slew of a tap from there."""
    netlist = design.netlist
    counter = [i for i in netlist.instances if i.startswith(REQUEST_DROPPED_COUNTER + "$")][0]
    gate = netlist.drivers[netlist.pin_net(counter, "D")][0]
    support = {}
    for net in design.input_nets(gate):
        if netlist.is_leaf(net):
            continue
        driver = netlist.drivers[net][0]
        for source in design.input_nets(driver):
            support.setdefault(source, 0)
            support[source] += 1
    event = max((n for n in support if n != netlist.pin_net(counter, "Q")), key=lambda n: support[n])
    event, _ = design.root(event)
    driver = netlist.drivers[event][0]
    point = design.location(driver)
    buffers = [s for s in spares if design.kind(s).startswith("buf_")]
    nearest = min(buffers, key=lambda s: distance(design.location(s), point))
    length = distance(design.location(nearest), point) * WIRE_DETOUR
    _, before = net_load(design, event)
    after = before + length * WIRE_FF_PER_UM + spare_pin_cap(design, nearest, "A")
    return (f"request-dropped event {event} from {driver} ({design.kind(driver)}) at "
            f"({point[0]:.0f}, {point[1]:.0f}) um: nearest spare buffer {nearest} "
            f"{distance(design.location(nearest), point):.0f} um away, slew {driver_slew(design, event, before):.3f} ns "
            f"before and {driver_slew(design, event, after):.3f} ns with the tap")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    design = Design(args)
    taps = find_taps(design)
    check_read_data(design, taps)
    cut_loads = {signal: taps[f"{key}_loads"] for key, signal in CUTS.items()}
    chosen = assign_spares(design, taps, cut_loads)
    rows = estimate(design, taps, chosen, cut_loads)
    location = {name: design.location(spare) for name, spare in chosen.items()}

    # Mapping record
    report = ["Taps (candidates found by query, the chosen net is the one nearest its gate)"]
    resolved = {}
    for name, kind, pins in GATES:
        for pin, signal in pins.items():
            if signal.startswith("tap:"):
                net, length = tap_choice(design, taps, signal[4:], location[name])
                resolved[(name, pin)] = net
                report.append(f"  {signal[4:]:16s} {net:36s} to {name}/{pin}, {length:6.1f} um "
                              f"({count_text(len(taps[signal[4:]][0]), 'candidate')}: {taps[signal[4:]][1]})")
    report.append("")
    report.append("Gates on spare cells, with the spare's centre in um")
    for name, kind, pins in GATES:
        x, y = location[name]
        report.append(f"  {name:14s} {kind:9s} {chosen[name]:28s} {x:8.1f} {y:8.1f}")
    report.append("")
    report.append(f"Registers cluster before the change: " + ", ".join(
        f"{count} {kind}" for kind, count in sorted(cluster_count(design, "registers").items())))
    used = [chosen[name] for name, _, _ in GATES]
    report.append(f"Spares taken: {len(used)}, of which {sum(s.startswith('spare_registers_') for s in used)} "
                  "in the registers cluster")
    report.append("")
    report.append(f"Nets at ss ({INPUT_SLEW_NS} ns input slew, {WIRE_FF_PER_UM} fF/um, detour {WIRE_DETOUR}); "
                  "a tap row gives its driver's slew before and after the new branches")
    report.append(f"  {'kind':4s} {'net':36s} {'driver':44s} {'wire_um':>8s} {'load_ff':>8s} {'was_ff':>7s} "
                  f"{'slew_ns':>8s} {'was_ns':>7s}  loads")
    over = []
    for row in rows:
        report.append(f"  {row['kind']:4s} {row['net']:36s} {row['driver']:44s} {row['added_um']:8.1f} "
                      f"{row['load_ff']:8.1f} {row['before_ff']:7.1f} {row['slew']:8.3f} {row['slew_before']:7.3f}  "
                      f"{row['users']}")
        if row["slew"] > ECO_SLEW_NS:
            over.append(row)
    report.append(f"  nets over the {ECO_SLEW_NS} ns planning slew: {len(over)}")
    for row in over:
        report.append(f"    {row['net']} {row['slew']:.3f} ns")
    report.append("")
    spares = [n for n in design.places if n.startswith("spare_") and not n.endswith("_tie")]
    report.append(request_dropped_case(design, spares))
    for cell in ("nor2_1", "nand2_1", "mux2_1", "inv_2", "buf_2", "buf_8"):
        report.append(f"{cell} reaches {reach(design, cell, ECO_SLEW_NS)} um at {ECO_SLEW_NS} ns "
                      f"and {reach(design, cell, SLEW_LIMIT_NS)} um at {SLEW_LIMIT_NS} ns "
                      f"(ss, {INPUT_SLEW_NS} ns input slew)")
    report.append("Slack is not estimated here: the ECO stage reports it from placement parasitics before it routes.")

    # Change file
    out = ["# " + "-" * 76, f"# {Path(args.change).name}",
           "# Generated by eco/map_change.py from the release 1.3 final netlist", "# " + "-" * 76, ""]
    out.append("# taps: key, net, its driver")
    for key in sorted({s[4:] for _, _, pins in GATES for s in pins.values() if s.startswith("tap:")}):
        for net in sorted({n for (g, p), n in resolved.items() if GATE_PINS[g][p] == "tap:" + key}):
            driver, pin = design.netlist.drivers[net]
            out.append(f"tap    {key:16s} {net:40s} {driver}/{pin}")
    out.append("")
    out.append("# spares taken: gate, spare, cell")
    for name, kind, _ in GATES:
        out.append(f"use    {name:16s} {chosen[name]:32s} {PREFIX + kind}")
    out.append("")
    out.append("# connections: spare, pin, net; the other pins stay on the spare's tie")
    for name, kind, pins in GATES:
        for pin, signal in pins.items():
            if signal.startswith("tap:"):
                net = resolved[(name, pin)]
            else:
                net = net_name(signal)
            out.append(f"pin    {chosen[name]:32s} {pin:4s} {net}")
    out.append("")
    out.append("# loads moved from a read data head to the new read data: instance, pin, old net, new net")
    for key, signal in CUTS.items():
        for instance, pin in cut_loads[signal]:
            out.append(f"cut    {instance:32s} {pin:4s} {taps[key][0][0]:16s} {net_name(signal)}")
    Path(args.change).write_text("\n".join(out) + "\n")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


GATE_PINS = {name: pins for name, _, pins in GATES}

if __name__ == "__main__":
    main()
