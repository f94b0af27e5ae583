#!/usr/bin/env python3
"""One release beside the one before it: the before-and-after table and the path groups.

Usage: release_compare.py --before REPORT.json --after REPORT.json
           --before-workload REPORT.json --after-workload REPORT.json
           --before-groups GROUPS.inc --after-groups GROUPS.inc
           --before-label TEXT --after-label TEXT --out-dir DIR
           [--before-layout PNR_DIR --after-layout PNR_DIR]

The reports are sign-off's report.json of the whole runs and of the power runs
on the workload; the group files are closure-record tables. With the layout
folders, the table also gives the outline, the starting utilisation, the
layout's cells by kind (layout_cells.inc), the global route's overflow, each
rail's drop (from the sign-off run's ir folder beside the report) and the
clock trees (clock_report_*.txt). Writes release_compare.inc and
group_compare.inc. A missing figure, group, table or line fails the script.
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


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        sys.exit(f"release_compare: {error}")


def found(pattern, text, path, last=False):
    matches = re.findall(pattern, text, re.M)
    if not matches:
        sys.exit(f"release_compare: {path}: no line matching {pattern!r}")
    return matches[-1] if last else matches[0]


def layout(folder, report_path):
    """Figures of one layout folder that sign-off's report does not hold."""
    values = {}
    path = os.path.join(folder, "1_floorplan.log")
    text = read(path)
    values["start_pct"] = float(found(r"^Utilisation after the scan swap ([\d.]+)%", text, path))
    started = [float(found(pattern, text, path)) for pattern in
               (r"^Cells (\d+) um2", r"scan swap of \d+ flops adds (\d+) um2", r"macros (\d+) um2")]
    path = os.path.join(folder, "layout_cells.inc")
    text = read(path)

    # Spares, counted where the table has them; a layout without that row
    # must hold no spare at all
    values["spares"], values["spare_ties"], spare_area = 0, 0, 0.0
    rows = {label: re.search(r"^" + re.escape(label) + r"\s{2,}([\d,]+)\s{2,}([\d,]+)$", text, re.M)
            for label in ("spare gates and flops", "spare ties")}
    if all(rows.values()):
        values["spares"] = int(rows["spare gates and flops"].group(1).replace(",", ""))
        values["spare_ties"] = int(rows["spare ties"].group(1).replace(",", ""))
        spare_area = sum(float(row.group(2).replace(",", "")) for row in rows.values())
    else:
        def_path = os.path.join(folder, "eco.def")
        if re.search(r"^\s*- spare_", read(def_path), re.M):
            sys.exit(f"release_compare: {def_path} holds spares that {path} does not count")
    values["start_spares_pct"] = values["start_pct"] * (sum(started) + spare_area) / sum(started)
    for key, label in (("repair", "repair buffers and gates"), ("hold", "hold buffers before the ECO"),
                       ("eco_hold", "hold buffers added by the ECO"), ("tree", "clock tree buffers"),
                       ("ports", "port buffers")):
        values[key] = int(found(r"^" + re.escape(label) + r".*?\s{2,}([\d,]+)\s{2,}[\d,]+$", text, path)
                          .replace(",", ""))
    path = os.path.join(folder, "7_route.log")
    text = read(path)
    edges = re.findall(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks|"
                       r"GRT-9038\] Overflow: (\d+) tracks on (\d+) gcell edges", text)
    if not edges:
        sys.exit(f"release_compare: {path}: no overflow line")
    last = edges[-1]
    values["overflow"] = int(last[0]) if last[0] else int(last[3])
    folder_ir = os.path.join(os.path.dirname(report_path), "ir")
    for net in ("VDD", "VSS"):
        path = os.path.join(folder_ir, net + ".voltage.csv")
        lines = read(path).splitlines()[1:]
        if not lines:
            sys.exit(f"release_compare: {path}: empty")
        try:
            volts = [float(line.rsplit(",", 1)[1]) for line in lines]
        except (IndexError, ValueError):
            sys.exit(f"release_compare: {path}: unparsed line")
        drop = (1.2 - min(volts)) if net == "VDD" else max(volts)
        values["drop_" + net] = 100.0 * drop / 1.2
    for corner in ("slow", "fast"):
        path = os.path.join(folder, f"clock_report_{corner}.txt")
        for line in read(path).splitlines():
            fields = line.split()
            if fields and fields[0] == "CLOCK":
                values[("clock", fields[1], corner)] = (float(fields[5]), float(fields[7]))
    for clock in ("clk_core", "clk_cfg", "tck"):
        for corner in ("slow", "fast"):
            if ("clock", clock, corner) not in values:
                sys.exit(f"release_compare: {folder}: no {clock} at the {corner} corner")
    return values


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
    parser.add_argument("--before-layout")
    parser.add_argument("--after-layout")
    arguments = parser.parse_args()
    if bool(arguments.before_layout) != bool(arguments.after_layout):
        sys.exit("release_compare: give both layout folders or neither")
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
    if arguments.before_layout:
        old = layout(arguments.before_layout, arguments.before)
        new = layout(arguments.after_layout, arguments.after)

        def compare(label, first, second, digits=0, unit=""):
            change = f"{100.0 * (second - first) / first:+.1f}%" if first else ""
            return [label, f"{first:,.{digits}f}{unit}", f"{second:,.{digits}f}{unit}", change]

        def outline(report, path):
            return "%.2f x %.2f um" % (figure(report, "die_width_um", path), figure(report, "die_height_um", path))

        rows = [
            ["die", outline(before, arguments.before), outline(after, arguments.after), ""],
            ["die area (um2)"] + pair("die_area_um2"),
            compare("starting utilisation after the scan swap (%)", old["start_pct"], new["start_pct"], 2),
            compare("starting utilisation with the spares (%)", old["start_spares_pct"], new["start_spares_pct"], 2),
        ] + rows[:5] + [
            compare("spare gates and flops", old["spares"], new["spares"]),
            compare("spare ties", old["spare_ties"], new["spare_ties"]),
            compare("repair buffers and gates", old["repair"], new["repair"]),
            compare("clock tree buffers", old["tree"], new["tree"]),
            compare("port buffers", old["ports"], new["ports"]),
            compare("hold buffers before the ECO", old["hold"], new["hold"]),
            compare("hold buffers added by the ECO", old["eco_hold"], new["eco_hold"]),
        ] + rows[5:6] + [
            compare("global route overflow after repair (gcell edges)", old["overflow"], new["overflow"]),
            ["worst setup slack, every mode (ns)"] + pair("setup_slack_ns", digits=3)[:2] + [""],
            ["worst hold slack, every mode (ns)"] + pair("hold_slack_ns", digits=3)[:2] + [""],
        ] + rows[6:8]
        for net in ("VDD", "VSS"):
            rows.append(compare(f"static IR drop on {net} at full load (%)", old["drop_" + net], new["drop_" + net], 3))
            rows.append(compare(f"static IR drop on {net} at 1.25 times full load (%)",
                                1.25 * old["drop_" + net], 1.25 * new["drop_" + net], 3))
        for clock in ("clk_core", "clk_cfg", "tck"):
            for corner in ("slow", "fast"):
                first, second = old[("clock", clock, corner)], new[("clock", clock, corner)]
                rows.append(compare(f"{clock} insertion delay, {corner} corner (ns)", first[0], second[0], 3))
                rows.append(compare(f"{clock} skew, {corner} corner (ns)", first[1], second[1], 3))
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
