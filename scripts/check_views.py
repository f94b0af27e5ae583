#!/usr/bin/env python3
"""Checks the hand-off views of the final layout against each other and against the layout."""

import argparse
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

TOP = "cfr_top"
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
MODES = ["func", "scan_shift", "scan_capture", "bist", "tap"]
CHIP_LAYER = "TopMetal2"
LIMIT_NS = 0.010

# Ports whose model timing is held to flat timing. Their clocks and edges
# are those of the mode's own port delays.
PORT_GROUPS = [
    ("band inputs", "input", re.compile(r"s_axis_")),
    ("AXI4-Lite inputs", "input", re.compile(r"s_axil_")),
    ("TAP inputs", "input", re.compile(r"(tms|tdi)$")),
    ("scan inputs", "input", re.compile(r"scan_(in|en)")),
    ("band outputs", "output", re.compile(r"m_axis_")),
    ("AXI4-Lite outputs", "output", re.compile(r"s_axil_")),
    ("TAP outputs", "output", re.compile(r"tdo$")),
    ("scan outputs", "output", re.compile(r"scan_out")),
]


class Failures:
    def __init__(self):
        self.items = []

    def add(self, part, message):
        self.items.append((part, message))
        print(f"FAIL {part}: {message}")


def expected_views():
    names = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}_pg.v", f"{TOP}_scan_chains.txt"]
    for corner in CORNERS:
        names.append(f"{TOP}_{corner}.spef")
        for mode in MODES:
            names += [f"{TOP}_{mode}_{corner}.lib", f"{TOP}_{mode}_{corner}.sdc"]
    return names


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Readers

def read_def_outline(path):
    """Die and keep-out (the placement blockage) of the DEF, in um."""
    units = die = keepout = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif "- PLACEMENT" in line and "RECT" in line:
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                keepout = numbers[:4]
            elif line.startswith("END BLOCKAGES"):
                break
    if units is None or die is None or keepout is None:
        raise ValueError(f"{path}: no units, die area or placement blockage before COMPONENTS")
    return [value / units for value in die], [value / units for value in keepout]


def read_lef(path):
    """SIZE, ORIGIN, pins (direction, use, antenna figures, shapes) and obstruction shapes of the macro."""
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obs": [], "unparsed": []}
    pin = None
    section = None
    layer = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#")[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            keyword = words[0]
            if keyword == "MACRO" or keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE",
                                                 "FOREIGN", "CLASS", "SYMMETRY", "SITE", "LIBRARY"):
                continue
            if keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "gate": 0.0, "diff": 0.0, "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "PORT":
                section = "port"
            elif keyword == "END":
                if section == "port":
                    section = "pin"
                elif section in ("pin", "obs"):
                    section = None
                    pin = None
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "ANTENNAGATEAREA" and pin is not None:
                pin["gate"] += float(words[1])
            elif keyword == "ANTENNADIFFAREA" and pin is not None:
                pin["diff"] += float(words[1])
            elif keyword.startswith("ANTENNA") or keyword in ("SHAPE", "TAPERRULE"):
                continue
            elif keyword == "LAYER" and section in ("port", "obs"):
                layer = words[1]
            elif keyword == "RECT" and section in ("port", "obs"):
                values = [float(value) for value in words[1:] if value != "MASK"]
                shape = (layer, values[-4:])
                (pin["shapes"] if section == "port" else macro["obs"]).append(shape)
            else:
                macro["unparsed"].append(f"line {number}: {line}")
    return macro


def read_liberty_pins(path):
    pins = {}
    text = Path(path).read_text()
    libraries = re.findall(r"^\s*library\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    for match in re.finditer(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)", text, re.M):
        pins[match.group(1)] = match.group(2)
    return libraries, cells, pins


def read_netlist(path):
    """Bit-level ports with directions, and every instance as (cell, name, {pin: net})."""
    text = Path(path).read_text()
    module = re.search(rf"module\s+{TOP}\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not module:
        raise ValueError(f"{path}: no module {TOP}")
    body = module.group(2)
    ports = {}
    for direction, low, high, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in names.replace(",", " ").split():
            if low:
                for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = []
    for cell, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if cell in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections))
        instances.append((cell, name.strip(), pins))
    return ports, instances


