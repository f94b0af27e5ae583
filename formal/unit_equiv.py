#!/usr/bin/env python3
"""Sequential equivalence of one unit against its release 1.0 source."""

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
SUFFIX = "_r10"
COLUMNS = ("offset", "fill", "induction", "bmc", "cover")
INCLUDES = ["miter_reset.svh", "miter_compare.svh"]
REGISTERS = {"$adff": "D", "$dff": "D", "$aldff": "D"}


def note(text):
    print(f"unit-equiv: {text}", file=sys.stderr, flush=True)


def unit_row(unit):
    for line in (FORMAL / "units.tsv").read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == unit:
            return dict(zip(COLUMNS, (int(field) for field in fields[1:])))
    raise RuntimeError(f"{unit} is not in formal/units.tsv")


def release_sources(release, unit, out):
    """Release source of the package and the unit, renamed so both copies can be read together."""
    names = []
    for name in ("cfr_pkg", unit):
        text = subprocess.run(["git", "show", f"{release}:rtl/{name}.sv"], check=True, capture_output=True,
                              text=True).stdout
        text = re.sub(r"\bcfr_pkg\b", "cfr_pkg" + SUFFIX, text)
        text, count = re.subn(rf"^(\s*module\s+){unit}\b", rf"\g<1>{unit}{SUFFIX}", text, flags=re.M)
        if name == unit and count != 1:
            raise RuntimeError(f"module {unit} not found in {release}:rtl/{unit}.sv")
        (out / f"{name}{SUFFIX}.sv").write_text(text)
        names.append(f"{name}{SUFFIX}.sv")
    return names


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

    def __init__(self, out, names, unit, timeout, jobs):
        self.out = out
        self.names = names
        self.unit = unit
        self.timeout = timeout
        self.jobs = jobs
        self.timing = {}

    def config(self, name, mode, depth, miter, parameters, expose=""):
        engine = "smtbmc --induction yices" if mode == "prove" else "smtbmc yices"
        files = "\n".join(f"src/{file}" for file in self.names + [miter] + INCLUDES)
        chparam = " ".join(f"-set {key} {value}" for key, value in parameters.items())
        text = fill_template("miter.sby.in", {
            "MODE": mode, "ENGINE": engine, "DEPTH": depth, "TIMEOUT": self.timeout, "SOURCES": " ".join(self.names),
            "EXPOSE": expose, "MITER": miter, "TOP": Path(miter).stem, "PARAMETERS": chparam, "FILES": files})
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
                  "dprove": "signal correspondence and induction (abc dprove)",
                  "probe": f"bounded probe of steps {induction} to {bmc_depth - 1} (abc bmc3)"}
        scripts = {"dprove": f"dprove -v -F {induction}",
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
                for name in ("bmc", "probe", "dprove"):
                    if traces.get(name):
                        return f"FAILED {traces[name]}", results
                if all(name in results for name in ("induction", "bmc", "dprove", "probe")):
                    return None, results
        finally:
            for name, run in runs.items():
                if name not in results:
                    run.stop()
                    results[name] = "STOPPED"
                    self.timing[f"{tag}{name}"] = ("stopped, another engine decided", run.seconds())

    def basecase(self, tag, depth, bmc_depth, results):
        """The bounded check has passed every step below the induction depth."""
        if results.get("bmc") == "PASS":
            return bmc_depth >= depth
        return bmc_steps(self.out / f"{tag}bmc") >= depth


def balance(netlist, module, outputs, cuts, depth):
    """Every path from a tail output back to the cut must cross exactly `depth`
    plain registers and meet no other source, so the tail is its combinational
    function delayed by `depth` cycles."""
    cells = netlist["modules"][module]["cells"]
    ports = netlist["modules"][module]["ports"]
    names = netlist["modules"][module]["netnames"]
    driver = {}
    for cell in cells.values():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    driver[bit] = cell
    cut_bits = {bit for cut in cuts for bit in ports[cut]["bits"]}
    problems = []
    seen = set()
    stack = [(bit, 0) for output in outputs for bit in names[output]["bits"]]
    while stack:
        bit, level = stack.pop()
        if isinstance(bit, str) or (bit, level) in seen:
            continue
        seen.add((bit, level))
        if level > 64:
            problems.append("a loop")
            break
        if bit in cut_bits:
            if level != depth:
                problems.append(f"a path with {level} registers")
            continue
        cell = driver.get(bit)
        if cell is None:
            problems.append("a source other than the cut")
            continue
        if cell["type"] in REGISTERS:
            if cell["type"] == "$aldff" and not all(isinstance(b, str) for b in cell["connections"]["AD"]):
                problems.append("a register with a variable load value")
            stack += [(b, level + 1) for b in cell["connections"][REGISTERS[cell["type"]]]]
        elif cell["type"].startswith("$") and ("dff" in cell["type"] or "latch" in cell["type"]):
            problems.append(f"a {cell['type']} register")
        else:
            stack += [(b, level) for port, direction in cell["port_directions"].items() if direction == "input"
                      for b in cell["connections"][port]]
    return sorted(set(problems))


def tail_lemma(job, index, tail, depths):
    """Combinational equality of the two pipeline tails between a cut and their
    outputs, by enumerating every value of the cut."""
    old, new = job.unit + SUFFIX, job.unit
    work = job.out / f"tail{index}"
    work.mkdir()
    for name in job.names:
        shutil.copyfile(job.out / "src" / name, work / name)
    lines = [f"read_slang --std 1800-2017 --ignore-assertions {' '.join(job.names)}", "proc", "opt_clean"]
    for module in (old, new):
        lines += [f"expose -input {module}/w:{cut}" for cut in tail["cut"]]
        lines += [f"expose {module}/w:{output}" for output in tail["outputs"]]
        kept = " ".join(f"{module}/w:{output} %d" for output in tail["outputs"])
        lines += [f"delete -port {module}/o:* {kept}", "opt_clean"]
    lines += ["write_json tail.json", f"techmap -map {FORMAL / 'transparent.v'}", "opt_clean",
              f"miter -equiv -flatten {old} {new} tail_miter", "hierarchy -top tail_miter",
              "delete -port tail_miter/i:*", "opt_clean", "techmap", "opt_clean", "aigmap",
              "opt_clean", "write_aiger -zinit -map tail.aim tail.aig"]
    (work / "tail.ys").write_text("\n".join(lines) + "\n")
    if subprocess.run(["yosys", "-ql", "tail.log", "tail.ys"], cwd=work, stdout=subprocess.DEVNULL,
                      stderr=subprocess.DEVNULL).returncode != 0:
        return "ERROR", f"yosys failed, see {work / 'tail.log'}"
    netlist = json.loads((work / "tail.json").read_text())
    for module, copy in ((old, "old"), (new, "new")):
        problems = balance(netlist, module, tail["outputs"], tail["cut"], depths[copy])
        if problems:
            return "UNBALANCED", f"{copy} tail has {', '.join(problems)}"
    result = subprocess.run([sys.executable, str(FORMAL / "exhaust.py"), "tail.aig", "--threads", str(job.jobs)], cwd=work,
                            capture_output=True, text=True)
    (work / "exhaust.log").write_text(result.stdout + result.stderr)
    summary = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "no output"
    if result.returncode == 0 and summary.startswith("EQUAL"):
        return "EQUAL", summary
    if result.returncode == 1:
        return "MISMATCH", summary
    return "ERROR", summary


def decompose(job, row, plan):
    """Proof in parts: pipeline tails by enumeration, the rest with the tails cut
    off, and the cycles before the pipelines have filled by a bounded check."""
    depths = plan["tail_depth"]
    if row["offset"] != plan["rest_offset"] + depths["old"] - depths["new"]:
        note(f"the parts add up to an offset of {plan['rest_offset'] + depths['old'] - depths['new']}, "
             f"not {row['offset']}, so they are not used")
        return None
    for index, tail in enumerate(plan["tails"]):
        began = time.time()
        status, detail = tail_lemma(job, index, tail, depths)
        note(f"tail {', '.join(tail['cut'])} -> {', '.join(tail['outputs'])} (registers old {depths['old']}, "
             f"new {depths['new']}): {status}, {detail}, {time.time() - began:.0f} s")
        job.timing[f"tail{index}"] = (status, time.time() - began)
        if status != "EQUAL":
            return None

    unit = job.unit
    rest = f"{unit}_rest_miter.sv"
    shutil.copyfile(FORMAL / rest, job.out / "src" / rest)
    exposed = []
    for module in (unit + SUFFIX, unit):
        exposed += [f"expose {module}/w:{signal}" for signal in plan["rest_observe"]]
        exposed += [f"expose -input {module}/w:{signal}" for signal in plan["rest_inputs"]]
    parameters = {"OFFSET": plan["rest_offset"], "FILL": 0, "CUT": 1}
    job.config("rest_induction", "prove", row["induction"], rest, parameters, "\n".join(exposed))
    job.config("rest_bmc", "bmc", row["bmc"], rest, parameters, "\n".join(exposed))
    verdict, _ = job.race("rest_", row["induction"], row["bmc"])
    if verdict != "PROVED":
        note(f"rest with the tails cut off: {verdict or 'not decided'}")
        return None

    # The cycles before the tails hold computed values. A difference here is one
    # of internal signals, so it sends the unit to the whole miter, which alone
    # can show a difference at the ports.
    startup = job.sby("startup_bmc")
    startup.wait()
    status, _ = sby_result(job.out / "startup_bmc")
    if startup.expired:
        status = "TIMEOUT"
    job.timing["startup_bmc"] = (status, startup.seconds())
    note(f"start-up (sby bmc, depth {plan['startup_depth']}): {status}, {startup.seconds():.0f} s")
    return "PROVED" if status == "PASS" else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--unit", required=True)
    parser.add_argument("--new-rtl", required=True, help="working sources of the unit, space separated")
    parser.add_argument("--new-pkg", required=True)
    parser.add_argument("--release", default="b8932f9")
    parser.add_argument("--out", required=True)
    for column in COLUMNS:
        parser.add_argument(f"--{column}", default="")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--jobs", type=int, default=3, help="tool runs at a time")
    args = parser.parse_args()

    unit = args.unit
    row = unit_row(unit)
    for column in COLUMNS:
        if getattr(args, column) != "":
            row[column] = int(getattr(args, column))
    if row["offset"] < 0:
        raise RuntimeError("the offset must not be negative")
    plans = json.loads((FORMAL / "decompose.json").read_text())

    out = Path(args.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    source = out / "src"
    source.mkdir(parents=True)

    # Sources: release copy renamed, working copy as it is
    names = release_sources(args.release, unit, source)
    manifest = [f"{args.release}:rtl/cfr_pkg.sv {args.release}:rtl/{unit}.sv"]
    for path in [Path(args.new_pkg)] + [Path(name) for name in args.new_rtl.split()]:
        if not path.is_file():
            raise RuntimeError(f"{path} not found")
        target = source / f"new_{path.name}"
        shutil.copyfile(path, target)
        names.append(target.name)
        manifest.append(f"{path.resolve()} sha256 {hashlib.sha256(target.read_bytes()).hexdigest()}")
    miter = f"{unit}_miter.sv"
    for name in [miter] + INCLUDES:
        shutil.copyfile(FORMAL / name, source / name)
    manifest.append(" ".join(f"{key} {value}" for key, value in row.items()))
    (out / "manifest.txt").write_text("\n".join(manifest) + "\n")
    note(f"{unit}: offset {row['offset']}, fill {row['fill']}, induction depth {row['induction']}, "
         f"bmc depth {row['bmc']}, cover depth {row['cover']}, time-out {args.timeout} s a run")

    job = Job(out, names, unit, args.timeout, args.jobs)
    parameters = {"OFFSET": row["offset"], "FILL": row["fill"]}
    job.config("cover", "cover", row["cover"], miter, parameters)
    job.config("induction", "prove", row["induction"], miter, parameters)
    job.config("bmc", "bmc", row["bmc"], miter, parameters)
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

    # Units whose arithmetic defeats SAT are proved in parts first
    verdict = None
    plan = plans.get(unit)
    if plan:
        rest = f"{unit}_rest_miter.sv"
        shutil.copyfile(FORMAL / rest, source / rest)
        observe = [f"expose {module}/w:{signal}" for module in (unit + SUFFIX, unit)
                   for signal in plan["startup_observe"]]
        job.config("startup_bmc", "bmc", plan["startup_depth"], rest,
                   {"OFFSET": row["offset"], "FILL": 0, "CUT": 0}, "\n".join(observe))
        verdict = decompose(job, row, plan)
        if verdict == "PROVED":
            note("proved in parts: pipeline tails, the rest with the tails cut off, and the start-up")

    if verdict is None:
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
