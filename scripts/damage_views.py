#!/usr/bin/env python3
"""Makes damaged copies of the hand-off views and expects the view check to refuse each one for its own reason."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import handoff_views  # noqa: E402

TOP = "cfr_top"


def edit(path, change):
    text = path.read_text()
    changed = change(text)
    if changed == text:
        raise SystemExit(f"damage left {path.name} unchanged")
    path.unlink()
    path.write_text(changed)


def drop_pin(text, name):
    return re.sub(rf"\n  PIN {re.escape(name)}\n.*?\n  END {re.escape(name)}\n", "\n", text, flags=re.S)


def add_obstruction(text, layer, rect):
    return text.replace("  OBS\n", f"  OBS\n    LAYER {layer} ;\n      RECT  {rect} ;\n", 1)


def drop_gate_area(text, name):
    head, _, tail = text.partition(f"  PIN {name}\n")
    body, _, rest = tail.partition(f"  END {name}\n")
    body = "".join(line for line in body.splitlines(True) if "ANTENNAGATEAREA" not in line)
    return f"{head}  PIN {name}\n{body}  END {name}\n{rest}"


def drop_liberty_pin(text, name):
    start = text.index(f'pin("{name}")')
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    return text[:start] + text[end + 1:]


def shift_pin_timing(text, name, shift):
    start = text.index(f'pin("{name}")')
    end = text.index("pin(", start + 5)
    block = re.sub(r"-?\d+\.\d+", lambda match: f"{float(match.group()) + shift:.5f}",
                   text[start:end].split("timing()", 1)[1])
    head = text[start:end].split("timing()", 1)[0]
    return text[:start] + head + "timing()" + block + text[end:]


# Each case: name, file, damage (an edit of its text, another view to copy over it, or None to remove it),
# whether the manifest is renewed, the finding expected, and the modes and corners to time, or None
CASES = [
    ("pin missing from the LEF", f"{TOP}.lef", lambda text: drop_pin(text, "tdo"), True,
     r"FAIL pins: tdo is in .* but not in the LEF", None),
    ("LEF size off the die", f"{TOP}.lef",
     lambda text: re.sub(r"SIZE (\S+) BY", lambda m: f"SIZE {float(m.group(1)) + 10:g} BY", text), True,
     r"FAIL lef: SIZE .* is not the die", None),
    ("obstruction inside the keep-out", f"{TOP}.lef",
     lambda text: add_obstruction(text, "Metal3", "2000 100 2100 200"), True,
     r"FAIL lef: OBS has a shape on Metal3 inside the keep-out", None),
    ("shape on TopMetal2", f"{TOP}.lef",
     lambda text: add_obstruction(text, "TopMetal2", "100 700 200 800"), True,
     r"FAIL lef: OBS has a shape on TopMetal2", None),
    ("pin without antenna figures", f"{TOP}.lef", lambda text: drop_gate_area(text, "tms"), True,
     r"FAIL antenna: input tms has no ANTENNAGATEAREA", None),
    ("clock-to-output 50 ps late in the functional slow model", f"{TOP}_func_slow.lib",
     lambda text: shift_pin_timing(text, "m_axis_b0_tdata[3]", 0.05), True,
     r"FAIL timing: func slow setup at m_axis_b0_tdata\[3\]", (["func"], ["slow"])),
    ("scan-out clock-to-output 50 ps late in the scan-shift fast model", f"{TOP}_scan_shift_fast.lib",
     lambda text: shift_pin_timing(text, "scan_out[1]", 0.05), True,
     r"FAIL timing: scan_shift fast \w+ at scan_out\[1\]", (["scan_shift"], ["fast"])),
    ("functional model in place of the tap model", f"{TOP}_tap_slow.lib", f"{TOP}_func_slow.lib", True,
     r"FAIL timing: tap slow setup at m_axis_b[01]_tvalid", (["tap"], ["slow"])),
    ("pin missing from the tap model", f"{TOP}_tap_typ.lib", lambda text: drop_liberty_pin(text, "tdo"), True,
     r"FAIL pins: tdo is in the LEF but not in cfr_top_tap_typ.lib", None),
    ("constraints source a file outside the folder", f"{TOP}_func_slow.sdc",
     lambda text: "source ../constraints/cfr_ports.sdc\n" + text, True,
     r"FAIL sdc: cfr_top_func_slow.sdc line 1 reads a file outside the folder", None),
    ("constraints name a path of this machine", f"{TOP}_bist_fast.sdc",
     lambda text: text + "set_load 0.010 [get_ports tdo] ;# from /opt/signoff/sdc.tcl\n", True,
     r"FAIL sdc: cfr_top_bist_fast.sdc line \d+ names a path of this machine", None),
    ("view changed after the manifest", f"{TOP}_tap_typ.sdc", lambda text: text + "\n", False,
     r"FAIL manifest: cfr_top_tap_typ.sdc: checksum differs", None),
    ("view missing", f"{TOP}_bist_typ.lib", None, True, r"FAIL files: cfr_top_bist_typ.lib is missing", None),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("check", nargs=argparse.REMAINDER, help="the check's command line, after --")
    args = parser.parse_args()
    check = [word for word in args.check if word != "--"]
    if not (args.views / "MANIFEST.txt").is_file():
        raise SystemExit(f"no views in {args.views}")

    refused = 0
    for index, (name, file, damage, renew, expected, timed) in enumerate(CASES):
        folder = args.out / f"case{index}"
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        for view in args.views.iterdir():
            (folder / view.name).symlink_to(view.resolve())
        target = folder / file
        if damage is None:
            target.unlink()
        elif isinstance(damage, str):
            target.unlink()
            target.write_text((args.views / damage).read_text())
        else:
            edit(target, damage)
        if renew:
            (folder / "MANIFEST.txt").unlink()
            handoff_views.write_manifest(folder, folder / "MANIFEST.txt")
        options = ["--views", str(folder)]
        options += ["--modes", *timed[0], "--corners", *timed[1]] if timed else ["--no-timing"]
        result = subprocess.run(check + options, capture_output=True, text=True)
        (folder.parent / f"case{index}.log").write_text(result.stdout + result.stderr)
        findings = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
        matched = [line for line in findings if re.search(expected, line)]
        if result.returncode != 0 and matched:
            refused += 1
            print(f"refused as expected: {name}\n    {matched[0]}")
        else:
            print(f"NOT REFUSED: {name} (exit {result.returncode}); findings: {findings[:3]}")
        others = sorted({line.split(":")[0] for line in findings if not re.search(expected, line)})
        if others:
            print(f"    other findings: {', '.join(others)}")
    print(f"{refused} of {len(CASES)} damaged cases refused")
    return 0 if refused == len(CASES) else 1


if __name__ == "__main__":
    sys.exit(main())