def read_cell_antennas(lef_paths):
    """{cell: {pin: (direction, gate area, diff area)}} from the cells' LEF."""
    cells = {}
    for path in lef_paths:
        cell = pin = None
        for raw in Path(path).read_text().splitlines():
            words = raw.strip().rstrip(";").split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                cells[cell] = {}
            elif words[0] == "PIN" and cell:
                pin = words[1]
                cells[cell][pin] = ["", 0.0, 0.0]
            elif words[0] == "DIRECTION" and pin:
                cells[cell][pin][0] = words[1]
            elif words[0] == "ANTENNAGATEAREA" and pin:
                cells[cell][pin][1] += float(words[1])
            elif words[0] == "ANTENNADIFFAREA" and pin:
                cells[cell][pin][2] += float(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


# Checks

def check_files(views, failures):
    for name in expected_views() + ["MANIFEST.txt"]:
        path = views / name
        if not path.is_file() or path.stat().st_size == 0:
            failures.add("files", f"{name} is missing or empty")


def check_manifest(views, failures):
    path = views / "MANIFEST.txt"
    if not path.is_file():
        failures.add("manifest", "no MANIFEST.txt")
        return
    listed = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4 or not re.fullmatch(r"[0-9a-f]{64}", words[3]):
            failures.add("manifest", f"line {number} is not 'file kind corner-or-mode sha256': {line}")
            continue
        listed[words[0]] = words[3]
    for name in expected_views():
        if name not in listed:
            failures.add("manifest", f"{name} is not listed")
    for name, digest in listed.items():
        file = views / name
        if Path(name).name != name or not file.is_file():
            failures.add("manifest", f"{name} is listed but not in the folder")
        elif sha256(file) != digest:
            failures.add("manifest", f"{name}: checksum differs from the manifest")
    for file in sorted(views.iterdir()):
        if file.is_file() and file.name != "MANIFEST.txt" and file.name not in listed:
            failures.add("manifest", f"{file.name} is in the folder but not listed")


def check_pins(views, lef, failures):
    netlist_ports, instances = read_netlist(views / f"{TOP}.v")
    lef_signals = {name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    lef_supplies = {name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    compare(failures, "pins", "LEF", lef_signals, f"{TOP}.v", set(netlist_ports))
    for corner in CORNERS:
        for mode in MODES:
            model = f"{TOP}_{mode}_{corner}.lib"
            if not (views / model).is_file():
                continue
            libraries, cells, pins = read_liberty_pins(views / model)
            if libraries != [Path(model).stem]:
                failures.add("pins", f"{model} holds the library {libraries}, not {Path(model).stem}")
            if cells != [TOP]:
                failures.add("pins", f"{model} holds cells {cells}, not {TOP} alone")
            compare(failures, "pins", "LEF", lef_signals, model, set(pins))
            for name, direction in pins.items():
                if name in netlist_ports and netlist_ports[name] != direction:
                    failures.add("pins", f"{name} is {direction} in {model} and {netlist_ports[name]} in the netlist")
    for name in lef_signals & set(netlist_ports):
        if lef["pins"][name]["direction"].lower() != netlist_ports[name]:
            failures.add("pins", f"{name} is {lef['pins'][name]['direction']} in the LEF and {netlist_ports[name]} in the netlist")
    pg_ports, _ = read_netlist(views / f"{TOP}_pg.v")
    compare(failures, "pins", "LEF", lef_signals | lef_supplies, f"{TOP}_pg.v", set(pg_ports))
    if not lef_supplies:
        failures.add("pins", "the LEF has no supply pins")
    return netlist_ports, instances


def compare(failures, part, first_name, first, second_name, second):
    for name in sorted(first - second)[:10]:
        failures.add(part, f"{name} is in the {first_name} but not in {second_name}")
    for name in sorted(second - first)[:10]:
        failures.add(part, f"{name} is in {second_name} but not in the {first_name}")


def overlaps(rect, area):
    return min(rect[2], area[2]) > max(rect[0], area[0]) and min(rect[3], area[3]) > max(rect[1], area[1])


def check_geometry(lef, die, keepout, failures):
    if lef["unparsed"]:
        for line in lef["unparsed"][:10]:
            failures.add("lef", f"unread line {line}")
    width, height = die[2] - die[0], die[3] - die[1]
    if lef["size"] is None or abs(lef["size"][0] - width) > 1e-3 or abs(lef["size"][1] - height) > 1e-3:
        failures.add("lef", f"SIZE {lef['size']} is not the die, {width:.3f} by {height:.3f} um")
    if abs(lef["origin"][0] + die[0]) > 1e-3 or abs(lef["origin"][1] + die[1]) > 1e-3:
        failures.add("lef", f"ORIGIN {lef['origin']} does not put the die's corner at 0 0")
    shapes = [("OBS", layer, rect) for layer, rect in lef["obs"]]
    for name, pin in lef["pins"].items():
        if not pin["shapes"]:
            failures.add("lef", f"pin {name} has no shape")
        shapes += [(f"pin {name}", layer, rect) for layer, rect in pin["shapes"]]
    for owner, layer, rect in shapes:
        if layer == CHIP_LAYER:
            failures.add("lef", f"{owner} has a shape on {CHIP_LAYER}, which is the chip's: {rect}")
        elif overlaps(rect, keepout):
            failures.add("lef", f"{owner} has a shape on {layer} inside the keep-out: {rect}")
        elif not (die[0] - 1e-3 <= rect[0] and rect[2] <= die[2] + 1e-3 and die[1] - 1e-3 <= rect[1] and rect[3] <= die[3] + 1e-3):
            failures.add("lef", f"{owner} has a shape on {layer} outside the die: {rect}")
    if not lef["obs"]:
        failures.add("lef", "no obstructions over the block")


def check_antennas(lef, ports, instances, cell_lefs, failures):
    """Every pin carries the gate area it drives and the diffusion area that drives it, from the cells' LEF."""
    cells = read_cell_antennas(cell_lefs)
    gate = dict.fromkeys(ports, 0.0)
    diff = dict.fromkeys(ports, 0.0)
    for cell, name, pins in instances:
        for pin, net in pins.items():
            net = net.replace("\\", "").strip()
            if net not in ports or cell not in cells or pin not in cells[cell]:
                continue
            direction, gate_area, diff_area = cells[cell][pin]
            gate[net] += gate_area
            diff[net] += diff_area
    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["direction"] == "INPUT" and pin["gate"] <= 0:
            failures.add("antenna", f"input {name} has no ANTENNAGATEAREA")
        if pin["direction"] == "OUTPUT" and pin["diff"] <= 0:
            failures.add("antenna", f"output {name} has no ANTENNADIFFAREA")
        for label, written, expected in (("ANTENNAGATEAREA", pin["gate"], gate.get(name, 0.0)),
                                          ("ANTENNADIFFAREA", pin["diff"], diff.get(name, 0.0))):
            if abs(written - expected) > max(1e-3, 0.01 * expected):
                failures.add("antenna", f"{name}: {label} {written:.4f} in the LEF, {expected:.4f} from the cells on its net")


MACHINE_PATH = re.compile(r"(?:^|[\s{\"'\[=])(/[A-Za-z0-9_.-]+/|~/|[A-Za-z]:\\)")
FILE_COMMANDS = re.compile(r"(?:^|[\s;\[{])(source|read_sdc|include|open|exec|glob|load|file\s+\w+)\s+(\S+)")


def check_sdc(views, failures):
    machine = [str(Path.cwd()), os.environ.get("HOME", ""), os.environ.get("PDK_ROOT", ""), os.environ.get("FLOW_HOME", "")]
    for corner in CORNERS:
        for mode in MODES:
            name = f"{TOP}_{mode}_{corner}.sdc"
            path = views / name
            if not path.is_file():
                continue
            for number, line in enumerate(path.read_text().splitlines(), 1):
                code = line.split("#")[0] if line.lstrip().startswith("#") else line
                for command, argument in FILE_COMMANDS.findall(code):
                    target = (views / argument.strip("{}\"[]")).resolve()
                    if views.resolve() not in target.parents:
                        failures.add("sdc", f"{name} line {number} reads a file outside the folder: {line.strip()}")
                if MACHINE_PATH.search(line) or "env(" in line or any(part and part in line for part in machine):
                    failures.add("sdc", f"{name} line {number} names a path of this machine: {line.strip()}")
                if "-reference_pin" in line or "at_mean_arrival" in line:
                    failures.add("sdc", f"{name} line {number} leaves a port budget to the tool: {line.strip()}")


def check_chains(views, ports, instances, failures):
    path = views / f"{TOP}_scan_chains.txt"
    if not path.is_file():
        return
    names = {name.lstrip("\\") for _, name, _ in instances}
    declared = {}
    counted = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "chain" and len(words) == 5:
            declared[words[1]] = int(words[4])
            for port in words[2:4]:
                if port not in ports:
                    failures.add("chains", f"line {number}: {port} is no port of the netlist")
        elif words[0] in ("flop", "lockup") and len(words) >= 5:
            counted[words[1]] = counted.get(words[1], 0) + (words[0] == "flop")
            if words[3] not in names:
                failures.add("chains", f"line {number}: {words[3]} is no instance of the netlist")
        else:
            failures.add("chains", f"line {number} is not read: {line}")
    if len(declared) != 8 or counted != declared:
        failures.add("chains", f"chain lengths {counted} do not match the declared {declared}")


# Timing

def timing_ports(ports):
    chosen = []
    for label, direction, pattern in PORT_GROUPS:
        for name, port_direction in sorted(ports.items()):
            if port_direction == direction and pattern.match(name):
                chosen.append((label, name))
    return chosen


def sdc_statements(text):
    """Commands of a written SDC, with continued lines joined."""
    statements = []
    current = ""
    for line in text.splitlines():
        if line.endswith("\\"):
            current += line[:-1] + " "
            continue
        statements.append(current + line)
        current = ""
    if current:
        statements.append(current)
    return statements


def port_delay_edges(statements):
    """{port: {(clock, edge option)}} from the set_input_delay and set_output_delay commands."""
    edges = {}
    for statement in statements:
        if not statement.startswith(("set_input_delay", "set_output_delay")):
            continue
        clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", statement)
        ports = re.findall(r"\[get_ports \{([^}]+)\}\]", statement)
        if not clock or not ports:
            raise ValueError(f"port delay not read: {statement}")
        edge = "-clock_fall" if "-clock_fall" in statement else ""
        for port in ports:
            edges.setdefault(port, set()).add((clock.group(1), edge))
    return edges


def held_ports(statements):
    """Ports that the mode holds by case analysis, which it never times."""
    held = set()
    for statement in statements:
        if statement.startswith("set_case_analysis"):
            held.update(re.findall(r"\[get_ports \{([^}]+)\}\]", statement))
    return held


def zero_port_delays(chosen, directions, edges):
    """The mode's own port delays of the chosen ports, each set to zero."""
    lines = []
    for _, name in chosen:
        command = "set_input_delay" if directions[name] == "input" else "set_output_delay"
        for clock, edge in sorted(edges.get(name, ())):
            lines.append(f"{command} 0 -clock {clock} {edge} -add_delay [get_ports {{{name}}}]".replace("  ", " "))
    return lines


def report_lines(chosen):
    names = " ".join("{" + name + "}" for _, name in chosen)
    return [
        f"foreach port [list {names}] {{",
        "  set object [get_ports $port]",
        "  puts \"SLACK $port [get_property $object slack_max] [get_property $object slack_min]\"",
        "}",
    ]


def run_sta(script, workdir, label, threads):
    path = workdir / f"{label}.tcl"
    path.write_text("\n".join(script + ["exit"]) + "\n")
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(path)],
                            capture_output=True, text=True, timeout=1800)
    (workdir / f"{label}.log").write_text(result.stdout + result.stderr)
    slacks = {}
    for line in result.stdout.splitlines():
        if line.startswith("SLACK "):
            _, name, setup, hold = line.split()
            slacks[name] = (float(setup) if is_number(setup) else None, float(hold) if is_number(hold) else None)
    errors = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("Error")]
    if result.returncode != 0 or errors:
        raise RuntimeError(f"{label}: sta ended with {result.returncode}: {' '.join(errors[:3])}")
    return slacks


