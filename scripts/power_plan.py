#!/usr/bin/env python3
"""Estimated saving of each measure of the power plan, from a sign-off power run.

The measures are read from a table (register pattern, gates, enable source,
kind). For each measure the registers' present power comes from the run's
instance power, and the fraction d of cycles in which they load from the
duty of the enable source's Q pin in the run's activity. What falls with
the cycles in which a register does not load depends on the kind:

* held: the register held its value through a multiplexer, so its data
  changed only when it loaded, before and after. Only its clock pin power
  falls, taken as the mean power of the registers of its clock that never
  change in the run (or the group's own power where that is lower).
* loaded: the register loaded in every cycle, so all its power falls.
* logic: as loaded, and so does the power of the combinational cells whose
  every path ends at the measure's registers and whose every input comes
  from them or from registers that change in under 1% of the cycles.

Each register's leaf clock buffer share falls too. Combinational power is
otherwise unchanged. Each new gate costs the mean power of the design's
existing gates in the same run. Leaf shares and gate costs are scaled to
the measure's clock.
"""

import argparse
import math
import re
import sys
from pathlib import Path

FLOP_CELL = re.compile(r"^sg13g2_s?dfrbpq?_\d$")
GATE_CELL = "sg13g2_slgcp_1"


def fail(message):
    sys.exit(f"power_plan: {message}")


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    power = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        fail(f"{path} has no header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number} is not six columns")
        try:
            total = float(fields[5])
        except ValueError:
            fail(f"{path}:{number} has no number in its total")
        power[fields[0].replace("\\", "")] = (fields[1], total * 1e3)
    return power


def read_activity(folder):
    path = folder / "activity" / "activity.tcl"
    if not path.is_file():
        fail(f"{path} is missing")
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        # The run's own script that applies the figures ends the file
        if line.startswith("foreach {objects setter}"):
            break
        match = pattern.match(line)
        if not match:
            fail(f"{path}:{number} is not an activity line")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_netlist(path):
    """Instances as (cell, {pin: net}), from a flat structural netlist."""
    if not path.is_file():
        fail(f"{path} is missing")
    instances = {}
    statement = []
    for line in path.read_text().splitlines():
        statement.append(line.strip())
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        match = re.match(r"^(\w+)\s+(\\\S+|\S+)\s*\((.*)\);$", text)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        instances[match.group(2).replace("\\", "")] = (match.group(1), {pin: net.strip() for pin, net in pins.items()})
    if not instances:
        fail(f"{path} holds no instance")
    return instances


def leaf_clock_power(instances, power):
    """Power of the clock cells that drive register clock pins, per register."""
    sinks = {}
    for name, (cell, pins) in instances.items():
        if FLOP_CELL.match(cell) and "CLK" in pins:
            sinks.setdefault(pins["CLK"], 0)
            sinks[pins["CLK"]] += 1
    leaf_power = 0.0
    leaf_sinks = 0
    for name, (cell, pins) in instances.items():
        if not name.startswith("clkbuf_"):
            continue
        output = pins.get("X", pins.get("Y"))
        if output in sinks:
            if name not in power:
                fail(f"clock cell {name} has no power")
            leaf_power += power[name][1]
            leaf_sinks += sinks[output]
    if leaf_sinks == 0:
        fail("no clock cell drives a register")
    return leaf_power / leaf_sinks, leaf_power, leaf_sinks


OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK")


