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

  localparam int STAGES = 2;

  // Sample alignment
  // The delay line hands each sample over in the cycle in which its gain reaches
  // the multipliers, so only the unity bypass and the monitor reference are held.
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
  // The first stage multiplies and rounds, the second saturates at one.
  logic [15:0] reduction_q;
  logic [15:0] weight_q;
  logic [31:0] scaled;
  logic [17:0] scaled_rounded;
  logic [16:0] reduction_scaled;
  logic [16:0] gain;

  assign scaled = weight_q * reduction_q + 32'(1 << 13);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reduction_q <= '0;
      weight_q <= '0;
      scaled_rounded <= '0;
      reduction_scaled <= '0;
      gain <= 17'h10000;
    end else begin
      reduction_q <= reduction;
      weight_q <= weight;
      scaled_rounded <= scaled[31:14];
      reduction_scaled <= (scaled_rounded > 18'h10000) ? 17'h10000 : scaled_rounded[16:0];
      gain <= 17'h10000 - reduction_scaled;
    end
  end

  // Gain multipliers, two stages
  // The first stage multiplies and rounds, the second takes the unity bypass.
  // x * g / 2^16 never leaves 16 bits because g is at most one, so no saturation
  // is built after the rounding.
  logic               unity_gain;
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;
  logic signed [15:0] rounded_i;
  logic signed [15:0] rounded_q;

  assign product_i = signed'(in_i) * signed'({1'b0, gain[15:0]}) + 32'sd32768;
  assign product_q = signed'(in_q) * signed'({1'b0, gain[15:0]}) + 32'sd32768;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unity_gain <= 1'b1;
      rounded_i <= '0;
      rounded_q <= '0;
      out_i <= '0;
      out_q <= '0;
    end else begin
      unity_gain <= gain[16];
      rounded_i <= product_i[31:16];
      rounded_q <= product_q[31:16];
      out_i <= unity_gain ? sample_i[0] : rounded_i;
      out_q <= unity_gain ? sample_q[0] : rounded_q;
    end
  end

  assign out_valid = valid_delay[STAGES-1];
  assign ref_i = sample_i[STAGES-1];
  assign ref_q = sample_q[STAGES-1];

endmodule
