#!/usr/bin/env python3
"""Port timing of the functional hand-off timing models, per corner and port group, for the integration notes."""

import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

TOP = "cfr_top"
CORNERS = ["slow", "typ", "fast"]
CHECKS = {
    "setup_rising": ("setup", "rising"),
    "setup_falling": ("setup", "falling"),
    "hold_rising": ("hold", "rising"),
    "hold_falling": ("hold", "falling"),
    "rising_edge": ("clock to output", "rising"),
    "falling_edge": ("clock to output", "falling"),
}
CLOCK_TREE = {"min_clock_tree_path", "max_clock_tree_path"}
IGNORED_TIMING = {"min_pulse_width", "minimum_period"}

# Port groups in table order. A port falls into the first group that takes it.
GROUPS = [
    ("Band inputs", "input", re.compile(r"s_axis_")),
    ("Band outputs", "output", re.compile(r"m_axis_")),
    ("AXI4-Lite inputs", "input", re.compile(r"s_axil_")),
    ("AXI4-Lite outputs", "output", re.compile(r"s_axil_")),
    ("TAP", None, re.compile(r"(tms|tdi|tdo)$")),
    ("Scan ports", None, re.compile(r"scan_")),
    ("Resets", "input", re.compile(r"(rst_core_n|rst_cfg_n|trst_n)$")),
]
CLOCK_GROUP = "Clocks"


class ModelError(Exception):
    pass


# Liberty reader

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ModelError("line %d: cannot read %r" % (line, text[position:position + 20]))
        word = match.group(0)
        if not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            yield word, line
        line += word.count("\n")
        position = match.end()


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.simple = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    stream = list(tokens(text))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise ModelError("the file ends inside a statement")
        word, line = stream[position]
        if expected is not None and word != expected:
            raise ModelError("line %d: %r where %r belongs" % (line, word, expected))
        position += 1
        return word, line

    def value(word):
        return word[1:-1] if word.startswith('"') else word

    def statements(group):
        while True:
            word, line = take()
            if word == "}":
                return
            if word in "(){}:;,":
                raise ModelError("line %d: statement begins with %r" % (line, word))
            separator, _ = take()
            if separator == ":":
                content, _ = take()
                take(";")
                group.simple[word] = value(content)
            elif separator == "(":
                args = []
                while True:
                    item, item_line = take()
                    if item == ")":
                        break
                    if item == ",":
                        continue
                    if item in "(){}:;":
                        raise ModelError("line %d: %r inside the arguments of %s" % (item_line, item, word))
                    args.append(value(item))
                follower, follower_line = take()
                if follower == ";":
                    group.complex.setdefault(word, []).append(args)
                elif follower == "{":
                    child = Group(word, args, line)
                    statements(child)
                    group.groups.append(child)
                else:
                    raise ModelError("line %d: %r after %s(...)" % (follower_line, follower, word))
            else:
                raise ModelError("line %d: %r after %s" % (line, separator, word))

    word, line = take()
    take("(")
    args = []
    while True:
        item, _ = take()
        if item == ")":
            break
        if item != ",":
            args.append(value(item))
    take("{")
    library = Group(word, args, line)
    statements(library)
    if word != "library" or position != len(stream):
        raise ModelError("not one library group")
    return library


# Tables

