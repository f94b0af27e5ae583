#!/usr/bin/env python3
"""Power of a sign-off power run by group, unit, register load, clock tree and memory.

The tables rest on these assumptions. Each instance's power is the run's own,
without glitches. The clock tree is every buffer, inverter and clock gate
reached from clk_core, clk_cfg and tck, sequential cells are the other flops
and latches, and all else but the macros is combinational, as the sign-off
report groups them. Registers, macros and clock gates belong to the unit that
their name starts with, a register without one to "top" and spare_* cells to
"spares". Any other cell goes to the unit of most registers and macros (spares
left out) at the end of its forward cone through combinational cells, else of
its backward cone, and is unassigned when both cones are empty or tied. A
register's load fraction is its Q rate over its own clock rate (half its clock
pin's). It is a lower bound, because a load of an equal value is not seen, and
a stopped clock counts as never. The enable of a register that synthesis named
as enabled is the input ANDed with Q in the first mux or and-or cell before D,
through buffers, inverters and at most one further gate. Its duty is one minus
the time spent holding, which takes the enable to be the complement of that
input. Memory enables change at clock edges, so their duty is accesses per
cycle, and reads and writes are capped at the memory enable's duty. The
accesses that the function uses are the duty of a register given with --used.
"""
import argparse
import json
import re
import sys
import time
from collections import Counter, defaultdict

CLOCKS = ("clk_core", "clk_cfg", "tck")
TOLERANCE = 0.005
GROUP_FIGURES = (
    ("sequential", "sequential_power_mw"),
    ("clock tree", "clock_power_mw"),
    ("macros", "macro_power_mw"),
    ("combinational", "combinational_power_mw"),
)
BINS = ("never", "under 1%", "1-10%", "10-50%", "50% and over")
BIN_LIMITS = (0.01, 0.10, 0.50)
LARGEST_GROUPS = 40
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^(){}]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')
NETLIST_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][\w?]+)|(\d+)|(\S)")
UNIT_NAME = re.compile(r"^(u_\w+(?:\[\d+\])*)\.")
ENABLE_NAME = re.compile(r"\$_[A-Z]*E_")
SYNTHESIS_SUFFIX = re.compile(r"\$_\w+$")
PORT_ENABLE = re.compile(r"^(\w*?)MEN$")


def fail(message):
    sys.exit(f"power_report: {message}")


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_input(path) as source:
            text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
        stack = []
        cell = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, argument, closing, attribute, value = match.groups()
            if group:
                name = argument.strip().strip('"')
                stack.append((group, name))
                if group == "cell":
                    cell = cells.setdefault(name, {"directions": {}, "functions": {}, "clock_pins": set(),
                                                   "kind": "logic"})
                elif cell is not None and group in ("ff", "ff_bank") and cell["kind"] == "logic":
                    cell["kind"] = "flop"
                elif cell is not None and group in ("latch", "latch_bank") and cell["kind"] == "logic":
                    cell["kind"] = "latch"
                elif cell is not None and group == "memory":
                    cell["kind"] = "macro"
                continue
            if closing:
                if stack and stack.pop()[0] == "cell":
                    cell = None
                continue
            if cell is None:
                continue
            value = value.strip().strip('"')
            if attribute == "clock_gating_integrated_cell":
                cell["kind"] = "clock_gate"
                continue
            pins = [name for group, name in stack if group in ("pin", "bus")]
            if not pins:
                continue
            pin = pins[-1]
            base = re.sub(r"\[.*\]$", "", pin)
            if attribute == "direction":
                cell["directions"][base] = value
            elif attribute in ("function", "state_function"):
                cell["functions"][pin] = value
            elif attribute == "clock" and value == "true":
                cell["clock_pins"].add(base)
    if not cells:
        fail(f"no cells in {' '.join(paths)}")
    return cells


def inputs_of(cell):
    return sorted(pin for pin, direction in cell["directions"].items() if direction == "input")


def outputs_of(cell):
    return sorted(pin for pin, direction in cell["directions"].items() if direction == "output")


def is_buffer(cell):
    return cell["kind"] == "logic" and len(inputs_of(cell)) == 1 and len(outputs_of(cell)) == 1


def is_inverter(cell):
    return is_buffer(cell) and cell["functions"].get(outputs_of(cell)[0], "").lstrip().startswith("!")


