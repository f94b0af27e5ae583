#!/usr/bin/env python3
"""Bad inputs for the port comparison, each of which it must refuse: a planted RTL bit and damaged dumps."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

# The gain stage's output register resets to 0x0001 in Q instead of zero. The
# output tvalid is low in every cycle that this reaches, so the testbench
# passes and only the port comparison can see it.
PLANT_FILE = "rtl/cfr_gain.sv"
PLANT_FROM = "      out_q <= '0;\n"
PLANT_TO = "      out_q <= 16'h0001;\n"
PLANT_FINDING = (r"^FAIL workload: first difference at [\d.]+ ns, clk_core edge \d+ \(line \d+\): "
                 r"output m_axis_b0_tdata release 00000000, planted 00010000")


def cut_inside_line(text):
    middle = len(text) // 2
    while text[middle - 1] == "\n":
        middle += 1
    return text[:middle]


def cut_after_line(text, count):
    return "".join(text.splitlines(True)[:count])


def replace_on_line(text, number, change):
    lines = text.splitlines(True)
    changed = change(lines[number - 1])
    if changed == lines[number - 1]:
        raise SystemExit(f"damage left line {number} unchanged")
    lines[number - 1] = changed
    return "".join(lines)


def flip_last_digit_of_column(line, column):
    words = line.split(" ")
    value = words[column]
    words[column] = value[:-1] + format(int(value[-1], 16) ^ 1, "x")
    return " ".join(words)


def drop_line(text, number):
    lines = text.splitlines(True)
    del lines[number - 1]
    return "".join(lines)


def shorten(text, count):
    """The dump without its last count edges, with a closing line that matches."""
    lines = text.splitlines(True)
    body = lines[1:-1][:-count]
    counts = {clock: sum(1 for line in body if line.startswith(clock + " ")) for clock in ("clk_core", "clk_cfg", "tck")}
    closing = f"end clk_core={counts['clk_core']} clk_cfg={counts['clk_cfg']} tck={counts['tck']}\n"
    return lines[0] + "".join(body) + closing


def rename_port(text, old, new):
    header, _, rest = text.partition("\n")
    return header.replace(f":{old}:", f":{new}:") + "\n" + rest


def drop_verdict(text):
    return "".join(line for line in text.splitlines(True) if line.strip() != "BENCH PASS")


# Each case: name, run, file, damage (an edit of its text, or None to remove the file), the finding expected.
# The dumps' columns are the header's: tdo is the second last.
CASES = [
    ("dump missing", "tap", "dump", None, r"^FAIL tap: damaged dump \S+ is missing"),
    ("dump empty", "regs", "dump", lambda text: "", r"^FAIL regs: damaged dump \S+ is empty"),
    ("dump cut inside a line", "workload", "dump", cut_inside_line, r"^FAIL workload: damaged dump is cut inside line \d+"),
    ("dump cut after a whole line", "stream", "dump", lambda text: cut_after_line(text, 5000),
     r"^FAIL stream: damaged dump is cut after line 5000: no closing line"),
    ("hex digit corrupted", "split", "dump", lambda text: replace_on_line(text, 1200, lambda line: line.replace(" 0", " g", 1)),
     r"^FAIL split: damaged dump line 1200 is unreadable"),
    ("value missing from a line", "reset_cfg", "dump",
     lambda text: replace_on_line(text, 700, lambda line: line.rsplit(" ", 1)[0] + "\n"),
     r"^FAIL reset_cfg: damaged dump line 700 is unreadable"),
    ("one bit of tdo flipped", "directed", "dump",
     lambda text: replace_on_line(text, 1000, lambda line: flip_last_digit_of_column(line, -2)),
     r"^FAIL directed: first difference at [\d.]+ ns, \w+ edge \d+ \(line 1000\): output tdo"),
    ("one line dropped", "reset_core", "dump", lambda text: drop_line(text, 3000),
     r"^FAIL reset_core: damaged dump closing line states .*, the dump holds "),
    ("dump shorter, with a closing line to match", "full_load", "dump", lambda text: shorten(text, 100),
     r"^FAIL full_load: unequal lengths: release \d+ lines, damaged \d+ lines"),
    ("port renamed in the header", "reset_tap", "dump", lambda text: rename_port(text, "tdo", "tdo_n"),
     r"^FAIL reset_tap: the two dumps list different ports"),
    ("run ended in BENCH FAIL", "bist", "log", lambda text: text.replace("BENCH PASS", "BENCH FAIL"),
     r"^FAIL bist: damaged run: BENCH FAIL"),
    ("run stopped before its verdict", "workload", "log", drop_verdict,
     r"^FAIL workload: damaged run: the log ends in .*, not BENCH PASS"),
]


def plant(design, out):
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    files = json.loads(design.read_text())["files"]
    for name in files:
        (out / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(name, out / name)
    text = (out / PLANT_FILE).read_text()
    if text.count(PLANT_FROM) != 1:
        raise SystemExit(f"{PLANT_FILE} does not hold the planted line exactly once")
    (out / PLANT_FILE).write_text(text.replace(PLANT_FROM, PLANT_TO))
    shutil.copyfile(design, out / "design.json")
    print(f"planted in {out / PLANT_FILE}: {PLANT_TO.strip()}")


def run_check(check, release, current, label, summary):
    command = check + ["--release", str(release), "--current", str(current), "--labels", "release", label,
                       "--summary", str(summary)]
    result = subprocess.run(command, capture_output=True, text=True)
    summary.with_suffix(".log").write_text(result.stdout + result.stderr)
    findings = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    return result, findings


def refused(name, result, findings, expected):
    matched = [line for line in findings if re.search(expected, line)]
    if result.returncode != 0 and matched:
        print(f"refused as expected: {name}\n    {matched[0]}")
        others = [line for line in findings if line not in matched]
        if others:
            print(f"    other findings: {len(others)}, first: {others[0]}")
        return True
    print(f"NOT REFUSED: {name} (exit {result.returncode}); findings: {findings[:3]}")
    return False


def check(args):
    command = [word for word in args.check if word != "--"]
    args.out.mkdir(parents=True, exist_ok=True)

    # The undamaged dumps must pass, or a refusal below proves nothing
    result, findings = run_check(command, args.release, args.current, "damaged", args.out / "undamaged.txt")
    if result.returncode != 0:
        print(f"the undamaged dumps do not pass (exit {result.returncode}); findings: {findings[:3]}")
        return 1
    print("undamaged dumps pass")

    count = 0
    result, findings = run_check(command, args.release, args.planted, "planted", args.out / "planted.txt")
    count += refused(f"one bit planted in {PLANT_FILE} ({PLANT_TO.strip()})", result, findings, PLANT_FINDING)
    for index, (name, run, kind, damage, expected) in enumerate(CASES):
        folder = args.out / f"case{index}"
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        for file in args.current.iterdir():
            if file.suffix in (".dump", ".log"):
                (folder / file.name).symlink_to(file.resolve())
        target = folder / f"{run}.{kind}"
        text = target.read_text()
        target.unlink()
        if damage is not None:
            target.write_text(damage(text))
        result, findings = run_check(command, args.release, folder, "damaged", folder / "summary.txt")
        count += refused(name, result, findings, expected)
    total = len(CASES) + 1
    print(f"{count} of {total} bad cases refused")
    return 0 if count == total else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    planting = commands.add_parser("plant", help="copy the RTL of a design.json with the one-bit change")
    planting.add_argument("--design", type=Path, required=True)
    planting.add_argument("--out", type=Path, required=True)
    checking = commands.add_parser("check", help="run the comparison on every bad case")
    checking.add_argument("--release", type=Path, required=True)
    checking.add_argument("--current", type=Path, required=True)
    checking.add_argument("--planted", type=Path, required=True)
    checking.add_argument("--out", type=Path, required=True)
    checking.add_argument("check", nargs=argparse.REMAINDER, help="the comparison's command line, after --")
    args = parser.parse_args()
    if args.command == "plant":
        plant(args.design, args.out)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
