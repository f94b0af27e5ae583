#!/usr/bin/env python3
"""Sequential equivalence of one unit against its copy at a release commit."""

import argparse
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

FORMAL = Path(__file__).resolve().parent
ROOT = FORMAL.parent
SUFFIX = "_rel"
COLUMNS = ("offset", "fill", "reset", "induction", "bmc", "cover")
DEFAULTS = {"offset": 0, "fill": 0, "reset": 2, "induction": 8, "bmc": 24, "cover": 24}
INCLUDES = ["miter_reset.svh", "miter_compare.svh"]
MODELS = "kit_models.sv"
READ_SLANG = "read_slang --std 1800-2017 --ignore-assertions"

# Clock ports and their periods in cycles of the fastest clock. clk_cfg runs at
# half the rate of clk_core, and their rising edges are aligned.
CLOCK_DIVIDERS = {"clk": 1, "clk_core": 1, "tck": 1, "clk_cfg": 2}
ACTIVE_LOW_RESET = re.compile(r"rst_n$")
ACTIVE_HIGH_RESET = re.compile(r"(^|_)(sreset|in_reset)$")


def note(text):
    print(f"unit-equiv: {text}", file=sys.stderr, flush=True)


def unit_row(unit):
    """Settings of the unit from units.tsv, or the defaults for a unit not listed."""
    row = dict(DEFAULTS, parameters={})
    for line in (FORMAL / "units.tsv").read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == unit:
            row.update(zip(COLUMNS, (int(field) for field in fields[1:len(COLUMNS) + 1])))
            for setting in fields[len(COLUMNS) + 1:]:
                name, value = setting.split("=")
                row["parameters"][name] = value
    return row


def release_sources(release, out):
    """Every RTL file of the release, with its modules and package renamed so that
    both copies can be read together."""
    listing = subprocess.run(["git", "ls-tree", "--name-only", release, "rtl/"], cwd=ROOT, check=True,
                             capture_output=True, text=True).stdout.split()
    texts = {}
    for path in listing:
        if path.endswith(".sv"):
            texts[Path(path).name] = subprocess.run(["git", "show", f"{release}:{path}"], cwd=ROOT, check=True,
                                                    capture_output=True, text=True).stdout
    if not texts:
        raise RuntimeError(f"no RTL found at {release}")
    defined = set()
    for text in texts.values():
        defined.update(re.findall(r"^\s*(?:module|package)\s+(\w+)", text, flags=re.M))
    pattern = re.compile(r"\b(" + "|".join(sorted(defined)) + r")\b")
    names = []
    for name, text in sorted(texts.items()):
        target = f"rel_{name}"
        (out / target).write_text(pattern.sub(lambda found: found.group(1) + SUFFIX, text))
        names.append(target)
    return names


def working_sources(replacements, out):
    """The RTL in rtl/, with each given file in place of its namesake."""
    files = {path.name: path for path in sorted((ROOT / "rtl").glob("*.sv"))}
    for path in replacements:
        if not path.is_file():
            raise RuntimeError(f"{path} not found")
        if path.name not in files:
            raise RuntimeError(f"{path.name} replaces no file of rtl/")
        files[path.name] = path
    names = []
    manifest = []
    for name, path in files.items():
        target = f"new_{name}"
        shutil.copyfile(path, out / target)
        names.append(target)
        manifest.append(f"{path.resolve()} sha256 {hashlib.sha256((out / target).read_bytes()).hexdigest()}")
    return names, manifest


def read_command(names, unit, parameters, folder=""):
    """Both copies with the unit of each as a top, flattened by the reader."""
    overrides = "".join(f" -G {name}={value}" for name, value in parameters.items())
    files = " ".join(folder + name for name in names)
    return f"{READ_SLANG} {files} --top {unit}{SUFFIX} --top {unit}{overrides}"


