// Every port of cfr_top at every rising edge of each clock, for the comparison of two RTL versions

module cfr_port_dump (
  input logic        clk_core,
  input logic        clk_cfg,
  input logic        rst_core_n,
  input logic        rst_cfg_n,
  input logic [31:0] s_axis_b0_tdata,
  input logic        s_axis_b0_tvalid,
  input logic [31:0] s_axis_b1_tdata,
  input logic        s_axis_b1_tvalid,
  input logic [31:0] m_axis_b0_tdata,
  input logic        m_axis_b0_tvalid,
  input logic [31:0] m_axis_b1_tdata,
  input logic        m_axis_b1_tvalid,
  input logic [11:0] s_axil_awaddr,
  input logic        s_axil_awvalid,
  input logic        s_axil_awready,
  input logic [31:0] s_axil_wdata,
  input logic [3:0]  s_axil_wstrb,
  input logic        s_axil_wvalid,
  input logic        s_axil_wready,
  input logic [1:0]  s_axil_bresp,
  input logic        s_axil_bvalid,
  input logic        s_axil_bready,
  input logic [11:0] s_axil_araddr,
  input logic        s_axil_arvalid,
  input logic        s_axil_arready,
  input logic [31:0] s_axil_rdata,
  input logic [1:0]  s_axil_rresp,
  input logic        s_axil_rvalid,
  input logic        s_axil_rready,
  input logic        tck,
  input logic        tms,
  input logic        tdi,
  input logic        tdo,
  input logic        trst_n,
  input logic        scan_en,
  input logic [7:0]  scan_in,
  input logic [7:0]  scan_out
);

  timeunit 1ps;
  timeprecision 1ps;

  // Column names, in the order of the values on each line
  localparam string COLUMNS = {
    "in:rst_core_n:1 in:rst_cfg_n:1 in:s_axis_b0_tdata:32 in:s_axis_b0_tvalid:1 ",
    "in:s_axis_b1_tdata:32 in:s_axis_b1_tvalid:1 in:s_axil_awaddr:12 in:s_axil_awvalid:1 ",
    "in:s_axil_wdata:32 in:s_axil_wstrb:4 in:s_axil_wvalid:1 in:s_axil_bready:1 ",
    "in:s_axil_araddr:12 in:s_axil_arvalid:1 in:s_axil_rready:1 in:tms:1 in:tdi:1 in:trst_n:1 ",
    "in:scan_en:1 in:scan_in:8 ",
    "out:m_axis_b0_tdata:32 out:m_axis_b0_tvalid:1 out:m_axis_b1_tdata:32 out:m_axis_b1_tvalid:1 ",
    "out:s_axil_awready:1 out:s_axil_wready:1 out:s_axil_bresp:2 out:s_axil_bvalid:1 ",
    "out:s_axil_arready:1 out:s_axil_rdata:32 out:s_axil_rresp:2 out:s_axil_rvalid:1 ",
    "out:tdo:1 out:scan_out:8"
  };

  int descriptor = 0;
  int core_lines = 0;
  int cfg_lines = 0;
  int tck_lines = 0;

  initial begin
    string path;
    if (!$value$plusargs("port_dump=%s", path))
      $fatal(1, "port dump: no +port_dump=FILE");
    descriptor = $fopen(path, "w");
    if (descriptor == 0)
      $fatal(1, "port dump: cannot write %s", path);
    $fwrite(descriptor, "ports %s\n", COLUMNS);
  end

  // The testbench changes its inputs away from the rising edges, so the values
  // read at an edge are settled, and the flops clocked by it have not yet changed.
  function automatic string values();
    return {
      $sformatf("%h %h %h %h %h %h ", rst_core_n, rst_cfg_n,
        s_axis_b0_tdata, s_axis_b0_tvalid, s_axis_b1_tdata, s_axis_b1_tvalid),
      $sformatf("%h %h %h %h %h %h %h %h %h ", s_axil_awaddr, s_axil_awvalid,
        s_axil_wdata, s_axil_wstrb, s_axil_wvalid, s_axil_bready, s_axil_araddr, s_axil_arvalid, s_axil_rready),
      $sformatf("%h %h %h %h %h ", tms, tdi, trst_n, scan_en, scan_in),
      $sformatf("%h %h %h %h ", m_axis_b0_tdata, m_axis_b0_tvalid, m_axis_b1_tdata, m_axis_b1_tvalid),
      $sformatf("%h %h %h %h %h %h %h %h ", s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid,
        s_axil_arready, s_axil_rdata, s_axil_rresp, s_axil_rvalid),
      $sformatf("%h %h", tdo, scan_out)
    };
  endfunction

  // One line an edge
  always @(posedge clk_core) begin
    $fwrite(descriptor, "clk_core %0d %s\n", $time, values());
    core_lines++;
  end

  always @(posedge clk_cfg) begin
    $fwrite(descriptor, "clk_cfg %0d %s\n", $time, values());
    cfg_lines++;
  end

  always @(posedge tck) begin
    $fwrite(descriptor, "tck %0d %s\n", $time, values());
    tck_lines++;
  end

  // The closing line lets the comparison tell a finished dump from a cut one
  final begin
    $fwrite(descriptor, "end clk_core=%0d clk_cfg=%0d tck=%0d\n", core_lines, cfg_lines, tck_lines);
    $fclose(descriptor);
  end

endmodule

bind cfr_top cfr_port_dump u_port_dump (.*);
