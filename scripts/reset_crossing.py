#!/usr/bin/env python3
"""Reset crossings of a flat gate-level netlist, read with the cells' Liberty views."""

import argparse
import re
import sys
from collections import Counter, defaultdict, deque

# Resets and the domain each is released in
RESETS = {
    "rst_core_n": "clk_core",
    "rst_cfg_n": "clk_cfg",
    "trst_n": "tck",
}
CLOCKS = ("clk_core", "clk_cfg", "tck")

# Output ports by interface
PORT_DOMAINS = [
    (r"^m_axis_", "clk_core"),
    (r"^s_axil_", "clk_cfg"),
    (r"^tdo$", "tck"),
    (r"^scan_out\b", "scan"),
]

# Functional mode
# The resets assert in mission operation and during BIST, with scan_en and
# the TAP's test mode low. The test mode register is itself cleared by
# trst_n, so without this its output would carry that reset through every
# reset bypass into the core. The BIST selects stay free, so BIST is covered.
CASES = [
    ("port", r"^scan_en$", 0),
    ("register", r"^u_tap[./]test_mode\b", 0),
]

# Allowed crossings, by reset and capture cell
# Each is the first flop of a two-flop synchroniser without a reset, into
# which the RTL crosses on purpose.
ALLOWED = [
    ("rst_core_n", r"^u_core_in_reset_sync[./]first\b",
     "The register file's view of the core reset. The port, inverted, is "
     "synchronised into clk_cfg, so that core accesses answer SLVERR while "
     "the core is in reset."),
    ("rst_cfg_n", r"^u_cfg_in_reset_sync[./]first\b",
     "The core's view of the register reset. The port, inverted, is "
     "synchronised into clk_core, holds the engine disabled and clears the "
     "configuration registers at clock edges."),
    ("trst_n", r"^u_bist_request_sync[./]first\b",
     "The BIST request is a level from the TAP, which trst_n clears, and is "
     "synchronised into clk_core. Only a rising edge behind the second stage "
     "starts a run, and the edge register resets to one."),
]

SUFFIX = re.compile(r"\$_\w+_$")


class CheckError(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(r'[ \t\r]+|(\n)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+)')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path):
    try:
        text = open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"{path}: {getattr(error, 'strerror', None) or error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\r\n", " ").replace("\\\n", " ")
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.group(1):
            tokens.append("\n")
        elif match.group(2):
            tokens.append(("text", match.group(2)[1:-1]))
        elif match.group(3):
            tokens.append(match.group(3))
        elif match.group(4):
            tokens.append(("text", match.group(4)))
    if position != len(text):
        raise CheckError(f"{path}: unreadable text at offset {position}")
    return tokens


def parse_liberty(path):
    tokens = liberty_tokens(path)
    index = 0

    def skip_lines():
        nonlocal index
        while index < len(tokens) and tokens[index] == "\n":
            index += 1

    def text_of(token):
        if isinstance(token, tuple):
            return token[1]
        raise CheckError(f"{path}: unexpected '{token}' at token {index}")

    def body(group):
        nonlocal index
        while True:
            skip_lines()
            if index >= len(tokens):
                raise CheckError(f"{path}: group {group.kind} is not closed")
            token = tokens[index]
            index += 1
            if token == "}":
                return
            if token == ";":
                continue
            name = text_of(token)
            skip_lines()
            separator = tokens[index]
            index += 1

            # Simple attributes end at a semicolon or, in some files, at the line's end
            if separator == ":":
                words = []
                while tokens[index] not in (";", "\n", "}"):
                    words.append(text_of(tokens[index]))
                    index += 1
                if tokens[index] == ";":
                    index += 1
                group.attrs[name] = " ".join(words)
                continue
            if separator != "(":
                raise CheckError(f"{path}: {name} has no value")

            args = [[]]
            while tokens[index] != ")":
                token = tokens[index]
                if token == ",":
                    args.append([])
                elif token != "\n":
                    args[-1].append(token if isinstance(token, str) else token[1])
                index += 1
            index += 1
            args = ["".join(arg) for arg in args if arg]
            skip_lines()
            if tokens[index] == "{":
                index += 1
                child = Group(name, args)
                body(child)
                group.groups.append(child)
            elif tokens[index] == ";":
                index += 1

    # The file's own group closes at this brace
    tokens.append("}")
    top = Group("file", [])
    try:
        body(top)
    except IndexError:
        raise CheckError(f"{path}: ends inside a group")
    if index != len(tokens):
        raise CheckError(f"{path}: text after the library group")
    libraries = top.find("library")
    if not libraries:
        raise CheckError(f"{path}: no library group")
    return libraries


