#!/usr/bin/env python3
"""Scan shift simulation of every chain of a stitched netlist."""

import argparse
import os
import re
import subprocess
import sys
import time

PERIOD_NS = 40.0
TCK_PERIOD_NS = 40.0
SCAN_MODE = "0010"
PORT_COUNT = 8


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def verilog_name(name):
    return "\\" + name + " "


def read_chains(path):
    """Chains of the stitching report, keyed by scan port."""
    chains = {}
    current = None
    problems = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and len(words) == 5:
                port = int(words[1])
                if port in chains:
                    problems.append("line %d: chain %d listed twice" % (number, port))
                current = {"port": port, "scan_in": words[2], "scan_out": words[3],
                           "length": int(words[4]), "cells": [], "lockups": []}
                chains[port] = current
            elif words[0] == "cell" and len(words) == 5 and current is not None:
                port, position = int(words[1]), int(words[2])
                if port != current["port"] or position != len(current["cells"]):
                    problems.append("line %d: cell %s out of order" % (number, words[3]))
                current["cells"].append((unescape(words[3]), words[4]))
            elif words[0] == "lockup" and len(words) == 5 and current is not None:
                current["lockups"].append((len(current["cells"]), unescape(words[2]), words[3], words[4]))
            else:
                problems.append("line %d: not understood: %s" % (number, line.strip()))

    # Consistency of the report
    for port, chain in sorted(chains.items()):
        if chain["length"] != len(chain["cells"]):
            problems.append("chain %d: length %d, but %d cells listed" % (port, chain["length"], len(chain["cells"])))
        if chain["scan_in"] != "scan_in[%d]" % port or chain["scan_out"] != "scan_out[%d]" % port:
            problems.append("chain %d: ports %s and %s" % (port, chain["scan_in"], chain["scan_out"]))
        changes = [position for position in range(1, len(chain["cells"]))
                   if chain["cells"][position][1] != chain["cells"][position - 1][1]]
        latched = [lockup[0] for lockup in chain["lockups"]]
        if changes != latched:
            problems.append("chain %d: clock changes before cells %s, lockup latches before cells %s"
                            % (port, changes, latched))
    if sorted(chains) != list(range(PORT_COUNT)):
        problems.append("chains on ports %s, expected 0 to %d" % (sorted(chains), PORT_COUNT - 1))
    return chains, problems


def read_instances(path):
    """Cell and pin connections of every instance of a flat netlist."""
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)
    with open(path) as handle:
        text = handle.read()
    for match in pattern.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = match.group(2)
        pins = {key: value.strip().lstrip("\\").strip() for key, value in pin.findall(match.group(3) + ")")}
        instances[name[1:] if name.startswith("\\") else name] = (match.group(1), pins)
    return instances