# Boolean functions of the Liberty cells

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = either()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            node = ("constant", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if position != len(tokens):
        raise ValueError(text)
    return tree


def terms(node):
    """Products of a sum of products, each a list of (pin, polarity), or None."""
    while node[0] == "not" and node[1][0] != "pin":
        node = node[1]
    if node[0] == "or":
        left, right = terms(node[1]), terms(node[2])
        return left + right if left is not None and right is not None else None
    if node[0] == "and":
        left, right = terms(node[1]), terms(node[2])
        if left is None or right is None or len(left) != 1 or len(right) != 1:
            return None
        return [left[0] + right[0]]
    if node[0] == "pin":
        return [[(node[1], 1)]]
    if node[0] == "not" and node[1][0] == "pin":
        return [[(node[1][1], 0)]]
    return None


def hold_select(cell, q_pin):
    """The input ANDed with Q in a mux or and-or cell, and the value at which it holds."""
    outputs = outputs_of(cell)
    if len(outputs) != 1 or outputs[0] not in cell["functions"]:
        return None
    try:
        products = terms(parse_function(cell["functions"][outputs[0]]))
    except (ValueError, IndexError):
        return None
    if not products or len(products) < 2:
        return None
    holding = [product for product in products if (q_pin, 1) in product]
    if len(holding) != 1 or len(holding[0]) != 2:
        return None
    # Every other product must have a select of its own, or the cell sets or clears
    others = [product for product in products if product is not holding[0]]
    if any(len(product) < 2 or any(pin == q_pin for pin, _ in product) for product in others):
        return None
    select, value = next(literal for literal in holding[0] if literal[0] != q_pin)
    return select, value


# Netlist

def netlist_tokens(text):
    for match in NETLIST_TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield "name", escaped
        elif word is not None:
            yield "name", word
        elif constant is not None:
            yield "constant", constant
        elif number is not None:
            yield "number", number
        else:
            yield "symbol", symbol


def read_netlist(path):
    with open_input(path) as source:
        text = re.sub(r"(?m)^\s*//.*$", "", source.read())
    tokens = netlist_tokens(text)
    ports = {}
    buses = set()
    instances = {}

    def take(expected=None):
        token = next(tokens, ("end", None))
        if expected is not None and token[1] != expected:
            fail(f"{path}: expected '{expected}', found '{token[1]}'")
        return token

    def skip_statement():
        while take()[1] not in (";", None):
            pass

    def net_reference(first):
        kind, name = first
        if kind == "constant":
            return [None], take()
        if kind != "name":
            fail(f"{path}: unexpected '{name}' in a connection")
        following = take()
        if following[1] == "[":
            index = take()[1]
            take("]")
            return [f"{name}[{index}]"], take()
        if name in buses:
            fail(f"{path}: whole-bus connection of {name} is not supported")
        return [name], following

    def expression(first):
        if first[1] == "{":
            nets = []
            token = take()
            while True:
                part, token = expression(token)
                nets.extend(part)
                if token[1] == "}":
                    return nets, take()
                if token[1] != ",":
                    fail(f"{path}: unexpected '{token[1]}' in a concatenation")
                token = take()
        return net_reference(first)

    def declaration(direction):
        token = take()
        width = None
        if token[1] == "[":
            high = int(take()[1])
            take(":")
            low = int(take()[1])
            take("]")
            width = (high, low)
            token = take()
        while token[1] != ";":
            if token[1] is None:
                fail(f"{path}: ends inside a declaration")
            if token[0] == "name":
                if width:
                    buses.add(token[1])
                if direction:
                    if width:
                        step = 1 if width[0] >= width[1] else -1
                        for bit in range(width[1], width[0] + step, step):
                            ports[f"{token[1]}[{bit}]"] = direction
                    else:
                        ports[token[1]] = direction
            token = take()

    take("module")
    skip_statement()
    while True:
        kind, word = take()
        if word is None:
            fail(f"{path}: ends before endmodule")
        if word == "endmodule":
            break
        if word in ("input", "output", "inout"):
            declaration(word)
        elif word == "wire":
            declaration(None)
        elif kind == "name" and word != "assign":
            cell = word
            name = take()[1]
            take("(")
            pins = {}
            token = take()
            while token[1] != ")":
                if token[1] == ",":
                    token = take()
                    continue
                if token[1] != ".":
                    fail(f"{path}: unexpected '{token[1]}' in instance {name}")
                pin = take()[1]
                take("(")
                token = take()
                if token[1] == ")":
                    token = take()
                    continue
                nets, token = expression(token)
                if token[1] != ")":
                    fail(f"{path}: unexpected '{token[1]}' at pin {pin} of {name}")
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for offset, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
                token = take()
            take(";")
            if name in instances:
                fail(f"{path}: instance {name} appears twice")
            instances[name] = (cell, pins)
        else:
            fail(f"{path}: cannot read the statement at '{word}'")
    if not instances:
        fail(f"{path}: no instances")
    return instances, ports


def connect(instances, ports, library):
    drivers = {}
    loads = defaultdict(list)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = (None, port)
        else:
            loads[port].append((None, port))
    for name, (cell, pins) in instances.items():
        if cell not in library:
            if pins:
                fail(f"cell {cell} of {name} is in no Liberty file")
            continue
        directions = library[cell]["directions"]
        for pin, net in pins.items():
            if net is None:
                continue
            direction = directions.get(pin.split("[")[0])
            if direction == "output":
                if net in drivers:
                    fail(f"net {net} has two drivers, {drivers[net][0]} and {name}")
                drivers[net] = (name, pin)
            elif direction == "input":
                loads[net].append((name, pin))
            else:
                fail(f"pin {pin} of {cell} has direction {direction}")
    return drivers, loads


# Sign-off run

def read_power(path):
    power = {}
    with open_input(path) as lines:
        header = next(lines, "").rstrip("\n").split("\t")
        if header != INSTANCE_HEADER:
            fail(f"{path}: header is not {' '.join(INSTANCE_HEADER)}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(INSTANCE_HEADER):
                fail(f"{path}:{number}: unparsed line")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: unparsed number")
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                fail(f"{path}:{number}: total is not the sum of its parts")
            name = unescape(fields[0])
            if name in power:
                fail(f"{path}:{number}: instance {name} appears twice")
            power[name] = (fields[1], total * 1e3)
    if not power:
        fail(f"{path}: no instances")
    return power


def read_activity(path):
    activity = {}
    with open_input(path) as lines:
        for number, line in enumerate(lines, 1):
            if not line.strip():
                continue
            # The file ends with the loop that applies the values
            if line.startswith("foreach "):
                break
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: unparsed line")
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                fail(f"{path}:{number}: unparsed number")
            if rate < 0 or not 0 <= duty <= 1:
                fail(f"{path}:{number}: rate or duty out of range")
            activity[unescape(match.group(1))] = (rate, duty)
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_figures(path):
    with open_input(path) as source:
        try:
            report = json.load(source)
        except json.JSONDecodeError as error:
            fail(f"{path}: {error}")
    figures = report.get("figures", {}) if isinstance(report, dict) else {}
    for key in ["power_mw"] + [figure for _, figure in GROUP_FIGURES]:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path} has no figure {key}")
    return figures


def read_run(label, folder):
    return {
        "label": label,
        "folder": folder,
        "power": read_power(f"{folder}/power/instances.tsv"),
        "activity": read_activity(f"{folder}/activity/activity.tcl"),
        "figures": read_figures(f"{folder}/report.json"),
    }


def check_run(run, instances):
    folder = run["folder"]
    missing = [name for name in instances if name not in run["power"]]
    extra = [name for name in run["power"] if name not in instances]
    if missing or extra:
        fail(f"{folder} and the netlist differ: {len(missing)} instances without power "
             f"(e.g. {missing[:1]}), {len(extra)} not in the netlist (e.g. {extra[:1]})")
    for name, (cell, _) in run["power"].items():
        if cell != instances[name][0]:
            fail(f"{folder}: {name} is {cell}, the netlist has {instances[name][0]}")


def pin_activity(run, key, required=True):
    value = run["activity"].get(key)
    if value is None and required:
        fail(f"{run['folder']}: no activity for {key}")
    return value


# Design structure

class Design:
    def __init__(self, instances, ports, library):
        self.instances = instances
        self.library = library
        self.drivers, self.loads = connect(instances, ports, library)
        self.kinds = {}
        for name, (cell, _) in instances.items():
            known = cell in library and library[cell]["directions"]
            self.kinds[name] = library[cell]["kind"] if known else "physical"
        self.trace_clocks()
        self.assign_units()

    def cell(self, name):
        return self.library[self.instances[name][0]]

    def output_nets(self, name):
        cell = self.cell(name)
        return [net for pin, net in self.instances[name][1].items()
                if net is not None and cell["directions"].get(pin.split("[")[0]) == "output"]

    def input_nets(self, name):
        cell = self.cell(name)
        return [net for pin, net in self.instances[name][1].items()
                if net is not None and cell["directions"].get(pin.split("[")[0]) == "input"]

    def trace_clocks(self):
        self.tree = {}
        self.sinks = {}
        self.sink_pins = Counter()
        self.other_loads = Counter()
        for clock in CLOCKS:
            if clock not in self.drivers:
                fail(f"the netlist has no clock port {clock}")
            pending = [clock]
            while pending:
                net = pending.pop()
                for name, pin in self.loads[net]:
                    if name is None:
                        self.other_loads[clock] += 1
                        continue
                    cell = self.cell(name)
                    through = is_buffer(cell) or (cell["kind"] == "clock_gate" and pin in cell["clock_pins"])
                    if through:
                        if self.tree.get(name, clock) != clock:
                            fail(f"{name} is on the trees of {self.tree[name]} and {clock}")
                        if name not in self.tree:
                            self.tree[name] = clock
                            pending.extend(self.output_nets(name))
                    elif pin.split("[")[0] in cell["clock_pins"]:
                        if self.sinks.get(name, (clock, pin))[0] != clock:
                            fail(f"{name} takes both {self.sinks[name][0]} and {clock}")
                        self.sinks.setdefault(name, (clock, pin))
                        self.sink_pins[clock] += 1
                    else:
                        self.other_loads[clock] += 1

    def named_unit(self, name):
        if name.startswith("spare_"):
            return "spares"
        kind = self.kinds[name]
        if kind not in ("flop", "latch", "macro", "clock_gate"):
            return None
        match = UNIT_NAME.match(name)
        if match:
            return match.group(1)
        if kind in ("flop", "latch") and "$_" in name:
            return "top"
        return None

    def cone(self, free, anchors, neighbours):
        """Bit set of the anchors at the end of each free cell's cone."""
        memo = {}
        for start in free:
            if start in memo:
                continue
            stack = [(start, iter(neighbours(start)))]
            bits = {start: 0}
            while stack:
                name, pending = stack[-1]
                for other in pending:
                    if other in anchors:
                        bits[name] |= anchors[other]
                    elif other in free:
                        if other in memo:
                            bits[name] |= memo[other]
                        elif other in bits:
                            fail(f"combinational loop through {other}")
                        else:
                            bits[other] = 0
                            stack.append((other, iter(neighbours(other))))
                            break
                else:
                    memo[name] = bits.pop(name)
                    stack.pop()
                    if stack:
                        bits[stack[-1][0]] |= memo[name]
        return memo

    def assign_units(self):
        self.units = {}
        for name in self.instances:
            unit = self.named_unit(name)
            if unit:
                self.units[name] = unit
        # Spare flops take no part, since they drive nothing
        anchor_names = [name for name, unit in self.units.items()
                        if self.kinds[name] in ("flop", "latch", "macro") and unit != "spares"]
        anchors = {name: 1 << index for index, name in enumerate(anchor_names)}
        unit_masks = defaultdict(int)
        for name in anchor_names:
            unit_masks[self.units[name]] |= anchors[name]
        free = {name for name in self.instances
                if name not in self.units and name not in self.tree and self.kinds[name] != "physical"}

        def forward(name):
            for net in self.output_nets(name):
                for load, _ in self.loads[net]:
                    if load is not None:
                        yield load

        def backward(name):
            for net in self.input_nets(name):
                driver = self.drivers.get(net, (None, None))[0]
                if driver is not None:
                    yield driver

        def majority(bits):
            if not bits:
                return "none"
            counts = sorted(((bits & mask).bit_count(), unit) for unit, mask in unit_masks.items())
            if len(counts) > 1 and counts[-1][0] == counts[-2][0]:
                return "tie"
            return counts[-1][1]

        ahead = self.cone(free, anchors, forward)
        behind = None
        self.methods = Counter()
        for name in sorted(free):
            unit = majority(ahead[name])
            if unit not in ("none", "tie"):
                self.methods["loads"] += 1
                self.units[name] = unit
                continue
            if behind is None:
                behind = self.cone(free, anchors, backward)
            reason = unit
            unit = majority(behind[name])
            if unit not in ("none", "tie"):
                self.methods["drivers"] += 1
                self.units[name] = unit
                continue
            self.methods[f"loads {reason}, drivers {unit}"] += 1
            self.units[name] = "unassigned"

        # Unnamed clock gates take the unit of most of their sinks
        for name in self.tree:
            if self.kinds[name] != "clock_gate" or name in self.units:
                continue
            reached = Counter()
            pending = list(self.output_nets(name))
            while pending:
                for load, _ in self.loads[pending.pop()]:
                    if load in self.tree:
                        pending.extend(self.output_nets(load))
                    elif load in self.sinks:
                        reached[self.units.get(load, "unassigned")] += 1
            self.units[name] = reached.most_common(1)[0][0] if reached else "unassigned"

    def registers(self):
        return [name for name, kind in self.kinds.items() if kind in ("flop", "latch")]

    def group(self, name):
        kind = self.kinds[name]
        if name in self.tree:
            return "clock tree"
        if kind == "macro":
            return "macros"
        if kind in ("flop", "latch"):
            return "sequential"
        return "combinational"


# Registers

def load_fraction(design, run, name):
    clock_pin = design.sinks.get(name, (None, None))[1]
    cell = design.cell(name)
    if clock_pin is None:
        pins = sorted(cell["clock_pins"])
        clock_pin = pins[0] if pins else None
    if clock_pin is None:
        fail(f"register {name} has no clock pin")
    clock_rate = pin_activity(run, f"{name}.{clock_pin}")[0] / 2
    q_net = design.instances[name][1].get("Q")
    if q_net is None:
        return 0.0
    q_rate = pin_activity(run, f"{name}.Q")[0]
    return q_rate / clock_rate if clock_rate > 0 else 0.0


def bin_of(fraction):
    if fraction <= 0:
        return 0
    for index, limit in enumerate(BIN_LIMITS):
        if fraction < limit:
            return index + 1
    return len(BIN_LIMITS) + 1


def equivalent_nets(design, net, depth=4):
    """Nets that carry net or its complement through buffers and inverters."""
    found = {net}
    pending = [(net, 0)]
    while pending:
        current, level = pending.pop()
        if level == depth:
            continue
        for load, _ in design.loads[current]:
            if load is None or load in design.tree or not is_buffer(design.cell(load)):
                continue
            for out in design.output_nets(load):
                if out not in found:
                    found.add(out)
                    pending.append((out, level + 1))
    return found


def find_enable(design, name):
    """The cell and the pin that select between holding and loading, with the holding value."""
    pins = design.instances[name][1]
    if pins.get("Q") is None or pins.get("D") is None:
        return None
    q_nets = equivalent_nets(design, pins["Q"])
    frontier = [pins["D"]]
    seen = set()
    for _ in range(2):
        gates = []
        while frontier:
            net = frontier.pop()
            driver = design.drivers.get(net, (None, None))[0]
            if driver is None or driver in seen or design.kinds[driver] != "logic":
                continue
            seen.add(driver)
            if is_buffer(design.cell(driver)):
                frontier.extend(design.input_nets(driver))
            else:
                gates.append(driver)
        for gate in gates:
            cell = design.cell(gate)
            for pin, net in design.instances[gate][1].items():
                if net in q_nets and cell["directions"].get(pin) == "input":
                    select = hold_select(cell, pin)
                    return (gate, select[0], select[1]) if select else None
        frontier = [net for gate in gates for net in design.input_nets(gate)]
    return None


def enable_duty(run, enable):
    gate, pin, holding = enable
    duty = pin_activity(run, f"{gate}.{pin}")[1]
    return duty if holding == 0 else 1 - duty


def group_name(name):
    base = SYNTHESIS_SUFFIX.sub("", name)
    return re.sub(r"\[\d+\]$", "", base)


# Tables

def rst_table(title, header, rows, spans=None, total=None):
    """Simple table; spans is a list of (label, column count) above the header."""
    rows = [[str(cell) for cell in row] for row in rows]
    everything = [header] + rows + ([total] if total else [])
    widths = [max(len(str(row[column])) for row in everything) for column in range(len(header))]
    if spans:
        start = 0
        for label, count in spans:
            joined = sum(widths[start:start + count]) + 2 * (count - 1)
            if len(label) > joined:
                widths[start + count - 1] += len(label) - joined
            start += count

    def line(cells):
        return ("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths))).rstrip()

    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule]
    if spans:
        start = 0
        labels = []
        underline = []
        for label, count in spans:
            joined = sum(widths[start:start + count]) + 2 * (count - 1)
            labels.append(label.ljust(joined))
            underline.append("-" * joined)
            start += count
        lines.append(("   " + "  ".join(labels)).rstrip())
        lines.append("   " + "  ".join(underline))
    lines.append(line(header))
    lines.append(rule)
    lines.extend(line(row) for row in rows)
    if total:
        lines.append(line(total))
    lines.append(rule)
    return "\n".join(lines) + "\n"


def milliwatts(value):
    return f"{value:.3f}"


def percent(value):
    return f"{100 * value:.1f}%" if value >= 0.001 or value == 0 else f"{100 * value:.2f}%"


def difference(value, report):
    return f"{100 * (value - report) / report:+.2f}%" if report else "-"


def group_table(design, runs):
    header = ["group", "cells"]
    spans = [("", 2)]
    sums = []
    for run in runs:
        header += ["sum (mW)", "report (mW)", "difference"]
        spans.append((run["label"], 3))
        totals = defaultdict(float)
        for name, (_, power) in run["power"].items():
            group = design.group(name)
            totals[group] += power
            if group == "clock tree":
                totals[design.tree[name]] += power
            elif design.kinds[name] == "physical" and power != 0:
                fail(f"{name} has power but no Liberty cell")
        totals["total"] = sum(power for _, power in run["power"].values())
        sums.append(totals)
        for group, figure in GROUP_FIGURES + (("total", "power_mw"),):
            report = run["figures"][figure]
            if abs(totals[group] - report) > TOLERANCE * abs(report) + 1e-9:
                fail(f"{run['folder']}: {group} sums to {totals[group]:.4f} mW, "
                     f"the report has {report:.4f} mW")
    counts = Counter(design.group(name) for name in design.instances if design.kinds[name] != "physical")
    counts.update(design.tree[name] for name in design.tree)
    rows = []
    for group, figure in GROUP_FIGURES:
        row = [group, f"{counts[group]:,}"]
        for run, totals in zip(runs, sums):
            report = run["figures"][figure]
            row += [milliwatts(totals[group]), milliwatts(report), difference(totals[group], report)]
        rows.append(row)
        if group == "clock tree":
            for clock in CLOCKS:
                row = [f"clock tree, {clock}", f"{counts[clock]:,}"]
                for totals in sums:
                    row += [milliwatts(totals[clock]), "", ""]
                rows.append(row)
    total = ["total", f"{sum(counts[group] for group, _ in GROUP_FIGURES):,}"]
    for run, totals in zip(runs, sums):
        report = run["figures"]["power_mw"]
        total += [milliwatts(totals["total"]), milliwatts(report), difference(totals["total"], report)]
    return rst_table("Power by group", header, rows, spans, total), sums


def unit_table(design, runs):
    columns = ("flops", "combinational", "macros", "clock gates", "clock buffers")
    tables = []
    for run in runs:
        table = defaultdict(lambda: defaultdict(float))
        for name, (_, power) in run["power"].items():
            kind = design.kinds[name]
            if name in design.tree and kind != "clock_gate":
                table[f"clock tree, {design.tree[name]}"]["clock buffers"] += power
                continue
            unit = design.units.get(name)
            if unit is None:
                if kind == "physical":
                    continue
                fail(f"{name} has no unit")
            column = {"flop": "flops", "latch": "flops", "macro": "macros", "clock_gate": "clock gates"}
            table[unit][column.get(kind, "combinational")] += power
        grand = sum(power for _, power in run["power"].values())
        added = sum(sum(row.values()) for row in table.values())
        if abs(added - grand) > 1e-6 * grand:
            fail(f"{run['folder']}: units add up to {added:.4f} mW, the instances to {grand:.4f} mW")
        tables.append(table)
    clock_rows = [f"clock tree, {clock}" for clock in CLOCKS]
    special = clock_rows + ["spares", "unassigned"]
    units = sorted((unit for unit in tables[0] if unit not in special),
                   key=lambda unit: -sum(tables[0][unit].values()))
    order = units + [row for row in special if any(row in table for table in tables)]
    header = ["unit"]
    spans = [("", 1)]
    for run in runs:
        header += list(columns) + ["total"]
        spans.append((f"{run['label']} (mW)", len(columns) + 1))
    rows = []
    for unit in order:
        row = [unit]
        for table in tables:
            values = table.get(unit, {})
            row += [milliwatts(values.get(column, 0.0)) for column in columns]
            row.append(milliwatts(sum(values.values())))
        rows.append(row)
    total = ["total"]
    for table in tables:
        total += [milliwatts(sum(table[unit].get(column, 0.0) for unit in table)) for column in columns]
        total.append(milliwatts(sum(sum(row.values()) for row in table.values())))
    return rst_table("Power by unit", header, rows, spans, total)


def register_tables(design, runs):
    registers = [name for name in design.registers() if name not in design.tree]
    enabled = {name for name in registers if ENABLE_NAME.search(name)}
    enables = {name: find_enable(design, name) for name in sorted(enabled)}
    clock_of = {name: design.sinks.get(name, ("none", None))[0] for name in registers}
    unit_of = {name: design.units.get(name, "unassigned") for name in registers}
    fractions = [{name: load_fraction(design, run, name) for name in registers} for run in runs]
    duties = [{name: enable_duty(run, enable) for name, enable in enables.items() if enable} for run in runs]
    keys = sorted({(unit_of[name], clock_of[name]) for name in registers},
                  key=lambda key: (key[0] in ("spares", "unassigned"), key))

    text = []
    for run, fraction, duty in zip(runs, fractions, duties):
        counts = defaultdict(Counter)
        power = defaultdict(lambda: [0.0] * len(BINS))
        for name in registers:
            key = (unit_of[name], clock_of[name])
            place = bin_of(fraction[name])
            counts[key][place] += 1
            counts[key]["registers"] += 1
            power[key][place] += run["power"][name][1]
            if name in enabled:
                counts[key]["enabled"] += 1
                if enables[name]:
                    counts[key]["found"] += 1
        mean_duty = defaultdict(list)
        for name, value in duty.items():
            mean_duty[(unit_of[name], clock_of[name])].append(value)
        rows = []
        for key in keys:
            found = mean_duty.get(key)
            numbers = ([counts[key]["registers"]] + [counts[key][place] for place in range(len(BINS))]
                       + [counts[key]["enabled"], counts[key]["found"], counts[key]["enabled"] - counts[key]["found"]])
            rows.append([key[0], key[1]] + [f"{number:,}" for number in numbers]
                        + [percent(sum(found) / len(found)) if found else "-"])
        numbers = [sum(counts[key]["registers"] for key in keys)]
        numbers += [sum(counts[key][place] for key in keys) for place in range(len(BINS))]
        found_all = sum(counts[key]["found"] for key in keys)
        enabled_all = sum(counts[key]["enabled"] for key in keys)
        numbers += [enabled_all, found_all, enabled_all - found_all]
        all_duties = list(duty.values())
        total = ["total", ""] + [f"{number:,}" for number in numbers]
        total.append(percent(sum(all_duties) / len(all_duties)) if all_duties else "-")
        header = ["unit", "clock", "registers"] + list(BINS) + ["enabled", "found", "not found", "enable duty"]
        spans = [("", 3), ("registers by load fraction", len(BINS)), ("enables named by synthesis", 4)]
        text.append(rst_table(f"Registers by load fraction, {run['label']}", header, rows, spans, total))

        rows = []
        for key in keys:
            rows.append([key[0], key[1]] + [milliwatts(value) for value in power[key]]
                        + [milliwatts(sum(power[key]))])
        total = ["total", ""] + [milliwatts(sum(power[key][place] for key in keys)) for place in range(len(BINS))]
        total.append(milliwatts(sum(sum(power[key]) for key in keys)))
        header = ["unit", "clock"] + list(BINS) + ["total"]
        spans = [("", 2), ("flop power by load fraction (mW)", len(BINS) + 1)]
        text.append(rst_table(f"Flop power by load fraction, {run['label']}", header, rows, spans, total))

    # Largest register groups
    members = defaultdict(list)
    for name in registers:
        members[group_name(name)].append(name)
    ranked = sorted(members, key=lambda group: -sum(runs[0]["power"][name][1] for name in members[group]))
    header = ["register group", "width", "clock"]
    spans = [("", 3)]
    for run in runs:
        header += ["busiest bit", "enable duty", "power (mW)"]
        spans.append((run["label"], 3))
    rows = []
    for group in ranked[:LARGEST_GROUPS]:
        names = members[group]
        clocks = sorted({clock_of[name] for name in names})
        row = [group, len(names), ", ".join(clocks)]
        for run, fraction, duty in zip(runs, fractions, duties):
            found = [duty[name] for name in names if name in duty]
            row += [percent(max(fraction[name] for name in names)),
                    percent(sum(found) / len(found)) if found else "-",
                    milliwatts(sum(run["power"][name][1] for name in names))]
        rows.append([str(cell) for cell in row])
    text.append(rst_table(f"The {LARGEST_GROUPS} register groups of most flop power", header, rows, spans))
    summary = (len(enabled), sum(1 for enable in enables.values() if enable))
    return "\n".join(text), summary


def clock_table(design, runs):
    header = ["clock", "buffers", "inverters", "clock gates", "register sinks", "macro clock pins"]
    strays = any(design.other_loads.values())
    if strays:
        header.append("other loads")
    spans = [("", len(header))]
    for run in runs:
        header += ["buffers and inverters (mW)", "gates (mW)", "tree (mW)"]
        spans.append((run["label"], 3))
    rows = []
    for clock in CLOCKS:
        cells = [name for name, tree_clock in design.tree.items() if tree_clock == clock]
        gates = [name for name in cells if design.kinds[name] == "clock_gate"]
        sinks = [name for name, (sink_clock, _) in design.sinks.items() if sink_clock == clock]
        inverters = sum(1 for name in cells if is_inverter(design.cell(name)))
        registers = sum(1 for name in sinks if design.kinds[name] in ("flop", "latch"))
        row = [clock, f"{len(cells) - len(gates) - inverters:,}", f"{inverters:,}", f"{len(gates):,}",
               f"{registers:,}", f"{design.sink_pins[clock] - registers:,}"]
        if strays:
            row.append(f"{design.other_loads[clock]:,}")
        for run in runs:
            tree = sum(run["power"][name][1] for name in cells)
            gated = sum(run["power"][name][1] for name in gates)
            row += [milliwatts(tree - gated), milliwatts(gated), milliwatts(tree)]
        rows.append(row)
    return rst_table("Clock tree by clock", header, rows, spans)


def parse_used(specifications):
    used = []
    for specification in specifications:
        pattern, equals, register = specification.partition("=")
        if not equals or not pattern or not register:
            fail(f"--used takes MACRO_PATTERN=REGISTER_PIN, not {specification}")
        expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
        used.append((re.compile(expression + "$"), register))
    return used


def used_duty(design, run, register):
    if register in run["activity"]:
        return run["activity"][register][1]
    matches = [name for name in design.registers() if SYNTHESIS_SUFFIX.sub("", name) == register]
    if len(matches) != 1:
        fail(f"--used names {register}, which matches {len(matches)} registers")
    return pin_activity(run, f"{matches[0]}.Q")[1]


def macro_table(design, runs, used):
    macros = sorted(name for name, kind in design.kinds.items() if kind == "macro")
    header = ["macro", "port"]
    spans = [("", 2)]
    for run in runs:
        header += ["accesses", "reads", "writes", "used", "ratio", "power (mW)"]
        spans.append((f"{run['label']}, per cycle", 6))
    rows = []
    unmatched = [register for pattern, register in used
                 if not any(pattern.match(name) for name in macros)]
    if unmatched:
        fail(f"--used pattern for {unmatched[0]} matches no macro")
    for name in macros:
        cell = design.cell(name)
        ports = sorted(match.group(1) for match in map(PORT_ENABLE.match, cell["directions"]) if match)
        if not ports:
            fail(f"macro {name} has no memory enable pin")
        register = next((register for pattern, register in used if pattern.match(name)), None)
        for port in ports:
            values = []
            active = False
            for run in runs:
                access = pin_activity(run, f"{name}.{port}MEN")[1]
                reads = pin_activity(run, f"{name}.{port}REN", required=False)
                writes = pin_activity(run, f"{name}.{port}WEN", required=False)
                use = used_duty(design, run, register) if register else None
                ratio = "-"
                if use:
                    ratio = f"{access / use:.2f}"
                values += [f"{access:.3f}",
                           f"{min(reads[1], access):.3f}" if reads else "-",
                           f"{min(writes[1], access):.3f}" if writes else "-",
                           f"{use:.3f}" if use is not None else "-", ratio,
                           milliwatts(run["power"][name][1]) if port == ports[0] else ""]
                active = active or access > 0
            if active or "BIST" not in port:
                rows.append([name if port == ports[0] else "", port.rstrip("_") or "MEN"] + values)
    return rst_table("Memory accesses per cycle", header, rows, spans)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--full", required=True, help="sign-off folder of the full-load power run")
    parser.add_argument("--workload", help="sign-off folder of the workload power run")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout that both runs used")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells and macros")
    parser.add_argument("--used", action="append", default=[], metavar="MACRO_PATTERN=REGISTER_PIN",
                        help="macros and the register (or its pin) whose duty gives the accesses they are used for")
    parser.add_argument("--out", help="reStructuredText file to write")
    parser.add_argument("--label", help="the run that the folders come from")
    args = parser.parse_args()
    started = time.time()

    used = parse_used(args.used)
    runs = [read_run("full load", args.full)]
    if args.workload:
        runs.append(read_run("workload", args.workload))
    library = read_liberty(args.liberty)
    instances, ports = read_netlist(args.netlist)
    for run in runs:
        check_run(run, instances)
    design = Design(instances, ports, library)

    groups, sums = group_table(design, runs)
    units = unit_table(design, runs)
    registers, (enabled, found) = register_tables(design, runs)
    clocks = clock_table(design, runs)
    macros = macro_table(design, runs, used)

    # Attribution of the unnamed cells
    left = [name for name, unit in design.units.items() if unit == "unassigned"]
    left_power = sum(runs[0]["power"][name][1] for name in left)
    empty = design.methods["loads none, drivers none"]
    note = (f"Of {sum(design.methods.values()):,} cells without a unit in their name, "
            f"{design.methods['loads']:,} take the unit of their loads and {design.methods['drivers']:,} "
            f"that of their drivers. {len(left):,} are unassigned ({milliwatts(left_power)} mW at full load), "
            f"{empty:,} because they reach no register or macro either way and {len(left) - empty:,} "
            f"because their cones end in two or more units in equal numbers. "
            f"Synthesis named {enabled:,} registers as enabled, and the enable of {found:,} was found.\n")
    folders = " and ".join(run["folder"] for run in runs)
    source = f"{args.label}: " if args.label else ""
    text = "\n".join([f".. Generated by scripts/power_report.py from {source}{folders} "
                      f"(netlist {args.netlist}); do not edit.\n", groups, units, note, registers, clocks, macros])
    if args.out:
        with open(args.out, "w") as output:
            output.write(text)
    for run, totals in zip(runs, sums):
        print(f"{run['label']}: {totals['total']:.3f} mW, report {run['figures']['power_mw']:.3f} mW")
    print(note.strip())
    print(f"power_report: {args.out or 'no file'} written in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
