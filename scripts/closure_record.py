#!/usr/bin/env python3
"""Body of the closure record: path groups by stage, mode and corner,
sign-off's worst slew and capacitance pins, and the ECO's new buffers."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

MODES = ["func", "scan_shift", "scan_capture", "bist", "tap"]
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CHECKS = {"slow": "setup", "fast": "hold"}
NARROW_SLACK = 0.100
WORST_PINS = 10
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def fail(message):
    sys.exit(f"closure_record: {message}")


def read_table(path, check):
    """Rows of one stage and corner: {(mode, group): (start, end, slack or None)}."""
    if not path.is_file():
        fail(f"missing table {path}")
    lines = path.read_text().splitlines()
    if len(lines) < 3 or not lines[0].startswith("#") \
            or lines[1].split("\t") != ["mode", "group", "check", "startpoint", "endpoint", "slack_ns"]:
        fail(f"{path}: not a path group table")
    rows = {}
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != 6 or fields[2] != check or fields[0] not in MODES:
            fail(f"{path}:{number}: unparsed line '{line}'")
        mode, group, _, start, end, slack = fields
        if slack == "none":
            value = None
        else:
            try:
                value = float(slack)
            except ValueError:
                fail(f"{path}:{number}: slack '{slack}' is not a number")
        rows[(mode, group)] = (start, end, value)
    for mode in MODES:
        if not any(key[0] == mode for key in rows):
            fail(f"{path}: no rows for mode {mode}")
    return rows


def groups_in_order(path):
    seen = []
    for line in path.read_text().splitlines()[2:]:
        group = line.split("\t")[1]
        if group not in seen:
            seen.append(group)
    return seen


def met_from(slacks):
    """First stage from which the slack stays at zero or above, or None."""
    found = None
    for stage, slack in slacks:
        if slack is None:
            continue
        if slack < 0:
            found = None
        elif found is None:
            found = stage
    return found


def read_limit_report(path, kind):
    """Rows of a slew or capacitance report: (pin, limit, value, slack)."""
    if not path.is_file():
        fail(f"missing report {path}")
    text = path.read_text()
    if f"max {kind}" not in text:
        fail(f"{path}: no 'max {kind}' section")
    rows = []
    pattern = re.compile(r"^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)$")
    for line in text.splitlines():
        line = line.strip()
        if not line or line == f"max {kind}" or line.startswith("Pin ") or set(line) == {"-"}:
            continue
        match = pattern.match(line)
        if not match:
            fail(f"{path}: unparsed line '{line}'")
        pin, limit, value, slack, _ = match.groups()
        rows.append((pin, float(limit), float(value), float(slack)))
    if not rows:
        fail(f"{path}: no pin")
    return rows


def read_instances(path):
    """Instance name to cell of a flat Verilog netlist."""
    if not path.is_file():
        fail(f"missing netlist {path}")
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in path.read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in VERILOG_WORDS:
            instances[match.group(2).lstrip("\\")] = match.group(1)
    if not instances:
        fail(f"{path}: no instance")
    return instances


def name_runs(names):
    """Names with consecutive numbers of one prefix, written as ranges."""
    numbered = defaultdict(list)
    plain = []
    for name in names:
        match = re.fullmatch(r"(.*?)(\d+)", name)
        if match:
            numbered[match.group(1)].append(int(match.group(2)))
        else:
            plain.append(name)
    runs = []
    for prefix, numbers in sorted(numbered.items()):
        numbers.sort()
        first = previous = numbers[0]
        for number in numbers[1:] + [None]:
            if number is not None and number == previous + 1:
                previous = number
                continue
            runs.append(f"{prefix}{first}" if first == previous else f"{prefix}{first} to {prefix}{previous}")
            if number is not None:
                first = previous = number
    return runs + sorted(plain)


def table(headers, rows):
    """reStructuredText simple table."""
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(headers[index]), *(len(row[index]) for row in cells)) if cells else len(headers[index])
              for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in cells:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def heading(text, underline):
    return [text, underline * len(text), ""]


def slack_text(slack):
    return "none" if slack is None else f"{slack:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", required=True, type=Path, help="folder of STAGE_slow.tsv and STAGE_fast.tsv")
    parser.add_argument("--stages", required=True, nargs="+", help="layout stages, in flow order")
    parser.add_argument("--timing", required=True, type=Path, help="sign-off's timing folder (MODE/CORNER/)")
    parser.add_argument("--eco-log", required=True, type=Path)
    parser.add_argument("--before", required=True, type=Path, help="netlist before the ECO")
    parser.add_argument("--after", required=True, type=Path, help="netlist after the ECO")
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    # Path group tables
    tables = {}
    for corner, check in CHECKS.items():
        for stage in args.stages:
            tables[(stage, corner)] = read_table(args.tables / f"{stage}_{corner}.tsv", check)
    last = args.stages[-1]
    groups = groups_in_order(args.tables / f"{last}_slow.tsv")
    for key, rows in tables.items():
        missing = [(mode, group) for mode in MODES for group in groups if (mode, group) not in rows]
        if missing:
            fail(f"table {key[0]}_{key[1]}: no row for {missing[0][0]} {missing[0][1]}")

    lines = [
        ".. Generated by scripts/closure_record.py from the path group tables, sign-off's",
        "   timing reports and the ECO's log and netlists. Do not edit; run make closure-record.",
        "",
    ]
    narrow = []
    for mode in MODES:
        lines += heading(f"Mode {mode}", "-")
        for corner, check in CHECKS.items():
            rows = []
            for group in groups:
                start, end, slack = tables[(last, corner)][(mode, group)]
                history = [(stage, tables[(stage, corner)][(mode, group)][2]) for stage in args.stages]
                met = met_from(history)
                if slack is None:
                    met_text = "no path"
                else:
                    met_text = met if met else "not met"
                rows.append([group, start, end] + [slack_text(value) for _, value in history] + [met_text])
                if slack is not None and slack < NARROW_SLACK:
                    narrow.append([mode, check, group, f"{slack:.3f}", start, end])
            lines += [f"Worst {check} path of each group at the {corner} corner, slack in ns at each stage "
                      f"(start and end point of the {last} layout):", ""]
            lines += table(["group", "startpoint", "endpoint"] + args.stages + ["met from"], rows)
            lines.append("")

    lines += heading(f"Groups under {NARROW_SLACK * 1000:.0f} ps of slack", "-")
    if narrow:
        lines += table(["mode", "check", "group", "slack (ns)", "startpoint", "endpoint"], narrow)
    else:
        lines.append(f"No group has less than {NARROW_SLACK * 1000:.0f} ps of slack on the {last} layout.")
    lines.append("")

    # Sign-off's electrical reports
    lines += heading("Worst pins against slew and capacitance limits", "-")
    lines += ["Sign-off's reports give the worst pin of each mode and corner, and every pin over its limit. "
              f"The {WORST_PINS} pins nearest their limit are listed, "
              "with the modes that report each.", ""]
    corner_folders = sorted({path.name for path in args.timing.glob("*/*") if path.is_dir()})
    if not corner_folders:
        fail(f"no corner folders under {args.timing}")
    for kind, unit in (("slew", "ns"), ("capacitance", "fF")):
        found = defaultdict(list)
        for mode in MODES:
            for corner in corner_folders:
                report = args.timing / mode / corner / f"max_{kind}.rpt"
                for pin, limit, value, slack in read_limit_report(report, kind):
                    found[(corner, pin, limit, value, slack)].append(mode)
        rows = sorted(found.items(), key=lambda item: -(item[0][3] / item[0][2] if item[0][2] else float("inf")))
        over = sum(1 for key in found if key[4] < 0)
        lines += [f"Maximum {kind} ({unit}), {over} pins over the limit:", ""]
        lines += table(["modes", "corner", "pin", "limit", kind, "slack", "share of limit"],
                       [["every mode" if modes == MODES else ", ".join(modes), corner, pin, f"{limit:.3f}",
                         f"{value:.3f}", f"{slack:.3f}", f"{value / limit:.0%}" if limit else "no limit"]
                        for (corner, pin, limit, value, slack), modes in rows[:WORST_PINS]])
        lines.append("")

    # ECO buffers
    if not args.eco_log.is_file():
        fail(f"missing ECO log {args.eco_log}")
    log = args.eco_log.read_text()
    inserted = re.findall(r"Inserted (\d+) hold buffers", log)
    summary = re.search(r"^ECO: (\d+) cells new, resized or moved, (\d+) nets to route again", log, re.MULTILINE)
    if not inserted or not summary:
        fail(f"{args.eco_log}: no hold buffer count or no ECO summary line")
    hold_count = sum(int(count) for count in inserted)
    before = read_instances(args.before)
    after = read_instances(args.after)
    added = defaultdict(list)
    for name, cell in after.items():
        if name not in before:
            added[(re.sub(r"_?\d+_?$", "", name) or name, cell)].append(name)
    resized = sum(1 for name, cell in after.items() if name in before and before[name] != cell)
    removed = sum(1 for name in before if name not in after)
    buffers = {key: names for key, names in added.items() if re.search(r"_(buf|dlygate|dly)", key[1])}
    hold_names = sum(len(names) for (prefix, _), names in buffers.items() if prefix.startswith("hold"))
    if hold_names != hold_count:
        fail(f"the ECO log counts {hold_count} hold buffers, the netlists show {hold_names} new ones named hold")

    lines += heading("Buffers added by the ECO", "-")
    lines += [f"The ECO log reports {hold_count} hold buffers and {summary.group(1)} cells new, resized or moved "
              f"({summary.group(2)} nets routed again). Against the netlist before the ECO, the netlist after it "
              f"has {sum(len(names) for names in added.values())} new instances, {resized} with another cell and "
              f"{removed} fewer. Fill cells are placed again after the edits, so most of these are fill.", ""]
    lines += table(["kind", "cell", "count"],
                   [[prefix, cell, len(names)] for (prefix, cell), names in sorted(added.items())
                    if not prefix.startswith("FILLER")]
                   + [["fill", "fill cells", sum(len(names) for (prefix, _), names in added.items()
                                                 if prefix.startswith("FILLER"))]])
    lines.append("")
    for (prefix, cell), names in sorted(buffers.items()):
        lines += [f"New {cell} named {prefix} ({len(names)}): {', '.join(name_runs(names))}.", ""]

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines).rstrip() + "\n")
    print(f"Wrote {args.output}")


if __name__ == "__main__":
    main()
