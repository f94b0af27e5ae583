#!/usr/bin/env python3
"""Targets of the specification that the sign-off command does not judge."""

import argparse
import json
import re
import sys

PLANNED_CELLS = 31000
CELL_TOLERANCE = 0.10
IR_LIMIT_PCT = 2.0
IR_LOAD_FACTOR = 1.25

# Cells that are not logic: fill, decap, taps and antenna diodes
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|tap|antenna)")


def placed_cells(def_path):
    count = 0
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
                    count += 1
    if not in_components:
        raise ValueError(f"{def_path}: no COMPONENTS section")
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True, help="report.json of a whole sign-off run")
    arguments = parser.parse_args()

    missed = 0

    # Cells as placed
    try:
        cells = placed_cells(arguments.def_path)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL cells as placed: {error}")
        return 1
    low = PLANNED_CELLS * (1 - CELL_TOLERANCE)
    high = PLANNED_CELLS * (1 + CELL_TOLERANCE)
    ok = low <= cells <= high
    missed += not ok
    print(f"{'PASS' if ok else 'FAIL'} cells as placed {cells} (logic cells, no fill), "
          f"specification about {PLANNED_CELLS} (+/-{CELL_TOLERANCE:.0%})")

    # Figures of the sign-off run
    try:
        with open(arguments.report) as report_file:
            figures = json.load(report_file)["figures"]
        drop = float(figures["ir_drop_pct"])
        skew = float(figures["clock_skew_ns"])
        latency = float(figures["clock_latency_ns"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL sign-off figures: {error}")
        return 1

    # IR drop at 1.25 times full-load power, from the drop at full load
    scaled = drop * IR_LOAD_FACTOR
    ok = scaled <= IR_LIMIT_PCT
    missed += not ok
    print(f"{'PASS' if ok else 'FAIL'} static IR drop at {IR_LOAD_FACTOR} times full load "
          f"{scaled:.2f}% (worst rail {drop:.2f}% at the workload), at most {IR_LIMIT_PCT}%")

    # Clock figures, recorded for the hand-off
    print(f"INFO clock skew {skew:.3f} ns, insertion delay {latency:.3f} ns (sign-off's figures)")

    print(f"targets: {missed} missed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
