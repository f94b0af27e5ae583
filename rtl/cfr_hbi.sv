// Half-band interpolator by two, polyphase, for I and Q.
// The twelve-tap even phase folds its symmetric taps into six pre-added pairs and
// runs them through six constant multipliers and an adder. A tick lasts two cycles,
// so the multipliers take I in the first and Q in the second, and the I result waits
// one cycle for Q. The odd phase is x_s[t - 5] itself, read from further down the
// tap line so that it leaves one cycle after the even sample.
module cfr_hbi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [31:0] skew_data,
  input  logic        skew_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_valid
);

  logic signed [15:0] tap_i [12];
  logic signed [15:0] tap_q [12];
  logic [4:0]         phase;
  logic signed [16:0] pair [6];
  logic signed [16:0] pair_q [6];
  logic signed [19:0] product_0_q;
  logic signed [22:0] product_1_q;
  logic signed [26:0] product_2_q;
  logic signed [28:0] product_3_q;
  logic signed [29:0] product_4_q;
  logic signed [31:0] product_5_q;
  logic signed [31:0] sum;
  logic signed [16:0] sum_q;
  logic signed [15:0] even;
  logic signed [15:0] even_i_q;

  // Tap lines
  // The lines shift once a tick, so their clock runs only with skew_valid.
  logic tap_clk;

  cfr_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (skew_valid),
    .test_enable (test_enable),
    .gclk        (tap_clk)
  );

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 12; k++) begin
        tap_i[k] <= '0;
        tap_q[k] <= '0;
      end
    end else begin
      tap_i[0] <= skew_data[15:0];
      tap_q[0] <= skew_data[31:16];
      for (int k = 1; k < 12; k++) begin
        tap_i[k] <= tap_i[k - 1];
        tap_q[k] <= tap_q[k - 1];
      end
    end
  end

  // Cycle after each tick
  // phase[0] marks the I pass, phase[3] the I result, phase[4] the Q result.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= {phase[3:0], skew_valid};
    end
  end

  // Symmetric pre-add
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      if (phase[0]) begin
        pair[k] = 17'(tap_i[k]) + 17'(tap_i[11 - k]);
      end else begin
        pair[k] = 17'(tap_q[k]) + 17'(tap_q[11 - k]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 6; k++) begin
        pair_q[k] <= '0;
      end
    end else begin
      pair_q <= pair;
    end
  end

  // Constant multipliers
  // C[0] = -28 and C[1] = 244 are taken as -7 and 61 and shifted back in the sum,
  // to avoid two register bits that are always zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_0_q <= '0;
      product_1_q <= '0;
      product_2_q <= '0;
      product_3_q <= '0;
      product_4_q <= '0;
      product_5_q <= '0;
    end else begin
      product_0_q <= 20'(pair_q[0]) * -20'sd7;
      product_1_q <= 23'(pair_q[1]) * 23'sd61;
      product_2_q <= 27'(pair_q[2]) * -27'sd867;
      product_3_q <= 29'(pair_q[3]) * 29'sd2301;
      product_4_q <= 30'(pair_q[4]) * -30'sd5651;
      product_5_q <= 32'(pair_q[5]) * 32'sd20385;
    end
  end

  // Sum and rounding
  // Only bits 31 to 15 of the rounded sum are kept, which is all that the
  // saturation needs.
  assign sum = ((32'(product_0_q) + 32'(product_1_q)) <<< 2)
             + 32'(product_2_q)
             + 32'(product_3_q)
             + 32'(product_4_q)
             + product_5_q
             + 32'sd16384;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= '0;
    end else begin
      sum_q <= 17'(sum >>> 15);
    end
  end

  // Saturation
  always_comb begin
    if (sum_q > 17'sd32767) begin
      even = 16'sh7fff;
    end else if (sum_q < -17'sd32768) begin
      even = -16'sh8000;
    end else begin
      even = sum_q[15:0];
    end
  end

  // Output register
  // The odd sample x_s[t - 5] sits in tap 7 by then, two ticks further on.
  logic even_clk;

  cfr_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (phase[3]),
    .test_enable (test_enable),
    .gclk        (even_clk)
  );

  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n) begin
      even_i_q <= '0;
    end else begin
      even_i_q <= even;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
      out_valid <= 1'b0;
    end else begin
      if (phase[4]) begin
        out_i <= even_i_q;
        out_q <= even;
        out_valid <= 1'b1;
      end else begin
        out_i <= tap_i[7];
        out_q <= tap_q[7];
      end
    end
  end

endmodule
