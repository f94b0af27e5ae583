// Block counter and split controller between the two bands.
// The counter marks the last sample of every block of the output stream. At each
// block end we normalise both bands' energies with one shift per band, and one
// multiplier then forms the two headrooms and the two cross products in the next
// four cycles. The dead-band compare of the cross products steps k, and with it both
// weights, by one toward the band with more error-vector headroom. While hold is set
// a block end makes no step, and the settling count runs on as for any block that
// makes no step.
module cfr_split
  import cfr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sreset,
  input  logic               test_enable,
  input  logic               enable,
  input  logic               hold,
  input  logic               sample_valid,
  input  logic [15:0]        block_len,
  output logic               block_last,
  input  logic               block_done,
  input  logic [39:0]        error0,
  input  logic [39:0]        signal0,
  input  logic [39:0]        error1,
  input  logic [39:0]        signal1,
  input  logic [15:0]        limit0,
  input  logic [15:0]        limit1,
  output logic signed [5:0]  split_k,
  output logic [15:0]        weight0,
  output logic [15:0]        weight1
);

  // Block counter
  // A gap in the stream ends the block, and the next sample opens a new one.
  localparam logic [15:0] SHORTEST_BLOCK = 16'd15;

  logic        in_block;
  logic [15:0] remaining;
  logic [15:0] block_length;
  logic        block_first;

  assign block_length = (block_len < SHORTEST_BLOCK) ? SHORTEST_BLOCK : block_len;
  assign block_first = sample_valid && !in_block;
  assign block_last = sample_valid && in_block && (remaining == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_block <= 1'b0;
      remaining <= '0;
    end else if (!sample_valid || block_last) begin
      in_block <= 1'b0;
    end else if (!in_block) begin
      in_block <= 1'b1;
      remaining <= block_length - 1'b1;
    end else begin
      remaining <= remaining - 1'b1;
    end
  end

  // Settling after a step
  // A step is registered 11 cycles after the last sample n_s of its block. The block
  // running then, and any block that starts within the next 6 cycles, begins before
  // n_s + 18 and therefore may not step.
  localparam logic [2:0] SETTLE_CYCLES = 3'd6;

  logic       step_now;
  logic [2:0] settle_count;
  logic       block_settled;
  logic       ended_settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
      block_settled <= 1'b1;
      ended_settled <= 1'b1;
    end else begin
      if (step_now) begin
        settle_count <= SETTLE_CYCLES;
      end else if (settle_count != '0) begin
        settle_count <= settle_count - 1'b1;
      end
      if (step_now) begin
        block_settled <= 1'b0;
      end else if (block_first) begin
        block_settled <= settle_count == '0;
      end
      if (block_last) begin
        ended_settled <= block_settled;
      end
    end
  end

  // Normalise
  // A band with S = 0 also has E = 0, so both cross products come out zero and k
  // holds without a test of its own.
  logic [5:0]  shift0;
  logic [5:0]  shift1;
  logic [15:0] signal0_shifted;
  logic [15:0] error0_shifted;
  logic [15:0] signal1_shifted;
  logic [15:0] error1_shifted;

  always_comb begin
    shift0 = 6'd40;
    shift1 = 6'd40;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      if (signal0[bit_index]) begin
        shift0 = 6'(39 - bit_index);
      end
      if (signal1[bit_index]) begin
        shift1 = 6'(39 - bit_index);
      end
    end
  end

  assign signal0_shifted = 16'((signal0 << shift0) >> 24);
  assign error0_shifted = 16'((error0 << shift0) >> 24);
  assign signal1_shifted = 16'((signal1 << shift1) >> 24);
  assign error1_shifted = 16'((error1 << shift1) >> 24);

  // Mantissas and phases
  // The energies are valid only in the block_done cycle, so the mantissas are taken
  // there. phase[n] is set n cycles later. The error register serves E'0 in phase 1,
  // E'1 in phase 2 and zero while the cross products run.
  logic [5:1]  phase;
  logic [5:1]  step_allowed;
  logic [15:0] signal0_normal;
  logic [15:0] signal1_normal;
  logic [15:0] error_normal;
  logic [15:0] error1_normal;
  logic        mantissa_clk;
  logic        arithmetic_active;
  logic        arithmetic_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      step_allowed <= '0;
    end else begin
      phase <= {phase[4:1], block_done};
      step_allowed <= {step_allowed[4:1], enable && !hold && ended_settled};
    end
  end

  cfr_clock_gate u_mantissa_gate (
    .clk         (clk),
    .enable      (block_done),
    .test_enable (test_enable),
    .gclk        (mantissa_clk)
  );

  always_ff @(posedge mantissa_clk or negedge rst_n) begin
    if (!rst_n) begin
      signal0_normal <= '0;
      signal1_normal <= '0;
    end else begin
      signal0_normal <= signal0_shifted;
      signal1_normal <= signal1_shifted;
    end
  end

  // Arithmetic clock
  // The multiplier's registers are read only from block_done to phase 5, so
  // their clock runs from block_done to phase 4. The error registers are zero
  // from phase 3 on and stay so while the clock is stopped.
  assign arithmetic_active = block_done || (|phase[4:1]);

  cfr_clock_gate u_arithmetic_gate (
    .clk         (clk),
    .enable      (arithmetic_active),
    .test_enable (test_enable),
    .gclk        (arithmetic_clk)
  );

  always_ff @(posedge arithmetic_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_normal <= '0;
      error1_normal <= '0;
    end else begin
      error_normal <= block_done ? error0_shifted : error1_normal;
      error1_normal <= block_done ? error1_shifted : '0;
    end
  end

  // Shared multiplier
  // One product a cycle: H0 = L0 S'0 - (E'0 << 20) in phase 1, H1 in phase 2,
  // X0 = H0 S'1 in phase 3 and X1 = H1 S'0 in phase 4. Both limits are read in
  // phase 1, and L1 waits a cycle in the headroom register. The multiplier is busy
  // for four cycles, so block_done must come at least four cycles apart (blocks
  // are at least 16 samples long).
  logic signed [36:0] multiplicand;
  logic [15:0]        multiplier;
  logic signed [36:0] headroom;
  logic signed [52:0] error_term;
  logic signed [52:0] product;
  logic signed [52:0] cross0;

  assign multiplicand = phase[1] ? 37'(limit0) : headroom;
  assign multiplier = (phase[2] || phase[3]) ? signal1_normal : signal0_normal;
  assign error_term = {17'h00000, error_normal, 20'h00000};

  always_ff @(posedge arithmetic_clk or negedge rst_n) begin
    if (!rst_n) begin
      headroom <= '0;
      product <= '0;
      cross0 <= '0;
    end else begin
      product <= multiplicand * signed'({1'b0, multiplier}) - error_term;
      headroom <= phase[1] ? 37'(limit1) : product[36:0];
      cross0 <= product;
    end
  end

  // Dead band
  // k holds while 64 |X0 - X1| <= |X0| + |X1|, where truncation in the monitors
  // would decide the sign. Since |X0| + |X1| is the larger of |D| and |P|, with
  // D = X0 - X1 and P = X0 + X1, k steps up when 64 D - P and 64 D + P are both
  // positive and down when both are negative.
  logic signed [53:0] cross_difference;
  logic signed [53:0] cross_sum;
  logic signed [60:0] difference_less_sum;
  logic signed [60:0] difference_plus_sum;
  logic               above_dead_band;
  logic               below_dead_band;

  assign cross_difference = 54'(cross0) - 54'(product);
  assign cross_sum = 54'(cross0) + 54'(product);
  assign difference_less_sum = (61'(cross_difference) <<< 6) - 61'(cross_sum);
  assign difference_plus_sum = (61'(cross_difference) <<< 6) + 61'(cross_sum);
  assign above_dead_band = !difference_less_sum[60] && (difference_less_sum != '0)
                           && !difference_plus_sum[60] && (difference_plus_sum != '0);
  assign below_dead_band = difference_less_sum[60] && difference_plus_sum[60];

  // Compare and step
  logic step_up;
  logic step_down;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_up <= 1'b0;
      step_down <= 1'b0;
    end else begin
      step_up <= phase[5] && step_allowed[5] && above_dead_band && (split_k < 6'(SPLIT_LIMIT));
      step_down <= phase[5] && step_allowed[5] && below_dead_band && (split_k > -6'(SPLIT_LIMIT));
    end
  end

  assign step_now = step_up || step_down;

  // Weight register
  // A register of -k keeps a negation out of the paths from weight1 into the
  // divisor and the gain multipliers.
  logic signed [5:0] opposite_k;

  // The register file reads k, so the weight register is cleared synchronously.
  always_ff @(posedge clk) begin
    if (sreset) begin
      split_k <= '0;
      opposite_k <= '0;
    end else begin
      if (step_up) begin
        split_k <= split_k + 1'b1;
        opposite_k <= opposite_k - 1'b1;
      end else if (step_down) begin
        split_k <= split_k - 1'b1;
        opposite_k <= opposite_k + 1'b1;
      end
    end
  end

  assign weight0 = 16'(WEIGHT_ONE + WEIGHT_STEP * split_k);
  assign weight1 = 16'(WEIGHT_ONE + WEIGHT_STEP * opposite_k);

endmodule
