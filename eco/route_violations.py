#!/usr/bin/env python3
"""Fail when the router's check reports a violation on a changed net.

The scratch design holds every other wire as special wiring whose copies
are drawn out beyond the real metal, so violations among those copies are
expected there and are judged later on the real layout. A violation that
names a changed net is a fault of the new routing.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the router's violation report")
    parser.add_argument("--changed", required=True, help="list of the changed nets")
    arguments = parser.parse_args()

    changed = {line.split()[0] for line in open(arguments.changed) if line.strip() and not line.startswith("#")}
    if not changed:
        sys.exit("route_violations: no changed net listed")
    text = open(arguments.report).read()
    blocks = text.split("violation type: ")[1:]
    if text.strip() and not blocks:
        sys.exit("route_violations: the report has text but no violation entry that can be read")
    found = []
    for block in blocks:
        kind = block.split("\n", 1)[0].strip()
        sources = re.findall(r"net:(\S+)", block)
        if not re.search(r"srcs:", block):
            sys.exit(f"route_violations: an entry without sources: {block[:80]!r}")
        hits = sorted(set(sources) & changed)
        if hits:
            found.append(f"{kind}: {', '.join(hits)}")
    print(f"route_violations: {len(blocks)} violations in the report, {len(found)} on the {len(changed)} changed nets")
    for line in found[:20]:
        print(f"  {line}")
    if found:
        sys.exit(1)


if __name__ == "__main__":
    main()
