#!/usr/bin/env python3
"""Before-and-after table of the metal-only fix against release 1.3.

Reads both whole sign-off runs (report.json, with the ir and timing folders
beside it), the fix's lists of used spares and changed nets, its DEF and the
mask comparison. The new paths are judged at the used flops' inputs and at the flop pins that
the new nets reach through at most four gates, at the worst of every mode. A missing figure, check, file or pin
fails the script.
"""

import argparse
import csv
import json
import os
import re
import sys

NOMINAL_VOLTS = 1.2
SCALE = 1.25


def fail(message):
    sys.exit(f"eco_compare: {message}")


def report(path):
    try:
        return json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")


def figure(data, name, path):
    if name not in data["figures"]:
        fail(f"{path} has no figure {name}")
    return data["figures"][name]


def check_status(data, name, path):
    if name not in data["checks"]:
        fail(f"{path} has no check {name}")
    return data["checks"][name]["status"].upper()


def drops(report_path):
    """Static drop of each rail in % of the supply, from sign-off's ir folder."""
    values = {}
    for net in ("VDD", "VSS"):
        path = os.path.join(os.path.dirname(report_path), "ir", net + ".voltage.csv")
        try:
            rows = list(csv.reader(open(path)))
        except OSError as error:
            fail(f"{path}: {error}")
        volts = []
        for row in rows[1:]:
            try:
                volts.append(float(row[-1]))
            except (ValueError, IndexError):
                fail(f"{path}: unparsed line {row}")
        if not volts:
            fail(f"{path} holds no voltage")
        drop = NOMINAL_VOLTS - min(volts) if net == "VDD" else max(volts)
        values[net] = 100.0 * drop / NOMINAL_VOLTS
    return values


def endpoint_slacks(report_path, pins):
    """Worst setup (slow corner) and hold (fast corner) slack at each pin over every mode."""
    timing = os.path.join(os.path.dirname(report_path), "timing")
    if not os.path.isdir(timing):
        fail(f"{timing} is missing")
    worst = {}
    for mode in sorted(os.listdir(timing)):
        for corner, delay, check in (("slow_1p08V_125C", "max", "setup"), ("fast_1p32V_m40C", "min", "hold")):
            path = os.path.join(timing, mode, corner, "sta.tsv")
            if not os.path.isfile(path):
                fail(f"{path} is missing")
            for line in open(path):
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or fields[1] != delay or fields[2] != check or fields[5] not in pins:
                    continue
                key = (fields[5], check)
                value = float(fields[4])
                if key not in worst or value < worst[key][0]:
                    worst[key] = (value, mode)
    return worst


def read_list(path):
    try:
        return [line.split()[0] for line in open(path) if line.strip() and not line.startswith("#")]
    except OSError as error:
        fail(f"{path}: {error}")


