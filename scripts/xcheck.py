#!/usr/bin/env python3
"""Four-state run from power-up, in which no control output may be unknown once the resets have acted."""

import argparse
import json
import os
import subprocess
import sys
import time

CORE_PERIOD_NS = 8.138
TCK_PERIOD_NS = 40.0
IDCODE = 0x1CF00001
BLOCK_ID = 0x43465201

# Outputs that must be known in every sampled cycle, and data outputs that
# must be known whenever their valid is high
CONTROL_OUTPUTS = [
    "m_axis_b0_tvalid", "m_axis_b1_tvalid",
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp",
    "s_axil_arready", "s_axil_rvalid", "s_axil_rresp",
    "tdo", "scan_out",
]
QUALIFIED_OUTPUTS = [
    ("m_axis_b0_tdata", "m_axis_b0_tvalid"),
    ("m_axis_b1_tdata", "m_axis_b1_tvalid"),
    ("s_axil_rdata", "s_axil_rvalid"),
]

BENCH = r"""`timescale 1ns/1ps

module xcheck_tb;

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

  // Clocks, with clk_cfg divided by two from clk_core and rising with it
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

  // Sampling
  bit checking = 1'b0;
  int samples = 0;
  int failures = 0;
  int valid_cycles [2] = '{0, 0};

  task automatic report(input string name, input logic [31:0] value);
    failures++;
    if (failures <= 40)
      $display("UNKNOWN %0.3f %s %b", $realtime, name, value);
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      samples++;
@CHECKS@
      if (m_axis_b0_tvalid === 1'b1)
        valid_cycles[0]++;
      if (m_axis_b1_tvalid === 1'b1)
        valid_cycles[1]++;
    end
  end

  always @(posedge tck) begin
    if (checking && $isunknown(tdo))
      report("tdo at the rising edge of tck", 32'(tdo));
  end

@FORCE@
  // Band traffic, one sample a tick with an offset of one cycle on band 1
  bit traffic = 1'b0;
  int phase = 0;

  always @(negedge clk_core) begin
    phase <= phase + 1;
    s_axis_b0_tvalid <= traffic && phase % 2 == 0;
    s_axis_b1_tvalid <= traffic && phase % 2 == 1;
    s_axis_b0_tdata <= $urandom;
    s_axis_b1_tdata <= $urandom;
  end

  // Register port
  int errors = 0;

  task automatic expect_that(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("WRONG %0.3f %s", $realtime, message);
    end
  endtask

  // Inputs change 1 ns after a rising edge of clk_cfg; outputs are sampled
  // 6 ns after it, between two edges of clk_core.
  task automatic cfg_cycle();
    @(posedge clk_cfg);
    #1;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int waited = 0;
    logic address_ready;
    logic data_ready;
    cfg_cycle();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    while (!(address_done && data_done) && waited < 64) begin
      #5;
      address_ready = s_axil_awready;
      data_ready = s_axil_wready;
      cfg_cycle();
      if (address_ready === 1'b1 && !address_done) begin
        address_done = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (data_ready === 1'b1 && !data_done) begin
        data_done = 1'b1;
        s_axil_wvalid = 1'b0;
      end
      waited++;
    end
    response = 2'bxx;
    forever begin
      #5;
      if (s_axil_bvalid === 1'b1 || waited >= 64)
        break;
      cfg_cycle();
      waited++;
    end
    response = s_axil_bresp;
    cfg_cycle();
    expect_that(waited < 64, $sformatf("write to 0x%03h not answered", address));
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
    response = s_axil_rresp;
    cfg_cycle();
    expect_that(waited < 64, $sformatf("read of 0x%03h not answered", address));
  endtask

  task automatic register_traffic(input string label);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(12'h000, data, response);
    expect_that(data === 32'h@BLOCK_ID@ && response === 2'b00,
                $sformatf("%s: ID read 0x%08h, %02b", label, data, response));
    axi_write(12'h00C, 32'h0000_4321, response);
    expect_that(response === 2'b00, $sformatf("%s: THRESHOLD write answered %02b", label, response));
    axi_read(12'h00C, data, response);
    expect_that(data === 32'h0000_4321 && response === 2'b00,
                $sformatf("%s: THRESHOLD read 0x%08h, %02b", label, data, response));
    axi_read(12'h084, data, response);
    axi_read(12'h008, data, response);
@READS@
  endtask

  // TAP
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idcode(input string label);
    logic ignored;
    logic [31:0] value;
    // Test-Logic-Reset, Run-Test/Idle, then Shift-DR with IDCODE selected
    repeat (6) tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int i = 0; i < 32; i++)
      tap_step(i == 31, 1'b0, value[i]);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    expect_that(value === 32'h@IDCODE@, $sformatf("%s: IDCODE read 0x%08h", label, value));
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Sequence
  initial begin
    // Power-up with every reset asserted and the clocks running
    #1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    trst_n = 1'b0;
    core_cycles(@ACTED@);
    checking = 1'b1;
    $display("CHECKING FROM %0.3f", $realtime);
    core_cycles(@RESET_REST@);
    #(@HALF@ * 0.6);
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    trst_n = 1'b1;
    core_cycles(40);
    traffic = 1'b1;
    fork
      tap_idcode("after power-up");
      register_traffic("after power-up");
    join
    core_cycles(400);
    expect_that(valid_cycles[0] > 0 && valid_cycles[1] > 0,
                $sformatf("output stream not started (%0d and %0d valid cycles)", valid_cycles[0], valid_cycles[1]));

    // Core reset alone, in mid-traffic
    #(@HALF@ * 0.4);
    rst_core_n = 1'b0;
    core_cycles(12);
    #(@HALF@ * 0.3);
    rst_core_n = 1'b1;
    register_traffic("after rst_core_n");
    core_cycles(200);

    // Register reset alone
    #(@HALF@ * 0.7);
    rst_cfg_n = 1'b0;
    core_cycles(12);
    #(@HALF@ * 0.2);
    rst_cfg_n = 1'b1;
    register_traffic("after rst_cfg_n");
    core_cycles(100);

    // TAP reset alone
    @(negedge tck);
    #7.1;
    trst_n = 1'b0;
    #(@TCK_HALF@ * 3);
    trst_n = 1'b1;
    tap_idcode("after trst_n");
    core_cycles(100);

    $display("SAMPLES %0d", samples);
    $display("VALID %0d %0d", valid_cycles[0], valid_cycles[1]);
    $display("UNKNOWN COUNT %0d", failures);
    $display("WRONG COUNT %0d", errors);
    $display("XCHECK DONE");
    $finish;
  end

  initial begin
    #2000000;
    $display("WATCHDOG");
    $finish;
  end

endmodule
"""


