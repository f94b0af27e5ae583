#!/usr/bin/env python3
"""Compares the port dumps of two RTL versions, run by run and line by line."""
import argparse
import itertools
import re
import sys
import time
from pathlib import Path

CLOCKS = ("clk_core", "clk_cfg", "tck")
END = re.compile(r"end clk_core=(\d+) clk_cfg=(\d+) tck=(\d+)\n")
COLUMN = re.compile(r"(in|out):(\w+):(\d+)")


class DumpError(Exception):
    pass


def bench_verdict(path):
    """The reason why the run failed, or None when it ended in BENCH PASS."""
    if not path.is_file():
        return f"no log {path}"
    lines = path.read_text(errors="replace").splitlines()
    if any("BENCH FAIL" in line for line in lines):
        return "BENCH FAIL"
    verdicts = [line for line in lines if not line.startswith(("- ", "FIGURE "))]
    if not verdicts or verdicts[-1] != "BENCH PASS":
        last = verdicts[-1] if verdicts else "nothing"
        return f"the log ends in '{last[:80]}', not BENCH PASS"
    return None


def simulated_us(path):
    found = re.search(r"\$finish at (\d+(?:\.\d+)?)(\w+)", path.read_text(errors="replace")) if path.is_file() else None
    if not found:
        return None
    scale = {"ps": 1e-6, "ns": 1e-3, "us": 1.0, "ms": 1e3, "s": 1e6}.get(found.group(2))
    return float(found.group(1)) * scale if scale else None


class Dump:
    """A dump file read line by line, each line checked against the header's columns."""

    def __init__(self, path, label):
        self.path = path
        self.label = label
        if not path.is_file():
            raise DumpError(f"{label} dump {path} is missing")
        if path.stat().st_size == 0:
            raise DumpError(f"{label} dump {path} is empty")
        self.file = path.open()
        self.header = self.file.readline()
        words = self.header.split()
        if not self.header.endswith("\n") or not words or words[0] != "ports":
            raise DumpError(f"{label} dump has no header line")
        self.columns = []
        for word in words[1:]:
            found = COLUMN.fullmatch(word)
            if not found:
                raise DumpError(f"{label} dump header has an unreadable column '{word}'")
            self.columns.append((found.group(1), found.group(2), int(found.group(3))))
        if not self.columns:
            raise DumpError(f"{label} dump header names no ports")
        digits = " ".join(f"[0-9a-fxz]{{{(width + 3) // 4}}}" for _, _, width in self.columns)
        self.pattern = re.compile(rf"({'|'.join(CLOCKS)}) (\d+) ({digits})\n")
        self.counts = dict.fromkeys(CLOCKS, 0)
        self.number = 1

    def lines(self):
        """Yields (line number, clock, time in ps, values) and checks the closing line."""
        last_time = 0
        for text in self.file:
            self.number += 1
            found = self.pattern.fullmatch(text)
            if not found:
                closing = END.fullmatch(text)
                if closing:
                    self.close(closing)
                    return
                if not text.endswith("\n"):
                    raise DumpError(f"{self.label} dump is cut inside line {self.number}")
                raise DumpError(f"{self.label} dump line {self.number} is unreadable: '{text.strip()[:100]}'")
            clock, stamp, values = found.group(1), int(found.group(2)), found.group(3)
            if stamp < last_time:
                raise DumpError(f"{self.label} dump line {self.number} goes back in time")
            last_time = stamp
            self.counts[clock] += 1
            yield self.number, clock, stamp, values
        raise DumpError(f"{self.label} dump is cut after line {self.number}: no closing line")

    def close(self, closing):
        stated = dict(zip(CLOCKS, map(int, closing.groups())))
        if stated != self.counts:
            raise DumpError(f"{self.label} dump closing line states {format_counts(stated)}, "
                            f"the dump holds {format_counts(self.counts)}")
        if self.file.read():
            raise DumpError(f"{self.label} dump has lines after its closing line {self.number}")
        if not any(self.counts.values()):
            raise DumpError(f"{self.label} dump holds no clock edges")


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def format_counts(counts):
    return ", ".join(f"{clock} {counts[clock]}" for clock in CLOCKS)


