// AXI4-Lite register file, with its status part on clk_core.
// The clk_cfg side serves one write and one read at a time and holds the configuration,
// which changes only at clk_cfg edges. Counters, block energies and TABLE_INVALID are
// clk_core flops that the clk_cfg side reads directly, since the clocks are synchronous.
// Every core flop that the clk_cfg side reads is cleared synchronously, so that its
// decisions and read data see the core reset only at clock edges.
// Table accesses cross with a request toggle and an acknowledge toggle, and the core side
// checks the idle interlock in the cycle in which it starts the access.
module cfr_regs (
  input  logic        clk_cfg,
  input  logic        cfg_rst_n,
  input  logic        clk_core,
  input  logic        core_sreset,
  input  logic        test_enable,
  // AXI4-Lite
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  // verilator lint_off UNUSEDSIGNAL
  // Data bits above 16 and their strobe reach no register
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  // verilator lint_on UNUSEDSIGNAL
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
  // reset views
  input  logic        core_in_reset,
  input  logic        cfg_in_reset,
  // configuration, clk_cfg registers read by the core
  output logic        enable,
  output logic        split_hold,
  output logic [16:0] threshold,
  output logic [7:0]  half_window,
  output logic [7:0]  skew0,
  output logic [7:0]  skew1,
  output logic [15:0] block_len,
  output logic [15:0] limit0,
  output logic [15:0] limit1,
  // core status (clk_core)
  input  logic        idle,
  input  logic        bist_active,
  input  logic        bist_busy,
  input  logic        bist_stop,
  input  logic [19:0] bist_status,
  input  logic signed [5:0] split_k,
  input  logic [15:0] weight0,
  input  logic        peak_accepted,
  input  logic        peak_dropped,
  input  logic        underrun0,
  input  logic        overrun0,
  input  logic        underrun1,
  input  logic        overrun1,
  input  logic        block_done,
  input  logic [39:0] error0,
  input  logic [39:0] signal0,
  input  logic [39:0] error1,
  input  logic [39:0] signal1,
  // table port to the slots (clk_core)
  output logic        tbl_we,
  output logic        tbl_re,
  output logic [7:0]  tbl_addr,
  output logic [15:0] tbl_wdata,
  input  logic [15:0] tbl_rdata
);

  import cfr_pkg::TABLE_READ_LATENCY;

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_THRESHOLD = 12'h00C;
  localparam logic [11:0] ADDRESS_HALF_WINDOW = 12'h010;
  localparam logic [11:0] ADDRESS_SKEW0 = 12'h014;
  localparam logic [11:0] ADDRESS_SKEW1 = 12'h018;
  localparam logic [11:0] ADDRESS_BLOCK_LEN = 12'h01C;
  localparam logic [11:0] ADDRESS_LIMIT0 = 12'h020;
  localparam logic [11:0] ADDRESS_LIMIT1 = 12'h024;
  localparam logic [11:0] ADDRESS_SPLIT = 12'h040;
  localparam logic [11:0] ADDRESS_PEAKS_ACCEPTED = 12'h044;
  localparam logic [11:0] ADDRESS_PEAKS_DROPPED = 12'h048;
  localparam logic [11:0] ADDRESS_UNDERRUN0 = 12'h04C;
  localparam logic [11:0] ADDRESS_OVERRUN0 = 12'h050;
  localparam logic [11:0] ADDRESS_UNDERRUN1 = 12'h054;
  localparam logic [11:0] ADDRESS_OVERRUN1 = 12'h058;
  localparam logic [11:0] ADDRESS_ERROR0_LO = 12'h060;
  localparam logic [11:0] ADDRESS_ERROR0_HI = 12'h064;
  localparam logic [11:0] ADDRESS_SIGNAL0_LO = 12'h068;
  localparam logic [11:0] ADDRESS_SIGNAL0_HI = 12'h06C;
  localparam logic [11:0] ADDRESS_ERROR1_LO = 12'h070;
  localparam logic [11:0] ADDRESS_ERROR1_HI = 12'h074;
  localparam logic [11:0] ADDRESS_SIGNAL1_LO = 12'h078;
  localparam logic [11:0] ADDRESS_SIGNAL1_HI = 12'h07C;
  localparam logic [11:0] ADDRESS_BLOCK_COUNT = 12'h080;
  localparam logic [11:0] ADDRESS_BIST_STATUS = 12'h084;

  localparam logic [31:0] BLOCK_ID = 32'h4346_5201;
  localparam logic [7:0] LAST_TABLE_WORD = 8'd255;

  // Reset values
  localparam logic [16:0] THRESHOLD_RESET = 17'h1FFFF;
  localparam logic [15:0] BLOCK_LEN_RESET = 16'd4095;
  localparam logic [15:0] BLOCK_LEN_MINIMUM = 16'd15;
  localparam logic [15:0] LIMIT_RESET = 16'd2621;

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [1:0] RESPONSE_DECERR = 2'b11;

  localparam int COUNT_WIDTH = $clog2(TABLE_READ_LATENCY + 1);

  typedef enum logic [2:0] {
    WRITE_IDLE,
    WRITE_ACCEPT,
    WRITE_ISSUE,
    WRITE_WAIT,
    WRITE_RESPONSE
  } write_state_t;

  typedef enum logic [2:0] {
    READ_IDLE,
    READ_DECODE,
    READ_ISSUE,
    READ_WAIT,
    READ_RESPONSE
  } read_state_t;

  function automatic logic is_table(input logic [11:0] address);
    return (address & 12'hC03) == 12'h400;
  endfunction

  function automatic logic is_core_register(input logic [11:0] address);
    case (address)
      ADDRESS_SPLIT,
      ADDRESS_PEAKS_ACCEPTED,
      ADDRESS_PEAKS_DROPPED,
      ADDRESS_UNDERRUN0,
      ADDRESS_OVERRUN0,
      ADDRESS_UNDERRUN1,
      ADDRESS_OVERRUN1,
      ADDRESS_ERROR0_LO,
      ADDRESS_ERROR0_HI,
      ADDRESS_SIGNAL0_LO,
      ADDRESS_SIGNAL0_HI,
      ADDRESS_ERROR1_LO,
      ADDRESS_ERROR1_HI,
      ADDRESS_SIGNAL1_LO,
      ADDRESS_SIGNAL1_HI,
      ADDRESS_BLOCK_COUNT,
      ADDRESS_BIST_STATUS: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // Core-side status
  logic [31:0] peaks_accepted_count;
  logic [31:0] peaks_dropped_count;
  logic [15:0] underrun0_count;
  logic [15:0] overrun0_count;
  logic [15:0] underrun1_count;
  logic [15:0] overrun1_count;
  logic [31:0] block_count;
  logic [39:0] error0_latched;
  logic [39:0] signal0_latched;
  logic [39:0] error1_latched;
  logic [39:0] signal1_latched;
  logic        table_invalid;

  // Table crossing
  logic        table_request;
  logic        table_write;
  logic [7:0]  table_address;
  logic [15:0] table_data;
  logic [1:0]  table_strobe;
  logic        table_ack;
  logic        table_error;
  logic [15:0] table_read_data;
  logic        table_pending;
  logic        table_busy;
  logic        table_writing;
  logic [COUNT_WIDTH-1:0] table_count;
  logic        table_last_written;
  logic        table_allowed;

  // AXI state
  write_state_t write_state;
  logic [11:0] write_address;
  logic [16:0] write_data;
  logic [2:0]  write_strobe;
  logic [1:0]  write_response;
  logic        config_write;
  logic        write_issue;

  read_state_t read_state;
  logic [11:0] read_address;
  logic [31:0] read_value;
  logic [1:0]  read_response;
  logic        read_issue;

  assign table_pending = table_request != table_ack;
  assign read_issue = read_state == READ_ISSUE && !table_pending && !core_in_reset;
  assign write_issue = write_state == WRITE_ISSUE && !table_pending && !read_issue && !core_in_reset;

  // Write decode
  logic [16:0] write_merged;
  logic [16:0] write_old_value;

  always_comb begin
    case (write_address)
      ADDRESS_CTRL: write_old_value = {15'b0, split_hold, enable};
      ADDRESS_THRESHOLD: write_old_value = threshold;
      ADDRESS_HALF_WINDOW: write_old_value = {9'b0, half_window};
      ADDRESS_SKEW0: write_old_value = {9'b0, skew0};
      ADDRESS_SKEW1: write_old_value = {9'b0, skew1};
      ADDRESS_BLOCK_LEN: write_old_value = {1'b0, block_len};
      ADDRESS_LIMIT0: write_old_value = {1'b0, limit0};
      ADDRESS_LIMIT1: write_old_value = {1'b0, limit1};
      default: write_old_value = '0;
    endcase
  end

  // No register has a bit above 16, so only three strobes count
  assign write_merged = {write_strobe[2] ? write_data[16] : write_old_value[16],
                         write_strobe[1] ? write_data[15:8] : write_old_value[15:8],
                         write_strobe[0] ? write_data[7:0] : write_old_value[7:0]};

  always_comb begin
    case (write_address)
      ADDRESS_CTRL: begin
        if (write_merged[0] && (bist_active || bist_busy || table_invalid)) begin
          write_response = RESPONSE_SLVERR;
        end else begin
          write_response = RESPONSE_OKAY;
        end
      end
      ADDRESS_HALF_WINDOW,
      ADDRESS_SKEW0,
      ADDRESS_SKEW1: begin
        if (idle && !enable) begin
          write_response = RESPONSE_OKAY;
        end else begin
          write_response = RESPONSE_SLVERR;
        end
      end
      ADDRESS_THRESHOLD,
      ADDRESS_BLOCK_LEN,
      ADDRESS_LIMIT0,
      ADDRESS_LIMIT1: write_response = RESPONSE_OKAY;
      ADDRESS_ID,
      ADDRESS_STATUS: write_response = RESPONSE_SLVERR;
      default: begin
        if (is_core_register(write_address) || is_table(write_address)) begin
          write_response = RESPONSE_SLVERR;
        end else begin
          write_response = RESPONSE_DECERR;
        end
      end
    endcase
  end

  assign config_write = write_state == WRITE_ACCEPT && write_response == RESPONSE_OKAY;

  // Write channel
  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      write_state <= WRITE_IDLE;
      write_address <= '0;
      write_data <= '0;
      write_strobe <= '0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESPONSE_OKAY;
    end else begin
      case (write_state)
        WRITE_IDLE: begin
          if (s_axil_awvalid && s_axil_wvalid) begin
            write_address <= s_axil_awaddr;
            write_data <= s_axil_wdata[16:0];
            write_strobe <= s_axil_wstrb[2:0];
            s_axil_awready <= 1'b1;
            s_axil_wready <= 1'b1;
            write_state <= WRITE_ACCEPT;
          end
        end
        WRITE_ACCEPT: begin
          s_axil_awready <= 1'b0;
          s_axil_wready <= 1'b0;
          if (is_table(write_address) && !core_in_reset) begin
            write_state <= WRITE_ISSUE;
          end else begin
            s_axil_bresp <= write_response;
            s_axil_bvalid <= 1'b1;
            write_state <= WRITE_RESPONSE;
          end
        end
        WRITE_ISSUE: begin
          if (core_in_reset) begin
            s_axil_bresp <= RESPONSE_SLVERR;
            s_axil_bvalid <= 1'b1;
            write_state <= WRITE_RESPONSE;
          end else if (write_issue) begin
            write_state <= WRITE_WAIT;
          end
        end
        WRITE_WAIT: begin
          if (!table_pending) begin
            s_axil_bresp <= table_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
            s_axil_bvalid <= 1'b1;
            write_state <= WRITE_RESPONSE;
          end
        end
        default: begin
          if (s_axil_bready) begin
            s_axil_bvalid <= 1'b0;
            write_state <= WRITE_IDLE;
          end
        end
      endcase
    end
  end

  // Configuration registers
  // These feed the core, so they have no asynchronous reset: they return to their reset
  // values at clk_cfg edges once the core has seen the register reset and disabled itself.
  // Each register's clock runs only for a write to its address and under that reset.
  logic load_ctrl;
  logic load_threshold;
  logic load_half_window;
  logic load_skew0;
  logic load_skew1;
  logic load_block_len;
  logic load_limit0;
  logic load_limit1;

  assign load_ctrl = cfg_in_reset || (config_write && write_address == ADDRESS_CTRL);
  assign load_threshold = cfg_in_reset || (config_write && write_address == ADDRESS_THRESHOLD);
  assign load_half_window = cfg_in_reset || (config_write && write_address == ADDRESS_HALF_WINDOW);
  assign load_skew0 = cfg_in_reset || (config_write && write_address == ADDRESS_SKEW0);
  assign load_skew1 = cfg_in_reset || (config_write && write_address == ADDRESS_SKEW1);
  assign load_block_len = cfg_in_reset || (config_write && write_address == ADDRESS_BLOCK_LEN);
  assign load_limit0 = cfg_in_reset || (config_write && write_address == ADDRESS_LIMIT0);
  assign load_limit1 = cfg_in_reset || (config_write && write_address == ADDRESS_LIMIT1);

  logic ctrl_clk;
  logic threshold_clk;
  logic half_window_clk;
  logic skew0_clk;
  logic skew1_clk;
  logic block_len_clk;
  logic limit0_clk;
  logic limit1_clk;

  cfr_clock_gate u_ctrl_gate (
    .clk         (clk_cfg),
    .enable      (load_ctrl),
    .test_enable (test_enable),
    .gclk        (ctrl_clk)
  );

  cfr_clock_gate u_threshold_gate (
    .clk         (clk_cfg),
    .enable      (load_threshold),
    .test_enable (test_enable),
    .gclk        (threshold_clk)
  );

  cfr_clock_gate u_half_window_gate (
    .clk         (clk_cfg),
    .enable      (load_half_window),
    .test_enable (test_enable),
    .gclk        (half_window_clk)
  );

  cfr_clock_gate u_skew0_gate (
    .clk         (clk_cfg),
    .enable      (load_skew0),
    .test_enable (test_enable),
    .gclk        (skew0_clk)
  );

  cfr_clock_gate u_skew1_gate (
    .clk         (clk_cfg),
    .enable      (load_skew1),
    .test_enable (test_enable),
    .gclk        (skew1_clk)
  );

  cfr_clock_gate u_block_len_gate (
    .clk         (clk_cfg),
    .enable      (load_block_len),
    .test_enable (test_enable),
    .gclk        (block_len_clk)
  );

  cfr_clock_gate u_limit0_gate (
    .clk         (clk_cfg),
    .enable      (load_limit0),
    .test_enable (test_enable),
    .gclk        (limit0_clk)
  );

  cfr_clock_gate u_limit1_gate (
    .clk         (clk_cfg),
    .enable      (load_limit1),
    .test_enable (test_enable),
    .gclk        (limit1_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (cfg_in_reset) begin
      enable <= 1'b0;
      split_hold <= 1'b0;
    end else begin
      enable <= write_merged[0];
      split_hold <= write_merged[1];
    end
  end

  always_ff @(posedge threshold_clk) begin
    if (cfg_in_reset) begin
      threshold <= THRESHOLD_RESET;
    end else begin
      threshold <= write_merged[16:0];
    end
  end

  always_ff @(posedge half_window_clk) begin
    if (cfg_in_reset) begin
      half_window <= '0;
    end else begin
      half_window <= write_merged[7:0];
    end
  end

  always_ff @(posedge skew0_clk) begin
    if (cfg_in_reset) begin
      skew0 <= '0;
    end else begin
      skew0 <= write_merged[7:0];
    end
  end

  always_ff @(posedge skew1_clk) begin
    if (cfg_in_reset) begin
      skew1 <= '0;
    end else begin
      skew1 <= write_merged[7:0];
    end
  end

  always_ff @(posedge block_len_clk) begin
    if (cfg_in_reset) begin
      block_len <= BLOCK_LEN_RESET;
    end else if (write_merged[15:0] < BLOCK_LEN_MINIMUM) begin
      block_len <= BLOCK_LEN_MINIMUM;
    end else begin
      block_len <= write_merged[15:0];
    end
  end

  always_ff @(posedge limit0_clk) begin
    if (cfg_in_reset) begin
      limit0 <= LIMIT_RESET;
    end else begin
      limit0 <= write_merged[15:0];
    end
  end

  always_ff @(posedge limit1_clk) begin
    if (cfg_in_reset) begin
      limit1 <= LIMIT_RESET;
    end else begin
      limit1 <= write_merged[15:0];
    end
  end

  // Read decode
  always_comb begin
    read_value = '0;
    read_response = RESPONSE_OKAY;
    case (read_address)
      ADDRESS_ID: read_value = BLOCK_ID;
      ADDRESS_CTRL: read_value = {30'b0, split_hold, enable};
      ADDRESS_STATUS: read_value = {28'b0, core_in_reset, bist_active, table_invalid, idle};
      ADDRESS_THRESHOLD: read_value = {15'b0, threshold};
      ADDRESS_HALF_WINDOW: read_value = {24'b0, half_window};
      ADDRESS_SKEW0: read_value = {24'b0, skew0};
      ADDRESS_SKEW1: read_value = {24'b0, skew1};
      ADDRESS_BLOCK_LEN: read_value = {16'b0, block_len};
      ADDRESS_LIMIT0: read_value = {16'b0, limit0};
      ADDRESS_LIMIT1: read_value = {16'b0, limit1};
      ADDRESS_SPLIT: read_value = {weight0, 10'b0, split_k};
      ADDRESS_PEAKS_ACCEPTED: read_value = peaks_accepted_count;
      ADDRESS_PEAKS_DROPPED: read_value = peaks_dropped_count;
      ADDRESS_UNDERRUN0: read_value = {16'b0, underrun0_count};
      ADDRESS_OVERRUN0: read_value = {16'b0, overrun0_count};
      ADDRESS_UNDERRUN1: read_value = {16'b0, underrun1_count};
      ADDRESS_OVERRUN1: read_value = {16'b0, overrun1_count};
      ADDRESS_ERROR0_LO: read_value = error0_latched[31:0];
      ADDRESS_ERROR0_HI: read_value = {24'b0, error0_latched[39:32]};
      ADDRESS_SIGNAL0_LO: read_value = signal0_latched[31:0];
      ADDRESS_SIGNAL0_HI: read_value = {24'b0, signal0_latched[39:32]};
      ADDRESS_ERROR1_LO: read_value = error1_latched[31:0];
      ADDRESS_ERROR1_HI: read_value = {24'b0, error1_latched[39:32]};
      ADDRESS_SIGNAL1_LO: read_value = signal1_latched[31:0];
      ADDRESS_SIGNAL1_HI: read_value = {24'b0, signal1_latched[39:32]};
      ADDRESS_BLOCK_COUNT: read_value = block_count;
      ADDRESS_BIST_STATUS: read_value = {12'b0, bist_status};
      default: read_response = is_table(read_address) ? RESPONSE_SLVERR : RESPONSE_DECERR;
    endcase

    if (core_in_reset && is_core_register(read_address)) begin
      read_value = '0;
      read_response = RESPONSE_SLVERR;
    end
  end

  // Read channel
  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      read_state <= READ_IDLE;
      read_address <= '0;
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= RESPONSE_OKAY;
      s_axil_rdata <= '0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (s_axil_arvalid && s_axil_arready) begin
            read_address <= s_axil_araddr;
            s_axil_arready <= 1'b0;
            read_state <= READ_DECODE;
          end else begin
            s_axil_arready <= 1'b1;
          end
        end
        READ_DECODE: begin
          if (is_table(read_address) && !core_in_reset) begin
            read_state <= READ_ISSUE;
          end else begin
            s_axil_rdata <= read_value;
            s_axil_rresp <= read_response;
            s_axil_rvalid <= 1'b1;
            read_state <= READ_RESPONSE;
          end
        end
        READ_ISSUE: begin
          if (core_in_reset) begin
            s_axil_rdata <= '0;
            s_axil_rresp <= RESPONSE_SLVERR;
            s_axil_rvalid <= 1'b1;
            read_state <= READ_RESPONSE;
          end else if (read_issue) begin
            read_state <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          if (!table_pending) begin
            s_axil_rdata <= table_error ? 32'b0 : {16'b0, table_read_data};
            s_axil_rresp <= table_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
            s_axil_rvalid <= 1'b1;
            read_state <= READ_RESPONSE;
          end
        end
        default: begin
          if (s_axil_rready) begin
            s_axil_rvalid <= 1'b0;
            s_axil_arready <= 1'b1;
            read_state <= READ_IDLE;
          end
        end
      endcase
    end
  end

  // Table request
  // The core samples these, so like the configuration they change only at clk_cfg edges.
  always_ff @(posedge clk_cfg) begin
    if (cfg_in_reset) begin
      table_request <= 1'b0;
      table_write <= 1'b0;
      table_address <= '0;
      table_data <= '0;
      table_strobe <= '0;
    end else if (read_issue) begin
      table_request <= ~table_request;
      table_write <= 1'b0;
      table_address <= read_address[9:2];
    end else if (write_issue) begin
      table_request <= ~table_request;
      table_write <= 1'b1;
      table_address <= write_address[9:2];
      table_data <= write_data[15:0];
      table_strobe <= write_strobe[1:0];
    end
  end

  // Table access on clk_core
  // A write with one byte strobed reads the word first and writes the merge. Under either
  // reset an open request is acknowledged with an error, so the register side finishes with
  // SLVERR and no request is left over to fire after the reset. The status of an access
  // that has already finished is kept, since its write has reached the macro.
  // A write is acknowledged one cycle after tbl_we, at the edge at which the macro
  // wrapper registers it: the wrapper drops the enable under core_sreset, and the same
  // core_sreset then answers the write with an error, so OKAY always means written.
  assign table_allowed = idle && !enable;

  always_ff @(posedge clk_core) begin
    tbl_we <= 1'b0;
    tbl_re <= 1'b0;
    table_last_written <= 1'b0;
    if (core_sreset || cfg_in_reset) begin
      table_ack <= table_request;
      if (table_pending || table_busy) begin
        table_error <= 1'b1;
      end
      table_busy <= 1'b0;
      table_writing <= 1'b0;
      table_count <= '0;
      table_read_data <= '0;
      tbl_addr <= '0;
      tbl_wdata <= '0;
    end else if (table_writing) begin
      table_writing <= 1'b0;
      table_ack <= table_request;
      table_error <= 1'b0;
      table_last_written <= tbl_addr == LAST_TABLE_WORD;
    end else if (table_busy) begin
      if (table_count != '0) begin
        table_count <= table_count - 1'b1;
      end else begin
        table_busy <= 1'b0;
        if (table_write) begin
          tbl_we <= 1'b1;
          tbl_wdata <= {table_strobe[1] ? table_data[15:8] : tbl_rdata[15:8],
                        table_strobe[0] ? table_data[7:0] : tbl_rdata[7:0]};
          table_writing <= 1'b1;
        end else begin
          table_ack <= table_request;
          table_error <= 1'b0;
          table_read_data <= tbl_rdata;
        end
      end
    end else if (table_pending) begin
      tbl_addr <= table_address;
      if (!table_allowed) begin
        table_ack <= table_request;
        table_error <= 1'b1;
      end else if (table_write && table_strobe != 2'b01 && table_strobe != 2'b10) begin
        tbl_we <= table_strobe == 2'b11;
        tbl_wdata <= table_data;
        table_writing <= 1'b1;
      end else begin
        tbl_re <= 1'b1;
        table_busy <= 1'b1;
        table_count <= COUNT_WIDTH'(TABLE_READ_LATENCY);
      end
    end
  end

  // Event pulses
  // The pulses come from logic inside the units, so they are registered here to
  // leave the 32-bit increments a whole cycle.
  logic peak_accepted_q;
  logic peak_dropped_q;
  logic underrun0_q;
  logic overrun0_q;
  logic underrun1_q;
  logic overrun1_q;

  always_ff @(posedge clk_core) begin
    if (core_sreset) begin
      peak_accepted_q <= 1'b0;
      peak_dropped_q <= 1'b0;
      underrun0_q <= 1'b0;
      overrun0_q <= 1'b0;
      underrun1_q <= 1'b0;
      overrun1_q <= 1'b0;
    end else begin
      peak_accepted_q <= peak_accepted;
      peak_dropped_q <= peak_dropped;
      underrun0_q <= underrun0;
      overrun0_q <= overrun0;
      underrun1_q <= underrun1;
      overrun1_q <= overrun1;
    end
  end

  // Counters and latched block energies
  // Each counter's clock runs only with its event or the core reset, and the count's
  // and energies' with block_done, so that BLOCK_COUNT and the energies change at one edge.
  logic load_peaks_accepted;
  logic load_peaks_dropped;
  logic load_underrun0;
  logic load_overrun0;
  logic load_underrun1;
  logic load_overrun1;
  logic load_block;

  assign load_peaks_accepted = core_sreset || peak_accepted_q;
  assign load_peaks_dropped = core_sreset || peak_dropped_q;
  assign load_underrun0 = core_sreset || (underrun0_q && underrun0_count != '1);
  assign load_overrun0 = core_sreset || (overrun0_q && overrun0_count != '1);
  assign load_underrun1 = core_sreset || (underrun1_q && underrun1_count != '1);
  assign load_overrun1 = core_sreset || (overrun1_q && overrun1_count != '1);
  assign load_block = core_sreset || block_done;

  logic peaks_accepted_clk;
  logic peaks_dropped_clk;
  logic underrun0_clk;
  logic overrun0_clk;
  logic underrun1_clk;
  logic overrun1_clk;
  logic block_clk;

  cfr_clock_gate u_peaks_accepted_gate (
    .clk         (clk_core),
    .enable      (load_peaks_accepted),
    .test_enable (test_enable),
    .gclk        (peaks_accepted_clk)
  );

  cfr_clock_gate u_peaks_dropped_gate (
    .clk         (clk_core),
    .enable      (load_peaks_dropped),
    .test_enable (test_enable),
    .gclk        (peaks_dropped_clk)
  );

  cfr_clock_gate u_underrun0_gate (
    .clk         (clk_core),
    .enable      (load_underrun0),
    .test_enable (test_enable),
    .gclk        (underrun0_clk)
  );

  cfr_clock_gate u_overrun0_gate (
    .clk         (clk_core),
    .enable      (load_overrun0),
    .test_enable (test_enable),
    .gclk        (overrun0_clk)
  );

  cfr_clock_gate u_underrun1_gate (
    .clk         (clk_core),
    .enable      (load_underrun1),
    .test_enable (test_enable),
    .gclk        (underrun1_clk)
  );

  cfr_clock_gate u_overrun1_gate (
    .clk         (clk_core),
    .enable      (load_overrun1),
    .test_enable (test_enable),
    .gclk        (overrun1_clk)
  );

  cfr_clock_gate u_block_gate (
    .clk         (clk_core),
    .enable      (load_block),
    .test_enable (test_enable),
    .gclk        (block_clk)
  );

  always_ff @(posedge peaks_accepted_clk) begin
    if (core_sreset) begin
      peaks_accepted_count <= '0;
    end else begin
      peaks_accepted_count <= peaks_accepted_count + 1'b1;
    end
  end

  always_ff @(posedge peaks_dropped_clk) begin
    if (core_sreset) begin
      peaks_dropped_count <= '0;
    end else begin
      peaks_dropped_count <= peaks_dropped_count + 1'b1;
    end
  end

  always_ff @(posedge underrun0_clk) begin
    if (core_sreset) begin
      underrun0_count <= '0;
    end else begin
      underrun0_count <= underrun0_count + 1'b1;
    end
  end

  always_ff @(posedge overrun0_clk) begin
    if (core_sreset) begin
      overrun0_count <= '0;
    end else begin
      overrun0_count <= overrun0_count + 1'b1;
    end
  end

  always_ff @(posedge underrun1_clk) begin
    if (core_sreset) begin
      underrun1_count <= '0;
    end else begin
      underrun1_count <= underrun1_count + 1'b1;
    end
  end

  always_ff @(posedge overrun1_clk) begin
    if (core_sreset) begin
      overrun1_count <= '0;
    end else begin
      overrun1_count <= overrun1_count + 1'b1;
    end
  end

  always_ff @(posedge block_clk) begin
    if (core_sreset) begin
      block_count <= '0;
      error0_latched <= '0;
      signal0_latched <= '0;
      error1_latched <= '0;
      signal1_latched <= '0;
    end else begin
      block_count <= block_count + 1'b1;
      error0_latched <= error0;
      signal0_latched <= signal0;
      error1_latched <= error1;
      signal1_latched <= signal1;
    end
  end

  // Table validity
  // March C- overwrites every table, so the end of a run sets the bit, also of a run
  // that a core reset stops. The tables survive a reset of either side alone, and so
  // does the bit. Both resets at once clear it, as at power-up, after which the
  // table is written again.
  always_ff @(posedge clk_core) begin
    if (bist_stop) begin
      table_invalid <= 1'b1;
    end else if (core_sreset && cfg_in_reset) begin
      table_invalid <= 1'b0;
    end else if (table_last_written) begin
      table_invalid <= 1'b0;
    end
  end

endmodule
