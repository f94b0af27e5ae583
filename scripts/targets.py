#!/usr/bin/env python3
"""Targets of the specification that the sign-off command does not judge."""

import argparse
import json
import re
import sys

# Planned size after trial synthesis at four slots, and the size rule
PLANNED_CELLS = 62000
SIZE_RULE = 1.5
IR_LIMIT_PCT = 2.0
IR_LOAD_FACTOR = 1.25

# Release 1.5: power on the workload run at most 90% of release 1.4's 110.6 mW,
# and standard-cell area as placed not above release 1.4's
WORKLOAD_POWER_LIMIT_MW = 99.5
PLACED_AREA_LIMIT_UM2 = 926318

# Cells that are not logic: fill, decap, taps and antenna diodes
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|tap|antenna)")


def cell_areas(lef_paths):
    """Area of each cell of the LEF files, from their SIZE lines."""
    areas = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    areas[macro] = float(words[1]) * float(words[3].rstrip(";"))
    if not areas:
        raise ValueError("no cell sizes in the LEF files")
    return areas


def placed_cells(def_path, areas):
    count = 0
    area = 0.0
    in_components = False
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components and line.lstrip().startswith("- "):
                master = line.split()[2]
                if master.startswith("sg13g2_") and not NOT_LOGIC.match(master):
                    if master not in areas:
                        raise ValueError(f"{def_path}: no size for {master}")
                    count += 1
                    area += areas[master]
    if not in_components:
        raise ValueError(f"{def_path}: no COMPONENTS section")
    return count, area


CLOCKS = ("clk_core", "clk_cfg", "tck")


def read_clock_reports(paths):
    """Lines 'CLOCK name corner flops min mean max skew memories memory_mean' of each report."""
    clocks = {}
    corners = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] != "CLOCK" or len(words) != 10:
                    raise ValueError(f"{path}: unparsed line '{line.strip()}'")
                values = [int(words[3])] + [float(word) for word in words[4:8]] + [int(words[8]), float(words[9])]
                clocks[(words[1], words[2])] = tuple(values)
                corners.add(words[2])
    missing = [f"{clock} at {corner}" for clock in CLOCKS for corner in sorted(corners)
               if (clock, corner) not in clocks]
    if not corners or missing:
        raise ValueError("no clock figures for " + (", ".join(missing) or "any corner"))
    return clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True, help="report.json of a whole sign-off run")
    parser.add_argument("--clock-reports", nargs="+", required=True,
                        help="per-clock insertion and skew of the final layout, one file a corner")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cells' sizes")
    parser.add_argument("--workload-report", required=True,
                        help="report.json of the power run on the workload, on the same layout")
    arguments = parser.parse_args()

    missed = 0

    # Cells as placed
    try:
        cells, area = placed_cells(arguments.def_path, cell_areas(arguments.lef))
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL cells as placed: {error}")
        return 1
    ok = area <= PLACED_AREA_LIMIT_UM2
    missed += not ok
    print(f"{'PASS' if ok else 'FAIL'} standard-cell area as placed {area:,.0f} um2, "
          f"at most {PLACED_AREA_LIMIT_UM2:,} um2")

    # Power on the workload run
    try:
        with open(arguments.workload_report) as report_file:
            workload = json.load(report_file)
        if workload["checks"]["power"]["status"] != "pass":
            raise ValueError(f"the power check ended {workload['checks']['power']['status']}")
        workload_mw = float(workload["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL power on the workload run: {error}")
        return 1
    ok = workload_mw <= WORKLOAD_POWER_LIMIT_MW
    missed += not ok
    print(f"{'PASS' if ok else 'FAIL'} power on the workload run {workload_mw:.2f} mW, "
          f"at most {WORKLOAD_POWER_LIMIT_MW} mW")

    # Each rail's drop in the sign-off run
    try:
        with open(arguments.report) as report_file:
            report = json.load(report_file)
        rails = {}
        for item in report["checks"]["ir"]["items"]:
            match = re.match(r"drop/(\w+)$", item["name"])
            value = re.match(r"([0-9.]+) %", item["text"])
            if not match or not value:
                raise ValueError(f"unparsed drop item {item['name']}: {item['text']}")
            rails[match.group(1)] = float(value.group(1))
        if set(rails) != {"VDD", "VSS"}:
            raise ValueError(f"drop items for {sorted(rails)}, expected VDD and VSS")
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL sign-off figures: {error}")
        return 1

    # Synthesised size against the plan
    synthesised = report.get("figures", {}).get("synth_cells")
    if not isinstance(synthesised, int):
        print("FAIL size: no synth_cells figure in the sign-off report")
        return 1
    ok = synthesised <= SIZE_RULE * PLANNED_CELLS
    missed += not ok
    print(f"{'PASS' if ok else 'FAIL'} synthesised cells {synthesised:,} against {PLANNED_CELLS:,} planned "
          f"(at most {SIZE_RULE:g} times); {cells:,} logic cells as placed, fill aside")

    # IR drop at 1.25 times full-load power, from each rail's drop at full load
    for rail, drop in sorted(rails.items()):
        scaled = drop * IR_LOAD_FACTOR
        ok = scaled <= IR_LIMIT_PCT
        missed += not ok
        print(f"{'PASS' if ok else 'FAIL'} static IR drop on {rail} at {IR_LOAD_FACTOR} times full load "
              f"{scaled:.2f}% ({drop:.3f}% in the power run), at most {IR_LIMIT_PCT}%")

    # Clock insertion and skew per clock and corner, recorded for the hand-off
    try:
        clocks = read_clock_reports(arguments.clock_reports)
    except (OSError, ValueError) as error:
        print(f"FAIL clock reports: {error}")
        return 1
    for (clock, corner), (flops, low, mean, high, skew, memories, memory_mean) in sorted(clocks.items()):
        memory = f", {memories} memory clock pins at {memory_mean:.3f} ns" if memories else ""
        print(f"INFO clock {clock} at the {corner} corner: insertion {mean:.3f} ns mean ({low:.3f} to "
              f"{high:.3f}) over {flops} flops, skew {skew:.3f} ns{memory}")

    print(f"targets: {missed} missed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
