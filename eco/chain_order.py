#!/usr/bin/env python3
"""Chain order of the fix: the new flop stitched in between two neighbours.

Reads release 1.3's chain file and the fix's choice (previous flop, new
flop, next flop), checks in the edited DEF that the new flop's scan input
is on the previous flop's output and that the next flop's scan input is on
the new flop's output, and writes the chain file with the flop inserted.
"""

import argparse
import re
import sys


def nets_of(def_path):
    """Each net of the DEF's NETS section as a set of (instance, pin)."""
    text = open(def_path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = {}
    for entry in re.finditer(r"^\s+- (\S+)(.*?);\s*$", text[start:end], re.M | re.S):
        head = entry.group(2).split("+")[0]
        nets[entry.group(1)] = set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--insert", required=True, help="line: previous new next")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--clock", default="clk_cfg")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    words = open(arguments.insert).read().split()
    if len(words) != 3:
        sys.exit(f"chain_order: {arguments.insert} must name three flops")
    previous, new, following = words

    nets = nets_of(arguments.def_path)
    scan_in = [pins for pins in nets.values() if (new, "SCD") in pins]
    scan_out = [pins for pins in nets.values() if (new, "Q") in pins]
    if len(scan_in) != 1 or (previous, "Q") not in scan_in[0]:
        sys.exit(f"chain_order: the scan input of {new} is not on the output of {previous}")
    if len(scan_out) != 1 or (following, "SCD") not in scan_out[0]:
        sys.exit(f"chain_order: the scan input of {following} is not on the output of {new}")

    lines = open(arguments.chains).read().splitlines()
    cells = [line.split() for line in lines if line.startswith("cell ")]
    where = [index for index, cell in enumerate(cells) if cell[3] == previous]
    if len(where) != 1:
        sys.exit(f"chain_order: {previous} is on {len(where)} chain places")
    chain = cells[where[0]][1]
    after = cells[where[0] + 1] if where[0] + 1 < len(cells) else None
    if after is None or after[1] != chain or after[3] != following:
        sys.exit(f"chain_order: {following} does not follow {previous} on chain {chain}")

    out = []
    for line in lines:
        words = line.split()
        if words[:2] == ["chain", chain]:
            words[-1] = str(int(words[-1]) + 1)
            out.append(" ".join(words))
        elif words[:1] == ["cell"] and words[1] == chain:
            position = int(words[2])
            if position > int(cells[where[0]][2]):
                words[2] = str(position + 1)
            out.append(" ".join(words))
            if words[3] == previous:
                out.append(f"cell {chain} {position + 1} {new} {arguments.clock}")
        else:
            out.append(line)
    open(arguments.output, "w").write("\n".join(out) + "\n")
    print(f"chain_order: {new} stitched into chain {chain} between {previous} and {following}")


if __name__ == "__main__":
    main()