def build_streams(chains):
    """Bits shifted into every chain, one list a port, and the cycles at which the chains are read."""
    longest = max(chain["length"] for chain in chains.values())

    # Position loads
    # In load k every flop holds bit k of its own position, so that any two
    # flops of a chain differ in at least one load and an exchange shows.
    loads = max(1, (longest - 1).bit_length())
    load_cycles = [(load + 1) * longest for load in range(loads)]
    flush_start = loads * longest

    # Flush pattern
    # 0011 repeated, then a marker of the port number, which no shift of the
    # pattern and no other chain can imitate.
    flush = {}
    for port in chains:
        marker = [1, 1, 1, 0] + [(port >> bit) & 1 for bit in (2, 1, 0)] + [0, 1]
        flush[port] = [0, 0, 1, 1] * 16 + marker
    flush_length = max(len(bits) for bits in flush.values())
    total = flush_start + flush_length + longest

    streams = {}
    for port, chain in chains.items():
        stream = [(cycle // 2) & 1 for cycle in range(total)]
        for load, cycle in enumerate(load_cycles):
            for position in range(chain["length"]):
                stream[cycle - 1 - position] = (position >> load) & 1
        stream[flush_start:flush_start + len(flush[port])] = flush[port]
        stream[flush_start + len(flush[port]):] = [0] * (total - flush_start - len(flush[port]))
        streams[port] = stream
    return streams, load_cycles, flush_start, flush, total


def write_bench(path, chains, stream_file, load_cycles, total):
    ports = sorted(chains)
    lines = []
    add = lines.append
    add("`timescale 1ns/1ps")
    add("")
    add("module scan_flush_tb;")
    add("")
    add("  logic clk_core = 1'b0;")
    add("  logic clk_cfg = 1'b0;")
    add("  logic tck = 1'b0;")
    add("  logic tms = 1'b1;")
    add("  logic tdi = 1'b0;")
    add("  logic tdo;")
    add("  logic trst_n = 1'b0;")
    add("  logic rst_core_n = 1'b0;")
    add("  logic rst_cfg_n = 1'b0;")
    add("  logic scan_en = 1'b0;")
    add("  logic [7:0] scan_in = '0;")
    add("  logic [7:0] scan_out;")
    add("  logic [7:0] stream [0:%d];" % (total - 1))
    add("")
    add("  cfr_top dut (")
    add("    .clk_core(clk_core), .clk_cfg(clk_cfg), .rst_core_n(rst_core_n), .rst_cfg_n(rst_cfg_n),")
    add("    .s_axis_b0_tdata('0), .s_axis_b0_tvalid(1'b0), .s_axis_b1_tdata('0), .s_axis_b1_tvalid(1'b0),")
    add("    .m_axis_b0_tdata(), .m_axis_b0_tvalid(), .m_axis_b1_tdata(), .m_axis_b1_tvalid(),")
    add("    .s_axil_awaddr('0), .s_axil_awvalid(1'b0), .s_axil_awready(), .s_axil_wdata('0), .s_axil_wstrb('0),")
    add("    .s_axil_wvalid(1'b0), .s_axil_wready(), .s_axil_bresp(), .s_axil_bvalid(), .s_axil_bready(1'b1),")
    add("    .s_axil_araddr('0), .s_axil_arvalid(1'b0), .s_axil_arready(), .s_axil_rdata(), .s_axil_rresp(),")
    add("    .s_axil_rvalid(), .s_axil_rready(1'b1),")
    add("    .tck(tck), .tms(tms), .tdi(tdi), .tdo(tdo), .trst_n(trst_n),")
    add("    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)")
    add("  );")
    add("")

    # Chain contents
    for port in ports:
        chain = chains[port]
        add("  logic [%d:0] chain_%d;" % (chain["length"] - 1, port))
        for position, (name, _) in enumerate(chain["cells"]):
            add("  assign chain_%d[%d] = dut.%s.Q;" % (port, position, verilog_name(name)))
        for index, lockup in enumerate(chain["lockups"]):
            add("  wire lockup_%d_%d = dut.%s.Q;" % (port, index, verilog_name(lockup[1])))
    add("")

    add("  task automatic tap_step(input logic tms_value, input logic tdi_value);")
    add("    tms = tms_value;")
    add("    tdi = tdi_value;")
    add("    #(%.3f) tck = 1'b1;" % (TCK_PERIOD_NS / 2))
    add("    #(%.3f) tck = 1'b0;" % (TCK_PERIOD_NS / 2))
    add("  endtask")
    add("")
    add("  task automatic shift_edge();")
    add("    #(%.3f);" % (PERIOD_NS / 4))
    add("    clk_core = 1'b1;")
    add("    clk_cfg = 1'b1;")
    add("    #(%.3f);" % (PERIOD_NS / 2))
    add("    clk_core = 1'b0;")
    add("    clk_cfg = 1'b0;")
    add("    #(%.3f);" % (PERIOD_NS / 4))
    add("  endtask")
    add("")
    add("  logic out_bits [8][0:%d];" % total)
    add("")
    add("  initial begin")
    add('    $readmemb("%s", stream);' % stream_file)
    add("")
    add("    // TAP reset, then SCAN_MODE from Run-Test/Idle")
    add("    repeat (2) tap_step(1'b1, 1'b0);")
    add("    trst_n = 1'b1;")
    add("    repeat (6) tap_step(1'b1, 1'b0);")
    add("    tap_step(1'b0, 1'b0);")
    add("    tap_step(1'b1, 1'b0);")
    add("    tap_step(1'b1, 1'b0);")
    add("    tap_step(1'b0, 1'b0);")
    add("    tap_step(1'b0, 1'b0);")
    for index, bit in enumerate(reversed(SCAN_MODE)):
        add("    tap_step(1'b%d, 1'b%s);" % (1 if index == len(SCAN_MODE) - 1 else 0, bit))
    add("    tap_step(1'b1, 1'b0);")
    add("    tap_step(1'b0, 1'b0);")
    add("    repeat (4) tap_step(1'b0, 1'b0);")
    add("")
    add("    // Resets through the bypass, then released for the shift")
    add("    repeat (2) shift_edge();")
    add("    rst_core_n = 1'b1;")
    add("    rst_cfg_n = 1'b1;")
    add("    scan_en = 1'b1;")
    add("    repeat (2) shift_edge();")
    add("")
    add("    // Shift")
    add("    for (int cycle = 0; cycle <= %d; cycle++) begin" % total)
    add("      for (int port = 0; port < 8; port++)")
    add("        out_bits[port][cycle] = scan_out[port];")
    for load, cycle in enumerate(load_cycles):
        add("      if (cycle == %d) begin" % cycle)
        for port in ports:
            add('        $display("PEEK %d %d %%b", chain_%d);' % (port, load, port))
            for index in range(len(chains[port]["lockups"])):
                add('        $display("LOCKUP %d %d %d %%b", lockup_%d_%d);' % (port, load, index, port, index))
        add("      end")
    add("      if (cycle == %d)" % total)
    add("        break;")
    add("      scan_in = stream[cycle];")
    add("      shift_edge();")
    add("    end")
    add("")
    add("    for (int port = 0; port < 8; port++) begin")
    add('      $write("OUT %0d ", port);')
    add("      for (int cycle = 0; cycle <= %d; cycle++)" % total)
    add('        $write("%b", out_bits[port][cycle]);')
    add('      $write("\\n");')
    add("    end")
    add('    $display("FLUSH DONE");')
    add("    $finish;")
    add("  end")
    add("")
    add("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_simulation(command, files, top, log, timeout):
    command = command.format(files=files, top=top)
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "time-out after %d s" % timeout
    return status, time.time() - start


def read_results(log, chains, loads):
    outputs = {}
    peeks = {}
    lockups = {}
    done = False
    with open(log, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "OUT":
                outputs[int(words[1])] = words[2]
            elif len(words) == 4 and words[0] == "PEEK":
                peeks[(int(words[1]), int(words[2]))] = words[3][::-1]
            elif len(words) == 5 and words[0] == "LOCKUP":
                lockups[(int(words[1]), int(words[2]), int(words[3]))] = words[4]
            elif line.strip() == "FLUSH DONE":
                done = True
    missing = []
    for port, chain in chains.items():
        if port not in outputs:
            missing.append("OUT %d" % port)
        for load in range(loads):
            if len(peeks.get((port, load), "")) != chain["length"]:
                missing.append("PEEK %d %d" % (port, load))
            for index in range(len(chain["lockups"])):
                if (port, load, index) not in lockups:
                    missing.append("LOCKUP %d %d %d" % (port, load, index))
    if not done:
        missing.append("FLUSH DONE")
    return outputs, peeks, lockups, missing


def best_latency(observed, stream, length):
    """Shift of the stream that the output follows most closely, for the diagnosis."""
    best = None
    for latency in range(max(1, length - 64), length + 65):
        matches = sum(1 for cycle in range(latency, len(observed))
                      if cycle - latency < len(stream) and observed[cycle] == str(stream[cycle - latency]))
        compared = len(observed) - latency
        if compared > 0 and (best is None or matches / compared > best[1]):
            best = (latency, matches / compared)
    return best


def check_chain(port, chain, observed, peeks, lockups, stream, load_cycles, flush_start, flush):
    failures = []
    notes = []
    length = chain["length"]

    # Output against the stream, from the first bit that can have crossed the chain
    wrong = [cycle for cycle in range(length, len(observed)) if observed[cycle] != str(stream[cycle - length])]
    if wrong:
        failures.append("chain %d: scan_out differs from the input %d cycles earlier in %d of %d cycles, first at "
                        "cycle %d" % (port, length, len(wrong), len(observed) - length, wrong[0]))
        guess = best_latency(observed, stream, length)
        if guess:
            failures.append("chain %d: the output follows the input best %d cycles later (%.1f%% of cycles)"
                            % (port, guess[0], 100 * guess[1]))
    unknown = observed[length:].count("x") + observed[length:].count("z")
    if unknown:
        failures.append("chain %d: %d unknown scan_out bits after the first %d cycles" % (port, unknown, length))
    pattern = "".join(str(bit) for bit in flush)
    arrival = flush_start + length
    if observed[arrival:arrival + len(pattern)] == pattern:
        notes.append("chain %d: %d cells, flush pattern in at cycle %d and out at cycle %d"
                     % (port, length, flush_start, arrival))
    else:
        failures.append("chain %d: flush pattern not at cycle %d (first seen at %d)"
                        % (port, arrival, observed.find(pattern)))

    # Contents after each position load
    loads = len(load_cycles)
    misplaced = []
    for position, (name, _) in enumerate(chain["cells"]):
        code = 0
        bad = False
        for load in range(loads):
            value = peeks[(port, load)][position]
            if value not in "01":
                bad = True
                break
            code |= int(value) << load
        if bad:
            misplaced.append("%s (position %d) holds an unknown bit" % (name, position))
        elif code != position:
            misplaced.append("%s holds the bits of position %d, listed at %d" % (name, code, position))
    if misplaced:
        failures.append("chain %d: %d cells are not where the chain file puts them: %s"
                        % (port, len(misplaced), "; ".join(misplaced[:6])))

    # Lockup latches, transparent while the clocks are low
    for index, (before, name, _, _) in enumerate(chain["lockups"]):
        for load, cycle in enumerate(load_cycles):
            expected = str(stream[cycle - before])
            if lockups[(port, load, index)] != expected:
                failures.append("chain %d: lockup latch %s holds %s after load %d, expected %s"
                                % (port, name, lockups[(port, load, index)], load, expected))
                break
    return failures, notes


def write_protocol(path, chains, netlist):
    with open(path, "w") as handle:
        handle.write("Scan chains of %s\n\n" % os.path.basename(netlist))
        handle.write("The TAP instruction SCAN_MODE (IR %s) sets test_mode. With scan_en high, clk_core and clk_cfg "
                     "are pulsed together at %.0f MHz, scan_in changes while they are low and scan_out is read "
                     "before each rising edge.\n" % (SCAN_MODE, 1000 / PERIOD_NS))
        handle.write("A bit on scan_in reaches scan_out after as many shift cycles as the chain has cells, since a "
                     "lockup latch adds no cycle.\n\n")
        handle.write("%-6s %-12s %-12s %7s %8s  %s\n" % ("chain", "input", "output", "length", "lockups", "clocks"))
        for port, chain in sorted(chains.items()):
            clocks = []
            for _, clock in chain["cells"]:
                if not clocks or clocks[-1] != clock:
                    clocks.append(clock)
            handle.write("%-6d %-12s %-12s %7d %8d  %s\n" % (port, chain["scan_in"], chain["scan_out"],
                                                             chain["length"], len(chain["lockups"]),
                                                             " > ".join(clocks)))
        handle.write("\nOrder from scan_in, as chain, position, cell, clock:\n")
        for port, chain in sorted(chains.items()):
            lockups = {lockup[0]: lockup for lockup in chain["lockups"]}
            for position, (name, clock) in enumerate(chain["cells"]):
                if position in lockups:
                    handle.write("%d - %s lockup %s to %s\n" % (port, lockups[position][1], lockups[position][2],
                                                                lockups[position][3]))
                handle.write("%d %d %s %s\n" % (port, position, name, clock))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order written by the stitching step")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--simulate", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--out", required=True, help="folder for the bench, the log and the protocol")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for path in [args.netlist, args.chains] + args.models:
        if not os.path.isfile(path):
            print("scan flush: FAIL, %s not found" % path)
            return 1

    chains, problems = read_chains(args.chains)
    instances = read_instances(args.netlist)

    # Hold buffers on a scan path are looked through
    buffered = {pins["X"]: pins["A"] for cell, pins in instances.values()
                if re.match(r"sg13g2_(buf_\d+|dlygate\w+)$", cell) and "A" in pins and "X" in pins}

    def source(net):
        for _ in range(64):
            if net not in buffered:
                break
            net = buffered[net]
        return net

    for port, chain in sorted(chains.items()):
        absent = [name for name, _ in chain["cells"] if name not in instances]
        absent += [lockup[1] for lockup in chain["lockups"] if lockup[1] not in instances]
        if absent:
            problems.append("chain %d: %d cells not in the netlist, such as %s" % (port, len(absent), absent[0]))
            continue

        # Lockup latches in the path
        # Without delays a chain shifts as well without them, so the netlist is read instead.
        for before, name, _, _ in chain["lockups"]:
            latch = instances[name][1]
            previous = instances[chain["cells"][before - 1][0]][1]
            following = instances[chain["cells"][before][0]][1]
            if source(latch.get("D")) != previous.get("Q") or source(following.get("SCD")) != latch.get("Q"):
                problems.append("chain %d: lockup latch %s is not between positions %d and %d"
                                % (port, name, before - 1, before))
    if problems:
        for problem in problems:
            print("scan flush: " + problem)
        print("scan flush: FAIL, the chain file does not describe the netlist")
        return 1

    streams, load_cycles, flush_start, flush, total = build_streams(chains)
    stream_file = os.path.abspath(os.path.join(args.out, "stream.txt"))
    with open(stream_file, "w") as handle:
        for cycle in range(total):
            handle.write("".join(str(streams[port][cycle]) for port in range(PORT_COUNT - 1, -1, -1)) + "\n")
    bench = os.path.abspath(os.path.join(args.out, "scan_flush_tb.sv"))
    write_bench(bench, chains, stream_file, load_cycles, total)
    files = os.path.abspath(os.path.join(args.out, "files.f"))
    with open(files, "w") as handle:
        for path in [bench, args.netlist] + args.models:
            handle.write(os.path.abspath(path) + "\n")

    log = os.path.join(args.out, "simulation.log")
    status, seconds = run_simulation(args.simulate, files, "scan_flush_tb", log, args.timeout)
    print("scan flush: %d chains, %d shift cycles, simulated in %.0f s" % (len(chains), total, seconds))
    if status != 0:
        print("scan flush: FAIL, the simulator ended with %s (%s)" % (status, log))
        return 1

    outputs, peeks, lockups, missing = read_results(log, chains, len(load_cycles))
    if missing:
        print("scan flush: FAIL, %d results missing from %s, such as %s" % (len(missing), log, missing[0]))
        return 1
    failures = []
    for port, chain in sorted(chains.items()):
        if len(outputs[port]) != total + 1:
            failures.append("chain %d: %d output samples, expected %d" % (port, len(outputs[port]), total + 1))
            continue
        chain_failures, notes = check_chain(port, chain, outputs[port], peeks, lockups, streams[port],
                                            load_cycles, flush_start, flush[port])
        failures += chain_failures
        for note in notes:
            print("scan flush: " + note)
    for failure in failures:
        print("scan flush: " + failure)
    if failures:
        print("scan flush: FAIL")
        return 1

    protocol = os.path.join(args.out, "scan_protocol.txt")
    write_protocol(protocol, chains, args.netlist)
    print("scan flush: chain order and lengths written to %s" % protocol)
    print("scan flush: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