def read_ports(out, names, unit, parameters):
    """Ports of both copies, the macro arrays whose start contents they share, and
    whether either copy holds a latch or a register on a falling edge, which the
    single-clock model cannot express."""
    script = [read_command(names, unit, parameters, "src/"),
              "tee -q -o edges.txt select -list t:$dlatch t:$adlatch t:$dlatchsr r:CLK_POLARITY=0",
              "select x:* w:*.initial_content",
              "write_json -selected ports.json"]
    (out / "ports.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-ql", "ports.log", "ports.ys"], cwd=out, stdout=subprocess.DEVNULL,
                            stderr=subprocess.DEVNULL)
    if result.returncode != 0:
        raise RuntimeError(f"the two copies of {unit} could not be read, see {out / 'ports.log'}")
    modules = json.loads((out / "ports.json").read_text())["modules"]
    ports = {}
    arrays = {}
    for copy, module in (("old", unit + SUFFIX), ("new", unit)):
        if module not in modules:
            raise RuntimeError(f"{module} has no ports")
        entry = modules[module]
        names_by_place = sorted(entry["ports"], key=lambda port: source_place(entry["netnames"][port]))
        ports[copy] = [(port, entry["ports"][port]["direction"], len(entry["ports"][port]["bits"]))
                       for port in names_by_place]
        arrays[copy] = sorted(name for name in entry["netnames"] if name.endswith(".initial_content"))
    edges = (out / "edges.txt").read_text().split()
    return ports, arrays, bool(edges)


def source_place(netname):
    source = netname["attributes"].get("src", "")
    found = re.search(r":(\d+)\.(\d+)", source)
    return (int(found.group(1)), int(found.group(2))) if found else (0, 0)


# A clock gate's test enable may be new in a unit. The miter holds it low, as
# in every mode but scan shift, so the gates follow their functional enables.
TEST_PORTS = {"test_enable"}


def compare_ports(unit, ports):
    old = {name: (direction, width) for name, direction, width in ports["old"]}
    new = {name: (direction, width) for name, direction, width in ports["new"]}
    problems = []
    for name in sorted(set(old) | set(new)):
        if name not in new:
            problems.append(f"{name} only in the release copy")
        elif name not in old:
            if not (name in TEST_PORTS and new[name] == ("input", 1)):
                problems.append(f"{name} only in the new copy")
        elif old[name] != new[name]:
            problems.append(f"{name} is {old[name][0]} of {old[name][1]} bits in the release copy and "
                            f"{new[name][0]} of {new[name][1]} bits in the new one")
    if problems:
        raise RuntimeError(f"the ports of {unit} differ: " + "; ".join(problems))
    if not any(direction == "output" for _, direction, _ in ports["new"]):
        raise RuntimeError(f"{unit} has no output to compare")


def port_kind(name, direction, width):
    if direction != "input":
        return direction
    if width == 1 and name in TEST_PORTS:
        return "test"
    if width == 1 and (name in CLOCK_DIVIDERS or name.startswith("clk")):
        return "clock"
    if width == 1 and ACTIVE_LOW_RESET.search(name):
        return "reset_low"
    if width == 1 and ACTIVE_HIGH_RESET.search(name):
        return "reset_high"
    return "data"


def bit_range(width):
    return f"[{width - 1}:0]" if width > 1 else ""


def clock_signal(divider):
    return "clk" if divider == 1 else f"clk_div{divider}"