# Boolean functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(\S))")


def function_pins(text):
    return {match.group(1) for match in FUNCTION_TOKEN.finditer(text or "") if match.group(1)}


def column_mask(count, position):
    key = (count, position)
    if key not in COLUMNS:
        mask = 0
        for row in range(1 << count):
            if row >> position & 1:
                mask |= 1 << row
        COLUMNS[key] = mask
    return COLUMNS[key]


COLUMNS = {}


def truth_table(text, pins):
    """Truth table of a Liberty function over pins, one bit a row."""
    full = (1 << (1 << len(pins))) - 1
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text):
        if match.group(1):
            if match.group(1) not in pins:
                raise CheckError(f"function {text!r} names {match.group(1)}, not an input")
            tokens.append(("value", column_mask(len(pins), pins.index(match.group(1)))))
        elif match.group(2):
            tokens.append(("value", full if match.group(2) == "1" else 0))
        elif match.group(3):
            tokens.append(("op", match.group(3)))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"function {text!r} ends early")
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take()
        if kind == "value":
            result = value
        elif value == "!":
            result = full ^ primary()
        elif value == "(":
            result = disjunction()
            if take() != ("op", ")"):
                raise CheckError(f"function {text!r} has unbalanced brackets")
        else:
            raise CheckError(f"function {text!r} has {value!r} out of place")
        while peek() == ("op", "'"):
            take()
            result ^= full
        return result

    # A space between operands is an AND, as is * or &
    def conjunction():
        result = primary()
        while True:
            kind, value = peek()
            if value in ("*", "&"):
                take()
                result &= primary()
            elif kind == "value" or value in ("!", "("):
                result &= primary()
            else:
                return result

    def exclusive():
        result = conjunction()
        while peek() == ("op", "^"):
            take()
            result ^= conjunction()
        return result

    def disjunction():
        result = exclusive()
        while peek()[1] in ("+", "|"):
            take()
            result |= exclusive()
        return result

    table = disjunction()
    if position != len(tokens):
        raise CheckError(f"function {text!r} has text left over")
    return table


# Cell views

class CellView:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.inputs = []
        self.outputs = []
        self.buses = {}
        self.functions = {}
        self.three_state = False
        self.inverted = set()
        self.clock_pins = set()
        self.async_pins = set()
        self.data_pins = set()
        self.scan_pins = set()
        self.enable_pins = set()
        self.capture_clocks = {}
        self.gate_output = None

    def capture_kind(self, pin):
        if self.kind in ("flop", "latch"):
            if pin in self.data_pins:
                return "data"
            if pin in self.scan_pins:
                return "scan"
        elif self.kind == "gate" and pin in self.enable_pins:
            return "enable"
        elif self.kind == "macro" and pin in self.capture_clocks:
            return "macro input"
        return None


def setup_clocks(group):
    clocks = set()
    for timing in group.find("timing"):
        if timing.attrs.get("timing_type", "").startswith("setup"):
            clocks.update(timing.attrs.get("related_pin", "").split())
    for child in group.find("pin"):
        clocks |= setup_clocks(child)
    return clocks


