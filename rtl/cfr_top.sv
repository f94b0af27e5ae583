// Dual-band crest factor reduction engine.
// Each band passes the skew line, the interpolator, the alignment delay and the gain
// stage, while the side path finds the peaks of the composite envelope and plays one
// window per accepted peak. The monitors and the split controller steer the reduction
// between the bands. The top holds the reset synchronisers, the input tick and the glue.
module cfr_top #(
  parameter int SLOT_COUNT = 4,
  parameter logic [31:0] IDCODE = 32'h1CF0_0001
) (
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic [31:0] s_axis_b0_tdata,
  input  logic        s_axis_b0_tvalid,
  input  logic [31:0] s_axis_b1_tdata,
  input  logic        s_axis_b1_tvalid,
  output logic [31:0] m_axis_b0_tdata,
  output logic        m_axis_b0_tvalid,
  output logic [31:0] m_axis_b1_tdata,
  output logic        m_axis_b1_tvalid,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        trst_n,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // The chains are stitched into the netlist after placement, which connects scan_in.
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  localparam int BANDS = 2;

  // Resets
  logic test_mode;
  logic core_rst_n;
  logic cfg_rst_n;
  logic tap_rst_n;
  logic core_sreset;
  logic cfg_in_reset;
  logic core_in_reset;

  cfr_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  cfr_reset_sync u_cfg_reset_sync (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_n)
  );

  // The TAP holds the test mode itself, so its own reset is never bypassed
  cfr_reset_sync u_tap_reset_sync (
    .clk       (tck),
    .rst_in_n  (trst_n),
    .test_mode (1'b0),
    .rst_out_n (tap_rst_n)
  );

  cfr_sync u_core_sreset_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (~rst_core_n),
    .q     (core_sreset)
  );

  cfr_sync u_cfg_in_reset_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (~rst_cfg_n),
    .q     (cfg_in_reset)
  );

  cfr_sync u_core_in_reset_sync (
    .clk   (clk_cfg),
    .rst_n (1'b1),
    .d     (~rst_core_n),
    .q     (core_in_reset)
  );

  // Input tick, high in cycle 0 and every even cycle after it
  logic tick;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tick <= 1'b1;
    end else begin
      tick <= ~tick;
    end
  end

  // Configuration
  logic        enable;
  logic        split_hold;
  logic [16:0] threshold;
  logic [7:0]  half_window;
  logic [7:0]  skew0;
  logic [7:0]  skew1;
  logic [15:0] block_len;
  logic [15:0] limit0;
  logic [15:0] limit1;

  // Engine control
  logic core_enable;
  logic idle;
  logic bist_active;
  logic bist_busy;
  logic bist_end;
  logic bist_stop;

  assign core_enable = enable & ~cfg_in_reset & ~bist_active;

  // Shared BIST controls
  logic       func_off;
  logic       bist_en;
  logic       bist_men;
  logic       bist_wen;
  logic       bist_ren;
  logic [8:0] bist_addr;
  logic       bist_data;

  // Band signals
  logic [31:0] band_tdata [BANDS];
  logic        band_tvalid [BANDS];
  logic [7:0]  band_skew [BANDS];
  logic [31:0] skew_data [BANDS];
  logic        skew_valid [BANDS];
  logic        underrun [BANDS];
  logic        overrun [BANDS];
  logic [31:0] skew_a_dout [BANDS];
  logic [31:0] skew_b_dout [BANDS];
  logic [15:0] interpolated_i [BANDS];
  logic [15:0] interpolated_q [BANDS];
  logic        interpolated_valid [BANDS];
  logic [15:0] magnitude [BANDS];
  logic [15:0] delayed_i [BANDS];
  logic [15:0] delayed_q [BANDS];
  logic        delayed_valid [BANDS];
  logic [15:0] delay_i_a_dout [BANDS];
  logic [15:0] delay_i_b_dout [BANDS];
  logic [15:0] delay_q_a_dout [BANDS];
  logic [15:0] delay_q_b_dout [BANDS];
  logic [15:0] band_weight [BANDS];
  logic [15:0] gained_i [BANDS];
  logic [15:0] gained_q [BANDS];
  logic        gained_valid [BANDS];
  logic [15:0] reference_i [BANDS];
  logic [15:0] reference_q [BANDS];
  logic        block_done [BANDS];
  logic [39:0] block_error [BANDS];
  logic [39:0] block_signal [BANDS];

  assign band_tdata[0] = s_axis_b0_tdata;
  assign band_tdata[1] = s_axis_b1_tdata;
  assign band_tvalid[0] = s_axis_b0_tvalid;
  assign band_tvalid[1] = s_axis_b1_tvalid;
  assign band_skew[0] = skew0;
  assign band_skew[1] = skew1;

  // Main path per band
  cfr_skew u_skew [BANDS] (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .sreset     (core_sreset),
    .test_enable (scan_en),
    .tick       (tick),
    .restart    (bist_end),
    .s_tdata    (band_tdata),
    .s_tvalid   (band_tvalid),
    .skew       (band_skew),
    .skew_data  (skew_data),
    .skew_valid (skew_valid),
    .underrun   (underrun),
    .overrun    (overrun),
    .ram_a_dout (skew_a_dout),
    .ram_b_dout (skew_b_dout),
    .func_off   (func_off),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data)
  );

  cfr_hbi u_hbi [BANDS] (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .test_enable (scan_en),
    .skew_data  (skew_data),
    .skew_valid (skew_valid),
    .out_i      (interpolated_i),
    .out_q      (interpolated_q),
    .out_valid  (interpolated_valid)
  );

  cfr_mag u_mag [BANDS] (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .in_i  (interpolated_i),
    .in_q  (interpolated_q),
    .mag   (magnitude)
  );

  cfr_delay u_delay [BANDS] (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .sreset       (core_sreset),
    .test_enable  (scan_en),
    .restart      (bist_end),
    .in_i         (interpolated_i),
    .in_q         (interpolated_q),
    .in_valid     (interpolated_valid),
    .half_window  (half_window),
    .out_i        (delayed_i),
    .out_q        (delayed_q),
    .out_valid    (delayed_valid),
    .ram_i_a_dout (delay_i_a_dout),
    .ram_i_b_dout (delay_i_b_dout),
    .ram_q_a_dout (delay_q_a_dout),
    .ram_q_b_dout (delay_q_b_dout),
    .func_off     (func_off),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data)
  );

  // Side path
  logic [SLOT_COUNT-1:0]   slot_busy;
  logic [SLOT_COUNT-1:0]   slot_start;
  logic [15:0]             excess;
  logic                    peak_accepted;
  logic                    peak_dropped;
  logic signed [5:0]       split_k;
  logic [15:0]             weight0;
  logic [15:0]             weight1;
  logic [15:0]             reduction;
  logic                    slot_start_each [SLOT_COUNT];
  logic                    slot_busy_each [SLOT_COUNT];
  logic [15:0]             slot_value [SLOT_COUNT];
  logic [15:0]             slot_ram_dout [SLOT_COUNT];
  logic [16*SLOT_COUNT-1:0] slot_values;
  logic [16*SLOT_COUNT-1:0] slot_douts;

  cfr_peak #(
    .SLOT_COUNT (SLOT_COUNT)
  ) u_peak (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .sreset        (core_sreset),
    .test_enable   (scan_en),
    .mag0          (magnitude[0]),
    .mag1          (magnitude[1]),
    .threshold     (threshold),
    .enable        (core_enable),
    .abort         (cfg_in_reset),
    .bist_active   (bist_active),
    .weight0       (weight0),
    .weight1       (weight1),
    .split_k       (split_k),
    .slot_busy     (slot_busy),
    .slot_start    (slot_start),
    .excess        (excess),
    .peak_accepted (peak_accepted),
    .peak_dropped  (peak_dropped),
    .idle          (idle)
  );

  // Slot vectors, slot s at bit s and at [16*s +: 16]
  always_comb begin
    for (int s = 0; s < SLOT_COUNT; s++) begin
      slot_start_each[s] = slot_start[s];
      slot_busy[s] = slot_busy_each[s];
      slot_values[16*s +: 16] = slot_value[s];
      slot_douts[16*s +: 16] = slot_ram_dout[s];
    end
  end

  logic        tbl_we;
  logic        tbl_re;
  logic [7:0]  tbl_addr;
  logic [15:0] tbl_wdata;

  cfr_slot u_slot [SLOT_COUNT] (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .sreset      (core_sreset),
    .test_enable (scan_en),
    .start       (slot_start_each),
    .excess      (excess),
    .half_window (half_window),
    .abort       (cfg_in_reset),
    .busy        (slot_busy_each),
    .value       (slot_value),
    .tbl_we      (tbl_we),
    .tbl_re      (tbl_re),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .ram_dout    (slot_ram_dout),
    .func_off    (func_off),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data)
  );

  cfr_combine #(
    .SLOT_COUNT (SLOT_COUNT)
  ) u_combine (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .values    (slot_values),
    .reduction (reduction)
  );

  // Gain and monitors per band
  assign band_weight[0] = weight0;
  assign band_weight[1] = weight1;

  cfr_gain u_gain [BANDS] (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .reduction (reduction),
    .weight    (band_weight),
    .in_i      (delayed_i),
    .in_q      (delayed_q),
    .in_valid  (delayed_valid),
    .out_i     (gained_i),
    .out_q     (gained_q),
    .out_valid (gained_valid),
    .ref_i     (reference_i),
    .ref_q     (reference_q)
  );

  // The gain pipeline still drains when a BIST run starts, and those samples are
  // dropped. The monitors and the block counter count only the samples that leave,
  // so the run is a gap that drops the block in progress.
  logic output_valid [BANDS];

  assign output_valid[0] = gained_valid[0] & ~bist_active;
  assign output_valid[1] = gained_valid[1] & ~bist_active;

  assign m_axis_b0_tdata = {gained_q[0], gained_i[0]};
  assign m_axis_b0_tvalid = output_valid[0];
  assign m_axis_b1_tdata = {gained_q[1], gained_i[1]};
  assign m_axis_b1_tvalid = output_valid[1];

  logic block_last;

  cfr_monitor u_monitor [BANDS] (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .sreset       (core_sreset),
    .ref_i        (reference_i),
    .ref_q        (reference_q),
    .out_i        (gained_i),
    .out_q        (gained_q),
    .out_valid    (output_valid),
    .block_last   (block_last),
    .block_done   (block_done),
    .block_error  (block_error),
    .block_signal (block_signal)
  );

  // Both monitors take the same block_last, so band 0's block_done serves both
  cfr_split u_split (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .sreset       (core_sreset),
    .test_enable  (scan_en),
    .enable       (core_enable),
    .hold         (split_hold),
    .sample_valid (output_valid[0]),
    .block_len    (block_len),
    .block_last   (block_last),
    .block_done   (block_done[0]),
    .error0       (block_error[0]),
    .signal0      (block_signal[0]),
    .error1       (block_error[1]),
    .signal1      (block_signal[1]),
    .limit0       (limit0),
    .limit1       (limit1),
    .split_k      (split_k),
    .weight0      (weight0),
    .weight1      (weight1)
  );

  // Register file
  logic [19:0] bist_status;

  cfr_regs u_regs (
    .clk_cfg        (clk_cfg),
    .cfg_rst_n      (cfg_rst_n),
    .clk_core       (clk_core),
    .core_sreset    (core_sreset),
    .test_enable    (scan_en),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .core_in_reset  (core_in_reset),
    .cfg_in_reset   (cfg_in_reset),
    .enable         (enable),
    .split_hold     (split_hold),
    .threshold      (threshold),
    .half_window    (half_window),
    .skew0          (skew0),
    .skew1          (skew1),
    .block_len      (block_len),
    .limit0         (limit0),
    .limit1         (limit1),
    .idle           (idle),
    .bist_active    (bist_active),
    .bist_busy      (bist_busy),
    .bist_stop      (bist_stop),
    .bist_status    (bist_status),
    .split_k        (split_k),
    .weight0        (weight0),
    .peak_accepted  (peak_accepted),
    .peak_dropped   (peak_dropped),
    .underrun0      (underrun[0]),
    .overrun0       (overrun[0]),
    .underrun1      (underrun[1]),
    .overrun1       (overrun[1]),
    .block_done     (block_done[0]),
    .error0         (block_error[0]),
    .signal0        (block_signal[0]),
    .error1         (block_error[1]),
    .signal1        (block_signal[1]),
    .tbl_we         (tbl_we),
    .tbl_re         (tbl_re),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_rdata      (slot_ram_dout[0])
  );

  // Memory BIST
  logic bist_request;
  logic bist_start_request;
  logic bist_done_sync;

  // No reset: the register file decides CTRL writes on the start, so nothing on its
  // way may change between clock edges. The edge register behind it resets to one,
  // so that a reset of either side alone never shows a rising edge.
  cfr_sync u_bist_request_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (bist_request),
    .q     (bist_start_request)
  );

  cfr_mbist #(
    .SLOT_COUNT (SLOT_COUNT)
  ) u_mbist (
    .clk           (clk_core),
    .sreset        (core_sreset),
    .start_request (bist_start_request),
    .enable        (enable),
    .idle          (idle),
    .func_off      (func_off),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .skew_a_dout   ({skew_a_dout[1], skew_a_dout[0]}),
    .skew_b_dout   ({skew_b_dout[1], skew_b_dout[0]}),
    .delay_a_dout  ({delay_q_a_dout[1], delay_i_a_dout[1], delay_q_a_dout[0], delay_i_a_dout[0]}),
    .delay_b_dout  ({delay_q_b_dout[1], delay_i_b_dout[1], delay_q_b_dout[0], delay_i_b_dout[0]}),
    .slot_dout     (slot_douts),
    .bist_active   (bist_active),
    .bist_busy     (bist_busy),
    .bist_end      (bist_end),
    .bist_stop     (bist_stop),
    .bist_status   (bist_status)
  );

  // TAP
  // Done, running and refused change on their own, so they cross into tck
  // through synchronisers. The fail bits hold still outside a run, and the TAP
  // reads them only behind the synchronised done flag.
  logic        bist_running_sync;
  logic        bist_refused_sync;
  logic [19:0] tap_status;

  cfr_sync u_bist_done_sync (
    .clk   (tck),
    .rst_n (tap_rst_n),
    .d     (bist_status[0]),
    .q     (bist_done_sync)
  );

  cfr_sync u_bist_running_sync (
    .clk   (tck),
    .rst_n (tap_rst_n),
    .d     (bist_status[3]),
    .q     (bist_running_sync)
  );

  cfr_sync u_bist_refused_sync (
    .clk   (tck),
    .rst_n (tap_rst_n),
    .d     (bist_status[2]),
    .q     (bist_refused_sync)
  );

  assign tap_status = {bist_status[19:4], bist_running_sync, bist_refused_sync, bist_status[1:0]};

  cfr_tap #(
    .IDCODE (IDCODE)
  ) u_tap (
    .tck            (tck),
    .trst_n         (tap_rst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .test_mode      (test_mode),
    .bist_request   (bist_request),
    .bist_done_sync (bist_done_sync),
    .bist_status    (tap_status)
  );

  // Scan outputs stay low until the chains are stitched after placement
  assign scan_out = '0;

endmodule