def miter_text(unit, release, ports, multiclock, contract, old_names):
    """Miter of the two copies: one reset, shared inputs, every output compared."""
    kinds = [(name, port_kind(name, direction, width), width) for name, direction, width in ports]
    clocks = [name for name, kind, _ in kinds if kind == "clock"]
    multiclock = multiclock or len(clocks) > 1
    for name in clocks:
        if multiclock and name not in CLOCK_DIVIDERS:
            raise RuntimeError(f"no clock model for {name}")
    dividers = sorted({CLOCK_DIVIDERS[name] for name in clocks} | {1})
    data = [(name, width) for name, kind, width in kinds if kind == "data"]
    outputs = [(name, width) for name, kind, width in kinds if kind == "output"]
    if any(kind == "inout" for _, kind, _ in kinds):
        raise RuntimeError(f"{unit} has an inout port")

    free = "free_" if multiclock else ""
    column = max(len(bit_range(width)) for _, _, width in kinds)

    def declare(prefix, width, name):
        return f"{prefix}logic {bit_range(width):<{column}} {name}"

    lines = [f"// {unit} at {release} against the working copy, on the same inputs",
             f"module {unit}_miter #(",
             "  parameter int OFFSET = 0,",
             "  parameter int FILL = 0,",
             "  parameter int RESET = 1",
             ") ("]
    declarations = [] if multiclock else [declare("input  ", 1, "clk")]
    declarations.append(declare("input  ", 1, f"{free}reset_extra"))
    declarations += [declare("input  ", width, f"{free}{name}") for name, width in data]
    lines += [f"  {declaration}," for declaration in declarations]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]

    if multiclock:
        top = max(dividers).bit_length()
        lines += ["  // Clocks from the formal global clock, all low in the first step",
                  "  " + declare("", top, "phase") + f" = {top}'d{(1 << top) - 1};"]
        lines += ["  " + declare("", 1, clock_signal(divider)) + ";" for divider in dividers]
        lines += ["", "  always @($global_clock) begin", f"    phase <= phase + {top}'d1;", "  end", ""]
        lines += [f"  assign {clock_signal(divider)} = !phase[{divider.bit_length() - 1}];" for divider in dividers]
        lines += ["", "  // Inputs change only at rising edges of clk, as if they came from registers",
                  "  " + declare("", 1, "reset_extra") + ";"]
        lines += ["  " + declare("", width, name) + ";" for name, width in data]
        lines += ["", "  always @(posedge clk) begin", "    reset_extra <= free_reset_extra;"]
        lines += [f"    {name} <= free_{name};" for name, _ in data]
        lines += ["  end", ""]

    lines += ["  `include \"miter_reset.svh\"", "", "  // Copies"]
    for name, width in outputs:
        for copy in ("old", "new"):
            lines.append("  " + declare("", width, f"{copy}_{name}") + ";")
    lines.append("")

    width_name = max(len(name) for name, _, _ in kinds)
    for copy, module in (("old", unit + SUFFIX), ("new", unit)):
        lines.append(f"  {module} u_{copy} (")
        connections = []
        for name, kind, _ in kinds:
            if kind == "test" and copy == "old" and name not in old_names:
                continue
            if kind == "clock":
                signal_name = clock_signal(CLOCK_DIVIDERS[name]) if multiclock else "clk"
            elif kind == "reset_low":
                signal_name = "rst_n"
            elif kind == "reset_high":
                signal_name = "!rst_n"
            elif kind == "output":
                signal_name = f"{copy}_{name}"
            elif kind == "test":
                signal_name = "1'b0"
            else:
                signal_name = name
            connections.append(f"    .{name:<{width_name}} ({signal_name})")
        lines.append(",\n".join(connections))
        lines += ["  );", ""]

    total = " + ".join(str(width) for _, width in outputs)
    lines += ["  // Outputs", f"  localparam int WIDTH = {total};", "", "  logic reached;", "",
              "  `include \"miter_compare.svh\"", "",
              "  assign old_outputs = {" + ", ".join(f"old_{name}" for name, _ in outputs) + "};",
              "  assign new_outputs = {" + ", ".join(f"new_{name}" for name, _ in outputs) + "};", ""]

    # An output is compared in every cycle unless the contract says in which
    # cycles the unit's reader takes it (assign compare_NAME = ...)
    rules = (FORMAL / contract).read_text() if contract else ""
    lines += ["  // Cycles in which each output is compared"]
    lines += [f"  logic compare_{name};" for name, _ in outputs]
    lines += [f"  assign compare_{name} = 1'b1;" for name, _ in outputs if f"assign compare_{name} " not in rules]
    lines += ["  assign compared = {" + ", ".join(f"{{{width}{{compare_{name}}}}}" for name, width in outputs) + "};",
              ""]
    if contract:
        lines += [f"  `include \"{contract}\"", ""]
    if not contract or "assign reached" not in (FORMAL / contract).read_text():
        lines += ["  // Some output moves after the reset",
                  "  logic [WIDTH-1:0] first_outputs;",
                  "  logic             first_taken = 1'b0;", "",
                  "  always @(posedge clk) begin",
                  "    if (checking && !first_taken) begin",
                  "      first_outputs <= old_outputs;",
                  "      first_taken <= 1'b1;",
                  "    end",
                  "  end", "",
                  "  assign reached = first_taken && old_outputs != first_outputs;", ""]
    lines += ["endmodule", ""]
    return "\n".join(lines), 2 * max(dividers) if multiclock else 1


