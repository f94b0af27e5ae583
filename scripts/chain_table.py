#!/usr/bin/env python3
"""Table of the scan chains for the test protocol, from the layout's chain file."""

import argparse
import hashlib
import os
import re
import sys

CHAIN_COUNT = 8
SHIFT_PERIOD_NS = 40.0


class ChainFileError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def number(word, line_number):
    if not re.fullmatch(r"\d+", word):
        raise ChainFileError("line %d: %r is not a number" % (line_number, word))
    return int(word)


def read_chains(path):
    chains = {}
    current = None
    pending_lockup = None
    seen = {}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue

            if words[0] == "chain" and len(words) == 5:
                if pending_lockup:
                    raise ChainFileError("line %d: lockup latch %s ends chain %d"
                                         % (line_number, pending_lockup[1], pending_lockup[0]))
                port = number(words[1], line_number)
                if port in chains:
                    raise ChainFileError("line %d: chain %d listed twice" % (line_number, port))
                if words[2] != "scan_in[%d]" % port or words[3] != "scan_out[%d]" % port:
                    raise ChainFileError("line %d: chain %d on %s and %s" % (line_number, port, words[2], words[3]))
                current = {"port": port, "scan_in": words[2], "scan_out": words[3],
                           "length": number(words[4], line_number), "cells": [], "lockups": []}
                chains[port] = current

            elif words[0] == "cell" and len(words) == 5:
                if current is None or number(words[1], line_number) != current["port"]:
                    raise ChainFileError("line %d: cell outside its chain" % line_number)
                position = number(words[2], line_number)
                if position != len(current["cells"]):
                    raise ChainFileError("line %d: position %d, expected %d"
                                         % (line_number, position, len(current["cells"])))
                name, clock = unescape(words[3]), words[4]
                if name in seen:
                    raise ChainFileError("line %d: %s is also on chain %d" % (line_number, name, seen[name]))
                seen[name] = current["port"]
                if pending_lockup:
                    if clock != pending_lockup[3]:
                        raise ChainFileError("line %d: lockup latch %s leads to %s, but the cell is on %s"
                                             % (line_number, pending_lockup[1], pending_lockup[3], clock))
                    current["lockups"].append((position, *pending_lockup[1:]))
                    pending_lockup = None
                elif current["cells"] and clock != current["cells"][-1][1]:
                    raise ChainFileError("line %d: chain %d passes from %s to %s without a lockup latch"
                                         % (line_number, current["port"], current["cells"][-1][1], clock))
                current["cells"].append((name, clock))

            elif words[0] == "lockup" and len(words) == 5:
                if current is None or number(words[1], line_number) != current["port"] or not current["cells"]:
                    raise ChainFileError("line %d: lockup latch outside its chain" % line_number)
                if pending_lockup:
                    raise ChainFileError("line %d: two lockup latches in a row" % line_number)
                launch, capture = words[3], words[4]
                if launch != current["cells"][-1][1] or launch == capture:
                    raise ChainFileError("line %d: lockup latch from %s to %s after a cell on %s"
                                         % (line_number, launch, capture, current["cells"][-1][1]))
                pending_lockup = (current["port"], unescape(words[2]), launch, capture)

            else:
                raise ChainFileError("line %d: not understood: %s" % (line_number, line.strip()))

    if pending_lockup:
        raise ChainFileError("lockup latch %s ends chain %d" % (pending_lockup[1], pending_lockup[0]))
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise ChainFileError("chains %s, expected 0 to %d" % (sorted(chains), CHAIN_COUNT - 1))
    for port, chain in sorted(chains.items()):
        if chain["length"] == 0 or chain["length"] != len(chain["cells"]):
            raise ChainFileError("chain %d: length %d with %d cells listed"
                                 % (port, chain["length"], len(chain["cells"])))
    return chains


def clock_groups(cells):
    groups = []
    for _, clock in cells:
        if groups and groups[-1][0] == clock:
            groups[-1][1] += 1
        else:
            groups.append([clock, 1])
    return groups


def literal(text):
    return "``%s``" % text


def write_table(path, chains, source):
    with open(source, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()[:16]
    lines = [
        ".. Generated by scripts/chain_table.py from %s (sha256 %s). Do not edit." % (source, digest),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    header = ["chain", "scan_in", "scan_out", "cells", "first cell (at scan_in)", "last cell (at scan_out)",
              "clocks from scan_in", "lockup latch"]
    rows = [header]
    for port, chain in sorted(chains.items()):
        clocks = ", ".join("%s (%d)" % (clock, count) for clock, count in clock_groups(chain["cells"]))
        lockups = "; ".join("%s between %d and %d, %s to %s" % (literal(name), position - 1, position, launch, capture)
                            for position, name, launch, capture in chain["lockups"]) or "none"
        rows.append([str(port), literal(chain["scan_in"]), literal(chain["scan_out"]), str(chain["length"]),
                     literal(chain["cells"][0][0]), literal(chain["cells"][-1][0]), clocks, lockups])
    for row in rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])

    # Totals and shift time
    per_clock = {}
    for chain in chains.values():
        for _, clock in chain["cells"]:
            per_clock[clock] = per_clock.get(clock, 0) + 1
    flops = sum(per_clock.values())
    lockups = sum(len(chain["lockups"]) for chain in chains.values())
    longest = max(chain["length"] for chain in chains.values())
    shortest = min(chain["length"] for chain in chains.values())
    clocks = " and ".join("%s on %s" % (format(count, ","), clock)
                          for clock, count in sorted(per_clock.items(), key=lambda item: -item[1]))
    if shortest == longest:
        lengths = "Every chain has %s cells." % format(longest, ",")
    else:
        lengths = "The chains have %s to %s cells." % (format(shortest, ","), format(longest, ","))
    lines += [
        "",
        "The chains hold %s scan flops (%s) and %d lockup %s. Positions count from 0 at scan_in, so the bit "
        "of the last cell is the first to leave at scan_out. %s The longest chain sets the shift time. Loading "
        "a pattern takes %s shift cycles (%.2f us at %.0f MHz), while the previous pattern is unloaded, and with "
        "its capture pulse a pattern takes %s cycles (%.2f us)."
        % (format(flops, ","), clocks, lockups, "latch" if lockups == 1 else "latches", lengths,
           format(longest, ","), longest * SHIFT_PERIOD_NS / 1000, 1000 / SHIFT_PERIOD_NS,
           format(longest + 1, ","), (longest + 1) * SHIFT_PERIOD_NS / 1000),
    ]

    temporary = path + ".tmp"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="chain file of the stitching step, such as build/pnr/scan_chains.txt")
    parser.add_argument("--out", default="doc/scan_chains.inc")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
    except (OSError, UnicodeDecodeError) as error:
        print("chain table: FAIL, %s: %s" % (args.chains, error))
        return 1
    except ChainFileError as error:
        print("chain table: FAIL, %s: %s" % (args.chains, error))
        return 1
    write_table(args.out, chains, args.chains)
    print("chain table: %d chains written to %s" % (len(chains), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
