`timescale 1ns/1ps

// Self-checking top-level testbench of cfr_top
module cfr_tb;

  // Timing relations and sizes of the specification
  localparam int L_SIDE = 29;
  localparam int L_GAIN = 6;
  localparam int L_LOOP = 12;
  localparam int SLOT_COUNT = 4;
  localparam logic [31:0] IDCODE = 32'h1CF0_0001;
  localparam logic [31:0] BLOCK_ID = 32'h4346_5201;
  localparam int HALF_BAND [12] = '{-28, 244, -867, 2301, -5651, 20385, 20385, -5651, 2301, -867, 244, -28};

  // Output composite at an accepted peak may exceed T by the rounding of e, r, u and y and by the
  // truncation inside the magnitude CORDIC, a few LSB a band.
  localparam int R1_TOLERANCE = 8;

  // An input sample is at full scale within 0.1 dB of 1.0 (32,768)
  localparam longint FULL_SCALE = 32768;
  localparam longint FULL_SCALE_MINIMUM = 32392;

  // Bench array sizes
  localparam int TICK_MAX = 8192;
  localparam int SAMPLE_MAX = 16384;
  localparam int SETUP_MAX = 1024;
  localparam int PEAK_MAX = 2048;
  localparam int BLOCK_MAX = 4096;
  localparam int POLL_MAX = 8192;
  localparam int CYCLE_MAX = 16384;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h00C;
  localparam logic [11:0] ADDR_HALF_WINDOW = 12'h010;
  localparam logic [11:0] ADDR_SKEW0 = 12'h014;
  localparam logic [11:0] ADDR_SKEW1 = 12'h018;
  localparam logic [11:0] ADDR_BLOCK_LEN = 12'h01C;
  localparam logic [11:0] ADDR_LIMIT0 = 12'h020;
  localparam logic [11:0] ADDR_LIMIT1 = 12'h024;
  localparam logic [11:0] ADDR_SPLIT = 12'h040;
  localparam logic [11:0] ADDR_PEAKS_ACCEPTED = 12'h044;
  localparam logic [11:0] ADDR_PEAKS_DROPPED = 12'h048;
  localparam logic [11:0] ADDR_UNDERRUN0 = 12'h04C;
  localparam logic [11:0] ADDR_OVERRUN0 = 12'h050;
  localparam logic [11:0] ADDR_UNDERRUN1 = 12'h054;
  localparam logic [11:0] ADDR_OVERRUN1 = 12'h058;
  localparam logic [11:0] ADDR_ERROR0_LO = 12'h060;
  localparam logic [11:0] ADDR_BLOCK_COUNT = 12'h080;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h084;
  localparam logic [11:0] ADDR_WINDOW = 12'h400;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_TABLE_INVALID = 1;
  localparam int STATUS_BIST_ACTIVE = 2;
  localparam int STATUS_CORE_RESET = 3;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE = 4'b0010;
  localparam logic [3:0] IR_BIST_START = 4'b0011;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // Ports
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic tck = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic trst_n = 1'b0;
  logic [31:0] m_axis_b0_tdata;
  logic m_axis_b0_tvalid;
  logic [31:0] m_axis_b1_tdata;
  logic m_axis_b1_tvalid;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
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
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [31:0] drive_data [2];
  logic drive_valid [2];

  // Pin drivers. Verilator does not settle the logic behind an input after a write from a class
  // method, so the runs only set these requests and module processes move them to the pins.
  // The resets change between clock edges, each time a run triggers reset_change.
  logic rst_core_n_request = 1'b0;
  logic rst_cfg_n_request = 1'b0;
  logic trst_n_request = 1'b0;
  event reset_change;

  always @(reset_change) begin
    rst_core_n = rst_core_n_request;
    rst_cfg_n = rst_cfg_n_request;
    trst_n = trst_n_request;
  end

  // AXI4-Lite pins take the requests on the falling edge of clk_cfg
  logic [11:0] awaddr_request = '0;
  logic awvalid_request = 1'b0;
  logic [31:0] wdata_request = '0;
  logic [3:0] wstrb_request = '0;
  logic wvalid_request = 1'b0;
  logic [11:0] araddr_request = '0;
  logic arvalid_request = 1'b0;

  always @(negedge clk_cfg) begin
    s_axil_awaddr <= awaddr_request;
    s_axil_awvalid <= awvalid_request;
    s_axil_wdata <= wdata_request;
    s_axil_wstrb <= wstrb_request;
    s_axil_wvalid <= wvalid_request;
    s_axil_araddr <= araddr_request;
    s_axil_arvalid <= arvalid_request;
  end

  // TMS and TDI change on the falling edge of tck
  logic tap_tms_request = 1'b1;
  logic tap_tdi_request = 1'b0;

  always @(negedge tck) begin
    tms <= tap_tms_request;
    tdi <= tap_tdi_request;
  end

  cfr_top dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .s_axis_b0_tdata(drive_data[0]),
    .s_axis_b0_tvalid(drive_valid[0]),
    .s_axis_b1_tdata(drive_data[1]),
    .s_axis_b1_tvalid(drive_valid[1]),
    .m_axis_b0_tdata(m_axis_b0_tdata),
    .m_axis_b0_tvalid(m_axis_b0_tvalid),
    .m_axis_b1_tdata(m_axis_b1_tdata),
    .m_axis_b1_tvalid(m_axis_b1_tvalid),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  real period_ns = 8.138;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // tck runs on its own 40 ns period with an offset that no core edge shares
  localparam real TCK_HALF_PERIOD = 20.0;
  localparam real TCK_OFFSET = 13.3;

  initial begin
    #(TCK_OFFSET);
    forever begin
      #(TCK_HALF_PERIOD);
      tck = 1'b1;
      #(TCK_HALF_PERIOD);
      tck = 1'b0;
    end
  end

  // Results
  string test_name = "";
  int error_count = 0;
  int check_count = 0;

  function automatic void expect_that(input bit condition, input string message);
    check_count++;
    if (!condition) begin
      error_count++;
      if (error_count <= 80)
        $display("%0.1f ns BENCH ERROR %s", $realtime, message);
    end
  endfunction

  function automatic void note(input string message);
    $display("%0.1f ns %s: %s", $realtime, test_name, message);
  endfunction

  task automatic finish_bench();
    $display("%s: %0d checks, %0d errors", test_name, check_count, error_count);
    if (error_count == 0 && check_count > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Core cycle count: cycle 0 starts at the second rising edge after rst_core_n rises
  int core_edges = 0;

  always @(posedge clk_core)
    core_edges = core_edges + 1;

  function automatic int core_cycle();
    return core_edges - 2;
  endfunction

  // Input streams, one entry a tick: {valid, Q, I}
  logic [32:0] stream [2][TICK_MAX];
  bit overrun_at [2][TICK_MAX];
  int stream_length = 0;
  int stream_phase [2] = '{1, 1};
  bit stream_on = 1'b0;
  bit junk_inputs = 1'b0;
  bit steady_on = 1'b0;
  logic [31:0] steady_sample [2] = '{32'h0, 32'h0};

  function automatic void clear_stream();
    for (int band = 0; band < 2; band++)
      for (int tick = 0; tick < TICK_MAX; tick++) begin
        stream[band][tick] = '0;
        overrun_at[band][tick] = 1'b0;
      end
    stream_length = 0;
  endfunction

  // Phase 1 offers tick t in cycle 2t - 1, phase 0 in cycle 2t - 2. Past the end of the stream
  // we offer valid zeros, which the datapath treats like the zero of an empty tick but counts
  // no underrun.
  function automatic void drive_band(input int band, input int cycle);
    int tick;
    bit offer;
    logic [31:0] data;
    offer = 1'b0;
    data = $urandom;
    if (junk_inputs) begin
      offer = 1'b1;
    end else if (stream_on && cycle >= 0) begin
      if ((cycle % 2) == stream_phase[band]) begin
        tick = stream_phase[band] == 1 ? (cycle + 1) / 2 : (cycle + 2) / 2;
        if (tick < stream_length) begin
          offer = stream[band][tick][32];
          data = stream[band][tick][31:0];
        end else begin
          offer = 1'b1;
          data = '0;
        end
      end else begin
        tick = stream_phase[band] == 1 ? cycle / 2 : (cycle + 1) / 2;
        if (tick < stream_length && overrun_at[band][tick] && stream[band][tick][32])
          offer = 1'b1;
      end
    end else if (steady_on && cycle >= 0) begin
      if ((cycle % 2) == stream_phase[band]) begin
        offer = 1'b1;
        data = steady_sample[band];
      end
    end
    drive_valid[band] = offer;
    drive_data[band] = data;
  endfunction

  // Output capture
  logic [31:0] got [2][SAMPLE_MAX];
  int got_cycle [2][SAMPLE_MAX];
  int got_count [2] = '{0, 0};
  bit started [2] = '{1'b0, 1'b0};
  bit monitor_on = 1'b0;
  bit gap_allowed = 1'b0;
  int drop_events = 0;
  int valid_mismatch_events = 0;
  int reset_valid_events = 0;
  int unknown_events = 0;
  logic [11:0] last_write_address = '0;
  int last_aw_cycle = 0;

  function automatic void restart_capture();
    got_count = '{0, 0};
    started = '{1'b0, 1'b0};
  endfunction

  function automatic void watch_outputs(input int cycle);
    logic valid [2];
    logic [31:0] data [2];
    valid[0] = m_axis_b0_tvalid;
    valid[1] = m_axis_b1_tvalid;
    data[0] = m_axis_b0_tdata;
    data[1] = m_axis_b1_tdata;
    if ($isunknown(valid[0]) || $isunknown(valid[1])) begin
      if (unknown_events == 0)
        expect_that(1'b0, "output tvalid is unknown");
      unknown_events++;
      return;
    end
    if (valid[0] != valid[1]) begin
      if (valid_mismatch_events == 0)
        expect_that(1'b0, $sformatf("cycle %0d: the two bands' tvalid differ", cycle));
      valid_mismatch_events++;
    end
    if (rst_core_n !== 1'b1 && (valid[0] || valid[1])) begin
      if (reset_valid_events == 0)
        expect_that(1'b0, "output tvalid high during a core reset");
      reset_valid_events++;
    end
    for (int band = 0; band < 2; band++) begin
      if (valid[band]) begin
        if (got_count[band] < SAMPLE_MAX) begin
          got[band][got_count[band]] = data[band];
          got_cycle[band][got_count[band]] = cycle;
        end
        if ($isunknown(data[band])) begin
          if (unknown_events == 0)
            expect_that(1'b0, $sformatf("band %0d output data unknown", band));
          unknown_events++;
        end
        got_count[band]++;
        started[band] = 1'b1;
      end else if (started[band] && !gap_allowed) begin
        if (drop_events == 0)
          expect_that(1'b0, $sformatf("cycle %0d: band %0d tvalid fell in a running stream (last write 0x%03h, cycle %0d)",
                                      cycle, band, last_write_address, last_aw_cycle));
        drop_events++;
      end
    end
  endfunction

  // Input level at the pins: the power of the sample that each band last offered, per core cycle.
  // A band that offered nothing in the last two cycles counts as zero.
  longint held_power [2][CYCLE_MAX];
  longint offered_power [2] = '{0, 0};
  int offered_cycle [2] = '{-8, -8};
  realtime cycle_zero_ns = 0.0;

  function automatic void clear_input_levels();
    for (int band = 0; band < 2; band++) begin
      offered_cycle[band] = -8;
      for (int cycle = 0; cycle < CYCLE_MAX; cycle++)
        held_power[band][cycle] = 0;
    end
  endfunction

  function automatic void record_input_levels(input int cycle);
    longint in_phase;
    longint quadrature;
    if (cycle == 0)
      cycle_zero_ns = $realtime - period_ns / 2.0;
    for (int band = 0; band < 2; band++) begin
      if (drive_valid[band] === 1'b1 && offered_cycle[band] != cycle - 1) begin
        in_phase = longint'($signed(drive_data[band][15:0]));
        quadrature = longint'($signed(drive_data[band][31:16]));
        offered_power[band] = in_phase * in_phase + quadrature * quadrature;
        offered_cycle[band] = cycle;
      end
      if (cycle >= 0 && cycle < CYCLE_MAX)
        held_power[band][cycle] = cycle - offered_cycle[band] < 2 ? offered_power[band] : 0;
    end
  endfunction

  always @(negedge clk_core) begin
    if (monitor_on)
      watch_outputs(core_cycle());
    for (int band = 0; band < 2; band++)
      drive_band(band, core_cycle());
    record_input_levels(core_cycle());
  end

  // AXI4-Lite master. Requests are set a quarter into the clk_cfg cycle, the pins follow half
  // way in and handshakes are sampled three quarters in, so no edge is raced.
  int last_b_cycle = 0;
  int last_ar_cycle = 0;
  int last_r_cycle = 0;
  bit axi_watch = 1'b0;
  int axi_reset_events = 0;

  // No transfer while the register file is in reset
  always @(negedge clk_core) begin
    if (axi_watch && clk_cfg == 1'b0 && rst_cfg_n == 1'b0) begin
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 ||
          s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0) begin
        if (axi_reset_events == 0)
          expect_that(1'b0, "an AXI4-Lite ready or valid output is high during rst_cfg_n");
        axi_reset_events++;
      end
    end
  end

  // Write handshake: awready and wready rise together, and only while both valids are high
  bit axi_protocol_watch = 1'b0;
  int axi_protocol_events = 0;

  always @(negedge clk_core) begin
    if (axi_protocol_watch) begin
      if (s_axil_awready !== s_axil_wready ||
          ((s_axil_awready === 1'b1 || s_axil_wready === 1'b1) && !(s_axil_awvalid && s_axil_wvalid))) begin
        if (axi_protocol_events == 0)
          expect_that(1'b0, $sformatf("awready %b and wready %b with awvalid %b and wvalid %b", s_axil_awready,
                                      s_axil_wready, s_axil_awvalid, s_axil_wvalid));
        axi_protocol_events++;
      end
    end
  end

  // TAP master: TMS and TDI change on the falling edge of tck, TDO is taken on the rising edge
  bit tdo_watch = 1'b0;
  int tdo_events = 0;
  realtime tck_fall_time = -1.0;
  realtime trst_change_time = -1.0;

  always @(negedge tck)
    tck_fall_time = $realtime;

  always @(trst_n)
    trst_change_time = $realtime;

  always @(tdo) begin
    if (tdo_watch && $realtime != tck_fall_time && $realtime != trst_change_time) begin
      if (tdo_events == 0)
        expect_that(1'b0, "tdo changed away from a falling edge of tck");
      tdo_events++;
    end
  end

  // Test mode as the bench's own TAP operations leave it. A copy of the controller follows tms
  // and tdi on the rising edge of tck, and test mode changes on the falling edge in Update-IR or
  // Test-Logic-Reset. trst_n clears it at once, and the TAP's reset synchroniser holds
  // Test-Logic-Reset over two rising edges after trst_n rises. The copy updates with nonblocking
  // assignments like the TAP's flops, so a core edge at the same instant as a tck edge sees the
  // old test mode on both sides.
  typedef enum {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TEST_LOGIC_RESET;
  logic [3:0] tap_shift = 4'b0001;
  int tap_release_edges = 0;
  bit test_mode_known = 1'b0;
  bit test_mode_expected = 1'b0;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic tms_value);
    case (state)
      TEST_LOGIC_RESET: return tms_value ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return tms_value ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   return tms_value ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       return tms_value ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return tms_value ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return tms_value ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return tms_value ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return tms_value ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return tms_value ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   return tms_value ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return tms_value ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return tms_value ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return tms_value ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return tms_value ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return tms_value ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        return tms_value ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (trst_n !== 1'b1) begin
      tap_state <= TEST_LOGIC_RESET;
      tap_shift <= 4'b0001;
      tap_release_edges <= 0;
    end else if (tap_release_edges < 2) begin
      tap_release_edges <= tap_release_edges + 1;
    end else begin
      if (tap_state == CAPTURE_IR)
        tap_shift <= 4'b0001;
      else if (tap_state == SHIFT_IR)
        tap_shift <= {tdi, tap_shift[3:1]};
      tap_state <= tap_next(tap_state, tms);
    end
  end

  always @(negedge tck or negedge trst_n) begin
    if (trst_n !== 1'b1) begin
      test_mode_expected <= 1'b0;
      test_mode_known <= 1'b1;
    end else if (tap_release_edges < 2 || tap_state == TEST_LOGIC_RESET) begin
      test_mode_expected <= 1'b0;
    end else if (tap_state == UPDATE_IR) begin
      test_mode_expected <= tap_shift == IR_SCAN_MODE;
    end
  end

  // The layout gates every scan output by test mode, so outside it scan_out must read zero at
  // every core cycle, with or without traffic. Checked only once trst_n has acted.
  int scan_out_events = 0;

  always @(negedge clk_core) begin
    if (test_mode_known && !test_mode_expected && scan_out !== 8'h00) begin
      if (scan_out_events == 0)
        expect_that(1'b0, $sformatf("scan_out 0x%02h outside test mode", scan_out));
      scan_out_events++;
    end
  end

  // Interpolated streams x_i of both bands from the input streams and the skews
  logic [31:0] interpolated [2][SAMPLE_MAX];

  // Case files
  string cases_dir = "tests/cases";
  string case_name = "";
  logic [43:0] setup_memory [SETUP_MAX];
  logic [35:0] input_memory0 [TICK_MAX];
  logic [35:0] input_memory1 [TICK_MAX];
  logic [31:0] output_memory0 [SAMPLE_MAX];
  logic [31:0] output_memory1 [SAMPLE_MAX];
  logic [39:0] peak_memory [PEAK_MAX];
  logic [31:0] length_memory [2];
  logic [43:0] status_memory [3];
  logic [7:0] split_memory [BLOCK_MAX];
  logic [31:0] case_output [2][SAMPLE_MAX];
  int setup_count = 0;
  int case_ticks = 0;
  int case_samples = 0;
  int peak_count = 0;
  int split_count = 0;
  bit has_peaks = 1'b0;
  bit has_split = 1'b0;

  string required_files [7] = '{"setup.hex", "length.hex", "in_b0.hex", "in_b1.hex", "out_b0.hex", "out_b1.hex",
                                "status.hex"};

  // Configuration that the case's setup writes
  int cfg_threshold;
  int cfg_half_window;
  int cfg_skew [2];
  int cfg_block_len;
  int cfg_limit [2];
  int cfg_ctrl;
  int cfg_table [256];

  // SPLIT polling: each read is checked against the k of the blocks that ended around it
  bit poll_run = 1'b0;
  bit poll_pause = 1'b0;
  bit poll_busy = 1'b0;
  int poll_count = 0;
  int poll_address_cycle [POLL_MAX];
  int poll_data_cycle [POLL_MAX];
  logic [31:0] poll_value [POLL_MAX];
  logic [1:0] poll_response [POLL_MAX];

  // Register map
  typedef struct packed {
    logic [11:0] address;
    logic [31:0] reset_value;
    logic [31:0] mask;
  } register_t;

  register_t rw_registers [7] = '{
    '{ADDR_THRESHOLD, 32'h0001_FFFF, 32'h0001_FFFF},
    '{ADDR_HALF_WINDOW, 32'd0, 32'h0000_00FF},
    '{ADDR_SKEW0, 32'd0, 32'h0000_00FF},
    '{ADDR_SKEW1, 32'd0, 32'h0000_00FF},
    '{ADDR_BLOCK_LEN, 32'd4095, 32'h0000_FFFF},
    '{ADDR_LIMIT0, 32'd2621, 32'h0000_FFFF},
    '{ADDR_LIMIT1, 32'd2621, 32'h0000_FFFF}
  };

  logic [11:0] ro_addresses [21] = '{ADDR_ID, ADDR_STATUS, ADDR_SPLIT, ADDR_PEAKS_ACCEPTED, ADDR_PEAKS_DROPPED,
                                     ADDR_UNDERRUN0, ADDR_OVERRUN0, ADDR_UNDERRUN1, ADDR_OVERRUN1, 12'h060, 12'h064,
                                     12'h068, 12'h06C, 12'h070, 12'h074, 12'h078, 12'h07C, ADDR_BLOCK_COUNT,
                                     ADDR_BIST_STATUS, ADDR_ID, ADDR_STATUS};

  logic [11:0] holes [14] = '{12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h05C, 12'h088, 12'h08C,
                              12'h100, 12'h200, 12'h3FC, 12'h800, 12'hFFC};

  // Bench model of the engine
  logic [31:0] model_output [2][SAMPLE_MAX];
  int model_peaks [$];
  int model_envelope [SAMPLE_MAX];
  int model_magnitude [2][SAMPLE_MAX];
  int model_reduction [SAMPLE_MAX];

  // Split hold. Each line of a case's hold.hex is {block[15:0], action[7:0], timing[7:0]}: a CTRL
  // value, or one reset alone, placed against the end of the block.
  localparam int HOLD_EVENT_MAX = 64;
  localparam int HOLD_MID = 0;
  localparam int HOLD_FIRST = 1;
  localparam int HOLD_AFTER = 2;
  localparam int HOLD_LOOP = 3;
  localparam int HOLD_END = 4;
  localparam int HOLD_CORE_RESET = 'h10;
  localparam int HOLD_REGISTER_RESET = 'h20;

  // Reads of one status sequence, skew writes of one band and the ticks around each write in
  // which either skew may be taken
  localparam int BURST_LENGTH = 6;
  localparam int SKEW_CHANGES = 12;
  localparam int SKEW_WINDOW = 4;

  // Sweeps in core cycles: status reads from a block end, ENABLE from the entry into
  // Run-Test/Idle and from the estimated end of the run, and the entry into Run-Test/Idle
  // from the release of rst_core_n
  localparam int STATUS_EARLY = -44;
  localparam int STATUS_LATE = 20;
  localparam int START_EARLY = -12;
  localparam int START_LATE = 16;
  localparam int END_EARLY = -12;
  localparam int END_LATE = 12;
  localparam int RELEASE_EARLY = -4;
  localparam int RELEASE_LATE = 4;

  // Last fall of rst_core_n after the acceptance of a table write, in quarter core cycles
  localparam int FALL_QUARTERS = 32;

  // Cycles that one held-block check takes, eleven register reads
  localparam int HELD_CHECK_CYCLES = 150;

  logic [31:0] hold_memory [HOLD_EVENT_MAX];
  int hold_count = 0;
  bit block_held [BLOCK_MAX];
  int write_latency = -1;
  int cfg_edge_parity = 0;
  int next_held_check = 0;
  int held_run = 0;
  int longest_held_run = 0;
  int held_checked = 0;
  logic [31:0] last_held_words [8];
  bit first_at_c5 [2];
  bit after_at_c6 [2];

  // First cycle of each bvalid pulse
  int bvalid_first_cycle = -1;
  logic bvalid_before = 1'b0;

  always @(negedge clk_core) begin
    if (s_axil_bvalid === 1'b1 && bvalid_before !== 1'b1)
      bvalid_first_cycle = core_cycle();
    bvalid_before = s_axil_bvalid;
  end

  // Edges of clk_cfg at which awready and bvalid last rose
  realtime cfg_rise_time = 0.0;
  realtime awready_rise_time = -1.0;
  realtime bvalid_rise_time = -1.0;
  logic awready_before = 1'b0;
  logic bvalid_seen = 1'b0;

  always @(posedge clk_cfg)
    cfg_rise_time = $realtime;

  always @(negedge clk_core) begin
    if (s_axil_awready === 1'b1 && awready_before !== 1'b1)
      awready_rise_time = cfg_rise_time;
    if (s_axil_bvalid === 1'b1 && bvalid_seen !== 1'b1)
      bvalid_rise_time = cfg_rise_time;
    awready_before = s_axil_awready;
    bvalid_seen = s_axil_bvalid;
  end

  // clk_cfg edges around the end of a BIST run that a write of ENABLE has met, by the phase of
  // clk_cfg that the run ended in
  bit end_covered [2][END_LATE - END_EARLY + 1];

  // First cycle of each fall of the band 0 output tvalid
  int tvalid_fall_cycle = -1;
  logic tvalid_before = 1'b0;

  always @(negedge clk_core) begin
    if (tvalid_before === 1'b1 && m_axis_b0_tvalid === 1'b0)
      tvalid_fall_cycle = core_cycle();
    tvalid_before = m_axis_b0_tvalid;
  end

  // Test sequences. They live in a class so that the simulator compiles each one as its own
  // function instead of inlining every call.
  class bench_runs;

    task automatic wait_core_cycles(input int count);
      repeat (count) @(negedge clk_core);
    endtask

    task automatic wait_outputs(input int target, input int limit, input string label);
      int waited;
      waited = 0;
      while (got_count[0] < target || got_count[1] < target) begin
        @(negedge clk_core);
        if (++waited > limit) begin
          expect_that(1'b0, $sformatf("%s: %0d and %0d of %0d outputs after %0d cycles", label, got_count[0],
                                      got_count[1], target, limit));
          return;
        end
      end
    endtask

    task automatic cfg_drive();
      do @(negedge clk_core); while (clk_cfg !== 1'b1);
    endtask

    task automatic cfg_sample();
      do @(negedge clk_core); while (clk_cfg !== 1'b0);
    endtask

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response);
      bit address_done;
      bit data_done;
      int waited;
      address_done = 1'b0;
      data_done = 1'b0;
      waited = 0;
      response = 2'bxx;
      cfg_drive();
      awaddr_request = address;
      awvalid_request = 1'b1;
      wdata_request = data;
      wstrb_request = strobe;
      wvalid_request = 1'b1;
      while (!(address_done && data_done)) begin
        cfg_sample();
        if (s_axil_awvalid && s_axil_awready === 1'b1)
          address_done = 1'b1;
        if (s_axil_wvalid && s_axil_wready === 1'b1)
          data_done = 1'b1;
        if (address_done && data_done) begin
          last_aw_cycle = core_cycle() + 1;
          last_write_address = address;
        end
        cfg_drive();
        if (address_done)
          awvalid_request = 1'b0;
        if (data_done)
          wvalid_request = 1'b0;
        if (++waited > 64) begin
          expect_that(1'b0, $sformatf("write to 0x%03h: no awready and wready", address));
          awvalid_request = 1'b0;
          wvalid_request = 1'b0;
          return;
        end
      end
      waited = 0;
      forever begin
        cfg_sample();
        if (s_axil_bvalid === 1'b1) begin
          response = s_axil_bresp;
          last_b_cycle = core_cycle() + 1;
          break;
        end
        if (++waited > 64) begin
          expect_that(1'b0, $sformatf("write to 0x%03h: no bvalid", address));
          return;
        end
      end
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
      int waited;
      waited = 0;
      data = 'x;
      response = 2'bxx;
      cfg_drive();
      araddr_request = address;
      arvalid_request = 1'b1;
      forever begin
        cfg_sample();
        if (s_axil_arready === 1'b1) begin
          last_ar_cycle = core_cycle() + 1;
          break;
        end
        if (++waited > 64) begin
          expect_that(1'b0, $sformatf("read of 0x%03h: no arready", address));
          cfg_drive();
          arvalid_request = 1'b0;
          return;
        end
      end
      cfg_drive();
      arvalid_request = 1'b0;
      waited = 0;
      forever begin
        cfg_sample();
        if (s_axil_rvalid === 1'b1) begin
          data = s_axil_rdata;
          response = s_axil_rresp;
          last_r_cycle = core_cycle() + 1;
          break;
        end
        cfg_drive();
        if (++waited > 64) begin
          expect_that(1'b0, $sformatf("read of 0x%03h: no rvalid", address));
          return;
        end
      end
    endtask

    task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected,
                                input string label);
      logic [1:0] response;
      axi_write(address, data, 4'hF, response);
      expect_that(response === expected, $sformatf("%s: write 0x%08h to 0x%03h answered %02b, expected %02b", label,
                                                   data, address, response, expected));
    endtask

    task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] response_expected,
                               input string label);
      logic [31:0] data;
      logic [1:0] response;
      axi_read(address, data, response);
      expect_that(response === response_expected, $sformatf("%s: read of 0x%03h answered %02b, expected %02b", label,
                                                            address, response, response_expected));
      if (response_expected == OKAY || response_expected == DECERR)
        expect_that(data === expected, $sformatf("%s: read of 0x%03h gave 0x%08h, expected 0x%08h", label, address,
                                                 data, expected));
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
      logic [1:0] response;
      axi_read(address, data, response);
      expect_that(response === OKAY, $sformatf("read of 0x%03h answered %02b", address, response));
    endtask

    task automatic wait_status_bit(input int bit_index, input logic value, input int limit, input string label);
      logic [31:0] status;
      int started_at;
      started_at = core_cycle();
      forever begin
        read_register(ADDR_STATUS, status);
        if (status[bit_index] === value)
          return;
        if (core_cycle() - started_at > limit) begin
          expect_that(1'b0, $sformatf("%s: STATUS bit %0d not %0b after %0d cycles", label, bit_index, value, limit));
          return;
        end
      end
    endtask

    task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
      tap_tms_request = tms_value;
      tap_tdi_request = tdi_value;
      @(negedge tck);
      @(posedge tck);
      tdo_value = tdo;
    endtask

    task automatic tap_move(input logic tms_value);
      logic ignored;
      tap_step(tms_value, 1'b0, ignored);
    endtask

    task automatic tap_reset();
      repeat (5) tap_move(1'b1);
      tap_move(1'b0);
    endtask

    // From Run-Test/Idle; ends in Run-Test/Idle, or in Pause-DR where the BIST request stays low
    task automatic tap_load_ir(input logic [3:0] code, input bit park_in_pause, output logic [3:0] captured);
      tap_move(1'b1);
      tap_move(1'b1);
      tap_move(1'b0);
      tap_move(1'b0);
      for (int i = 0; i < 4; i++)
        tap_step(i == 3, code[i], captured[i]);
      tap_move(1'b1);
      if (park_in_pause) begin
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b1);
        tap_move(1'b0);
      end else begin
        tap_move(1'b0);
      end
    endtask

    task automatic tap_instruction(input logic [3:0] code, input bit park_in_pause, input string label);
      logic [3:0] captured;
      tap_load_ir(code, park_in_pause, captured);
      expect_that(captured === 4'b0001, $sformatf("%s: Capture-IR gave %04b, expected 0001", label, captured));
    endtask

    // From Run-Test/Idle or Pause-DR back to Run-Test/Idle, bit 0 first
    task automatic tap_shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
      data_out = '0;
      tap_move(1'b1);
      tap_move(1'b0);
      tap_move(1'b0);
      for (int i = 0; i < length; i++)
        tap_step(i == length - 1, data_in[i], data_out[i]);
      tap_move(1'b1);
      tap_move(1'b0);
    endtask

    // TMS stays high over the two rising edges in which the synchroniser still holds the TAP in reset
    task automatic tap_leave_reset();
      tap_move(1'b1);
      tap_move(1'b1);
      tap_move(1'b0);
    endtask

    task automatic tap_read_idcode(input string label);
      logic [63:0] data;
      tap_shift_dr(32, '0, data);
      expect_that(data[31:0] === IDCODE, $sformatf("%s: IDCODE read 0x%08h", label, data[31:0]));
    endtask

    // Bypass: captures zero, then delays TDI by one bit
    task automatic tap_check_bypass(input string label);
      logic [63:0] pattern;
      logic [63:0] data;
      pattern = 64'h0000_0000_0000_01B3;
      tap_shift_dr(10, pattern, data);
      expect_that(data[9:0] === {pattern[8:0], 1'b0}, $sformatf("%s: bypass gave %010b for %010b", label, data[9:0],
                                                                  pattern[9:0]));
    endtask

    task automatic tap_read_bist_status(output logic [19:0] status);
      logic [63:0] data;
      tap_instruction(IR_BIST_STATUS, 1'b0, "BIST_STATUS");
      tap_shift_dr(24, 64'hF, data);
      status = data[19:0];
      expect_that(data[23:20] === 4'hF, $sformatf("BIST_STATUS register is not 20 bits long (%06h)", data[23:0]));
    endtask

    // Arithmetic of the specification
    function automatic longint saturate16(input longint value);
      if (value > 32767)
        return 32767;
      if (value < -32768)
        return -32768;
      return value;
    endfunction

    function automatic int magnitude(input logic [31:0] sample);
      longint x;
      longint y;
      longint next_x;
      longint in_phase;
      longint quadrature;
      in_phase = longint'($signed(sample[15:0]));
      quadrature = longint'($signed(sample[31:16]));
      x = (in_phase < 0 ? -in_phase : in_phase) << 2;
      y = (quadrature < 0 ? -quadrature : quadrature) << 2;
      for (int i = 0; i < 12; i++) begin
        if (y >= 0) begin
          next_x = x + (y >>> i);
          y = y - (x >>> i);
        end else begin
          next_x = x - (y >>> i);
          y = y + (x >>> i);
        end
        x = next_x;
      end
      return int'((x * 39797 + (64'sd1 <<< 17)) >>> 18);
    endfunction

    function automatic logic [31:0] apply_gain(input logic [31:0] sample, input longint gain);
      longint in_phase;
      longint quadrature;
      in_phase = saturate16((longint'($signed(sample[15:0])) * gain + 32768) >>> 16);
      quadrature = saturate16((longint'($signed(sample[31:16])) * gain + 32768) >>> 16);
      return {quadrature[15:0], in_phase[15:0]};
    endfunction

    function automatic logic [31:0] skewed_input(input int band, input int skew, input int tick);
      int source;
      source = tick - skew;
      if (source < 0)
        return '0;
      if (source >= stream_length)
        return '0;
      if (!stream[band][source][32])
        return '0;
      return stream[band][source][31:0];
    endfunction

    function automatic void interpolate(input int band, input int skew);
      longint sum_i;
      longint sum_q;
      logic [31:0] tap_sample;
      longint result_i;
      longint result_q;
      for (int tick = 0; tick < SAMPLE_MAX / 2; tick++) begin
        sum_i = 0;
        sum_q = 0;
        for (int k = 0; k < 12; k++) begin
          tap_sample = skewed_input(band, skew, tick - k);
          sum_i += HALF_BAND[k] * longint'($signed(tap_sample[15:0]));
          sum_q += HALF_BAND[k] * longint'($signed(tap_sample[31:16]));
        end
        result_i = saturate16((sum_i + 16384) >>> 15);
        result_q = saturate16((sum_q + 16384) >>> 15);
        interpolated[band][2 * tick] = {result_q[15:0], result_i[15:0]};
        interpolated[band][2 * tick + 1] = skewed_input(band, skew, tick - 5);
      end
    endfunction

    function automatic bit file_exists(input string path);
      int descriptor;
      descriptor = $fopen(path, "r");
      if (descriptor == 0)
        return 1'b0;
      $fclose(descriptor);
      return 1'b1;
    endfunction

    function automatic int count_values(input string path);
      int descriptor;
      int count;
      string line;
      count = 0;
      descriptor = $fopen(path, "r");
      if (descriptor == 0)
        return 0;
      while ($fgets(line, descriptor) > 0)
        if (line.len() > 1 && line.substr(0, 1) != "//")
          count++;
      $fclose(descriptor);
      return count;
    endfunction

    function automatic int block_size();
      return (cfg_block_len < 15 ? 15 : cfg_block_len) + 1;
    endfunction

    function automatic void parse_setup();
      logic [11:0] address;
      logic [31:0] data;
      cfg_threshold = 'h1FFFF;
      cfg_half_window = 0;
      cfg_skew = '{0, 0};
      cfg_block_len = 4095;
      cfg_limit = '{2621, 2621};
      cfg_ctrl = 0;
      for (int i = 0; i < 256; i++)
        cfg_table[i] = 0;
      for (int i = 0; i < setup_count; i++) begin
        address = setup_memory[i][43:32];
        data = setup_memory[i][31:0];
        if (address >= ADDR_WINDOW)
          cfg_table[(address - ADDR_WINDOW) / 4] = int'(data[15:0]);
        else
          case (address)
            ADDR_CTRL: cfg_ctrl = int'(data[1:0]);
            ADDR_THRESHOLD: cfg_threshold = int'(data[16:0]);
            ADDR_HALF_WINDOW: cfg_half_window = int'(data[7:0]);
            ADDR_SKEW0: cfg_skew[0] = int'(data[7:0]);
            ADDR_SKEW1: cfg_skew[1] = int'(data[7:0]);
            ADDR_BLOCK_LEN: cfg_block_len = int'(data[15:0]);
            ADDR_LIMIT0: cfg_limit[0] = int'(data[15:0]);
            ADDR_LIMIT1: cfg_limit[1] = int'(data[15:0]);
            default: ;
          endcase
      end
    endfunction

    task automatic load_case(input string name);
      string folder;
      folder = {cases_dir, "/", name};
      case_name = name;
      foreach (setup_memory[i])
        setup_memory[i] = '1;
      foreach (peak_memory[i])
        peak_memory[i] = '1;
      foreach (split_memory[i])
        split_memory[i] = '1;
      foreach (status_memory[i])
        status_memory[i] = '1;
      length_memory = '{0, 0};
      foreach (input_memory0[i]) begin
        input_memory0[i] = '0;
        input_memory1[i] = '0;
      end
      foreach (output_memory0[i]) begin
        output_memory0[i] = '0;
        output_memory1[i] = '0;
      end
      foreach (required_files[i])
        if (!file_exists({folder, "/", required_files[i]})) begin
          expect_that(1'b0, $sformatf("case %s has no %s", name, required_files[i]));
          return;
        end
      $readmemh({folder, "/setup.hex"}, setup_memory);
      $readmemh({folder, "/length.hex"}, length_memory);
      $readmemh({folder, "/in_b0.hex"}, input_memory0);
      $readmemh({folder, "/in_b1.hex"}, input_memory1);
      $readmemh({folder, "/out_b0.hex"}, output_memory0);
      $readmemh({folder, "/out_b1.hex"}, output_memory1);
      $readmemh({folder, "/status.hex"}, status_memory);
      has_peaks = file_exists({folder, "/peaks.hex"});
      has_split = file_exists({folder, "/split.hex"});
      if (has_peaks)
        $readmemh({folder, "/peaks.hex"}, peak_memory);
      if (has_split)
        $readmemh({folder, "/split.hex"}, split_memory);

      setup_count = 0;
      while (setup_count < SETUP_MAX && setup_memory[setup_count] !== '1)
        setup_count++;
      peak_count = 0;
      while (peak_count < PEAK_MAX && peak_memory[peak_count] !== '1)
        peak_count++;
      split_count = 0;
      while (split_count < BLOCK_MAX && split_memory[split_count] !== '1)
        split_count++;
      case_ticks = int'(length_memory[0]);
      case_samples = int'(length_memory[1]);
      expect_that(case_ticks > 0 && case_ticks <= TICK_MAX && case_samples > 0 && case_samples <= SAMPLE_MAX,
                  $sformatf("case %s: lengths %0d ticks and %0d samples out of range", name, case_ticks, case_samples));
      if (case_samples > SAMPLE_MAX)
        case_samples = SAMPLE_MAX;
      if (case_ticks > TICK_MAX)
        case_ticks = TICK_MAX;
      for (int i = 0; i < case_samples; i++) begin
        case_output[0][i] = output_memory0[i];
        case_output[1][i] = output_memory1[i];
      end
      expect_that(count_values({folder, "/out_b0.hex"}) == case_samples && count_values({folder, "/out_b1.hex"}) == case_samples,
                  $sformatf("case %s: out_b*.hex do not hold %0d samples", name, case_samples));
      expect_that(count_values({folder, "/in_b0.hex"}) == case_ticks && count_values({folder, "/in_b1.hex"}) == case_ticks,
                  $sformatf("case %s: in_b*.hex do not hold %0d ticks", name, case_ticks));
      expect_that(input_memory0[0][32] == 1'b0 && input_memory1[0][32] == 1'b0,
                  $sformatf("case %s: tick 0 is marked valid", name));
      parse_setup();

      clear_stream();
      stream_length = case_ticks;
      for (int tick = 0; tick < case_ticks; tick++) begin
        stream[0][tick] = input_memory0[tick][32:0];
        stream[1][tick] = input_memory1[tick][32:0];
      end
      note($sformatf("case %s: %0d writes, %0d ticks, %0d samples, %0d peaks, %0d blocks tracked", name, setup_count,
                     case_ticks, case_samples, peak_count, split_count));
    endtask

    // Resets
    task automatic full_reset();
      stream_on = 1'b0;
      junk_inputs = 1'b0;
      monitor_on = 1'b0;
      @(negedge clk_core);
      #(period_ns * 0.3);
      rst_core_n_request = 1'b0;
      rst_cfg_n_request = 1'b0;
      -> reset_change;
      wait_core_cycles(12);
      #(period_ns * 0.2);
      rst_cfg_n_request = 1'b1;
      rst_core_n_request = 1'b1;
      -> reset_change;
      core_edges = 0;
      restart_capture();
      monitor_on = 1'b1;
      axi_protocol_watch = 1'b1;
      wait_core_cycles(8);
    endtask

    // Asserted and released between clock edges; cycle 0 starts on the second rising edge after release
    task automatic assert_core_reset();
      @(negedge clk_core);
      #(period_ns * 0.61);
      rst_core_n_request = 1'b0;
      -> reset_change;
    endtask

    task automatic release_core_reset();
      @(negedge clk_core);
      #(period_ns * 0.29);
      rst_core_n_request = 1'b1;
      -> reset_change;
      core_edges = 0;
      restart_capture();
    endtask

    task automatic pulse_core_reset();
      gap_allowed = 1'b1;
      assert_core_reset();
      wait_core_cycles(6);
      release_core_reset();
      gap_allowed = 1'b0;
    endtask

    task automatic apply_setup();
      logic [1:0] response;
      for (int i = 0; i < setup_count; i++) begin
        axi_write(setup_memory[i][43:32], setup_memory[i][31:0], 4'hF, response);
        expect_that(response === OKAY, $sformatf("setup write %0d to 0x%03h answered %02b", i, setup_memory[i][43:32],
                                                 response));
      end
    endtask

    // The case's setup procedure: both resets released, setup written, then the core reset alone
    task automatic start_case(input string name, input int phase0, input int phase1, input bit with_full_reset);
      load_case(name);
      if (with_full_reset) begin
        full_reset();
        wait_status_bit(STATUS_IDLE, 1'b1, 200, "idle after reset");
      end
      apply_setup();
      stream_phase = '{phase0, phase1};
      pulse_core_reset();
      clear_input_levels();
      stream_on = 1'b1;
    endtask

    // Checks against the case
    function automatic int compare_band(input int band, input string label, input int got_from, input int expected_from,
                                        input int count, input bit against_case);
      int mismatches;
      logic [31:0] expected;
      mismatches = 0;
      if (got_from + count > got_count[band]) begin
        expect_that(1'b0, $sformatf("%s: band %0d has %0d outputs, %0d needed", label, band, got_count[band],
                                    got_from + count));
        return 1;
      end
      for (int i = 0; i < count; i++) begin
        expected = against_case ? case_output[band][expected_from + i] : interpolated[band][expected_from + i];
        if (got[band][got_from + i] !== expected) begin
          mismatches++;
          if (mismatches <= 4)
            $display("%s: band %0d output %0d is %08h, expected %08h", label, band, got_from + i,
                     got[band][got_from + i], expected);
        end
      end
      expect_that(mismatches == 0, $sformatf("%s: band %0d, %0d of %0d outputs differ", label, band, mismatches, count));
      return mismatches;
    endfunction

    // Gain within [0, 1]: no output component larger than its delayed input
    function automatic void check_gain_bound(input string label, input int count);
      int violations;
      longint x;
      longint y;
      violations = 0;
      for (int band = 0; band < 2; band++)
        for (int i = 0; i < count && i < got_count[band]; i++)
          for (int part = 0; part < 2; part++) begin
            x = longint'($signed(interpolated[band][i][16 * part +: 16]));
            y = longint'($signed(got[band][i][16 * part +: 16]));
            if ((y < 0 ? -y : y) > (x < 0 ? -x : x) || (x >= 0 && y < 0) || (x < 0 && y > 0))
              violations++;
          end
      expect_that(violations == 0, $sformatf("%s: %0d output components exceed their input or change sign", label,
                                             violations));
    endfunction

    task automatic check_status_file(input string label);
      for (int i = 0; i < 3; i++)
        read_expect(status_memory[i][43:32], status_memory[i][31:0], OKAY, {label, " status"});
    endtask

    task automatic check_stream_counters(input string label);
      int underruns [2];
      int overruns [2];
      int first_valid;
      logic [31:0] data;
      for (int band = 0; band < 2; band++) begin
        underruns[band] = 0;
        overruns[band] = 0;
        first_valid = -1;
        for (int tick = 0; tick < stream_length; tick++) begin
          if (stream[band][tick][32] && first_valid < 0)
            first_valid = tick;
          if (!stream[band][tick][32] && first_valid >= 0)
            underruns[band]++;
          if (stream[band][tick][32] && overrun_at[band][tick])
            overruns[band]++;
        end
      end
      read_register(ADDR_UNDERRUN0, data);
      expect_that(data === underruns[0], $sformatf("%s: UNDERRUN0 %0d, expected %0d", label, data, underruns[0]));
      read_register(ADDR_OVERRUN0, data);
      expect_that(data === overruns[0], $sformatf("%s: OVERRUN0 %0d, expected %0d", label, data, overruns[0]));
      read_register(ADDR_UNDERRUN1, data);
      expect_that(data === underruns[1], $sformatf("%s: UNDERRUN1 %0d, expected %0d", label, data, underruns[1]));
      read_register(ADDR_OVERRUN1, data);
      expect_that(data === overruns[1], $sformatf("%s: OVERRUN1 %0d, expected %0d", label, data, overruns[1]));
    endtask

    task automatic split_poller();
      logic [31:0] data;
      logic [1:0] response;
      poll_busy = 1'b1;
      while (poll_run) begin
        if (poll_pause) begin
          poll_busy = 1'b0;
          wait (!poll_pause || !poll_run);
          poll_busy = 1'b1;
          continue;
        end
        axi_read(ADDR_SPLIT, data, response);
        if (poll_count < POLL_MAX) begin
          poll_address_cycle[poll_count] = last_ar_cycle;
          poll_data_cycle[poll_count] = last_r_cycle;
          poll_value[poll_count] = data;
          poll_response[poll_count] = response;
          poll_count++;
        end
      end
      poll_busy = 1'b0;
    endtask

    task automatic start_poller();
      poll_count = 0;
      poll_run = 1'b1;
      poll_pause = 1'b0;
      fork
        split_poller();
      join_none
      #1;
    endtask

    task automatic stop_poller();
      poll_run = 1'b0;
      wait (!poll_busy);
    endtask

    function automatic int split_k(input logic [7:0] code);
      return code[5] ? int'(code[5:0]) - 64 : int'(code[5:0]);
    endfunction

    // Cycle in which the weights of block b are in the weight register, or -1 if not seen
    function automatic int block_update_cycle(input int block);
      int last;
      last = (block + 1) * block_size() - 1;
      if (last >= got_count[0] || last >= SAMPLE_MAX)
        return -1;
      return got_cycle[0][last] + L_LOOP;
    endfunction

    function automatic void check_split_records(input string label, input bit r2_bound);
      int k;
      int allowed [$];
      int low;
      int high;
      int update;
      int covered;
      int blocks_seen;
      bit known;
      bit ok;
      int worst;
      covered = 0;
      blocks_seen = 0;
      worst = 0;
      for (int block = 0; block < split_count; block++)
        if (block_update_cycle(block) >= 0)
          blocks_seen = block + 1;
      for (int block = 0; block < blocks_seen; block++)
        for (int i = 0; i < poll_count; i++)
          if (poll_address_cycle[i] - 3 >= block_update_cycle(block) &&
              (block + 1 >= blocks_seen || poll_data_cycle[i] + 3 < block_update_cycle(block + 1))) begin
            covered++;
            break;
          end
      for (int i = 0; i < poll_count; i++) begin
        expect_that(poll_response[i] === OKAY, $sformatf("%s: SPLIT read answered %02b", label, poll_response[i]));
        k = split_k(poll_value[i][7:0]);
        expect_that(poll_value[i][31:16] === 16'(16384 + 256 * k) && poll_value[i][15:6] === '0,
                    $sformatf("%s: SPLIT 0x%08h, s0 does not match k = %0d", label, poll_value[i], k));
        if (k > worst)
          worst = k;
        if (-k > worst)
          worst = -k;
        if (r2_bound)
          expect_that(k >= -1 && k <= 1, $sformatf("%s: k = %0d at cycle %0d, more than one step from 0", label, k,
                                                   poll_data_cycle[i]));
        low = poll_address_cycle[i] - 3;
        high = poll_data_cycle[i] + 3;
        known = 1'b1;
        allowed.delete();
        allowed.push_back(0);
        for (int block = 0; block < split_count; block++) begin
          update = block_update_cycle(block);
          if (update < 0) begin
            known = 1'b0;
            break;
          end
          if (update <= low) begin
            allowed.delete();
            allowed.push_back(split_k(split_memory[block]));
          end else if (update <= high) begin
            allowed.push_back(split_k(split_memory[block]));
          end else begin
            break;
          end
        end
        if (!known || block_update_cycle(split_count - 1) < low)
          continue;
        ok = 1'b0;
        foreach (allowed[j])
          if (allowed[j] == k)
            ok = 1'b1;
        expect_that(ok, $sformatf("%s: SPLIT read between cycles %0d and %0d gave k = %0d, not the model's", label,
                                  poll_address_cycle[i], poll_data_cycle[i], k));
      end
      if (r2_bound)
        for (int block = 0; block < split_count; block++)
          expect_that(split_k(split_memory[block]) >= -1 && split_k(split_memory[block]) <= 1,
                      $sformatf("%s: split.hex has k = %0d after block %0d", label, split_k(split_memory[block]), block));
      expect_that(blocks_seen > 0 && covered * 2 >= blocks_seen,
                  $sformatf("%s: only %0d of %0d blocks sampled on their own", label, covered, blocks_seen));
      note($sformatf("%s: %0d SPLIT reads, %0d of %0d blocks sampled on their own, largest |k| read %0d", label,
                     poll_count, covered, blocks_seen, worst));
    endfunction

    // R1: output composite at every accepted peak at most T, and at T where the peak's own window
    // gives the largest reduction
    function automatic void check_r1(input string label);
      int j;
      int e;
      int composite;
      int own;
      int other;
      int value;
      int distance;
      int worst;
      int exact;
      worst = -1000000;
      exact = 0;
      expect_that(peak_count > 0, $sformatf("%s: no accepted peak to check", label));
      for (int i = 0; i < peak_count; i++) begin
        j = int'(peak_memory[i][39:16]);
        e = int'(peak_memory[i][15:0]);
        if (j >= got_count[0] || j >= got_count[1] || j >= SAMPLE_MAX) begin
          expect_that(1'b0, $sformatf("%s: peak at %0d beyond the outputs", label, j));
          continue;
        end
        composite = magnitude(got[0][j]) + magnitude(got[1][j]);
        if (composite - cfg_threshold > worst)
          worst = composite - cfg_threshold;
        expect_that(composite <= cfg_threshold + R1_TOLERANCE,
                    $sformatf("%s: composite %0d at peak %0d exceeds T = %0d", label, composite, j, cfg_threshold));
        own = int'((longint'(e) * cfg_table[0] + 32768) >>> 16);
        other = 0;
        for (int m = 0; m < peak_count; m++) begin
          distance = int'(peak_memory[m][39:16]) - j;
          distance = distance < 0 ? -distance : distance;
          if (m != i && distance <= cfg_half_window) begin
            value = int'((longint'(peak_memory[m][15:0]) * cfg_table[distance] + 32768) >>> 16);
            if (value > other)
              other = value;
          end
        end
        if (own >= other) begin
          exact++;
          expect_that(composite >= cfg_threshold - R1_TOLERANCE,
                      $sformatf("%s: composite %0d at peak %0d is below T = %0d", label, composite, j, cfg_threshold));
        end
      end
      note($sformatf("%s: R1 over %0d peaks (%0d with their own window largest), composite - T at most %0d", label,
                     peak_count, exact, worst));
    endfunction

    // Energy of one finished block against the monitor's registers
    task automatic check_block_energy(input string label);
      int size;
      int block;
      logic [31:0] count_before;
      logic [31:0] count_after;
      logic [31:0] words [8];
      longint error_sum [2];
      longint signal_sum [2];
      longint x [2];
      longint y [2];
      longint error_part;
      longint signal_part;
      size = block_size();
      block = got_count[0] / size;
      wait_outputs((block + 1) * size + 24, 4 * size + 1000, {label, " energy block"});
      poll_pause = 1'b1;
      wait (!poll_busy);
      read_register(ADDR_BLOCK_COUNT, count_before);
      for (int i = 0; i < 8; i++)
        read_register(ADDR_ERROR0_LO + 12'(4 * i), words[i]);
      read_register(ADDR_BLOCK_COUNT, count_after);
      poll_pause = 1'b0;
      expect_that(count_before == count_after, $sformatf("%s: a block ended during the energy reads", label));
      block = int'(count_before) - 1;
      expect_that(block >= 0 && (block + 1) * size <= got_count[0] && (block + 2) * size > got_count[0] - 200,
                  $sformatf("%s: BLOCK_COUNT %0d with %0d outputs of blocks of %0d", label, count_before, got_count[0],
                            size));
      if (block < 0 || (block + 1) * size > got_count[0])
        return;
      for (int band = 0; band < 2; band++) begin
        error_sum[band] = 0;
        signal_sum[band] = 0;
        for (int i = block * size; i < (block + 1) * size; i++) begin
          error_part = 0;
          signal_part = 0;
          for (int part = 0; part < 2; part++) begin
            x[part] = longint'($signed(interpolated[band][i][16 * part +: 16]));
            y[part] = longint'($signed(got[band][i][16 * part +: 16]));
            error_part += (x[part] - y[part]) * (x[part] - y[part]);
            signal_part += x[part] * x[part];
          end
          error_sum[band] += error_part >>> 8;
          signal_sum[band] += signal_part >>> 8;
        end
        expect_that({words[4 * band + 1][7:0], words[4 * band]} === error_sum[band][39:0] &&
                    {words[4 * band + 3][7:0], words[4 * band + 2]} === signal_sum[band][39:0] &&
                    words[4 * band + 1][31:8] === '0 && words[4 * band + 3][31:8] === '0,
                    $sformatf("%s: band %0d block %0d E/S read %0h/%0h, expected %0h/%0h", label, band, block,
                              {words[4 * band + 1][7:0], words[4 * band]}, {words[4 * band + 3][7:0], words[4 * band + 2]},
                              error_sum[band][39:0], signal_sum[band][39:0]));
      end
      note($sformatf("%s: block %0d energies match (E0 %0d, S0 %0d)", label, block, error_sum[0], signal_sum[0]));
    endtask

    // Runs a started case to its last output and checks all it defines
    task automatic finish_case(input string label, input bit check_r1_property, input bit r2_bound,
                               input bit check_energy);
      interpolate(0, cfg_skew[0]);
      interpolate(1, cfg_skew[1]);
      if (has_split)
        start_poller();
      if (check_energy && block_size() >= 256)
        check_block_energy(label);
      wait_outputs(case_samples, case_samples + 4 * case_ticks + 4000, label);
      if (has_split)
        stop_poller();
      wait_core_cycles(64);
      void'(compare_band(0, label, 0, 0, case_samples, 1'b1));
      void'(compare_band(1, label, 0, 0, case_samples, 1'b1));
      check_gain_bound(label, case_samples);
      check_status_file(label);
      check_stream_counters(label);
      if (has_split)
        check_split_records(label, r2_bound);
      if (check_r1_property)
        check_r1(label);
    endtask

    function automatic int samples_per_kcycle();
      int lowest;
      int first;
      int count;
      lowest = 1000000;
      for (int band = 0; band < 2; band++) begin
        count = 0;
        first = got_cycle[band][256];
        for (int i = 256; i < got_count[band] && i < SAMPLE_MAX; i++)
          if (got_cycle[band][i] >= first && got_cycle[band][i] < first + 1000)
            count++;
        if (count < lowest)
          lowest = count;
      end
      return lowest;
    endfunction

    function automatic real decibels(input real ratio);
      return ratio > 0.0 ? 10.0 * $log10(ratio) : -999.0;
    endfunction

    // Load over the steady window. It starts with the output of the first sample that windows
    // from steady input can cover on every slot, and ends before the last tick pair is offered.
    // A slot plays a window for each accepted peak, one tap on each of samples j - h .. j + h,
    // so the slots that play on a sample are the windows of the case's accepted peaks that
    // cover it. The run checks each output sample and the peak counters against the same case.
    // A peak within h of the stream start also plays taps on samples before y[0], so coverage
    // starts at sample -256.
    function automatic void report_load(input string label, input bit full_load_expected);
      int coverage [SAMPLE_MAX + 512];
      int first_sample;
      int first_cycle;
      int end_cycle;
      int index;
      int sample;
      int cycles;
      int full_scale_cycles;
      int all_slot_cycles;
      int all_slot_samples;
      longint slot_taps;
      real energy [2];
      longint largest [2];
      real full_scale_pct;
      real all_slots_pct;

      // windows of the accepted peaks
      foreach (coverage[i])
        coverage[i] = 0;
      for (int peak = 0; peak < peak_count; peak++) begin
        index = int'(peak_memory[peak][39:16]);
        for (int offset = -cfg_half_window; offset <= cfg_half_window; offset++)
          if (index + offset + 256 >= 0 && index + offset + 256 < SAMPLE_MAX + 512)
            coverage[index + offset + 256]++;
      end
      all_slot_samples = 0;
      foreach (coverage[i])
        if (coverage[i] == SLOT_COUNT)
          all_slot_samples++;

      // steady window in cycles
      first_sample = 2 * ((cfg_skew[0] > cfg_skew[1] ? cfg_skew[0] : cfg_skew[1]) + 12) + 2 * cfg_half_window + 1;
      end_cycle = 2 * (case_ticks - 2);
      if (first_sample >= got_count[0] || end_cycle > CYCLE_MAX) begin
        expect_that(1'b0, $sformatf("%s: no steady window (sample %0d of %0d, end cycle %0d)", label, first_sample,
                                    got_count[0], end_cycle));
        return;
      end
      first_cycle = got_cycle[0][first_sample];
      if (first_cycle >= end_cycle) begin
        expect_that(1'b0, $sformatf("%s: steady window from cycle %0d to %0d is empty", label, first_cycle,
                                    end_cycle));
        return;
      end

      // shares over the window
      cycles = 0;
      full_scale_cycles = 0;
      all_slot_cycles = 0;
      slot_taps = 0;
      energy = '{0.0, 0.0};
      largest = '{0, 0};
      for (int cycle = first_cycle; cycle < end_cycle; cycle++) begin
        sample = first_sample + cycle - first_cycle;
        if (sample >= got_count[0]) begin
          expect_that(1'b0, $sformatf("%s: output %0d of the steady window never left", label, sample));
          return;
        end
        expect_that(got_cycle[0][sample] == cycle, $sformatf("%s: output %0d left in cycle %0d, not %0d", label,
                                                             sample, got_cycle[0][sample], cycle));
        cycles++;
        if (held_power[0][cycle] >= FULL_SCALE_MINIMUM * FULL_SCALE_MINIMUM &&
            held_power[1][cycle] >= FULL_SCALE_MINIMUM * FULL_SCALE_MINIMUM)
          full_scale_cycles++;
        if (coverage[sample + 256] == SLOT_COUNT)
          all_slot_cycles++;
        slot_taps += coverage[sample + 256];
        for (int band = 0; band < 2; band++) begin
          energy[band] += real'(held_power[band][cycle]);
          if (held_power[band][cycle] > largest[band])
            largest[band] = held_power[band][cycle];
        end
      end
      full_scale_pct = 100.0 * full_scale_cycles / cycles;
      all_slots_pct = 100.0 * all_slot_cycles / cycles;

      note($sformatf("%s: steady window cycles %0d to %0d (%0d cycles, output samples from %0d)", label, first_cycle,
                     end_cycle - 1, cycles, first_sample));
      for (int band = 0; band < 2; band++)
        note($sformatf("%s: band %0d at %0.2f dBFS rms, %0.2f dBFS peak", label, band,
                       decibels(energy[band] / cycles / real'(FULL_SCALE * FULL_SCALE)),
                       decibels(real'(largest[band]) / real'(FULL_SCALE * FULL_SCALE))));
      note($sformatf("%s: both bands at full scale in %0d cycles, every slot playing in %0d, %0.3f slots on average",
                     label, full_scale_cycles, all_slot_cycles, real'(slot_taps) / cycles));
      $display("FIGURE full_scale_pct %0.2f", full_scale_pct);
      $display("FIGURE all_slots_pct %0.2f", all_slots_pct);
      $display("FIGURE all_slots_samples %0d", all_slot_samples);
      $display("FIGURE steady_from_ns %0.3f", cycle_zero_ns + first_cycle * period_ns);
      $display("FIGURE steady_to_ns %0.3f", cycle_zero_ns + end_cycle * period_ns);
      if (full_load_expected) begin
        expect_that(full_scale_pct >= 99.0, $sformatf("%s: both bands at full scale in %0.2f%% of the window", label,
                                                      full_scale_pct));
        expect_that(all_slots_pct >= 99.0, $sformatf("%s: every slot playing in %0.2f%% of the window", label,
                                                     all_slots_pct));
      end
    endfunction

    task automatic test_workload();
      int figure;
      start_case("workload", 1, 1, 1'b1);
      finish_case("workload", 1'b0, 1'b0, 1'b1);
      expect_that(got_count[0] >= 1256 + 1000, "workload: too few outputs for the throughput window");
      figure = samples_per_kcycle();
      $display("FIGURE samples_per_kcycle %0d", figure);
      expect_that(figure == 1000, $sformatf("workload: %0d samples per 1,000 cycles, expected 1000", figure));
      report_load("workload", 1'b0);
    endtask

    task automatic test_full_load();
      start_case("full_load", 1, 1, 1'b1);
      finish_case("full_load", 1'b0, 1'b0, 1'b1);
      report_load("full_load", 1'b1);
    endtask

    task automatic test_directed();
      start_case("r1_split_b0", 1, 1, 1'b1);
      finish_case("r1_split_b0", 1'b1, 1'b0, 1'b0);
      start_case("r1_split_b1", 0, 0, 1'b1);
      finish_case("r1_split_b1", 1'b1, 1'b0, 1'b0);
      start_case("r3_two_peaks", 1, 0, 1'b1);
      finish_case("r3_two_peaks", 1'b1, 1'b0, 1'b0);
      start_case("case_end_stop", 1, 1, 1'b1);
      finish_case("case_end_stop", 1'b1, 1'b0, 1'b0);
      start_case("case_cap_step", 1, 1, 1'b1);
      finish_case("case_cap_step", 1'b0, 1'b0, 1'b0);
      start_case("case_high_excess", 1, 0, 1'b1);
      finish_case("case_high_excess", 1'b1, 1'b0, 1'b0);
      start_case("case_four_slots", 0, 1, 1'b1);
      finish_case("case_four_slots", 1'b1, 1'b0, 1'b0);
      test_cap_arms();
    endtask

    // Capped peaks that meet k at each value from 0 to the clamp, toward each band in turn.
    // Each peak after the first saturates the divider, so the cap table's entry for |k| sets
    // its excess, and every output sample is compared with the case.
    task automatic test_cap_arms();
      string name;
      int reached;
      for (int band = 0; band < 2; band++) begin
        name = $sformatf("case_cap_arms_b%0d", band);
        start_case(name, band, 1 - band, 1'b1);
        reached = 0;
        for (int block = 0; block < split_count; block++)
          if ((1 - 2 * band) * split_k(split_memory[block]) > reached)
            reached = (1 - 2 * band) * split_k(split_memory[block]);
        expect_that(has_split && has_peaks && peak_count == 28 && reached == 21,
                    $sformatf("%s: needs split.hex up to |k| = 21 and 28 peaks, has %0d peaks and |k| up to %0d",
                              name, peak_count, reached));
        finish_case(name, 1'b0, 1'b0, 1'b0);
      end
    endtask

    task automatic test_split();
      start_case("r2_weak_band", 1, 1, 1'b1);
      expect_that(has_split, "r2_weak_band has no split.hex");
      finish_case("r2_weak_band", 1'b0, 1'b1, 1'b0);
    endtask

    // Output samples of a band that the gain took to zero from a nonzero delayed input
    function automatic int zeroed_samples(input int band, input int count);
      int zeroed;
      zeroed = 0;
      for (int i = 0; i < count && i < got_count[band]; i++)
        if (got[band][i] === 32'h0 && interpolated[band][i] !== 32'h0)
          zeroed++;
      return zeroed;
    endfunction

    // Capped window across four weight steps toward one band, each band in turn. Near the
    // window's centre s_b * r exceeds one, and the gain of that band must stop at zero.
    task automatic test_weight_cap();
      string name;
      int zeroed;
      for (int band = 0; band < 2; band++) begin
        name = $sformatf("case_weight_cap_b%0d", band);
        start_case(name, 1 - band, band, 1'b1);
        expect_that(has_split && peak_count == 1, $sformatf("%s: needs split.hex and one peak", name));
        finish_case(name, 1'b0, 1'b0, 1'b0);
        zeroed = zeroed_samples(band, case_samples);
        note($sformatf("%s: band %0d output zero from a nonzero input on %0d samples", name, band, zeroed));
        expect_that(zeroed >= 40, $sformatf("%s: band %0d gain at zero on only %0d samples", name, band, zeroed));
      end
    endtask

    // A skew that leaves 0 within one pass of the line after a core reset. The line still
    // holds loud words from before the reset, and silence after it must keep every output at
    // zero, whichever tick the new skews take effect on.
    task automatic test_skew_change();
      string label;
      int count;
      int loud;
      label = "skew change";
      full_reset();
      wait_status_bit(STATUS_IDLE, 1'b1, 200, "idle after reset");
      write_expect(ADDR_SKEW0, 0, OKAY, label);
      write_expect(ADDR_SKEW1, 0, OKAY, label);
      write_expect(ADDR_CTRL, 0, OKAY, label);

      // loud stream over more than one pass of the 256-word lines
      clear_stream();
      stream_length = 400;
      for (int tick = 1; tick < 400; tick++) begin
        stream[0][tick] = {1'b1, 16'(20000 - tick * 37), 16'(tick * 53 - 25000)};
        stream[1][tick] = {1'b1, 16'(tick * 29 - 18000), 16'(21000 - tick * 41)};
      end
      stream_phase = '{1, 0};
      pulse_core_reset();
      stream_on = 1'b1;
      interpolate(0, 0);
      interpolate(1, 0);
      wait_outputs(600, 2000, label);
      void'(compare_band(0, label, 0, 0, 600, 1'b0));
      void'(compare_band(1, label, 0, 0, 600, 1'b0));

      // core reset alone, then silence and new skews
      clear_stream();
      pulse_core_reset();
      wait_status_bit(STATUS_IDLE, 1'b1, 200, label);
      wait_core_cycles(20);
      write_expect(ADDR_SKEW0, 5, OKAY, label);
      write_expect(ADDR_SKEW1, 9, OKAY, label);
      expect_that(core_cycle() < 2 * 200, $sformatf("%s: skews written in cycle %0d, late for the line's first pass",
                                                    label, core_cycle()));
      wait_core_cycles(2 * 256 - core_cycle());
      count = got_count[0] < got_count[1] ? got_count[0] : got_count[1];
      loud = 0;
      for (int band = 0; band < 2; band++)
        for (int i = 0; i < count && i < SAMPLE_MAX; i++)
          if (got[band][i] !== 32'h0)
            loud++;
      note($sformatf("%s: %0d outputs of each band after the reset, %0d not zero", label, count, loud));
      expect_that(count >= 400, $sformatf("%s: only %0d outputs after the reset", label, count));
      expect_that(loud == 0, $sformatf("%s: %0d outputs show words from before the core reset", label, loud));
    endtask

    task automatic test_changes();
      test_weight_cap();
      test_skew_change();
    endtask

    // Engine disabled: the output is the interpolated input, which the bench computes itself
    task automatic counter_segment();
      int ticks;
      logic [1:0] response;
      ticks = 400;
      full_reset();
      wait_status_bit(STATUS_IDLE, 1'b1, 200, "idle after reset");
      write_expect(ADDR_SKEW0, 3, OKAY, "counters");
      write_expect(ADDR_SKEW1, 0, OKAY, "counters");
      write_expect(ADDR_CTRL, 0, OKAY, "counters");
      clear_stream();
      stream_length = ticks;
      for (int tick = 1; tick < ticks; tick++) begin
        stream[0][tick] = {1'b1, 16'(tick * 97 - 9000), 16'(12000 - tick * 61)};
        stream[1][tick] = {tick >= 10, 16'(-tick * 53), 16'(tick * 71 - 14000)};
      end
      overrun_at[0][50] = 1'b1;
      overrun_at[0][51] = 1'b1;
      overrun_at[0][120] = 1'b1;
      overrun_at[1][200] = 1'b1;
      stream[0][80][32] = 1'b0;
      stream[0][81][32] = 1'b0;
      stream[1][150][32] = 1'b0;
      stream_phase = '{0, 1};
      pulse_core_reset();
      stream_on = 1'b1;
      interpolate(0, 3);
      interpolate(1, 0);
      wait_outputs(2 * ticks + 40, 6 * ticks + 1000, "counters");
      void'(compare_band(0, "counters", 0, 0, 2 * ticks + 40, 1'b0));
      void'(compare_band(1, "counters", 0, 0, 2 * ticks + 40, 1'b0));
      check_stream_counters("counters");
    endtask

    task automatic test_stream();
      string names [2] = '{"skew", "skew_zero"};
      foreach (names[i])
        for (int phase = 1; phase >= 0; phase--) begin
          start_case(names[i], phase, phase, 1'b1);
          finish_case($sformatf("%s phase %0d", names[i], phase), 1'b0, 1'b0, 1'b0);
        end
      counter_segment();
    endtask

    function automatic logic [31:0] expected_reset_value(input logic [11:0] address);
      case (address)
        ADDR_ID: return BLOCK_ID;
        ADDR_STATUS: return 32'h1;
        ADDR_SPLIT: return 32'h4000_0000;
        default: return 32'h0;
      endcase
    endfunction

    function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe);
      logic [31:0] result;
      result = old_value;
      for (int i = 0; i < 4; i++)
        if (strobe[i])
          result[8 * i +: 8] = data[8 * i +: 8];
      return result;
    endfunction

    task automatic check_register_map();
      logic [31:0] value;
      logic [31:0] data;
      logic [1:0] response;
      logic [31:0] patterns [8] = '{32'hFFFF_FFFF, 32'h0, 32'h0, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0, 32'h1234_5678,
                                    32'h0000_0010};
      logic [3:0] strobes [8] = '{4'hF, 4'h1, 4'h2, 4'h4, 4'h8, 4'hC, 4'hF, 4'h3};

      // reset values
      read_expect(ADDR_CTRL, 32'h0, OKAY, "reset value");
      foreach (rw_registers[i])
        read_expect(rw_registers[i].address, rw_registers[i].reset_value, OKAY, "reset value");
      foreach (ro_addresses[i])
        read_expect(ro_addresses[i], expected_reset_value(ro_addresses[i]), OKAY, "reset value");

      // read-back with byte strobes
      foreach (rw_registers[i]) begin
        value = rw_registers[i].reset_value;
        foreach (patterns[p]) begin
          axi_write(rw_registers[i].address, patterns[p], strobes[p], response);
          expect_that(response === OKAY, $sformatf("write to 0x%03h answered %02b", rw_registers[i].address, response));
          value = merge(value, patterns[p], strobes[p]) & rw_registers[i].mask;
          if (rw_registers[i].address == ADDR_BLOCK_LEN && value < 15)
            value = 15;
          read_expect(rw_registers[i].address, value, OKAY, $sformatf("strobe %h", strobes[p]));
        end
        write_expect(rw_registers[i].address, rw_registers[i].reset_value, OKAY, "restore");
      end

      // CTRL
      axi_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'hE, response);
      read_expect(ADDR_CTRL, 32'h0, OKAY, "CTRL strobe without byte 0");
      write_expect(ADDR_CTRL, 32'hFFFF_FFFF, OKAY, "CTRL");
      read_expect(ADDR_CTRL, 32'h3, OKAY, "CTRL set");
      read_register(ADDR_STATUS, data);
      expect_that(data[STATUS_IDLE] === 1'b0, "STATUS.IDLE set while enabled");
      write_expect(ADDR_CTRL, 32'h0, OKAY, "CTRL");
      read_expect(ADDR_CTRL, 32'h0, OKAY, "CTRL clear");
      wait_status_bit(STATUS_IDLE, 1'b1, 400, "idle after disable");

      // RO registers refuse writes
      foreach (ro_addresses[i]) begin
        write_expect(ro_addresses[i], 32'hFFFF_FFFF, SLVERR, "RO write");
        read_expect(ro_addresses[i], expected_reset_value(ro_addresses[i]), OKAY, "after RO write");
      end

      // holes
      foreach (holes[i]) begin
        read_expect(holes[i], 32'h0, DECERR, "hole");
        write_expect(holes[i], 32'hFFFF_FFFF, DECERR, "hole");
      end
      read_expect(ADDR_LIMIT1, 32'd2621, OKAY, "after hole writes");

      // BLOCK_LEN clamp
      write_expect(ADDR_BLOCK_LEN, 3, OKAY, "clamp");
      read_expect(ADDR_BLOCK_LEN, 15, OKAY, "clamp of 3");
      write_expect(ADDR_BLOCK_LEN, 14, OKAY, "clamp");
      read_expect(ADDR_BLOCK_LEN, 15, OKAY, "clamp of 14");
      write_expect(ADDR_BLOCK_LEN, 16, OKAY, "clamp");
      read_expect(ADDR_BLOCK_LEN, 16, OKAY, "no clamp of 16");
      write_expect(ADDR_BLOCK_LEN, 32'hFFFF_0000, OKAY, "clamp");
      read_expect(ADDR_BLOCK_LEN, 15, OKAY, "clamp of 0");
      write_expect(ADDR_BLOCK_LEN, 4095, OKAY, "restore");

      // table words while idle
      write_expect(ADDR_WINDOW, 32'hDEAD_1234, OKAY, "table");
      write_expect(ADDR_WINDOW + 12'd4, 32'h0000_8001, OKAY, "table");
      write_expect(ADDR_WINDOW + 12'h1FC, 32'h0000_7FFE, OKAY, "table");
      write_expect(ADDR_WINDOW + 12'h3FC, 32'h0000_FFFF, OKAY, "table");
      read_expect(ADDR_WINDOW, 32'h0000_1234, OKAY, "table read-back");
      read_expect(ADDR_WINDOW + 12'd4, 32'h0000_8001, OKAY, "table read-back");
      read_expect(ADDR_WINDOW + 12'h1FC, 32'h0000_7FFE, OKAY, "table read-back");
      read_expect(ADDR_WINDOW + 12'h3FC, 32'h0000_FFFF, OKAY, "table read-back");
      axi_write(ADDR_WINDOW, 32'h0000_AB00, 4'h2, response);
      expect_that(response === OKAY, "table write with strobe answered an error");
      read_expect(ADDR_WINDOW, 32'h0000_AB34, OKAY, "table strobe");
    endtask

    // A read and a write in one cycle: the read returns the value before the write
    task automatic check_simultaneous();
      logic [31:0] data;
      logic [1:0] read_response;
      logic [1:0] write_response;
      fork
        axi_write(ADDR_THRESHOLD, 32'h0000_ABCD, 4'hF, write_response);
        axi_read(ADDR_THRESHOLD, data, read_response);
      join
      expect_that(write_response === OKAY && read_response === OKAY, "simultaneous THRESHOLD access answered an error");
      expect_that(data === 32'h0001_FFFF, $sformatf("simultaneous read of THRESHOLD gave 0x%08h, not the old value", data));
      read_expect(ADDR_THRESHOLD, 32'h0000_ABCD, OKAY, "after simultaneous write");
      fork
        axi_write(ADDR_WINDOW + 12'd8, 32'h0000_0555, 4'hF, write_response);
        axi_read(ADDR_WINDOW + 12'd8, data, read_response);
      join
      write_expect(ADDR_WINDOW + 12'd8, 32'h0000_0AAA, OKAY, "table");
      fork
        axi_write(ADDR_WINDOW + 12'd8, 32'h0000_0333, 4'hF, write_response);
        axi_read(ADDR_WINDOW + 12'd8, data, read_response);
      join
      expect_that(data === 32'h0000_0AAA && read_response === OKAY && write_response === OKAY,
                  $sformatf("simultaneous table access gave 0x%08h, not the old value", data));
      read_expect(ADDR_WINDOW + 12'd8, 32'h0000_0333, OKAY, "table after simultaneous write");
      fork
        axi_write(ADDR_LIMIT0, 32'd1000, 4'hF, write_response);
        axi_read(ADDR_LIMIT1, data, read_response);
      join
      expect_that(data === 32'd2621 && write_response === OKAY, "independent read and write in one cycle");
      read_expect(ADDR_LIMIT0, 32'd1000, OKAY, "independent write");
      write_expect(ADDR_LIMIT0, 2621, OKAY, "restore");
      write_expect(ADDR_THRESHOLD, 32'h1FFFF, OKAY, "restore");
    endtask

    // A second write offered while the first one's response waits for bready is taken only after it
    task automatic check_write_behind_response();
      logic [1:0] first_response;
      logic [1:0] second_response;
      int early_ready;
      cfg_drive();
      s_axil_bready = 1'b0;
      axi_write(ADDR_LIMIT0, 32'd1234, 4'hF, first_response);
      early_ready = 0;
      fork
        axi_write(ADDR_LIMIT1, 32'd4321, 4'hF, second_response);
        begin
          repeat (8) begin
            cfg_sample();
            if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_bvalid !== 1'b1)
              early_ready++;
          end
          cfg_drive();
          s_axil_bready = 1'b1;
        end
      join
      expect_that(first_response === OKAY && second_response === OKAY,
                  $sformatf("writes behind a held response answered %02b and %02b", first_response, second_response));
      expect_that(early_ready == 0, $sformatf("%0d register cycles with a write ready or no bvalid while bready was low",
                                              early_ready));
      read_expect(ADDR_LIMIT0, 32'd1234, OKAY, "first write behind a held response");
      read_expect(ADDR_LIMIT1, 32'd4321, OKAY, "second write behind a held response");
      write_expect(ADDR_LIMIT0, 2621, OKAY, "restore");
      write_expect(ADDR_LIMIT1, 2621, OKAY, "restore");
    endtask

    function automatic void model_engine(input int count, input int threshold, input int half_window,
                                         input int table_first [256], input int table_second [256], input int boundary);
      int slot_peak [SLOT_COUNT];
      int previous;
      int following;
      int slot;
      longint excess;
      longint divisor;
      longint tap;
      int sample;
      model_peaks.delete();
      for (int j = 0; j < count; j++) begin
        model_magnitude[0][j] = magnitude(interpolated[0][j]);
        model_magnitude[1][j] = magnitude(interpolated[1][j]);
        model_envelope[j] = model_magnitude[0][j] + model_magnitude[1][j];
        model_reduction[j] = 0;
      end
      for (int s = 0; s < SLOT_COUNT; s++)
        slot_peak[s] = -1000000;
      for (int j = 0; j + 1 < count; j++) begin
        previous = j > 0 ? model_envelope[j - 1] : 0;
        following = model_envelope[j + 1];
        if (model_envelope[j] > threshold && model_envelope[j] > previous && model_envelope[j] >= following) begin
          slot = -1;
          for (int s = SLOT_COUNT - 1; s >= 0; s--)
            if (j > slot_peak[s] + 2 * half_window)
              slot = s;
          if (slot < 0)
            continue;
          slot_peak[slot] = j;
          model_peaks.push_back(j);
          divisor = (longint'(16384) * model_magnitude[0][j] + longint'(16384) * model_magnitude[1][j]) >>> 14;
          excess = longint'(model_envelope[j] - threshold) >= divisor ? 65536 : (longint'(model_envelope[j] - threshold) * 65536) / divisor;
          if (excess > 65535)
            excess = 65535;
          for (int n = 0; n <= 2 * half_window; n++) begin
            sample = j - half_window + n;
            if (sample < 0 || sample >= count)
              continue;
            tap = longint'(j < boundary ? table_first[n > half_window ? n - half_window : half_window - n]
                                        : table_second[n > half_window ? n - half_window : half_window - n]);
            tap = (excess * tap + 32768) >>> 16;
            if (tap > longint'(model_reduction[sample]))
              model_reduction[sample] = int'(tap);
          end
        end
      end
      for (int j = 0; j < count; j++) begin
        tap = (longint'(16384) * model_reduction[j] + 8192) >>> 14;
        if (tap > 65536)
          tap = 65536;
        model_output[0][j] = apply_gain(interpolated[0][j], 65536 - tap);
        model_output[1][j] = apply_gain(interpolated[1][j], 65536 - tap);
      end
    endfunction

    // R7: clear ENABLE while a window plays, then try the table at once and keep trying
    task automatic check_idle_interlock();
      int half_window;
      int threshold;
      int table_first [256];
      int table_second [256];
      int first_peak;
      int second_peak;
      int second_tick;
      int clear_cycle;
      int idle_seen_cycle;
      int first_okay_cycle;
      int okay_attempt;
      int attempts;
      bit idle_seen;
      int window_end_cycle;
      int end_sample;
      int mismatches;
      int asymmetric;
      logic [31:0] data;
      logic [1:0] response;

      half_window = 64;
      threshold = 26000;
      for (int i = 0; i < 256; i++)
        table_first[i] = i <= half_window ? 65535 - (i * 65535) / (half_window + 1) : 0;
      full_reset();
      wait_status_bit(STATUS_IDLE, 1'b1, 200, "R7 idle after reset");
      for (int i = 0; i < 256; i++)
        write_expect(ADDR_WINDOW + 12'(4 * i), table_first[i], OKAY, "R7 table");
      write_expect(ADDR_THRESHOLD, threshold, OKAY, "R7");
      write_expect(ADDR_HALF_WINDOW, half_window, OKAY, "R7");
      write_expect(ADDR_BLOCK_LEN, 32'hFFFF, OKAY, "R7");
      write_expect(ADDR_CTRL, 1, OKAY, "R7 enable");

      // band 1 steady at 12000 shows the gain, band 0 carries one impulse a peak
      clear_stream();
      stream_length = TICK_MAX;
      for (int tick = 1; tick < TICK_MAX; tick++) begin
        stream[0][tick] = {1'b1, 32'h0};
        stream[1][tick] = {1'b1, 16'd0, 16'd12000};
      end
      stream[0][150] = {1'b1, 16'd0, 16'd20000};
      first_peak = 2 * (150 + 5) + 1;
      stream_phase = '{1, 1};
      pulse_core_reset();
      stream_on = 1'b1;

      wait_outputs(first_peak - half_window / 2, 4000, "R7 window start");
      axi_write(ADDR_CTRL, 0, 4'hF, response);
      expect_that(response === OKAY, "R7: clearing ENABLE answered an error");
      clear_cycle = last_b_cycle;

      // table writes from the first register cycle on, with the other interlocked accesses after the first
      idle_seen = 1'b0;
      idle_seen_cycle = -1;
      okay_attempt = -1;
      first_okay_cycle = 0;
      attempts = 0;
      while (okay_attempt < 0 && attempts < 80) begin
        axi_write(ADDR_WINDOW + 12'd40, 1000 + attempts, 4'hF, response);
        if (response === OKAY) begin
          okay_attempt = attempts;
          first_okay_cycle = last_aw_cycle;
        end else begin
          expect_that(response === SLVERR, $sformatf("R7: table write answered %02b", response));
          expect_that(!idle_seen, "R7: table write refused after STATUS showed IDLE");
        end
        if (attempts == 0) begin
          axi_read(ADDR_WINDOW + 12'd40, data, response);
          expect_that(response === SLVERR, $sformatf("R7: table read while not idle answered %02b", response));
          write_expect(ADDR_HALF_WINDOW, 5, SLVERR, "R7 h while not idle");
          write_expect(ADDR_SKEW0, 7, SLVERR, "R7 skew while not idle");
          read_expect(ADDR_HALF_WINDOW, half_window, OKAY, "R7 h read while not idle");
          read_expect(ADDR_SKEW0, 0, OKAY, "R7 skew read while not idle");
        end
        attempts++;
        if (okay_attempt < 0) begin
          read_register(ADDR_STATUS, data);
          if (data[STATUS_IDLE] === 1'b1 && !idle_seen) begin
            idle_seen = 1'b1;
            idle_seen_cycle = last_r_cycle;
          end
        end
      end
      expect_that(okay_attempt > 0, $sformatf("R7: first table write at attempt %0d", okay_attempt));
      expect_that(idle_seen_cycle < 0 || idle_seen_cycle <= clear_cycle + 2 * half_window + 1 + L_SIDE + 24,
                  $sformatf("R7: IDLE seen %0d cycles after the disable", idle_seen_cycle - clear_cycle));
      if (okay_attempt >= 0)
        expect_that(first_okay_cycle <= clear_cycle + 2 * half_window + 1 + L_SIDE + 48,
                    $sformatf("R7: table writable only %0d cycles after the disable", first_okay_cycle - clear_cycle));
      read_expect(ADDR_WINDOW + 12'd40, 1000 + okay_attempt, OKAY, "R7 table word after idle");
      read_expect(ADDR_HALF_WINDOW, half_window, OKAY, "R7 h unchanged");
      read_expect(ADDR_SKEW0, 0, OKAY, "R7 skew unchanged");

      // a second window with the new word
      table_second = table_first;
      table_second[10] = 1000 + okay_attempt;
      write_expect(ADDR_CTRL, 1, OKAY, "R7 enable again");
      second_tick = (core_cycle() + 1) / 2 + 60;
      stream[0][second_tick] = {1'b1, 16'd0, 16'd20000};
      second_peak = 2 * (second_tick + 5) + 1;
      end_sample = second_peak + half_window + 40;
      wait_outputs(end_sample, 6000, "R7 second window");

      // the write that landed was not early: the first window's last tap left the gain stage
      window_end_cycle = got_cycle[1][first_peak + half_window];
      expect_that(first_okay_cycle >= window_end_cycle - L_GAIN - 8,
                  $sformatf("R7: table writable %0d cycles before the window's last tap reached the output",
                            window_end_cycle - first_okay_cycle));

      interpolate(0, 0);
      interpolate(1, 0);
      model_engine(end_sample, threshold, half_window, table_first, table_second, first_peak + 1);
      expect_that(model_peaks.size() == 2, $sformatf("R7: bench model finds %0d peaks, the stimulus makes 2",
                                                     model_peaks.size()));
      mismatches = 0;
      for (int band = 0; band < 2; band++)
        for (int j = 0; j < end_sample; j++)
          if (got[band][j] !== model_output[band][j]) begin
            if (mismatches < 4)
              $display("R7: band %0d output %0d is %08h, expected %08h", band, j, got[band][j], model_output[band][j]);
            mismatches++;
          end
      expect_that(mismatches == 0, $sformatf("R7: %0d outputs differ from the bench model", mismatches));
      asymmetric = 0;
      for (int n = 1; n <= half_window; n++)
        if (got[1][first_peak - n] !== got[1][first_peak + n])
          asymmetric++;
      expect_that(asymmetric == 0, $sformatf("R7: first window is asymmetric at %0d taps", asymmetric));
      expect_that(got[1][first_peak] !== got[1][first_peak - half_window - 1] &&
                  got[1][first_peak + half_window + 1] === {16'd0, 16'd12000} &&
                  got[1][first_peak + half_window] !== {16'd0, 16'd12000},
                  "R7: first window is not 2h + 1 taps long at the output");
      note($sformatf("R7: %0d table writes refused, the write at attempt %0d landed, %0d cycles after the disable",
                     okay_attempt, okay_attempt, first_okay_cycle - clear_cycle));
    endtask

    task automatic test_regs();
      full_reset();
      wait_status_bit(STATUS_IDLE, 1'b1, 200, "idle after reset");
      check_register_map();
      check_simultaneous();
      check_write_behind_response();
      check_idle_interlock();
    endtask

    task automatic test_reset_core();
      logic [31:0] data;
      logic [1:0] response;
      logic [31:0] split_data;
      logic [1:0] split_response;
      logic [1:0] write_response;
      int held;
      start_case("workload", 1, 1, 1'b1);
      interpolate(0, cfg_skew[0]);
      interpolate(1, cfg_skew[1]);
      wait_outputs(1500, 8000, "before core reset");
      gap_allowed = 1'b1;
      assert_core_reset();
      stream_on = 1'b0;
      junk_inputs = 1'b1;
      held = got_count[0];
      void'(compare_band(0, "before core reset", 0, 0, held, 1'b1));
      void'(compare_band(1, "before core reset", 0, 0, held, 1'b1));

      // accesses during the reset, once the register clock sees it
      repeat (3) cfg_drive();
      read_register(ADDR_STATUS, data);
      expect_that(data[STATUS_CORE_RESET] === 1'b1, $sformatf("STATUS 0x%08h without CORE_RESET in a core reset", data));
      read_expect(ADDR_PEAKS_ACCEPTED, 0, SLVERR, "core register in core reset");
      read_expect(ADDR_SPLIT, 0, SLVERR, "core register in core reset");
      read_expect(ADDR_WINDOW + 12'd20, 0, SLVERR, "table in core reset");
      write_expect(ADDR_WINDOW + 12'd20, 0, SLVERR, "table in core reset");
      write_expect(ADDR_LIMIT0, cfg_limit[0], OKAY, "register file in core reset");
      read_expect(ADDR_THRESHOLD, cfg_threshold, OKAY, "register file in core reset");
      read_expect(ADDR_HALF_WINDOW, cfg_half_window, OKAY, "register file in core reset");
      expect_that(got_count[0] == held, "outputs during the core reset");

      // first cycles after release: the register file at once, the core side once its synchroniser lets go
      junk_inputs = 1'b0;
      release_core_reset();
      gap_allowed = 1'b0;
      stream_on = 1'b1;
      fork
        begin
          axi_write(ADDR_THRESHOLD, cfg_threshold, 4'hF, write_response);
        end
        begin
          repeat (2) @(posedge clk_cfg);
          axi_read(ADDR_SPLIT, split_data, split_response);
        end
      join
      expect_that(write_response === OKAY, $sformatf("register write in the first cycle after the core reset answered %02b",
                                                     write_response));
      expect_that(split_response === OKAY && split_data === 32'h4000_0000,
                  $sformatf("SPLIT read two register cycles after the core reset: %02b, 0x%08h", split_response,
                            split_data));
      read_register(ADDR_STATUS, data);
      expect_that(data[STATUS_CORE_RESET] === 1'b0, "CORE_RESET still set after the core reset");

      // R5: the restarted stream matches the case from cycle 0
      wait_outputs(1000, 6000, "after core reset");
      void'(compare_band(0, "after core reset", 0, 0, 1000, 1'b1));
      void'(compare_band(1, "after core reset", 0, 0, 1000, 1'b1));
      read_expect(ADDR_CTRL, cfg_ctrl, OKAY, "kept");
      read_expect(ADDR_HALF_WINDOW, cfg_half_window, OKAY, "kept");
      read_expect(ADDR_SKEW0, cfg_skew[0], OKAY, "kept");
      read_expect(ADDR_SKEW1, cfg_skew[1], OKAY, "kept");
      read_expect(ADDR_BLOCK_LEN, cfg_block_len, OKAY, "kept");
      read_expect(ADDR_LIMIT0, cfg_limit[0], OKAY, "kept");
      read_expect(ADDR_LIMIT1, cfg_limit[1], OKAY, "kept");
      read_expect(ADDR_OVERRUN0, 0, OKAY, "inputs ignored in core reset");
      read_expect(ADDR_OVERRUN1, 0, OKAY, "inputs ignored in core reset");
      read_expect(ADDR_BIST_STATUS, 0, OKAY, "no BIST from the core reset");
      check_table_write_in_reset();
    endtask

    // A byte write of a table word is a read, a merge and a write on the core side. We assert the
    // core reset 1.3 core cycles after the register port hands the write over, when the core has
    // just started the read, so the access is in flight.
    task automatic check_table_write_in_reset();
      int index;
      int edges;
      logic [15:0] merged;
      logic [1:0] response;
      logic [31:0] data;
      index = cfg_half_window / 2;
      merged = {8'(cfg_table[index] >> 8), 8'(cfg_table[index]) ^ 8'h5A};
      write_expect(ADDR_CTRL, 0, OKAY, "disable before the table write");
      wait_status_bit(STATUS_IDLE, 1'b1, 2 * cfg_half_window + 400, "idle before the table write");
      gap_allowed = 1'b1;
      edges = 0;
      fork
        axi_write(ADDR_WINDOW + 12'(4 * index), {24'hFFFF_FF, merged[7:0]}, 4'h1, response);
        begin
          do @(negedge clk_core); while (s_axil_awready !== 1'b1);
          repeat (2) @(posedge clk_cfg);
          #(period_ns * 1.3);
          rst_core_n_request = 1'b0;
          -> reset_change;
          do begin
            @(posedge clk_cfg);
            edges++;
            @(negedge clk_core);
          end while (s_axil_bvalid !== 1'b1 && edges < 64);
        end
      join
      // It may still be carried out, but then it must answer within the first two register cycles
      expect_that(response === SLVERR || (response === OKAY && edges <= 2),
                  $sformatf("table write in flight at the core reset answered %02b after %0d register cycles",
                            response, edges));
      repeat (4) cfg_drive();
      release_core_reset();
      gap_allowed = 1'b0;
      wait_status_bit(STATUS_IDLE, 1'b1, 200, "idle after the core reset");
      read_register(ADDR_WINDOW + 12'(4 * index), data);
      if (response === OKAY)
        expect_that(data === {16'h0, merged}, $sformatf("table word %0d is 0x%04h after a write carried out, expected 0x%04h",
                                                        index, data, merged));
      else
        expect_that(data === cfg_table[index], $sformatf("table word %0d is 0x%04h after a refused write, expected 0x%04h",
                                                         index, data, cfg_table[index]));
      for (int i = 0; i <= cfg_half_window; i += 8)
        if (i != index)
          read_expect(ADDR_WINDOW + 12'(4 * i), cfg_table[i], OKAY, "table kept through the core reset");
      note($sformatf("table write in flight at the core reset answered %02b after %0d register cycles", response, edges));
    endtask

    // Three forms after rst_cfg_n: the model's output, then gain one (engine disabled),
    // then gain one with h back at 0, which skips h samples
    task automatic test_reset_cfg();
      int assert_sample;
      int assert_cycle;
      int phase;
      int phase_one_cycle;
      int phase_two_cycle;
      int late;
      int bad;
      int old_half_window;
      logic [31:0] data;
      logic [31:0] id_data;
      logic [1:0] read_response;
      logic [1:0] write_response;
      start_case("r3_two_peaks", 1, 1, 1'b1);
      expect_that(cfg_skew[0] == 0 && cfg_skew[1] == 0, "reset_cfg needs a case without skew");
      old_half_window = cfg_half_window;
      interpolate(0, 0);
      interpolate(1, 0);
      assert_sample = -1;
      for (int j = 300; j < case_samples && assert_sample < 0; j++)
        if (case_output[0][j] !== interpolated[0][j] || case_output[1][j] !== interpolated[1][j])
          assert_sample = j;
      expect_that(assert_sample > 0, "reset_cfg: the case has no window playing after sample 300");
      wait_outputs(assert_sample, 6000, "before the register reset");

      axi_watch = 1'b1;
      #(period_ns * 0.37);
      rst_cfg_n_request = 1'b0;
      -> reset_change;
      assert_cycle = core_cycle();
      cfg_drive();
      awaddr_request = ADDR_LIMIT0;
      wdata_request = 32'd77;
      wstrb_request = 4'hF;
      awvalid_request = 1'b1;
      wvalid_request = 1'b1;
      araddr_request = ADDR_ID;
      arvalid_request = 1'b1;
      repeat (30) cfg_drive();
      #(period_ns * 0.2);
      rst_cfg_n_request = 1'b1;
      -> reset_change;
      awvalid_request = 1'b0;
      wvalid_request = 1'b0;
      arvalid_request = 1'b0;
      axi_watch = 1'b0;

      // first register cycle after release
      fork
        axi_write(ADDR_THRESHOLD, 32'h0001_2345, 4'hF, write_response);
        axi_read(ADDR_ID, id_data, read_response);
      join
      expect_that(write_response === OKAY && read_response === OKAY && id_data === BLOCK_ID,
                  $sformatf("access in the first cycle after rst_cfg_n: %02b %02b 0x%08h", write_response, read_response,
                            id_data));
      read_expect(ADDR_THRESHOLD, 32'h0001_2345, OKAY, "write in the first cycle after rst_cfg_n");
      read_expect(ADDR_CTRL, 0, OKAY, "reset value after rst_cfg_n");
      read_expect(ADDR_HALF_WINDOW, 0, OKAY, "reset value after rst_cfg_n");
      read_expect(ADDR_SKEW0, 0, OKAY, "reset value after rst_cfg_n");
      read_expect(ADDR_SKEW1, 0, OKAY, "reset value after rst_cfg_n");
      read_expect(ADDR_BLOCK_LEN, 4095, OKAY, "reset value after rst_cfg_n");
      read_expect(ADDR_LIMIT0, 2621, OKAY, "reset value after rst_cfg_n");
      read_expect(ADDR_LIMIT1, 2621, OKAY, "reset value after rst_cfg_n");
      wait_status_bit(STATUS_IDLE, 1'b1, 100, "idle after rst_cfg_n");
      read_expect(ADDR_WINDOW, cfg_table[0], OKAY, "table kept through rst_cfg_n");
      read_expect(ADDR_WINDOW + 12'd4 * 12'(old_half_window), cfg_table[old_half_window], OKAY,
                  "table kept through rst_cfg_n");

      wait_outputs(case_samples, 4 * case_samples, "after the register reset");
      phase = 0;
      phase_one_cycle = -1;
      phase_two_cycle = -1;
      late = 0;
      bad = 0;
      for (int j = 0; j < case_samples; j++) begin
        if (phase == 0 && got[0][j] === case_output[0][j] && got[1][j] === case_output[1][j]) begin
          if (got_cycle[0][j] > assert_cycle + 20 &&
              (got[0][j] !== interpolated[0][j] || got[1][j] !== interpolated[1][j]))
            late++;
          continue;
        end
        if (phase <= 1 && got[0][j] === interpolated[0][j] && got[1][j] === interpolated[1][j]) begin
          if (phase == 0)
            phase_one_cycle = got_cycle[0][j];
          phase = 1;
          continue;
        end
        if (got[0][j] === interpolated[0][j + old_half_window] && got[1][j] === interpolated[1][j + old_half_window]) begin
          if (phase < 2)
            phase_two_cycle = got_cycle[0][j];
          phase = 2;
          continue;
        end
        if (bad < 4)
          $display("reset_cfg: output %0d (%08h %08h) fits none of the three forms", j, got[0][j], got[1][j]);
        bad++;
      end
      expect_that(bad == 0, $sformatf("reset_cfg: %0d outputs fit neither the model nor the gain-one stream", bad));
      expect_that(late == 0, $sformatf("reset_cfg: %0d outputs still gained 20 cycles after rst_cfg_n", late));
      expect_that(phase == 2 && phase_two_cycle >= assert_cycle && phase_two_cycle <= assert_cycle + 64,
                  $sformatf("reset_cfg: h took effect at cycle %0d, rst_cfg_n at %0d", phase_two_cycle, assert_cycle));
      note($sformatf("reset_cfg: gain one from cycle %0d, h = 0 from cycle %0d, rst_cfg_n at cycle %0d",
                     phase_one_cycle, phase_two_cycle, assert_cycle));
    endtask

    task automatic test_reset_tap();
      logic [31:0] data;
      tap_reset();
      start_case("workload", 1, 1, 1'b1);
      tap_instruction(IR_BIST_START, 1'b0, "reset_tap");
      wait_outputs(2000, 8000, "before trst_n");
      #(period_ns * 0.43);
      trst_n_request = 1'b0;
      -> reset_change;
      #(53.1);
      trst_n_request = 1'b1;
      -> reset_change;
      tap_leave_reset();
      tap_read_idcode("first access after trst_n");
      finish_case("reset_tap", 1'b0, 1'b0, 1'b0);
      read_register(ADDR_STATUS, data);
      expect_that(data[STATUS_BIST_ACTIVE] === 1'b0, "BIST active after trst_n");
      read_register(ADDR_BIST_STATUS, data);
      expect_that(data[0] === 1'b0 && data[3] === 1'b0 && data[2] === 1'b1,
                  $sformatf("BIST_STATUS 0x%05h: expected the enabled start refused and no run", data));
    endtask

    // Cycles from a core reset release to the first output
    task automatic release_latency(output int latency);
      gap_allowed = 1'b1;
      assert_core_reset();
      wait_core_cycles(4);
      release_core_reset();
      latency = 0;
      while (got_count[0] == 0 && latency < 2000) begin
        @(negedge clk_core);
        latency++;
      end
      gap_allowed = 1'b0;
    endtask

    task automatic test_tap();
      logic [3:0] captured;
      logic [63:0] data;
      logic [19:0] status;
      int functional_latency;
      int test_latency;
      int again_latency;
      logic [3:0] unknown_codes [11] = '{4'b0000, 4'b0101, 4'b0110, 4'b0111, 4'b1000, 4'b1001, 4'b1010, 4'b1011,
                                         4'b1100, 4'b1101, 4'b1110};
      full_reset();
      tdo_watch = 1'b1;
      tap_reset();
      tap_read_idcode("IDCODE from Test-Logic-Reset");
      tap_instruction(IR_BYPASS, 1'b0, "BYPASS");
      tap_check_bypass("BYPASS");
      tap_instruction(IR_IDCODE, 1'b0, "IDCODE");
      tap_read_idcode("IDCODE instruction");
      foreach (unknown_codes[i]) begin
        tap_instruction(unknown_codes[i], 1'b0, $sformatf("code %04b", unknown_codes[i]));
        tap_check_bypass($sformatf("code %04b", unknown_codes[i]));
      end
      tap_read_bist_status(status);
      expect_that(status === 20'h0, $sformatf("BIST_STATUS 0x%05h before any run", status));

      // test mode bypasses the reset synchronisers, so the core starts earlier after a reset
      stream_on = 1'b0;
      release_latency(functional_latency);
      tap_instruction(IR_SCAN_MODE, 1'b0, "SCAN_MODE");
      tap_check_bypass("SCAN_MODE");
      release_latency(test_latency);
      tap_instruction(IR_IDCODE, 1'b0, "leave SCAN_MODE");
      release_latency(again_latency);
      expect_that(test_latency < functional_latency && functional_latency - test_latency <= 2 &&
                  again_latency == functional_latency,
                  $sformatf("first output %0d cycles after a core reset, %0d in SCAN_MODE, %0d after", functional_latency,
                            test_latency, again_latency));
      note($sformatf("core reset to first output: %0d cycles, %0d in SCAN_MODE", functional_latency, test_latency));

      // trst_n mid-instruction
      tap_load_ir(IR_BYPASS, 1'b1, captured);
      trst_n_request = 1'b0;
      -> reset_change;
      #(31.7);
      trst_n_request = 1'b1;
      -> reset_change;
      tap_leave_reset();
      tap_read_idcode("IDCODE after trst_n");
      expect_that(tdo_events == 0, "tdo changed away from a falling edge of tck");
    endtask

    task automatic wait_bist_done(input string label, output int duration);
      logic [31:0] data;
      int started_at;
      started_at = core_cycle();
      forever begin
        read_register(ADDR_BIST_STATUS, data);
        if (data[0] === 1'b1 && data[3] === 1'b0)
          break;
        if (core_cycle() - started_at > 12000) begin
          expect_that(1'b0, $sformatf("%s: BIST not done after 12,000 cycles (0x%05h)", label, data));
          break;
        end
      end
      duration = core_cycle() - started_at;
    endtask

    task automatic check_bist_run(input string label);
      logic [31:0] data;
      logic [19:0] tap_status;
      int duration;
      int valid_during;
      int start_count;
      int active_seen;

      gap_allowed = 1'b1;
      tap_instruction(IR_BIST_START, 1'b0, label);
      wait_status_bit(STATUS_BIST_ACTIVE, 1'b1, 200, {label, " start"});
      active_seen = core_cycle();
      read_register(ADDR_STATUS, data);
      expect_that(data[STATUS_IDLE] === 1'b0, $sformatf("%s: IDLE set during BIST (0x%08h)", label, data));
      read_register(ADDR_BIST_STATUS, data);
      expect_that(data[3] === 1'b1, $sformatf("%s: running not set (0x%05h)", label, data));
      write_expect(ADDR_WINDOW, 32'h1111, SLVERR, {label, " table write during BIST"});
      write_expect(ADDR_CTRL, 1, SLVERR, {label, " enable during BIST"});
      read_expect(ADDR_CTRL, 0, OKAY, {label, " CTRL unchanged"});
      start_count = got_count[0];
      valid_during = 0;
      for (int i = 0; i < 1000; i++) begin
        @(negedge clk_core);
        if (m_axis_b0_tvalid !== 1'b0 || m_axis_b1_tvalid !== 1'b0)
          valid_during++;
      end
      expect_that(valid_during == 0, $sformatf("%s: output tvalid high in %0d BIST cycles", label, valid_during));
      // over the TAP, a run in progress shows running alone: the fail bits read zero until done is seen
      tap_read_bist_status(tap_status);
      expect_that(tap_status === 20'h8, $sformatf("%s: BIST_STATUS over the TAP 0x%05h during the run", label, tap_status));
      wait_bist_done(label, duration);
      duration = core_cycle() - active_seen;
      read_register(ADDR_BIST_STATUS, data);
      expect_that(data[0] === 1'b1 && data[1] === 1'b0 && data[3] === 1'b0 && data[19:4] === '0 && data[31:20] === '0,
                  $sformatf("%s: BIST_STATUS 0x%05h after the run", label, data));
      tap_read_bist_status(tap_status);
      expect_that(tap_status === data[19:0], $sformatf("%s: BIST_STATUS over the TAP 0x%05h, over AXI 0x%05h", label,
                                                       tap_status, data[19:0]));
      read_register(ADDR_STATUS, data);
      expect_that(data[STATUS_TABLE_INVALID] === 1'b1 && data[STATUS_BIST_ACTIVE] === 1'b0,
                  $sformatf("%s: STATUS 0x%08h after BIST", label, data));
      expect_that(duration > 4800 && duration < 6000, $sformatf("%s: BIST took about %0d cycles", label, duration));
      note($sformatf("%s: BIST passed in about %0d cycles", label, duration));

      // the output restarts after the line refills and stays valid
      wait_outputs(start_count + 200, 2000, {label, " output after BIST"});
      restart_capture();
      gap_allowed = 1'b0;
    endtask

    // March C- ends on reads of zero, so every table is left at zero. Reads come from slot 0's copy.
    task automatic check_tables_cleared(input string label);
      int nonzero;
      nonzero = 0;
      for (int i = 0; i < 256; i += 4)
        if (cfg_table[i] != 0)
          nonzero++;
      expect_that(nonzero > 0, $sformatf("%s: the table read back held no word other than zero before", label));
      for (int i = 0; i < 256; i += 4)
        read_expect(ADDR_WINDOW + 12'(4 * i), 0, OKAY, {label, " table"});
      note($sformatf("%s: %0d table words read back as zero, %0d of them were set before", label, 64, nonzero));
    endtask

    task automatic test_bist();
      logic [31:0] data;
      logic [1:0] response;
      logic [19:0] tap_status;
      int held;
      tap_reset();
      tdo_watch = 1'b1;
      start_case("r3_two_peaks", 1, 1, 1'b1);

      // a start with the engine enabled is refused
      tap_instruction(IR_BIST_START, 1'b0, "refused start");
      wait_core_cycles(100);
      read_register(ADDR_BIST_STATUS, data);
      expect_that(data[2] === 1'b1 && data[3] === 1'b0 && data[0] === 1'b0,
                  $sformatf("BIST_STATUS 0x%05h after a start with the engine enabled", data));
      tap_read_bist_status(tap_status);
      expect_that(tap_status[2] === 1'b1 && tap_status[0] === 1'b0,
                  $sformatf("BIST_STATUS over the TAP 0x%05h after a refused start", tap_status));
      finish_case("r3_two_peaks before BIST", 1'b0, 1'b0, 1'b0);

      // two runs in a row with the engine disabled and idle
      write_expect(ADDR_CTRL, 0, OKAY, "disable");
      wait_status_bit(STATUS_IDLE, 1'b1, 600, "idle before BIST");
      check_bist_run("first BIST");
      check_tables_cleared("first BIST");
      check_bist_run("second BIST");

      // enabling is refused until the last table word is written
      write_expect(ADDR_CTRL, 1, SLVERR, "enable with TABLE_INVALID");
      for (int i = 0; i < 255; i++)
        write_expect(ADDR_WINDOW + 12'(4 * i), cfg_table[i], OKAY, "table after BIST");
      read_register(ADDR_STATUS, data);
      expect_that(data[STATUS_TABLE_INVALID] === 1'b1, "TABLE_INVALID cleared before WINDOW[255]");
      write_expect(ADDR_CTRL, 1, SLVERR, "enable before WINDOW[255]");
      write_expect(ADDR_WINDOW + 12'h3FC, cfg_table[255], OKAY, "WINDOW[255]");
      read_register(ADDR_STATUS, data);
      expect_that(data[STATUS_TABLE_INVALID] === 1'b0, "TABLE_INVALID still set after WINDOW[255]");
      read_expect(ADDR_WINDOW + 12'd4 * 12'(cfg_half_window), cfg_table[cfg_half_window], OKAY, "table after BIST");

      // R4: no reset of one side alone starts a run. The request level rises while the engine is
      // enabled, so it is refused, and stays high while the engine goes idle.
      write_expect(ADDR_CTRL, 1, OKAY, "enable after the table");
      tap_instruction(IR_BIST_START, 1'b0, "parked request");
      wait_core_cycles(50);
      write_expect(ADDR_CTRL, 0, OKAY, "disable");
      wait_status_bit(STATUS_IDLE, 1'b1, 600, "idle with the request high");
      pulse_core_reset();
      held = core_cycle();
      while (core_cycle() - held < 400) begin
        read_register(ADDR_STATUS, data);
        expect_that(data[STATUS_BIST_ACTIVE] === 1'b0, "BIST started by rst_core_n alone");
        if (data[STATUS_BIST_ACTIVE] === 1'b1)
          break;
      end
      trst_n_request = 1'b0;
      -> reset_change;
      #(47.3);
      trst_n_request = 1'b1;
      -> reset_change;
      tap_leave_reset();
      tap_read_idcode("IDCODE after trst_n");
      held = core_cycle();
      while (core_cycle() - held < 400) begin
        read_register(ADDR_STATUS, data);
        expect_that(data[STATUS_BIST_ACTIVE] === 1'b0, "BIST started by trst_n alone");
        if (data[STATUS_BIST_ACTIVE] === 1'b1)
          break;
      end

      // traffic after BIST follows the case again
      start_case("r3_two_peaks", 1, 1, 1'b0);
      finish_case("r3_two_peaks after BIST", 1'b0, 1'b0, 1'b0);
    endtask

    // Split hold

    task automatic load_hold_events(input string name);
      string path;
      path = {cases_dir, "/", name, "/hold.hex"};
      foreach (hold_memory[i])
        hold_memory[i] = '1;
      hold_count = 0;
      if (!file_exists(path)) begin
        expect_that(1'b0, $sformatf("case %s has no hold.hex", name));
        return;
      end
      $readmemh(path, hold_memory);
      while (hold_count < HOLD_EVENT_MAX && hold_memory[hold_count] !== '1)
        hold_count++;
      expect_that(hold_count > 0 && split_count > 0, $sformatf("case %s: %0d hold writes, %0d blocks tracked", name,
                                                             hold_count, split_count));
    endtask

    function automatic int hold_block(input int event_index);
      return int'(hold_memory[event_index][31:16]);
    endfunction

    function automatic int hold_action(input int event_index);
      return int'(hold_memory[event_index][15:8]);
    endfunction

    function automatic int hold_timing(input int event_index);
      return int'(hold_memory[event_index][7:0]);
    endfunction

    // A write with bvalid up to c + 5 decides its block, one from c + 6 on leaves it to the old value
    function automatic void plan_hold(input int initial_ctrl);
      int value;
      int decided;
      value = initial_ctrl;
      for (int block = 0; block < BLOCK_MAX; block++) begin
        for (int i = 0; i < hold_count; i++) begin
          decided = hold_timing(i) == HOLD_MID || hold_timing(i) == HOLD_FIRST ? hold_block(i) : hold_block(i) + 1;
          if (hold_action(i) < HOLD_CORE_RESET && decided == block)
            value = hold_action(i);
        end
        block_held[block] = value[1];
      end
      next_held_check = 0;
      held_run = 0;
    endfunction

    function automatic int model_k(input int block);
      return block < 0 ? 0 : split_k(split_memory[block]);
    endfunction

    // Cycle c in which the last sample of a block is on the output
    function automatic int block_end_cycle(input int block);
      return got_cycle[0][0] + (block + 1) * block_size() - 1;
    endfunction

    // Parity of the core cycles that start on a rising edge of clk_cfg, the only ones in which
    // bvalid can rise, counted from the last core reset
    task automatic find_cfg_phase();
      @(negedge clk_core);
      cfg_edge_parity = (core_cycle() + (clk_cfg == 1'b1 ? 0 : 1)) % 2;
    endtask

    function automatic bit cfg_edge_cycle(input int cycle);
      return cycle % 2 == cfg_edge_parity;
    endfunction

    function automatic int hold_target(input int block, input int timing);
      int c;
      int cycle;
      c = block_end_cycle(block);
      case (timing)
        HOLD_MID: cycle = c - 64;
        HOLD_FIRST: cycle = c + 4;
        HOLD_AFTER: cycle = c + 6;
        HOLD_LOOP: cycle = c + 8;
        HOLD_END: cycle = c + 40;
        default: begin
          expect_that(1'b0, $sformatf("hold.hex: timing %0d of block %0d is unknown", timing, block));
          cycle = c + 40;
        end
      endcase
      if (!cfg_edge_cycle(cycle))
        cycle++;
      return cycle;
    endfunction

    // Core cycles from the requests of a write to its first bvalid, with a write that changes nothing
    task automatic measure_write_latency(input logic [31:0] ctrl_value);
      int requested;
      cfg_drive();
      requested = core_cycle() + 2;
      write_expect(ADDR_CTRL, ctrl_value, OKAY, "write latency");
      @(negedge clk_core);
      write_latency = bvalid_first_cycle - requested;
      expect_that(write_latency >= 2 && write_latency % 2 == 0 && write_latency < 20,
                  $sformatf("CTRL write took %0d cycles to bvalid", write_latency));
      note($sformatf("CTRL write: bvalid %0d cycles after the requests", write_latency));
    endtask

    // A CTRL write whose bvalid is first high in cycle target
    task automatic write_ctrl_at(input logic [31:0] value, input int target, input string label);
      int requested;
      requested = target - write_latency;
      if (core_cycle() > requested - 2 || !cfg_edge_cycle(target)) begin
        expect_that(1'b0, $sformatf("%s: write for cycle %0d cannot start in time (cycle %0d)", label, target,
                                    core_cycle()));
        return;
      end
      while (core_cycle() < requested - 2)
        @(negedge clk_core);
      write_expect(ADDR_CTRL, value, OKAY, label);
      @(negedge clk_core);
      expect_that(bvalid_first_cycle == target, $sformatf("%s: bvalid first high in cycle %0d, not %0d", label,
                                                          bvalid_first_cycle, target));
    endtask

    // One held block end: k and both weights stay while the energies and BLOCK_COUNT move on
    task automatic check_held_block(input int block, input string label);
      int size;
      int k;
      logic [31:0] count_before;
      logic [31:0] count_after;
      logic [31:0] split_value;
      logic [31:0] words [8];
      longint error_sum [2];
      longint signal_sum [2];
      longint x;
      longint y;
      longint error_part;
      longint signal_part;
      bit moved;
      size = block_size();
      wait_outputs((block + 1) * size + 24, 2 * size, {label, " held block"});
      poll_pause = 1'b1;
      wait (!poll_busy);
      read_register(ADDR_BLOCK_COUNT, count_before);
      for (int i = 0; i < 8; i++)
        read_register(ADDR_ERROR0_LO + 12'(4 * i), words[i]);
      read_register(ADDR_SPLIT, split_value);
      read_register(ADDR_BLOCK_COUNT, count_after);
      poll_pause = 1'b0;
      expect_that(count_before == block + 1 && count_after == block + 1,
                  $sformatf("%s: BLOCK_COUNT %0d and %0d after held block %0d", label, count_before, count_after, block));
      k = split_k(split_value[7:0]);
      expect_that(k == model_k(block - 1) && model_k(block) == model_k(block - 1) &&
                  split_value === {16'(16384 + 256 * k), 10'b0, split_value[5:0]},
                  $sformatf("%s: SPLIT 0x%08h after held block %0d, k was %0d", label, split_value, block,
                            model_k(block - 1)));
      for (int band = 0; band < 2; band++) begin
        error_sum[band] = 0;
        signal_sum[band] = 0;
        for (int i = block * size; i < (block + 1) * size; i++) begin
          error_part = 0;
          signal_part = 0;
          for (int part = 0; part < 2; part++) begin
            x = longint'($signed(interpolated[band][i][16 * part +: 16]));
            y = longint'($signed(got[band][i][16 * part +: 16]));
            error_part += (x - y) * (x - y);
            signal_part += x * x;
          end
          error_sum[band] += error_part >>> 8;
          signal_sum[band] += signal_part >>> 8;
        end
        expect_that({words[4 * band + 1][7:0], words[4 * band]} === error_sum[band][39:0] &&
                    {words[4 * band + 3][7:0], words[4 * band + 2]} === signal_sum[band][39:0] &&
                    words[4 * band + 1][31:8] === '0 && words[4 * band + 3][31:8] === '0,
                    $sformatf("%s: band %0d held block %0d E/S read %0h/%0h, expected %0h/%0h", label, band, block,
                              {words[4 * band + 1][7:0], words[4 * band]}, {words[4 * band + 3][7:0], words[4 * band + 2]},
                              error_sum[band][39:0], signal_sum[band][39:0]));
      end
      moved = 1'b0;
      foreach (words[i])
        if (words[i] !== last_held_words[i])
          moved = 1'b1;
      expect_that(moved, $sformatf("%s: energies of held block %0d read as those of the block before", label, block));
      last_held_words = words;
    endtask

    // Held block ends whose check fits before limit_cycle, in order
    task automatic check_held_blocks(input int limit_cycle, input string label);
      int start;
      while (next_held_check < split_count) begin
        start = core_cycle() > block_end_cycle(next_held_check) + 25 ? core_cycle() :
                block_end_cycle(next_held_check) + 25;
        if (start + HELD_CHECK_CYCLES > limit_cycle)
          return;
        if (!block_held[next_held_check]) begin
          held_run = 0;
        end else if (start + HELD_CHECK_CYCLES < block_end_cycle(next_held_check + 1)) begin
          check_held_block(next_held_check, label);
          held_checked++;
          held_run++;
          if (held_run > longest_held_run)
            longest_held_run = held_run;
        end
        next_held_check++;
      end
    endtask

    // The case's CTRL writes in order, each with its readback; returns at a reset or the end
    task automatic run_hold_events(input string label, output int stop_index);
      int block;
      int action;
      int timing;
      int target;
      string event_label;
      logic [31:0] data;
      stop_index = hold_count;
      for (int i = 0; i < hold_count; i++) begin
        block = hold_block(i);
        action = hold_action(i);
        timing = hold_timing(i);
        target = hold_target(block, timing);
        if (action >= HOLD_CORE_RESET) begin
          check_held_blocks(target - 8, label);
          stop_index = i;
          return;
        end
        check_held_blocks(target - write_latency - 8, label);
        event_label = $sformatf("%s: CTRL = %0d on block %0d (timing %0d, bvalid at c + %0d)", label, action, block,
                                timing, target - block_end_cycle(block));
        write_ctrl_at(action, target, event_label);
        if (timing == HOLD_FIRST && target == block_end_cycle(block) + 5)
          first_at_c5[action[1]] = 1'b1;
        if (timing == HOLD_AFTER && target == block_end_cycle(block) + 6)
          after_at_c6[action[1]] = 1'b1;
        poll_pause = 1'b1;
        wait (!poll_busy);
        read_expect(ADDR_CTRL, action, OKAY, event_label);

        // k that the block ended with, once its step would have landed
        if (timing != HOLD_MID) begin
          while (core_cycle() < block_end_cycle(block) + L_LOOP + 3)
            @(negedge clk_core);
          read_register(ADDR_SPLIT, data);
          expect_that(split_k(data[7:0]) == model_k(block),
                      $sformatf("%s: SPLIT k = %0d after the block, expected %0d (before it %0d)", event_label,
                                split_k(data[7:0]), model_k(block), model_k(block - 1)));
          read_expect(ADDR_CTRL, action, OKAY, {event_label, ", as the step lands"});
        end

        // ENABLE cleared with the hold set: no peak is on its way, so the engine goes idle
        if (action == 2)
          wait_status_bit(STATUS_IDLE, 1'b1, 400, event_label);
        if (action[0]) begin
          read_register(ADDR_STATUS, data);
          expect_that(data[STATUS_IDLE] === 1'b0, $sformatf("%s: IDLE set while enabled", event_label));
        end
        poll_pause = 1'b0;
        note($sformatf("%s: k %0d to %0d", event_label, model_k(block - 1), model_k(block)));
      end
    endtask

    // Outputs left one a cycle since the first, so block ends are where block_end_cycle puts them
    function automatic void check_output_cadence(input string label);
      int gaps;
      gaps = 0;
      for (int j = 1; j < got_count[0] && j < SAMPLE_MAX; j++)
        if (got_cycle[0][j] != got_cycle[0][0] + j)
          gaps++;
      expect_that(gaps == 0 && got_count[0] > 0, $sformatf("%s: %0d outputs off the cadence of one a cycle", label,
                                                            gaps));
    endfunction

    // Every output so far against the case and SPLIT against the blocks that ended before now
    task automatic check_hold_traffic(input string label);
      int seen;
      stop_poller();
      seen = got_count[0] < got_count[1] ? got_count[0] : got_count[1];
      void'(compare_band(0, label, 0, 0, seen, 1'b1));
      void'(compare_band(1, label, 0, 0, seen, 1'b1));
      check_output_cadence(label);
      split_count = seen / block_size();
      check_split_records(label, 1'b0);
      note($sformatf("%s: %0d outputs and %0d blocks against the case, k %0d at the end", label, seen, split_count,
                     model_k(split_count - 1)));
    endtask

    // CTRL: both bits, strobes of byte 0, and the refusals of ENABLE during BIST and with TABLE_INVALID
    task automatic check_hold_register();
      logic [1:0] response;
      logic [1:0] read_response;
      logic [31:0] data;
      logic [31:0] ctrl_data;
      int duration;
      string label;
      label = "CTRL";
      full_reset();
      wait_status_bit(STATUS_IDLE, 1'b1, 200, "idle after reset");
      read_expect(ADDR_CTRL, 32'h0, OKAY, "CTRL reset value");

      // Writes of other registers, one with bit 1 set while SPLIT_HOLD is clear and one with it clear while
      // SPLIT_HOLD is set, must leave CTRL alone. Both get their reset values, which the cases that follow assume.
      write_expect(ADDR_THRESHOLD, 32'h0001_FFFF, OKAY, "THRESHOLD");
      read_expect(ADDR_CTRL, 32'h0, OKAY, "CTRL after a THRESHOLD write");
      write_expect(ADDR_CTRL, 32'h2, OKAY, label);
      read_expect(ADDR_CTRL, 32'h2, OKAY, "SPLIT_HOLD alone");
      write_expect(ADDR_LIMIT0, 32'd2621, OKAY, "LIMIT0");
      read_expect(ADDR_CTRL, 32'h2, OKAY, "SPLIT_HOLD after a LIMIT0 write");
      write_expect(ADDR_CTRL, 32'hFFFF_FFFF, OKAY, label);
      read_expect(ADDR_CTRL, 32'h3, OKAY, "both bits");
      axi_write(ADDR_CTRL, 32'h0, 4'hE, response);
      expect_that(response === OKAY, $sformatf("CTRL write without byte 0 answered %02b", response));
      read_expect(ADDR_CTRL, 32'h3, OKAY, "CTRL strobe without byte 0");
      axi_write(ADDR_CTRL, 32'h0000_FFFE, 4'h1, response);
      read_expect(ADDR_CTRL, 32'h2, OKAY, "CTRL byte 0 alone, SPLIT_HOLD");
      axi_write(ADDR_CTRL, 32'hFFFF_FF01, 4'h1, response);
      read_expect(ADDR_CTRL, 32'h1, OKAY, "CTRL byte 0 alone, ENABLE");
      axi_write(ADDR_CTRL, 32'h0000_0303, 4'h2, response);
      read_expect(ADDR_CTRL, 32'h1, OKAY, "CTRL byte 1 alone");

      // rst_cfg_n alone with both bits set, then CTRL written and read in the first cycle after it
      write_expect(ADDR_CTRL, 32'h3, OKAY, label);
      axi_watch = 1'b1;
      #(period_ns * 0.37);
      rst_cfg_n_request = 1'b0;
      -> reset_change;
      repeat (10) cfg_drive();
      #(period_ns * 0.2);
      rst_cfg_n_request = 1'b1;
      -> reset_change;
      axi_watch = 1'b0;
      fork
        axi_write(ADDR_CTRL, 32'h2, 4'hF, response);
        axi_read(ADDR_CTRL, ctrl_data, read_response);
      join

      // arready is still low in this cycle, so the read is taken after the write and sees it, not the
      // reset value or the value before the reset
      expect_that(response === OKAY && read_response === OKAY && ctrl_data === 32'h2,
                  $sformatf("CTRL access in the first cycle after rst_cfg_n: %02b %02b 0x%08h", response,
                            read_response, ctrl_data));
      read_expect(ADDR_CTRL, 32'h2, OKAY, "CTRL written in the first cycle after rst_cfg_n");
      write_expect(ADDR_CTRL, 32'h0, OKAY, label);
      read_expect(ADDR_CTRL, 32'h0, OKAY, "CTRL clear");
      wait_status_bit(STATUS_IDLE, 1'b1, 400, "idle after CTRL");

      // during a BIST run ENABLE is refused, SPLIT_HOLD alone is not
      label = "CTRL during BIST";
      gap_allowed = 1'b1;
      tap_reset();
      tap_instruction(IR_BIST_START, 1'b0, label);
      wait_status_bit(STATUS_BIST_ACTIVE, 1'b1, 200, label);
      write_expect(ADDR_CTRL, 32'h3, SLVERR, label);
      read_expect(ADDR_CTRL, 32'h0, OKAY, {label, ", refused write sets no SPLIT_HOLD"});
      write_expect(ADDR_CTRL, 32'h2, OKAY, label);
      read_expect(ADDR_CTRL, 32'h2, OKAY, {label, ", SPLIT_HOLD alone"});
      write_expect(ADDR_CTRL, 32'h1, SLVERR, label);
      read_expect(ADDR_CTRL, 32'h2, OKAY, {label, ", refused write clears no SPLIT_HOLD"});
      read_register(ADDR_STATUS, data);
      expect_that(data[STATUS_BIST_ACTIVE] === 1'b1, $sformatf("%s: BIST over before the writes (0x%08h)", label, data));
      wait_bist_done(label, duration);

      // after the run, with TABLE_INVALID
      label = "CTRL with TABLE_INVALID";
      read_register(ADDR_STATUS, data);
      expect_that(data[STATUS_TABLE_INVALID] === 1'b1 && data[STATUS_BIST_ACTIVE] === 1'b0,
                  $sformatf("%s: STATUS 0x%08h after BIST", label, data));
      write_expect(ADDR_CTRL, 32'h3, SLVERR, label);
      read_expect(ADDR_CTRL, 32'h2, OKAY, {label, ", refused write keeps SPLIT_HOLD"});
      axi_write(ADDR_CTRL, 32'h0000_0001, 4'h1, response);
      expect_that(response === SLVERR, $sformatf("%s: strobed ENABLE answered %02b", label, response));
      read_expect(ADDR_CTRL, 32'h2, OKAY, {label, ", refused strobed write keeps SPLIT_HOLD"});
      write_expect(ADDR_CTRL, 32'h0, OKAY, label);
      read_expect(ADDR_CTRL, 32'h0, OKAY, {label, ", SPLIT_HOLD cleared"});
      write_expect(ADDR_CTRL, 32'h3, SLVERR, label);
      read_expect(ADDR_CTRL, 32'h0, OKAY, {label, ", refused write sets no SPLIT_HOLD"});
      write_expect(ADDR_CTRL, 32'h2, OKAY, label);
      read_expect(ADDR_CTRL, 32'h2, OKAY, {label, ", SPLIT_HOLD alone"});
      write_expect(ADDR_CTRL, 32'h0, OKAY, label);
      tap_instruction(IR_IDCODE, 1'b0, label);
    endtask

    // Case split_hold: hold set and cleared around block ends in traffic, then rst_core_n alone
    // with the hold set. Returns with the core in reset.
    task automatic hold_in_traffic();
      string label;
      int stop_index;
      int reset_cycle;
      label = "split_hold";
      start_case("split_hold", 1, 0, 1'b0);
      load_hold_events("split_hold");
      expect_that(cfg_ctrl == 1, $sformatf("%s: setup leaves CTRL at %0d", label, cfg_ctrl));
      plan_hold(cfg_ctrl);
      interpolate(0, cfg_skew[0]);
      interpolate(1, cfg_skew[1]);
      wait_outputs(20, 2000, label);
      find_cfg_phase();
      measure_write_latency(cfg_ctrl);
      start_poller();
      longest_held_run = 0;
      held_checked = 0;
      first_at_c5 = '{1'b0, 1'b0};
      after_at_c6 = '{1'b0, 1'b0};
      run_hold_events(label, stop_index);
      expect_that(stop_index < hold_count && hold_action(stop_index) == HOLD_CORE_RESET,
                  $sformatf("%s: the writes do not end in a core reset", label));
      expect_that(first_at_c5[0] && first_at_c5[1] && after_at_c6[0] && after_at_c6[1],
                  $sformatf("%s: bvalid in c + 5 for a clear %0b and a set %0b, in c + 6 for a clear %0b and a set %0b",
                            label, first_at_c5[0], first_at_c5[1], after_at_c6[0], after_at_c6[1]));
      expect_that(longest_held_run >= 3, $sformatf("%s: at most %0d held block ends checked in a row", label,
                                                   longest_held_run));
      note($sformatf("%s: %0d held block ends checked, at most %0d in a row", label, held_checked, longest_held_run));
      reset_cycle = hold_target(hold_block(stop_index), HOLD_MID);
      while (core_cycle() < reset_cycle)
        @(negedge clk_core);
      check_hold_traffic(label);
      expect_that(block_held[split_count - 1] && model_k(split_count - 1) != 0,
                  $sformatf("%s: core reset without the hold set or with k at 0", label));

      // rst_core_n alone mid-traffic, with the hold set and k away from 0
      gap_allowed = 1'b1;
      assert_core_reset();
      stream_on = 1'b0;
      junk_inputs = 1'b1;
      note($sformatf("%s: rst_core_n with SPLIT_HOLD set and k = %0d", label, model_k(split_count - 1)));
    endtask

    // CTRL through the core reset, then case split_hold_reset from cycle 0 with the hold kept,
    // ending with rst_cfg_n alone and the outcomes after it
    task automatic hold_after_core_reset();
      string label;
      int stop_index;
      int reset_block;
      int kept_k;
      int expected_k;
      int direction;
      int target;
      logic [31:0] data;
      logic [31:0] ctrl_data;
      logic [1:0] read_response;
      logic [1:0] write_response;
      label = "split_hold_reset";

      // during the core reset CTRL is kept and can be written
      repeat (3) cfg_drive();
      read_register(ADDR_STATUS, data);
      expect_that(data[STATUS_CORE_RESET] === 1'b1, $sformatf("STATUS 0x%08h without CORE_RESET in a core reset", data));
      read_expect(ADDR_CTRL, 32'h3, OKAY, "CTRL kept in the core reset");
      read_expect(ADDR_SPLIT, 32'h0, SLVERR, "SPLIT in the core reset");
      write_expect(ADDR_CTRL, 32'h1, OKAY, "CTRL in the core reset");
      read_expect(ADDR_CTRL, 32'h1, OKAY, "CTRL written in the core reset");
      write_expect(ADDR_CTRL, 32'h3, OKAY, "CTRL in the core reset");
      read_expect(ADDR_CTRL, 32'h3, OKAY, "CTRL written in the core reset");

      // the next case keeps the registers of the last one
      load_case("split_hold_reset");
      load_hold_events("split_hold_reset");
      read_expect(ADDR_THRESHOLD, cfg_threshold, OKAY, {label, " setup"});
      read_expect(ADDR_HALF_WINDOW, cfg_half_window, OKAY, {label, " setup"});
      read_expect(ADDR_SKEW0, cfg_skew[0], OKAY, {label, " setup"});
      read_expect(ADDR_SKEW1, cfg_skew[1], OKAY, {label, " setup"});
      read_expect(ADDR_BLOCK_LEN, cfg_block_len, OKAY, {label, " setup"});
      read_expect(ADDR_LIMIT0, cfg_limit[0], OKAY, {label, " setup"});
      read_expect(ADDR_LIMIT1, cfg_limit[1], OKAY, {label, " setup"});
      read_expect(ADDR_CTRL, cfg_ctrl, OKAY, {label, " setup"});
      plan_hold(cfg_ctrl);
      interpolate(0, cfg_skew[0]);
      interpolate(1, cfg_skew[1]);

      // first register cycle after the core reset: SPLIT_HOLD kept, ENABLE off and on again
      junk_inputs = 1'b0;
      release_core_reset();
      gap_allowed = 1'b0;
      stream_on = 1'b1;
      fork
        axi_write(ADDR_CTRL, 32'h2, 4'hF, write_response);
        axi_read(ADDR_CTRL, ctrl_data, read_response);
      join
      expect_that(write_response === OKAY && read_response === OKAY && ctrl_data === 32'h3,
                  $sformatf("CTRL access in the first cycle after rst_core_n: %02b %02b 0x%08h", write_response,
                            read_response, ctrl_data));
      read_expect(ADDR_CTRL, 32'h2, OKAY, "CTRL written in the first cycle after rst_core_n");
      read_expect(ADDR_SPLIT, 32'h4000_0000, OKAY, "SPLIT after rst_core_n");
      write_expect(ADDR_CTRL, 32'h3, OKAY, "enable again after rst_core_n");
      expect_that(bvalid_first_cycle < 400, $sformatf("%s: engine enabled again only in cycle %0d", label,
                                                       bvalid_first_cycle));
      read_expect(ADDR_CTRL, 32'h3, OKAY, "CTRL after rst_core_n");

      // held from block 0, released, stepping, held again
      wait_outputs(20, 2000, label);
      find_cfg_phase();
      start_poller();
      longest_held_run = 0;
      held_checked = 0;
      run_hold_events(label, stop_index);
      expect_that(stop_index < hold_count && hold_action(stop_index) == HOLD_REGISTER_RESET,
                  $sformatf("%s: the writes do not end in a register reset", label));
      expect_that(longest_held_run >= 3, $sformatf("%s: only %0d held block ends at k = 0 checked", label,
                                                   longest_held_run));
      note($sformatf("%s: %0d held block ends checked, at most %0d in a row", label, held_checked, longest_held_run));
      reset_block = hold_block(stop_index);
      target = hold_target(reset_block, HOLD_END);
      while (core_cycle() < target)
        @(negedge clk_core);
      check_hold_traffic(label);
      kept_k = model_k(reset_block);
      expect_that(block_held[reset_block] && kept_k != 0 && split_count == reset_block + 1,
                  $sformatf("%s: register reset after block %0d with k = %0d", label, split_count - 1, kept_k));

      // rst_cfg_n alone just after a held block end, short enough to rewrite BLOCK_LEN before the next block
      axi_watch = 1'b1;
      #(period_ns * 0.37);
      rst_cfg_n_request = 1'b0;
      -> reset_change;
      repeat (10) cfg_drive();
      #(period_ns * 0.2);
      rst_cfg_n_request = 1'b1;
      -> reset_change;
      axi_watch = 1'b0;

      // first register cycle after it: CTRL back to zero, then SPLIT_HOLD written again
      read_expect(ADDR_CTRL, 32'h0, OKAY, "CTRL read in the first cycle after rst_cfg_n");
      write_expect(ADDR_CTRL, 32'h2, OKAY, "SPLIT_HOLD after rst_cfg_n");
      read_expect(ADDR_CTRL, 32'h2, OKAY, "SPLIT_HOLD written after rst_cfg_n");
      write_expect(ADDR_BLOCK_LEN, cfg_block_len, OKAY, "after rst_cfg_n");
      write_expect(ADDR_LIMIT0, cfg_limit[0], OKAY, "after rst_cfg_n");
      write_expect(ADDR_LIMIT1, cfg_limit[1], OKAY, "after rst_cfg_n");
      read_expect(ADDR_THRESHOLD, 32'h1FFFF, OKAY, "reset value after rst_cfg_n");
      read_expect(ADDR_HALF_WINDOW, 32'h0, OKAY, "reset value after rst_cfg_n");
      write_expect(ADDR_CTRL, 32'h0, OKAY, "SPLIT_HOLD cleared after rst_cfg_n");
      expect_that(core_cycle() < block_end_cycle(reset_block) + block_size() - 20,
                  $sformatf("%s: BLOCK_LEN written again only in cycle %0d", label, core_cycle()));

      // k kept, and no step over two block ends until ENABLE is written
      for (int block = reset_block + 1; block <= reset_block + 2; block++) begin
        while (core_cycle() < block_end_cycle(block) + L_LOOP + 3)
          @(negedge clk_core);
        read_expect(ADDR_SPLIT, {16'(16384 + 256 * kept_k), 10'b0, 6'(kept_k)}, OKAY,
                    $sformatf("k kept after rst_cfg_n, block %0d", block));
        read_expect(ADDR_BLOCK_COUNT, block + 1, OKAY, $sformatf("blocks after rst_cfg_n, block %0d", block));
      end

      // ENABLE written in mid-block: that block steps, toward band 0 with the higher limit and no error
      direction = cfg_limit[0] > cfg_limit[1] ? 1 : -1;
      write_ctrl_at(32'h1, hold_target(reset_block + 3, HOLD_MID), "ENABLE after rst_cfg_n");
      for (int block = reset_block + 3; block <= reset_block + 5; block++) begin
        while (core_cycle() < block_end_cycle(block) + L_LOOP + 3)
          @(negedge clk_core);
        expected_k = kept_k + direction * (block == reset_block + 5 ? 2 : 1);
        read_expect(ADDR_SPLIT, {16'(16384 + 256 * expected_k), 10'b0, 6'(expected_k)}, OKAY,
                    $sformatf("step after ENABLE, block %0d", block));
      end
      read_expect(ADDR_CTRL, 32'h1, OKAY, "CTRL at the end");
      note($sformatf("%s: k %0d kept through rst_cfg_n, %0d after ENABLE", label, kept_k, kept_k + 2 * direction));
    endtask

    task automatic test_split_hold();
      check_hold_register();
      hold_in_traffic();
      hold_after_core_reset();
    endtask

    // Planning against the TAP. Core rising edges fall at period / 2 + m * period, and clk_cfg
    // rises with the first of them and every second one after it.
    function automatic int core_edges_through(input realtime moment);
      return int'($floor((moment - period_ns / 2.0) / period_ns)) + 1;
    endfunction

    function automatic int cycle_at(input realtime moment);
      return core_cycle() + core_edges_through(moment) - core_edges_through($realtime);
    endfunction

    function automatic real cfg_phase_at(input realtime moment);
      real position;
      position = (moment - period_ns / 2.0) / (2.0 * period_ns);
      return position - $floor(position);
    endfunction

    // Time at which the TAP, parked in Pause-DR, enters Run-Test/Idle if tap_start_from_pause
    // is called now with the same number of waits
    function automatic realtime tap_start_time(input int waits);
      real tck_period;
      real first_fall;
      realtime next_fall;
      tck_period = 2.0 * TCK_HALF_PERIOD;
      first_fall = TCK_OFFSET + tck_period;
      next_fall = first_fall + tck_period * ($floor(($realtime - first_fall) / tck_period) + 1.0);
      return next_fall + TCK_HALF_PERIOD + tck_period * (waits + 2);
    endfunction

    // Waits in Pause-DR that put the entry into Run-Test/Idle near a phase of clk_cfg, at
    // least lead core cycles from now
    function automatic int tap_waits_for_phase(input real phase, input int lead);
      int best;
      real best_distance;
      real distance;
      best = 0;
      best_distance = 2.0;
      for (int waits = 0; waits < 64; waits++) begin
        if (cycle_at(tap_start_time(waits)) - core_cycle() < lead)
          continue;
        distance = cfg_phase_at(tap_start_time(waits)) - phase;
        distance = distance < 0.0 ? -distance : distance;
        distance = distance > 0.5 ? 1.0 - distance : distance;
        if (distance < 0.06)
          return waits;
        if (distance < best_distance) begin
          best = waits;
          best_distance = distance;
        end
      end
      return best;
    endfunction

    // From Pause-DR with BIST_START current into Run-Test/Idle, which raises the request
    task automatic tap_start_from_pause(input int waits, output int start_cycle);
      repeat (waits) tap_move(1'b0);
      tap_move(1'b1);
      tap_move(1'b1);
      tap_move(1'b0);
      start_cycle = core_cycle();
    endtask

    // Run-Test/Idle to Pause-DR: the request falls and the instruction stays
    task automatic tap_park();
      tap_move(1'b1);
      tap_move(1'b0);
      tap_move(1'b1);
      tap_move(1'b0);
    endtask

    // A write planned to have its bvalid first high in cycle target; landed is the cycle it had
    task automatic write_at(input logic [11:0] address, input logic [31:0] data, input int target,
                            output logic [1:0] response, output int landed);
      while (core_cycle() < target - write_latency - 2)
        @(negedge clk_core);
      axi_write(address, data, 4'hF, response);
      @(negedge clk_core);
      landed = bvalid_first_cycle;
    endtask

    // Reads presented back to back, each address as soon as the one before it is taken
    task automatic read_burst(input logic [11:0] addresses [BURST_LENGTH], input int length,
                              output logic [31:0] data [BURST_LENGTH],
                              output logic [1:0] responses [BURST_LENGTH], output int first_cycle,
                              output int last_cycle);
      int issued;
      int received;
      int waited;
      issued = 0;
      received = 0;
      waited = 0;
      first_cycle = -1;
      last_cycle = -1;
      for (int i = 0; i < BURST_LENGTH; i++) begin
        data[i] = 'x;
        responses[i] = 2'bxx;
      end
      cfg_drive();
      araddr_request = addresses[0];
      arvalid_request = 1'b1;
      while (received < length) begin
        cfg_sample();
        if (s_axil_rvalid === 1'b1 && received < issued) begin
          data[received] = s_axil_rdata;
          responses[received] = s_axil_rresp;
          received++;
          last_cycle = core_cycle() + 1;
        end
        if (issued < length && s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1) begin
          if (issued == 0)
            first_cycle = core_cycle() + 1;
          issued++;
        end
        cfg_drive();
        if (issued < length)
          araddr_request = addresses[issued];
        else
          arvalid_request = 1'b0;
        if (++waited > 16 * length) begin
          expect_that(1'b0, $sformatf("read burst: %0d of %0d reads answered", received, length));
          arvalid_request = 1'b0;
          return;
        end
      end
    endtask

    task automatic wait_output_valid(input int limit, input string label);
      int waited;
      waited = 0;
      while (m_axis_b0_tvalid !== 1'b1) begin
        @(negedge clk_core);
        if (++waited > limit) begin
          expect_that(1'b0, $sformatf("%s: no output after %0d cycles", label, limit));
          return;
        end
      end
    endtask

    // Full-scale sample at a pseudo-random phase
    function automatic logic [31:0] random_full_scale(input int band, input int tick);
      int unsigned hash;
      real angle;
      int in_phase;
      int quadrature;
      hash = 32'(tick + 1) * 32'd2654435761 ^ 32'(band + 1) * 32'd2246822519;
      hash = hash ^ (hash >> 15);
      hash = hash * 32'd2654435761;
      hash = hash ^ (hash >> 13);
      angle = 6.283185307179586 * real'(longint'(hash)) / 4294967296.0;
      in_phase = $rtoi($floor(32767.0 * $cos(angle) + 0.5));
      quadrature = $rtoi($floor(32767.0 * $sin(angle) + 0.5));
      return {16'(quadrature), 16'(in_phase)};
    endfunction

    // E and S of count output samples of a band from sample first, summed as the monitor does.
    // With the engine disabled the gain is one, so the output can stand for the delayed input.
    function automatic void block_energy(input int band, input int first, input int count, input bit output_as_input,
                                         output longint error_sum, output longint signal_sum);
      longint x;
      longint y;
      longint error_part;
      longint signal_part;
      error_sum = 0;
      signal_sum = 0;
      for (int i = first; i < first + count; i++) begin
        error_part = 0;
        signal_part = 0;
        for (int part = 0; part < 2; part++) begin
          y = longint'($signed(got[band][i][16 * part +: 16]));
          x = output_as_input ? y : longint'($signed(interpolated[band][i][16 * part +: 16]));
          error_part += (x - y) * (x - y);
          signal_part += x * x;
        end
        error_sum += error_part >>> 8;
        signal_sum += signal_part >>> 8;
      end
    endfunction

    // Word of ERROR0 or SIGNAL0 that a read of address should return for energies E and S
    function automatic logic [31:0] energy_word(input logic [11:0] address, input longint error_sum,
                                                input longint signal_sum);
      case (address)
        ADDR_ERROR0_LO: return error_sum[31:0];
        ADDR_ERROR0_LO + 12'h4: return {24'h0, error_sum[39:32]};
        ADDR_ERROR0_LO + 12'h8: return signal_sum[31:0];
        default: return {24'h0, signal_sum[39:32]};
      endcase
    endfunction

    // One sequence of reads that starts and ends with BLOCK_COUNT, started at offsets early to
    // late from a block end, the offset moved by one cycle every second block. Blocks are odd in
    // length, so their ends alternate between the two phases of clk_cfg and every offset is
    // reached. Whenever the two counts are equal, the reads between them are that block's.
    task automatic status_sweep(input logic [11:0] addresses [BURST_LENGTH], input int length, input int early,
                                input int late, input string label);
      int size;
      int ticks;
      int sequences;
      int block;
      int target;
      int offset;
      int first_cycle;
      int last_cycle;
      int count_before;
      int count_after;
      int lowest;
      int highest;
      int equal_reads;
      int near_end;
      int missing;
      bit offset_seen [128];
      logic [31:0] data [BURST_LENGTH];
      logic [1:0] responses [BURST_LENGTH];
      longint error_sum;
      longint signal_sum;
      string mismatch;
      foreach (offset_seen[i])
        offset_seen[i] = 1'b0;
      full_reset();
      wait_status_bit(STATUS_IDLE, 1'b1, 200, "idle after reset");
      cfg_block_len = 98;
      cfg_skew = '{0, 0};
      write_expect(ADDR_BLOCK_LEN, cfg_block_len, OKAY, label);
      write_expect(ADDR_CTRL, 0, OKAY, label);
      size = block_size();

      // random full-scale samples on both bands, one a tick
      sequences = 2 * (late - early + 1);
      ticks = (sequences + 4) * size / 2 + 64;
      clear_stream();
      stream_length = ticks;
      for (int tick = 1; tick < ticks; tick++)
        for (int band = 0; band < 2; band++)
          stream[band][tick] = {1'b1, random_full_scale(band, tick)};
      stream_phase = '{1, 0};
      pulse_core_reset();
      stream_on = 1'b1;
      interpolate(0, 0);
      interpolate(1, 0);
      wait_outputs(1, 2000, label);

      equal_reads = 0;
      near_end = 0;
      for (int index = 0; index < sequences; index++) begin
        block = index + 1;
        target = block_end_cycle(block) + early + index / 2;
        while (core_cycle() < target - 3)
          @(negedge clk_core);
        read_burst(addresses, length, data, responses, first_cycle, last_cycle);
        offset = first_cycle - block_end_cycle(block);
        if (offset - early >= 0 && offset - early < 128)
          offset_seen[offset - early] = 1'b1;
        for (int i = 0; i < length; i++)
          expect_that(responses[i] === OKAY, $sformatf("%s: read %0d of the sequence in cycle %0d answered %02b", label,
                                                       i, first_cycle, responses[i]));
        count_before = int'(data[0]);
        count_after = int'(data[length - 1]);

        // the counts against the blocks whose last sample had left
        lowest = (first_cycle - 24 - got_cycle[0][0] + 1) / size;
        highest = (last_cycle - got_cycle[0][0] + 1) / size;
        expect_that(count_before >= lowest && count_after <= highest && count_after - count_before >= 0 &&
                    count_after - count_before <= 1,
                    $sformatf("%s: BLOCK_COUNT %0d then %0d in cycles %0d to %0d, with %0d to %0d blocks out", label,
                              count_before, count_after, first_cycle, last_cycle, lowest, highest));
        if (count_before != count_after || count_before < 1)
          continue;

        // equal counts: every word read between them is that block's
        equal_reads++;
        if (block_end_cycle(block) >= first_cycle - 24 && block_end_cycle(block) <= last_cycle)
          near_end++;
        block_energy(0, (count_before - 1) * size, size, 1'b0, error_sum, signal_sum);
        mismatch = "";
        for (int i = 1; i < length - 1; i++)
          if (data[i] !== energy_word(addresses[i], error_sum, signal_sum))
            mismatch = {mismatch, $sformatf(" 0x%03h read 0x%08h, expected 0x%08h;", addresses[i], data[i],
                                            energy_word(addresses[i], error_sum, signal_sum))};
        expect_that(mismatch == "", $sformatf("%s: reads in cycles %0d to %0d (block %0d out in cycle %0d) gave BLOCK_COUNT %0d twice, but%s",
                                              label, first_cycle, last_cycle, block, block_end_cycle(block), count_before,
                                              mismatch));
      end

      // y = x with the engine disabled, and every start offset of the sweep reached
      void'(compare_band(0, label, 0, 0, (sequences + 1) * size, 1'b0));
      void'(compare_band(1, label, 0, 0, (sequences + 1) * size, 1'b0));
      missing = 0;
      for (int i = 0; i <= late - early; i++)
        if (!offset_seen[i])
          missing++;
      expect_that(missing == 0, $sformatf("%s: %0d of the offsets %0d to %0d not reached", label, missing, early, late));
      note($sformatf("%s: %0d sequences, %0d with equal counts, %0d of those with a block end among the reads",
                     label, sequences, equal_reads, near_end));
    endtask

    // Six reads, and three that put SIGNAL0_LO within one read of each count
    task automatic test_block_status();
      logic [11:0] addresses [BURST_LENGTH];
      addresses = '{ADDR_BLOCK_COUNT, ADDR_ERROR0_LO, ADDR_ERROR0_LO + 12'h4, ADDR_ERROR0_LO + 12'h8,
                    ADDR_ERROR0_LO + 12'hC, ADDR_BLOCK_COUNT};
      status_sweep(addresses, 6, STATUS_EARLY, STATUS_LATE, "block_status, six reads");
      addresses = '{ADDR_BLOCK_COUNT, ADDR_ERROR0_LO + 12'h8, ADDR_BLOCK_COUNT, 12'h0, 12'h0, 12'h0};
      status_sweep(addresses, 3, STATUS_EARLY + 20, STATUS_LATE, "block_status, three reads");
    endtask

    // Two tones, together 0.4 of full scale at their peak and never below 0.16 of it
    function automatic logic [31:0] two_tones(input int band, input int tick);
      real first_angle;
      real second_angle;
      int in_phase;
      int quadrature;
      first_angle = 6.283185307179586 * tick * (band == 0 ? 0.0371 : 0.0523);
      second_angle = 6.283185307179586 * tick * (band == 0 ? -0.1137 : 0.0889);
      in_phase = $rtoi($floor(9175.0 * $cos(first_angle) + 3932.0 * $cos(second_angle) + 0.5));
      quadrature = $rtoi($floor(9175.0 * $sin(first_angle) + 3932.0 * $sin(second_angle) + 0.5));
      return {16'(quadrature), 16'(in_phase)};
    endfunction

    // Every output of a band against x_s[t] = x_in[t - d]. Within SKEW_WINDOW ticks of a write's
    // bvalid each tick may take the old or the new d, and the odd outputs, which carry x_s
    // itself, show which. The even outputs are then computed from those choices.
    function automatic void check_skew_band(input int band, input int change_count, input int change_cycle [SKEW_CHANGES],
                                            input int change_skew [SKEW_CHANGES], input int samples,
                                            input string label);
      int chosen [SAMPLE_MAX / 2];
      int first_new [SKEW_CHANGES];
      int ticks;
      int mismatches;
      int zeros;
      int change;
      int settled;
      int previous;
      int source;
      longint sum_i;
      longint sum_q;
      longint result_i;
      longint result_q;
      logic [31:0] value;
      logic [31:0] tap_sample;
      logic [31:0] expected;
      string report;
      ticks = samples / 2 - 6;
      mismatches = 0;
      zeros = 0;
      change = 0;
      settled = 0;
      for (int i = 0; i < SKEW_CHANGES; i++)
        first_new[i] = -1;
      for (int tick = 0; tick < ticks; tick++) begin
        while (change < change_count && tick > change_cycle[change] / 2 + SKEW_WINDOW) begin
          settled = change_skew[change];
          change++;
        end
        value = got[band][2 * (tick + 5) + 1];
        chosen[tick] = settled;
        if (change < change_count && tick >= change_cycle[change] / 2 - SKEW_WINDOW) begin
          previous = change == 0 ? 0 : change_skew[change - 1];
          if (value === skewed_input(band, change_skew[change], tick)) begin
            chosen[tick] = change_skew[change];
            if (first_new[change] < 0)
              first_new[change] = tick;
          end else if (value !== skewed_input(band, previous, tick)) begin
            mismatches++;
            if (value === 32'h0)
              zeros++;
            if (mismatches <= 8)
              $display("%s: band %0d tick %0d is %08h at the change from %0d to %0d (bvalid in cycle %0d), expected %08h or %08h",
                       label, band, tick, value, previous, change_skew[change], change_cycle[change],
                       skewed_input(band, previous, tick), skewed_input(band, change_skew[change], tick));
          end
        end else if (value !== skewed_input(band, settled, tick)) begin
          mismatches++;
          if (value === 32'h0)
            zeros++;
          if (mismatches <= 8)
            $display("%s: band %0d tick %0d is %08h with skew %0d, expected %08h", label, band, tick, value, settled,
                     skewed_input(band, settled, tick));
        end
      end
      expect_that(mismatches == 0, $sformatf("%s: band %0d, %0d ticks are neither the old nor the new skew's sample (%0d of them zero)",
                                             label, band, mismatches, zeros));

      // even outputs from the taps that each tick took
      mismatches = 0;
      for (int tick = 0; tick < ticks; tick++) begin
        sum_i = 0;
        sum_q = 0;
        for (int k = 0; k < 12; k++) begin
          source = tick - k;
          tap_sample = source < 0 ? 32'h0 : skewed_input(band, chosen[source], source);
          sum_i += HALF_BAND[k] * longint'($signed(tap_sample[15:0]));
          sum_q += HALF_BAND[k] * longint'($signed(tap_sample[31:16]));
        end
        result_i = saturate16((sum_i + 16384) >>> 15);
        result_q = saturate16((sum_q + 16384) >>> 15);
        expected = {result_q[15:0], result_i[15:0]};
        if (got[band][2 * tick] !== expected) begin
          mismatches++;
          if (mismatches <= 4)
            $display("%s: band %0d output %0d is %08h, expected %08h", label, band, 2 * tick, got[band][2 * tick], expected);
        end
      end
      expect_that(mismatches == 0, $sformatf("%s: band %0d, %0d interpolated outputs differ", label, band, mismatches));

      report = "";
      for (int i = 0; i < change_count; i++) begin
        report = {report, $sformatf(" %0d>%0d:", i == 0 ? 0 : change_skew[i - 1], change_skew[i])};
        if (first_new[i] < 0)
          report = {report, "none"};
        else
          report = {report, $sformatf("%0d", first_new[i] - change_cycle[i] / 2)};
      end
      note($sformatf("%s: band %0d, first tick of the new skew after bvalid's tick:%s", label, band, report));
    endfunction

    // SKEW0 and SKEW1 written while both bands stream, engine disabled and idle
    task automatic skew_start_segment(input logic cfg_level, output int parity);
      string label;
      int change_cycle [2][SKEW_CHANGES];
      int change_skew [2][SKEW_CHANGES];
      int plan [2][SKEW_CHANGES] = '{'{18, 0, 5, 7, 0, 7, 3, 0, 3, 18, 5, 0}, '{5, 18, 0, 3, 7, 0, 18, 3, 0, 7, 5, 0}};
      int ticks;
      int tick;
      int band_cycles [SKEW_CHANGES];
      int band_skews [SKEW_CHANGES];
      label = $sformatf("skew_start, clk_cfg %0b at the core reset release", cfg_level);
      full_reset();
      wait_status_bit(STATUS_IDLE, 1'b1, 200, "idle after reset");
      write_expect(ADDR_CTRL, 0, OKAY, label);
      write_expect(ADDR_SKEW0, 0, OKAY, label);
      write_expect(ADDR_SKEW1, 0, OKAY, label);
      ticks = 150 + 100 * SKEW_CHANGES + 100;
      clear_stream();
      stream_length = ticks;
      for (int t = 1; t < ticks; t++)
        for (int band = 0; band < 2; band++)
          stream[band][t] = {1'b1, two_tones(band, t)};
      stream_phase = cfg_level ? '{0, 1} : '{1, 0};

      // the release decides which cycles of a tick clk_cfg edges fall on
      gap_allowed = 1'b1;
      assert_core_reset();
      wait_core_cycles(6);
      while (clk_cfg !== cfg_level)
        @(negedge clk_core);
      release_core_reset();
      gap_allowed = 1'b0;
      stream_on = 1'b1;
      wait_outputs(1, 2000, label);
      find_cfg_phase();
      parity = cfg_edge_parity;

      // band 0 at ticks 150, 250, ..., band 1 fifty ticks later
      for (int i = 0; i < SKEW_CHANGES; i++)
        for (int band = 0; band < 2; band++) begin
          tick = 150 + 100 * i + 50 * band;
          while (core_cycle() < 2 * tick - 8)
            @(negedge clk_core);
          write_expect(band == 0 ? ADDR_SKEW0 : ADDR_SKEW1, plan[band][i], OKAY, label);
          @(negedge clk_core);
          change_cycle[band][i] = bvalid_first_cycle;
          change_skew[band][i] = plan[band][i];
        end
      wait_outputs(2 * ticks - 40, 2 * ticks + 400, label);
      for (int band = 0; band < 2; band++) begin
        for (int i = 0; i < SKEW_CHANGES; i++) begin
          band_cycles[i] = change_cycle[band][i];
          band_skews[i] = change_skew[band][i];
        end
        check_skew_band(band, SKEW_CHANGES, band_cycles, band_skews, 2 * ticks - 40, label);
      end
    endtask

    task automatic test_skew_start();
      int parity [2];
      skew_start_segment(1'b0, parity[0]);
      skew_start_segment(1'b1, parity[1]);
      expect_that(parity[0] != parity[1], $sformatf("skew_start: clk_cfg edges on the same cycles of a tick in both segments (%0d)",
                                                   parity[0]));
      note($sformatf("skew_start: clk_cfg edges on cycles of parity %0d, then %0d, ticks on even cycles", parity[0],
                     parity[1]));
    endtask

    // Engine disabled and idle with a window table written, BIST_START current and the TAP
    // parked in Pause-DR, outputs running
    task automatic bist_ready(input string label);
      full_reset();
      wait_status_bit(STATUS_IDLE, 1'b1, 200, {label, ": idle after reset"});
      for (int i = 0; i < 256; i++) begin
        cfg_table[i] = 65535 - 255 * i;
        write_expect(ADDR_WINDOW + 12'(4 * i), cfg_table[i], OKAY, {label, ": table"});
      end
      write_expect(ADDR_CTRL, 0, OKAY, label);
      tap_reset();
      tap_instruction(IR_BIST_START, 1'b1, label);
      gap_allowed = 1'b1;
      wait_output_valid(2000, label);
      find_cfg_phase();
    endtask

    // The end of a run: done, no fail and no refusal, and STATUS with BIST_ACTIVE clear
    task automatic finish_bist_trial(input string label, input bit expect_table_invalid);
      int duration;
      logic [31:0] data;
      wait_bist_done(label, duration);
      read_register(ADDR_BIST_STATUS, data);
      expect_that(data[0] === 1'b1 && data[1] === 1'b0 && data[2] === 1'b0 && data[3] === 1'b0,
                  $sformatf("%s: BIST_STATUS 0x%05h after the run", label, data));
      read_register(ADDR_STATUS, data);
      expect_that(data[STATUS_TABLE_INVALID] === expect_table_invalid && data[STATUS_BIST_ACTIVE] === 1'b0,
                  $sformatf("%s: STATUS 0x%08h after the run", label, data));
    endtask

    // A CTRL write of ENABLE that must be refused. One that is accepted is undone at once, so that
    // the errors that follow are only those of the run.
    task automatic enable_refused(input string label);
      logic [1:0] response;
      logic [31:0] data;
      axi_write(ADDR_CTRL, 32'h1, 4'hF, response);
      read_register(ADDR_CTRL, data);
      expect_that(response === SLVERR && data === 32'h0, $sformatf("%s: write of ENABLE answered %02b, CTRL reads 0x%0h",
                                                                  label, response, data));
      if (data !== 32'h0)
        write_expect(ADDR_CTRL, 0, OKAY, {label, ", undone"});
    endtask

    // Back to disabled, idle and a valid table
    task automatic bist_cleanup(input string label);
      logic [31:0] data;
      read_register(ADDR_CTRL, data);
      if (data[0] === 1'b1) begin
        write_expect(ADDR_CTRL, 0, OKAY, {label, ": disable"});
        wait_status_bit(STATUS_IDLE, 1'b1, 600, {label, ": idle"});
      end
      read_register(ADDR_STATUS, data);
      if (data[STATUS_TABLE_INVALID] === 1'b1) begin
        write_expect(ADDR_WINDOW + 12'h3FC, cfg_table[255], OKAY, {label, ": WINDOW[255]"});
        read_register(ADDR_STATUS, data);
        expect_that(data[STATUS_TABLE_INVALID] === 1'b0, $sformatf("%s: TABLE_INVALID set after WINDOW[255]", label));
      end
      wait_output_valid(2000, label);
    endtask

    // A BIST start against a CTRL write of ENABLE: exactly one of them is accepted
    task automatic start_against_enable(input real phase, input int offset, output byte outcome, output int landed_offset,
                                        output int fall_offset);
      string label;
      int waits;
      int planned;
      int start_cycle;
      int target;
      int landed;
      real start_phase;
      bit run;
      string result;
      logic [1:0] response;
      logic [31:0] ctrl;
      logic [31:0] status;
      waits = tap_waits_for_phase(phase, 36);
      start_phase = cfg_phase_at(tap_start_time(waits));
      planned = cycle_at(tap_start_time(waits));
      target = planned + offset;
      if (!cfg_edge_cycle(target))
        target++;
      tvalid_fall_cycle = -1;
      fork
        tap_start_from_pause(waits, start_cycle);
        write_at(ADDR_CTRL, 32'h1, target, response, landed);
      join
      expect_that(start_cycle == planned, $sformatf("bist_interlock: Run-Test/Idle in cycle %0d, planned for %0d",
                                                    start_cycle, planned));
      tap_park();
      wait_core_cycles(40);
      run = tvalid_fall_cycle >= 0;
      landed_offset = landed - start_cycle;
      fall_offset = run ? tvalid_fall_cycle - start_cycle : 0;
      label = $sformatf("bist_interlock: start at clk_cfg phase %0.2f, ENABLE bvalid %0d cycles after Run-Test/Idle",
                        start_phase, landed_offset);
      read_register(ADDR_CTRL, ctrl);
      read_register(ADDR_BIST_STATUS, status);
      if (response === OKAY && !run)
        outcome = "E";
      else if (response === SLVERR && run)
        outcome = "R";
      else if (response === OKAY && run)
        outcome = "B";
      else
        outcome = "N";
      result = run ? "went ahead" : "did not start";
      expect_that(outcome == "E" || outcome == "R", $sformatf("%s: write answered %02b and the run %s", label, response,
                                                              result));
      if (run) begin
        expect_that(ctrl === 32'h0, $sformatf("%s: CTRL 0x%0h with the run going ahead", label, ctrl));
        expect_that(status[2] === 1'b0 && (status[3] === 1'b1 || status[0] === 1'b1),
                    $sformatf("%s: BIST_STATUS 0x%05h with the run going ahead", label, status));
        finish_bist_trial(label, 1'b1);
        if (ctrl === 32'h1) begin
          write_expect(ADDR_CTRL, 0, OKAY, {label, ", disable"});
          wait_status_bit(STATUS_IDLE, 1'b1, 600, {label, ", idle"});
        end
        enable_refused({label, ", enable after the run"});
      end else begin
        expect_that(ctrl === 32'h1 || response !== OKAY, $sformatf("%s: CTRL 0x%0h after OKAY", label, ctrl));
        expect_that(status[2] === 1'b1 && status[3] === 1'b0,
                    $sformatf("%s: BIST_STATUS 0x%05h with the write accepted", label, status));
        read_register(ADDR_STATUS, status);
        expect_that(status[STATUS_BIST_ACTIVE] === 1'b0 && status[STATUS_TABLE_INVALID] === 1'b0,
                    $sformatf("%s: STATUS 0x%08h with the start refused", label, status));
      end
      bist_cleanup(label);
    endtask

    // CTRL writes of ENABLE back to back across the end of a run, the first one shift cycles
    // after the start of the window: every one is refused
    task automatic enable_at_run_end(input real phase, input int end_estimate, input int shift, output int parity,
                                     output string map);
      string label;
      int waits;
      int start_cycle;
      int target;
      int landed;
      int offset;
      real start_phase;
      logic [1:0] response;
      logic [31:0] data;
      waits = tap_waits_for_phase(phase, 8);
      start_phase = cfg_phase_at(tap_start_time(waits));
      tvalid_fall_cycle = -1;
      tap_start_from_pause(waits, start_cycle);
      tap_park();
      label = $sformatf("bist_interlock: run end, start at clk_cfg phase %0.2f", start_phase);
      expect_that(tvalid_fall_cycle >= 0, $sformatf("%s: no run", label));
      parity = ((tvalid_fall_cycle - cfg_edge_parity) % 2 + 2) % 2;
      target = start_cycle + end_estimate + END_EARLY + shift;
      if (!cfg_edge_cycle(target))
        target++;
      map = "";
      do begin
        write_at(ADDR_CTRL, 32'h1, target, response, landed);
        offset = landed - start_cycle - end_estimate;
        if (offset >= END_EARLY && offset <= END_LATE)
          end_covered[parity][offset - END_EARLY] = 1'b1;
        map = {map, $sformatf(" %0d%s", offset, response === OKAY ? "E" : "-")};
        expect_that(response === SLVERR, $sformatf("%s: ENABLE with bvalid %0d cycles after Run-Test/Idle answered %02b",
                                                   label, landed - start_cycle, response));
        target = landed;
      end while (offset < END_LATE);
      read_register(ADDR_CTRL, data);
      expect_that(data === 32'h0, $sformatf("%s: CTRL 0x%0h after the writes", label, data));
      finish_bist_trial(label, 1'b1);
      if (data !== 32'h0) begin
        write_expect(ADDR_CTRL, 0, OKAY, {label, ", disable"});
        wait_status_bit(STATUS_IDLE, 1'b1, 600, {label, ", idle"});
      end
      enable_refused({label, ", enable after the run"});
      bist_cleanup(label);
    endtask

    function automatic bit end_window_covered(input int parity);
      for (int i = 0; i < END_LATE - END_EARLY; i++)
        if (!end_covered[parity][i] && !end_covered[parity][i + 1])
          return 1'b0;
      return 1'b1;
    endfunction

    task automatic test_bist_interlock();
      string label;
      string map;
      byte outcome;
      int landed_offset;
      int fall_offset;
      int start_cycle;
      int end_estimate;
      int parity;
      int fall_low;
      int fall_high;
      int runs;
      int enables;
      int shift;
      string writes;
      logic [31:0] data;
      label = "bist_interlock";
      bist_ready(label);
      measure_write_latency(0);

      // the start against ENABLE, with Run-Test/Idle entered in either half of a clk_cfg cycle
      fall_low = 1000;
      fall_high = -1000;
      for (int bin = 0; bin < 2; bin++) begin
        map = "";
        runs = 0;
        enables = 0;
        for (int offset = START_EARLY; offset <= START_LATE; offset += 2) begin
          start_against_enable(0.25 + 0.5 * bin, offset, outcome, landed_offset, fall_offset);
          map = {map, $sformatf(" %0d%c", landed_offset, outcome)};
          if (outcome == "R" || outcome == "B") begin
            runs++;
            fall_low = fall_offset < fall_low ? fall_offset : fall_low;
            fall_high = fall_offset > fall_high ? fall_offset : fall_high;
          end
          if (outcome == "E")
            enables++;
        end
        expect_that(runs > 0 && enables > 0, $sformatf("%s: phase %0d, the sweep has %0d runs and %0d writes accepted",
                                                       label, bin, runs, enables));
        note($sformatf("start at clk_cfg phase %0.2f, bvalid offset and winner (E write, R run):%s", 0.25 + 0.5 * bin,
                       map));
      end
      note($sformatf("output tvalid fell %0d to %0d cycles after Run-Test/Idle", fall_low, fall_high));

      // the run's end, from BIST_ACTIVE read back to back
      tvalid_fall_cycle = -1;
      tap_start_from_pause(tap_waits_for_phase(0.5, 8), start_cycle);
      tap_park();
      do
        read_register(ADDR_STATUS, data);
      while (data[STATUS_BIST_ACTIVE] === 1'b1 && core_cycle() - start_cycle < 12000);
      end_estimate = last_ar_cycle - start_cycle;
      note($sformatf("BIST_ACTIVE read clear %0d cycles after Run-Test/Idle", end_estimate));
      finish_bist_trial({label, ": end"}, 1'b1);
      bist_cleanup({label, ": end"});

      // ENABLE around the end, with the end on both phases of clk_cfg, until every clk_cfg edge of
      // the window has had a write
      foreach (end_covered[i, j])
        end_covered[i][j] = 1'b0;
      for (int bin = 0; bin < 2; bin++) begin
        map = "";
        shift = 0;
        do begin
          enable_at_run_end(0.25 + 0.5 * bin, end_estimate, shift, parity, writes);
          map = {map, writes, ";"};
          shift += 2;
        end while (shift < 8 && !end_window_covered(parity));
        note($sformatf("run end in class %0d of clk_cfg, bvalid offsets from the estimated end (E accepted):%s", parity,
                       map));
      end
      expect_that(end_window_covered(0) && end_window_covered(1),
                  $sformatf("%s: a clk_cfg edge from %0d to %0d cycles around the end of a run had no write in one class",
                            label, END_EARLY, END_LATE));

      // refused until WINDOW[255], then accepted
      tap_start_from_pause(4, start_cycle);
      tap_park();
      finish_bist_trial({label, ": last"}, 1'b1);
      for (int i = 0; i < 255; i++) begin
        write_expect(ADDR_WINDOW + 12'(4 * i), cfg_table[i], OKAY, {label, ": table after the run"});
        if (i % 51 == 0) begin
          enable_refused($sformatf("%s: enable after WINDOW[%0d]", label, i));
          wait_status_bit(STATUS_IDLE, 1'b1, 600, label);
        end
      end
      enable_refused({label, ": enable before WINDOW[255]"});
      wait_status_bit(STATUS_IDLE, 1'b1, 600, label);
      write_expect(ADDR_WINDOW + 12'h3FC, cfg_table[255], OKAY, {label, ": WINDOW[255]"});
      write_expect(ADDR_CTRL, 1, OKAY, {label, ": enable after WINDOW[255]"});
      read_expect(ADDR_CTRL, 1, OKAY, label);
      write_expect(ADDR_CTRL, 0, OKAY, label);
    endtask

    // A core reset in the middle of a run leaves TABLE_INVALID set until WINDOW[255] is written
    task automatic test_bist_reset();
      int points [5] = '{1500, 2251, 3000, 3751, 4500};
      string label;
      int start_cycle;
      logic [31:0] data;
      bist_ready("bist_reset");
      foreach (points[p]) begin
        label = $sformatf("bist_reset: core reset %0d cycles into the run", points[p]);
        tap_start_from_pause(tap_waits_for_phase(0.25 + 0.5 * (p % 2), 8), start_cycle);
        tap_park();
        read_register(ADDR_STATUS, data);
        expect_that(data[STATUS_BIST_ACTIVE] === 1'b1, $sformatf("%s: STATUS 0x%08h, no run", label, data));
        while (core_cycle() < start_cycle + points[p])
          @(negedge clk_core);

        // six clk_cfg cycles of core reset
        assert_core_reset();
        wait_core_cycles(12);
        release_core_reset();
        wait_core_cycles(8);
        read_register(ADDR_STATUS, data);
        expect_that(data[STATUS_TABLE_INVALID] === 1'b1 && data[STATUS_BIST_ACTIVE] === 1'b0 &&
                    data[STATUS_CORE_RESET] === 1'b0,
                    $sformatf("%s: STATUS 0x%08h after the reset", label, data));
        read_expect(ADDR_BIST_STATUS, 0, OKAY, label);
        enable_refused({label, ", enable"});

        // a core reset alone keeps the bit
        assert_core_reset();
        wait_core_cycles(12);
        release_core_reset();
        wait_status_bit(STATUS_IDLE, 1'b1, 200, label);
        read_register(ADDR_STATUS, data);
        expect_that(data[STATUS_TABLE_INVALID] === 1'b1, $sformatf("%s: STATUS 0x%08h after a second core reset", label,
                                                                   data));
        enable_refused({label, ", enable after a second core reset"});
        wait_status_bit(STATUS_IDLE, 1'b1, 600, label);

        // the table again, WINDOW[255] last
        for (int i = 0; i < 255; i++)
          write_expect(ADDR_WINDOW + 12'(4 * i), cfg_table[i], OKAY, {label, ", table"});
        enable_refused({label, ", enable before WINDOW[255]"});
        wait_status_bit(STATUS_IDLE, 1'b1, 600, label);
        write_expect(ADDR_WINDOW + 12'h3FC, cfg_table[255], OKAY, {label, ", WINDOW[255]"});
        read_register(ADDR_STATUS, data);
        expect_that(data[STATUS_TABLE_INVALID] === 1'b0, $sformatf("%s: STATUS 0x%08h after WINDOW[255]", label, data));
        for (int i = 0; i < 256; i += 85)
          read_expect(ADDR_WINDOW + 12'(4 * i), cfg_table[i], OKAY, {label, ", table read back"});
        write_expect(ADDR_CTRL, 1, OKAY, {label, ", enable after WINDOW[255]"});
        read_expect(ADDR_CTRL, 1, OKAY, label);
        write_expect(ADDR_CTRL, 0, OKAY, label);
        wait_status_bit(STATUS_IDLE, 1'b1, 600, label);
        wait_output_valid(2000, label);
      end

      // a finished run, a core reset alone, then both resets together as at power-up
      label = "bist_reset: core reset after a finished run";
      tap_start_from_pause(4, start_cycle);
      tap_park();
      finish_bist_trial(label, 1'b1);
      assert_core_reset();
      wait_core_cycles(12);
      release_core_reset();
      wait_status_bit(STATUS_IDLE, 1'b1, 200, label);
      read_register(ADDR_STATUS, data);
      expect_that(data[STATUS_TABLE_INVALID] === 1'b1, $sformatf("%s: STATUS 0x%08h", label, data));
      enable_refused({label, ", enable"});
      label = "bist_reset: both resets after a finished run";
      full_reset();
      wait_status_bit(STATUS_IDLE, 1'b1, 200, label);
      read_expect(ADDR_STATUS, 32'h1, OKAY, label);
      write_expect(ADDR_CTRL, 1, OKAY, {label, ", enable"});
      write_expect(ADDR_CTRL, 0, OKAY, label);
    endtask

    // The TAP enters Run-Test/Idle with BIST_START offset core cycles after the clk_core cycle in
    // which rst_core_n is released. The request and the release each pass a two-flop
    // synchroniser on clk_core, so the controller sees them in the order of those cycles. At an
    // offset of 0 or less the request is already high when the reset ends, and the edge register,
    // reset to one, shows no edge: no run, no refusal, and BIST_STATUS reads zero. From an offset
    // of 1 the request rises after the reset with the engine disabled and idle, so a run starts
    // and ends with done alone. A refusal is never right here.
    task automatic bist_release_trial(input int offset, input int trial, output bit run);
      string label;
      int waits;
      int start_cycle;
      realtime entry_time;
      realtime entered;
      realtime release_time;
      logic [31:0] status;
      logic [31:0] bist_status;
      label = $sformatf("bist_release: Run-Test/Idle %0d cycles after the release", offset);
      waits = tap_waits_for_phase(0.25 + 0.5 * (trial % 2), 40);
      entry_time = tap_start_time(waits);
      release_time = period_ns * (core_edges_through(entry_time) - offset + 0.29);

      // twelve core cycles of reset, released between clock edges
      gap_allowed = 1'b1;
      fork
        begin
          tap_start_from_pause(waits, start_cycle);
          entered = $realtime;
        end
        begin
          #(release_time - 12.0 * period_ns - $realtime);
          rst_core_n_request = 1'b0;
          -> reset_change;
          #(release_time - $realtime);
          rst_core_n_request = 1'b1;
          -> reset_change;
          core_edges = 0;
          restart_capture();
        end
      join
      expect_that(core_edges_through(entered) == core_edges_through(entry_time),
                  $sformatf("%s: Run-Test/Idle at %0.1f ns, planned for %0.1f ns", label, entered, entry_time));

      // the request stays high while the outcome is read
      wait_core_cycles(40);
      read_register(ADDR_STATUS, status);
      read_register(ADDR_BIST_STATUS, bist_status);
      tap_park();
      run = status[STATUS_BIST_ACTIVE] === 1'b1;
      expect_that(bist_status[2] === 1'b0, $sformatf("%s: start refused (BIST_STATUS 0x%05h)", label, bist_status));
      if (offset <= 0) begin
        expect_that(bist_status === 32'h0, $sformatf("%s: BIST_STATUS 0x%05h, expected no run", label, bist_status));
        expect_that(status === 32'h1, $sformatf("%s: STATUS 0x%08h, expected IDLE alone", label, status));
      end else begin
        expect_that(run && status[STATUS_IDLE] === 1'b0 && bist_status === 32'h8,
                    $sformatf("%s: STATUS 0x%08h and BIST_STATUS 0x%05h, expected a run", label, status, bist_status));
      end
      if (run) begin
        finish_bist_trial(label, 1'b1);
        bist_cleanup(label);
      end else begin
        wait_output_valid(2000, label);
      end
    endtask

    task automatic test_bist_release();
      string map;
      bit run;
      bist_ready("bist_release");
      map = "";
      for (int offset = RELEASE_EARLY; offset <= RELEASE_LATE; offset++) begin
        bist_release_trial(offset, offset - RELEASE_EARLY, run);
        map = {map, $sformatf(" %0d%s", offset, run ? "R" : "-")};
      end
      note($sformatf("Run-Test/Idle from the release of rst_core_n in core cycles (R a run):%s", map));
    endtask

    // A table write with rst_core_n falling a number of quarter core cycles after the clk_cfg
    // edge at which awready and wready rise. Each fall comes 0.1 ns after its quarter point, so
    // that none meets a clock edge. The reset lasts at least four clk_cfg cycles and is released
    // with clk_cfg at cfg_level, which keeps clk_cfg edges on one parity of core cycles.
    task automatic table_reset_trial(input int index, input logic [3:0] strobe, input int quarters,
                                     input logic cfg_level, input string label, output logic [1:0] response);
      logic [11:0] address;
      logic [15:0] old_word;
      logic [15:0] new_word;
      logic [15:0] expected;
      logic [31:0] data;
      logic [31:0] status;
      realtime accepted;
      realtime fall;
      int edges;
      address = ADDR_WINDOW + 12'(4 * index);
      old_word = 16'(cfg_table[index]);
      new_word = old_word ^ 16'hA5C3;
      fork
        axi_write(address, {16'hFFFF, new_word}, strobe, response);
        begin
          do @(negedge clk_core); while (!(s_axil_awvalid === 1'b1 && s_axil_wvalid === 1'b1));
          @(posedge clk_cfg);
          accepted = $realtime;
          #(0.25 * quarters * period_ns + 0.1);
          rst_core_n_request = 1'b0;
          -> reset_change;
          fall = $realtime;
        end
      join
      expect_that(awready_rise_time == accepted, $sformatf("%s: awready rose at %0.1f ns, planned for %0.1f ns", label,
                                                           awready_rise_time, accepted));

      // an OKAY may come only in the first two clk_cfg edges of the reset
      edges = bvalid_rise_time < fall ? 0 : int'($floor((bvalid_rise_time - fall) / (2.0 * period_ns))) + 1;
      expect_that(response === OKAY || response === SLVERR, $sformatf("%s: answered %02b", label, response));
      expect_that(response !== OKAY || edges <= 2, $sformatf("%s: OKAY at clk_cfg edge %0d of the core reset", label,
                                                            edges));

      while ($realtime < fall + 8.0 * period_ns)
        @(negedge clk_core);
      while (clk_cfg !== cfg_level)
        @(negedge clk_core);
      release_core_reset();
      wait_status_bit(STATUS_IDLE, 1'b1, 200, label);

      // OKAY leaves the new word, SLVERR the old one
      read_register(address, data);
      expected = response === OKAY ? 16'(merge({16'h0, old_word}, {16'hFFFF, new_word}, strobe)) : old_word;
      expect_that(data === {16'h0, expected}, $sformatf("%s: answered %02b, word reads 0x%08h, expected 0x%04h", label,
                                                        response, data, expected));
      if (index == 255) begin
        read_register(ADDR_STATUS, status);
        expect_that(status[STATUS_TABLE_INVALID] === (response !== OKAY),
                    $sformatf("%s: answered %02b, STATUS 0x%08h", label, response, status));
      end
      cfg_table[index] = data[15:0];
    endtask

    // A core reset alone, released with clk_cfg at cfg_level, and the parity of the core cycles
    // on which clk_cfg edges then fall
    task automatic table_reset_phase(input logic cfg_level, input string label, output int parity);
      gap_allowed = 1'b1;
      assert_core_reset();
      wait_core_cycles(8);
      while (clk_cfg !== cfg_level)
        @(negedge clk_core);
      release_core_reset();
      wait_status_bit(STATUS_IDLE, 1'b1, 200, label);
      find_cfg_phase();
      parity = cfg_edge_parity;
    endtask

    function automatic string response_mark(input logic [1:0] response);
      if (response === OKAY)
        return "O";
      if (response === SLVERR)
        return "E";
      return "?";
    endfunction

    // A BIST run that leaves TABLE_INVALID set, either to its end or stopped by a core reset 300
    // cycles in, which is released as in the trials
    task automatic table_invalid_run(input bit complete, input logic cfg_level, input string label);
      int start_cycle;
      logic [31:0] data;
      tap_start_from_pause(4, start_cycle);
      tap_park();
      if (complete) begin
        finish_bist_trial(label, 1'b1);
        return;
      end
      read_register(ADDR_STATUS, data);
      expect_that(data[STATUS_BIST_ACTIVE] === 1'b1, $sformatf("%s: STATUS 0x%08h, no run", label, data));
      while (core_cycle() < start_cycle + 300)
        @(negedge clk_core);
      assert_core_reset();
      wait_core_cycles(8);
      while (clk_cfg !== cfg_level)
        @(negedge clk_core);
      release_core_reset();
      wait_status_bit(STATUS_IDLE, 1'b1, 200, label);
      read_register(ADDR_STATUS, data);
      expect_that(data[STATUS_TABLE_INVALID] === 1'b1 && data[STATUS_BIST_ACTIVE] === 1'b0,
                  $sformatf("%s: STATUS 0x%08h after a run stopped by a core reset", label, data));
    endtask

    // Engine disabled and idle with the table written. Every sweep moves the fall of rst_core_n
    // from 0 to 8 core cycles after the acceptance, at both parities of clk_cfg edges, with full
    // strobes and with the upper byte alone. Words 4 onwards take one trial each. WINDOW[255]
    // follows with TABLE_INVALID set by a BIST run, and a new run starts only after a write has
    // cleared the bit.
    task automatic test_table_reset();
      logic [3:0] strobes [2] = '{4'hF, 4'h2};
      int parity [2];
      int index;
      int runs;
      bit complete;
      string label;
      string map;
      logic [1:0] response;
      logic [31:0] data;
      bist_ready("table_reset");

      // words other than 255
      index = 4;
      for (int segment = 0; segment < 2; segment++) begin
        table_reset_phase(1'(segment), "table_reset", parity[segment]);
        foreach (strobes[k]) begin
          map = "";
          for (int quarters = 0; quarters <= FALL_QUARTERS; quarters++) begin
            label = $sformatf("table_reset: WINDOW[%0d], strobes %04b, clk_cfg parity %0d, fall %0.2f cycles after awready",
                              index, strobes[k], parity[segment], 0.25 * quarters);
            table_reset_trial(index, strobes[k], quarters, 1'(segment), label, response);
            map = {map, response_mark(response)};
            index++;
          end
          note($sformatf("strobes %04b, clk_cfg edges on parity %0d, responses by quarter cycle (O OKAY, E SLVERR): %s",
                         strobes[k], parity[segment], map));
        end
      end
      expect_that(parity[0] != parity[1], $sformatf("table_reset: clk_cfg edges on parity %0d in both segments",
                                                   parity[0]));

      // WINDOW[255] after a BIST run. The first run of a sweep goes to its end. The others are
      // stopped by a core reset to keep the run short, which leaves TABLE_INVALID set as well.
      runs = 0;
      for (int segment = 0; segment < 2; segment++) begin
        table_reset_phase(1'(segment), "table_reset", parity[segment]);
        foreach (strobes[k]) begin
          map = "";
          complete = 1'b1;
          for (int quarters = 0; quarters <= FALL_QUARTERS; quarters++) begin
            label = $sformatf("table_reset: WINDOW[255], strobes %04b, clk_cfg parity %0d, fall %0.2f cycles after awready",
                              strobes[k], parity[segment], 0.25 * quarters);
            read_register(ADDR_STATUS, data);
            if (data[STATUS_TABLE_INVALID] !== 1'b1 || complete) begin
              table_invalid_run(complete, 1'(segment), label);
              complete = 1'b0;
              runs++;
            end
            read_register(ADDR_WINDOW + 12'h3FC, data);
            cfg_table[255] = data[15:0];
            table_reset_trial(255, strobes[k], quarters, 1'(segment), label, response);
            map = {map, response_mark(response)};
          end
          note($sformatf("WINDOW[255], strobes %04b, clk_cfg edges on parity %0d, responses by quarter cycle: %s",
                         strobes[k], parity[segment], map));
        end
      end
      note($sformatf("%0d BIST runs for WINDOW[255], the first of each sweep to its end", runs));
    endtask

    // A run started with n samples of a block out, for every n of 0 .. 15. The run drops the
    // block in progress, and blocks count again from the first output after the run. BLOCK_COUNT
    // and the energies stand still during a run, so they are read then.
    task automatic test_bist_block();
      string label;
      int size;
      int latency;
      int runs;
      int waits;
      int predicted;
      int start_cycle;
      int samples;
      int partial;
      int full;
      int previous_count;
      int uncovered;
      bit covered [16];
      bit last_run;
      longint error_sum [2];
      longint signal_sum [2];
      logic [31:0] count_before;
      logic [31:0] count_after;
      logic [31:0] words [8];
      string map;
      label = "bist_block";
      bist_ready(label);
      cfg_block_len = 15;
      write_expect(ADDR_BLOCK_LEN, cfg_block_len, OKAY, label);
      size = block_size();

      // both bands constant from cycle 0 of a core reset
      steady_sample = '{{16'd4096, 16'd4096}, {16'd4096, 16'd4096}};
      steady_on = 1'b1;
      stream_phase = '{1, 0};
      pulse_core_reset();
      gap_allowed = 1'b1;
      find_cfg_phase();

      foreach (covered[i])
        covered[i] = 1'b0;
      latency = -1;
      previous_count = 0;
      error_sum = '{0, 0};
      signal_sum = '{0, 0};
      map = "";
      last_run = 1'b0;
      for (runs = 0; runs < 48 && !last_run; runs++) begin
        uncovered = -1;
        for (int n = 15; n >= 0; n--)
          if (!covered[n])
            uncovered = n;
        last_run = uncovered < 0;
        wait_outputs(2, 2000, label);

        // Run-Test/Idle placed so that the outputs stop with the wanted part of a block out
        waits = 8;
        if (latency >= 0 && !last_run)
          for (int w = 0; w < 48; w++) begin
            predicted = cycle_at(tap_start_time(w)) + latency - got_cycle[0][0];
            if (cycle_at(tap_start_time(w)) - core_cycle() >= 12 && predicted % size == uncovered) begin
              waits = w;
              break;
            end
          end
        tvalid_fall_cycle = -1;
        tap_start_from_pause(waits, start_cycle);
        tap_park();
        while (tvalid_fall_cycle < 0 && core_cycle() - start_cycle < 200)
          @(negedge clk_core);
        if (tvalid_fall_cycle < 0) begin
          expect_that(1'b0, $sformatf("%s: output tvalid did not fall after the start", label));
          break;
        end
        if (latency < 0)
          latency = tvalid_fall_cycle - start_cycle;
        wait_core_cycles(4);

        // the samples that left since the last run
        samples = got_count[0];
        expect_that(samples == got_count[1] && samples > 0 && got_cycle[0][samples - 1] - got_cycle[0][0] == samples - 1 &&
                    got_cycle[0][samples - 1] == tvalid_fall_cycle - 1,
                    $sformatf("%s: %0d and %0d outputs, not one a cycle up to the run", label, samples, got_count[1]));
        partial = samples % size;
        full = samples / size;
        covered[partial] = 1'b1;
        if (full > 0)
          for (int band = 0; band < 2; band++)
            block_energy(band, (full - 1) * size, size, 1'b1, error_sum[band], signal_sum[band]);
        restart_capture();
        map = {map, $sformatf(" %0d", partial)};

        // counts and energies while the run goes on
        wait_core_cycles(300);
        read_register(ADDR_BLOCK_COUNT, count_before);
        for (int i = 0; i < 8; i++)
          read_register(ADDR_ERROR0_LO + 12'(4 * i), words[i]);
        read_register(ADDR_BLOCK_COUNT, count_after);
        expect_that(count_before == count_after && count_before == previous_count + full,
                    $sformatf("%s: run %0d started with %0d samples of a block out and %0d full blocks since the last run: BLOCK_COUNT %0d, %0d before it",
                              label, runs, partial, full, count_before, previous_count));
        previous_count = count_before;
        for (int band = 0; band < 2; band++)
          expect_that({words[4 * band + 1][7:0], words[4 * band]} === error_sum[band][39:0] &&
                      {words[4 * band + 3][7:0], words[4 * band + 2]} === signal_sum[band][39:0],
                      $sformatf("%s: run %0d started with %0d samples of a block out: band %0d E/S %0h/%0h, expected %0h/%0h from the last full block",
                                label, runs, partial, band, {words[4 * band + 1][7:0], words[4 * band]},
                                {words[4 * band + 3][7:0], words[4 * band + 2]}, error_sum[band][39:0],
                                signal_sum[band][39:0]));
        finish_bist_trial(label, 1'b1);
      end
      uncovered = 0;
      foreach (covered[i])
        if (!covered[i])
          uncovered++;
      expect_that(uncovered == 0 && last_run, $sformatf("%s: %0d values of n not reached in %0d runs", label, uncovered,
                                                        runs));
      note($sformatf("%s: %0d runs, samples of the block in progress at each start:%s", label, runs, map));
      steady_on = 1'b0;
    endtask

    // Run selection
    task automatic run_named(input string name);
      case (name)
        "workload": test_workload();
        "full_load": test_full_load();
        "directed": test_directed();
        "split": test_split();
        "changes": test_changes();
        "stream": test_stream();
        "regs": test_regs();
        "reset_core": test_reset_core();
        "reset_cfg": test_reset_cfg();
        "reset_tap": test_reset_tap();
        "tap": test_tap();
        "bist": test_bist();
        "split_hold": test_split_hold();
        "block_status": test_block_status();
        "bist_interlock": test_bist_interlock();
        "bist_reset": test_bist_reset();
        "skew_start": test_skew_start();
        "bist_block": test_bist_block();
        "bist_release": test_bist_release();
        "table_reset": test_table_reset();
        default: expect_that(1'b0, $sformatf("unknown run '%s'", name));
      endcase
    endtask

    // Back to the state of time 0: all three resets asserted and the watches off. trst_n is
    // released as at the start, and the other two are left for the next run to release.
    task automatic restart_bench();
      stop_poller();
      poll_pause = 1'b0;
      stream_on = 1'b0;
      junk_inputs = 1'b0;
      steady_on = 1'b0;
      monitor_on = 1'b0;
      gap_allowed = 1'b0;
      axi_watch = 1'b0;
      axi_protocol_watch = 1'b0;
      tdo_watch = 1'b0;
      tap_tms_request = 1'b1;
      tap_tdi_request = 1'b0;
      @(negedge clk_core);
      #(period_ns * 0.3);
      rst_core_n_request = 1'b0;
      rst_cfg_n_request = 1'b0;
      trst_n_request = 1'b0;
      -> reset_change;
      wait_core_cycles(12);
      #(period_ns * 0.2);
      trst_n_request = 1'b1;
      -> reset_change;
    endtask

    // A second run after the first has made all its checks. The errors of both count toward the
    // verdict, so the combined run passes only if both parts do.
    task automatic run_then(input string name);
      string first_name;
      int checks_before;
      int errors_before;
      first_name = test_name;
      $display("%s: %0d checks, %0d errors", first_name, check_count, error_count);
      checks_before = check_count;
      errors_before = error_count;
      restart_bench();
      test_name = name;
      run_named(name);
      expect_that(check_count > checks_before, $sformatf("run '%s' after '%s' made no checks", name, first_name));
      $display("%s: %0d checks, %0d errors", name, check_count - checks_before, error_count - errors_before);
      test_name = {first_name, " then ", name};
    endtask
  endclass

  // Run selection and watchdog
  initial begin
    bench_runs runs;
    string then_name;
    runs = new;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    for (int band = 0; band < 2; band++) begin
      drive_valid[band] = 1'b0;
      drive_data[band] = '0;
    end
    #100.0;
    trst_n_request = 1'b1;
    -> reset_change;
    runs.run_named(test_name);
    if ($value$plusargs("then=%s", then_name))
      runs.run_then(then_name);
    finish_bench();
  end

  initial begin
    int limit_us;
    limit_us = 2000;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    expect_that(1'b0, $sformatf("watchdog: run not finished after %0d us", limit_us));
    finish_bench();
  end

endmodule
