#!/usr/bin/env python3
"""Copies a netlist with one flop's D input rewired to another flop's Q, for the reset crossing check to refuse."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^  (\S+) (\\\S+|\S+)\s*\(\n(.*?)\n  \);", re.M | re.S)
SUFFIX = re.compile(r"\$_\w+_$")


def fail(message):
    sys.exit(f"plant_reset_crossing: {message}")


def find(text, name):
    found = [match for match in INSTANCE.finditer(text)
             if SUFFIX.sub("", match.group(2).lstrip("\\")) == name]
    if len(found) != 1:
        fail(f"{len(found)} instances named {name}, not one")
    return found[0]


def pin_net(block, pin):
    match = re.search(r"\.%s\((.*?)\)" % pin, block.group(3))
    if not match:
        fail(f"{block.group(2)} has no pin {pin}")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--capture", required=True, help="flop whose D is rewired")
    parser.add_argument("--source", required=True, help="flop whose Q it takes")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    source = find(text, args.source)
    capture = find(text, args.capture)
    net = pin_net(source, "Q").group(1)
    data = pin_net(capture, "D")

    start = capture.start(3) + data.start(1)
    end = capture.start(3) + data.end(1)
    planted = text[:start] + net + text[end:]
    with open(args.output, "w") as output:
        output.write(planted)
    print(f"plant_reset_crossing: {args.capture} D now takes {args.source} Q ({net.strip()})")


if __name__ == "__main__":
    main()
