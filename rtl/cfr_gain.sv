// Band gain g = 1 - s * r applied to the delayed I and Q samples.
module cfr_gain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] reduction,
  input  logic [15:0] weight,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        in_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_valid,
  output logic [15:0] ref_i,
  output logic [15:0] ref_q
);

  localparam int STAGES = 6;

  // Sample alignment
  logic [STAGES-1:0] valid_delay;
  logic [15:0]       sample_i [STAGES];
  logic [15:0]       sample_q [STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      for (int stage = 0; stage < STAGES; stage++) begin
        sample_i[stage] <= '0;
        sample_q[stage] <= '0;
      end
    end else begin
      valid_delay <= {valid_delay[STAGES-2:0], in_valid};
      sample_i[0] <= in_i;
      sample_q[0] <= in_q;
      for (int stage = 1; stage < STAGES; stage++) begin
        sample_i[stage] <= sample_i[stage-1];
        sample_q[stage] <= sample_q[stage-1];
      end
    end
  end

  // Weighted reduction, two stages
  logic [15:0] reduction_q;
  logic [15:0] weight_q;
  logic [23:0] scaled_low;
  logic [23:0] scaled_high;
  logic [18:0] scaled_rounded;
  logic [16:0] reduction_scaled;
  logic [16:0] gain;

  assign scaled_rounded = 19'(({1'b0, scaled_high, 8'h00} + 33'(scaled_low) + 33'(1 << 13)) >> 14);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reduction_q <= '0;
      weight_q <= '0;
      scaled_low <= '0;
      scaled_high <= '0;
      reduction_scaled <= '0;
      gain <= 17'h10000;
    end else begin
      reduction_q <= reduction;
      weight_q <= weight;
      scaled_low <= weight_q * reduction_q[7:0];
      scaled_high <= weight_q * reduction_q[15:8];
      reduction_scaled <= (scaled_rounded > 19'h10000) ? 17'h10000 : scaled_rounded[16:0];
      gain <= 17'h10000 - reduction_scaled;
    end
  end

  // Gain multipliers, two stages
  // x * g / 2^16 never leaves 16 bits because g is at most one, so no saturation
  // is built after the rounding.
  logic               unity_gain;
  logic signed [24:0] product_low_i;
  logic signed [24:0] product_high_i;
  logic signed [24:0] product_low_q;
  logic signed [24:0] product_high_q;
  logic signed [8:0]  gain_low;
  logic signed [8:0]  gain_high;
  logic signed [15:0] rounded_i;
  logic signed [15:0] rounded_q;

  assign gain_low = signed'({1'b0, gain[7:0]});
  assign gain_high = signed'({1'b0, gain[15:8]});
  assign rounded_i = 16'(((33'(product_high_i) <<< 8) + 33'(product_low_i) + 33'(1 << 15)) >>> 16);
  assign rounded_q = 16'(((33'(product_high_q) <<< 8) + 33'(product_low_q) + 33'(1 << 15)) >>> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unity_gain <= 1'b1;
      product_low_i <= '0;
      product_high_i <= '0;
      product_low_q <= '0;
      product_high_q <= '0;
      out_i <= '0;
      out_q <= '0;
    end else begin
      unity_gain <= gain[16];
      product_low_i <= signed'(sample_i[3]) * gain_low;
      product_high_i <= signed'(sample_i[3]) * gain_high;
      product_low_q <= signed'(sample_q[3]) * gain_low;
      product_high_q <= signed'(sample_q[3]) * gain_high;
      out_i <= unity_gain ? sample_i[4] : rounded_i;
      out_q <= unity_gain ? sample_q[4] : rounded_q;
    end
  end

  assign out_valid = valid_delay[STAGES-1];
  assign ref_i = sample_i[STAGES-1];
  assign ref_q = sample_q[STAGES-1];

endmodule
