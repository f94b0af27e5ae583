// One window slot: mirrored table walk, scaled by its peak's excess.
// A start loads the tap walk, which reads w[h] down to w[0] and back up to w[h]
// from the slot's own table, one word a cycle. Each word is scaled by the excess in a
// two-stage multiplier and leaves as v, and the value register is zero between windows.
// The table port reaches the macro only while the slot is not walking.
module cfr_slot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sreset,
  input  logic        test_enable,
  input  logic        start,
  input  logic [15:0] excess,
  input  logic [7:0]  half_window,
  // verilator lint_off SYMRSVDWORD
  // The linter takes abort for a C++ word, but the name is part of the port list.
  input  logic        abort,
  // verilator lint_on SYMRSVDWORD
  output logic        busy,
  output logic [15:0] value,
  input  logic        tbl_we,
  input  logic        tbl_re,
  input  logic [7:0]  tbl_addr,
  input  logic [15:0] tbl_wdata,
  output logic [15:0] ram_dout,
  input  logic        func_off,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data
);

  // Tap walk
  logic       walking;
  logic       descending;
  logic [7:0] tap_address;
  logic       last_tap;

  assign last_tap = walking && !descending && (tap_address == half_window);
  assign busy = walking && !last_tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      descending <= 1'b0;
      tap_address <= '0;
    end else if (abort) begin
      walking <= 1'b0;
      descending <= 1'b0;
    end else if (start) begin
      walking <= 1'b1;
      descending <= half_window != 8'd0;
      tap_address <= half_window;
    end else if (walking) begin
      if (descending) begin
        tap_address <= tap_address - 1'b1;
        descending <= tap_address != 8'd1;
      end else if (last_tap) begin
        walking <= 1'b0;
      end else begin
        tap_address <= tap_address + 1'b1;
      end
    end
  end

  // Read and start pipeline
  // The macro answers three cycles after the request, so the excess follows the
  // start through the same three cycles to meet its first table word.
  logic [3:0] tap_valid;
  logic [2:0] start_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= '0;
      start_delay <= '0;
    end else if (abort) begin
      tap_valid <= '0;
      start_delay <= '0;
    end else begin
      tap_valid <= {tap_valid[2:0], walking};
      start_delay <= {start_delay[1:0], start};
    end
  end

  // Table macro
  logic        walk_request;
  logic        table_request;
  logic [15:0] window_word;

  assign walk_request = walking;
  assign table_request = !walking && (tbl_we || tbl_re);

  cfr_sram_sp256x16 u_ram (
    .clk       (clk),
    .sreset    (sreset),
    .men       (walk_request || table_request),
    .wen       (table_request && tbl_we),
    .ren       (walk_request || (table_request && tbl_re)),
    .addr      (walking ? tap_address : tbl_addr),
    .din       (tbl_wdata),
    .dout_q    (window_word),
    .func_off  (func_off),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  assign ram_dout = window_word;

  // The table port is unknown until the synchronous core reset has acted, so only a definite request counts.
  table_access_while_walking: assert property (
    @(posedge clk)
      !(walking && (tbl_we === 1'b1 || tbl_re === 1'b1))
  );

  // Datapath clock
  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = start || walking || (|tap_valid) || (|start_delay) || (value != '0);

  cfr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (test_enable),
    .gclk        (datapath_clk)
  );

  // Excess alignment
  // Each stage loads once a window, so it has a gate of its own in front of the
  // datapath clock's.
  logic [15:0] excess_first;
  logic [15:0] excess_second;
  logic [15:0] excess_multiply;
  logic        first_clk;
  logic        second_clk;
  logic        multiply_clk;

  cfr_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gclk        (first_clk)
  );

  cfr_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (start_delay[1]),
    .test_enable (test_enable),
    .gclk        (second_clk)
  );

  cfr_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (start_delay[2]),
    .test_enable (test_enable),
    .gclk        (multiply_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      excess_first <= '0;
    end else begin
      excess_first <= excess;
    end
  end

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      excess_second <= '0;
    end else begin
      excess_second <= excess_first;
    end
  end

  always_ff @(posedge multiply_clk or negedge rst_n) begin
    if (!rst_n) begin
      excess_multiply <= '0;
    end else begin
      excess_multiply <= excess_second;
    end
  end

  // Scaling, two stages
  logic [23:0] product_low;
  logic [23:0] product_high;
  logic [15:0] product_rounded;

  assign product_rounded = 16'(({product_high, 8'h00} + 32'(product_low) + 32'(1 << 15)) >> 16);

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low <= '0;
      product_high <= '0;
      value <= '0;
    end else begin
      product_low <= excess_multiply * window_word[7:0];
      product_high <= excess_multiply * window_word[15:8];
      value <= (tap_valid[3] && !abort) ? product_rounded : '0;
    end
  end

endmodule
