#!/usr/bin/env python3
"""Finishes the hand-off views: the abstract's keep-out, the scan chain order and the manifest."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

CHIP_LAYER = "TopMetal2"


def keepout_of(def_file):
    """The keep-out (the DEF's placement blockage) in um."""
    units = None
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif "- PLACEMENT" in line and "RECT" in line and units:
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                return numbers[:4]
            elif line.startswith("END BLOCKAGES"):
                break
    raise SystemExit(f"{def_file}: no placement blockage")


def cut(rect, hole):
    """Parts of rect outside hole, as up to four rectangles."""
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = hole
    if min(x1, hx1) <= max(x0, hx0) or min(y1, hy1) <= max(y0, hy0):
        return [rect]
    parts = []
    if x0 < hx0:
        parts.append((x0, y0, hx0, y1))
    if hx1 < x1:
        parts.append((hx1, y0, x1, y1))
    if y0 < hy0:
        parts.append((max(x0, hx0), y0, min(x1, hx1), hy0))
    if hy1 < y1:
        parts.append((max(x0, hx0), hy1, min(x1, hx1), y1))
    return parts


def finish_lef(raw, def_file, out):
    """Obstructions leave the keep-out free below TopMetal2, and nothing is drawn on TopMetal2."""
    keepout = keepout_of(def_file)
    lines = []
    section = None
    layer = None
    for line in Path(raw).read_text().splitlines():
        words = line.strip().rstrip(";").split()
        keyword = words[0] if words else ""
        if keyword == "PIN":
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif keyword == "END" and section == "obs":
            section = None
        if keyword == "RECT" and section == "pin":
            rect = tuple(float(value) for value in words[-4:])
            if layer == CHIP_LAYER or cut(rect, keepout) != [rect]:
                raise SystemExit(f"a pin shape on {layer} lies on {CHIP_LAYER} or in the keep-out: {line.strip()}")
        if keyword == "RECT" and section == "obs":
            if layer == CHIP_LAYER:
                continue
            rect = tuple(float(value) for value in words[-4:])
            indent = line[:len(line) - len(line.lstrip())]
            lines += [f"{indent}RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;" for x0, y0, x1, y1 in cut(rect, keepout)]
            continue
        if keyword == "LAYER" and section == "obs" and layer == CHIP_LAYER:
            continue
        if keyword in ("POLYGON", "VIA") and section in ("pin", "obs"):
            raise SystemExit(f"no rule for this shape of the abstract: {line.strip()}")
        lines.append(line)
    Path(out).write_text("\n".join(lines) + "\n")


def write_chains(stitched, out):
    """The flow's chain list, as one line for each element in shift order."""
    chains = {}
    order = []
    for line in Path(stitched).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chains[words[1]] = {"ports": words[2:4], "length": int(words[4]), "elements": []}
            order.append(words[1])
        elif words[0] == "cell":
            chains[words[1]]["elements"].append(("flop", words[3].replace("\\", ""), words[4]))
        elif words[0] == "lockup":
            chains[words[1]]["elements"].append(("lockup", words[2], f"{words[3]}>{words[4]}"))
        else:
            raise SystemExit(f"{stitched}: line not read: {line}")
    text = [
        "# Scan chains of cfr_top, hand-off layout",
        "# Shift order from scan_in to scan_out, with scan_en at 1 and test_mode",
        "# set by the TAP's SCAN_MODE instruction. Flops shift on the rising edge",
        "# of their clock. A lockup latch (sg13g2_dllrq_1) stands where a chain",
        "# passes from clk_core to clk_cfg.",
        "# chain <index> <scan_in port> <scan_out port> <flops>",
        "# flop|lockup <index> <position> <instance> <clock, or from>to for a lockup>",
    ]
    for index in sorted(order, key=int):
        chain = chains[index]
        flops = sum(1 for kind, _, _ in chain["elements"] if kind == "flop")
        if flops != chain["length"]:
            raise SystemExit(f"chain {index}: {flops} flops listed, {chain['length']} declared")
        text.append(f"chain {index} {chain['ports'][0]} {chain['ports'][1]} {flops}")
        for position, (kind, name, clock) in enumerate(chain["elements"]):
            text.append(f"{kind} {index} {position} {name} {clock}")
    Path(out).write_text("\n".join(text) + "\n")


def kind_of(name):
    """Kind and corner or mode of a view, from its file name."""
    stem = Path(name).stem
    suffix = Path(name).suffix.lstrip(".")
    kinds = {"gds": "gds", "lef": "lef", "lib": "liberty", "spef": "spef", "sdc": "sdc", "v": "netlist", "txt": "scan"}
    kind = kinds.get(suffix)
    if kind is None:
        raise SystemExit(f"no kind for {name}")
    detail = stem.removeprefix("cfr_top").lstrip("_") or "all"
    if kind == "netlist":
        detail = "supplies" if detail == "pg" else "all"
    if kind == "scan":
        detail = "all"
    if kind in ("liberty", "sdc"):
        if "_" not in detail:
            raise SystemExit(f"{name}: no mode and corner in the name")
        mode, corner = detail.rsplit("_", 1)
        detail = f"{mode}@{corner}"
    return kind, detail


def write_manifest(folder, out):
    rows = []
    for path in sorted(Path(folder).iterdir()):
        if not path.is_file() or path.name == Path(out).name:
            continue
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        kind, detail = kind_of(path.name)
        rows.append(f"{path.name} {kind} {detail} {digest}")
    header = ["# Hand-off views of cfr_top: file, kind, corner or mode (mode@corner for", "# timing models and constraints), SHA-256"]
    Path(out).write_text("\n".join(header + rows) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef")
    lef.add_argument("raw")
    lef.add_argument("def_file")
    lef.add_argument("out")
    chains = commands.add_parser("chains")
    chains.add_argument("stitched")
    chains.add_argument("out")
    manifest = commands.add_parser("manifest")
    manifest.add_argument("folder")
    manifest.add_argument("out")
    args = parser.parse_args()
    if args.command == "lef":
        finish_lef(args.raw, args.def_file, args.out)
    elif args.command == "chains":
        write_chains(args.stitched, args.out)
    else:
        write_manifest(args.folder, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