def is_number(text):
    try:
        value = float(text)
    except ValueError:
        return False
    return abs(value) < 1e20


def corner_libs(corner, netlist_cells):
    cell_corner, macro_corner = CORNERS[corner]
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
    libs = [platform / "lib" / f"sg13g2_stdcell_{cell_corner}.lib"]
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"
    libs += [kit / f"{macro}_{macro_corner}.lib" for macro in sorted(netlist_cells) if macro.startswith("RM_IHPSG13_")]
    for lib in libs:
        if not lib.is_file():
            raise FileNotFoundError(f"no Liberty {lib}")
    return libs


MODEL_ENVIRONMENT = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_timing_derate", "set_load")


def timing_scripts(views, spef_dir, mode, corner, chosen, ports, netlist_cells, workdir):
    """Flat and model sessions of one mode at one corner, under the same zero port delays."""
    spef = spef_dir / f"{CORNERS[corner][0]}.spef"
    sdc = views / f"{TOP}_{mode}_{corner}.sdc"
    model = views / f"{TOP}_{mode}_{corner}.lib"
    for path in (spef, sdc, model):
        if not path.is_file():
            raise FileNotFoundError(f"no {path}")
    statements = sdc_statements(sdc.read_text())
    edges = port_delay_edges(statements)
    zero = zero_port_delays(chosen, ports, edges)
    label = f"{mode}_{corner}"

    # Flat timing without the port drivers, as the models are written, and
    # with the mode's port delays set to zero on both sides
    flat_sdc = [line for line in statements
                if not line.startswith(("set_driving_cell", "set_input_delay", "set_output_delay"))]
    (workdir / f"flat_{label}.sdc").write_text("\n".join(flat_sdc + zero) + "\n")
    flat = [f"read_liberty {lib}" for lib in corner_libs(corner, netlist_cells)]
    flat += [f"read_verilog {views / f'{TOP}.v'}", f"link_design {TOP}", f"read_spef {spef}",
             f"read_sdc {workdir / f'flat_{label}.sdc'}"]
    flat += report_lines(chosen)

    # The model's own arcs carry no derates, so the chip's are applied, as the constraints set them
    environment = [line for line in statements if line.startswith(MODEL_ENVIRONMENT)]
    (workdir / f"model_{label}.sdc").write_text("\n".join(environment + zero) + "\n")
    boxed = [f"read_liberty {model}", f"read_verilog {workdir / 'model_wrapper.v'}", f"link_design {TOP}_model",
             f"read_sdc {workdir / f'model_{label}.sdc'}"]
    boxed += report_lines(chosen)
    return {"flat": flat, "model": boxed}, edges, held_ports(statements)