def numbers(text, where):
    try:
        return [float(item) for item in text.replace(" ", "").split(",") if item != ""]
    except ValueError:
        raise ModelError("%s: %r is not a list of numbers" % (where, text))


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = 1
    while upper < len(axis) - 1 and point > axis[upper]:
        upper += 1
    low, high = axis[upper - 1], axis[upper]
    if high <= low:
        raise ModelError("index not ascending: %s" % axis)
    share = (point - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


def table_value(table, templates, point, where):
    """The table at the operating point, interpolated (and extrapolated) as a timer does it."""
    where = "%s %s (line %d)" % (where, table.kind, table.line)
    rows = [numbers(item, where) for item in table.complex.get("values", [[]])[0]]
    if not rows or not all(rows):
        raise ModelError("%s: no values" % where)
    template_name = table.args[0] if table.args else ""
    if template_name == "scalar":
        if len(rows) != 1 or len(rows[0]) != 1:
            raise ModelError("%s: a scalar table with %d rows" % (where, len(rows)))
        return rows[0][0]
    if template_name not in templates:
        raise ModelError("%s: unknown template %r" % (where, template_name))
    template = templates[template_name]
    variables = []
    axes = []
    for number in (1, 2, 3):
        variable = template.simple.get("variable_%d" % number)
        if variable is None:
            continue
        if variable not in point:
            raise ModelError("%s: no operating point for %s" % (where, variable))
        index = table.complex.get("index_%d" % number) or template.complex.get("index_%d" % number)
        if not index:
            raise ModelError("%s: no index_%d" % (where, number))
        variables.append(variable)
        axes.append(numbers(index[0][0], where))
    if len(axes) == 1:
        flat = [item for row in rows for item in row]
        if len(flat) != len(axes[0]):
            raise ModelError("%s: %d values for %d index points" % (where, len(flat), len(axes[0])))
        return interpolate(axes[0], flat, point[variables[0]])
    if len(axes) == 2:
        if len(rows) != len(axes[0]) or any(len(row) != len(axes[1]) for row in rows):
            raise ModelError("%s: %s values for a %d by %d index"
                             % (where, [len(row) for row in rows], len(axes[0]), len(axes[1])))
        column = [interpolate(axes[1], row, point[variables[1]]) for row in rows]
        return interpolate(axes[0], column, point[variables[0]])
    raise ModelError("%s: %d table dimensions" % (where, len(axes)))


# Model

def read_model(path, transition, load):
    """Every pin of the block with its direction, capacitance and the values of its timing arcs."""
    text = Path(path).read_text()
    library = parse_liberty(text)
    if library.simple.get("time_unit") != "1ns":
        raise ModelError("time unit %r, not 1ns" % library.simple.get("time_unit"))
    if library.complex.get("capacitive_load_unit") != [["1", "pF"]]:
        raise ModelError("capacitance unit %r, not 1 pF" % library.complex.get("capacitive_load_unit"))
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if [cell.args for cell in cells] != [[TOP]]:
        raise ModelError("cells %s, not %s alone" % ([cell.args for cell in cells], TOP))
    pin_groups = cells[0].find("pin")
    for bus in cells[0].find("bus"):
        pin_groups += bus.find("pin")

    pins = {}
    for pin in pin_groups:
        name = pin.args[0]
        direction = pin.simple.get("direction")
        if direction not in ("input", "output"):
            raise ModelError("pin %s: direction %r" % (name, direction))
        try:
            capacitance = float(pin.simple.get("capacitance", "0"))
        except ValueError:
            raise ModelError("pin %s: capacitance %r" % (name, pin.simple.get("capacitance")))
        point = {
            "related_pin_transition": transition,
            "constrained_pin_transition": transition,
            "input_net_transition": transition,
            "total_output_net_capacitance": capacitance + load,
        }
        arcs = []
        for timing in pin.find("timing"):
            kind = timing.simple.get("timing_type", "combinational")
            if kind in IGNORED_TIMING:
                continue
            where = "pin %s, %s" % (name, kind)
            if kind in CLOCK_TREE:
                tables = [group for group in timing.groups if group.kind in ("cell_rise", "cell_fall")]
                check, clock, edge = "insertion delay", name, "rising"
            elif kind in CHECKS:
                check, edge = CHECKS[kind]
                clock = timing.simple.get("related_pin")
                if not clock:
                    raise ModelError("%s: no related pin" % where)
                wanted = ("cell_rise", "cell_fall") if check == "clock to output" else ("rise_constraint", "fall_constraint")
                tables = [group for group in timing.groups if group.kind in wanted]
            else:
                raise ModelError("%s: timing type not read by this table" % where)
            if not tables:
                raise ModelError("%s: no table" % where)
            for table in tables:
                arcs.append((check, clock, edge, table_value(table, templates, point, where)))
        pins[name] = {
            "direction": direction,
            "clock": pin.simple.get("clock") == "true",
            "capacitance": capacitance,
            "arcs": arcs,
        }
    if not pins:
        raise ModelError("no pins")
    return pins


# Table

def bus_ranges(names):
    """Port names with bus bits joined into ranges, such as scan_in[7:0]."""
    buses = {}
    order = []
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        if base not in buses:
            buses[base] = []
            order.append(base)
        if bit is not None:
            buses[base].append(bit)
    parts = []
    for base in order:
        bits = sorted(set(buses[base]), reverse=True)
        if not bits:
            parts.append(base)
            continue
        runs = [[bits[0], bits[0]]]
        for bit in bits[1:]:
            if bit == runs[-1][1] - 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        parts += ["%s[%d]" % (base, high) if high == low else "%s[%d:%d]" % (base, high, low) for high, low in runs]
    return ", ".join(parts)


def group_of(name, pin):
    if pin["clock"]:
        return CLOCK_GROUP
    for label, direction, pattern in GROUPS:
        if (direction is None or direction == pin["direction"]) and pattern.match(name):
            return label
    raise ModelError("port %s (%s) belongs to no port group" % (name, pin["direction"]))


def port_order(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), -int(match.group(2))) if match else (name, 0)