def read_def(path):
    """Masters of the components and the pins of each net, names as the DEF writes them."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error}")
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", text.split("\nCOMPONENTS ")[1].split("\nEND COMPONENTS")[0],
                              re.M))
    members = {}
    for block in re.split(r"\n\s*- ", text.split("\nNETS ")[1].split("\nEND NETS")[0]):
        words = block.split()
        if words:
            members[words[0]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0])
    return masters, members


def new_path_ends(masters, members, new_nets, depth=4):
    """Flop data and scan pins that the new nets reach through at most depth gates."""
    net_of = {}
    for net, pins in members.items():
        for pin in pins:
            net_of[pin] = net
    ends = set()
    frontier = set(new_nets)
    seen = set(frontier)
    for _ in range(depth):
        following = set()
        for net in frontier:
            for instance, pin in members[net]:
                master = masters.get(instance, "")
                if "dfrbp" in master:
                    if pin in ("D", "SCD"):
                        ends.add(instance.replace("\\", "") + "/" + pin)
                    continue
                for output in ("X", "Y"):
                    net_out = net_of.get((instance, output))
                    if net_out and net_out not in seen and net_out != net:
                        seen.add(net_out)
                        following.add(net_out)
        frontier = following
    return ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="report.json of release 1.3's whole sign-off run")
    parser.add_argument("--after", required=True, help="report.json of the fix's whole sign-off run")
    parser.add_argument("--before-label", required=True)
    parser.add_argument("--after-label", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the fix's DEF")
    parser.add_argument("--start-def", required=True, help="release 1.3's DEF, which tells the new nets")
    parser.add_argument("--used", required=True, help="used spares, one 'instance master' a line")
    parser.add_argument("--changed", required=True, help="changed nets, one a line")
    parser.add_argument("--masks", required=True, help="the mask comparison's table")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    before, after = report(args.before), report(args.after)
    used = read_list(args.used)
    changed = read_list(args.changed)
    masters, members = read_def(args.def_path)
    _, start_members = read_def(args.start_def)
    missing = [net for net in changed if net not in members]
    if missing:
        fail(f"{args.def_path} lacks the nets {', '.join(missing)}")
    new_nets = [net for net in changed if net not in start_members]
    if not new_nets:
        fail("no changed net is new")
    pins = new_path_ends(masters, members, new_nets)
    for net in changed:
        for instance, pin in members[net]:
            if instance in used and "dfrbp" in masters[instance] and pin in ("D", "SCD"):
                pins.add(instance + "/" + pin)
    if not pins:
        fail("the new nets reach no flop")
    spares = [name for name, master in masters.items()
              if name.startswith("spare_") and "tie" not in master]
    if not set(used) <= set(spares):
        fail("a used spare is not a spare gate or flop of the DEF")
    masks = []
    for line in open(args.masks):
        fields = line.split()
        if len(fields) >= 3 and fields[2] in ("changed", "equal"):
            if fields[2] == "changed":
                masks.append(fields[0])
    if not masks:
        fail(f"{args.masks} lists no changed layer")

    def pair(name, digits, scale=1.0):
        values = [figure(data, name, path) * scale for data, path in ((before, args.before), (after, args.after))]
        return ["%.*f" % (digits, value) for value in values]

    old_drop, new_drop = drops(args.before), drops(args.after)
    rows = [
        ["spare gates and flops used", "0", str(len(used))],
        ["spare gates and flops left", str(len(spares)), str(len(spares) - len(used))],
        ["cells added, removed, moved, resized", "", "%d, %d, %d, %d" % tuple(
            figure(after, name, args.after) for name in ("cells_added", "cells_removed", "cells_moved", "cells_resized"))],
        ["nets rerouted", "", str(figure(after, "nets_rerouted", args.after))],
        ["masks changed", "", ", ".join(masks)],
        ["worst setup slack, every mode (ns)"] + pair("setup_slack_ns", 3),
        ["worst hold slack, every mode (ns)"] + pair("hold_slack_ns", 3),
    ]
    old_slacks = endpoint_slacks(args.before, pins)
    new_slacks = endpoint_slacks(args.after, pins)
    for pin in sorted(pins):
        for check, corner in (("setup", "slow"), ("hold", "fast")):
            if (pin, check) not in new_slacks:
                fail(f"the fix's run times no {check} at {pin}")
            old = old_slacks.get((pin, check))
            new = new_slacks[(pin, check)]
            rows.append([f"{check} slack at ``{pin}``, {corner} corner (ns)",
                         "%.3f (%s)" % old if old else "not timed", "%.3f (%s)" % new])
    rows += [
        ["power at full load, typical corner (mW)"] + pair("power_mw", 2),
        ["static IR drop on VDD at %g times full load (%%)" % SCALE,
         "%.3f" % (SCALE * old_drop["VDD"]), "%.3f" % (SCALE * new_drop["VDD"])],
        ["static IR drop on VSS at %g times full load (%%)" % SCALE,
         "%.3f" % (SCALE * old_drop["VSS"]), "%.3f" % (SCALE * new_drop["VSS"])],
        ["DRC", check_status(before, "drc", args.before), check_status(after, "drc", args.after)],
        ["LVS", check_status(before, "lvs", args.before), check_status(after, "lvs", args.after)],
        ["wire length (mm)"] + pair("wire_length_um", 3, 0.001),
    ]

    header = ["figure", args.before_label, args.after_label]
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(3)]
    rule = "  ".join("=" * width for width in widths)
    lines = [".. Generated by eco/eco_compare.py from both sign-off runs; do not edit.", "", rule,
             "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    open(args.output, "w").write("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
