#!/usr/bin/env python3
"""Writes a copy of a gate-level netlist with one output port inverted.

The buffer that drives the named port bit becomes an inverter of the same
drive strength, so that the copy differs from the design at that port in
every cycle. A netlist in which no buffer drives the port is refused.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", default="m_axis_b0_tdata[0]", help="output port bit to invert")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    net = re.escape(arguments.port)
    # one instance: cell name, instance name, pins up to the closing ");"
    driver = re.compile(r"(?P<cell>sg13g2_buf_(?P<drive>\d+))(?P<name>\s+\S+\s*\()(?P<pins>[^;]*?\.X\(\s*" + net
                        + r"\s*\)[^;]*?\);)")
    found = list(driver.finditer(text))
    if len(found) != 1:
        sys.exit(f"plant_netlist_fault: {len(found)} buffers drive {arguments.port}, expected one")
    match = found[0]
    pins = match.group("pins").replace(".X(", ".Y(")
    planted = f"sg13g2_inv_{match.group('drive')}{match.group('name')}{pins}"
    open(arguments.output, "w").write(text[:match.start()] + planted + text[match.end():])
    print(f"plant_netlist_fault: {match.group('cell')}{match.group('name').rstrip(' (')} driving "
          f"{arguments.port} is now sg13g2_inv_{match.group('drive')}")


if __name__ == "__main__":
    main()
