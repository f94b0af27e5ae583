#!/usr/bin/env python3
"""Route only the changed nets of a metal-only fix, holding every other wire.

scratch: from the edited DEF, write a DEF in which every routed net that
the fix did not change is a special net, its wires and vias as special
wiring, so that the router sees them as fixed shapes and routes only the
changed nets. Regular wires end half their width past their end points;
the special copies are drawn out by that much, and the clock nets' wires
are widened by their rule's extra spacing, so the copies cover at least
what the real wires do.

splice: put the routing of the changed nets, as the router wrote it in the
scratch DEF, into the edited DEF, together with any via that the router
generated, and leave every other line of the edited DEF as it was.
"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def read_sections(path):
    """The DEF as a list of lines, with the line ranges of the sections that we edit."""
    lines = open(path).read().split("\n")
    ranges = {}
    for index, line in enumerate(lines):
        match = re.match(r"^(NETS|SPECIALNETS|VIAS|NONDEFAULTRULES) (\d+) ;", line)
        if match:
            ranges[match.group(1)] = [index, None]
        match = re.match(r"^END (NETS|SPECIALNETS|VIAS|NONDEFAULTRULES)$", line)
        if match:
            ranges[match.group(1)][1] = index
    for name in ("NETS", "SPECIALNETS", "VIAS"):
        if name not in ranges or ranges[name][1] is None:
            sys.exit(f"hold_wires: {path} has no complete {name} section")
    return lines, ranges


def entries(lines, start, end):
    """The entries of a section, each as its text from '-' to ';'."""
    result = []
    current = []
    for line in lines[start + 1:end]:
        if not current and not line.strip():
            continue
        current.append(line)
        if line.rstrip().endswith(";"):
            result.append("\n".join(current))
            current = []
    if current:
        sys.exit("hold_wires: an entry does not end with ';'")
    return result


def entry_name(entry):
    match = re.match(r"\s*-\s+(\S+)", entry)
    if not match:
        sys.exit(f"hold_wires: cannot read the entry {entry[:80]!r}")
    return match.group(1)


def layer_widths(tech_lef):
    widths = {}
    layer = None
    for line in open(tech_lef):
        match = re.match(r"^LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
        match = re.match(r"^\s+WIDTH\s+([\d.]+)\s*;", line)
        if match and layer is not None and layer not in widths:
            widths[layer] = float(match.group(1))
    return widths


def rule_extras(lines, ranges, dbu, spacing):
    """Extra width of each rule's wires: its own width, and twice the spacing above the layer's own."""
    rules = {}
    if "NONDEFAULTRULES" not in ranges:
        return rules
    start, end = ranges["NONDEFAULTRULES"]
    name = None
    for line in lines[start + 1:end]:
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            name = match.group(1)
            rules[name] = {}
        match = re.search(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", line)
        if match and name is not None:
            layer, width, rule_spacing = match.group(1), int(match.group(2)), int(match.group(3))
            extra = max(0, rule_spacing - round(spacing.get(layer, 0.0) * dbu))
            rules[name][layer] = width + 2 * extra
    return rules


def layer_spacings(tech_lef):
    spacings = {}
    layer = None
    for line in open(tech_lef):
        match = re.match(r"^LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
        match = re.match(r"^\s+SPACING\s+([\d.]+)\s*;", line)
        if match and layer is not None and layer not in spacings:
            spacings[layer] = float(match.group(1))
    return spacings


def special_wiring(routing, widths, dbu, rule):
    """Regular wiring statements as special ones that cover at least the same metal."""
    statements = re.split(r"\s(?=(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW)\s)", " " + routing)
    result = []
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW)\s+(\S+)\s*(TAPER\s+|TAPERRULE\s+\S+\s+)?(.*)$", statement, re.S)
        if not match:
            sys.exit(f"hold_wires: cannot read the wiring {statement[:80]!r}")
        layer, rest = match.group(1), match.group(3)
        width = rule.get(layer, round(widths[layer] * dbu))
        half = width // 2
        points = []
        tail = rest
        position = 0
        x = y = None
        for point in POINT.finditer(rest):
            px, py, extension = point.groups()
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            if x is None or y is None:
                sys.exit(f"hold_wires: a point refers to no earlier point in {statement[:80]!r}")
            points.append((x, y, half if extension is None else int(extension)))
            position = point.end()
        tail = rest[position:].strip()
        rect = re.match(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", tail)
        via = re.match(r"(\S+)", tail) if tail and not rect else None
        if rect:
            if len(points) != 1:
                sys.exit(f"hold_wires: a patch with {len(points)} points in {statement[:80]!r}")
            left, bottom, right, top = (int(value) for value in rect.groups())
            cx, cy = points[0][:2]
            # A special wire's width must be even, so an odd side grows by one unit
            if right - left >= top - bottom:
                side = top - bottom + (top - bottom) % 2
                middle = cy + (bottom + top) // 2
                result.append(f"NEW {layer} {side} ( {cx + left} {middle} ) ( {cx + right} {middle} )")
            else:
                side = right - left + (right - left) % 2
                middle = cx + (left + right) // 2
                result.append(f"NEW {layer} {side} ( {middle} {cy + bottom} ) ( {middle} {cy + top} )")
        elif via:
            if len(points) != 1:
                sys.exit(f"hold_wires: a via with {len(points)} points in {statement[:80]!r}")
            result.append(f"NEW {layer} 0 ( {points[0][0]} {points[0][1]} ) {via.group(1)}")
        else:
            if len(points) < 2:
                sys.exit(f"hold_wires: a wire with {len(points)} points in {statement[:80]!r}")
            for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
                if x0 == x1:
                    low, high = sorted(((y0, e0), (y1, e1)))
                    result.append(f"NEW {layer} {width} ( {x0} {low[0] - low[1]} ) ( {x0} {high[0] + high[1]} )")
                elif y0 == y1:
                    low, high = sorted(((x0, e0), (x1, e1)))
                    result.append(f"NEW {layer} {width} ( {low[0] - low[1]} {y0} ) ( {high[0] + high[1]} {y0} )")
                else:
                    sys.exit(f"hold_wires: a diagonal wire in {statement[:80]!r}")
    if not result:
        return ""
    result[0] = "+ ROUTED" + result[0][3:]
    return "\n      ".join(result)


def scratch(arguments):
    changed = read_changed(arguments.changed)
    lines, ranges = read_sections(arguments.edited)
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", "\n".join(lines[:200]), re.M).group(1))
    widths = layer_widths(arguments.tech_lef)
    rules = rule_extras(lines, ranges, dbu, layer_spacings(arguments.tech_lef))

    kept = []
    held = []
    found = set()
    for entry in entries(lines, *ranges["NETS"]):
        name = entry_name(entry)
        if name in changed:
            found.add(name)
            if "+ ROUTED" in entry:
                sys.exit(f"hold_wires: changed net {name} still has wiring")
            kept.append(entry)
            continue
        head, routed, routing = entry.partition("+ ROUTED")
        if not routed:
            kept.append(entry)
            continue
        rule = {}
        match = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        if match:
            rule = rules[match.group(1)]
        head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", head).rstrip()
        routing = routing.rstrip().rstrip(";")
        wiring = special_wiring("+ ROUTED" + routing, widths, dbu, rule)
        held.append(f"{head}\n      {wiring} ;")
    missing = changed - found
    if missing:
        sys.exit(f"hold_wires: changed nets not in the DEF: {sorted(missing)}")

    special_start, special_end = ranges["SPECIALNETS"]
    special = entries(lines, special_start, special_end)
    nets_start, nets_end = ranges["NETS"]
    out = lines[:special_start]
    out.append(f"SPECIALNETS {len(special) + len(held)} ;")
    out.extend(special)
    out.extend(held)
    out.extend(lines[special_end:nets_start])
    out.append(f"NETS {len(kept)} ;")
    out.extend(kept)
    out.extend(lines[nets_end:])
    open(arguments.output, "w").write("\n".join(out))
    print(f"hold_wires: {len(held)} routed nets held as special wiring, {len(kept)} nets left, "
          f"{len(changed)} of them to route")


def splice(arguments):
    changed = read_changed(arguments.changed)
    lines, ranges = read_sections(arguments.edited)
    routed_lines, routed_ranges = read_sections(arguments.routed)

    routed = {}
    for entry in entries(routed_lines, *routed_ranges["NETS"]):
        name = entry_name(entry)
        if name in changed:
            routed[name] = entry
    used_vias = set()
    for name in changed:
        if name not in routed:
            sys.exit(f"hold_wires: the router's DEF lacks net {name}")
    for name, entry in routed.items():
        if "+ ROUTED" not in entry and loads_of(entry) > 0:
            sys.exit(f"hold_wires: net {name} was not routed")
        used_vias.update(re.findall(r"\)\s+([A-Za-z]\w*)\s*(?=\n|;|$)", entry))

    via_entries = entries(lines, *ranges["VIAS"])
    have = {entry_name(entry) for entry in via_entries}
    added = [entry for entry in entries(routed_lines, *routed_ranges["VIAS"])
             if entry_name(entry) in used_vias and entry_name(entry) not in have]

    out = []
    nets_start, nets_end = ranges["NETS"]
    vias_start, vias_end = ranges["VIAS"]
    replaced = 0
    for index, line in enumerate(lines):
        if index == vias_start:
            out.append(f"VIAS {len(via_entries) + len(added)} ;")
            out.extend(via_entries)
            out.extend(added)
            continue
        if vias_start < index <= vias_end - 1:
            continue
        out.append(line)
    text = "\n".join(out)
    for name, entry in routed.items():
        pattern = re.compile(r"^    - " + re.escape(name) + r" .*?;$", re.M | re.S)
        text, count = pattern.subn(lambda match: entry, text, count=1)
        if count != 1:
            sys.exit(f"hold_wires: net {name} not found in the edited DEF")
        replaced += 1
    open(arguments.output, "w").write(text)
    print(f"hold_wires: {replaced} nets spliced, {len(added)} vias added")


def loads_of(entry):
    head = entry.split("+")[0]
    return max(0, len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head)) - 1)


def read_changed(path):
    names = set()
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        names.add(line.split()[0])
    if not names:
        sys.exit(f"hold_wires: {path} lists no net")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("mode", choices=["scratch", "splice"])
    parser.add_argument("--edited", required=True, help="DEF of the edited netlist, changed nets unrouted")
    parser.add_argument("--changed", required=True, help="list of the changed nets")
    parser.add_argument("--tech-lef", help="technology LEF (scratch)")
    parser.add_argument("--routed", help="the router's DEF of the scratch design (splice)")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if arguments.mode == "scratch":
        if not arguments.tech_lef:
            sys.exit("hold_wires: scratch needs --tech-lef")
        scratch(arguments)
    else:
        if not arguments.routed:
            sys.exit("hold_wires: splice needs --routed")
        splice(arguments)


if __name__ == "__main__":
    main()
