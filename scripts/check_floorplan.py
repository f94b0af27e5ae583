#!/usr/bin/env python3
"""Holds the placed design to the floorplan and scan targets of the specification."""

import argparse
import fnmatch
import math
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

SETTINGS = [
    "utilisation", "core_margin_x", "core_margin_y", "keepout_width_share",
    "keepout_height_share", "macro_halo", "site_width", "row_height",
    "skew_cell", "delay_cell", "slot_cell", "skew_pattern", "delay_pattern",
    "slot_pattern", "west_pins", "east_pins", "north_pins", "centre_pins",
    "clock_pin_span", "signal_layers", "all_layers", "chip_layers",
    "chain_count", "chain_balance", "sync_first_stage", "lockup_cell",
    "scan_out_gate", "test_mode_register", "tech_lef", "cell_lef", "macro_lefs", "frozen_outline",
    "spare_kinds", "spare_groups", "spare_low_cell", "spare_high_cell", "spare_tie_fanout",
    "spare_clock_pin", "spare_reset_pin", "spare_clocks", "spare_reach",
]
LIST_SETTINGS = {
    "west_pins", "east_pins", "north_pins", "centre_pins", "signal_layers",
    "all_layers", "chip_layers", "macro_lefs", "frozen_outline", "spare_kinds", "spare_clocks",
}


def read_settings(path):
    """Runs the flow's own settings file in tclsh and reads back its values."""
    script = "source {%s}\n" % path
    for name in SETTINGS:
        script += 'puts "%s\\t[join [set ::%s] \\x1f]"\n' % (name, name)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                            env=dict(os.environ, PNR_RESULTS=os.environ.get("PNR_RESULTS", "")))
    if result.returncode != 0:
        raise SystemExit("settings: tclsh failed: " + result.stderr.strip())
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        if name in LIST_SETTINGS:
            values[name] = value.split("\x1f") if value else []
        elif name in SETTINGS:
            try:
                values[name] = float(value)
            except ValueError:
                values[name] = value
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        raise SystemExit("settings: not found: " + ", ".join(missing))
    return values


def read_lef(paths):
    """Cell sizes and pin directions from the kit's LEF files."""
    sizes = {}
    directions = defaultdict(dict)
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                if direction:
                    directions[name][pin.group(1)] = direction.group(1)
    return sizes, directions


def sections(text):
    found = {}
    for name in ["COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS"]:
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