def classify(cell, types):
    name = cell.args[0]
    pins = {}
    buses = {}
    for pin in cell.find("pin"):
        pins[pin.args[0]] = (pin, pin.attrs, None)
    for bus in cell.find("bus"):
        bus_type = bus.attrs.get("bus_type")
        if bus_type not in types:
            raise CheckError(f"cell {name}: bus {bus.args[0]} has an unknown type")
        first, last = types[bus_type]
        step = 1 if last >= first else -1
        bits = [f"{bus.args[0]}[{bit}]" for bit in range(first, last + step, step)]
        buses[bus.args[0]] = bits
        clocks = setup_clocks(bus)
        for bit in bits:
            pins[bit] = (bus, bus.attrs, clocks)

    directions = {pin: attrs.get("direction") for pin, (group, attrs, clocks) in pins.items()}
    if any(direction not in ("input", "output", "internal") for direction in directions.values()):
        raise CheckError(f"cell {name} has pins that are neither inputs nor outputs")

    flops = cell.find("ff")
    latches = cell.find("latch")
    if "clock_gating_integrated_cell" in cell.attrs:
        view = CellView(name, "gate")
    elif flops:
        view = CellView(name, "flop")
    elif latches:
        view = CellView(name, "latch")
    elif cell.find("memory"):
        view = CellView(name, "macro")
    elif cell.find("statetable"):
        raise CheckError(f"cell {name} is a state table without clock gate attributes")
    else:
        view = CellView(name, "combinational")
    view.buses = buses
    view.inputs = [pin for pin, direction in directions.items() if direction == "input"]
    view.outputs = [pin for pin, direction in directions.items() if direction == "output"]

    def flag(pin, attribute):
        return pins[pin][1].get(attribute) == "true"

    if view.kind == "gate":
        view.clock_pins = {pin for pin in view.inputs if flag(pin, "clock_gate_clock_pin")}
        view.enable_pins = {pin for pin in view.inputs
                            if flag(pin, "clock_gate_enable_pin") or flag(pin, "clock_gate_test_pin")}
        outputs = [pin for pin in view.outputs if flag(pin, "clock_gate_out_pin")]
        if len(view.clock_pins) != 1 or len(outputs) != 1:
            raise CheckError(f"clock gate {name} has no single clock and output pin")
        view.gate_output = outputs[0]

    elif view.kind in ("flop", "latch"):
        storage = (flops or latches)[0]
        clock, data = ("clocked_on", "next_state") if flops else ("enable", "data_in")
        view.clock_pins = function_pins(storage.attrs.get(clock))
        view.async_pins = function_pins(storage.attrs.get("clear")) | function_pins(storage.attrs.get("preset"))
        for pin in function_pins(storage.attrs.get(data)):
            if pin not in pins:
                raise CheckError(f"cell {name}: {data} names {pin}, which is no pin")
            if pins[pin][1].get("nextstate_type") in ("scan_in", "scan_enable"):
                view.scan_pins.add(pin)
            else:
                view.data_pins.add(pin)
        if len(storage.args) > 1:
            view.inverted = {pin for pin in view.outputs if pins[pin][1].get("function") == storage.args[1]}

    elif view.kind == "macro":
        view.clock_pins = {pin for pin in view.inputs if pins[pin][2] is None and flag(pin, "clock")}
        for pin in view.inputs:
            if pin not in view.clock_pins:
                group, attrs, clocks = pins[pin]
                related = (clocks if clocks is not None else setup_clocks(group)) & view.clock_pins
                view.capture_clocks[pin] = related or set(view.clock_pins)

    else:
        for pin in view.outputs:
            attrs = pins[pin][1]
            if "function" not in attrs:
                raise CheckError(f"cell {name}: output {pin} has no function")
            view.functions[pin] = truth_table(attrs["function"], view.inputs)
            view.three_state |= "three_state" in attrs
        if not view.outputs:
            view.kind = "passive"

    if view.kind in ("flop", "latch", "gate", "macro"):
        known = view.clock_pins | view.async_pins | view.data_pins | view.scan_pins | view.enable_pins
        left = [pin for pin in view.inputs if pin not in known and pin not in view.capture_clocks]
        if left:
            raise CheckError(f"cell {name}: inputs {', '.join(left)} are neither clock, asynchronous nor data")
    return view


class Library:
    """Cells of the Liberty files, classified when the netlist first uses them."""

    def __init__(self, paths):
        self.cells = {}
        self.views = {}
        for path in paths:
            for library in parse_liberty(path):
                types = {}
                for group in library.find("type"):
                    try:
                        types[group.args[0]] = (int(group.attrs["bit_from"]), int(group.attrs["bit_to"]))
                    except (KeyError, ValueError):
                        raise CheckError(f"{path}: type {group.args[0]} has no bit range")
                for cell in library.find("cell"):
                    self.cells[cell.args[0]] = (cell, types, path)
        if not self.cells:
            raise CheckError("the Liberty files hold no cell")

    def view(self, name):
        if name not in self.views:
            if name not in self.cells:
                return None
            cell, types, path = self.cells[name]
            try:
                self.views[name] = classify(cell, types)
            except CheckError as error:
                raise CheckError(f"{path}: {error}")
        return self.views[name]