def compare_run(run, sides, labels):
    result = {"run": run, "counts": dict.fromkeys(CLOCKS, 0), "lines": 0, "failures": [],
              "differing": 0, "ports": set(), "simulated_us": None}
    for side, label in zip(sides, labels):
        reason = bench_verdict(side / f"{run}.log")
        if reason:
            result["failures"].append(f"{label} run: {reason}")
    result["simulated_us"] = simulated_us(sides[1] / f"{run}.log")

    try:
        before = Dump(sides[0] / f"{run}.dump", labels[0])
        after = Dump(sides[1] / f"{run}.dump", labels[1])
        if before.header != after.header:
            raise DumpError("the two dumps list different ports")
        result["columns"] = before.columns
        aligned = True
        for line_before, line_after in itertools.zip_longest(before.lines(), after.lines()):
            if line_before is None or line_after is None:
                longer = after if line_before is None else before
                for _ in longer.lines():
                    pass
                raise DumpError(f"unequal lengths: {labels[0]} {before.number} lines, {labels[1]} {after.number} lines")
            if not aligned:
                continue
            number, clock, stamp, values = line_before
            if (clock, stamp) != line_after[1:3]:
                result["failures"].append(
                    f"clock edges differ from line {number}: {labels[0]} {clock} at {stamp / 1000:.3f} ns, "
                    f"{labels[1]} {line_after[1]} at {line_after[2] / 1000:.3f} ns")
                aligned = False
                continue
            result["counts"][clock] += 1
            result["lines"] += 1
            if values == line_after[3]:
                continue
            differ = [(column, old, new) for column, old, new in zip(before.columns, values.split(), line_after[3].split())
                      if old != new]
            result["differing"] += 1
            result["ports"].update(name for (_, name, _), _, _ in differ)
            if result["differing"] == 1:
                (direction, name, _), old, new = differ[0]
                others = f" (and {plural(len(differ) - 1, 'more port')})" if len(differ) > 1 else ""
                result["first"] = (f"first difference at {stamp / 1000:.3f} ns, {clock} edge {result['counts'][clock]} "
                                   f"(line {number}): {direction}put {name} {labels[0]} {old}, {labels[1]} {new}{others}")
    except DumpError as error:
        result["failures"].append(str(error))
    if result["differing"]:
        result["failures"].insert(0, f"{result['first']}; {plural(result['differing'], 'line')} differing, "
                                     f"in {', '.join(sorted(result['ports']))}")
    return result


def report(results, labels, seconds):
    columns = next((result["columns"] for result in results if "columns" in result), [])
    outputs = sum(1 for direction, _, _ in columns if direction == "out")
    rows = [f"Port comparison of {labels[1]} against {labels[0]}",
            f"Ports compared on every line: {outputs} outputs and {len(columns) - outputs} inputs, "
            f"at every rising edge of {', '.join(CLOCKS)}",
            "",
            f"{'run':<12}{'clk_core':>10}{'clk_cfg':>10}{'tck':>8}{'lines':>10}{'sim us':>9}  result"]
    for result in results:
        counts = result["counts"]
        simulated = f"{result['simulated_us']:.0f}" if result["simulated_us"] is not None else "-"
        verdict = "equal" if not result["failures"] else "FAIL"
        rows.append(f"{result['run']:<12}{counts['clk_core']:>10,}{counts['clk_cfg']:>10,}{counts['tck']:>8,}"
                    f"{result['lines']:>10,}{simulated:>9}  {verdict}")
    totals = {clock: sum(result["counts"][clock] for result in results) for clock in CLOCKS}
    rows.append(f"{'total':<12}{totals['clk_core']:>10,}{totals['clk_cfg']:>10,}{totals['tck']:>8,}"
                f"{sum(result['lines'] for result in results):>10,}")
    rows.append("")
    for result in results:
        rows += [f"FAIL {result['run']}: {failure}" for failure in result["failures"]]
    equal = sum(1 for result in results if not result["failures"])
    verdict = "COMPARE PASS" if equal == len(results) else "COMPARE FAIL"
    rows.append(f"{verdict}: {equal} of {len(results)} runs equal in every port at every edge "
                f"(compared in {seconds:.1f} s)")
    return "\n".join(rows) + "\n", equal == len(results)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", type=Path, required=True, help="folder of the earlier version's runs")
    parser.add_argument("--current", type=Path, required=True, help="folder of the version under test")
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--labels", nargs=2, default=["release", "current"])
    parser.add_argument("--summary", type=Path, required=True)
    args = parser.parse_args()

    args.summary.unlink(missing_ok=True)
    start = time.monotonic()
    results = [compare_run(run, (args.release, args.current), args.labels) for run in args.runs]
    text, passed = report(results, args.labels, time.monotonic() - start)
    args.summary.parent.mkdir(parents=True, exist_ok=True)
    args.summary.write_text(text)
    print(text, end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