def wire_rects(statement):
    """Rectangles of the routed segments and vias of one net statement."""
    rects = []
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER)\b|\bNEW\b", statement)[1:]:
        tokens = part.split()
        if not tokens:
            continue
        layer = tokens[0]
        width = 0.0
        if len(tokens) > 1 and re.fullmatch(r"\d+", tokens[1]):
            width = float(tokens[1])
        points = []
        vias = []
        last = None
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|(?<=\) )([A-Za-z_]\w*)", part):
            if match.group(3):
                if last is not None and match.group(3) not in ("NEW",):
                    vias.append((match.group(3), last))
                continue
            x = last[0] if match.group(1) == "*" else float(match.group(1))
            y = last[1] if match.group(2) == "*" else float(match.group(2))
            last = (x, y)
            points.append(last)
        half = width / 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            rects.append((layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
        if len(points) == 1 and width:
            x, y = points[0]
            rects.append((layer, x - half, y - half, x + half, y + half))
        for name, (x, y) in vias:
            rects.append(("via:" + name, x, y, x, y))
    return rects


def inside(rect, box):
    """True where the rectangle reaches into the box's interior."""
    return rect[0] < box[2] and rect[2] > box[0] and rect[1] < box[3] and rect[3] > box[1]


class Layout:
    def __init__(self, path, sizes):
        text = open(path).read()
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(float(value) / self.scale for value in die.groups())
        parts = sections(text)

        self.components = {}
        self.unplaced = []
        for statement in parts["COMPONENTS"].split(";"):
            match = re.match(r"\s*- (\S+) (\S+)", statement)
            if not match:
                continue
            name, cell = match.group(1), match.group(2)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if not place:
                self.unplaced.append(name)
                self.components[name] = (cell, None, None, None, None, None)
                continue
            x, y = float(place.group(1)) / self.scale, float(place.group(2)) / self.scale
            width, height = sizes.get(cell, (0.0, 0.0))
            if place.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.components[name] = (cell, x, y, x + width, y + height, place.group(3))

        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (float(value) for value in match.groups())
            self.rows.append((x / self.scale, y / self.scale, (x + count * step) / self.scale))

        self.pins = {}
        for statement in parts["PINS"].split(";"):
            name = re.search(r"- (\S+) \+ NET", statement)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            layer = re.search(r"\+ LAYER (\S+)", statement)
            if name and place:
                self.pins.setdefault(name.group(1), []).append(
                    (layer.group(1) if layer else "", float(place.group(1)) / self.scale,
                     float(place.group(2)) / self.scale))

        self.blockages = []
        for match in re.finditer(r"- (LAYER (\S+)|PLACEMENT)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 parts["BLOCKAGES"]):
            kind = match.group(2) or "PLACEMENT"
            self.blockages.append((kind,) + tuple(float(match.group(i)) / self.scale for i in range(3, 7)))

        self.net_of = {}
        self.members = {}
        self.signal_wires = []
        for statement in parts["NETS"].split(";\n"):
            name = re.match(r"\s*- (\S+)", statement)
            if not name:
                continue
            members = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            self.members[name.group(1)] = members
            for instance, pin in members:
                self.net_of[(instance, pin)] = name.group(1)
            for rect in wire_rects(statement):
                self.signal_wires.append((name.group(1),) + rect)
        self.special_wires = []
        for statement in parts["SPECIALNETS"].split(";\n"):
            name = re.match(r"\s*- (\S+)", statement)
            if name:
                for rect in wire_rects(statement):
                    self.special_wires.append((name.group(1),) + rect)
        self.via_layers = {}
        for match in re.finditer(r"- (\S+)(.*?);", parts["VIAS"], re.S):
            self.via_layers[match.group(1)] = re.findall(r"\b(Metal\d|TopMetal\d|Via\d|TopVia\d)\b", match.group(2))


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.failures += 1


def area(layout, sizes, core, keepout):
    cells = 0.0
    macros = 0.0
    for cell, *_ in layout.components.values():
        width, height = sizes[cell]
        if cell.startswith("RM_"):
            macros += width * height
        else:
            cells += width * height
    free = (core[2] - core[0]) * (core[3] - core[1])
    free -= max(0.0, min(core[2], keepout[2]) - max(core[0], keepout[0])) * \
        max(0.0, min(core[3], keepout[3]) - max(core[1], keepout[1]))
    return cells, macros, 100.0 * (cells + macros) / free


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True, help="DEF after detailed placement (or later)")
    parser.add_argument("--swapped", required=True, help="DEF right after the scan swap, before any repair")
    parser.add_argument("--chains", required=True, help="chain order written by the stitch step")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--taps", required=True, help="supply taps written by the grid stage")
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff", "cfr.toml"))
    parser.add_argument("--used", help="spares that a metal-only fix has taken, one 'instance master' a line")
    args = parser.parse_args()
    used_spares = {}
    if args.used:
        for line in open(args.used):
            if line.strip() and not line.startswith("#"):
                instance, master = line.split()
                used_spares[instance] = master
        if not used_spares:
            sys.exit("check_floorplan: %s lists no spare" % args.used)

    settings = read_settings(args.settings)
    sizes, directions = read_lef([settings["tech_lef"], settings["cell_lef"]] + settings["macro_lefs"])
    placed = Layout(args.placed, sizes)
    swapped = Layout(args.swapped, sizes)
    report = Report()
    tolerance = 0.5 / placed.scale

    die = placed.die
    width, height = die[2] - die[0], die[3] - die[1]
    core = (die[0] + settings["core_margin_x"], die[1] + settings["core_margin_y"],
            die[2] - settings["core_margin_x"], die[3] - settings["core_margin_y"])
    site, row = settings["site_width"], settings["row_height"]

    # Outline
    report.check(abs(width / height - 1.6) < 0.01 and width > height,
                 "outline %.2f x %.2f um, ratio %.3f (1.6:1, wider than tall)" % (width, height, width / height))

    # Keep-out
    placement = [b for b in placed.blockages if b[0] == "PLACEMENT"]
    corner = [b for b in placement if abs(b[3] - die[2]) < tolerance and abs(b[2] - die[1]) < tolerance]
    report.check(len(corner) == 1, "one placement blockage in the southeast corner (found %d)" % len(corner))
    if not corner:
        return finish(report)
    keepout = corner[0][1:]
    share_x = (keepout[2] - keepout[0]) / width
    share_y = (keepout[3] - keepout[1]) / height
    report.check(abs(share_x - settings["keepout_width_share"]) <= site / width + 1e-9 and
                 abs(share_y - settings["keepout_height_share"]) <= row / height + 1e-9,
                 "keep-out %.2f x %.2f um, %.1f%% of the width by %.1f%% of the height, %.1f%% of the die" %
                 (keepout[2] - keepout[0], keepout[3] - keepout[1], 100 * share_x, 100 * share_y,
                  100 * share_x * share_y))
    blocked = {b[0] for b in placed.blockages if b[0] != "PLACEMENT" and b[1:] == keepout}
    report.check(set(settings["all_layers"]) <= blocked,
                 "routing blockages over the keep-out on %s (missing: %s)" %
                 (", ".join(settings["all_layers"]), ", ".join(sorted(set(settings["all_layers"]) - blocked)) or "none"))
    intruders = [name for name, (_, *box, _) in placed.components.items()
                 if box[0] is not None and inside(box, keepout)]
    report.check(not intruders, "no cell in the keep-out (%d found%s)" %
                 (len(intruders), ", such as " + intruders[0] if intruders else ""))
    report.check(not placed.unplaced, "every cell placed (%d unplaced)" % len(placed.unplaced))
    wires = [w for w in placed.signal_wires if inside(w[3:], keepout)]
    report.check(not wires, "no signal wire in the keep-out (%d found%s)" %
                 (len(wires), ", on net " + wires[0][0] if wires else ""))
    supply = [w for w in placed.special_wires if inside(w[3:], keepout)]
    report.check(not supply, "no supply wire in the keep-out (%d found%s)" %
                 (len(supply), ", on " + supply[0][1] if supply else ""))
    pins = [name for name, shapes in placed.pins.items() for shape in shapes
            if keepout[0] < shape[1] < keepout[2] + tolerance and shape[2] < keepout[3]]
    report.check(not pins, "no pin on the keep-out's edges (%d found)" % len(pins))

    # Utilisation after the scan swap
    # The outline was frozen with the netlist of release 1.2 at the starting
    # utilisation. A later netlist keeps that outline, so it must fit it at no
    # more than the starting utilisation; a smaller one sits below it.
    cells, macros, utilisation = area(swapped, sizes, core, keepout)
    target = 100 * settings["utilisation"]
    frozen = [float(value) for value in settings["frozen_outline"]]
    if len(frozen) == 2:
        report.check(abs(width - frozen[0]) < site and abs(height - frozen[1]) < row,
                     "outline equal to the one frozen at RTL freeze, %.2f x %.2f um" % tuple(frozen))
        report.check(utilisation <= target + 0.5,
                     "utilisation after the scan swap %.2f%% (%.0f um2 of cells, %.0f um2 of macros), "
                     "at most %.0f + 0.5%% in the frozen outline" % (utilisation, cells, macros, target))
    else:
        report.check(abs(utilisation - target) <= 0.5,
                     "utilisation after the scan swap %.2f%% (%.0f um2 of cells, %.0f um2 of macros), "
                     "target %.0f +/- 0.5%%" % (utilisation, cells, macros, target))
    spare_area = sum(sizes[value[0]][0] * sizes[value[0]][1] for name, value in placed.components.items()
                     if name.startswith("spare_"))
    with_spares = utilisation * (cells + spare_area + macros) / (cells + macros)
    if len(frozen) == 2:
        report.check(with_spares <= target + 0.5,
                     "utilisation after the scan swap with the spares %.2f%% (%.0f um2 of spares), "
                     "at most %.0f + 0.5%% in the frozen outline" % (with_spares, spare_area, target))
    else:
        report.check(abs(with_spares - target) <= 0.5,
                     "utilisation after the scan swap with the spares %.2f%% (%.0f um2 of spares), "
                     "target %.0f +/- 0.5%%" % (with_spares, spare_area, target))
    cells, macros, utilisation = area(placed, sizes, core, keepout)
    print("     utilisation of the placed design %.2f%% (%.0f um2 of cells)" % (utilisation, cells))

    # Pins
    edges = {"west": settings["west_pins"], "east": settings["east_pins"],
             "north": settings["north_pins"] + settings["centre_pins"]}
    wrong = []
    for name, shapes in placed.pins.items():
        if name in ("VDD", "VSS"):
            continue
        wanted = [edge for edge, patterns in edges.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        for _, x, y in shapes:
            distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
            edge = min(distances, key=distances.get)
            if wanted != [edge]:
                wrong.append("%s on the %s edge" % (name, edge))
            elif edge == "east" and y < keepout[3]:
                wrong.append("%s beside the keep-out" % name)
            elif any(fnmatch.fnmatchcase(name, p) for p in settings["centre_pins"]) and \
                    abs(x - (die[0] + die[2]) / 2) > settings["clock_pin_span"] / 2 + tolerance:
                wrong.append("%s off the centre of the north edge" % name)
    report.check(not wrong, "pin sides: band inputs west, outputs east above the keep-out, the rest north, "
                 "clocks and resets in the centre (%d wrong%s)" % (len(wrong), ", " + wrong[0] if wrong else ""))

    # Macros
    def macros_of(cell, pattern):
        return sorted((name, value) for name, value in placed.components.items()
                      if value[0] == cell and fnmatch.fnmatchcase(name, pattern))

    skew = macros_of(settings["skew_cell"], settings["skew_pattern"])
    slot = macros_of(settings["slot_cell"], settings["slot_pattern"])
    delay = macros_of(settings["delay_cell"], settings["delay_pattern"])
    halo = settings["macro_halo"]
    report.check(len(skew) == 2 and all(v[5] == "FS" and abs(v[2] - core[1]) < tolerance and v[3] <= keepout[0] - halo
                                        for _, v in skew),
                 "skew memories: %d on the south edge west of the keep-out, flipped (MX) with pins north" % len(skew))
    if skew:
        skew_top = max(v[4] for _, v in skew)
        low = sorted((y, name) for name, shapes in placed.pins.items() for _, x, y in shapes
                     if x - die[0] < min(die[2] - x, y - die[1], die[3] - y) and y < skew_top + halo - tolerance)
        report.check(not low, "band inputs above the skew memories' halo at %.2f um (%d below%s)" %
                     (skew_top + halo, len(low), ", such as %s at %.2f um" % (low[0][1], low[0][0]) if low else ""))
    upper = [v for _, v in slot if v[5] == "N" and abs(v[4] - core[3]) <= row]
    lower = [v for _, v in slot if v[5] == "FS"]
    report.check(4 <= len(slot) <= 8 and len(upper) == (len(slot) + 1) // 2 and len(upper) + len(lower) == len(slot)
                 and all(v[1] < keepout[0] for v in upper + lower),
                 "slot tables: %d at the top (R0, pins south), %d below them (MX, pins north)" % (len(upper), len(lower)))
    if upper and lower:
        print("     slot channel %.1f um" % (min(v[2] for v in upper) - max(v[4] for v in lower)))
    north = [v for _, v in delay if v[5] == "N" and abs(v[4] - core[3]) <= row]
    south = [v for _, v in delay if v[5] == "FS" and keepout[3] - tolerance <= v[2] <= keepout[3] + halo + row]
    report.check(len(delay) == 4 and len(north) == 2 and len(south) == 2 and
                 all(abs(v[3] - core[2]) <= site or v[3] < core[2] for v in north + south),
                 "delay memories: %d on the north edge (R0), %d just above the keep-out (MX)" % (len(north), len(south)))
    if north and south:
        print("     delay channel %.1f um" % (min(v[2] for v in north) - max(v[4] for v in south)))
    everything = skew + slot + delay
    off_grid = [name for name, v in everything
                if abs(round((v[1] - core[0]) / site) * site - (v[1] - core[0])) > tolerance or
                abs(round((v[2] - core[1]) / row) * row - (v[2] - core[1])) > tolerance]
    report.check(not off_grid, "macros on the site and row grid (%d off%s)" %
                 (len(off_grid), ", " + off_grid[0] if off_grid else ""))
    close = []
    for index, (name, a) in enumerate(everything):
        for other, b in everything[index + 1:]:
            gap_x = max(b[1] - a[3], a[1] - b[3])
            gap_y = max(b[2] - a[4], a[2] - b[4])
            gap = max(gap_x, gap_y)
            if gap < -tolerance or tolerance < gap < halo - tolerance:
                close.append("%s and %s %.1f um apart" % (name, other, gap))
    report.check(not close, "macro halos of %.0f um or abutted (%d too close%s)" %
                 (halo, len(close), ", " + close[0] if close else ""))

    # Routing layers
    layers = settings["all_layers"]
    low, high = settings["signal_layers"]
    report.check(low in layers and high in layers and layers.index(low) <= layers.index(high),
                 "signal routing set to %s..%s, within %s..%s" % (low, high, layers[0], layers[-1]))
    forbidden = set(settings["chip_layers"]) | {"TopVia2"}
    used = set()
    for wire in placed.signal_wires + placed.special_wires:
        layer = wire[1]
        if layer.startswith("via:"):
            used.update(placed.via_layers.get(layer[4:], [layer[4:]]))
        else:
            used.add(layer)
    for shapes in placed.pins.values():
        used.update(shape[0] for shape in shapes)
    report.check(not (used & forbidden), "nothing drawn on %s (layers in use: %s)" %
                 (", ".join(sorted(forbidden)), ", ".join(sorted(used))))

    check_chains(args.chains, placed, directions, settings, report)
    check_spares(placed, sizes, directions, settings, keepout, args.chains, report, used_spares)
    check_taps(args.taps, args.config, report)
    return finish(report)


def check_taps(taps_path, config_path, report):
    """The power run's sources must be the taps that the grid stage drew."""
    with open(taps_path, "rb") as handle:
        drawn = tomllib.load(handle)["sources"]
    with open(config_path, "rb") as handle:
        named = tomllib.load(handle).get("power", {}).get("sources", {})
    for net in sorted(set(drawn) | set(named)):
        wanted = sorted(tuple(point) for point in drawn.get(net, []))
        given = sorted(tuple(point) for point in named.get(net, []))
        same = len(wanted) == len(given) and all(
            a[0] == b[0] and abs(a[1] - b[1]) < 0.01 and abs(a[2] - b[2]) < 0.01 for a, b in zip(wanted, given))
        report.check(same, "%d %s sources of the power run at the %d taps of the grid%s" %
                     (len(given), net, len(wanted), "" if same else ": %s against %s" % (given, wanted)))


def net_driver(placed, directions, net):
    for instance, pin in placed.members.get(net, []):
        if instance == "PIN":
            continue
        if directions.get(placed.components.get(instance, ("",))[0], {}).get(pin) == "OUTPUT":
            return instance, pin
    return None


def nets_upstream(placed, directions, net):
    """The net and those behind it through buffers, delay cells and inverter
    pairs, nearest first: every net that carries the same value."""
    nets = []
    inversions = 0
    for _ in range(128):
        if net is None:
            break
        if inversions % 2 == 0:
            nets.append(net)
        source = net_driver(placed, directions, net)
        cell = placed.components[source[0]][0] if source else ""
        if cell.startswith("sg13g2_inv_"):
            inversions += 1
        elif not (cell.startswith("sg13g2_buf_") or cell.startswith("sg13g2_dlygate")):
            break
        net = placed.net_of.get((source[0], "A"))
    return nets


def reset_root(placed, directions, net):
    """Back through buffers and inverters to the net that repair split, with the inversions' parity.

    A register held by a tie has no reset (None)."""
    inversions = 0
    for _ in range(128):
        source = net_driver(placed, directions, net)
        cell = placed.components[source[0]][0] if source else ""
        if cell.startswith("sg13g2_tie"):
            return None
        if cell.startswith("sg13g2_inv_"):
            inversions += 1
        elif not (cell.startswith("sg13g2_buf_") or cell.startswith("sg13g2_dlygate")):
            break
        net = placed.net_of.get((source[0], "A"))
    return net, inversions % 2


def net_reaches_port(placed, directions, net, port):
    return any(("PIN", port) in placed.members.get(each, []) for each in nets_upstream(placed, directions, net))


def check_spares(placed, sizes, directions, settings, keepout, chains_path, report, used=None):
    """Spare groups against the plan: make-up, count, spread, ties, open outputs, halos and chains.

    used: the spares that a metal-only fix has taken. They must drive a load, and the plan's
    rules on ties, open outputs and chains then hold for the others alone.
    """
    used = used or {}
    flat = settings["spare_kinds"]
    plan = [(flat[i], flat[i + 1], int(flat[i + 2])) for i in range(0, len(flat), 3)]
    clock_pin, reset_pin = settings["spare_clock_pin"], settings["spare_reset_pin"]
    low_cell, high_cell = settings["spare_low_cell"], settings["spare_high_cell"]
    fanout = int(settings["spare_tie_fanout"])
    inputs = sum(count for kind, master, count in plan for pin, way in directions.get(master, {}).items()
                 if way == "INPUT" and pin not in (clock_pin, reset_pin))
    ties = {"low": (low_cell, -(-inputs // fanout)), "high": (high_cell, 1)}
    wanted = {kind: (master, count) for kind, master, count in plan}
    wanted.update(ties)

    groups = defaultdict(lambda: defaultdict(list))
    odd = []
    for name, value in placed.components.items():
        if not name.startswith("spare_"):
            continue
        match = re.fullmatch(r"(spare_c\d+_r\d+)_([a-z0-9]+)_(\d+)", name)
        if not match or match.group(2) not in wanted or wanted[match.group(2)][0] != value[0]:
            odd.append(name)
            continue
        groups[match.group(1)][match.group(2)].append(name)
    incomplete = [group for group, members in groups.items()
                  if any(len(members.get(kind, [])) != count for kind, (_, count) in wanted.items())]
    least = int(settings["spare_groups"])
    by_cell = defaultdict(int)
    for members in groups.values():
        for kind, names in members.items():
            by_cell[wanted[kind][0]] += len(names)
    report.check(least <= len(groups) <= 1.1 * least and not incomplete and not odd,
                 "%d spare groups, at least %d, each of %s (%d incomplete, %d cells not of the plan%s)" %
                 (len(groups), least, ", ".join("%d %s" % (count, master) for master, count in wanted.values()),
                  len(incomplete), len(odd), ", such as " + (odd + incomplete)[0] if odd or incomplete else ""))
    print("     spare cells by kind: " + ", ".join("%s %d" % item for item in sorted(by_cell.items())))
    if not groups:
        return

    # The reset of each clock: the root behind most of its registers' resets
    def port_of(net):
        return next((clock for clock in settings["spare_clocks"]
                     if net_reaches_port(placed, directions, net, clock)), None)

    roots = defaultdict(lambda: defaultdict(int))
    for name, value in placed.components.items():
        if name.startswith("spare_") or reset_pin not in directions.get(value[0], {}) or \
                clock_pin not in directions.get(value[0], {}):
            continue
        clock = port_of(placed.net_of.get((name, clock_pin)))
        reset = placed.net_of.get((name, reset_pin))
        root = reset_root(placed, directions, reset) if reset else None
        if clock and root:
            roots[clock][root] += 1
    domain_reset = {clock: max(counts, key=counts.get) for clock, counts in roots.items()}

    # Ties, clocks, resets and open outputs
    faults = []
    for group, members in groups.items():
        tie_nets = {}
        for kind in ("low", "high"):
            for name in members.get(kind, []):
                pins = [pin for pin, way in directions.get(wanted[kind][0], {}).items() if way == "OUTPUT"]
                net = placed.net_of.get((name, pins[0])) if pins else None
                loads = [member for member in placed.members.get(net, []) if member != (name, pins[0])]
                if name in used:
                    continue
                if kind == "high":
                    if loads:
                        faults.append("%s is not left open" % name)
                    continue
                if not loads:
                    # a fix may have taken every input that this tie held
                    if not any(member in used for kinds in members.values() for member in kinds):
                        faults.append("%s drives nothing" % name)
                    continue
                tie_nets[net] = kind
                if len(loads) > fanout or any(not member[0].startswith(group + "_") for member in loads):
                    faults.append("%s drives %d pins, or pins outside its group" % (name, len(loads)))
        for kind, names in members.items():
            if kind in ties:
                continue
            master = wanted[kind][0]
            for name in names:
                if name in used:
                    continue
                for pin, way in directions.get(master, {}).items():
                    net = placed.net_of.get((name, pin))
                    if way == "OUTPUT" and net is not None and len(placed.members.get(net, [])) > 1:
                        faults.append("%s/%s is not left open" % (name, pin))
                    elif way == "INPUT" and pin == clock_pin:
                        if port_of(net) is None:
                            faults.append("%s/%s is on no clock tree" % (name, pin))
                    elif way == "INPUT" and pin == reset_pin:
                        clock = port_of(placed.net_of.get((name, clock_pin)))
                        if net is None or reset_root(placed, directions, net) != domain_reset.get(clock):
                            faults.append("%s/%s is not on the reset of %s" % (name, pin, clock))
                    elif way == "INPUT":
                        if tie_nets.get(net) != "low":
                            faults.append("%s/%s is not tied low" % (name, pin))
    report.check(not faults, "spare inputs tied in their group, flops on a clock tree and its reset, outputs open "
                 "(%d faults%s)" % (len(faults), ", " + faults[0] if faults else ""))
    if used:
        spare_names = {name for members in groups.values() for names in members.values() for name in names}
        wrong = []
        for name, master in sorted(used.items()):
            if name not in spare_names or placed.components[name][0] != master:
                wrong.append("%s is not a spare %s of the plan" % (name, master))
                continue
            outputs = [pin for pin, way in directions.get(master, {}).items() if way == "OUTPUT"]
            nets = [placed.net_of.get((name, pin)) for pin in outputs]
            if not any(net is not None and len(placed.members.get(net, [])) > 1 for net in nets):
                wrong.append("%s drives nothing" % name)
        report.check(not wrong, "%d spares used by the fix as listed, each driving a load (%d faults%s)" %
                     (len(used), len(wrong), ", " + wrong[0] if wrong else ""))

    # Halos, keep-out and chains
    all_spares = [name for members in groups.values() for names in members.values() for name in names]
    spares = [name for name in all_spares if name not in used]
    halo = settings["macro_halo"]
    macros = [value[1:5] for value in placed.components.values() if value[0].startswith("RM_") and value[1] is not None]
    walls = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in macros] + [keepout]
    inside_walls = [name for name in all_spares if any(inside(placed.components[name][1:5], wall) for wall in walls)]
    report.check(not inside_walls, "no spare in a macro's halo of %.0f um or in the keep-out (%d found%s)" %
                 (halo, len(inside_walls), ", such as " + inside_walls[0] if inside_walls else ""))
    chained = set()
    for line in open(chains_path):
        words = line.split()
        if len(words) > 3 and words[0] in ("cell", "lockup"):
            chained.add(words[3] if words[0] == "cell" else words[2])
    scan = [name for name in spares if name in chained
            or any(net_reaches_port(placed, directions, placed.net_of.get((name, pin)), "scan_en")
                   for pin in directions.get(placed.components[name][0], {}))]
    report.check(not scan, "no spare on a scan chain or on scan_en (%d found%s)" %
                 (len(scan), ", such as " + scan[0] if scan else ""))

    # Spread: the farthest standard cell from a spare of each kind, on cells
    # binned to 10 um
    step = 10.0
    points = set()
    for name, value in placed.components.items():
        if value[1] is None or value[0].startswith("RM_") or name.startswith("spare_"):
            continue
        points.add((round((value[1] + value[3]) / 2 / step) * step, round((value[2] + value[4]) / 2 / step) * step))
    reach = settings["spare_reach"]
    farthest = {}
    for kind, (master, _) in sorted(wanted.items()):
        places = [((placed.components[name][1] + placed.components[name][3]) / 2,
                   (placed.components[name][2] + placed.components[name][4]) / 2)
                  for members in groups.values() for name in members.get(kind, []) if name not in used]
        worst = (0.0, None)
        if not places:
            farthest[kind] = (float("inf"), None)
            continue
        for x, y in points:
            distance = min(abs(x - px) + abs(y - py) for px, py in places)
            if distance > worst[0]:
                worst = (distance, (x, y))
        farthest[kind] = worst
    over = {kind: worst for kind, worst in farthest.items() if worst[0] > reach}
    report.check(not over, "farthest standard cell from a spare of each kind within %.0f um (Manhattan): %s" %
                 (reach, ", ".join("%s %.0f" % (kind, worst[0]) for kind, worst in sorted(farthest.items()))))
    for kind, (distance, point) in sorted(over.items()):
        print("     %s: %s" % (kind, "no spare of this kind" if point is None else
                                "%.0f um at (%.0f, %.0f)" % (distance, point[0], point[1])))


def check_chains(path, placed, directions, settings, report):
    chains = []
    for line in open(path):
        words = line.split(maxsplit=4)
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chains.append({"port": words[1], "in": words[2], "out": words[3], "length": int(words[4]),
                           "cells": [], "lockups": []})
        elif words[0] == "cell":
            chains[-1]["cells"].append((words[3], words[4].strip() if len(words) > 4 else ""))
        elif words[0] == "lockup":
            chains[-1]["lockups"].append((len(chains[-1]["cells"]), words[2]))

    lengths = [len(chain["cells"]) for chain in chains]
    report.check(len(chains) == settings["chain_count"], "%d scan chains (want %d)" %
                 (len(chains), settings["chain_count"]))
    report.check(bool(lengths) and all(c["length"] == len(c["cells"]) for c in chains) and
                 max(lengths) - min(lengths) <= settings["chain_balance"] * max(lengths),
                 "chain lengths %s within %.0f%% of each other" %
                 (", ".join(map(str, lengths)), 100 * settings["chain_balance"]))

    def output(instance, pins):
        cell = placed.components.get(instance, ("",))[0]
        return next((pin for pin in pins if directions.get(cell, {}).get(pin) == "OUTPUT"), None)

    def driver(net):
        return net_driver(placed, directions, net)

    def upstream(net):
        return nets_upstream(placed, directions, net)

    def reaches_port(net, port):
        return net_reaches_port(placed, directions, net, port)

    on_chains = set()
    faults = []
    test_mode = [name for name in placed.components if fnmatch.fnmatchcase(name, settings["test_mode_register"])]
    test_mode_net = placed.net_of.get((test_mode[0], "Q")) if len(test_mode) == 1 else None
    if test_mode_net is None:
        faults.append("%d test mode registers match %s" % (len(test_mode), settings["test_mode_register"]))
    for chain in chains:
        cells = chain["cells"]
        lockups = dict(chain["lockups"])
        changes = sum(1 for a, b in zip(cells, cells[1:]) if a[1] != b[1])
        clocks = len({clock for _, clock in cells})
        if changes > clocks - 1:
            faults.append("chain %s changes clock %d times" % (chain["port"], changes))
        if len(lockups) != changes:
            faults.append("chain %s has %d lockup latches for %d clock changes" % (chain["port"], len(lockups), changes))
        previous = None
        for position, (instance, clock) in enumerate(cells):
            on_chains.add(instance)
            if instance not in placed.components:
                faults.append("%s is not in the layout" % instance)
                break
            scan_in = upstream(placed.net_of.get((instance, "SCD")))
            if position == 0:
                if not reaches_port(placed.net_of.get((instance, "SCD")), chain["in"]):
                    faults.append("%s does not start at %s" % (instance, chain["in"]))
            elif position in lockups:
                latch = lockups[position]
                cell = placed.components.get(latch, ("",))[0]
                if cell != settings["lockup_cell"] or placed.net_of.get((latch, "Q")) not in scan_in or \
                        placed.net_of.get((previous, "Q")) not in upstream(placed.net_of.get((latch, "D"))):
                    faults.append("lockup %s does not join %s to %s" % (latch, previous, instance))
            elif placed.net_of.get((previous, "Q")) not in scan_in:
                faults.append("%s does not follow %s" % (instance, previous))
            if not reaches_port(placed.net_of.get((instance, "SCE")), "scan_en"):
                faults.append("%s has its scan enable off scan_en" % instance)
            previous = instance
        if previous and fnmatch.fnmatchcase(previous, settings["sync_first_stage"]):
            faults.append("chain %s ends on a synchroniser's first stage %s" % (chain["port"], previous))
        gate_found = False
        port_net = next((net for net, members in placed.members.items() if ("PIN", chain["out"]) in members), None)
        source = driver(port_net) if port_net else None
        while source and placed.components[source[0]][0].startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            source = driver(placed.net_of.get((source[0], "A")))
        # The gate may have been resized by repair, so its function is compared, not its drive
        if source and placed.components[source[0]][0].rsplit("_", 1)[0] == settings["scan_out_gate"].rsplit("_", 1)[0]:
            inputs = [placed.net_of.get((source[0], pin)) for pin in ("A", "B")]
            last = placed.net_of.get((previous, "Q"))
            gate_found = test_mode_net is not None and \
                any(last in upstream(a) and test_mode_net in upstream(b) for a, b in (inputs, inputs[::-1]))
        if not gate_found:
            faults.append("chain %s does not reach %s through a gate on test_mode" % (chain["port"], chain["out"]))
    # Spare flops are scan cells kept off the chains; the spare check holds them
    scan_cells = {name for name, value in placed.components.items()
                  if "SCD" in directions.get(value[0], {}) and not name.startswith("spare_")}
    missing = sorted(scan_cells - on_chains)
    if missing:
        faults.append("%d scan cells on no chain, such as %s" % (len(missing), missing[0]))
    counted = sum(lengths)
    if counted != len(on_chains):
        faults.append("%d places on the chains for %d cells" % (counted, len(on_chains)))
    report.check(not faults, "chains stitched as written: scan_in to scan_out, lockups at clock changes, "
                 "scan enables on scan_en (%d faults%s)" % (len(faults), ", " + faults[0] if faults else ""))
    gates = [name for name, value in placed.components.items() if "lgcp" in value[0]]
    ungated = [name for name in gates if not reaches_port(placed.net_of.get((name, "SCE")), "scan_en")]
    report.check(not ungated, "%d clock gates with their test enable on scan_en (%d not%s)" %
                 (len(gates), len(ungated), ", such as " + ungated[0] if ungated else ""))


def finish(report):
    print("%s: %d check(s) failed" % ("FAIL" if report.failures else "PASS", report.failures))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