def checks_block():
    lines = []
    for name in CONTROL_OUTPUTS:
        lines.append("      if ($isunknown(%s))" % name)
        lines.append('        report("%s", 32\'(%s));' % (name, name))
    for data, valid in QUALIFIED_OUTPUTS:
        lines.append("      if (%s === 1'b1 && $isunknown(%s))" % (valid, data))
        lines.append('        report("%s while %s", %s);' % (data, valid, data))
    return "\n".join(lines)


def force_block(signal, at_ns):
    if not signal:
        return ""
    return ("  // Unknown forced for the check's own test\n"
            "  initial begin\n"
            "    #(%.3f);\n"
            "    force dut.%s = 'x;\n"
            "    #(%.3f);\n"
            "    release dut.%s;\n"
            "  end\n" % (at_ns, signal, 4 * CORE_PERIOD_NS, signal))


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
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--rtl", metavar="DESIGN_JSON", help="simulate the RTL listed in this design description")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--simulate", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--acted", type=int, default=8,
                        help="core cycles after power-up from which every control output must be known")
    parser.add_argument("--force-x", metavar="SIGNAL", help="force SIGNAL of the design unknown for four cycles")
    parser.add_argument("--force-at-ns", type=float, default=3000.0)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--read-expect", action="append", default=[], metavar="ADDRESS=VALUE",
                        help="a register that must read this value after power-up and after each reset")
    args = parser.parse_args()

    reads = []
    for item in args.read_expect:
        try:
            address, value = (int(part, 0) for part in item.split("="))
        except ValueError:
            print("xcheck: FAIL, --read-expect %r is not ADDRESS=VALUE" % item)
            return 1
        reads.append("    axi_read(12'h%03X, data, response);\n"
                     "    expect_that(data === 32'h%08X && response === 2'b00,\n"
                     "                $sformatf(\"%%s: read of 0x%03X gave 0x%%08h, %%02b, expected 0x%08X\", label, data, response));"
                     % (address, value, address, value))

    if reads:
        print("xcheck: read after power-up and each reset, and expected: %s" % ", ".join(args.read_expect))
    os.makedirs(args.out, exist_ok=True)
    if args.rtl:
        with open(args.rtl) as handle:
            design = json.load(handle)
        # Paths are relative to the description's folder, or to the project's root
        # for a description written into the build folder
        here = os.path.dirname(os.path.abspath(args.rtl))
        sources = [os.path.join(here, path) if os.path.isfile(os.path.join(here, path)) else os.path.abspath(path)
                   for path in design["files"]]
    else:
        sources = [args.netlist]
    for path in sources + args.models:
        if not os.path.isfile(path):
            print("xcheck: FAIL, %s not found" % path)
            return 1

    # The core reset must last at least four register cycles
    reset_cycles = 16
    if not 0 < args.acted < reset_cycles:
        print("xcheck: FAIL, --acted must lie within the %d reset cycles" % reset_cycles)
        return 1
    bench_text = BENCH
    for key, value in (("@HALF@", "%.4f" % (CORE_PERIOD_NS / 2)), ("@TCK_HALF@", "%.1f" % (TCK_PERIOD_NS / 2)),
                       ("@CHECKS@", checks_block()), ("@FORCE@", force_block(args.force_x, args.force_at_ns)),
                       ("@ACTED@", str(args.acted)), ("@RESET_REST@", str(reset_cycles - args.acted)),
                       ("@IDCODE@", "%08X" % IDCODE), ("@BLOCK_ID@", "%08X" % BLOCK_ID),
                       ("@READS@", "\n".join(reads))):
        bench_text = bench_text.replace(key, value)
    bench = os.path.abspath(os.path.join(args.out, "xcheck_tb.sv"))
    with open(bench, "w") as handle:
        handle.write(bench_text)
    files = os.path.abspath(os.path.join(args.out, "files.f"))
    with open(files, "w") as handle:
        for path in [bench] + sources + args.models:
            handle.write(os.path.abspath(path) + "\n")

    log = os.path.join(args.out, "simulation.log")
    status, seconds = run_simulation(args.simulate, files, "xcheck_tb", log, args.timeout)
    what = "the RTL" if args.rtl else os.path.basename(args.netlist)
    print("xcheck: %s simulated in %.0f s" % (what, seconds))
    if status != 0:
        print("xcheck: FAIL, the simulator ended with %s (%s)" % (status, log))
        return 1

    results = {}
    unknown = []
    wrong = []
    with open(log, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if line.startswith("UNKNOWN COUNT "):
                results["unknown"] = int(words[2])
            elif line.startswith("WRONG COUNT "):
                results["wrong"] = int(words[2])
            elif line.startswith("UNKNOWN "):
                unknown.append(line.strip())
            elif line.startswith("WRONG "):
                wrong.append(line.strip())
            elif line.startswith("SAMPLES "):
                results["samples"] = int(words[1])
            elif line.startswith("VALID "):
                results["valid"] = (int(words[1]), int(words[2]))
            elif line.startswith("CHECKING FROM "):
                results["from"] = float(words[2])
            elif line.strip() == "XCHECK DONE":
                results["done"] = True
            elif line.strip() == "WATCHDOG":
                results["watchdog"] = True
    missing = [key for key in ("unknown", "wrong", "samples", "valid", "from", "done") if key not in results]
    if missing or "watchdog" in results:
        print("xcheck: FAIL, the run did not finish (%s missing from %s)" % (", ".join(missing) or "watchdog", log))
        return 1

    print("xcheck: %d core cycles sampled from %.1f ns, output stream valid in %d and %d of them"
          % (results["samples"], results["from"], results["valid"][0], results["valid"][1]))
    for line in unknown[:20]:
        print("xcheck: " + line)
    for line in wrong[:20]:
        print("xcheck: " + line)
    if results["samples"] < 1000:
        print("xcheck: FAIL, only %d cycles sampled" % results["samples"])
        return 1
    if results["unknown"] or results["wrong"]:
        print("xcheck: FAIL, %d unknown samples, %d wrong transfers" % (results["unknown"], results["wrong"]))
        return 1
    print("xcheck: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
