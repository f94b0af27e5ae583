#!/usr/bin/env python3
"""Cells that the layout adds to the synthesised netlist, by kind.

Usage: layout_cells.py NETLIST PRE_ECO_DEF ECO_DEF --lef CELLS.lef [--label TEXT] [--out FILE.inc]

Sorts every placed cell of the ECO's layout by its instance name and master:
synthesised (and whether it was resized), or added by the layout flow. Area is
the cells' LEF size. Fill and antenna diodes are shown but are not logic.
A cell that fits no kind fails the script.
"""
import argparse
import re
import sys
from collections import OrderedDict

KINDS = [
    ("repair buffers and gates (timing, slew, fanout)", r"^(rebuffer|fanout|load_slew|split|remap|wire|max_length|max_cap)\d"),
    ("hold buffers before the ECO", None),
    ("hold buffers added by the ECO", None),
    ("clock tree buffers", r"^(clk(buf|load|inv)_|clk_cfg_balance\d|u_\S+_macro_clock_(buffer|delay))"),
    ("port buffers", r"^(input|output|port_buffer)\d"),
    ("scan enable tree and scan-out gates", r"^scan_(en_buffer|out_gate)_"),
    ("scan lockup latches and ties", r"^scan_lockup_"),
    ("spare gates and flops", None),
    ("spare ties", None),
    ("tie cells", None),
    ("antenna diodes", None),
    ("fill", None),
]


def components(path):
    cells = {}
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return cells
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                cells[fields[1].replace("\\", "")] = fields[2]
    sys.exit(f"layout_cells: {path} has no complete COMPONENTS section")


def netlist_cells(path):
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            found = pattern.match(line)
            if found:
                cells[found.group(2).lstrip("\\")] = found.group(1)
    if not cells:
        sys.exit(f"layout_cells: no cells read from {path}")
    return cells


def cell_sizes(path):
    sizes = {}
    name = None
    with open(path) as lef:
        for line in lef:
            macro = re.match(r"^MACRO (\S+)", line)
            if macro:
                name = macro.group(1)
            size = re.match(r"^\s+SIZE ([\d.]+) BY ([\d.]+)", line)
            if size and name:
                sizes[name] = float(size.group(1)) * float(size.group(2))
    if not sizes:
        sys.exit(f"layout_cells: no cell sizes in {path}")
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("pre_eco_def")
    parser.add_argument("eco_def")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    synthesised = netlist_cells(arguments.netlist)
    before_eco = components(arguments.pre_eco_def)
    final = components(arguments.eco_def)
    sizes = cell_sizes(arguments.lef)

    counts = OrderedDict((kind, [0, 0.0]) for kind, _ in KINDS)
    kept = [0, 0.0]
    resized = 0
    unknown = []
    for name, master in final.items():
        if master.startswith("RM_IHPSG13_"):
            continue
        if master not in sizes:
            sys.exit(f"layout_cells: no size for {master}")
        area = sizes[master]
        if name in synthesised and not master.startswith("sg13g2_fill"):
            kept[0] += 1
            kept[1] += area
            if synthesised[name] != master and not (synthesised[name].startswith("sg13g2_dfrbp")
                                                    and master.startswith("sg13g2_sdfrbp")):
                resized += 1
            continue
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            kind = "fill"
        elif master.startswith("sg13g2_antenna"):
            kind = "antenna diodes"
        elif name.startswith("scan_lockup_"):
            kind = "scan lockup latches and ties"
        elif name.startswith("spare_"):
            kind = "spare ties" if master.startswith("sg13g2_tie") else "spare gates and flops"
        elif master.startswith("sg13g2_tie"):
            kind = "tie cells"
        elif re.match(r"^hold\d", name):
            kind = "hold buffers before the ECO" if name in before_eco else "hold buffers added by the ECO"
        else:
            kind = next((kind for kind, pattern in KINDS if pattern and re.match(pattern, name)), None)
        if kind is None:
            unknown.append((name, master))
            continue
        counts[kind][0] += 1
        counts[kind][1] += area
    if unknown:
        for name, master in unknown[:20]:
            print(f"unsorted: {name} {master}", file=sys.stderr)
        sys.exit(f"layout_cells: {len(unknown)} cells fit no kind")
    missing = [name for name in synthesised if name not in final and not synthesised[name].startswith("RM_")]
    added = sum(count for kind, (count, _) in counts.items() if kind not in ("fill", "antenna diodes"))
    added_area = sum(area for kind, (_, area) in counts.items() if kind not in ("fill", "antenna diodes"))

    rows = [("synthesised cells kept", f"{kept[0]:,}", f"{kept[1]:,.0f}")]
    rows += [(kind, f"{count:,}", f"{area:,.0f}") for kind, (count, area) in counts.items()
             if kind not in ("fill", "antenna diodes")]
    rows.append(("logic cells as placed", f"{kept[0] + added:,}", f"{kept[1] + added_area:,.0f}"))
    rows.append(("antenna diodes (not logic)", f"{counts['antenna diodes'][0]:,}",
                 f"{counts['antenna diodes'][1]:,.0f}"))
    header = ("cells", "count", "um\\ :sup:`2`")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(3)]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()

    text = [f".. Generated by scripts/layout_cells.py from {arguments.label}; do not edit.", "",
            rule, line(header), rule]
    text += [line(row) for row in rows[:-2]]
    text += [line(rows[-2]), line(rows[-1]), rule]
    output = "\n".join(text) + "\n"
    if arguments.out:
        open(arguments.out, "w").write(output)
    print(output, end="")
    print(f"{resized} synthesised cells resized, {len(missing)} synthesised cells removed; "
          f"fill {counts['fill'][0]:,} cells, {counts['fill'][1]:,.0f} um2")


if __name__ == "__main__":
    main()
