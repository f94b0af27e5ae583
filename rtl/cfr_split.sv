// Block counter and split controller between the two bands.
// The counter marks the last sample of every block of the output stream. At each
// block end we normalise both bands' energies with one shift per band, compare the
// error-vector headroom of the two bands without a division, and step k, and with it
// both weights, by one toward the band with more headroom.
module cfr_split
  import cfr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable,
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
  output logic [15:0]        weight1,
  output logic               block_end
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

  logic        valid_normal;
  logic        step_allowed;
  logic [15:0] signal0_normal;
  logic [15:0] error0_normal;
  logic [15:0] signal1_normal;
  logic [15:0] error1_normal;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_normal <= 1'b0;
      step_allowed <= 1'b0;
      signal0_normal <= '0;
      error0_normal <= '0;
      signal1_normal <= '0;
      error1_normal <= '0;
    end else begin
      valid_normal <= block_done;
      step_allowed <= enable && ended_settled;
      signal0_normal <= signal0_shifted;
      error0_normal <= error0_shifted;
      signal1_normal <= signal1_shifted;
      error1_normal <= error1_shifted;
    end
  end

  // Headroom, two stages
  logic        valid_limit;
  logic        step_limit;
  logic [23:0] limit0_low;
  logic [23:0] limit0_high;
  logic [23:0] limit1_low;
  logic [23:0] limit1_high;
  logic [15:0] signal0_limit;
  logic [15:0] error0_limit;
  logic [15:0] signal1_limit;
  logic [15:0] error1_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_limit <= 1'b0;
      step_limit <= 1'b0;
      limit0_low <= '0;
      limit0_high <= '0;
      limit1_low <= '0;
      limit1_high <= '0;
      signal0_limit <= '0;
      error0_limit <= '0;
      signal1_limit <= '0;
      error1_limit <= '0;
    end else begin
      valid_limit <= valid_normal;
      step_limit <= step_allowed;
      limit0_low <= limit0 * signal0_normal[7:0];
      limit0_high <= limit0 * signal0_normal[15:8];
      limit1_low <= limit1 * signal1_normal[7:0];
      limit1_high <= limit1 * signal1_normal[15:8];
      signal0_limit <= signal0_normal;
      error0_limit <= error0_normal;
      signal1_limit <= signal1_normal;
      error1_limit <= error1_normal;
    end
  end

  logic               valid_headroom;
  logic               step_headroom;
  logic signed [37:0] headroom0;
  logic signed [37:0] headroom1;
  logic [15:0]        signal0_headroom;
  logic [15:0]        signal1_headroom;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_headroom <= 1'b0;
      step_headroom <= 1'b0;
      headroom0 <= '0;
      headroom1 <= '0;
      signal0_headroom <= '0;
      signal1_headroom <= '0;
    end else begin
      valid_headroom <= valid_limit;
      step_headroom <= step_limit;
      headroom0 <= signed'(38'({limit0_high, 8'h00}) + 38'(limit0_low)) - signed'(38'({error0_limit, 20'h00000}));
      headroom1 <= signed'(38'({limit1_high, 8'h00}) + 38'(limit1_low)) - signed'(38'({error1_limit, 20'h00000}));
      signal0_headroom <= signal0_limit;
      signal1_headroom <= signal1_limit;
    end
  end

  // Cross products, two stages
  logic               valid_cross;
  logic               step_cross;
  logic signed [46:0] cross0_low;
  logic signed [46:0] cross0_high;
  logic signed [46:0] cross1_low;
  logic signed [46:0] cross1_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_cross <= 1'b0;
      step_cross <= 1'b0;
      cross0_low <= '0;
      cross0_high <= '0;
      cross1_low <= '0;
      cross1_high <= '0;
    end else begin
      valid_cross <= valid_headroom;
      step_cross <= step_headroom;
      cross0_low <= headroom0 * signed'({1'b0, signal1_headroom[7:0]});
      cross0_high <= headroom0 * signed'({1'b0, signal1_headroom[15:8]});
      cross1_low <= headroom1 * signed'({1'b0, signal0_headroom[7:0]});
      cross1_high <= headroom1 * signed'({1'b0, signal0_headroom[15:8]});
    end
  end

  logic               valid_compare;
  logic               step_compare;
  logic signed [54:0] cross0;
  logic signed [54:0] cross1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_compare <= 1'b0;
      step_compare <= 1'b0;
      cross0 <= '0;
      cross1 <= '0;
    end else begin
      valid_compare <= valid_cross;
      step_compare <= step_cross;
      cross0 <= (55'(cross0_high) <<< 8) + 55'(cross0_low);
      cross1 <= (55'(cross1_high) <<< 8) + 55'(cross1_low);
    end
  end

  // Dead band
  // k holds while 64 |X0 - X1| <= |X0| + |X1|, where truncation in the monitors
  // would decide the sign.
  logic signed [55:0] cross_difference;
  logic [55:0]        difference_magnitude;
  logic [55:0]        cross_magnitude;
  logic               outside_dead_band;

  assign cross_difference = 56'(cross0) - 56'(cross1);
  assign difference_magnitude = cross_difference[55] ? 56'(-cross_difference) : 56'(cross_difference);
  assign cross_magnitude = (cross0[54] ? 56'(-56'(cross0)) : 56'(cross0)) + (cross1[54] ? 56'(-56'(cross1)) : 56'(cross1));
  assign outside_dead_band = {difference_magnitude, 6'b000000} > {6'b000000, cross_magnitude};

  // Compare and step
  logic valid_step;
  logic step_up;
  logic step_down;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_step <= 1'b0;
      step_up <= 1'b0;
      step_down <= 1'b0;
    end else begin
      valid_step <= valid_compare;
      step_up <= valid_compare && step_compare && outside_dead_band && !cross_difference[55] && (split_k < 6'(SPLIT_LIMIT));
      step_down <= valid_compare && step_compare && outside_dead_band && cross_difference[55] && (split_k > -6'(SPLIT_LIMIT));
    end
  end

  assign step_now = step_up || step_down;

  // Weight register
  localparam logic [7:0] WEIGHT_ONE_STEPS = 8'(WEIGHT_ONE / WEIGHT_STEP);

  logic [7:0] weight0_steps;
  logic [7:0] weight1_steps;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_k <= '0;
      weight0_steps <= WEIGHT_ONE_STEPS;
      weight1_steps <= WEIGHT_ONE_STEPS;
      block_end <= 1'b0;
    end else begin
      block_end <= valid_step;
      if (step_up) begin
        split_k <= split_k + 1'b1;
        weight0_steps <= weight0_steps + 1'b1;
        weight1_steps <= weight1_steps - 1'b1;
      end else if (step_down) begin
        split_k <= split_k - 1'b1;
        weight0_steps <= weight0_steps - 1'b1;
        weight1_steps <= weight1_steps + 1'b1;
      end
    end
  end

  assign weight0 = 16'(weight0_steps * WEIGHT_STEP);
  assign weight1 = 16'(weight1_steps * WEIGHT_STEP);

endmodule