def check_timing(views, spef_dir, modes, corners, ports, instances, workdir, jobs, threads, failures):
    chosen = timing_ports(ports)
    netlist_cells = {cell for cell, _, _ in instances}
    wrapper = [f"module {TOP}_model ({', '.join(sorted(bus_names(ports)))});"]
    for name, (direction, width) in sorted(buses(ports).items()):
        wrapper.append(f"  {direction} {f'[{width - 1}:0] ' if width else ''}{name};")
    wrapper.append(f"  {TOP} block ({', '.join(f'.{name}({name})' for name in sorted(bus_names(ports)))});")
    wrapper.append("endmodule")
    (workdir / "model_wrapper.v").write_text("\n".join(wrapper) + "\n")

    # Flat sessions are the slow ones, so they are queued first
    sessions = {}
    delayed = {}
    held = {}
    for mode in modes:
        for corner in corners:
            scripts, edges, constant = timing_scripts(views, spef_dir, mode, corner, chosen, ports, netlist_cells,
                                                      workdir)
            delayed[(mode, corner)] = edges
            held[(mode, corner)] = constant
            for kind, script in scripts.items():
                sessions[(kind, mode, corner)] = script
    order = sorted(sessions, key=lambda key: key[0] != "flat")
    slacks = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(run_sta, sessions[key], workdir, "_".join(key), threads): key for key in order}
        for future in concurrent.futures.as_completed(futures):
            key = futures[future]
            try:
                slacks[key] = future.result()
            except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
                failures.add("timing", f"{key[1]} {key[2]}: {key[0]} timing could not run: {error}")

    worst = {}
    for mode in modes:
        for corner in corners:
            if ("flat", mode, corner) not in slacks or ("model", mode, corner) not in slacks:
                continue
            flat_slacks = slacks[("flat", mode, corner)]
            model_slacks = slacks[("model", mode, corner)]
            compared = 0
            untimed = {}
            for label, name in chosen:
                if name in held[(mode, corner)]:
                    continue
                if name not in flat_slacks or name not in model_slacks:
                    failures.add("timing", f"{mode} {corner}: no slack of {name} reported")
                    continue
                for index, check in enumerate(("setup", "hold")):
                    flat_value = flat_slacks[name][index]
                    model_value = model_slacks[name][index]
                    if flat_value is None and model_value is None:
                        untimed[label] = untimed.get(label, 0) + 1
                        continue
                    if flat_value is None or model_value is None:
                        failures.add("timing", f"{mode} {corner} {check} at {name}: flat {flat_value}, model {model_value}")
                        continue
                    compared += 1
                    difference = model_value - flat_value
                    key = (mode, corner, label, check)
                    if key not in worst or abs(difference) > abs(worst[key][1]):
                        worst[key] = (name, difference)
                    if abs(difference) > LIMIT_NS:
                        failures.add("timing", f"{mode} {corner} {check} at {name}: model {model_value:.4f} ns, "
                                               f"flat {flat_value:.4f} ns of slack, {1000 * difference:+.1f} ps apart")
            # Outputs may be constant in a mode, but an input group with port delays must be timed
            for label, direction, _ in PORT_GROUPS:
                delayed_ports = [name for group, name in chosen if group == label and name in delayed[(mode, corner)]
                                 and name not in held[(mode, corner)]]
                if direction == "input" and delayed_ports and not any(
                        key[:3] == (mode, corner, label) for key in worst):
                    failures.add("timing", f"{mode} {corner}: {label} have port delays but no timed path")
            if compared == 0:
                failures.add("timing", f"{mode} {corner}: no port was timed")
            skipped = ", ".join(f"{label} {count}" for label, count in sorted(untimed.items()))
            constant = " ".join(sorted(held[(mode, corner)] & set(ports)))
            print(f"timing {mode} {corner}: {compared} port checks compared; untimed in both: {skipped or 'none'}; "
                  f"held by case analysis: {constant or 'none'}")
    print("largest model-minus-flat difference of slack (ps), by mode, corner, port group and check:")
    groups = [label for label, _, _ in PORT_GROUPS]
    for (mode, corner, label, check), (name, difference) in sorted(
            worst.items(), key=lambda item: (MODES.index(item[0][0]), list(CORNERS).index(item[0][1]),
                                             groups.index(item[0][2]), item[0][3])):
        print(f"  {mode:12} {corner:4} {label:18} {check:5} {1000 * difference:+7.1f}  {name}")