# Netlist

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+)|(\d+)"
    r"|([()\[\]{}.,;:=#])", re.S)

CONSTANT_NETS = {"1'b0": 0, "1'b1": 1}


class Instance:
    __slots__ = ("name", "cell", "view", "pins")

    def __init__(self, name, cell, view):
        self.name = name
        self.cell = cell
        self.view = view
        self.pins = {}


class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.driver = {}
        self.loads = defaultdict(list)


def verilog_tokens(path):
    try:
        text = open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"{path}: {getattr(error, 'strerror', None) or error}")
    kinds = (None, "name", "name", "constant", "number", "mark")
    tokens = []
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.lastindex:
            value = match.group(match.lastindex)
            tokens.append((kinds[match.lastindex], value[1:] if match.lastindex == 1 else value))
    if position != len(text):
        raise CheckError(f"{path}:{text.count(chr(10), 0, position) + 1}: unreadable text")
    return tokens


def constant_bits(text):
    size, value = text.split("'")
    value = value.lstrip("sS")
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise CheckError(f"constant {text} holds unknown bits")
    number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()])
    width = int(size) if size else 32
    return ["1'b1" if number >> bit & 1 else "1'b0" for bit in range(width - 1, -1, -1)]


def read_netlist(path, library, top):
    tokens = verilog_tokens(path)
    netlist = Netlist()
    ranges = {}
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: ends early")
        token = tokens[position]
        position += 1
        if expected is not None and token[1] != expected:
            raise CheckError(f"{path}: expected '{expected}' at token {position}, found '{token[1]}'")
        return token

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def bits_of(name, first, last):
        step = -1 if first >= last else 1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]

    def expression():
        kind, value = take()
        if value == "{":
            if tokens[position][0] == "number" and tokens[position + 1][1] == "{":
                count = int(take()[1])
                take("{")
                bits = expression_list("}") * count
                take("}")
            else:
                bits = expression_list("}")
            take("}")
            return bits
        if kind == "constant":
            return constant_bits(value)
        if kind == "number":
            return constant_bits("32'd" + value)
        if kind != "name":
            raise CheckError(f"{path}: '{value}' out of place in a connection at token {position}")
        if peek() == "[":
            take()
            first = int(take()[1])
            if peek() == ":":
                take()
                last = int(take()[1])
                take("]")
                return bits_of(value, first, last)
            take("]")
            return [f"{value}[{first}]"]
        if value in ranges:
            return bits_of(value, *ranges[value])
        return [value]

    def expression_list(closing):
        bits = []
        while True:
            bits.extend(expression())
            if peek() == ",":
                take()
            elif peek() == closing:
                return bits
            else:
                raise CheckError(f"{path}: '{peek()}' out of place at token {position}")

    def declaration(kind):
        span = None
        if peek() in ("wire", "reg"):
            take()
        if peek() == "[":
            take()
            first = int(take()[1])
            take(":")
            last = int(take()[1])
            take("]")
            span = (first, last)
        while True:
            name = take()[1]
            if span:
                ranges[name] = span
            bits = bits_of(name, *span) if span else [name]
            if kind == "input":
                netlist.inputs.extend(bits)
            elif kind == "output":
                netlist.outputs.extend(bits)
            elif kind == "inout":
                raise CheckError(f"{path}: inout port {name}")
            if peek() != ",":
                take(";")
                return
            take()

    def instance(cell):
        view = library.view(cell)
        name = take()[1]
        if view is None:
            raise CheckError(f"{path}: cell {cell} ({name}) is in no Liberty file")
        if view.kind == "passive":
            while take()[1] != ";":
                pass
            return
        placed = Instance(name, cell, view)
        take("(")
        while peek() != ")":
            take(".")
            pin = take()[1]
            take("(")
            bits = [] if peek() == ")" else expression_list(")")
            take(")")
            if peek() == ",":
                take()
            pin_bits = view.buses.get(pin, [pin])
            if bits and len(bits) != len(pin_bits):
                raise CheckError(f"{path}: {name}.{pin} takes {len(pin_bits)} bits, not {len(bits)}")
            for pin_bit, net in zip(pin_bits, bits):
                if pin_bit not in view.inputs and pin_bit not in view.outputs:
                    raise CheckError(f"{path}: cell {cell} has no pin {pin_bit} ({name})")
                placed.pins[pin_bit] = net
        take(")")
        take(";")
        netlist.instances.append(placed)

    modules = 0
    ended = 0
    assignments = []
    while position < len(tokens):
        kind, word = take()
        if word == "module":
            modules += 1
            module = take()[1]
            if modules > 1:
                raise CheckError(f"{path}: more than one module, so the netlist is not flat")
            if module != top:
                raise CheckError(f"{path}: module {module}, not {top}")
            while take()[1] != ";":
                pass
        elif word in ("input", "output", "inout", "wire"):
            declaration(word)
        elif word == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise CheckError(f"{path}: assignment of {len(right)} bits to {len(left)}")
            assignments.extend(zip(left, right))
        elif word == "endmodule":
            ended += 1
        elif kind == "name" and modules == 1 and not ended:
            if peek() == "#":
                raise CheckError(f"{path}: cell {word} has parameters")
            instance(word)
        else:
            raise CheckError(f"{path}: '{word}' out of place at token {position}")
    if modules != 1 or ended != 1:
        raise CheckError(f"{path}: holds no whole module")

    # Assignments, as buffers
    buffer = CellView("assign", "combinational")
    buffer.inputs = ["A"]
    buffer.outputs = ["X"]
    buffer.functions = {"X": 0b10}
    for left, right in assignments:
        placed = Instance(f"assign {left}", "assign", buffer)
        placed.pins = {"A": right, "X": left}
        netlist.instances.append(placed)

    # Drivers and loads
    for port in netlist.inputs:
        netlist.driver[port] = ("port", port)
    for index, placed in enumerate(netlist.instances):
        for pin, net in placed.pins.items():
            if pin in placed.view.outputs:
                if net in netlist.driver or net in CONSTANT_NETS:
                    raise CheckError(f"{path}: net {net} has a second driver in {placed.name}.{pin}")
                netlist.driver[net] = (index, pin)
            else:
                netlist.loads[net].append((index, pin))
    for port in netlist.outputs:
        netlist.loads[port].append(("port", port))
    return netlist


