#!/usr/bin/env python3
"""Damages a placed layout's spares one way at a time; the floorplan check must refuse each copy."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def drop_pin(text, instance, pin):
    """Takes one pin off whatever net holds it."""
    pattern = r" \( %s %s \)" % (re.escape(instance), re.escape(pin))
    changed, count = re.subn(pattern, "", text, count=1)
    if count != 1:
        raise SystemExit("damage_spares: %s/%s is on no net" % (instance, pin))
    return changed


def add_pin(text, net, instance, pin):
    pattern = r"(\n\s*- %s )" % re.escape(net)
    changed, count = re.subn(pattern, r"\1( %s %s ) " % (instance, pin), text, count=1)
    if count != 1:
        raise SystemExit("damage_spares: net %s not found" % net)
    return changed


def drop_components(text, names):
    lines = [line for line in text.split("\n")
             if not any(line.lstrip().startswith("- %s " % name) for name in names)]
    return "\n".join(lines)


def move(text, instance, x, y):
    pattern = r"(- %s \S+ \+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \))" % re.escape(instance)
    changed, count = re.subn(pattern, r"\g<1>%d %d\2" % (x, y), text, count=1)
    if count != 1:
        raise SystemExit("damage_spares: %s not placed" % instance)
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--swapped", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--taps", required=True)
    args = parser.parse_args()

    text = open(args.placed).read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    spares = re.findall(r"\n\s*- (spare_c(\d+)_r(\d+)_([a-z0-9]+)_(\d+)) (\S+)", text)
    if not spares:
        raise SystemExit("damage_spares: the layout holds no spares")
    first = spares[0][0].rsplit("_", 2)[0]
    macro = re.search(r"\n\s*- \S+ (RM_\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
    nets = text[text.index("\nNETS "):]
    other_net = next(name for name in re.findall(r"\n\s*- (\S+)", nets) if not name.startswith("spare_"))
    east = [name for name, column, *_ in spares if int(column) >= 9]

    cases = [
        ("a missing spare", drop_components(text, ["%s_nand2_0" % first]), None, "spare groups"),
        ("a spare output on a net", add_pin(text, other_net, "%s_inv_0" % first, "Y"), None,
         "inv_0/Y is not left open"),
        ("an input off its tie", drop_pin(text, "%s_nor2_1" % first, "B"), None, "nor2_1/B is not tied low"),
        ("a flop clock off the tree", drop_pin(text, "%s_flop_0" % first, "CLK"), None,
         "flop_0/CLK is on no clock tree"),
        ("a flop reset on a data net", add_pin(drop_pin(text, "%s_flop_1" % first, "RESET_B"), other_net,
                                               "%s_flop_1" % first, "RESET_B"), None, "flop_1/RESET_B is not on the reset"),
        ("a spare in a macro halo", move(text, "%s_buf_0" % first, int(macro.group(2)) + 5 * scale,
                                         int(macro.group(3)) - 10 * scale), None, "macro's halo"),
        ("a spare flop on a chain", text, "cell 0 9999 %s_flop_0 clk_core\n" % first, "scan chain"),
        ("no groups east of column 8", drop_components(text, east), None, "farthest standard cell"),
    ]

    refused = 0
    folder = tempfile.mkdtemp(prefix="damage_spares_")
    try:
        for label, damaged, chain_line, expected in cases:
            placed = os.path.join(folder, "placed.def")
            chains = os.path.join(folder, "chains.txt")
            with open(placed, "w") as handle:
                handle.write(damaged)
            shutil.copy(args.chains, chains)
            if chain_line:
                with open(chains, "a") as handle:
                    handle.write(chain_line)
            result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"),
                                     "--placed", placed, "--swapped", args.swapped, "--chains", chains,
                                     "--taps", args.taps], capture_output=True, text=True)
            failed = [line for line in result.stdout.splitlines() if line.startswith("FAIL ")]
            caught = result.returncode == 1 and any(expected in line for line in failed)
            refused += caught
            print("%s %s: %s" % ("refused" if caught else "PASSED ", label,
                                 next((line for line in failed if expected in line), "no failure on " + expected)[:160]))
    finally:
        shutil.rmtree(folder)
    print("%d of %d damaged layouts refused" % (refused, len(cases)))
    return 0 if refused == len(cases) else 1


if __name__ == "__main__":
    sys.exit(main())