def fill_template(template, values):
    text = (FORMAL / template).read_text()
    for key, value in values.items():
        text = text.replace(f"@{key}@", str(value))
    return text


RUNNING = []


def stop_all(number, frame):
    for run in RUNNING:
        run.stop()
    sys.exit(2)


class Run:
    """One tool run in its own process group, with a deadline."""

    def __init__(self, command, cwd, log, limit):
        RUNNING.append(self)
        self.began = time.time()
        self.deadline = self.began + limit
        self.expired = False
        with open(log, "w") as handle:
            self.process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                            start_new_session=True, env=dict(os.environ, TMPDIR="/tmp"))

    def done(self):
        if self.process.poll() is not None:
            return True
        if time.time() > self.deadline:
            self.expired = True
            self.stop()
            return True
        return False

    def wait(self):
        while not self.done():
            time.sleep(1)

    def stop(self):
        if self.process.poll() is None:
            os.killpg(self.process.pid, signal.SIGTERM)
            try:
                self.process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                os.killpg(self.process.pid, signal.SIGKILL)
                self.process.wait()

    def seconds(self):
        return time.time() - self.began


def sby_result(workdir):
    """Status word of a finished sby run and the trace that it names."""
    log = workdir / "logfile.txt"
    status = "ERROR"
    trace = None
    if log.exists():
        for line in log.read_text().splitlines():
            found = re.search(r"\] DONE \((\w+), rc=\d+\)", line)
            if found:
                status = found.group(1)
            found = re.search(r"summary: counterexample trace(?: \[\w+\])?: (\S+)", line)
            if found and trace is None:
                trace = workdir.parent / found.group(1)
    return status, trace


def bmc_steps(workdir):
    """Steps that a running or stopped bounded check has passed: smtbmc names a
    step when it starts on it, so every step below the last one named passed."""
    log = workdir / "logfile.txt"
    steps = re.findall(r"Checking assertions in step (\d+)", log.read_text() if log.exists() else "")
    return max(map(int, steps)) if steps else 0


def dprove_result(log):
    text = log.read_text().lower() if log.exists() else ""
    if "networks are equivalent" in text:
        return "PASS"
    if "networks are not equivalent" in text:
        return "FAIL"
    if "networks are undecided" in text:
        return "UNKNOWN"
    return "ERROR"


def constant_false(path):
    """Every output of a binary AIGER file is the constant 0."""
    if not path.exists():
        return False
    lines = path.read_bytes().split(b"\n")
    fields = lines[0].split()
    latches, outputs = int(fields[3]), int(fields[4])
    return outputs > 0 and all(line.split()[0] == b"0" for line in lines[1 + latches:1 + latches + outputs])


def replay(workdir, model):
    """Replay the equivalence engine's counterexample on the sby model and keep it
    only when the comparison fails there too."""
    steps = [["yosys-witness", "aiw2yw", "cex.aiw", "miter.ywa", "cex.yw"],
             ["yosys-smtbmc", "-s", "yices", "--noprogress", "--yw", "cex.yw", "--dump-vcd", "trace.vcd", str(model)]]
    with open(workdir / "replay.log", "w") as log:
        for command in steps:
            if subprocess.run(command, cwd=workdir, stdout=log, stderr=subprocess.STDOUT).returncode not in (0, 1):
                return None
    text = (workdir / "replay.log").read_text()
    if "Assert failed in" in text and (workdir / "trace.vcd").exists():
        return workdir / "trace.vcd"
    note("the equivalence engine's counterexample did not replay, see " + str(workdir / "replay.log"))
    return None


