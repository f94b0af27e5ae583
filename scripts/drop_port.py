#!/usr/bin/env python3
"""Copy a flat netlist without some output ports, whose nets stay as wires.

Usage: drop_port.py NETLIST OUT PORT...
"""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__.strip())
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()

    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("%s: no module header" % source)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(names) - len(kept) != len(ports):
        sys.exit("%s: ports %s are not all in the header" % (source, " ".join(ports)))
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
        text, count = declaration.subn(r"\1wire\2%s;" % port, text, count=1)
        if count != 1:
            sys.exit("%s: no output declaration of %s" % (source, port))

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