def summarise(models):
    """Rows of each port group by direction, clock, edge and check, with their ports and the range of values per corner."""
    reference = models[CORNERS[0]]
    for corner in CORNERS[1:]:
        if set(models[corner]) != set(reference):
            differing = sorted(set(reference) ^ set(models[corner]))[:5]
            raise ModelError("the %s and %s models differ in their ports: %s" % (CORNERS[0], corner, differing))
    labels = [label for label, _, _ in GROUPS] + [CLOCK_GROUP]
    groups = {label: {"ports": [], "rows": {}, "bare": []} for label in labels}
    for name in sorted(reference, key=port_order):
        group = groups[group_of(name, reference[name])]
        group["ports"].append(name)
        if not any(models[corner][name]["arcs"] for corner in CORNERS):
            group["bare"].append(name)
        for corner in CORNERS:
            pin = models[corner][name]
            values = list(pin["arcs"])
            if pin["clock"]:
                values.append(("capacitance (fF)", name, "", 1000 * pin["capacitance"]))
            for check, clock, edge, value in values:
                row = group["rows"].setdefault((pin["direction"], clock, edge, check), {"ports": set()})
                row["ports"].add(name)
                low, high = row.get(corner, (value, value))
                row[corner] = (min(low, value), max(high, value))
    for label, group in groups.items():
        if not group["ports"]:
            raise ModelError("port group %s has no ports" % label)
        if not [key for key in group["rows"] if key[3] != "capacitance (fF)"]:
            raise ModelError("port group %s has no timing arcs" % label)
        for key, row in group["rows"].items():
            if any(corner not in row for corner in CORNERS):
                raise ModelError("%s: %s against %s is missing at a corner" % (label, key[3], key[1]))
    return groups


def literal_list(names):
    text = bus_ranges(sorted(names, key=port_order))
    return ", ".join("``%s``" % part for part in text.split(", "))


def cell_text(check, low, high):
    if check in ("setup", "hold"):
        return "%.3f" % high
    if check == "capacitance (fF)":
        return "%.1f" % high
    return "%.3f to %.3f" % (low, high)


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:16]


def write_table(path, groups, sources, transition, load):
    folder = os.path.dirname(sources[0])
    named = ", ".join("%s (sha256 %s)" % (os.path.basename(source), digest(source)) for source in sources)
    lines = [
        ".. Generated by scripts/port_timing_table.py from %s in %s. Do not edit." % (named, folder),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - ports",
        "     - clock",
        "     - value",
    ] + ["     - %s" % corner for corner in CORNERS]
    check_order = ["setup", "hold", "clock to output", "insertion delay", "capacitance (fF)"]
    for label in [label for label, _, _ in GROUPS] + [CLOCK_GROUP]:
        group = groups[label]
        lines += ["   * - **%s**" % label] + ["     -"] * (2 + len(CORNERS))
        keys = sorted(group["rows"], key=lambda key: (key[0] != "input", key[1], key[2], check_order.index(key[3])))
        previous = None
        for direction, clock, edge, check in keys:
            row = group["rows"][(direction, clock, edge, check)]
            ports = literal_list(row["ports"])
            clock_text = "" if label == CLOCK_GROUP else "%s, %s" % (clock, edge)
            lines += ["   * - %s" % ("" if ports == previous else ports), "     - %s" % clock_text, "     - %s" % check]
            previous = ports
            lines += ["     - %s" % cell_text(check, *row[corner]) for corner in CORNERS]
        if group["bare"]:
            lines += ["   * - %s" % literal_list(group["bare"]), "     -", "     - no arc"] + ["     -"] * len(CORNERS)
    lines += [
        "",
        "Times are in ns. Setup and hold are the worst over the ports of the row, and clock to output",
        "and insertion delay give the earliest and the latest arc, all counted from the clock edge at the",
        "block's pin. The tables are read at a transition of %g ns on every input and clock pin and %g fF"
        % (transition, 1000 * load),
        "of load outside each output.",
    ]
    temporary = path + ".tmp"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="folder of the hand-off views, such as build/handoff")
    parser.add_argument("--out", default="doc/port_timing.inc")
    parser.add_argument("--transition", type=float, default=0.1, help="transition at input and clock pins, ns")
    parser.add_argument("--load", type=float, default=0.010, help="load outside each output, pF")
    args = parser.parse_args()

    sources = [os.path.join(args.views, "%s_func_%s.lib" % (TOP, corner)) for corner in CORNERS]
    models = {}
    try:
        for corner, source in zip(CORNERS, sources):
            try:
                models[corner] = read_model(source, args.transition, args.load)
            except ModelError as error:
                raise ModelError("%s: %s" % (source, error))
        groups = summarise(models)
    except (OSError, UnicodeDecodeError, ModelError) as error:
        print("port timing table: FAIL, %s" % error)
        return 1
    write_table(args.out, groups, sources, args.transition, args.load)
    arcs = sum(len(pin["arcs"]) for model in models.values() for pin in model.values())
    print("port timing table: %d ports, %d table values over %d corners, written to %s"
          % (len(models[CORNERS[0]]), arcs, len(CORNERS), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
