#!/usr/bin/env python3
"""Exhaustive check of a combinational miter in binary AIGER form: every input
pattern is simulated, 64 at a time, and the miter output must stay low."""

import argparse
import subprocess
import sys
from pathlib import Path

MAX_INPUTS = 36


def read_number(data, position):
    value = 0
    shift = 0
    while True:
        byte = data[position]
        position += 1
        value |= (byte & 0x7F) << shift
        shift += 7
        if not byte & 0x80:
            return value, position


def read_aiger(path):
    data = path.read_bytes()
    header_end = data.index(b"\n")
    fields = data[:header_end].split()
    if fields[0] != b"aig":
        raise RuntimeError(f"{path}: not a binary AIGER file")
    maxvar, inputs, latches, outputs, ands = (int(field) for field in fields[1:6])
    if latches:
        raise RuntimeError(f"{path}: the miter must be combinational, it has {latches} latches")
    position = header_end + 1
    output_literals = []
    for _ in range(outputs):
        line_end = data.index(b"\n", position)
        output_literals.append(int(data[position:line_end]))
        position = line_end + 1
    gates = []
    for index in range(ands):
        left = 2 * (inputs + index + 1)
        delta0, position = read_number(data, position)
        delta1, position = read_number(data, position)
        right0 = left - delta0
        right1 = right0 - delta1
        gates.append((left, right0, right1))
    return inputs, output_literals, gates


def literal(value):
    if value == 0:
        return "0ULL"
    if value == 1:
        return "~0ULL"
    name = f"v{value >> 1}"
    return f"~{name}" if value & 1 else name


def c_source(inputs, outputs, gates):
    low = min(inputs, 6)
    patterns = ["0xAAAAAAAAAAAAAAAAULL", "0xCCCCCCCCCCCCCCCCULL", "0xF0F0F0F0F0F0F0F0ULL",
                "0xFF00FF00FF00FF00ULL", "0xFFFF0000FFFF0000ULL", "0xFFFFFFFF00000000ULL"]
    lines = ["#include <stdint.h>", "#include <stdio.h>", "#include <stdlib.h>", "",
             "int main(int argc, char **argv) {",
             "  uint64_t first = strtoull(argv[1], 0, 10);",
             "  uint64_t last = strtoull(argv[2], 0, 10);",
             "  for (uint64_t word = first; word < last; word++) {"]
    for index in range(inputs):
        if index < low:
            lines.append(f"    const uint64_t v{index + 1} = {patterns[index]};")
        else:
            lines.append(f"    const uint64_t v{index + 1} = ((word >> {index - low}) & 1) ? ~0ULL : 0ULL;")
    for left, right0, right1 in gates:
        lines.append(f"    const uint64_t v{left >> 1} = {literal(right0)} & {literal(right1)};")
    mask = "~0ULL" if inputs >= 6 else f"0x{(1 << (1 << inputs)) - 1:X}ULL"
    condition = " | ".join(f"({literal(value)})" for value in outputs) or "0ULL"
    lines += [f"    uint64_t hit = ({condition}) & {mask};",
              "    if (hit) {",
              "      int bit = __builtin_ctzll(hit);",
              "      printf(\"MISMATCH word %llu bit %d\\n\", (unsigned long long) word, bit);",
              "      return 1;",
              "    }",
              "  }",
              "  return 0;",
              "}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("aiger", type=Path)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    inputs, outputs, gates = read_aiger(args.aiger)
    if inputs > MAX_INPUTS:
        raise RuntimeError(f"{args.aiger}: {inputs} inputs, at most {MAX_INPUTS} can be enumerated")
    source = args.aiger.resolve().with_suffix(".c")
    binary = args.aiger.resolve().with_suffix(".run")
    source.write_text(c_source(inputs, outputs, gates))
    subprocess.run(["cc", "-O1", "-o", str(binary), str(source)], check=True)

    words = 1 << max(inputs - 6, 0)
    share = -(-words // args.threads)
    runs = [subprocess.Popen([str(binary), str(first), str(min(first + share, words))],
                             stdout=subprocess.PIPE, text=True)
            for first in range(0, words, share)]
    failed = False
    for run in runs:
        text, _ = run.communicate()
        if run.returncode == 1:
            print(text.strip())
            failed = True
        elif run.returncode != 0:
            raise RuntimeError(f"{binary} stopped with code {run.returncode}")
    print(f"{'MISMATCH' if failed else 'EQUAL'}: {inputs} inputs, {len(gates)} gates, {words} words")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RuntimeError, subprocess.CalledProcessError, OSError) as error:
        print(f"ERROR {error}")
        sys.exit(2)
