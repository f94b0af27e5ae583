#!/usr/bin/env python3
"""Release 1.1 beside release 1.0: the before-and-after table and the path groups.

Usage: release_compare.py --before REPORT.json --after REPORT.json
           --before-workload REPORT.json --after-workload REPORT.json
           --before-groups GROUPS.inc --after-groups GROUPS.inc
           --before-label TEXT --after-label TEXT --out-dir DIR

The reports are sign-off's report.json of the whole runs and of the power runs
on the workload; the group files are closure-record tables. Writes
release_compare.inc and group_compare.inc. A missing figure, group or table
fails the script.
"""
import argparse
import json
import os
import re
import sys

LOSS_NS = 0.1
MODES = ("func", "scan_shift", "scan_capture", "bist", "tap")


def figures(path):
    try:
        return json.load(open(path))["figures"]
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"release_compare: {path}: {error}")


def figure(report, name, path):
    if name not in report:
        sys.exit(f"release_compare: {path} has no figure {name}")
    return report[name]


def groups(path):
    """Final-stage slack of each group: {(mode, check, group): slack or None}."""
    table = {}
    mode = check = None
    spans = header = None
    for line in open(path):
        line = line.rstrip("\n")
        found = re.match(r"^Mode (\S+)$", line)
        if found:
            mode = found.group(1)
            check = spans = header = None
            continue
        if line.startswith("Worst setup path"):
            check, spans, header = "setup", None, None
            continue
        if line.startswith("Worst hold path"):
            check, spans, header = "hold", None, None
            continue
        if line.startswith("Worst pins") or line.startswith("Groups under"):
            mode = check = None
            continue
        if mode is None or check is None or not line.strip():
            continue
        if line.startswith("="):
            spans = [match.span() for match in re.finditer(r"=+", line)]
            continue
        if spans is None:
            continue
        cells = [line[start:end + 40 if index == len(spans) - 1 else end].strip()
                 for index, (start, end) in enumerate(spans)]
        if cells[0] == "group":
            header = cells
            continue
        if header is None:
            continue
        final = cells[header.index("met from") - 1]
        try:
            table[(mode, check, cells[0])] = None if final == "none" else float(final)
        except ValueError:
            sys.exit(f"release_compare: {path}: unparsed slack {final!r} in {mode} {check} {cells[0]}")
    if not table:
        sys.exit(f"release_compare: no group tables in {path}")
    return table


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule]) + "\n"


def main():
    parser = argparse.ArgumentParser()
    for name in ("before", "after", "before-workload", "after-workload", "before-groups", "after-groups",
                 "before-label", "after-label", "out-dir"):
        parser.add_argument("--" + name, required=True)
    arguments = parser.parse_args()
    before, after = figures(arguments.before), figures(arguments.after)
    before_load, after_load = figures(arguments.before_workload), figures(arguments.after_workload)

    def pair(name, scale=1.0, digits=0):
        values = [figure(report, name, path) * scale for report, path in
                  ((before, arguments.before), (after, arguments.after))]
        change = 100.0 * (values[1] - values[0]) / values[0] if values[0] else 0.0
        return [f"{value:,.{digits}f}" for value in values] + [f"{change:+.1f}%"]

    load = [figure(before_load, "power_mw", arguments.before_workload),
            figure(after_load, "power_mw", arguments.after_workload)]
    rows = [
        ["standard cells, synthesised"] + pair("synth_cells"),
        ["standard cells as placed (antenna diodes included)"] + pair("placed_cells"),
        ["standard-cell area as placed (um2)"] + pair("cell_area_um2"),
        ["flip-flops"] + pair("registers"),
        ["utilisation of the core as placed (%)"] + pair("utilisation_pct", digits=1),
        ["wire length (mm)"] + pair("wire_length_um", scale=0.001),
        ["power at full load, typical corner (mW)"] + pair("power_mw", digits=1),
        ["power on the workload run, typical corner (mW)",
         f"{load[0]:,.1f}", f"{load[1]:,.1f}", f"{100.0 * (load[1] - load[0]) / load[0]:+.1f}%"],
        ["static IR drop at full load (%)"] + pair("ir_drop_pct", digits=3),
    ]
    header = ["figure", arguments.before_label, arguments.after_label, "change"]
    os.makedirs(arguments.out_dir, exist_ok=True)
    text = (".. Generated by scripts/release_compare.py from sign-off's reports; do not edit.\n\n"
            + rst_table(header, rows))
    open(os.path.join(arguments.out_dir, "release_compare.inc"), "w").write(text)
    print(text)

    old, new = groups(arguments.before_groups), groups(arguments.after_groups)
    if set(old) != set(new):
        sys.exit("release_compare: the group tables differ in their groups: "
                 + ", ".join(sorted("/".join(key) for key in set(old) ^ set(new))))
    rows = []
    losses = 0
    for mode in MODES:
        for check in ("setup", "hold"):
            for key in sorted(key for key in old if key[0] == mode and key[1] == check):
                first, second = old[key], new[key]
                if first is None and second is None:
                    continue
                if first is None or second is None:
                    change = "path appeared" if first is None else "path gone"
                else:
                    delta = second - first
                    change = f"{delta:+.3f}"
                    if delta < -LOSS_NS:
                        change += " (loss over 0.1 ns)"
                        losses += 1
                rows.append([mode, check, key[2], "-" if first is None else f"{first:.3f}",
                             "-" if second is None else f"{second:.3f}", change])
    header = ["mode", "check", "group", arguments.before_label, arguments.after_label, "change (ns)"]
    text = (".. Generated by scripts/release_compare.py from the closure records' group tables; do not edit.\n\n"
            + rst_table(header, rows))
    open(os.path.join(arguments.out_dir, "group_compare.inc"), "w").write(text)
    print(text)
    print(f"{losses} group(s) lose more than {LOSS_NS} ns")


if __name__ == "__main__":
    main()