# Tracing

class Design:
    def __init__(self, netlist):
        self.netlist = netlist
        self.constants = dict(CONSTANT_NETS)
        self.case_notes = []
        self.sensitive = {}

    def display(self, index):
        return SUFFIX.sub("", self.netlist.instances[index].name)

    def unit(self, index):
        name = self.display(index)
        return name.split(".")[0] if "." in name else "top level"

    def registers(self, pattern):
        return [index for index, placed in enumerate(self.netlist.instances)
                if placed.view.kind in ("flop", "latch") and re.search(pattern, self.display(index))]

    # Constants of the functional mode, carried through combinational cells
    def propagate_constants(self):
        netlist = self.netlist
        for kind, pattern, value in CASES:
            held = {}
            if kind == "port":
                held = {port: value for port in netlist.inputs if re.search(pattern, port)}
            else:
                found = self.registers(pattern)
                if len(found) != 1:
                    raise CheckError(f"case analysis {pattern} matches {len(found)} registers, not one")
                placed = netlist.instances[found[0]]
                for pin in placed.view.outputs:
                    if pin in placed.pins:
                        held[placed.pins[pin]] = 1 - value if pin in placed.view.inverted else value
            if not held:
                raise CheckError(f"case analysis {pattern} matches no {kind}")
            self.constants.update(held)
            self.case_notes.append(", ".join(f"{net} = {level}" for net, level in held.items()))

        pending = deque(self.constants)
        for index, placed in enumerate(netlist.instances):
            if placed.view.kind == "combinational" and not placed.view.inputs:
                pending.extend(self.evaluate(index))
        while pending:
            net = pending.popleft()
            for index, pin in netlist.loads.get(net, ()):
                if index != "port" and netlist.instances[index].view.kind == "combinational":
                    pending.extend(self.evaluate(index))

    def consistent_rows(self, placed):
        inputs = placed.view.inputs
        consistent = (1 << (1 << len(inputs))) - 1
        for position, pin in enumerate(inputs):
            net = placed.pins.get(pin)
            if net in self.constants:
                column = column_mask(len(inputs), position)
                consistent &= column if self.constants[net] else ~column
        return consistent

    def evaluate(self, index):
        placed = self.netlist.instances[index]
        if placed.view.three_state:
            return []
        consistent = self.consistent_rows(placed)
        found = []
        for output, table in placed.view.functions.items():
            net = placed.pins.get(output)
            if net is None or net in self.constants:
                continue
            if table & consistent == 0:
                self.constants[net] = 0
                found.append(net)
            elif table & consistent == consistent:
                self.constants[net] = 1
                found.append(net)
        return found

    def forward(self, index, pin):
        """Outputs of a combinational cell that a change at pin can reach."""
        key = (index, pin)
        if key not in self.sensitive:
            placed = self.netlist.instances[index]
            view = placed.view
            count = len(view.inputs)
            position = view.inputs.index(pin)
            column = column_mask(count, position)
            full = (1 << (1 << count)) - 1
            shift = 1 << position
            consistent = self.consistent_rows(placed)
            outputs = []
            for output, table in view.functions.items():
                net = placed.pins.get(output)
                if net is None or net in self.constants:
                    continue
                flipped = ((table & column) >> shift) | ((table & (full ^ column)) << shift)
                if view.three_state or (table ^ flipped) & consistent:
                    outputs.append(net)
            self.sensitive[key] = outputs
        return self.sensitive[key]

    def fanout(self, net):
        if net in self.constants:
            return ()
        return self.netlist.loads.get(net, ())

    def flood(self, start, step):
        """Visits every net from start through the cells for which step gives outputs."""
        pending = deque(start)
        visited = set(start)
        while pending:
            net = pending.popleft()
            for index, pin in self.fanout(net):
                if index == "port":
                    step(index, pin)
                    continue
                if self.netlist.instances[index].view.kind == "combinational":
                    outputs = self.forward(index, pin)
                else:
                    outputs = step(index, pin) or ()
                for output in outputs:
                    if output not in visited:
                        visited.add(output)
                        pending.append(output)
        return visited

    # Clock domains, through buffers, inverters, multiplexers and clock gates
    def trace_clocks(self):
        netlist = self.netlist
        self.domains = defaultdict(set)
        self.net_clocks = defaultdict(set)
        for clock in CLOCKS:
            if clock not in netlist.inputs:
                raise CheckError(f"clock {clock} is not an input of the netlist")

            def step(index, pin):
                if index == "port":
                    return None
                placed = netlist.instances[index]
                if pin not in placed.view.clock_pins:
                    return None
                self.domains[index].add(clock)
                if placed.view.kind == "gate" and placed.view.gate_output in placed.pins:
                    return [placed.pins[placed.view.gate_output]]
                return None

            for net in self.flood([clock], step):
                self.net_clocks[net].add(clock)

        self.unresolved = []
        self.static = []
        for index, placed in enumerate(netlist.instances):
            if placed.view.kind not in ("flop", "latch", "gate", "macro") or index in self.domains:
                continue
            nets = [placed.pins.get(pin) for pin in placed.view.clock_pins]
            if nets and all(net in self.constants for net in nets):
                self.static.append(index)
            else:
                self.unresolved.append((index, self.clock_origin(nets)))

    def clock_origin(self, nets):
        origins = []
        for net in nets:
            for _ in range(100):
                driver = self.netlist.driver.get(net)
                if driver is None:
                    origins.append(f"undriven net {net}")
                    break
                if driver[0] == "port":
                    origins.append(f"port {driver[1]}")
                    break
                placed = self.netlist.instances[driver[0]]
                if placed.view.kind == "gate":
                    net = placed.pins.get(next(iter(placed.view.clock_pins)))
                elif placed.view.kind == "combinational" and len(placed.view.inputs) == 1:
                    net = placed.pins.get(placed.view.inputs[0])
                else:
                    origins.append(f"{placed.cell} {self.display(driver[0])}")
                    break
        return ", ".join(origins) or "no clock pin connected"

    def capture_domains(self, index, pin):
        if index == "port":
            for pattern, domain in PORT_DOMAINS:
                if re.search(pattern, pin):
                    return {domain}
            raise CheckError(f"output port {pin} has no domain")
        placed = self.netlist.instances[index]
        if placed.view.kind != "macro":
            return self.domains.get(index, set())

        # A macro input belongs to the clock of its own port
        domains = set()
        for clock_pin in placed.view.capture_clocks[pin]:
            domains |= self.net_clocks.get(placed.pins.get(clock_pin), set())
        return domains

    # Flops and latches that a reset clears, through the asynchronous pins
    def cleared_by(self, reset):
        netlist = self.netlist
        if reset not in netlist.inputs:
            raise CheckError(f"reset {reset} is not an input of the netlist")
        cleared = set()

        def step(index, pin):
            if index == "port":
                return None
            placed = netlist.instances[index]
            if pin not in placed.view.async_pins:
                return None
            cleared.add(index)
            return [placed.pins[output] for output in placed.view.outputs if output in placed.pins]

        self.flood([reset], step)
        return cleared

    # Capture points that the reset port and the flops it clears reach
    def reach(self, reset, cleared):
        netlist = self.netlist
        start = {reset}
        for index in cleared:
            placed = netlist.instances[index]
            start.update(placed.pins[output] for output in placed.view.outputs if output in placed.pins)
        captures = set()
        clock_pins = set()

        def step(index, pin):
            if index == "port":
                captures.add((index, pin))
                return None
            view = netlist.instances[index].view
            if view.capture_kind(pin):
                captures.add((index, pin))
            elif pin in view.clock_pins:
                clock_pins.add((index, pin))
            return None

        self.flood(sorted(start), step)
        return captures, clock_pins

    def sources_of(self, net, reset, cleared):
        """The reset port and the cleared flops that reach net."""
        found = set()
        pending = deque([net])
        visited = {net}
        while pending:
            net = pending.popleft()
            driver = self.netlist.driver.get(net)
            if driver is None:
                continue
            if driver[0] == "port":
                if driver[1] == reset:
                    found.add(f"port {reset}")
                continue
            index = driver[0]
            placed = self.netlist.instances[index]
            if placed.view.kind != "combinational":
                if index in cleared:
                    found.add(self.display(index))
                continue
            for pin in placed.view.inputs:
                source = placed.pins.get(pin)
                if source is None or source in self.constants or source in visited:
                    continue
                if net in self.forward(index, pin):
                    visited.add(source)
                    pending.append(source)
        return found