class Job:
    """Source set and settings shared by every sby run of one unit."""

    def __init__(self, out, names, unit, timeout, jobs, period, script):
        self.out = out
        self.names = names
        self.unit = unit
        self.timeout = timeout
        self.jobs = jobs
        self.period = period
        self.script = script
        self.timing = {}

    def config(self, name, mode, depth, miter, parameters, includes):
        engine = "smtbmc --induction yices" if mode == "prove" else "smtbmc yices"
        files = "\n".join(f"src/{file}" for file in self.names + [miter] + includes)
        chparam = " ".join(f"-set {key} {value}" for key, value in parameters.items())
        text = fill_template("miter.sby.in", {
            "MODE": mode, "ENGINE": engine, "DEPTH": depth, "TIMEOUT": self.timeout,
            "MULTICLOCK": "on" if self.period > 1 else "off", "READ": self.script["read"], "MITER": miter,
            "TOP": Path(miter).stem, "PARAMETERS": chparam, "TIE": self.script["tie"], "FILES": files})
        (self.out / f"{name}.sby").write_text(text)

    def sby(self, name, limit=None):
        return Run(["sby", "-f", f"{name}.sby"], self.out, self.out / f"{name}.log",
                   (limit if limit is not None else self.timeout) + 60)

    def race(self, tag, induction, bmc_depth):
        """k-induction, signal correspondence, a bounded check and a deep bounded
        probe on one miter, at most `jobs` of them at a time and all within one
        time-out. Returns the verdict, or None with the results when nothing
        decided."""
        out = self.out
        deadline = time.time() + self.timeout
        model = out / f"{tag}induction/model"
        labels = {"induction": f"k-induction step (sby prove, smtbmc yices, depth {induction})",
                  "bmc": f"bounded check (sby bmc, smtbmc yices, depth {bmc_depth})",
                  "prefix": f"signal correspondence from step {self.prefix(induction)} on (abc &scorr)",
                  "dprove": "signal correspondence and induction (abc dprove)",
                  "probe": f"bounded probe of steps {induction} to {bmc_depth - 1} (abc bmc3)"}
        # With several clocks or a clock gate a cycle of the slowest clock takes
        # several formal steps, which phase abstraction folds into one frame.
        prefix = f"&get; &scorr -v -G {-(-induction // self.period)}; &put; print_stats; write_aiger reduced.aig"
        if self.period > 1:
            prefix = f"phase -F {self.period}; print_stats; {prefix}"
        scripts = {"prefix": prefix,
                   "dprove": f"dprove -v -F {induction}",
                   "probe": f"bmc3 -S {induction} -F {bmc_depth} -v"}
        results = {}
        traces = {}
        runs = {}
        if bmc_depth <= induction:
            del scripts["probe"]
            results["probe"] = "UNKNOWN"
        waiting = ["induction", "bmc"] + list(scripts)
        try:
            while True:
                time.sleep(1)

                # Start what the job limit allows. The bit-level engines read the
                # model that the induction run writes, so they wait for it.
                prep_log = model / "design_prep.log"
                model_ready = prep_log.exists() and "End of script" in prep_log.read_text()
                if not model_ready and "induction" in results:
                    for name in [name for name in waiting if name in scripts]:
                        results[name] = "ERROR"
                        waiting.remove(name)
                for name in list(waiting):
                    if sum(started not in results for started in runs) >= self.jobs:
                        break
                    if name in scripts and not model_ready:
                        continue
                    waiting.remove(name)
                    left = int(deadline - time.time())
                    if left <= 0:
                        results[name] = "TIMEOUT"
                        self.timing[f"{tag}{name}"] = (results[name], 0)
                        continue
                    if name in scripts:
                        work = out / f"{tag}{name}"
                        work.mkdir()
                        (work / "aiger.ys").write_text(fill_template("aiger.ys.in",
                                                                     {"PREP": model / "design_prep.il"}))
                        subprocess.run(["yosys", "-ql", "aiger.log", "aiger.ys"], cwd=work,
                                       stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
                        script = f"read_aiger miter.aig; fold; strash; print_stats; {scripts[name]}; write_cex -a cex.aiw"
                        runs[name] = Run(["yosys-abc", "-c", script], work, work / f"{name}.log", left)
                    else:
                        runs[name] = self.sby(f"{tag}{name}", left)

                for name, run in runs.items():
                    if name in results or not run.done():
                        continue
                    if name in scripts:
                        work = out / f"{tag}{name}"
                        text = (work / f"{name}.log").read_text()
                        if name == "dprove":
                            results[name] = dprove_result(work / f"{name}.log")
                        elif name == "prefix":
                            results[name] = "PASS" if constant_false(work / "reduced.aig") else "UNKNOWN"
                        else:
                            results[name] = "FAIL" if re.search(r"Output \d+ of miter .* was asserted", text) \
                                else "UNKNOWN"
                        if run.expired:
                            results[name] = "TIMEOUT"
                        if results[name] == "FAIL":
                            traces[name] = replay(work, model / "design_smt2.smt2")
                    else:
                        status, trace = sby_result(out / f"{tag}{name}")
                        log = (out / f"{tag}{name}/logfile.txt")
                        if name == "induction" and status != "TIMEOUT":
                            text = log.read_text() if log.exists() else ""
                            status = "PASS" if "returned pass for induction" in text else "UNKNOWN"
                        results[name] = "TIMEOUT" if run.expired else status
                        if status == "FAIL":
                            traces[name] = trace
                    reached = ""
                    if name == "bmc" and results[name] != "PASS":
                        reached = f", {bmc_steps(out / f'{tag}bmc')} steps clean"
                    self.timing[f"{tag}{name}"] = (results[name] + reached, run.seconds())
                    note(f"{tag}{labels[name]}: {results[name]}{reached}, {run.seconds():.0f} s")

                if results.get("dprove") == "PASS":
                    return "PROVED", results
                if results.get("induction") == "PASS" and self.basecase(tag, induction, bmc_depth, results):
                    return "PROVED", results
                if results.get("prefix") == "PASS" and self.basecase(tag, self.prefix(induction), bmc_depth, results):
                    return "PROVED", results
                for name in ("bmc", "probe", "dprove"):
                    if traces.get(name):
                        return f"FAILED {traces[name]}", results
                if all(name in results for name in labels):
                    return None, results
        finally:
            for name, run in runs.items():
                if name not in results:
                    run.stop()
                    results[name] = "STOPPED"
                    self.timing[f"{tag}{name}"] = ("stopped, another engine decided", run.seconds())

    def prefix(self, induction):
        """First step from which signal correspondence holds, a whole number of periods."""
        return -(-induction // self.period) * self.period

    def basecase(self, tag, depth, bmc_depth, results):
        """The bounded check has passed every step below the induction depth."""
        if results.get("bmc") == "PASS":
            return bmc_depth >= depth
        return bmc_steps(self.out / f"{tag}bmc") >= depth


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--unit", required=True)
    parser.add_argument("--new-rtl", default="", help="files that replace their namesakes in rtl/, space separated")
    parser.add_argument("--release", default="b766f97")
    parser.add_argument("--out", required=True)
    for column in COLUMNS:
        parser.add_argument(f"--{column}", default="")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--jobs", type=int, default=4, help="tool runs at a time")
    args = parser.parse_args()

    unit = args.unit
    row = unit_row(unit)
    for column in COLUMNS:
        if getattr(args, column) != "":
            row[column] = int(getattr(args, column))
    if row["offset"] < 0:
        raise RuntimeError("the offset must not be negative")
    if not 1 <= row["reset"] <= 6:
        raise RuntimeError("the reset must last 1 to 6 cycles")

    out = Path(args.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    source = out / "src"
    source.mkdir(parents=True)

    # Sources: release copy renamed, working copy as it is, the kit's cells as models
    names = release_sources(args.release, source)
    new_names, manifest = working_sources([Path(name) for name in args.new_rtl.split()], source)
    names += new_names
    shutil.copyfile(FORMAL / MODELS, source / MODELS)
    names.append(MODELS)
    manifest.insert(0, f"{args.release}:rtl/")

    # Ports of both copies, which must agree
    ports, arrays, edges = read_ports(out, names, unit, row["parameters"])
    compare_ports(unit, ports)
    if arrays["old"] != arrays["new"]:
        raise RuntimeError(f"the macros sit at {', '.join(arrays['old'])} in the release copy and at "
                           f"{', '.join(arrays['new'])} in the new one")

    contract = f"{unit}_contract.svh"
    if not (FORMAL / contract).exists():
        contract = None
    text, period = miter_text(unit, args.release, ports["new"], edges, contract,
                              {name for name, _, _ in ports["old"]})
    miter = f"{unit}_miter.sv"
    (source / miter).write_text(text)
    includes = list(INCLUDES) + ([contract] if contract else [])
    for name in includes:
        shutil.copyfile(FORMAL / name, source / name)

    # Both copies' macros start from one set of contents
    tie = []
    for array in arrays["new"]:
        place = array[:-len(".initial_content")]
        tie += [f"connect -set u_new.{array} u_old.{array}",
                f"connect -set u_old.{place}.reset_released rst_n",
                f"connect -set u_new.{place}.reset_released rst_n"]
    script = {"read": read_command(names, unit, row["parameters"]), "tie": "\n".join(tie)}

    manifest.append(" ".join(f"{key} {value}" for key, value in row.items() if key != "parameters"))
    manifest.append(f"parameters {row['parameters'] or 'none'}, multiclock {'on' if period > 1 else 'off'}, "
                    f"macros {len(arrays['new'])}")
    (out / "manifest.txt").write_text("\n".join(manifest) + "\n")
    note(f"{unit}: {f'multiclock, {period} steps a period, ' if period > 1 else ''}reset {row['reset']}, "
         f"induction depth {row['induction']}, bmc depth {row['bmc']}, cover depth {row['cover']}, "
         f"time-out {args.timeout} s a run")

    job = Job(out, names, unit, args.timeout, args.jobs, period, script)
    parameters = {"OFFSET": row["offset"], "FILL": row["fill"], "RESET": row["reset"]}
    job.config("cover", "cover", row["cover"], miter, parameters, includes)
    job.config("induction", "prove", row["induction"], miter, parameters, includes)
    job.config("bmc", "bmc", row["bmc"], miter, parameters, includes)
    began = time.time()

    # The environment must reach the comparison and the unit's own event, or
    # every later pass would be empty
    cover = job.sby("cover")
    cover.wait()
    cover_status, _ = sby_result(out / "cover")
    job.timing["cover"] = (cover_status, cover.seconds())
    note(f"cover (sby cover, depth {row['cover']}): {cover_status}, {cover.seconds():.0f} s")
    if cover.expired or cover_status == "TIMEOUT":
        return finish(out, "TIMEOUT of the cover", job, began)
    if cover_status != "PASS":
        raise RuntimeError(f"the miter's cover did not pass ({cover_status}), see {out / 'cover.log'}")

    verdict, results = job.race("", row["induction"], row["bmc"])
    if verdict is None:
        # Nothing decided. A clean bounded check is no proof, so it fails too.
        word = "TIMEOUT" if "TIMEOUT" in results.values() else "UNDECIDED"
        clean = row["bmc"] if results["bmc"] == "PASS" else bmc_steps(out / "bmc")
        verdict = f"{word}, bounded check clean for {clean} of {row['bmc']} steps"

    return finish(out, verdict, job, began)


def finish(out, verdict, job, began):
    lines = [verdict] + [f"{name}: {status}, {seconds:.0f} s" for name, (status, seconds) in job.timing.items()]
    lines.append(f"wall time: {time.time() - began:.0f} s")
    (out / "verdict.txt").write_text("\n".join(lines) + "\n")
    note(f"wall time {time.time() - began:.0f} s, logs in {out}")
    print(verdict, flush=True)
    if verdict == "PROVED":
        return 0
    if verdict.startswith("FAILED"):
        return 1
    if verdict.startswith("TIMEOUT"):
        return 4
    return 3


if __name__ == "__main__":
    signal.signal(signal.SIGTERM, stop_all)
    signal.signal(signal.SIGINT, stop_all)
    try:
        sys.exit(main())
    except (RuntimeError, subprocess.CalledProcessError, OSError) as error:
        note(f"ERROR {error}")
        print("ERROR", flush=True)
        sys.exit(2)
