// Alignment delay of one band's I and Q.
// Port A writes every sample at the write pointer, and port B reads the word written
// DELAY_OFFSET + h cycles earlier. The wrapper and the output register add four
// cycles, which take the sample past the gain's reduction input straight to its
// multipliers. A fill count of the words written since reset or the end of a BIST
// run holds every unwritten word at zero and keeps out_valid low until the line is
// full. Once the stream has started it stays valid, and a longer h reads zeros where
// the line has not been written yet.
module cfr_delay
  import cfr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sreset,
  input  logic        test_enable,
  input  logic        restart,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        in_valid,
  input  logic [7:0]  half_window,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_valid,
  output logic [15:0] ram_i_a_dout,
  output logic [15:0] ram_i_b_dout,
  output logic [15:0] ram_q_a_dout,
  output logic [15:0] ram_q_b_dout,
  input  logic        func_off,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data
);

  // The gain multipliers sit four stages behind the reduction input, which
  // DELAY_OFFSET is counted to.
  localparam int READ_LATENCY = 4;
  localparam int GAIN_ALIGNMENT = 4;
  localparam logic [8:0] READ_DISTANCE = 9'(DELAY_OFFSET + GAIN_ALIGNMENT - READ_LATENCY);

  logic [8:0] pointer;
  logic [8:0] fill;
  logic [7:0] window_delay [GAIN_ALIGNMENT];
  logic [8:0] distance;
  logic       read_enable;
  logic       started;
  logic [2:0] read_delay;
  logic [2:0] valid_delay;

  // Write pointer and fill count
  // Writes that find func_off high are lost in the wrapper, so they must not count.
  // The count's clock stops once it is full.
  logic fill_load;
  logic fill_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else begin
      pointer <= pointer + 9'd1;
    end
  end

  assign fill_load = restart || func_off || (in_valid && fill != 9'd511);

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
      fill <= fill + 9'd1;
    end
  end

  // Read side
  // A change of h reaches the read address four cycles late, so that it moves the
  // gain output ten cycles after the register changes. The stages' clock runs only
  // while some stage differs from the one before it, since h rarely changes.
  logic window_changing;
  logic window_clk;

  assign window_changing = (window_delay[0] != half_window)
                           || (window_delay[1] != window_delay[0])
                           || (window_delay[2] != window_delay[1])
                           || (window_delay[3] != window_delay[2]);

  cfr_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_changing),
    .test_enable (test_enable),
    .gclk        (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < GAIN_ALIGNMENT; stage++) begin
        window_delay[stage] <= '0;
      end
    end else begin
      window_delay[0] <= half_window;
      for (int stage = 1; stage < GAIN_ALIGNMENT; stage++) begin
        window_delay[stage] <= window_delay[stage-1];
      end
    end
  end

  assign distance = READ_DISTANCE + 9'(window_delay[GAIN_ALIGNMENT-1]);
  assign read_enable = ~func_off & (fill >= distance);

  // Stream start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (restart || func_off) begin
      started <= 1'b0;
    end else if (read_enable) begin
      started <= 1'b1;
    end
  end

  cfr_sram_dp512x16 u_ram_i (
    .clk       (clk),
    .sreset    (sreset),
    .a_men     (in_valid),
    .a_wen     (in_valid),
    .a_addr    (pointer),
    .a_din     (in_i),
    .a_dout_q  (ram_i_a_dout),
    .b_men     (read_enable),
    .b_ren     (read_enable),
    .b_addr    (pointer - distance),
    .b_dout_q  (ram_i_b_dout),
    .func_off  (func_off),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  cfr_sram_dp512x16 u_ram_q (
    .clk       (clk),
    .sreset    (sreset),
    .a_men     (in_valid),
    .a_wen     (in_valid),
    .a_addr    (pointer),
    .a_din     (in_q),
    .a_dout_q  (ram_q_a_dout),
    .b_men     (read_enable),
    .b_ren     (read_enable),
    .b_addr    (pointer - distance),
    .b_dout_q  (ram_q_b_dout),
    .func_off  (func_off),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  // Output register
  // out_valid is not cut by func_off, because the words read before BIST takes the
  // macros still leave the line and drain through the gain into the monitors.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= '0;
      valid_delay <= '0;
      out_valid <= 1'b0;
      out_i <= '0;
      out_q <= '0;
    end else begin
      read_delay <= {read_delay[1:0], read_enable};
      valid_delay <= {valid_delay[1:0], read_enable | (started & ~func_off)};
      out_valid <= valid_delay[2];
      out_i <= read_delay[2] ? ram_i_b_dout : '0;
      out_q <= read_delay[2] ? ram_q_b_dout : '0;
    end
  end

  // The fill count stops at 511, so the longest read distance must not exceed it.
  longest_window_fits : assert property (@(posedge clk) DELAY_OFFSET + GAIN_ALIGNMENT - READ_LATENCY + 255 <= 511);

endmodule
