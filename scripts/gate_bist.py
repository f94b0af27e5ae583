#!/usr/bin/env python3
"""March C- BIST through the TAP on a netlist, with the kit's cell and SRAM models."""

import argparse
import os
import re
import subprocess
import sys
import time

CORE_PERIOD_NS = 8.138
TCK_PERIOD_NS = 40.0
BIST_START = "0011"
BIST_STATUS = "0100"
STATUS_BITS = 20

# Run length of the specification (about 5,200 core cycles), with margin
RUN_CYCLES_MIN = 4800
RUN_CYCLES_MAX = 6000
# A TAP read during the run starts here, after the first read of ones
# (element 3, from cycle 1,536 on), so that a stuck bit of either value has
# already failed a compare
MID_RUN_CYCLES = 2500

# Fail bits of BIST_STATUS, in the macro order of the interface
MACRO_BITS = [
    (r"u_skew\[0\]\.u_ram\.", 4),
    (r"u_skew\[1\]\.u_ram\.", 5),
    (r"u_delay\[0\]\.u_ram_i\.", 6),
    (r"u_delay\[0\]\.u_ram_q\.", 7),
    (r"u_delay\[1\]\.u_ram_i\.", 8),
    (r"u_delay\[1\]\.u_ram_q\.", 9),
]
SLOT_BIT = 10

BENCH = r"""`timescale 1ns/1ps

module gate_bist_tb;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic tck = 1'b0;
  logic rst_core_n = 1'bx;
  logic rst_cfg_n = 1'bx;
  logic trst_n = 1'bx;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic [31:0] s_axis_b0_tdata = '0;
  logic s_axis_b0_tvalid = 1'b0;
  logic [31:0] s_axis_b1_tdata = '0;
  logic s_axis_b1_tvalid = 1'b0;
  logic [31:0] m_axis_b0_tdata;
  logic m_axis_b0_tvalid;
  logic [31:0] m_axis_b1_tdata;
  logic m_axis_b1_tvalid;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = 4'hF;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b1;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  cfr_top dut (.*);

  always #(@HALF@) clk_core = ~clk_core;

  always @(posedge clk_core)
    clk_cfg <= ~clk_cfg;

  // tck is asynchronous, so its edges are kept off those of the core clocks
  initial begin
    #13.3;
    forever begin
      #(@TCK_HALF@) tck = 1'b1;
      #(@TCK_HALF@) tck = 1'b0;
    end
  end

  int cycle = 0;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // Operations at the BIST ports of every macro
@COUNTERS@
@FAULT@
  // Register port, inputs 1 ns after a rising edge of clk_cfg, outputs sampled 6 ns after it
  task automatic cfg_cycle();
    @(posedge clk_cfg);
    #1;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    logic ready;
    cfg_cycle();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    forever begin
      #5;
      ready = s_axil_arready;
      cfg_cycle();
      waited++;
      if (ready === 1'b1 || waited >= 64)
        break;
    end
    s_axil_arvalid = 1'b0;
    forever begin
      #5;
      if (s_axil_rvalid === 1'b1 || waited >= 64)
        break;
      cfg_cycle();
      waited++;
    end
    data = s_axil_rdata;
    response = waited < 64 ? s_axil_rresp : 2'bxx;
    cfg_cycle();
  endtask

  // TAP
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic ignored;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i], ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  task automatic tap_status(output logic [@STATUS_MSB@:0] value);
    logic ignored;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int i = 0; i <= @STATUS_MSB@; i++)
      tap_step(i == @STATUS_MSB@, 1'b0, value[i]);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0] response;
    logic [@STATUS_MSB@:0] status;
    int started;
    int waited;
    logic ignored;

    // Power-up and reset
    #1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    trst_n = 1'b0;
    repeat (16) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    trst_n = 1'b1;
    repeat (40) @(negedge clk_core);

    // The engine is disabled after reset and goes idle
    waited = 0;
    do begin
      axi_read(12'h008, data, response);
      waited++;
    end while (data[0] !== 1'b1 && waited < 100);
    $display("STATUS BEFORE %08h %02b", data, response);

    // BIST_START, then Run-Test/Idle
    repeat (6) tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_instruction(4'b@BIST_START@);
    waited = 0;
    do begin
      axi_read(12'h008, data, response);
      waited++;
    end while (data[2] !== 1'b1 && waited < 50);
    started = cycle;
    $display("STATUS DURING %08h %02b", data, response);
    axi_read(12'h084, data, response);
    $display("BIST_STATUS DURING %08h %02b", data, response);

    // Over the TAP halfway through the run, when a stuck bit has already
    // failed a read: running alone, the fail bits held back until done
    tap_instruction(4'b@BIST_STATUS@);
    while (cycle - started < @MID_RUN@)
      @(negedge clk_core);
    tap_status(status);
    $display("TAP DURING %b", status);

    // Done over the TAP
    do begin
      tap_status(status);
    end while (status[0] !== 1'b1 && cycle - started < 12000);
    $display("RUN CYCLES %0d", cycle - started);
    $display("TAP STATUS %b", status);
    axi_read(12'h084, data, response);
    $display("BIST_STATUS AFTER %08h %02b", data, response);
    axi_read(12'h008, data, response);
    $display("STATUS AFTER %08h %02b", data, response);
@REPORT@
    $display("BIST DONE");
    $finish;
  end

  initial begin
    #1000000;
    $display("WATCHDOG");
    $finish;
  end

endmodule
"""