def operand_cones(instances, power, measures, static):
    """Power of the combinational cells held by one measure's registers alone."""
    loads = {}
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append(name)
            else:
                drivers[net] = name

    def label(name):
        for measure in measures:
            if measure["pattern"].match(name):
                return measure["name"]
        return "other"

    def combinational(name):
        cell = instances[name][0]
        return not (FLOP_CELL.match(cell) or cell.startswith("RM_") or cell == GATE_CELL
                    or name.startswith("clkbuf_") or "dllrq" in cell)

    endpoints = {}
    sys.setrecursionlimit(100000)

    def reach(name):
        if name in endpoints:
            return endpoints[name]
        endpoints[name] = {"other"}
        found = set()
        for pin, net in instances[name][1].items():
            if pin not in OUTPUT_PINS:
                continue
            targets = loads.get(net, [])
            if not targets:
                found.add("other")
            for target in targets:
                if combinational(target):
                    found |= reach(target)
                elif FLOP_CELL.match(instances[target][0]):
                    found.add(label(target))
                else:
                    found.add("other")
        endpoints[name] = found
        return found

    sources = {}

    def source(name):
        if name in sources:
            return sources[name]
        sources[name] = {"other"}
        found = set()
        for pin, net in instances[name][1].items():
            if pin in OUTPUT_PINS:
                continue
            driver = drivers.get(net)
            if driver is None:
                if not net.startswith("1'b"):
                    found.add("other")
            elif combinational(driver):
                found |= source(driver)
            elif FLOP_CELL.match(instances[driver][0]):
                if driver not in static:
                    found.add(label(driver))
            else:
                found.add("other")
        sources[name] = found
        return found

    cones = {measure["name"]: 0.0 for measure in measures}
    for name, (cell, pins) in instances.items():
        if not combinational(name) or cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_tie")):
            continue
        reached = reach(name)
        if len(reached) == 1:
            only = next(iter(reached))
            if only in cones and source(name) <= {only}:
                if name not in power:
                    fail(f"combinational cell {name} has no power")
                cones[only] += power[name][1]
    return cones


def enable_duty(activity, source):
    """A constant, a register's Q duty, or a multiple of one (5*u_split.block_done)."""
    if re.fullmatch(r"[0-9.]+", source):
        return float(source)
    times, star, register = source.partition("*")
    if star:
        return min(1.0, float(times) * enable_duty(activity, register))
    found = [duty for pin, (rate, duty) in activity.items()
             if pin.startswith(source + "$") and pin.endswith(".Q") or pin == source + ".Q"]
    if not found:
        fail(f"the enable source {source} has no Q pin in the activity")
    return max(found)


def read_measures(path):
    measures = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6 or fields[5] not in ("held", "loaded", "logic"):
            fail(f"{path}:{number} is not six tab-separated columns ending in held, loaded or logic")
        name, unit, pattern, gates, source, kind = fields
        measures.append({"name": name, "unit": unit, "pattern": re.compile(pattern), "gates": int(gates),
                         "source": source, "kind": kind})
    return measures


def estimate(folder, netlist, measures):
    power = read_instances(folder)
    activity = read_activity(folder)
    leaf_each, leaf_power, leaf_sinks = leaf_clock_power(netlist, power)
    gate_powers = [total for name, (cell, total) in power.items() if cell == GATE_CELL]
    if not gate_powers:
        fail(f"{folder} has no {GATE_CELL} to price a gate")
    gate_each = sum(gate_powers) / len(gate_powers)
    core_rate = max(activity.get(name + ".CLK", (0.0, 0.0))[0] for name in power)

    # Registers that never change, and their mean power per clock (clk_core, clk_cfg at half its rate)
    clocks = (core_rate, core_rate / 2)

    def clock_of(name):
        rate = activity.get(name + ".CLK", (0.0, 0.0))[0]
        return min(clocks, key=lambda clock: abs(clock - rate))

    static = set()
    idle_power = {}
    for name, (cell, total) in power.items():
        if not FLOP_CELL.match(cell):
            continue
        changes = activity.get(name + ".Q", (1.0, 0.0))[0]
        clock = activity.get(name + ".CLK", (0.0, 0.0))[0]
        if changes < 0.01 * clock / 2:
            static.add(name)
        if changes == 0.0 and clock > 0.0:
            idle_power.setdefault(clock_of(name), []).append(total)
    cones = operand_cones(netlist, power, measures, static)
    rows = []
    for measure in measures:
        flops = [(name, total) for name, (cell, total) in power.items()
                 if FLOP_CELL.match(cell) and measure["pattern"].match(name)]
        if not flops:
            fail(f"measure {measure['name']} matches no register")
        # A register behind an existing gate counts with the clock that feeds the gate
        rates = {clock_of(name) for name, _ in flops}
        if len(rates) != 1 or next(iter(rates)) not in idle_power:
            fail(f"measure {measure['name']} spans several clocks or one without an idle register")
        rate = next(iter(rates))
        scale = rate / core_rate
        duty = enable_duty(activity, measure["source"])
        present = sum(total for _, total in flops)
        if measure["kind"] == "held":
            idle_each = sum(idle_power[rate]) / len(idle_power[rate])
            falling = min(present, len(flops) * idle_each)
        else:
            falling = present
        cone = cones[measure["name"]] if measure["kind"] == "logic" else 0.0
        saving = (falling + len(flops) * leaf_each * scale + cone) * (1 - duty) - measure["gates"] * gate_each * scale
        rows.append({"measure": measure, "flops": len(flops), "present": present, "cone": cone, "duty": duty,
                     "saving": saving})
    return rows, {"leaf_each_uw": leaf_each * 1e3, "leaf_power": leaf_power, "leaf_sinks": leaf_sinks,
                  "gate_each_uw": gate_each * 1e3, "gates_priced": len(gate_powers)}