# Report

def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def compress(names):
    """Bits of one bus collapse into name[first..last]."""
    groups = {}
    for name in sorted(names, key=natural_key):
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            groups.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            groups.setdefault(name, [])
    text = []
    for key, bits in groups.items():
        if not bits:
            text.append(key)
            continue
        runs = []
        for bit in sorted(bits):
            if runs and bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        text.append(key + "[" + ",".join(str(first) if first == last else f"{first}..{last}"
                                         for first, last in runs) + "]")
    return text


def domain_text(domains):
    return "+".join(sorted(domains)) if domains else "none"


def tally(counter):
    if not counter:
        return "none"
    return ", ".join(f"{key} {count}" for key, count in sorted(counter.items(), key=lambda item: natural_key(item[0])))


def check(netlist_path, liberty_paths, top, out):
    library = Library(liberty_paths)
    netlist = read_netlist(netlist_path, library, top)
    design = Design(netlist)
    design.propagate_constants()
    design.trace_clocks()
    instances = netlist.instances

    kinds = Counter(placed.view.kind for placed in instances)
    out(f"netlist {netlist_path}: {len(instances)} cells, {kinds['flop']} flops, {kinds['latch']} latches, "
        f"{kinds['gate']} clock gates, {kinds['macro']} macros")
    out("functional mode: " + "; ".join(design.case_notes))

    # Clock domains
    by_domain = Counter(domain_text(domains) for index, domains in design.domains.items()
                        if instances[index].view.kind in ("flop", "latch"))
    out("clock domains of flops and latches: " + tally(by_domain))
    for index in sorted(design.domains, key=lambda index: natural_key(design.display(index))):
        if len(design.domains[index]) > 1:
            out(f"  more than one clock: {design.display(index)} ({domain_text(design.domains[index])})")
    for index in design.static:
        out(f"  clock held constant: {design.display(index)}")
    for index, origin in design.unresolved:
        out(f"  UNRESOLVED clock of {design.display(index)} ({instances[index].cell}), from {origin}")

    crossings = 0
    allowed_count = 0
    matched = set()
    for reset, own in RESETS.items():
        cleared = design.cleared_by(reset)
        captures, clock_pins = design.reach(reset, cleared)
        out("")
        out(f"{reset} (released on {own})")
        out(f"  cleared asynchronously: {len(cleared)} flops and latches (" +
            tally(Counter(domain_text(design.domains.get(index, set())) for index in cleared)) + ")")

        reached = Counter()
        informational = Counter()
        rows = []
        for index, pin in captures:
            domains = design.capture_domains(index, pin)
            reached["output ports" if index == "port" else domain_text(domains)] += 1
            if index != "port" and index in cleared:
                continue
            if domains == {own}:
                if index != "port":
                    informational[design.unit(index)] += 1
                continue
            if index == "port":
                name, place, kind, net = pin, f"port {pin}", "output port", pin
            else:
                name = design.display(index)
                place, kind, net = f"{name} {pin}", instances[index].view.capture_kind(pin), instances[index].pins[pin]
            reason = None
            for allowed_reset, pattern, text in ALLOWED:
                if index != "port" and allowed_reset == reset and re.search(pattern, name):
                    reason = text
                    matched.add(pattern)
                    break
            sources = compress(design.sources_of(net, reset, cleared))
            rows.append((place, kind, domain_text(domains), sources, reason))
        out(f"  capture points reached: {len(captures)} ({tally(reached)})")

        rows.sort(key=lambda row: natural_key(row[0]))
        blocked = sum(1 for row in rows if row[4] is None)
        crossings += blocked
        allowed_count += len(rows) - blocked
        out(f"  reset crossings: {blocked}, allowed: {len(rows) - blocked}")
        for place, kind, domains, sources, reason in rows:
            out(f"  {'allowed ' if reason else 'CROSSING'} {place} ({kind}, {domains}) <- {'; '.join(sources)}")
            if reason:
                out(f"    {reason}")
        if informational:
            out(f"  information: {sum(informational.values())} captures in {own} by cells without {reset}, "
                f"by unit: {tally(informational)}")
        if clock_pins:
            names = compress(f"{design.display(index)}.{pin}" for index, pin in clock_pins)
            out(f"  information: {len(clock_pins)} clock pins reached: {'; '.join(names)}")

    out("")
    for reset, pattern, text in ALLOWED:
        if pattern not in matched:
            out(f"note: the allowed entry {pattern} ({reset}) matched nothing")
    problems = []
    if crossings:
        problems.append(f"{crossings} reset crossings")
    if design.unresolved:
        problems.append(f"{len(design.unresolved)} clocks unresolved")
    if problems:
        out("verdict: FAIL (" + ", ".join(problems) + ")")
        return 1
    out(f"verdict: PASS (no reset crossing, {allowed_count} allowed)")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True, help="standard cells and macros")
    parser.add_argument("--top", default="cfr_top")
    parser.add_argument("--report", help="copy of the output")
    args = parser.parse_args()

    lines = []

    def out(line):
        print(line, flush=True)
        lines.append(line)

    try:
        status = check(args.netlist, args.liberty, args.top, out)
    except CheckError as error:
        out(f"reset_crossing: {error}")
        out("verdict: FAIL (the check could not run)")
        status = 2
    except (ValueError, KeyError, IndexError) as error:
        out(f"reset_crossing: unexpected input ({type(error).__name__}: {error})")
        out("verdict: FAIL (the check could not run)")
        status = 2
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
