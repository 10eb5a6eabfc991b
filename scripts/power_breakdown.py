#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py  Workload power by unit, kind and register
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys
import time

CLOCK_PORTS = ["clk_mod", "clk_bb", "clk_scan"]
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
REPAIR_PREFIXES = ("rebuffer", "split", "wire", "place", "max_cap", "max_length", "load_slew",
                   "fanout", "input", "output", "repair", "buffer")
CHANNELS = 5
TOLERANCE = 0.005

KINDS = ["flip-flop", "latch", "scan lockup latch", "clock gate", "clock buffer", "SRAM macro",
         "hold buffer", "repair buffer", "other logic", "physical"]


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Sign-off instance power
# ----------------------------------------------------------------------------

def read_instances(path):
    power = {}
    with open_input(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != INSTANCE_COLUMNS:
            raise InputError(f"{path}: header is {header}, expected {INSTANCE_COLUMNS}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(INSTANCE_COLUMNS):
                raise InputError(f"{path}:{number}: {len(fields)} columns instead of {len(INSTANCE_COLUMNS)}")
            try:
                values = tuple(float(field) for field in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed figure in {line.strip()}")
            if fields[0] in power:
                raise InputError(f"{path}:{number}: instance {fields[0]} listed twice")
            power[fields[0]] = (fields[1],) + values
    if not power:
        raise InputError(f"{path}: no instances")
    return power


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


# ----------------------------------------------------------------------------
# Pin activity
# ----------------------------------------------------------------------------

# The file ends with the Tcl loop that applies the table, which is skipped.
def read_activity(path):
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open_input(path) as source:
        for number, line in enumerate(source, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if line.startswith("foreach "):
                break
            match = pattern.match(line)
            if not match:
                raise InputError(f"{path}:{number}: unparsed line: {line[:120]}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed figures: {line[:120]}")
    if not activity:
        raise InputError(f"{path}: no activity entries")
    return activity


def pin_activity(activity, name):
    if name not in activity:
        raise InputError(f"activity of {name} is missing")
    return activity[name]


# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"//.*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(path):
    with open_input(path) as source:
        for number, line in enumerate(source, 1):
            for token in TOKEN.findall(line):
                if not token.startswith(("//", "/*")):
                    yield token, number


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        self.pins = {}


def read_netlist(path):
    netlist = Netlist()
    stream = tokens(path)
    pending = []

    def take():
        if pending:
            return pending.pop()
        try:
            return next(stream)
        except StopIteration:
            raise InputError(f"{path}: unexpected end of file")

    def expect(text):
        token, number = take()
        if token != text:
            raise InputError(f"{path}:{number}: expected '{text}', found '{token}'")

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def bit_range():
        token, number = take()
        if token != "[":
            pending.append((token, number))
            return None
        high, _ = take()
        expect(":")
        low, _ = take()
        expect("]")
        return int(high), int(low)

    def expand(name):
        if name in netlist.ranges:
            high, low = netlist.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def reference():
        token, number = take()
        if token == "{":
            nets = []
            while True:
                nets.extend(reference())
                token, number = take()
                if token == "}":
                    return nets
                if token != ",":
                    raise InputError(f"{path}:{number}: expected ',' in concatenation, found '{token}'")
        if token == ")":
            pending.append((token, number))
            return []
        if "'" in token:
            return [None] * int(token.split("'")[0])
        if not re.match(r"\\|[A-Za-z_]", token):
            raise InputError(f"{path}:{number}: unparsed net '{token}'")
        name = name_of(token)
        following, line = take()
        if following == "[":
            bit, _ = take()
            closing, _ = take()
            if closing == ":":
                raise InputError(f"{path}:{number}: part select of {name} is not handled")
            if closing != "]":
                raise InputError(f"{path}:{line}: expected ']' after {name}[{bit}")
            return [f"{name}[{bit}]"]
        pending.append((following, line))
        return expand(name)

    # Module header
    token, number = take()
    if token != "module":
        raise InputError(f"{path}:{number}: expected 'module', found '{token}'")
    netlist.module, _ = take()
    expect("(")
    while True:
        token, number = take()
        if token == ")":
            break
    expect(";")

    # Statements
    while True:
        token, number = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            span = bit_range()
            while True:
                name, line = take()
                name = name_of(name)
                if span:
                    netlist.ranges[name] = span
                if token != "wire":
                    for net in expand(name):
                        netlist.ports[net] = token
                separator, line = take()
                if separator == ";":
                    break
                if separator != ",":
                    raise InputError(f"{path}:{line}: expected ',' or ';' in declaration, "
                                     f"found '{separator}'")
            continue
        if token in ("assign", "module", "reg", "always", "initial"):
            raise InputError(f"{path}:{number}: '{token}' statement is not handled in a flat netlist")
        if not re.match(r"[A-Za-z_]", token):
            raise InputError(f"{path}:{number}: unparsed statement at '{token}'")
        cell = token
        instance, line = take()
        instance = name_of(instance)
        if instance in netlist.cells:
            raise InputError(f"{path}:{line}: instance {instance} declared twice")
        expect("(")
        connections = {}
        while True:
            token, line = take()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                raise InputError(f"{path}:{line}: positional connections of {instance} are not handled")
            pin, _ = take()
            expect("(")
            nets = reference()
            expect(")")
            if len(nets) > 1:
                width = len(nets)
                for index, net in enumerate(nets):
                    connections[f"{pin}[{width - 1 - index}]"] = net
            elif nets:
                connections[pin] = nets[0]
        expect(";")
        netlist.cells[instance] = cell
        netlist.pins[instance] = connections
    if not netlist.cells:
        raise InputError(f"{path}: no instances")
    try:
        token, number = next(stream)
        raise InputError(f"{path}:{number}: more than one module, the netlist is not flat")
    except StopIteration:
        pass
    return netlist


# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------

def base_name(cell):
    return re.sub(r"_\d+$", "", cell[len("sg13g2_"):]) if cell.startswith("sg13g2_") else cell


# Library class by cell name
def cell_class(cell):
    base = base_name(cell)
    if cell.startswith("RM_"):
        return "sram"
    if not cell.startswith("sg13g2_"):
        raise InputError(f"cell {cell} is neither a standard cell nor an SRAM macro")
    if re.match(r"(fill|decap|tap|antenna)", base):
        return "physical"
    if re.match(r"s?df", base):
        return "flop"
    if re.match(r"dlygate", base):
        return "delay"
    if re.match(r"dl", base):
        return "latch"
    if re.match(r"s?lgcp", base):
        return "gate"
    if re.match(r"(clk)?buf", base):
        return "buffer"
    if re.match(r"(clk)?inv", base):
        return "inverter"
    if re.match(r"mux2", base):
        return "mux"
    return "logic"


def is_output(pin):
    return pin in OUTPUT_PINS or re.match(r"[AB]_DOUT", pin) is not None


def is_clock_pin(kind, pin):
    if kind in ("flop", "gate"):
        return pin == "CLK"
    if kind == "latch":
        return pin in ("GATE", "GATE_N")
    if kind == "sram":
        return pin.endswith("CLK")
    return False


# ----------------------------------------------------------------------------
# Units by hierarchical name
# ----------------------------------------------------------------------------

CHANNEL = r"g_channel\[(\d+)\]\.u_channel\."
MEMORY = r"u_channel_mem\[(\d+)\]\."

CHANNEL_UNITS = [
    ("capture",                 CHANNEL + r"u_capture\."),
    ("prbs",                    CHANNEL + r"u_prbs\."),
    ("recombine",               CHANNEL + r"u_recombine\."),
    ("correlator weights",      CHANNEL + r"u_correlator\.(weight\[|u_weight_gate\.)"),
    ("correlator accumulators", CHANNEL + r"u_correlator\.(accumulator\[|count\[|aligned_q)"),
    ("cic",                     CHANNEL + r"u_cic\."),
    ("level",                   CHANNEL + r"u_level\."),
    ("halfband tap lines",      CHANNEL + r"u_halfband\.((odd_line|even_line)\[|u_odd_gate\.|u_even_gate\.)"),
    ("halfband pipeline",       CHANNEL + r"u_halfband\.(pair|center|partial)\["),
    ("delay line",              MEMORY + r"u_delay\."),
    ("capture memory",          MEMORY + r"u_capture\."),
    ("channel registers",       CHANNEL + r"(sample\[|sample_valid|u_bank_gate\.|u_channel_gate\.)"),
]

TOP_UNITS = [
    ("packer",                  r"u_packer\."),
    ("fifo",                    r"u_fifo\."),
    ("link mod",                r"u_link_mod\."),
    ("link bb",                 r"u_link_bb\."),
    ("registers",               r"u_registers\."),
    ("reset synchronizers",     r"u_\w+_rst_sync\."),
    ("clock muxes",             r"u_clk_\w+_mux\."),
    ("top-level registers",     r"[^.$]+\$"),
]

CHANNEL_PATTERNS = [(unit, re.compile(pattern)) for unit, pattern in CHANNEL_UNITS]
TOP_PATTERNS = [(unit, re.compile(pattern)) for unit, pattern in TOP_UNITS]
UNIT_ORDER = [unit for unit, _ in CHANNEL_UNITS] + [unit for unit, _ in TOP_UNITS] + ["scan", "spare cells"]

# Spare cells for metal-only changes, which drive nothing
SPARE = re.compile(r"spare_\d+_")


def hierarchical(instance):
    return "." in instance or "$" in instance or "[" in instance


def unit_of_name(instance):
    for unit, pattern in CHANNEL_PATTERNS + TOP_PATTERNS:
        if pattern.match(instance):
            return unit
    return None


def group_of(instance):
    name = instance.split("$")[0]
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"(\[\*\])+$", "", name)


def register_of(instance):
    return re.sub(r"(\[\d+\])+$", "", instance.split("$")[0])


def prefix_of(instance):
    parts = instance.split("$")[0].split(".")
    return ".".join(parts[:-1]) if len(parts) > 1 else parts[0]


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Graph:
    def __init__(self, netlist):
        self.names = list(netlist.cells)
        self.index = {name: number for number, name in enumerate(self.names)}
        self.cells = [netlist.cells[name] for name in self.names]
        self.classes = [cell_class(cell) for cell in self.cells]
        self.outputs = [[] for _ in self.names]
        self.inputs = [[] for _ in self.names]
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for number, name in enumerate(self.names):
            for pin, net in netlist.pins[name].items():
                if net is None:
                    continue
                if is_output(pin):
                    if net in self.driver:
                        raise InputError(f"net {net} has two drivers")
                    self.driver[net] = (number, pin)
                    self.outputs[number].append(net)
                else:
                    self.loads[net].append((number, pin))
                    self.inputs[number].append((pin, net))
        self.ports = netlist.ports


# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

def trace_clocks(graph, activity):
    tree = {}
    sinks = {}
    gating = {}
    stray = collections.Counter()
    for port in CLOCK_PORTS:
        if graph.ports.get(port) != "input":
            raise InputError(f"clock port {port} is not an input of the netlist")
        queue = collections.deque([(port, None)])
        while queue:
            net, gate = queue.popleft()
            for cell, pin in graph.loads.get(net, []):
                kind = graph.classes[cell]
                name = graph.names[cell]

                # Register, latch and SRAM clock pins
                if is_clock_pin(kind, pin) and kind != "gate":
                    clocks = sinks.setdefault(cell, [])
                    if port not in clocks:
                        clocks.append(port)
                    if gate is not None:
                        gating[cell] = gate
                    continue

                # A clock mux is followed only from the input that its select
                # activity picks, so the test clock stops at the mux in the
                # functional workload.
                if kind == "mux" and pin in ("A0", "A1"):
                    select = pin_activity(activity, f"{name}.S")[1]
                    if pin != ("A1" if select > 0.5 else "A0"):
                        continue
                elif not ((kind == "gate" and pin == "CLK")
                          or (kind in ("buffer", "inverter") and pin == "A")):
                    stray[port] += 1
                    continue

                # Buffers, inverters, muxes and clock gates
                if cell in tree:
                    continue
                tree[cell] = port
                following = cell if kind == "gate" else gate
                for output in graph.outputs[cell]:
                    queue.append((output, following))
    return tree, sinks, gating, stray


# Half the toggle rate of the clock port
def clock_frequency(activity, port):
    toggles = pin_activity(activity, port)[0]
    if toggles <= 0:
        raise InputError(f"clock {port} has no activity")
    return toggles / 2.0


# ----------------------------------------------------------------------------
# Kind of each instance
# ----------------------------------------------------------------------------

# Latch feeding scan inputs only
def lockup_latch(graph, cell):
    queue = list(graph.outputs[cell])
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if graph.ports.get(net) == "output":
            if not net.startswith("scan_out"):
                return False
        for load, pin in graph.loads.get(net, []):
            if graph.classes[load] == "buffer":
                queue.extend(graph.outputs[load])
            elif pin != "SCD":
                return False
    return True


def classify(graph, tree):
    kinds = []
    for cell, kind in enumerate(graph.classes):
        name = graph.names[cell]
        if kind == "physical":
            kinds.append("physical")
        elif kind == "sram":
            kinds.append("SRAM macro")
        elif kind == "flop":
            kinds.append("flip-flop")
        elif kind == "latch":
            kinds.append("scan lockup latch" if lockup_latch(graph, cell) else "latch")
        elif kind == "gate":
            kinds.append("clock gate")
        elif cell in tree:
            kinds.append("clock buffer")

        # Delay cells or hold repair names
        elif kind == "delay" or re.match(r"hold\d", name):
            kinds.append("hold buffer")

        # Buffers off the clock, inverters by repair name
        elif kind == "buffer" or (kind == "inverter" and name.startswith(REPAIR_PREFIXES)):
            kinds.append("repair buffer")
        else:
            kinds.append("other logic")
    return kinds


# ----------------------------------------------------------------------------
# Units of flat-named cells
# ----------------------------------------------------------------------------

# Endpoints of the forward walk are the data inputs of registers, clock gates
# and SRAMs. Scan, reset and clock pins are left out, so the scan-enable and
# reset trees and the scan-chain hold buffers fall through to the backward
# walk and land on the registers or ports that drive them.
def data_pin(kind, pin):
    if kind in ("flop", "latch"):
        return pin == "D"
    if kind == "gate":
        return pin == "GATE"
    if kind == "sram":
        return not pin.endswith("CLK")
    return False


# Unit with most registers, ties to the earlier unit
def majority(units, reached):
    votes = collections.Counter(units[register] for register in reached if units[register])
    if not votes:
        return None
    best = max(votes.values())
    for unit in UNIT_ORDER:
        if votes.get(unit) == best:
            return unit
    return None


def forward_walk(graph, walkable, units):
    successors = {}
    direct = {}
    pending = {}
    for cell in walkable:
        following = set()
        reached = set()
        for net in graph.outputs[cell]:
            for load, pin in graph.loads.get(net, []):
                if load in walkable:
                    following.add(load)
                elif data_pin(graph.classes[load], pin) and units[load]:
                    reached.add(load)
        successors[cell] = following
        direct[cell] = reached
        pending[cell] = len(following)

    # Reverse topological order
    predecessors = collections.defaultdict(list)
    for cell, following in successors.items():
        for load in following:
            predecessors[load].append(cell)
    ready = [cell for cell in walkable if pending[cell] == 0]
    reach = {}
    decided = {}
    while ready:
        cell = ready.pop()
        following = successors[cell]
        if not following:
            reached = direct[cell]
        elif len(following) == 1 and not direct[cell]:
            reached = reach[next(iter(following))]
        else:
            reached = set(direct[cell])
            for load in following:
                reached |= reach[load]
        reach[cell] = reached
        decided[cell] = majority(units, reached)
        for driver in predecessors[cell]:
            pending[driver] -= 1
            if pending[driver] == 0:
                ready.append(driver)
    looped = [cell for cell in walkable if cell not in reach]
    return decided, looped


def backward_walk(graph, walkable, units, cell):
    registers = set()
    ports = set()
    stack = [cell]
    seen = {cell}
    while stack:
        current = stack.pop()
        for pin, net in graph.inputs[current]:
            if net in graph.ports:
                ports.add(net)
                continue
            if net not in graph.driver:
                continue
            source = graph.driver[net][0]
            if source in walkable:
                if source not in seen:
                    seen.add(source)
                    stack.append(source)
            elif units[source]:
                registers.add(source)
    unit = majority(units, registers)

    # Scan ports only
    if unit is None and any(port.startswith("scan") for port in ports):
        unit = "scan"
    return unit


# ----------------------------------------------------------------------------
# Register enables
# ----------------------------------------------------------------------------

# An enable is named only for registers that synthesis mapped with a load
# enable ($_DFFE_ in the name), and only where exactly one single-bit register
# reaches the D pin of every flop within two logic levels. Buffers and
# inverters do not count as levels, so that repair buffering does not hide it.
def enable_sources(graph, cell, levels=2):
    found = set()
    stack = [(net, 0) for pin, net in graph.inputs[cell] if pin == "D"]
    seen = set()
    while stack:
        net, level = stack.pop()
        if (net, level) in seen or net not in graph.driver:
            continue
        seen.add((net, level))
        source = graph.driver[net][0]
        kind = graph.classes[source]
        if kind == "flop":
            if register_of(graph.names[source]) == graph.names[source].split("$")[0]:
                found.add(source)
            continue
        if kind in ("latch", "sram", "gate", "physical"):
            continue
        following = level if kind in ("buffer", "inverter", "delay") else level + 1
        if following <= levels:
            stack.extend((input_net, following) for _, input_net in graph.inputs[source])
    return found


def find_enables(graph, kinds):
    registers = collections.defaultdict(list)
    for cell, name in enumerate(graph.names):
        if kinds[cell] == "flip-flop":
            registers[register_of(name)].append(cell)
    enables = {}
    for register, members in registers.items():
        if len(members) < 2 or not all("$_DFFE_" in graph.names[cell] for cell in members):
            continue
        common = None
        for cell in members:
            sources = enable_sources(graph, cell)
            common = sources if common is None else common & sources
            if not common:
                break
        if common and len(common) == 1:
            enables[register] = next(iter(common))
    return enables


# ----------------------------------------------------------------------------
# Breakdown
# ----------------------------------------------------------------------------

def breakdown(arguments):
    started = time.time()
    power = read_instances(arguments.instances)
    activity = read_activity(arguments.activity)
    netlist = read_netlist(arguments.netlist)
    graph = Graph(netlist)

    # Netlist against the power table
    missing = [name for name in graph.names if name not in power]
    if missing:
        raise InputError(f"{len(missing)} netlist instances have no power row, e.g. {missing[0]}")
    extra = [name for name, row in power.items()
             if name not in graph.index and cell_class(row[0]) != "physical"]
    if extra:
        raise InputError(f"{len(extra)} power rows are not netlist instances, e.g. {extra[0]}")
    for name, cell in zip(graph.names, graph.cells):
        if power[name][0] != cell:
            raise InputError(f"{name} is {cell} in the netlist and {power[name][0]} in the power table")

    tree, sinks, gating, stray = trace_clocks(graph, activity)
    kinds = classify(graph, tree)

    # Units of named cells
    units = [None] * len(graph.names)
    unplaced = collections.Counter()
    for cell, name in enumerate(graph.names):
        if cell in tree and graph.classes[cell] != "gate":
            continue
        if kinds[cell] == "scan lockup latch":
            units[cell] = "scan"
        elif SPARE.match(name):
            units[cell] = "spare cells"
        elif hierarchical(name) or graph.classes[cell] in ("flop", "latch", "gate", "sram"):
            units[cell] = unit_of_name(name)
            if units[cell] is None:
                unplaced[prefix_of(name)] += 1

    # Units of flat-named cells
    walkable = {cell for cell, name in enumerate(graph.names)
                if units[cell] is None and cell not in tree and not hierarchical(name)
                and graph.classes[cell] not in ("flop", "latch", "gate", "sram", "physical")}
    decided, looped = forward_walk(graph, walkable, units)
    if looped:
        raise InputError(f"{len(looped)} cells sit on combinational loops, e.g. {graph.names[looped[0]]}")
    fallback = 0
    for cell in sorted(walkable):
        unit = decided[cell]
        if unit is None:
            unit = backward_walk(graph, walkable, units, cell)
            fallback += 1
        units[cell] = unit

    # Areas of the unit table
    areas = []
    for cell in range(len(graph.names)):
        if cell in tree:
            areas.append(f"clock tree {tree[cell]}")
        elif kinds[cell] == "physical":
            areas.append("physical")
        else:
            areas.append(units[cell] or "unassigned")

    result = {
        "power": power,
        "graph": graph,
        "activity": activity,
        "tree": tree,
        "sinks": sinks,
        "gating": gating,
        "stray": stray,
        "kinds": kinds,
        "units": units,
        "areas": areas,
        "unplaced": unplaced,
        "fallback": fallback,
        "enables": find_enables(graph, kinds),
        "seconds": 0.0,
    }
    result["tables"] = build_tables(result)
    result["seconds"] = time.time() - started
    return result


def milliwatts(row):
    return [value * 1000.0 for value in row[1:5]]


def add(total, values):
    for index, value in enumerate(values):
        total[index] += value


def build_tables(result):
    power = result["power"]
    graph = result["graph"]
    kinds = result["kinds"]
    areas = result["areas"]
    tables = {}

    # Totals by kind
    by_kind = {kind: [0, [0.0] * 4] for kind in KINDS}
    for name, row in power.items():
        if name in graph.index:
            kind = kinds[graph.index[name]]
        else:
            kind = "physical"
        by_kind[kind][0] += 1
        add(by_kind[kind][1], milliwatts(row))
    total = [0.0] * 4
    for count, values in by_kind.values():
        add(total, values)
    tables["kinds"] = [(kind, count, values) for kind, (count, values) in by_kind.items() if count]
    tables["total"] = total

    # Units
    area_order = UNIT_ORDER + [f"clock tree {port}" for port in CLOCK_PORTS] + ["unassigned", "physical"]
    by_area = {area: [0, 0.0, [0.0] * 4] for area in area_order}
    for name, row in power.items():
        cell = graph.index.get(name)
        area = areas[cell] if cell is not None else "physical"
        entry = by_area[area]
        values = milliwatts(row)
        if cell is not None and kinds[cell] == "flip-flop":
            entry[0] += 1
            entry[1] += values[3]
        add(entry[2], values)
    tables["units"] = [(area, *by_area[area]) for area in area_order
                       if any(by_area[area][2]) or by_area[area][0]]

    # A dual-port SRAM on two clocks gets a clock row of its own, because its
    # power cannot be split between the ports.
    clocks = collections.OrderedDict()
    for port in CLOCK_PORTS:
        clocks[port] = [[0, 0.0] for _ in range(4)]
    for cell, port in result["tree"].items():
        target = clocks[port][1 if graph.classes[cell] == "gate" else 0]
        target[0] += 1
        target[1] += power[graph.names[cell]][4] * 1000.0
    for cell, ports in result["sinks"].items():
        label = " and ".join(ports)
        if label not in clocks:
            clocks[label] = [[0, 0.0] for _ in range(4)]
        target = clocks[label][3 if graph.classes[cell] == "sram" else 2]
        target[0] += 1
        target[1] += power[graph.names[cell]][4] * 1000.0
    tables["clocks"] = [(label, *entries) for label, entries in clocks.items()]

    # SRAM macros
    macros = collections.OrderedDict()
    for cell, name in enumerate(graph.names):
        if graph.classes[cell] != "sram":
            continue
        entry = macros.setdefault(graph.cells[cell], [0, [0.0] * 4])
        entry[0] += 1
        add(entry[1], milliwatts(power[name]))
    tables["macros"] = sorted(macros.items())

    # Register groups
    frequency = {port: clock_frequency(result["activity"], port) for port in CLOCK_PORTS}
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, set(), [], {}])
    for cell, name in enumerate(graph.names):
        if kinds[cell] != "flip-flop":
            continue
        if cell not in result["sinks"]:
            raise InputError(f"flip-flop {name} is reached by no clock port")
        port = result["sinks"][cell][0]
        toggles = pin_activity(result["activity"], f"{name}.Q")[0]
        entry = groups[group_of(name)]
        entry[0] += 1
        entry[1] += power[name][4] * 1000.0
        entry[2] += toggles / frequency[port]
        entry[3].add(port)
        gate = result["gating"].get(cell)
        entry[4].append(None if gate is None else
                        pin_activity(result["activity"], f"{graph.names[gate]}.GATE")[1])
        entry[5].setdefault(register_of(name), result["enables"].get(register_of(name)))
    rows = []
    for group, (count, milliwatt, share, ports, duties, enables) in groups.items():
        duty = None
        if all(value is not None for value in duties):
            duty = sum(duties) / len(duties)
        enable = None
        names = {group_of(graph.names[cell]) for cell in enables.values() if cell is not None}
        if len(names) == 1 and None not in enables.values():
            enable_duty = [pin_activity(result["activity"], f"{graph.names[cell]}.Q")[1]
                           for cell in set(enables.values())]
            enable = (names.pop(), sum(enable_duty) / len(enable_duty))
        rows.append((group, "/".join(sorted(ports)), count, milliwatt, share / count, duty, enable))
    rows.sort(key=lambda row: -row[3])
    tables["groups"] = rows
    tables["frequency"] = frequency
    return tables


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def rst_table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        text = []
        for column, value in enumerate(row):
            text.append(value.ljust(widths[column]) if column == 0 else value.rjust(widths[column]))
        lines.append("  ".join(text).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def figure(value, digits=2):
    return f"{value:.{digits}f}"


TSV_COLUMNS = ["table", "name", "clock", "cells", "flops", "internal_mw", "switching_mw",
               "leakage_mw", "total_mw", "per_item_mw", "load_share", "gate_duty",
               "enable", "enable_duty"]


def tsv_line(table, name, **fields):
    fields.update(table=table, name=name)
    values = fields.pop("values", None)
    if values:
        for column, value in zip(TSV_COLUMNS[5:9], values):
            fields[column] = value
    text = []
    for column in TSV_COLUMNS:
        value = fields.get(column)
        text.append("" if value is None else f"{value:.6f}" if isinstance(value, float) else str(value))
    return "\t".join(text)


def write_reports(result, arguments):
    channels = arguments.channels
    tables = result["tables"]
    total = tables["total"]
    text = []
    tsv = ["\t".join(TSV_COLUMNS)]

    # Kinds
    rows = []
    for kind, count, values in tables["kinds"]:
        rows.append([kind, count] + [figure(value) for value in values])
        tsv.append(tsv_line("kind", kind, cells=count, values=values))
    cells = sum(count for _, count, _ in tables["kinds"])
    rows.append(["total", cells] + [figure(value) for value in total])
    tsv.append(tsv_line("kind", "total", cells=cells, values=total))
    text += ["The workload power of every instance is summed by cell kind (mW).", "",
             rst_table(["Kind", "Cells", "Internal", "Switching", "Leakage", "Total"], rows), ""]

    # Units
    rows = []
    for area, flops, flop_power, values in tables["units"]:
        per_channel = values[3] / channels if area in dict(CHANNEL_UNITS) else None
        rows.append([area, flops, figure(flop_power), figure(values[3] - flop_power)]
                    + [figure(value) for value in values]
                    + [figure(per_channel) if per_channel is not None else ""])
        tsv.append(tsv_line("unit", area, flops=flops, values=values, per_item_mw=per_channel))
    count = {2: "two", 3: "three", 4: "four", 5: "five"}.get(channels, str(channels))
    text += [f"Channel units are summed over the {count} channels, and every combinational cell is "
             "counted with the unit whose registers it feeds (mW).", "",
             rst_table(["Unit", "Flops", "Flops mW", "Logic mW", "Internal", "Switching",
                        "Leakage", "Total", "Per channel"], rows), ""]

    # Clock trees
    rows = []
    for label, buffers, gates, registers, macros in tables["clocks"]:
        rows.append([label, buffers[0], figure(buffers[1]), gates[0], figure(gates[1]),
                     registers[0], figure(registers[1]), macros[0], figure(macros[1])])
        tsv.append(tsv_line("clock tree", label, clock=label, cells=buffers[0] + gates[0],
                            total_mw=buffers[1] + gates[1]))
        tsv.append(tsv_line("clock sinks", label, clock=label, cells=registers[0] + macros[0],
                            flops=registers[0], total_mw=registers[1] + macros[1]))
    text += ["Each clock tree is split into its buffers and multiplexers, its clock gates and "
             "the registers and SRAMs that it clocks (mW).", "",
             rst_table(["Clock", "Buffers", "Buffers mW", "Gates", "Gates mW", "Registers",
                        "Registers mW", "SRAMs", "SRAMs mW"], rows), ""]

    # SRAM macros
    rows = []
    for macro, (count, values) in tables["macros"]:
        rows.append([macro, count] + [figure(value) for value in values] + [figure(values[3] / count)])
        tsv.append(tsv_line("sram", macro, cells=count, values=values, per_item_mw=values[3] / count))
    text += ["The SRAM macros are summed by type (mW).", "",
             rst_table(["Macro", "Count", "Internal", "Switching", "Leakage", "Total",
                        "Per macro"], rows), ""]

    # Register groups
    rows = []
    for group, clock, count, milliwatt, share, duty, enable in tables["groups"]:
        rows.append([group, clock, count, figure(milliwatt), figure(milliwatt / count * 1000.0, 1),
                     figure(share, 3), figure(duty, 3) if duty is not None else "",
                     enable[0] if enable else "", figure(enable[1], 3) if enable else ""])
        tsv.append(tsv_line("register", group, clock=clock, flops=count, total_mw=milliwatt,
                            per_item_mw=milliwatt / count, load_share=share, gate_duty=duty,
                            enable=enable[0] if enable else None,
                            enable_duty=enable[1] if enable else None))
    text += ["Registers are sorted by power, and the load share (Q toggles per clock cycle) is a "
             "lower bound of the share of cycles in which a flop takes a new value.", "",
             rst_table(["Register", "Clock", "Flops", "mW", "uW per flop", "Load share",
                        "Gate duty", "Enable", "Enable duty"], rows), ""]

    with open(arguments.out, "w") as report:
        report.write("\n".join(text))
    if arguments.tsv:
        with open(arguments.tsv, "w") as table:
            table.write("\n".join(tsv) + "\n")


def print_summary(result, top):
    tables = result["tables"]
    total = tables["total"]
    print(f"total {total[3]:.2f} mW (internal {total[0]:.2f}, switching {total[1]:.2f}, "
          f"leakage {total[2]:.3f})")
    print("clocks: " + ", ".join(f"{port} {frequency / 1e6:.3f} MHz"
                                 for port, frequency in tables["frequency"].items()))

    print(f"\n{'kind':<20}{'cells':>8}{'internal':>10}{'switching':>11}{'leakage':>9}{'total':>9}")
    for kind, count, values in tables["kinds"]:
        print(f"{kind:<20}{count:>8}{values[0]:>10.2f}{values[1]:>11.2f}{values[2]:>9.3f}{values[3]:>9.2f}")

    print(f"\n{'clock':<20}{'buffers':>8}{'mW':>8}{'gates':>7}{'mW':>7}{'registers':>10}{'mW':>9}"
          f"{'SRAMs':>7}{'mW':>7}")
    for label, buffers, gates, registers, macros in tables["clocks"]:
        print(f"{label:<20}{buffers[0]:>8}{buffers[1]:>8.2f}{gates[0]:>7}{gates[1]:>7.2f}"
              f"{registers[0]:>10}{registers[1]:>9.2f}{macros[0]:>7}{macros[1]:>7.2f}")

    print(f"\n{'unit':<26}{'flops':>7}{'mW':>9}")
    for area, flops, _, values in tables["units"]:
        print(f"{area:<26}{flops:>7}{values[3]:>9.2f}")

    print(f"\n{'register':<48}{'flops':>6}{'mW':>8}{'uW/flop':>9}{'load':>7}{'gate':>7}  enable")
    for group, clock, count, milliwatt, share, duty, enable in tables["groups"][:top]:
        gate = f"{duty:.3f}" if duty is not None else ""
        named = f"{enable[0]} {enable[1]:.3f}" if enable else ""
        print(f"{group:<48}{count:>6}{milliwatt:>8.2f}{milliwatt / count * 1000:>9.1f}"
              f"{share:>7.3f}{gate:>7}  {named}".rstrip())

    unassigned = {area: values[3] for area, _, _, values in tables["units"]}.get("unassigned", 0.0)
    print(f"\nunassigned {unassigned:.3f} mW, {result['fallback']} cells placed by their drivers")
    if result["stray"]:
        print("clock nets reaching logic pins: " + ", ".join(
            f"{port} {count}" for port, count in result["stray"].items()))
    if result["unplaced"]:
        print("unplaced name prefixes: " + ", ".join(
            f"{prefix} ({count})" for prefix, count in result["unplaced"].most_common()))
    else:
        print("every hierarchical name was placed in a unit")
    print(f"runtime {result['seconds']:.1f} s")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Workload power by unit, kind and register group")
    parser.add_argument("--instances", required=True, help="per-instance power table (TSV)")
    parser.add_argument("--activity", required=True, help="pin activity (Tcl)")
    parser.add_argument("--netlist", required=True, help="flat gate-level netlist")
    parser.add_argument("--out", required=True, help="reStructuredText tables")
    parser.add_argument("--tsv", help="the same rows as TSV")
    parser.add_argument("--check-total", type=float, metavar="MW", help="expected total power in mW")
    parser.add_argument("--top", type=int, default=15, help="register groups in the summary")
    parser.add_argument("--channels", type=int, default=CHANNELS, help="channels of the block")
    arguments = parser.parse_args()

    try:
        result = breakdown(arguments)
    except InputError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    write_reports(result, arguments)
    print_summary(result, arguments.top)

    total = result["tables"]["total"][3]
    if arguments.check_total is not None:
        error = abs(total - arguments.check_total) / arguments.check_total
        if error > TOLERANCE:
            print(f"power_breakdown: total {total:.2f} mW differs from {arguments.check_total:.2f} mW "
                  f"by {error * 100:.2f} %", file=sys.stderr)
            return 1
        print(f"total matches {arguments.check_total:.2f} mW within {error * 100:.2f} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
