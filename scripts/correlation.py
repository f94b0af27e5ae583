#!/usr/bin/env python3
"""Flow timing against sign-off's on the same layout, endpoint by endpoint."""

import argparse
import statistics
import sys
from pathlib import Path


def signoff_slacks(timing_dir, check):
    """Endpoint slacks of one mode and corner from sign-off's timing facts."""
    delay = {"setup": "max", "hold": "min"}[check]
    facts = Path(timing_dir) / "sta.tsv"
    slacks = {}
    for line in facts.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != delay or fields[2] != check:
            continue
        if len(fields) < 6:
            sys.exit(f"{facts}: short slack line: {line}")
        slacks[fields[5]] = float(fields[4])
    if not slacks:
        sys.exit(f"{facts}: no {check} slacks")
    return slacks


def worst(slacks, count):
    return sorted(slacks.items(), key=lambda item: item[1])[:count]


def endpoints(args):
    lines = []
    for check, folder in (("setup", args.setup_timing), ("hold", args.hold_timing)):
        for pin, _ in worst(signoff_slacks(folder, check), args.count):
            lines.append(f"{check} {pin}")
    Path(args.output).write_text("\n".join(lines) + "\n")


def read_flow(path):
    flow = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3:
            sys.exit(f"{path}: unparsed line: {line}")
        flow[(fields[0], fields[1])] = float(fields[2])
    return flow


def summary(label, gaps):
    ranked = sorted(gaps)
    share = lambda fraction: ranked[int(fraction * (len(ranked) - 1))]
    print(f"{label:18} {len(gaps):5d} {statistics.mean(gaps):7.1f} {share(0.1):7.1f} {share(0.5):7.1f}"
          f" {share(0.9):7.1f} {ranked[-1]:7.1f}")


def compare(args):
    flow = read_flow(args.flow)
    print(f"{'check':18} {'ends':>5} {'mean':>7} {'p10':>7} {'median':>7} {'p90':>7} {'max':>7}  "
          "ps, flow less sign-off")
    for check, folder in (("setup", args.setup_timing), ("hold", args.hold_timing)):
        gaps = {}
        for pin, signoff in worst(signoff_slacks(folder, check), args.count):
            if (check, pin) not in flow:
                sys.exit(f"{args.flow}: no {check} slack for {pin}")
            gaps[pin] = 1000.0 * (flow[(check, pin)] - signoff)
        summary(check, list(gaps.values()))

        # Memory reads end at the macros' output registers and read close to
        # sign-off; deep logic reads heavier, so the median depends on the mix
        kinds = {"memory reads": [gap for pin, gap in gaps.items() if "_dout_q" in pin],
                 "logic": [gap for pin, gap in gaps.items() if "_dout_q" not in pin]}
        for kind, values in kinds.items():
            if values:
                summary(f"  {kind}", values)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup-timing", required=True, help="sign-off's timing folder of func at the slow corner")
    parser.add_argument("--hold-timing", required=True, help="sign-off's timing folder of func at the fast corner")
    parser.add_argument("--count", type=int, default=100)
    sub = parser.add_subparsers(dest="command", required=True)
    listing = sub.add_parser("endpoints", help="write sign-off's worst endpoints")
    listing.add_argument("--output", required=True)
    comparing = sub.add_parser("compare", help="flow slack less sign-off slack, per endpoint")
    comparing.add_argument("--flow", required=True, help="the flow's slacks of the same endpoints")
    args = parser.parse_args()
    if args.command == "endpoints":
        endpoints(args)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