def read_macros(path):
    """SRAM macro instances of a flat netlist, as (instance, cell)."""
    macros = []
    pattern = re.compile(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                name = match.group(2)
                macros.append((name[1:] if name.startswith("\\") else name, match.group(1)))
    return macros


def status_bit(instance):
    for pattern, bit in MACRO_BITS:
        if re.match(pattern, instance):
            return bit
    slot = re.match(r"u_slot\[(\d+)\]\.u_ram\.", instance)
    if slot:
        return SLOT_BIT + int(slot.group(1))
    return None


def macro_ports(cell):
    """Ports of a macro and its word count, from the kit's cell name."""
    match = re.match(r"RM_IHPSG13_(1P|2P)_(\d+)x(\d+)_", cell)
    ports = ["A"] if match.group(1) == "1P" else ["A", "B"]
    return ports, int(match.group(2))


def counters_block(macros):
    lines = []
    for index, (instance, cell) in enumerate(macros):
        reference = "dut.\\%s " % instance
        for port in macro_ports(cell)[0]:
            stem = "%s.%s_BIST_" % (reference, port)
            lines.append("  int writes_%d_%s = 0;" % (index, port))
            lines.append("  int reads_%d_%s = 0;" % (index, port))
            lines.append("  always @(posedge clk_core) begin")
            lines.append("    if (%sEN === 1'b1 && %sMEN === 1'b1 && %sWEN === 1'b1)" % (stem, stem, stem))
            lines.append("      writes_%d_%s++;" % (index, port))
            lines.append("    if (%sEN === 1'b1 && %sMEN === 1'b1 && %sREN === 1'b1)" % (stem, stem, stem))
            lines.append("      reads_%d_%s++;" % (index, port))
            lines.append("  end")
    return "\n".join(lines)


def report_block(macros):
    lines = []
    for index, (instance, cell) in enumerate(macros):
        for port in macro_ports(cell)[0]:
            lines.append('    $display("MACRO %d %s %%0d %%0d %%b", writes_%d_%s, reads_%d_%s, dut.\\%s .%s_BIST_EN);'
                         % (index, port, index, port, index, port, instance, port))
    return "\n".join(lines)


def fault_block(stuck):
    if not stuck:
        return ""
    instance, pin, value = stuck
    return ("  // Stuck read bit for the check's own test\n"
            "  initial force dut.\\%s .%s = 1'b%d;\n" % (instance, pin, value))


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--simulate", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--stuck", metavar="INSTANCE:PIN:VALUE",
                        help="hold one macro output bit, such as 'u_slot[2].u_ram.u_macro:A_DOUT[5]:0'")
    parser.add_argument("--fault-expected", action="store_true",
                        help="with --stuck: pass only if the run reports that macro, and only its fail bit, at the end")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for path in [args.netlist] + args.models:
        if not os.path.isfile(path):
            print("gate BIST: FAIL, %s not found" % path)
            return 1

    macros = read_macros(args.netlist)
    bits = {}
    for instance, cell in macros:
        bit = status_bit(instance)
        if bit is None or bit >= STATUS_BITS or bit in bits.values():
            print("gate BIST: FAIL, macro %s has no fail bit of its own" % instance)
            return 1
        bits[instance] = bit
    if not macros:
        print("gate BIST: FAIL, no SRAM macro in %s" % args.netlist)
        return 1
    stuck = None
    if args.stuck:
        instance, pin, value = args.stuck.rsplit(":", 2)
        if instance not in bits:
            print("gate BIST: FAIL, %s is not a macro of the netlist" % instance)
            return 1
        stuck = (instance, pin, int(value))
    if args.fault_expected and not stuck:
        print("gate BIST: FAIL, --fault-expected needs --stuck")
        return 1

    bench_text = BENCH
    for key, value in (("@HALF@", "%.4f" % (CORE_PERIOD_NS / 2)), ("@TCK_HALF@", "%.1f" % (TCK_PERIOD_NS / 2)),
                       ("@COUNTERS@", counters_block(macros)), ("@REPORT@", report_block(macros)),
                       ("@FAULT@", fault_block(stuck)), ("@STATUS_MSB@", str(STATUS_BITS - 1)),
                       ("@BIST_START@", BIST_START), ("@BIST_STATUS@", BIST_STATUS),
                       ("@MID_RUN@", str(MID_RUN_CYCLES))):
        bench_text = bench_text.replace(key, value)
    bench = os.path.abspath(os.path.join(args.out, "gate_bist_tb.sv"))
    with open(bench, "w") as handle:
        handle.write(bench_text)
    files = os.path.abspath(os.path.join(args.out, "files.f"))
    with open(files, "w") as handle:
        for path in [bench, args.netlist] + args.models:
            handle.write(os.path.abspath(path) + "\n")

    log = os.path.join(args.out, "simulation.log")
    status, seconds = run_simulation(args.simulate, files, "gate_bist_tb", log, args.timeout)
    print("gate BIST: %s with %d macros simulated in %.0f s" % (os.path.basename(args.netlist), len(macros), seconds))
    if status != 0:
        print("gate BIST: FAIL, the simulator ended with %s (%s)" % (status, log))
        return 1

    # Results
    values = {}
    counts = {}
    done = False
    with open(log, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if line.startswith("MACRO ") and len(words) == 6:
                counts[(int(words[1]), words[2])] = (int(words[3]), int(words[4]), words[5])
            elif line.startswith("TAP STATUS ") and len(words) == 3:
                values["tap"] = words[2][::-1]
            elif line.startswith("TAP DURING ") and len(words) == 3:
                values["tap during"] = words[2][::-1]
            elif line.startswith("RUN CYCLES ") and len(words) == 3:
                values["cycles"] = int(words[2])
            elif len(words) == 4 and " ".join(words[:2]) in ("STATUS BEFORE", "STATUS DURING", "STATUS AFTER",
                                                              "BIST_STATUS DURING", "BIST_STATUS AFTER"):
                values[" ".join(words[:2])] = (words[2], words[3])
            elif line.strip() == "BIST DONE":
                done = True
    expected_counts = [(index, port) for index, (_, cell) in enumerate(macros) for port in macro_ports(cell)[0]]
    missing = [key for key in ("tap", "tap during", "cycles", "STATUS BEFORE", "STATUS DURING", "STATUS AFTER",
                               "BIST_STATUS DURING", "BIST_STATUS AFTER") if key not in values]
    missing += ["MACRO %d %s" % key for key in expected_counts if key not in counts]
    if not done or missing:
        print("gate BIST: FAIL, the run did not finish (%s missing from %s)" % (", ".join(missing[:4]) or "end", log))
        return 1

    failures = []

    def register(key):
        data, response = values[key]
        if response != "00" or not re.fullmatch(r"[0-9a-f]{8}", data):
            failures.append("%s read answered %s with %s" % (key.lower(), response, data))
            return None
        return int(data, 16)

    before = register("STATUS BEFORE")
    if before is not None and not before & 1:
        failures.append("IDLE not set after reset (STATUS 0x%08x)" % before)
    during = register("STATUS DURING")
    if during is not None and not during & 4:
        failures.append("BIST_ACTIVE never seen, so no run started (STATUS 0x%08x)" % during)
    running = register("BIST_STATUS DURING")
    if running is not None and not running & 8:
        failures.append("running not set during the run (BIST_STATUS 0x%05x)" % running)

    # Status over the TAP during the run: running alone; then at the end:
    # done, and with an expected fault the fail bit and that macro's bit
    fields = {0: "done", 1: "fail", 2: "refused", 3: "running"}

    def compare_tap(key, set_bits, label):
        expected = ["0"] * STATUS_BITS
        for bit in set_bits:
            expected[bit] = "1"
        wrong = []
        for bit, value in enumerate(values[key]):
            if value != expected[bit]:
                owner = fields.get(bit) or next((name for name, place in bits.items() if place == bit),
                                                "absent macro")
                wrong.append("bit %d (%s) is %s" % (bit, owner, value))
        if len(values[key]) != STATUS_BITS:
            wrong.append("%d bits read" % len(values[key]))
        if wrong:
            failures.append("BIST_STATUS over the TAP %s: %s" % (label, "; ".join(wrong)))

    final_bits = [0]
    if args.fault_expected:
        final_bits += [1, bits[stuck[0]]]
    compare_tap("tap during", [3], "during the run")
    compare_tap("tap", final_bits, "after the run")
    tap = values["tap"]
    after = register("BIST_STATUS AFTER")
    wanted_after = sum(1 << bit for bit in final_bits)
    if after is not None and after != wanted_after:
        failures.append("BIST_STATUS over the register port is 0x%05x, expected 0x%05x" % (after, wanted_after))
    final = register("STATUS AFTER")
    if final is not None and (final & 4 or not final & 2):
        failures.append("STATUS 0x%08x after the run: BIST_ACTIVE should be clear, TABLE_INVALID set" % final)
    if not RUN_CYCLES_MIN <= values["cycles"] <= RUN_CYCLES_MAX:
        failures.append("the run took about %d core cycles, expected %d to %d"
                        % (values["cycles"], RUN_CYCLES_MIN, RUN_CYCLES_MAX))

    # March C- at every macro port: 5N writes through port A, 5N reads on every port
    for index, (instance, cell) in enumerate(macros):
        ports, words = macro_ports(cell)
        for port in ports:
            writes, reads, enable = counts[(index, port)]
            wanted_writes = 5 * words if port == "A" else 0
            if writes != wanted_writes or reads != 5 * words or enable != "0":
                failures.append("%s port %s: %d BIST writes and %d reads, expected %d and %d, BIST_EN %s at the end"
                                % (instance, port, writes, reads, wanted_writes, 5 * words, enable))

    print("gate BIST: run of about %d core cycles, BIST_STATUS over the TAP %s (bit 0 first)"
          % (values["cycles"], tap))
    for failure in failures:
        print("gate BIST: " + failure)
    if failures:
        print("gate BIST: FAIL")
        return 1
    if args.fault_expected:
        print("gate BIST: the stuck bit %s.%s = %d was reported on bit %d alone, and only once done was set"
              % (stuck[0], stuck[1], stuck[2], bits[stuck[0]]))
    else:
        names = ", ".join("%s (bit %d)" % (instance, bits[instance]) for instance, _ in macros)
        print("gate BIST: every macro passed with all its March C- operations: " + names)
    print("gate BIST: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
