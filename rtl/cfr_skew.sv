// Band input register and skew delay line.
// A sample offered in either cycle of a tick pair waits in the input register and
// is written at the next tick through port A, at the line pointer p. In the same
// tick port B reads p - d, so the ports never meet on one word, and a skew of zero
// is taken from the input register instead. A fill count of the ticks written since
// reset or the end of a BIST run turns every word not yet written into zero.
module cfr_skew (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sreset,
  input  logic        test_enable,
  input  logic        tick,
  input  logic        restart,
  input  logic [31:0] s_tdata,
  input  logic        s_tvalid,
  input  logic [7:0]  skew,
  output logic [31:0] skew_data,
  output logic        skew_valid,
  output logic        underrun,
  output logic        overrun,
  output logic [31:0] ram_a_dout,
  output logic [31:0] ram_b_dout,
  input  logic        func_off,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data
);

  logic        accept;
  logic        accepted;
  logic        started;
  logic        held;
  logic [31:0] held_data;
  logic [7:0]  pointer;
  logic [7:0]  fill;
  logic        read_enable;
  logic [31:0] tick_data;
  logic [31:0] bypass_data;
  logic [2:0]  tick_delay;
  logic [2:0]  read_delay;
  logic [2:0]  zero_delay;
  logic [31:0] read_data;

  // Input register
  assign accept = s_tvalid & ~accepted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      started <= 1'b0;
      held <= 1'b0;
      held_data <= '0;
    end else begin
      accepted <= accept;
      started <= started | accept;
      if (accept) begin
        held <= 1'b1;
        held_data <= s_tdata;
      end else if (tick) begin
        held <= 1'b0;
        held_data <= '0;
      end
    end
  end

  // Event pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
      underrun <= 1'b0;
    end else begin
      overrun <= s_tvalid & accepted;
      underrun <= tick & ~held & started;
    end
  end

  // Fill count
  // Ticks that find func_off high are lost in the wrapper, so they must not count
  // as written. The count's clock stops once it is full.
  logic fill_load;
  logic fill_clk;

  assign fill_load = restart || func_off || (tick && fill != 8'd255);

  cfr_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_load),
    .test_enable (test_enable),
    .gclk        (fill_clk)
  );

  always_ff @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (restart || func_off) begin
      fill <= '0;
    end else begin
      fill <= fill + 8'd1;
    end
  end

  assign read_enable = tick & ~func_off & (skew != 8'd0) & (skew <= fill);

  cfr_sram_dp256x32 u_ram (
    .clk       (clk),
    .sreset    (sreset),
    .a_men     (tick),
    .a_wen     (tick),
    .a_addr    (pointer),
    .a_din     (held_data),
    .a_dout_q  (ram_a_dout),
    .b_men     (read_enable),
    .b_ren     (read_enable),
    .b_addr    (pointer - skew),
    .b_dout_q  (read_data),
    .func_off  (func_off),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  assign ram_b_dout = read_data;

  // Line pointer and zero skew path, matched to the read latency
  logic tick_clk;

  cfr_clock_gate u_tick_gate (
    .clk         (clk),
    .enable      (tick),
    .test_enable (test_enable),
    .gclk        (tick_clk)
  );

  always_ff @(posedge tick_clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
      tick_data <= '0;
      bypass_data <= '0;
    end else begin
      pointer <= pointer + 8'd1;
      tick_data <= held_data;
      bypass_data <= tick_data;
    end
  end

  // Output register
  // The choice between the input register and the read travels with the tick, so a
  // tick keeps the skew that it was issued with when the skew changes behind it.
  logic output_clk;

  cfr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (tick_delay[2]),
    .test_enable (test_enable),
    .gclk        (output_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_delay <= '0;
      read_delay <= '0;
      zero_delay <= '0;
      skew_valid <= 1'b0;
    end else begin
      tick_delay <= {tick_delay[1:0], tick};
      read_delay <= {read_delay[1:0], read_enable};
      zero_delay <= {zero_delay[1:0], tick && skew == 8'd0};
      skew_valid <= tick_delay[2];
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      skew_data <= '0;
    end else if (zero_delay[2]) begin
      skew_data <= bypass_data;
    end else if (read_delay[2]) begin
      skew_data <= read_data;
    end else begin
      skew_data <= '0;
    end
  end

endmodule