def run_total(folder):
    import json
    path = folder / "report.json"
    if not path.is_file():
        fail(f"{path} is missing")
    figures = json.loads(path.read_text()).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{path} has no power_mw")
    return figures["power_mw"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--measures", type=Path, required=True)
    parser.add_argument("--full", type=Path, required=True, help="sign-off output folder of the full-load run")
    parser.add_argument("--workload", type=Path, required=True, help="sign-off output folder of the workload run")
    parser.add_argument("--netlist", type=Path, required=True, help="final netlist of the same layout")
    parser.add_argument("--label", required=True, help="the run that the figures come from")
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()

    measures = read_measures(arguments.measures)
    netlist = read_netlist(arguments.netlist)
    full, full_notes = estimate(arguments.full, netlist, measures)
    workload, workload_notes = estimate(arguments.workload, netlist, measures)
    full_total = run_total(arguments.full)
    workload_total = run_total(arguments.workload)

    header = ("measure", "unit", "kind", "flops", "gates", "loads, full load", "loads, workload",
              "flops now, full load (mW)", "held logic now, full load (mW)", "saving, full load (mW)",
              "saving, workload (mW)")
    body = []
    for first, second in zip(full, workload):
        measure = first["measure"]
        body.append((measure["name"], measure["unit"], measure["kind"], f"{first['flops']:,}", str(measure["gates"]),
                     f"{100 * first['duty']:.1f}%", f"{100 * second['duty']:.1f}%", f"{first['present']:.2f}",
                     f"{first['cone']:.2f}" if measure["kind"] == "logic" else "", f"{first['saving']:.2f}",
                     f"{second['saving']:.2f}"))
    full_saving = sum(row["saving"] for row in full)
    workload_saving = sum(row["saving"] for row in workload)
    body.append(("all measures", "", "", f"{sum(row['flops'] for row in full):,}",
                 str(sum(measure["gates"] for measure in measures)), "", "", f"{sum(row['present'] for row in full):.2f}",
                 f"{sum(row['cone'] for row in full):.2f}", f"{full_saving:.2f} ({100 * full_saving / full_total:.1f}%)",
                 f"{workload_saving:.2f} ({100 * workload_saving / workload_total:.1f}%)"))

    widths = [max(len(row[index]) for row in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. Generated by scripts/power_plan.py from {arguments.label}; do not edit.", "", rule,
             "  ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
    for row in body:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)))
    lines += [rule, "",
              f"Present power {full_total:.2f} mW at full load and {workload_total:.2f} mW on the workload. "
              f"A leaf clock buffer's share is {full_notes['leaf_each_uw']:.2f} uW a register at full load "
              f"({full_notes['leaf_sinks']:,} registers on leaf buffers), and a gate costs "
              f"{full_notes['gate_each_uw']:.2f} uW (mean of {full_notes['gates_priced']} gates).", ""]
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines))
    print("\n".join(lines))
    if not math.isfinite(full_saving) or not math.isfinite(workload_saving):
        fail("the savings are not finite")


if __name__ == "__main__":
    main()