def buses(ports):
    found = {}
    for name, direction in ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            width = max(found.get(match.group(1), (direction, 0))[1], int(match.group(2)) + 1)
            found[match.group(1)] = (direction, width)
        else:
            found[name] = (direction, 0)
    return found


def bus_names(ports):
    return list(buses(ports))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, default=Path("build/handoff"))
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the final layout's DEF")
    parser.add_argument("--spef-dir", type=Path, required=True, help="sign-off's parasitics of the final layout")
    parser.add_argument("--cell-lef", type=Path, nargs="+", required=True, help="the cells' and macros' LEF")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--jobs", type=int, default=2, help="timing sessions at once")
    parser.add_argument("--threads", type=int, default=3, help="threads of each timing session")
    parser.add_argument("--no-timing", action="store_true", help="leave out the timing comparison; the check then never passes")
    args = parser.parse_args()

    failures = Failures()
    views = args.views
    if not views.is_dir():
        print(f"FAIL files: no folder {views}")
        return 1
    check_files(views, failures)
    check_manifest(views, failures)
    ports, instances = {}, []
    try:
        die, keepout = read_def_outline(args.def_file)
        lef = read_lef(views / f"{TOP}.lef")
        ports, instances = check_pins(views, lef, failures)
        check_geometry(lef, die, keepout, failures)
        check_antennas(lef, ports, instances, args.cell_lef, failures)
    except (OSError, ValueError, KeyError, IndexError) as error:
        failures.add("views", f"could not be read: {error}")
    check_sdc(views, failures)
    check_chains(views, ports, instances, failures)
    if args.no_timing:
        print("timing: not run (--no-timing)")
    elif ports:
        with tempfile.TemporaryDirectory(prefix="check_views_") as scratch:
            try:
                check_timing(views, args.spef_dir, args.modes, args.corners, ports, instances, Path(scratch),
                             args.jobs, args.threads, failures)
            except (OSError, ValueError, RuntimeError, KeyError, subprocess.TimeoutExpired) as error:
                failures.add("timing", f"could not run: {error}")
    else:
        failures.add("timing", "not run, since the netlist's ports could not be read")

    if failures.items:
        parts = sorted({part for part, _ in failures.items})
        print(f"check-views: FAIL, {len(failures.items)} findings in {', '.join(parts)}")
        return 1
    if args.no_timing:
        print("check-views: INCOMPLETE, the timing comparison was not run")
        return 1
    print("check-views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
